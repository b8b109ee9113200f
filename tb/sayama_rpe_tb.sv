`timescale 1ns/1ps

`define RPE_TB_CHANNEL_PORTS(k) \
    .ch``k``_req_valid(req_valid[k]), \
    .ch``k``_req_ready(req_ready[k]), \
    .ch``k``_req_write(req_write[k]), \
    .ch``k``_req_addr(req_addr[k]), \
    .ch``k``_req_len(req_len[k]), \
    .ch``k``_rd_valid(rd_valid[k]), \
    .ch``k``_rd_ready(rd_ready[k]), \
    .ch``k``_rd_data(rd_data[k]), \
    .ch``k``_wr_valid(wr_valid[k]), \
    .ch``k``_wr_ready(wr_ready[k]), \
    .ch``k``_wr_data(wr_data[k]), \
    .ch``k``_fence_valid(fence_valid[k]), \
    .ch``k``_fence_page(fence_page[k]), \
    .ch``k``_fence_ready(fence_ready[k]), \
    .ch``k``_hit_req_valid(hit_req_valid[k]), \
    .ch``k``_hit_req_ready(hit_req_ready[k]), \
    .ch``k``_hit_req_page(hit_req_page[k]), \
    .ch``k``_hit_req_line(hit_req_line[k]), \
    .ch``k``_hit_rsp_valid(hit_rsp_valid[k]), \
    .ch``k``_hit_rsp_status(hit_rsp_status[k]), \
    .ch``k``_hit_rsp_last(hit_rsp_last[k]), \
    .ch``k``_hit_rsp_data(hit_rsp_data[k]),

