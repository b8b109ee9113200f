`timescale 1ns/1ps

module rpe_partition_gate_tb;

  localparam realtime SHIFT_PERIOD = 10.0;

  logic          clk = 1'b0;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  int            limit = 1000;
  int            pattern_cycles = 512;
  int            errors;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // shift mode: every other input held, tck still
  rpe_partition dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .part_id           (3'd0),
    .cfg_meta_base     (30'd0),
    .job_valid         (1'b0),
    .job_ready         (),
    .job_page          (24'd0),
    .job_gen           (8'd0),
    .job_line          (6'd0),
    .job_size          (7'd0),
    .job_done_valid    (),
    .job_done_ready    (1'b0),
    .job_done_page     (),
    .job_done_gen      (),
    .job_done_status   (),
    .job_delivered     (1'b0),
    .ch_req_valid      (),
    .ch_req_ready      (1'b0),
    .ch_req_write      (),
    .ch_req_addr       (),
    .ch_req_len        (),
    .ch_rd_valid       (1'b0),
    .ch_rd_ready       (),
    .ch_rd_data        (256'd0),
    .ch_wr_valid       (),
    .ch_wr_ready       (1'b0),
    .ch_wr_data        (),
    .ch_fence_valid    (),
    .ch_fence_page     (),
    .ch_fence_ready    (1'b0),
    .ch_hit_req_valid  (1'b0),
    .ch_hit_req_ready  (),
    .ch_hit_req_page   (24'd0),
    .ch_hit_req_line   (6'd0),
    .ch_hit_rsp_valid  (),
    .ch_hit_rsp_status (),
    .ch_hit_rsp_last   (),
    .ch_hit_rsp_data   (),
    .bist_sel          (1'b0),
    .bist_valid        (1'b0),
    .bist_elem         (4'd0),
    .bist_op           (2'd0),
    .bist_step         (8'd0),
    .bist_pol          (1'b0),
    .bist_clear        (1'b0),
    .bist_done         (1'b0),
    .bist_idle         (),
    .bist_fail         (),
    .tck               (1'b0),
    .tap_sel           (1'b0),
    .tap_capture       (1'b0),
    .tap_shift         (1'b0),
    .tap_tdi           (1'b0),
    .tap_tdo           (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  rpe_gate_scan #(.CHAINS(16)) u_scan (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    void'($value$plusargs("limit=%d", limit));
    u_scan.flush(limit, pattern_cycles, SHIFT_PERIOD, errors);
    for (int c = 0; c < 16; c++)
      $display("LENGTH %0d %0d", c, u_scan.lengths[c]);
    $display("partition scan: %0d of 16 chains wrong", errors);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
