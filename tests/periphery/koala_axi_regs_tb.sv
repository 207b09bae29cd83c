// Register slave unit testbench
`timescale 1ns/1ps

module koala_axi_regs_tb;

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] REGION_BASE_LO = 12'h010;
  localparam logic [11:0] REGION_BASE_HI = 12'h014;
  localparam logic [11:0] REGION_SIZE_LO = 12'h018;
  localparam logic [11:0] REGION_SIZE_HI = 12'h01C;
  localparam logic [11:0] TREE_BASE_LO = 12'h020;
  localparam logic [11:0] TREE_BASE_HI = 12'h024;
  localparam logic [11:0] KEY_HASH_0 = 12'h030;
  localparam logic [11:0] KEY_CIPHER_0 = 12'h040;
  localparam logic [11:0] VERIFY_COUNT = 12'h050;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [32:0]  cfg_region_base;
  logic [32:0]  cfg_region_size;
  logic [32:0]  cfg_tree_base;
  logic [63:0]  key_hash;
  logic [127:0] key_cipher;
  logic         init_start;
  logic         status_enabled = 1'b0;
  logic         status_init_busy = 1'b0;
  logic [5:0]   count_pulse = '0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  koala_axi_regs dut (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cfg_region_base  (cfg_region_base),
    .cfg_region_size  (cfg_region_size),
    .cfg_tree_base    (cfg_tree_base),
    .key_hash         (key_hash),
    .key_cipher       (key_cipher),
    .init_start       (init_start),
    .status_enabled   (status_enabled),
    .status_init_busy (status_init_busy),
    .count_verify     (count_pulse[0]),
    .count_update     (count_pulse[1]),
    .count_miss       (count_pulse[2]),
    .count_fail       (count_pulse[3]),
    .count_transition (count_pulse[4]),
    .count_overflow   (count_pulse[5])
  );

  // Raise both clocks in one process so that every other core edge is an AXI edge.
  initial begin
    forever begin
      #0.5555;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.5555;
      clk = 1'b0;
    end
  end

  string phase = "reset";
  int    phase_errors = 0;
  int    passed = 0;
  int    failed = 0;
  int    init_pulses = 0;
  int    axi_reset_cycles = 0;
  int    core_reset_cycles = 0;
  logic  address_open = 1'b0;
  logic  data_open = 1'b0;
  logic  read_open = 1'b0;
  logic  held_bvalid = 1'b0;
  logic  held_rvalid = 1'b0;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  // model of the register contents
  logic [32:0]  model_region_base = '0;
  logic [32:0]  model_region_size = '0;
  logic [32:0]  model_tree_base = '0;
  logic [63:0]  model_hash = '0;
  logic [127:0] model_cipher = '0;
  logic [5:0][31:0] model_count = '0;

  // random event pulses
  bit drive_counts = 1'b0;
  logic [5:0] manual_counts = '0;
  int b_delay = 0;
  int r_delay = 0;

  task automatic report_error(input string message);
    phase_errors++;
    if (phase_errors <= 8) begin
      $display("  error [%s] at %0t: %s", phase, $time, message);
    end
  endtask

  task automatic begin_phase(input string name);
    phase = name;
    phase_errors = 0;
    $display("running %s", name);
  endtask

  task automatic end_phase();
    if (phase_errors == 0) begin
      passed++;
      $display("PASS axi_regs.%s", phase);
    end else begin
      failed++;
      $display("FAIL axi_regs.%s (%0d errors)", phase, phase_errors);
    end
  endtask

  // AXI write, order 0 both channels together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] resp);
    fork
      begin
        if (order == 2) repeat (2) @(posedge axi_clk);
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= addr;
        s_axi_awprot <= 3'($urandom);
        @(posedge axi_clk);
        while (!s_axi_awready) @(posedge axi_clk);
        s_axi_awvalid <= 1'b0;
      end
      begin
        if (order == 1) repeat (2) @(posedge axi_clk);
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= data;
        s_axi_wstrb <= strobe;
        @(posedge axi_clk);
        while (!s_axi_wready) @(posedge axi_clk);
        s_axi_wvalid <= 1'b0;
      end
    join
    if (b_delay == 0) s_axi_bready <= 1'b1;
    @(posedge axi_clk);
    while (!s_axi_bvalid) @(posedge axi_clk);
    if (b_delay != 0) begin
      repeat (b_delay) @(posedge axi_clk);
      s_axi_bready <= 1'b1;
      @(posedge axi_clk);
    end
    resp = s_axi_bresp;
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= addr;
    s_axi_arprot <= 3'($urandom);
    @(posedge axi_clk);
    while (!s_axi_arready) @(posedge axi_clk);
    s_axi_arvalid <= 1'b0;
    if (r_delay == 0) s_axi_rready <= 1'b1;
    @(posedge axi_clk);
    while (!s_axi_rvalid) @(posedge axi_clk);
    if (r_delay != 0) begin
      repeat (r_delay) @(posedge axi_clk);
      s_axi_rready <= 1'b1;
      @(posedge axi_clk);
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    s_axi_rready <= 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] resp;
    axi_write(addr, data, strobe, $urandom_range(2), resp);
    if (resp != OKAY) report_error($sformatf("write %h answered %0d", addr, resp));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (data !== expected || resp !== expected_resp) begin
      report_error($sformatf("read %h gave %h resp %0d, expected %h resp %0d", addr, data, resp, expected,
                             expected_resp));
    end
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) old_value[8*lane +: 8] = data[8*lane +: 8];
    end
    return old_value;
  endfunction

  // write one register and keep the model in step
  task automatic write_model(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] word;
    write_ok(addr, data, strobe);
    case (addr)
      REGION_BASE_LO: model_region_base[31:0] = merge_bytes(model_region_base[31:0], data, strobe);
      REGION_BASE_HI: if (strobe[0]) model_region_base[32] = data[0];
      REGION_SIZE_LO: begin
        word = merge_bytes(model_region_size[31:0], data, strobe);
        model_region_size[31:0] = {word[31:7], 7'd0};
      end
      REGION_SIZE_HI: if (strobe[0]) model_region_size[32] = data[0];
      TREE_BASE_LO: model_tree_base[31:0] = merge_bytes(model_tree_base[31:0], data, strobe);
      TREE_BASE_HI: if (strobe[0]) model_tree_base[32] = data[0];
      KEY_HASH_0, KEY_HASH_0 + 4: begin
        word = merge_bytes(model_hash[32*addr[2]+:32], data, strobe);
        model_hash[32*addr[2]+:32] = word;
      end
      KEY_CIPHER_0, KEY_CIPHER_0 + 4, KEY_CIPHER_0 + 8, KEY_CIPHER_0 + 12: begin
        word = merge_bytes(model_cipher[32*addr[3:2]+:32], data, strobe);
        model_cipher[32*addr[3:2]+:32] = word;
      end
      default: ;
    endcase
  endtask

  task automatic check_config_registers();
    expect_read(REGION_BASE_LO, model_region_base[31:0], OKAY);
    expect_read(REGION_BASE_HI, {31'd0, model_region_base[32]}, OKAY);
    expect_read(REGION_SIZE_LO, model_region_size[31:0], OKAY);
    expect_read(REGION_SIZE_HI, {31'd0, model_region_size[32]}, OKAY);
    expect_read(TREE_BASE_LO, model_tree_base[31:0], OKAY);
    expect_read(TREE_BASE_HI, {31'd0, model_tree_base[32]}, OKAY);
  endtask

  task automatic write_keys();
    for (int word = 0; word < 2; word++) write_model(KEY_HASH_0 + 12'(4 * word), $urandom, 4'hF);
    for (int word = 0; word < 4; word++) write_model(KEY_CIPHER_0 + 12'(4 * word), $urandom, 4'hF);
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [1:0] resp;
    axi_read(STATUS, value, resp);
  endtask

  task automatic expect_key_flags(input logic hash_valid, input logic cipher_valid);
    logic [31:0] value;
    read_status(value);
    if (value[3:2] !== {cipher_valid, hash_valid}) begin
      report_error($sformatf("key-valid flags %b, expected %b", value[3:2], {cipher_valid, hash_valid}));
    end
  endtask

  task automatic give_init(input int expected_pulses);
    int before_pulses;
    before_pulses = init_pulses;
    write_ok(CTRL, 32'h1, 4'h1);
    repeat (4) @(posedge clk);
    if (init_pulses - before_pulses != expected_pulses) begin
      report_error($sformatf("INIT gave %0d pulses, expected %0d", init_pulses - before_pulses, expected_pulses));
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    model_count = '0;
  endtask

  task automatic axi_reset(input int cycles);
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    repeat (cycles) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    model_region_base = '0;
    model_region_size = '0;
    model_tree_base = '0;
  endtask

  // init pulses and the copies they load
  always @(posedge clk) begin
    if (init_start) begin
      init_pulses++;
      if (cfg_region_base !== model_region_base || cfg_region_size !== model_region_size
          || cfg_tree_base !== model_tree_base || key_hash !== model_hash || key_cipher !== model_cipher) begin
        report_error("core copies differ from the registers at INIT");
      end
    end
  end

  // reset behaviour of both domains
  always @(posedge axi_clk) begin
    axi_reset_cycles = axi_rst_n ? 0 : axi_reset_cycles + 1;
    if (axi_reset_cycles > 0
        && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'd0) begin
      report_error("AXI channel open during the AXI reset");
    end
  end

  // one write and one read open at a time, responses held until taken
  always @(posedge axi_clk) begin : protocol
    if (!axi_rst_n) begin
      address_open = 1'b0;
      data_open = 1'b0;
      read_open = 1'b0;
    end else begin
      if ((address_open && s_axi_awready) || (data_open && s_axi_wready) || (read_open && s_axi_arready)) begin
        report_error("channel ready while a transfer is open");
      end
      if (held_bvalid && (!s_axi_bvalid || s_axi_bresp !== held_bresp)) report_error("B response changed");
      if (held_rvalid && (!s_axi_rvalid || s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp)) begin
        report_error("R response changed");
      end
      if (s_axi_awvalid && s_axi_awready) address_open = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_open = 1'b1;
      if (s_axi_arvalid && s_axi_arready) read_open = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        address_open = 1'b0;
        data_open = 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) read_open = 1'b0;
    end
    held_bvalid = axi_rst_n && s_axi_bvalid && !s_axi_bready;
    held_bresp = s_axi_bresp;
    held_rvalid = axi_rst_n && s_axi_rvalid && !s_axi_rready;
    held_rdata = s_axi_rdata;
    held_rresp = s_axi_rresp;
  end

  always @(posedge clk) begin
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 1
        && {init_start, cfg_region_base, cfg_region_size, cfg_tree_base, key_hash, key_cipher} !== '0) begin
      report_error("core copies not cleared by the core reset");
    end
  end

  // event pulses
  always @(posedge clk) begin
    if (rst_n) begin
      for (int event_index = 0; event_index < 6; event_index++) begin
        if (count_pulse[event_index]) model_count[event_index] = model_count[event_index] + 32'd1;
      end
    end
    count_pulse <= drive_counts ? 6'($urandom) : manual_counts;
  end

  task automatic check_counters();
    for (int event_index = 0; event_index < 6; event_index++) begin
      expect_read(VERIFY_COUNT + 12'(4 * event_index), model_count[event_index], OKAY);
    end
  endtask

  initial begin
    #400000;
    $display("FAIL axi_regs.watchdog");
    $display("axi_regs: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [1:0]  resp;
    logic [11:0] address;
    logic [3:0]  strobe;
    int          pulses;
    logic [32:0] copied_base;
    logic [32:0] copied_size;
    logic [63:0] copied_hash;
    logic [127:0] copied_cipher;
    logic [31:0] data;
    logic [11:0] unmapped[10];

    // reset values
    begin_phase("reset_values");
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_arvalid <= 1'b1;
    repeat (20) @(posedge clk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    rst_n <= 1'b1;
    @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    repeat (2) @(posedge axi_clk);
    expect_read(ID, 32'h4B4D_4945, OKAY);
    expect_read(CTRL, 32'd0, OKAY);
    expect_read(STATUS, 32'd0, OKAY);
    check_config_registers();
    for (int word = 0; word < 2; word++) expect_read(KEY_HASH_0 + 12'(4 * word), 32'd0, OKAY);
    for (int word = 0; word < 4; word++) expect_read(KEY_CIPHER_0 + 12'(4 * word), 32'd0, OKAY);
    check_counters();
    end_phase();

    // every read-write register with whole words
    begin_phase("read_write");
    for (int round = 0; round < 4; round++) begin
      write_model(REGION_BASE_LO, $urandom, 4'hF);
      write_model(REGION_BASE_HI, $urandom, 4'hF);
      write_model(REGION_SIZE_LO, $urandom, 4'hF);
      write_model(REGION_SIZE_HI, $urandom, 4'hF);
      write_model(TREE_BASE_LO, $urandom, 4'hF);
      write_model(TREE_BASE_HI, $urandom, 4'hF);
      check_config_registers();
    end
    write_model(REGION_SIZE_LO, 32'hFFFF_FFFF, 4'hF);
    expect_read(REGION_SIZE_LO, 32'hFFFF_FF80, OKAY);
    write_model(REGION_BASE_HI, 32'hFFFF_FFFF, 4'hF);
    expect_read(REGION_BASE_HI, 32'h1, OKAY);
    end_phase();

    // byte strobes
    begin_phase("strobes");
    for (int round = 0; round < 40; round++) begin
      case ($urandom_range(5))
        0: address = REGION_BASE_LO;
        1: address = REGION_BASE_HI;
        2: address = REGION_SIZE_LO;
        3: address = REGION_SIZE_HI;
        4: address = TREE_BASE_LO;
        default: address = TREE_BASE_HI;
      endcase
      write_model(address, $urandom, 4'($urandom));
      check_config_registers();
    end
    write_model(REGION_BASE_HI, 32'h0, 4'hE);
    check_config_registers();
    end_phase();

    // read-only and write-only words
    begin_phase("access_types");
    write_ok(ID, 32'h0, 4'hF);
    expect_read(ID, 32'h4B4D_4945, OKAY);
    write_ok(STATUS, 32'hFFFF_FFFF, 4'hF);
    expect_read(STATUS, 32'h0, OKAY);
    for (int event_index = 0; event_index < 6; event_index++) begin
      write_ok(VERIFY_COUNT + 12'(4 * event_index), 32'hFFFF_FFFF, 4'hF);
    end
    check_counters();
    write_model(KEY_HASH_0, 32'hDEAD_BEEF, 4'hF);
    expect_read(KEY_HASH_0, 32'd0, OKAY);
    write_model(KEY_CIPHER_0 + 12, 32'hDEAD_BEEF, 4'hF);
    expect_read(KEY_CIPHER_0 + 12, 32'd0, OKAY);
    write_ok(CTRL, 32'h0, 4'hF);
    expect_read(CTRL, 32'd0, OKAY);
    expect_read(REGION_BASE_LO + 12'd3, model_region_base[31:0], OKAY);
    check_config_registers();
    end_phase();

    // unmapped words answer SLVERR and change nothing
    begin_phase("slverr");
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h02C;
    unmapped[3] = 12'h038;
    unmapped[4] = 12'h03C;
    unmapped[5] = 12'h068;
    unmapped[6] = 12'h06C;
    unmapped[7] = 12'h100;
    unmapped[8] = 12'h810;
    unmapped[9] = 12'hFFC;
    for (int item = 0; item < 10; item++) begin
      expect_read(unmapped[item], 32'd0, SLVERR);
      axi_write(unmapped[item], 32'hFFFF_FFFF, 4'hF, item % 3, resp);
      if (resp != SLVERR) report_error($sformatf("write %h answered %0d", unmapped[item], resp));
    end
    check_config_registers();
    expect_key_flags(1'b0, 1'b0);
    expect_read(ID, 32'h4B4D_4945, OKAY);
    end_phase();

    // address and data in every order, back to back, with and without response stalls
    begin_phase("back_to_back");
    for (int stall = 0; stall < 3; stall++) begin
      b_delay = stall;
      r_delay = stall;
      for (int round = 0; round < 30; round++) begin
        case ($urandom_range(2))
          0: address = REGION_BASE_LO;
          1: address = TREE_BASE_LO;
          default: address = REGION_SIZE_LO;
        endcase
        strobe = 4'($urandom);
        data = $urandom;
        axi_write(address, data, strobe, round % 3, resp);
        if (resp != OKAY) report_error("write not OKAY");
        case (address)
          REGION_BASE_LO: model_region_base[31:0] = merge_bytes(model_region_base[31:0], data, strobe);
          TREE_BASE_LO: model_tree_base[31:0] = merge_bytes(model_tree_base[31:0], data, strobe);
          default: model_region_size[31:7] = merge_bytes(model_region_size[31:0], data, strobe) >> 7;
        endcase
        expect_read(address, address == REGION_BASE_LO ? model_region_base[31:0]
                             : address == TREE_BASE_LO ? model_tree_base[31:0] : model_region_size[31:0], OKAY);
        expect_read(ID, 32'h4B4D_4945, OKAY);
      end
    end
    b_delay = 0;
    r_delay = 0;
    end_phase();

    // keys and INIT
    begin_phase("init");
    core_reset(16);
    write_model(REGION_BASE_LO, 32'h0100_0000, 4'hF);
    write_model(REGION_SIZE_LO, 32'h0080_0000, 4'hF);
    write_model(TREE_BASE_LO, 32'h4000_0000, 4'hF);
    expect_key_flags(1'b0, 1'b0);
    give_init(0);
    write_model(KEY_HASH_0, $urandom, 4'hF);
    expect_key_flags(1'b0, 1'b0);
    write_model(KEY_HASH_0 + 4, $urandom, 4'h7);
    expect_key_flags(1'b0, 1'b0);
    write_model(KEY_HASH_0 + 4, $urandom, 4'h8);
    expect_key_flags(1'b1, 1'b0);
    give_init(0);
    for (int word = 0; word < 3; word++) write_model(KEY_CIPHER_0 + 12'(4 * word), $urandom, 4'hF);
    write_model(KEY_CIPHER_0 + 12, $urandom, 4'h0);
    expect_key_flags(1'b1, 1'b0);
    write_model(KEY_CIPHER_0 + 12, $urandom, 4'hB);
    expect_key_flags(1'b1, 1'b0);
    give_init(0);
    write_model(KEY_CIPHER_0 + 12, $urandom, 4'h4);
    expect_key_flags(1'b1, 1'b1);

    // refuse INIT while enabled or busy, or without bit 0
    @(posedge clk);
    status_enabled <= 1'b1;
    give_init(0);
    status_enabled <= 1'b0;
    status_init_busy <= 1'b1;
    give_init(0);
    status_init_busy <= 1'b0;
    write_ok(CTRL, 32'hFFFF_FFFE, 4'hF);
    write_ok(CTRL, 32'h1, 4'hE);
    repeat (4) @(posedge clk);
    if (init_pulses != 0) report_error("INIT taken without bit 0");
    expect_key_flags(1'b1, 1'b1);

    // accept INIT once, with copies taken and flags cleared
    give_init(1);
    expect_key_flags(1'b0, 1'b0);
    status_init_busy <= 1'b1;
    copied_base = cfg_region_base;
    copied_size = cfg_region_size;
    copied_hash = key_hash;
    copied_cipher = key_cipher;
    write_model(REGION_BASE_LO, 32'h0200_0000, 4'hF);
    write_model(KEY_HASH_0, 32'h5555_5555, 4'hF);
    @(posedge clk);
    status_init_busy <= 1'b0;
    status_enabled <= 1'b1;
    write_keys();
    give_init(0);
    if (key_hash !== copied_hash || key_cipher !== copied_cipher) report_error("keys changed after INIT");

    // refuse a second INIT before a core reset, whatever the status says
    @(posedge clk);
    status_enabled <= 1'b0;
    give_init(0);
    @(posedge clk);
    status_enabled <= 1'b1;
    write_model(REGION_SIZE_HI, 32'h1, 4'hF);
    if (cfg_region_base !== copied_base || cfg_region_size !== copied_size) begin
      report_error("core copy changed while enabled");
    end
    check_config_registers();
    expect_read(STATUS, {27'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1}, OKAY);
    end_phase();

    // key-valid flags live until a core reset
    begin_phase("key_valid_core_reset");
    axi_reset(8);
    expect_key_flags(1'b1, 1'b1);
    check_config_registers();
    core_reset(16);
    @(posedge clk);
    status_enabled <= 1'b0;
    expect_key_flags(1'b0, 1'b0);
    write_model(REGION_BASE_LO, 32'h0300_0000, 4'hF);
    check_config_registers();

    // key writes during a core reset do not count
    @(posedge clk);
    rst_n <= 1'b0;
    write_keys();
    read_status(value);
    if (value[4] !== 1'b1) report_error("CORE_RESET not set during the core reset");
    if (value[3:2] !== 2'b00) report_error("keys became valid during the core reset");
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    expect_key_flags(1'b0, 1'b0);
    give_init(0);
    write_keys();
    expect_key_flags(1'b1, 1'b1);
    give_init(1);
    end_phase();

    // AXI reset alone around a write never adds a write
    begin_phase("axi_reset_write");
    core_reset(16);
    for (int word = 0; word < 2; word++) write_model(KEY_HASH_0 + 12'(4 * word), $urandom, 4'hF);
    for (int word = 0; word < 3; word++) write_model(KEY_CIPHER_0 + 12'(4 * word), $urandom, 4'hF);
    expect_key_flags(1'b1, 1'b0);

    // reset with only the address taken
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= KEY_CIPHER_0 + 12;
    @(posedge axi_clk);
    while (!s_axi_awready) @(posedge axi_clk);
    s_axi_awvalid <= 1'b0;
    axi_reset(8);
    expect_key_flags(1'b1, 1'b0);

    // reset seen at the edge that would raise the strobe
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= KEY_CIPHER_0 + 12;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= 32'h1234_5678;
    s_axi_wstrb <= 4'hF;
    @(posedge axi_clk);
    while (!s_axi_awready) @(posedge axi_clk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    axi_rst_n <= 1'b0;
    repeat (8) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    model_region_base = '0;
    model_region_size = '0;
    model_tree_base = '0;
    expect_key_flags(1'b1, 1'b0);

    // reset seen one edge after the strobe rose: the write counts once
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= KEY_CIPHER_0 + 12;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= 32'h8765_4321;
    s_axi_wstrb <= 4'hF;
    model_cipher[127:96] = 32'h8765_4321;
    @(posedge axi_clk);
    while (!s_axi_awready) @(posedge axi_clk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    repeat (8) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    expect_key_flags(1'b1, 1'b1);

    // reset after a whole INIT write adds no second INIT
    write_model(REGION_BASE_LO, 32'h0500_0000, 4'hF);
    pulses = init_pulses;
    write_ok(CTRL, 32'h1, 4'h1);
    axi_reset(8);
    repeat (8) @(posedge clk);
    if (init_pulses != pulses + 1) report_error($sformatf("%0d INIT pulses", init_pulses - pulses));

    // a write offered during the reset is taken in the first cycle after it
    write_keys();
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= TREE_BASE_LO;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= 32'hCAFE_F00D;
    s_axi_wstrb <= 4'hF;
    axi_rst_n <= 1'b0;
    repeat (8) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    model_region_base = '0;
    model_region_size = '0;
    model_tree_base = 33'h0_CAFE_F00D;
    @(posedge axi_clk);
    if (s_axi_awready) report_error("address taken in the last reset cycle");
    @(posedge axi_clk);
    if (!s_axi_awready || !s_axi_wready) report_error("write not taken in the first cycle after the reset");
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    @(posedge axi_clk);
    while (!s_axi_bvalid) @(posedge axi_clk);
    s_axi_bready <= 1'b0;
    check_config_registers();
    expect_key_flags(1'b1, 1'b1);
    end_phase();

    // A write counts only if the core is out of reset at the second core edge of its strobe,
    // which is the third core edge after the transfer (release after at most 2 cycles).
    begin_phase("core_reset_strobe");
    for (int offset = 0; offset < 6; offset++) begin
      @(posedge clk);
      rst_n <= 1'b0;
      s_axi_bready <= 1'b1;
      repeat (16) @(posedge clk);
      data = $urandom;
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= KEY_HASH_0;
      s_axi_wvalid <= 1'b1;
      s_axi_wdata <= data;
      s_axi_wstrb <= 4'hF;
      @(posedge axi_clk);
      while (!s_axi_awready) @(posedge axi_clk);
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      repeat (offset) @(posedge clk);
      rst_n <= 1'b1;
      if (offset <= 2) model_hash[31:0] = data;
      repeat (8) @(posedge clk);
      write_model(KEY_HASH_0 + 4, $urandom, 4'hF);
      expect_key_flags(offset <= 2, 1'b0);
    end
    end_phase();

    // event counters
    begin_phase("counters");
    drive_counts = 1'b1;
    r_delay = 3;
    for (int event_index = 0; event_index < 6; event_index++) begin
      axi_read(VERIFY_COUNT + 12'(4 * event_index), value, resp);
    end
    r_delay = 0;
    repeat (3000) @(posedge clk);
    drive_counts = 1'b0;
    repeat (2) @(posedge clk);
    check_counters();
    force dut.verify_count = 32'hFFFF_FFFE;
    force dut.overflow_count = 32'hFFFF_FFFF;
    @(negedge clk);
    release dut.verify_count;
    release dut.overflow_count;
    manual_counts = 6'b100001;
    @(negedge clk);
    manual_counts = 6'b000001;
    repeat (2) @(negedge clk);
    manual_counts = 6'b000000;
    repeat (3) @(posedge clk);
    model_count[0] = 32'd1;
    model_count[5] = 32'd0;
    check_counters();
    drive_counts = 1'b1;
    repeat (200) @(posedge clk);
    core_reset(16);
    repeat (20) @(posedge clk);
    drive_counts = 1'b0;
    repeat (2) @(posedge clk);
    check_counters();
    end_phase();

    // status inputs
    begin_phase("status");
    for (int pattern = 0; pattern < 4; pattern++) begin
      @(posedge clk);
      status_enabled <= pattern[0];
      status_init_busy <= pattern[1];
      repeat (2) @(posedge clk);
      read_status(value);
      if (value[1:0] !== 2'(pattern) || value[4] !== 1'b0) report_error($sformatf("STATUS %h", value));
    end
    status_enabled <= 1'b0;
    status_init_busy <= 1'b0;
    end_phase();

    // clear the keys on either test pin, keep them clear after it falls, and take new keys
    begin_phase("test_pins");
    for (int pin = 0; pin < 2; pin++) begin
      core_reset(16);
      model_hash = '0;
      model_cipher = '0;
      repeat (4) @(posedge clk);
      write_keys();
      repeat (4) @(posedge clk);
      if (key_hash !== model_hash || key_cipher !== model_cipher) report_error("keys not written");
      @(posedge clk);
      if (pin == 0) test_mode <= 1'b1;
      else scan_en <= 1'b1;
      @(posedge clk);
      @(posedge clk);
      if (key_hash !== '0 || key_cipher !== '0) begin
        report_error($sformatf("keys not cleared with %s at 1", pin == 0 ? "test_mode" : "scan_en"));
      end
      test_mode <= 1'b0;
      scan_en <= 1'b0;
      repeat (4) @(posedge clk);
      if (key_hash !== '0 || key_cipher !== '0) report_error("keys not zero after the test pin fell");
      model_hash = '0;
      model_cipher = '0;
      write_keys();
      repeat (4) @(posedge clk);
      if (key_hash !== model_hash || key_cipher !== model_cipher) report_error("keys not written after the test");
    end
    end_phase();

    $display("axi_regs: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
