// Top with a request-ready register that has no reset, so it is unknown for
// the first cycles after reset
module koala_mie (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // west request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [32:0]  req_addr,
  input  logic         req_update,
  input  logic [7:0]   req_id,

  // AXI4-Lite register port
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // east counter port
  output logic         ctr_valid,
  output logic [63:0]  ctr_value,
  output logic [7:0]   ctr_id,
  output logic         ctr_fail,

  // east fetch, read return and writeback ports
  output logic         fetch_valid,
  output logic [32:0]  fetch_addr,
  input  logic         fetch_credit,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  input  logic         fill_reencrypt,
  output logic         fill_credit,
  output logic         wb_valid,
  output logic [32:0]  wb_addr,
  output logic [511:0] wb_data,
  output logic         wb_reencrypt,
  output logic [63:0]  wb_old_counter,
  output logic [63:0]  wb_new_counter,
  input  logic         wb_credit
);

  logic [2:0] count_q;
  logic       ready_q;
  logic       axi_ready_q;
  logic       read_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (count_q != 3'd7) begin
      count_q <= count_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (count_q == 3'd6) begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= req_valid && ready_q;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_ready_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      axi_ready_q <= 1'b1;
      read_q <= s_axi_arvalid && axi_ready_q;
    end
  end

  assign req_ready = ready_q;
  assign ctr_valid = done_q;
  assign ctr_value = '0;
  assign ctr_id = 8'd5;
  assign ctr_fail = 1'b1;
  assign fetch_valid = 1'b0;
  assign fetch_addr = '0;
  assign fill_credit = 1'b0;
  assign wb_valid = 1'b0;
  assign wb_addr = '0;
  assign wb_data = '0;
  assign wb_reencrypt = 1'b0;
  assign wb_old_counter = '0;
  assign wb_new_counter = '0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = '0;
  assign s_axi_arready = axi_ready_q;
  assign s_axi_rvalid = read_q;
  assign s_axi_rdata = 32'h4B4D4945;
  assign s_axi_rresp = '0;
  assign scan_out = '0;

endmodule
