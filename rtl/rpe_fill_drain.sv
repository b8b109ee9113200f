module rpe_fill_drain
  import rpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    job_start,
  input  logic [PAGE_W-1:0]       job_page,
  input  logic [BASE_W-1:0]       meta_base,
  input  logic                    meta_fetch,
  input  logic                    page_fetch,
  input  logic                    fill_enable,
  input  logic                    drain_start,
  input  logic [2*BEAT_W-1:0]     meta_entry,
  output logic                    meta_beat_valid,
  output logic                    meta_beat_index,
  output logic                    row_valid,
  output logic [BEAT_W-1:0]       read_data,
  output logic [7:0]              rows_written,
  output logic                    drain_done,

  input  logic                    hit_read,
  input  logic [6:0]              hit_read_row,
  input  logic                    hit_block,

  output logic                    a_ce,
  output logic                    a_we,
  output logic [6:0]              a_addr,

  output logic                    drain_read,
  output logic [6:0]              drain_row,
  input  logic [BEAT_W-1:0]       b_rdata,

  output logic                    ch_req_valid,
  input  logic                    ch_req_ready,
  output logic                    ch_req_write,
  output logic [ADDR_W-1:0]       ch_req_addr,
  output logic [LEN_W-1:0]        ch_req_len,
  input  logic                    ch_rd_valid,
  output logic                    ch_rd_ready,
  input  logic [BEAT_W-1:0]       ch_rd_data,
  output logic                    ch_wr_valid,
  input  logic                    ch_wr_ready,
  output logic [BEAT_W-1:0]       ch_wr_data,
  output logic                    ch_fence_valid,
  output logic [PAGE_W-1:0]       ch_fence_page,
  input  logic                    ch_fence_ready
);

  localparam int ROWS = 128;
  localparam int CHUNKS = (BEAT_W / 8) / MOVER_BYTES;
  localparam logic [LEN_W-1:0] PAGE_LEN = LEN_W'(ROWS - 1);
  localparam logic [LEN_W-1:0] META_LEN = LEN_W'(1);

  // metadata address
  logic [ADDR_W-1:0] meta_address;

  always_ff @(posedge clk) begin
    meta_address <= {meta_base + BASE_W'(job_page), 6'b0};
  end

  // requests
  logic req_accept;
  logic page_read_sent;
  logic write_phase;
  logic meta_write_sent;
  logic writes_requested;
  logic drain_go;
  logic drain_pending;
  logic fence_done;

  assign req_accept = ch_req_valid && ch_req_ready;
  assign drain_go = drain_pending && fence_done && !write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_req_valid <= 1'b0;
      ch_req_write <= 1'b0;
    end else if (meta_fetch || page_fetch) begin
      ch_req_valid <= 1'b1;
      ch_req_write <= 1'b0;
    end else if (drain_go || (req_accept && write_phase && !meta_write_sent)) begin
      ch_req_valid <= 1'b1;
      ch_req_write <= 1'b1;
    end else if (req_accept) begin
      ch_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_fetch) begin
      ch_req_addr <= meta_address;
      ch_req_len <= META_LEN;
    end else if (page_fetch || drain_go) begin
      ch_req_addr <= {job_page, 12'h000};
      ch_req_len <= PAGE_LEN;
    end else if (req_accept && write_phase && !meta_write_sent) begin
      ch_req_addr <= meta_address;
      ch_req_len <= META_LEN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      page_read_sent <= 1'b0;
      drain_pending <= 1'b0;
      write_phase <= 1'b0;
      meta_write_sent <= 1'b0;
      writes_requested <= 1'b0;
    end else begin
      if (req_accept && !ch_req_write && ch_req_len == PAGE_LEN)
        page_read_sent <= 1'b1;
      if (drain_start)
        drain_pending <= 1'b1;
      if (drain_go)
        write_phase <= 1'b1;
      if (req_accept && write_phase && !meta_write_sent)
        meta_write_sent <= 1'b1;
      if (req_accept && meta_write_sent)
        writes_requested <= 1'b1;
    end
  end

  // read beats
  logic       expect_meta;
  logic       expect_page;
  logic [6:0] beat_count;
  logic       transfer;
  logic       last_beat;
  logic       page_transfer;

  assign transfer = ch_rd_valid && ch_rd_ready;
  assign last_beat = expect_meta ? beat_count == 7'd1 : beat_count == 7'(ROWS - 1);
  assign page_transfer = transfer && expect_page;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      expect_meta <= 1'b0;
      expect_page <= 1'b0;
      beat_count <= '0;
    end else if (meta_fetch) begin
      expect_meta <= 1'b1;
      beat_count <= '0;
    end else if (page_fetch) begin
      expect_page <= 1'b1;
      beat_count <= '0;
    end else if (transfer) begin
      beat_count <= beat_count + 7'd1;
      if (last_beat) begin
        expect_meta <= 1'b0;
        expect_page <= 1'b0;
      end
    end
  end

  // a page beat goes to the source buffer and the mover in the cycle after its transfer.
  // a narrow mover takes a row every second cycle, so the ready drops after each page beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      ch_rd_ready <= 1'b0;
    else
      ch_rd_ready <= !hit_block && !(transfer && last_beat) && (expect_meta || (expect_page && fill_enable)) && !(CHUNKS > 1 && page_transfer);
  end

  logic read_clk;

  rpe_clock_gate u_read_gate (
    .clk     (clk),
    .en      (transfer),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ch_rd_data;
    meta_beat_index <= beat_count[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_beat_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      meta_beat_valid <= transfer && expect_meta;
      row_valid <= page_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start)
      rows_written <= '0;
    else if (page_transfer)
      rows_written <= rows_written + 8'd1;
  end

  // source buffer port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ce <= 1'b0;
      a_we <= 1'b0;
    end else begin
      a_ce <= hit_read || page_transfer;
      a_we <= !hit_read && page_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_read)
      a_addr <= hit_read_row;
    else if (page_transfer)
      a_addr <= beat_count;
  end

  // read fence, counted from acceptance so that it rises at least 16 cycles after the page became current
  logic [4:0] fence_timer;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start)
      fence_timer <= '0;
    else if (fence_timer != 5'd17)
      fence_timer <= fence_timer + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      ch_fence_valid <= 1'b0;
      fence_done <= 1'b0;
    end else if (ch_fence_valid) begin
      if (ch_fence_ready) begin
        ch_fence_valid <= 1'b0;
        fence_done <= 1'b1;
      end
    end else if (!fence_done && page_read_sent && fence_timer == 5'd17) begin
      ch_fence_valid <= 1'b1;
    end
  end

  assign ch_fence_page = job_page;

  // drain reads of the repacked buffer run ahead of the write buffer. a row that lands while
  // both slots are taken is dropped and read again
  logic       draining;
  logic [7:0] next_row;
  logic [7:0] wanted;
  logic [7:0] wanted_next;
  logic       read_issued;
  logic [6:0] read_issued_row;
  logic       landed;
  logic [6:0] landed_row;
  logic       row_landed;
  logic       buffer_full;
  logic       push_page;
  logic       push_meta;
  logic       push;
  logic       reread;
  logic [7:0] issue_row;

  assign row_landed = draining && !wanted[7] && landed && landed_row == wanted[6:0];
  assign push_page = row_landed && !buffer_full;
  assign push_meta = draining && wanted[7] && wanted[6:1] == 6'd0 && !buffer_full;
  assign push = push_page || push_meta;
  assign reread = row_landed && buffer_full;
  assign issue_row = reread ? wanted : next_row;
  assign drain_read = draining && !issue_row[7];
  assign drain_row = issue_row[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      draining <= 1'b0;
      next_row <= '0;
      read_issued <= 1'b0;
      landed <= 1'b0;
    end else begin
      if (drain_go)
        draining <= 1'b1;
      if (reread)
        next_row <= wanted + 8'd1;
      else if (drain_read)
        next_row <= next_row + 8'd1;
      read_issued <= drain_read;
      landed <= read_issued;
    end
  end

  always_comb begin
    if (!rst_n || job_start)
      wanted_next = '0;
    else if (push)
      wanted_next = wanted + 8'd1;
    else
      wanted_next = wanted;
  end

  always_ff @(posedge clk) begin
    wanted <= wanted_next;
  end

  always_ff @(posedge clk) begin
    read_issued_row <= drain_row;
    landed_row <= read_issued_row;
  end

  // write buffer of two slots. ch_wr_ready reaches only ch_wr_valid, buffer_full and head_slot,
  // so that the push, the slot gates and the reads of B depend on registered state alone
  localparam int LANES = BEAT_W / 8;

  logic              head_slot;
  logic              push_slot;
  logic [BEAT_W-1:0] push_data;
  logic [BEAT_W-1:0] slot0_data;
  logic [BEAT_W-1:0] slot1_data;
  logic              slot0_clk;
  logic              slot1_clk;

  assign push_slot = head_slot ^ ch_wr_valid;

  // data select, registered from wanted's next value because a push takes a metadata beat when
  // wanted[7] is set. one copy per byte lane sits beside the lane's slot flops, and keep stops
  // synthesis from merging the copies
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic meta_select;
    logic meta_upper;

    (* keep *)
    always_ff @(posedge clk) begin
      meta_select <= wanted_next[7];
      meta_upper <= wanted_next[0];
    end

    assign push_data[8*lane +: 8] = !meta_select ? b_rdata[8*lane +: 8] :
                                    meta_upper ? meta_entry[BEAT_W + 8*lane +: 8] : meta_entry[8*lane +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      ch_wr_valid <= 1'b0;
      buffer_full <= 1'b0;
      head_slot <= 1'b0;
    end else begin
      ch_wr_valid <= push || buffer_full || (ch_wr_valid && !ch_wr_ready);
      buffer_full <= (push || buffer_full) && ch_wr_valid && !ch_wr_ready;
      if (ch_wr_valid && ch_wr_ready)
        head_slot <= !head_slot;
    end
  end

  rpe_clock_gate u_slot0_gate (
    .clk     (clk),
    .en      (push && !push_slot),
    .test_en (scan_en),
    .gclk    (slot0_clk)
  );

  rpe_clock_gate u_slot1_gate (
    .clk     (clk),
    .en      (push && push_slot),
    .test_en (scan_en),
    .gclk    (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_data <= push_data;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_data <= push_data;
  end

  assign ch_wr_data = head_slot ? slot1_data : slot0_data;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start)
      drain_done <= 1'b0;
    else
      drain_done <= writes_requested && wanted == 8'(ROWS + 2) && !ch_wr_valid;
  end

endmodule
