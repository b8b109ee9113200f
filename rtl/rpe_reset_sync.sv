module rpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // assertion is synchronized too, because there is no asynchronous clear
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  // scan controls the reset directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
