`timescale 1ns/1ps

module rpe_gate_scan #(
  parameter int CHAINS = 16
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // one entry per shift cycle: the input taken at its rising edge, and the output just before it
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int                lengths [CHAINS];
  logic [31:0]       lfsr = 32'h1;

  initial
    scan_in = '0;

  task automatic shift(input logic [CHAINS-1:0] value, input realtime period);
    @(negedge clk);
    scan_in = value;
    sent.push_back(value);
    #(period / 2.0 - 0.5);
    seen.push_back(scan_out);
    @(posedge clk);
  endtask

  function automatic logic [CHAINS-1:0] next_pattern();
    logic [CHAINS-1:0] value;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      value[i] = lfsr[0];
    end
    return value;
  endfunction

  // Every chain is filled with zeros, a single one is sent in, and the cycle at which
  // scan_out changes gives the chain's length. A random pattern follows, and every bit
  // of it must come out exactly that many cycles later, inverted when the chain has an
  // odd number of flops, because SDFH has only QN and a lockup latch does not invert.
  task automatic flush(input int limit, input int pattern_cycles, input realtime period, output int errors);
    int marker;
    int start;

    errors = 0;
    sent.delete();
    seen.delete();
    for (int c = 0; c < CHAINS; c++)
      lengths[c] = -1;

    // fill and marker
    repeat (limit)
      shift('0, period);
    marker = sent.size();
    shift('1, period);
    for (int t = 0; t < limit; t++) begin
      logic [CHAINS-1:0] previous_bits;
      logic [CHAINS-1:0] current_bits;
      shift('0, period);
      previous_bits = seen[marker + t];
      current_bits = seen[marker + 1 + t];
      for (int c = 0; c < CHAINS; c++)
        if (lengths[c] < 0 && current_bits[c] !== previous_bits[c])
          lengths[c] = t + 1;
    end

    // pattern
    start = sent.size();
    for (int t = 0; t < pattern_cycles + limit; t++)
      shift(next_pattern(), period);
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      if (lengths[c] < 0) begin
        $display("chain %0d: the marker did not come out within %0d cycles", c, limit);
        errors++;
      end
      for (int t = start + lengths[c]; lengths[c] >= 0 && t < start + lengths[c] + pattern_cycles; t++) begin
        logic [CHAINS-1:0] input_bits;
        logic [CHAINS-1:0] output_bits;
        input_bits = sent[t - lengths[c]];
        output_bits = seen[t];
        if (output_bits[c] !== (input_bits[c] ^ (lengths[c] % 2 == 1))) begin
          wrong++;
          if (first < 0)
            first = t - start - lengths[c];
        end
      end
      if (wrong > 0) begin
        $display("chain %0d: %0d of %0d pattern bits wrong after %0d cycles, the first at bit %0d", c, wrong,
                 pattern_cycles, lengths[c], first);
        errors++;
      end
    end
  endtask

endmodule
