module rpe_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic       bist_fail,
  output logic       test_mode,
  output logic       bist_start,
  output logic       seg_capture,
  output logic       seg_shift,
  output logic [7:0] seg_part_sel,
  output logic       seg_tdi,
  input  logic       seg_tdo
);

  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_RESET = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SEGSEL = 4'b0010;
  localparam logic [3:0] IR_SEGDATA = 4'b0011;
  localparam logic [3:0] IR_BISTCTL = 4'b0100;
  localparam logic [3:0] IR_TESTCTL = 4'b0101;

  localparam logic [31:0] IDCODE = 32'h1525_0E01;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_capture;
  logic [31:0] dr_next;
  logic [4:0]  dr_last;
  logic        dr_out;
  logic [8:0]  segsel_q;
  logic        testctl_q;
  logic        bistctl_q;
  logic        tdo_q;
  logic        busy_sync;
  logic        done_sync;
  logic        fail_sync;
  logic        part_selected;

  // controller
  always_comb begin
    case (state_q)
      TEST_RESET: state_next = tms ? TEST_RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_IDLE;
      default: state_next = TEST_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_RESET;
    end
    else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end
    else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // update registers change on the falling edge, as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end
    else if (state_q == TEST_RESET) begin
      ir_q <= IR_IDCODE;
    end
    else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      segsel_q <= '0;
      testctl_q <= 1'b0;
      bistctl_q <= 1'b0;
    end
    else if (state_q == TEST_RESET) begin
      segsel_q <= '0;
      testctl_q <= 1'b0;
      bistctl_q <= 1'b0;
    end
    else if (state_q == UPDATE_DR) begin
      if (ir_q == IR_SEGSEL) begin
        segsel_q <= dr_shift_q[8:0];
      end
      if (ir_q == IR_TESTCTL) begin
        testctl_q <= dr_shift_q[0];
      end
      if (ir_q == IR_BISTCTL) begin
        bistctl_q <= dr_shift_q[0];
      end
    end
  end

  // bist status from clk, without reset because it is read only in Capture-DR
  rpe_sync u_busy_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_busy),
    .q     (busy_sync)
  );

  rpe_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_sync)
  );

  rpe_sync u_fail_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_fail),
    .q     (fail_sync)
  );

  // data registers share one shift register, and the instruction sets its length
  always_comb begin
    dr_capture = '0;
    dr_last = 5'd0;
    case (ir_q)
      IR_IDCODE: begin
        dr_capture = IDCODE;
        dr_last = 5'd31;
      end
      IR_SEGSEL: begin
        dr_capture[8:0] = segsel_q;
        dr_last = 5'd8;
      end
      IR_SEGDATA: begin
        if (segsel_q[0]) begin
          dr_capture[1:0] = {busy_sync, done_sync};
          dr_last = 5'd1;
        end
      end
      IR_BISTCTL: begin
        dr_capture[3:0] = {fail_sync, busy_sync, done_sync, bistctl_q};
        dr_last = 5'd3;
      end
      IR_TESTCTL: begin
        dr_capture[0] = testctl_q;
      end
      default: begin
        dr_last = 5'd0;
      end
    endcase
  end

  always_comb begin
    dr_next = {1'b0, dr_shift_q[31:1]};
    dr_next[dr_last] = tdi;
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end
    else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_next;
    end
  end

  // Segment chain: the top segment, or one register in its place, then partitions 0 to 7.
  // tdi never passes the partitions' bypasses unregistered, because the falling-edge tdo
  // flop would leave that path no time after the input delay.
  assign part_selected = |segsel_q[8:1];
  assign seg_tdi = dr_shift_q[0];
  assign dr_out = ir_q == IR_SEGDATA && part_selected ? seg_tdo : dr_shift_q[0];

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end
    else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end
    else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_out;
    end
    else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;
  assign test_mode = testctl_q;
  assign bist_start = bistctl_q;
  assign seg_capture = state_q == CAPTURE_DR && ir_q == IR_SEGDATA;
  assign seg_shift = state_q == SHIFT_DR && ir_q == IR_SEGDATA;
  assign seg_part_sel = ir_q == IR_SEGDATA ? segsel_q[8:1] : 8'h00;

endmodule
