module rpe_ahb_regs (
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // core register access
  output logic        fabric_valid,
  input  logic        fabric_ready,
  output logic        fabric_write,
  output logic [3:0]  fabric_index,
  output logic [29:0] fabric_wdata,
  input  logic        fabric_done,
  input  logic        fabric_abort,
  input  logic [31:0] fabric_rdata,
  input  logic        fabric_core_up,
  input  logic        fabric_core_loaded
);

  localparam logic [31:0] ID_VALUE = 32'h5250_0001;

  localparam logic [2:0] AHB_IDLE = 3'd0;
  localparam logic [2:0] AHB_ERROR = 3'd1;
  localparam logic [2:0] AHB_ERROR_END = 3'd2;
  localparam logic [2:0] AHB_CORE = 3'd3;
  localparam logic [2:0] AHB_BUSY = 3'd4;

  logic [2:0]  ahb_state;
  logic        access_write_q;
  logic [3:0]  access_index_q;

  logic [29:0] meta_file [8];
  logic        fabric_loaded_q;
  logic [2:0]  reload_index_q;
  logic        reload_owner_q;
  logic        reload_write_q;

  logic        transfer;
  logic        front_open;
  logic        id_read;
  logic        size_ok;
  logic        mapped;
  logic        reload_needed;
  logic        reload_push;
  logic        reload_clear;
  logic        reload_launch;
  logic        ahb_launch;
  logic        ahb_refuse;
  logic        reload_done;
  logic        reload_abort;
  logic        ahb_done;
  logic        ahb_abort;

  // address phase decode
  assign transfer = hsel && hready && htrans[1];
  assign size_ok = hsize == 3'b010;
  assign mapped = haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0 && haddr[5:4] != 2'b01;
  assign front_open = ahb_state == AHB_IDLE || ahb_state == AHB_ERROR_END || (!hrst_n && hready);
  assign id_read = front_open && transfer && size_ok && mapped && !hwrite && haddr[5:2] == 4'd0;

  // the fabric file is the configuration of record unless the fabric alone was
  // reset, and then it is read back from the core first. a core that needs the
  // configuration before that read-back ends means both sides lost it, so the
  // file returns to its reset values before it is written to the core
  assign reload_needed = fabric_core_up && (!fabric_core_loaded || !fabric_loaded_q);
  assign reload_push = !fabric_core_loaded;
  assign reload_clear = fabric_ready && reload_needed && reload_push && !fabric_loaded_q;
  assign reload_launch = fabric_ready && reload_needed && !reload_clear;

  // bus transfers to core registers yield to the reload
  assign ahb_launch = ahb_state == AHB_CORE && fabric_ready && fabric_core_up && !reload_needed;
  assign ahb_refuse = ahb_state == AHB_CORE && fabric_ready && !fabric_core_up;

  assign reload_done = fabric_done && reload_owner_q;
  assign reload_abort = fabric_abort && reload_owner_q;
  assign ahb_done = fabric_done && !reload_owner_q;
  assign ahb_abort = fabric_abort && !reload_owner_q;

  // request to the core
  always_comb begin
    fabric_valid = reload_launch || ahb_launch;
    if (reload_launch) begin
      fabric_write = reload_push;
      fabric_index = {1'b1, reload_index_q};
      fabric_wdata = meta_file[reload_index_q];
    end
    else begin
      fabric_write = access_write_q;
      fabric_index = access_index_q;
      fabric_wdata = hwdata[29:0];
    end
  end

  // reload sequence
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      fabric_loaded_q <= 1'b0;
      reload_index_q <= 3'd0;
      reload_owner_q <= 1'b0;
      reload_write_q <= 1'b0;
    end
    else begin
      if (reload_clear) begin
        fabric_loaded_q <= 1'b1;
        reload_index_q <= 3'd0;
      end
      else if (reload_launch) begin
        reload_owner_q <= 1'b1;
        reload_write_q <= reload_push;
      end
      else if (reload_done) begin
        reload_owner_q <= 1'b0;
        reload_index_q <= reload_index_q + 3'd1;
        if (!reload_write_q && reload_index_q == 3'd7) begin
          fabric_loaded_q <= 1'b1;
        end
      end
      else if (reload_abort) begin
        reload_owner_q <= 1'b0;
        reload_index_q <= 3'd0;
      end
      else if (fabric_ready && !reload_needed) begin
        reload_index_q <= 3'd0;
      end
    end
  end

  // fabric register file
  always_ff @(posedge hclk) begin
    for (int k = 0; k < 8; k++) begin
      if (!hrst_n || reload_clear) begin
        meta_file[k] <= 30'd0;
      end
      else if (reload_done && !reload_write_q && reload_index_q == 3'(k)) begin
        meta_file[k] <= fabric_rdata[29:0];
      end
      else if (ahb_done && access_write_q && access_index_q == {1'b1, 3'(k)}) begin
        meta_file[k] <= hwdata[29:0];
      end
    end
  end

  // the synchronized reset ends two cycles after hresetn, and a transfer that
  // starts in between must get wait states, not an OKAY, so the address phase is
  // decoded in reset too and a data phase that holds hready low is kept (the bus
  // holds hready high for the rest of a reset, which clears the state)
  always_ff @(posedge hclk) begin
    if (front_open) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      ahb_state <= AHB_IDLE;
      if (transfer) begin
        access_write_q <= hwrite;
        access_index_q <= haddr[5:2];
        if (!size_ok || !mapped) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
          ahb_state <= AHB_ERROR;
        end
        else if (haddr[5:2] != 4'd0) begin
          hreadyout <= 1'b0;
          ahb_state <= AHB_CORE;
        end
      end
    end
    else begin
      case (ahb_state)
        AHB_ERROR: begin
          hreadyout <= 1'b1;
          ahb_state <= AHB_ERROR_END;
        end
        AHB_CORE: begin
          if (ahb_refuse) begin
            hresp <= 1'b1;
            ahb_state <= AHB_ERROR;
          end
          else if (ahb_launch) begin
            ahb_state <= AHB_BUSY;
          end
        end
        default: begin
          if (ahb_done) begin
            hreadyout <= 1'b1;
            ahb_state <= AHB_IDLE;
          end
          else if (ahb_abort || !hrst_n) begin
            hresp <= 1'b1;
            ahb_state <= AHB_ERROR;
          end
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (id_read) begin
      hrdata <= ID_VALUE;
    end
    else if (!hrst_n) begin
      hrdata <= 32'd0;
    end
    else if (ahb_done && !access_write_q) begin
      hrdata <= fabric_rdata;
    end
  end

endmodule
