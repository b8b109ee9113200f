module rpe_prefix_sum
  import rpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       start,
  input  logic [64*SIZE_W-1:0]       sizes,
  input  logic [LINE_W-1:0]          line,
  input  logic [SIZE_W-1:0]          new_size,

  output logic                       done,
  output logic [64*OFFSET_W-1:0]     offsets,
  output logic [TOTAL_W-1:0]         old_total,
  output logic [TOTAL_W-1:0]         new_total,
  output logic [OFFSET_W-1:0]        line_offset,
  output logic [SIZE_W-1:0]          old_size
);

  localparam int GROUP_LINES = 8;
  localparam int GROUPS = 64 / GROUP_LINES;
  localparam int GROUP_BITS = GROUP_LINES * SIZE_W;

  // group sequencer
  logic        running;
  logic [2:0]  group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      group <= '0;
    end else if (start) begin
      running <= 1'b1;
      group <= '0;
    end else if (running) begin
      group <= group + 3'd1;
      if (group == 3'(GROUPS - 1))
        running <= 1'b0;
    end
  end

  logic [GROUP_BITS-1:0] group_sizes;

  assign group_sizes = sizes[group*GROUP_BITS +: GROUP_BITS];

  always_ff @(posedge clk) begin
    if (running && group == line[5:3])
      old_size <= group_sizes[line[2:0]*SIZE_W +: SIZE_W];
  end

  // prefix network, one adder level a stage
  logic [7:0]  level1 [GROUP_LINES];
  logic [8:0]  level2 [GROUP_LINES];
  logic [9:0]  level3 [GROUP_LINES];
  logic [2:0]  valid;
  logic [2:0]  group1;
  logic [2:0]  group2;
  logic [2:0]  group3;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[1:0], running};
  end

  always_ff @(posedge clk) begin
    group1 <= group;
    group2 <= group1;
    group3 <= group2;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < GROUP_LINES; j++) begin
      if (j % 2 == 1)
        level1[j] <= 8'(group_sizes[j*SIZE_W +: SIZE_W]) + 8'(group_sizes[(j-1)*SIZE_W +: SIZE_W]);
      else
        level1[j] <= 8'(group_sizes[j*SIZE_W +: SIZE_W]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < GROUP_LINES; j++) begin
      if (j % 4 >= 2)
        level2[j] <= 9'(level1[j]) + 9'(level1[(j & ~3) + 1]);
      else
        level2[j] <= 9'(level1[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < GROUP_LINES; j++) begin
      if (j >= 4)
        level3[j] <= 10'(level2[j]) + 10'(level2[3]);
      else
        level3[j] <= 10'(level2[j]);
    end
  end

  // running sum and offsets of the group
  logic [TOTAL_W-1:0]  sum;
  logic [OFFSET_W-1:0] group_offsets [GROUP_LINES];

  always_comb begin
    group_offsets[0] = sum[OFFSET_W-1:0];
    for (int j = 1; j < GROUP_LINES; j++)
      group_offsets[j] = sum[OFFSET_W-1:0] + OFFSET_W'(level3[j-1]);
  end

  always_ff @(posedge clk) begin
    if (start)
      sum <= '0;
    else if (valid[2])
      sum <= sum + TOTAL_W'(level3[GROUP_LINES-1]);
  end

  always_ff @(posedge clk) begin
    if (valid[2] && group3 == line[5:3])
      line_offset <= group_offsets[line[2:0]];
  end

  // offset flops, one clock gate a group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                              group_clk;
    logic [GROUP_LINES*OFFSET_W-1:0]   group_store;

    rpe_clock_gate u_gate (
      .clk     (clk),
      .en      (valid[2] && group3 == 3'(g)),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int j = 0; j < GROUP_LINES; j++)
        group_store[j*OFFSET_W +: OFFSET_W] <= group_offsets[j];
    end

    assign offsets[g*GROUP_LINES*OFFSET_W +: GROUP_LINES*OFFSET_W] = group_store;
  end

  // totals
  logic last_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_group <= 1'b0;
      done <= 1'b0;
    end else begin
      last_group <= valid[2] && group3 == 3'(GROUPS - 1);
      done <= last_group;
    end
  end

  assign old_total = sum;

  always_ff @(posedge clk) begin
    if (last_group)
      new_total <= sum - TOTAL_W'(old_size) + TOTAL_W'(new_size);
  end

endmodule
