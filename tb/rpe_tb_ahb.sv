`timescale 1ns/1ps

module rpe_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  output int          error_count
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int BATCH = 32;

  // a batch of transfers, run back to back once requested
  int          batch_count = 0;
  int          batch_requested = 0;
  int          batch_finished = 0;
  bit          batch_write [BATCH];
  bit          batch_idle [BATCH];
  bit          batch_dut [BATCH];
  logic [11:0] batch_addr [BATCH];
  logic [2:0]  batch_size [BATCH];
  logic [31:0] batch_wdata [BATCH];
  int          batch_waits [BATCH];
  logic [31:0] batch_rdata [BATCH];
  int          batch_resp [BATCH];
  int          batch_wait_states [BATCH];
  realtime     batch_start [BATCH];

  bit          active = 1'b0;
  int          issue = 0;
  int          data = -1;
  int          dummy_left = 0;
  bit          error_first = 1'b0;

  // data phase owner, which selects the bus hready
  bit          data_dut = 1'b0;
  bit          other_ready = 1'b1;

  assign hready = data_dut ? hreadyout : other_ready;

  initial begin
    error_count = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= 10)
      $display("error: ahb %0t: %s", $realtime, message);
  endfunction

  function automatic void clear();
    batch_count = 0;
  endfunction

  function automatic void add(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                              bit to_dut = 1'b1, int waits = 0, bit idle = 1'b0);
    batch_write[batch_count] = write;
    batch_idle[batch_count] = idle;
    batch_dut[batch_count] = to_dut;
    batch_addr[batch_count] = addr;
    batch_size[batch_count] = size;
    batch_wdata[batch_count] = wdata;
    batch_waits[batch_count] = waits;
    batch_rdata[batch_count] = '0;
    batch_resp[batch_count] = RESP_ABORTED;
    batch_wait_states[batch_count] = 0;
    batch_start[batch_count] = 0;
    batch_count++;
  endfunction

  function automatic void abort();
    active = 1'b0;
    data = -1;
    batch_finished = batch_requested;
    data_dut = 1'b0;
    other_ready = 1'b1;
  endfunction

  // address phase and write data between the edges. In reset an AHB-Lite master drives IDLE at once, and
  // this one drives zero write data.
  always @(negedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      if (active || batch_requested != batch_finished)
        abort();
      data_dut = 1'b0;
      other_ready = 1'b1;
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
      hwdata <= '0;
    end else begin
      if (!active && batch_requested != batch_finished) begin
        active = 1'b1;
        issue = 0;
        data = -1;
        error_first = 1'b0;
      end

      // the data phase owner changes between the edges, so the slave samples a settled hready
      data_dut = active && data >= 0 && (batch_dut[data] || batch_idle[data]);
      other_ready = !(active && data >= 0 && !data_dut && dummy_left > 0);
      if (active && issue < batch_count) begin
        hsel <= batch_dut[issue] || batch_idle[issue];
        haddr <= batch_addr[issue];
        htrans <= batch_idle[issue] ? 2'b00 : 2'b10;
        hwrite <= batch_write[issue];
        hsize <= batch_size[issue];
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
      end
      if (active && data >= 0 && batch_write[data])
        hwdata <= batch_wdata[data];
    end
  end

  // the address phase of a transfer overlaps the data phase of the one before
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (active)
        abort();
    end else if (active) begin
      if (data >= 0 && data_dut) begin
        if (hready) begin
          batch_rdata[data] = hrdata;
          batch_resp[data] = hresp ? RESP_ERROR : RESP_OKAY;
          if (hresp && !error_first)
            report($sformatf("ERROR response to %03x without its first cycle", batch_addr[data]));
          if (batch_idle[data] && (hresp || batch_wait_states[data] != 0))
            report("an IDLE transfer did not get a zero wait state OKAY");
          error_first = 1'b0;
        end else begin
          batch_wait_states[data]++;
          if (error_first)
            report($sformatf("ERROR response to %03x longer than two cycles", batch_addr[data]));
          error_first = hresp;
        end
      end else if (data >= 0) begin
        if (hready) begin
          batch_resp[data] = RESP_OKAY;
        end else begin
          batch_wait_states[data]++;
          dummy_left--;
        end
      end

      if (hready) begin
        if (issue < batch_count) begin
          data = issue;
          batch_start[data] = $realtime;
          dummy_left = batch_waits[data];
          issue++;
        end else begin
          data = -1;
        end
      end

      if (issue >= batch_count && data < 0) begin
        active = 1'b0;
        batch_finished = batch_requested;
      end
    end
  end

endmodule
