// Four-state reset check of koala_mie
`timescale 1ns/10ps

module control_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int CONTROLS = 11;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;
  logic req_valid;
  wire  req_ready;
  logic [32:0] req_addr;
  logic req_update;
  logic [7:0] req_id;
  logic s_axi_awvalid;
  wire  s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  wire  s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire  s_axi_bvalid;
  logic s_axi_bready;
  wire  [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire  s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  wire  s_axi_rvalid;
  logic s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0] s_axi_rresp;
  wire  ctr_valid;
  wire  [63:0] ctr_value;
  wire  [7:0] ctr_id;
  wire  ctr_fail;
  wire  fetch_valid;
  wire  [32:0] fetch_addr;
  logic fetch_credit;
  logic fill_valid;
  logic [511:0] fill_data;
  logic fill_reencrypt;
  wire  fill_credit;
  wire  wb_valid;
  wire  [32:0] wb_addr;
  wire  [511:0] wb_data;
  wire  wb_reencrypt;
  wire  [63:0] wb_old_counter;
  wire  [63:0] wb_new_counter;
  logic wb_credit;

  koala_mie dut (.*);

  // control outputs, in the order of the names below
  wire [CONTROLS-1:0] controls = {req_ready, ctr_valid, fetch_valid, wb_valid, wb_reencrypt, fill_credit,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  string names [CONTROLS] = '{"req_ready", "ctr_valid", "fetch_valid", "wb_valid", "wb_reencrypt", "fill_credit",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};

  // clocks with aligned rising edges, axi_clk at half the rate
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #5;
      clk = 1'b0;
    end
  end

  integer cycle;
  integer unknown;
  integer checked;
  integer completions;
  integer reads;
  bit released;

  // check every control output in the middle of each cycle after reset
  always @(negedge clk) begin
    if (released) begin
      checked = checked + 1;
      if (checked % 100 == 0) begin
        $display("cycle %0d after reset", checked);
        $fflush;
      end
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
          if (unknown < 20)
            $display("UNKNOWN %s = %b in cycle %0d after reset", names[i], controls[CONTROLS-1-i], checked);
          unknown = unknown + 1;
        end
      end
      if (ctr_valid === 1'b1) begin
        completions = completions + 1;
        $display("completion id %0d fail %b in cycle %0d", ctr_id, ctr_fail, checked);
      end
      // a register transfer spans two core cycles, counted in the first
      if (axi_clk && s_axi_rvalid === 1'b1 && s_axi_rready) begin
        reads = reads + 1;
        $display("register read 0x%08h response %0d in cycle %0d", s_axi_rdata, s_axi_rresp, checked);
      end
    end
  end

  initial begin
    // hold both resets for their minimum length, with every input idle
    unknown = 0;
    checked = 0;
    completions = 0;
    reads = 0;
    released = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_addr = '0;
    req_update = 1'b0;
    req_id = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    fetch_credit = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_reencrypt = 1'b0;
    wb_credit = 1'b0;
    $display("holding rst_n for %0d cycles and axi_rst_n for %0d axi_clk cycles", CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES > 2 * AXI_RESET_CYCLES ? CORE_RESET_CYCLES : 2 * AXI_RESET_CYCLES) @(posedge clk);
    #2;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released");

    // read the ID register once the register domain is out of reset
    repeat (10) @(posedge axi_clk);
    #2;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h000;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #2;
    s_axi_arvalid = 1'b0;

    // send one verify to the disabled engine, which must fail it
    repeat (10) @(posedge clk);
    #2;
    req_valid = 1'b1;
    req_addr = 33'h1000;
    req_id = 8'd5;
    do @(posedge clk); while (req_ready !== 1'b1);
    #2;
    req_valid = 1'b0;

    // run idle to the end
    while (checked < RUN_CYCLES)
      @(posedge clk);
    $display("CONTROL cycles %0d unknown %0d completions %0d reads %0d", checked, unknown, completions, reads);
    $finish;
  end

  // stop a run whose handshakes never complete
  initial begin
    #((RUN_CYCLES + 200) * 10);
    $display("CONTROL timeout after %0d cycles, unknown %0d", checked, unknown);
    $finish;
  end

endmodule
