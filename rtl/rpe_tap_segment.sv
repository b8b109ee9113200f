module rpe_tap_segment (
  input  logic       tck,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       clk,
  input  logic       rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0] fail,
  input  logic       bist_done,
  input  logic       tap_sel,
  input  logic       tap_capture,
  input  logic       tap_shift,
  input  logic       tap_tdi,
  output logic       tap_tdo
);

  logic        done_sync;
  logic [10:0] segment_q;

  // no reset, the segment is loaded in Capture-DR before it is read
  rpe_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_sync)
  );

  // fail bits cross unsynchronized, since they are static once done has passed the synchronizer
  always_ff @(posedge tck) begin
    if (tap_sel && tap_capture) begin
      segment_q <= {done_sync, fail & {10{done_sync}}};
    end
    else if (tap_sel && tap_shift) begin
      segment_q <= {tap_tdi, segment_q[10:1]};
    end
  end

  assign tap_tdo = tap_sel ? segment_q[0] : tap_tdi;

endmodule
