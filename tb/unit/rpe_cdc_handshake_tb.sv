`timescale 1ns/1ps

module rpe_cdc_handshake_tb;

  localparam int WORD_BITS = 35;
  localparam int OFFSETS = 9;
  localparam int RESET_EDGES = 6;
  localparam int ORDERS = 3;

  // clk edges follow each hclk rising edge by clk_offset and by clk_offset + 1 ns
  logic hclk = 1'b0;
  logic clk = 1'b0;
  real  clk_offset = 0.5;

  initial begin
    forever begin
      hclk = 1'b1;
      fork
        begin
          #(clk_offset) clk = 1'b1;
          #0.5 clk = 1'b0;
          #0.5 clk = 1'b1;
          #0.5 clk = 1'b0;
        end
      join_none
      #1.0 hclk = 1'b0;
      #1.0;
    end
  end

  logic        hrst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        fabric_valid = 1'b0;
  logic        fabric_write = 1'b0;
  logic [3:0]  fabric_index = '0;
  logic [29:0] fabric_wdata = '0;
  logic        core_done = 1'b0;
  logic [31:0] core_rdata = '0;

  wire         fabric_ready;
  wire         fabric_done;
  wire         fabric_abort;
  wire [31:0]  fabric_rdata;
  wire         fabric_core_up;
  wire         fabric_core_loaded;
  wire         core_valid;
  wire         core_write;
  wire [3:0]   core_index;
  wire [29:0]  core_wdata;

  rpe_cdc_handshake dut (
    .hclk               (hclk),
    .hrst_n             (hrst_n),
    .fabric_valid       (fabric_valid),
    .fabric_ready       (fabric_ready),
    .fabric_write       (fabric_write),
    .fabric_index       (fabric_index),
    .fabric_wdata       (fabric_wdata),
    .fabric_done        (fabric_done),
    .fabric_abort       (fabric_abort),
    .fabric_rdata       (fabric_rdata),
    .fabric_core_up     (fabric_core_up),
    .fabric_core_loaded (fabric_core_loaded),
    .clk                (clk),
    .rst_n              (rst_n),
    .core_valid         (core_valid),
    .core_write         (core_write),
    .core_index         (core_index),
    .core_wdata         (core_wdata),
    .core_done          (core_done),
    .core_rdata         (core_rdata),
    .core_loaded        (1'b1)
  );

  // The shadow copy gets the same inputs, so its fabric side holds the same request word as the
  // DUT's. The DUT's core side reads the shadow's word through a per-bit delay instead of its own,
  // which stands for the routed crossing inside the set_max_delay bound.
  wire        shadow_ready;
  wire        shadow_done;
  wire        shadow_abort;
  wire [31:0] shadow_rdata;
  wire        shadow_core_up;
  wire        shadow_core_loaded;
  wire        shadow_valid;
  wire        shadow_write;
  wire [3:0]  shadow_index;
  wire [29:0] shadow_wdata;

  rpe_cdc_handshake shadow (
    .hclk               (hclk),
    .hrst_n             (hrst_n),
    .fabric_valid       (fabric_valid),
    .fabric_ready       (shadow_ready),
    .fabric_write       (fabric_write),
    .fabric_index       (fabric_index),
    .fabric_wdata       (fabric_wdata),
    .fabric_done        (shadow_done),
    .fabric_abort       (shadow_abort),
    .fabric_rdata       (shadow_rdata),
    .fabric_core_up     (shadow_core_up),
    .fabric_core_loaded (shadow_core_loaded),
    .clk                (clk),
    .rst_n              (rst_n),
    .core_valid         (shadow_valid),
    .core_write         (shadow_write),
    .core_index         (shadow_index),
    .core_wdata         (shadow_wdata),
    .core_done          (core_done),
    .core_rdata         (core_rdata),
    .core_loaded        (1'b1)
  );

  wire [WORD_BITS-1:0] word_launched = {shadow.request_write_q, shadow.request_index_q, shadow.request_wdata_q};
  logic [WORD_BITS-1:0] word_late;
  real bit_delay [WORD_BITS];

  for (genvar i = 0; i < WORD_BITS; i++) begin : g_late
    always @(word_launched[i])
      word_late[i] <= #(bit_delay[i]) word_launched[i];
  end

  // Icarus evaluates a forced expression once, so each field gets a net of its own
  wire        late_write = word_late[34];
  wire [3:0]  late_index = word_late[33:30];
  wire [29:0] late_wdata = word_late[29:0];

  initial begin
    force dut.request_write_q = late_write;
    force dut.request_index_q = late_index;
    force dut.request_wdata_q = late_wdata;
  end

  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("error: %0.3f ns: %s", $realtime, message);
  endtask

  // core register file: one access per core_valid, answered in the next cycle
  logic [WORD_BITS-1:0] performed [$];

  always @(posedge clk) begin
    core_done <= rst_n && core_valid;
    if (rst_n && core_valid) begin
      performed.push_back({core_write, core_index, core_wdata});
      core_rdata <= {2'b00, core_wdata};
    end
  end

  // the shadow must stay in step with the DUT, or its word is not the DUT's
  always @(posedge hclk)
    if (shadow_ready !== fabric_ready || shadow_done !== fabric_done || shadow_abort !== fabric_abort ||
        shadow.request_q !== dut.request_q)
      report("the shadow handshake left the DUT's fabric side");

  always @(posedge clk)
    if (rst_n && shadow_valid !== core_valid)
      report("the shadow handshake left the DUT's core side");

  // launches by the fabric side, as rpe_ahb_regs makes them
  task automatic launch(input logic [WORD_BITS-1:0] word);
    @(posedge hclk);
    #0.05;
    fabric_valid = 1'b1;
    {fabric_write, fabric_index, fabric_wdata} = word;
    do
      @(posedge hclk);
    while (!fabric_ready);
    #0.05;
    fabric_valid = 1'b0;
    fabric_wdata = '0;
  endtask

  task automatic wait_ready(input int limit, output bit ready);
    int waited = 0;
    while (!fabric_ready && waited < limit) begin
      @(posedge hclk);
      waited++;
    end
    ready = fabric_ready;
  endtask

  task automatic reset_both();
    #0.05;
    hrst_n = 1'b0;
    rst_n = 1'b0;
    repeat (6) @(posedge hclk);
  endtask

  task automatic release_both();
    @(posedge hclk);
    #0.05;
    hrst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  function automatic string word_text(input logic [WORD_BITS-1:0] word);
    string kind = "read";
    if (word[34])
      kind = "write";
    return $sformatf("%s index %b data %08x", kind, word[33:30], word[29:0]);
  endfunction

  // A request is launched at hclk edge H0 and the synchronized fabric reset falls just after edge
  // H0 + 2 ns * reset_edge, for 4 cycles. A second request follows the reset. Each access that the
  // core performs must carry one of the two words whole, the second exactly once, the first at most once.
  int trials = 0;
  int first_taken = 0;
  int first_dropped = 0;
  int mixed = 0;

  task automatic trial(input int offset_index, input int reset_edge, input int order);
    logic [WORD_BITS-1:0] first;
    logic [WORD_BITS-1:0] second;
    bit ready;
    int seen_first = 0;
    int seen_second = 0;
    int step = (order == 0) ? 3 : (order == 1) ? 8 : 16;

    reset_both();
    clk_offset = 0.1 * (offset_index + 1);
    for (int i = 0; i < WORD_BITS; i++)
      bit_delay[i] = 0.2 + 0.7 * real'((i * step + order) % WORD_BITS) / real'(WORD_BITS - 1);
    first = {1'b1, 1'b1, 3'(reset_edge + order), 30'($urandom) | 30'h2000_0001};
    second = {1'b1, 1'b1, 3'(reset_edge + order + 1), ~first[29:0] | 30'h0000_0003};
    performed.delete();
    release_both();

    wait_ready(100, ready);
    if (!ready) begin
      report("the fabric side did not become ready after the reset of both domains");
      return;
    end
    launch(first);
    repeat (reset_edge) @(posedge hclk);
    #0.05;
    hrst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #0.05;
    hrst_n = 1'b1;

    wait_ready(200, ready);
    if (!ready) begin
      report($sformatf("offset %0.1f ns, reset %0d edges after the launch: the fabric side did not recover",
                       clk_offset, reset_edge));
      return;
    end
    launch(second);
    fork
      begin
        @(posedge fabric_done);
      end
      begin
        repeat (100) @(posedge hclk);
      end
    join_any
    disable fork;
    repeat (20) @(posedge hclk);

    foreach (performed[i]) begin
      if (performed[i] === first)
        seen_first++;
      else if (performed[i] === second)
        seen_second++;
      else begin
        mixed++;
        report($sformatf("offset %0.1f ns, reset %0d edges after the launch, order %0d: the core performed %s, a word that the fabric never sent (first %s, second %s)",
                         clk_offset, reset_edge, order, word_text(performed[i]), word_text(first), word_text(second)));
      end
    end
    if (seen_first > 1 || seen_second != 1 || (seen_first == 1 && performed[0] !== first))
      report($sformatf("offset %0.1f ns, reset %0d edges after the launch, order %0d: the first word performed %0d times and the second %0d times, in that order %0d",
                       clk_offset, reset_edge, order, seen_first, seen_second, performed.size() > 0 && performed[0] === first));
    if (seen_first == 1)
      first_taken++;
    else
      first_dropped++;
    trials++;
  endtask

  initial begin
    for (int i = 0; i < WORD_BITS; i++)
      bit_delay[i] = 0.2;
    repeat (4) @(posedge hclk);
    for (int offset_index = 0; offset_index < OFFSETS; offset_index++)
      for (int reset_edge = 0; reset_edge < RESET_EDGES; reset_edge++)
        for (int order = 0; order < ORDERS; order++)
          trial(offset_index, reset_edge, order);
    $display("handshake: %0d trials, clk 0.1 to 0.9 ns after hclk, word bits 0.2 to 0.9 ns late, fabric reset 0 to %0d edges after the launch",
             trials, RESET_EDGES - 1);
    $display("handshake: first request taken whole %0d times and dropped %0d times, %0d accesses with a word that was never sent",
             first_taken, first_dropped, mixed);
    if (errors == 0)
      $display("HANDSHAKE PASS");
    else
      $display("HANDSHAKE FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("error: watchdog");
    $display("HANDSHAKE FAIL, watchdog");
    $finish;
  end

endmodule
