`timescale 1ns/1ps

package rpe_tb_pkg;

  localparam int CHANNELS = 8;
  localparam int PAGE_BEATS = 128;
  localparam int MEMORY_BEATS = 16384;
  localparam int MAX_JOBS = 128;

  localparam logic [31:0] ID_VALUE = 32'h5250_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1525_0e01;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_SIZE_ERROR = 2'd1;

  localparam logic [1:0] HIT_DATA = 2'd0;
  localparam logic [1:0] HIT_RETRY = 2'd1;
  localparam logic [1:0] HIT_RESIZED = 2'd2;
  localparam logic [1:0] HIT_MISS = 2'd3;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DONE_COUNT = 12'h008;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h00c;
  localparam logic [11:0] REG_META_BASE = 12'h020;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SEGSEL = 4'b0010;
  localparam logic [3:0] IR_SEGDATA = 4'b0011;
  localparam logic [3:0] IR_BISTCTL = 4'b0100;
  localparam logic [3:0] IR_TESTCTL = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // vector layouts
  typedef struct packed {
    logic [2:0]  channel;
    logic [23:0] page;
    logic [7:0]  gen;
    logic [5:0]  line;
    logic [6:0]  size;
  } job_t;

  typedef struct packed {
    logic [2:0]  unused;
    logic [2:0]  channel;
    logic [23:0] page;
    logic [7:0]  gen;
    logic [1:0]  status;
  } done_t;

  typedef logic [255:0] page_t [PAGE_BEATS];

  function automatic int slot_size(logic [511:0] meta, int line);
    return int'(meta[7*line +: 7]);
  endfunction

  function automatic int slot_offset(logic [511:0] meta, int line);
    int offset = 0;
    for (int i = 0; i < line; i++)
      offset += slot_size(meta, i);
    return offset;
  endfunction

  // expected page and metadata after a repack with a valid size
  function automatic void repack(input page_t old_page, input logic [511:0] old_meta, input job_t job,
                                 output page_t new_page, output logic [511:0] new_meta);
    logic [7:0] old_bytes [4096];
    logic [7:0] new_bytes [4096];
    int old_offset = 0;
    int new_offset = 0;

    for (int j = 0; j < 4096; j++) begin
      old_bytes[j] = old_page[j / 32][8 * (j % 32) +: 8];
      new_bytes[j] = 8'h00;
    end

    new_meta = '0;
    for (int i = 0; i < 64; i++) begin
      int old_size = slot_size(old_meta, i);
      int new_size = (i == int'(job.line)) ? int'(job.size) : old_size;
      if (i != int'(job.line))
        for (int b = 0; b < old_size; b++)
          if (new_offset + b < 4096 && old_offset + b < 4096)
            new_bytes[new_offset + b] = old_bytes[old_offset + b];
      new_meta[7*i +: 7] = 7'(new_size);
      old_offset += old_size;
      new_offset += new_size;
    end
    new_meta[471:448] = job.page;
    new_meta[484:472] = 13'(new_offset);
    new_meta[495:488] = job.gen + 8'd1;

    for (int r = 0; r < PAGE_BEATS; r++)
      for (int j = 0; j < 32; j++)
        new_page[r][8*j +: 8] = new_bytes[32*r + j];
  endfunction

  // slot bytes as the hit port returns them, zero past the size
  function automatic logic [511:0] slot_bytes(input page_t page, input logic [511:0] meta, input int line);
    logic [511:0] data = '0;
    int offset = slot_offset(meta, line);
    int size = slot_size(meta, line);
    for (int b = 0; b < size && b < 64; b++)
      if (offset + b < 4096)
        data[8*b +: 8] = page[(offset + b) / 32][8 * ((offset + b) % 32) +: 8];
    return data;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      HIT_DATA: return "DATA";
      HIT_RETRY: return "RETRY";
      HIT_RESIZED: return "RESIZED";
      default: return "MISS";
    endcase
  endfunction

endpackage
