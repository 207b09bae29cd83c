// Top smoke test
`timescale 1ps / 1ps

module koala_mie_smoke;

  localparam int CLK_HALF = 556;
  localparam int FILL_LATENCY = 24;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [8:0] scan_out;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [32:0]  req_addr = '0;
  logic         req_update = 1'b0;
  logic [7:0]   req_id = '0;

  logic         awvalid = 1'b0;
  logic         awready;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [11:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  logic         ctr_valid;
  logic [63:0]  ctr_value;
  logic [7:0]   ctr_id;
  logic         ctr_fail;
  logic         fetch_valid;
  logic [32:0]  fetch_addr;
  logic         fetch_credit = 1'b0;
  logic         fill_valid = 1'b0;
  logic [511:0] fill_data = '0;
  logic         fill_credit;
  logic         wb_valid;
  logic [32:0]  wb_addr;
  logic [511:0] wb_data;
  logic         wb_reencrypt;
  logic [63:0]  wb_old_counter;
  logic [63:0]  wb_new_counter;
  logic         wb_credit = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(2 * CLK_HALF) axi_clk = !axi_clk;

  koala_mie dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_update    (req_update),
    .req_id        (req_id),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .ctr_valid     (ctr_valid),
    .ctr_value     (ctr_value),
    .ctr_id        (ctr_id),
    .ctr_fail      (ctr_fail),
    .fetch_valid   (fetch_valid),
    .fetch_addr    (fetch_addr),
    .fetch_credit  (fetch_credit),
    .fill_valid    (fill_valid),
    .fill_data      (fill_data),
    .fill_reencrypt (1'b0),
    .fill_credit    (fill_credit),
    .wb_valid       (wb_valid),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .wb_reencrypt   (wb_reencrypt),
    .wb_old_counter (wb_old_counter),
    .wb_new_counter (wb_new_counter),
    .wb_credit      (wb_credit)
  );

  // results
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("[%0d] pass: %s", cycle, name);
    end else begin
      failed++;
      $display("[%0d] FAIL: %s", cycle, name);
    end
  endtask

  // memory side: node lines and protected lines
  logic [511:0] memory [logic [32:0]];
  logic [32:0]  fetch_queue [$];
  longint       fetch_due [$];
  int           fill_credits = 0;
  int           fetches = 0;
  int           writebacks = 0;
  int           wb_credit_delay [$];
  bit           wb_hold = 0;

  // The memory side shares the core reset, so its queues and credits clear with it.
  always @(posedge clk) begin
    fetch_credit <= 1'b0;
    fill_valid <= 1'b0;
    wb_credit <= 1'b0;
    if (!rst_n) begin
      fill_credits = 0;
      fetch_queue.delete();
      fetch_due.delete();
      wb_credit_delay.delete();
    end
    if (fill_credit) fill_credits++;
    if (fetch_valid) begin
      fetch_queue.push_back(fetch_addr);
      fetch_due.push_back(cycle + FILL_LATENCY);
      fetches++;
    end
    if (fetch_queue.size() != 0 && fetch_due[0] <= cycle && fill_credits > 0) begin
      fill_valid <= 1'b1;
      fill_data <= memory.exists(fetch_queue[0]) ? memory[fetch_queue[0]] : 512'd0;
      void'(fetch_queue.pop_front());
      void'(fetch_due.pop_front());
      fill_credits--;
      fetch_credit <= 1'b1;
    end
    if (wb_valid) begin
      memory[wb_addr] = wb_data;
      writebacks++;
      wb_credit_delay.push_back(3);
    end
    if (wb_credit_delay.size() != 0 && !wb_hold) begin
      if (wb_credit_delay[0] == 0) begin
        wb_credit <= 1'b1;
        void'(wb_credit_delay.pop_front());
      end else begin
        wb_credit_delay[0]--;
      end
    end
  end

  // east completions
  logic [63:0] done_value [256];
  bit          done_fail [256];
  bit          done_seen [256];
  longint      done_cycle [256];
  longint      accept_cycle [256];

  // completions of one line, in order, while recording is on
  bit          recording = 0;
  logic [63:0] recorded [$];

  always @(posedge clk) begin
    if (ctr_valid && recording && ctr_id >= 8'd40 && ctr_id < 8'd140) begin
      recorded.push_back(ctr_fail ? 64'hFFFF_FFFF_FFFF_FFFF : ctr_value);
    end
    if (ctr_valid) begin
      done_value[ctr_id] = ctr_value;
      done_fail[ctr_id] = ctr_fail;
      done_seen[ctr_id] = 1;
      done_cycle[ctr_id] = cycle;
    end
    if (req_valid && req_ready) begin
      accept_cycle[req_id] = cycle;
    end
  end

  // trace the ports with +verbose
  bit verbose;
  initial verbose = $test$plusargs("verbose");

  always @(posedge clk) begin
    if (verbose) begin
      if (req_valid && req_ready) $display("[%0d] request id %0d addr %h update %0d", cycle, req_id, req_addr, req_update);
      if (ctr_valid) $display("[%0d] counter id %0d value %h fail %0d", cycle, ctr_id, ctr_value, ctr_fail);
      if (fetch_valid) $display("[%0d] fetch %h", cycle, fetch_addr);
      if (fill_valid) $display("[%0d] fill", cycle);
      if (wb_valid) $display("[%0d] writeback %h mac %h", cycle, wb_addr, wb_data[63:0]);
      if (awvalid && awready) $display("[%0d] axi aw %h", cycle, awaddr);
      if (arvalid && arready) $display("[%0d] axi ar %h", cycle, araddr);
      if (rvalid && rready) $display("[%0d] axi r %h", cycle, rdata);
    end
  end

  // fetches answered from the writeback station
  int station_answers = 0;
  logic [1:0] pin_last = 2'b00;

  always @(posedge clk) begin
    pin_last <= dut.victim_pin;
    if ((dut.victim_pin & ~pin_last) != 2'b00) station_answers++;
  end

  int transitions = 0;
  always @(posedge clk) if (dut.count_transition) transitions++;

  // trace the sequencer with +debug
  bit debug;
  initial debug = $test$plusargs("debug");

  always @(posedge clk) begin
    if (debug && dut.u_sequencer.response_valid) begin
      $display("[%0d]   rsp st %0d ev %0d op %0d int %0d rep %0d id %h node %0d/%0d orphans %0d..%0d leads %h free %0d res %0d",
               cycle, dut.u_sequencer.response_status, dut.u_sequencer.response_event, dut.u_sequencer.response_op,
               dut.u_sequencer.response_internal, dut.u_sequencer.response_replay, dut.u_sequencer.response_id,
               dut.u_sequencer.response_level, dut.u_sequencer.response_index, dut.u_sequencer.orphan_head,
               dut.u_sequencer.orphan_tail, dut.u_sequencer.orphan_lead,
               dut.u_sequencer.free_nodes, dut.u_sequencer.reserved);
    end
    if (debug && dut.u_sequencer.inj_valid && dut.u_sequencer.inj_ready) begin
      $display("[%0d]   inj op %0d node %0d/%0d minor %0d id %h int %0d rep %0d first %0d joins %0d complete %0d",
               cycle, dut.u_sequencer.inj_op, dut.u_sequencer.inj_level, dut.u_sequencer.inj_index, dut.u_sequencer.inj_minor,
               dut.u_sequencer.inj_id, dut.u_sequencer.inj_internal, dut.u_sequencer.inj_replay, dut.u_sequencer.inj_first,
               dut.u_sequencer.inj_joins, dut.u_sequencer.inj_complete);
    end
  end

  // Drive and sample at falling edges, so a handshake seen there completes at the next rising edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    @(negedge axi_clk);
    awvalid <= 1'b1;
    awaddr <= address;
    wvalid <= 1'b1;
    wdata <= value;
    bready <= 1'b1;
    address_done = 0;
    data_done = 0;
    @(posedge axi_clk);
    while (!(address_done && data_done)) begin
      @(negedge axi_clk);
      if (address_done) awvalid <= 1'b0;
      if (data_done) wvalid <= 1'b0;
      address_now = awvalid && awready && !address_done;
      data_now = wvalid && wready && !data_done;
      @(posedge axi_clk);
      if (address_now) address_done = 1;
      if (data_now) data_done = 1;
    end
    @(negedge axi_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    while (!bvalid) @(negedge axi_clk);
    @(negedge axi_clk);
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge axi_clk);
    arvalid <= 1'b1;
    araddr <= address;
    rready <= 1'b1;
    do @(negedge axi_clk); while (!arready);
    @(negedge axi_clk);
    arvalid <= 1'b0;
    while (!rvalid) @(negedge axi_clk);
    value = rdata;
    @(negedge axi_clk);
    rready <= 1'b0;
  endtask

  // one request, held until accepted
  task automatic send(input logic [32:0] address, input bit update, input logic [7:0] id);
    done_seen[id] = 0;
    @(negedge clk);
    req_valid <= 1'b1;
    req_addr <= address;
    req_update <= update;
    req_id <= id;
    while (!req_ready) @(negedge clk);
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  // requests back to back, one a cycle while accepted
  logic [32:0] burst_addr [$];
  bit          burst_update [$];
  logic [7:0]  burst_id [$];

  task automatic send_burst();
    @(negedge clk);
    while (burst_addr.size() != 0) begin
      done_seen[burst_id[0]] = 0;
      req_valid <= 1'b1;
      req_addr <= burst_addr[0];
      req_update <= burst_update[0];
      req_id <= burst_id[0];
      @(negedge clk);
      while (!req_ready) @(negedge clk);
      void'(burst_addr.pop_front());
      void'(burst_update.pop_front());
      void'(burst_id.pop_front());
    end
    req_valid <= 1'b0;
  endtask

  task automatic wait_done(input logic [7:0] id, input int limit);
    int waited = 0;
    while (!done_seen[id] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
  endtask

  task automatic initialize(input logic [32:0] region_base, input logic [32:0] region_size, input logic [32:0] tree_base);
    logic [31:0] status;
    int polls = 0;
    axi_write(12'h010, region_base[31:0]);
    axi_write(12'h014, {31'd0, region_base[32]});
    axi_write(12'h018, region_size[31:0]);
    axi_write(12'h01C, {31'd0, region_size[32]});
    axi_write(12'h020, tree_base[31:0]);
    axi_write(12'h024, {31'd0, tree_base[32]});
    axi_write(12'h030, 32'h0123_4567);
    axi_write(12'h034, 32'h89AB_CDEF);
    axi_write(12'h040, 32'h1111_2222);
    axi_write(12'h044, 32'h3333_4444);
    axi_write(12'h048, 32'h5555_6666);
    axi_write(12'h04C, 32'h7777_8888);
    axi_write(12'h004, 32'h1);
    do begin
      repeat (200) @(posedge axi_clk);
      axi_read(12'h008, status);
      polls++;
    end while (!status[0] && polls < 2000);
    $display("[%0d] initialized, status 0x%0h, %0d node lines written", cycle, status, writebacks);
    check("INIT sets ENABLED", status[0] && !status[1]);
  endtask

  localparam logic [32:0] REGION = 33'h0_1000_0000;
  localparam logic [32:0] TREE = 33'h0_0000_0400;

  initial begin
    logic [31:0] value;
    longint latency;
    int victims;
    int fetches_before;
    bit all_good;
    logic [32:0] leaf0;
    logic [32:0] leaf_line;

    for (int i = 0; i < 256; i++) done_seen[i] = 0;
    $display("smoke: reset");
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    axi_read(12'h000, value);
    check("ID register", value == 32'h4B4D4945);

    // small tree: 64 leaves
    $display("smoke: INIT with 64 leaves");
    initialize(REGION, 33'd8192, TREE);
    check("INIT wrote 67 node lines", writebacks == 67);

    // cold walk from the leaf to the root
    $display("smoke: cold verify walk");
    send(REGION + 33'd5, 1'b0, 8'd1);
    wait_done(8'd1, 5000);
    check("cold verify completes", done_seen[1]);
    check("cold verify returns counter 0", done_seen[1] && !done_fail[1] && done_value[1] == 64'd0);
    $display("[%0d] cold walk took %0d cycles, %0d fetches", cycle, done_cycle[1] - accept_cycle[1], fetches);
    check("cold walk fetched four levels", fetches == 4);

    // hits
    $display("smoke: hits");
    send(REGION + 33'd5, 1'b0, 8'd2);
    wait_done(8'd2, 100);
    latency = done_cycle[2] - accept_cycle[2] - 1;
    $display("FIGURE hit_latency_cycles %0d", latency);
    check("verify hit latency is 10 cycles", latency == 10);
    send(REGION + 33'd5, 1'b1, 8'd3);
    send(REGION + 33'd5, 1'b1, 8'd4);
    send(REGION + 33'd5, 1'b0, 8'd5);
    send(REGION + 33'd6, 1'b0, 8'd6);
    wait_done(8'd6, 100);
    check("update returns 1", done_seen[3] && done_value[3] == 64'd1);
    check("second update returns 2", done_seen[4] && done_value[4] == 64'd2);
    check("verify after updates returns 2", done_seen[5] && done_value[5] == 64'd2);
    check("neighbour line still 0", done_seen[6] && done_value[6] == 64'd0 && !done_fail[6]);

    // a second leaf under the same parent walks one level
    send(REGION + 33'd200, 1'b1, 8'd7);
    wait_done(8'd7, 2000);
    check("second leaf update returns 1", done_seen[7] && !done_fail[7] && done_value[7] == 64'd1);
    check("second leaf fetched one line", fetches == 5);

    // outside the region
    send(REGION - 33'd1, 1'b0, 8'd8);
    wait_done(8'd8, 100);
    check("request outside the region fails", done_seen[8] && done_fail[8]);

    // a tampered leaf fails its check
    $display("smoke: tampered leaf");
    leaf_line = TREE + 33'd10;
    memory[leaf_line][300] = !memory[leaf_line][300];
    send(REGION + 33'd1280, 1'b0, 8'd9);
    send(REGION + 33'd1281, 1'b1, 8'd10);
    wait_done(8'd10, 2000);
    check("tampered leaf fails the verify", done_seen[9] && done_fail[9] && done_value[9] == 64'd0);
    check("tampered leaf fails the queued update", done_seen[10] && done_fail[10]);
    memory[leaf_line][300] = !memory[leaf_line][300];
    send(REGION + 33'd1281, 1'b0, 8'd11);
    wait_done(8'd11, 2000);
    check("restored leaf verifies with counter 0", done_seen[11] && !done_fail[11] && done_value[11] == 64'd0);

    axi_read(12'h058, value);
    $display("[%0d] MISS_COUNT %0d", cycle, value);
    check("MISS_COUNT counts fetches", value == 32'(fetches));

    // evictions: five leaves that share bank 0 set 0
    $display("smoke: evictions");
    core_reset();
    writebacks = 0;
    fetches = 0;
    memory.delete();
    initialize(REGION, 33'd163840, TREE);
    wb_hold = 1;
    for (int k = 0; k < 5; k++) begin
      send(REGION + 33'(k * 256 * 128) + 33'd3, 1'b1, 8'(20 + k));
      wait_done(8'(20 + k), 5000);
      check($sformatf("update of leaf %0d returns 1", k * 256), done_seen[20 + k] && !done_fail[20 + k] && done_value[20 + k] == 64'd1);
    end
    victims = writebacks;
    fetches_before = fetches;
    // touch the evicted leaf at once, while its line may still be in the writeback station
    send(REGION + 33'd3, 1'b0, 8'd36);
    wait_done(8'd36, 5000);
    check("evicted leaf verifies 1 at once", done_seen[36] && !done_fail[36] && done_value[36] == 64'd1);
    $display("[%0d] re-reference of the victim took %0d fetches", cycle, fetches - fetches_before);
    repeat (300) @(posedge clk);
    $display("[%0d] %0d lines written back after the fifth leaf", cycle, writebacks - victims);
    check("a dirty leaf was written back", writebacks > victims);
    // Writeback credits are withheld from here on, so later victims stay in the writeback station.
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 5; k++) begin
        send(REGION + 33'(k * 256 * 128) + 33'd3, 1'b0, 8'(30 + k));
        wait_done(8'(30 + k), 5000);
        check($sformatf("leaf %0d verifies 1 after evictions", k * 256), done_seen[30 + k] && !done_fail[30 + k] && done_value[30 + k] == 64'd1);
      end
    end
    $display("[%0d] %0d fetches answered from the writeback station", cycle, station_answers);
    check("a fetch was answered from the writeback station", station_answers != 0);
    wb_hold = 0;
    repeat (300) @(posedge clk);
    for (int k = 0; k < 5; k++) begin
      send(REGION + 33'(k * 256 * 128) + 33'd3, 1'b1, 8'(30 + k));
      wait_done(8'(30 + k), 5000);
      check($sformatf("leaf %0d updates to 2 after the station drained", k * 256), done_seen[30 + k] && !done_fail[30 + k] && done_value[30 + k] == 64'd2);
    end

    // a burst of cold leaves, more than the node table keeps for west misses
    $display("smoke: burst of cold leaves");
    fetches_before = fetches;
    for (int k = 0; k < 12; k++) begin
      send(REGION + 33'((16 + k) * 128 + k), 1'b1, 8'(100 + k));
      send(REGION + 33'((16 + k) * 128 + k), 1'b1, 8'(120 + k));
    end
    for (int k = 0; k < 12; k++) begin
      send(REGION + 33'((16 + k) * 128 + k), 1'b0, 8'(140 + k));
    end
    wait_done(8'd151, 20000);
    all_good = 1;
    for (int k = 0; k < 12; k++) begin
      wait_done(8'(140 + k), 2000);
      if (!(done_seen[100 + k] && done_value[100 + k] == 64'd1 && !done_fail[100 + k])) all_good = 0;
      if (!(done_seen[120 + k] && done_value[120 + k] == 64'd2 && !done_fail[120 + k])) all_good = 0;
      if (!(done_seen[140 + k] && done_value[140 + k] == 64'd2 && !done_fail[140 + k])) all_good = 0;
      if (!all_good && verbose) begin
        $display("leaf %0d: %0d %h %0d, %0d %h %0d, %0d %h %0d", 16 + k, done_seen[100 + k], done_value[100 + k], done_fail[100 + k],
                 done_seen[120 + k], done_value[120 + k], done_fail[120 + k], done_seen[140 + k], done_value[140 + k], done_fail[140 + k]);
      end
    end
    check("burst of 12 cold leaves completes in order", all_good);
    check("burst fetched 12 leaves", fetches - fetches_before == 12);

    // a tampered level 1 node fails both leaves that wait under it
    $display("smoke: tampered level 1 node");
    leaf_line = TREE + 33'd1280 + 33'd5;
    memory[leaf_line][200] = !memory[leaf_line][200];
    send(REGION + 33'(640 * 128), 1'b0, 8'd160);
    send(REGION + 33'(641 * 128), 1'b1, 8'd161);
    send(REGION + 33'(640 * 128) + 33'd1, 1'b1, 8'd162);
    wait_done(8'd162, 5000);
    wait_done(8'd161, 5000);
    check("leaf under a tampered node fails", done_seen[160] && done_fail[160]);
    check("second leaf under a tampered node fails", done_seen[161] && done_fail[161]);
    check("queued update under a tampered node fails", done_seen[162] && done_fail[162]);
    memory[leaf_line][200] = !memory[leaf_line][200];
    send(REGION + 33'(641 * 128), 1'b1, 8'd163);
    wait_done(8'd163, 5000);
    check("leaf verifies after the node is restored", done_seen[163] && !done_fail[163] && done_value[163] == 64'd1);

    // overflow of a leaf: 256 updates of one line
    $display("smoke: overflow");
    leaf0 = REGION + 33'd7;
    recording = 1;
    for (int k = 0; k < 256; k++) begin
      send(leaf0, 1'b1, 8'(40 + (k % 100)));
    end
    wait_done(8'(40 + (255 % 100)), 20000);
    check("256th update completes", done_seen[40 + (255 % 100)]);
    check("256th update returns {1, 1}", done_value[40 + (255 % 100)] == 64'h101);
    repeat (50) @(posedge clk);
    recording = 0;
    all_good = recorded.size() == 256;
    for (int k = 0; k < recorded.size(); k++) begin
      if (recorded[k] != ((k == 255) ? 64'h101 : 64'(k + 1))) all_good = 0;
    end
    $display("[%0d] %0d updates of one line completed, transitions %0d", cycle, recorded.size(), transitions);
    check("256 updates of one line return 1 to 255, then {1, 1}, in order", all_good);
    send(leaf0, 1'b0, 8'd200);
    wait_done(8'd200, 20000);
    check("verify after overflow returns {1, 1}", done_seen[200] && !done_fail[200] && done_value[200] == 64'h101);
    send(REGION + 33'd8, 1'b0, 8'd201);
    wait_done(8'd201, 2000);
    check("sibling after overflow returns {1, 0}", done_seen[201] && !done_fail[201] && done_value[201] == 64'h100);
    axi_read(12'h064, value);
    check("OVERFLOW_COUNT is 1", value == 32'd1);

    // a burst into a leaf whose format changes under it
    $display("smoke: burst through a format transition");
    for (int k = 0; k < 128; k++) model_minor[k] = 0;
    send(REGION + 33'(2 * 128), 1'b0, 8'd40);
    wait_done(8'd40, 5000);
    recorded.delete();
    expected.delete();
    recording = 1;
    for (int k = 0; k < 8; k++) model_send(33'd5, 1'b1, 8'(41 + k));
    send_burst();
    model_send(33'd40, 1'b1, 8'd50);
    model_send(33'd3, 1'b1, 8'd51);
    model_send(33'd40, 1'b1, 8'd52);
    model_send(33'd40, 1'b0, 8'd53);
    model_send(33'd1, 1'b1, 8'd54);
    model_send(33'd3, 1'b1, 8'd55);
    model_send(33'd3, 1'b0, 8'd56);
    model_send(33'd5, 1'b0, 8'd57);
    model_send(33'd5, 1'b1, 8'd58);
    model_send(33'd1, 1'b0, 8'd59);
    model_send(33'd0, 1'b1, 8'd60);
    model_send(33'd2, 1'b1, 8'd61);
    model_send(33'd1, 1'b0, 8'd62);
    model_send(33'd4, 1'b1, 8'd63);
    model_send(33'd4, 1'b1, 8'd64);
    model_send(33'd4, 1'b0, 8'd65);
    model_send(33'd6, 1'b1, 8'd66);
    model_send(33'd4, 1'b0, 8'd67);
    model_send(33'd6, 1'b0, 8'd68);
    send_burst();
    wait_done(8'd68, 5000);
    repeat (50) @(posedge clk);
    recording = 0;
    all_good = recorded.size() == expected.size();
    for (int k = 0; k < recorded.size() && k < expected.size(); k++) begin
      if (recorded[k] != expected[k]) all_good = 0;
    end
    $display("[%0d] %0d of %0d completions of the burst", cycle, recorded.size(), expected.size());
    check("burst through a format transition completes in order with the right counters", all_good);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // requests to leaf 2 of the large region, with their expected counters
  int          model_minor [128];
  logic [63:0] expected [$];

  task automatic model_send(input logic [32:0] slot, input bit update, input logic [7:0] id);
    if (update) model_minor[slot] = model_minor[slot] + 1;
    expected.push_back(64'(model_minor[slot]));
    burst_addr.push_back(REGION + 33'(2 * 128) + slot);
    burst_update.push_back(update);
    burst_id.push_back(id);
  endtask

  initial begin
    longint limit;
    if (!$value$plusargs("timeout=%d", limit)) limit = 400000;
    repeat (limit) @(posedge clk);
    $display("smoke: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
