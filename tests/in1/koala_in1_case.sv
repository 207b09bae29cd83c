// IN-1 inclusion stall case
`timescale 1ps / 1ps

module koala_in1_case;

  // The final request's bound: Koala-MIE interface, section Completion bound, for this case (one purge of a level 1
  // node with four cached children and no re-MAC). +final_bound overrides it.
  parameter int FINAL_BOUND = 3621;
  parameter int WALK_BOUND = 5000;

  // Requests sent together fall outside the completion bound's premise of one outstanding request, and the interface
  // states no bound for them. The group bound is about eight times the IN-1 bound of one request with one purge, so
  // a group of a few such requests that goes on one at a time fits, and a stall still shows within seconds of
  // simulation. +group_bound overrides it.
  parameter int GROUP_BOUND = 30000;

  // Requests of a large group that wait at most this many cycles for their acceptance, and as many again for their
  // completion, are counted rather than logged.
  localparam int UNLOGGED_LATENCY = 20;
  localparam int LARGE_GROUP = 16;

  localparam int CLK_HALF = 556;
  localparam int MAX_REQUESTS = 512;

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
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_update     (req_update),
    .req_id         (req_id),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_awprot   (3'd0),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (4'hF),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_arprot   (3'd0),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .ctr_valid      (ctr_valid),
    .ctr_value      (ctr_value),
    .ctr_id         (ctr_id),
    .ctr_fail       (ctr_fail),
    .fetch_valid    (fetch_valid),
    .fetch_addr     (fetch_addr),
    .fetch_credit   (fetch_credit),
    .fill_valid     (fill_valid),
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

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_VERIFY_COUNT = 12'h050;
  localparam logic [11:0] REG_UPDATE_COUNT = 12'h054;
  localparam logic [11:0] REG_MISS_COUNT = 12'h058;
  localparam logic [11:0] REG_FAIL_COUNT = 12'h05C;

  // setup and requests with the reference model's outcomes
  logic [32:0]  region_base;
  logic [32:0]  region_size;
  logic [32:0]  tree_base;
  logic [63:0]  key_hash;
  logic [127:0] key_cipher;
  int           tree_nodes;
  int           request_count;
  bit           request_update [MAX_REQUESTS];
  logic [32:0]  request_addr [MAX_REQUESTS];
  logic [7:0]   request_id [MAX_REQUESTS];
  bit           expected_fail [MAX_REQUESTS];
  logic [63:0]  expected_value [MAX_REQUESTS];
  logic [32:0]  leaf_node_addr [MAX_REQUESTS];
  logic [31:0]  expected_verifies [MAX_REQUESTS];
  logic [31:0]  expected_updates [MAX_REQUESTS];
  logic [31:0]  expected_fails [MAX_REQUESTS];
  int           send_after [MAX_REQUESTS];
  int           due_within [MAX_REQUESTS];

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

  // Memory side: fixed read latency, writeback credits 3 cycles after the writeback. A case may set a writeback
  // latency instead, which returns each credit that many cycles after its writeback once INIT has ended. The case has
  // no overflow, so a hand-off is an error and is not answered.
  int           case_fill_latency;
  int           fill_latency = 24;
  logic [511:0] memory [logic [32:0]];
  logic [32:0]  fetch_queue [$];
  longint       fetch_due [$];
  int           fill_credits = 0;
  int           wb_credit_delay [$];
  int           writeback_latency;
  longint       wb_credit_due [$];
  bit           dut_enabled = 0;
  longint       fetches = 0;
  longint       writebacks = 0;
  longint       handoffs = 0;
  longint       unwritten_reads = 0;
  int           fetch_count [logic [32:0]];
  longint       last_fetch = 0;
  longint       last_fill = 0;
  longint       last_writeback = 0;

  always @(posedge clk) begin
    fetch_credit <= 1'b0;
    fill_valid <= 1'b0;
    wb_credit <= 1'b0;
    if (fill_credit) fill_credits++;
    if (fetch_valid) begin
      fetch_queue.push_back(fetch_addr);
      fetch_due.push_back(cycle + fill_latency);
      fetches++;
      last_fetch = cycle;
      if (fetch_count.exists(fetch_addr)) fetch_count[fetch_addr]++;
      else fetch_count[fetch_addr] = 1;
    end
    if (fetch_queue.size() != 0 && fetch_due[0] <= cycle && fill_credits > 0) begin
      fill_valid <= 1'b1;
      last_fill = cycle;
      if (memory.exists(fetch_queue[0])) begin
        fill_data <= memory[fetch_queue[0]];
      end else begin
        fill_data <= '0;
        unwritten_reads++;
      end
      void'(fetch_queue.pop_front());
      void'(fetch_due.pop_front());
      fill_credits--;
      fetch_credit <= 1'b1;
    end
    if (wb_valid) last_writeback = cycle;
    if (wb_valid && wb_reencrypt) begin
      handoffs++;
      wb_credit_delay.push_back(3);
    end else if (wb_valid && dut_enabled && writeback_latency != 0) begin
      memory[wb_addr] = wb_data;
      writebacks++;
      wb_credit_due.push_back(cycle + writeback_latency);
    end else if (wb_valid) begin
      memory[wb_addr] = wb_data;
      writebacks++;
      wb_credit_delay.push_back(3);
    end
    if (wb_credit_due.size() != 0 && wb_credit_due[0] <= cycle) begin
      wb_credit <= 1'b1;
      void'(wb_credit_due.pop_front());
    end else if (wb_credit_delay.size() != 0) begin
      if (wb_credit_delay[0] == 0) begin
        wb_credit <= 1'b1;
        void'(wb_credit_delay.pop_front());
      end else begin
        wb_credit_delay[0]--;
      end
    end
  end

  // East completions, counted per request. An ID belongs to the request that was last offered with it, and a case
  // must not offer an ID again while its request is outstanding.
  int          id_owner [256];
  logic [63:0] done_value [MAX_REQUESTS];
  bit          done_fail [MAX_REQUESTS];
  int          done_count [MAX_REQUESTS];
  longint      done_cycle [MAX_REQUESTS];
  int          completions = 0;
  int          unowned_completions = 0;
  longint      last_completion = 0;

  always @(posedge clk) begin
    if (ctr_valid) begin
      if (id_owner[ctr_id] < 0) begin
        unowned_completions++;
      end else begin
        done_value[id_owner[ctr_id]] = ctr_value;
        done_fail[id_owner[ctr_id]] = ctr_fail;
        done_count[id_owner[ctr_id]]++;
        done_cycle[id_owner[ctr_id]] = cycle;
      end
      completions++;
      last_completion = cycle;
    end
  end

  // trace the ports with +verbose, INIT writebacks left out
  bit verbose;
  initial verbose = $test$plusargs("verbose");

  always @(posedge clk) begin
    if (verbose) begin
      if (req_valid && req_ready) $display("[%0d] request id %0d addr %h update %0d", cycle, req_id, req_addr, req_update);
      if (ctr_valid) $display("[%0d] counter id %0d value %h fail %0d", cycle, ctr_id, ctr_value, ctr_fail);
      if (fetch_valid) $display("[%0d] fetch %h", cycle, fetch_addr);
      if (wb_valid && request_count > 0 && dut_enabled) $display("[%0d] writeback %h", cycle, wb_addr);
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

  // Read the setup line and one line per request, all fields hexadecimal.
  task automatic read_expectations(input string path);
    int file;
    int fields;
    bit update;
    bit fail;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", region_base, region_size, tree_base, key_hash, key_cipher,
                     tree_nodes, request_count, case_fill_latency, writeback_latency);
    if (fields != 9 || request_count < 1 || request_count > MAX_REQUESTS) begin
      $display("FAIL: %s has no valid setup line", path);
      $finish;
    end
    for (int k = 0; k < request_count; k++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", update, request_addr[k], request_id[k], fail,
                       expected_value[k], leaf_node_addr[k], expected_verifies[k], expected_updates[k],
                       expected_fails[k], send_after[k], due_within[k]);
      request_update[k] = update;
      expected_fail[k] = fail;
      if (fields != 11 || (k == 0 && send_after[k] != 0)) begin
        $display("FAIL: %s has no valid line for request %0d", path, k + 1);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // Program the region and keys, give INIT and wait for ENABLED.
  task automatic initialize();
    logic [31:0] status;
    longint start;
    longint bound;
    axi_write(12'h010, region_base[31:0]);
    axi_write(12'h014, {31'd0, region_base[32]});
    axi_write(12'h018, region_size[31:0]);
    axi_write(12'h01C, {31'd0, region_size[32]});
    axi_write(12'h020, tree_base[31:0]);
    axi_write(12'h024, {31'd0, tree_base[32]});
    axi_write(12'h030, key_hash[31:0]);
    axi_write(12'h034, key_hash[63:32]);
    axi_write(12'h040, key_cipher[31:0]);
    axi_write(12'h044, key_cipher[63:32]);
    axi_write(12'h048, key_cipher[95:64]);
    axi_write(12'h04C, key_cipher[127:96]);
    $display("[%0d] INIT of %0d node lines for a region of %0d lines", cycle, tree_nodes, region_size);
    start = cycle;
    axi_write(REG_CTRL, 32'h1);

    // Poll every 1,000 cycles against 12 cycles a node, above the specification's 11.5.
    bound = 64'(tree_nodes) * 12 + 2000;
    do begin
      repeat (500) @(posedge axi_clk);
      axi_read(REG_STATUS, status);
      if ((cycle - start) % 100000 < 1000) $display("[%0d] INIT running, %0d node lines written", cycle, writebacks);
    end while (!status[0] && cycle - start < bound);
    dut_enabled = status[0];
    $display("[%0d] INIT ended after about %0d cycles, %0d node lines written", cycle, cycle - start, writebacks);
    check("INIT sets ENABLED", status[0] && !status[1]);
    check($sformatf("INIT writes %0d node lines", tree_nodes), writebacks == longint'(tree_nodes));
  endtask

  // Offer one request from the current falling edge until it is accepted, and return the offering and accepting
  // cycles.
  task automatic send(input int k, output longint offered, output longint accepted);
    if (id_owner[request_id[k]] >= 0 && done_count[id_owner[request_id[k]]] == 0)
      check($sformatf("request %0d takes ID %0d while request %0d still holds it", k + 1, request_id[k],
                      id_owner[request_id[k]] + 1), 1'b0);
    id_owner[request_id[k]] = k;
    done_count[k] = 0;
    offered = cycle;
    req_valid <= 1'b1;
    req_addr <= request_addr[k];
    req_update <= request_update[k];
    req_id <= request_id[k];
    @(posedge clk);
    while (!req_ready) @(posedge clk);
    accepted = cycle;
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  // Compare the event counters that the reference model predicts.
  task automatic check_counters(input int k, input string what);
    logic [31:0] value;
    axi_read(REG_VERIFY_COUNT, value);
    check($sformatf("%s: VERIFY_COUNT %0d, model %0d", what, value, expected_verifies[k]), value == expected_verifies[k]);
    axi_read(REG_UPDATE_COUNT, value);
    check($sformatf("%s: UPDATE_COUNT %0d, model %0d", what, value, expected_updates[k]), value == expected_updates[k]);
    axi_read(REG_FAIL_COUNT, value);
    check($sformatf("%s: FAIL_COUNT %0d, model %0d", what, value, expected_fails[k]), value == expected_fails[k]);
  endtask

  // Show from the ports and registers where a group stands when it misses its bound.
  task automatic report_stall(input int first, input int count);
    logic [31:0] status;
    logic [31:0] misses;
    longint idle;
    string repeated;
    axi_read(REG_STATUS, status);
    axi_read(REG_MISS_COUNT, misses);
    $display("[%0d] STATUS %h (ENABLED %0d, INIT_BUSY %0d), MISS_COUNT %0d, %0d fetches and %0d writebacks in all, req_ready %0d",
             cycle, status, status[0], status[1], misses, fetches, writebacks, req_ready);
    idle = cycle - last_fetch;
    if (cycle - last_fill < idle) idle = cycle - last_fill;
    if (cycle - last_writeback < idle) idle = cycle - last_writeback;
    if (cycle - last_completion < idle) idle = cycle - last_completion;
    $display("[%0d] last fetch at %0d, read return at %0d, writeback at %0d, completion at %0d: ports quiet for %0d cycles",
             cycle, last_fetch, last_fill, last_writeback, last_completion, idle);
    for (int k = first; k < first + count; k++) begin
      if (done_count[k] == 0) begin
        $display("[%0d] request %0d (id %0d) not completed, its leaf's node line %h fetched %0d times", cycle, k + 1,
                 request_id[k], leaf_node_addr[k], fetch_count.exists(leaf_node_addr[k]) ? fetch_count[leaf_node_addr[k]] : 0);
      end
    end
    repeated = "";
    foreach (fetch_count[address]) begin
      if (fetch_count[address] > 1) repeated = {repeated, $sformatf(" %h (%0d)", address, fetch_count[address])};
    end
    $display("[%0d] node lines fetched more than once:%s", cycle, repeated == "" ? " none" : repeated);
  endtask

  // Send a group of requests, the first once every earlier group has completed and each later one send_after cycles
  // after the acceptance of the one before it. Wait for all of them within the bound, counted from the first
  // acceptance, and compare each completion, and the event counters after the group, with the model. A request with
  // a due_within limit must also complete within that many cycles of its offer.
  task automatic run_group(input int first, input int count, input int bound, output bit completed);
    longint offered [MAX_REQUESTS];
    longint accepted [MAX_REQUESTS];
    int last;
    int unlogged;
    int longest_wait;
    string what [MAX_REQUESTS];
    bit shown [MAX_REQUESTS];
    last = first + count - 1;
    @(negedge clk);
    for (int k = first; k <= last; k++) begin
      what[k] = $sformatf("request %0d (id %0d, %s of %h)", k + 1, request_id[k], request_update[k] ? "update" : "verify",
                          request_addr[k]);
      if (k > first) repeat (send_after[k] - 1) @(negedge clk);
      send(k, offered[k], accepted[k]);
      shown[k] = count <= LARGE_GROUP || k == first || accepted[k] - offered[k] > UNLOGGED_LATENCY;
      if (shown[k])
        $display("[%0d] %s accepted %0d cycles after its offer, bound %0d cycles%s", accepted[k], what[k],
                 accepted[k] - offered[k], bound, k > first ? $sformatf(" from request %0d", first + 1) : "");
    end

    // wait for the whole group
    completed = 0;
    while (!completed && cycle - accepted[first] < bound) begin
      @(posedge clk);
      completed = 1;
      for (int k = first; k <= last; k++) completed &= done_count[k] != 0;
    end

    unlogged = 0;
    longest_wait = 0;
    for (int k = first; k <= last; k++) begin
      if (accepted[k] - offered[k] > longest_wait) longest_wait = int'(accepted[k] - offered[k]);
      if (done_count[k] == 0) begin
        check($sformatf("%s completes within %0d cycles: not completed %0d cycles after acceptance", what[k], bound,
                        cycle - accepted[k]), 1'b0);
        continue;
      end
      if (shown[k] || done_cycle[k] - accepted[k] > UNLOGGED_LATENCY)
        $display("[%0d] %s completed after %0d cycles with %h, ctr_fail %0d", done_cycle[k], what[k],
                 done_cycle[k] - accepted[k], done_value[k], done_fail[k]);
      else
        unlogged++;
      check($sformatf("%s completes within %0d cycles", what[k], bound), 1'b1);
      if (due_within[k] != 0)
        check($sformatf("%s completes within %0d cycles of its offer: after %0d, its leaf's node line fetched %0d times",
                        what[k], due_within[k], done_cycle[k] - offered[k],
                        fetch_count.exists(leaf_node_addr[k]) ? fetch_count[leaf_node_addr[k]] : 0),
              done_cycle[k] - offered[k] <= due_within[k]);
      check($sformatf("%s: ctr_fail %0d, model %0d", what[k], done_fail[k], expected_fail[k]),
            done_fail[k] == expected_fail[k]);
      check($sformatf("%s: counter %h, model %h", what[k], done_value[k], expected_value[k]),
            done_value[k] == expected_value[k]);
    end
    if (unlogged != 0)
      $display("[%0d] %0d more requests of the group accepted and completed within %0d cycles each", cycle, unlogged,
               UNLOGGED_LATENCY);
    if (count > 1) $display("[%0d] longest wait of the group for acceptance: %0d cycles", cycle, longest_wait);
    if (completed) check_counters(last, what[last]);
    else report_stall(first, count);
  endtask

  initial begin
    string path;
    longint limit;
    int final_bound;
    int walk_bound;
    int group_bound;
    int bound;
    int first;
    int count;
    int last;
    int wrong;
    int groups;
    bit completed;
    for (int i = 0; i < 256; i++) id_owner[i] = -1;
    if (!$value$plusargs("expect=%s", path)) path = "expect.txt";
    if (!$value$plusargs("final_bound=%d", final_bound)) final_bound = FINAL_BOUND;
    if (!$value$plusargs("walk_bound=%d", walk_bound)) walk_bound = WALK_BOUND;
    if (!$value$plusargs("group_bound=%d", group_bound)) group_bound = GROUP_BOUND;
    read_expectations(path);
    if (!$value$plusargs("fill_latency=%d", fill_latency)) fill_latency = case_fill_latency;
    $display("in1: read latency %0d cycles", fill_latency);
    if (writeback_latency != 0) $display("in1: writeback credits %0d cycles after each writeback", writeback_latency);

    // allow every group its bound, and every request its gap and some waiting at the west port
    groups = 0;
    limit = 64'(tree_nodes) * 12 + final_bound + 100000;
    for (int k = 0; k < request_count; k++) begin
      if (send_after[k] == 0) groups++;
      limit += send_after[k] + 100;
    end
    limit += 64'(groups) * (walk_bound + group_bound);
    void'($value$plusargs("timeout=%d", limit));
    if (!$value$plusargs("requests=%d", last) || last > request_count) last = request_count;

    // Make one expected counter wrong with +wrong_counter=ID, to see the comparison fail.
    if ($value$plusargs("wrong_counter=%d", wrong)) begin
      for (int k = 0; k < request_count; k++) begin
        if (request_id[k] == 8'(wrong)) begin
          expected_value[k] ^= 64'd1;
          $display("in1: expected counter of request %0d made wrong on purpose, %h", k + 1, expected_value[k]);
        end
      end
    end

    fork
      begin
        repeat (limit) @(posedge clk);
        $display("[%0d] FAIL: timeout after %0d cycles", cycle, limit);
        failed++;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none

    $display("in1: reset");
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    initialize();

    // Send the groups one after another. A lone request has the final bound when it is the last one of the case.
    first = 0;
    while (first < last) begin
      count = 1;
      while (first + count < last && send_after[first + count] != 0) count++;
      if (count > 1) bound = group_bound;
      else if (first == request_count - 1) bound = final_bound;
      else bound = walk_bound;
      run_group(first, count, bound, completed);
      if (!completed) break;
      first += count;
    end

    // nothing beyond one completion per request sent
    if (completed) begin
      repeat (200) @(posedge clk);
      check($sformatf("%0d completions for %0d requests", completions, last), completions == last);
    end
    check($sformatf("every completion belongs to a request, %0d do not", unowned_completions), unowned_completions == 0);
    check("no hand-off reaches the memory side", handoffs == 0);
    check("no fetch reads a line that was never written", unwritten_reads == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
