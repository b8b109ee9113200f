module rpe_meta_cache
  import rpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    bist_sel,

  input  logic                    lookup,
  input  logic [5:0]              lookup_index,
  input  logic [PAGE_W-1:0]       page,
  input  logic [GEN_W-1:0]        gen,
  input  logic [LINE_W-1:0]       line,
  input  logic [SIZE_W-1:0]       new_size,
  output logic                    lookup_done,
  output logic                    lookup_hit,

  input  logic                    beat_valid,
  input  logic                    beat_index,
  input  logic [BEAT_W-1:0]       beat_data,

  input  logic                    update,
  input  logic [TOTAL_W-1:0]      new_total,
  input  logic                    write,
  output logic [2*BEAT_W-1:0]     entry,

  output logic                    meta_ce,
  output logic                    meta_we,
  output logic [5:0]              meta_addr,
  input  logic [2*BEAT_W-1:0]     meta_rdata
);

  localparam int TAG_LSB = 448;
  localparam int TOTAL_LSB = 472;
  localparam int GEN_LSB = 488;

  // valid bits
  logic [63:0] valid;
  logic        valid_selected;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_sel)
      valid <= '0;
    else if (write)
      valid[page[5:0]] <= 1'b1;
  end

  // macro port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_ce <= 1'b0;
      meta_we <= 1'b0;
    end else begin
      meta_ce <= lookup || write;
      meta_we <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup)
      meta_addr <= lookup_index;
    else if (write)
      meta_addr <= page[5:0];
  end

  // lookup pipeline: read, capture, compare
  logic read_pending;
  logic capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture <= 1'b0;
      lookup_done <= 1'b0;
    end else begin
      read_pending <= lookup;
      capture <= read_pending;
      lookup_done <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      valid_selected <= valid[meta_addr];
  end

  assign lookup_hit = valid_selected && entry[TAG_LSB +: PAGE_W] == page && entry[GEN_LSB +: GEN_W] == gen;

  // entry register
  logic entry_clk;

  rpe_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (capture || beat_valid || update),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (capture) begin
      entry <= meta_rdata;
    end else if (beat_valid) begin
      if (beat_index)
        entry[BEAT_W +: BEAT_W] <= beat_data;
      else
        entry[0 +: BEAT_W] <= beat_data;
    end else if (update) begin
      for (int i = 0; i < 64; i++) begin
        if (line == LINE_W'(i))
          entry[i*SIZE_W +: SIZE_W] <= new_size;
      end
      entry[TAG_LSB +: PAGE_W] <= page;
      entry[TOTAL_LSB +: TOTAL_W] <= new_total;
      entry[TOTAL_LSB + TOTAL_W +: 3] <= '0;
      entry[GEN_LSB +: GEN_W] <= gen + GEN_W'(1);
      entry[2*BEAT_W-1:GEN_LSB + GEN_W] <= '0;
    end
  end

endmodule
