module rpe_cdc_handshake (
  // fabric side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        fabric_valid,
  output logic        fabric_ready,
  input  logic        fabric_write,
  input  logic [3:0]  fabric_index,
  input  logic [29:0] fabric_wdata,
  output logic        fabric_done,
  output logic        fabric_abort,
  output logic [31:0] fabric_rdata,
  output logic        fabric_core_up,
  output logic        fabric_core_loaded,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_valid,
  output logic        core_write,
  output logic [3:0]  core_index,
  output logic [29:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_loaded
);

  localparam logic [1:0] FABRIC_IDLE = 2'd0;
  localparam logic [1:0] FABRIC_REQUEST = 2'd1;
  localparam logic [1:0] FABRIC_RELEASE = 2'd2;
  localparam logic [1:0] FABRIC_HOLD = 2'd3;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_BUSY = 2'd1;
  localparam logic [1:0] CORE_ACK = 2'd2;

  logic [1:0]  fabric_state;
  logic        request_q;
  logic        hold_step_q;
  logic        request_write_q;
  logic [3:0]  request_index_q;
  logic [29:0] request_wdata_q;
  logic        ack_sync;
  logic        fabric_settled;
  logic [2:0]  ack_low_count;

  logic [1:0]  core_state;
  logic        ack_q;
  logic [31:0] ack_rdata_q;
  logic        request_sync;
  logic [1:0]  request_low_count;
  logic        core_armed_q;

  // fabric side synchronizers
  rpe_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  rpe_sync u_up_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_armed_q),
    .q     (fabric_core_up)
  );

  rpe_sync u_loaded_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_loaded),
    .q     (fabric_core_loaded)
  );

  // after a fabric reset or a dropped request the core can still acknowledge a
  // request that is gone, so a new request waits for seven low readings in a row
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ack_low_count <= 3'd0;
      fabric_settled <= 1'b0;
    end
    else if (fabric_state == FABRIC_REQUEST && !ack_sync && !fabric_core_up) begin
      ack_low_count <= 3'd0;
      fabric_settled <= 1'b0;
    end
    else begin
      if (ack_sync) begin
        ack_low_count <= 3'd0;
      end
      else if (!fabric_settled) begin
        ack_low_count <= ack_low_count + 3'd1;
      end
      if (!ack_sync && ack_low_count == 3'd6) begin
        fabric_settled <= 1'b1;
      end
    end
  end

  assign fabric_ready = fabric_settled && fabric_state == FABRIC_IDLE;

  // fabric request and release
  //
  // hrst_n follows hresetn two edges late, and a master in reset can already have
  // changed hwdata when the word is taken. The flag therefore rises two edges after
  // the word, so a reset that began before the word was taken clears it first.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      fabric_state <= FABRIC_IDLE;
      request_q <= 1'b0;
      hold_step_q <= 1'b0;
      fabric_done <= 1'b0;
      fabric_abort <= 1'b0;
    end
    else begin
      fabric_done <= 1'b0;
      fabric_abort <= 1'b0;
      case (fabric_state)
        FABRIC_IDLE: begin
          if (fabric_valid && fabric_ready) begin
            hold_step_q <= 1'b0;
            fabric_state <= FABRIC_HOLD;
          end
        end
        FABRIC_HOLD: begin
          hold_step_q <= 1'b1;
          if (hold_step_q) begin
            request_q <= 1'b1;
            fabric_state <= FABRIC_REQUEST;
          end
        end
        FABRIC_REQUEST: begin
          if (ack_sync) begin
            request_q <= 1'b0;
            fabric_done <= 1'b1;
            fabric_state <= FABRIC_RELEASE;
          end
          else if (!fabric_core_up) begin
            request_q <= 1'b0;
            fabric_abort <= 1'b1;
            fabric_state <= FABRIC_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  // no reset, because the core can still be taking the word when a fabric reset
  // drops the flag; the next launch waits for the acknowledge to settle low
  always_ff @(posedge hclk) begin
    if (hrst_n && fabric_valid && fabric_ready) begin
      request_write_q <= fabric_write;
      request_index_q <= fabric_index;
      request_wdata_q <= fabric_wdata;
    end
  end

  // answer taken while the acknowledge is up
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      fabric_rdata <= 32'd0;
    end
    else if (fabric_state == FABRIC_REQUEST && ack_sync) begin
      fabric_rdata <= ack_rdata_q;
    end
  end

  // core side synchronizer
  rpe_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // the synchronizer reads low for two cycles out of reset whatever the request
  // is, so the core arms only on a third low reading and never answers a request
  // held across its reset (the fabric drops that one)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_low_count <= 2'd0;
      core_armed_q <= 1'b0;
    end
    else begin
      if (request_sync) begin
        request_low_count <= 2'd0;
      end
      else if (!core_armed_q) begin
        request_low_count <= request_low_count + 2'd1;
      end
      if (!request_sync && request_low_count == 2'd2) begin
        core_armed_q <= 1'b1;
      end
    end
  end

  // core answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_valid <= 1'b0;
      ack_q <= 1'b0;
    end
    else begin
      core_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_armed_q && request_sync) begin
            core_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (core_done) begin
            ack_q <= request_sync;
            core_state <= request_sync ? CORE_ACK : CORE_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            ack_q <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_write <= 1'b0;
      core_index <= 4'd0;
      core_wdata <= 30'd0;
    end
    else if (core_state == CORE_IDLE && core_armed_q && request_sync) begin
      core_write <= request_write_q;
      core_index <= request_index_q;
      core_wdata <= request_wdata_q;
    end
  end

  // no reset, because the fabric can still be taking the word while a core reset
  // clears the acknowledge on its way across
  always_ff @(posedge clk) begin
    if (rst_n && core_state == CORE_BUSY && core_done) begin
      ack_rdata_q <= core_rdata;
    end
  end

endmodule
