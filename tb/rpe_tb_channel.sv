`timescale 1ns/1ps

module rpe_tb_channel
  import rpe_tb_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // behaviour of the run
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  int           controller_delay,
  input  int           write_wait,

  // engine side
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [35:0]  req_addr,
  input  logic [6:0]   req_len,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,
  input  logic         fence_valid,
  input  logic [23:0]  fence_page,
  output logic         fence_ready,

  output int           error_count,
  output int           controller_reads,
  output int           controller_writes
);

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_CONTROLLER = 2;
  localparam int KIND_CONTROLLER_WRITE = 3;

  logic [255:0] memory [MEMORY_BEATS];
  logic [255:0] expected [MEMORY_BEATS];
  longint cycle = 0;

  // requests in acceptance order
  int           order_kind [$];
  int           order_beat [$];
  int           order_left [$];
  longint       order_ready [$];
  logic [255:0] order_expect [$];
  logic [255:0] order_mask [$];

  // engine read beats waiting for delivery
  logic [255:0] beat_data [$];
  longint       beat_ready [$];
  int           read_owed = 0;
  bit           beat_presented = 0;

  // write beats accepted ahead of their request
  logic [255:0] write_beats [$];

  // controller reads not yet accepted
  int           pending_beat [$];
  longint       pending_due [$];
  logic [255:0] pending_expect [$];
  logic [255:0] pending_mask [$];

  // controller writes not yet accepted, with a byte mask
  int           write_pending_beat [$];
  longint       write_pending_due [$];
  logic [255:0] write_pending_data [$];
  logic [255:0] write_pending_mask [$];

  bit           fence_open = 0;
  logic [23:0]  fence_open_page = '0;

  // cycles for which the request now presented has waited
  int           request_age = 0;

  initial begin
    error_count = 0;
    controller_reads = 0;
    controller_writes = 0;
    req_ready = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    wr_ready = 1'b0;
    fence_ready = 1'b0;
    for (int i = 0; i < MEMORY_BEATS; i++) begin
      memory[i] = '0;
      expected[i] = '0;
    end
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= 10)
      $display("error: channel %0d cycle %0d: %s", ID, cycle, message);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int latency();
    if (latency_max <= latency_min)
      return latency_min;
    return latency_min + int'($urandom % (latency_max - latency_min + 1));
  endfunction

  // backdoor access for the bench

  task automatic load(string path, bit clear);
    if (clear)
      for (int i = 0; i < MEMORY_BEATS; i++)
        memory[i] = '0;
    $readmemh(path, memory);
  endtask

  task automatic compare(string path, output int mismatches);
    for (int i = 0; i < MEMORY_BEATS; i++)
      expected[i] = '0;
    $readmemh(path, expected);
    mismatches = 0;
    for (int i = 0; i < MEMORY_BEATS; i++)
      if (memory[i] !== expected[i]) begin
        mismatches++;
        if (mismatches <= 3)
          $display("error: channel %0d beat %04x (byte address %05x): memory %064x expected %064x",
                   ID, i, i * 32, memory[i], expected[i]);
      end
  endtask

  function automatic logic [255:0] peek(int beat);
    return memory[beat];
  endfunction

  function automatic void poke(int beat, logic [255:0] value);
    memory[beat] = value;
  endfunction

  // a read that the controller issues on its own, of the bytes that mask selects, checked against the data
  // of the time of issue
  task automatic controller_read(int beat, logic [255:0] mask);
    pending_beat.push_back(beat);
    pending_due.push_back(cycle + longint'(controller_delay));
    pending_expect.push_back(memory[beat]);
    pending_mask.push_back(mask);
  endtask

  // a write that the controller issues on its own, of the bytes that mask selects
  task automatic controller_write(int beat, logic [255:0] data, logic [255:0] mask, int delay);
    write_pending_beat.push_back(beat);
    write_pending_due.push_back(cycle + longint'(delay));
    write_pending_data.push_back(data);
    write_pending_mask.push_back(mask);
  endtask

  function automatic bit controller_writes_idle();
    foreach (order_kind[i])
      if (order_kind[i] == KIND_CONTROLLER_WRITE)
        return 1'b0;
    return write_pending_beat.size() == 0;
  endfunction

  function automatic bit writes_idle();
    foreach (order_kind[i])
      if (order_kind[i] == KIND_WRITE)
        return 1'b0;
    return write_beats.size() == 0;
  endfunction

  function automatic int beats_owed();
    return read_owed;
  endfunction

  function automatic bit reads_pending(logic [23:0] page);
    foreach (pending_beat[i])
      if (pending_beat[i] / PAGE_BEATS == int'(page))
        return 1'b1;
    return 1'b0;
  endfunction

  // execute the accepted requests in order
  function automatic void service();
    while (order_kind.size() > 0) begin
      if (order_kind[0] == KIND_READ) begin
        for (int i = 0; i < order_left[0]; i++) begin
          beat_data.push_back(memory[order_beat[0] + i]);
          beat_ready.push_back(order_ready[0]);
        end
      end else if (order_kind[0] == KIND_CONTROLLER) begin
        controller_reads++;
        if ((memory[order_beat[0]] & order_mask[0]) !== (order_expect[0] & order_mask[0]))
          report($sformatf("controller read of beat %04x returned %064x, the old page had %064x",
                           order_beat[0], memory[order_beat[0]] & order_mask[0], order_expect[0] & order_mask[0]));
      end else if (order_kind[0] == KIND_CONTROLLER_WRITE) begin
        controller_writes++;
        memory[order_beat[0]] = (memory[order_beat[0]] & ~order_mask[0]) | (order_expect[0] & order_mask[0]);
      end else begin
        while (order_left[0] > 0 && write_beats.size() > 0) begin
          memory[order_beat[0]] = write_beats.pop_front();
          order_beat[0]++;
          order_left[0]--;
        end
        if (order_left[0] > 0)
          break;
      end
      void'(order_kind.pop_front());
      void'(order_beat.pop_front());
      void'(order_left.pop_front());
      void'(order_ready.pop_front());
      void'(order_expect.pop_front());
      void'(order_mask.pop_front());
    end
  endfunction

  function automatic void drop_engine_work();
    for (int i = order_kind.size() - 1; i >= 0; i--)
      if (order_kind[i] != KIND_CONTROLLER && order_kind[i] != KIND_CONTROLLER_WRITE) begin
        order_kind.delete(i);
        order_beat.delete(i);
        order_left.delete(i);
        order_ready.delete(i);
        order_expect.delete(i);
        order_mask.delete(i);
      end
    beat_data.delete();
    beat_ready.delete();
    write_beats.delete();
    read_owed = 0;
    beat_presented = 0;
    fence_open = 0;
    request_age = 0;
  endfunction

  // transfers at the rising edge

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      drop_engine_work();
    end else begin
      while (pending_due.size() > 0 && pending_due[0] <= cycle) begin
        order_kind.push_back(KIND_CONTROLLER);
        order_beat.push_back(pending_beat.pop_front());
        order_left.push_back(1);
        order_ready.push_back(cycle);
        order_expect.push_back(pending_expect.pop_front());
        order_mask.push_back(pending_mask.pop_front());
        void'(pending_due.pop_front());
      end
      while (write_pending_due.size() > 0 && write_pending_due[0] <= cycle) begin
        order_kind.push_back(KIND_CONTROLLER_WRITE);
        order_beat.push_back(write_pending_beat.pop_front());
        order_left.push_back(1);
        order_ready.push_back(cycle);
        order_expect.push_back(write_pending_data.pop_front());
        order_mask.push_back(write_pending_mask.pop_front());
        void'(write_pending_due.pop_front());
      end

      if (!req_valid || req_ready)
        request_age = 0;
      else
        request_age++;

      if (req_valid && req_ready) begin
        automatic int first = int'(req_addr >> 5);
        automatic int count = int'(req_len) + 1;
        if (req_addr[4:0] != 5'd0)
          report($sformatf("request address %09x is not 32-byte aligned", req_addr));
        if (req_addr >= 36'(MEMORY_BEATS * 32) || first + count > MEMORY_BEATS) begin
          report($sformatf("request address %09x length %0d is outside the modelled memory", req_addr, req_len));
          first = 0;
          count = 0;
        end
        if (!req_write) begin
          if (read_owed != 0)
            report($sformatf("read %09x accepted while %0d beats of the previous read are owed", req_addr, read_owed));
          read_owed += count;
          order_kind.push_back(KIND_READ);
          order_ready.push_back(cycle + longint'(latency()));
        end else begin
          if (req_len == 7'd127) begin
            if (!fence_open || fence_open_page != 24'(req_addr >> 12))
              report($sformatf("page write %09x accepted without a fence for its page", req_addr));
            fence_open = 0;
          end
          order_kind.push_back(KIND_WRITE);
          order_ready.push_back(cycle);
        end
        order_beat.push_back(first);
        order_left.push_back(count);
        order_expect.push_back('0);
        order_mask.push_back('0);
      end

      if (rd_valid && rd_ready) begin
        void'(beat_data.pop_front());
        void'(beat_ready.pop_front());
        read_owed--;
        beat_presented = 0;
      end

      if (wr_valid && wr_ready) begin
        write_beats.push_back(wr_data);
        if (write_beats.size() > 256)
          report("more than 256 write beats without a request");
      end

      if (fence_valid && fence_ready) begin
        fence_open = 1;
        fence_open_page = fence_page;
      end

      service();
    end
  end

  // drive between the edges

  always @(negedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      rd_valid <= 1'b0;
      wr_ready <= 1'b0;
      fence_ready <= 1'b0;
    end else begin
      // a write request waits write_wait cycles while its beats may already flow
      req_ready <= chance(ready_percent) && !(req_valid && req_write && request_age < write_wait);
      wr_ready <= chance(ready_percent);
      fence_ready <= fence_valid && !reads_pending(fence_page) && chance(ready_percent);

      if (beat_presented) begin
        rd_valid <= 1'b1;
      end else if (beat_data.size() > 0 && beat_ready[0] <= cycle && chance(ready_percent)) begin
        rd_valid <= 1'b1;
        rd_data <= beat_data[0];
        beat_presented = 1;
      end else begin
        rd_valid <= 1'b0;
      end
    end
  end

endmodule
