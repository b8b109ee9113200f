module rpe_job_queue
  import rpe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // job port
  input  logic                               job_valid,
  output logic                               job_ready,
  input  logic [CHAN_W-1:0]                  job_channel,
  input  logic [PAGE_W-1:0]                  job_page,
  input  logic [GEN_W-1:0]                   job_gen,
  input  logic [LINE_W-1:0]                  job_line,
  input  logic [SIZE_W-1:0]                  job_size,
  output logic                               job_done_valid,
  input  logic                               job_done_ready,
  output logic [CHAN_W-1:0]                  job_done_channel,
  output logic [PAGE_W-1:0]                  job_done_page,
  output logic [GEN_W-1:0]                   job_done_gen,
  output logic [1:0]                         job_done_status,

  // partitions
  output logic [NUM_PART-1:0]                part_job_valid,
  input  logic [NUM_PART-1:0]                part_job_ready,
  output logic [NUM_PART-1:0][PAGE_W-1:0]    part_job_page,
  output logic [NUM_PART-1:0][GEN_W-1:0]     part_job_gen,
  output logic [NUM_PART-1:0][LINE_W-1:0]    part_job_line,
  output logic [NUM_PART-1:0][SIZE_W-1:0]    part_job_size,
  input  logic [NUM_PART-1:0]                part_done_valid,
  output logic [NUM_PART-1:0]                part_done_ready,
  input  logic [NUM_PART-1:0][PAGE_W-1:0]    part_done_page,
  input  logic [NUM_PART-1:0][GEN_W-1:0]     part_done_gen,
  input  logic [NUM_PART-1:0][1:0]           part_done_status,
  output logic [NUM_PART-1:0]                part_delivered,
  output logic [NUM_PART-1:0][BASE_W-1:0]    part_meta_base,

  // core registers
  input  logic                               reg_valid,
  input  logic                               reg_write,
  input  logic [3:0]                         reg_index,
  input  logic [BASE_W-1:0]                  reg_wdata,
  output logic                               reg_done,
  output logic [31:0]                        reg_rdata,
  output logic                               cfg_loaded,

  // BIST
  input  logic                               dispatch_stop,
  output logic                               dispatch_idle,
  input  logic                               bist_busy,
  input  logic                               bist_done,
  input  logic                               bist_fail
);

  localparam int JOB_W = PAGE_W + GEN_W + LINE_W + SIZE_W;
  localparam int ENTRY_W = CHAN_W + JOB_W;
  localparam int DEPTH = 4;
  localparam logic [2:0] CREDITS = 3'd4;

  logic [JOB_W-1:0]                      incoming_job;
  logic                                  accept;
  logic                                  dequeue;
  logic                                  write_slot;
  logic [1:0]                            skid_count;
  logic [1:0]                            skid_count_next;
  logic [ENTRY_W-1:0]                    skid_entry [2];
  logic [CHAN_W-1:0]                     head_channel;
  logic [NUM_PART-1:0][2:0]              credit;
  logic [NUM_PART-1:0]                   credit_ok;

  logic                                  enq_valid;
  logic [CHAN_W-1:0]                     enq_channel;
  logic [JOB_W-1:0]                      enq_job;

  logic [JOB_W-1:0]                      queue_job [NUM_PART][DEPTH];
  logic [NUM_PART-1:0][1:0]              queue_wr_ptr;
  logic [NUM_PART-1:0][1:0]              queue_rd_ptr;
  logic [NUM_PART-1:0][2:0]              queue_count;
  logic [NUM_PART-1:0]                   queue_push;
  logic [NUM_PART-1:0]                   queue_pop;

  logic [NUM_PART-1:0]                   part_busy;
  logic [NUM_PART-1:0]                   part_busy_next;
  logic [NUM_PART-1:0]                   dispatch_valid;
  logic [JOB_W-1:0]                      dispatch_job [NUM_PART];
  logic [JOB_W-1:0]                      bus_job [NUM_PART];

  logic [NUM_PART-1:0]                   done_valid;
  logic [NUM_PART-1:0]                   done_load;
  logic [NUM_PART-1:0]                   done_valid_next;
  logic [NUM_PART-1:0][PAGE_W-1:0]       done_page;
  logic [NUM_PART-1:0][GEN_W-1:0]        done_gen;
  logic [NUM_PART-1:0][1:0]              done_status;

  logic [NUM_PART-1:0]                   priority_mask;
  logic [NUM_PART-1:0]                   masked_request;
  logic [NUM_PART-1:0]                   pick;
  logic [NUM_PART-1:0]                   grant_next;
  logic [NUM_PART-1:0]                   grant;
  logic                                  arbitrate;
  logic [CHAN_W-1:0]                     grant_channel;
  logic [PAGE_W-1:0]                     grant_page;
  logic [GEN_W-1:0]                      grant_gen;
  logic [1:0]                            grant_status;
  logic                                  stage_valid;
  logic [CHAN_W-1:0]                     stage_channel;
  logic [PAGE_W-1:0]                     stage_page;
  logic [GEN_W-1:0]                      stage_gen;
  logic [1:0]                            stage_status;
  logic                                  accept_done_q;

  logic [31:0]                           done_count;
  logic [31:0]                           error_count;
  logic [NUM_PART-1:0]                   loaded_mask;
  logic [31:0]                           status_word;

  // job port skid buffer
  assign incoming_job = {job_page, job_gen, job_line, job_size};
  assign accept = job_valid && job_ready;
  assign head_channel = skid_entry[0][ENTRY_W-1 -: CHAN_W];

  always_comb begin
    for (int k = 0; k < NUM_PART; k++) begin
      credit_ok[k] = credit[k] != 3'd0;
    end
  end

  assign dequeue = skid_count != 2'd0 && credit_ok[head_channel];
  assign write_slot = skid_count[0] && !dequeue;
  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, dequeue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      job_ready <= 1'b0;
    end
    else begin
      skid_count <= skid_count_next;
      job_ready <= cfg_loaded && !dispatch_stop && skid_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !write_slot) begin
      skid_entry[0] <= {job_channel, incoming_job};
    end
    else if (dequeue) begin
      skid_entry[0] <= skid_entry[1];
    end
    if (accept && write_slot) begin
      skid_entry[1] <= {job_channel, incoming_job};
    end
  end

  // the head leaves the skid buffer only against a credit of its queue, so a
  // queue never overflows
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PART; k++) begin
      if (!rst_n) begin
        credit[k] <= CREDITS;
      end
      else begin
        credit[k] <= credit[k] + {2'd0, dispatch_valid[k]} - {2'd0, dequeue && head_channel == CHAN_W'(k)};
      end
    end
  end

  // enqueue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
      enq_channel <= '0;
      enq_job <= '0;
    end
    else begin
      enq_valid <= dequeue;
      if (dequeue) begin
        enq_channel <= head_channel;
        enq_job <= skid_entry[0][JOB_W-1:0];
      end
    end
  end

  // channel queues
  always_comb begin
    for (int k = 0; k < NUM_PART; k++) begin
      queue_push[k] = enq_valid && enq_channel == CHAN_W'(k);
      queue_pop[k] = queue_count[k] != 3'd0 && !part_busy[k] && !dispatch_stop;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PART; k++) begin
      if (!rst_n) begin
        queue_wr_ptr[k] <= 2'd0;
        queue_rd_ptr[k] <= 2'd0;
        queue_count[k] <= 3'd0;
      end
      else begin
        queue_wr_ptr[k] <= queue_wr_ptr[k] + {1'b0, queue_push[k]};
        queue_rd_ptr[k] <= queue_rd_ptr[k] + {1'b0, queue_pop[k]};
        queue_count[k] <= queue_count[k] + {2'd0, queue_push[k]} - {2'd0, queue_pop[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PART; k++) begin
      if (queue_push[k]) begin
        queue_job[k][queue_wr_ptr[k]] <= enq_job;
      end
    end
  end

  // a partition takes no new job before its completion is delivered
  always_comb begin
    for (int k = 0; k < NUM_PART; k++) begin
      part_busy_next[k] = (part_busy[k] || queue_pop[k]) && !part_delivered[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_busy <= '0;
      dispatch_idle <= 1'b1;
    end
    else begin
      part_busy <= part_busy_next;
      dispatch_idle <= part_busy_next == '0;
    end
  end

  // dispatch register and bus register
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PART; k++) begin
      if (!rst_n) begin
        dispatch_valid[k] <= 1'b0;
        dispatch_job[k] <= '0;
        part_job_valid[k] <= 1'b0;
        bus_job[k] <= '0;
      end
      else begin
        dispatch_valid[k] <= queue_pop[k];
        if (queue_pop[k]) begin
          dispatch_job[k] <= queue_job[k][queue_rd_ptr[k]];
        end
        if (dispatch_valid[k]) begin
          part_job_valid[k] <= 1'b1;
          bus_job[k] <= dispatch_job[k];
        end
        else if (part_job_ready[k]) begin
          part_job_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_PART; k++) begin
      {part_job_page[k], part_job_gen[k], part_job_line[k], part_job_size[k]} = bus_job[k];
    end
  end

  // completion registers
  always_comb begin
    for (int k = 0; k < NUM_PART; k++) begin
      done_load[k] = part_done_valid[k] && part_done_ready[k];
      done_valid_next[k] = done_load[k] || (done_valid[k] && !grant[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PART; k++) begin
      if (!rst_n) begin
        done_valid[k] <= 1'b0;
        part_done_ready[k] <= 1'b0;
        done_page[k] <= '0;
        done_gen[k] <= '0;
        done_status[k] <= '0;
      end
      else begin
        done_valid[k] <= done_valid_next[k];
        part_done_ready[k] <= !done_valid_next[k];
        if (done_load[k]) begin
          done_page[k] <= part_done_page[k];
          done_gen[k] <= part_done_gen[k];
          done_status[k] <= part_done_status[k];
        end
      end
    end
  end

  // round-robin arbiter with a registered one-hot grant, to keep the paths
  // across the die short
  assign arbitrate = !job_done_valid && !stage_valid && grant == '0;
  assign masked_request = done_valid & priority_mask;
  assign pick = masked_request != '0 ? masked_request : done_valid;
  assign grant_next = arbitrate ? pick & (~pick + NUM_PART'(1)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      priority_mask <= '0;
    end
    else begin
      grant <= grant_next;
      if (grant_next != '0) begin
        priority_mask <= ~({grant_next[NUM_PART-2:0], 1'b0} - NUM_PART'(1));
      end
    end
  end

  always_comb begin
    grant_channel = '0;
    grant_page = '0;
    grant_gen = '0;
    grant_status = '0;
    for (int k = 0; k < NUM_PART; k++) begin
      grant_channel = grant_channel | (grant[k] ? CHAN_W'(k) : '0);
      grant_page = grant_page | (grant[k] ? done_page[k] : '0);
      grant_gen = grant_gen | (grant[k] ? done_gen[k] : '0);
      grant_status = grant_status | (grant[k] ? done_status[k] : '0);
    end
  end

  // The completion registers stand beside their partitions along both columns, so the
  // selected word is registered once on its way to the output at the north edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else if (grant != '0) begin
      stage_valid <= 1'b1;
    end
    else if (!job_done_valid) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      stage_channel <= grant_channel;
      stage_page <= grant_page;
      stage_gen <= grant_gen;
      stage_status <= grant_status;
    end
  end

  // completion output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done_valid <= 1'b0;
      job_done_channel <= '0;
      job_done_page <= '0;
      job_done_gen <= '0;
      job_done_status <= '0;
      accept_done_q <= 1'b0;
    end
    else begin
      accept_done_q <= job_done_valid && job_done_ready;
      if (job_done_valid) begin
        job_done_valid <= !job_done_ready;
      end
      else if (stage_valid) begin
        job_done_valid <= 1'b1;
        job_done_channel <= stage_channel;
        job_done_page <= stage_page;
        job_done_gen <= stage_gen;
        job_done_status <= stage_status;
      end
    end
  end

  // the output register loads only while empty, so it still holds the
  // accepted completion here
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PART; k++) begin
      if (!rst_n) begin
        part_delivered[k] <= 1'b0;
      end
      else begin
        part_delivered[k] <= accept_done_q && job_done_channel == CHAN_W'(k);
      end
    end
  end

  // completion counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 32'd0;
      error_count <= 32'd0;
    end
    else if (accept_done_q) begin
      done_count <= done_count + 32'd1;
      if (job_done_status == DONE_SIZE_ERROR) begin
        error_count <= error_count + 32'd1;
      end
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PART; k++) begin
      if (!rst_n) begin
        part_meta_base[k] <= '0;
        loaded_mask[k] <= 1'b0;
      end
      else if (reg_valid && reg_write && reg_index == {1'b1, 3'(k)}) begin
        part_meta_base[k] <= reg_wdata;
        loaded_mask[k] <= 1'b1;
      end
    end
  end

  // a write is acknowledged one cycle after it lands, so every job accepted
  // after the acknowledge takes the new base
  assign status_word = {20'd0, cfg_loaded, bist_fail, bist_done, bist_busy, part_busy};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
      reg_done <= 1'b0;
      reg_rdata <= 32'd0;
    end
    else begin
      cfg_loaded <= loaded_mask == '1;
      reg_done <= reg_valid;
      if (reg_valid) begin
        case (reg_index)
          4'd1: reg_rdata <= status_word;
          4'd2: reg_rdata <= done_count;
          4'd3: reg_rdata <= error_count;
          4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15: reg_rdata <= {2'd0, part_meta_base[reg_index[2:0]]};
          default: reg_rdata <= 32'd0;
        endcase
      end
    end
  end

endmodule
