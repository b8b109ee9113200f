module sayama_rpe
  import rpe_pkg::*;
(
  // clocks, resets and test
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  // job stream
  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [CHAN_W-1:0]     job_channel,
  input  logic [PAGE_W-1:0]     job_page,
  input  logic [GEN_W-1:0]      job_gen,
  input  logic [LINE_W-1:0]     job_line,
  input  logic [SIZE_W-1:0]     job_size,
  output logic                  job_done_valid,
  input  logic                  job_done_ready,
  output logic [CHAN_W-1:0]     job_done_channel,
  output logic [PAGE_W-1:0]     job_done_page,
  output logic [GEN_W-1:0]      job_done_gen,
  output logic [1:0]            job_done_status,

  // AHB-Lite
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,

  // channel 0
  output logic                  ch0_req_valid,
  input  logic                  ch0_req_ready,
  output logic                  ch0_req_write,
  output logic [ADDR_W-1:0]     ch0_req_addr,
  output logic [LEN_W-1:0]      ch0_req_len,
  input  logic                  ch0_rd_valid,
  output logic                  ch0_rd_ready,
  input  logic [BEAT_W-1:0]     ch0_rd_data,
  output logic                  ch0_wr_valid,
  input  logic                  ch0_wr_ready,
  output logic [BEAT_W-1:0]     ch0_wr_data,
  output logic                  ch0_fence_valid,
  output logic [PAGE_W-1:0]     ch0_fence_page,
  input  logic                  ch0_fence_ready,
  input  logic                  ch0_hit_req_valid,
  output logic                  ch0_hit_req_ready,
  input  logic [PAGE_W-1:0]     ch0_hit_req_page,
  input  logic [LINE_W-1:0]     ch0_hit_req_line,
  output logic                  ch0_hit_rsp_valid,
  output logic [1:0]            ch0_hit_rsp_status,
  output logic                  ch0_hit_rsp_last,
  output logic [BEAT_W-1:0]     ch0_hit_rsp_data,

  // channel 1
  output logic                  ch1_req_valid,
  input  logic                  ch1_req_ready,
  output logic                  ch1_req_write,
  output logic [ADDR_W-1:0]     ch1_req_addr,
  output logic [LEN_W-1:0]      ch1_req_len,
  input  logic                  ch1_rd_valid,
  output logic                  ch1_rd_ready,
  input  logic [BEAT_W-1:0]     ch1_rd_data,
  output logic                  ch1_wr_valid,
  input  logic                  ch1_wr_ready,
  output logic [BEAT_W-1:0]     ch1_wr_data,
  output logic                  ch1_fence_valid,
  output logic [PAGE_W-1:0]     ch1_fence_page,
  input  logic                  ch1_fence_ready,
  input  logic                  ch1_hit_req_valid,
  output logic                  ch1_hit_req_ready,
  input  logic [PAGE_W-1:0]     ch1_hit_req_page,
  input  logic [LINE_W-1:0]     ch1_hit_req_line,
  output logic                  ch1_hit_rsp_valid,
  output logic [1:0]            ch1_hit_rsp_status,
  output logic                  ch1_hit_rsp_last,
  output logic [BEAT_W-1:0]     ch1_hit_rsp_data,

  // channel 2
  output logic                  ch2_req_valid,
  input  logic                  ch2_req_ready,
  output logic                  ch2_req_write,
  output logic [ADDR_W-1:0]     ch2_req_addr,
  output logic [LEN_W-1:0]      ch2_req_len,
  input  logic                  ch2_rd_valid,
  output logic                  ch2_rd_ready,
  input  logic [BEAT_W-1:0]     ch2_rd_data,
  output logic                  ch2_wr_valid,
  input  logic                  ch2_wr_ready,
  output logic [BEAT_W-1:0]     ch2_wr_data,
  output logic                  ch2_fence_valid,
  output logic [PAGE_W-1:0]     ch2_fence_page,
  input  logic                  ch2_fence_ready,
  input  logic                  ch2_hit_req_valid,
  output logic                  ch2_hit_req_ready,
  input  logic [PAGE_W-1:0]     ch2_hit_req_page,
  input  logic [LINE_W-1:0]     ch2_hit_req_line,
  output logic                  ch2_hit_rsp_valid,
  output logic [1:0]            ch2_hit_rsp_status,
  output logic                  ch2_hit_rsp_last,
  output logic [BEAT_W-1:0]     ch2_hit_rsp_data,

  // channel 3
  output logic                  ch3_req_valid,
  input  logic                  ch3_req_ready,
  output logic                  ch3_req_write,
  output logic [ADDR_W-1:0]     ch3_req_addr,
  output logic [LEN_W-1:0]      ch3_req_len,
  input  logic                  ch3_rd_valid,
  output logic                  ch3_rd_ready,
  input  logic [BEAT_W-1:0]     ch3_rd_data,
  output logic                  ch3_wr_valid,
  input  logic                  ch3_wr_ready,
  output logic [BEAT_W-1:0]     ch3_wr_data,
  output logic                  ch3_fence_valid,
  output logic [PAGE_W-1:0]     ch3_fence_page,
  input  logic                  ch3_fence_ready,
  input  logic                  ch3_hit_req_valid,
  output logic                  ch3_hit_req_ready,
  input  logic [PAGE_W-1:0]     ch3_hit_req_page,
  input  logic [LINE_W-1:0]     ch3_hit_req_line,
  output logic                  ch3_hit_rsp_valid,
  output logic [1:0]            ch3_hit_rsp_status,
  output logic                  ch3_hit_rsp_last,
  output logic [BEAT_W-1:0]     ch3_hit_rsp_data,

  // channel 4
  output logic                  ch4_req_valid,
  input  logic                  ch4_req_ready,
  output logic                  ch4_req_write,
  output logic [ADDR_W-1:0]     ch4_req_addr,
  output logic [LEN_W-1:0]      ch4_req_len,
  input  logic                  ch4_rd_valid,
  output logic                  ch4_rd_ready,
  input  logic [BEAT_W-1:0]     ch4_rd_data,
  output logic                  ch4_wr_valid,
  input  logic                  ch4_wr_ready,
  output logic [BEAT_W-1:0]     ch4_wr_data,
  output logic                  ch4_fence_valid,
  output logic [PAGE_W-1:0]     ch4_fence_page,
  input  logic                  ch4_fence_ready,
  input  logic                  ch4_hit_req_valid,
  output logic                  ch4_hit_req_ready,
  input  logic [PAGE_W-1:0]     ch4_hit_req_page,
  input  logic [LINE_W-1:0]     ch4_hit_req_line,
  output logic                  ch4_hit_rsp_valid,
  output logic [1:0]            ch4_hit_rsp_status,
  output logic                  ch4_hit_rsp_last,
  output logic [BEAT_W-1:0]     ch4_hit_rsp_data,

  // channel 5
  output logic                  ch5_req_valid,
  input  logic                  ch5_req_ready,
  output logic                  ch5_req_write,
  output logic [ADDR_W-1:0]     ch5_req_addr,
  output logic [LEN_W-1:0]      ch5_req_len,
  input  logic                  ch5_rd_valid,
  output logic                  ch5_rd_ready,
  input  logic [BEAT_W-1:0]     ch5_rd_data,
  output logic                  ch5_wr_valid,
  input  logic                  ch5_wr_ready,
  output logic [BEAT_W-1:0]     ch5_wr_data,
  output logic                  ch5_fence_valid,
  output logic [PAGE_W-1:0]     ch5_fence_page,
  input  logic                  ch5_fence_ready,
  input  logic                  ch5_hit_req_valid,
  output logic                  ch5_hit_req_ready,
  input  logic [PAGE_W-1:0]     ch5_hit_req_page,
  input  logic [LINE_W-1:0]     ch5_hit_req_line,
  output logic                  ch5_hit_rsp_valid,
  output logic [1:0]            ch5_hit_rsp_status,
  output logic                  ch5_hit_rsp_last,
  output logic [BEAT_W-1:0]     ch5_hit_rsp_data,

  // channel 6
  output logic                  ch6_req_valid,
  input  logic                  ch6_req_ready,
  output logic                  ch6_req_write,
  output logic [ADDR_W-1:0]     ch6_req_addr,
  output logic [LEN_W-1:0]      ch6_req_len,
  input  logic                  ch6_rd_valid,
  output logic                  ch6_rd_ready,
  input  logic [BEAT_W-1:0]     ch6_rd_data,
  output logic                  ch6_wr_valid,
  input  logic                  ch6_wr_ready,
  output logic [BEAT_W-1:0]     ch6_wr_data,
  output logic                  ch6_fence_valid,
  output logic [PAGE_W-1:0]     ch6_fence_page,
  input  logic                  ch6_fence_ready,
  input  logic                  ch6_hit_req_valid,
  output logic                  ch6_hit_req_ready,
  input  logic [PAGE_W-1:0]     ch6_hit_req_page,
  input  logic [LINE_W-1:0]     ch6_hit_req_line,
  output logic                  ch6_hit_rsp_valid,
  output logic [1:0]            ch6_hit_rsp_status,
  output logic                  ch6_hit_rsp_last,
  output logic [BEAT_W-1:0]     ch6_hit_rsp_data,

  // channel 7
  output logic                  ch7_req_valid,
  input  logic                  ch7_req_ready,
  output logic                  ch7_req_write,
  output logic [ADDR_W-1:0]     ch7_req_addr,
  output logic [LEN_W-1:0]      ch7_req_len,
  input  logic                  ch7_rd_valid,
  output logic                  ch7_rd_ready,
  input  logic [BEAT_W-1:0]     ch7_rd_data,
  output logic                  ch7_wr_valid,
  input  logic                  ch7_wr_ready,
  output logic [BEAT_W-1:0]     ch7_wr_data,
  output logic                  ch7_fence_valid,
  output logic [PAGE_W-1:0]     ch7_fence_page,
  input  logic                  ch7_fence_ready,
  input  logic                  ch7_hit_req_valid,
  output logic                  ch7_hit_req_ready,
  input  logic [PAGE_W-1:0]     ch7_hit_req_page,
  input  logic [LINE_W-1:0]     ch7_hit_req_line,
  output logic                  ch7_hit_rsp_valid,
  output logic [1:0]            ch7_hit_rsp_status,
  output logic                  ch7_hit_rsp_last,
  output logic [BEAT_W-1:0]     ch7_hit_rsp_data
);

  // channel buses
  logic [NUM_PART-1:0]               ch_req_valid;
  logic [NUM_PART-1:0]               ch_req_ready;
  logic [NUM_PART-1:0]               ch_req_write;
  logic [NUM_PART-1:0][ADDR_W-1:0]   ch_req_addr;
  logic [NUM_PART-1:0][LEN_W-1:0]    ch_req_len;
  logic [NUM_PART-1:0]               ch_rd_valid;
  logic [NUM_PART-1:0]               ch_rd_ready;
  logic [NUM_PART-1:0][BEAT_W-1:0]   ch_rd_data;
  logic [NUM_PART-1:0]               ch_wr_valid;
  logic [NUM_PART-1:0]               ch_wr_ready;
  logic [NUM_PART-1:0][BEAT_W-1:0]   ch_wr_data;
  logic [NUM_PART-1:0]               ch_fence_valid;
  logic [NUM_PART-1:0][PAGE_W-1:0]   ch_fence_page;
  logic [NUM_PART-1:0]               ch_fence_ready;
  logic [NUM_PART-1:0]               ch_hit_req_valid;
  logic [NUM_PART-1:0]               ch_hit_req_ready;
  logic [NUM_PART-1:0][PAGE_W-1:0]   ch_hit_req_page;
  logic [NUM_PART-1:0][LINE_W-1:0]   ch_hit_req_line;
  logic [NUM_PART-1:0]               ch_hit_rsp_valid;
  logic [NUM_PART-1:0][1:0]          ch_hit_rsp_status;
  logic [NUM_PART-1:0]               ch_hit_rsp_last;
  logic [NUM_PART-1:0][BEAT_W-1:0]   ch_hit_rsp_data;

  // resets and test
  logic                              test_mode;
  logic                              core_rst_sync_n;
  logic                              core_rst_n;
  logic [NUM_PART-1:0]               part_rst_n;
  logic                              fabric_rst_n;
  logic                              bist_start;
  logic                              seg_capture;
  logic                              seg_shift;
  logic [NUM_PART-1:0]               seg_part_sel;
  logic                              seg_tdi;
  logic [NUM_PART-1:0]               tap_tdi;
  logic [NUM_PART-1:0]               tap_tdo;

  // BIST
  logic                              dispatch_stop;
  logic                              dispatch_idle;
  logic                              seq_sel;
  logic                              seq_valid;
  logic [3:0]                        seq_elem;
  logic [1:0]                        seq_op;
  logic [7:0]                        seq_step;
  logic                              seq_pol;
  logic                              seq_clear;
  logic                              seq_done;
  logic                              seq_busy;
  logic                              seq_fail;
  logic                              bist_sel_q;
  logic                              bist_valid_q;
  logic [3:0]                        bist_elem_q;
  logic [1:0]                        bist_op_q;
  logic [7:0]                        bist_step_q;
  logic                              bist_pol_q;
  logic                              bist_clear_q;
  logic                              bist_done_q;
  logic [NUM_PART-1:0]               part_bist_idle;
  logic [NUM_PART-1:0]               part_bist_fail;
  logic [NUM_PART-1:0]               part_idle_q;
  logic [NUM_PART-1:0]               part_fail_q;

  // jobs
  logic [NUM_PART-1:0]               part_job_valid;
  logic [NUM_PART-1:0]               part_job_ready;
  logic [NUM_PART-1:0][PAGE_W-1:0]   part_job_page;
  logic [NUM_PART-1:0][GEN_W-1:0]    part_job_gen;
  logic [NUM_PART-1:0][LINE_W-1:0]   part_job_line;
  logic [NUM_PART-1:0][SIZE_W-1:0]   part_job_size;
  logic [NUM_PART-1:0]               part_done_valid;
  logic [NUM_PART-1:0]               part_done_ready;
  logic [NUM_PART-1:0][PAGE_W-1:0]   part_done_page;
  logic [NUM_PART-1:0][GEN_W-1:0]    part_done_gen;
  logic [NUM_PART-1:0][1:0]          part_done_status;
  logic [NUM_PART-1:0]               part_delivered;
  logic [NUM_PART-1:0][BASE_W-1:0]   part_meta_base;

  // register access
  logic                              fabric_valid;
  logic                              fabric_ready;
  logic                              fabric_write;
  logic [3:0]                        fabric_index;
  logic [29:0]                       fabric_wdata;
  logic                              fabric_done;
  logic                              fabric_abort;
  logic [31:0]                       fabric_rdata;
  logic                              fabric_core_up;
  logic                              fabric_core_loaded;
  logic                              reg_valid;
  logic                              reg_write;
  logic [3:0]                        reg_index;
  logic [29:0]                       reg_wdata;
  logic                              reg_done;
  logic [31:0]                       reg_rdata;
  logic                              cfg_loaded;

  // channel 0
  assign ch0_req_valid = ch_req_valid[0];
  assign ch_req_ready[0] = ch0_req_ready;
  assign ch0_req_write = ch_req_write[0];
  assign ch0_req_addr = ch_req_addr[0];
  assign ch0_req_len = ch_req_len[0];
  assign ch_rd_valid[0] = ch0_rd_valid;
  assign ch0_rd_ready = ch_rd_ready[0];
  assign ch_rd_data[0] = ch0_rd_data;
  assign ch0_wr_valid = ch_wr_valid[0];
  assign ch_wr_ready[0] = ch0_wr_ready;
  assign ch0_wr_data = ch_wr_data[0];
  assign ch0_fence_valid = ch_fence_valid[0];
  assign ch0_fence_page = ch_fence_page[0];
  assign ch_fence_ready[0] = ch0_fence_ready;
  assign ch_hit_req_valid[0] = ch0_hit_req_valid;
  assign ch0_hit_req_ready = ch_hit_req_ready[0];
  assign ch_hit_req_page[0] = ch0_hit_req_page;
  assign ch_hit_req_line[0] = ch0_hit_req_line;
  assign ch0_hit_rsp_valid = ch_hit_rsp_valid[0];
  assign ch0_hit_rsp_status = ch_hit_rsp_status[0];
  assign ch0_hit_rsp_last = ch_hit_rsp_last[0];
  assign ch0_hit_rsp_data = ch_hit_rsp_data[0];

  // channel 1
  assign ch1_req_valid = ch_req_valid[1];
  assign ch_req_ready[1] = ch1_req_ready;
  assign ch1_req_write = ch_req_write[1];
  assign ch1_req_addr = ch_req_addr[1];
  assign ch1_req_len = ch_req_len[1];
  assign ch_rd_valid[1] = ch1_rd_valid;
  assign ch1_rd_ready = ch_rd_ready[1];
  assign ch_rd_data[1] = ch1_rd_data;
  assign ch1_wr_valid = ch_wr_valid[1];
  assign ch_wr_ready[1] = ch1_wr_ready;
  assign ch1_wr_data = ch_wr_data[1];
  assign ch1_fence_valid = ch_fence_valid[1];
  assign ch1_fence_page = ch_fence_page[1];
  assign ch_fence_ready[1] = ch1_fence_ready;
  assign ch_hit_req_valid[1] = ch1_hit_req_valid;
  assign ch1_hit_req_ready = ch_hit_req_ready[1];
  assign ch_hit_req_page[1] = ch1_hit_req_page;
  assign ch_hit_req_line[1] = ch1_hit_req_line;
  assign ch1_hit_rsp_valid = ch_hit_rsp_valid[1];
  assign ch1_hit_rsp_status = ch_hit_rsp_status[1];
  assign ch1_hit_rsp_last = ch_hit_rsp_last[1];
  assign ch1_hit_rsp_data = ch_hit_rsp_data[1];

  // channel 2
  assign ch2_req_valid = ch_req_valid[2];
  assign ch_req_ready[2] = ch2_req_ready;
  assign ch2_req_write = ch_req_write[2];
  assign ch2_req_addr = ch_req_addr[2];
  assign ch2_req_len = ch_req_len[2];
  assign ch_rd_valid[2] = ch2_rd_valid;
  assign ch2_rd_ready = ch_rd_ready[2];
  assign ch_rd_data[2] = ch2_rd_data;
  assign ch2_wr_valid = ch_wr_valid[2];
  assign ch_wr_ready[2] = ch2_wr_ready;
  assign ch2_wr_data = ch_wr_data[2];
  assign ch2_fence_valid = ch_fence_valid[2];
  assign ch2_fence_page = ch_fence_page[2];
  assign ch_fence_ready[2] = ch2_fence_ready;
  assign ch_hit_req_valid[2] = ch2_hit_req_valid;
  assign ch2_hit_req_ready = ch_hit_req_ready[2];
  assign ch_hit_req_page[2] = ch2_hit_req_page;
  assign ch_hit_req_line[2] = ch2_hit_req_line;
  assign ch2_hit_rsp_valid = ch_hit_rsp_valid[2];
  assign ch2_hit_rsp_status = ch_hit_rsp_status[2];
  assign ch2_hit_rsp_last = ch_hit_rsp_last[2];
  assign ch2_hit_rsp_data = ch_hit_rsp_data[2];

  // channel 3
  assign ch3_req_valid = ch_req_valid[3];
  assign ch_req_ready[3] = ch3_req_ready;
  assign ch3_req_write = ch_req_write[3];
  assign ch3_req_addr = ch_req_addr[3];
  assign ch3_req_len = ch_req_len[3];
  assign ch_rd_valid[3] = ch3_rd_valid;
  assign ch3_rd_ready = ch_rd_ready[3];
  assign ch_rd_data[3] = ch3_rd_data;
  assign ch3_wr_valid = ch_wr_valid[3];
  assign ch_wr_ready[3] = ch3_wr_ready;
  assign ch3_wr_data = ch_wr_data[3];
  assign ch3_fence_valid = ch_fence_valid[3];
  assign ch3_fence_page = ch_fence_page[3];
  assign ch_fence_ready[3] = ch3_fence_ready;
  assign ch_hit_req_valid[3] = ch3_hit_req_valid;
  assign ch3_hit_req_ready = ch_hit_req_ready[3];
  assign ch_hit_req_page[3] = ch3_hit_req_page;
  assign ch_hit_req_line[3] = ch3_hit_req_line;
  assign ch3_hit_rsp_valid = ch_hit_rsp_valid[3];
  assign ch3_hit_rsp_status = ch_hit_rsp_status[3];
  assign ch3_hit_rsp_last = ch_hit_rsp_last[3];
  assign ch3_hit_rsp_data = ch_hit_rsp_data[3];

  // channel 4
  assign ch4_req_valid = ch_req_valid[4];
  assign ch_req_ready[4] = ch4_req_ready;
  assign ch4_req_write = ch_req_write[4];
  assign ch4_req_addr = ch_req_addr[4];
  assign ch4_req_len = ch_req_len[4];
  assign ch_rd_valid[4] = ch4_rd_valid;
  assign ch4_rd_ready = ch_rd_ready[4];
  assign ch_rd_data[4] = ch4_rd_data;
  assign ch4_wr_valid = ch_wr_valid[4];
  assign ch_wr_ready[4] = ch4_wr_ready;
  assign ch4_wr_data = ch_wr_data[4];
  assign ch4_fence_valid = ch_fence_valid[4];
  assign ch4_fence_page = ch_fence_page[4];
  assign ch_fence_ready[4] = ch4_fence_ready;
  assign ch_hit_req_valid[4] = ch4_hit_req_valid;
  assign ch4_hit_req_ready = ch_hit_req_ready[4];
  assign ch_hit_req_page[4] = ch4_hit_req_page;
  assign ch_hit_req_line[4] = ch4_hit_req_line;
  assign ch4_hit_rsp_valid = ch_hit_rsp_valid[4];
  assign ch4_hit_rsp_status = ch_hit_rsp_status[4];
  assign ch4_hit_rsp_last = ch_hit_rsp_last[4];
  assign ch4_hit_rsp_data = ch_hit_rsp_data[4];

  // channel 5
  assign ch5_req_valid = ch_req_valid[5];
  assign ch_req_ready[5] = ch5_req_ready;
  assign ch5_req_write = ch_req_write[5];
  assign ch5_req_addr = ch_req_addr[5];
  assign ch5_req_len = ch_req_len[5];
  assign ch_rd_valid[5] = ch5_rd_valid;
  assign ch5_rd_ready = ch_rd_ready[5];
  assign ch_rd_data[5] = ch5_rd_data;
  assign ch5_wr_valid = ch_wr_valid[5];
  assign ch_wr_ready[5] = ch5_wr_ready;
  assign ch5_wr_data = ch_wr_data[5];
  assign ch5_fence_valid = ch_fence_valid[5];
  assign ch5_fence_page = ch_fence_page[5];
  assign ch_fence_ready[5] = ch5_fence_ready;
  assign ch_hit_req_valid[5] = ch5_hit_req_valid;
  assign ch5_hit_req_ready = ch_hit_req_ready[5];
  assign ch_hit_req_page[5] = ch5_hit_req_page;
  assign ch_hit_req_line[5] = ch5_hit_req_line;
  assign ch5_hit_rsp_valid = ch_hit_rsp_valid[5];
  assign ch5_hit_rsp_status = ch_hit_rsp_status[5];
  assign ch5_hit_rsp_last = ch_hit_rsp_last[5];
  assign ch5_hit_rsp_data = ch_hit_rsp_data[5];

  // channel 6
  assign ch6_req_valid = ch_req_valid[6];
  assign ch_req_ready[6] = ch6_req_ready;
  assign ch6_req_write = ch_req_write[6];
  assign ch6_req_addr = ch_req_addr[6];
  assign ch6_req_len = ch_req_len[6];
  assign ch_rd_valid[6] = ch6_rd_valid;
  assign ch6_rd_ready = ch_rd_ready[6];
  assign ch_rd_data[6] = ch6_rd_data;
  assign ch6_wr_valid = ch_wr_valid[6];
  assign ch_wr_ready[6] = ch6_wr_ready;
  assign ch6_wr_data = ch_wr_data[6];
  assign ch6_fence_valid = ch_fence_valid[6];
  assign ch6_fence_page = ch_fence_page[6];
  assign ch_fence_ready[6] = ch6_fence_ready;
  assign ch_hit_req_valid[6] = ch6_hit_req_valid;
  assign ch6_hit_req_ready = ch_hit_req_ready[6];
  assign ch_hit_req_page[6] = ch6_hit_req_page;
  assign ch_hit_req_line[6] = ch6_hit_req_line;
  assign ch6_hit_rsp_valid = ch_hit_rsp_valid[6];
  assign ch6_hit_rsp_status = ch_hit_rsp_status[6];
  assign ch6_hit_rsp_last = ch_hit_rsp_last[6];
  assign ch6_hit_rsp_data = ch_hit_rsp_data[6];

  // channel 7
  assign ch7_req_valid = ch_req_valid[7];
  assign ch_req_ready[7] = ch7_req_ready;
  assign ch7_req_write = ch_req_write[7];
  assign ch7_req_addr = ch_req_addr[7];
  assign ch7_req_len = ch_req_len[7];
  assign ch_rd_valid[7] = ch7_rd_valid;
  assign ch7_rd_ready = ch_rd_ready[7];
  assign ch_rd_data[7] = ch7_rd_data;
  assign ch7_wr_valid = ch_wr_valid[7];
  assign ch_wr_ready[7] = ch7_wr_ready;
  assign ch7_wr_data = ch_wr_data[7];
  assign ch7_fence_valid = ch_fence_valid[7];
  assign ch7_fence_page = ch_fence_page[7];
  assign ch_fence_ready[7] = ch7_fence_ready;
  assign ch_hit_req_valid[7] = ch7_hit_req_valid;
  assign ch7_hit_req_ready = ch_hit_req_ready[7];
  assign ch_hit_req_page[7] = ch7_hit_req_page;
  assign ch_hit_req_line[7] = ch7_hit_req_line;
  assign ch7_hit_rsp_valid = ch_hit_rsp_valid[7];
  assign ch7_hit_rsp_status = ch_hit_rsp_status[7];
  assign ch7_hit_rsp_last = ch_hit_rsp_last[7];
  assign ch7_hit_rsp_data = ch_hit_rsp_data[7];

  // core reset
  rpe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // one stage to the top's own core logic, a second beside each partition
  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_sync_n;
    part_rst_n <= {NUM_PART{core_rst_n}};
  end

  // fabric reset
  rpe_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // TAP
  rpe_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_busy    (seq_busy),
    .bist_done    (seq_done),
    .bist_fail    (seq_fail),
    .test_mode    (test_mode),
    .bist_start   (bist_start),
    .seg_capture  (seg_capture),
    .seg_shift    (seg_shift),
    .seg_part_sel (seg_part_sel),
    .seg_tdi      (seg_tdi),
    .seg_tdo      (tap_tdo[NUM_PART-1])
  );

  assign tap_tdi = {tap_tdo[NUM_PART-2:0], seg_tdi};

  // BIST sequencer
  rpe_bist_seq u_bist_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_start    (bist_start),
    .part_idle     (part_idle_q),
    .part_fail     (part_fail_q),
    .dispatch_idle (dispatch_idle),
    .dispatch_stop (dispatch_stop),
    .bist_sel      (seq_sel),
    .bist_valid    (seq_valid),
    .bist_elem     (seq_elem),
    .bist_op       (seq_op),
    .bist_step     (seq_step),
    .bist_pol      (seq_pol),
    .bist_clear    (seq_clear),
    .bist_done     (seq_done),
    .busy          (seq_busy),
    .fail_any      (seq_fail)
  );

  // BIST broadcast and return registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_sel_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_elem_q <= 4'd0;
      bist_op_q <= 2'd0;
      bist_step_q <= 8'd0;
      bist_pol_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_done_q <= 1'b0;
      part_idle_q <= '0;
      part_fail_q <= '0;
    end
    else begin
      bist_sel_q <= seq_sel;
      bist_valid_q <= seq_valid;
      bist_elem_q <= seq_elem;
      bist_op_q <= seq_op;
      bist_step_q <= seq_step;
      bist_pol_q <= seq_pol;
      bist_clear_q <= seq_clear;
      bist_done_q <= seq_done;
      part_idle_q <= part_bist_idle;
      part_fail_q <= part_bist_fail;
    end
  end

  // job queues, dispatch and completion
  rpe_job_queue u_job_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_channel      (job_channel),
    .job_page         (job_page),
    .job_gen          (job_gen),
    .job_line         (job_line),
    .job_size         (job_size),
    .job_done_valid   (job_done_valid),
    .job_done_ready   (job_done_ready),
    .job_done_channel (job_done_channel),
    .job_done_page    (job_done_page),
    .job_done_gen     (job_done_gen),
    .job_done_status  (job_done_status),
    .part_job_valid   (part_job_valid),
    .part_job_ready   (part_job_ready),
    .part_job_page    (part_job_page),
    .part_job_gen     (part_job_gen),
    .part_job_line    (part_job_line),
    .part_job_size    (part_job_size),
    .part_done_valid  (part_done_valid),
    .part_done_ready  (part_done_ready),
    .part_done_page   (part_done_page),
    .part_done_gen    (part_done_gen),
    .part_done_status (part_done_status),
    .part_delivered   (part_delivered),
    .part_meta_base   (part_meta_base),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .cfg_loaded       (cfg_loaded),
    .dispatch_stop    (dispatch_stop),
    .dispatch_idle    (dispatch_idle),
    .bist_busy        (seq_busy),
    .bist_done        (seq_done),
    .bist_fail        (seq_fail)
  );

  // register crossing
  rpe_cdc_handshake u_cdc_handshake (
    .hclk               (hclk),
    .hrst_n             (fabric_rst_n),
    .fabric_valid       (fabric_valid),
    .fabric_ready       (fabric_ready),
    .fabric_write       (fabric_write),
    .fabric_index       (fabric_index),
    .fabric_wdata       (fabric_wdata),
    .fabric_done        (fabric_done),
    .fabric_abort       (fabric_abort),
    .fabric_rdata       (fabric_rdata),
    .fabric_core_up     (fabric_core_up),
    .fabric_core_loaded (fabric_core_loaded),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_valid         (reg_valid),
    .core_write         (reg_write),
    .core_index         (reg_index),
    .core_wdata         (reg_wdata),
    .core_done          (reg_done),
    .core_rdata         (reg_rdata),
    .core_loaded        (cfg_loaded)
  );

  // AHB-Lite registers
  rpe_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hrst_n             (fabric_rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .fabric_valid       (fabric_valid),
    .fabric_ready       (fabric_ready),
    .fabric_write       (fabric_write),
    .fabric_index       (fabric_index),
    .fabric_wdata       (fabric_wdata),
    .fabric_done        (fabric_done),
    .fabric_abort       (fabric_abort),
    .fabric_rdata       (fabric_rdata),
    .fabric_core_up     (fabric_core_up),
    .fabric_core_loaded (fabric_core_loaded)
  );

  // partitions
  for (genvar k = 0; k < NUM_PART; k++) begin : g_part
    rpe_partition u_part (
      .clk                 (clk),
      .rst_n               (part_rst_n[k]),
      .part_id             (CHAN_W'(k)),
      .cfg_meta_base       (part_meta_base[k]),
      .job_valid           (part_job_valid[k]),
      .job_ready           (part_job_ready[k]),
      .job_page            (part_job_page[k]),
      .job_gen             (part_job_gen[k]),
      .job_line            (part_job_line[k]),
      .job_size            (part_job_size[k]),
      .job_done_valid      (part_done_valid[k]),
      .job_done_ready      (part_done_ready[k]),
      .job_done_page       (part_done_page[k]),
      .job_done_gen        (part_done_gen[k]),
      .job_done_status     (part_done_status[k]),
      .job_delivered       (part_delivered[k]),
      .ch_req_valid        (ch_req_valid[k]),
      .ch_req_ready        (ch_req_ready[k]),
      .ch_req_write        (ch_req_write[k]),
      .ch_req_addr         (ch_req_addr[k]),
      .ch_req_len          (ch_req_len[k]),
      .ch_rd_valid         (ch_rd_valid[k]),
      .ch_rd_ready         (ch_rd_ready[k]),
      .ch_rd_data          (ch_rd_data[k]),
      .ch_wr_valid         (ch_wr_valid[k]),
      .ch_wr_ready         (ch_wr_ready[k]),
      .ch_wr_data          (ch_wr_data[k]),
      .ch_fence_valid      (ch_fence_valid[k]),
      .ch_fence_page       (ch_fence_page[k]),
      .ch_fence_ready      (ch_fence_ready[k]),
      .ch_hit_req_valid    (ch_hit_req_valid[k]),
      .ch_hit_req_ready    (ch_hit_req_ready[k]),
      .ch_hit_req_page     (ch_hit_req_page[k]),
      .ch_hit_req_line     (ch_hit_req_line[k]),
      .ch_hit_rsp_valid    (ch_hit_rsp_valid[k]),
      .ch_hit_rsp_status   (ch_hit_rsp_status[k]),
      .ch_hit_rsp_last     (ch_hit_rsp_last[k]),
      .ch_hit_rsp_data     (ch_hit_rsp_data[k]),
      .bist_sel            (bist_sel_q),
      .bist_valid          (bist_valid_q),
      .bist_elem           (bist_elem_q),
      .bist_op             (bist_op_q),
      .bist_step           (bist_step_q),
      .bist_pol            (bist_pol_q),
      .bist_clear          (bist_clear_q),
      .bist_done           (bist_done_q),
      .bist_idle           (part_bist_idle[k]),
      .bist_fail           (part_bist_fail[k]),
      .tck                 (tck),
      .tap_sel             (seg_part_sel[k]),
      .tap_capture         (seg_capture),
      .tap_shift           (seg_shift),
      .tap_tdi             (tap_tdi[k]),
      .tap_tdo             (tap_tdo[k]),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .scan_in             (16'd0),
      .scan_out            ()
    );
  end

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
