`timescale 1ns/1ps

`define RPE_GATE_CHANNEL(k) \
    .ch``k``_req_valid(req_valid[k]), \
    .ch``k``_req_ready(req_ready[k]), \
    .ch``k``_req_write(req_write[k]), \
    .ch``k``_req_addr(req_addr[k]), \
    .ch``k``_req_len(req_len[k]), \
    .ch``k``_rd_valid(rd_valid[k]), \
    .ch``k``_rd_ready(rd_ready[k]), \
    .ch``k``_rd_data(rd_data[k]), \
    .ch``k``_wr_valid(wr_valid[k]), \
    .ch``k``_wr_ready(wr_ready[k]), \
    .ch``k``_wr_data(wr_data[k]), \
    .ch``k``_fence_valid(fence_valid[k]), \
    .ch``k``_fence_page(fence_page[k]), \
    .ch``k``_fence_ready(fence_ready[k]), \
    .ch``k``_hit_req_valid(hit_req_valid[k]), \
    .ch``k``_hit_req_ready(hit_req_ready[k]), \
    .ch``k``_hit_req_page(hit_req_page[k]), \
    .ch``k``_hit_req_line(hit_req_line[k]), \
    .ch``k``_hit_rsp_valid(hit_rsp_valid[k]), \
    .ch``k``_hit_rsp_status(hit_rsp_status[k]), \
    .ch``k``_hit_rsp_last(hit_rsp_last[k]), \
    .ch``k``_hit_rsp_data(hit_rsp_data[k])

