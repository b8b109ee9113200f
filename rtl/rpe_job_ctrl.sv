module rpe_job_ctrl
  import rpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bist_sel,
  input  logic [BASE_W-1:0]       cfg_meta_base,

  input  logic                    job_valid,
  output logic                    job_ready,
  input  logic [PAGE_W-1:0]       job_page,
  input  logic [GEN_W-1:0]        job_gen,
  input  logic [LINE_W-1:0]       job_line,
  input  logic [SIZE_W-1:0]       job_size,
  output logic                    job_done_valid,
  input  logic                    job_done_ready,
  output logic [PAGE_W-1:0]       job_done_page,
  output logic [GEN_W-1:0]        job_done_gen,
  output logic [1:0]              job_done_status,
  input  logic                    job_delivered,

  output logic                    job_start,
  output logic                    current,
  output logic                    handed_off,
  output logic [PAGE_W-1:0]       page,
  output logic [GEN_W-1:0]        gen,
  output logic [LINE_W-1:0]       line,
  output logic [SIZE_W-1:0]       size,
  output logic [BASE_W-1:0]       meta_base,

  input  logic                    lookup_done,
  input  logic                    lookup_hit,
  output logic                    meta_fetch,
  output logic                    page_fetch,
  input  logic                    meta_beat_valid,
  input  logic                    meta_beat_index,
  output logic                    prefix_start,
  input  logic                    prefix_done,
  output logic                    offsets_valid,
  input  logic                    move_done,
  output logic                    drain_start,
  input  logic                    drain_done,
  output logic                    cache_write,

  output logic                    bist_idle
);

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP,
    META,
    PREFIX,
    MOVE,
    DRAIN,
    DONE,
    DELIVER
  } state_t;

  state_t state;
  state_t state_next;

  // job port
  logic delivered;
  logic size_error;

  assign job_start = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (job_start) begin
      page <= job_page;
      gen <= job_gen;
      line <= job_line;
      size <= job_size;
      meta_base <= cfg_meta_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      delivered <= 1'b0;
    else
      delivered <= job_delivered;
  end

  assign size_error = job_size > SIZE_W'(64);

  // sequence
  assign meta_fetch = state == LOOKUP && lookup_done && !lookup_hit;
  assign page_fetch = (state == LOOKUP && lookup_done && lookup_hit) || (state == META && meta_beat_valid && meta_beat_index);
  assign prefix_start = page_fetch;
  assign drain_start = state == MOVE && move_done;
  assign cache_write = state == DRAIN && drain_done;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (job_start && size_error)
          state_next = DONE;
        else if (job_start)
          state_next = LOOKUP;
      LOOKUP:
        if (lookup_done && lookup_hit)
          state_next = PREFIX;
        else if (lookup_done)
          state_next = META;
      META:
        if (page_fetch)
          state_next = PREFIX;
      PREFIX:
        if (prefix_done)
          state_next = MOVE;
      MOVE:
        if (move_done)
          state_next = DRAIN;
      DRAIN:
        if (drain_done)
          state_next = DONE;
      DONE:
        if (job_done_valid && job_done_ready)
          state_next = DELIVER;
      DELIVER:
        if (delivered)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
      current <= 1'b0;
      offsets_valid <= 1'b0;
      bist_idle <= 1'b0;
      handed_off <= 1'b0;
    end else begin
      handed_off <= state_next == DELIVER;
      job_ready <= state_next == IDLE && !bist_sel;
      if (job_start)
        current <= !size_error;
      else if (state == DELIVER && delivered)
        current <= 1'b0;
      if (job_start)
        offsets_valid <= 1'b0;
      else if (prefix_done)
        offsets_valid <= 1'b1;
      bist_idle <= state == IDLE && !job_start;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done_valid <= 1'b0;
    end else begin
      if (state_next == DONE && state != DONE)
        job_done_valid <= 1'b1;
      else if (job_done_ready)
        job_done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_done_page <= job_page;
      job_done_gen <= size_error ? job_gen : job_gen + GEN_W'(1);
      job_done_status <= size_error ? DONE_SIZE_ERROR : DONE_OK;
    end
  end

endmodule
