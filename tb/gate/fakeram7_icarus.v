// The models in models/ use SystemVerilog that Icarus does not take (output arguments of
// functions, chained string methods). These follow their read and write behaviour, X
// handling included, without the fault injection, for the four-state reset run.

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        mem[addr_in] <= 64'bx;
      rd_out <= mem[addr_in];
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= 64'bx;
    end
  end

endmodule

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        mem[addr_in] <= 256'bx;
      rd_out <= mem[addr_in];
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= 256'bx;
    end
  end

endmodule
