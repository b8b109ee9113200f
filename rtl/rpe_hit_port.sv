module rpe_hit_port
  import rpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       ch_hit_req_valid,
  output logic                       ch_hit_req_ready,
  input  logic [PAGE_W-1:0]          ch_hit_req_page,
  input  logic [LINE_W-1:0]          ch_hit_req_line,
  output logic                       ch_hit_rsp_valid,
  output logic [1:0]                 ch_hit_rsp_status,
  output logic                       ch_hit_rsp_last,
  output logic [BEAT_W-1:0]          ch_hit_rsp_data,

  input  logic                       current,
  input  logic                       handed_off,
  input  logic [PAGE_W-1:0]          current_page,
  input  logic [LINE_W-1:0]          current_line,
  input  logic                       offsets_valid,
  input  logic [64*OFFSET_W-1:0]     offsets,
  input  logic [TOTAL_W-1:0]         old_total,
  input  logic [7:0]                 rows_written,

  output logic                       a_read,
  output logic [6:0]                 a_read_row,
  input  logic [BEAT_W-1:0]          a_rdata,
  output logic                       fill_block
);

  localparam int ROW_BYTES = BEAT_W / 8;

  // port register
  logic               accept;
  logic               valid1;
  logic [PAGE_W-1:0]  page1;
  logic [LINE_W-1:0]  line1;

  assign accept = ch_hit_req_valid && ch_hit_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid1 <= 1'b0;
    else
      valid1 <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      page1 <= ch_hit_req_page;
      line1 <= ch_hit_req_line;
    end
  end

  // offset lookup and status
  logic [TOTAL_W-1:0] slot_ends [64];
  logic [OFFSET_W-1:0] start1;
  logic [TOTAL_W-1:0] end1;
  logic [1:0]         status1;

  always_comb begin
    for (int i = 0; i < 63; i++)
      slot_ends[i] = TOTAL_W'(offsets[(i+1)*OFFSET_W +: OFFSET_W]);
    slot_ends[63] = old_total;
  end

  assign start1 = offsets[line1*OFFSET_W +: OFFSET_W];
  assign end1 = slot_ends[line1];

  always_comb begin
    if (!current || page1 != current_page)
      status1 = HIT_MISS;
    // once the top holds the completion, the controller may already have written the
    // page and sent its next job, so neither the old slot nor RESIZED may be answered
    else if (handed_off)
      status1 = HIT_RETRY;
    else if (line1 == current_line)
      status1 = HIT_RESIZED;
    else if (!offsets_valid)
      status1 = HIT_RETRY;
    else if (end1 == TOTAL_W'(start1) || end1 <= {rows_written, 5'b0})
      status1 = HIT_DATA;
    else
      status1 = HIT_RETRY;
  end

  logic               valid2;
  logic [1:0]         status2;
  logic [OFFSET_W-1:0] start2;
  logic [TOTAL_W-1:0] end2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      status2 <= status1;
      start2 <= start1;
      end2 <= end1;
    end
  end

  // slot extent
  logic               data2;
  logic [TOTAL_W-1:0] size2;
  logic               third2;

  assign data2 = status2 == HIT_DATA;
  assign size2 = end2 - TOTAL_W'(start2);
  assign third2 = data2 && end2 > {8'(start2[OFFSET_W-1:5]) + 8'd2, 5'b0};

  logic [5:3]         valid;
  logic [5:3]         data;
  logic [5:3]         third;
  logic [5:3]         two_beats;
  logic [1:0]         status [5:3];
  logic [6:0]         row3;
  logic [4:0]         align [5:3];
  logic [TOTAL_W-1:0] size [5:3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[4:3], valid2};
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      data[3] <= data2;
      third[3] <= third2;
      two_beats[3] <= data2 && size2 > TOTAL_W'(ROW_BYTES);
      status[3] <= status2;
      row3 <= start2[OFFSET_W-1:5];
      align[3] <= start2[4:0];
      size[3] <= size2;
    end
    for (int s = 4; s <= 5; s++) begin
      if (valid[s-1]) begin
        data[s] <= data[s-1];
        third[s] <= third[s-1];
        two_beats[s] <= two_beats[s-1];
        status[s] <= status[s-1];
        align[s] <= align[s-1];
        size[s] <= size[s-1];
      end
    end
  end

  // source buffer reads: first row after the lookup, then the next two rows for DATA
  always_comb begin
    a_read = 1'b0;
    a_read_row = start1[OFFSET_W-1:5];
    if (valid1) begin
      a_read = 1'b1;
    end else if (valid2 && data2) begin
      a_read = 1'b1;
      a_read_row = start2[OFFSET_W-1:5] + 7'd1;
    end else if (valid[3] && data[3] && third[3]) begin
      a_read = 1'b1;
      a_read_row = row3 + 7'd2;
    end
  end

  // a fill beat is written in the cycle after its transfer, so the channel ready is
  // dropped one cycle ahead of every source buffer read
  assign fill_block = accept || valid1 || (valid2 && third2);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ch_hit_req_ready <= 1'b0;
    else
      ch_hit_req_ready <= !accept && !valid1 && !valid2 && !(valid[3] && data[3]) && !(valid[4] && data[4] && third[4]);
  end

  // capture of the read rows
  logic              capture_clk;
  logic [BEAT_W-1:0] capture_low;
  logic [BEAT_W-1:0] capture_high;

  rpe_clock_gate u_capture_gate (
    .clk     (clk),
    .en      ((valid[3] && data[3]) || (valid[4] && data[4]) || (valid[5] && data[5])),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_low <= capture_high;
    capture_high <= a_rdata;
  end

  // byte align and response
  logic [2*BEAT_W-1:0] pair;
  logic [BEAT_W-1:0]   aligned;
  logic                second;
  logic                respond;
  logic [1:0]          response_status;
  logic [TOTAL_W-1:0]  response_size;
  logic [4:0]          response_align;
  logic                response_data;
  logic                response_last;
  logic [BEAT_W-1:0]   response_bytes;

  // second beat, one stage behind the first
  logic                valid6;
  logic                data6;
  logic                two_beats6;
  logic [1:0]          status6;
  logic [4:0]          align6;
  logic [TOTAL_W-1:0]  size6;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid6 <= 1'b0;
    else
      valid6 <= valid[5];
  end

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      data6 <= data[5];
      two_beats6 <= two_beats[5];
      status6 <= status[5];
      align6 <= align[5];
      size6 <= size[5] - TOTAL_W'(ROW_BYTES);
    end
  end

  assign second = valid6 && data6 && two_beats6;
  assign respond = valid[5] || second;
  assign response_status = valid[5] ? status[5] : status6;
  assign response_size = valid[5] ? size[5] : size6;
  assign response_align = valid[5] ? align[5] : align6;
  assign response_data = valid[5] ? data[5] : data6;
  assign response_last = valid[5] ? !(data[5] && two_beats[5]) : 1'b1;

  assign pair = {capture_high, capture_low};
  assign aligned = pair[response_align*8 +: BEAT_W];

  always_comb begin
    for (int i = 0; i < ROW_BYTES; i++)
      response_bytes[i*8 +: 8] = (response_data && TOTAL_W'(i) < response_size) ? aligned[i*8 +: 8] : 8'h00;
  end

  logic response_clk;

  rpe_clock_gate u_response_gate (
    .clk     (clk),
    .en      (respond),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    ch_hit_rsp_data <= response_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_hit_rsp_valid <= 1'b0;
      ch_hit_rsp_status <= HIT_DATA;
      ch_hit_rsp_last <= 1'b0;
    end else begin
      ch_hit_rsp_valid <= respond;
      if (respond) begin
        ch_hit_rsp_status <= response_status;
        ch_hit_rsp_last <= response_last;
      end
    end
  end

endmodule
