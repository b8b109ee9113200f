module rpe_bist_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start,
  input  logic [7:0] part_idle,
  input  logic [7:0] part_fail,
  input  logic       dispatch_idle,
  output logic       dispatch_stop,
  output logic       bist_sel,
  output logic       bist_valid,
  output logic [3:0] bist_elem,
  output logic [1:0] bist_op,
  output logic [7:0] bist_step,
  output logic       bist_pol,
  output logic       bist_clear,
  output logic       bist_done,
  output logic       busy,
  output logic       fail_any
);

  // element codes, shared with the collars in rpe_sram_128x64 and rpe_sram_64x256
  localparam logic [3:0] ELEM_UP_W0 = 4'd0;
  localparam logic [3:0] ELEM_UP_R0W1 = 4'd1;
  localparam logic [3:0] ELEM_UP_R1W0 = 4'd2;
  localparam logic [3:0] ELEM_DOWN_R0W1 = 4'd3;
  localparam logic [3:0] ELEM_DOWN_R1W0 = 4'd4;
  localparam logic [3:0] ELEM_UP_R0 = 4'd5;
  localparam logic [3:0] ELEM_WALK_WRITE = 4'd6;
  localparam logic [3:0] ELEM_WALK_READ = 4'd7;

  localparam logic [7:0] MARCH_LAST_STEP = 8'd127;
  localparam logic [7:0] WALK_LAST_STEP = 8'd15;

  // idle must hold this long to cover the dispatch and status register stages
  localparam logic [4:0] IDLE_HOLD = 5'd8;

  // the broadcast passes two register stages before the collars
  localparam logic [4:0] SETUP_CYCLES = 5'd4;

  // covers the broadcast, the collar pipeline and up to ten register stages on the part_fail return
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    SETUP,
    RUN,
    DRAIN,
    FINISH
  } seq_state_t;

  seq_state_t state_q;
  logic       start_sync;
  logic       start_prev_q;
  logic       start_rise;
  logic       all_idle;
  logic [4:0] count_q;
  logic       busy_q;
  logic       done_q;
  logic       fail_q;
  logic       sel_q;
  logic       clear_q;
  logic       valid_q;
  logic [3:0] elem_q;
  logic [7:0] step_q;
  logic       phase_q;
  logic       two_ops;
  logic       walk;
  logic       last_phase;
  logic       last_step;

  rpe_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_prev_q <= 1'b0;
    end
    else begin
      start_prev_q <= start_sync;
    end
  end

  assign start_rise = start_sync && !start_prev_q;
  assign all_idle = &part_idle && dispatch_idle;

  // element shape
  assign two_ops = elem_q >= ELEM_UP_R0W1 && elem_q <= ELEM_DOWN_R1W0;
  assign walk = elem_q == ELEM_WALK_WRITE || elem_q == ELEM_WALK_READ;
  assign last_phase = !two_ops || phase_q;
  assign last_step = step_q == (walk ? WALK_LAST_STEP : MARCH_LAST_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      sel_q <= 1'b0;
      clear_q <= 1'b0;
      valid_q <= 1'b0;
      elem_q <= '0;
      step_q <= '0;
      phase_q <= 1'b0;
    end
    else begin
      clear_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start_rise) begin
            state_q <= WAIT_IDLE;
            count_q <= '0;
            busy_q <= 1'b1;
            done_q <= 1'b0;
            fail_q <= 1'b0;
          end
        end

        WAIT_IDLE: begin
          if (!all_idle) begin
            count_q <= '0;
          end
          else if (count_q == IDLE_HOLD - 5'd1) begin
            state_q <= SETUP;
            count_q <= '0;
            sel_q <= 1'b1;
            clear_q <= 1'b1;
          end
          else begin
            count_q <= count_q + 5'd1;
          end
        end

        SETUP: begin
          if (count_q == SETUP_CYCLES - 5'd1) begin
            state_q <= RUN;
            count_q <= '0;
            valid_q <= 1'b1;
            elem_q <= ELEM_UP_W0;
            step_q <= '0;
            phase_q <= 1'b0;
          end
          else begin
            count_q <= count_q + 5'd1;
          end
        end

        // one operation a cycle: phase, then step, then element
        RUN: begin
          if (!last_phase) begin
            phase_q <= 1'b1;
          end
          else if (!last_step) begin
            phase_q <= 1'b0;
            step_q <= step_q + 8'd1;
          end
          else begin
            phase_q <= 1'b0;
            step_q <= '0;
            elem_q <= elem_q + 4'd1;
            if (elem_q == ELEM_WALK_READ) begin
              state_q <= DRAIN;
              valid_q <= 1'b0;
            end
          end
        end

        // fail_any is set two cycles before done, to keep the synchronized copies in the TAP consistent
        DRAIN: begin
          if (count_q == DRAIN_CYCLES - 5'd1) begin
            state_q <= FINISH;
            count_q <= '0;
            fail_q <= |part_fail;
            sel_q <= 1'b0;
          end
          else begin
            count_q <= count_q + 5'd1;
          end
        end

        FINISH: begin
          if (count_q == 5'd1) begin
            state_q <= IDLE;
            count_q <= '0;
            done_q <= 1'b1;
            busy_q <= 1'b0;
          end
          else begin
            count_q <= count_q + 5'd1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // operation and polarity of the current phase
  always_comb begin
    bist_op = rpe_pkg::BIST_READ;
    bist_pol = 1'b0;
    case (elem_q)
      ELEM_UP_W0: begin
        bist_op = rpe_pkg::BIST_WRITE;
      end
      ELEM_UP_R0W1,
      ELEM_DOWN_R0W1: begin
        bist_op = phase_q ? rpe_pkg::BIST_WRITE : rpe_pkg::BIST_READ;
        bist_pol = phase_q;
      end
      ELEM_UP_R1W0,
      ELEM_DOWN_R1W0: begin
        bist_op = phase_q ? rpe_pkg::BIST_WRITE : rpe_pkg::BIST_READ;
        bist_pol = !phase_q;
      end
      ELEM_UP_R0: begin
        bist_op = rpe_pkg::BIST_READ;
      end
      ELEM_WALK_WRITE: begin
        bist_op = rpe_pkg::BIST_WRITE;
      end
      default: begin
        bist_op = rpe_pkg::BIST_READ;
      end
    endcase
  end

  assign dispatch_stop = start_sync || busy_q;
  assign bist_sel = sel_q;
  assign bist_valid = valid_q;
  assign bist_elem = elem_q;
  assign bist_step = step_q;
  assign bist_clear = clear_q;
  assign bist_done = done_q;
  assign busy = busy_q;
  assign fail_any = fail_q;

endmodule
