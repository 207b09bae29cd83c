// Directed cases for the sequencer and station sizes
`timescale 1ps / 1ps

module koala_review_cases;

  import koala_pkg::*;
  import koala_tb_pkg::*;

  localparam int CLK_HALF = 556;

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
  logic         fill_reencrypt = 1'b0;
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
    .fill_reencrypt (fill_reencrypt),
    .fill_credit    (fill_credit),
    .wb_valid       (wb_valid),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .wb_reencrypt   (wb_reencrypt),
    .wb_old_counter (wb_old_counter),
    .wb_new_counter (wb_new_counter),
    .wb_credit      (wb_credit)
  );

  // keys and tree placement
  localparam logic [63:0]  KEY_HASH = 64'h89AB_CDEF_0123_4567;
  localparam logic [127:0] KEY_CIPHER = 128'h7777_8888_5555_6666_3333_4444_1111_2222;
  localparam logic [32:0]  REGION = 33'h0_1000_0000;
  localparam logic [32:0]  TREE = 33'h0_0000_0400;

  geometry_t geometry;

  // results
  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  string case_name;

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

  // Memory side with a chosen read latency. It answers each hand-off return_latency cycles after its wb_valid with bits
  // [511:64] unchanged, as a channel that does not encrypt, and with bits [63:0] inverted, which the engine must not use.
  int           fill_latency = 24;
  int           return_latency = 10;
  logic [511:0] return_queue [$];
  longint       return_due [$];
  int           handoffs = 0;
  logic [32:0]  handoff_log_addr [$];
  logic [63:0]  handoff_log_old [$];
  logic [63:0]  handoff_log_new [$];
  longint       handoff_log_cycle [$];
  longint       return_log_cycle [$];
  longint       fetch_log_cycle [$];
  longint       wb_log_cycle [$];
  logic [511:0] memory [logic [32:0]];
  logic [32:0]  fetch_queue [$];
  longint       fetch_due [$];
  int           fill_credits = 0;
  int           fetches = 0;
  int           writebacks = 0;
  int           wb_credit_delay [$];
  bit           wb_hold = 0;
  bit           fill_hold = 0;
  logic [32:0]  fetch_log [$];
  logic [32:0]  wb_log_addr [$];
  logic [511:0] wb_log_data [$];
  bit           logging = 0;
  bit           prompt_credits = 0;

  always @(posedge clk) begin
    fetch_credit <= 1'b0;
    fill_valid <= 1'b0;
    fill_reencrypt <= 1'b0;
    wb_credit <= 1'b0;
    if (!rst_n) begin
      fill_credits = 0;
      fetch_queue.delete();
      fetch_due.delete();
      wb_credit_delay.delete();
      return_queue.delete();
      return_due.delete();
    end
    if (fill_credit && rst_n) fill_credits++;
    if (fetch_valid && rst_n) begin
      if (prompt_credits) fetch_credit <= 1'b1;
      fetch_queue.push_back(fetch_addr);
      fetch_due.push_back(cycle + fill_latency);
      fetches++;
      if (logging) begin
        fetch_log.push_back(fetch_addr);
        fetch_log_cycle.push_back(cycle);
      end
    end
    if (return_queue.size() != 0 && return_due[0] <= cycle) begin
      fill_valid <= 1'b1;
      fill_reencrypt <= 1'b1;
      fill_data <= return_queue[0];
      void'(return_queue.pop_front());
      void'(return_due.pop_front());
    end else if (fetch_queue.size() != 0 && fetch_due[0] <= cycle && fill_credits > 0 && !fill_hold) begin
      fill_valid <= 1'b1;
      fill_data <= memory.exists(fetch_queue[0]) ? memory[fetch_queue[0]] : 512'd0;
      void'(fetch_queue.pop_front());
      void'(fetch_due.pop_front());
      fill_credits--;
      if (!prompt_credits) fetch_credit <= 1'b1;
    end
    if (fill_valid && fill_reencrypt && logging) return_log_cycle.push_back(cycle);
    if (wb_valid && wb_reencrypt && rst_n) begin
      return_queue.push_back({wb_data[511:64], ~wb_data[63:0]});
      return_due.push_back(cycle + return_latency - 1);
      handoffs++;
      wb_credit_delay.push_back(prompt_credits ? 0 : 3);
      if (logging) begin
        handoff_log_addr.push_back(wb_addr);
        handoff_log_old.push_back(wb_old_counter);
        handoff_log_new.push_back(wb_new_counter);
        handoff_log_cycle.push_back(cycle);
      end
    end else if (wb_valid && rst_n) begin
      memory[wb_addr] = wb_data;
      writebacks++;
      wb_credit_delay.push_back(prompt_credits ? 0 : 3);
      if (logging) begin
        wb_log_addr.push_back(wb_addr);
        wb_log_data.push_back(wb_data);
        wb_log_cycle.push_back(cycle);
      end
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

  // east completions, counted per ID
  logic [63:0] done_value [256];
  bit          done_fail [256];
  int          done_count [256];
  longint      done_cycle [256];

  always @(posedge clk) begin
    if (ctr_valid) begin
      done_value[ctr_id] = ctr_value;
      done_fail[ctr_id] = ctr_fail;
      done_count[ctr_id]++;
      done_cycle[ctr_id] = cycle;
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
      if (fill_valid) $display("[%0d] fill%s", cycle, fill_reencrypt ? ", re-encryption return" : "");
      if (wb_valid) $display("[%0d] %s %h", cycle, wb_reencrypt ? "hand-off" : "writeback", wb_addr);
    end
  end

  // AXI4-Lite, driven and sampled at falling edges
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

  // Program the region and keys and start INIT.
  task automatic program_init(input logic [32:0] region_size);
    geometry = make_geometry(REGION, region_size, TREE);
    axi_write(12'h010, REGION[31:0]);
    axi_write(12'h014, {31'd0, REGION[32]});
    axi_write(12'h018, region_size[31:0]);
    axi_write(12'h01C, {31'd0, region_size[32]});
    axi_write(12'h020, TREE[31:0]);
    axi_write(12'h024, {31'd0, TREE[32]});
    axi_write(12'h030, KEY_HASH[31:0]);
    axi_write(12'h034, KEY_HASH[63:32]);
    axi_write(12'h040, KEY_CIPHER[31:0]);
    axi_write(12'h044, KEY_CIPHER[63:32]);
    axi_write(12'h048, KEY_CIPHER[95:64]);
    axi_write(12'h04C, KEY_CIPHER[127:96]);
    axi_write(12'h004, 32'h1);
  endtask

  // Program the region and keys, start INIT and wait for ENABLED.
  task automatic initialize(input logic [32:0] region_size);
    logic [31:0] status;
    int polls = 0;
    program_init(region_size);
    do begin
      repeat (200) @(posedge axi_clk);
      axi_read(12'h008, status);
      polls++;
    end while (!status[0] && polls < 5000);
    $display("[%0d] %s: initialized %0d leaves, %0d node lines written", cycle, case_name, geometry.count[0], writebacks);
    check("INIT sets ENABLED", status[0] && !status[1]);
    check("INIT line of leaf 0 carries the bench's MAC",
          memory.exists(node_address(geometry, 0, 0))
          && memory[node_address(geometry, 0, 0)] == node_line(zero_node(), 0, 0, 64'd0));
  endtask

  // line of a node with its MAC under the given parent counter
  function automatic logic [511:0] node_line(input node_t node, input int level, input longint index,
                                             input logic [63:0] parent_counter);
    logic [511:0] line;
    line = encode_node(node);
    line[63:0] = line_mac(line, node_address(geometry, level, index), parent_counter, KEY_HASH, KEY_CIPHER);
    return line;
  endfunction

  // Store a node whose minor at one slot is at the largest value, as a run of updates would leave it.
  task automatic store_full_minor(input int level, input longint index, input int slot, input logic [63:0] parent_counter);
    node_t node;
    node = zero_node();
    node.format = FORMAT_ZERO_COMPRESSED;
    node.minors[slot] = 8'd255;
    memory[node_address(geometry, level, index)] = node_line(node, level, index, parent_counter);
  endtask

  // Store a leaf with major 1 and one minor at 255, and every protected line under it, so that its overflow hands
  // all 127 other lines to the channel and the exchange lasts.
  task automatic store_written_leaf(input longint index, input int slot);
    node_t node;
    node = zero_node();
    node.major = 56'd1;
    node.format = FORMAT_ZERO_COMPRESSED;
    node.minors[slot] = 8'd255;
    memory[node_address(geometry, 0, index)] = node_line(node, 0, index, 64'd0);
    for (int s = 0; s < 128; s++) store_data(index, s, (s == slot) ? 64'h1FF : 64'h100);
  endtask

  // Store a zero node under a given parent counter.
  task automatic store_zero(input int level, input longint index, input logic [63:0] parent_counter);
    memory[node_address(geometry, level, index)] = node_line(zero_node(), level, index, parent_counter);
  endtask

  // bits [511:64] of a protected line as the bench stores it
  function automatic logic [447:0] stored_payload(input logic [32:0] address);
    logic [447:0] payload;
    for (int word = 0; word < 7; word++) payload[64 * word +: 64] = {address[31:0], 32'(word + 1)} ^ 64'h5A5A_0F0F_C3C3_9696;
    return payload;
  endfunction

  // Store a protected line with its MAC under the leaf's counter.
  task automatic store_data(input longint leaf, input int slot, input logic [63:0] counter);
    logic [511:0] line;
    logic [32:0]  address;
    address = line_address(geometry, leaf, slot);
    line[511:64] = stored_payload(address);
    line[63:0] = line_mac(line, address, counter, KEY_HASH, KEY_CIPHER);
    memory[address] = line;
  endtask

  function automatic logic [32:0] leaf_line(input longint leaf, input int slot);
    return line_address(geometry, leaf, slot);
  endfunction

  // one request, held until accepted
  longint last_accepted = -1;

  task automatic send(input logic [32:0] address, input bit update, input logic [7:0] id);
    done_count[id] = 0;
    @(negedge clk);
    req_valid <= 1'b1;
    req_addr <= address;
    req_update <= update;
    req_id <= id;
    @(posedge clk);
    while (!req_ready) @(posedge clk);
    last_accepted = cycle;
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  // verifies of one leaf's slots 0 to count - 1, one a cycle while req_ready allows
  task automatic send_stream(input longint leaf, input int count, input logic [7:0] first);
    int accepted = 0;
    for (int k = 0; k < count; k++) done_count[8'(first + k)] = 0;
    @(negedge clk);
    req_valid <= 1'b1;
    req_addr <= leaf_line(leaf, 0);
    req_update <= 1'b0;
    req_id <= first;
    while (accepted < count) begin
      @(posedge clk);
      if (req_ready) accepted++;
      @(negedge clk);
      if (accepted < count) begin
        req_addr <= leaf_line(leaf, accepted);
        req_id <= 8'(first + accepted);
      end
    end
    req_valid <= 1'b0;
  endtask

  task automatic wait_done(input logic [7:0] id, input int limit);
    int waited = 0;
    while (done_count[id] == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // wait for a run of IDs under one deadline
  task automatic wait_all(input logic [7:0] first, input int count, input int limit);
    int waited = 0;
    bit all_done;
    do begin
      all_done = 1;
      for (int k = 0; k < count; k++) if (done_count[8'(first + k)] == 0) all_done = 0;
      if (!all_done) @(posedge clk);
      waited++;
    end while (!all_done && waited < limit);
  endtask

  // one request and its completion
  task automatic access(input longint leaf, input int slot, input bit update, input logic [7:0] id, input int limit);
    send(leaf_line(leaf, slot), update, id);
    wait_done(id, limit);
  endtask

  // sequencer and station state, for a stuck case
  task automatic show_state(input string label);
    $display("[%0d] %s: free entries %0d, reserved %0d, victim buffers busy %b, fill buffers busy %b, overflow engine busy %0d",
             cycle, label, dut.u_sequencer.free_nodes, dut.u_sequencer.reserved, dut.u_sequencer.victim_busy,
             dut.u_fill_station.buffer_busy, dut.u_sequencer.engine_busy);
    $display("[%0d] %s: re-MAC phase %0d child %0d slot %0d buffers %0d %0d, fetches out %0d",
             cycle, label, dut.u_sequencer.u_overflow.phase, dut.u_sequencer.u_overflow.child,
             dut.u_sequencer.u_overflow.scan, dut.u_sequencer.u_overflow.buffer_state[0],
             dut.u_sequencer.u_overflow.buffer_state[1], dut.u_sequencer.u_overflow.sent_count);
    $display("[%0d] %s: fetch queue held %0d unsent %0d, fetch credits %0d, fill buffer tags %h %h, memory side fill credits %0d reads %0d",
             cycle, label, dut.u_fill_station.queue_held, dut.u_fill_station.queue_unsent,
             dut.u_fill_station.fetch_credits, dut.u_fill_station.buffer_tag[0], dut.u_fill_station.buffer_tag[1],
             fill_credits, fetch_queue.size());
    $display("[%0d] %s: MAC credits %0d, line locked %0d, installs out %0d, fetch pipeline %0d, victim states %0d %0d, writeback credits %0d",
             cycle, label, dut.u_sequencer.mac_credits, dut.u_sequencer.line_locked, dut.u_sequencer.installs_out,
             dut.u_sequencer.fetch_state, dut.u_writeback_station.state[0], dut.u_writeback_station.state[1],
             dut.u_writeback_station.wb_credits);
    for (int k = 0; k < 4; k++) begin
      $display("[%0d] %s: fetch pipeline %0d, station lookup %0d, answer %0d, writeback port open %0d, re-MAC writeback request %0d",
               cycle, label, dut.u_sequencer.fetch_state, dut.u_writeback_station.station_lookup,
               dut.u_writeback_station.lookup_answer, dut.u_writeback_station.line_open,
               dut.u_writeback_station.wb_fill_request);
      @(posedge clk);
    end
    for (int e = 0; e < 6; e++) begin
      $display("[%0d] %s: entry %0d valid %0d state %0d level %0d index %0d", cycle, label, e,
               dut.u_sequencer.node[e].valid, dut.u_sequencer.node[e].state, dut.u_sequencer.node[e].level,
               dut.u_sequencer.node[e].index);
    end
  endtask

  // Print the first cycle with two installs out and the first with both victim buffers busy.
  bit watching = 0;
  bit seen_two_installs = 0;
  bit seen_two_victims = 0;

  always @(posedge clk) begin
    if (watching && !seen_two_installs && dut.u_sequencer.installs_out == 2'd2) begin
      seen_two_installs = 1;
      $display("[%0d] %s: two installs out, victim buffers busy %b, states %0d %0d", cycle, case_name,
               dut.u_writeback_station.victim_busy, dut.u_writeback_station.state[0],
               dut.u_writeback_station.state[1]);
    end
    if (watching && !seen_two_victims && dut.u_writeback_station.victim_busy == 2'b11) begin
      seen_two_victims = 1;
      $display("[%0d] %s: both victim buffers busy, level %0d index %0d state %0d, level %0d index %0d state %0d, installs out %0d",
               cycle, case_name, dut.u_writeback_station.victim_level[0], dut.u_writeback_station.victim_index[0],
               dut.u_writeback_station.state[0], dut.u_writeback_station.victim_level[1],
               dut.u_writeback_station.victim_index[1], dut.u_writeback_station.state[1],
               dut.u_sequencer.installs_out);
    end
  end

  // Note the request queue while level 2 or level 3 node 0 is pending.
  bit level3_watch = 0;
  bit level3_seen = 0;
  int level3_queue_free = 16;
  int pending_queue_free = 16;

  always @(posedge clk) begin
    if (level3_watch && (entry_of(2, 0) >= 0 || entry_of(3, 0) >= 0) && dut.u_sequencer.free_queue < pending_queue_free)
      pending_queue_free = dut.u_sequencer.free_queue;
    if (level3_watch && !level3_seen && entry_of(3, 0) >= 0) begin
      level3_seen = 1;
      level3_queue_free = dut.u_sequencer.free_queue;
      $display("[%0d] %s: level 3 node 0 pending, request queue free %0d, req_ready %0d, free entries %0d",
               cycle, case_name, dut.u_sequencer.free_queue, req_ready, dut.u_sequencer.free_nodes);
    end
  end

  // table entry of a node, or -1
  function automatic int entry_of(input int level, input longint index);
    for (int e = 0; e < 6; e++) begin
      if (dut.u_sequencer.node[e].valid && dut.u_sequencer.node[e].level == 3'(level)
          && dut.u_sequencer.node[e].index == 26'(index)) return e;
    end
    return -1;
  endfunction

  // hold and block entries of one set of bank 2
  task automatic show_holds_bank2(input string label, input int set);
    int shown = 0;
    for (int e = 0; e < 8; e++) begin
      if (dut.u_bank2.u_holds.entry_valid[e] && dut.u_bank2.u_holds.entry_set[e] == 6'(set)) begin
        shown++;
        $display("[%0d] %s: bank 2 set %0d way %0d hold count %0d, overflow block %0d, broken %0d", cycle, label, set,
                 dut.u_bank2.u_holds.entry_way[e], dut.u_bank2.u_holds.entry_count[e],
                 dut.u_bank2.u_holds.block_overflow[e], dut.u_bank2.u_holds.entry_broken[e]);
      end
    end
    if (shown == 0) $display("[%0d] %s: bank 2 set %0d has no hold or block", cycle, label, set);
  endtask

  // Check that each ID completed exactly once by a deadline, with the expected counter and no failure.
  task automatic expect_done(input logic [7:0] id, input logic [63:0] value, input string what);
    check($sformatf("%s completes once without ctr_fail", what), done_count[id] == 1 && !done_fail[id]);
    if (done_count[id] == 1 && !done_fail[id]) begin
      check($sformatf("%s returns %0h", what, value), done_value[id] == value);
    end else begin
      $display("[%0d] %s: id %0d completed %0d times, fail %0d, value %h", cycle, what, id, done_count[id],
               done_fail[id], done_value[id]);
    end
  endtask

  // bring a leaf into the cache, clean
  task automatic cache_leaf(input longint leaf, input int slot, input logic [7:0] id);
    access(leaf, slot, 1'b0, id, 5000);
    if (done_count[id] != 1 || done_fail[id]) begin
      check($sformatf("setup verify of leaf %0d", leaf), 1'b0);
    end
  endtask

  // bring a leaf into the cache, dirty, and return its counter
  task automatic dirty_leaf(input longint leaf, input int slot, input logic [7:0] id, input logic [63:0] value);
    access(leaf, slot, 1'b1, id, 5000);
    if (done_count[id] != 1 || done_fail[id] || done_value[id] != value) begin
      check($sformatf("setup update of leaf %0d", leaf), 1'b0);
    end
  endtask

  // TR-1: one walk whose level 2 and level 1 installs evict dirty leaves with uncached parents
  task automatic run_tr1();
    int spares [4] = '{10, 12, 14, 16};
    int id;
    $display("%s: INIT with 17 level 1 nodes", case_name);
    initialize(33'(17 * 128 * 128));

    // cache level 1 nodes 1 to 8 and the spare parents through leaves in unused sets
    $display("[%0d] %s: cache level 1 nodes", cycle, case_name);
    id = 1;
    for (int p = 1; p <= 8; p++) begin
      cache_leaf(p * 128 + 32 + p, 0, 8'(id++));
    end
    foreach (spares[h]) cache_leaf(spares[h] * 128 + 32 + spares[h], 0, 8'(id++));

    // fill the sets of level 1 node 0 (0x47) and level 2 node 0 (0x8E) with dirty leaves
    $display("[%0d] %s: dirty leaves in the sets of level 1 node 0 and level 2 node 0", cycle, case_name);
    for (int k = 1; k <= 4; k++) dirty_leaf(8'h47 + 256 * k, 1, 8'(id++), 64'd1);
    for (int k = 0; k <= 3; k++) dirty_leaf(8'h8E + 256 * k, 1, 8'(id++), 64'd1);

    // evict level 1 nodes 1 to 8 with clean leaves under the spare parents
    $display("[%0d] %s: evict the parents of the dirty leaves", cycle, case_name);
    for (int p = 1; p <= 8; p++) begin
      for (int k = 5; k <= 8; k++) cache_leaf((p ^ 8'h47) + 256 * k, 0, 8'(id++));
    end
    check("setup requests complete", failed == 0);

    // cold walk through level 1 node 0 and level 2 node 0
    $display("[%0d] %s: cold leaf 5 under uncached level 1 node 0 and level 2 node 0", cycle, case_name);
    $display("[%0d] %s: waiting up to 20000 cycles for it", cycle, case_name);
    access(5, 3, 1'b0, 8'd200, 20000);
    if (done_count[200] == 0) show_state("tr1 stuck");
    expect_done(8'd200, 64'd0, "cold leaf 5");

    // the evicted dirty leaves keep their counters
    if (done_count[200] == 0) begin
      check("dirty leaves checked after the cold leaf", 1'b0);
      return;
    end
    for (int k = 1; k <= 4; k++) begin
      access(8'h47 + 256 * k, 1, 1'b0, 8'(200 + k), 5000);
      expect_done(8'(200 + k), 64'd1, $sformatf("dirty leaf %0d", 8'h47 + 256 * k));
    end
  endtask

  // TR-2: two cold walks whose level 3 and level 2 installs evict dirty leaves
  task automatic run_tr2();
    int id;
    $display("%s: INIT with 8 level 1 nodes", case_name);
    initialize(33'(8 * 128 * 128));

    // cache level 1 nodes 1, 3, 5 and 7 through leaves in unused sets
    $display("[%0d] %s: cache level 1 nodes", cycle, case_name);
    id = 1;
    for (int p = 1; p < 8; p += 2) cache_leaf(p * 128 + 32 + p, 0, 8'(id++));

    // fill the sets of level 3 node 0 (0xD5) and level 2 node 0 (0x8E) with dirty leaves
    $display("[%0d] %s: dirty leaves in the sets of level 3 node 0 and level 2 node 0", cycle, case_name);
    for (int k = 0; k <= 3; k++) dirty_leaf(8'hD5 + 256 * k, 1, 8'(id++), 64'd1);
    for (int k = 0; k <= 3; k++) dirty_leaf(8'h8E + 256 * k, 1, 8'(id++), 64'd1);
    check("setup requests complete", failed == 0);

    // two cold leaves under uncached level 1 nodes 0 and 2, back to back
    $display("[%0d] %s: two cold leaves, back to back", cycle, case_name);
    send(leaf_line(5, 3), 1'b0, 8'd200);
    send(leaf_line(2 * 128 + 6, 3), 1'b0, 8'd201);
    $display("[%0d] %s: waiting up to 20000 cycles for both", cycle, case_name);
    wait_all(8'd200, 2, 20000);
    if (done_count[200] == 0 || done_count[201] == 0) show_state("tr2 stuck");
    expect_done(8'd200, 64'd0, "first cold leaf");
    expect_done(8'd201, 64'd0, "second cold leaf");

    if (done_count[200] == 0 || done_count[201] == 0) begin
      check("dirty leaves checked after the cold leaves", 1'b0);
      return;
    end
    for (int k = 0; k <= 3; k++) begin
      access(8'hD5 + 256 * k, 1, 1'b0, 8'(210 + k), 5000);
      expect_done(8'(210 + k), 64'd1, $sformatf("dirty leaf %0d", 8'hD5 + 256 * k));
    end
  endtask

  // TR-3: two overflows refused during a re-MAC while a cold walk holds four entries
  task automatic run_tr3();
    int id;
    fill_latency = 60;
    $display("%s: INIT with 8 level 1 nodes", case_name);
    initialize(33'(8 * 128 * 128));

    // leaves 16, 130 and 260 with one minor at 255, and every line under leaf 16 written
    store_written_leaf(16, 3);
    store_full_minor(0, 130, 4, 64'd0);
    store_full_minor(0, 260, 5, 64'd0);

    // cache them and level 1 nodes 3, 5 and 7
    $display("[%0d] %s: cache the leaves and their parents", cycle, case_name);
    id = 1;
    cache_leaf(16, 0, 8'(id++));
    cache_leaf(130, 0, 8'(id++));
    cache_leaf(260, 0, 8'(id++));
    for (int p = 3; p < 8; p += 2) cache_leaf(p * 128 + 32 + p, 0, 8'(id++));

    // evict level 3 node 0 and level 2 node 0 with clean leaves
    $display("[%0d] %s: evict level 3 node 0 and level 2 node 0", cycle, case_name);
    for (int k = 0; k <= 3; k++) cache_leaf(8'hD5 + 256 * k, 0, 8'(id++));
    for (int k = 0; k <= 3; k++) cache_leaf(8'h8E + 256 * k, 0, 8'(id++));
    check("setup requests complete", failed == 0);

    // overflow leaf 16, then a cold walk and two more overflows
    $display("[%0d] %s: overflow leaf 16, cold walk, overflows of leaves 130 and 260", cycle, case_name);
    send(leaf_line(16, 3), 1'b1, 8'd200);
    wait_done(8'd200, 200);
    send(leaf_line(4 * 128 + 9, 0), 1'b0, 8'd201);
    repeat (150) @(posedge clk);
    $display("[%0d] %s: free entries %0d, overflow engine busy %0d", cycle, case_name,
             dut.u_sequencer.free_nodes, dut.u_sequencer.engine_busy);
    check("the exchange of leaf 16 still runs when leaves 130 and 260 overflow", dut.u_sequencer.engine_busy);
    send(leaf_line(130, 4), 1'b1, 8'd202);
    send(leaf_line(260, 5), 1'b1, 8'd203);
    $display("[%0d] %s: waiting up to 30000 cycles for the four requests", cycle, case_name);
    wait_all(8'd200, 4, 30000);
    if (done_count[203] == 0) show_state("tr3 stuck");
    expect_done(8'd200, 64'h201, "overflow of leaf 16");
    expect_done(8'd201, 64'd0, "cold leaf 521");
    expect_done(8'd202, 64'h101, "refused overflow of leaf 130");
    expect_done(8'd203, 64'h101, "refused overflow of leaf 260");
  endtask

  // TR-4: an overflow while a cold walk holds the pending table, so the overflowed leaf gets no entry
  task automatic run_tr4();
    int id;
    bit listed_seen;
    bit listed;
    fill_latency = 60;
    $display("%s: INIT with 8 level 1 nodes", case_name);
    initialize(33'(8 * 128 * 128));

    // leaf 16 with one minor at 255 and every line under it written, cached
    store_written_leaf(16, 3);
    $display("[%0d] %s: cache leaf 16 and level 1 nodes 3, 5 and 7", cycle, case_name);
    id = 1;
    cache_leaf(16, 0, 8'(id++));
    for (int p = 3; p < 8; p += 2) cache_leaf(p * 128 + 32 + p, 0, 8'(id++));

    // evict level 3 node 0 and level 2 node 0, so that a cold walk takes four entries
    $display("[%0d] %s: evict level 3 node 0 and level 2 node 0", cycle, case_name);
    for (int k = 0; k <= 3; k++) cache_leaf(8'hD5 + 256 * k, 0, 8'(id++));
    for (int k = 0; k <= 3; k++) cache_leaf(8'h8E + 256 * k, 0, 8'(id++));
    check("setup requests complete", failed == 0);

    // start the cold walk, then overflow leaf 16 and queue two requests behind it
    $display("[%0d] %s: cold leaf 521, then an overflow of leaf 16 with two requests behind it", cycle, case_name);
    send(leaf_line(4 * 128 + 9, 0), 1'b0, 8'd200);
    repeat (60) @(posedge clk);
    $display("[%0d] %s: free entries %0d, reserved %0d before the overflow", cycle, case_name,
             dut.u_sequencer.free_nodes, dut.u_sequencer.reserved);
    send(leaf_line(16, 3), 1'b1, 8'd201);
    send(leaf_line(16, 0), 1'b0, 8'd202);
    send(leaf_line(16, 4), 1'b1, 8'd203);

    // note whether the re-MAC ran with a table entry for its node
    listed_seen = 0;
    listed = 1;
    for (int wait_cycle = 0; wait_cycle < 200 && !listed_seen; wait_cycle++) begin
      @(posedge clk);
      if (dut.u_sequencer.u_overflow.phase != 0) begin
        listed_seen = 1;
        listed = dut.u_sequencer.u_overflow.release_listed;
      end
    end
    check("the overflow starts while the cold walk holds the table", listed_seen);
    check("the overflowed leaf has no table entry", listed_seen && !listed);

    $display("[%0d] %s: waiting up to 30000 cycles for the four requests", cycle, case_name);
    wait_all(8'd200, 4, 30000);
    if (done_count[203] == 0) show_state("tr4 stuck");
    expect_done(8'd200, 64'd0, "cold leaf 521");
    expect_done(8'd201, 64'h201, "overflow of leaf 16");
    expect_done(8'd202, 64'h200, "verify of leaf 16 behind the overflow");
    expect_done(8'd203, 64'h201, "update of leaf 16 behind the overflow");
  endtask

  // TR-5: victims whose parent updates are refused during a re-MAC, and fills that wait for them
  task automatic run_tr5();
    int id;
    fill_latency = 60;
    $display("%s: INIT with 10 level 1 nodes", case_name);
    initialize(33'(10 * 128 * 128));

    // level 1 nodes 1 and 2 with the minor of leaves 176 and 305 at 255, and those leaves under it
    store_full_minor(1, 1, 48, 64'd0);
    store_zero(0, 176, 64'd255);
    store_full_minor(1, 2, 49, 64'd0);
    store_zero(0, 305, 64'd255);

    // leaf 16 with one minor at 255 and every line under it written
    store_written_leaf(16, 3);

    // dirty leaves 176 and 305, each the oldest of a full set
    $display("[%0d] %s: dirty leaves 176 and 305 in full sets", cycle, case_name);
    id = 1;
    dirty_leaf(176, 7, 8'(id++), 64'd1);
    for (int k = 1; k <= 3; k++) cache_leaf(8'hB0 + 256 * k, 0, 8'(id++));
    dirty_leaf(305, 7, 8'(id++), 64'd1);
    for (int k = 0; k <= 3; k += 2) cache_leaf(8'h31 + 256 * k, 0, 8'(id++));
    cache_leaf(8'h31 + 256 * 3, 0, 8'(id++));
    cache_leaf(16, 0, 8'(id++));
    check("setup requests complete", failed == 0);

    // overflow leaf 16, then evict both dirty leaves and start two more cold leaves
    $display("[%0d] %s: overflow leaf 16, evict both dirty leaves, two more cold leaves", cycle, case_name);
    send(leaf_line(16, 3), 1'b1, 8'd200);
    wait_done(8'd200, 200);
    send(leaf_line(8'hB0 + 256 * 4, 0), 1'b0, 8'd201);
    send(leaf_line(8'h31 + 256 * 4, 0), 1'b0, 8'd202);
    send(leaf_line(3 * 128 + 8'h50, 0), 1'b0, 8'd203);
    send(leaf_line(5 * 128 + 8'h51, 0), 1'b0, 8'd204);
    check("the exchange of leaf 16 still runs when the cold leaves are sent", dut.u_sequencer.engine_busy);
    $display("[%0d] %s: waiting up to 20000 cycles for the five requests", cycle, case_name);
    wait_all(8'd200, 5, 20000);
    if (done_count[204] == 0 || done_count[203] == 0) show_state("tr5 stuck");
    expect_done(8'd200, 64'h201, "overflow of leaf 16");
    expect_done(8'd201, 64'd0, "leaf evicting 176");
    expect_done(8'd202, 64'd0, "leaf evicting 305");
    expect_done(8'd203, 64'd0, "cold leaf 464");
    expect_done(8'd204, 64'd0, "cold leaf 721");
    if (done_count[204] == 0) begin
      check("evicted leaves checked after the cold leaves", 1'b0);
      return;
    end
    access(176, 7, 1'b0, 8'd205, 20000);
    expect_done(8'd205, 64'd1, "evicted leaf 176 keeps counter 1");
    access(305, 7, 1'b0, 8'd206, 20000);
    expect_done(8'd206, 64'd1, "evicted leaf 305 keeps counter 1");
  endtask

  // TR-6: a dirty child evicted during its parent's re-MAC, before the visit reaches its slot
  task automatic run_tr6();
    int id;
    fill_latency = 60;
    $display("%s: INIT with 10 level 1 nodes", case_name);
    initialize(33'(10 * 128 * 128));

    // level 1 node 1 with the minor of leaf 133 (slot 5) at 255
    store_full_minor(1, 1, 5, 64'd0);
    store_zero(0, 133, 64'd255);

    // dirty child 228 (slot 100) and trigger 133, each the oldest of a full set
    $display("[%0d] %s: dirty leaves 228 (slot 100) and 133 (slot 5) in full sets", cycle, case_name);
    id = 1;
    dirty_leaf(228, 9, 8'(id++), 64'd1);
    for (int k = 1; k <= 3; k++) cache_leaf(8'hE4 + 256 * k, 0, 8'(id++));
    dirty_leaf(133, 9, 8'(id++), 64'd1);
    for (int k = 1; k <= 3; k++) cache_leaf(8'h85 + 256 * k, 0, 8'(id++));
    check("setup requests complete", failed == 0);

    // evict the trigger, whose parent update overflows level 1 node 1
    $display("[%0d] %s: evict leaf 133, which overflows level 1 node 1", cycle, case_name);
    logging = 1;
    access(8'h85 + 256 * 4, 0, 1'b0, 8'd200, 5000);
    expect_done(8'd200, 64'd0, "leaf evicting 133");
    check("level 1 node 1 overflows", dut.u_sequencer.engine_busy);

    // evict the dirty child while the re-MAC is at an early slot
    $display("[%0d] %s: evict leaf 228 during the re-MAC, visit at slot %0d", cycle, case_name,
             dut.u_sequencer.u_overflow.scan);
    access(8'hE4 + 256 * 4, 0, 1'b0, 8'd201, 5000);
    expect_done(8'd201, 64'd0, "leaf evicting 228");
    $display("[%0d] %s: leaf 228 evicted, visit at slot %0d", cycle, case_name, dut.u_sequencer.u_overflow.scan);
    check("eviction came before the visit of slot 100", dut.u_sequencer.u_overflow.scan < 100);
    wait (!dut.u_sequencer.engine_busy);
    $display("[%0d] %s: re-MAC ended", cycle, case_name);
    repeat (300) @(posedge clk);

    // the child, the trigger and an untouched sibling verify
    access(228, 9, 1'b0, 8'd202, 5000);
    expect_done(8'd202, 64'd1, "child 228 after the re-MAC");
    access(133, 9, 1'b0, 8'd203, 5000);
    expect_done(8'd203, 64'd1, "trigger 133 after the re-MAC");
    access(200, 0, 1'b0, 8'd204, 5000);
    expect_done(8'd204, 64'd0, "sibling 200 after the re-MAC");

    // fetch the child again from memory
    for (int k = 1; k <= 4; k++) cache_leaf(8'hE4 + 256 * k, 0, 8'(id++));
    repeat (300) @(posedge clk);
    access(228, 9, 1'b0, 8'd205, 5000);
    expect_done(8'd205, 64'd1, "child 228 fetched again");
  endtask

  // TR-7: cold leaves under different parents, with a long read latency
  task automatic run_tr7();
    int position [logic [32:0]];
    bit ordered;
    fill_latency = 200;
    $display("%s: INIT with 8 level 1 nodes", case_name);
    initialize(33'(8 * 128 * 128));

    $display("[%0d] %s: four cold leaves under level 1 nodes 0, 2, 4 and 6", cycle, case_name);
    logging = 1;
    for (int k = 0; k < 4; k++) send(leaf_line(256 * k + 5 + k, 1), 1'b0, 8'(200 + k));
    wait_all(8'd200, 4, 20000);
    for (int k = 0; k < 4; k++) expect_done(8'(200 + k), 64'd0, $sformatf("cold leaf %0d", 256 * k + 5 + k));

    // every node is fetched after its parent
    foreach (fetch_log[f]) position[fetch_log[f]] = f;
    ordered = position.exists(node_address(geometry, 3, 0)) && position.exists(node_address(geometry, 2, 0));
    ordered &= position[node_address(geometry, 3, 0)] < position[node_address(geometry, 2, 0)];
    for (int k = 0; k < 4; k++) begin
      ordered &= position.exists(node_address(geometry, 1, 2 * k)) && position.exists(node_address(geometry, 0, 256 * k + 5 + k));
      ordered &= position[node_address(geometry, 2, 0)] < position[node_address(geometry, 1, 2 * k)];
      ordered &= position[node_address(geometry, 1, 2 * k)] < position[node_address(geometry, 0, 256 * k + 5 + k)];
    end
    $display("[%0d] %s: %0d fetches", cycle, case_name, fetch_log.size());
    check("every fetch follows its parent's", ordered);
  endtask

  // TR-8: leaf overflow exchange of 127 children, at a read latency of 60 cycles
  task automatic run_tr8();
    longint duration;
    longint first_fetch;
    int found;
    int period;
    int limit;
    int return_cycles;
    bit good;
    bit ordered;
    longint returned [logic [32:0]];
    node_t leaf;
    fill_latency = 60;
    void'($value$plusargs("fill_latency=%d", fill_latency));
    void'($value$plusargs("return_latency=%d", return_latency));
    $display("%s: INIT with 1 level 1 node, read latency %0d cycles, return latency %0d cycles", case_name,
             fill_latency, return_latency);
    initialize(33'd8192);

    // Leaf 0 with major 1 and minor 7 at 255 gives every child a counter that is not 0, so all 127 are handed off.
    leaf = zero_node();
    leaf.major = 56'd1;
    leaf.format = FORMAT_ZERO_COMPRESSED;
    leaf.minors[7] = 8'd255;
    memory[node_address(geometry, 0, 0)] = node_line(leaf, 0, 0, 64'd0);
    for (int s = 0; s < 128; s++) store_data(0, s, (s == 7) ? 64'h1FF : 64'h100);
    cache_leaf(0, 1, 8'd1);
    check("setup requests complete", failed == 0);

    $display("[%0d] %s: overflow leaf 0", cycle, case_name);
    logging = 1;
    send(leaf_line(0, 7), 1'b1, 8'd200);
    send(leaf_line(0, 1), 1'b0, 8'd201);
    wait_done(8'd201, 20000);
    expect_done(8'd200, 64'h201, "overflow of leaf 0");
    expect_done(8'd201, 64'h200, "verify queued behind the overflow");
    duration = done_cycle[201] - done_cycle[200];
    return_cycles = 0;
    foreach (return_log_cycle[r]) begin
      if (r < handoff_log_cycle.size() && return_log_cycle[r] - handoff_log_cycle[r] > return_cycles)
        return_cycles = int'(return_log_cycle[r] - handoff_log_cycle[r]);
    end
    $display("FIGURE remac_cycles %0d", duration);
    $display("FIGURE return_cycles %0d", return_cycles);
    $display("[%0d] %s: release after %0d cycles, %0d fetches, %0d hand-offs, %0d writebacks", cycle, case_name,
             duration, fetch_log.size(), handoff_log_addr.size(), wb_log_addr.size());

    // The specification's time, F + W * max((48 + R) / 2, F / 4), with 10% margin.
    period = (48 + return_cycles) / 2;
    if (fill_latency / 4 > period) period = fill_latency / 4;
    limit = (fill_latency + 127 * period) * 11 / 10;
    check($sformatf("exchange of 127 children ends within %0d cycles", limit), duration <= limit);

    // The first fetch of the exchange follows the overflowing update's answer.
    first_fetch = fetch_log_cycle.size() != 0 ? fetch_log_cycle[0] : 0;
    check("first child fetch after the overflowing update's answer", first_fetch > done_cycle[200]);

    // every other child is handed off in slot order with both counters
    good = handoff_log_addr.size() == 127;
    foreach (handoff_log_addr[h]) begin
      if (handoff_log_addr[h] != leaf_line(0, h < 7 ? h : h + 1) || handoff_log_old[h] != 64'h100
          || handoff_log_new[h] != 64'h200) good = 0;
    end
    check("127 hand-offs in slot order with counters {1, 0} and {2, 0}", good);

    // Returns come in hand-off order, so the return of each child is known by its address.
    foreach (handoff_log_addr[h]) begin
      if (h < return_log_cycle.size()) returned[handoff_log_addr[h]] = return_log_cycle[h];
    end

    // every other child is written back under the new counter, after its own return
    found = 0;
    good = 1;
    ordered = 1;
    foreach (wb_log_addr[w]) begin
      if (wb_log_addr[w] >= leaf_line(0, 0) && wb_log_addr[w] < leaf_line(1, 0)) begin
        found++;
        if (wb_log_data[w][511:64] != stored_payload(wb_log_addr[w])) good = 0;
        if (wb_log_data[w][63:0] != line_mac(wb_log_data[w], wb_log_addr[w], 64'h200, KEY_HASH, KEY_CIPHER)) good = 0;
        if (!returned.exists(wb_log_addr[w]) || wb_log_cycle[w] <= returned[wb_log_addr[w]]) ordered = 0;
      end
    end
    check("127 protected lines written back", found == 127);
    check("every written line carries the returned bits and its MAC under {2, 0}", good);
    check("every writeback follows its re-encryption return", ordered);
  endtask

  // RE-1: the first child of a leaf exchange was updated just before the overflowing update, and slots with counter
  // 0 are skipped, so its fetch is the exchange's first. A second child fails its check.
  task automatic run_re1();
    bit good;
    fill_latency = 24;
    $display("%s: INIT with 1 level 1 node", case_name);
    initialize(33'd8192);

    // leaf 0 with minor 9 at 255
    store_full_minor(0, 0, 9, 64'd0);
    cache_leaf(0, 1, 8'd1);
    check("setup requests complete", failed == 0);

    // The channel writes slot 5 under {0, 1} and slot 6 under {0, 1} as well, but slot 6 is stored under a counter
    // that the leaf never gave, as a tampered line would be.
    store_data(0, 5, 64'd1);
    store_data(0, 6, 64'd2);
    logging = 1;
    send(leaf_line(0, 6), 1'b1, 8'd10);
    send(leaf_line(0, 5), 1'b1, 8'd11);
    send(leaf_line(0, 9), 1'b1, 8'd12);
    send(leaf_line(0, 5), 1'b0, 8'd13);
    wait_done(8'd13, 20000);
    expect_done(8'd10, 64'd1, "update of slot 6");
    expect_done(8'd11, 64'd1, "update of slot 5 before the overflow");
    expect_done(8'd12, 64'h101, "overflow of leaf 0");
    expect_done(8'd13, 64'h100, "verify of slot 5 queued behind the overflow");
    repeat (100) @(posedge clk);

    // Only slots 5 and 6 have a counter that is not 0, and only slot 5 passes its check.
    check("two protected lines fetched, slots 5 and 6",
          fetch_log.size() == 2 && fetch_log[0] == leaf_line(0, 5) && fetch_log[1] == leaf_line(0, 6));
    check("first child fetch after the answers of both earlier updates",
          fetch_log_cycle.size() != 0 && fetch_log_cycle[0] > done_cycle[11] && fetch_log_cycle[0] > done_cycle[12]);
    check("one hand-off, slot 5 with counters {0, 1} and {1, 0}",
          handoff_log_addr.size() == 1 && handoff_log_addr[0] == leaf_line(0, 5)
          && handoff_log_old[0] == 64'h001 && handoff_log_new[0] == 64'h100);
    good = wb_log_addr.size() == 1 && wb_log_addr[0] == leaf_line(0, 5);
    if (good) good = wb_log_data[0][63:0] == line_mac(wb_log_data[0], wb_log_addr[0], 64'h100, KEY_HASH, KEY_CIPHER);
    check("one writeback, slot 5 with its MAC under {1, 0}", good);
    access(0, 6, 1'b0, 8'd14, 5000);
    expect_done(8'd14, 64'h100, "verify of slot 6 after the release");
  endtask

  // TR-15: two ordinary installs in flight evict dirty leaves whose level 1 parents miss
  task automatic run_tr15();
    int spares [4] = '{10, 12, 14, 16};
    int parents [4] = '{2, 4, 6, 8};
    int id;
    int issued;
    $display("%s: INIT with 17 level 1 nodes", case_name);
    initialize(33'(17 * 128 * 128));

    // cache the spare parents through leaves in unused sets
    $display("[%0d] %s: cache level 1 nodes 10, 12, 14 and 16", cycle, case_name);
    id = 1;
    foreach (spares[h]) cache_leaf(spares[h] * 128 + 32 + spares[h], 0, 8'(id++));

    // fill sets 0x20 and 0x31 with dirty leaves under level 1 nodes 2, 4, 6 and 8
    $display("[%0d] %s: dirty leaves in sets 0x20 and 0x31", cycle, case_name);
    for (int k = 1; k <= 4; k++) dirty_leaf(8'h20 + 256 * k, 1, 8'(id++), 64'd1);
    for (int k = 1; k <= 4; k++) dirty_leaf(8'h31 + 256 * k, 1, 8'(id++), 64'd1);

    // evict their parents with clean leaves under the spare parents
    $display("[%0d] %s: evict level 1 nodes 2, 4, 6 and 8", cycle, case_name);
    foreach (parents[h]) begin
      for (int k = 5; k <= 8; k++) cache_leaf((parents[h] ^ 8'h47) + 256 * k, 0, 8'(id++));
    end
    check("setup requests complete", failed == 0);

    // two cold leaves under cached parents, one in each set of dirty leaves
    $display("[%0d] %s: cold leaves %0d and %0d, back to back", cycle, case_name, 8'h20 + 256 * 5, 8'h31 + 256 * 6);
    watching = 1;
    issued = fetches;
    fill_hold = 1;
    send(leaf_line(8'h20 + 256 * 5, 3), 1'b0, 8'd200);
    send(leaf_line(8'h31 + 256 * 6, 3), 1'b0, 8'd201);

    // Hold the read returns until both lines are due, so that they are checked one MAC slot apart.
    for (int wait_cycle = 0; wait_cycle < 500 && fetches < issued + 2; wait_cycle++) @(posedge clk);
    repeat (fill_latency) @(posedge clk);
    $display("[%0d] %s: both leaves fetched (%0d fetches), read returns resume", cycle, case_name, fetches - issued);
    fill_hold = 0;
    $display("[%0d] %s: waiting up to 20000 cycles for both", cycle, case_name);
    wait_all(8'd200, 2, 20000);
    $display("[%0d] %s: two installs out together %0d, both victim buffers busy %0d", cycle, case_name,
             seen_two_installs, seen_two_victims);
    if (done_count[200] == 0 || done_count[201] == 0) show_state("tr15 stuck");
    expect_done(8'd200, 64'd0, "cold leaf 1312");
    expect_done(8'd201, 64'd0, "cold leaf 1585");
    if (done_count[200] == 0 || done_count[201] == 0) begin
      check("dirty leaves checked after the cold leaves", 1'b0);
      return;
    end

    // the evicted dirty leaves keep their counters
    for (int k = 1; k <= 4; k++) begin
      access(8'h20 + 256 * k, 1, 1'b0, 8'(210 + k), 5000);
      if (done_count[8'(210 + k)] == 0) show_state("tr15 stuck");
      expect_done(8'(210 + k), 64'd1, $sformatf("dirty leaf %0d", 8'h20 + 256 * k));
      if (done_count[8'(210 + k)] == 0) return;
      access(8'h31 + 256 * k, 1, 1'b0, 8'(220 + k), 5000);
      if (done_count[8'(220 + k)] == 0) show_state("tr15 stuck");
      expect_done(8'(220 + k), 64'd1, $sformatf("dirty leaf %0d", 8'h31 + 256 * k));
      if (done_count[8'(220 + k)] == 0) return;
    end
  endtask

  // TR-16: a victim whose level 1 parent and level 2 grandparent both miss
  task automatic run_tr16();
    int spares [4] = '{10, 12, 14, 16};
    int id;
    $display("%s: INIT with 17 level 1 nodes", case_name);
    initialize(33'(17 * 128 * 128));

    // cache level 1 nodes 1 to 8 and the spare parents
    $display("[%0d] %s: cache level 1 nodes", cycle, case_name);
    id = 1;
    for (int p = 1; p <= 8; p++) cache_leaf(p * 128 + 32 + p, 0, 8'(id++));
    foreach (spares[h]) cache_leaf(spares[h] * 128 + 32 + spares[h], 0, 8'(id++));

    // dirty leaves in the set of level 2 node 0 (0x8E), which evict it, and in set 0x20
    $display("[%0d] %s: dirty leaves in sets 0x8E and 0x20", cycle, case_name);
    for (int k = 0; k <= 3; k++) dirty_leaf(8'h8E + 256 * k, 1, 8'(id++), 64'd1);
    for (int k = 1; k <= 4; k++) dirty_leaf(8'h20 + 256 * k, 1, 8'(id++), 64'd1);

    // evict level 1 nodes 1 to 8 with clean leaves under the spare parents
    $display("[%0d] %s: evict the parents of the dirty leaves", cycle, case_name);
    for (int p = 1; p <= 8; p++) begin
      for (int k = 5; k <= 8; k++) cache_leaf((p ^ 8'h47) + 256 * k, 0, 8'(id++));
    end
    check("setup requests complete", failed == 0);

    // A cold leaf under a cached parent evicts a dirty leaf whose parent and grandparent miss.
    $display("[%0d] %s: cold leaf %0d under cached level 1 node 10", cycle, case_name, 8'h20 + 256 * 5);
    watching = 1;
    send(leaf_line(8'h20 + 256 * 5, 3), 1'b0, 8'd200);
    $display("[%0d] %s: waiting up to 20000 cycles for it", cycle, case_name);
    wait_done(8'd200, 20000);
    $display("[%0d] %s: cold leaf answered, both victim buffers busy so far %0d", cycle, case_name, seen_two_victims);
    if (done_count[200] == 0) show_state("tr16 stuck");
    expect_done(8'd200, 64'd0, "cold leaf 1312");
    if (done_count[200] == 0) begin
      check("dirty leaves checked after the cold leaf", 1'b0);
      return;
    end
    // The evicted dirty leaves keep their counters. Stop at the first that never completes.
    for (int k = 0; k <= 3; k++) begin
      access(8'h8E + 256 * k, 1, 1'b0, 8'(210 + k), 5000);
      if (done_count[8'(210 + k)] == 0) show_state("tr16 stuck");
      expect_done(8'(210 + k), 64'd1, $sformatf("dirty leaf %0d", 8'h8E + 256 * k));
      if (done_count[8'(210 + k)] == 0) return;
      access(8'h20 + 256 * (k + 1), 1, 1'b0, 8'(220 + k), 5000);
      if (done_count[8'(220 + k)] == 0) show_state("tr16 stuck");
      expect_done(8'(220 + k), 64'd1, $sformatf("dirty leaf %0d", 8'h20 + 256 * (k + 1)));
      if (done_count[8'(220 + k)] == 0) return;
    end
  endtask

  // TR-17: a stream of verifies into one cold leaf that walks four levels
  task automatic run_tr17();
    bit ordered;
    fill_latency = 60;
    $display("%s: INIT with 8 level 1 nodes", case_name);
    initialize(33'(8 * 128 * 128));

    // Leaf 5 has minor 3 at 255, so its counters are not all zero. After INIT only the root is cached, so leaf 5
    // walks all four levels.
    store_full_minor(0, 5, 3, 64'd0);

    // Send 40 verifies to leaf 5, and note the queue when the walk reaches level 3.
    $display("[%0d] %s: 40 verifies of leaf 5", cycle, case_name);
    level3_watch = 1;
    send_stream(5, 40, 8'd100);
    $display("[%0d] %s: waiting up to 20000 cycles for the 40 verifies", cycle, case_name);
    wait_all(8'd100, 40, 20000);
    $display("[%0d] %s: level 3 node 0 seen pending %0d, request queue free then %0d, fewest free while level 2 or 3 pending %0d",
             cycle, case_name, level3_seen, level3_queue_free, pending_queue_free);
    check("level 3 node 0 is pending during the stream", level3_seen);
    if (done_count[139] == 0) show_state("tr17 stuck");
    for (int k = 0; k < 40; k++) begin
      expect_done(8'(100 + k), (k == 3) ? 64'hFF : 64'd0, $sformatf("verify %0d of leaf 5", k));
    end
    ordered = 1;
    for (int k = 1; k < 40; k++) ordered &= done_cycle[100 + k] > done_cycle[99 + k];
    check("verifies of leaf 5 complete in order", ordered);
  endtask

  // Watch leaf 256 of TR-18 at the overflow of its parent and at a give-back, between clock edges.
  bit          tr18_watch = 0;
  longint      tr18_overflow_cycle = -1;
  int          tr18_state_at_overflow = -1;
  bit          tr18_dirty_after_overflow = 0;
  longint      tr18_give_back_cycle = -1;
  bit          tr18_give_back_dirty = 0;
  bit          tr18_overflow_seen_last = 0;

  always @(negedge clk) begin
    int entry;
    if (tr18_watch) begin
      entry = entry_of(0, 256);
      if (tr18_overflow_seen_last && entry >= 0) tr18_dirty_after_overflow = dut.u_sequencer.node[entry].dirty;
      tr18_overflow_seen_last = 0;
      if (dut.u_sequencer.overflow_event && tr18_overflow_cycle < 0) begin
        tr18_overflow_cycle = cycle;
        tr18_overflow_seen_last = 1;
        if (entry >= 0) tr18_state_at_overflow = int'(dut.u_sequencer.node[entry].state);
      end
      if (dut.u_sequencer.give_back_valid && tr18_give_back_cycle < 0
          && dut.u_sequencer.node[dut.u_sequencer.give_back_entry].level == 3'd0
          && dut.u_sequencer.node[dut.u_sequencer.give_back_entry].index == 26'd256) begin
        tr18_give_back_cycle = cycle;
        tr18_give_back_dirty = dut.u_sequencer.node[dut.u_sequencer.give_back_entry].dirty;
      end
    end
  end

  // TR-18: a checked leaf whose parent overflows after its fetch gives its fill buffer back and walks again
  task automatic run_tr18();
    int id;
    int waited;
    int fetches_of_leaf;
    longint rewrite_cycle;
    longint refetch_cycle;
    logic [32:0] leaf_address;
    $display("%s: INIT with 17 level 1 nodes", case_name);
    initialize(33'(17 * 128 * 128));
    leaf_address = node_address(geometry, 0, 256);

    // level 1 node 2 with the minor of leaf 321 (slot 65) at 255, and that leaf under it
    store_full_minor(1, 2, 65, 64'd0);
    store_zero(0, 321, 64'd255);

    // Fill set 0x41 with dirty leaf 321 first, so that it is the next victim there.
    $display("[%0d] %s: dirty leaf 321, the oldest of a full set 0x41", cycle, case_name);
    id = 1;
    dirty_leaf(321, 9, 8'(id++), 64'd1);
    cache_leaf(65, 0, 8'(id++));
    cache_leaf(577, 0, 8'(id++));
    cache_leaf(1089, 0, 8'(id++));

    // Fill set 0x55 with dirty leaf 85 first. Leaf 1365 also caches level 1 node 10 for leaf 1345 later.
    $display("[%0d] %s: dirty leaf 85, the oldest of a full set 0x55", cycle, case_name);
    dirty_leaf(85, 2, 8'(id++), 64'd1);
    cache_leaf(597, 0, 8'(id++));
    cache_leaf(1109, 0, 8'(id++));
    cache_leaf(1365, 0, 8'(id++));

    $display("[%0d] %s: four dirty evictions, writeback credits held", cycle, case_name);
    use_up_writeback_credits(id);

    // Evict leaf 85 into the station, where it waits for a writeback credit.
    $display("[%0d] %s: leaf 1621 evicts leaf 85, which waits for a writeback credit", cycle, case_name);
    cache_leaf(1621, 0, 8'(id++));
    repeat (40) @(posedge clk);
    check("setup requests complete", failed == 0);
    check("one victim buffer holds leaf 85",
          dut.u_writeback_station.victim_busy == 2'b01 || dut.u_writeback_station.victim_busy == 2'b10);

    // Leaf 1345 evicts leaf 321, whose parent update overflows level 1 node 2 while leaf 256 is fetched and checked.
    $display("[%0d] %s: leaf 1345 evicts 321, cold leaf 256 of level 1 node 2 right behind it", cycle, case_name);
    logging = 1;
    tr18_watch = 1;
    send(leaf_line(1345, 0), 1'b0, 8'd200);
    send(leaf_line(256, 3), 1'b0, 8'd201);

    // wait for the overflow, then for the give-back
    waited = 0;
    while (tr18_overflow_cycle < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
    $display("[%0d] %s: overflow at cycle %0d, leaf 256 then in state %0d, dirty after it %0d", cycle, case_name,
             tr18_overflow_cycle, tr18_state_at_overflow, tr18_dirty_after_overflow);
    check("level 1 node 2 overflows", tr18_overflow_cycle >= 0 && dut.u_sequencer.engine_busy);
    check("leaf 256 was fetched before the overflow", tr18_state_at_overflow >= 3 && tr18_state_at_overflow <= 6);
    check("the overflow marks leaf 256 dirty", tr18_dirty_after_overflow);
    waited = 0;
    while (tr18_give_back_cycle < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    $display("[%0d] %s: leaf 256 gave its fill buffer back at cycle %0d, dirty %0d, re-MAC at slot %0d", cycle,
             case_name, tr18_give_back_cycle, tr18_give_back_dirty, dut.u_sequencer.u_overflow.scan);
    check("leaf 256 gives its fill buffer back while marked dirty", tr18_give_back_cycle >= 0 && tr18_give_back_dirty);

    // Return the writeback credits, so the victims and the re-MAC drain.
    repeat (100) @(posedge clk);
    $display("[%0d] %s: writeback credits returned", cycle, case_name);
    wb_hold = 0;

    $display("[%0d] %s: waiting up to 20000 cycles for both", cycle, case_name);
    wait_all(8'd200, 2, 20000);
    if (done_count[200] == 0 || done_count[201] == 0) show_state("tr18 stuck");
    expect_done(8'd200, 64'd0, "leaf 1345 evicting 321");
    expect_done(8'd201, 64'd0, "leaf 256 of the overflowed node");

    // The re-MAC rewrote leaf 256 under the new counter, and its one fetch after the give-back came after that.
    rewrite_cycle = -1;
    foreach (wb_log_addr[w]) begin
      if (wb_log_addr[w] == leaf_address && rewrite_cycle < 0) begin
        rewrite_cycle = wb_log_cycle[w];
        check("the re-MAC writes leaf 256 under counter 100", wb_log_data[w] == node_line(zero_node(), 0, 256, 64'h100));
      end
    end
    fetches_of_leaf = 0;
    refetch_cycle = -1;
    foreach (fetch_log[f]) begin
      if (fetch_log[f] == leaf_address && fetch_log_cycle[f] > tr18_give_back_cycle) begin
        fetches_of_leaf++;
        if (refetch_cycle < 0) refetch_cycle = fetch_log_cycle[f];
      end
    end
    $display("[%0d] %s: leaf 256 rewritten at cycle %0d, fetched %0d times after the give-back, first at cycle %0d",
             cycle, case_name, rewrite_cycle, fetches_of_leaf, refetch_cycle);
    check("leaf 256 is fetched again after the give-back", fetches_of_leaf >= 1);
    check("that fetch follows the re-MAC's writeback of leaf 256", rewrite_cycle >= 0 && refetch_cycle > rewrite_cycle);

    // Every line keeps its counter after the re-MAC.
    while (dut.u_sequencer.engine_busy) @(posedge clk);
    repeat (300) @(posedge clk);
    access(256, 3, 1'b0, 8'd202, 5000);
    expect_done(8'd202, 64'd0, "leaf 256 after the re-MAC");
    access(321, 9, 1'b0, 8'd203, 5000);
    expect_done(8'd203, 64'd1, "evicted leaf 321 keeps counter 1");
    access(85, 2, 1'b0, 8'd204, 5000);
    expect_done(8'd204, 64'd1, "evicted leaf 85 keeps counter 1");
    access(300, 0, 1'b0, 8'd205, 5000);
    expect_done(8'd205, 64'd0, "cold leaf 300 under the new counter");
  endtask

  // Store level 1 node 1 with the minor of leaf 133 (slot 5) at 255, make leaves 228 and 133, and with second_child
  // also 165, dirty and each the oldest of a full set, then evict 133, whose parent update overflows the node.
  task automatic prepare_level1_overflow(inout int id, input bit second_child);
    fill_latency = 60;
    $display("%s: INIT with 10 level 1 nodes", case_name);
    initialize(33'(10 * 128 * 128));
    store_full_minor(1, 1, 5, 64'd0);
    store_zero(0, 133, 64'd255);

    $display("[%0d] %s: dirty leaves 228%s and 133 in full sets", cycle, case_name, second_child ? ", 165" : "");
    id = 1;
    dirty_leaf(228, 9, 8'(id++), 64'd1);
    for (int k = 1; k <= 3; k++) cache_leaf(8'hE4 + 256 * k, 0, 8'(id++));
    if (second_child) begin
      dirty_leaf(165, 9, 8'(id++), 64'd1);
      for (int k = 1; k <= 3; k++) cache_leaf(8'hA5 + 256 * k, 0, 8'(id++));
    end
    dirty_leaf(133, 9, 8'(id++), 64'd1);
    for (int k = 1; k <= 3; k++) cache_leaf(8'h85 + 256 * k, 0, 8'(id++));
    check("setup requests complete", failed == 0);

    $display("[%0d] %s: evict leaf 133, which overflows level 1 node 1", cycle, case_name);
    access(8'h85 + 256 * 4, 0, 1'b0, 8'd200, 5000);
    expect_done(8'd200, 64'd0, "leaf evicting 133");
    check("level 1 node 1 overflows", dut.u_sequencer.engine_busy);
  endtask

  // TR-19: a dirty child evicted during its parent's re-MAC, and the parent's hold afterwards
  task automatic run_tr19();
    int id;
    int mark;
    longint start;
    bit refetched;
    prepare_level1_overflow(id, 1'b0);

    // evict the dirty child during the re-MAC, so its parent update joins the blocked parent
    $display("[%0d] %s: evict leaf 228 during the re-MAC, visit at slot %0d", cycle, case_name,
             dut.u_sequencer.u_overflow.scan);
    access(8'hE4 + 256 * 4, 0, 1'b0, 8'd201, 5000);
    expect_done(8'd201, 64'd0, "leaf evicting 228");
    repeat (20) @(posedge clk);
    $display("[%0d] %s: leaf 228 evicted, visit at slot %0d, victim states %0d %0d, parent update joined %b", cycle,
             case_name, dut.u_sequencer.u_overflow.scan, dut.u_writeback_station.state[0],
             dut.u_writeback_station.state[1], dut.u_sequencer.victim_parked);
    show_holds_bank2("tr19 during the re-MAC", 17);
    while (dut.u_sequencer.engine_busy) @(posedge clk);
    $display("[%0d] %s: re-MAC ended", cycle, case_name);
    repeat (300) @(posedge clk);
    show_holds_bank2("tr19 after the release", 17);

    // a cold leaf under the parent needs only its own fetch
    start = cycle;
    access(201, 0, 1'b0, 8'd202, 5000);
    expect_done(8'd202, 64'd0, "cold leaf 201 under the parent");
    $display("[%0d] %s: cold leaf 201 took %0d cycles", cycle, case_name, done_cycle[202] - start);
    check("cold leaf 201 completes within 400 cycles", done_count[202] == 1 && done_cycle[202] - start <= 400);

    // Evict the parent's last cached child, leaf 201, with four leaves in its set 0xC9, since a way with a cached
    // child is never a victim. Then evict the parent with four leaves in its set 0x46 and walk through it again.
    $display("[%0d] %s: evict leaf 201, then level 1 node 1", cycle, case_name);
    for (int k = 1; k <= 4; k++) cache_leaf(8'hC9 + 256 * k, 0, 8'(id++));
    repeat (100) @(posedge clk);
    for (int k = 0; k <= 3; k++) cache_leaf(8'h46 + 256 * k, 0, 8'(id++));
    repeat (300) @(posedge clk);
    show_holds_bank2("tr19 after the evictions", 17);
    logging = 1;
    mark = fetch_log.size();
    access(205, 0, 1'b0, 8'd203, 5000);
    expect_done(8'd203, 64'd0, "cold leaf 205 under the parent");
    refetched = 0;
    for (int f = mark; f < fetch_log.size(); f++) refetched |= fetch_log[f] == node_address(geometry, 1, 1);
    check("level 1 node 1 was evicted and is fetched again", refetched);
    access(228, 9, 1'b0, 8'd204, 5000);
    expect_done(8'd204, 64'd1, "child 228 after the re-MAC");
  endtask

  // first logged fetch of an address, or -1
  function automatic int fetch_index(input logic [32:0] address);
    foreach (fetch_log[f]) if (fetch_log[f] == address) return f;
    return -1;
  endfunction

  // Move the INIT write address from one node to a later one once INIT reaches it. The force holds until the write
  // at the new address has been pushed, so INIT then goes on from there. The nodes that INIT skips stay unwritten in
  // the memory model, so a case that fetches one fails its check.
  task automatic skip_init(input logic [32:0] from, input logic [32:0] to);
    while (!(dut.u_sequencer.u_init.status_init_busy && dut.u_sequencer.u_init.init_push_addr == from)) @(negedge clk);
    force dut.u_sequencer.u_init.init_push_addr = to;
    while (!dut.u_sequencer.u_init.init_push) @(negedge clk);
    @(negedge clk);
    release dut.u_sequencer.u_init.init_push_addr;
    $display("[%0d] %s: INIT skipped from %h to %h", cycle, case_name, from, to);
  endtask

  // Under inclusion a leaf's parent is cached only while its level 3 node is, so a four-level walk beside cached
  // leaves needs two level 3 nodes, which takes more than 2^28 lines. INIT of all 2,113,669 nodes would take about 23
  // million cycles, so INIT writes leaves 0 to low_leaves - 1, leaf 2097152, level 1 nodes 0 to 15 and 16384, and
  // every node of levels 2 and 3.
  localparam longint FAR_LEAF = 64'd2097152;

  task automatic initialize_wide(input longint low_leaves);
    logic [32:0] region_size;
    region_size = 33'h1000_0080;
    geometry = make_geometry(REGION, region_size, TREE);
    $display("%s: INIT with %0d level 1 nodes and %0d level 3 nodes", case_name, geometry.count[1], geometry.count[3]);
    check("the tree has two level 3 nodes", geometry.count[3] == 2);
    fork
      begin
        skip_init(node_address(geometry, 0, low_leaves), node_address(geometry, 0, FAR_LEAF));
        skip_init(node_address(geometry, 1, 16), node_address(geometry, 1, 16384));
      end
    join_none
    initialize(region_size);
    check("INIT writes the far leaf", memory.exists(node_address(geometry, 0, FAR_LEAF)));
    check("INIT writes level 3 node 1", memory.exists(node_address(geometry, 3, 1)));
  endtask

  // TR-20: a second leaf miss during a four-level walk, in a tree with two level 3 nodes
  task automatic run_tr20();
    int id;
    int top;
    int middle;
    int low;
    int first;
    int second;
    fill_latency = 60;
    initialize_wide(512);

    // Cache level 1 node 3 under level 3 node 0. Leaf 2097152 lies under level 3 node 1, which stays uncached.
    $display("[%0d] %s: cache level 1 node 3 through leaf 419", cycle, case_name);
    id = 1;
    cache_leaf(3 * 128 + 32 + 3, 0, 8'(id++));
    check("setup requests complete", failed == 0);

    // Walk from the far leaf, and send leaf 404 beside the walk.
    walk_beside(FAR_LEAF, "far leaf");

    // The walk fetches its levels top down, and the second leaf's fetch goes out before the walk's own leaf.
    top = fetch_index(node_address(geometry, 3, 1));
    middle = fetch_index(node_address(geometry, 2, 128));
    low = fetch_index(node_address(geometry, 1, 16384));
    first = fetch_index(node_address(geometry, 0, FAR_LEAF));
    second = fetch_index(node_address(geometry, 0, 404));
    $display("[%0d] %s: %0d fetches, levels 3 to 0 of the walk are fetches %0d %0d %0d %0d, leaf 404 is fetch %0d",
             cycle, case_name, fetch_log.size(), top, middle, low, first, second);
    check("the walk fetches level 3 node 1, level 2 node 128, level 1 node 16384 and its leaf in turn",
          top >= 0 && middle > top && low > middle && first > low);
    check("leaf 404 is fetched before the first walk reaches its leaf", second >= 0 && first >= 0 && second < first);
  endtask

  // Use up the writeback credits with four dirty evictions from set 0x90, and hold their return.
  task automatic use_up_writeback_credits(inout int id);
    int waited;
    for (int k = 0; k <= 3; k++) dirty_leaf(8'h90 + 256 * k, 1, 8'(id++), 64'd1);
    wb_hold = 1;
    for (int k = 4; k <= 7; k++) cache_leaf(8'h90 + 256 * k, 0, 8'(id++));
    waited = 0;
    while ((dut.u_writeback_station.wb_credits != 3'd0 || dut.u_writeback_station.victim_busy != 2'b00)
           && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check("setup requests complete", failed == 0);
    check("writeback credits used up", dut.u_writeback_station.wb_credits == 3'd0);
  endtask

  // TR-13: two fetches whose lines wait in the station while no victim buffer is free for their installs
  task automatic run_tr13();
    int id;
    int waited;
    bit both_pinned;
    $display("%s: INIT with 17 level 1 nodes", case_name);
    initialize(33'(17 * 128 * 128));

    // dirty leaves 85 and 102, each the oldest of a full set
    $display("[%0d] %s: dirty leaves 85 and 102 in full sets", cycle, case_name);
    id = 1;
    dirty_leaf(8'h55, 2, 8'(id++), 64'd1);
    for (int k = 1; k <= 3; k++) cache_leaf(8'h55 + 256 * k, 0, 8'(id++));
    dirty_leaf(8'h66, 3, 8'(id++), 64'd1);
    for (int k = 1; k <= 3; k++) cache_leaf(8'h66 + 256 * k, 0, 8'(id++));

    use_up_writeback_credits(id);

    // evict both leaves, so that both victim buffers wait for a credit
    $display("[%0d] %s: evict leaves 85 and 102 into the station", cycle, case_name);
    access(8'h55 + 256 * 4, 0, 1'b0, 8'd200, 5000);
    expect_done(8'd200, 64'd0, "leaf evicting 85");
    access(8'h66 + 256 * 4, 0, 1'b0, 8'd201, 5000);
    expect_done(8'd201, 64'd0, "leaf evicting 102");
    repeat (100) @(posedge clk);
    check("both victim buffers hold a victim", dut.u_writeback_station.victim_busy == 2'b11);

    // ask for both lines back to back, and watch the victim pins for 600 cycles
    $display("[%0d] %s: verify leaves 85 and 102 while both wait in the station", cycle, case_name);
    send(leaf_line(8'h55, 2), 1'b0, 8'd202);
    send(leaf_line(8'h66, 3), 1'b0, 8'd203);
    both_pinned = 0;
    repeat (600) begin
      @(posedge clk);
      both_pinned |= dut.u_sequencer.victim_pinned == 2'b11;
    end
    $display("[%0d] %s: writeback credits returned", cycle, case_name);
    wb_hold = 0;
    wait_all(8'd202, 2, 20000);
    if (done_count[202] == 0 || done_count[203] == 0) show_state("tr13 stuck");
    expect_done(8'd202, 64'd1, "leaf 85 after the station");
    expect_done(8'd203, 64'd1, "leaf 102 after the station");
    check("the two victim buffers are never pinned at once", !both_pinned);
  endtask

  // TR-14: children evicted during a re-MAC fill the station while cold walks wait for installs
  task automatic run_tr14();
    int id;
    prepare_level1_overflow(id, 1'b1);

    // evict both children and start two cold walks during the re-MAC
    $display("[%0d] %s: evict leaves 228 and 165, cold leaves 300 and 560, re-MAC at slot %0d", cycle, case_name,
             dut.u_sequencer.u_overflow.scan);
    watching = 1;
    send(leaf_line(8'hE4 + 256 * 4, 0), 1'b0, 8'd201);
    send(leaf_line(8'hA5 + 256 * 4, 0), 1'b0, 8'd202);
    send(leaf_line(300, 1), 1'b0, 8'd203);
    send(leaf_line(560, 1), 1'b0, 8'd204);
    wait_all(8'd201, 4, 20000);
    if (done_count[204] == 0) show_state("tr14 stuck");
    expect_done(8'd201, 64'd0, "leaf evicting 228");
    expect_done(8'd202, 64'd0, "leaf evicting 165");
    expect_done(8'd203, 64'd0, "cold leaf 300");
    expect_done(8'd204, 64'd0, "cold leaf 560");
    wait_done(8'd204, 1);
    for (int wait_cycle = 0; wait_cycle < 20000 && dut.u_sequencer.engine_busy; wait_cycle++) @(posedge clk);
    check("the re-MAC ends", !dut.u_sequencer.engine_busy);
    repeat (300) @(posedge clk);

    // the children and the trigger keep their counters, now under their parent's new counter
    access(228, 9, 1'b0, 8'd205, 5000);
    expect_done(8'd205, 64'd1, "child 228 after the re-MAC");
    access(165, 9, 1'b0, 8'd206, 5000);
    expect_done(8'd206, 64'd1, "child 165 after the re-MAC");
    access(133, 9, 1'b0, 8'd207, 5000);
    expect_done(8'd207, 64'd1, "trigger 133 after the re-MAC");
  endtask

  // Start the walk of a cold leaf, and once it holds four entries send leaf 404, whose parent the case chose.
  task automatic walk_beside(input longint leaf, input string what);
    int entry;
    bit orphaned;
    $display("[%0d] %s: cold leaf %0d walks four levels", cycle, case_name, leaf);
    logging = 1;
    send(leaf_line(leaf, 3), 1'b0, 8'd200);
    for (int wait_cycle = 0; wait_cycle < 400 && dut.u_sequencer.free_nodes > 4'd2; wait_cycle++) @(posedge clk);
    $display("[%0d] %s: the walk holds %0d entries, reserved %0d", cycle, case_name,
             6 - dut.u_sequencer.free_nodes, dut.u_sequencer.reserved);
    check("the walk holds four entries", dut.u_sequencer.free_nodes == 4'd2);

    // a second leaf under level 1 node 3
    send(leaf_line(3 * 128 + 20, 0), 1'b0, 8'd201);
    orphaned = 0;
    entry = -1;
    for (int wait_cycle = 0; wait_cycle < 40 && entry < 0; wait_cycle++) begin
      @(posedge clk);
      entry = entry_of(0, 404);
      orphaned |= dut.u_sequencer.orphan_head != 5'd31;
    end
    $display("[%0d] %s: leaf 404 has entry %0d, waited in the request queue %0d, free entries %0d", cycle, case_name,
             entry, orphaned, dut.u_sequencer.free_nodes);
    check("leaf 404 takes the last entry but the victims' one", entry >= 0 && dut.u_sequencer.free_nodes == 4'd1);
    check("leaf 404 never waits in the request queue", !orphaned);
    wait_all(8'd200, 2, 20000);
    if (done_count[200] == 0 || done_count[201] == 0) show_state($sformatf("%s stuck", case_name));
    expect_done(8'd200, 64'd0, what);
    expect_done(8'd201, 64'd0, "second leaf 404");
  endtask

  // TR-20 with inclusion: a second leaf miss during a four-level walk from a cold cache takes an entry
  task automatic run_shallow();
    fill_latency = 60;
    $display("%s: INIT with 8 level 1 nodes", case_name);
    initialize(33'(8 * 128 * 128));

    // After INIT only the root is cached, so leaf 5 walks all four levels, and level 1 node 3 is not cached either.
    walk_beside(5, "cold leaf 5");
  endtask

  // Count the answers of victims' parent updates, and those that missed.
  int victim_updates = 0;
  int victim_update_misses = 0;

  always @(posedge clk) begin
    if (dut.u_sequencer.internal_answer && !dut.u_sequencer.response_replay
        && dut.u_sequencer.context_kind == 3'd1) begin
      victim_updates++;
      if (dut.u_sequencer.response_miss) victim_update_misses++;
    end
  end

  // DR-14, PM-4 and SR-2: each install evicts a dirty leaf whose parent the setup tried to evict
  task automatic run_incl();
    int spares [4] = '{10, 12, 14, 16};
    int sets [3] = '{8'h20, 8'h31, 8'h66};
    int id;
    int mark;
    int updates_before;
    bit refetched;
    fill_latency = 60;
    $display("%s: INIT with 17 level 1 nodes", case_name);
    initialize(33'(17 * 128 * 128));

    // cache the spare parents through leaves in unused sets
    $display("[%0d] %s: cache level 1 nodes 10, 12, 14 and 16", cycle, case_name);
    id = 1;
    foreach (spares[h]) cache_leaf(spares[h] * 128 + 32 + spares[h], 0, 8'(id++));

    // Four dirty leaves under level 1 nodes 2, 4, 6 and 8 in each of sets 0x20, 0x31 and 0x66, which hold no node
    // of a higher level.
    $display("[%0d] %s: dirty leaves in sets 0x20, 0x31 and 0x66", cycle, case_name);
    foreach (sets[h]) begin
      for (int k = 1; k <= 4; k++) dirty_leaf(sets[h] + 256 * k, 1, 8'(id++), 64'd1);
    end

    // Fill the set of every level 1 node 1 to 8 with clean leaves under the spare parents. Without inclusion this
    // evicts the parents of the dirty leaves.
    $display("[%0d] %s: fill the sets of level 1 nodes 1 to 8", cycle, case_name);
    for (int p = 1; p <= 8; p++) begin
      for (int k = 5; k <= 8; k++) cache_leaf((p ^ 8'h47) + 256 * k, 0, 8'(id++));
    end
    check("setup requests complete", failed == 0);

    // Twelve cold leaves under the spare parents, three at a time, so that each install evicts a dirty leaf.
    $display("[%0d] %s: twelve cold leaves into the three sets of dirty leaves", cycle, case_name);
    logging = 1;
    mark = fetch_log.size();
    updates_before = victim_updates;
    for (int k = 5; k <= 8; k++) begin
      foreach (sets[h]) send(leaf_line(sets[h] + 256 * k, 3), 1'b0, 8'(100 + 3 * (k - 5) + h));
    end
    $display("[%0d] %s: waiting up to 30000 cycles for them", cycle, case_name);
    wait_all(8'd100, 12, 30000);
    if (done_count[111] == 0) show_state("incl stuck");
    for (int k = 0; k < 12; k++) expect_done(8'(100 + k), 64'd0, $sformatf("cold leaf %0d", k));
    $display("[%0d] %s: %0d victim parent updates, %0d missed", cycle, case_name, victim_updates - updates_before,
             victim_update_misses);
    check("every install evicted a dirty leaf", victim_updates - updates_before >= 12);
    check("no parent update of a victim missed", victim_update_misses == 0);
    refetched = 0;
    for (int f = mark; f < fetch_log.size(); f++) begin
      for (int p = 0; p <= 8; p++) refetched |= fetch_log[f] == node_address(geometry, 1, p);
    end
    check("no parent of a dirty leaf was fetched again", !refetched);

    // every evicted dirty leaf keeps its counter
    foreach (sets[h]) begin
      for (int k = 1; k <= 4; k++) begin
        access(sets[h] + 256 * k, 1, 1'b0, 8'(150 + 10 * h + k), 5000);
        expect_done(8'(150 + 10 * h + k), 64'd1, $sformatf("dirty leaf %0d", sets[h] + 256 * k));
      end
    end
  endtask

  // PM-3: a victim answered from the station, updated and evicted again while its first copy still waits
  task automatic run_pm3();
    int id;
    int waited;
    int mark;
    int written;
    bit fetched;
    logic [32:0] target;
    $display("%s: INIT with 17 level 1 nodes", case_name);
    initialize(33'(17 * 128 * 128));
    target = node_address(geometry, 0, 8'h55);

    // dirty leaf 0x55 in a full set, then four dirty evictions that use up the writeback credits
    $display("[%0d] %s: dirty leaf 85, and four writebacks that use up the credits", cycle, case_name);
    id = 1;
    dirty_leaf(8'h55, 2, 8'(id++), 64'd1);
    for (int k = 1; k <= 3; k++) cache_leaf(8'h55 + 256 * k, 0, 8'(id++));
    use_up_writeback_credits(id);

    // evict leaf 85, which then waits in the station for a credit
    $display("[%0d] %s: evict leaf 85 into the station", cycle, case_name);
    logging = 1;
    access(8'h55 + 256 * 4, 0, 1'b0, 8'd200, 5000);
    expect_done(8'd200, 64'd0, "leaf evicting 85");
    repeat (100) @(posedge clk);

    // take it back from the station, update it, and evict it again
    $display("[%0d] %s: update leaf 85 from the station, then evict it again", cycle, case_name);
    mark = fetch_log.size();
    access(8'h55, 2, 1'b1, 8'd201, 5000);
    expect_done(8'd201, 64'd2, "update of leaf 85 answered from the station");
    fetched = 0;
    for (int f = mark; f < fetch_log.size(); f++) fetched |= fetch_log[f] == target;
    check("leaf 85 is taken from the station, not fetched", !fetched);
    // four installs into its set replace every way, leaf 85 among them
    for (int k = 5; k <= 8; k++) begin
      access(8'h55 + 256 * k, 0, 1'b0, 8'(205 + k), 5000);
      expect_done(8'(205 + k), 64'd0, $sformatf("leaf %0d evicting 85 again", 8'h55 + 256 * k));
    end
    repeat (200) @(posedge clk);
    $display("[%0d] %s: victim states %0d %0d, writebacks of leaf 85 so far %0d", cycle, case_name,
             dut.u_writeback_station.state[0], dut.u_writeback_station.state[1], wb_log_addr.size());

    // return the credits, then read leaf 85 back from memory
    wb_hold = 0;
    waited = 0;
    while (dut.u_writeback_station.victim_busy != 2'b00 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    check("the station drains", dut.u_writeback_station.victim_busy == 2'b00);
    written = 0;
    foreach (wb_log_addr[w]) if (wb_log_addr[w] == target) written++;
    $display("[%0d] %s: leaf 85 written back %0d times", cycle, case_name, written);
    check("both copies of leaf 85 are written back", written == 2);
    mark = fetch_log.size();
    access(8'h55, 2, 1'b0, 8'd203, 5000);
    expect_done(8'd203, 64'd2, "leaf 85 read back from memory");
    fetched = 0;
    for (int f = mark; f < fetch_log.size(); f++) fetched |= fetch_log[f] == target;
    check("leaf 85 is fetched from memory", fetched);
  endtask

  // Predict the counters with the bench's reference model, in acceptance order.
  koala_tb_reference_pkg::koala_tb_reference reference = new();
  logic [63:0] predicted [256];

  task automatic start_reference();
    reference.set_region(REGION, geometry.region_size, TREE);
    reference.set_keys(KEY_HASH, KEY_CIPHER);
    reference.enabled = 1'b1;
  endtask

  // Store a node with one minor at 255 and tell the reference about it.
  task automatic store_full_minor_known(input int level, input longint index, input int slot,
                                        input logic [63:0] parent_counter);
    node_t node;
    store_full_minor(level, index, slot, parent_counter);
    node = zero_node();
    node.format = FORMAT_ZERO_COMPRESSED;
    node.minors[slot] = 8'd255;
    reference.preload(level, index, node);
  endtask

  task automatic store_written_leaf_known(input longint index, input int slot);
    node_t node;
    store_written_leaf(index, slot);
    node = zero_node();
    node.major = 56'd1;
    node.format = FORMAT_ZERO_COMPRESSED;
    node.minors[slot] = 8'd255;
    reference.preload(0, index, node);
  endtask

  function automatic logic [63:0] predict(input logic [32:0] address, input bit update);
    bit          fail;
    logic [63:0] value;
    longint      leaf;
    int          event_kind;
    node_t       prior;
    reference.accept(address, update, fail, value, leaf, event_kind, prior);
    return value;
  endfunction

  // one request whose counter the reference predicts
  task automatic send_predicted(input longint leaf, input int slot, input bit update, input logic [7:0] id);
    predicted[id] = predict(leaf_line(leaf, slot), update);
    send(leaf_line(leaf, slot), update, id);
  endtask

  task automatic access_predicted(input longint leaf, input int slot, input bit update, input logic [7:0] id,
                                  input int limit, input string what);
    send_predicted(leaf, slot, update, id);
    wait_done(id, limit);
    expect_done(id, predicted[id], what);
  endtask

  // Watch the pending table: the fewest free entries with the entries then held, and the margin beyond the
  // reservations at which victims' parent updates and reserving walk lookups are sent.
  bit    table_watch = 0;
  int    fewest_free = 6;
  string fewest_entries = "";
  int    fewest_far = 0;
  int    fewest_near = 0;
  int    victim_sends = 0;
  int    victim_sends_last = 0;
  int    walk_reserves = 0;
  int    walk_reserves_tight = 0;

  function automatic string describe_entries();
    string text;
    text = "";
    for (int e = 0; e < 6; e++) begin
      if (dut.u_sequencer.node[e].valid)
        text = {text, $sformatf(" L%0d/%0d", dut.u_sequencer.node[e].level, dut.u_sequencer.node[e].index)};
    end
    return text;
  endfunction

  always @(negedge clk) begin
    int margin;
    if (table_watch) begin
      margin = int'(dut.u_sequencer.free_nodes) - int'(dut.u_sequencer.reserved);
      if (int'(dut.u_sequencer.free_nodes) < fewest_free) begin
        fewest_free = int'(dut.u_sequencer.free_nodes);
        fewest_entries = describe_entries();
        fewest_far = far_walk_entries();
        fewest_near = near_walk_entries();
        $display("[%0d] %s: %0d free entries, reserved %0d, held by%s", cycle, case_name, fewest_free,
                 dut.u_sequencer.reserved, fewest_entries);
      end
      if (dut.u_sequencer.victim_update_grant != 2'b00) begin
        victim_sends++;
        if (margin == 1) victim_sends_last++;
        $display("[%0d] %s: victim parent update sent with %0d free entries, reserved %0d, held by%s", cycle,
                 case_name, dut.u_sequencer.free_nodes, dut.u_sequencer.reserved, describe_entries());
      end else if (dut.u_sequencer.inject_reserve) begin
        walk_reserves++;
        if (margin < 2) walk_reserves_tight++;
      end
    end
  end

  // Note every refused overflow at the bank, in its cycle 7, with the node's level and index.
  typedef struct {
    longint cycle;
    int     level;
    longint index;
    bit     internal;
    bit     replay;
    int     free;
    int     reserved;
    bit     engine_busy;
  } refusal_t;

  bit       refusal_watch = 0;
  refusal_t refusals [$];

  function automatic void note_refusal(input int bank, input bit refused, input logic [20:0] tag,
                                       input logic [5:0] set, input bit internal, input bit replay);
    refusal_t refusal;
    logic [7:0] key;
    string source;
    if (!refused) return;
    if (internal) source = "internal";
    else source = "west";
    if (replay) source = {source, ", replay"};
    key = {set, 2'(bank)};
    refusal.cycle = cycle;
    refusal.level = int'(tag[20:18]);
    refusal.index = longint'({tag[17:0], key ^ level_hash(tag[20:18])});
    refusal.internal = internal;
    refusal.replay = replay;
    refusal.free = int'(dut.u_sequencer.free_nodes);
    refusal.reserved = int'(dut.u_sequencer.reserved);
    refusal.engine_busy = dut.u_sequencer.engine_busy;
    refusals.push_back(refusal);
    $display("[%0d] %s: overflow of level %0d node %0d refused (%s), %0d free entries, reserved %0d, re-MAC busy %0d",
             cycle, case_name, refusal.level, refusal.index, source, refusal.free, refusal.reserved,
             refusal.engine_busy);
  endfunction

  int overflows_seen = 0;

  always @(negedge clk) begin
    if (refusal_watch && dut.u_sequencer.overflow_event) begin
      overflows_seen++;
      $display("[%0d] %s: level %0d node %0d overflows", cycle, case_name, dut.u_sequencer.response_level,
               dut.u_sequencer.response_index);
    end
    if (refusal_watch) begin
      note_refusal(0, dut.u_bank0.overflow_refused, dut.u_bank0.s7.tag, dut.u_bank0.s7.set, dut.u_bank0.s7.internal,
                   dut.u_bank0.s7.replay);
      note_refusal(1, dut.u_bank1.overflow_refused, dut.u_bank1.s7.tag, dut.u_bank1.s7.set, dut.u_bank1.s7.internal,
                   dut.u_bank1.s7.replay);
      note_refusal(2, dut.u_bank2.overflow_refused, dut.u_bank2.s7.tag, dut.u_bank2.s7.set, dut.u_bank2.s7.internal,
                   dut.u_bank2.s7.replay);
      note_refusal(3, dut.u_bank3.overflow_refused, dut.u_bank3.s7.tag, dut.u_bank3.s7.set, dut.u_bank3.s7.internal,
                   dut.u_bank3.s7.replay);
    end
  end

  // first refusal of a node that is not a replay, or -1
  function automatic int refusal_of(input int level, input longint index);
    foreach (refusals[r]) begin
      if (refusals[r].level == level && refusals[r].index == index && !refusals[r].replay) return r;
    end
    return -1;
  endfunction

  // entries held by the walk from the far leaf, and by the walk of leaf 1168 under level 1 node 9
  localparam longint NEAR_LEAF = 9 * 128 + 8'h10;

  function automatic int far_walk_entries();
    return int'(entry_of(3, 1) >= 0) + int'(entry_of(2, 128) >= 0) + int'(entry_of(1, 16384) >= 0)
         + int'(entry_of(0, FAR_LEAF) >= 0);
  endfunction

  function automatic int near_walk_entries();
    return int'(entry_of(1, 9) >= 0) + int'(entry_of(0, NEAR_LEAF) >= 0);
  endfunction

  // TR-2 with inclusion: two cold walks at once, one of four levels from level 3 node 1 and one of two levels under
  // cached level 2 node 0, whose six installs each evict a dirty leaf
  task automatic run_tr2_incl();
    int sets [6] = '{8'hD4, 8'h0E, 8'h47, 8'h00, 8'h4E, 8'h90};
    int id;
    int updates_before;
    int misses_before;
    bit refetched;
    fill_latency = 60;
    initialize_wide(1280);
    start_reference();

    // Fill the sets that the walks install into with dirty leaves under level 1 nodes 0 to 7: level 3 node 1 (0xD4),
    // level 2 node 128 (0x0E), level 1 node 16384 (0x47, beside level 1 node 0), the far leaf (0x00), level 1 node 9
    // (0x4E) and leaf 1168 (0x90). Inclusion keeps levels 1 to 3 of those leaves cached.
    $display("[%0d] %s: dirty leaves in the six sets that the walks install into", cycle, case_name);
    id = 1;
    foreach (sets[h]) begin
      for (int k = 0; k < (sets[h] == 8'h47 ? 3 : 4); k++) begin
        predicted[8'(id)] = predict(leaf_line(sets[h] + 256 * k, 1), 1'b1);
        dirty_leaf(sets[h] + 256 * k, 1, 8'(id), predicted[8'(id)]);
        id++;
      end
    end
    check("setup requests complete", failed == 0);

    // two cold leaves, back to back
    $display("[%0d] %s: far leaf %0d and leaf %0d under uncached level 1 node 9, back to back", cycle, case_name,
             FAR_LEAF, NEAR_LEAF);
    logging = 1;
    table_watch = 1;
    updates_before = victim_updates;
    misses_before = victim_update_misses;
    send_predicted(FAR_LEAF, 3, 1'b0, 8'd200);
    send_predicted(NEAR_LEAF, 3, 1'b0, 8'd201);
    $display("[%0d] %s: waiting up to 20000 cycles for both", cycle, case_name);
    wait_all(8'd200, 2, 20000);
    table_watch = 0;
    if (done_count[200] == 0 || done_count[201] == 0) show_state("tr2_incl stuck");
    expect_done(8'd200, predicted[200], "far leaf");
    expect_done(8'd201, predicted[201], "leaf 1168");

    // The walks hold five entries at most, and every reserving lookup leaves one free for victims.
    $display("[%0d] %s: fewest free entries %0d, held by%s (%0d of the far walk, %0d of the other)", cycle, case_name,
             fewest_free, fewest_entries, fewest_far, fewest_near);
    $display("[%0d] %s: %0d reserving walk lookups, %0d sent with fewer than two free beyond the reservations",
             cycle, case_name, walk_reserves, walk_reserves_tight);
    $display("[%0d] %s: %0d victim parent updates sent, %0d of them with exactly one entry free beyond the reservations",
             cycle, case_name, victim_sends, victim_sends_last);
    check("the two walks hold five entries together and leave one free",
          fewest_free == 1 && fewest_far + fewest_near == 5 && fewest_near >= 1);
    check("no reserving walk lookup is sent with fewer than two entries free beyond the reservations",
          walk_reserves >= 3 && walk_reserves_tight == 0);
    check("a victim's parent update is sent with the last free entry", victim_sends_last >= 1);
    $display("[%0d] %s: %0d victim parent updates answered, %0d missed", cycle, case_name,
             victim_updates - updates_before, victim_update_misses - misses_before);
    check("each of the six installs evicts a dirty leaf", victim_updates - updates_before >= 6);
    check("no parent update of a victim misses", victim_update_misses == misses_before);
    refetched = 0;
    foreach (fetch_log[f]) begin
      for (int p = 0; p < 8; p++) refetched |= fetch_log[f] == node_address(geometry, 1, p);
    end
    check("no parent of a dirty leaf is fetched again", !refetched);
    if (done_count[200] == 0 || done_count[201] == 0) return;

    // every dirty leaf keeps its counter
    id = 0;
    foreach (sets[h]) begin
      for (int k = 0; k < (sets[h] == 8'h47 ? 3 : 4); k++) begin
        access_predicted(sets[h] + 256 * k, 1, 1'b0, 8'(150 + id), 5000, $sformatf("dirty leaf %0d", sets[h] + 256 * k));
        id++;
      end
    end
  endtask

  // TR-3 with inclusion: during the exchange of leaf 16, a four-level walk fills the table, a west update of leaf 130
  // and the parent update of victim 468, whose install is the walk's first, are both refused
  task automatic run_tr3_incl();
    localparam longint VICTIM = 468;
    int  id;
    int  west;
    int  internal;
    int  walk_at_west;
    int  walk_at_victim;
    int  waited;
    bit  queued;
    bit  entry_taken;
    bit  parked;
    fill_latency = 60;
    initialize_wide(1024);
    start_reference();

    // Leaf 16 overflows into a long exchange, leaf 130 would overflow, and level 1 node 3 has the minor of leaf 468
    // (slot 84) at 255, so that leaf's parent update would overflow the node.
    store_written_leaf_known(16, 3);
    store_full_minor_known(0, 130, 4, 64'd0);
    store_full_minor_known(1, 3, 84, 64'd0);
    store_zero(0, VICTIM, 64'hFF);

    // Cache leaves 16 and 130, and make leaf 468 dirty and the oldest of set 0xD4, where level 3 node 1 installs.
    $display("[%0d] %s: cache leaves 16 and 130, dirty leaf 468 the oldest of set 0xD4", cycle, case_name);
    id = 1;
    cache_leaf(16, 0, 8'(id++));
    cache_leaf(130, 0, 8'(id++));
    predicted[8'(id)] = predict(leaf_line(VICTIM, 9), 1'b1);
    dirty_leaf(VICTIM, 9, 8'(id), predicted[8'(id)]);
    id++;
    for (int k = 0; k <= 3; k += 2) cache_leaf(8'hD4 + 256 * k, 0, 8'(id++));
    cache_leaf(8'hD4 + 256 * 3, 0, 8'(id++));
    check("setup requests complete", failed == 0);

    // overflow leaf 16, whose exchange takes an entry
    $display("[%0d] %s: overflow leaf 16", cycle, case_name);
    logging = 1;
    table_watch = 1;
    refusal_watch = 1;
    send_predicted(16, 3, 1'b1, 8'd200);
    wait_done(8'd200, 200);
    repeat (5) @(posedge clk);
    check("the exchange of leaf 16 runs with an entry of its own",
          dut.u_sequencer.engine_busy && dut.u_sequencer.u_overflow.release_listed && entry_of(0, 16) >= 0);

    // Walk from the far leaf until the walk holds four entries.
    $display("[%0d] %s: far leaf walks four levels", cycle, case_name);
    send_predicted(FAR_LEAF, 3, 1'b0, 8'd201);
    for (int wait_cycle = 0; wait_cycle < 400 && dut.u_sequencer.free_nodes > 4'd1; wait_cycle++) @(posedge clk);
    $display("[%0d] %s: %0d free entries, reserved %0d, held by%s", cycle, case_name, dut.u_sequencer.free_nodes,
             dut.u_sequencer.reserved, describe_entries());
    check("the walk holds four entries beside the exchange's",
          far_walk_entries() == 4 && entry_of(0, 16) >= 0);

    // A west update that would overflow leaf 130.
    $display("[%0d] %s: update of leaf 130 that would overflow it", cycle, case_name);
    send_predicted(130, 4, 1'b1, 8'd202);

    // Wait for both refusals, and watch the west update wait in the request queue.
    queued = 0;
    entry_taken = 0;
    waited = 0;
    while ((refusal_of(1, 3) < 0 || refusal_of(0, 130) < 0) && waited < 3000) begin
      @(negedge clk);
      if (refusal_of(0, 130) >= 0 && entry_of(0, 130) < 0 && dut.u_sequencer.orphan_head != 5'd31) queued = 1;
      if (refusal_of(1, 3) >= 0 && entry_of(1, 3) >= 0) entry_taken = 1;
      if (refusal_of(0, 130) >= 0 && walk_at_west == 0)
        walk_at_west = far_walk_entries();
      if (refusal_of(1, 3) >= 0 && walk_at_victim == 0)
        walk_at_victim = far_walk_entries();
      waited++;
    end
    for (int wait_cycle = 0; wait_cycle < 20; wait_cycle++) begin
      @(negedge clk);
      if (entry_of(0, 130) < 0 && dut.u_sequencer.orphan_head != 5'd31) queued = 1;
      if (entry_of(1, 3) >= 0) entry_taken = 1;
    end

    // The victim waits in its buffer until the release.
    repeat (200) @(posedge clk);
    parked = 0;
    for (int v = 0; v < 2; v++) begin
      parked |= dut.u_writeback_station.victim_busy[v] && dut.u_writeback_station.victim_level[v] == 3'd0
                && dut.u_writeback_station.victim_index[v] == 26'(VICTIM) && dut.u_sequencer.engine_busy;
    end
    west = refusal_of(0, 130);
    internal = refusal_of(1, 3);
    $display("[%0d] %s: walk entries at the west refusal %0d, at the victim's %0d, fewest free entries %0d, held by%s",
             cycle, case_name, walk_at_west, walk_at_victim, fewest_free, fewest_entries);
    check("the update of leaf 130 is refused during the exchange while the table has at most one free entry",
          west >= 0 && !refusals[west].internal && refusals[west].engine_busy && refusals[west].free <= 1);
    check("the refused update of leaf 130 waits in the request queue without an entry", queued);
    check("the parent update of victim 468 is refused during the exchange, with its entry reserved",
          internal >= 0 && refusals[internal].internal && refusals[internal].engine_busy
          && refusals[internal].reserved >= 1 && refusals[internal].free >= refusals[internal].reserved);
    check("the walk holds entries when the victim's update is refused", walk_at_victim >= 1);
    check("the refused victim update takes an entry for level 1 node 3", entry_taken);
    check("the table fills, every entry backed", fewest_free == 0);
    check("victim 468 waits in its buffer during the exchange", parked);

    $display("[%0d] %s: waiting up to 40000 cycles for the three requests", cycle, case_name);
    wait_all(8'd200, 3, 40000);
    if (done_count[202] == 0 || done_count[201] == 0) show_state("tr3_incl stuck");
    expect_done(8'd200, predicted[200], "overflow of leaf 16");
    expect_done(8'd201, predicted[201], "far leaf");
    expect_done(8'd202, predicted[202], "refused overflow of leaf 130");
    if (done_count[202] == 0 || done_count[201] == 0) return;

    // Both refused overflows then run, and the station drains.
    waited = 0;
    while ((dut.u_sequencer.engine_busy || dut.u_writeback_station.victim_busy != 2'b00) && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    table_watch = 0;
    refusal_watch = 0;
    $display("[%0d] %s: re-MACs ended and the station drained after %0d cycles, %0d overflows", cycle, case_name,
             waited, overflows_seen);
    check("the re-MACs end and the station drains", !dut.u_sequencer.engine_busy
          && dut.u_writeback_station.victim_busy == 2'b00);
    check("leaf 16, leaf 130 and level 1 node 3 overflow once each", overflows_seen == 3);
    repeat (300) @(posedge clk);

    // every line keeps its counter
    access_predicted(VICTIM, 9, 1'b0, 8'd203, 5000, "victim 468 under the new counter of level 1 node 3");
    access_predicted(400, 0, 1'b0, 8'd204, 5000, "sibling 400 under the new counter of level 1 node 3");
    access_predicted(130, 4, 1'b0, 8'd205, 5000, "leaf 130 after its overflow");
    access_predicted(16, 0, 1'b0, 8'd206, 5000, "leaf 16 after its exchange");
  endtask

  // Present requests back to back while req_ready allows, predicting each counter at its acceptance, and note the
  // cycle in which each was accepted.
  task automatic send_burst(input logic [32:0] addresses [$], input bit updates [$], input logic [7:0] first,
                            output longint accepted_cycle [$]);
    int accepted = 0;
    accepted_cycle = {};
    foreach (addresses[k]) done_count[8'(first + k)] = 0;
    @(negedge clk);
    req_valid <= 1'b1;
    req_addr <= addresses[0];
    req_update <= updates[0];
    req_id <= first;
    while (accepted < addresses.size()) begin
      @(posedge clk);
      if (req_ready) begin
        predicted[8'(first + accepted)] = predict(addresses[accepted], updates[accepted]);
        accepted_cycle.push_back(cycle);
        accepted++;
      end
      @(negedge clk);
      if (accepted < addresses.size()) begin
        req_addr <= addresses[accepted];
        req_update <= updates[accepted];
        req_id <= 8'(first + accepted);
      end
    end
    req_valid <= 1'b0;
  endtask

  // cycles from acceptance to completion, counted as the bench counts the hit latency
  function automatic int latency_of(input logic [7:0] id, input longint accepted);
    return int'(done_cycle[id] - accepted) - 1;
  endfunction

  // Print each new hold entry of bank 2, and note the entry whose block is a transition in the watched set.
  bit          hold_watch = 0;
  int          transition_set = -1;
  int          transition_entry = -1;
  logic [7:0]  holds_before = '0;

  always @(posedge clk) begin
    if (hold_watch) begin
      for (int e = 0; e < 8; e++) begin
        if (dut.u_bank2.u_holds.entry_valid[e] && !holds_before[e]) begin
          $display("[%0d] %s: bank 2 hold entry %0d taken, set %0d way %0d, count %0d, transition %0d, waits for a register %0d",
                   cycle, case_name, e, dut.u_bank2.u_holds.entry_set[e], dut.u_bank2.u_holds.entry_way[e],
                   dut.u_bank2.u_holds.entry_count[e], dut.u_bank2.u_holds.block_transition[e],
                   dut.u_bank2.u_holds.wait_register[e]);
        end
        if (dut.u_bank2.u_holds.entry_valid[e] && dut.u_bank2.u_holds.block_transition[e]
            && dut.u_bank2.u_holds.entry_set[e] == 6'(transition_set) && transition_entry < 0)
          transition_entry = e;
      end
    end
    holds_before = dut.u_bank2.u_holds.entry_valid;
  end

  // Watch the blocks of up to two leaves: the transition's issue to its bank, the first request of the leaf issued
  // after it, the bank's report of the block's end, and the leaf's releases and replays. Every other operation that
  // the router issues from the sequencer is noted, since each can delay a round by up to two cycles.

  // cycles of the specification's bound at a width of 8
  localparam int REPORT_CYCLE = 128 / 8 + 12;
  localparam int REPORT_TO_DONE = 17;
  localparam int JOIN_TO_DONE = 40;
  localparam int TIMER_DUE = 26;
  localparam int ENTRY_CYCLE = 11;
  localparam int REPORT_TAKEN = 2;

  bit          replay_watch = 0;
  longint      watch_leaf [2] = '{-1, -1};
  longint      transition_issue [2];
  longint      first_join_issue [2];
  longint      block_report [2];
  longint      release_issue [2];
  longint      replay_issue [2][$];
  logic [7:0]  replay_id [2][$];
  longint      other_issue [$];

  task automatic watch_blocks(input longint first, input longint second);
    watch_leaf = '{first, second};
    for (int w = 0; w < 2; w++) begin
      transition_issue[w] = -1;
      first_join_issue[w] = -1;
      block_report[w] = -1;
      release_issue[w] = -1;
      replay_issue[w] = {};
      replay_id[w] = {};
    end
    other_issue = {};
    replay_watch = 1;
  endtask

  always @(posedge clk) begin
    logic [32:0] offset;
    bit          own;
    if (replay_watch) begin
      offset = dut.u_router.head_addr - REGION;
      own = 0;
      for (int w = 0; w < 2; w++) begin
        if (watch_leaf[w] < 0) continue;

        // west issues of the leaf
        if (dut.u_router.west_go && longint'(offset[32:7]) == watch_leaf[w]) begin
          if (dut.u_router.head_update && transition_issue[w] < 0)
            transition_issue[w] = cycle;
          else if (transition_issue[w] >= 0 && first_join_issue[w] < 0)
            first_join_issue[w] = cycle;
        end

        // the block's end as the bank reports it
        if (transition_issue[w] >= 0 && block_report[w] < 0 && dut.port_seq_done_valid[watch_leaf[w] % 4]
            && dut.port_seq_done_set[watch_leaf[w] % 4] == 6'((watch_leaf[w] >> 2) % 64)
            && dut.port_seq_done_tag[watch_leaf[w] % 4] == 21'(watch_leaf[w] >> 8))
          block_report[w] = cycle;

        // the leaf's own operations; a release starts a new round
        if (dut.inj_valid && dut.inj_ready && !dut.inj_complete && dut.inj_level == 3'd0
            && longint'(dut.inj_index) == watch_leaf[w]) begin
          own = 1;
          if (dut.inj_op == OP_RELEASE) begin
            release_issue[w] = cycle;
            replay_issue[w] = {};
            replay_id[w] = {};
          end else if (dut.inj_replay) begin
            replay_issue[w].push_back(cycle);
            replay_id[w].push_back(dut.inj_id);
          end
        end
      end
      if (dut.inj_valid && dut.inj_ready && !own)
        other_issue.push_back(cycle);
    end
  end

  // The specification's bound for the request in the given place of the last round of a watched leaf, in cycles
  // after the transition's cycle 0. The release is due at the earlier of the bank's report, when the leaf's entry
  // exists as the sequencer takes it, and the restart timer. Every other operation that the router issues from one
  // cycle before then to the replay adds two cycles.
  function automatic longint replay_bound(input int w, input int place, output int others, output int late);
    longint report_done;
    longint join_done;
    longint due;
    bit     report_taken;
    report_taken = block_report[w] >= 0 && first_join_issue[w] + ENTRY_CYCLE <= block_report[w] + REPORT_TAKEN;
    late = report_taken ? int'(block_report[w] - transition_issue[w]) - REPORT_CYCLE : 1000;
    report_done = REPORT_CYCLE + late + REPORT_TO_DONE;
    join_done = first_join_issue[w] - transition_issue[w] + JOIN_TO_DONE;
    due = first_join_issue[w] + TIMER_DUE;
    if (report_taken && block_report[w] + 3 < due) due = block_report[w] + 3;
    others = 0;
    foreach (other_issue[i])
      if (other_issue[i] >= due - 1 && other_issue[i] <= replay_issue[w][place - 1]) others++;
    return (report_done < join_done ? report_done : join_done) + place - 1 + 2 * others;
  endfunction

  // Check that the request in the given place of the leaf's last round is the given ID, and that it completes
  // within the bound.
  task automatic check_replay(input int w, input int place, input logic [7:0] id, input string what);
    longint after;
    longint bound;
    int     others;
    int     late;
    after = done_cycle[id] - transition_issue[w];
    if (replay_issue[w].size() < place || replay_id[w][place - 1] != id) begin
      $display("[%0d] %s: %s completes %0d cycles after the transition of leaf %0d", cycle, case_name, what, after,
               watch_leaf[w]);
      check($sformatf("%s is replay %0d of the last round of leaf %0d", what, place, watch_leaf[w]), 1'b0);
      return;
    end
    bound = replay_bound(w, place, others, late);
    $display("[%0d] %s: %s, replay %0d of leaf %0d, completes %0d cycles after the transition (bound %0d: %s %0d, %s, %0d %s)",
             cycle, case_name, what, place, watch_leaf[w], after, bound, "first joined request at",
             first_join_issue[w] - transition_issue[w],
             late >= 1000 ? "report not taken" : $sformatf("report late by %0d", late), others, "other operations");
    check($sformatf("%s completes within the specification's bound after the transition of leaf %0d", what,
                    watch_leaf[w]), after <= bound);
  endtask

  // JOIN-46: the bench's third hold entry step, with leaf 186 one update from a transition and the transition of leaf
  // 190 two requests earlier. The update of 186 waits for a register in hold entry 1 and the transition of 190 takes
  // entry 2. The release and the replay of 186 fall between the two replays of 190's round, and every verify joined to
  // a transition must complete within the specification's bound, which counts them.
  task automatic run_join46();
    localparam longint FIRST = 182;
    localparam longint FIRST_JOIN = 194;
    localparam longint SECOND_JOIN = 186;
    localparam longint TARGET = 190;
    localparam longint FILLER = 28;
    localparam longint FLUSH = 30;
    localparam int FIRST_JOIN_AT = 17;
    localparam int SECOND_JOIN_AT = 18;
    localparam int TRANSITION_AT = 24;
    localparam int HIT_LATENCY = 10;
    logic [32:0] addresses [$];
    bit          updates [$];
    longint      accepted [$];
    int          id;
    int          latency;
    initialize(33'(256 * 128));
    start_reference();

    // cache the filler leaves of banks 0 and 1
    $display("[%0d] %s: cache leaves 28 and 29, raise slot 0 of leaves 182, 186 and 190 to 7 and of 194 to 1",
             cycle, case_name);
    id = 1;
    cache_leaf(FILLER, 0, 8'(id++));
    cache_leaf(FILLER + 1, 0, 8'(id++));

    // raise slot 0 one update at a time
    for (int step = 0; step < 7; step++) access_predicted(FIRST, 0, 1'b1, 8'(id++), 5000, "raise leaf 182");
    for (int step = 0; step < 7; step++) access_predicted(SECOND_JOIN, 0, 1'b1, 8'(id++), 5000, "raise leaf 186");
    for (int step = 0; step < 7; step++) access_predicted(TARGET, 0, 1'b1, 8'(id++), 5000, "raise leaf 190");
    access_predicted(FIRST_JOIN, 0, 1'b1, 8'(id++), 5000, "raise leaf 194");
    access_predicted(FLUSH, 0, 1'b1, 8'(id++), 5000, "update of leaf 30");
    check("setup requests complete", failed == 0);
    repeat (200) @(posedge clk);

    // a lone verify hit, to calibrate the count
    send_burst('{leaf_line(FILLER, 1)}, '{1'b0}, 8'd90, accepted);
    wait_done(8'd90, 200);
    latency = latency_of(8'd90, accepted[0]);
    $display("[%0d] %s: a lone verify hit completes after %0d cycles", cycle, case_name, latency);
    check("a lone verify hit completes at the hit latency", done_count[90] == 1 && latency == HIT_LATENCY);
    repeat (100) @(posedge clk);

    // Transition of leaf 182 with a joined verify, joined updates of 194 and 186 near the end of its block, and the
    // transition of leaf 190 with two joined verifies. Every other slot is a verify hit in bank 0 or 1.
    for (int filler = 0; filler <= TRANSITION_AT + 3; filler++) begin
      addresses.push_back(leaf_line(FILLER + filler % 2, filler % 128));
      updates.push_back(1'b0);
    end
    addresses[0] = leaf_line(FIRST, 0);
    updates[0] = 1'b1;
    addresses[1] = leaf_line(FIRST, 3);
    addresses[FIRST_JOIN_AT] = leaf_line(FIRST_JOIN, 0);
    updates[FIRST_JOIN_AT] = 1'b1;
    addresses[SECOND_JOIN_AT] = leaf_line(SECOND_JOIN, 0);
    updates[SECOND_JOIN_AT] = 1'b1;
    addresses[TRANSITION_AT] = leaf_line(TARGET, 0);
    updates[TRANSITION_AT] = 1'b1;
    addresses[TRANSITION_AT + 1] = leaf_line(TARGET, 4);
    addresses[TRANSITION_AT + 2] = leaf_line(TARGET, 5);
    $display("[%0d] %s: send %0d requests back to back", cycle, case_name, addresses.size());
    logging = 1;
    transition_set = int'((TARGET / 4) % 64);
    hold_watch = 1;
    watch_blocks(FIRST, TARGET);
    send_burst(addresses, updates, 8'd100, accepted);
    wait_all(8'd100, addresses.size(), 2000);
    repeat (20) @(posedge clk);

    // every request completes once with the reference's counter
    foreach (addresses[k])
      expect_done(8'(100 + k), predicted[8'(100 + k)], $sformatf("request %0d of the burst", k));
    hold_watch = 0;
    if (failed != 0) return;

    // both transitions start blocks of their own and take the new format
    check("the transition of leaf 182 completes at the hit latency", latency_of(8'd100, accepted[0]) == HIT_LATENCY);
    check("the transition of leaf 190 completes at the hit latency",
          latency_of(8'(100 + TRANSITION_AT), accepted[TRANSITION_AT]) == HIT_LATENCY);
    check("the transition of leaf 190 takes hold entry 2 of bank 2", transition_entry == 2);
    check("leaves 182, 186 and 190 are zero-compressed in the reference",
          reference.node_state(0, FIRST).format == FORMAT_ZERO_COMPRESSED
          && reference.node_state(0, SECOND_JOIN).format == FORMAT_ZERO_COMPRESSED
          && reference.node_state(0, TARGET).format == FORMAT_ZERO_COMPRESSED);
    $display("[%0d] %s: updates of leaves 194 and 186 complete after %0d and %0d cycles", cycle, case_name,
             latency_of(8'(100 + FIRST_JOIN_AT), accepted[FIRST_JOIN_AT]),
             latency_of(8'(100 + SECOND_JOIN_AT), accepted[SECOND_JOIN_AT]));

    // each joined verify within the specification's bound after its transition
    replay_watch = 0;
    check_replay(0, 1, 8'd101, "the verify joined to the transition of leaf 182");
    check_replay(1, 1, 8'(100 + TRANSITION_AT + 1), "verify 1 joined to the transition of leaf 190");
    check_replay(1, 2, 8'(100 + TRANSITION_AT + 2), "verify 2 joined to the transition of leaf 190");
  endtask

  // JOIN-QUEUE: the bound of the first joined request at every offset from its transition, then a round of as many
  // joined verifies as the west port lets in, with no other operation for the sequencer, which puts the last of
  // them at the bound.
  task automatic run_join_queue();
    localparam int OFFSETS = 22;
    localparam longint SWEEP_FIRST = 2;
    localparam longint QUEUE_LEAF = SWEEP_FIRST + 4 * OFFSETS;
    localparam longint FILLER = 28;
    localparam int QUEUE_FIRST = 5;
    localparam int QUEUE_VERIFIES = 16;
    localparam int HIT_LATENCY = 10;
    logic [32:0] addresses [$];
    bit          updates [$];
    longint      accepted [$];
    longint      leaf;
    int          id;
    int          latency;
    int          last_joined;
    int          place;
    bit          prefix;
    initialize(33'(256 * 128));
    start_reference();

    // cache the fillers and raise slot 0 of every leaf to 7, one update at a time
    $display("[%0d] %s: cache leaves 28 and 29, raise slot 0 of leaves 2 to %0d of bank 2 to 7", cycle, case_name,
             QUEUE_LEAF);
    id = 1;
    cache_leaf(FILLER, 0, 8'(id++));
    cache_leaf(FILLER + 1, 0, 8'(id++));
    for (int trial = 0; trial <= OFFSETS; trial++)
      for (int step = 0; step < 7; step++)
        access_predicted(SWEEP_FIRST + 4 * trial, 0, 1'b1, 8'(1 + (id++) % 90), 5000, "raise a leaf of bank 2");
    check("setup requests complete", failed == 0);
    if (failed != 0) return;
    repeat (200) @(posedge clk);

    // a transition followed by one verify of its leaf, the offset growing by one each trial
    last_joined = 0;
    prefix = 1;
    for (int offset = 1; offset <= OFFSETS; offset++) begin
      leaf = SWEEP_FIRST + 4 * (offset - 1);
      addresses = {};
      updates = {};
      for (int filler = 0; filler <= offset; filler++) begin
        addresses.push_back(leaf_line(FILLER + filler % 2, filler % 128));
        updates.push_back(1'b0);
      end
      addresses[0] = leaf_line(leaf, 0);
      updates[0] = 1'b1;
      addresses[offset] = leaf_line(leaf, 5);
      watch_blocks(leaf, -1);
      send_burst(addresses, updates, 8'd100, accepted);
      wait_all(8'd100, addresses.size(), 2000);
      repeat (60) @(posedge clk);
      replay_watch = 0;
      foreach (addresses[k])
        expect_done(8'(100 + k), predicted[8'(100 + k)], $sformatf("request %0d of trial %0d", k, offset));
      if (failed != 0) return;
      latency = latency_of(8'(100 + offset), accepted[offset]);
      if (latency == HIT_LATENCY) begin
        $display("[%0d] %s: the verify %0d cycles after the transition of leaf %0d is a hit", cycle, case_name,
                 offset, leaf);
      end else begin
        if (last_joined != offset - 1) prefix = 0;
        last_joined = offset;
        check_replay(0, 1, 8'(100 + offset), $sformatf("the verify %0d cycles after the transition", offset));
      end
      repeat (40) @(posedge clk);
    end
    $display("[%0d] %s: a lone verify joins the block up to %0d cycles after the transition", cycle, case_name,
             last_joined);
    check("a lone verify joins at every offset up to the last one that joins", prefix && last_joined > 0);
    check("a lone verify after the block's end is a hit", last_joined < OFFSETS);

    // a transition and a round of joined verifies, the first late enough that the report sends the release
    addresses = {};
    updates = {};
    for (int position = 0; position < QUEUE_FIRST + QUEUE_VERIFIES; position++) begin
      addresses.push_back(leaf_line(FILLER + position % 2, position % 128));
      updates.push_back(1'b0);
    end
    addresses[0] = leaf_line(QUEUE_LEAF, 0);
    updates[0] = 1'b1;
    for (int k = 0; k < QUEUE_VERIFIES; k++) addresses[QUEUE_FIRST + k] = leaf_line(QUEUE_LEAF, 1 + k);
    $display("[%0d] %s: transition of leaf %0d and %0d verifies of it from %0d cycles later", cycle, case_name,
             QUEUE_LEAF, QUEUE_VERIFIES, QUEUE_FIRST);
    watch_blocks(QUEUE_LEAF, -1);
    send_burst(addresses, updates, 8'd100, accepted);
    wait_all(8'd100, addresses.size(), 3000);
    repeat (60) @(posedge clk);
    replay_watch = 0;
    foreach (addresses[k])
      expect_done(8'(100 + k), predicted[8'(100 + k)], $sformatf("request %0d of the round", k));
    if (failed != 0) return;
    place = 0;
    for (int k = 0; k < QUEUE_VERIFIES; k++) begin
      if (latency_of(8'(100 + QUEUE_FIRST + k), accepted[QUEUE_FIRST + k]) == HIT_LATENCY) continue;
      place++;
      check_replay(0, place, 8'(100 + QUEUE_FIRST + k), $sformatf("verify %0d of leaf %0d", k + 1, QUEUE_LEAF));
    end
    $display("[%0d] %s: %0d verifies joined the block of leaf %0d", cycle, case_name, place, QUEUE_LEAF);
    check("every verify of the round joins the block", place == QUEUE_VERIFIES);
  endtask

  // Print each touch of the overflow unit that is answered join or sent again, and count the joins.
  bit touch_watch = 0;
  int touch_joins = 0;
  int touch_resends = 0;

  always @(negedge clk) begin
    logic [7:0] key;
    string      again;
    if (touch_watch) begin
      if (dut.inj_valid && dut.inj_ready && dut.inj_op == OP_TOUCH && dut.inj_replay) begin
        touch_resends++;
        $display("[%0d] %s: touch of level %0d node %0d sent again from slot %0d", cycle, case_name, dut.inj_level,
                 dut.inj_index, dut.inj_id[0]);
      end
      for (int b = 0; b < 4; b++) begin
        if (dut.port_rsp_valid[b] && dut.port_rsp_internal[b] && dut.port_rsp_op[b] == OP_TOUCH
            && dut.port_rsp_status[b] == STATUS_JOIN) begin
          key = {dut.port_rsp_set[b], 2'(b)};
          again = "";
          if (dut.port_rsp_replay[b]) again = " (sent again)";
          else touch_joins++;
          $display("[%0d] %s: touch of level %0d node %0d answered join%s, touch slots busy %b", cycle, case_name,
                   dut.port_rsp_tag[b][20:18], {dut.port_rsp_tag[b][17:0], key ^ level_hash(dut.port_rsp_tag[b][20:18])},
                   again, dut.u_sequencer.touch_busy);
        end
      end
    end
  end

  // hold count of a cached leaf's way, or -1 without a hold entry
  function automatic int leaf_hold(input longint leaf);
    logic [7:0] key;
    key = 8'(leaf);
    for (int e = 0; e < 8; e++) begin
      case (key[1:0])
        2'd0: if (dut.u_bank0.u_holds.entry_valid[e] && dut.u_bank0.u_holds.entry_set[e] == key[7:2])
                return int'(dut.u_bank0.u_holds.entry_count[e]);
        2'd1: if (dut.u_bank1.u_holds.entry_valid[e] && dut.u_bank1.u_holds.entry_set[e] == key[7:2])
                return int'(dut.u_bank1.u_holds.entry_count[e]);
        2'd2: if (dut.u_bank2.u_holds.entry_valid[e] && dut.u_bank2.u_holds.entry_set[e] == key[7:2])
                return int'(dut.u_bank2.u_holds.entry_count[e]);
        default: if (dut.u_bank3.u_holds.entry_valid[e] && dut.u_bank3.u_holds.entry_set[e] == key[7:2])
                   return int'(dut.u_bank3.u_holds.entry_count[e]);
      endcase
    end
    return -1;
  endfunction

  // IN-5: level 1 node 1 overflows, and while its re-MAC runs the cached children 240 and 241 (slots 112 and 113)
  // each get a west update that would overflow them. Both are refused, since the re-MAC holds the overflow permit, so
  // both leaves are blocked with a broken round that waits for the permit. The re-MAC's touches of them are then
  // answered join and keep both touch slots, and slot 114 is still to touch. The specification gives the re-MAC's
  // time only roughly (about 2,300 cycles for children that are all fetched) and no bound for a request that waits on
  // a re-MAC, so the case allows 20,000 cycles from the overflow for both.
  task automatic run_in5_touch();
    localparam longint FIRST_CHILD = 240;
    localparam longint SECOND_CHILD = 241;
    localparam int     BOUND = 20000;
    int     id;
    int     waited;
    int     hold_first;
    int     hold_second;
    longint overflow_cycle;
    fill_latency = 60;
    $display("%s: INIT with 10 level 1 nodes", case_name);
    initialize(33'(10 * 128 * 128));
    start_reference();

    // level 1 node 1 with the minor of leaf 133 (slot 5) at 255, and two children one update from overflow
    store_full_minor_known(1, 1, 5, 64'd0);
    store_zero(0, 133, 64'd255);
    store_full_minor_known(0, FIRST_CHILD, 0, 64'd0);
    store_full_minor_known(0, SECOND_CHILD, 0, 64'd0);

    // cache both children, then make leaf 133 dirty and the oldest of its full set
    $display("[%0d] %s: cache leaves 240 and 241, dirty leaf 133 in a full set", cycle, case_name);
    id = 1;
    access_predicted(FIRST_CHILD, 0, 1'b0, 8'(id++), 5000, "setup verify of leaf 240");
    access_predicted(SECOND_CHILD, 0, 1'b0, 8'(id++), 5000, "setup verify of leaf 241");
    access_predicted(133, 9, 1'b1, 8'(id++), 5000, "setup update of leaf 133");
    for (int k = 1; k <= 3; k++) access_predicted(8'h85 + 256 * k, 0, 1'b0, 8'(id++), 5000, "setup verify");
    check("setup requests complete", failed == 0);
    if (failed != 0) return;

    // evict leaf 133, whose parent update overflows level 1 node 1
    $display("[%0d] %s: evict leaf 133, which overflows level 1 node 1", cycle, case_name);
    refusal_watch = 1;
    touch_watch = 1;
    send_predicted(8'h85 + 256 * 4, 0, 1'b0, 8'd200);
    waited = 0;
    while (!dut.u_sequencer.engine_busy && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    overflow_cycle = cycle;
    check("level 1 node 1 overflows", dut.u_sequencer.engine_busy);
    $display("[%0d] %s: re-MAC of level 1 node 1 started, visit at slot %0d, node listed in the table %0d", cycle,
             case_name, dut.u_sequencer.u_overflow.scan, dut.u_sequencer.u_overflow.release_listed);

    // updates of both children that would overflow them
    send_predicted(FIRST_CHILD, 0, 1'b1, 8'd201);
    send_predicted(SECOND_CHILD, 0, 1'b1, 8'd202);
    repeat (40) @(posedge clk);
    $display("[%0d] %s: visit at slot %0d, %0d free entries, held by%s, hold counts %0d and %0d", cycle, case_name,
             dut.u_sequencer.u_overflow.scan, dut.u_sequencer.free_nodes, describe_entries(), leaf_hold(FIRST_CHILD),
             leaf_hold(SECOND_CHILD));
    check("the update of leaf 240 is refused during the re-MAC", refusal_of(0, FIRST_CHILD) >= 0);
    check("the update of leaf 241 is refused during the re-MAC", refusal_of(0, SECOND_CHILD) >= 0);
    check("the re-MAC has not yet reached slot 112", dut.u_sequencer.u_overflow.scan < 8'd112);

    // the re-MAC ends and every request completes within the bound
    waited = int'(cycle - overflow_cycle);
    while ((dut.u_sequencer.engine_busy || done_count[200] == 0 || done_count[201] == 0 || done_count[202] == 0)
           && waited < BOUND) begin
      @(posedge clk);
      waited++;
      if (waited == BOUND / 2) begin
        hold_first = leaf_hold(FIRST_CHILD);
        hold_second = leaf_hold(SECOND_CHILD);
      end
    end
    $display("[%0d] %s: %0d cycles after the overflow, re-MAC busy %0d at slot %0d, child step %0d, touch slots busy %b, sent again %b",
             cycle, case_name, waited, dut.u_sequencer.engine_busy, dut.u_sequencer.u_overflow.scan,
             dut.u_sequencer.u_overflow.child, dut.u_sequencer.touch_busy, dut.u_sequencer.touch_retry);
    $display("[%0d] %s: touches answered join %0d, sent again %0d, hold counts of leaves 240 and 241 %0d and %0d (%0d and %0d at %0d cycles)",
             cycle, case_name, touch_joins, touch_resends, leaf_hold(FIRST_CHILD), leaf_hold(SECOND_CHILD),
             hold_first, hold_second, BOUND / 2);
    if (dut.u_sequencer.engine_busy) show_state("in5_touch stuck");
    check($sformatf("the re-MAC of level 1 node 1 ends within %0d cycles of the overflow", BOUND),
          !dut.u_sequencer.engine_busy);
    expect_done(8'd200, predicted[200], "leaf evicting 133");
    expect_done(8'd201, predicted[201], "refused overflow of leaf 240");
    expect_done(8'd202, predicted[202], "refused overflow of leaf 241");
    touch_watch = 0;
    refusal_watch = 0;
    if (failed != 0) return;
    $display("[%0d] %s: updates of leaves 240 and 241 completed %0d and %0d cycles after the overflow", cycle,
             case_name, done_cycle[201] - overflow_cycle, done_cycle[202] - overflow_cycle);

    // the trigger and a touched child keep their counters
    repeat (300) @(posedge clk);
    access_predicted(133, 9, 1'b0, 8'd203, 5000, "trigger 133 after the re-MAC");
    access_predicted(FIRST_CHILD, 0, 1'b0, 8'd204, 5000, "leaf 240 after its overflow");
  endtask

  // a setup request whose counter the reference predicts, reported only when it is wrong
  task automatic setup_access(input longint leaf, input int slot, input bit update, inout int id);
    logic [7:0] tag;
    tag = 8'(1 + id % 150);
    id++;
    send_predicted(leaf, slot, update, tag);
    wait_done(tag, 5000);
    if (done_count[tag] != 1 || done_fail[tag] || done_value[tag] != predicted[tag])
      check($sformatf("setup %s of leaf %0d slot %0d returns %0h", update ? "update" : "verify", leaf, slot,
                      predicted[tag]), 1'b0);
  endtask

  // engine writebacks of node lines by address, INIT's included
  int           node_writes [logic [32:0]];
  logic [511:0] node_written [logic [32:0]];
  longint       node_write_cycle [logic [32:0]];

  always @(posedge clk) begin
    if (rst_n && wb_valid && !wb_reencrypt) begin
      node_writes[wb_addr] = node_writes.exists(wb_addr) ? node_writes[wb_addr] + 1 : 1;
      node_written[wb_addr] = wb_data;
      node_write_cycle[wb_addr] = cycle;
    end
  end

  function automatic int writes_of(input logic [32:0] address);
    return node_writes.exists(address) ? node_writes[address] : 0;
  endfunction

  // The other leaves of a leaf's bank and set, k from 0 to 3, in a region of 1,280 leaves. Leaves 256 apart share
  // both, and none of them has the leaf's level 1 parent.
  function automatic longint partner_of(input longint leaf, input int k);
    return leaf % 256 + 256 * ((k < leaf / 256) ? k : k + 1);
  endfunction

  // Verify the leaves of a leaf's bank and set in turn until the leaf's writeback shows on wb_*, waiting up to 200
  // cycles after each verify. Returns the number of verifies, 0 when the writeback never came, and the cycle in which
  // the last one was accepted.
  task automatic evict_leaf(input longint leaf, inout int id, output int verifies, output longint accepted);
    logic [32:0] node;
    int          previous;
    int          waited;
    node = node_address(geometry, 0, leaf);
    previous = writes_of(node);
    verifies = 0;
    while (writes_of(node) == previous && verifies < 12) begin
      setup_access(partner_of(leaf, verifies % 4), 0, 1'b0, id);
      accepted = last_accepted;
      verifies++;
      waited = 0;
      while (writes_of(node) == previous && waited < 200) begin
        @(posedge clk);
        waited++;
      end
    end
    if (writes_of(node) == previous) begin
      check($sformatf("leaf %0d is written back after %0d verifies of its set", leaf, verifies), 1'b0);
      verifies = 0;
    end
  endtask

  // One dirty writeback of a leaf, which increments its minor in the level 1 parent.
  task automatic dirty_evict(input longint leaf, input int slot, inout int id);
    int     verifies;
    longint accepted;
    setup_access(leaf, slot, 1'b1, id);
    evict_leaf(leaf, id, verifies, accepted);
  endtask

  // Check a run of IDs against the reference, and list those that are missing or wrong.
  function automatic bit all_predicted(input logic [7:0] first, input int count, input string label);
    bit    good;
    string missing;
    good = 1;
    missing = "";
    for (int k = 0; k < count; k++) begin
      if (done_count[8'(first + k)] != 1 || done_fail[8'(first + k)] || done_value[8'(first + k)] != predicted[8'(first + k)]) begin
        good = 0;
        missing = {missing, $sformatf(" %0d (%0d completions, fail %0d, value %0h)", first + k,
                                      done_count[8'(first + k)], done_fail[8'(first + k)], done_value[8'(first + k)])};
      end
    end
    if (!good) $display("[%0d] %s: %s, not completed as predicted:%s", cycle, case_name, label, missing);
    return good;
  endfunction

  // Read STATUS and report the west port, for a stop.
  task automatic show_stop(input string label);
    logic [31:0] status;
    axi_read(12'h008, status);
    $display("[%0d] %s: %s, req_ready %0d, STATUS %h (ENABLED %0d)", cycle, case_name, label, req_ready, status,
             status[0]);
  endtask

  // Hold rst_n for 20 cycles, then wait until STATUS shows that the core has left reset.
  task automatic core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    leave_reset();
  endtask

  task automatic leave_reset();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      axi_read(12'h008, status);
      polls++;
    end while (status[4] && polls < 100);
    check("STATUS.CORE_RESET falls after the release", !status[4]);
  endtask

  // fetches and writebacks of the children of one level 1 node, from a mark
  bit          child_watch = 0;
  longint      watched_parent = 0;
  longint      watched_trigger = -1;
  logic [63:0] remac_counter = '0;
  longint      first_child_fetch = -1;
  int          child_fetches = 0;
  int          child_writes = 0;
  int          child_bad_macs = 0;
  longint      last_child_write = -1;

  always @(posedge clk) begin
    int     level;
    longint index;
    if (child_watch && rst_n) begin
      if (fetch_valid) begin
        locate_node(geometry, fetch_addr, level, index);
        if (level == 0 && index / 128 == watched_parent) begin
          if (first_child_fetch < 0) first_child_fetch = cycle;
          child_fetches++;
        end
      end
      if (wb_valid && !wb_reencrypt) begin
        locate_node(geometry, wb_addr, level, index);
        if (level == 0 && index / 128 == watched_parent && index != watched_trigger) begin
          child_writes++;
          last_child_write = cycle;
          if (wb_data[63:0] != line_mac(wb_data, wb_addr, remac_counter, KEY_HASH, KEY_CIPHER)) child_bad_macs++;
        end
      end
    end
  end

  task automatic watch_children(input longint parent, input longint trigger, input logic [63:0] counter);
    watched_parent = parent;
    watched_trigger = trigger;
    remac_counter = counter;
    first_child_fetch = -1;
    child_fetches = 0;
    child_writes = 0;
    child_bad_macs = 0;
    last_child_write = -1;
    child_watch = 1;
  endtask

  // Count the probes and walk retries that the sequencer sends, the two kinds that the retry tick paces here.
  localparam int KIND_PROBE = 11;
  localparam int KIND_RETRY_WALK = 12;
  bit pace_watch = 0;
  int probe_sends = 0;
  int walk_retry_sends = 0;

  always @(posedge clk) begin
    if (pace_watch && rst_n) begin
      probe_sends += int'(dut.u_sequencer.fire[KIND_PROBE]);
      walk_retry_sends += int'(dut.u_sequencer.fire[KIND_RETRY_WALK]);
    end
  end

  task automatic watch_pace();
    probe_sends = 0;
    walk_retry_sends = 0;
    pace_watch = 1;
  endtask

  // STOP-L1: level 1 node 1 is in memory in the zero-compressed format with 32 nonzero minors, and the writeback of
  // its dirty child 192 overflows it. Once the re-MAC has sent its first child fetch, verifies of leaves 228 and 238
  // under the node and of leaf 533 under uncached level 1 node 4 go out in consecutive cycles. The first two wait for
  // the re-MAC, and all three must complete once it ends.
  task automatic run_stop_l1();
    localparam longint PARENT = 1;
    localparam longint VICTIM = 128 * PARENT + 64;
    localparam longint FIRST_CHILD = 128 * PARENT;
    localparam int     REMAC_BOUND = 127 * 18 + 100;
    localparam int     BOUND = REMAC_BOUND + 4000;
    longint      parent_evictors [4] = '{70, 326, 838, 1094};
    logic [32:0] parent_address;
    logic [32:0] victim_address;
    logic [32:0] addresses [$];
    bit          updates [$];
    longint      accepted [$];
    logic [31:0] value;
    node_t       stored;
    int          id;
    int          previous;
    int          verifies;
    int          waited;
    fill_latency = 20;
    prompt_credits = 1;
    $display("%s: INIT with 10 level 1 nodes, read latency 20 cycles, credits back in the next cycle", case_name);
    initialize(33'(10 * 128 * 128));
    start_reference();
    parent_address = node_address(geometry, 1, PARENT);
    victim_address = node_address(geometry, 0, VICTIM);

    // Write child 128 back dirty eight times, so that its minor of 8 moves the node to the zero-compressed format.
    // Each round updates another line, so the leaf itself stays uniform.
    $display("[%0d] %s: eight dirty writebacks of leaf %0d", cycle, case_name, FIRST_CHILD);
    id = 1;
    for (int round = 0; round < 8; round++) dirty_evict(FIRST_CHILD, round, id);

    // Write 31 more children back dirty once. Leaf 142 shares bank 2 set 35 with level 2 node 0 and is left out.
    $display("[%0d] %s: one dirty writeback each of leaves 129 to 160 but 142", cycle, case_name);
    for (int slot = 1; slot <= 32; slot++) begin
      if (slot != 14) dirty_evict(FIRST_CHILD + slot, 0, id);
    end
    check("setup requests complete", failed == 0);
    if (failed != 0) return;

    // evict the node with four leaves of its bank and set
    $display("[%0d] %s: evict level 1 node %0d with leaves 70, 326, 838 and 1094", cycle, case_name, PARENT);
    previous = writes_of(parent_address);
    verifies = 0;
    while (writes_of(parent_address) == previous && verifies < 12) begin
      setup_access(parent_evictors[verifies % 4], 0, 1'b0, id);
      verifies++;
      waited = 0;
      while (writes_of(parent_address) == previous && waited < 200) begin
        @(posedge clk);
        waited++;
      end
    end
    check("level 1 node 1 is written back", writes_of(parent_address) > previous);
    if (failed != 0) return;
    stored = decode_node(node_written[parent_address]);
    $display("[%0d] %s: level 1 node %0d written back after %0d verifies, format %0d, %0d nonzero minors, minor 0 at %0d",
             cycle, case_name, PARENT, verifies, stored.format, nonzero_count(stored.minors), stored.minors[0]);
    check("level 1 node 1 is written zero-compressed with 32 nonzero minors",
          stored.format == FORMAT_ZERO_COMPRESSED && nonzero_count(stored.minors) == 32);
    check("its MAC is sealed under its parent's counter 1",
          node_written[parent_address][63:0] == line_mac(node_written[parent_address], parent_address, 64'd1,
                                                         KEY_HASH, KEY_CIPHER));

    // leaf 192 dirty under the node, which its walk fetches again
    $display("[%0d] %s: update leaf %0d, then evict it with leaves 448, 704, 960 and 1216", cycle, case_name, VICTIM);
    setup_access(VICTIM, 0, 1'b1, id);
    previous = writes_of(victim_address);
    watch_children(PARENT, VICTIM, 64'h100);
    for (int k = 0; k < 3; k++) setup_access(partner_of(VICTIM, k), 0, 1'b0, id);
    send_predicted(partner_of(VICTIM, 3), 0, 1'b0, 8'd200);

    // wait for the re-MAC's first child fetch
    waited = 0;
    while (first_child_fetch < 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    check("the writeback of leaf 192 overflows level 1 node 1, whose re-MAC fetches a child", first_child_fetch >= 0);
    if (first_child_fetch < 0) return;
    $display("[%0d] %s: first child fetch of the re-MAC at cycle %0d", cycle, case_name, first_child_fetch);

    // two walks under the blocked node and one under uncached level 1 node 4, in consecutive cycles
    addresses = '{leaf_line(FIRST_CHILD + 100, 0), leaf_line(FIRST_CHILD + 110, 0), leaf_line(128 * 4 + 21, 0)};
    updates = '{1'b0, 1'b0, 1'b0};
    watch_pace();
    send_burst(addresses, updates, 8'd201, accepted);
    $display("[%0d] %s: leaves 228, 238 and 533 accepted at cycles %0d, %0d and %0d", cycle, case_name, accepted[0],
             accepted[1], accepted[2]);
    axi_read(12'h064, value);
    check("OVERFLOW_COUNT is 1", value == 32'd1);
    axi_read(12'h060, value);
    check("TRANSITION_COUNT is 1, the node's move to zero-compressed", value == 32'd1);

    // every request completes once the re-MAC ends
    $display("[%0d] %s: waiting up to %0d cycles for the four requests", cycle, case_name, BOUND);
    wait_all(8'd200, 4, BOUND - int'(cycle - accepted[2]));
    pace_watch = 0;
    $display("[%0d] %s: %0d probes and %0d walk retries sent since the three verifies", cycle, case_name, probe_sends,
             walk_retry_sends);
    $display("[%0d] %s: re-MAC wrote %0d children, the last at cycle %0d, %0d of them with a wrong MAC", cycle,
             case_name, child_writes, last_child_write, child_bad_macs);
    if (!all_predicted(8'd200, 4, "stop")) begin
      show_stop("stop");
      show_state("stop_l1 stuck");
    end
    check("127 children are written back under the new counter {1, 0}", child_writes == 127 && child_bad_macs == 0);
    check("leaf 192 is written back under {1, 1}", writes_of(victim_address) > previous
          && node_written[victim_address][63:0] == line_mac(node_written[victim_address], victim_address, 64'h101,
                                                            KEY_HASH, KEY_CIPHER));
    expect_done(8'd200, predicted[200], "leaf 1216 evicting 192");
    expect_done(8'd201, predicted[201], "leaf 228 under the blocked node");
    expect_done(8'd202, predicted[202], "leaf 238 under the blocked node");
    expect_done(8'd203, predicted[203], "leaf 533 under uncached level 1 node 4");
    check("leaves 228 and 238 complete after the re-MAC's last child writeback",
          done_count[201] == 1 && done_count[202] == 1 && child_writes == 127
          && done_cycle[201] > last_child_write && done_cycle[202] > last_child_write);
    child_watch = 0;
    if (failed != 0) return;
    $display("[%0d] %s: leaves 228, 238 and 533 completed %0d, %0d and %0d cycles after the first child fetch", cycle,
             case_name, done_cycle[201] - first_child_fetch, done_cycle[202] - first_child_fetch,
             done_cycle[203] - first_child_fetch);

    // a re-MACed child and the trigger keep their counters
    access_predicted(FIRST_CHILD + 1, 0, 1'b0, 8'd204, 5000, "leaf 129 fetched under the new counter");
    access_predicted(VICTIM, 0, 1'b0, 8'd205, 5000, "leaf 192 after the re-MAC");
  endtask

  // Note the first and last cycle in which a bank holds a transition block, and count the verifies and updates
  // whose lookup finds their node so blocked.
  bit     block_watch = 0;
  longint block_start = -1;
  longint block_end = -1;
  int     block_meetings = 0;

  always @(posedge clk) begin
    bit held;
    int met;
    if (block_watch && rst_n) begin
      held = |dut.u_bank0.u_holds.block_transition || |dut.u_bank1.u_holds.block_transition
             || |dut.u_bank2.u_holds.block_transition || |dut.u_bank3.u_holds.block_transition;
      met = int'(dut.u_bank0.s7_valid && dut.u_bank0.s7_lookup.hit && (dut.u_bank0.is_verify || dut.u_bank0.is_update)
                 && |(dut.u_bank0.u_holds.found_hot & dut.u_bank0.u_holds.block_transition))
            + int'(dut.u_bank1.s7_valid && dut.u_bank1.s7_lookup.hit && (dut.u_bank1.is_verify || dut.u_bank1.is_update)
                   && |(dut.u_bank1.u_holds.found_hot & dut.u_bank1.u_holds.block_transition))
            + int'(dut.u_bank2.s7_valid && dut.u_bank2.s7_lookup.hit && (dut.u_bank2.is_verify || dut.u_bank2.is_update)
                   && |(dut.u_bank2.u_holds.found_hot & dut.u_bank2.u_holds.block_transition))
            + int'(dut.u_bank3.s7_valid && dut.u_bank3.s7_lookup.hit && (dut.u_bank3.is_verify || dut.u_bank3.is_update)
                   && |(dut.u_bank3.u_holds.found_hot & dut.u_bank3.u_holds.block_transition));
      if (held && block_start < 0) block_start = cycle;
      if (held) block_end = cycle;
      block_meetings += met;
    end
  end

  task automatic watch_transition_block();
    block_start = -1;
    block_end = -1;
    block_meetings = 0;
    block_watch = 1;
  endtask

  // INIT, then leave a leaf dirty with its parent's minor of it at 7, for each pass of STOP-L1-BLOCK.
  task automatic prepare_block(input longint leaf, input string label, inout int id, output bit good);
    int failed_before;
    $display("[%0d] %s: %s, INIT with 10 level 1 nodes, read latency 20 cycles, credits back in the next cycle",
             cycle, case_name, label);
    initialize(33'(10 * 128 * 128));
    reference.clear();
    start_reference();

    // seven dirty writebacks of leaf 192, each of another line, then an eighth update
    id = 1;
    failed_before = failed;
    for (int round = 0; round < 7; round++) dirty_evict(leaf, round, id);
    setup_access(leaf, 7, 1'b1, id);
    good = failed == failed_before;
  endtask

  // STOP-L1-BLOCK: level 1 node 1 is uniform with the minor of leaf 192 at 7, and the eighth dirty writeback of 192
  // moves it to zero-compressed, which blocks it for 20 cycles. Verifies of leaves 228 and 238 under the node and of
  // leaves 21, 277, 533 and 789 under uncached level 1 nodes 0, 2, 4 and 6 follow the verify that evicts 192, at one
  // offset a trial, each trial from a core reset and INIT. A first pass without them finds which verify of the last
  // round evicts 192 and how many cycles after it the writeback of 192 shows (W). The parent update, and with it the
  // block, comes about 40 cycles before that writeback, which waits for the MAC pass under the new counter. The
  // trials therefore send from W - 50 to W - 20 cycles in steps of 2, before, during and after the block.
  task automatic run_stop_l1_block();
    localparam longint PARENT = 1;
    localparam longint VICTIM = 128 * PARENT + 64;
    localparam int     BOUND = 3000;
    localparam int     TRIALS = 16;
    logic [32:0] victim_address;
    logic [32:0] addresses [$];
    bit          updates [$];
    longint      evict_accepted [$];
    longint      accepted [$];
    longint      first_accepted;
    logic [31:0] value;
    int          first_offset;
    int          offset;
    int          delay;
    int          id;
    int          previous;
    int          evicting;
    int          completed;
    int          met_trials;
    bit          good;
    fill_latency = 20;
    prompt_credits = 1;
    if (timeout_cycles < cycle + 40000 * (TRIALS + 1)) timeout_cycles = cycle + 40000 * (TRIALS + 1);

    // first pass: the evicting verify and the writeback delay
    prepare_block(VICTIM, "first pass", id, good);
    if (!good) return;
    victim_address = node_address(geometry, 0, VICTIM);
    evict_leaf(VICTIM, id, evicting, first_accepted);
    if (evicting == 0) return;
    delay = int'(node_write_cycle[victim_address] - first_accepted);
    axi_read(12'h060, value);
    $display("[%0d] %s: verify %0d of the last round evicts leaf %0d, written back %0d cycles after it, TRANSITION_COUNT %0d",
             cycle, case_name, evicting, VICTIM, delay, value);
    check("the eighth writeback of leaf 192 moves level 1 node 1 out of the uniform format", value == 32'd1);
    first_offset = delay - 50;
    if ($value$plusargs("block_from=%d", first_offset))
      $display("%s: offsets from %0d set by +block_from", case_name, first_offset);

    completed = 0;
    met_trials = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      offset = first_offset + 2 * trial;
      core_reset();
      prepare_block(VICTIM, $sformatf("trial %0d at offset %0d", trial + 1, offset), id, good);
      if (!good) return;
      previous = writes_of(victim_address);

      // repeat the verifies before the evicting one, with the same waits
      for (int k = 0; k < evicting - 1; k++) begin
        setup_access(partner_of(VICTIM, k % 4), 0, 1'b0, id);
        repeat (200) @(posedge clk);
      end
      addresses = '{leaf_line(partner_of(VICTIM, (evicting - 1) % 4), 0)};
      updates = '{1'b0};
      watch_transition_block();
      send_burst(addresses, updates, 8'd200, evict_accepted);

      // the six verifies from the trial's offset on
      while (cycle < evict_accepted[0] + offset - 1) @(posedge clk);
      addresses = '{leaf_line(128 * PARENT + 100, 0), leaf_line(128 * PARENT + 110, 0), leaf_line(21, 0),
                    leaf_line(128 * 2 + 21, 0), leaf_line(128 * 4 + 21, 0), leaf_line(128 * 6 + 21, 0)};
      updates = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      watch_pace();
      send_burst(addresses, updates, 8'd201, accepted);
      wait_all(8'd200, 7, BOUND);
      pace_watch = 0;
      good = all_predicted(8'd200, 7, $sformatf("offset %0d", offset));
      if (!good) show_stop($sformatf("offset %0d stopped", offset));
      block_watch = 0;
      $display("[%0d] %s: offset %0d, sent %0d to %0d cycles after the evicting verify, leaf 192 written back %0d",
               cycle, case_name, offset, accepted[0] - evict_accepted[0], accepted[5] - evict_accepted[0],
               writes_of(victim_address) > previous);
      $display("[%0d] %s: offset %0d, transition block held %0d to %0d cycles after the evicting verify, %0d lookups found it, %0d probes and %0d walk retries sent since the six verifies",
               cycle, case_name, offset, block_start - evict_accepted[0], block_end - evict_accepted[0],
               block_meetings, probe_sends, walk_retry_sends);
      if (block_meetings > 0) met_trials++;
      check($sformatf("offset %0d: the evicting verify and the six verifies complete within %0d cycles as predicted",
                      offset, BOUND), good);
      if (good) begin
        completed++;
        check($sformatf("offset %0d: leaf 192 is written back", offset), writes_of(victim_address) > previous);
      end
    end
    $display("[%0d] %s: %0d of %0d trials completed every request, in %0d a lookup found the transition block",
             cycle, case_name, completed, TRIALS, met_trials);
    check("a lookup finds level 1 node 1 in its transition block in at least one trial", met_trials > 0);
  endtask

  // outputs that must be 0 during a core reset and are 1, as a list
  function automatic string active_outputs(input bit at_edge);
    string text;
    text = "";
    if (req_ready) text = {text, at_edge && req_valid ? " req_ready (request accepted)" : " req_ready"};
    if (ctr_valid) text = {text, " ctr_valid"};
    if (fetch_valid) text = {text, " fetch_valid"};
    if (wb_valid) text = {text, " wb_valid"};
    if (fill_credit) text = {text, " fill_credit"};
    return text;
  endfunction

  function automatic bit output_high(input string name);
    case (name)
      "req_ready": return req_ready;
      "ctr_valid": return ctr_valid;
      "fetch_valid": return fetch_valid;
      "wb_valid": return wb_valid;
      "fill_credit": return fill_credit;
      default: return 1'b0;
    endcase
  endfunction

  // Assert rst_n at the given part of the first period in which the awaited output is 1, with a request offered.
  // Sample the outputs 1 ps later and at both edges of the 20 cycles of the reset, then release rst_n.
  task automatic reset_and_watch(input string state, input int percent, input string awaited);
    string text;
    int    active;
    int    waited;
    bit    high;

    // find a period with the awaited output at 1
    waited = 0;
    do begin
      @(posedge clk);
      #(2 * CLK_HALF * percent / 100);
      high = output_high(awaited);
      waited++;
    end while (!high && waited < 5000);
    check($sformatf("%s: %s is 1 at %0d%% of a period", state, awaited, percent), high);

    // assert the reset there
    active = 0;
    rst_n = 1'b0;
    req_valid = 1'b1;
    req_addr = leaf_line(3, 0);
    req_update = 1'b0;
    req_id = 8'd250;
    $display("[%0d] %s: rst_n asserted at %0d%% of the period with %s at 1, %s, %0d fetches and %0d hand-offs outstanding",
             cycle, case_name, percent, awaited, state, fetch_queue.size(), return_queue.size());

    // sample every output through the reset
    #1;
    text = active_outputs(1'b0);
    if (text != "") begin
      active++;
      $display("[%0d] %s: 1 ps after the assertion:%s", cycle, case_name, text);
    end
    for (int edge_count = 1; edge_count <= 20; edge_count++) begin
      @(posedge clk);
      text = active_outputs(1'b1);
      if (text != "") begin
        active++;
        $display("[%0d] %s: at rising edge %0d after the assertion:%s", cycle, case_name, edge_count, text);
      end
      @(negedge clk);
      text = active_outputs(1'b0);
      if (text != "") begin
        active++;
        $display("[%0d] %s: at falling edge %0d after the assertion:%s", cycle, case_name, edge_count, text);
      end
    end
    rst_n <= 1'b1;
    req_valid <= 1'b0;
    check($sformatf("%s, asserted at %0d%% with %s at 1: req_ready, ctr_valid, fetch_valid, wb_valid and fill_credit stay 0 and no request is accepted until the release",
                    state, percent, awaited), active == 0);
    leave_reset();
  endtask

  // RESET-OUTPUTS: rst_n asserted between clock edges at 10%, 45%, 55% and 90% of the period, with a request offered,
  // while the engine is idle (req_ready at 1), while INIT writes the tree (wb_valid at 1), while a leaf overflow
  // exchange and three walks are in flight (fetch_valid at 1), and while three walks fill and complete (fill_credit,
  // then ctr_valid at 1). Each reset is asserted in a period in which the named output is 1.
  task automatic run_reset_outputs();
    localparam longint EXCHANGE_LEAF = 5;
    // Keep the assertion off the falling edge. A delay that ended on a clk edge made Verilator's model of the clock
    // gate miss a change of its enable, so that the gated flops took one edge too many.
    int          percents [4] = '{10, 45, 55, 90};
    string       walk_outputs [2] = '{"fill_credit", "ctr_valid"};
    logic [32:0] addresses [$];
    bit          updates [$];
    longint      accepted [$];
    int          id;
    int          base;
    int          waited;
    foreach (percents[p]) begin
      $display("[%0d] %s: INIT with 1 level 1 node", cycle, case_name);
      initialize(33'(128 * 128));
      repeat (50) @(posedge clk);
      reset_and_watch("engine idle", percents[p], "req_ready");

      // during INIT, after 20 of its writebacks
      $display("[%0d] %s: INIT with 1 level 1 node, reset during it", cycle, case_name);
      program_init(33'(128 * 128));
      base = writebacks;
      waited = 0;
      while (writebacks < base + 20 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      check("INIT writes 20 nodes", writebacks >= base + 20);
      reset_and_watch("INIT writing the tree", percents[p], "wb_valid");

      // A leaf whose 33rd nonzero minor overflows it, with lines 0 to 31 written by the channel, so that its
      // exchange fetches, hands off and writes back 32 lines. Three cold leaves walk beside it.
      $display("[%0d] %s: INIT with 1 level 1 node, then an exchange of leaf %0d and three walks", cycle, case_name,
               EXCHANGE_LEAF);
      initialize(33'(128 * 128));
      reference.clear();
      start_reference();
      for (int slot = 0; slot < 32; slot++) store_data(EXCHANGE_LEAF, slot, (slot == 0) ? 64'd8 : 64'd1);
      id = 1;
      for (int round = 0; round < 8; round++) setup_access(EXCHANGE_LEAF, 0, 1'b1, id);
      for (int slot = 1; slot < 32; slot++) setup_access(EXCHANGE_LEAF, slot, 1'b1, id);
      base = handoffs;
      send_predicted(EXCHANGE_LEAF, 32, 1'b1, 8'd200);
      waited = 0;
      while (handoffs < base + 4 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      check("the exchange hands off four lines", handoffs >= base + 4);
      addresses = '{leaf_line(40, 0), leaf_line(77, 0), leaf_line(100, 0)};
      updates = '{1'b0, 1'b0, 1'b0};
      send_burst(addresses, updates, 8'd201, accepted);
      reset_and_watch("exchange of leaf 5 and three walks in flight", percents[p], "fetch_valid");

      // three cold walks, reset as a fill credit returns or as a counter leaves
      foreach (walk_outputs[w]) begin
        $display("[%0d] %s: INIT with 1 level 1 node, then three walks", cycle, case_name);
        initialize(33'(128 * 128));
        reference.clear();
        start_reference();
        addresses = '{leaf_line(40, 0), leaf_line(77, 0), leaf_line(100, 0)};
        updates = '{1'b0, 1'b0, 1'b0};
        send_burst(addresses, updates, 8'd201, accepted);
        reset_and_watch("three walks in flight", percents[p], walk_outputs[w]);
      end
    end
  endtask

  // Cases from TR-15 on run in initial blocks of their own. With every case in one initial block, the generated
  // C++ function held about 70,000 lambdas and the assembler rejected duplicate lambda symbols.
  bit [22:0] later_start = '0;
  bit       later_done = 0;

  task automatic run_later(input int index);
    later_start[index] = 1'b1;
    @(posedge later_done);
  endtask

  initial begin
    @(posedge later_start[0]);
    run_tr15();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[1]);
    run_tr16();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[2]);
    run_tr17();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[3]);
    run_tr18();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[4]);
    run_tr19();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[5]);
    run_tr20();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[6]);
    run_re1();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[7]);
    run_tr3();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[8]);
    run_tr4();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[9]);
    run_tr5();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[10]);
    run_incl();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[11]);
    run_pm3();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[12]);
    run_tr13();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[13]);
    run_tr14();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[14]);
    run_shallow();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[15]);
    run_tr2_incl();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[16]);
    run_tr3_incl();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[17]);
    run_join46();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[18]);
    run_join_queue();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[19]);
    run_in5_touch();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[20]);
    run_stop_l1();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[21]);
    run_stop_l1_block();
    later_done = 1;
  end

  initial begin
    @(posedge later_start[22]);
    run_reset_outputs();
    later_done = 1;
  end

  // Cycles before the run is stopped as a time-out. A long case raises it for itself.
  longint timeout_cycles;

  initial begin
    for (int i = 0; i < 256; i++) done_count[i] = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "none";
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 400000;
    fork
      begin
        while (cycle < timeout_cycles) @(posedge clk);
        $display("[%0d] %s: timeout", cycle, case_name);
        failed++;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none
    $display("%s: reset", case_name);
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    case (case_name)
      "tr1": run_tr1();
      "tr2": run_tr2();
      "tr3": run_later(7);
      "tr4": run_later(8);
      "tr5": run_later(9);
      "tr6": run_tr6();
      "tr7": run_tr7();
      "tr8": run_tr8();
      "re1": run_later(6);
      "tr15": run_later(0);
      "tr16": run_later(1);
      "tr17": run_later(2);
      "tr18": run_later(3);
      "tr19": run_later(4);
      "tr20": run_later(5);
      "incl": run_later(10);
      "pm3": run_later(11);
      "tr13": run_later(12);
      "tr14": run_later(13);
      "shallow": run_later(14);
      "tr2_incl": run_later(15);
      "tr3_incl": run_later(16);
      "join46": run_later(17);
      "join_queue": run_later(18);
      "in5_touch": run_later(19);
      "stop_l1": run_later(20);
      "stop_l1_block": run_later(21);
      "reset_outputs": run_later(22);
      default: check($sformatf("known case %s", case_name), 1'b0);
    endcase
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