module sayama_rpe_gate_tb;

  localparam int BIST_LIMIT = 40000;

  string   test = "bist";
  realtime clk_period = 1.0;
  realtime hclk_period = 2.0;
  realtime tck_period = 20.0;
  bit      tck_run = 1'b0;
  int      errors = 0;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         job_valid;
  wire          job_ready;
  logic [2:0]   job_channel;
  logic [23:0]  job_page;
  logic [7:0]   job_gen;
  logic [5:0]   job_line;
  logic [6:0]   job_size;
  wire          job_done_valid;
  logic         job_done_ready;
  wire  [2:0]   job_done_channel;
  wire  [23:0]  job_done_page;
  wire  [7:0]   job_done_gen;
  wire  [1:0]   job_done_status;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire  [7:0]   req_valid;
  logic [7:0]   req_ready;
  wire  [7:0]   req_write;
  wire  [35:0]  req_addr [8];
  wire  [6:0]   req_len [8];
  logic [7:0]   rd_valid;
  wire  [7:0]   rd_ready;
  logic [255:0] rd_data [8];
  wire  [7:0]   wr_valid;
  logic [7:0]   wr_ready;
  wire  [255:0] wr_data [8];
  wire  [7:0]   fence_valid;
  wire  [23:0]  fence_page [8];
  logic [7:0]   fence_ready;
  logic [7:0]   hit_req_valid;
  wire  [7:0]   hit_req_ready;
  logic [23:0]  hit_req_page [8];
  logic [5:0]   hit_req_line [8];
  wire  [7:0]   hit_rsp_valid;
  wire  [1:0]   hit_rsp_status [8];
  wire  [7:0]   hit_rsp_last;
  wire  [255:0] hit_rsp_data [8];

  // clocks, started once the run has set their periods
  task automatic start_clocks();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(hclk_period / 2.0) hclk = ~hclk;
      forever begin
        #(tck_period / 2.0);
        tck = tck_run ? ~tck : 1'b0;
      end
    join_none
  endtask

  sayama_rpe dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_channel      (job_channel),
    .job_page         (job_page),
    .job_gen          (job_gen),
    .job_line         (job_line),
    .job_size         (job_size),
    .job_done_valid   (job_done_valid),
    .job_done_ready   (job_done_ready),
    .job_done_channel (job_done_channel),
    .job_done_page    (job_done_page),
    .job_done_gen     (job_done_gen),
    .job_done_status  (job_done_status),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    `RPE_GATE_CHANNEL(0),
    `RPE_GATE_CHANNEL(1),
    `RPE_GATE_CHANNEL(2),
    `RPE_GATE_CHANNEL(3),
    `RPE_GATE_CHANNEL(4),
    `RPE_GATE_CHANNEL(5),
    `RPE_GATE_CHANNEL(6),
    `RPE_GATE_CHANNEL(7)
  );

  rpe_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // scan_in stays low outside the flush
  rpe_gate_scan #(.CHAINS(8)) u_scan (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // idle controller, with the payloads unknown
  initial begin
    scan_en = 1'b0;
    job_valid = 1'b0;
    job_done_ready = 1'b0;
    {job_channel, job_page, job_gen, job_line, job_size} = 'x;
    hsel = 1'b0;
    htrans = 2'b00;
    hready = 1'b1;
    {haddr, hwrite, hsize, hwdata} = 'x;
    req_ready = '0;
    rd_valid = '0;
    wr_ready = '0;
    fence_ready = '0;
    hit_req_valid = '0;
    for (int k = 0; k < 8; k++) begin
      rd_data[k] = 'x;
      hit_req_page[k] = 'x;
      hit_req_line[k] = 'x;
    end
  end

  task automatic tap_sequence(input string name, output int mismatches);
    tck_run = 1'b1;
    u_tap.run_sequence(name, mismatches);
    tck_run = 1'b0;
    if (mismatches != 0) begin
      $display("TAP sequence %s: %0d expectations not met", name, mismatches);
      errors++;
    end
  endtask

  // The TAP flops clear on an edge of trst_n in simulation, and a two-state start may
  // already hold trst_n low, so it is raised first.
  task automatic assert_trst();
    trst_n = 1'b1;
    #(clk_period);
    trst_n = 1'b0;
  endtask

  // scan: test_mode set through the TAP with both resets held, then every channel flushed with tck still
  task automatic run_scan();
    int limit = 6000;
    int pattern_cycles = 512;
    int mismatches;
    int wrong;

    void'($value$plusargs("limit=%d", limit));
    rst_n = 1'b0;
    hresetn = 1'b0;
    assert_trst();
    #(5 * tck_period);
    trst_n = 1'b1;
    tap_sequence("scan_setup", mismatches);
    #(2 * tck_period);

    scan_en = 1'b1;
    u_scan.flush(limit, pattern_cycles, clk_period, wrong);
    scan_en = 1'b0;
    errors += wrong;
    for (int c = 0; c < 8; c++)
      $display("LENGTH %0d %0d", c, u_scan.lengths[c]);
    $display("top scan: %0d of 8 channels wrong", wrong);

    // TESTCTL must still read 1 after the shift
    #(2 * tck_period);
    tap_sequence("scan_exit", mismatches);
  endtask

  // BIST: reset, start, poll, read back and clear through the sequence files
  task automatic run_bist();
    int mismatches;
    int waited = 0;
    int cycles;
    realtime start_time;

    rst_n = 1'b0;
    hresetn = 1'b0;
    assert_trst();
    repeat (20) @(posedge clk);
    trst_n = 1'b1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    while (job_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (job_ready !== 1'b1) begin
      $display("job_ready did not rise within 2000 cycles of the reset");
      errors++;
    end
    else begin
      $display("job_ready rose %0d cycles after the reset", waited);
    end

    tap_sequence("bist_start", mismatches);
    start_time = u_tap.update_time;
    tap_sequence("bist_poll", mismatches);
    if (u_tap.poll_met) begin
      cycles = int'((u_tap.poll_time - start_time) / clk_period);
      $display("BIST done %0d core cycles after the start bit was set (%0d polls)", cycles, u_tap.poll_count);
      if (cycles > BIST_LIMIT) begin
        $display("BIST took longer than the specification's %0d cycles", BIST_LIMIT);
        errors++;
      end
    end

    tap_sequence("bist_results", mismatches);
    for (int p = 0; p < 8; p++) begin
      logic [10:0] segment;
      segment = u_tap.last_capture[(7 - p) * 11 +: 11];
      $display("partition %0d: done %b, fail bits %b (metadata 1:0, repacked 3:0, source 3:0)", p, segment[10],
               segment[9:0]);
    end
    $display("top segment: busy %b, done %b", u_tap.last_capture[89], u_tap.last_capture[88]);

    tap_sequence("bist_clear", mismatches);
    waited = 0;
    while (job_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (job_ready !== 1'b1) begin
      $display("job_ready did not return after BISTCTL was cleared");
      errors++;
    end
  endtask

  // four-state reset: tck never moves, and the TAP is cleared by trst_n alone
  task automatic run_reset();
    int unknown_cycles = 0;
    int first_unknown = -1;
    string first_name = "";
    int release_cycle = 40;
    int cycles = release_cycle + 400;

    rst_n = 1'bx;
    hresetn = 1'bx;
    trst_n = 1'bx;
    #(clk_period * 2.25);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      string name;
      @(negedge clk);
      if (cycle == release_cycle) begin
        rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
      end
      if (cycle >= 16) begin
        unknown_control(name);
        if (name != "") begin
          unknown_cycles++;
          if (first_unknown < 0) begin
            first_unknown = cycle;
            first_name = name;
          end
        end
      end
    end

    if (unknown_cycles > 0) begin
      $display("control outputs unknown in %0d cycles, first in cycle %0d (%s)", unknown_cycles, first_unknown,
               first_name);
      errors++;
    end
    else begin
      $display("control outputs 0 or 1 in every cycle from 16 cycles into the reset to %0d cycles after its release",
               cycles - release_cycle);
    end
    if (job_ready !== 1'b1) begin
      $display("job_ready %b %0d cycles after the release, expected 1", job_ready, cycles - release_cycle);
      errors++;
    end
    report_data();
  endtask

  // the outputs that must never be X or Z after the reset has acted, with the first few named
  task automatic unknown_control(output string names);
    int count;
    names = "";
    count = 0;
    note_unknown($isunknown(tdo), "tdo", names, count);
    note_unknown($isunknown(job_ready), "job_ready", names, count);
    note_unknown($isunknown(job_done_valid), "job_done_valid", names, count);
    note_unknown($isunknown(hreadyout), "hreadyout", names, count);
    note_unknown($isunknown(hresp), "hresp", names, count);
    for (int k = 0; k < 8; k++) begin
      note_unknown($isunknown(req_valid[k]), $sformatf("ch%0d_req_valid", k), names, count);
      note_unknown($isunknown(rd_ready[k]), $sformatf("ch%0d_rd_ready", k), names, count);
      note_unknown($isunknown(wr_valid[k]), $sformatf("ch%0d_wr_valid", k), names, count);
      note_unknown($isunknown(fence_valid[k]), $sformatf("ch%0d_fence_valid", k), names, count);
      note_unknown($isunknown(hit_req_ready[k]), $sformatf("ch%0d_hit_req_ready", k), names, count);
      note_unknown($isunknown(hit_rsp_valid[k]), $sformatf("ch%0d_hit_rsp_valid", k), names, count);
      note_unknown($isunknown(hit_rsp_last[k]), $sformatf("ch%0d_hit_rsp_last", k), names, count);
      note_unknown($isunknown(hit_rsp_status[k]), $sformatf("ch%0d_hit_rsp_status", k), names, count);
    end
    if (count > 6)
      names = $sformatf("%s and %0d more", names, count - 6);
  endtask

  task automatic note_unknown(input bit unknown, input string name, inout string names, inout int count);
    if (unknown) begin
      if (count > 0 && count < 6)
        names = {names, " "};
      if (count < 6)
        names = {names, name};
      count++;
    end
  endtask

  // payloads that a valid qualifies may be unknown; their state is listed, not judged
  function automatic void report_data();
    int addr = 0;
    int len = 0;
    int write_data = 0;
    int fence = 0;
    int hit_data = 0;
    for (int k = 0; k < 8; k++) begin
      addr += count_unknown(req_addr[k]);
      len += count_unknown(req_len[k]);
      write_data += count_unknown(wr_data[k]);
      fence += count_unknown(fence_page[k]);
      hit_data += count_unknown(hit_rsp_data[k]);
    end
    $display("DATA job_done_channel %0d of 3 bits unknown", count_unknown(job_done_channel));
    $display("DATA job_done_page %0d of 24 bits unknown", count_unknown(job_done_page));
    $display("DATA job_done_gen %0d of 8 bits unknown", count_unknown(job_done_gen));
    $display("DATA job_done_status %0d of 2 bits unknown", count_unknown(job_done_status));
    $display("DATA hrdata %0d of 32 bits unknown", count_unknown(hrdata));
    $display("DATA scan_out %0d of 8 bits unknown", count_unknown(scan_out));
    $display("DATA ch*_req_write %0d of 8 bits unknown", count_unknown(req_write));
    $display("DATA ch*_req_addr %0d of 288 bits unknown", addr);
    $display("DATA ch*_req_len %0d of 56 bits unknown", len);
    $display("DATA ch*_wr_data %0d of 2048 bits unknown", write_data);
    $display("DATA ch*_fence_page %0d of 192 bits unknown", fence);
    $display("DATA ch*_hit_rsp_data %0d of 2048 bits unknown", hit_data);
  endfunction

  function automatic int count_unknown(logic [255:0] value);
    int count = 0;
    for (int i = 0; i < 256; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

`ifdef RPE_GATE_FORCE_X
  initial
    force `RPE_GATE_FORCE_X = 1'bx;
`endif

  initial begin
    void'($value$plusargs("test=%s", test));
    if (test == "scan") begin
      clk_period = 10.0;
      hclk_period = 10.0;
    end
    start_clocks();
    $display("test %s: clk %.1f ns, hclk %.1f ns, tck %.1f ns", test, clk_period, hclk_period, tck_period);
    if (test == "scan") begin
      run_scan();
    end
    else if (test == "bist") begin
      run_bist();
    end
    else if (test == "reset") begin
      run_reset();
    end
    else begin
      $display("unknown test %s", test);
      errors++;
    end
    $display("%s: %0d errors", test, errors);
    if (errors == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
    $finish;
  end

endmodule
