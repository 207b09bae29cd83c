// AXI4-Lite register driver
`timescale 1ns/1ps

module koala_tb_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic [2:0]  s_axi_awprot,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  output logic [2:0]  s_axi_arprot,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  import koala_tb_pkg::*;

  localparam int TRANSFER_TIMEOUT = 200;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
  } transfer_t;

  event drive_point;
  event sample_point;
  int reset_samples = 0;

  // queue of transfers, served one at a time
  transfer_t transfers [$];
  transfer_t history [longint];
  longint submitted = 0;
  longint served = 0;
  logic [31:0] read_data [longint];
  logic [1:0] responses [longint];
  bit aborts [longint];

  // hold valids through a reset
  bit hold_through_reset = 1'b0;
  bit offer_at_release = 1'b0;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
  end

  // drive half a core cycle after the rising edge, sample just before the next one
  always begin
    @(posedge axi_clk);
    #(0.5 * clock_period_ns);
    -> drive_point;
    #(1.4 * clock_period_ns);
    -> sample_point;
  end

  // Allow two edges for a reset to reach the output flops, then no channel may accept or offer a transfer.
  always @(sample_point) begin
    if (!axi_rst_n)
      reset_samples++;
    else
      reset_samples = 0;
    if (reset_samples > 2) begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
        bench_error("an AXI channel accepts a transfer while axi_rst_n is asserted");
      if (s_axi_bvalid || s_axi_rvalid)
        bench_error("AXI bvalid or rvalid is asserted while axi_rst_n is asserted");
    end
  end

  function longint submit(input bit write_transfer, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input int order);
    transfer_t transfer;
    transfer.write = write_transfer;
    transfer.address = address;
    transfer.data = data;
    transfer.strobe = strobe;
    transfer.order = order;
    transfers.push_back(transfer);
    submitted++;
    history[submitted] = transfer;
    return submitted;
  endfunction

  // With offer_at_release set, a transfer queued during a reset is offered as the reset ends, in the first cycle
  // after it. Otherwise it starts at once and is dropped by the reset.
  always begin
    transfer_t transfer;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    bit at_release;
    while (transfers.size() == 0)
      @(sample_point);
    transfer = transfers.pop_front();
    data = '0;
    at_release = offer_at_release && !axi_rst_n;
    if (at_release)
      @(posedge axi_rst_n);
    if (transfer.write)
      write(transfer.address, transfer.data, transfer.strobe, transfer.order, at_release, response, aborted);
    else
      read(transfer.address, at_release, data, response, aborted);
    served++;
    read_data[served] = data;
    responses[served] = response;
    aborts[served] = aborted;
  end

  task automatic idle_channels();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // order 0 sends address and data together, 1 address first, 2 data first
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input bit at_release, output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    int address_wait;
    int data_wait;
    int ready_wait;
    int cycles;
    logic [2:0] protection;
    protection = 3'($urandom);
    address_done = 1'b0;
    data_done = 1'b0;
    address_wait = (order == 2) ? 1 + $urandom_range(2) : 0;
    data_wait = (order == 1) ? 1 + $urandom_range(2) : 0;
    ready_wait = $urandom_range(2);
    response = 2'b11;
    aborted = 1'b0;
    cycles = 0;
    if (!at_release)
      @(drive_point);
    forever begin
      s_axi_awvalid = !address_done && address_wait == 0;
      s_axi_awaddr = address;
      s_axi_awprot = protection;
      s_axi_wvalid = !data_done && data_wait == 0;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_bready = address_done && data_done && ready_wait == 0;
      @(sample_point);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_bvalid && !(address_done && data_done))
        bench_error($sformatf("AXI write response to %h before its address and data were accepted", address));
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      if (address_done && data_done && ready_wait > 0)
        ready_wait--;
      cycles++;
      if (cycles > TRANSFER_TIMEOUT) begin
        bench_error($sformatf("AXI write to %h does not complete", address));
        aborted = 1'b1;
        break;
      end
      @(drive_point);
    end
    if (!(aborted && hold_through_reset)) begin
      @(drive_point);
      idle_channels();
    end
  endtask

  task automatic read(input logic [11:0] address, input bit at_release, output logic [31:0] data,
                      output logic [1:0] response, output bit aborted);
    bit address_done;
    int ready_wait;
    int cycles;
    logic [2:0] protection;
    protection = 3'($urandom);
    address_done = 1'b0;
    ready_wait = $urandom_range(2);
    data = '0;
    response = 2'b11;
    aborted = 1'b0;
    cycles = 0;
    if (!at_release)
      @(drive_point);
    forever begin
      s_axi_arvalid = !address_done;
      s_axi_araddr = address;
      s_axi_arprot = protection;
      s_axi_rready = address_done && ready_wait == 0;
      @(sample_point);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_rvalid && !address_done)
        bench_error($sformatf("AXI read data for %h before its address was accepted", address));
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      if (s_axi_arvalid && s_axi_arready)
        address_done = 1'b1;
      if (address_done && ready_wait > 0)
        ready_wait--;
      cycles++;
      if (cycles > TRANSFER_TIMEOUT) begin
        bench_error($sformatf("AXI read of %h does not complete", address));
        aborted = 1'b1;
        break;
      end
      @(drive_point);
    end
    if (!(aborted && hold_through_reset)) begin
      @(drive_point);
      idle_channels();
    end
  endtask

endmodule
