module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];
  logic [255:0] data_mask;
  logic [5:0]   addr_mask;
  logic [5:0]   addr_used;
  string        instance_path;
  string        target;
  int           fault_bit;

  // the suffix must start at a scope boundary, and bank2.u_macro selects nothing
  function automatic bit path_ends_with(string path, string suffix);
    int start;
    start = path.len() - suffix.len();
    if (suffix.len() == 0 || start < 0) begin
      return 1'b0;
    end
    if (path.substr(start, path.len() - 1) != suffix) begin
      return 1'b0;
    end
    return start == 0 || path.substr(start - 1, start - 1) == ".";
  endfunction

  // fault injection
  initial begin
    data_mask = '1;
    addr_mask = '1;
    instance_path = $sformatf("%m");
    if ($value$plusargs("break_macro=%s", target) && path_ends_with(instance_path, target)) begin
      if ($value$plusargs("break_data=%d", fault_bit)) begin
        if (fault_bit < 0 || fault_bit > 255) begin
          $fatal(1, "%s: +break_data=%0d is not a data bit", instance_path, fault_bit);
        end
        data_mask[fault_bit] = 1'b0;
        $display("%s: data bit %0d reads stuck at 0", instance_path, fault_bit);
      end
      if ($value$plusargs("break_addr=%d", fault_bit)) begin
        if (fault_bit < 0 || fault_bit > 5) begin
          $fatal(1, "%s: +break_addr=%0d is not an address bit", instance_path, fault_bit);
        end
        addr_mask[fault_bit] = 1'b0;
        $display("%s: address bit %0d stuck at 0", instance_path, fault_bit);
      end
    end
  end

  assign addr_used = addr_in & addr_mask;

  // an unknown enable corrupts the read, and an unknown write enable the addressed word
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_used] <= wd_in;
      end
      else if (we_in !== 1'b0) begin
        mem[addr_used] <= 'x;
      end
      rd_out <= mem[addr_used] & data_mask;
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
