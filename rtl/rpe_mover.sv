module rpe_mover
  import rpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    arm,
  input  logic [OFFSET_W-1:0]     line_offset,
  input  logic [SIZE_W-1:0]       old_size,
  input  logic [SIZE_W-1:0]       new_size,
  input  logic [TOTAL_W-1:0]      new_total,

  input  logic                    row_valid,
  input  logic [BEAT_W-1:0]       row_data,
  output logic                    done,

  input  logic                    drain_read,
  input  logic [6:0]              drain_row,

  output logic                    b_ce,
  output logic                    b_we,
  output logic [6:0]              b_addr,
  output logic [BEAT_W-1:0]       b_wdata
);

  localparam int ROW_BYTES = BEAT_W / 8;
  localparam int ROWS = 128;
  localparam int CHUNKS = ROW_BYTES / MOVER_BYTES;
  localparam int CHUNK_W = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;
  localparam int LANE_W = $clog2(MOVER_BYTES);
  localparam int UNIT_W = TOTAL_W - LANE_W;
  localparam int SHIFT_W = $clog2(2 * ROW_BYTES - MOVER_BYTES);
  localparam int CHUNK_BITS = MOVER_BYTES * 8;

  // job constants
  logic signed [SIZE_W:0]  delta;
  logic [TOTAL_W-1:0]      resized_end;
  logic [1:0]              lag;
  logic [1:0]              pair_select;
  logic [4:0]              rotate;
  logic [UNIT_W-1:0]       unchanged_unit;
  logic [UNIT_W-1:0]       zero_unit;
  logic [UNIT_W-1:0]       total_unit;
  logic [MOVER_BYTES-1:0]  unchanged_lanes;
  logic [MOVER_BYTES-1:0]  zero_lanes;
  logic [MOVER_BYTES-1:0]  total_lanes;

  assign delta = $signed({1'b0, new_size}) - $signed({1'b0, old_size});
  assign resized_end = TOTAL_W'(line_offset) + TOTAL_W'(new_size);

  // rows past the resized slot move by delta, whole rows plus a byte rotate. when the slot
  // shrank the moved bytes come from later source rows, so output row w waits for row w + lag
  always_ff @(posedge clk) begin
    if (arm) begin
      lag <= delta[SIZE_W] ? 2'(-delta[SIZE_W:5]) : 2'd0;
      pair_select <= delta[SIZE_W] ? 2'd0 : delta[6:5];
      rotate <= ~delta[4:0];
      unchanged_unit <= UNIT_W'(line_offset >> LANE_W);
      zero_unit <= resized_end[TOTAL_W-1:LANE_W];
      total_unit <= new_total[TOTAL_W-1:LANE_W];
      for (int i = 0; i < MOVER_BYTES; i++) begin
        unchanged_lanes[i] <= i < int'(line_offset[LANE_W-1:0]);
        zero_lanes[i] <= i < int'(resized_end[LANE_W-1:0]);
        total_lanes[i] <= i < int'(new_total[LANE_W-1:0]);
      end
    end
  end

  // step sequencer
  logic                running;
  logic [7:0]          step_count;
  logic                emit_valid;
  logic [CHUNK_W-1:0]  emit_chunk;
  logic [6:0]          emit_row;
  logic                emit_last;
  logic                step_allowed;
  logic                flush_step;
  logic                step;

  assign emit_last = emit_valid && emit_chunk == CHUNK_W'(CHUNKS - 1);
  assign step_allowed = !emit_valid || emit_last;
  assign flush_step = running && !row_valid && step_allowed && step_count >= 8'(ROWS) && step_count < 8'(ROWS) + 8'(lag);
  assign step = row_valid || flush_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step_count <= '0;
      emit_valid <= 1'b0;
      emit_chunk <= '0;
      done <= 1'b0;
    end else if (arm) begin
      running <= 1'b1;
      step_count <= '0;
      emit_valid <= 1'b0;
      emit_chunk <= '0;
      done <= 1'b0;
    end else begin
      if (step) begin
        step_count <= step_count + 8'd1;
        emit_valid <= step_count >= 8'(lag);
        emit_chunk <= '0;
      end else if (emit_valid && !emit_last) begin
        emit_chunk <= emit_chunk + CHUNK_W'(1);
      end else begin
        emit_valid <= 1'b0;
      end
      if (b_we && b_addr == 7'(ROWS - 1)) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step)
      emit_row <= 7'(step_count - 8'(lag));
  end

  // merge window of the last three source rows
  logic              window_clk;
  logic [BEAT_W-1:0] window [3];

  rpe_clock_gate u_window_gate (
    .clk     (clk),
    .en      (step),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  // flush steps shift in whatever the fill register holds, as those bytes lie past the new total
  always_ff @(posedge window_clk) begin
    window[0] <= row_data;
    window[1] <= window[0];
    window[2] <= window[1];
  end

  // shifted bytes
  logic [2*BEAT_W-9:0] pair_tail;
  logic [SHIFT_W-1:0]  shift;
  logic [CHUNK_BITS-1:0] shifted;

  // the lowest byte of the pair is never selected, as the shift is at least one byte
  always_comb begin
    case (pair_select)
      2'd0:    pair_tail = {window[0], window[1][BEAT_W-1:8]};
      2'd1:    pair_tail = {window[1], window[2][BEAT_W-1:8]};
      default: pair_tail = {window[2], window[2][BEAT_W-1:8]};
    endcase
  end

  if (CHUNKS > 1) begin : g_shift_chunk
    assign shift = SHIFT_W'(rotate) + SHIFT_W'(emit_chunk) * SHIFT_W'(MOVER_BYTES);
  end else begin : g_shift_row
    assign shift = rotate;
  end

  // funnel, largest step first so that the later stages stay narrow
  logic [2*BEAT_W-9:0] funnel [SHIFT_W+1];

  always_comb begin
    funnel[SHIFT_W] = pair_tail;
    for (int k = SHIFT_W - 1; k >= 0; k--)
      funnel[k] = shift[k] ? funnel[k+1] >> (8 << k) : funnel[k+1];
  end

  assign shifted = funnel[0][CHUNK_BITS-1:0];

  // unchanged bytes
  logic [BEAT_W-1:0]     unchanged_row;
  logic [CHUNK_BITS-1:0] unchanged;

  always_comb begin
    case (lag)
      2'd0:    unchanged_row = window[0];
      2'd1:    unchanged_row = window[1];
      default: unchanged_row = window[2];
    endcase
  end

  if (CHUNKS > 1) begin : g_unchanged_chunk
    assign unchanged = unchanged_row[emit_chunk*CHUNK_BITS +: CHUNK_BITS];
  end else begin : g_unchanged_row
    assign unchanged = unchanged_row;
  end

  // byte regions of the output chunk
  logic [UNIT_W-1:0]      unit;
  logic [MOVER_BYTES-1:0] below_unchanged;
  logic [MOVER_BYTES-1:0] below_zero;
  logic [MOVER_BYTES-1:0] below_total;
  logic [CHUNK_BITS-1:0]  merged;

  if (CHUNKS > 1) begin : g_unit_chunk
    assign unit = UNIT_W'({emit_row, emit_chunk});
  end else begin : g_unit_row
    assign unit = UNIT_W'(emit_row);
  end

  always_comb begin
    for (int i = 0; i < MOVER_BYTES; i++) begin
      below_unchanged[i] = unit < unchanged_unit || (unit == unchanged_unit && unchanged_lanes[i]);
      below_zero[i] = unit < zero_unit || (unit == zero_unit && zero_lanes[i]);
      below_total[i] = unit < total_unit || (unit == total_unit && total_lanes[i]);
      if (below_unchanged[i])
        merged[i*8 +: 8] = unchanged[i*8 +: 8];
      else if (!below_zero[i] && below_total[i])
        merged[i*8 +: 8] = shifted[i*8 +: 8];
      else
        merged[i*8 +: 8] = 8'h00;
    end
  end

  // output row
  logic output_clk;

  rpe_clock_gate u_output_gate (
    .clk     (clk),
    .en      (emit_valid),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int c = 0; c < CHUNKS; c++) begin
      if (emit_chunk == CHUNK_W'(c))
        b_wdata[c*CHUNK_BITS +: CHUNK_BITS] <= merged;
    end
  end

  // repacked buffer port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ce <= 1'b0;
      b_we <= 1'b0;
    end else begin
      b_ce <= emit_last || drain_read;
      b_we <= emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_last)
      b_addr <= emit_row;
    else if (drain_read)
      b_addr <= drain_row;
  end

endmodule
