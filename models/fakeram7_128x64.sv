module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];
  logic [63:0] data_mask;
  logic [6:0]  addr_mask;
  logic [6:0]  addr_used;
  logic [63:0] bridge_mask;
  int          bridge_word;
  int          couple_from;
  int          couple_to;
  string       instance_path;
  string       target;
  int          fault_bit;

  // scopes are compared from the end, and bank2.u_macro selects nothing. A scope may carry one
  // extra u_ in front, because sign-off's gate-level netlist renames every instance it writes
  // (u_g_part[3].u_part, u_u_src_bank2.u_macro).
  function automatic bit path_ends_with(string path, string suffix);
    int path_end;
    int suffix_end;
    int path_start;
    int suffix_start;
    string have;
    string want;
    path_end = path.len();
    suffix_end = suffix.len();
    if (suffix_end == 0 || suffix.getc(0) == "." || suffix.getc(suffix_end - 1) == ".") begin
      return 1'b0;
    end
    while (suffix_end > 0) begin
      if (path_end <= 0) begin
        return 1'b0;
      end
      suffix_start = suffix_end;
      while (suffix_start > 0 && suffix.getc(suffix_start - 1) != ".") begin
        suffix_start--;
      end
      path_start = path_end;
      while (path_start > 0 && path.getc(path_start - 1) != ".") begin
        path_start--;
      end
      want = suffix.substr(suffix_start, suffix_end - 1);
      have = path.substr(path_start, path_end - 1);
      if (want.len() == 0 || (have != want && have != {"u_", want})) begin
        return 1'b0;
      end
      suffix_end = suffix_start - 1;
      path_end = path_start - 1;
    end
    return 1'b1;
  endfunction

  // entries of a list plusarg are PATH:NUMBER[:NUMBER], separated by commas
  function automatic bit list_entry(string list, string path, output int first, output int second);
    int start = 0;
    first = -1;
    second = -1;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == ",") begin
        string entry = list.substr(start, i - 1);
        int colon = -1;
        for (int j = 0; j < entry.len(); j++) begin
          if (entry.substr(j, j) == ":") begin
            colon = j;
            break;
          end
        end
        if (colon > 0 && path_ends_with(path, entry.substr(0, colon - 1))) begin
          string numbers = entry.substr(colon + 1, entry.len() - 1);
          first = numbers.atoi();
          for (int j = 0; j < numbers.len(); j++) begin
            if (numbers.substr(j, j) == ":") begin
              second = numbers.substr(j + 1, numbers.len() - 1).atoi();
              break;
            end
          end
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // fault injection
  initial begin
    data_mask = '1;
    addr_mask = '1;
    bridge_mask = '0;
    bridge_word = -1;
    couple_from = -1;
    couple_to = -1;
    instance_path = $sformatf("%m");
    if ($value$plusargs("break_macro=%s", target) && path_ends_with(instance_path, target)) begin
      if ($value$plusargs("break_data=%d", fault_bit)) begin
        if (fault_bit < 0 || fault_bit > 63) begin
          $fatal(1, "%s: +break_data=%0d is not a data bit", instance_path, fault_bit);
        end
        data_mask[fault_bit] = 1'b0;
        $display("%s: data bit %0d reads stuck at 0", instance_path, fault_bit);
      end
      if ($value$plusargs("break_addr=%d", fault_bit)) begin
        if (fault_bit < 0 || fault_bit > 6) begin
          $fatal(1, "%s: +break_addr=%0d is not an address bit", instance_path, fault_bit);
        end
        addr_mask[fault_bit] = 1'b0;
        $display("%s: address bit %0d stuck at 0", instance_path, fault_bit);
      end
    end
  end

  // bridge: the bit reads as the OR of itself and the bit above it, which only mixed data
  // shows, in every word or in the one word given after the bit
  // couple: a write that raises a bit of one word also sets that bit in another word
  initial begin
    string list;
    int first;
    int second;
    if ($value$plusargs("break_bridge=%s", list) && list_entry(list, instance_path, first, second)) begin
      if (first < 0 || first > 62) begin
        $fatal(1, "%s: +break_bridge bit %0d has no bit above it", instance_path, first);
      end
      bridge_mask[first] = 1'b1;
      bridge_word = second;
      $display("%s: data bit %0d reads as the OR with bit %0d, in word %0d (-1: every word)", instance_path, first, first + 1, second);
    end
    if ($value$plusargs("break_couple=%s", list) && list_entry(list, instance_path, first, second)) begin
      if (first < 0 || first > 127 || second < 0 || second > 127 || first == second) begin
        $fatal(1, "%s: +break_couple needs two different words below 128", instance_path);
      end
      couple_from = first;
      couple_to = second;
      $display("%s: a rising bit written to word %0d sets that bit in word %0d", instance_path, first, second);
    end
  end

  assign addr_used = addr_in & addr_mask;

  // an unknown enable corrupts the read, and an unknown write enable the addressed word
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_used] <= wd_in;
        if (int'(addr_used) == couple_from) begin
          mem[couple_to] <= mem[couple_to] | (wd_in & ~mem[addr_used]);
        end
      end
      else if (we_in !== 1'b0) begin
        mem[addr_used] <= 'x;
      end
      if (bridge_word < 0 || int'(addr_used) == bridge_word)
        rd_out <= (mem[addr_used] | ((mem[addr_used] >> 1) & bridge_mask)) & data_mask;
      else
        rd_out <= mem[addr_used] & data_mask;
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
