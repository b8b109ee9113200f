module rpe_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_valid,
  input  logic [3:0]   bist_elem,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_step,
  input  logic         bist_pol,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // bist_elem codes
  //   0      up (w0)
  //   1      up (r0, w1)
  //   2      up (r1, w0)
  //   3      down (r0, w1)
  //   4      down (r1, w0)
  //   5      up (r0)
  //   6      walking address sequence, write
  //   7      walking address sequence, read
  //   8-15   no operation
  localparam int RAM_ADDR_W = 6;
  localparam int RAM_DATA_W = 256;
  localparam int RAM_DEPTH = 64;
  localparam int WALK_STEPS = 2 * RAM_ADDR_W + 2;
  localparam int LANES = RAM_DATA_W / 8;

  localparam logic [3:0] ELEM_DOWN_R0W1 = 4'd3;
  localparam logic [3:0] ELEM_DOWN_R1W0 = 4'd4;
  localparam logic [3:0] ELEM_WALK_WRITE = 4'd6;
  localparam logic [3:0] ELEM_WALK_READ = 4'd7;

  logic                  walk;
  logic                  down;
  logic                  in_range;
  logic                  active;
  logic [RAM_ADDR_W-1:0] march_addr;
  logic [RAM_ADDR_W-1:0] walk_one;
  logic [RAM_ADDR_W-1:0] walk_zero;
  logic [RAM_ADDR_W-1:0] walk_addr;
  logic [8:0]            lfsr_now;
  logic [8:0]            lfsr_next;
  logic [7:0]            data_byte;

  logic                  bist_owns_q;
  logic                  bist_ce_q;
  logic                  bist_we_q;
  logic                  bist_read_q;
  logic [RAM_ADDR_W-1:0] bist_addr_q;
  logic [7:0]            bist_byte_q;
  logic [8:0]            lfsr_q;
  logic                  check_q;
  logic [7:0]            expect_q;
  logic [7:0]            lane_and;
  logic [7:0]            lane_or;
  logic [7:0]            mismatch;
  logic [7:0]            mismatch_q;
  logic                  fail_q;

  logic                  macro_ce;
  logic                  macro_we;
  logic [RAM_ADDR_W-1:0] macro_addr;
  logic [RAM_DATA_W-1:0] macro_wdata;

  // command decode
  assign walk = bist_elem == ELEM_WALK_WRITE || bist_elem == ELEM_WALK_READ;
  assign down = bist_elem == ELEM_DOWN_R0W1 || bist_elem == ELEM_DOWN_R1W0;
  assign in_range = walk ? bist_step < 8'(WALK_STEPS) : bist_step < 8'(RAM_DEPTH);
  assign active = bist_valid && bist_elem <= ELEM_WALK_READ && !bist_op[1] && in_range;

  // down elements count the address from the top of this macro
  assign march_addr = down ? ~bist_step[RAM_ADDR_W-1:0] : bist_step[RAM_ADDR_W-1:0];

  // walking address: zeros, walking one, ones, walking zero
  always_comb begin
    for (int i = 0; i < RAM_ADDR_W; i++) begin
      walk_one[i] = bist_step == 8'(i + 1);
      walk_zero[i] = bist_step != 8'(RAM_ADDR_W + 2 + i);
    end
  end

  assign walk_addr = bist_step <= 8'(RAM_ADDR_W) ? walk_one : walk_zero;

  // lfsr x^9 + x^5 + 1, seeded at step 0 of each walking element
  assign lfsr_now = bist_step == 8'd0 ? 9'h001 : lfsr_q;
  assign lfsr_next = {lfsr_now[7:0], lfsr_now[8] ^ lfsr_now[4]};
  assign data_byte = walk ? lfsr_now[8:1] : {8{bist_pol}};

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_owns_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_read_q <= 1'b0;
    end
    else begin
      bist_owns_q <= bist_sel;
      bist_ce_q <= active;
      bist_we_q <= active && bist_op == rpe_pkg::BIST_WRITE;
      bist_read_q <= active && bist_op == rpe_pkg::BIST_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      bist_addr_q <= walk ? walk_addr : march_addr;
      bist_byte_q <= data_byte;
    end
    if (active && walk) begin
      lfsr_q <= lfsr_next;
    end
  end

  // macro port mux
  assign macro_ce = bist_owns_q ? bist_ce_q : ce;
  assign macro_we = bist_owns_q ? bist_we_q : we;
  assign macro_addr = bist_owns_q ? bist_addr_q : addr;
  assign macro_wdata = bist_owns_q ? {LANES{bist_byte_q}} : wdata;

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // compare in the cycle after the read, sticky fail one cycle later
  always_ff @(posedge clk) begin
    if (bist_read_q) begin
      expect_q <= bist_byte_q;
    end
  end

  // every byte lane expects the same byte, and bit j fails when any lane differs from expect_q[j]
  always_comb begin
    lane_and = '1;
    lane_or = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_and = lane_and & rdata[lane*8 +: 8];
      lane_or = lane_or | rdata[lane*8 +: 8];
    end
    for (int j = 0; j < 8; j++) begin
      mismatch[j] = expect_q[j] ? !lane_and[j] : lane_or[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      mismatch_q <= '0;
      fail_q <= 1'b0;
    end
    else begin
      check_q <= bist_read_q;
      mismatch_q <= check_q ? mismatch : '0;
      fail_q <= !bist_clear && (fail_q || |mismatch_q);
    end
  end

  assign bist_fail = fail_q;

endmodule