module sayama_rpe_tb;
  import rpe_tb_pkg::*;

  // bounds that the checks assume
  localparam longint HIT_LATENCY = 8;
  localparam longint FILL_MARGIN = 8;
  localparam longint DELIVERED_MARGIN = 16;
  localparam int RESET_MARGIN = 8;
  // edges from the first edge that samples rst_n low to the edge that resets the partitions:
  // the synchronizer, the core reset register, the register beside each partition and the
  // partition's own reset register
  localparam int CORE_RESET_LATENCY = 5;
  // edges from the first edge that samples rst_n low to job_ready low: the synchronizer and the core reset
  // register, ahead of the partitions' own reset
  localparam int JOB_READY_RESET_LATENCY = 3;
  localparam longint SIZE_ERROR_LATENCY = 32;
  localparam int BIST_LIMIT = 40000;
  // from the delivery that leaves every partition idle to the first STATUS read that shows BIST done:
  // about 1,350 cycles of BIST (Specification, BIST) and one STATUS read
  localparam longint BIST_AFTER_IDLE = 1500;

  localparam int JOB_WAITING = 0;
  localparam int JOB_OFFERED = 1;
  localparam int JOB_ACCEPTED = 2;
  localparam int JOB_DONE = 3;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  localparam logic [255:0] SCAN_PATTERN =
    256'h9e37_79b9_7f4a_7c15_f39c_c060_5ced_c834_1082_276b_f3a2_7251_d2b7_4407_b1ce_6e93;

  string  test_name = "";
  string  next_test = "";
  string  scenario = "";
  int     seed = 1;
  real    clk_period = 1.0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int     errors = 0;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  // trst_n starts high and falls at power-on, so the TAP's asynchronous clear sees an
  // edge from any starting state of its flops
  logic trst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0)
      clk_period = 1.0;
    #0.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.6;
    forever #1.0 hclk = ~hclk;
  end

  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  // design ports
  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [2:0]  job_channel = '0;
  logic [23:0] job_page = '0;
  logic [7:0]  job_gen = '0;
  logic [5:0]  job_line = '0;
  logic [6:0]  job_size = '0;
  logic        job_done_valid;
  logic        job_done_ready = 1'b0;
  logic [2:0]  job_done_channel;
  logic [23:0] job_done_page;
  logic [7:0]  job_done_gen;
  logic [1:0]  job_done_status;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [7:0]   req_write;
  logic [35:0]  req_addr [CHANNELS];
  logic [6:0]   req_len [CHANNELS];
  logic [7:0]   rd_valid;
  logic [7:0]   rd_ready;
  logic [255:0] rd_data [CHANNELS];
  logic [7:0]   wr_valid;
  logic [7:0]   wr_ready;
  logic [255:0] wr_data [CHANNELS];
  logic [7:0]   fence_valid;
  logic [7:0]   fence_ready;
  logic [23:0]  fence_page [CHANNELS];
  logic [7:0]   hit_req_valid = '0;
  logic [7:0]   hit_req_ready;
  logic [23:0]  hit_req_page [CHANNELS];
  logic [5:0]   hit_req_line [CHANNELS];
  logic [7:0]   hit_rsp_valid;
  logic [7:0]   hit_rsp_last;
  logic [1:0]   hit_rsp_status [CHANNELS];
  logic [255:0] hit_rsp_data [CHANNELS];

  sayama_rpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_channel(job_channel),
    .job_page(job_page),
    .job_gen(job_gen),
    .job_line(job_line),
    .job_size(job_size),
    .job_done_valid(job_done_valid),
    .job_done_ready(job_done_ready),
    .job_done_channel(job_done_channel),
    .job_done_page(job_done_page),
    .job_done_gen(job_done_gen),
    .job_done_status(job_done_status),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    `RPE_TB_CHANNEL_PORTS(0)
    `RPE_TB_CHANNEL_PORTS(1)
    `RPE_TB_CHANNEL_PORTS(2)
    `RPE_TB_CHANNEL_PORTS(3)
    `RPE_TB_CHANNEL_PORTS(4)
    `RPE_TB_CHANNEL_PORTS(5)
    `RPE_TB_CHANNEL_PORTS(6)
    `RPE_TB_CHANNEL_PORTS(7)
    .hresp(hresp)
  );

  // memory channels
  int latency_min = 32;
  int latency_max = 32;
  int ready_percent = 100;
  int controller_delay = 0;
  int write_wait = 0;
  int channel_errors [CHANNELS];
  int controller_reads [CHANNELS];
  int controller_writes [CHANNELS];

  for (genvar k = 0; k < CHANNELS; k++) begin : g_chan
    rpe_tb_channel #(.ID(k)) u_chan (
      .clk(clk),
      .rst_n(rst_n),
      .latency_min(latency_min),
      .latency_max(latency_max),
      .ready_percent(ready_percent),
      .controller_delay(controller_delay),
      .write_wait(write_wait),
      .req_valid(req_valid[k]),
      .req_ready(req_ready[k]),
      .req_write(req_write[k]),
      .req_addr(req_addr[k]),
      .req_len(req_len[k]),
      .rd_valid(rd_valid[k]),
      .rd_ready(rd_ready[k]),
      .rd_data(rd_data[k]),
      .wr_valid(wr_valid[k]),
      .wr_ready(wr_ready[k]),
      .wr_data(wr_data[k]),
      .fence_valid(fence_valid[k]),
      .fence_page(fence_page[k]),
      .fence_ready(fence_ready[k]),
      .error_count(channel_errors[k]),
      .controller_reads(controller_reads[k]),
      .controller_writes(controller_writes[k])
    );
  end

  // fabric and test port drivers
  int ahb_errors;

  rpe_tb_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .error_count(ahb_errors)
  );

  rpe_tb_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // reporting

  function automatic void report(string message);
    errors++;
    if (errors <= 40)
      $display("error: cycle %0d: %s", cycle, message);
    else if (errors == 41)
      $display("error: further errors are counted but not printed");
  endfunction

  function automatic int total_errors();
    int total = errors + ahb_errors;
    for (int k = 0; k < CHANNELS; k++)
      total += channel_errors[k];
    return total;
  endfunction

  task automatic finish_run();
    int total = total_errors();
    $display("%s: %0d errors at cycle %0d", test_name, total, cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      report($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end

  // memory access by channel number

  function automatic logic [255:0] memory_peek(int k, int beat);
    case (k)
      0: return g_chan[0].u_chan.peek(beat);
      1: return g_chan[1].u_chan.peek(beat);
      2: return g_chan[2].u_chan.peek(beat);
      3: return g_chan[3].u_chan.peek(beat);
      4: return g_chan[4].u_chan.peek(beat);
      5: return g_chan[5].u_chan.peek(beat);
      6: return g_chan[6].u_chan.peek(beat);
      default: return g_chan[7].u_chan.peek(beat);
    endcase
  endfunction

  function automatic void memory_poke(int k, int beat, logic [255:0] value);
    case (k)
      0: g_chan[0].u_chan.poke(beat, value);
      1: g_chan[1].u_chan.poke(beat, value);
      2: g_chan[2].u_chan.poke(beat, value);
      3: g_chan[3].u_chan.poke(beat, value);
      4: g_chan[4].u_chan.poke(beat, value);
      5: g_chan[5].u_chan.poke(beat, value);
      6: g_chan[6].u_chan.poke(beat, value);
      default: g_chan[7].u_chan.poke(beat, value);
    endcase
  endfunction

  // moves the metadata of a page to where another META_BASE puts it
  function automatic void move_metadata(int k, logic [23:0] page, logic [29:0] base_from, logic [29:0] base_to);
    int from = 2 * (int'(base_from) + int'(page));
    int to = 2 * (int'(base_to) + int'(page));
    for (int i = 0; i < 2; i++) begin
      memory_poke(k, to + i, memory_peek(k, from + i));
      memory_poke(k, from + i, '0);
    end
  endfunction

  function automatic bit memory_writes_idle(int k);
    case (k)
      0: return g_chan[0].u_chan.writes_idle();
      1: return g_chan[1].u_chan.writes_idle();
      2: return g_chan[2].u_chan.writes_idle();
      3: return g_chan[3].u_chan.writes_idle();
      4: return g_chan[4].u_chan.writes_idle();
      5: return g_chan[5].u_chan.writes_idle();
      6: return g_chan[6].u_chan.writes_idle();
      default: return g_chan[7].u_chan.writes_idle();
    endcase
  endfunction

  function automatic int memory_beats_owed(int k);
    case (k)
      0: return g_chan[0].u_chan.beats_owed();
      1: return g_chan[1].u_chan.beats_owed();
      2: return g_chan[2].u_chan.beats_owed();
      3: return g_chan[3].u_chan.beats_owed();
      4: return g_chan[4].u_chan.beats_owed();
      5: return g_chan[5].u_chan.beats_owed();
      6: return g_chan[6].u_chan.beats_owed();
      default: return g_chan[7].u_chan.beats_owed();
    endcase
  endfunction

  task automatic memory_load(int k, string path, bit clear);
    case (k)
      0: g_chan[0].u_chan.load(path, clear);
      1: g_chan[1].u_chan.load(path, clear);
      2: g_chan[2].u_chan.load(path, clear);
      3: g_chan[3].u_chan.load(path, clear);
      4: g_chan[4].u_chan.load(path, clear);
      5: g_chan[5].u_chan.load(path, clear);
      6: g_chan[6].u_chan.load(path, clear);
      default: g_chan[7].u_chan.load(path, clear);
    endcase
  endtask

  task automatic memory_compare(int k, string path, output int mismatches);
    case (k)
      0: g_chan[0].u_chan.compare(path, mismatches);
      1: g_chan[1].u_chan.compare(path, mismatches);
      2: g_chan[2].u_chan.compare(path, mismatches);
      3: g_chan[3].u_chan.compare(path, mismatches);
      4: g_chan[4].u_chan.compare(path, mismatches);
      5: g_chan[5].u_chan.compare(path, mismatches);
      6: g_chan[6].u_chan.compare(path, mismatches);
      default: g_chan[7].u_chan.compare(path, mismatches);
    endcase
  endtask

  task automatic memory_controller_read(int k, int beat, logic [255:0] mask);
    case (k)
      0: g_chan[0].u_chan.controller_read(beat, mask);
      1: g_chan[1].u_chan.controller_read(beat, mask);
      2: g_chan[2].u_chan.controller_read(beat, mask);
      3: g_chan[3].u_chan.controller_read(beat, mask);
      4: g_chan[4].u_chan.controller_read(beat, mask);
      5: g_chan[5].u_chan.controller_read(beat, mask);
      6: g_chan[6].u_chan.controller_read(beat, mask);
      default: g_chan[7].u_chan.controller_read(beat, mask);
    endcase
  endtask

  task automatic memory_controller_write(int k, int beat, logic [255:0] data, logic [255:0] mask, int delay);
    case (k)
      0: g_chan[0].u_chan.controller_write(beat, data, mask, delay);
      1: g_chan[1].u_chan.controller_write(beat, data, mask, delay);
      2: g_chan[2].u_chan.controller_write(beat, data, mask, delay);
      3: g_chan[3].u_chan.controller_write(beat, data, mask, delay);
      4: g_chan[4].u_chan.controller_write(beat, data, mask, delay);
      5: g_chan[5].u_chan.controller_write(beat, data, mask, delay);
      6: g_chan[6].u_chan.controller_write(beat, data, mask, delay);
      default: g_chan[7].u_chan.controller_write(beat, data, mask, delay);
    endcase
  endtask

  function automatic bit memory_controller_writes_idle(int k);
    case (k)
      0: return g_chan[0].u_chan.controller_writes_idle();
      1: return g_chan[1].u_chan.controller_writes_idle();
      2: return g_chan[2].u_chan.controller_writes_idle();
      3: return g_chan[3].u_chan.controller_writes_idle();
      4: return g_chan[4].u_chan.controller_writes_idle();
      5: return g_chan[5].u_chan.controller_writes_idle();
      6: return g_chan[6].u_chan.controller_writes_idle();
      default: return g_chan[7].u_chan.controller_writes_idle();
    endcase
  endfunction

  // jobs of the run, in file order

  int           job_count = 0;
  job_t         job_list [MAX_JOBS];
  done_t        job_expect [MAX_JOBS];
  int           job_state [MAX_JOBS];
  bit           job_hold [MAX_JOBS];
  longint       job_accept [MAX_JOBS];
  longint       job_first [MAX_JOBS];
  longint       job_presented [MAX_JOBS];
  longint       job_done [MAX_JOBS];
  bit           job_miss [MAX_JOBS];
  bit           job_meta_read [MAX_JOBS];
  bit           job_page_read [MAX_JOBS];
  bit           job_page_write [MAX_JOBS];
  bit           job_meta_write [MAX_JOBS];
  bit           job_fenced [MAX_JOBS];
  longint       job_fence_cycle [MAX_JOBS];
  longint       job_page_read_cycle [MAX_JOBS];
  int           job_meta_beats [MAX_JOBS];
  int           job_fill_beats [MAX_JOBS];
  int           job_write_beats [MAX_JOBS];
  longint       job_written [MAX_JOBS];
  longint       job_fill_cycle [MAX_JOBS][PAGE_BEATS];
  bit           job_seen_current [MAX_JOBS];
  int           job_window_hits [MAX_JOBS];
  int           job_earlier [MAX_JOBS];
  page_t        job_old_page [MAX_JOBS];
  logic [511:0] job_old_meta [MAX_JOBS];
  page_t        job_new_page [MAX_JOBS];
  logic [511:0] job_new_meta [MAX_JOBS];

  logic [47:0]  raw_jobs [MAX_JOBS];
  logic [39:0]  raw_done [MAX_JOBS];
  logic [31:0]  raw_base [CHANNELS];
  logic [29:0]  meta_base [CHANNELS];

  int           channel_pending [CHANNELS][$];
  int           channel_active [CHANNELS][$];
  int           channel_last_done [CHANNELS];
  longint       channel_last_done_cycle [CHANNELS];
  int           page_record [longint];
  logic [7:0]   page_done_gen [longint];

  // metadata cache of 64 entries direct mapped on page[5:0], as the vectors assume
  bit           cache_valid [CHANNELS][64];
  logic [23:0]  cache_page [CHANNELS][64];
  logic [7:0]   cache_gen [CHANNELS][64];

  // run statistics
  int done_total = 0;
  int done_errors = 0;
  int cache_hits = 0;
  int cache_misses = 0;
  int page_cycles_max = 0;
  int queue_wait_max = 0;
  int writes_seen = 0;

  function automatic longint page_key(int k, logic [23:0] page);
    return (longint'(k) << 32) | longint'(page);
  endfunction

  function automatic int meta_beat(int k, logic [23:0] page);
    return 2 * (int'(meta_base[k]) + int'(page));
  endfunction

  function automatic bit require_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      report($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void clear_job_tracking(int id);
    job_accept[id] = -1;
    job_first[id] = -1;
    job_presented[id] = -1;
    job_done[id] = -1;
    job_miss[id] = 1'b0;
    job_meta_read[id] = 1'b0;
    job_page_read[id] = 1'b0;
    job_page_write[id] = 1'b0;
    job_meta_write[id] = 1'b0;
    job_fenced[id] = 1'b0;
    job_fence_cycle[id] = -1;
    job_page_read_cycle[id] = -1;
    job_meta_beats[id] = 0;
    job_fill_beats[id] = 0;
    job_write_beats[id] = 0;
    job_written[id] = -1;
    job_seen_current[id] = 1'b0;
    for (int r = 0; r < PAGE_BEATS; r++)
      job_fill_cycle[id][r] = -1;
  endfunction

  function automatic int add_job(job_t job, done_t expect_done, bit hold);
    int id = job_count;
    if (id >= MAX_JOBS) begin
      report("too many jobs for the bench");
      return -1;
    end
    job_list[id] = job;
    job_expect[id] = expect_done;
    job_state[id] = JOB_WAITING;
    job_hold[id] = hold;
    job_window_hits[id] = 0;
    job_earlier[id] = -1;
    clear_job_tracking(id);
    channel_pending[job.channel].push_back(id);
    job_count++;
    return id;
  endfunction

  function automatic done_t model_done(job_t job);
    done_t result;
    result.unused = '0;
    result.channel = job.channel;
    result.page = job.page;
    result.gen = (job.size > 7'd64) ? job.gen : job.gen + 8'd1;
    result.status = (job.size > 7'd64) ? STATUS_SIZE_ERROR : STATUS_OK;
    return result;
  endfunction

  task automatic load_jobs(string scenario, string jobs_name, string done_name, bit hold, output int first, output int count);
    string jobs_path = $sformatf("tests/cases/%s/%s", scenario, jobs_name);
    string done_path = $sformatf("tests/cases/%s/%s", scenario, done_name);
    first = job_count;
    count = 0;
    if (!require_file(jobs_path) || !require_file(done_path))
      return;
    for (int i = 0; i < MAX_JOBS; i++) begin
      raw_jobs[i] = '1;
      raw_done[i] = '1;
    end
    $readmemh(jobs_path, raw_jobs);
    $readmemh(done_path, raw_done);
    for (int i = 0; i < MAX_JOBS && raw_jobs[i] != 48'hffff_ffff_ffff; i++) begin
      done_t expect_done = done_t'(raw_done[i]);
      if (raw_done[i] == 40'hff_ffff_ffff) begin
        report($sformatf("%s has fewer lines than %s", done_path, jobs_path));
        return;
      end
      if (expect_done != model_done(job_t'(raw_jobs[i])))
        report($sformatf("%s entry %0d (%010x) disagrees with the job %012x", done_path, i, raw_done[i], raw_jobs[i]));
      void'(add_job(job_t'(raw_jobs[i]), expect_done, hold));
      count++;
    end
    if (count == 0)
      report($sformatf("%s holds no job", jobs_path));
  endtask

  task automatic load_memory(string scenario, string prefix, bit clear);
    for (int k = 0; k < CHANNELS; k++) begin
      string path = $sformatf("tests/cases/%s/%s%0d.hex", scenario, prefix, k);
      if (require_file(path))
        memory_load(k, path, clear);
    end
  endtask

  task automatic load_scenario(string scenario);
    string path = $sformatf("tests/cases/%s/meta_base.hex", scenario);
    int first;
    int count;
    for (int k = 0; k < CHANNELS; k++)
      raw_base[k] = 32'hffff_ffff;
    if (require_file(path))
      $readmemh(path, raw_base);
    for (int k = 0; k < CHANNELS; k++) begin
      if (raw_base[k] == 32'hffff_ffff)
        report($sformatf("%s has no line for channel %0d", path, k));
      meta_base[k] = raw_base[k][29:0];
    end
    load_memory(scenario, "mem_ch", 1'b1);
    load_jobs(scenario, "jobs.hex", "done.hex", 1'b0, first, count);
    $display("%s: loaded scenario %s, %0d jobs", test_name, scenario, count);
  endtask

  task automatic compare_images(string scenario);
    int failed = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      string path = $sformatf("tests/cases/%s/exp_ch%0d.hex", scenario, k);
      int mismatches;
      if (!require_file(path)) begin
        failed++;
        continue;
      end
      memory_compare(k, path, mismatches);
      if (mismatches != 0) begin
        report($sformatf("channel %0d memory differs from %s in %0d beats", k, path, mismatches));
        failed++;
      end
    end
    $display("%s: checked the final memory of 8 channels against tests/cases/%s/exp_ch*.hex, %0d differ",
             test_name, scenario, failed);
  endtask

  // old page and the expected result, taken when the job is offered
  function automatic void take_snapshot(int id);
    job_t job = job_list[id];
    int k = int'(job.channel);
    int base = int'(job.page) * PAGE_BEATS;
    int beat = meta_beat(k, job.page);
    if (base + PAGE_BEATS > MEMORY_BEATS || beat + 2 > MEMORY_BEATS) begin
      report($sformatf("job %0d addresses memory outside the model", id));
      return;
    end
    for (int r = 0; r < PAGE_BEATS; r++)
      job_old_page[id][r] = memory_peek(k, base + r);
    job_old_meta[id] = {memory_peek(k, beat + 1), memory_peek(k, beat)};
    if (job.size <= 7'd64)
      repack(job_old_page[id], job_old_meta[id], job, job_new_page[id], job_new_meta[id]);
  endfunction

  function automatic void check_page(int id);
    job_t job = job_list[id];
    int k = int'(job.channel);
    int base = int'(job.page) * PAGE_BEATS;
    int beat = meta_beat(k, job.page);
    int wrong = 0;
    for (int r = 0; r < PAGE_BEATS; r++)
      if (memory_peek(k, base + r) !== job_new_page[id][r]) begin
        if (wrong == 0)
          report($sformatf("channel %0d page %0x beat %0d after the job: %064x, expected %064x",
                           k, job.page, r, memory_peek(k, base + r), job_new_page[id][r]));
        wrong++;
      end
    if ({memory_peek(k, beat + 1), memory_peek(k, beat)} !== job_new_meta[id]) begin
      report($sformatf("channel %0d page %0x metadata after the job: %0128x, expected %0128x",
                       k, job.page, {memory_peek(k, beat + 1), memory_peek(k, beat)}, job_new_meta[id]));
      wrong++;
    end
    if (wrong > 0)
      report($sformatf("channel %0d page %0x: %0d beats wrong after job %0d", k, job.page, wrong, id));
  endfunction

  function automatic void cache_clear();
    for (int k = 0; k < CHANNELS; k++)
      for (int e = 0; e < 64; e++)
        cache_valid[k][e] = 1'b0;
  endfunction

  function automatic bit all_jobs_done();
    for (int id = 0; id < job_count; id++)
      if (job_state[id] != JOB_DONE)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int jobs_done_count();
    int count = 0;
    for (int id = 0; id < job_count; id++)
      if (job_state[id] == JOB_DONE)
        count++;
    return count;
  endfunction

  // the controller's reference copy: the newest bytes of each line that it has written or resized, by
  // channel, page and line, in the runs that set track_newest

  bit           track_newest = 1'b0;
  int           newest_size [longint];
  logic [511:0] newest_data [longint];
  bit           newest_settled [longint];
  bit           newest_inplace [longint];
  logic [511:0] newest_before [longint];
  bit           write_open [longint];
  int           resized_own_reads = 0;
  int           newest_reads = 0;

  function automatic longint line_key(int k, logic [23:0] page, int line);
    return (longint'(k) << 32) | (longint'(page) << 6) | longint'(line);
  endfunction

  // offset and size of a line by the metadata that memory holds now
  function automatic void memory_slot(int k, logic [23:0] page, int line, output int offset, output int size);
    int beat = meta_beat(k, page);
    logic [511:0] meta = {memory_peek(k, beat + 1), memory_peek(k, beat)};
    offset = slot_offset(meta, line);
    size = slot_size(meta, line);
  endfunction

  function automatic void memory_line(int k, logic [23:0] page, int line, output int size, output logic [511:0] data);
    int offset;
    int base = int'(page) * PAGE_BEATS;
    logic [255:0] row;
    memory_slot(k, page, line, offset, size);
    data = '0;
    for (int b = 0; b < size && b < 64; b++)
      if (offset + b < 4096) begin
        row = memory_peek(k, base + (offset + b) / 32);
        data[8*b +: 8] = row[8 * ((offset + b) % 32) +: 8];
      end
  endfunction

  // backdoor, for undoing in-place writes at the end of a run
  function automatic void memory_line_poke(int k, logic [23:0] page, int line, logic [511:0] data);
    int offset;
    int size;
    int base = int'(page) * PAGE_BEATS;
    logic [255:0] row;
    memory_slot(k, page, line, offset, size);
    for (int b = 0; b < size && b < 64 && offset + b < 4096; b++) begin
      row = memory_peek(k, base + (offset + b) / 32);
      row[8 * ((offset + b) % 32) +: 8] = data[8*b +: 8];
      memory_poke(k, base + (offset + b) / 32, row);
    end
  endfunction

  // From the offer of a job until its page check, which stands for the controller's write of the resized
  // line, that line is the controller's own. It writes zeros there, as the repack leaves them.
  function automatic void note_resize(int id);
    job_t job = job_list[id];
    longint key = line_key(int'(job.channel), job.page, int'(job.line));
    if (!track_newest || job.size > 7'd64)
      return;
    newest_size[key] = int'(job.size);
    newest_data[key] = '0;
    newest_settled[key] = 1'b0;
    newest_inplace[key] = 1'b0;
  endfunction

  function automatic void note_resize_written(int id);
    job_t job = job_list[id];
    longint key = line_key(int'(job.channel), job.page, int'(job.line));
    if (newest_size.exists(key) && !newest_inplace[key])
      newest_settled[key] = 1'b1;
  endfunction

  // rule 4, and an in-place write still in flight: the controller answers such a line from its own data
  function automatic bit own_data(int k, logic [23:0] page, int line);
    longint key = line_key(k, page, line);
    if (write_open.exists(key))
      return 1'b1;
    return newest_size.exists(key) && !newest_inplace[key] && !newest_settled[key];
  endfunction

  // a memory read that starts now must return the newest value of its line
  function automatic void check_read_newest(int k, logic [23:0] page, int line);
    longint key = line_key(k, page, line);
    int size;
    logic [511:0] data;
    if (!newest_size.exists(key))
      return;
    newest_reads++;
    memory_line(k, page, line, size, data);
    if (size != newest_size[key] || data !== newest_data[key])
      report($sformatf("channel %0d page %0x line %0d: memory read after MISS returns %0d bytes %0128x, not the newest value, %0d bytes %0128x",
                       k, page, line, size, data, newest_size[key], newest_data[key]));
  endfunction

  // the bytes of a slot that lie in one row of the page
  function automatic logic [255:0] line_mask(int offset, int size, int row);
    logic [255:0] mask = '0;
    for (int b = offset; b < offset + size; b++)
      if (b / 32 == row)
        mask[8 * (b % 32) +: 8] = 8'hff;
    return mask;
  endfunction

  // an in-place write of a line at its present offset that changes every byte
  task automatic controller_line_write(int k, logic [23:0] page, int line, int delay);
    longint key = line_key(k, page, line);
    int offset;
    int size;
    logic [511:0] previous;
    int base = int'(page) * PAGE_BEATS;
    memory_slot(k, page, line, offset, size);
    memory_line(k, page, line, size, previous);
    newest_before[key] = previous;
    newest_data[key] = '0;
    for (int b = 0; b < size; b++)
      newest_data[key][8*b +: 8] = previous[8*b +: 8] ^ 8'ha5;
    newest_size[key] = size;
    newest_inplace[key] = 1'b1;
    newest_settled[key] = 1'b1;
    write_open[key] = 1'b1;
    for (int r = offset / 32; r <= (offset + size - 1) / 32; r++) begin
      logic [255:0] data = '0;
      for (int b = 0; b < size; b++)
        if ((offset + b) / 32 == r)
          data[8 * ((offset + b) % 32) +: 8] = newest_data[key][8*b +: 8];
      memory_controller_write(k, base + r, data, line_mask(offset, size, r), delay);
    end
  endtask

  // the reference copy against memory once the run is idle; in-place writes are then undone by backdoor, so
  // that the final image is the vectors'
  function automatic void check_newest();
    int checked = 0;
    int wrong = 0;
    foreach (newest_size[key]) begin
      int k = int'(key >> 32);
      logic [23:0] page = 24'(key >> 6);
      int line = int'(key & 64'd63);
      int size;
      logic [511:0] data;
      memory_line(k, page, line, size, data);
      checked++;
      if (size != newest_size[key] || data !== newest_data[key]) begin
        wrong++;
        report($sformatf("channel %0d page %0x line %0d at the end: memory holds %0d bytes %0128x, the controller's newest value is %0d bytes %0128x",
                         k, page, line, size, data, newest_size[key], newest_data[key]));
      end
      if (newest_inplace[key])
        memory_line_poke(k, page, line, newest_before[key]);
    end
    $display("%s: %0d lines that the controller wrote or resized hold its newest value at the end, %0d differ",
             test_name, checked - wrong, wrong);
  endfunction

  // job port of the controller model

  bit  send_enable = 1'b0;
  int  send_gap_percent = 0;
  int  offer_id = -1;
  int  next_channel = 0;
  int  done_hold_cycles = 0;
  int  done_wait = 0;
  int  check_queue [$];
  longint check_since [$];

  // a job counts until its completion is accepted and the channel has taken its writes
  function automatic bit page_busy(int k, logic [23:0] page);
    foreach (channel_active[k][i])
      if (job_list[channel_active[k][i]].page == page)
        return 1'b1;
    foreach (check_queue[i])
      if (int'(job_list[check_queue[i]].channel) == k && job_list[check_queue[i]].page == page)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int choose_job();
    for (int n = 0; n < CHANNELS; n++) begin
      int k = (next_channel + n) % CHANNELS;
      if (channel_pending[k].size() > 0) begin
        int id = channel_pending[k][0];
        if (!job_hold[id] && !page_busy(k, job_list[id].page)) begin
          next_channel = (k + 1) % CHANNELS;
          return id;
        end
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_done_ready <= 1'b0;
    end else begin
      if (offer_id < 0 && send_enable && !chance(send_gap_percent)) begin
        offer_id = choose_job();
        if (offer_id >= 0) begin
          job_state[offer_id] = JOB_OFFERED;
          take_snapshot(offer_id);
          note_resize(offer_id);
          job_channel <= job_list[offer_id].channel;
          job_page <= job_list[offer_id].page;
          job_gen <= job_list[offer_id].gen;
          job_line <= job_list[offer_id].line;
          job_size <= job_list[offer_id].size;
        end
      end
      job_valid <= offer_id >= 0;
      job_done_ready <= done_wait >= done_hold_cycles;
    end

    // page checks wait until the channel has taken every write
    for (int i = 0; i < check_queue.size(); i++) begin
      automatic int id = check_queue[i];
      if (memory_writes_idle(int'(job_list[id].channel))) begin
        check_page(id);
        note_resize_written(id);
        check_queue.delete(i);
        check_since.delete(i);
        i--;
      end else if (cycle - check_since[i] > 200) begin
        report($sformatf("channel %0d still has writes open 200 cycles after the completion of job %0d",
                         job_list[id].channel, id));
        check_queue.delete(i);
        check_since.delete(i);
        i--;
      end
    end

    // an in-place write stays open until the channel has executed it
    if (write_open.num() > 0) begin
      longint written [$];
      foreach (write_open[key])
        if (memory_controller_writes_idle(int'(key >> 32)))
          written.push_back(key);
      foreach (written[i])
        write_open.delete(written[i]);
    end
  end

  // demand hits of the controller model

  bit          hit_enable [CHANNELS];
  bit          hit_offered [CHANNELS];
  bit          miss_reads [CHANNELS];
  bit          read_focus [CHANNELS];
  int          reads_issued [CHANNELS];
  int          avoid_line [CHANNELS];
  bit          queued_hits = 1'b0;
  bit          waiting_page_hits = 1'b0;
  int          hit_gap_percent = 0;
  logic [23:0] hit_queue_page [CHANNELS][$];
  int          hit_queue_line [CHANNELS][$];
  longint      hit_queue_cycle [CHANNELS][$];
  int          rsp_left [CHANNELS];
  logic [255:0] rsp_second [CHANNELS];
  int          miss_read_channel [$];
  logic [23:0] miss_read_page [$];
  int          miss_read_line [$];
  int          hit_status_count [4];
  int          hits_accepted = 0;
  int          hits_in_fill = 0;
  int          hits_in_drain = 0;
  int          hits_two_beats = 0;
  int          misses_after_done = 0;
  int          beats_before_request = 0;
  int          miss_count [CHANNELS];
  int          answer_count [CHANNELS];

  function automatic int focus_record(int k);
    if (channel_active[k].size() > 0)
      return channel_active[k][0];
    // a held job's page draws the MISS reads that its fence must wait for
    if (channel_pending[k].size() > 0 && (channel_last_done[k] < 0 || job_hold[channel_pending[k][0]]))
      return channel_pending[k][0];
    if (channel_last_done[k] >= 0)
      return channel_last_done[k];
    if (channel_pending[k].size() > 0)
      return channel_pending[k][0];
    return -1;
  endfunction

  // the newest job that the top has accepted for channel k and whose page is not current yet
  function automatic int queued_job(int k);
    int count = channel_active[k].size();
    if (count == 0)
      return -1;
    if (job_first[channel_active[k][count - 1]] >= 0 || job_list[channel_active[k][count - 1]].size > 7'd64)
      return -1;
    return channel_active[k][count - 1];
  endfunction

  // a line of the page with bytes in memory, other than the resized one and the one that the run keeps back
  function automatic int line_with_data(int k, logic [23:0] page, int resized);
    int start = int'($urandom % 64);
    for (int i = 0; i < 64; i++) begin
      int line = (start + i) % 64;
      int offset;
      int size;
      memory_slot(k, page, line, offset, size);
      if (size > 0 && size <= 64 && line != resized && line != avoid_line[k])
        return line;
    end
    return -1;
  endfunction

  // any job that the top has accepted for channel k and whose page is not current yet
  function automatic int waiting_job(int k);
    int waiting [$];
    foreach (channel_active[k][i])
      if (job_first[channel_active[k][i]] < 0)
        waiting.push_back(channel_active[k][i]);
    return (waiting.size() > 0) ? waiting[$urandom % waiting.size()] : -1;
  endfunction

  function automatic void choose_hit(int k, output logic [23:0] page, output logic [5:0] line);
    int id = focus_record(k);
    int roll = int'($urandom % 8);
    int queued = queued_job(k);
    int waiting = waiting_job(k);
    if (waiting_page_hits && waiting >= 0) begin
      page = job_list[waiting].page;
      line = 6'($urandom % 64);
    end else if (queued_hits && roll == 1 && queued >= 0) begin
      page = job_list[queued].page;
      line = job_list[queued].line;
    end else if (read_focus[k] && id >= 0) begin
      // hits that a MISS turns into memory reads of the page
      int found = line_with_data(k, job_list[id].page, int'(job_list[id].line));
      page = job_list[id].page;
      line = (found >= 0) ? 6'(found) : 6'($urandom % 64);
    end else if (id < 0 || roll == 0) begin
      // pages from 0x800 up never carry a job
      page = 24'h800 + 24'($urandom % 64);
      line = 6'($urandom % 64);
    end else begin
      page = job_list[id].page;
      line = (roll < 3) ? job_list[id].line : 6'($urandom % 64);
    end
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < CHANNELS; k++) begin
      if (!rst_n) begin
        hit_req_valid[k] <= 1'b0;
        hit_offered[k] = 1'b0;
      end else if (!hit_offered[k]) begin
        if (hit_enable[k] && !chance(hit_gap_percent)) begin
          logic [23:0] page;
          logic [5:0] line;
          choose_hit(k, page, line);
          hit_req_page[k] <= page;
          hit_req_line[k] <= line;
          hit_req_valid[k] <= 1'b1;
          hit_offered[k] = 1'b1;
        end else begin
          hit_req_valid[k] <= 1'b0;
        end
      end
    end

    // reads that the controller issues after a MISS, unless it holds the line's newest bytes itself
    while (miss_read_channel.size() > 0) begin
      automatic int k = miss_read_channel.pop_front();
      automatic logic [23:0] page = miss_read_page.pop_front();
      automatic int line = miss_read_line.pop_front();
      automatic int offset;
      automatic int size;
      memory_slot(k, page, line, offset, size);
      if (track_newest && own_data(k, page, line)) begin
        if (!write_open.exists(line_key(k, page, line)))
          resized_own_reads++;
      end else begin
        if (track_newest)
          check_read_newest(k, page, line);
        if (size > 0 && size <= 64) begin
          reads_issued[k]++;
          for (int r = offset / 32; r <= (offset + size - 1) / 32; r++)
            memory_controller_read(k, int'(page) * PAGE_BEATS + r, line_mask(offset, size, r));
        end
      end
    end
  end

  // monitors

  int          reset_edges = 0;
  int          release_edges = 0;
  bit          reset_handled = 1'b0;
  bit          reset_checks = 1'b0;
  longint      hit_drop_cycle = -1;
  int          hits_dropped = 0;
  int          read_kind [CHANNELS];
  int          read_left [CHANNELS];
  bit          stray_reported [CHANNELS];
  bit          fence_before [CHANNELS];
  bit          request_held [CHANNELS];
  logic        held_write [CHANNELS];
  logic [35:0] held_addr [CHANNELS];
  logic [6:0]  held_len [CHANNELS];
  bit          write_held [CHANNELS];
  logic [255:0] held_data [CHANNELS];
  bit          fence_held [CHANNELS];
  logic [23:0] held_fence [CHANNELS];
  bit          done_held = 1'b0;
  logic [36:0] held_done = '0;
  longint      activity_request [$];
  int          activity_request_job [$];
  longint      activity_job_ready [$];

  initial begin
    for (int k = 0; k < CHANNELS; k++) begin
      channel_last_done[k] = -1;
      channel_last_done_cycle[k] = -1;
      read_kind[k] = 0;
      read_left[k] = 0;
      stray_reported[k] = 1'b0;
      fence_before[k] = 1'b0;
      request_held[k] = 1'b0;
      write_held[k] = 1'b0;
      fence_held[k] = 1'b0;
      hit_enable[k] = 1'b0;
      hit_offered[k] = 1'b0;
      miss_reads[k] = 1'b0;
      read_focus[k] = 1'b0;
      reads_issued[k] = 0;
      avoid_line[k] = -1;
      rsp_left[k] = 0;
      miss_count[k] = 0;
      answer_count[k] = 0;
      hit_req_page[k] = '0;
      hit_req_line[k] = '0;
    end
    for (int s = 0; s < 4; s++)
      hit_status_count[s] = 0;
    cache_clear();
  end

  function automatic void core_reset();
    for (int k = 0; k < CHANNELS; k++) begin
      while (channel_active[k].size() > 0) begin
        int id = channel_active[k].pop_back();
        job_state[id] = JOB_WAITING;
        clear_job_tracking(id);
        channel_pending[k].push_front(id);
      end
      read_kind[k] = 0;
      read_left[k] = 0;
      request_held[k] = 1'b0;
      write_held[k] = 1'b0;
      fence_held[k] = 1'b0;
      fence_before[k] = 1'b0;
    end
    if (offer_id >= 0) begin
      job_state[offer_id] = JOB_WAITING;
      offer_id = -1;
    end
    done_wait = 0;
    done_held = 1'b0;
    cache_clear();
    hit_drop_cycle = cycle + CORE_RESET_LATENCY;
    reset_handled = 1'b1;
  endfunction

  // the partitions' reset ends every hit whose first beat has not been presented, and a
  // response after it has no request
  function automatic void drop_open_hits();
    for (int k = 0; k < CHANNELS; k++) begin
      hits_dropped += hit_queue_page[k].size();
      hit_queue_page[k].delete();
      hit_queue_line[k].delete();
      hit_queue_cycle[k].delete();
      rsp_left[k] = 0;
    end
  endfunction

  function automatic void check_ports_closed(string when);
    if (job_ready)
      report($sformatf("job_ready is high %s", when));
    if (hit_req_ready != 8'h00)
      report($sformatf("ch_hit_req_ready is %08b %s", hit_req_ready, when));
    if (reset_edges >= RESET_MARGIN && rd_ready != 8'h00 && release_edges == 0)
      report($sformatf("ch_rd_ready is %08b %s", rd_ready, when));
    // the response registers return to valid 0, last 0 and status DATA
    if (hit_rsp_valid != 8'h00 || hit_rsp_last != 8'h00)
      report($sformatf("ch_hit_rsp_valid %08b and ch_hit_rsp_last %08b %s", hit_rsp_valid, hit_rsp_last, when));
    for (int k = 0; k < CHANNELS; k++)
      if (hit_rsp_status[k] != HIT_DATA)
        report($sformatf("channel %0d ch_hit_rsp_status is %0d %s", k, hit_rsp_status[k], when));
  endfunction

  function automatic void accept_job(int id);
    job_t job = job_list[id];
    int k = int'(job.channel);
    if (page_busy(k, job.page))
      report($sformatf("controller model sent a second job for channel %0d page %0x", k, job.page));
    if (channel_pending[k].size() == 0 || channel_pending[k][0] != id)
      report($sformatf("controller model sent job %0d out of file order", id));
    else
      void'(channel_pending[k].pop_front());
    clear_job_tracking(id);
    job_state[id] = JOB_ACCEPTED;
    job_accept[id] = cycle;
    channel_active[k].push_back(id);
    job_earlier[id] = page_record.exists(page_key(k, job.page)) ? page_record[page_key(k, job.page)] : -1;
    if (job_earlier[id] == id)
      job_earlier[id] = -1;
    page_record[page_key(k, job.page)] = id;
  endfunction

  function automatic void complete_job();
    int k = int'(job_done_channel);
    int id;
    done_t expect_done;
    if (channel_active[k].size() == 0) begin
      report($sformatf("completion for channel %0d page %0x with no job in flight", k, job_done_page));
      return;
    end
    id = channel_active[k].pop_front();
    expect_done = job_expect[id];
    if (job_done_page != expect_done.page || job_done_gen != expect_done.gen || job_done_status != expect_done.status)
      report($sformatf("completion channel %0d page %0x gen %02x status %0d, expected page %0x gen %02x status %0d",
                       k, job_done_page, job_done_gen, job_done_status,
                       expect_done.page, expect_done.gen, expect_done.status));
    job_state[id] = JOB_DONE;
    job_done[id] = cycle;
    done_total++;

    if (job_list[id].size > 7'd64) begin
      longint start = job_accept[id];
      done_errors++;
      if (channel_last_done_cycle[k] > start)
        start = channel_last_done_cycle[k];
      if (done_hold_cycles == 0 && cycle - start > SIZE_ERROR_LATENCY)
        report($sformatf("SIZE_ERROR for channel %0d page %0x took %0d cycles", k, job_list[id].page, cycle - start));
    end else begin
      int e = int'(job_list[id].page[5:0]);
      if (!(job_meta_write[id] && job_write_beats[id] == 130))
        report($sformatf("job %0d completed after %0d write beats, metadata write %0d",
                         id, job_write_beats[id], job_meta_write[id]));
      if (job_first[id] >= 0) begin
        int page_cycles = int'(cycle - job_first[id]) + 4;
        int queue_wait = int'(job_first[id] - 4 - job_accept[id]);
        if (page_cycles > page_cycles_max)
          page_cycles_max = page_cycles;
        if (queue_wait > queue_wait_max)
          queue_wait_max = queue_wait;
      end
      cache_valid[k][e] = 1'b1;
      cache_page[k][e] = job_list[id].page;
      cache_gen[k][e] = job_list[id].gen + 8'd1;
      check_queue.push_back(id);
      check_since.push_back(cycle);
    end
    channel_last_done[k] = id;
    channel_last_done_cycle[k] = cycle;
    if (job_list[id].size <= 7'd64)
      page_done_gen[page_key(k, job_done_page)] = job_done_gen;
  endfunction

  function automatic void check_request(int k, int id);
    job_t job = job_list[id];
    logic [35:0] page_addr = 36'(job.page) << 12;
    logic [35:0] meta_addr = (36'(meta_base[k]) << 6) + (36'(job.page) << 6);
    string what = $sformatf("channel %0d page %0x: %s %09x len %0d", k, job.page,
                            req_write[k] ? "write" : "read", req_addr[k], req_len[k]);
    if (!req_write[k]) begin
      if (req_addr[k] == meta_addr && req_len[k] == 7'd1) begin
        if (job_meta_read[id] || job_page_read[id])
          report({what, ": metadata read out of order"});
        else if (!job_miss[id])
          report({what, ": metadata read where the cache holds the page's entry"});
        job_meta_read[id] = 1'b1;
        read_kind[k] = 1;
        read_left[k] = 2;
      end else if (req_addr[k] == page_addr && req_len[k] == 7'd127) begin
        if (job_page_read[id])
          report({what, ": second page read"});
        else if (job_miss[id] && !job_meta_read[id])
          report({what, ": page read without the metadata read that a cache miss needs"});
        else if (job_miss[id] && job_meta_beats[id] < 2)
          report({what, ": page read before both metadata beats arrived"});
        job_page_read[id] = 1'b1;
        job_page_read_cycle[id] = cycle;
        read_kind[k] = 2;
        read_left[k] = PAGE_BEATS;
      end else begin
        report({what, ": not the page or its metadata"});
      end
    end else begin
      writes_seen++;
      if (req_addr[k] == page_addr && req_len[k] == 7'd127) begin
        if (!job_page_read[id] || job_page_write[id])
          report({what, ": page write out of order"});
        if (!job_fenced[id])
          report({what, ": page write before the fence was accepted"});
        job_page_write[id] = 1'b1;
      end else if (req_addr[k] == meta_addr && req_len[k] == 7'd1) begin
        if (!job_page_write[id] || job_meta_write[id])
          report({what, ": metadata write out of order"});
        job_meta_write[id] = 1'b1;
      end else begin
        report({what, ": not the page or its metadata"});
      end
    end
  endfunction

  function automatic void monitor_channel(int k);
    int id = (channel_active[k].size() > 0) ? channel_active[k][0] : -1;
    bit valid_job = id >= 0 && job_list[id].size <= 7'd64;

    if (req_valid[k]) begin
      if (!valid_job) begin
        if (!stray_reported[k])
          report($sformatf("channel %0d request %09x with no repack in flight", k, req_addr[k]));
        stray_reported[k] = 1'b1;
      end else if (job_first[id] < 0) begin
        int e = int'(job_list[id].page[5:0]);
        job_first[id] = cycle;
        job_miss[id] = !(cache_valid[k][e] && cache_page[k][e] == job_list[id].page && cache_gen[k][e] == job_list[id].gen);
        if (job_miss[id])
          cache_misses++;
        else
          cache_hits++;
      end
    end
    if (req_valid[k] && req_ready[k] && valid_job)
      check_request(k, id);

    if (rd_valid[k] && rd_ready[k]) begin
      if (read_left[k] == 0 || !valid_job) begin
        report($sformatf("channel %0d read beat taken with no read of the job open", k));
      end else begin
        if (read_kind[k] == 1)
          job_meta_beats[id]++;
        else if (job_fill_beats[id] < PAGE_BEATS)
          job_fill_cycle[id][job_fill_beats[id]++] = cycle;
        read_left[k]--;
      end
    end

    if (wr_valid[k] && wr_ready[k] && valid_job) begin
      job_write_beats[id]++;
      if (job_write_beats[id] == 130) begin
        job_written[id] = cycle;
        if (!job_meta_write[id])
          beats_before_request++;
      end
    end

    if (fence_valid[k] && !fence_before[k]) begin
      if (!valid_job)
        report($sformatf("channel %0d fence for page %0x with no repack in flight", k, fence_page[k]));
      else if (fence_page[k] != job_list[id].page)
        report($sformatf("channel %0d fence for page %0x during the job of page %0x", k, fence_page[k], job_list[id].page));
      else if (job_first[id] < 0 || cycle - job_first[id] < 15)
        report($sformatf("channel %0d fence raised %0d cycles after the job's first request", k, cycle - job_first[id]));
      // and as soon as both the 17 cycles and the page read request allow
      else if (job_page_read_cycle[id] < 0 || (cycle > job_first[id] + 15 && cycle > job_page_read_cycle[id] + 2))
        report($sformatf("channel %0d fence raised %0d cycles after the job's first request and %0d after its page read was accepted",
                         k, cycle - job_first[id], cycle - job_page_read_cycle[id]));
    end
    fence_before[k] = fence_valid[k];
    if (fence_valid[k] && fence_ready[k] && valid_job) begin
      job_fenced[id] = 1'b1;
      job_fence_cycle[id] = cycle;
    end

    // a source holds valid and payload until the transfer
    if (request_held[k] && (!req_valid[k] || req_write[k] != held_write[k] || req_addr[k] != held_addr[k] || req_len[k] != held_len[k]))
      report($sformatf("channel %0d request changed before it was accepted", k));
    request_held[k] = req_valid[k] && !req_ready[k];
    held_write[k] = req_write[k];
    held_addr[k] = req_addr[k];
    held_len[k] = req_len[k];
    if (write_held[k] && (!wr_valid[k] || wr_data[k] != held_data[k]))
      report($sformatf("channel %0d write beat changed before it was accepted", k));
    write_held[k] = wr_valid[k] && !wr_ready[k];
    held_data[k] = wr_data[k];
    if (fence_held[k] && (!fence_valid[k] || fence_page[k] != held_fence[k]))
      report($sformatf("channel %0d fence changed before it was accepted", k));
    fence_held[k] = fence_valid[k] && !fence_ready[k];
    held_fence[k] = fence_page[k];
  endfunction

  // why a hit status is wrong for what the ports have shown of its page, or an empty string
  function automatic string judge_hit(int id, int line, longint accepted, logic [1:0] status, logic [255:0] data,
                                      output int beats, output logic [255:0] second);
    bit must_miss = 1'b0;
    bit surely_current = 1'b0;
    bit after_done = 1'b0;
    logic [511:0] expect_data = '0;
    int size = 0;
    int row = 0;

    beats = 1;
    second = '0;
    if (id < 0) begin
      must_miss = 1'b1;
    end else begin
      longint first = (job_first[id] >= 0) ? job_first[id] : 64'h7fff_ffff_ffff_ffff;
      longint done = (job_state[id] == JOB_DONE) ? job_done[id] : 64'h7fff_ffff_ffff_ffff;
      after_done = done < cycle;
      if (after_done && accepted > done + DELIVERED_MARGIN)
        must_miss = 1'b1;
      else if (first <= accepted && !after_done)
        surely_current = 1'b1;
      expect_data = slot_bytes(job_old_page[id], job_old_meta[id], line);
      size = slot_size(job_old_meta[id], line);
      row = (slot_offset(job_old_meta[id], line) + size - 1) / 32;
      if (status == HIT_DATA && size > 32) begin
        beats = 2;
        second = expect_data[511:256];
      end
    end

    if (status == HIT_MISS) begin
      if (!must_miss && surely_current)
        return "the page is current";
      if (!must_miss && id >= 0 && job_seen_current[id] && !after_done)
        return "MISS after the page answered as current and before its completion was accepted";
      return "";
    end
    if (must_miss)
      return "the page is not current";
    // the top presents a completion only after the partition has handed it over
    if (job_presented[id] >= 0 && job_presented[id] <= accepted)
      return (status == HIT_RETRY) ? "" : "the completion was already handed to the top";
    // after its last write beat the partition may hand the completion over at any time
    if (status == HIT_RETRY && job_written[id] >= 0 && job_written[id] <= accepted)
      return "";
    if (line == int'(job_list[id].line))
      return (status == HIT_RESIZED) ? "" : "the line is the resized one";
    if (status == HIT_RESIZED)
      return "the line is not the resized one";
    if (status == HIT_RETRY) begin
      if (after_done)
        return "the fill had finished";
      if (size > 0 && job_fill_cycle[id][row] >= 0 && job_fill_cycle[id][row] + FILL_MARGIN <= accepted)
        return $sformatf("row %0d was filled at cycle %0d", row, job_fill_cycle[id][row]);
      return "";
    end
    if (size > 0 && (job_fill_cycle[id][row] < 0 || job_fill_cycle[id][row] >= cycle))
      return $sformatf("row %0d of the slot was not filled yet", row);
    if (data !== expect_data[255:0])
      return $sformatf("data %064x, expected %064x", data, expect_data[255:0]);
    return "";
  endfunction

  function automatic void check_hit(int k, logic [23:0] page, int line, longint accepted, logic [1:0] status,
                                    logic [255:0] data, bit last, output int beats, output logic [255:0] second);
    longint key = page_key(k, page);
    int id = page_record.exists(key) ? page_record[key] : -1;
    int earlier;
    string verdict;
    string what = $sformatf("channel %0d hit page %0x line %0d accepted at %0d: %s",
                            k, page, line, accepted, status_name(status));

    if (id >= 0 && (job_state[id] < JOB_ACCEPTED || job_list[id].size > 7'd64))
      id = -1;
    verdict = judge_hit(id, line, accepted, status, data, beats, second);

    // a job for the page sent just before the response may not be the one that the hit met
    earlier = (id >= 0) ? job_earlier[id] : -1;
    if (earlier >= 0 && (job_state[earlier] < JOB_ACCEPTED || job_list[earlier].size > 7'd64))
      earlier = -1;
    if (verdict != "" && id >= 0 && job_accept[id] + HIT_LATENCY >= accepted) begin
      int other_beats;
      logic [255:0] other_second;
      string other = judge_hit(earlier, line, accepted, status, data, other_beats, other_second);
      if (other == "") begin
        verdict = "";
        beats = other_beats;
        second = other_second;
        id = earlier;
      end
    end
    if (verdict != "")
      report({what, ": ", verdict});

    if (status != HIT_DATA && data != '0)
      report({what, ": data is not zero"});
    if (last != (beats == 1))
      report({what, $sformatf(": last is %0d on the first of %0d beats", last, beats)});
    if (cycle - accepted > HIT_LATENCY)
      report({what, $sformatf(": first beat %0d cycles after acceptance", cycle - accepted)});

    if (id >= 0 && status != HIT_MISS)
      job_seen_current[id] = 1'b1;
    if (id >= 0 && job_presented[id] >= 0 && job_presented[id] <= accepted && job_state[id] != JOB_DONE && status == HIT_RETRY)
      job_window_hits[id]++;
    if (id >= 0 && job_state[id] == JOB_DONE && accepted > job_done[id] + DELIVERED_MARGIN && status == HIT_MISS)
      misses_after_done++;
    if (beats == 2)
      hits_two_beats++;
    hit_status_count[status]++;
    answer_count[k]++;
    if (status == HIT_MISS) begin
      miss_count[k]++;
      if (miss_reads[k]) begin
        miss_read_channel.push_back(k);
        miss_read_page.push_back(page);
        miss_read_line.push_back(line);
      end
    end
  endfunction

  function automatic void monitor_hits(int k);
    if (hit_req_valid[k] && hit_req_ready[k]) begin
      int id = (channel_active[k].size() > 0) ? channel_active[k][0] : -1;
      hit_queue_page[k].push_back(hit_req_page[k]);
      hit_queue_line[k].push_back(int'(hit_req_line[k]));
      hit_queue_cycle[k].push_back(cycle);
      hit_offered[k] = 1'b0;
      hits_accepted++;
      if (id >= 0 && read_kind[k] == 2 && read_left[k] > 0)
        hits_in_fill++;
      if (id >= 0 && job_page_write[id])
        hits_in_drain++;
    end

    if (hit_rsp_valid[k]) begin
      if (rsp_left[k] > 0) begin
        if (!hit_rsp_last[k])
          report($sformatf("channel %0d second beat of a DATA response without last", k));
        if (hit_rsp_data[k] !== rsp_second[k])
          report($sformatf("channel %0d second DATA beat %064x, expected %064x", k, hit_rsp_data[k], rsp_second[k]));
        rsp_left[k] = 0;
      end else if (hit_queue_page[k].size() == 0) begin
        report($sformatf("channel %0d hit response with no request open", k));
      end else begin
        int beats;
        logic [255:0] second;
        logic [23:0] page = hit_queue_page[k].pop_front();
        int line = hit_queue_line[k].pop_front();
        longint accepted = hit_queue_cycle[k].pop_front();
        check_hit(k, page, line, accepted, hit_rsp_status[k], hit_rsp_data[k], hit_rsp_last[k], beats, second);
        // the port stays closed while a hit holds the source buffer and one cycle after:
        // reads in t+2 for any hit and t+3 too for DATA
        if (hit_queue_cycle[k].size() > 0) begin
          longint gap = hit_queue_cycle[k][0] - accepted;
          longint least = (hit_rsp_status[k] == HIT_DATA) ? 5 : 4;
          if (gap < least)
            report($sformatf("channel %0d hit accepted %0d cycles after a %s hit, at least %0d expected",
                             k, gap, status_name(hit_rsp_status[k]), least));
        end
        rsp_left[k] = beats - 1;
        rsp_second[k] = second;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (!reset_handled)
        core_reset();
      if (reset_checks && reset_edges >= RESET_MARGIN)
        check_ports_closed("while rst_n is low");
    end else begin
      reset_handled = 1'b0;
      if (reset_edges > 0) begin
        release_edges++;
        if (reset_checks && reset_edges >= RESET_MARGIN)
          check_ports_closed($sformatf("%0d cycles after rst_n rose", release_edges));
        if (release_edges >= 2)
          reset_edges = 0;
      end

      if (job_valid && job_ready) begin
        if (offer_id < 0)
          report("job accepted while the controller model offers none");
        else
          accept_job(offer_id);
        offer_id = -1;
      end

      if (done_held && (!job_done_valid || {job_done_channel, job_done_page, job_done_gen, job_done_status} != held_done))
        report("completion changed before it was accepted");
      done_held = job_done_valid && !job_done_ready;
      held_done = {job_done_channel, job_done_page, job_done_gen, job_done_status};
      if (job_done_valid) begin
        automatic int k = int'(job_done_channel);
        if (channel_active[k].size() > 0 && job_presented[channel_active[k][0]] < 0)
          job_presented[channel_active[k][0]] = cycle;
        if (job_done_ready) begin
          complete_job();
          done_wait = 0;
        end else begin
          done_wait++;
        end
      end

      for (int k = 0; k < CHANNELS; k++) begin
        monitor_channel(k);
        monitor_hits(k);
      end

      for (int k = 0; k < CHANNELS; k++)
        if (req_valid[k]) begin
          activity_request.push_back(cycle);
          activity_request_job.push_back((channel_active[k].size() > 0) ? channel_active[k][0] : -1);
        end
      if (job_ready)
        activity_job_ready.push_back(cycle);
    end

    if (cycle == hit_drop_cycle)
      drop_open_hits();
  end

  // AHB-Lite access

  task automatic ahb_run();
    u_ahb.batch_requested++;
    do
      @(posedge hclk);
    while (u_ahb.batch_finished != u_ahb.batch_requested);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int resp, input logic [2:0] size = 3'd2);
    u_ahb.clear();
    u_ahb.add(1'b0, addr, '0, size);
    ahb_run();
    data = u_ahb.batch_rdata[0];
    resp = u_ahb.batch_resp[0];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int resp, input logic [2:0] size = 3'd2);
    u_ahb.clear();
    u_ahb.add(1'b1, addr, data, size);
    ahb_run();
    resp = u_ahb.batch_resp[0];
  endtask

  function automatic string resp_name(int resp);
    return resp == RESP_OKAY ? "OKAY" : resp == RESP_ERROR ? "ERROR" : "no response";
  endfunction

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    int resp;
    ahb_read(addr, data, resp);
    if (resp != RESP_OKAY || (data & mask) != (expected & mask))
      report($sformatf("AHB read %03x: %s %08x, expected OKAY %08x (mask %08x)", addr, resp_name(resp), data, expected, mask));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    ahb_write(addr, data, resp);
    if (resp != RESP_OKAY)
      report($sformatf("AHB write %03x: %s, expected OKAY", addr, resp_name(resp)));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string why);
    logic [31:0] data;
    int resp;
    if (write)
      ahb_write(addr, 32'h0bad_0bad, resp, size);
    else
      ahb_read(addr, data, resp, size);
    if (resp != RESP_ERROR)
      report($sformatf("AHB %s %03x size %0d (%s): %s, expected ERROR", write ? "write" : "read", addr, size, why, resp_name(resp)));
  endtask

  task automatic program_meta_base();
    for (int k = 0; k < CHANNELS; k++)
      expect_write(REG_META_BASE + 12'(4 * k), {2'b00, meta_base[k]});
    for (int k = 0; k < CHANNELS; k++)
      expect_read(REG_META_BASE + 12'(4 * k), {2'b00, meta_base[k]});
  endtask

  // TAP access

  task automatic tap_wait();
    while (u_tap.steps_done != u_tap.steps_requested)
      @(posedge tck);
  endtask

  task automatic tap_idle(input int count);
    u_tap.begin_sequence();
    u_tap.queue_idle(count);
    tap_wait();
  endtask

  task automatic tap_reset_by_tms();
    u_tap.begin_sequence();
    u_tap.queue_reset();
    tap_wait();
  endtask

  task automatic tap_ir(input logic [3:0] value);
    logic [3:0] captured;
    u_tap.begin_sequence();
    u_tap.queue_ir(value);
    tap_wait();
    for (int i = 0; i < 4; i++)
      captured[i] = u_tap.recorded_bit(i);
    if (!u_tap.aborted && captured != 4'b0001)
      report($sformatf("IR captured %04b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    u_tap.begin_sequence();
    u_tap.queue_dr(length, data_in);
    tap_wait();
    data_out = '0;
    for (int i = 0; i < length; i++)
      data_out[i] = u_tap.recorded_bit(i);
  endtask

  // IR or DR scan that leaves Shift after bit first - 1 through Exit1, Pause (three cycles) and
  // Exit2, and shifts the rest
  task automatic tap_scan_paused(input bit ir, input int length, input int first, input logic [255:0] data_in,
                                 output logic [255:0] data_out);
    u_tap.begin_sequence();
    u_tap.push(1'b1, 1'b0);
    if (ir)
      u_tap.push(1'b1, 1'b0);
    u_tap.push(1'b0, 1'b0);
    u_tap.push(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      u_tap.push(i == first - 1 || i == length - 1, data_in[i], 1'b1);
      if (i == first - 1) begin
        repeat (3) u_tap.push(1'b0, 1'b0);
        u_tap.push(1'b1, 1'b0);
        u_tap.push(1'b0, 1'b0);
      end
    end
    u_tap.push(1'b1, 1'b0);
    u_tap.push(1'b0, 1'b0);
    tap_wait();
    data_out = '0;
    for (int i = 0; i < length; i++)
      data_out[i] = u_tap.recorded_bit(i);
  endtask

  // Capture, Exit1, Pause, Exit2 and Update with no shift, so the register is updated with what it captured
  task automatic tap_scan_empty(input bit ir);
    u_tap.begin_sequence();
    u_tap.push(1'b1, 1'b0);
    if (ir)
      u_tap.push(1'b1, 1'b0);
    u_tap.push(1'b0, 1'b0);
    u_tap.push(1'b1, 1'b0);
    u_tap.push(1'b0, 1'b0);
    u_tap.push(1'b1, 1'b0);
    u_tap.push(1'b1, 1'b0);
    u_tap.push(1'b0, 1'b0);
    tap_wait();
  endtask

  function automatic int chain_length(logic [255:0] sent, logic [255:0] got, int total);
    for (int length = 0; length <= total - 24; length++) begin
      bit match = 1'b1;
      for (int i = length; i < total; i++)
        if (got[i] !== sent[i - length]) begin
          match = 1'b0;
          break;
        end
      if (match)
        return length;
    end
    return -1;
  endfunction

  // the top segment, or the one register in its place, then each selected partition
  function automatic int segment_length(logic [8:0] select);
    int length = select[0] ? 2 : 1;
    for (int p = 0; p < CHANNELS; p++)
      if (select[1 + p])
        length += 11;
    return length;
  endfunction

  task automatic tap_idcode(input string when);
    logic [255:0] data;
    tap_dr(32, SCAN_PATTERN, data);
    if (data[31:0] != IDCODE_VALUE)
      report($sformatf("IDCODE %08x %s, expected %08x", data[31:0], when, IDCODE_VALUE));
  endtask

  // shifts the selected segments and checks the chain length
  task automatic read_segments(input logic [8:0] select, output logic [255:0] bits);
    logic [255:0] unused;
    int expected = segment_length(select);
    int total = expected + 32;
    int length;
    tap_ir(IR_SEGSEL);
    tap_dr(9, {247'd0, select}, unused);
    tap_ir(IR_SEGDATA);
    tap_dr(total, SCAN_PATTERN, bits);
    length = chain_length(SCAN_PATTERN, bits, total);
    if (length != expected)
      report($sformatf("SEGDATA with SEGSEL %09b is %0d bits long, expected %0d", select, length, expected));
  endtask

  // BIST through the sequence files

  realtime bist_start_time = 0;
  realtime bist_done_time = 0;

  // the BIST sequences expect a clean BIST, so with a broken macro the any-fail scan of
  // bist_poll and the SEGDATA scan of bist_results miss once each, and the caller judges the fail bits
  task automatic tap_sequence(input string name, input int expected_mismatches);
    int mismatches;
    u_tap.run_sequence(name, mismatches);
    if (mismatches != expected_mismatches)
      report($sformatf("TAP sequence %s: %0d expectations not met, expected %0d", name, mismatches, expected_mismatches));
  endtask

  function automatic bit any_expected(input logic [9:0] expected_fail [CHANNELS]);
    bit any = 1'b0;
    for (int p = 0; p < CHANNELS; p++)
      any |= |expected_fail[p];
    return any;
  endfunction

  task automatic bist_start();
    tap_sequence("bist_start", 0);
    bist_start_time = u_tap.update_time;
  endtask

  // value is the BISTCTL capture of the sequence's last scan
  task automatic bist_wait(input bit any_fail, output int bist_cycles, output logic [3:0] value);
    bist_cycles = -1;
    tap_sequence("bist_poll", any_fail ? 1 : 0);
    value = u_tap.last_capture[3:0];
    if (!u_tap.poll_met) begin
      report($sformatf("BISTCTL did not read done 1, busy 0 and start 1 in %0d polls", u_tap.poll_count));
      return;
    end
    bist_done_time = u_tap.poll_time;
    bist_cycles = int'((bist_done_time - bist_start_time) / clk_period);
    if (value[2:0] != 3'b011)
      report($sformatf("BISTCTL reads %04b after the poll, expected start 1, done 1 and busy 0", value));
  endtask

  task automatic bist_clear();
    tap_sequence("bist_clear", 0);
  endtask

  function automatic int time_to_cycle(realtime at);
    return int'(at / clk_period);
  endfunction

  // fail bits, done bits and the top segment after BIST
  task automatic check_bist_results(input logic [9:0] expected_fail [CHANNELS], input string when);
    logic [255:0] bits;
    int length;
    int wrong = 0;
    tap_sequence("bist_results", any_expected(expected_fail) ? 1 : 0);
    bits = u_tap.last_capture;
    length = chain_length(u_tap.last_sent, bits, u_tap.last_length);
    if (u_tap.last_length != segment_length(9'h1ff) + 32 || length != segment_length(9'h1ff))
      report($sformatf("SEGDATA scan of %0d bits shows a chain of %0d bits with SEGSEL 111111111, expected %0d",
                       u_tap.last_length, length, segment_length(9'h1ff)));
    for (int p = 0; p < CHANNELS; p++) begin
      logic [10:0] segment = bits[(7 - p) * 11 +: 11];
      if (segment[9:0] != expected_fail[p] || segment[10] != 1'b1) begin
        report($sformatf("partition %0d segment %011b %s, expected done 1 and fail bits %010b", p, segment, when, expected_fail[p]));
        wrong++;
      end
    end
    if (bits[89:88] != 2'b01)
      report($sformatf("top segment busy %0d done %0d %s, expected busy 0 done 1", bits[89], bits[88], when));
    $display("%s: read back 8 partition segments and the top segment through SEGDATA (90 bits, bist_results.seq) %s, %0d wrong",
             test_name, when, wrong);
  endtask

  // AHB polling of STATUS while BIST runs

  bit     poll_enable = 1'b0;
  bit     poll_running = 1'b0;
  longint busy_first_end = -1;
  longint busy_last_start = -1;
  int     busy_reads = 0;
  longint done_read_end = -1;

  task automatic poll_status();
    logic [31:0] data;
    int resp;
    poll_running = 1'b1;
    while (poll_enable) begin
      longint start = cycle;
      ahb_read(REG_STATUS, data, resp);
      if (resp != RESP_OKAY)
        report($sformatf("STATUS read got %s while polling BIST", resp_name(resp)));
      else if (data[8]) begin
        // BIST clears the metadata cache, and it runs after every job in flight has completed
        cache_clear();
        if (busy_first_end < 0)
          busy_first_end = cycle;
        busy_last_start = start;
        busy_reads++;
      end else if (data[9] && busy_first_end >= 0 && done_read_end < 0) begin
        done_read_end = cycle;
      end
    end
    poll_running = 1'b0;
  endtask

  // while BIST is busy no job may enter or start; jobs already in flight when BISTCTL was set may finish
  function automatic void check_bist_window(string when);
    longint start_cycle = longint'(time_to_cycle(bist_start_time)) + 16;
    int drained = 0;
    int started = 0;
    int ready_cycles = 0;
    longint first_bad = -1;
    if (busy_first_end < 0 || busy_last_start <= busy_first_end) begin
      report($sformatf("STATUS polling saw BIST busy too briefly to check %s", when));
      return;
    end
    foreach (activity_request[i])
      if (activity_request[i] >= busy_first_end && activity_request[i] <= busy_last_start) begin
        int id = activity_request_job[i];
        if (id >= 0 && job_first[id] >= 0 && job_first[id] <= start_cycle) begin
          drained++;
        end else begin
          if (first_bad < 0)
            first_bad = activity_request[i];
          started++;
        end
      end
    foreach (activity_job_ready[i])
      if (activity_job_ready[i] >= busy_first_end && activity_job_ready[i] <= busy_last_start)
        ready_cycles++;
    if (started > 0)
      report($sformatf("%0d channel request cycles from jobs started while BIST was busy %s, first at cycle %0d",
                       started, when, first_bad));
    if (ready_cycles > 0)
      report($sformatf("%0d cycles with job_ready high while BIST was busy %s", ready_cycles, when));
    $display("%s: BIST busy from cycle %0d to %0d at least (%0d STATUS reads) %s: job port closed, no job started, %0d request cycles from jobs in flight at the start",
             test_name, busy_first_end, busy_last_start, busy_reads, when, drained);
  endfunction

  // start of every run

  task automatic power_on();
    int waited = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.1;
    trst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.3;
    hresetn = 1'b1;
    #0.4;
    rst_n = 1'b1;
    trst_n = 1'b1;
    while (!job_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!job_ready)
      report("job_ready did not rise within 2000 cycles of the reset");
    reset_checks = 1'b1;
    tap_idle(1);
  endtask

  task automatic wait_jobs(int limit);
    int waited = 0;
    while (!all_jobs_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_jobs_done())
      report($sformatf("%0d of %0d jobs completed after %0d cycles", jobs_done_count(), job_count, limit));
    waited = 0;
    while (check_queue.size() > 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_counters(int done_expected, int errors_expected);
    expect_read(REG_DONE_COUNT, 32'(done_expected));
    expect_read(REG_ERROR_COUNT, 32'(errors_expected));
    $display("%s: DONE_COUNT and ERROR_COUNT read over AHB and compared with %0d and %0d", test_name, done_expected, errors_expected);
  endtask

  function automatic void print_job_summary();
    $display("%s: %0d completions checked against done.hex and the page and metadata written for each checked against the bench's own repack, %0d with SIZE_ERROR",
             test_name, done_total, done_errors);
    $display("%s: metadata cache %0d hits and %0d misses, each as the 64-entry direct-mapped model predicts",
             test_name, cache_hits, cache_misses);
  endfunction

  // runs

  task automatic run_workload();
    watchdog_cycles = 20000;
    power_on();
    program_meta_base();
    send_enable = 1'b1;
    wait_jobs(15000);
    check_counters(job_count, 0);
    if (all_jobs_done()) begin
      $display("FIGURE page_cycles %0d", page_cycles_max);
      $display("FIGURE queue_wait %0d", queue_wait_max);
    end
  endtask

  // Channels 0 and 5 read memory after MISS, and some hits ask for the resized line of a job that waits in
  // the top's queue, which the controller answers itself (rule 4).
  task automatic run_hits();
    watchdog_cycles = 20000;
    latency_min = 16;
    latency_max = 40;
    ready_percent = 80;
    track_newest = 1'b1;
    queued_hits = 1'b1;
    power_on();
    program_meta_base();
    hit_enable[0] = 1'b1;
    hit_enable[5] = 1'b1;
    miss_reads[0] = 1'b1;
    miss_reads[5] = 1'b1;
    send_enable = 1'b1;
    wait_jobs(15000);
    repeat (60) @(posedge clk);
    hit_enable[0] = 1'b0;
    hit_enable[5] = 1'b0;
    repeat (20) @(posedge clk);
    check_counters(job_count, 0);
    $display("%s: %0d hits accepted (%0d during a fill, %0d during a drain): %0d DATA (%0d of two beats), %0d RETRY, %0d RESIZED, %0d MISS",
             test_name, hits_accepted, hits_in_fill, hits_in_drain, hit_status_count[HIT_DATA], hits_two_beats,
             hit_status_count[HIT_RETRY], hit_status_count[HIT_RESIZED], hit_status_count[HIT_MISS]);
    $display("%s: every response checked for status, beats, data and first beat within %0d cycles; read latency 16 to 40 and 80%% ready",
             test_name, HIT_LATENCY);
    if (hits_in_fill == 0 || hits_in_drain == 0 || hits_two_beats == 0)
      report("the hit traffic missed the fill, the drain or a two-beat slot");
    for (int s = 0; s < 4; s++)
      if (hit_status_count[s] == 0)
        report($sformatf("no hit got %s", status_name(2'(s))));
    $display("%s: after MISS the controller read memory %0d times (%0d checked against its newest value) and answered %0d resized lines of sent jobs itself",
             test_name, reads_issued[0] + reads_issued[5], newest_reads, resized_own_reads);
    if (resized_own_reads == 0)
      report("bench: no MISS came for the resized line of a sent job, so rule 4 was not exercised");
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [255:0] unused;
    int resp;
    int waited = 0;
    longint release_cycle;
    realtime release_time;

    watchdog_cycles = 30000;
    power_on();
    program_meta_base();
    for (int k = 1; k < CHANNELS; k++)
      hit_enable[k] = 1'b1;
    send_enable = 1'b1;

    // hits end a few cycles before the reset, so the response registers hold their last beat
    while (waited < 3000 && !(channel_active[0].size() > 0 && job_fill_beats[channel_active[0][0]] >= 16)) begin
      @(posedge clk);
      waited++;
    end
    for (int k = 1; k < CHANNELS; k++) begin
      hit_enable[k] = 1'b0;
      if (answer_count[k] == 0)
        report($sformatf("bench: channel %0d answered no hit before the core reset", k));
    end

    // core reset in the middle of the fill of channel 0
    while (waited < 3000 && !(channel_active[0].size() > 0 && job_fill_beats[channel_active[0][0]] >= 32)) begin
      @(posedge clk);
      waited++;
    end
    if (writes_seen != 0)
      report("a drain had begun before the core reset, so the page would be partly written");
    $display("%s: rst_n asserted with channel 0 at fill beat %0d and %0d beats owed by the channel",
             test_name, job_fill_beats[channel_active[0][0]], memory_beats_owed(0));
    #0.1;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);

    // core registers refuse while the core is in reset, ID answers
    expect_read(REG_ID, ID_VALUE);
    expect_error(1'b0, REG_DONE_COUNT, 3'd2, "core in reset");
    expect_error(1'b0, REG_STATUS, 3'd2, "core in reset");
    expect_error(1'b1, REG_META_BASE + 12'h00c, 3'd2, "core in reset");
    repeat (4) @(posedge clk);
    if (!rst_n)
      $display("%s: during rst_n, ID answered and DONE_COUNT, STATUS and a META_BASE3 write got ERROR", test_name);
    else
      report("rst_n ended before the AHB checks were done");

    // a job is offered in the first cycle after the reset
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    release_cycle = cycle;
    @(posedge clk);
    if (!job_valid)
      report("the controller model did not offer a job in the first cycle after rst_n");
    waited = 0;
    while (!job_ready && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    $display("%s: job offered in the first cycle after rst_n, job_ready rose %0d cycles after the release",
             test_name, cycle - release_cycle);
    for (int k = 0; k < CHANNELS; k++)
      expect_read(REG_META_BASE + 12'(4 * k), {2'b00, meta_base[k]});
    expect_read(REG_STATUS, 32'h0000_0800, 32'h0000_0f00);

    // fabric reset in the middle of a run of register reads
    u_ahb.clear();
    for (int i = 0; i < 24; i++)
      u_ahb.add(1'b0, (i % 3 == 0) ? REG_DONE_COUNT : REG_META_BASE + 12'(4 * (i % 8)), '0);
    fork
      ahb_run();
      begin
        repeat (9) @(posedge hclk);
        #0.3;
        hresetn = 1'b0;
      end
    join
    repeat (6) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    release_time = $realtime;
    u_ahb.clear();
    for (int k = 0; k < CHANNELS; k++)
      u_ahb.add(1'b0, REG_META_BASE + 12'(4 * k), '0);
    u_ahb.add(1'b0, REG_ID, '0);
    ahb_run();
    if (u_ahb.batch_start[0] > release_time + 2.0)
      report("bench: the first read after hresetn did not start in the first cycle");
    for (int k = 0; k < CHANNELS; k++)
      if (u_ahb.batch_resp[k] != RESP_OKAY || u_ahb.batch_rdata[k] != {2'b00, meta_base[k]})
        report($sformatf("META_BASE%0d after hresetn: %s %08x, expected %08x", k, resp_name(u_ahb.batch_resp[k]),
                         u_ahb.batch_rdata[k], {2'b00, meta_base[k]}));
    if (u_ahb.batch_resp[8] != RESP_OKAY || u_ahb.batch_rdata[8] != ID_VALUE)
      report($sformatf("ID after hresetn: %s %08x", resp_name(u_ahb.batch_resp[8]), u_ahb.batch_rdata[8]));
    $display("%s: hresetn asserted during register reads, the first transfer after it read back all META_BASE values",
             test_name);

    // TAP reset in the middle of a shift
    tap_ir(IR_BYPASS);
    fork
      tap_dr(200, SCAN_PATTERN, unused);
      begin
        repeat (40) @(posedge tck);
        #3.0;
        trst_n = 1'b0;
      end
    join
    #25.0;
    @(posedge tck);
    #1.0;
    trst_n = 1'b1;
    if (!u_tap.aborted)
      report("bench: the TAP reset did not land in the shift");
    tap_idle(1);
    tap_idcode("in the first scan after trst_n");
    $display("%s: trst_n asserted in a 200-bit shift, IDCODE read from the first TCK cycle after it", test_name);

    wait_jobs(10000);
    check_counters(job_count, 0);

    resets_across_reads();
    short_resets_with_hits();
  endtask

  // rst_n low at a single edge, which resets the core for one cycle, with a hit accepted
  // 1 to 4 edges after that edge, so that one of them is in its lookup stage when the
  // partitions' reset lands. Monitors do not run at the edge that samples rst_n low, so no
  // hit is accepted there. The idle job port closes at the edge that resets the job queue,
  // and the idle partitions' ch_hit_req_ready two edges later, at the partitions' own reset,
  // and not earlier, because the assertion is synchronized.
  task automatic short_resets_with_hits();
    int k = 3;
    int dropped_before = hits_dropped;
    int accepted_before;
    int closed_at;
    int hit_closed_at [CHANNELS];
    for (int d = 1; d <= 4; d++) begin
      repeat (30) @(posedge clk);
      accepted_before = hits_accepted;
      closed_at = -1;
      for (int c = 0; c < CHANNELS; c++)
        hit_closed_at[c] = -1;
      if (hit_req_ready != 8'hff)
        report($sformatf("bench: ch_hit_req_ready is %08b before a one-edge rst_n, expected every channel idle", hit_req_ready));
      #0.1;
      rst_n = 1'b0;
      for (int e = 0; e <= 8; e++) begin
        hit_enable[k] = e == d;
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        if (!job_ready && closed_at < 0)
          closed_at = e;
        for (int c = 0; c < CHANNELS; c++)
          if (c != k && !hit_req_ready[c] && hit_closed_at[c] < 0)
            hit_closed_at[c] = e;
      end
      hit_enable[k] = 1'b0;
      if (closed_at != JOB_READY_RESET_LATENCY)
        report($sformatf("job_ready fell %0d edges after the edge that sampled a one-edge rst_n low, expected %0d",
                         closed_at, JOB_READY_RESET_LATENCY));
      for (int c = 0; c < CHANNELS; c++)
        if (c != k && hit_closed_at[c] != CORE_RESET_LATENCY)
          report($sformatf("channel %0d ch_hit_req_ready fell %0d edges after the edge that sampled a one-edge rst_n low, expected %0d",
                           c, hit_closed_at[c], CORE_RESET_LATENCY));
      if (hits_accepted != accepted_before + 1)
        report($sformatf("bench: %0d hits accepted around the one-edge reset with offset %0d, expected 1",
                         hits_accepted - accepted_before, d));
      wait_job_ready($sformatf("of a one-edge rst_n with a hit %0d edges after it", d));
    end
    repeat (30) @(posedge clk);
    if (hits_dropped - dropped_before != 4)
      report($sformatf("%0d of the 4 hits around a one-edge rst_n were dropped, expected all", hits_dropped - dropped_before));
    $display("%s: rst_n low at one edge, four times, with a hit accepted 1 to 4 edges after it: %0d hits ended by the partitions' reset, none answered after it, job_ready low %0d edges and the other channels' ch_hit_req_ready %0d edges after the edge that sampled rst_n",
             test_name, hits_dropped - dropped_before, JOB_READY_RESET_LATENCY, CORE_RESET_LATENCY);
  endtask

  task automatic wait_job_ready(input string when);
    int waited = 0;
    while (!job_ready && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (!job_ready)
      report($sformatf("job_ready did not rise within 500 cycles %s", when));
  endtask

  task automatic expect_config(input string when);
    u_ahb.clear();
    for (int k = 0; k < CHANNELS; k++)
      u_ahb.add(1'b0, REG_META_BASE + 12'(4 * k), '0);
    u_ahb.add(1'b0, REG_ID, '0);
    ahb_run();
    for (int k = 0; k < CHANNELS; k++)
      if (u_ahb.batch_resp[k] != RESP_OKAY || u_ahb.batch_rdata[k] != {2'b00, meta_base[k]})
        report($sformatf("META_BASE%0d %s: %s %08x, expected %08x", k, when, resp_name(u_ahb.batch_resp[k]),
                         u_ahb.batch_rdata[k], {2'b00, meta_base[k]}));
    if (u_ahb.batch_resp[CHANNELS] != RESP_OKAY || u_ahb.batch_rdata[CHANNELS] != ID_VALUE)
      report($sformatf("ID %s: %s %08x", when, resp_name(u_ahb.batch_resp[CHANNELS]), u_ahb.batch_rdata[CHANNELS]));
  endtask

  // resets that land inside a register access or a reload, with the engine idle. A read that a
  // reset cuts may end in ERROR or go unanswered, but an OKAY must carry the right value.
  // +known_miss=reset_ack_word turns the one known wrong OKAY into a printed known miss, and the run
  // fails if that miss no longer occurs, so the plusarg is removed with the fix.
  task automatic resets_across_reads();
    logic [31:0] data;
    int resp;
    int ended [3];
    int wrong = 0;
    string known_miss = "";

    void'($value$plusargs("known_miss=%s", known_miss));

    // rst_n 0.5 to 22.5 ns after a META_BASE read starts, one hclk cycle apart, which spans the read
    ended = '{0, 0, 0};
    for (int delay = 0; delay < 24; delay += 2) begin
      int k = (delay / 2) % CHANNELS;
      @(posedge hclk);
      fork
        ahb_read(REG_META_BASE + 12'(4 * k), data, resp);
        begin
          #(real'(delay) + 0.5);
          rst_n = 1'b0;
        end
      join
      ended[resp]++;
      if (resp == RESP_OKAY && data != {2'b00, meta_base[k]}) begin
        string message = $sformatf("META_BASE%0d read with rst_n %0d.5 ns after its start: OKAY %08x, expected %08x or ERROR",
                                   k, delay, data, {2'b00, meta_base[k]});
        wrong++;
        if (known_miss == "reset_ack_word")
          $display("%s: known miss reset_ack_word (the core reset clears the acknowledge word of rpe_cdc_handshake while the acknowledge crosses to hclk): %s",
                   test_name, message);
        else
          report(message);
      end
      if (resp == RESP_ABORTED)
        report($sformatf("META_BASE%0d read with rst_n %0d.5 ns after its start got no response", k, delay));
      repeat (12) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      wait_job_ready($sformatf("of rst_n %0d.5 ns into a read", delay));
    end
    expect_config("after rst_n during twelve reads");
    if (ended[RESP_OKAY] == wrong || ended[RESP_ERROR] == 0)
      report("bench: the core resets did not give both a right OKAY and an ERROR");
    if (known_miss == "reset_ack_word" && wrong == 0)
      report("known miss reset_ack_word no longer occurs: remove +known_miss=reset_ack_word from the runs");
    else if (known_miss != "" && known_miss != "reset_ack_word")
      report($sformatf("unknown +known_miss=%s", known_miss));
    $display("%s: rst_n 0.5 to 22.5 ns into a META_BASE read: %0d OKAY with the right value, %0d OKAY with a wrong one, %0d ERROR, configuration reloaded each time",
             test_name, ended[RESP_OKAY] - wrong, wrong, ended[RESP_ERROR]);

    // a second rst_n while the core reloads its configuration from the first
    for (int i = 0; i < 3; i++) begin
      @(posedge clk);
      #0.1;
      rst_n = 1'b0;
      repeat (12) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      repeat (30 + 45 * i) @(posedge clk);
      #0.1;
      rst_n = 1'b0;
      repeat (12) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      wait_job_ready($sformatf("of a reset %0d cycles into the reload", 30 + 45 * i));
    end
    expect_config("after resets during the reload");
    expect_read(REG_STATUS, 32'h0000_0800, 32'h0000_0f00);
    $display("%s: rst_n 30, 75 and 120 cycles into the reload, META_BASE0-7 read back and STATUS shows the configuration loaded",
             test_name);

    // hresetn 0.5 to 23.5 ns after a META_BASE read starts, twice in each hclk cycle, because a reset
    // between the address phase and the next edge is seen by the slave but not by the bus
    ended = '{0, 0, 0};
    for (int delay = 0; delay < 24; delay++) begin
      int k = (delay + 3) % CHANNELS;
      @(posedge hclk);
      fork
        ahb_read(REG_META_BASE + 12'(4 * k), data, resp);
        begin
          #(real'(delay) + 0.5);
          hresetn = 1'b0;
        end
      join
      ended[resp]++;
      if (resp == RESP_OKAY && data != {2'b00, meta_base[k]})
        report($sformatf("META_BASE%0d read with hresetn %0d.5 ns after its start: OKAY %08x, expected %08x",
                         k, delay, data, {2'b00, meta_base[k]}));
      repeat (4) @(posedge hclk);
      #0.3;
      hresetn = 1'b1;
      expect_config($sformatf("after hresetn %0d.5 ns into a read", delay));
    end
    if (ended[RESP_OKAY] == 0 || ended[RESP_ABORTED] == 0)
      report("bench: the fabric resets did not give both OKAY and cut reads");
    $display("%s: hresetn 0.5 to 23.5 ns into a META_BASE read: %0d OKAY with the right value, %0d ERROR, %0d cut, each followed by a read of every META_BASE and ID",
             test_name, ended[RESP_OKAY], ended[RESP_ERROR], ended[RESP_ABORTED]);

    expect_read(REG_DONE_COUNT, 32'd0);
    expect_read(REG_ERROR_COUNT, 32'd0);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    int resp;
    logic [31:0] values [CHANNELS];

    watchdog_cycles = 30000;
    power_on();

    // reset values
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_STATUS, 32'h0000_0800);
    expect_read(REG_DONE_COUNT, 32'h0);
    expect_read(REG_ERROR_COUNT, 32'h0);
    for (int k = 0; k < CHANNELS; k++)
      expect_read(REG_META_BASE + 12'(4 * k), 32'h0);
    $display("%s: reset values of ID, STATUS, DONE_COUNT, ERROR_COUNT and META_BASE0-7 checked", test_name);

    // sizes other than 32 bits and unmapped offsets
    expect_error(1'b0, REG_ID, 3'd0, "byte");
    expect_error(1'b0, REG_META_BASE, 3'd1, "halfword");
    expect_error(1'b1, REG_META_BASE + 12'h004, 3'd0, "byte");
    expect_error(1'b1, REG_META_BASE + 12'h008, 3'd1, "halfword");
    expect_error(1'b0, REG_STATUS, 3'd3, "doubleword");
    foreach (values[i])
      values[i] = 32'h0;
    for (int i = 0; i < 8; i++) begin
      logic [11:0] addr = (i < 4) ? 12'h010 + 12'(4 * i) : (i == 4) ? 12'h040 : (i == 5) ? 12'h100 : (i == 6) ? 12'h800 : 12'hffc;
      expect_error(1'b0, addr, 3'd2, "unmapped");
      expect_error(1'b1, addr, 3'd2, "unmapped");
    end
    for (int k = 0; k < CHANNELS; k++)
      expect_read(REG_META_BASE + 12'(4 * k), 32'h0);
    $display("%s: ERROR for byte, halfword and doubleword accesses and for reads and writes of 8 unmapped offsets, registers unchanged",
             test_name);

    // writes and read-back, back to back
    u_ahb.clear();
    for (int k = 0; k < CHANNELS; k++) begin
      values[k] = (k == 0) ? 32'hffff_ffff : (k == 1) ? 32'h1234_5678 : 32'h8000_0000 | (32'h1111_1111 * k);
      u_ahb.add(1'b1, REG_META_BASE + 12'(4 * k), values[k]);
    end
    for (int k = 0; k < CHANNELS; k++)
      u_ahb.add(1'b0, REG_META_BASE + 12'(4 * k), '0);
    ahb_run();
    for (int k = 0; k < CHANNELS; k++) begin
      if (u_ahb.batch_resp[k] != RESP_OKAY)
        report($sformatf("back-to-back write of META_BASE%0d got %s", k, resp_name(u_ahb.batch_resp[k])));
      if (u_ahb.batch_resp[8 + k] != RESP_OKAY || u_ahb.batch_rdata[8 + k] != (values[k] & 32'h3fff_ffff))
        report($sformatf("back-to-back read of META_BASE%0d: %s %08x, expected %08x", k,
                         resp_name(u_ahb.batch_resp[8 + k]), u_ahb.batch_rdata[8 + k], values[k] & 32'h3fff_ffff));
    end

    // write then read of one register, with idle cycles and another slave's wait states between
    u_ahb.clear();
    u_ahb.add(1'b1, REG_META_BASE + 12'h014, 32'h0002_4680);
    u_ahb.add(1'b0, REG_META_BASE + 12'h014, '0);
    u_ahb.add(1'b0, 12'h000, '0, 3'd2, 1'b0, 3);
    u_ahb.add(1'b0, REG_ID, '0);
    u_ahb.add(1'b0, 12'h000, '0, 3'd2, 1'b1, 0, 1'b1);
    u_ahb.add(1'b1, 12'h000, 32'h5555_5555, 3'd2, 1'b0, 2);
    u_ahb.add(1'b1, REG_META_BASE + 12'h01c, 32'h0003_0000);
    u_ahb.add(1'b0, REG_META_BASE + 12'h01c, '0);
    u_ahb.add(1'b0, REG_META_BASE + 12'h014, '0);
    u_ahb.add(1'b0, REG_STATUS, '0, 3'd0);
    u_ahb.add(1'b0, REG_META_BASE + 12'h01c, '0);
    ahb_run();
    if (u_ahb.batch_rdata[1] != 32'h0002_4680 || u_ahb.batch_resp[1] != RESP_OKAY)
      report($sformatf("META_BASE5 read right after its write: %08x", u_ahb.batch_rdata[1]));
    if (u_ahb.batch_rdata[3] != ID_VALUE || u_ahb.batch_resp[3] != RESP_OKAY)
      report($sformatf("ID read after another slave's wait states: %08x", u_ahb.batch_rdata[3]));
    if (u_ahb.batch_rdata[7] != 32'h0003_0000 || u_ahb.batch_rdata[8] != 32'h0002_4680 || u_ahb.batch_rdata[10] != 32'h0003_0000)
      report($sformatf("META_BASE reads between other transfers: %08x %08x %08x", u_ahb.batch_rdata[7],
                       u_ahb.batch_rdata[8], u_ahb.batch_rdata[10]));
    if (u_ahb.batch_resp[9] != RESP_ERROR)
      report("byte read of STATUS inside a run of transfers did not get ERROR");
    if (u_ahb.batch_wait_states[1] == 0)
      $display("%s: note: a META_BASE read answered without wait states", test_name);
    $display("%s: META_BASE write and read-back back to back, between IDLE transfers and another slave's wait states (read of META_BASE5 waited %0d cycles)",
             test_name, u_ahb.batch_wait_states[1]);

    // read-only registers keep their values when written
    for (int i = 0; i < 4; i++) begin
      ahb_write(12'(4 * i), 32'hffff_ffff, resp);
      if (resp == RESP_ABORTED)
        report($sformatf("write to read-only register %03x got no response", 4 * i));
    end
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_DONE_COUNT, 32'h0);
    expect_read(REG_ERROR_COUNT, 32'h0);
    expect_read(REG_STATUS, 32'h0000_0800);
    $display("%s: writes to ID, STATUS, DONE_COUNT and ERROR_COUNT left them unchanged", test_name);

    // counters and STATUS while jobs run, with the job of channel 2 kept back
    program_meta_base();
    foreach (channel_pending[2][i])
      job_hold[channel_pending[2][i]] = 1'b1;
    begin
      job_t extra;
      extra = '{channel: 3'd3, page: 24'h00_0060, gen: 8'h10, line: 6'd5, size: 7'd100};
      void'(add_job(extra, model_done(extra), 1'b0));
      extra = '{channel: 3'd6, page: 24'h00_0061, gen: 8'h20, line: 6'd63, size: 7'd65};
      void'(add_job(extra, model_done(extra), 1'b0));
    end
    send_enable = 1'b1;
    begin
      int status_reads = 0;
      int bits_checked = 0;
      while (jobs_done_count() < job_count - held_jobs() && status_reads < 400) begin
        longint start = cycle;
        ahb_read(REG_STATUS, data, resp);
        status_reads++;
        if (resp != RESP_OKAY)
          report($sformatf("STATUS read during jobs got %s", resp_name(resp)));
        for (int k = 0; k < CHANNELS; k++) begin
          int expected = status_bit_expect(k, start, cycle);
          if (expected != 2) begin
            bits_checked++;
            if (data[k] != expected[0])
              report($sformatf("STATUS bit %0d is %0d between cycles %0d and %0d, expected %0d", k, data[k], start, cycle, expected));
          end
        end
        if (data[10:8] != 3'b000 || data[11] != 1'b1)
          report($sformatf("STATUS %08x during jobs: BIST bits or configuration bit wrong", data));
      end
      $display("%s: %0d STATUS reads during jobs, %0d partition bits checked against the port activity", test_name,
               status_reads, bits_checked);
    end

    // a new META_BASE2 serves the jobs accepted after its write has completed
    while (jobs_done_count() < job_count - held_jobs() && cycle < 20000)
      @(posedge clk);
    repeat (20) @(posedge clk);
    begin
      logic [29:0] old_base = meta_base[2];
      logic [29:0] new_base = 30'h1e00;
      int moved [$];
      expect_write(REG_META_BASE + 12'h008, {2'b00, new_base});
      foreach (channel_pending[2][i]) begin
        moved.push_back(channel_pending[2][i]);
        move_metadata(2, job_list[channel_pending[2][i]].page, old_base, new_base);
        job_hold[channel_pending[2][i]] = 1'b0;
      end
      meta_base[2] = new_base;
      wait_jobs(10000);
      foreach (moved[i])
        move_metadata(2, job_list[moved[i]].page, new_base, old_base);
      meta_base[2] = old_base;
      $display("%s: META_BASE2 moved to %08x after the other jobs, its %0d jobs read and wrote the metadata there",
               test_name, {new_base, 6'b0}, moved.size());
    end
    check_counters(job_count, 2);
    expect_read(REG_STATUS, 32'h0000_0800);
  endtask

  function automatic int held_jobs();
    int count = 0;
    for (int id = 0; id < job_count; id++)
      if (job_hold[id])
        count++;
    return count;
  endfunction

  // 1 when the partition is surely current, 0 when surely idle, 2 when the ports cannot tell
  function automatic int status_bit_expect(int k, longint start, longint finish);
    bit active = 1'b0;
    for (int id = 0; id < job_count; id++) begin
      if (int'(job_list[id].channel) != k || job_state[id] < JOB_ACCEPTED)
        continue;
      if (job_list[id].size > 7'd64) begin
        if (job_state[id] != JOB_DONE || job_done[id] + DELIVERED_MARGIN >= start)
          active = 1'b1;
        continue;
      end
      if (job_first[id] >= 0 && job_first[id] + 2 <= start && (job_state[id] != JOB_DONE || job_done[id] >= finish))
        return 1;
      if (job_state[id] != JOB_DONE || job_done[id] + DELIVERED_MARGIN >= start)
        active = 1'b1;
    end
    foreach (channel_pending[k][i])
      if (job_state[channel_pending[k][i]] == JOB_OFFERED)
        active = 1'b1;
    return active ? 2 : 0;
  endfunction

  task automatic run_tap();
    logic [255:0] data;
    logic [255:0] bits;
    logic [9:0] expected_fail [CHANNELS];
    int length;
    int waited = 0;
    int bist_cycles;
    int broken_partitions = 0;
    bit given;

    watchdog_cycles = 60000;
    power_on();

    tap_idcode("after trst_n");
    tap_ir(IR_IDCODE);
    tap_idcode("after loading IDCODE");
    $display("%s: IDCODE %08x after trst_n and after loading the instruction, IR captures 0001 in every IR scan",
             test_name, IDCODE_VALUE);

    // BYPASS and the unused codes
    for (int i = 0; i < 6; i++) begin
      logic [3:0] code = (i == 0) ? IR_BYPASS : (i == 1) ? 4'b0000 : (i == 2) ? 4'b0110 : (i == 3) ? 4'b0111 : (i == 4) ? 4'b1010 : 4'b1110;
      tap_ir(code);
      tap_dr(32, SCAN_PATTERN, data);
      length = chain_length(SCAN_PATTERN, data, 32);
      if (length != 1 || data[0] != 1'b0)
        report($sformatf("instruction %04b: data register of %0d bits capturing %0d, expected a 1-bit bypass capturing 0", code, length, data[0]));
    end
    $display("%s: BYPASS and the unused codes 0000, 0110, 0111, 1010, 1110 give a 1-bit register that captures 0", test_name);

    // Test-Logic-Reset through TMS selects IDCODE
    tap_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_idcode("after Test-Logic-Reset through TMS");
    $display("%s: IDCODE after five TMS ones", test_name);

    // SEGSEL write and read-back
    tap_ir(IR_SEGSEL);
    tap_dr(9, 256'h155, data);
    if (data[8:0] != 9'h000)
      report($sformatf("SEGSEL captured %09b after reset, expected 0", data[8:0]));
    tap_dr(9, 256'h0aa, data);
    if (data[8:0] != 9'h155)
      report($sformatf("SEGSEL read back %09b, expected 101010101", data[8:0]));
    tap_dr(9, 256'h000, data);
    if (data[8:0] != 9'h0aa)
      report($sformatf("SEGSEL read back %09b, expected 010101010", data[8:0]));
    $display("%s: SEGSEL written and read back (0x155, 0x0aa, 0)", test_name);

    // scans through Pause-IR and Pause-DR, and scans with no shift
    tap_scan_paused(1'b1, 4, 2, 256'(IR_SEGSEL), data);
    if (data[3:0] != 4'b0001)
      report($sformatf("IR captured %04b in a scan through Pause-IR, expected 0001", data[3:0]));
    tap_scan_paused(1'b0, 9, 4, 256'h0a5, data);
    if (data[8:0] != 9'h000)
      report($sformatf("SEGSEL captured %09b in a scan through Pause-DR, expected 0", data[8:0]));
    tap_scan_empty(1'b0);
    tap_scan_paused(1'b0, 9, 5, 256'h000, data);
    if (data[8:0] != 9'h0a5)
      report($sformatf("SEGSEL read back %09b after a scan through Pause-DR and one with no shift, expected 010100101",
                       data[8:0]));
    tap_ir(IR_BYPASS);
    tap_scan_empty(1'b1);
    tap_idcode("after an IR scan with no shift, which updates the IR with its captured 0001");
    $display("%s: IR and SEGSEL scanned through Pause and Exit2, a DR scan with no shift left SEGSEL unchanged, an IR scan with no shift selected IDCODE",
             test_name);

    // SEGDATA length for several selections, fail and done bits zero before any BIST
    for (int i = 0; i < 7; i++) begin
      logic [8:0] select = (i == 0) ? 9'h000 : (i == 1) ? 9'h001 : (i == 2) ? 9'h010 :
                           (i == 3) ? 9'h100 : (i == 4) ? 9'h003 : (i == 5) ? 9'h0a5 : 9'h1ff;
      logic [255:0] mask;
      read_segments(select, bits);
      mask = (256'd1 << segment_length(select)) - 256'd1;
      if ((bits & mask) != '0)
        report($sformatf("SEGDATA with SEGSEL %09b captured %0h before any BIST, expected zeros", select, bits & mask));
    end
    $display("%s: SEGDATA length checked for SEGSEL none (1 bit), top (2), partition 3 (12), partition 7 (12), top and partition 0 (13), 0x0a5 (35) and all (90), zeros captured",
             test_name);

    // TESTCTL through the scan setup and exit sequences, with both resets held as for scan
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk);
    tap_sequence("scan_setup", 0);
    repeat (20) @(posedge clk);
    tap_sequence("scan_exit", 0);
    repeat (20) @(posedge clk);
    #0.3;
    hresetn = 1'b1;
    #0.4;
    rst_n = 1'b1;
    while (!job_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!job_ready)
      report("job_ready did not rise within 2000 cycles of the release after scan_exit");
    tap_dr(1, 256'b0, data);
    if (data[0] != 1'b0)
      report("TESTCTL did not read back 0");
    $display("%s: TESTCTL set by scan_setup.seq and cleared by scan_exit.seq with rst_n and hresetn low, then read back 0", test_name);

    // trst_n clears SEGSEL and selects IDCODE
    tap_ir(IR_SEGSEL);
    tap_dr(9, 256'h1ff, data);
    @(posedge tck);
    #4.0;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    tap_idle(1);
    tap_idcode("after trst_n with SEGSEL loaded");
    tap_ir(IR_SEGSEL);
    tap_dr(9, 256'h000, data);
    if (data[8:0] != 9'h000)
      report($sformatf("SEGSEL %09b after trst_n, expected 0", data[8:0]));
    $display("%s: trst_n cleared SEGSEL and selected IDCODE", test_name);

    // BIST with the macros that the run's plusargs break. The any-fail bits are the OR over the partitions,
    // so a break in one partition alone is the case that shows whether each partition's fail output reaches them.
    expected_break(expected_fail, given);
    bist_with_results(expected_fail, bist_cycles);
    bist_clear();
    for (int p = 0; p < CHANNELS; p++)
      if (expected_fail[p] != '0)
        broken_partitions++;
    $display("%s: BIST with broken macros in %0d of 8 partitions, BISTCTL any fail, STATUS fail and the segments read back", test_name,
             broken_partitions);
  endtask

  // partition and fail bit of a macro path, or part = -1
  function automatic void place_macro(string path, output int part, output int fail_bit);
    int bank = -1;
    int kind = -1;
    part = -1;
    fail_bit = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_part[")
        part = path.substr(i + 7, i + 7).atoi();
    for (int i = 0; i + 10 < path.len(); i++) begin
      if (path.substr(i, i + 9) == "u_src_bank") begin
        kind = 0;
        bank = path.substr(i + 10, i + 10).atoi();
      end else if (path.substr(i, i + 9) == "u_dst_bank") begin
        kind = 4;
        bank = path.substr(i + 10, i + 10).atoi();
      end
    end
    for (int i = 0; i + 11 < path.len(); i++)
      if (path.substr(i, i + 10) == "u_meta_bank") begin
        kind = 8;
        bank = path.substr(i + 11, i + 11).atoi();
      end
    if (part < 0 || part >= CHANNELS || kind < 0 || bank < 0 || kind + bank > 9 || (kind < 8 && bank > 3))
      part = -1;
    else
      fail_bit = kind + bank;
  endfunction

  function automatic void expect_broken(string path, string how, inout logic [9:0] expected_fail [CHANNELS]);
    int part;
    int fail_bit;
    place_macro(path, part, fail_bit);
    if (part < 0) begin
      report($sformatf("bench cannot place the broken macro %s", path));
      return;
    end
    expected_fail[part][fail_bit] = 1'b1;
    $display("%s: %s %s, expecting fail bit %0d of partition %0d", test_name, how, path, fail_bit, part);
  endfunction

  // the macro paths of a list plusarg, whose entries are PATH:NUMBER[:NUMBER]
  function automatic void expect_list(string name, inout logic [9:0] expected_fail [CHANNELS], inout bit given);
    string list;
    int start = 0;
    if (!$value$plusargs({name, "=%s"}, list))
      return;
    given = 1'b1;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.substr(i, i) == ",") begin
        string entry = list.substr(start, i - 1);
        int colon = -1;
        for (int j = 0; j < entry.len() && colon < 0; j++)
          if (entry.substr(j, j) == ":")
            colon = j;
        if (colon <= 0)
          report($sformatf("+%s entry '%s' has no PATH:NUMBER form", name, entry));
        else
          expect_broken(entry.substr(0, colon - 1), {"+", name}, expected_fail);
        start = i + 1;
      end
  endfunction

  // fail bits that the fault plusargs of the macro models must set, and no others
  function automatic void expected_break(output logic [9:0] expected_fail [CHANNELS], output bit given);
    string path;
    for (int p = 0; p < CHANNELS; p++)
      expected_fail[p] = '0;
    given = $value$plusargs("break_macro=%s", path);
    if (given)
      expect_broken(path, "+break_macro", expected_fail);
    expect_list("break_bridge", expected_fail, given);
    expect_list("break_couple", expected_fail, given);
  endfunction

  // BIST through the sequence files, then the any-fail bit of BISTCTL, STATUS and every segment
  task automatic bist_with_results(input logic [9:0] expected_fail [CHANNELS], output int bist_cycles);
    logic [3:0] value;
    logic [31:0] data;
    int resp;
    bit any_fail = any_expected(expected_fail);
    bist_start();
    bist_wait(any_fail, bist_cycles, value);
    if (value[3] != any_fail)
      report($sformatf("BISTCTL any-fail bit %0d, expected %0d", value[3], any_fail));
    ahb_read(REG_STATUS, data, resp);
    if (resp != RESP_OKAY || data[8] != 1'b0 || data[9] != 1'b1 || data[10] != any_fail)
      report($sformatf("STATUS after BIST %s %08x, expected busy 0, done 1, fail %0d", resp_name(resp), data, any_fail));
    check_bist_results(expected_fail, "after BIST");
  endtask

  task automatic run_bist(bit broken);
    logic [9:0] expected_fail [CHANNELS];
    logic [255:0] segment;
    int bist_cycles;
    int closed_wrong = 0;
    int waited = 0;
    bit given;
    bit any_fail;

    watchdog_cycles = 80000;
    expected_break(expected_fail, given);
    if (broken && !given)
      report("this run needs a broken macro (+break_macro, +break_bridge or +break_couple)");
    if (!broken && given)
      report("a broken macro given to a run that expects a clean BIST");
    any_fail = any_expected(expected_fail);

    power_on();
    bist_with_results(expected_fail, bist_cycles);
    if (bist_cycles > BIST_LIMIT)
      report($sformatf("BIST took %0d cycles, the specification's limit is %0d", bist_cycles, BIST_LIMIT));
    else if (bist_cycles >= 0)
      $display("FIGURE bist_cycles %0d", bist_cycles);

    read_segments(9'h010, segment);
    if (segment[9:0] != expected_fail[3])
      report($sformatf("partition 3 segment alone reads fail bits %010b, expected %010b", segment[9:0], expected_fail[3]));

    // the job port stays closed while BISTCTL is set
    foreach (activity_job_ready[i])
      if (activity_job_ready[i] > longint'(time_to_cycle(bist_start_time)) + 40)
        closed_wrong++;
    if (closed_wrong > 0)
      report($sformatf("job_ready high in %0d cycles while BISTCTL was set", closed_wrong));
    bist_clear();
    while (!job_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!job_ready)
      report("job_ready did not return after BISTCTL was cleared");
    $display("%s: job port closed while BISTCTL was set and open again after it was cleared", test_name);
  endtask

  task automatic run_delivered();
    int window_hits = 0;
    watchdog_cycles = 30000;
    power_on();
    program_meta_base();
    done_hold_cycles = 20;
    for (int k = 0; k < CHANNELS; k++)
      hit_enable[k] = 1'b1;
    send_enable = 1'b1;
    wait_jobs(20000);
    repeat (80) @(posedge clk);
    for (int k = 0; k < CHANNELS; k++)
      hit_enable[k] = 1'b0;
    repeat (20) @(posedge clk);
    for (int id = 0; id < job_count; id++) begin
      window_hits += job_window_hits[id];
      if (job_window_hits[id] == 0)
        report($sformatf("job %0d got no RETRY hit while its completion was held", id));
    end
    if (misses_after_done == 0)
      report("no MISS seen after a completion was accepted");
    check_counters(job_count, 0);
    $display("%s: job_done_ready held low for %0d cycles on every completion, %0d RETRY answers in those windows, %0d MISS after acceptance",
             test_name, done_hold_cycles, window_hits, misses_after_done);
    $display("%s: %0d hits: %0d DATA, %0d RETRY, %0d RESIZED, %0d MISS, none MISS while a page was current",
             test_name, hits_accepted, hit_status_count[HIT_DATA], hit_status_count[HIT_RETRY],
             hit_status_count[HIT_RESIZED], hit_status_count[HIT_MISS]);
  endtask

  task automatic run_generation();
    int count1 = job_count;
    int first2;
    int count2;
    int misses_before;
    int hits_before;
    watchdog_cycles = 30000;
    load_jobs("generation", "jobs2.hex", "done2.hex", 1'b1, first2, count2);
    power_on();
    program_meta_base();
    send_enable = 1'b1;
    while (jobs_done_count() < count1 && cycle < 20000)
      @(posedge clk);
    if (jobs_done_count() < count1)
      report("phase 1 did not complete");
    repeat (10) @(posedge clk);
    $display("%s: phase 1 done, %0d jobs; memory rewritten from mem2_ch*.hex", test_name, count1);
    load_memory("generation", "mem2_ch", 1'b0);
    misses_before = cache_misses;
    hits_before = cache_hits;
    for (int id = first2; id < first2 + count2; id++)
      job_hold[id] = 1'b0;
    wait_jobs(15000);
    $display("%s: phase 2, %0d jobs: %0d metadata misses and %0d hits, as the cache model predicts from the generations",
             test_name, count2, cache_misses - misses_before, cache_hits - hits_before);
    if (cache_misses == misses_before || cache_hits == hits_before)
      report("phase 2 did not have both a metadata hit and a miss");
    check_counters(job_count, done_errors);
  endtask

  // read latency of 0 to 8 cycles, so the metadata of a miss arrives before prefix sums started
  // at the lookup could have finished
  task automatic run_sizes();
    watchdog_cycles = 30000;
    latency_min = 0;
    latency_max = 8;
    power_on();
    program_meta_base();
    send_enable = 1'b1;
    wait_jobs(20000);
    check_counters(job_count, done_errors);
    $display("%s: SIZE_ERROR jobs made no channel request and completed within %0d cycles", test_name, SIZE_ERROR_LATENCY);
    $display("%s: read latency 0 to 8 cycles, %0d metadata misses", test_name, cache_misses);
    if (done_errors == 0)
      report("the sizes scenario has no SIZE_ERROR job");
  endtask

  function automatic int channels_in_flight(bit with_queued);
    int count = 0;
    for (int k = 0; k < CHANNELS; k++)
      if (channel_active[k].size() > (with_queued ? 1 : 0) && job_first[channel_active[k][0]] >= 0)
        count++;
    return count;
  endfunction

  task automatic start_status_polling();
    activity_request.delete();
    activity_request_job.delete();
    activity_job_ready.delete();
    busy_first_end = -1;
    busy_last_start = -1;
    busy_reads = 0;
    done_read_end = -1;
    poll_enable = 1'b1;
    fork
      poll_status();
    join_none
  endtask

  task automatic stop_status_polling();
    poll_enable = 1'b0;
    while (poll_running)
      @(posedge hclk);
  endtask

  task automatic run_bist_jobs();
    logic [9:0] expected_fail [CHANNELS];
    logic [3:0] value;
    int bist_cycles;
    int waited = 0;
    int second_half = job_count / 2;
    int extra_id;
    job_t extra;
    logic [23:0] extra_page [2] = '{24'h040, 24'h000};
    logic [255:0] saved [2][PAGE_BEATS + 2];

    watchdog_cycles = 60000;
    for (int p = 0; p < CHANNELS; p++)
      expected_fail[p] = '0;
    for (int id = second_half; id < job_count; id++)
      job_hold[id] = 1'b1;

    // Page 0x40 of channel 2, sent first, leaves its entry at cache index 0, which BIST fills with zeros.
    // A job for page 0 with generation 0 after the BISTs matches those zeros and must still miss. Both
    // pages lie outside the vectors and are put back at the end.
    foreach (extra_page[j])
      for (int r = 0; r < PAGE_BEATS + 2; r++)
        saved[j][r] = memory_peek(2, (r < PAGE_BEATS) ? int'(extra_page[j]) * PAGE_BEATS + r
                                                      : meta_beat(2, extra_page[j]) + r - PAGE_BEATS);
    extra = '{channel: 3'd2, page: extra_page[0], gen: 8'h10, line: 6'd5, size: 7'd20};
    extra_id = add_job(extra, model_done(extra), 1'b0);
    void'(channel_pending[2].pop_back());
    channel_pending[2].push_front(extra_id);
    power_on();
    program_meta_base();
    send_enable = 1'b1;

    // BIST started with a job in flight on every channel and more queued. The controller holds back every
    // completion until BISTCTL is set, so that the queued jobs still wait in the top's queues then.
    while (waited < 2000 && (channels_in_flight(1'b0) < CHANNELS || channels_in_flight(1'b1) < CHANNELS / 2)) begin
      @(posedge clk);
      waited++;
    end
    if (channels_in_flight(1'b0) < CHANNELS || channels_in_flight(1'b1) < CHANNELS / 2)
      report("bench: no moment with a job in flight on every channel and more queued");
    done_hold_cycles = 1000000;
    start_status_polling();
    bist_start();
    if (channels_in_flight(1'b1) < CHANNELS / 2)
      report($sformatf("bench: %0d channels had a job queued behind one in flight when BISTCTL was set, %0d expected",
                       channels_in_flight(1'b1), CHANNELS / 2));
    $display("%s: BIST started with %0d jobs in flight or queued, %0d channels with a job queued behind one in flight",
             test_name, second_half - jobs_done_count(), channels_in_flight(1'b1));
    done_hold_cycles = 0;
    bist_wait(1'b0, bist_cycles, value);
    stop_status_polling();
    bist_clear();
    check_bist_window("with jobs queued");
    check_bist_results(expected_fail, "after BIST with jobs queued");
    $display("%s: BIST done %0d cycles after its start, the in-flight jobs included", test_name, bist_cycles);

    // TAP reset while BIST is busy, with the second half of the jobs in flight and queued
    for (int id = second_half; id < job_count; id++)
      job_hold[id] = 1'b0;
    waited = 0;
    while (waited < 3000 && channels_in_flight(1'b1) < CHANNELS / 2) begin
      @(posedge clk);
      waited++;
    end
    if (channels_in_flight(1'b1) < CHANNELS / 2)
      report("bench: no moment with jobs in flight and queued before the second BIST");
    start_status_polling();
    bist_start();
    waited = 0;
    while (busy_first_end < 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    repeat (100) @(posedge clk);
    #0.2;
    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
    $display("%s: trst_n pulsed while BIST was busy, %0d jobs not yet completed", test_name, job_count - jobs_done_count());
    waited = 0;
    while (waited < BIST_LIMIT && !(busy_last_start >= 0 && cycle > busy_last_start + 200)) begin
      @(posedge clk);
      waited++;
    end
    stop_status_polling();
    check_bist_window("after a TAP reset during BIST");
    tap_idle(1);
    check_bist_results(expected_fail, "after a TAP reset during BIST");

    wait_jobs(20000);
    extra = '{channel: 3'd2, page: extra_page[1], gen: 8'h00, line: 6'd3, size: 7'd9};
    extra_id = add_job(extra, model_done(extra), 1'b0);
    wait_jobs(5000);
    $display("%s: page 0 with generation 0 after BIST, its cache index last filled by page 40 before BIST: %s",
             test_name, job_meta_read[extra_id] ? "metadata read from memory" : "no metadata read");
    check_counters(job_count, 0);
    foreach (extra_page[j])
      for (int r = 0; r < PAGE_BEATS + 2; r++)
        memory_poke(2, (r < PAGE_BEATS) ? int'(extra_page[j]) * PAGE_BEATS + r
                                        : meta_beat(2, extra_page[j]) + r - PAGE_BEATS, saved[j][r]);
  endtask

  task automatic run_ordering();
    int waited = 0;
    int fence_channels [2] = '{1, 4};
    int reads_before [2];
    int writes_before [2];

    watchdog_cycles = 40000;
    latency_min = 0;
    latency_max = 40;
    ready_percent = 75;
    write_wait = 150;
    track_newest = 1'b1;
    power_on();
    program_meta_base();
    send_enable = 1'b1;

    // core reset while the channel still owes page beats
    while (waited < 5000) begin
      if (channel_active[6].size() > 0 && job_fill_beats[channel_active[6][0]] >= 4 && memory_beats_owed(6) > 0)
        break;
      @(posedge clk);
      waited++;
    end
    if (writes_seen != 0)
      report("a drain had begun before the core reset, so the page would be partly written");
    $display("%s: rst_n asserted with %0d page beats owed to channel 6, dropped by the channel", test_name, memory_beats_owed(6));
    if (memory_beats_owed(6) == 0)
      report("bench: no page beats were owed at the reset");
    send_enable = 1'b0;
    #0.1;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // controller reads after MISS, held back past the end of the fill, on two channels
    // whose job has not been sent yet
    begin
      int found = 0;
      for (int k = 0; k < CHANNELS && found < 2; k++)
        if (k != 6 && channel_pending[k].size() > 0 && channel_pending[k][0] != offer_id)
          fence_channels[found++] = k;
      if (found < 2)
        report("bench: fewer than two channels still have a job to send for the fence case");
    end
    // long enough to outlast a fill that back-to-back hits slow to a quarter of its pace
    controller_delay = 2500;
    foreach (fence_channels[i]) begin
      int k = fence_channels[i];
      int id = channel_pending[k][0];
      job_hold[id] = 1'b1;
      avoid_line[k] = line_with_data(k, job_list[id].page, int'(job_list[id].line));
      hit_enable[k] = 1'b1;
      miss_reads[k] = 1'b1;
      read_focus[k] = 1'b1;
      reads_before[i] = reads_issued[k];
      writes_before[i] = controller_writes[k];
    end
    send_enable = 1'b1;
    waited = 0;
    while (waited < 2000 && (reads_issued[fence_channels[0]] < reads_before[0] + 3 || reads_issued[fence_channels[1]] < reads_before[1] + 3)) begin
      @(posedge clk);
      waited++;
    end
    foreach (fence_channels[i])
      if (reads_issued[fence_channels[i]] < reads_before[i] + 3)
        report($sformatf("bench: channel %0d issued %0d memory reads of its held page after MISS, 3 expected",
                         fence_channels[i], reads_issued[fence_channels[i]] - reads_before[i]));

    // rule 3: an in-place write of another line of each held page, accepted before the job is sent
    foreach (fence_channels[i]) begin
      int k = fence_channels[i];
      int id = channel_pending[k][0];
      if (avoid_line[k] < 0)
        report($sformatf("bench: channel %0d page %0x has no line for an in-place write", k, job_list[id].page));
      else
        controller_line_write(k, job_list[id].page, avoid_line[k], 300);
    end
    waited = 0;
    while (write_open.num() > 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end

    foreach (fence_channels[i])
      job_hold[channel_pending[fence_channels[i]][0]] = 1'b0;
    wait_jobs(20000);
    foreach (fence_channels[i]) begin
      hit_enable[fence_channels[i]] = 1'b0;
      miss_reads[fence_channels[i]] = 1'b0;
      read_focus[fence_channels[i]] = 1'b0;
    end
    repeat (400) @(posedge clk);
    check_counters(job_count, 0);
    $display("%s: read latency 0 to 40 cycles and 75%% ready on every channel, never two reads outstanding", test_name);
    $display("%s: write requests held %0d cycles, %0d jobs had all 130 write beats taken before their metadata write request",
             test_name, write_wait, beats_before_request);
    if (beats_before_request == 0)
      report("bench: no job had its write beats taken ahead of its metadata write request");
    // Every hit on the two channels asks for a line of the held page with bytes in memory, so each channel's
    // reads after MISS are still pending when its fill ends, and the fence must hold on both.
    begin
      foreach (fence_channels[i]) begin
        int k = fence_channels[i];
        int id = channel_last_done[k];
        longint fill_end = (id >= 0) ? job_fill_cycle[id][PAGE_BEATS - 1] : -1;
        longint fence_end = (id >= 0) ? job_fence_cycle[id] : -1;
        $display("%s: channel %0d: %0d memory reads after MISS executed, the fence was accepted %0d cycles after the last fill beat, %0d beats of an in-place write executed before the job was sent",
                 test_name, k, controller_reads[k], fence_end - fill_end, controller_writes[k] - writes_before[i]);
        if (controller_reads[k] == 0 || fill_end < 0 || fence_end < fill_end + 50)
          report($sformatf("channel %0d: the controller reads did not hold the fence past the fill", k));
        if (controller_writes[k] == writes_before[i])
          report($sformatf("bench: channel %0d executed no in-place write", k));
      end
    end
  endtask

  // BIST start under demand hits, a fabric reset inside a write, and a generation that comes back

  // a fresh pack by backdoor: random sizes and slot bytes, zero spare room, and the metadata with its tag
  // and generation
  function automatic void pack_page(int k, logic [23:0] page, logic [7:0] gen);
    logic [511:0] meta = '0;
    logic [255:0] row;
    int total = 0;
    for (int i = 0; i < 64; i++) begin
      int size = int'($urandom % 65);
      meta[7*i +: 7] = 7'(size);
      total += size;
    end
    meta[471:448] = page;
    meta[484:472] = 13'(total);
    meta[495:488] = gen;
    for (int r = 0; r < PAGE_BEATS; r++) begin
      for (int j = 0; j < 8; j++)
        row[32*j +: 32] = $urandom;
      for (int b = 0; b < 32; b++)
        if (32 * r + b >= total)
          row[8*b +: 8] = 8'h00;
      memory_poke(k, int'(page) * PAGE_BEATS + r, row);
    end
    memory_poke(k, meta_beat(k, page), meta[255:0]);
    memory_poke(k, meta_beat(k, page) + 1, meta[511:256]);
  endfunction

  function automatic logic [7:0] memory_generation(int k, logic [23:0] page);
    logic [255:0] upper = memory_peek(k, meta_beat(k, page) + 1);
    return upper[239:232];
  endfunction

  // The controller packs a page afresh with a generation other than the one in its metadata and other than
  // the one that the page's last completion with status OK returned, because a partition may still cache the
  // page's entry with that generation (Interface, Controller rules, rule 6).
  function automatic logic [7:0] fresh_generation(int k, logic [23:0] page);
    longint key = page_key(k, page);
    logic [7:0] gen = memory_generation(k, page) + 8'd1;
    if (page_done_gen.exists(key) && gen == page_done_gen[key])
      gen++;
    return gen;
  endfunction

  function automatic int add_fresh_job(int k, logic [23:0] page, logic [7:0] gen);
    job_t job;
    job = '{channel: 3'(k), page: page, gen: gen, line: 6'($urandom % 64), size: 7'($urandom % 65)};
    pack_page(k, page, gen);
    return add_job(job, model_done(job), 1'b0);
  endfunction

  // Every channel stalls a job with ch_req_ready low and holds three more in the top's queue when BISTCTL
  // is set. The channels take requests again 300 cycles later, and from then on every channel offers a hit
  // in 30% of the cycles, for a page of a queued job. BIST must start once the stalled jobs are delivered.
  task automatic run_bist_hits();
    logic [9:0] expected_fail [CHANNELS];
    logic [3:0] value;
    int running [CHANNELS];
    int first_id = job_count;
    int waited = 0;
    int bist_cycles;
    int hits_before;
    int misses_before;
    longint release_cycle;
    longint last_delivered = -1;

    watchdog_cycles = cycle + 70000;
    for (int k = 0; k < CHANNELS; k++) begin
      expected_fail[k] = '0;
      meta_base[k] = 30'h1c00;
    end
    program_meta_base();
    done_hold_cycles = 0;
    ready_percent = 0;
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < CHANNELS; k++)
        void'(add_fresh_job(k, 24'h20 + 24'(j), 8'h40 + 8'(8 * j + k)));
    send_enable = 1'b1;

    while (waited < 2000 && (jobs_accepted(first_id) < 4 * CHANNELS || channels_in_flight(1'b0) < CHANNELS)) begin
      @(posedge clk);
      waited++;
    end
    if (jobs_accepted(first_id) < 4 * CHANNELS || channels_in_flight(1'b0) < CHANNELS)
      report($sformatf("bench: %0d of 32 jobs accepted and %0d channels stalled in a job before BISTCTL",
                       jobs_accepted(first_id), channels_in_flight(1'b0)));
    for (int k = 0; k < CHANNELS; k++)
      running[k] = channel_active[k][0];

    start_status_polling();
    bist_start();
    release_cycle = longint'(time_to_cycle(bist_start_time)) + 300;
    while (cycle < release_cycle)
      @(posedge clk);
    ready_percent = 100;
    hits_before = hits_accepted;
    misses_before = hit_status_count[HIT_MISS];
    hit_gap_percent = 70;
    waiting_page_hits = 1'b1;
    for (int k = 0; k < CHANNELS; k++)
      hit_enable[k] = 1'b1;

    waited = 0;
    while (waited < 3000 && !running_done(running)) begin
      @(posedge clk);
      waited++;
    end
    foreach (running[k])
      if (job_state[running[k]] != JOB_DONE)
        report($sformatf("channel %0d: the job stalled at BISTCTL did not complete after the channel took requests again", k));
      else if (job_done[running[k]] > last_delivered)
        last_delivered = job_done[running[k]];
    for (int k = 0; k < CHANNELS; k++)
      foreach (channel_active[k][i])
        if (job_first[channel_active[k][i]] >= 0)
          report($sformatf("channel %0d: queued job %0d started while BISTCTL was set", k, channel_active[k][i]));

    // The hits stop once STATUS shows BIST done, and at the latest 3,000 cycles after the delivery, so that a
    // BIST that waits for them fails the run there and not at the poll limit 37,000 cycles later.
    while (done_read_end < 0 && cycle < last_delivered + 2 * BIST_AFTER_IDLE)
      @(posedge clk);
    for (int k = 0; k < CHANNELS; k++)
      hit_enable[k] = 1'b0;
    waiting_page_hits = 1'b0;
    bist_wait(1'b0, bist_cycles, value);
    stop_status_polling();
    $display("%s: %0d hits on the pages of queued jobs while BIST waited and ran, %0d of them MISS",
             test_name, hits_accepted - hits_before, hit_status_count[HIT_MISS] - misses_before);
    if (bist_cycles >= 0) begin
      longint after_start = done_read_end - longint'(time_to_cycle(bist_start_time));
      longint after_delivery = done_read_end - last_delivered;
      if (done_read_end < 0 || after_start > BIST_LIMIT)
        report($sformatf("STATUS read BIST done %0d cycles after BISTCTL was set, the specification's limit is %0d",
                         after_start, BIST_LIMIT));
      if (done_read_end < 0 || after_delivery > BIST_AFTER_IDLE)
        report($sformatf("STATUS read BIST done %0d cycles after the last stalled job was delivered, at most %0d expected while hits go on",
                         after_delivery, BIST_AFTER_IDLE));
      $display("%s: BISTCTL set at cycle %0d, the stalled jobs delivered by cycle %0d, STATUS read BIST done by cycle %0d: %0d cycles after BISTCTL and %0d after the delivery",
               test_name, time_to_cycle(bist_start_time), last_delivered, done_read_end, after_start, after_delivery);
      check_bist_window("with hits on the queued pages");
      check_bist_results(expected_fail, "after BIST under hits");
    end
    bist_clear();

    wait_jobs(10000);
    check_counters(job_count, done_errors);
    $display("%s: the 24 queued jobs ran after BIST and their pages and metadata were checked", test_name);
  endtask

  function automatic int jobs_accepted(int first_id);
    int count = 0;
    for (int id = first_id; id < job_count; id++)
      if (job_state[id] >= JOB_ACCEPTED)
        count++;
    return count;
  endfunction

  function automatic bit running_done(int running [CHANNELS]);
    foreach (running[k])
      if (job_state[running[k]] != JOB_DONE)
        return 1'b0;
    return 1'b1;
  endfunction

  // hresetn falls inside the first data-phase cycle of a META_BASE<k> write, and the master drives IDLE and
  // zero write data from then on. Afterwards the register must read the old or the new value, and the next
  // job of channel k must read its metadata at that base.
  task automatic run_ahb_reset();
    int kept = 0;
    int taken = 0;
    send_enable = 1'b1;
    done_hold_cycles = 0;
    watchdog_cycles = cycle + 30000;
    for (int i = 0; i < 16; i++) begin
      int k = i % CHANNELS;
      logic [11:0] addr = REG_META_BASE + 12'(4 * k);
      logic [29:0] old_base = (i < 8) ? 30'h1000 + 30'(64 * i) : 30'h0;
      logic [29:0] new_base = 30'h1800 + 30'(64 * i);
      real delay = 0.1 + 0.12 * real'(i);
      int hold = 32 + (28 * i) / 15;
      logic [31:0] data;
      int resp;
      int id;

      expect_write(addr, {2'b00, old_base});
      expect_read(addr, {2'b00, old_base});
      fork
        ahb_write(addr, {2'b00, new_base}, resp);
        begin
          do
            @(posedge hclk);
          while (!(hsel && htrans == 2'b10 && hwrite && hready && haddr == addr));
          #(delay);
          hresetn = 1'b0;
        end
      join
      repeat (hold) begin
        @(posedge hclk);
        if (htrans != 2'b00 || hwdata != '0)
          report($sformatf("bench: the AHB master drives htrans %0d and hwdata %08x in reset", htrans, hwdata));
      end
      #0.3;
      hresetn = 1'b1;

      ahb_read(addr, data, resp);
      if (resp != RESP_OKAY)
        report($sformatf("META_BASE%0d read after hresetn: %s", k, resp_name(resp)));
      else if (data == {2'b00, old_base})
        kept++;
      else if (data == {2'b00, new_base})
        taken++;
      else
        report($sformatf("META_BASE%0d reads %08x after hresetn fell %0.2f ns into the data phase of a write of %08x over %08x",
                         k, data, delay, {2'b00, new_base}, {2'b00, old_base}));

      meta_base[k] = data[29:0];
      id = add_fresh_job(k, 24'h10 + 24'(i), 8'ha0 + 8'(i));
      wait_jobs(3000);
      if (!job_meta_read[id])
        report($sformatf("bench: the job of channel %0d after hresetn read no metadata, so its base was not checked", k));
    end
    $display("%s: hresetn 0.10 to 1.90 ns into the first data-phase cycle of 16 META_BASE writes, held 32 to 60 hclk cycles: %0d kept the old value, %0d took the new one",
             test_name, kept, taken);
    $display("%s: each following job of that channel read and wrote its metadata at the base read back", test_name);
  endtask

  // A job leaves page P's entry cached with generation g + 1. The controller then packs P afresh 256 times and
  // sends a job for it. The repack must use the sizes in memory, not the cached ones.
  task automatic run_generation_wrap();
    int k = 3;
    logic [23:0] page = 24'h5a;
    logic [7:0] gen = 8'h7e;
    logic [7:0] done_gen;
    logic [511:0] cached;
    job_t job;
    int first;
    int id;
    int skipped = 0;

    send_enable = 1'b1;
    done_hold_cycles = 0;
    watchdog_cycles = cycle + 10000;
    meta_base[k] = 30'h1c00;
    expect_write(REG_META_BASE + 12'(4 * k), {2'b00, meta_base[k]});

    first = add_fresh_job(k, page, gen);
    wait_jobs(2000);
    done_gen = page_done_gen[page_key(k, page)];
    cached = job_new_meta[first];

    for (int n = 0; n < 256; n++) begin
      logic [7:0] next = fresh_generation(k, page);
      if (next != memory_generation(k, page) + 8'd1)
        skipped++;
      pack_page(k, page, next);
    end
    begin
      logic [511:0] meta = {memory_peek(k, meta_beat(k, page) + 1), memory_peek(k, meta_beat(k, page))};
      if (meta[447:0] == cached[447:0])
        report("bench: the last fresh pack drew the sizes of the cached entry");
    end

    job = '{channel: 3'(k), page: page, gen: memory_generation(k, page), line: 6'd40, size: 7'd9};
    id = add_job(job, model_done(job), 1'b0);
    wait_jobs(2000);
    if (!job_meta_read[id])
      report($sformatf("channel %0d page %0x: the job with generation %02x after 256 fresh packs read no metadata",
                       k, page, job.gen));
    $display("%s: channel %0d page %0x completed with generation %02x and was packed afresh 256 times, %0d generation skipped by the controller's rule",
             test_name, k, page, done_gen, skipped);
    $display("%s: the job with generation %02x %s, and its page and metadata were checked against the sizes in memory",
             test_name, job.gen, job_meta_read[id] ? "read the metadata from memory" : "read no metadata");
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("%s: clk %0.3f ns, hclk 2.000 ns, tck 20.000 ns", test_name, clk_period);
    case (test_name)
      "workload", "bist_jobs": scenario = "workload";
      "hits": scenario = "hits";
      "generation": scenario = "generation";
      "sizes": scenario = "sizes";
      "resets", "ahb", "delivered", "ordering": scenario = "small";
      default: scenario = "";
    endcase
    if (scenario != "")
      load_scenario(scenario);

    case (test_name)
      "workload": run_workload();
      "hits": run_hits();
      "resets": run_resets();
      "ahb": run_ahb();
      "tap": run_tap();
      "bist": run_bist(1'b0);
      "bist_break": run_bist(1'b1);
      "delivered": run_delivered();
      "generation": run_generation();
      "sizes": run_sizes();
      "bist_jobs": run_bist_jobs();
      "ordering": run_ordering();
      "bist_hits", "ahb_reset", "generation_wrap": power_on();
      default: report($sformatf("unknown test '%s'", test_name));
    endcase

    if (track_newest)
      check_newest();
    if (scenario != "") begin
      compare_images(scenario);
      print_job_summary();
    end

    // +then runs a second test on the same power-on, after the first test's final checks
    if (test_name == "bist_hits" || test_name == "ahb_reset" || test_name == "generation_wrap")
      next_test = test_name;
    else
      void'($value$plusargs("then=%s", next_test));
    if (next_test != "") begin
      test_name = next_test;
      case (next_test)
        "bist_hits": run_bist_hits();
        "ahb_reset": run_ahb_reset();
        "generation_wrap": run_generation_wrap();
        default: report($sformatf("unknown test '%s' after +then", next_test));
      endcase
    end
    if (check_queue.size() != 0)
      report($sformatf("%0d page checks still wait for channel writes at the end", check_queue.size()));
    for (int k = 0; k < CHANNELS; k++)
      if (hit_queue_page[k].size() != 0)
        report($sformatf("channel %0d: %0d hits never answered", k, hit_queue_page[k].size()));
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule

`undef RPE_TB_CHANNEL_PORTS
