`timescale 1ns/1ps

module rpe_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int MARK_NONE = 0;
  localparam int MARK_CAPTURE = 1;
  localparam int MARK_UPDATE = 2;

  // TCK cycles still to run, and the TDO bits taken from them
  bit      step_tms [$];
  bit      step_tdi [$];
  bit      step_record [$];
  int      step_mark [$];
  bit      recorded [$];
  int      steps_requested = 0;
  int      steps_done = 0;
  bit      aborted = 1'b0;
  realtime capture_time = 0;
  realtime update_time = 0;

  bit      current_valid = 1'b0;
  bit      current_record = 1'b0;
  int      current_mark = MARK_NONE;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic void push(bit tms_value, bit tdi_value, bit record = 1'b0, int mark = MARK_NONE);
    step_tms.push_back(tms_value);
    step_tdi.push_back(tdi_value);
    step_record.push_back(record);
    step_mark.push_back(mark);
    steps_requested++;
  endfunction

  function automatic void begin_sequence();
    aborted = 1'b0;
    recorded.delete();
  endfunction

  function automatic bit recorded_bit(int i);
    return (i < recorded.size()) ? recorded[i] : 1'b0;
  endfunction

  function automatic int recorded_count();
    return recorded.size();
  endfunction

  // every sequence starts and ends in Run-Test/Idle
  function automatic void queue_reset();
    repeat (5) push(1'b1, 1'b0);
    push(1'b0, 1'b0);
  endfunction

  function automatic void queue_idle(int count);
    repeat (count) push(1'b0, 1'b0);
  endfunction

  function automatic void queue_ir(logic [3:0] value);
    push(1'b1, 1'b0);
    push(1'b1, 1'b0);
    push(1'b0, 1'b0);
    push(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      push(i == 3, value[i], 1'b1);
    push(1'b1, 1'b0);
    push(1'b0, 1'b0);
  endfunction

  function automatic void queue_dr(int length, logic [255:0] value);
    push(1'b1, 1'b0);
    push(1'b0, 1'b0);
    push(1'b0, 1'b0, 1'b0, MARK_CAPTURE);
    for (int i = 0; i < length; i++)
      push(i == length - 1, value[i], 1'b1);
    push(1'b1, 1'b0, 1'b0, MARK_UPDATE);
    push(1'b0, 1'b0);
  endfunction

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  always @(negedge tck) begin
    if (!trst_n) begin
      if (current_valid || step_tms.size() > 0)
        aborted = 1'b1;
      step_tms.delete();
      step_tdi.delete();
      step_record.delete();
      step_mark.delete();
      current_valid = 1'b0;
      steps_done = steps_requested;
      tms <= 1'b0;
      tdi <= 1'b0;
    end else if (step_tms.size() > 0) begin
      tms <= step_tms.pop_front();
      tdi <= step_tdi.pop_front();
      current_record = step_record.pop_front();
      current_mark = step_mark.pop_front();
      current_valid = 1'b1;
    end else begin
      tms <= 1'b0;
      tdi <= 1'b0;
      current_valid = 1'b0;
    end
  end

  always @(posedge tck) begin
    if (!trst_n) begin
      if (current_valid)
        aborted = 1'b1;
      current_valid = 1'b0;
      steps_done = steps_requested;
    end else if (current_valid) begin
      if (current_record)
        recorded.push_back(tdo);
      if (current_mark == MARK_CAPTURE)
        capture_time = $realtime;
      if (current_mark == MARK_UPDATE)
        update_time = $realtime;
      current_valid = 1'b0;
      steps_done++;
    end
  end

endmodule
