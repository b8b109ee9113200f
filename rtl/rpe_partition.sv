module rpe_partition
  import rpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHAN_W-1:0]   part_id,
  input  logic [BASE_W-1:0]   cfg_meta_base,

  // job dispatch and completion
  input  logic                job_valid,
  output logic                job_ready,
  input  logic [PAGE_W-1:0]   job_page,
  input  logic [GEN_W-1:0]    job_gen,
  input  logic [LINE_W-1:0]   job_line,
  input  logic [SIZE_W-1:0]   job_size,
  output logic                job_done_valid,
  input  logic                job_done_ready,
  output logic [PAGE_W-1:0]   job_done_page,
  output logic [GEN_W-1:0]    job_done_gen,
  output logic [1:0]          job_done_status,
  input  logic                job_delivered,

  // channel requests
  output logic                ch_req_valid,
  input  logic                ch_req_ready,
  output logic                ch_req_write,
  output logic [ADDR_W-1:0]   ch_req_addr,
  output logic [LEN_W-1:0]    ch_req_len,
  input  logic                ch_rd_valid,
  output logic                ch_rd_ready,
  input  logic [BEAT_W-1:0]   ch_rd_data,
  output logic                ch_wr_valid,
  input  logic                ch_wr_ready,
  output logic [BEAT_W-1:0]   ch_wr_data,
  output logic                ch_fence_valid,
  output logic [PAGE_W-1:0]   ch_fence_page,
  input  logic                ch_fence_ready,

  // demand hits
  input  logic                ch_hit_req_valid,
  output logic                ch_hit_req_ready,
  input  logic [PAGE_W-1:0]   ch_hit_req_page,
  input  logic [LINE_W-1:0]   ch_hit_req_line,
  output logic                ch_hit_rsp_valid,
  output logic [1:0]          ch_hit_rsp_status,
  output logic                ch_hit_rsp_last,
  output logic [BEAT_W-1:0]   ch_hit_rsp_data,

  // BIST broadcast
  input  logic                bist_sel,
  input  logic                bist_valid,
  input  logic [3:0]          bist_elem,
  input  logic [1:0]          bist_op,
  input  logic [7:0]          bist_step,
  input  logic                bist_pol,
  input  logic                bist_clear,
  input  logic                bist_done,
  output logic                bist_idle,
  output logic                bist_fail,

  // TAP segment
  input  logic                tck,
  input  logic                tap_sel,
  input  logic                tap_capture,
  input  logic                tap_shift,
  input  logic                tap_tdi,
  output logic                tap_tdo,

  // scan
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // reset register. the pin loads this flop alone, so that the top's path across the channel ends
  // at one endpoint, and the partition's reset lands one cycle after the pin's
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // BIST broadcast
  logic        bist_sel_q;
  logic        bist_valid_q;
  logic [3:0]  bist_elem_q;
  logic [1:0]  bist_op_q;
  logic [7:0]  bist_step_q;
  logic        bist_pol_q;
  logic        bist_clear_q;
  logic        bist_done_q;
  logic [9:0]  macro_fail;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_sel_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
      bist_done_q <= bist_done;
      bist_fail <= |macro_fail;
    end
  end

  always_ff @(posedge clk) begin
    bist_elem_q <= bist_elem;
    bist_op_q <= bist_op;
    bist_step_q <= bist_step;
    bist_pol_q <= bist_pol;
  end

  // job control
  logic                    job_start;
  logic                    current;
  logic                    handed_off;
  logic [PAGE_W-1:0]       page;
  logic [GEN_W-1:0]        gen;
  logic [LINE_W-1:0]       line;
  logic [SIZE_W-1:0]       size;
  logic [BASE_W-1:0]       meta_base;
  logic                    lookup_done;
  logic                    lookup_hit;
  logic                    meta_fetch;
  logic                    page_fetch;
  logic                    meta_beat_valid;
  logic                    meta_beat_index;
  logic                    prefix_start;
  logic                    prefix_done;
  logic                    offsets_valid;
  logic                    move_done;
  logic                    drain_start;
  logic                    drain_done;
  logic                    cache_write;

  rpe_job_ctrl u_job_ctrl (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .bist_sel        (bist_sel_q),
    .cfg_meta_base   (cfg_meta_base),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_page        (job_page),
    .job_gen         (job_gen),
    .job_line        (job_line),
    .job_size        (job_size),
    .job_done_valid  (job_done_valid),
    .job_done_ready  (job_done_ready),
    .job_done_page   (job_done_page),
    .job_done_gen    (job_done_gen),
    .job_done_status (job_done_status),
    .job_delivered   (job_delivered),
    .job_start       (job_start),
    .current         (current),
    .handed_off      (handed_off),
    .page            (page),
    .gen             (gen),
    .line            (line),
    .size            (size),
    .meta_base       (meta_base),
    .lookup_done     (lookup_done),
    .lookup_hit      (lookup_hit),
    .meta_fetch      (meta_fetch),
    .page_fetch      (page_fetch),
    .meta_beat_valid (meta_beat_valid),
    .meta_beat_index (meta_beat_index),
    .prefix_start    (prefix_start),
    .prefix_done     (prefix_done),
    .offsets_valid   (offsets_valid),
    .move_done       (move_done),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .cache_write     (cache_write),
    .bist_idle       (bist_idle)
  );

  // metadata cache
  logic [2*BEAT_W-1:0]     entry;
  logic [BEAT_W-1:0]       read_data;
  logic [TOTAL_W-1:0]      new_total;
  logic                    meta_ce;
  logic                    meta_we;
  logic [5:0]              meta_addr;
  logic [2*BEAT_W-1:0]     meta_rdata;

  rpe_meta_cache u_meta_cache (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .bist_sel     (bist_sel_q),
    .lookup       (job_start),
    .lookup_index (job_page[5:0]),
    .page         (page),
    .gen          (gen),
    .line         (line),
    .new_size     (size),
    .lookup_done  (lookup_done),
    .lookup_hit   (lookup_hit),
    .beat_valid   (meta_beat_valid),
    .beat_index   (meta_beat_index),
    .beat_data    (read_data),
    .update       (prefix_done),
    .new_total    (new_total),
    .write        (cache_write),
    .entry        (entry),
    .meta_ce      (meta_ce),
    .meta_we      (meta_we),
    .meta_addr    (meta_addr),
    .meta_rdata   (meta_rdata)
  );

  // offsets
  logic [64*OFFSET_W-1:0]  offsets;
  logic [TOTAL_W-1:0]      old_total;
  logic [OFFSET_W-1:0]     line_offset;
  logic [SIZE_W-1:0]       old_size;

  rpe_prefix_sum u_prefix_sum (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .start       (prefix_start),
    .sizes       (entry[64*SIZE_W-1:0]),
    .line        (line),
    .new_size    (size),
    .done        (prefix_done),
    .offsets     (offsets),
    .old_total   (old_total),
    .new_total   (new_total),
    .line_offset (line_offset),
    .old_size    (old_size)
  );

  // fill and drain
  logic                    row_valid;
  logic [7:0]              rows_written;
  logic                    hit_read;
  logic [6:0]              hit_read_row;
  logic                    hit_block;
  logic                    src_ce;
  logic                    src_we;
  logic [6:0]              src_addr;
  logic [BEAT_W-1:0]       src_rdata;
  logic                    drain_read;
  logic [6:0]              drain_row;
  logic                    dst_ce;
  logic                    dst_we;
  logic [6:0]              dst_addr;
  logic [BEAT_W-1:0]       dst_wdata;
  logic [BEAT_W-1:0]       dst_rdata;

  rpe_fill_drain u_fill_drain (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .job_page        (page),
    .meta_base       (meta_base),
    .meta_fetch      (meta_fetch),
    .page_fetch      (page_fetch),
    .fill_enable     (offsets_valid),
    .drain_start     (drain_start),
    .meta_entry      (entry),
    .meta_beat_valid (meta_beat_valid),
    .meta_beat_index (meta_beat_index),
    .row_valid       (row_valid),
    .read_data       (read_data),
    .rows_written    (rows_written),
    .drain_done      (drain_done),
    .hit_read        (hit_read),
    .hit_read_row    (hit_read_row),
    .hit_block       (hit_block),
    .a_ce            (src_ce),
    .a_we            (src_we),
    .a_addr          (src_addr),
    .drain_read      (drain_read),
    .drain_row       (drain_row),
    .b_rdata         (dst_rdata),
    .ch_req_valid    (ch_req_valid),
    .ch_req_ready    (ch_req_ready),
    .ch_req_write    (ch_req_write),
    .ch_req_addr     (ch_req_addr),
    .ch_req_len      (ch_req_len),
    .ch_rd_valid     (ch_rd_valid),
    .ch_rd_ready     (ch_rd_ready),
    .ch_rd_data      (ch_rd_data),
    .ch_wr_valid     (ch_wr_valid),
    .ch_wr_ready     (ch_wr_ready),
    .ch_wr_data      (ch_wr_data),
    .ch_fence_valid  (ch_fence_valid),
    .ch_fence_page   (ch_fence_page),
    .ch_fence_ready  (ch_fence_ready)
  );

  // mover
  rpe_mover u_mover (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .arm         (prefix_done),
    .line_offset (line_offset),
    .old_size    (old_size),
    .new_size    (size),
    .new_total   (new_total),
    .row_valid   (row_valid),
    .row_data    (read_data),
    .done        (move_done),
    .drain_read  (drain_read),
    .drain_row   (drain_row),
    .b_ce        (dst_ce),
    .b_we        (dst_we),
    .b_addr      (dst_addr),
    .b_wdata     (dst_wdata)
  );

  // demand hits
  rpe_hit_port u_hit_port (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .ch_hit_req_valid  (ch_hit_req_valid),
    .ch_hit_req_ready  (ch_hit_req_ready),
    .ch_hit_req_page   (ch_hit_req_page),
    .ch_hit_req_line   (ch_hit_req_line),
    .ch_hit_rsp_valid  (ch_hit_rsp_valid),
    .ch_hit_rsp_status (ch_hit_rsp_status),
    .ch_hit_rsp_last   (ch_hit_rsp_last),
    .ch_hit_rsp_data   (ch_hit_rsp_data),
    .current           (current),
    .handed_off        (handed_off),
    .current_page      (page),
    .current_line      (line),
    .offsets_valid     (offsets_valid),
    .offsets           (offsets),
    .old_total         (old_total),
    .rows_written      (rows_written),
    .a_read            (hit_read),
    .a_read_row        (hit_read_row),
    .a_rdata           (src_rdata),
    .fill_block        (hit_block)
  );

  // source buffer A
  rpe_sram_128x64 u_src_bank0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (src_ce),
    .we         (src_we),
    .addr       (src_addr),
    .wdata      (read_data[63:0]),
    .rdata      (src_rdata[63:0]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[0])
  );

  rpe_sram_128x64 u_src_bank1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (src_ce),
    .we         (src_we),
    .addr       (src_addr),
    .wdata      (read_data[127:64]),
    .rdata      (src_rdata[127:64]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[1])
  );

  rpe_sram_128x64 u_src_bank2 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (src_ce),
    .we         (src_we),
    .addr       (src_addr),
    .wdata      (read_data[191:128]),
    .rdata      (src_rdata[191:128]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[2])
  );

  rpe_sram_128x64 u_src_bank3 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (src_ce),
    .we         (src_we),
    .addr       (src_addr),
    .wdata      (read_data[255:192]),
    .rdata      (src_rdata[255:192]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[3])
  );

  // repacked buffer B
  rpe_sram_128x64 u_dst_bank0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (dst_ce),
    .we         (dst_we),
    .addr       (dst_addr),
    .wdata      (dst_wdata[63:0]),
    .rdata      (dst_rdata[63:0]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[4])
  );

  rpe_sram_128x64 u_dst_bank1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (dst_ce),
    .we         (dst_we),
    .addr       (dst_addr),
    .wdata      (dst_wdata[127:64]),
    .rdata      (dst_rdata[127:64]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[5])
  );

  rpe_sram_128x64 u_dst_bank2 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (dst_ce),
    .we         (dst_we),
    .addr       (dst_addr),
    .wdata      (dst_wdata[191:128]),
    .rdata      (dst_rdata[191:128]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[6])
  );

  rpe_sram_128x64 u_dst_bank3 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (dst_ce),
    .we         (dst_we),
    .addr       (dst_addr),
    .wdata      (dst_wdata[255:192]),
    .rdata      (dst_rdata[255:192]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[7])
  );

  // metadata store, bank 0 holds bits 255:0
  rpe_sram_64x256 u_meta_bank0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (meta_ce),
    .we         (meta_we),
    .addr       (meta_addr),
    .wdata      (entry[255:0]),
    .rdata      (meta_rdata[255:0]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[8])
  );

  rpe_sram_64x256 u_meta_bank1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ce         (meta_ce),
    .we         (meta_we),
    .addr       (meta_addr),
    .wdata      (entry[511:256]),
    .rdata      (meta_rdata[511:256]),
    .bist_sel   (bist_sel_q),
    .bist_valid (bist_valid_q),
    .bist_elem  (bist_elem_q),
    .bist_op    (bist_op_q),
    .bist_step  (bist_step_q),
    .bist_pol   (bist_pol_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (macro_fail[9])
  );

  // TAP segment
  rpe_tap_segment u_tap_segment (
    .tck         (tck),
    .clk         (clk),
    .rst_n       (rst_n_q),
    .fail        (macro_fail),
    .bist_done   (bist_done_q),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo)
  );

  assign scan_out = '0;

endmodule
