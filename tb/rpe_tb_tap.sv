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
  logic    recorded [$];
  int      steps_requested = 0;
  int      steps_done = 0;
  bit      aborted = 1'b0;
  realtime capture_time = 0;
  realtime update_time = 0;

  bit      current_valid = 1'b0;
  bit      current_record = 1'b0;
  int      current_mark = MARK_NONE;

  // sequence files
  string        sequence_dir = "tb/sequences";
  string        sequence_words [$];
  logic [255:0] last_sent = '0;
  logic [255:0] last_capture = '0;
  int           last_length = 0;
  int           poll_count = 0;
  bit           poll_met = 1'b0;
  realtime      poll_time = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    if ($value$plusargs("tap_sequences=%s", sequence_dir))
      $display("tap sequences from %s", sequence_dir);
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

  function automatic logic recorded_bit(int i);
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

  // sequence file lines

  function automatic void split_words(string line);
    int start;
    bit comment;
    byte character;
    bit blank;
    start = -1;
    comment = 1'b0;
    sequence_words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      character = (i < line.len()) ? line[i] : 8'd32;
      comment |= character == 8'd35;
      blank = comment || character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
      if (blank && start >= 0) begin
        sequence_words.push_back(line.substr(start, i - 1));
        start = -1;
      end
      else if (!blank && start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit is_decimal(string word);
    bit usable;
    usable = word.len() > 0 && word.len() <= 9;
    for (int i = 0; i < word.len(); i++)
      usable &= word[i] >= 8'd48 && word[i] <= 8'd57;
    return usable;
  endfunction

  function automatic bit is_hex(string word);
    bit usable;
    byte character;
    usable = word.len() > 0 && word.len() <= 64;
    for (int i = 0; i < word.len(); i++) begin
      character = word[i];
      usable &= (character >= 8'd48 && character <= 8'd57) || (character >= 8'd97 && character <= 8'd102) ||
                (character >= 8'd65 && character <= 8'd70);
    end
    return usable;
  endfunction

  function automatic logic [255:0] hex_value(string word);
    logic [255:0] value;
    value = '0;
    void'($sscanf(word, "%h", value));
    return value;
  endfunction

  task automatic wait_steps();
    while (steps_done != steps_requested)
      @(posedge tck);
  endtask

  task automatic scan_dr(input int length, input logic [255:0] value);
    begin_sequence();
    queue_dr(length, value);
    wait_steps();
    last_sent = value;
    last_length = length;
    last_capture = '0;
    for (int i = 0; i < length; i++)
      last_capture[i] = recorded_bit(i);
  endtask

  function automatic int word_number(int index);
    string word;
    word = sequence_words[index];
    return word.atoi();
  endfunction

  // Replays NAME.seq from tb/sequences (or the folder given by +tap_sequences) and returns the
  // number of expectations not met. A file that is missing or does not parse stops the run.
  // The sequence code has no break, no case on strings and no initialised block variables,
  // which Icarus gets wrong.
  task automatic run_sequence(input string name, output int mismatches);
    string path;
    string line;
    string operation;
    int file;
    int line_number;
    int count;
    int length;
    int limit;
    logic [255:0] value;
    logic [255:0] expected;
    logic [255:0] mask;
    logic [255:0] window;
    logic [3:0] captured;
    bit usable;
    bit stop;

    path = {sequence_dir, "/", name, ".seq"};
    mismatches = 0;
    poll_met = 1'b0;
    poll_count = 0;
    line_number = 0;
    stop = 1'b0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "tap sequence %s cannot be read", path);

    while (!stop && $fgets(line, file) > 0) begin
      line_number++;
      split_words(line);
      if (sequence_words.size() > 0) begin
        operation = sequence_words[0];
        count = 0;
        length = 0;
        limit = 0;
        value = '0;
        expected = '0;
        mask = '0;

        // operands
        if (operation == "reset") begin
          usable = sequence_words.size() == 1;
        end
        else if (operation == "idle") begin
          usable = sequence_words.size() == 2 && is_decimal(sequence_words[1]);
          if (usable)
            count = word_number(1);
        end
        else if (operation == "ir") begin
          usable = sequence_words.size() == 2 && is_hex(sequence_words[1]);
          if (usable)
            value = hex_value(sequence_words[1]);
          usable &= value < 16;
        end
        else if (operation == "dr") begin
          usable = sequence_words.size() == 3 || sequence_words.size() == 5;
          for (int i = 1; i < sequence_words.size(); i++)
            usable &= i == 1 ? is_decimal(sequence_words[i]) : is_hex(sequence_words[i]);
          if (usable) begin
            length = word_number(1);
            value = hex_value(sequence_words[2]);
            if (sequence_words.size() == 5) begin
              expected = hex_value(sequence_words[3]);
              mask = hex_value(sequence_words[4]);
            end
          end
        end
        else if (operation == "poll") begin
          usable = sequence_words.size() == 7;
          for (int i = 1; i < sequence_words.size(); i++)
            usable &= i <= 3 ? is_decimal(sequence_words[i]) : is_hex(sequence_words[i]);
          if (usable) begin
            limit = word_number(1);
            count = word_number(2);
            length = word_number(3);
            value = hex_value(sequence_words[4]);
            expected = hex_value(sequence_words[5]);
            mask = hex_value(sequence_words[6]);
            usable &= limit > 0;
          end
        end
        else begin
          usable = 1'b0;
        end
        window = length >= 256 ? '1 : (256'd1 << length) - 256'd1;
        if (operation == "dr" || operation == "poll")
          usable &= length >= 1 && length <= 256 && (value & ~window) == '0 && (expected & ~window) == '0 &&
                    (mask & ~window) == '0;
        if (!usable)
          $fatal(1, "tap sequence %s line %0d does not parse: %s", path, line_number, line);

        // operation
        if (operation == "reset") begin
          begin_sequence();
          queue_reset();
          wait_steps();
        end
        else if (operation == "idle") begin
          begin_sequence();
          queue_idle(count);
          wait_steps();
        end
        else if (operation == "ir") begin
          begin_sequence();
          queue_ir(value[3:0]);
          wait_steps();
          for (int i = 0; i < 4; i++)
            captured[i] = recorded_bit(i);
          if (captured !== 4'b0001) begin
            $display("tap sequence %s line %0d: IR captured %b, expected 0001", path, line_number, captured);
            mismatches++;
          end
        end
        else if (operation == "dr") begin
          scan_dr(length, value);
          if (((last_capture ^ expected) & mask) !== '0) begin
            $display("tap sequence %s line %0d: DR captured %0h, expected %0h under mask %0h", path, line_number,
                     last_capture & window, expected, mask);
            mismatches++;
          end
        end
        else begin
          while (!poll_met && poll_count < limit && !aborted) begin
            begin_sequence();
            queue_idle(count);
            wait_steps();
            scan_dr(length, value);
            poll_count++;
            if (((last_capture ^ expected) & mask) === '0) begin
              poll_met = 1'b1;
              poll_time = capture_time;
            end
          end
          if (!poll_met) begin
            $display("tap sequence %s line %0d: DR captured %0h after %0d scans, expected %0h under mask %0h", path,
                     line_number, last_capture & window, poll_count, expected, mask);
            mismatches++;
          end
        end

        if (aborted) begin
          $display("tap sequence %s line %0d: trst_n fell during the sequence", path, line_number);
          mismatches++;
          stop = 1'b1;
        end
      end
    end
    $fclose(file);
  endtask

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
