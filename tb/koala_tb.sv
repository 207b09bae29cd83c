// Koala-MIE top-level testbench
`timescale 1ns/1ps

module koala_tb;

  import koala_pkg::*;
  import koala_tb_pkg::*;

  // Alias the package types here, so the bench builds in any file order.
  typedef koala_tb_pkg::line_t line_t;
  typedef koala_tb_pkg::address_t address_t;
  typedef koala_tb_pkg::word_t word_t;
  typedef koala_tb_pkg::node_t node_t;
  typedef koala_tb_pkg::geometry_t geometry_t;
  typedef koala_tb_reference_pkg::koala_tb_reference koala_tb_reference;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REGION_BASE_LO = 12'h010;
  localparam logic [11:0] REG_REGION_BASE_HI = 12'h014;
  localparam logic [11:0] REG_REGION_SIZE_LO = 12'h018;
  localparam logic [11:0] REG_REGION_SIZE_HI = 12'h01C;
  localparam logic [11:0] REG_TREE_BASE_LO = 12'h020;
  localparam logic [11:0] REG_TREE_BASE_HI = 12'h024;
  localparam logic [11:0] REG_KEY_HASH_0 = 12'h030;
  localparam logic [11:0] REG_KEY_CIPHER_0 = 12'h040;
  localparam logic [11:0] REG_VERIFY_COUNT = 12'h050;
  localparam logic [11:0] REG_UPDATE_COUNT = 12'h054;
  localparam logic [11:0] REG_MISS_COUNT = 12'h058;
  localparam logic [11:0] REG_FAIL_COUNT = 12'h05C;
  localparam logic [11:0] REG_TRANSITION_COUNT = 12'h060;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h064;

  localparam logic [31:0] ID_VALUE = 32'h4B4D4945;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // STATUS bits
  localparam int STATUS_ENABLED = 0;
  localparam int STATUS_INIT_BUSY = 1;
  localparam int STATUS_HASH_KEY_VALID = 2;
  localparam int STATUS_CIPHER_KEY_VALID = 3;
  localparam int STATUS_CORE_RESET = 4;

  // reset lengths and checks
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int STALL_CYCLES = 4000;
  localparam int ERROR_LIMIT = 40;

  // regions, in lines
  localparam address_t SMALL_REGION_BASE = 33'h0_8000_0000;
  localparam address_t TREE_BASE = 33'h1_0000_0000;

  // Five leaves of the large region share each set of each bank.
  localparam longint LARGE_LEAVES = 1280;
  localparam address_t LARGE_REGION_SIZE = 33'(LARGE_LEAVES * 128);

  // overflow region, with a partly filled last L1 node
  localparam longint OVERFLOW_LEAVES = 1100;
  localparam longint OVERFLOW_PARENT = 8;
  localparam longint OVERFLOW_CHILD = OVERFLOW_PARENT * 128 + 36;
  localparam longint OVERFLOW_TRIGGER = OVERFLOW_PARENT * 128 + 32;
  localparam longint OVERFLOW_OTHER = 52;
  localparam longint TIMED_OVERFLOW_LEAF = 100;

  // cycle counts of the specification, in the bench's latency count
  localparam int HIT_LATENCY = 10;
  localparam int REPACK_WIDTH = 8;
  localparam int TRANSITION_BLOCK = 128 / REPACK_WIDTH + 4;

  // A request that joins a transition's block completes after its replay. The first replay of the round follows the
  // bank's report of the block's end or the sequencer's restart timer, whichever is first, and the report counts only
  // when the first joined request came within 19 cycles of the transition. Each later replay of the round follows one
  // cycle after the one before, and each other operation that the sequencer issues in between adds two cycles.
  localparam int REPORT_REPLAY_DONE = 128 / REPACK_WIDTH + 29;
  localparam int TIMER_REPLAY_DONE = 40;
  localparam int REPORT_JOIN_LIMIT = 19;
  localparam int FILL_BUFFERS = 2;
  localparam int MAC_CYCLES = 9;

  // A leaf overflow hands each written child to the channel. The specification gives a child (48 + R) / 2 cycles
  // of the two fill buffers, R being the channel's return latency, and two MAC passes of 9 cycles as the floor.
  // The bench allows 10% above the slowest return and the read latency of the first fetch.
  localparam int EXCHANGE_CHILD_CYCLES = 48;

  // workload
  localparam int WORKLOAD_WINDOW = 4000;
  localparam int WORKLOAD_REQUESTS = 4800;

  typedef struct {
    address_t address;
    bit update;
  } request_t;

  typedef struct {
    logic [7:0] id;
    address_t address;
    bit update;
    bit expect_fail;
    word_t expect_value;
    longint leaf;
    int event_kind;
    node_t prior;
    longint accept_cycle;
    longint serial;
  } outstanding_t;

  // clocks and resets
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  // west request
  logic req_valid = 1'b0;
  logic req_ready;
  logic [32:0] req_addr = '0;
  logic req_update = 1'b0;
  logic [7:0] req_id = '0;

  // registers
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // east ports
  logic ctr_valid;
  logic [63:0] ctr_value;
  logic [7:0] ctr_id;
  logic ctr_fail;
  logic fetch_valid;
  logic [32:0] fetch_addr;
  logic fetch_credit;
  logic fill_valid;
  logic [511:0] fill_data;
  logic fill_credit;
  logic wb_valid;
  logic [32:0] wb_addr;
  logic [511:0] wb_data;
  logic wb_credit;
  logic fill_reencrypt;
  logic wb_reencrypt;
  logic [63:0] wb_old_counter;
  logic [63:0] wb_new_counter;

  // scan held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  koala_mie dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_update    (req_update),
    .req_id        (req_id),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .ctr_valid     (ctr_valid),
    .ctr_value     (ctr_value),
    .ctr_id        (ctr_id),
    .ctr_fail      (ctr_fail),
    .fetch_valid   (fetch_valid),
    .fetch_addr    (fetch_addr),
    .fetch_credit  (fetch_credit),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .fill_reencrypt (fill_reencrypt),
    .wb_reencrypt   (wb_reencrypt),
    .wb_old_counter (wb_old_counter),
    .wb_new_counter (wb_new_counter),
    .wb_credit     (wb_credit)
  );

  koala_tb_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  koala_tb_memory u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_credit (fetch_credit),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_reencrypt (fill_reencrypt),
    .fill_credit  (fill_credit),
    .wb_valid     (wb_valid),
    .wb_addr      (wb_addr),
    .wb_data      (wb_data),
    .wb_reencrypt (wb_reencrypt),
    .wb_old_counter (wb_old_counter),
    .wb_new_counter (wb_new_counter),
    .wb_credit    (wb_credit)
  );

  koala_tb_reference reference = new();

  // request driver and scoreboard state
  longint cycle = 0;
  longint core_release_cycle = 0;
  longint progress_cycle = 0;
  bit finish_requested = 1'b0;
  event core_sampled;
  request_t request_queue [$];
  int request_gap_percent = 0;
  bit presenting = 1'b0;
  request_t presented;
  logic [7:0] presented_id;
  logic [7:0] free_ids [$];
  outstanding_t outstanding [int];
  longint overflow_serial [longint];
  int leaf_order [longint][$];
  int core_reset_samples = 0;
  longint writeback_seen [address_t];
  longint fetch_seen [address_t];

  // counts since the last core reset
  longint accepted_count = 0;
  longint total_accepted = 0;
  longint verify_completions = 0;
  longint update_completions = 0;
  longint fail_completions = 0;
  longint fetch_count = 0;
  longint node_fetch_count = 0;
  longint writeback_count = 0;

  // throughput window
  bit measuring = 1'b0;
  longint measure_completions = 0;
  int measure_latency = 0;
  int latency_histogram [int];

  // latencies of timed requests, by acceptance number
  bit timing_requests = 1'b0;
  int timed_latency [longint];

  // register shadow
  logic [31:0] shadow_region_base_lo = '0;
  logic [31:0] shadow_region_base_hi = '0;
  logic [31:0] shadow_region_size_lo = '0;
  logic [31:0] shadow_region_size_hi = '0;
  logic [31:0] shadow_tree_base_lo = '0;
  logic [31:0] shadow_tree_base_hi = '0;
  logic [31:0] shadow_key_hash [2] = '{default: '0};
  logic [31:0] shadow_key_cipher [4] = '{default: '0};
  logic [7:0] hash_bytes_written = '0;
  logic [15:0] cipher_bytes_written = '0;

  string test_name = "workload";
  bit trace = 1'b0;

  // generate clocks with aligned rising edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        axi_clk = ~axi_clk;
    end
  end

  // Drive between edges and sample just before the next rising edge.
  always begin
    @(negedge clk);
    drive_request();
    #(0.4 * period_ns);
    sample_core();
    -> core_sampled;
  end

  function void release_ids();
    free_ids.delete();
    for (int id = 0; id < 256; id++)
      if (!(presenting && presented_id == 8'(id)))
        free_ids.push_back(8'(id));
  endfunction

  task automatic drive_request();
    if (!presenting && request_queue.size() != 0 && free_ids.size() != 0
        && $urandom_range(99) >= request_gap_percent) begin
      presented = request_queue.pop_front();
      presented_id = free_ids.pop_front();
      presenting = 1'b1;
    end
    req_valid = presenting;
    req_addr = presenting ? presented.address : '0;
    req_update = presenting ? presented.update : 1'b0;
    req_id = presenting ? presented_id : '0;
  endtask

  // drop what a core reset ends
  function void core_reset_seen();
    outstanding.delete();
    overflow_serial.delete();
    leaf_order.delete();
    release_ids();
    reference.clear();
    hash_bytes_written = '0;
    cipher_bytes_written = '0;
    accepted_count = 0;
    verify_completions = 0;
    update_completions = 0;
    fail_completions = 0;
    fetch_count = 0;
    node_fetch_count = 0;
    writeback_count = 0;
  endfunction

  task automatic sample_core();
    string message;
    string active;
    int level;
    longint index;
    cycle++;
    if (cycle == WATCHDOG_CYCLES) begin
      bench_error($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
      finish_requested = 1'b1;
    end
    if (error_count >= ERROR_LIMIT && !finish_requested) begin
      $display("%s: stopped after %0d errors", test_name, error_count);
      finish_requested = 1'b1;
    end
    if (finish_requested) begin
      if (stuck_step != "")
        report_stuck();
      finish_run();
    end

    // track the core reset
    if (!rst_n) begin
      core_reset_samples++;
      if (core_reset_samples == 1)
        core_reset_seen();
    end else begin
      if (core_reset_samples != 0)
        core_release_cycle = cycle;
      core_reset_samples = 0;
    end

    // Check the core's handshake outputs from the first sample with rst_n low. A reset asserted at a drive point
    // reaches that sample before any clk edge.
    if (!rst_n) begin
      active = "";
      if (req_ready)
        active = {active, " req_ready"};
      if (ctr_valid)
        active = {active, " ctr_valid"};
      if (fetch_valid)
        active = {active, " fetch_valid"};
      if (wb_valid)
        active = {active, " wb_valid"};
      if (fill_credit)
        active = {active, " fill_credit"};
      if (active != "")
        bench_error($sformatf("core outputs at 1 in sample %0d after rst_n is asserted:%s", core_reset_samples,
                              active));
    end

    if ((req_valid && req_ready) || ctr_valid || fetch_valid || fill_valid || wb_valid || fill_credit || fetch_credit
        || wb_credit)
      progress_cycle = cycle;

    // drop a request taken during a reset, already reported above
    if (req_valid && req_ready) begin
      if (rst_n)
        accept_request();
      else
        free_ids.push_back(presented_id);
      presenting = 1'b0;
    end
    if (!rst_n)
      return;

    if (ctr_valid) begin
      if (trace)
        $display("%0d complete ID %0d fail %0d counter %h", cycle, ctr_id, ctr_fail, ctr_value);
      complete_request(ctr_id, ctr_value, ctr_fail);
    end

    if (fetch_valid) begin
      if (trace)
        $display("%0d fetch %h", cycle, fetch_addr);
      fetch_count++;
      if (fetch_seen.exists(fetch_addr))
        fetch_seen[fetch_addr]++;
      else
        fetch_seen[fetch_addr] = 1;
      locate_node(reference.geometry, fetch_addr, level, index);
      if (level >= 0)
        node_fetch_count++;
      message = reference.check_fetch(fetch_addr);
      if (message != "")
        bench_error(message);
    end

    if (wb_valid && wb_reencrypt && trace)
      $display("%0d hand-off %h from counter %h to %h", cycle, wb_addr, wb_old_counter, wb_new_counter);
    if (wb_valid && !wb_reencrypt) begin
      if (trace)
        $display("%0d writeback %h", cycle, wb_addr);
      writeback_count++;
      if (writeback_seen.exists(wb_addr))
        writeback_seen[wb_addr]++;
      else
        writeback_seen[wb_addr] = 1;
      message = reference.check_writeback(wb_addr, wb_data);
      if (message != "")
        bench_error(message);
    end
  endtask

  function void accept_request();
    outstanding_t entry;
    entry.id = presented_id;
    entry.address = presented.address;
    entry.update = presented.update;
    entry.accept_cycle = cycle;
    entry.serial = total_accepted;
    reference.accept(presented.address, presented.update, entry.expect_fail, entry.expect_value, entry.leaf,
                     entry.event_kind, entry.prior);
    outstanding[int'(presented_id)] = entry;
    if (entry.event_kind == EVENT_KIND_OVERFLOW)
      overflow_serial[entry.leaf] = entry.serial;
    if (trace)
      $display("%0d accept ID %0d %s %h leaf %0d expect fail %0d counter %h", cycle, presented_id,
               presented.update ? "update" : "verify", presented.address, entry.leaf, entry.expect_fail,
               entry.expect_value);
    if (entry.leaf >= 0)
      leaf_order[entry.leaf].push_back(int'(presented_id));
    accepted_count++;
    total_accepted++;
  endfunction

  function void complete_request(input logic [7:0] id, input word_t value, input bit fail);
    outstanding_t entry;
    int latency;
    string message;
    if (!outstanding.exists(int'(id))) begin
      bench_error($sformatf("completion with ID %0d, which no accepted request holds", id));
      return;
    end
    entry = outstanding[int'(id)];
    outstanding.delete(int'(id));
    free_ids.push_back(id);

    // check same-leaf order
    if (entry.leaf >= 0) begin
      if (leaf_order[entry.leaf][0] != int'(id)) begin
        bench_error($sformatf("request ID %0d to leaf %0d completes ahead of ID %0d, accepted before it", id,
                              entry.leaf, leaf_order[entry.leaf][0]));
        for (int position = 0; position < leaf_order[entry.leaf].size(); position++)
          if (leaf_order[entry.leaf][position] == int'(id)) begin
            leaf_order[entry.leaf].delete(position);
            break;
          end
      end else begin
        void'(leaf_order[entry.leaf].pop_front());
      end
      if (leaf_order[entry.leaf].size() == 0)
        leaf_order.delete(entry.leaf);
    end

    // check counter or fail
    if (fail != entry.expect_fail)
      bench_error($sformatf("%s of %h (ID %0d) completes with fail %0d, expected %0d (counter %h)",
                            entry.update ? "update" : "verify", entry.address, id, fail, entry.expect_fail, value));
    else if (!fail && value != entry.expect_value)
      bench_error($sformatf("%s of %h (ID %0d) returns counter %h, expected %h", entry.update ? "update" : "verify",
                            entry.address, id, value, entry.expect_value));
    else if (fail && value != '0)
      bench_error($sformatf("failed request ID %0d returns counter %h, expected 0", id, value));

    // A request accepted after an overflow of its leaf completes only once every re-MAC writeback of the leaf's
    // lines has been seen, and then no more of its lines may be fetched.
    if (entry.leaf >= 0 && !fail && overflow_serial.exists(entry.leaf) && entry.serial > overflow_serial[entry.leaf])
    begin
      if (reference.leaf_lines_due(entry.leaf) != 0)
        bench_error($sformatf("%s of %h (ID %0d) completes with %0d re-MAC writebacks of its overflowed leaf still due",
                              entry.update ? "update" : "verify", entry.address, id,
                              reference.leaf_lines_due(entry.leaf)));
      overflow_serial.delete(entry.leaf);
      reference.end_remac(entry.leaf);
    end

    // count and time the completion
    latency = int'(cycle - entry.accept_cycle) - 1;
    if (entry.update)
      update_completions++;
    else
      verify_completions++;
    if (fail)
      fail_completions++;
    if (measuring) begin
      measure_completions++;
      if (latency > measure_latency)
        measure_latency = latency;
    end
    if (latency_histogram.exists(latency))
      latency_histogram[latency]++;
    else
      latency_histogram[latency] = 1;
    if (timing_requests)
      timed_latency[entry.serial] = latency;

    // write or read the line as the channel does
    if (entry.update && !entry.expect_fail && !fail) begin
      message = reference.complete_update(entry.address, entry.expect_value, entry.event_kind, entry.prior);
      if (message != "")
        bench_error(message);
      u_memory.channel_write(entry.address, value, entry.event_kind == EVENT_KIND_OVERFLOW);
    end
    if (!entry.update)
      u_memory.channel_read(entry.address, value, fail);
  endfunction

  // send the channel's repeated reads
  always @(core_sampled)
    while (u_memory.rereads.size() != 0)
      send(u_memory.rereads.pop_front(), 1'b0);

  // requests by leaf and slot
  function address_t line_of(input longint leaf, input int slot);
    return line_address(reference.geometry, leaf, slot);
  endfunction

  function address_t node_of(input int level, input longint index);
    return node_address(reference.geometry, level, index);
  endfunction

  function void send(input address_t address, input bit update);
    request_t request;
    request.address = address;
    request.update = update;
    request_queue.push_back(request);
  endfunction

  function void send_leaf(input longint leaf, input int slot, input bit update);
    send(line_of(leaf, slot), update);
  endfunction

  function void verify_leaf(input longint leaf);
    for (int slot = 0; slot < 128; slot++)
      send_leaf(leaf, slot, 1'b0);
  endfunction

  function longint fetches_of(input address_t address);
    return fetch_seen.exists(address) ? fetch_seen[address] : 0;
  endfunction

  function longint writebacks_of(input address_t address);
    return writeback_seen.exists(address) ? writeback_seen[address] : 0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(core_sampled);
  endtask

  // End the run at a failed wait, because nothing later can pass.
  string stuck_step = "";
  string stuck_cause = "";

  task automatic stuck(input string what, input string cause);
    stuck_step = what;
    stuck_cause = cause;
    finish_requested = 1'b1;
    forever
      @(core_sampled);
  endtask

  function void report_stuck();
    string waiting;
    int shown;
    waiting = "";
    shown = 0;
    foreach (outstanding[id]) begin
      if (shown < 8)
        waiting = {waiting, $sformatf(" %0d:%h", id, outstanding[id].address)};
      shown++;
    end
    bench_error($sformatf("%s: %s, %0d requests queued and %0d outstanding (ID:line%s), %s, %0d re-MAC writebacks due",
                          stuck_step, stuck_cause, request_queue.size() + int'(presenting), outstanding.num(), waiting,
                          u_memory.describe(), reference.lines_due()));
  endfunction

  task automatic wait_requests(input int limit, input string what);
    int waited;
    waited = 0;
    progress_cycle = cycle;
    while (request_queue.size() != 0 || presenting || outstanding.num() != 0) begin
      @(core_sampled);
      waited++;
      if (cycle - progress_cycle > longint'(STALL_CYCLES))
        stuck(what, "no handshake on any port for the stall limit");
      if (waited > limit)
        stuck(what, "still busy at the step's limit");
    end
  endtask

  // wait for idle west and east ports
  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    wait_requests(limit, what);
    while (reference.lines_due() != 0 || !u_memory.idle() || u_memory.cycle - u_memory.last_activity_cycle < 100) begin
      @(core_sampled);
      waited++;
      if (cycle - progress_cycle > longint'(STALL_CYCLES))
        stuck(what, "east ports quiet for the stall limit with work left");
      if (waited > limit)
        stuck(what, "east ports still busy at the step's limit");
    end
    check_idle(what);
  endtask

  // An idle engine out of reset takes requests and has granted a read-return credit for every fill buffer.
  task automatic check_idle(input string what);
    if (!rst_n || cycle - core_release_cycle < 50)
      return;
    if (!req_ready)
      bench_error($sformatf("%s: req_ready is 0 in an idle engine", what));
    if (u_memory.fill_credits != FILL_BUFFERS)
      bench_error($sformatf("%s: the memory side holds %0d read-return credits in an idle engine, not %0d", what,
                            u_memory.fill_credits, FILL_BUFFERS));
  endtask

  // Send requests into an idle engine and return the latency of each, in the order sent.
  task automatic timed_requests(input request_t requests [$], input string what, output int latencies [$]);
    longint first;
    wait_quiet(20000, what);
    first = total_accepted;
    timing_requests = 1'b1;
    foreach (requests[index])
      request_queue.push_back(requests[index]);
    wait_quiet(20000, what);
    timing_requests = 1'b0;
    latencies = {};
    foreach (requests[index]) begin
      latencies.push_back(timed_latency.exists(first + index) ? timed_latency[first + index] : -1);
      timed_latency.delete(first + index);
    end
  endtask

  function request_t leaf_request(input longint leaf, input int slot, input bit update);
    request_t request;
    request.address = line_of(leaf, slot);
    request.update = update;
    return request;
  endfunction

  // A lone verify and a lone update of a cached leaf complete at the hit latency.
  task automatic check_hit_latency(input longint leaf, input int slot, input string what);
    request_t requests [$];
    int latencies [$];
    for (int step = 0; step < 3; step++) begin
      requests = '{leaf_request(leaf, slot, step == 1)};
      timed_requests(requests, what, latencies);
      if (latencies[0] != HIT_LATENCY)
        bench_error($sformatf("%s: a lone %s hit of leaf %0d completes after %0d cycles, not %0d", what,
                              step == 1 ? "update" : "verify", leaf, latencies[0], HIT_LATENCY));
    end
  endtask

  // Register transfers go through the driver's queue and are checked in one process, which keeps
  // the compiled bench small.
  logic [1:0] expected_responses [longint];
  longint checked_transfers = 0;

  always begin
    @(u_axi.sample_point);
    while (checked_transfers < u_axi.served) begin
      checked_transfers++;
      check_transfer(checked_transfers);
    end
  end

  function void check_transfer(input longint ticket);
    logic [11:0] address;
    address = u_axi.history[ticket].address;
    if (u_axi.aborts[ticket])
      return;
    if (u_axi.responses[ticket] != expected_responses[ticket])
      bench_error($sformatf("%s of register %h answers %0d, expected %0d", u_axi.history[ticket].write ? "write" : "read",
                            address, u_axi.responses[ticket], expected_responses[ticket]));
    if (u_axi.history[ticket].write && expected_responses[ticket] == RESPONSE_OKAY)
      shadow_write(address, u_axi.history[ticket].data, u_axi.history[ticket].strobe);
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESPONSE_OKAY);
    longint ticket;
    ticket = u_axi.submit(1'b1, address, data, strobe, int'($urandom_range(2)));
    expected_responses[ticket] = expected;
    while (checked_transfers < ticket)
      @(u_axi.sample_point);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = RESPONSE_OKAY);
    longint ticket;
    ticket = u_axi.submit(1'b0, address, '0, '0, 0);
    expected_responses[ticket] = expected;
    while (checked_transfers < ticket)
      @(u_axi.sample_point);
    data = u_axi.read_data[ticket];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) != (expected & mask))
      bench_error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  function logic [31:0] merge_strobe(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        merged[8 * lane +: 8] = data[8 * lane +: 8];
    return merged;
  endfunction

  function void shadow_write(input logic [11:0] byte_address, input logic [31:0] data, input logic [3:0] strobe);
    logic [11:0] address;
    address = {byte_address[11:2], 2'b00};
    case (address)
      REG_REGION_BASE_LO: shadow_region_base_lo = merge_strobe(shadow_region_base_lo, data, strobe);
      REG_REGION_BASE_HI: shadow_region_base_hi = merge_strobe(shadow_region_base_hi, data, strobe);
      REG_REGION_SIZE_LO: shadow_region_size_lo = merge_strobe(shadow_region_size_lo, data, strobe);
      REG_REGION_SIZE_HI: shadow_region_size_hi = merge_strobe(shadow_region_size_hi, data, strobe);
      REG_TREE_BASE_LO: shadow_tree_base_lo = merge_strobe(shadow_tree_base_lo, data, strobe);
      REG_TREE_BASE_HI: shadow_tree_base_hi = merge_strobe(shadow_tree_base_hi, data, strobe);
      default: begin
        if (address >= REG_KEY_HASH_0 && address < REG_KEY_HASH_0 + 8) begin
          shadow_key_hash[(address - REG_KEY_HASH_0) / 4] =
              merge_strobe(shadow_key_hash[(address - REG_KEY_HASH_0) / 4], data, strobe);
          hash_bytes_written[4 * ((address - REG_KEY_HASH_0) / 4) +: 4] |= strobe;
        end
        if (address >= REG_KEY_CIPHER_0 && address < REG_KEY_CIPHER_0 + 16) begin
          shadow_key_cipher[(address - REG_KEY_CIPHER_0) / 4] =
              merge_strobe(shadow_key_cipher[(address - REG_KEY_CIPHER_0) / 4], data, strobe);
          cipher_bytes_written[4 * ((address - REG_KEY_CIPHER_0) / 4) +: 4] |= strobe;
        end
      end
    endcase
  endfunction

  function void clear_shadow();
    shadow_region_base_lo = '0;
    shadow_region_base_hi = '0;
    shadow_region_size_lo = '0;
    shadow_region_size_hi = '0;
    shadow_tree_base_lo = '0;
    shadow_tree_base_hi = '0;
  endfunction

  function address_t shadow_region_base();
    return {shadow_region_base_hi[0], shadow_region_base_lo};
  endfunction

  function address_t shadow_region_size();
    return {shadow_region_size_hi[0], shadow_region_size_lo[31:7], 7'b0};
  endfunction

  function address_t shadow_tree_base();
    return {shadow_tree_base_hi[0], shadow_tree_base_lo};
  endfunction

  function word_t shadow_hash_key();
    return {shadow_key_hash[1], shadow_key_hash[0]};
  endfunction

  function logic [127:0] shadow_cipher_key();
    return {shadow_key_cipher[3], shadow_key_cipher[2], shadow_key_cipher[1], shadow_key_cipher[0]};
  endfunction

  function logic [31:0] expected_status_keys();
    logic [31:0] status;
    status = '0;
    status[STATUS_HASH_KEY_VALID] = &hash_bytes_written;
    status[STATUS_CIPHER_KEY_VALID] = &cipher_bytes_written;
    return status;
  endfunction

  // configuration
  task automatic write_region(input address_t base, input address_t size, input address_t tree);
    register_write(REG_REGION_BASE_LO, base[31:0]);
    register_write(REG_REGION_BASE_HI, {31'b0, base[32]});
    register_write(REG_REGION_SIZE_LO, size[31:0]);
    register_write(REG_REGION_SIZE_HI, {31'b0, size[32]});
    register_write(REG_TREE_BASE_LO, tree[31:0]);
    register_write(REG_TREE_BASE_HI, {31'b0, tree[32]});
  endtask

  task automatic write_keys(input word_t hash, input logic [127:0] cipher);
    for (int word = 0; word < 2; word++)
      register_write(REG_KEY_HASH_0 + 12'(4 * word), hash[32 * word +: 32]);
    for (int word = 0; word < 4; word++)
      register_write(REG_KEY_CIPHER_0 + 12'(4 * word), cipher[32 * word +: 32]);
  endtask

  task automatic write_random_keys();
    write_keys({$urandom, $urandom}, {$urandom, $urandom, $urandom, $urandom});
  endtask

  function longint tree_nodes(input address_t size);
    geometry_t geometry;
    geometry = make_geometry('0, size, '0);
    return geometry.count[0] + geometry.count[1] + geometry.count[2] + geometry.count[3];
  endfunction

  // run INIT with the reference on the written setup
  task automatic initialize(input string what);
    logic [31:0] status;
    int polls;
    int poll_limit;
    string message;
    longint start;
    reference.set_region(shadow_region_base(), shadow_region_size(), shadow_tree_base());
    reference.set_keys(shadow_hash_key(), shadow_cipher_key());
    reference.start_init();
    start = cycle;
    register_write(REG_CTRL, 32'h1);
    hash_bytes_written = '0;
    cipher_bytes_written = '0;
    poll_limit = int'(tree_nodes(shadow_region_size()) * 2) + 100;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
      if (polls > poll_limit) begin
        bench_error($sformatf("%s: INIT of %0d nodes does not set ENABLED", what, tree_nodes(shadow_region_size())));
        break;
      end
    end while (!status[STATUS_ENABLED]);
    message = reference.finish_init();
    if (message != "")
      bench_error($sformatf("%s: %s", what, message));
    $display("%s: INIT of %0d nodes done in %0d cycles", what, tree_nodes(shadow_region_size()), cycle - start);
  endtask

  task automatic setup_region(input address_t base, input address_t size, input address_t tree, input string what);
    write_region(base, size, tree);
    write_random_keys();
    initialize(what);
  endtask

  // image node kinds
  localparam int IMAGE_UNIFORM = 0;
  localparam int IMAGE_BASE_DELTA = 1;
  localparam int IMAGE_ZERO_COMPRESSED = 2;
  localparam int IMAGE_NEAR_COUNT = 3;
  localparam int IMAGE_NEAR_VALUE = 4;
  localparam int IMAGE_MAJOR_ONLY = 5;

  // nodes of the next image that sit one update from an overflow, by node key, with the slot for IMAGE_NEAR_VALUE
  int image_near_count [int];
  int image_near_value [int];

  // Draw a node state with a random major. Uniform leaf minors stay at most 3, base-plus-delta groups span at most
  // 2, and inner nodes hold few nonzero minors, so random traffic rarely overflows them. IMAGE_NEAR_COUNT holds 32
  // nonzero minors in the zero-compressed format, so the first update of a zero slot overflows it, and
  // IMAGE_NEAR_VALUE holds 255 in one slot.
  function automatic node_t image_node(input int kind, input int level, input int children, input int near_slot);
    node_t node;
    int slots [$];
    int count;
    node = zero_node();
    node.major = 56'({$urandom, $urandom});
    case (kind)
      IMAGE_BASE_DELTA, IMAGE_NEAR_VALUE: begin
        node.format = FORMAT_BASE_DELTA;
        for (int group = 0; group < 16; group++) begin
          logic [7:0] base;
          base = 8'($urandom_range(240, 8));
          if (kind == IMAGE_NEAR_VALUE && group == near_slot / 8)
            base = 8'd253;
          for (int member = 0; member < 8; member++)
            node.minors[8 * group + member] = base + 8'($urandom_range(2));
          node.minors[8 * group + $urandom_range(7)] = base;
        end
        if (kind == IMAGE_NEAR_VALUE)
          node.minors[near_slot] = 8'd255;
      end
      IMAGE_ZERO_COMPRESSED, IMAGE_NEAR_COUNT: begin
        node.format = FORMAT_ZERO_COMPRESSED;
        for (int slot = 0; slot < children; slot++)
          slots.push_back(slot);
        slots.shuffle();
        count = kind == IMAGE_NEAR_COUNT ? 32 : children < 128 || level != 0 ? int'($urandom_range(10, 4))
              : int'($urandom_range(28, 8));
        for (int index = 0; index < count && index < slots.size(); index++)
          node.minors[slots[index]] = 8'($urandom_range(240, 1));
      end
      IMAGE_UNIFORM: begin
        if (level == 0)
          for (int slot = 0; slot < children; slot++)
            node.minors[slot] = 8'($urandom_range(3));
      end
      default: begin
      end
    endcase
    return node;
  endfunction

  // Write line data under a line's counter through the channel model, so that a later leaf overflow hands the
  // line off with the counter that the channel encrypted it under. The line's node is not blocked, since the image
  // is written with the engine idle.
  function void write_protected_line(input address_t address, input word_t counter);
    u_memory.channel_write(address, counter, 1'b1);
  endfunction

  // Rewrite one node in memory with a drawn state and its MAC under its parent's counter in the reference. A leaf
  // near an overflow also gets all 128 lines written under their counters, so its re-MAC has lines to check and
  // rewrite. The node must not be cached or in the writeback station.
  function void preload_node(input int level, input longint index, input int kind, input int near_slot);
    node_t node;
    longint children;
    line_t line;
    children = level == 0 ? 128 : reference.geometry.count[level - 1] - 128 * index;
    if (children > 128)
      children = 128;
    node = image_node(kind, level, int'(children), near_slot);
    line = encode_node(node);
    line[63:0] = reference.mac(line, node_of(level, index), reference.parent_counter(level, index));
    memory_write(node_of(level, index), line);
    reference.preload(level, index, node);
    if (level == 0 && kind >= IMAGE_NEAR_COUNT)
      for (int slot = 0; slot < 128; slot++)
        write_protected_line(line_of(index, slot), node_counter(node, slot));
  endfunction

  // Replace the tree that INIT wrote by an image from the reference, top level first, so that every node carries
  // its MAC under its parent's counter in the image. Without random minors every node keeps the zero minors of
  // INIT under a random major, so the run's own steps meet the formats that they expect.
  function void preload_image(input bit random_minors);
    int kind;
    int key;
    for (int level = 3; level >= 0; level--)
      for (longint index = 0; index < reference.geometry.count[level]; index++) begin
        key = node_key(level, index);
        kind = level == 0 ? int'($urandom_range(2)) : $urandom_range(1) == 1 ? IMAGE_ZERO_COMPRESSED : IMAGE_UNIFORM;
        if (!random_minors)
          kind = IMAGE_MAJOR_ONLY;
        if (image_near_count.exists(key))
          kind = IMAGE_NEAR_COUNT;
        if (image_near_value.exists(key))
          kind = IMAGE_NEAR_VALUE;
        preload_node(level, index, kind, image_near_value.exists(key) ? image_near_value[key] : 0);
      end
    image_near_count.delete();
    image_near_value.delete();
    $display("image: %0d nodes rewritten with random majors%s", tree_nodes(reference.geometry.region_size),
             random_minors ? " and minors" : "");
  endfunction

  // assert resets at drive points
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic logic core_output(input string name);
    case (name)
      "ctr_valid": return ctr_valid;
      "fetch_valid": return fetch_valid;
      "wb_valid": return wb_valid;
      "fill_credit": return fill_credit;
      "req_ready": return req_ready;
      default: return 1'b0;
    endcase
  endfunction

  // Assert rst_n at the drive point of a cycle in which the named output is 1, so that an output cleared only at a
  // clk edge of the reset is still 1 at the first sample.
  task automatic core_reset_on_output(input string name, input string what);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!core_output(name) && waited < 4000);
    if (!core_output(name))
      bench_error($sformatf("%s: %s is not 1 within 4000 cycles", what, name));
    rst_n = 1'b0;
    $display("%s: rst_n asserted with %s at 1 at cycle %0d", what, name, cycle);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int cycles);
    @(u_axi.drive_point);
    axi_rst_n = 1'b0;
    repeat (cycles - 1) @(u_axi.drive_point);

    // drop valids held through the reset one cycle before it ends
    if (u_axi.hold_through_reset)
      u_axi.idle_channels();
    @(u_axi.drive_point);
    axi_rst_n = 1'b1;
    clear_shadow();
  endtask

  task automatic pulse_both_resets();
    @(u_axi.drive_point);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) @(u_axi.drive_point);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clear_shadow();
  endtask

  // Return at the first sample at which a register transfer is offered.
  task automatic wait_transfer_offered(input string what);
    int waited;
    waited = 0;
    do begin
      @(core_sampled);
      waited++;
    end while (!(s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) && waited < 200);
    if (waited >= 200)
      bench_error($sformatf("%s: no register transfer is offered", what));
  endtask

  // Assert the AXI reset at the next clk negedge, in either half of an AXI cycle, for exactly 8 AXI cycles.
  task automatic axi_reset_now();
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (2 * AXI_RESET_CYCLES) @(negedge clk);
    axi_rst_n = 1'b1;
    clear_shadow();
  endtask

  // Assert both resets at the next clk negedge for exactly 16 core and 8 AXI cycles.
  task automatic both_resets_now();
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clear_shadow();
  endtask

  // Assert a reset in the given clk cycle of the next register transfer, counted from the first cycle in which it
  // is offered: 0 core, 1 AXI, 2 both.
  task automatic reset_in_transfer(input int which, input int offset, input string what);
    wait_transfer_offered(what);
    repeat (offset) @(negedge clk);
    case (which)
      0: pulse_core_reset(CORE_RESET_CYCLES);
      1: axi_reset_now();
      default: both_resets_now();
    endcase
  endtask

  // Offer a verify through a core reset. In the first cycle after the release req_ready must still be 0, and once
  // accepted the verify fails, because the reset disabled the engine.
  task automatic core_reset_with_request(input string what);
    logic [31:0] status;
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
    join_none
    wait_cycles(4);
    send_leaf(0, 0, 1'b0);
    @(posedge rst_n);
    @(core_sampled);
    if (!req_valid)
      bench_error($sformatf("%s: no request is offered in the first cycle after the core reset", what));
    if (req_ready)
      bench_error($sformatf("%s: req_ready is 1 in the first cycle after the release of rst_n", what));
    register_read(REG_STATUS, status);
    if ((status & ~(32'(1) << STATUS_CORE_RESET)) != 32'h0)
      bench_error($sformatf("%s: STATUS reads %h right after a core reset", what, status));
    wait_requests(2000, what);
    if (fail_completions != 1)
      bench_error($sformatf("%s: %0d failed completions after the core reset, expected the one verify", what,
                            fail_completions));
    wait_core_ready(what);
  endtask

  // Queue a register transfer during an AXI reset, so that it is offered in the first AXI cycle after the release,
  // and check that it is taken: a read of ID, a write and read back of TREE_BASE_LO, and a key word.
  task automatic axi_reset_with_access(input int kind, input string what);
    logic [31:0] value;
    bit offered;
    u_axi.offer_at_release = 1'b1;
    fork
      pulse_axi_reset(AXI_RESET_CYCLES);
      begin
        wait_cycles(6);
        case (kind)
          0: register_read(REG_ID, value);
          1: register_write(REG_TREE_BASE_LO, 32'h0ACE_0000 + 32'(cycle));
          default: register_write(REG_KEY_HASH_0 + 12'h4, $urandom);
        endcase
      end
      begin
        @(posedge axi_rst_n);
        @(u_axi.sample_point);
        offered = s_axi_arvalid || s_axi_awvalid || s_axi_wvalid;
      end
    join
    u_axi.offer_at_release = 1'b0;
    if (!offered)
      bench_error($sformatf("%s: the queued transfer is not offered in the first AXI cycle after the release", what));
    if (kind == 0 && value != ID_VALUE)
      bench_error($sformatf("%s: ID reads %h in the first AXI cycle after the release", what, value));
    check_read_write_registers(what);
    expect_register(REG_STATUS, expected_status_keys() | (reference.enabled ? 32'h1 : 32'h0), what, 32'hF);
  endtask

  localparam int TRANSFER_OFFSETS = 12;

  // Write the last hash key word with a core reset, or both resets, in the given cycle of the write. The key-valid
  // flags come back cleared.
  task automatic reset_in_key_write(input int which, input int offset, input string what);
    register_write(REG_KEY_HASH_0, $urandom);
    fork
      register_write(REG_KEY_HASH_0 + 12'h4, $urandom);
      reset_in_transfer(which, offset, what);
    join
    wait_core_ready(what);
    hash_bytes_written = '0;
    expect_register(REG_STATUS, 32'h0, $sformatf("%s after a reset in cycle %0d of a key write", what, offset));
  endtask

  // Read STATUS with the hash key valid and a core reset, or both resets, in the given cycle of the read.
  task automatic reset_in_status_read(input int which, input int offset, input string what, output logic [31:0] value);
    for (int word = 0; word < 2; word++)
      register_write(REG_KEY_HASH_0 + 12'(4 * word), $urandom);
    fork
      register_read(REG_STATUS, value);
      reset_in_transfer(which, offset, what);
    join
  endtask

  // Assert a core reset in each clk cycle of a key write and of a STATUS read, which cross from the AXI domain to
  // the core and back, and in each cycle of the CTRL write that starts INIT. The key write is dropped or cleared, each
  // bit of the read holds its value before the reset or in it, and an INIT started before the reset is abandoned.
  task automatic core_reset_transfer_steps(input string what);
    logic [31:0] value;
    for (int offset = 0; offset < TRANSFER_OFFSETS; offset++) begin
      reset_in_key_write(0, offset, what);

      // STATUS read
      reset_in_status_read(0, offset, what, value);
      if ((value & ~((32'(1) << STATUS_HASH_KEY_VALID) | (32'(1) << STATUS_CORE_RESET))) != 32'h0)
        bench_error($sformatf("%s: STATUS read in cycle %0d of a core reset returns %h", what, offset, value));
      wait_core_ready(what);
      hash_bytes_written = '0;

      // CTRL write of INIT
      write_random_keys();
      reference.set_region(shadow_region_base(), shadow_region_size(), shadow_tree_base());
      reference.set_keys(shadow_hash_key(), shadow_cipher_key());
      reference.start_init();
      fork
        register_write(REG_CTRL, 32'h1);
        reset_in_transfer(0, offset, what);
      join
      wait_core_ready(what);
      hash_bytes_written = '0;
      cipher_bytes_written = '0;
      wait_cycles(100);
      expect_register(REG_STATUS, 32'h0, {what, " after a core reset in the INIT write"});
    end
    $display("%s: core resets in each cycle of key, STATUS and INIT transfers done at cycle %0d", what, cycle);
  endtask

  // Assert an AXI reset in each clk cycle of the write of the last hash key word. The write is taken or dropped as a
  // whole, which the key-valid flag shows, and the key that INIT then copies must be the one the bench wrote.
  task automatic axi_reset_transfer_steps(input string what);
    logic [31:0] status;
    logic [31:0] data;
    for (int offset = 0; offset < TRANSFER_OFFSETS; offset++) begin
      write_region(SMALL_REGION_BASE, 4 * 128, TREE_BASE);
      for (int word = 0; word < 4; word++)
        register_write(REG_KEY_CIPHER_0 + 12'(4 * word), $urandom);
      register_write(REG_KEY_HASH_0, $urandom);
      data = $urandom;
      fork
        register_write(REG_KEY_HASH_0 + 12'h4, data);
        reset_in_transfer(1, offset, what);
      join
      register_read(REG_STATUS, status);
      if (status[STATUS_HASH_KEY_VALID] && hash_bytes_written[7:4] != 4'hF)
        shadow_write(REG_KEY_HASH_0 + 12'h4, data, 4'hF);
      if (!status[STATUS_HASH_KEY_VALID] && hash_bytes_written[7:4] == 4'hF)
        bench_error($sformatf("%s: a key write answered OKAY in cycle %0d of an AXI reset is not taken", what,
                              offset));
      if (!status[STATUS_HASH_KEY_VALID])
        register_write(REG_KEY_HASH_0 + 12'h4, $urandom);
      write_region(SMALL_REGION_BASE, 4 * 128, TREE_BASE);
      initialize(what);
      random_traffic(12, 4, 50);

      // cut a STATUS read with the engine running, which goes on serving
      fork
        register_read(REG_STATUS, status);
        reset_in_transfer(1, offset, what);
      join
      expect_register(REG_STATUS, 32'h1, $sformatf("%s after an AXI reset in cycle %0d of a STATUS read", what,
                                                   offset));
      random_traffic(12, 4, 50);
      wait_quiet(10000, what);
      pulse_core_reset(CORE_RESET_CYCLES);
      wait_core_ready(what);
    end
    $display("%s: AXI resets in each cycle of a key write and a STATUS read done at cycle %0d", what, cycle);
  endtask

  // Assert both resets in each clk cycle of a key write and of a STATUS read. Both domains come back cleared.
  task automatic both_reset_transfer_steps(input string what);
    logic [31:0] value;
    for (int offset = 0; offset < TRANSFER_OFFSETS; offset++) begin
      write_region(SMALL_REGION_BASE, 4 * 128, TREE_BASE);
      reset_in_key_write(2, offset, what);
      check_read_write_registers({what, " after both resets in a key write"});
      reset_in_status_read(2, offset, what, value);
      wait_core_ready(what);
      hash_bytes_written = '0;
      expect_register(REG_STATUS, 32'h0, $sformatf("%s after both resets in cycle %0d of a STATUS read", what, offset));
    end
    $display("%s: both resets in each cycle of a key write and a STATUS read done at cycle %0d", what, cycle);
  endtask

  // Offer a verify and a read of ID through both resets. In the first cycle after the release the verify still
  // waits for req_ready and the read is offered, and both are then served.
  task automatic both_resets_with_access(input string what);
    logic [31:0] value;
    bit offered;
    u_axi.offer_at_release = 1'b1;
    fork
      both_resets_now();
      begin
        wait_cycles(4);
        send_leaf(0, 0, 1'b0);
        register_read(REG_ID, value);
      end
      begin
        @(posedge rst_n);
        @(core_sampled);
        if (!req_valid || req_ready)
          bench_error($sformatf("%s: in the first cycle after both resets req_valid is %0d and req_ready %0d", what,
                                req_valid, req_ready));
        @(u_axi.sample_point);
        offered = s_axi_arvalid;
      end
    join
    u_axi.offer_at_release = 1'b0;
    if (!offered)
      bench_error($sformatf("%s: the queued read is not offered in the first AXI cycle after both resets", what));
    if (value != ID_VALUE)
      bench_error($sformatf("%s: ID reads %h in the first AXI cycle after both resets", what, value));
    wait_requests(2000, what);
    wait_core_ready(what);
    expect_register(REG_STATUS, 32'h0, {what, " after both resets"});
  endtask

  // wait for the core to leave reset
  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
      if (polls > 50) begin
        bench_error($sformatf("%s: STATUS still shows CORE_RESET", what));
        break;
      end
    end while (status[STATUS_CORE_RESET]);
  endtask

  // leaf in the same bank and set
  function longint set_mate(input longint leaf, input int mate);
    return (leaf & 255) + 256 * mate;
  endfunction

  // verify every leaf of a range
  task automatic verify_sweep(input longint first, input longint count, input string what);
    for (longint leaf = first; leaf < first + count; leaf++)
      send_leaf(leaf, int'($urandom_range(127)), 1'b0);
    wait_quiet(60000, what);
  endtask

  function void random_traffic(input int count, input longint leaves, input int update_percent);
    for (int index = 0; index < count; index++)
      send_leaf(longint'($urandom_range(int'(leaves) - 1)), int'($urandom_range(127)),
                $urandom_range(99) < update_percent);
  endfunction

  function void start_measure();
    measure_completions = 0;
    measure_latency = 0;
    measuring = 1'b1;
  endfunction

  // check PRINCE against published vectors
  function void check_prince_vectors();
    word_t plain [5];
    word_t key0 [5];
    word_t key1 [5];
    word_t cipher [5];
    word_t result;
    int matched;
    plain = '{64'h0000000000000000, 64'hFFFFFFFFFFFFFFFF, 64'h0000000000000000, 64'h0000000000000000,
              64'h0123456789ABCDEF};
    key0 = '{64'h0000000000000000, 64'h0000000000000000, 64'hFFFFFFFFFFFFFFFF, 64'h0000000000000000,
             64'h0000000000000000};
    key1 = '{64'h0000000000000000, 64'h0000000000000000, 64'h0000000000000000, 64'hFFFFFFFFFFFFFFFF,
             64'hFEDCBA9876543210};
    cipher = '{64'h818665AA0D02DFDA, 64'h604AE6CA03C20ADA, 64'h9FB51935FC3DF524, 64'h78A54CBE737BB7EF,
               64'hAE25AD3CA8FA9CCF};
    matched = 0;
    for (int vector = 0; vector < 5; vector++) begin
      result = prince_encrypt(plain[vector], key0[vector], key1[vector]);
      if (result == cipher[vector])
        matched++;
      else
        bench_error($sformatf("reference PRINCE of %h gives %h, published %h", plain[vector], result,
                              cipher[vector]));
    end
    $display("reference: %0d of 5 PRINCE vectors match", matched);
  endfunction

  task automatic finish_run();
    int fastest;
    int slowest;
    fastest = 0;
    slowest = 0;
    void'(latency_histogram.first(fastest));
    void'(latency_histogram.last(slowest));
    $display("%s: %0d requests accepted, %0d fetches, %0d fills, %0d writebacks, latency %0d to %0d cycles, %0d at %0d",
             test_name, total_accepted, u_memory.fetch_count, u_memory.fill_count, u_memory.writeback_count, fastest,
             slowest, latency_histogram.exists(fastest) ? latency_histogram[fastest] : 0, fastest);
    $display("%s: %s", test_name, u_memory.channel_summary());
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // workload run
  task automatic test_workload();
    int update_slot [8];
    int leaf;
    longint window_start;
    longint fetches_before;
    longint writebacks_before;
    setup_region(SMALL_REGION_BASE, 8 * 128, TREE_BASE, "workload");
    preload_image(1'b0);

    // warm up every leaf
    for (longint index = 0; index < 8; index++)
      send_leaf(index, 0, 1'b0);
    wait_quiet(5000, "workload warm-up");
    $display("workload: warm-up done at cycle %0d", cycle);

    // stream hits, two leaves per bank, updates spread over the slots
    update_slot = '{default: 0};
    for (int index = 0; index < WORKLOAD_REQUESTS; index++) begin
      leaf = int'($urandom_range(7));
      if ($urandom_range(1) == 1) begin
        send_leaf(longint'(leaf), update_slot[leaf], 1'b1);
        update_slot[leaf] = (update_slot[leaf] + 1) % 128;
      end else begin
        send_leaf(longint'(leaf), int'($urandom_range(127)), 1'b0);
      end
    end

    // measure once the pipeline is full
    wait_cycles(400);
    window_start = cycle;
    fetches_before = u_memory.fetch_count;
    writebacks_before = u_memory.writeback_count;
    start_measure();
    wait_cycles(WORKLOAD_WINDOW);
    measuring = 1'b0;
    $display("workload: %0d completions in %0d cycles from cycle %0d", measure_completions, WORKLOAD_WINDOW,
             window_start);
    $display("FIGURE hit_counters_per_kcycle %0d", measure_completions * 1000 / longint'(WORKLOAD_WINDOW));
    $display("FIGURE hit_latency_cycles %0d", measure_latency);

    // hold the window to the hit figures, with no fetch or writeback among cached leaves
    if (measure_completions != longint'(WORKLOAD_WINDOW))
      bench_error($sformatf("workload: %0d completions in %0d cycles of hits, not one a cycle", measure_completions,
                            WORKLOAD_WINDOW));
    if (measure_latency != HIT_LATENCY)
      bench_error($sformatf("workload: hits complete after up to %0d cycles, not %0d", measure_latency,
                            HIT_LATENCY));
    if (u_memory.fetch_count != fetches_before || u_memory.writeback_count != writebacks_before)
      bench_error($sformatf("workload: %0d fetches and %0d writebacks while every node is cached",
                            u_memory.fetch_count - fetches_before, u_memory.writeback_count - writebacks_before));
    wait_quiet(20000, "workload drain");
    verify_sweep(0, 8, "workload sweep");
    check_counters("workload counters");
  endtask

  // Install a fifth node into bank 0, set 17, whose ways hold level 1 node 3, counting its cached leaf 400, and leaves
  // 68, 324 and 580, which a stream of verifies hits in every bank slot. The install is refused without a named way,
  // and the leaf is fetched again and installed in a quiet window, which takes a way that only the stream keeps in use.
  // So the fifth leaf is fetched at most twice and completes while the stream still runs. A cold walk and two held
  // fetches take table entries 0 to 3 first, so that the refused leaf sits in entry 4.
  task automatic refused_install_steps();
    localparam int STREAM = 800;
    longint busy [3];
    longint fifth;
    longint seen;
    int waited;
    busy = '{68, 324, 580};
    fifth = 836;
    send_leaf(400, 0, 1'b0);
    wait_quiet(10000, "miss refused install");
    foreach (busy[index]) begin
      send_leaf(busy[index], 0, 1'b0);
      wait_quiet(10000, "miss refused install");
    end

    // hold the lines of a cold walk and of two leaves
    u_memory.hold_fills = 1'b1;
    u_memory.fills_passed = 0;
    seen = fetches_of(node_of(1, 1));
    send_leaf(130, 0, 1'b0);
    wait_fetch(node_of(1, 1), seen, "miss refused install");
    seen = fetches_of(node_of(0, 10));
    send_leaf(10, 0, 1'b0);
    wait_fetch(node_of(0, 10), seen, "miss refused install");
    seen = fetches_of(node_of(0, 300));
    send_leaf(300, 0, 1'b0);
    wait_fetch(node_of(0, 300), seen, "miss refused install");

    // stream into the set, and return the lines once the fifth leaf is fetched
    seen = fetches_of(node_of(0, fifth));
    for (int step = 0; step < STREAM; step++) begin
      send_leaf(busy[step % 3], step % 128, 1'b0);
      if (step == 40)
        send_leaf(fifth, 3, 1'b1);
    end
    wait_fetch(node_of(0, fifth), seen, "miss refused install");
    u_memory.hold_fills = 1'b0;

    // wait for the fifth leaf's update
    waited = 0;
    while ((request_queue.size() > STREAM - 45 || leaf_order.exists(fifth)) && waited < 4 * STREAM) begin
      @(core_sampled);
      waited++;
    end
    if (leaf_order.exists(fifth) || request_queue.size() == 0)
      bench_error($sformatf("miss: leaf %0d, installed into a set whose free ways a stream of hits keeps busy, %s",
                            fifth, "does not complete while the stream runs"));
    else if (fetches_of(node_of(0, fifth)) - seen > 2)
      bench_error($sformatf("miss: leaf %0d is fetched %0d times while a stream of hits keeps its set busy, %s", fifth,
                            fetches_of(node_of(0, fifth)) - seen, "not at most twice"));
    $display("miss: leaf %0d fetched %0d times for an install among busy ways, done at cycle %0d", fifth,
             fetches_of(node_of(0, fifth)) - seen, cycle);
    wait_quiet(20000, "miss refused install");
  endtask

  // miss run
  task automatic test_miss();
    longint crowded [5];
    longint leaf;
    crowded = '{71, 327, 583, 839, 1095};
    setup_region(SMALL_REGION_BASE, LARGE_REGION_SIZE, TREE_BASE, "miss");

    // overflow two of the streamed leaves
    image_near_count[node_key(0, 497)] = 1;
    image_near_count[node_key(0, 1031)] = 1;
    preload_image(1'b1);

    // Miss leaf 0 right behind leaf 1 in a cold tree, so that leaf 0 waits without an entry while entries of index 0
    // are pending at levels 1 to 3.
    send_leaf(1, 0, 1'b1);
    wait_cycles(40);
    send_leaf(0, 0, 1'b1);
    send_leaf(0, 1, 1'b0);
    send_leaf(1, 0, 1'b0);
    wait_quiet(20000, "miss leaf without an entry");

    // read both leaves again, which fetches any that was never installed
    send_leaf(0, 0, 1'b0);
    send_leaf(1, 0, 1'b0);
    wait_quiet(20000, "miss leaf without an entry");
    $display("miss: leaf 0 behind the walk of leaf 1 done at cycle %0d", cycle);

    // DR-01 walk five cold leaves of bank 3, set 17
    foreach (crowded[index])
      send_leaf(crowded[index], index, 1'b0);
    foreach (crowded[index])
      send_leaf(crowded[index], index, 1'b1);
    wait_quiet(20000, "miss DR-01");
    $display("miss: five cold leaves of one set done at cycle %0d", cycle);

    // hold five nodes of set 17 at once in banks 0 to 2, with requests joined on each
    for (int round = 0; round < 3; round++)
      for (int mate = 0; mate < 5; mate++)
        for (longint bank = 0; bank < 3; bank++)
          send_leaf(68 + bank + 256 * mate, mate + round, round == 1);
    wait_quiet(20000, "miss held nodes in every bank");
    $display("miss: held nodes in every bank done at cycle %0d", cycle);
    refused_install_steps();

    // DR-07 DR-20 stream into a filling node
    for (int stream = 0; stream < 4; stream++) begin
      leaf = 400 + 97 * stream;
      for (int index = 0; index < 120; index++)
        send_leaf(leaf, int'($urandom_range(127)), $urandom_range(1) == 1);
      wait_quiet(20000, "miss DR-07");
    end

    // stream into two cold siblings
    for (int index = 0; index < 120; index++)
      send_leaf(longint'(1030 + index % 2), int'($urandom_range(127)), $urandom_range(1) == 1);
    wait_quiet(20000, "miss sibling streams");
    $display("miss: streams into filling nodes done at cycle %0d", cycle);

    // stream into three cold leaves of each bank at once, so later requests join three held nodes of a bank
    for (int index = 0; index < 30; index++)
      for (longint bank = 0; bank < 4; bank++)
        for (longint leaf = 600 + bank; leaf < 612; leaf += 4)
          send_leaf(leaf, int'($urandom_range(127)), $urandom_range(1) == 1);
    wait_quiet(20000, "miss streams in every bank");
    $display("miss: streams into three leaves of every bank done at cycle %0d", cycle);

    // DR-25 mix misses with hits, with idle cycles between requests
    request_gap_percent = 25;
    random_traffic(400, LARGE_LEAVES, 30);
    wait_quiet(60000, "miss random");
    request_gap_percent = 0;
    foreach (crowded[index])
      send_leaf(crowded[index], index, 1'b0);
    verify_sweep(400, 4, "miss sweep");
    check_counters("miss counters");
  endtask

  // Wait until a leaf is written back, or the engine has no writeback credit left.
  task automatic wait_writeback(input longint leaf, input longint seen, input string what);
    int waited;
    waited = 0;
    while (writebacks_of(node_of(0, leaf)) == seen && waited < 2000) begin
      @(core_sampled);
      waited++;
    end
    if (waited >= 2000)
      bench_error($sformatf("%s: leaf %0d is not written back", what, leaf));
  endtask

  // Evict a dirty leaf with clean installs of its four set mates, one at a time, so the leaf is the oldest of the five.
  task automatic evict_clean(input longint leaf);
    send_leaf(leaf, int'($urandom_range(127)), 1'b1);
    wait_requests(5000, "evict a leaf with clean mates");
    for (int mate = 0; mate < 5; mate++)
      if (set_mate(leaf, mate) != leaf && set_mate(leaf, mate) < reference.geometry.count[0]) begin
        send_leaf(set_mate(leaf, mate), int'($urandom_range(127)), 1'b0);
        wait_requests(5000, "evict a leaf with clean mates");
      end
  endtask

  // leaves of unused sets for credit use, away from the inner nodes' sets
  longint spare_leaves [$] = '{29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 48, 49, 50, 51, 52, 53, 54, 55, 56, 57};

  // Hold the writeback credits and write back dirty leaves until the engine has none.
  task automatic use_writeback_credits();
    longint leaf;
    longint seen;
    u_memory.hold_writeback_credits = 1'b1;
    while (u_memory.engine_writeback_credits > 0 && spare_leaves.size() != 0) begin
      leaf = spare_leaves.pop_front();
      seen = writebacks_of(node_of(0, leaf));
      evict_clean(leaf);
      wait_writeback(leaf, seen, "evict credits");
    end
    if (u_memory.engine_writeback_credits != 0)
      bench_error($sformatf("evict: the engine still holds %0d writeback credits", u_memory.engine_writeback_credits));
  endtask

  // PM-2 take evicted leaves back while they wait in the writeback station for a credit
  task automatic station_steps();
    longint seen;
    for (longint leaf = 20; leaf < 24; leaf++) begin
      use_writeback_credits();
      seen = writebacks_of(node_of(0, leaf));
      evict_clean(leaf);
      wait_cycles(50);
      if (writebacks_of(node_of(0, leaf)) != seen)
        bench_error($sformatf("evict: leaf %0d is written back without a writeback credit", leaf));
      send_leaf(leaf, 7, 1'b0);
      send_leaf(leaf, 7, 1'b1);
      send_leaf(leaf, 9, 1'b1);
      wait_requests(5000, "evict a leaf from the station");
      u_memory.hold_writeback_credits = 1'b0;
      wait_quiet(5000, "evict station");
    end
    for (longint leaf = 20; leaf < 24; leaf++)
      verify_leaf(leaf);
    wait_quiet(20000, "evict station sweep");
  endtask

  // Fill one set of every bank with four leaves, use the third and then the first twice, and install a fifth. A tree
  // PLRU over four ways never evicts either of the two ways used last, so both leaves must still hit. The fourth leaf
  // fills way 3 and is the victim. None of the five is updated, so none may be written back, while an update to a
  // leaf of the next set marks another way dirty.
  task automatic plru_steps(input longint first_leaf);
    longint kept [$];
    longint seen [$];
    longint clean [$];
    longint written [$];
    for (longint bank = 0; bank < 4; bank++)
      for (int mate = 0; mate < 5; mate++) begin
        clean.push_back(set_mate(first_leaf + bank, mate));
        written.push_back(writebacks_of(node_of(0, set_mate(first_leaf + bank, mate))));
      end
    for (int mate = 0; mate < 4; mate++) begin
      for (longint bank = 0; bank < 4; bank++)
        send_leaf(set_mate(first_leaf + bank, mate), 0, 1'b0);
      wait_quiet(10000, "evict PLRU fill");
    end

    // mark a way of the next set dirty in every bank
    if (!evict_stall_case) begin
      for (longint bank = 0; bank < 4; bank++)
        send_leaf(first_leaf + 4 + bank, 0, 1'b1);
      wait_quiet(10000, "evict PLRU mark");
    end

    for (longint bank = 0; bank < 4; bank++)
      send_leaf(set_mate(first_leaf + bank, 2), 1, 1'b0);
    wait_quiet(10000, "evict PLRU use");
    repeat (2) begin
      for (longint bank = 0; bank < 4; bank++)
        send_leaf(set_mate(first_leaf + bank, 0), 1, 1'b0);
      wait_quiet(10000, "evict PLRU use");
    end

    // install the fifth leaf, then ask for the two used last
    for (longint bank = 0; bank < 4; bank++) begin
      kept.push_back(set_mate(first_leaf + bank, 2));
      kept.push_back(set_mate(first_leaf + bank, 0));
    end
    foreach (kept[index])
      seen.push_back(fetches_of(node_of(0, kept[index])));
    for (longint bank = 0; bank < 4; bank++)
      send_leaf(set_mate(first_leaf + bank, 4), 0, 1'b0);
    wait_quiet(10000, "evict PLRU install");
    foreach (kept[index])
      send_leaf(kept[index], 2, 1'b0);
    wait_quiet(10000, "evict PLRU check");
    foreach (kept[index])
      if (fetches_of(node_of(0, kept[index])) != seen[index])
        bench_error($sformatf("evict: leaf %0d, one of the two used last in its set, was evicted by a fifth leaf",
                              kept[index]));

    // give a wrongly dirty victim time to reach the writeback port
    if (!evict_stall_case) begin
      wait_cycles(400);
      foreach (clean[index])
        if (writebacks_of(node_of(0, clean[index])) != written[index])
          bench_error($sformatf("evict: leaf %0d was only verified, but is written back", clean[index]));
    end
    $display("evict: PLRU choice in set %0d of every bank done at cycle %0d", first_leaf / 4, cycle);
  endtask

  // Install a fifth leaf into a full set while a stream of verifies hits three of its ways in every bank slot. Ways hit
  // by operations in cycles 4 to 7 are never victims, so the fourth way must be replaced and the three leaves must
  // never be fetched again. Each trial starts the stream in another order, so the install meets each order of the
  // three ways in cycles 4 to 6.
  task automatic busy_way_steps();
    localparam longint FIRST = 161;
    longint seen [3];
    longint fifth;
    for (int mate = 0; mate < 4; mate++) begin
      send_leaf(set_mate(FIRST, mate), 0, 1'b0);
      wait_quiet(10000, "evict busy way fill");
    end
    for (int mate = 0; mate < 3; mate++)
      seen[mate] = fetches_of(node_of(0, set_mate(FIRST, mate)));
    for (int trial = 0; trial < 3; trial++) begin
      fifth = set_mate(FIRST, trial == 1 ? 3 : 4);
      send_leaf(fifth, trial, 1'b0);

      // start the stream as the line returns, so the install meets it at a fixed offset
      for (int wait_count = 0; wait_count < 5000 && !fill_valid; wait_count++)
        @(core_sampled);
      for (int step = 0; step < 300; step++)
        send_leaf(set_mate(FIRST, (step + trial) % 3), step % 128, 1'b0);
      wait_quiet(10000, "evict busy way trial");
    end
    for (int mate = 0; mate < 3; mate++)
      if (fetches_of(node_of(0, set_mate(FIRST, mate))) != seen[mate])
        bench_error($sformatf("evict: leaf %0d, hit in every bank slot, was evicted by an install",
                              set_mate(FIRST, mate)));
    $display("evict: installs among busy ways done at cycle %0d", cycle);
  endtask

  // Hold the writeback credits, and evict dirty leaves of one set until the engine has none left and one more dirty
  // leaf waits for a credit in a victim buffer.
  task automatic park_dirty_victim(input longint leaf);
    u_memory.hold_writeback_credits = 1'b1;
    for (int mate = 0; mate < 4; mate++) begin
      send_leaf(set_mate(leaf, mate), 1, 1'b1);
      wait_requests(5000, "evict park a dirty victim");
    end
    for (int step = 0; step < 12; step++) begin
      send_leaf(set_mate(leaf, (step + 4) % 5), 2 + step, 1'b1);
      wait_requests(5000, "evict park a dirty victim");
      wait_cycles(60);
      if (u_memory.engine_writeback_credits == 0) begin
        send_leaf(set_mate(leaf, (step + 5) % 5), 2, 1'b1);
        wait_requests(5000, "evict park a dirty victim");
        break;
      end
    end
    wait_cycles(100);
  endtask

  // Take a dirty leaf V back while it waits in the writeback station and its parent update has not been sent yet,
  // so that V's pending copy looks its parent counter up before that update and must then be checked under the
  // updated one. V is the oldest leaf of a full set, and an install of its fifth set mate X evicts it while another
  // dirty victim holds the second victim buffer without a writeback credit. The lines of X and of two cold leaves W1
  // and W2 are held, so that X has two queued requests and three table entries are taken. V is asked for just after
  // X's install, followed by a stream to X, whose replays go ahead of V's parent update. W1's line is tampered, and it
  // returns 12 cycles after X's, so that its failed completion and unlink go ahead of the parent update until the
  // replays start. With lead set, a leaf D takes the first entry before X and leaves it again, so V's copy takes the
  // first entry, and otherwise the fourth. Once the credits come back, V is written back and fetched again, and every
  // request must complete with the reference's counters. The phase moves the trial against the sequencer's retry
  // tick, which sends V's lookup.
  localparam int COPY_REQUEST_DELAY = 25;
  localparam int COPY_FAIL_DELAY = 12;

  task automatic station_copy_trial(input longint first, input bit lead, input int phase);
    longint v;
    longint x;
    longint w1;
    longint w2;
    longint lead_leaf;
    longint seen;
    longint written;
    line_t original;
    v = first;
    x = set_mate(v, 4);
    w1 = first + 1;
    w2 = first + 2;
    lead_leaf = first + 3;

    // fill V's set with V first and dirty
    send_leaf(v, 3, 1'b1);
    wait_requests(5000, "evict station copy");
    for (int mate = 1; mate < 4; mate++) begin
      send_leaf(set_mate(v, mate), 0, 1'b0);
      wait_requests(5000, "evict station copy");
    end
    park_dirty_victim(first + 16);

    // hold the lines, and take the entries
    u_memory.hold_fills = 1'b1;
    u_memory.fills_passed = 0;
    if (lead) begin
      seen = fetches_of(node_of(0, lead_leaf));
      send_leaf(lead_leaf, 0, 1'b0);
      wait_fetch(node_of(0, lead_leaf), seen, "evict station copy");
    end
    seen = fetches_of(node_of(0, x));
    send_leaf(x, 0, 1'b0);
    send_leaf(x, 1, 1'b0);
    wait_fetch(node_of(0, x), seen, "evict station copy");
    original = memory_read(node_of(0, w1));
    memory_write(node_of(0, w1), tampered_line(original, 1, '0));
    reference.poison(0, w1);
    seen = fetches_of(node_of(0, w1));
    send_leaf(w1, 0, 1'b0);
    wait_fetch(node_of(0, w1), seen, "evict station copy");
    seen = fetches_of(node_of(0, w2));
    send_leaf(w2, 0, 1'b0);
    wait_fetch(node_of(0, w2), seen, "evict station copy");
    if (lead) begin
      u_memory.fills_passed = 1;
      for (int waited = 0; waited < 2000 && leaf_order.exists(lead_leaf); waited++)
        @(core_sampled);
    end

    // return X's line, then W1's, and ask for V just after X's install
    wait_cycles(20 + phase);
    written = writebacks_of(node_of(0, v));
    seen = fetches_of(node_of(0, v));
    u_memory.fills_passed = 1;
    for (int waited = 0; waited < 2000 && !fill_valid; waited++)
      @(core_sampled);
    fork
      begin
        wait_cycles(COPY_FAIL_DELAY - 1);
        u_memory.fills_passed = 1;
      end
    join_none
    wait_cycles(COPY_REQUEST_DELAY);
    send_leaf(v, 5, 1'b0);
    for (int index = 0; index < 12; index++)
      send_leaf(x, 10 + index, 1'b0);

    // let V's copy wait, then return the lines and the credits
    wait_cycles(300);
    u_memory.hold_fills = 1'b0;
    wait_cycles(100);
    u_memory.hold_writeback_credits = 1'b0;
    wait_quiet(20000, "evict station copy");
    memory_write(node_of(0, w1), original);
    reference.cure(0, w1);
    send_leaf(v, 5, 1'b1);
    send_leaf(v, 6, 1'b0);
    wait_quiet(20000, "evict station copy");
    $display("evict: leaf %0d taken back from the station in entry %0d, phase %0d: written back %0d and fetched %0d times",
             v, lead ? 0 : 3, phase, writebacks_of(node_of(0, v)) - written, fetches_of(node_of(0, v)) - seen);
  endtask

  task automatic station_copy_steps();
    station_copy_trial(200, 1'b0, 0);
    station_copy_trial(204, 1'b0, 8);
    station_copy_trial(208, 1'b1, 0);
    station_copy_trial(212, 1'b1, 8);
    $display("evict: pending copies of victims done at cycle %0d", cycle);
  endtask

  // Leaf 11 of bank 3 is the one child of level 1 node 0 that is cached, and its four set mates replace it while it
  // is clean, which must lower the node's child count to zero. The node's own set is then filled with three leaves
  // of other parents, and a fifth node is installed there while a stream of verifies hits those three in every
  // bank slot. The level 1 node is the only way that may be replaced, so the three leaves must never be fetched
  // again.
  task automatic uncounted_parent_steps();
    localparam longint CHILD = 11;
    localparam longint PARENT_SET_LEAF = 71;
    longint seen [3];
    for (int mate = 0; mate < 5; mate++) begin
      send_leaf(set_mate(CHILD, mate), 0, 1'b0);
      wait_requests(5000, "evict uncounted parent");
    end
    for (int mate = 1; mate < 4; mate++) begin
      send_leaf(set_mate(PARENT_SET_LEAF, mate), 0, 1'b0);
      wait_requests(5000, "evict uncounted parent");
      seen[mate - 1] = fetches_of(node_of(0, set_mate(PARENT_SET_LEAF, mate)));
    end
    send_leaf(set_mate(PARENT_SET_LEAF, 4), 0, 1'b0);
    for (int wait_count = 0; wait_count < 5000 && !fill_valid; wait_count++)
      @(core_sampled);
    for (int step = 0; step < 300; step++)
      send_leaf(set_mate(PARENT_SET_LEAF, 1 + step % 3), step % 128, 1'b0);
    wait_quiet(10000, "evict uncounted parent");
    for (int mate = 1; mate < 4; mate++)
      send_leaf(set_mate(PARENT_SET_LEAF, mate), 1, 1'b0);
    wait_quiet(10000, "evict uncounted parent");
    for (int mate = 1; mate < 4; mate++)
      if (fetches_of(node_of(0, set_mate(PARENT_SET_LEAF, mate))) != seen[mate - 1])
        bench_error($sformatf("evict: leaf %0d, hit in every bank slot, was replaced beside level 1 node 0 %s",
                              set_mate(PARENT_SET_LEAF, mate), "after its last child had left"));
    $display("evict: install beside a level 1 node without children done at cycle %0d", cycle);
  endtask

  // Park a dirty leaf in the first victim buffer without a writeback credit, and then replace a clean leaf, whose
  // unlink must take the other buffer. The parked leaf must be written back once the credits return, and read back.
  task automatic parked_victim_steps();
    localparam longint PARKED = 12;
    localparam longint CLEAN_LEAF = 13;
    longint seen;
    for (int mate = 0; mate < 4; mate++) begin
      send_leaf(set_mate(CLEAN_LEAF, mate), 0, 1'b0);
      wait_requests(5000, "evict parked victim");
    end
    use_writeback_credits();
    seen = writebacks_of(node_of(0, PARKED));
    evict_clean(PARKED);
    wait_cycles(100);
    send_leaf(set_mate(CLEAN_LEAF, 4), 0, 1'b0);
    wait_requests(5000, "evict parked victim");
    u_memory.hold_writeback_credits = 1'b0;
    wait_writeback(PARKED, seen, "evict parked victim");
    wait_quiet(5000, "evict parked victim");
    send_leaf(PARKED, 0, 1'b0);
    send_leaf(PARKED, 1, 1'b0);
    wait_quiet(5000, "evict parked victim");
    $display("evict: clean victim beside a parked one done at cycle %0d", cycle);
  endtask

  // Rewrite one minor of a node that is not cached, and seal the node under its parent's counter in the reference.
  function void preload_minor(input int level, input longint index, input int slot, input logic [7:0] value);
    node_t node;
    line_t line;
    node = reference.node_state(level, index);
    node.minors[slot] = value;
    line = encode_node(node);
    line[63:0] = reference.mac(line, node_of(level, index), reference.parent_counter(level, index));
    memory_write(node_of(level, index), line);
    reference.preload(level, index, node);
  endfunction

  task automatic wait_fetch(input address_t address, input longint seen, input string what);
    int waited;
    for (waited = 0; waited < 2000 && fetches_of(address) == seen; waited++)
      @(core_sampled);
    if (waited >= 2000)
      stuck(what, $sformatf("line %h is never fetched", address));
  endtask

  // Sequencer entry 5 takes only a reserved allocation, so the parent update of a victim lands there when a leaf
  // install, two held leaf fetches and a cold leaf with its level 1 node hold entries 0 to 4. The update would take a
  // transition while another leaf's transition holds the repack unit of the bank, so it waits for that repack,
  // and the victim's writeback must follow the repack within the specification's bound.
  localparam longint FIFTH_PARENT = 5;
  localparam longint FIFTH_VICTIM = 749;
  localparam longint FIFTH_INSTALL = 1261;
  localparam longint FIFTH_TRANSITION = 238;
  localparam longint FIFTH_COLD = 1030;
  localparam longint FIFTH_WARM [3] = '{1160, 1170, 250};
  localparam int FIFTH_OFFSET = 20;
  localparam int REPACK_WAIT_WRITEBACK_LIMIT = 73;

  task automatic fifth_entry_steps();
    longint seen;
    longint written;
    longint accepted;

    // put the victim's slot of its parent one update from a transition, and seal the victim under it
    preload_minor(1, FIFTH_PARENT, int'(FIFTH_VICTIM % 128), 8'd7);
    preload_minor(0, FIFTH_VICTIM, 0, 8'd0);
    u_memory.set_profile(20, 20, 4, 4, 0);

    // fill the victim's set with the victim first and mark it dirty
    send_leaf(FIFTH_VICTIM, 1, 1'b1);
    wait_requests(5000, "evict fifth entry");
    for (int mate = 0; mate < 5; mate++)
      if (set_mate(FIFTH_VICTIM, mate) != FIFTH_VICTIM && set_mate(FIFTH_VICTIM, mate) != FIFTH_INSTALL) begin
        send_leaf(set_mate(FIFTH_VICTIM, mate), 0, 1'b0);
        wait_requests(5000, "evict fifth entry");
      end
    send_leaf(FIFTH_WARM[0], 0, 1'b0);
    raise_slots(FIFTH_TRANSITION, 0, 0, 7);
    wait_quiet(10000, "evict fifth entry");

    // hold every line, and take entries 0 to 4
    u_memory.hold_fills = 1'b1;
    seen = fetches_of(node_of(0, FIFTH_INSTALL));
    send_leaf(FIFTH_INSTALL, 0, 1'b0);
    wait_fetch(node_of(0, FIFTH_INSTALL), seen, "evict fifth entry");
    seen = fetches_of(node_of(1, FIFTH_COLD / 128));
    send_leaf(FIFTH_COLD, 0, 1'b0);
    wait_fetch(node_of(1, FIFTH_COLD / 128), seen, "evict fifth entry");
    for (int index = 1; index < 3; index++) begin
      seen = fetches_of(node_of(0, FIFTH_WARM[index]));
      send_leaf(FIFTH_WARM[index], 0, 1'b0);
      wait_fetch(node_of(0, FIFTH_WARM[index]), seen, "evict fifth entry");
    end
    wait_cycles(20);

    // return the install's line, and start the transition as its victim's parent update leaves
    written = writebacks_of(node_of(0, FIFTH_VICTIM));
    u_memory.fills_passed = 1;
    for (int waited = 0; waited < 2000 && !fill_valid; waited++)
      @(core_sampled);
    wait_cycles(FIFTH_OFFSET);
    send_leaf(FIFTH_TRANSITION, 0, 1'b1);
    do
      @(core_sampled);
    while (!(req_valid && req_ready && req_addr == line_of(FIFTH_TRANSITION, 0)));
    accepted = cycle;
    for (int waited = 0; waited < 2000 && !(wb_valid && wb_addr == node_of(0, FIFTH_VICTIM)); waited++)
      @(core_sampled);
    $display("evict: victim %0d of a parent waiting for a repack written back %0d cycles after the transition",
             FIFTH_VICTIM, cycle - accepted);
    if (writebacks_of(node_of(0, FIFTH_VICTIM)) == written)
      bench_error($sformatf("evict: victim %0d of a parent waiting for a repack is not written back", FIFTH_VICTIM));
    else if (cycle - accepted > REPACK_WAIT_WRITEBACK_LIMIT)
      bench_error($sformatf("evict: victim %0d of a parent waiting for a repack is written back %0d cycles %s",
                            FIFTH_VICTIM, cycle - accepted,
                            $sformatf("after the transition, beyond %0d", REPACK_WAIT_WRITEBACK_LIMIT)));
    u_memory.hold_fills = 1'b0;
    u_memory.fills_passed = 0;
    wait_quiet(10000, "evict fifth entry");
    u_memory.set_profile(8, 30, 2, 12, 0);
  endtask

  // The evict run as it stood before the dirty-mark, busy-way and double-update steps. With seed 5 its update
  // bursts stall, which the full run no longer reaches, so it stays as a known miss of tb/seeds.sh.
  bit evict_stall_case;

  // evict run
  task automatic test_evict();
    longint bases [5];
    longint leaves [$];
    longint order [5];
    longint writebacks_before;
    longint everyone [$];
    bases = '{3, 40, 77, 100, 128};
    setup_region(SMALL_REGION_BASE, LARGE_REGION_SIZE, TREE_BASE, "evict");

    // Overflow level 2 node 0 when level 1 node 2 is written back, and level 3 node 0 when level 2 node 0 is. The
    // known miss evict_stall keeps the tree of INIT, so its stimulus stays as it was when it was listed.
    if (!evict_stall_case) begin
      image_near_value[node_key(2, 0)] = 2;
      image_near_value[node_key(3, 0)] = 0;
      preload_image(1'b0);
      fifth_entry_steps();
      uncounted_parent_steps();
    end
    plru_steps(0);
    if (!evict_stall_case) begin
      plru_steps(128);
      busy_way_steps();
      station_copy_steps();
    end

    // prepare victims in each format
    for (int step = 0; step < 7; step++)
      for (int slot = 0; slot < 8; slot++)
        send_leaf(3, slot, 1'b1);
    send_leaf(3, 0, 1'b1);
    for (int step = 0; step < 8; step++)
      send_leaf(259, 5, 1'b1);
    wait_quiet(20000, "evict formats");

    // slow the writeback credits
    u_memory.set_profile(8, 30, 30, 90, 0);
    writebacks_before = writeback_count;
    for (int round = 0; round < 6; round++) begin
      foreach (bases[set]) begin
        for (int mate = 0; mate < 5; mate++)
          order[mate] = bases[set] + 256 * mate;
        order.shuffle();
        foreach (order[mate])
          send_leaf(order[mate], int'($urandom_range(127)), 1'b1);

        // DR-08 DR-17 re-reference the victims at once
        foreach (order[mate])
          send_leaf(order[mate], int'($urandom_range(127)), $urandom_range(1) == 1);
      end
      wait_quiet(40000, "evict round");
      $display("evict: round %0d done at cycle %0d, %0d writebacks", round, cycle, writeback_count - writebacks_before);
    end
    if (writeback_count - writebacks_before < 24)
      bench_error($sformatf("evict: only %0d writebacks, the rounds did not force dirty evictions",
                            writeback_count - writebacks_before));

    station_steps();
    $display("evict: leaves taken from the writeback station at cycle %0d", cycle);
    if (!evict_stall_case)
      parked_victim_steps();

    // DR-14 evict a parent of dirty leaves
    for (longint leaf = 300; leaf < 304; leaf++)
      send_leaf(leaf, int'($urandom_range(127)), 1'b1);
    for (int mate = 0; mate < 5; mate++)
      send_leaf(set_mate(69, mate), int'($urandom_range(127)), 1'b1);
    wait_quiet(40000, "evict parent set");
    for (longint leaf = 300; leaf < 304; leaf++)
      for (int mate = 0; mate < 5; mate++)
        if (set_mate(leaf, mate) != leaf)
          send_leaf(set_mate(leaf, mate), int'($urandom_range(127)), $urandom_range(1) == 1);
    wait_quiet(40000, "evict children of an evicted parent");

    // DR-14 DR-26 write every leaf once
    u_memory.set_profile(8, 30, 2, 12, 0);
    for (longint leaf = 0; leaf < LARGE_LEAVES; leaf++)
      everyone.push_back(leaf);
    everyone.shuffle();
    foreach (everyone[index])
      send_leaf(everyone[index], int'($urandom_range(127)), 1'b1);
    random_traffic(200, LARGE_LEAVES, 50);
    wait_quiet(80000, "evict writes over the region");
    $display("evict: writes over the region done at cycle %0d, %0d writebacks", cycle, writeback_count - writebacks_before);

    // read the victims back
    foreach (bases[set])
      for (int mate = 0; mate < 5; mate++)
        send_leaf(bases[set] + 256 * mate, int'($urandom_range(127)), 1'b0);
    wait_quiet(40000, "evict sweep");

    // burst over four ways of three sets in each bank, so that held nodes of one set differ only in their way
    for (int bank = 0; bank < 4; bank++) begin
      leaves = {};
      for (int set = 35; set < 38; set++)
        for (int mate = 0; mate < 4; mate++)
          leaves.push_back(4 * set + bank + 256 * mate);
      update_bursts(leaves, "evict update bursts");
    end
    $display("evict: update bursts over set mates done at cycle %0d, %0d overflows of inner nodes", cycle,
             reference.internal_overflows);
    check_counters("evict counters");
  endtask

  // send a burst to one node
  function void send_burst(input longint leaf, input int first_slot, input int second_slot);
    send_leaf(leaf, first_slot, 1'b1);
    send_leaf(leaf, first_slot, 1'b1);
    send_leaf(leaf, first_slot, 1'b0);
    send_leaf(leaf, second_slot, 1'b1);
    send_leaf(leaf, first_slot, 1'b0);
    send_leaf(leaf, second_slot, 1'b0);
    send_leaf(leaf, first_slot, 1'b1);
    send_leaf(leaf, second_slot, 1'b0);
    send_leaf(leaf, first_slot, 1'b0);
  endfunction

  function void expect_format(input longint leaf, input logic [7:0] format, input string what);
    if (reference.node_state(0, leaf).format != format)
      bench_error($sformatf("format: %s leaves leaf %0d in format %0d, not %0d", what, leaf,
                            reference.node_state(0, leaf).format, format));
  endfunction

  // measure an update rotation
  task automatic measure_rotation(input longint leaves [], input int count, input string what);
    for (int index = 0; index < count; index++)
      send_leaf(leaves[index % leaves.size()], (index / leaves.size()) % 128, 1'b1);
    wait_cycles(100);
    start_measure();
    wait_cycles(600);
    measuring = 1'b0;
    $display("format: %s gives %0d counters per kcycle", what, measure_completions * 1000 / 600);
    wait_quiet(20000, what);
  endtask

  // leaves of the per-bank format steps, leaf FIRST + b in bank b
  localparam longint SPREAD_LEAF = 16;
  localparam longint LIMIT_LEAF = 20;
  localparam longint LIMIT_GAP_LEAF = 24;
  localparam longint FLUSH_LEAF = 28;
  localparam longint BOUNDARY_LEAF = 36;
  localparam longint WIDE_LEAF = 44;
  localparam longint COUNTED_LEAF = 48;
  localparam longint CHUNK_LEAF = 52;
  localparam longint SPAN_LEAF = 56;
  localparam longint WIDE_TOP_LEAF = 60;
  localparam longint LOW_LEAF = 64;
  localparam longint BURST_LEAF = 96;
  localparam int BURST_NODES = 12;
  localparam int BURST_PAIR_STEP = 6;
  localparam longint COLD_LEAF = BURST_LEAF + 4 * BURST_NODES;
  localparam longint TIMING_LEAF = COLD_LEAF + 4;
  localparam int SWEEP_OFFSETS = 6;
  localparam longint SWEEP_LEAF = TIMING_LEAF + 4;
  localparam longint STAGGER_LEAF = SWEEP_LEAF + 4 * SWEEP_OFFSETS;
  localparam longint TRIPLE_LEAF = STAGGER_LEAF + 4;
  localparam longint FORMAT_LEAVES = TRIPLE_LEAF + 16;

  // transitions of the four banks, this many cycles apart, each with a verify of its node this many cycles behind it
  localparam int STAGGER_CYCLES = 5;
  localparam int STAGGER_OFFSET = 9;

  // positions of the third hold entry step: the joined updates of two other leaves, then the transition
  localparam int TRIPLE_FIRST_JOIN = 17;
  localparam int TRIPLE_SECOND_JOIN = 18;
  localparam int TRIPLE_TRANSITION = 26;

  // The two joined leaves can each be released and replayed once between the two replays of the round.
  localparam int TRIPLE_OTHERS = 4;

  int flush_slot = 0;

  // Update two other leaves of the bank twice each, so a leaf leaves the update registers and is read from the data
  // SRAMs next.
  function void flush_bank(input int bank);
    for (int round = 0; round < 2; round++) begin
      send_leaf(FLUSH_LEAF + bank, flush_slot, 1'b1);
      send_leaf(FLUSH_LEAF + 4 + bank, flush_slot, 1'b1);
      flush_slot = (flush_slot + 1) % 128;
    end
  endfunction

  function void check_counter(input longint leaf, input int slot, input logic [63:0] expected, input string what);
    if (node_counter(reference.node_state(0, leaf), slot) != expected)
      bench_error($sformatf("format: %s leaves slot %0d of leaf %0d at %h in the reference, the test makes %h", what,
                            slot, leaf, node_counter(reference.node_state(0, leaf), slot), expected));
  endfunction

  // Spread 24 minors over the leaf, with slot 14 of every 16-minor chunk above an odd number of zeros, then move it to
  // zero-compressed and insert below them up to 33 nonzero minors.
  task automatic spread_steps();
    int spread [$];
    int inserts [9];
    spread = '{3, 14, 15, 19, 30, 31};
    for (int chunk = 2; chunk < 8; chunk++) begin
      spread.push_back(16 * chunk + 3);
      spread.push_back(16 * chunk + 14);
      spread.push_back(16 * chunk + 15);
    end
    inserts = '{2, 1, 0, 13, 12, 11, 10, 9, 8};

    // set each spread slot to a value from 1 to 7
    foreach (spread[index])
      for (int bank = 0; bank < 4; bank++)
        repeat (1 + (index + bank) % 7)
          send_leaf(SPREAD_LEAF + bank, spread[index], 1'b1);
    wait_quiet(10000, "format spread");
    for (int bank = 0; bank < 4; bank++)
      flush_bank(bank);
    wait_quiet(5000, "format spread flush");

    // push slot 3 to 8 from the SRAMs, a transition to zero-compressed
    for (int bank = 0; bank < 4; bank++) begin
      repeat (8 - int'(reference.node_state(0, SPREAD_LEAF + bank).minors[3]))
        send_leaf(SPREAD_LEAF + bank, 3, 1'b1);

      // SR-5 follow the transition in the next slot
      send_leaf(SPREAD_LEAF + bank, 14, 1'b1);
      send_leaf(SPREAD_LEAF + bank, 3, 1'b0);
    end
    wait_quiet(5000, "format spread transition");
    for (int bank = 0; bank < 4; bank++) begin
      expect_format(SPREAD_LEAF + bank, FORMAT_ZERO_COMPRESSED, "a spread leaf with slot 3 at 8");
      verify_leaf(SPREAD_LEAF + bank);
    end
    wait_quiet(5000, "format spread verify");

    // insert below the packed minors, in pairs from the SRAMs and back to back
    for (int pair = 0; pair < 4; pair++) begin
      for (int bank = 0; bank < 4; bank++) begin
        flush_bank(bank);
        send_leaf(SPREAD_LEAF + bank, inserts[2 * pair], 1'b1);
        send_leaf(SPREAD_LEAF + bank, inserts[2 * pair + 1], 1'b1);
        send_leaf(SPREAD_LEAF + bank, inserts[2 * pair], 1'b0);
      end
      wait_quiet(5000, "format insertions");
    end
    for (int bank = 0; bank < 4; bank++) begin
      expect_format(SPREAD_LEAF + bank, FORMAT_ZERO_COMPRESSED, "32 nonzero minors");
      verify_leaf(SPREAD_LEAF + bank);
    end
    wait_quiet(5000, "format insertions verify");

    // overflow by count with a 33rd nonzero minor
    for (int bank = 0; bank < 4; bank++) begin
      flush_bank(bank);
      send_leaf(SPREAD_LEAF + bank, inserts[8], 1'b1);
      send_leaf(SPREAD_LEAF + bank, 40, 1'b0);
    end
    wait_quiet(40000, "format spread overflow");
    for (int bank = 0; bank < 4; bank++)
      check_counter(SPREAD_LEAF + bank, inserts[8], {56'd1, 8'd1}, "the 33rd nonzero minor");
  endtask

  // Give a uniform leaf 32 or 33 nonzero minors, with group 3 full, and push slot 24 to 8 from the SRAMs, so the
  // nonzero count of the line read decides between zero-compressed and an overflow.
  task automatic boundary_steps();
    int values [8];
    values = '{1, 2, 3, 1, 2, 3, 1, 2};
    for (int bank = 0; bank < 4; bank++) begin
      for (longint leaf = BOUNDARY_LEAF + bank; leaf < BOUNDARY_LEAF + 8; leaf += 4) begin
        for (int member = 0; member < 8; member++)
          repeat (values[member])
            send_leaf(leaf, 24 + member, 1'b1);
        for (int slot = 40; slot < 64; slot++)
          send_leaf(leaf, slot, 1'b1);
        if (leaf >= BOUNDARY_LEAF + 4)
          send_leaf(leaf, 100, 1'b1);
      end
      flush_bank(bank);
    end
    wait_quiet(5000, "format boundary spread");
    for (int bank = 0; bank < 4; bank++) begin
      for (longint leaf = BOUNDARY_LEAF + bank; leaf < BOUNDARY_LEAF + 8; leaf += 4)
        repeat (7)
          send_leaf(leaf, 24, 1'b1);
      wait_quiet(20000, "format boundary transition");
      expect_format(BOUNDARY_LEAF + bank, FORMAT_ZERO_COMPRESSED, "32 nonzero minors and slot 24 at 8");
      check_counter(BOUNDARY_LEAF + 4 + bank, 24, {56'd1, 8'd1}, "33 nonzero minors and slot 24 at 8");
    end
  endtask

  // Bring group 0 of a base-plus-delta leaf to 254 and overflow it by value, back to back and with a gap.
  task automatic limit_steps();
    for (int round = 0; round < 254; round++)
      for (int member = 0; member < 8; member++)
        for (int bank = 0; bank < 4; bank++) begin
          send_leaf(LIMIT_LEAF + bank, member, 1'b1);
          send_leaf(LIMIT_GAP_LEAF + bank, member, 1'b1);
        end
    wait_quiet(20000, "format limit climb");
    for (int bank = 0; bank < 4; bank++) begin
      expect_format(LIMIT_LEAF + bank, FORMAT_BASE_DELTA, "group 0 at 254");
      flush_bank(bank);
    end
    wait_quiet(5000, "format limit flush");

    // reach 255 and go past it in the next slot
    for (int bank = 0; bank < 4; bank++) begin
      send_leaf(LIMIT_LEAF + bank, 5, 1'b1);
      send_leaf(LIMIT_LEAF + bank, 5, 1'b1);
      send_leaf(LIMIT_LEAF + bank, 5, 1'b0);
    end
    wait_quiet(20000, "format limit back to back");

    // reach 255, then go past it from the SRAMs
    for (int bank = 0; bank < 4; bank++) begin
      send_leaf(LIMIT_GAP_LEAF + bank, 6, 1'b1);
      send_leaf(LIMIT_GAP_LEAF + bank, 7, 1'b0);
      flush_bank(bank);
    end
    wait_quiet(5000, "format limit at 255");
    for (int bank = 0; bank < 4; bank++)
      send_leaf(LIMIT_GAP_LEAF + bank, 6, 1'b1);
    wait_quiet(20000, "format limit from the SRAMs");
    for (int bank = 0; bank < 4; bank++) begin
      check_counter(LIMIT_LEAF + bank, 5, {56'd1, 8'd1}, "an update past 255");
      check_counter(LIMIT_GAP_LEAF + bank, 6, {56'd1, 8'd1}, "an update past 255");
      verify_leaf(LIMIT_LEAF + bank);
    end
    wait_quiet(5000, "format limit verify");
  endtask

  // Raise each listed slot of a leaf to its value, one update at a time.
  function void raise_slots(input longint leaf, input int first, input int last, input int value);
    for (int slot = first; slot <= last; slot++)
      repeat (value - int'(reference.node_state(0, leaf).minors[slot]))
        send_leaf(leaf, slot, 1'b1);
  endfunction

  // Take a slot of a uniform leaf from 7 to 8 in one update that follows no other update of the leaf, so the format
  // checks read every group from the line and not from the previous write.
  task automatic lone_transition(input longint first_leaf, input int slot, input logic [7:0] format,
                                 input string what);
    wait_quiet(10000, what);
    for (int bank = 0; bank < 4; bank++)
      send_leaf(first_leaf + bank, slot, 1'b1);
    wait_quiet(10000, what);
    for (int bank = 0; bank < 4; bank++) begin
      expect_format(first_leaf + bank, format, what);
      verify_leaf(first_leaf + bank);
    end
    wait_quiet(10000, what);
  endtask

  // Move uniform leaves of every bank by a lone update, where the target format depends on the spans and nonzero
  // minors of groups other than the updated one, then leave base-plus-delta from a line read from the SRAMs.
  task automatic transition_steps();
    // move group 0 at 7 and 5 with every other group at 7 and 4 to base-plus-delta
    for (int bank = 0; bank < 4; bank++) begin
      raise_slots(WIDE_LEAF + bank, 1, 7, 5);
      raise_slots(WIDE_LEAF + bank, 0, 0, 7);
      for (int group = 1; group < 16; group++) begin
        raise_slots(WIDE_LEAF + bank, 8 * group, 8 * group, 7);
        raise_slots(WIDE_LEAF + bank, 8 * group + 1, 8 * group + 7, 4);
      end
    end
    lone_transition(WIDE_LEAF, 0, FORMAT_BASE_DELTA, "format lone transition with every group at 7 and 4");

    // move group 15 at 7 and 5 with groups 0 to 4 at 7 and 4 to base-plus-delta
    for (int bank = 0; bank < 4; bank++) begin
      raise_slots(WIDE_TOP_LEAF + bank, 121, 127, 5);
      raise_slots(WIDE_TOP_LEAF + bank, 120, 120, 7);
      for (int group = 0; group < 5; group++) begin
        raise_slots(WIDE_TOP_LEAF + bank, 8 * group, 8 * group, 7);
        raise_slots(WIDE_TOP_LEAF + bank, 8 * group + 1, 8 * group + 7, 4);
      end
    end
    lone_transition(WIDE_TOP_LEAF, 120, FORMAT_BASE_DELTA, "format lone transition in group 15");

    // move group 0 at 7 and 5 with one member at 4 to zero-compressed, once for each member
    for (int member = 0; member < 8; member++) begin
      for (int bank = 0; bank < 4; bank++)
        for (int slot = 0; slot < 8; slot++)
          raise_slots(LOW_LEAF + 4 * member + bank, slot, slot,
                      slot == member ? 4 : slot == (member == 0 ? 1 : 0) ? 7 : 5);
      lone_transition(LOW_LEAF + 4 * member, member == 0 ? 1 : 0, FORMAT_ZERO_COMPRESSED,
                      "format lone transition with one member at 4");
    end

    // move 32 nonzero minors with group 0 at 7 and 5 to base-plus-delta
    for (int bank = 0; bank < 4; bank++) begin
      raise_slots(COUNTED_LEAF + bank, 1, 7, 5);
      raise_slots(COUNTED_LEAF + bank, 0, 0, 7);
      raise_slots(COUNTED_LEAF + bank, 8, 31, 1);
    end
    lone_transition(COUNTED_LEAF, 0, FORMAT_BASE_DELTA, "format lone transition with 32 nonzero minors");

    // Raise slot 0 to a delta of 4 on a line read from the SRAMs. The nonzero count of the line read decides between
    // zero-compressed and an overflow.
    for (int bank = 0; bank < 4; bank++)
      flush_bank(bank);
    wait_quiet(10000, "format base-plus-delta flush");
    for (int bank = 0; bank < 4; bank++)
      send_leaf(COUNTED_LEAF + bank, 0, 1'b1);
    wait_quiet(10000, "format base-plus-delta to zero-compressed from the SRAMs");
    for (int bank = 0; bank < 4; bank++) begin
      expect_format(COUNTED_LEAF + bank, FORMAT_ZERO_COMPRESSED, "32 nonzero minors and a delta of 4");
      verify_leaf(COUNTED_LEAF + bank);
    end

    // move 16 nonzero minors in slots 0 to 15 to zero-compressed
    for (int bank = 0; bank < 4; bank++) begin
      raise_slots(CHUNK_LEAF + bank, 0, 0, 7);
      for (int slot = 1; slot < 16; slot++)
        raise_slots(CHUNK_LEAF + bank, slot, slot, 1 + slot % 3);
    end
    lone_transition(CHUNK_LEAF, 0, FORMAT_ZERO_COMPRESSED, "format lone transition with a full chunk");

    // move group 0 at 7 and 5 with group 1 spanning 4 to zero-compressed
    for (int bank = 0; bank < 4; bank++) begin
      raise_slots(SPAN_LEAF + bank, 1, 7, 5);
      raise_slots(SPAN_LEAF + bank, 0, 0, 7);
      raise_slots(SPAN_LEAF + bank, 8, 8, 4);
    end
    lone_transition(SPAN_LEAF, 0, FORMAT_ZERO_COMPRESSED, "format lone transition with a wide group 1");
  endtask

  // Send bursts of updates to twelve cached leaves of one bank, so that the update registers stay dirty and most of the
  // updates join and wait for a register at once, each burst followed by verifies of the updated lines.
  task automatic update_bursts(input longint leaves [$], input string what);
    foreach (leaves[index])
      send_leaf(leaves[index], 127, 1'b0);
    wait_quiet(10000, what);
    for (int round = 0; round < 6; round++) begin
      foreach (leaves[index])
        send_leaf(leaves[index], round, 1'b1);
      foreach (leaves[index])
        send_leaf(leaves[index], round, 1'b0);
      wait_quiet(10000, what);
    end

    // follow each update at once with another update of its line, which must join the hold entry made in the cycle
    // before, while the earlier updates of the burst still hold the lower entries
    for (int round = 12; round < (evict_stall_case ? 12 : 14); round++) begin
      foreach (leaves[index]) begin
        send_leaf(leaves[index], round, 1'b1);
        send_leaf(leaves[index], round + 2, 1'b1);
      end
      wait_quiet(10000, what);
    end

    // follow each update at once with a verify of its line, which must join the hold entry made in the cycle before
    for (int round = 6; round < 12; round++)
      foreach (leaves[index]) begin
        send_leaf(leaves[index], round, 1'b1);
        send_leaf(leaves[index], round, 1'b0);
      end
    wait_quiet(10000, what);

    // Send a burst of updates with one of them followed at once by a verify of its line, the leaves in a new order
    // each round. The update joins while the earlier updates of the burst hold the lower hold entries, so the verify
    // must match the entry that the update takes, which held another node before.
    if (!evict_stall_case)
      for (int round = 16; round < 20; round++) begin
        for (int step = 0; step < leaves.size(); step++) begin
          send_leaf(leaves[(step + round) % leaves.size()], round, 1'b1);
          if (step == BURST_PAIR_STEP)
            send_leaf(leaves[(step + round) % leaves.size()], round, 1'b0);
        end
        for (int step = 0; step < leaves.size(); step++)
          if (step != BURST_PAIR_STEP)
            send_leaf(leaves[(step + round) % leaves.size()], round, 1'b0);
        wait_quiet(10000, what);
      end
  endtask

  // Fill the hold tables with update bursts, then install cold leaves with queued requests, which needs every ended
  // block to have left the hold table.
  task automatic hold_table_steps();
    longint leaves [$];
    for (int bank = 0; bank < 4; bank++) begin
      leaves = {};
      for (int index = 0; index < BURST_NODES; index++)
        leaves.push_back(BURST_LEAF + 4 * index + bank);
      update_bursts(leaves, "format update bursts");
    end
    for (int bank = 0; bank < 4; bank++)
      for (int slot = 0; slot < 6; slot++)
        send_leaf(COLD_LEAF + bank, slot, slot % 2 == 1);
    wait_quiet(10000, "format cold leaves after the blocks");
  endtask

  // Give the specification's bound after the transition for the request in the given place of a round, the first
  // joined request having come first_offset cycles after the transition, with others operations of other nodes.
  function automatic int replay_limit(input int first_offset, input int place, input int others);
    int first_done;
    first_done = first_offset + TIMER_REPLAY_DONE;
    if (first_offset <= REPORT_JOIN_LIMIT && REPORT_REPLAY_DONE < first_done)
      first_done = REPORT_REPLAY_DONE;
    return first_done + place - 1 + 2 * others;
  endfunction

  // Time a transition in every bank. The update that takes it completes at the hit latency. A verify of the node
  // accepted right after it waits for the block and is then replayed, and a verify of another cached leaf of the
  // bank is not held up.
  task automatic transition_timing_steps();
    request_t requests [$];
    int latencies [$];
    for (int bank = 0; bank < 4; bank++) begin
      raise_slots(TIMING_LEAF + bank, 0, 0, 7);
      send_leaf(FLUSH_LEAF + bank, 0, 1'b0);
      requests = '{leaf_request(TIMING_LEAF + bank, 0, 1'b1), leaf_request(TIMING_LEAF + bank, 0, 1'b0),
                   leaf_request(FLUSH_LEAF + bank, 1, 1'b0), leaf_request(TIMING_LEAF + bank, 9, 1'b0)};
      timed_requests(requests, "format transition timing", latencies);
      $display("format: transition in bank %0d, latencies %0d, %0d, %0d and %0d cycles", bank, latencies[0],
               latencies[1], latencies[2], latencies[3]);
      expect_format(TIMING_LEAF + bank, FORMAT_ZERO_COMPRESSED, "slot 0 at 8");
      if (latencies[0] != HIT_LATENCY || latencies[2] != HIT_LATENCY)
        bench_error($sformatf("format: a transition and a hit beside it in bank %0d take %0d and %0d cycles, not %0d",
                              bank, latencies[0], latencies[2], HIT_LATENCY));

      // the verify was accepted one cycle after the transition
      if (1 + latencies[1] < HIT_LATENCY + TRANSITION_BLOCK || 1 + latencies[1] > replay_limit(1, 1, 0))
        bench_error($sformatf("format: a verify behind a transition in bank %0d completes %0d cycles after it, %s",
                              bank, 1 + latencies[1], $sformatf("not in %0d to %0d", HIT_LATENCY + TRANSITION_BLOCK,
                                                                 replay_limit(1, 1, 0))));
    end
  endtask

  // Follow a transition with a verify of its node 1 to 11 cycles later, with hits of the other banks between them.
  // However late the verify joins the block, it completes within the limit after the transition.
  task automatic transition_sweep_steps();
    request_t requests [$];
    int latencies [$];
    longint leaf;
    int offset;
    for (int trial = 0; trial < SWEEP_OFFSETS; trial++)
      for (int bank = 0; bank < 4; bank++) begin
        leaf = SWEEP_LEAF + 4 * trial + bank;
        offset = 1 + 2 * trial;
        raise_slots(leaf, 0, 0, 7);
        requests = '{leaf_request(leaf, 0, 1'b1)};
        for (int filler = 1; filler < offset; filler++)
          requests.push_back(leaf_request(FLUSH_LEAF + (bank + 1 + filler % 3) % 4, filler, 1'b0));
        requests.push_back(leaf_request(leaf, 5, 1'b0));
        timed_requests(requests, "format transition sweep", latencies);
        if (offset + latencies[offset] > replay_limit(offset, 1, 0))
          bench_error($sformatf("format: a verify %0d cycles behind a transition in bank %0d completes %0d cycles %s",
                                offset, bank, offset + latencies[offset],
                                $sformatf("after it, beyond %0d", replay_limit(offset, 1, 0))));
        $display("format: verify %0d cycles behind a transition in bank %0d completes %0d cycles after it", offset,
                 bank, offset + latencies[offset]);
      end
  endtask

  // Start a transition in each bank, one every STAGGER_CYCLES cycles, and follow each with a verify of its node
  // STAGGER_OFFSET cycles later, with hits between them. The four joined verifies wait in the sequencer at the same
  // time, each in an entry of its own, and each must still complete within the limit after its transition.
  task automatic transition_stagger_steps();
    request_t requests [$];
    int latencies [$];
    int verify_position;
    for (int bank = 0; bank < 4; bank++)
      raise_slots(STAGGER_LEAF + bank, 0, 0, 7);
    for (int position = 0; position <= 3 * STAGGER_CYCLES + STAGGER_OFFSET; position++)
      requests.push_back(leaf_request(FLUSH_LEAF + position % 4, position % 128, 1'b0));
    for (int bank = 0; bank < 4; bank++) begin
      requests[STAGGER_CYCLES * bank] = leaf_request(STAGGER_LEAF + bank, 0, 1'b1);
      requests[STAGGER_CYCLES * bank + STAGGER_OFFSET] = leaf_request(STAGGER_LEAF + bank, 6, 1'b0);
    end
    timed_requests(requests, "format staggered transitions", latencies);
    for (int bank = 0; bank < 4; bank++) begin
      verify_position = STAGGER_CYCLES * bank + STAGGER_OFFSET;
      expect_format(STAGGER_LEAF + bank, FORMAT_ZERO_COMPRESSED, "a staggered transition");
      $display("format: staggered transition in bank %0d, its verify completes %0d cycles after it", bank,
               STAGGER_OFFSET + latencies[verify_position]);
      if (STAGGER_OFFSET + latencies[verify_position] > replay_limit(STAGGER_OFFSET, 1, 0))
        bench_error($sformatf("format: a verify %0d cycles behind a staggered transition in bank %0d completes %0d %s",
                              STAGGER_OFFSET, bank, STAGGER_OFFSET + latencies[verify_position],
                              $sformatf("cycles after it, beyond %0d", replay_limit(STAGGER_OFFSET, 1, 0))));
    end
  endtask

  // Start a transition in bank 2 while other nodes of the bank hold the first two hold entries, so that its block
  // takes the third. A transition of one leaf and a verify joined to it hold the first entry, and two updates of
  // other leaves sent near the end of that block join and hold the next. Two verifies join the new block, and each
  // must complete within the bound for its place in the round, so the second replay of the round must be served too.
  task automatic third_entry_steps();
    request_t requests [$];
    int latencies [$];
    int position;
    longint first;
    longint target;
    first = TRIPLE_LEAF + 2;
    target = TRIPLE_LEAF + 10;
    raise_slots(first, 0, 0, 7);
    raise_slots(TRIPLE_LEAF + 6, 0, 0, 1);
    raise_slots(target, 0, 0, 7);
    raise_slots(TRIPLE_LEAF + 14, 0, 0, 1);
    send_leaf(FLUSH_LEAF + 2, 0, 1'b0);
    for (int filler = 0; filler <= TRIPLE_TRANSITION + 3; filler++)
      requests.push_back(leaf_request(FLUSH_LEAF + filler % 2, filler % 128, 1'b0));
    requests[0] = leaf_request(first, 0, 1'b1);
    requests[1] = leaf_request(first, 3, 1'b0);
    requests[TRIPLE_FIRST_JOIN] = leaf_request(TRIPLE_LEAF + 14, 0, 1'b1);
    requests[TRIPLE_SECOND_JOIN] = leaf_request(TRIPLE_LEAF + 6, 0, 1'b1);
    requests[TRIPLE_TRANSITION] = leaf_request(target, 0, 1'b1);
    requests[TRIPLE_TRANSITION + 1] = leaf_request(target, 4, 1'b0);
    requests[TRIPLE_TRANSITION + 2] = leaf_request(target, 5, 1'b0);
    timed_requests(requests, "format third hold entry", latencies);
    expect_format(target, FORMAT_ZERO_COMPRESSED, "a transition in the third hold entry");
    if (latencies[TRIPLE_TRANSITION] != HIT_LATENCY)
      bench_error($sformatf("format: the transition of leaf %0d completes after %0d cycles, not %0d, so it did not %s",
                            target, latencies[TRIPLE_TRANSITION], HIT_LATENCY, "start a block of its own"));
    for (int offset = 1; offset <= 2; offset++) begin
      position = TRIPLE_TRANSITION + offset;
      $display("format: verify %0d of a transition in the third hold entry completes %0d cycles after it", offset,
               offset + latencies[position]);
      if (offset + latencies[position] > replay_limit(1, offset, TRIPLE_OTHERS))
        bench_error($sformatf("format: verify %0d of a transition in the third hold entry of bank 2 completes %0d %s",
                              offset, offset + latencies[position],
                              $sformatf("cycles after it, beyond %0d", replay_limit(1, offset, TRIPLE_OTHERS))));
    end
  endtask

  // format run
  task automatic test_format();
    longint rotation [];
    setup_region(SMALL_REGION_BASE, 33'(FORMAT_LEAVES * 128), TREE_BASE, "format");
    for (longint leaf = 0; leaf < 16; leaf++)
      send_leaf(leaf, 0, 1'b0);
    wait_quiet(5000, "format warm-up");

    // DR-06 burst in the uniform format
    send_burst(3, 7, 8);
    send_burst(3, 7, 100);
    wait_quiet(5000, "format uniform burst");
    expect_format(3, FORMAT_UNIFORM, "the uniform burst");

    // move leaf 1 to base-plus-delta
    for (int step = 0; step < 7; step++)
      for (int slot = 0; slot < 8; slot++)
        send_leaf(1, slot, 1'b1);
    send_leaf(1, 0, 1'b1);
    wait_quiet(5000, "format to base-plus-delta");
    expect_format(1, FORMAT_BASE_DELTA, "group 0 at 8 and 7");

    // DR-06 burst in base-plus-delta
    send_burst(1, 8, 9);
    wait_quiet(5000, "format base-plus-delta burst");
    expect_format(1, FORMAT_BASE_DELTA, "the base-plus-delta burst");

    // move leaf 1 to zero-compressed
    for (int step = 0; step < 3; step++)
      send_leaf(1, 0, 1'b1);
    wait_quiet(5000, "format base-plus-delta to zero-compressed");
    expect_format(1, FORMAT_ZERO_COMPRESSED, "a group span of 4");

    // move leaf 2 to zero-compressed
    for (int step = 0; step < 8; step++)
      send_leaf(2, 5, 1'b1);
    wait_quiet(5000, "format uniform to zero-compressed");
    expect_format(2, FORMAT_ZERO_COMPRESSED, "one minor at 8");

    // DR-06 DR-19 burst with zero-compressed insertions
    send_leaf(2, 40, 1'b1);
    send_leaf(2, 3, 1'b1);
    send_leaf(2, 40, 1'b1);
    send_leaf(2, 40, 1'b0);
    send_leaf(2, 1, 1'b1);
    send_leaf(2, 3, 1'b1);
    send_leaf(2, 3, 1'b0);
    send_leaf(2, 5, 1'b0);
    send_leaf(2, 5, 1'b1);
    send_leaf(2, 1, 1'b0);
    send_leaf(2, 0, 1'b1);
    send_leaf(2, 2, 1'b1);
    send_leaf(2, 1, 1'b0);
    send_burst(2, 4, 6);
    wait_quiet(5000, "format zero-compressed burst");
    expect_format(2, FORMAT_ZERO_COMPRESSED, "the zero-compressed burst");

    // burst through a transition
    for (int step = 0; step < 6; step++)
      send_leaf(5, 9, 1'b1);
    wait_quiet(5000, "format preload");
    send_burst(5, 9, 10);
    send_burst(5, 9, 12);
    wait_quiet(5000, "format burst through a transition");
    expect_format(5, FORMAT_ZERO_COMPRESSED, "the burst through a transition");
    $display("format: %0d transitions at cycle %0d", reference.transitions, cycle);
    if (reference.transitions != 4)
      bench_error($sformatf("format: the reference counts %0d transitions, the test makes 4", reference.transitions));

    // DR-09 DR-18 compare two- and three-node rotations
    rotation = '{0, 4};
    measure_rotation(rotation, 1000, "two-node update rotation in bank 0");
    rotation = '{0, 4, 8};
    measure_rotation(rotation, 900, "three-node update rotation in bank 0");
    verify_sweep(0, 16, "format sweep");

    // repeat the transitions and limits in every bank
    spread_steps();
    $display("format: zero-compressed steps in every bank done at cycle %0d", cycle);
    boundary_steps();
    $display("format: nonzero counts at the zero-compressed limit in every bank done at cycle %0d", cycle);
    limit_steps();
    $display("format: base-plus-delta limits in every bank done at cycle %0d", cycle);
    transition_steps();
    $display("format: lone transitions in every bank done at cycle %0d", cycle);
    hold_table_steps();
    $display("format: cold leaves after the hold table steps done at cycle %0d", cycle);
    transition_timing_steps();
    transition_sweep_steps();
    transition_stagger_steps();
    third_entry_steps();
    check_hit_latency(TIMING_LEAF, 3, "format hit latency");
    check_counters("format counters");
  endtask

  // Update the set mates as well, so each leaf leaves its bank's update registers and can be a victim.
  task automatic evict_leaves(input longint leaves [$], input string what);
    longint seen [$];
    bit pending;
    int waited;
    foreach (leaves[index]) begin
      seen.push_back(writebacks_of(node_of(0, leaves[index])));
      send_leaf(leaves[index], int'($urandom_range(127)), 1'b1);
    end
    for (int round = 0; round < 8; round++) begin
      foreach (leaves[index])
        if (writebacks_of(node_of(0, leaves[index])) == seen[index])
          for (int mate = 0; mate < 5; mate++)
            if (set_mate(leaves[index], mate) != leaves[index]
                && set_mate(leaves[index], mate) < reference.geometry.count[0])
              send_leaf(set_mate(leaves[index], mate), int'($urandom_range(127)), 1'b1);
      wait_requests(20000, what);
      waited = 0;
      do begin
        @(core_sampled);
        waited++;
        pending = 1'b0;
        foreach (leaves[index])
          if (writebacks_of(node_of(0, leaves[index])) == seen[index])
            pending = 1'b1;
      end while (pending && waited < 300);
      if (!pending)
        return;
    end
    bench_error($sformatf("%s: some leaves are not written back after eight rounds", what));
  endtask

  // overflow run
  task automatic test_overflow();
    longint leaves [$];
    longint seen;
    longint fills;
    int waited;
    node_t parent;
    setup_region(SMALL_REGION_BASE, 33'(OVERFLOW_LEAVES * 128), TREE_BASE, "overflow");
    for (longint bank = 0; bank < 4; bank++)
      preload_node(0, TIMED_OVERFLOW_LEAF + bank, IMAGE_NEAR_COUNT, 0);

    // bring slot 0 of leaf 10 to 255
    for (int slot = 20; slot < 30; slot++)
      send_leaf(10, slot, 1'b1);
    for (int step = 0; step < 255; step++)
      send_leaf(10, 0, 1'b1);

    // give leaf 11 32 nonzero minors
    for (int step = 0; step < 8; step++)
      send_leaf(11, 0, 1'b1);
    for (int slot = 3; slot < 34; slot++)
      send_leaf(11, slot, 1'b1);
    wait_quiet(20000, "overflow preload");

    // DR-02 DR-16 overflow both leaves back to back
    send_leaf(10, 0, 1'b1);
    send_leaf(11, 34, 1'b1);
    send_leaf(10, 20, 1'b0);
    send_leaf(10, 21, 1'b1);
    send_leaf(11, 34, 1'b0);
    send_leaf(10, 0, 1'b0);
    send_leaf(11, 5, 1'b1);
    send_leaf(10, 50, 1'b1);
    send_leaf(10, 21, 1'b0);
    send_leaf(10, 22, 1'b1);
    send_leaf(11, 0, 1'b0);
    wait_quiet(20000, "overflow by value and by count");
    $display("overflow: overflows by value and by count done at cycle %0d", cycle);
    if (reference.overflows != 2)
      bench_error($sformatf("overflow: the reference counts %0d overflows, the test makes 2", reference.overflows));

    // overflow leaf 10 again
    for (int step = 0; step < 7; step++)
      send_leaf(10, 0, 1'b1);
    for (int slot = 60; slot < 88; slot++)
      send_leaf(10, slot, 1'b1);
    wait_quiet(20000, "overflow second preload");
    send_leaf(10, 89, 1'b1);
    send_leaf(10, 90, 1'b0);
    wait_quiet(20000, "overflow second by count");
    if (reference.overflows != 3)
      bench_error($sformatf("overflow: the reference counts %0d leaf overflows, the test makes 3",
                            reference.overflows));
    $display("overflow: second overflow of leaf 10 done at cycle %0d", cycle);

    // DR-23 move L1 node 8 to zero-compressed
    for (int round = 0; round < 8; round++) begin
      leaves = '{OVERFLOW_PARENT * 128};
      evict_leaves(leaves, "overflow parent build-up");
    end

    // fill L1 node 8 to 32 nonzero minors, the last child from a set of clean mates
    leaves = {};
    for (longint leaf = OVERFLOW_PARENT * 128 + 1; leaf < OVERFLOW_PARENT * 128 + 31; leaf++)
      leaves.push_back(leaf);
    evict_leaves(leaves, "overflow parent fill");
    seen = writebacks_of(node_of(0, OVERFLOW_CHILD));
    evict_clean(OVERFLOW_CHILD);
    wait_writeback(OVERFLOW_CHILD, seen, "overflow parent fill");
    wait_quiet(20000, "overflow parent fill");
    parent = reference.node_state(1, OVERFLOW_PARENT);
    $display("overflow: L1 node %0d holds %0d nonzero minors in format %0d at cycle %0d", OVERFLOW_PARENT,
             nonzero_count(parent.minors), parent.format, cycle);

    // DR-32 park a leaf of another parent and then a child in the two victim buffers
    spare_leaves = '{44, 45, 46, 47, 48, 49, 50, 51};
    use_writeback_credits();
    evict_clean(OVERFLOW_OTHER);
    evict_clean(OVERFLOW_CHILD);
    $display("overflow: victim buffers hold leaves %0d and %0d at cycle %0d", OVERFLOW_OTHER, OVERFLOW_CHILD, cycle);

    // DR-02 DR-32 free the older buffer with one credit, and overflow L1 node 8 by a 33rd child
    send_leaf(OVERFLOW_TRIGGER, 78, 1'b1);
    wait_cycles(300);
    u_memory.hold_writeback_credits = 1'b0;
    wait_cycles(1);
    u_memory.hold_writeback_credits = 1'b1;
    wait_requests(5000, "overflow trigger install");
    for (int mate = 0; mate < 3; mate++) begin
      send_leaf(set_mate(OVERFLOW_TRIGGER, mate), 0, 1'b0);
      wait_requests(5000, "overflow trigger eviction");
    end

    // Ask for cold children of L1 node 8 with the install that evicts the trigger and overflows the node, and hold
    // the fills after the evicting leaf's own, so that the children wait for their lines across the overflow.
    fills = u_memory.fill_count;
    send_leaf(set_mate(OVERFLOW_TRIGGER, 3), 0, 1'b0);
    for (longint leaf = OVERFLOW_PARENT * 128 + 57; leaf < OVERFLOW_PARENT * 128 + 76; leaf += 4) begin
      send_leaf(leaf, 3, 1'b0);
      send_leaf(leaf, 4, 1'b1);
    end
    waited = 0;
    while (u_memory.fill_count == fills && waited < 2000) begin
      @(core_sampled);
      waited++;
    end
    u_memory.hold_fills = 1'b1;
    wait_cycles(300);
    u_memory.hold_fills = 1'b0;
    wait_cycles(300);
    u_memory.hold_writeback_credits = 1'b0;

    // DR-15 wait for the re-MAC
    wait_quiet(60000, "overflow of L1 node 8");
    $display("overflow: %0d overflows of inner nodes seen at cycle %0d", reference.internal_overflows, cycle);
    if (reference.internal_overflows != 1)
      bench_error($sformatf("overflow: %0d overflows of inner nodes seen, the test makes 1",
                            reference.internal_overflows));

    // verify every child
    verify_sweep(OVERFLOW_PARENT * 128, OVERFLOW_LEAVES - OVERFLOW_PARENT * 128, "overflow sweep of L1 node 8");
    verify_sweep(10, 2, "overflow sweep of leaves 10 and 11");
    overflow_timing_steps();
    check_counters("overflow counters");
  endtask

  // Overflow a leaf of the image in every bank from an idle engine. The overflowing update completes at the hit
  // latency, and the verify behind it only after the leaf's re-MAC.
  task automatic overflow_timing_steps();
    request_t requests [$];
    int latencies [$];
    int zero_slot;
    int children;
    int low;
    int high;
    node_t prior;
    for (int bank = 0; bank < 4; bank++) begin
      send_leaf(TIMED_OVERFLOW_LEAF + bank, 0, 1'b0);
      prior = reference.node_state(0, TIMED_OVERFLOW_LEAF + bank);
      zero_slot = 0;
      while (prior.minors[zero_slot] != 8'd0)
        zero_slot++;
      requests = '{leaf_request(TIMED_OVERFLOW_LEAF + bank, zero_slot, 1'b1),
                   leaf_request(TIMED_OVERFLOW_LEAF + bank, (zero_slot + 1) % 128, 1'b0)};
      timed_requests(requests, "overflow timing", latencies);
      if (latencies[0] != HIT_LATENCY)
        bench_error($sformatf("overflow: the overflowing update of leaf %0d completes after %0d cycles, not %0d",
                              TIMED_OVERFLOW_LEAF + bank, latencies[0], HIT_LATENCY));
      $display("overflow: leaf %0d overflows at the hit latency, the verify behind it completes after %0d cycles",
               TIMED_OVERFLOW_LEAF + bank, latencies[1]);

      // Every other written line is exchanged with the channel.
      children = 0;
      for (int slot = 0; slot < 128; slot++)
        if (slot != zero_slot && {prior.major, prior.minors[slot]} != '0)
          children++;
      low = children * 2 * MAC_CYCLES;
      high = u_memory.read_latency_max
           + (children * (EXCHANGE_CHILD_CYCLES + u_memory.return_latency_max) / 2) * 11 / 10;
      if (1 + latencies[1] < low || 1 + latencies[1] > high)
        bench_error($sformatf("overflow: the exchange of leaf %0d (%0d children) ends %0d cycles after its overflow, not in %0d to %0d",
                              TIMED_OVERFLOW_LEAF + bank, children, 1 + latencies[1], low, high));
    end
    if (reference.overflows != 7)
      bench_error($sformatf("overflow: the reference counts %0d leaf overflows, the test makes 7",
                            reference.overflows));
  endtask

  // corrupt one node line
  function line_t tampered_line(input line_t line, input int kind, input address_t other);
    line_t changed;
    changed = line;
    case (kind)
      0: changed[17] = ~changed[17];
      1: changed[300] = ~changed[300];
      2: changed[70] = ~changed[70];
      default: changed = memory_read(other);
    endcase
    return changed;
  endfunction

  function void send_leaves(input longint leaves [$]);
    foreach (leaves[index]) begin
      send_leaf(leaves[index], int'($urandom_range(127)), 1'b1);
      send_leaf(leaves[index], int'($urandom_range(127)), 1'b0);
    end
  endfunction

  // tamper run
  task automatic test_tamper();
    line_t original;
    line_t replayed;
    line_t newest;
    line_t first_line;
    address_t node;
    longint victims [$];
    longint others [$];
    setup_region(SMALL_REGION_BASE, LARGE_REGION_SIZE, TREE_BASE, "tamper");
    preload_image(1'b0);
    first_line = memory_read(node_of(0, 2));

    // DR-03 tamper level 3
    node = node_of(3, 0);
    original = memory_read(node);
    memory_write(node, tampered_line(original, 0, '0));
    reference.poison(3, 0);
    victims = '{5, 600, 1000, 1001};
    send_leaves(victims);
    wait_quiet(20000, "tamper level 3");
    $display("tamper: level 3 done at cycle %0d, %0d fails", cycle, fail_completions);

    // DR-03 tamper level 2
    memory_write(node, original);
    reference.cure(3, 0);
    node = node_of(2, 0);
    original = memory_read(node);
    memory_write(node, tampered_line(original, 1, '0));
    reference.poison(2, 0);
    send_leaves(victims);
    wait_quiet(20000, "tamper level 2");
    $display("tamper: level 2 done at cycle %0d, %0d fails", cycle, fail_completions);

    // DR-03 tamper level 1
    memory_write(node, original);
    reference.cure(2, 0);
    node = node_of(1, 5);
    original = memory_read(node);
    memory_write(node, tampered_line(original, 2, '0));
    reference.poison(1, 5);
    victims = '{640, 641, 700};
    others = '{10, 11, 300};
    send_leaves(victims);
    send_leaves(others);
    wait_quiet(20000, "tamper level 1");
    $display("tamper: level 1 done at cycle %0d, %0d fails", cycle, fail_completions);

    // DR-03 tamper level 0
    memory_write(node, original);
    reference.cure(1, 5);
    node = node_of(0, 900);
    original = memory_read(node);
    memory_write(node, tampered_line(original, 3, node_of(0, 901)));
    reference.poison(0, 900);
    victims = '{900};
    others = '{640, 12, 901, 902};
    send_leaves(victims);
    send_leaves(others);
    wait_quiet(20000, "tamper level 0");
    memory_write(node, original);
    reference.cure(0, 900);

    // send traffic that must complete
    victims = '{900, 5, 600, 1000, 640, 700};
    send_leaves(victims);
    random_traffic(100, LARGE_LEAVES, 30);
    wait_quiet(40000, "tamper recovery");
    $display("tamper: recovery traffic done at cycle %0d, %0d fails", cycle, fail_completions);

    // DR-05 replay after an update
    node = node_of(0, 300);
    replayed = memory_read(node);
    victims = '{300};
    evict_leaves(victims, "tamper replay eviction");
    wait_quiet(20000, "tamper replay eviction");
    newest = memory_read(node);
    memory_write(node, replayed);
    reference.poison(0, 300);
    send_leaves(victims);
    wait_quiet(20000, "tamper replay after update");
    memory_write(node, newest);
    reference.cure(0, 300);
    send_leaves(victims);
    wait_quiet(20000, "tamper replay restored");
    $display("tamper: replay after update done at cycle %0d", cycle);

    // DR-05 replay after a core reset
    replayed = memory_read(node_of(0, 0));
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("tamper core reset");
    victims = '{0, 2};
    send_leaves(victims);
    wait_requests(2000, "tamper requests after core reset");
    register_write(REG_CTRL, 32'h1);
    wait_cycles(300);
    expect_register(REG_STATUS, 32'h0, "tamper INIT with keys cleared by the core reset", 32'h3);
    write_region(SMALL_REGION_BASE, 8 * 128, TREE_BASE);
    write_random_keys();
    initialize("tamper re-INIT");
    memory_write(node_of(0, 0), replayed);
    memory_write(node_of(0, 2), first_line);
    reference.poison(0, 0);
    reference.poison(0, 2);
    send_leaves(victims);
    wait_quiet(20000, "tamper replay after core reset");
    $display("tamper: replay after core reset done at cycle %0d", cycle);

    // restore both lines as INIT wrote them
    for (longint leaf = 0; leaf < 3; leaf += 2) begin
      original = '0;
      original[63:0] = reference.mac(original, node_of(0, leaf), '0);
      memory_write(node_of(0, leaf), original);
      reference.cure(0, leaf);
    end
    send_leaves(victims);
    random_traffic(60, 8, 40);
    wait_quiet(20000, "tamper final traffic");
    check_counters("tamper counters");
  endtask

  // hold credits and fills in bursts
  task automatic toggle_holds(input int cycles);
    int elapsed;
    int span;
    elapsed = 0;
    while (elapsed < cycles) begin
      span = int'($urandom_range(150, 20));
      u_memory.hold_fetch_credits = $urandom_range(2) == 0;
      u_memory.hold_writeback_credits = $urandom_range(2) == 0;
      u_memory.hold_fills = $urandom_range(2) == 0;
      wait_cycles(span);
      elapsed += span;
    end
    u_memory.hold_fetch_credits = 1'b0;
    u_memory.hold_writeback_credits = 1'b0;
    u_memory.hold_fills = 1'b0;
  endtask

  function void colliding_traffic(input int count, input int update_percent);
    for (int index = 0; index < count; index++)
      send_leaf(longint'($urandom_range(15)) * 7 + 256 * longint'($urandom_range(4)), int'($urandom_range(127)),
                $urandom_range(99) < update_percent);
  endfunction

  // credits run
  task automatic test_credits();
    setup_region(SMALL_REGION_BASE, LARGE_REGION_SIZE, TREE_BASE, "credits");

    // overflow one leaf, and level 1 node 2 at the eviction of leaf 291
    image_near_count[node_key(0, 63)] = 1;
    image_near_value[node_key(1, 2)] = 35;
    preload_image(1'b1);

    // slow memory and credits
    u_memory.set_profile(60, 120, 30, 80, 0);
    colliding_traffic(150, 40);
    wait_quiet(60000, "credits slow");
    $display("credits: slow memory done at cycle %0d", cycle);

    // hold credits and fills in bursts
    u_memory.set_profile(2, 10, 1, 4, 0);
    fork
      toggle_holds(4000);
    join_none
    colliding_traffic(300, 40);
    wait_cycles(4000);
    wait_quiet(60000, "credits bursty");
    $display("credits: bursty credits done at cycle %0d", cycle);

    // back-pressure on read return
    u_memory.set_profile(4, 20, 2, 10, 80);
    colliding_traffic(150, 40);
    wait_quiet(60000, "credits fill gaps");

    // return credits one at a time
    u_memory.set_profile(4, 20, 150, 200, 0);
    colliding_traffic(80, 50);
    wait_quiet(60000, "credits one at a time");
    $display("credits: credit starvation done at cycle %0d", cycle);

    u_memory.set_profile(8, 30, 2, 12, 0);
    for (int leaf = 0; leaf < 16; leaf++)
      for (int mate = 0; mate < 5; mate++)
        send_leaf(longint'(leaf) * 7 + 256 * mate, int'($urandom_range(127)), 1'b0);
    wait_quiet(60000, "credits sweep");
    check_counters("credits counters");
  endtask

  // read-back masks
  function logic [31:0] read_mask(input logic [11:0] address);
    case (address)
      REG_REGION_BASE_HI, REG_REGION_SIZE_HI, REG_TREE_BASE_HI: return 32'h0000_0001;
      REG_REGION_SIZE_LO: return 32'hFFFF_FF80;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function logic [31:0] shadow_read(input logic [11:0] address);
    case (address)
      REG_REGION_BASE_LO: return shadow_region_base_lo;
      REG_REGION_BASE_HI: return shadow_region_base_hi & read_mask(address);
      REG_REGION_SIZE_LO: return shadow_region_size_lo & read_mask(address);
      REG_REGION_SIZE_HI: return shadow_region_size_hi & read_mask(address);
      REG_TREE_BASE_LO: return shadow_tree_base_lo;
      REG_TREE_BASE_HI: return shadow_tree_base_hi & read_mask(address);
      default: return '0;
    endcase
  endfunction

  task automatic check_read_write_registers(input string what);
    logic [11:0] registers [6];
    registers = '{REG_REGION_BASE_LO, REG_REGION_BASE_HI, REG_REGION_SIZE_LO, REG_REGION_SIZE_HI, REG_TREE_BASE_LO,
                  REG_TREE_BASE_HI};
    foreach (registers[index])
      expect_register(registers[index], shadow_read(registers[index]), what);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    expect_register(REG_VERIFY_COUNT, 32'(verify_completions), {what, " VERIFY_COUNT"});
    expect_register(REG_UPDATE_COUNT, 32'(update_completions), {what, " UPDATE_COUNT"});
    register_read(REG_MISS_COUNT, value);
    if (value != 32'(fetch_count) && value != 32'(node_fetch_count))
      bench_error($sformatf("%s: MISS_COUNT %0d, expected %0d fetches (%0d of nodes)", what, value, fetch_count,
                            node_fetch_count));
    expect_register(REG_FAIL_COUNT, 32'(fail_completions), {what, " FAIL_COUNT"});
    expect_register(REG_TRANSITION_COUNT, 32'(reference.transitions + reference.internal_transitions),
                    {what, " TRANSITION_COUNT"});
    expect_register(REG_OVERFLOW_COUNT, 32'(reference.overflows + reference.internal_overflows),
                    {what, " OVERFLOW_COUNT"});
  endtask

  // axi run
  task automatic test_axi();
    logic [11:0] registers [6];
    logic [11:0] unmapped [10];
    logic [31:0] value;
    registers = '{REG_REGION_BASE_LO, REG_REGION_BASE_HI, REG_REGION_SIZE_LO, REG_REGION_SIZE_HI, REG_TREE_BASE_LO,
                  REG_TREE_BASE_HI};
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h068, 12'h06C, 12'h100, 12'h800, 12'hFFC};

    // check identity and reset values
    expect_register(REG_ID, ID_VALUE, "axi ID");
    expect_register(REG_STATUS, 32'h0, "axi STATUS after reset");
    check_read_write_registers("axi reset values");
    expect_register(REG_CTRL, 32'h0, "axi CTRL reads 0");
    for (int word = 0; word < 2; word++)
      expect_register(REG_KEY_HASH_0 + 12'(4 * word), 32'h0, "axi KEY_HASH after reset");
    for (int word = 0; word < 4; word++)
      expect_register(REG_KEY_CIPHER_0 + 12'(4 * word), 32'h0, "axi KEY_CIPHER after reset");
    check_counters("axi counters after reset");

    // write and read back
    foreach (registers[index]) begin
      register_write(registers[index], 32'hFFFF_FFFF);
      expect_register(registers[index], shadow_read(registers[index]), "axi all ones");
      register_write(registers[index], $urandom);
      expect_register(registers[index], shadow_read(registers[index]), "axi random value");
    end

    // byte strobes
    register_write(REG_REGION_BASE_LO, 32'h1122_3344);
    register_write(REG_REGION_BASE_LO, 32'hAABB_CCDD, 4'b0101);
    expect_register(REG_REGION_BASE_LO, 32'h11BB_33DD, "axi wstrb 0101");
    register_write(REG_REGION_BASE_LO, 32'h5566_7788, 4'b0000);
    expect_register(REG_REGION_BASE_LO, 32'h11BB_33DD, "axi wstrb 0000");
    register_write(REG_TREE_BASE_LO, 32'hCAFE_F00D, 4'b1000);
    expect_register(REG_TREE_BASE_LO, shadow_tree_base_lo, "axi wstrb 1000");
    register_write(REG_REGION_SIZE_LO, 32'hFFFF_FFFF, 4'b0001);
    expect_register(REG_REGION_SIZE_LO, shadow_region_size_lo & 32'hFFFF_FF80, "axi wstrb on REGION_SIZE_LO");

    // ignore address bits [1:0]
    register_write(REG_TREE_BASE_LO + 12'h3, 32'h0F1E_2D3C);
    expect_register(REG_TREE_BASE_LO + 12'h1, 32'h0F1E_2D3C, "axi unaligned address");
    $display("axi: read-write registers and strobes done at cycle %0d", cycle);

    // check unmapped words
    foreach (unmapped[index]) begin
      register_read(unmapped[index], value, RESPONSE_SLVERR);
      if (value != 32'h0)
        bench_error($sformatf("axi: unmapped read of %h returns %h, expected 0", unmapped[index], value));
      register_write(unmapped[index], $urandom, 4'hF, RESPONSE_SLVERR);
    end
    check_read_write_registers("axi after unmapped writes");

    // write read-only words
    register_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "axi ID after a write");
    register_write(REG_VERIFY_COUNT, 32'h1234);
    expect_register(REG_VERIFY_COUNT, 32'h0, "axi VERIFY_COUNT after a write");
    register_write(REG_STATUS, 32'h1F);
    expect_register(REG_STATUS, 32'h0, "axi STATUS after a write");

    // DR-27 check key validity by byte
    register_write(REG_KEY_HASH_0, $urandom);
    expect_register(REG_STATUS, 32'h0, "axi STATUS after half the hash key");
    register_write(REG_KEY_HASH_0 + 12'h4, $urandom, 4'b0110);
    expect_register(REG_STATUS, 32'h0, "axi STATUS after two more bytes of the hash key");
    register_write(REG_KEY_HASH_0 + 12'h4, $urandom, 4'b1001);
    expect_register(REG_STATUS, expected_status_keys(), "axi STATUS after the hash key");
    for (int word = 0; word < 3; word++)
      register_write(REG_KEY_CIPHER_0 + 12'(4 * word), $urandom);
    expect_register(REG_STATUS, expected_status_keys(), "axi STATUS after three cipher words");
    register_write(REG_KEY_CIPHER_0 + 12'hC, $urandom);
    expect_register(REG_STATUS, expected_status_keys(), "axi STATUS after the cipher key");
    register_write(REG_KEY_HASH_0, $urandom);
    expect_register(REG_STATUS, expected_status_keys(), "axi STATUS after a key word is rewritten");
    for (int word = 0; word < 2; word++)
      expect_register(REG_KEY_HASH_0 + 12'(4 * word), 32'h0, "axi KEY_HASH reads 0");
    for (int word = 0; word < 4; word++)
      expect_register(REG_KEY_CIPHER_0 + 12'(4 * word), 32'h0, "axi KEY_CIPHER reads 0");
    $display("axi: SLVERR and key-valid rules done at cycle %0d", cycle);

    // try INIT without both keys
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("axi core reset");
    write_region(SMALL_REGION_BASE, 256 * 128, TREE_BASE);
    register_write(REG_CTRL, 32'h1);
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h0, "axi INIT without keys");
    for (int word = 0; word < 2; word++)
      register_write(REG_KEY_HASH_0 + 12'(4 * word), $urandom);
    register_write(REG_CTRL, 32'h1);
    wait_cycles(200);
    expect_register(REG_STATUS, expected_status_keys(), "axi INIT with the hash key only");
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("axi core reset");
    for (int word = 0; word < 4; word++)
      register_write(REG_KEY_CIPHER_0 + 12'(4 * word), $urandom);
    register_write(REG_CTRL, 32'h1);
    wait_cycles(200);
    expect_register(REG_STATUS, expected_status_keys(), "axi INIT with the cipher key only");

    // write CTRL without strobes
    for (int word = 0; word < 2; word++)
      register_write(REG_KEY_HASH_0 + 12'(4 * word), $urandom);
    register_write(REG_CTRL, 32'h1, 4'b0000);
    wait_cycles(200);
    expect_register(REG_STATUS, expected_status_keys(), "axi CTRL write without strobes");

    // start INIT and try a second
    reference.set_region(shadow_region_base(), shadow_region_size(), shadow_tree_base());
    reference.set_keys(shadow_hash_key(), shadow_cipher_key());
    reference.start_init();
    register_write(REG_CTRL, 32'h1);
    hash_bytes_written = '0;
    cipher_bytes_written = '0;
    expect_register(REG_STATUS, 32'(1) << STATUS_INIT_BUSY, "axi STATUS while initializing");
    send_leaf(0, 1, 1'b1);
    send_leaf(5, 2, 1'b0);
    wait_requests(20000, "axi requests while INIT runs");
    write_random_keys();
    register_write(REG_CTRL, 32'h1);
    begin
      int polls;
      polls = 0;
      do begin
        register_read(REG_STATUS, value);
        polls++;
      end while (!value[STATUS_ENABLED] && polls < 1000);
      begin
        string message;
        message = reference.finish_init();
        if (message != "")
          bench_error({"axi INIT: ", message});
      end
    end
    expect_register(REG_STATUS, expected_status_keys() | 32'h1, "axi STATUS after INIT");
    $display("axi: INIT rules done at cycle %0d", cycle);

    // try INIT and region writes while enabled
    register_write(REG_CTRL, 32'h1);
    register_write(REG_REGION_BASE_LO, SMALL_REGION_BASE[31:0] + 32'h1_0000);
    wait_cycles(300);
    expect_register(REG_STATUS, expected_status_keys() | 32'h1, "axi INIT while enabled");
    send_leaf(0, 0, 1'b0);
    send_leaf(255, 127, 1'b1);
    send(SMALL_REGION_BASE + 33'h1_0000 + 33'(256 * 128), 1'b0);
    wait_quiet(5000, "axi region copy");

    // check the event counters
    random_traffic(200, 256, 40);
    for (int step = 0; step < 8; step++)
      send_leaf(7, 9, 1'b1);
    send(SMALL_REGION_BASE - 33'd1, 1'b1);
    send(SMALL_REGION_BASE - 33'd2, 1'b0);
    wait_quiet(20000, "axi counter traffic");
    check_counters("axi counters");

    // overflow a leaf by count
    for (int step = 0; step < 4; step++)
      send_leaf(7, 9, 1'b1);
    for (int slot = 20; slot < 51; slot++)
      send_leaf(7, slot, 1'b1);
    send_leaf(7, 51, 1'b1);
    wait_quiet(20000, "axi overflow");
    check_counters("axi counters after an overflow");
    $display("axi: counters done at cycle %0d", cycle);

    // check a core reset from the registers
    fork
      pulse_core_reset(80);
    join_none
    wait_cycles(8);
    expect_register(REG_STATUS, 32'h10, "axi STATUS in a core reset", 32'h10);
    for (int word = 0; word < 2; word++)
      register_write(REG_KEY_HASH_0 + 12'(4 * word), $urandom);
    hash_bytes_written = '0;
    wait_cycles(80);
    wait_core_ready("axi core reset");
    expect_register(REG_STATUS, 32'h0, "axi STATUS after a core reset");
    check_counters("axi counters after a core reset");
    check_read_write_registers("axi registers after a core reset");
  endtask

  // Move a leaf to zero-compressed and give it a 33rd nonzero minor, which overflows it with 32 written children
  // of different old counters.
  function void send_overflow_by_count(input longint leaf);
    for (int step = 0; step < 8; step++)
      send_leaf(leaf, 0, 1'b1);
    for (int slot = 1; slot < 32; slot++)
      repeat (1 + slot % 3)
        send_leaf(leaf, slot, 1'b1);
    send_leaf(leaf, 32, 1'b1);
  endfunction

  task automatic overflow_by_count(input longint leaf);
    send_overflow_by_count(leaf);
    wait_requests(5000, "reset_core overflow by count");
    if (reference.overflows == 0)
      bench_error("reset_core: the leaf does not overflow");
  endtask

  // reset_core run
  task automatic test_reset_core();
    int waited;
    longint fills;
    string east_outputs [4] = '{"ctr_valid", "fetch_valid", "wb_valid", "fill_credit"};
    setup_region(SMALL_REGION_BASE, 64 * 128, TREE_BASE, "reset_core");
    image_near_count[node_key(0, 7)] = 1;
    preload_image(1'b1);

    // DR-04 reset the core with fetches out
    random_traffic(300, 64, 40);
    waited = 0;
    while (u_memory.reads.size() == 0 && waited < 2000) begin
      @(core_sampled);
      waited++;
    end
    pulse_core_reset(CORE_RESET_CYCLES);
    $display("reset_core: core reset with %0d requests queued at cycle %0d", request_queue.size(), cycle);
    wait_requests(20000, "reset_core requests after the reset");
    wait_core_ready("reset_core");
    expect_register(REG_STATUS, 32'h0, "reset_core STATUS after a core reset");
    check_read_write_registers("reset_core region registers kept");
    check_counters("reset_core counters after the reset");

    // stay disabled until keys and INIT
    register_write(REG_CTRL, 32'h1);
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h0, "reset_core INIT without new keys");
    random_traffic(20, 64, 50);
    wait_requests(2000, "reset_core requests while disabled");
    write_random_keys();
    initialize("reset_core re-INIT");
    random_traffic(300, 64, 40);
    wait_quiet(40000, "reset_core traffic after INIT");
    $display("reset_core: traffic after re-INIT done at cycle %0d", cycle);

    // reset the core during INIT
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("reset_core");
    write_random_keys();
    reference.set_region(shadow_region_base(), shadow_region_size(), shadow_tree_base());
    reference.set_keys(shadow_hash_key(), shadow_cipher_key());
    reference.start_init();
    register_write(REG_CTRL, 32'h1);
    wait_cycles(150);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("reset_core");
    expect_register(REG_STATUS, 32'h0, "reset_core STATUS after a reset in INIT");
    write_random_keys();
    initialize("reset_core INIT after a reset in INIT");

    // Reset the core in a leaf's re-MAC after six child fills, so that the re-MAC's fill pointer stands apart from
    // its reset value, then re-MAC a leaf of the new tree.
    overflow_by_count(5);
    fills = u_memory.fill_count;
    waited = 0;
    while (u_memory.fill_count - fills < 6 && waited < 2000) begin
      @(core_sampled);
      waited++;
    end
    if (waited >= 2000)
      bench_error("reset_core: the re-MAC does not fetch six children");
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("reset_core in a re-MAC");
    write_random_keys();
    initialize("reset_core INIT after a reset in a re-MAC");
    overflow_by_count(6);
    wait_quiet(40000, "reset_core re-MAC after a reset in a re-MAC");
    $display("reset_core: re-MAC after a reset in a re-MAC done at cycle %0d", cycle);

    // reset at random points of traffic, each in a cycle with one east output at 1
    foreach (east_outputs[trial]) begin
      // queue an overflow for a writeback
      if (east_outputs[trial] == "wb_valid")
        send_overflow_by_count(longint'(trial));
      random_traffic(200, 64, 40);
      wait_cycles(int'($urandom_range(400, 30)));
      core_reset_on_output(east_outputs[trial], $sformatf("reset_core trial %0d", trial));
      wait_requests(20000, "reset_core trial");
      wait_core_ready("reset_core trial");
      write_random_keys();
      initialize("reset_core trial re-INIT");
    end

    // resets against single accesses and register transfers
    wait_quiet(40000, "reset_core trials");
    core_reset_with_request("reset_core first request");
    core_reset_transfer_steps("reset_core");
    write_random_keys();
    initialize("reset_core final INIT");
    random_traffic(200, 64, 40);
    wait_quiet(40000, "reset_core final traffic");
  endtask

  bit background_traffic = 1'b0;

  task automatic run_background_traffic(input longint leaves);
    while (background_traffic) begin
      if (request_queue.size() < 8)
        random_traffic(8, leaves, 40);
      wait_cycles(4);
    end
  endtask

  // reset_axi run
  task automatic test_reset_axi();
    logic [31:0] value;
    setup_region(SMALL_REGION_BASE, 16 * 128, TREE_BASE, "reset_axi");
    write_random_keys();
    background_traffic = 1'b1;
    fork
      run_background_traffic(16);
    join_none

    // reset in each cycle of a write
    for (int offset = 0; offset < 6; offset++) begin
      fork
        register_write(REG_TREE_BASE_LO, 32'h1234_5678 + 32'(offset));
        begin
          repeat (offset) @(u_axi.drive_point);
          pulse_axi_reset(AXI_RESET_CYCLES);
        end
      join

      // access in the first cycle after
      expect_register(REG_ID, ID_VALUE, "reset_axi first access");
      expect_register(REG_STATUS, expected_status_keys() | 32'h1, "reset_axi engine and key flags kept");
      check_read_write_registers("reset_axi registers cleared");
    end
    $display("reset_axi: resets in a write transfer done at cycle %0d", cycle);

    // reset in each cycle of a read
    for (int offset = 0; offset < 4; offset++) begin
      fork
        register_read(REG_ID, value);
        begin
          repeat (offset) @(u_axi.drive_point);
          pulse_axi_reset(AXI_RESET_CYCLES);
        end
      join
      expect_register(REG_STATUS, expected_status_keys() | 32'h1, "reset_axi engine and key flags kept");
    end
    $display("reset_axi: resets in a read transfer done at cycle %0d", cycle);

    // hold valids through a reset
    u_axi.hold_through_reset = 1'b1;
    fork
      register_write(REG_REGION_BASE_LO, 32'h0BAD_0BAD);
      pulse_axi_reset(AXI_RESET_CYCLES);
    join
    fork
      register_read(REG_ID, value);
      pulse_axi_reset(AXI_RESET_CYCLES);
    join
    u_axi.hold_through_reset = 1'b0;
    check_read_write_registers("reset_axi registers after held valids");

    // offer a read, a write and a key write in the first AXI cycle after a reset
    for (int kind = 0; kind < 3; kind++)
      axi_reset_with_access(kind, "reset_axi first access");
    $display("reset_axi: accesses in the first cycle after a reset done at cycle %0d", cycle);

    // try INIT while enabled
    write_random_keys();
    register_write(REG_CTRL, 32'h1);
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h1, "reset_axi INIT while enabled", 32'h3);
    background_traffic = 1'b0;
    wait_quiet(40000, "reset_axi traffic");
    verify_sweep(0, 16, "reset_axi sweep");
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("reset_axi");
    axi_reset_transfer_steps("reset_axi");
  endtask

  bit status_loop_stop = 1'b0;
  bit status_loop_running = 1'b0;

  task automatic run_status_loop();
    logic [31:0] value;
    status_loop_running = 1'b1;
    while (!status_loop_stop)
      register_read(REG_STATUS, value);
    status_loop_running = 1'b0;
  endtask

  // Count the cycles from the release of a core reset to req_ready, in the functional or the test mode.
  task automatic core_release_cycles(input bit test, output int cycles);
    test_mode = test;
    pulse_core_reset(CORE_RESET_CYCLES);
    cycles = 0;
    while (!req_ready && cycles < 200) begin
      @(core_sampled);
      cycles++;
    end
    test_mode = 1'b0;
  endtask

  // Count the AXI cycles from the release of an AXI reset to the acceptance of a read offered at once.
  task automatic axi_release_cycles(input bit test, output int cycles);
    logic [31:0] value;
    test_mode = test;
    pulse_axi_reset(AXI_RESET_CYCLES);
    cycles = 0;
    fork
      expect_register(REG_ID, ID_VALUE, "reset_both ID after a release");
      while (!(s_axi_arvalid && s_axi_arready) && cycles < 100) begin
        @(u_axi.sample_point);
        cycles++;
      end
    join
    test_mode = 1'b0;
  endtask

  // The test mode bypasses both two-stage reset synchronizers, so each release reaches the flops two cycles earlier.
  task automatic check_reset_bypass();
    int functional;
    int bypassed;
    core_release_cycles(1'b0, functional);
    core_release_cycles(1'b1, bypassed);
    $display("reset_both: req_ready rises %0d cycles after the core release, %0d in the test mode", functional, bypassed);
    if (functional - bypassed != 2)
      bench_error($sformatf("reset_both: the test mode moves req_ready by %0d cycles after a core reset, not 2",
                            functional - bypassed));
    axi_release_cycles(1'b0, functional);
    axi_release_cycles(1'b1, bypassed);
    $display("reset_both: a read is accepted %0d AXI cycles after the AXI release, %0d in the test mode", functional,
             bypassed);
    if (functional - bypassed != 2)
      bench_error($sformatf("reset_both: the test mode moves the read by %0d AXI cycles after an AXI reset, not 2",
                            functional - bypassed));
  endtask

  // reset_both run
  task automatic test_reset_both();
    for (int trial = 0; trial < 3; trial++) begin
      write_region(SMALL_REGION_BASE, 64 * 128, TREE_BASE);
      write_random_keys();
      if (trial == 0) begin
        reference.set_region(shadow_region_base(), shadow_region_size(), shadow_tree_base());
        reference.set_keys(shadow_hash_key(), shadow_cipher_key());
        reference.start_init();
        register_write(REG_CTRL, 32'h1);
        wait_cycles(int'($urandom_range(400, 20)));
      end else begin
        initialize("reset_both");
        random_traffic(300, 64, 40);
        status_loop_stop = 1'b0;
        fork
          run_status_loop();
        join_none
        wait_cycles(int'($urandom_range(600, 20)));
      end
      pulse_both_resets();
      status_loop_stop = 1'b1;
      while (status_loop_running)
        @(core_sampled);
      $display("reset_both: trial %0d reset at cycle %0d", trial, cycle);
      wait_requests(20000, "reset_both requests after the reset");
      wait_core_ready("reset_both");
      expect_register(REG_ID, ID_VALUE, "reset_both ID");
      expect_register(REG_STATUS, 32'h0, "reset_both STATUS");
      check_read_write_registers("reset_both registers cleared");
      check_counters("reset_both counters");
      wait_cycles(100);
    end
    setup_region(SMALL_REGION_BASE, 64 * 128, TREE_BASE, "reset_both");
    random_traffic(300, 64, 40);
    wait_quiet(40000, "reset_both final traffic");
    check_counters("reset_both counters after traffic");
    check_reset_bypass();
    both_resets_with_access("reset_both first access");
    both_reset_transfer_steps("reset_both");
  endtask

  // request the region's edges
  task automatic check_edges(input address_t base, input address_t size, input string what);
    address_t lines [6];
    lines = '{base, base + size - 33'd1, base - 33'd1, base + size, base + 33'd127, base + 33'd128};
    foreach (lines[index]) begin
      send(lines[index], 1'b0);
      send(lines[index], 1'b1);
      send(lines[index], 1'b0);
    end
    wait_quiet(20000, what);
    $display("%s: edges done at cycle %0d, %0d fails", what, cycle, fail_completions);
  endtask

  // region run
  task automatic test_region();
    // request with the engine disabled
    send(SMALL_REGION_BASE, 1'b0);
    send(SMALL_REGION_BASE, 1'b1);
    send(33'h0, 1'b1);
    wait_requests(2000, "region before INIT");

    // use an unaligned base
    setup_region(33'h1_2345_6781, 4 * 128, 33'h0_0000_0100, "region unaligned");
    check_edges(33'h1_2345_6781, 4 * 128, "region unaligned");

    // end the region at the top
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("region");
    send(33'h1_FFFF_FE00, 1'b0);
    setup_region(33'h1_FFFF_FE00, 4 * 128, 33'h0_4000_0000, "region top");
    check_edges(33'h1_FFFF_FE00, 4 * 128, "region top");

    // start the region at 0
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("region");
    setup_region(33'h0, 4 * 128, 33'h1_0000_0000, "region zero");
    check_edges(33'h0, 4 * 128, "region zero");

    // wrap the tree addresses
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("region");
    setup_region(33'h1000, 8 * 128, 33'h1_FFFF_FFFB, "region wrapping tree");
    check_edges(33'h1000, 8 * 128, "region wrapping tree");
    random_traffic(100, 8, 50);
    wait_quiet(20000, "region wrapping tree traffic");

    // request after a core reset
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready("region");
    send(33'h1000, 1'b0);
    send(33'h1000, 1'b1);
    wait_requests(2000, "region after a core reset");
  endtask

  // leaf of the reencrypt run, its trigger slot by count and its slot taken to 255
  localparam longint REENCRYPT_LEAF = 5;
  localparam int REENCRYPT_TRIGGER = 40;
  localparam int REENCRYPT_VALUE_SLOT = 7;

  // Read every line of a leaf back, and check that the channel read each line that it wrote.
  task automatic read_back(input longint leaf, input string what);
    longint checked;
    int written;
    checked = u_memory.channel_reads;
    written = 0;
    for (int slot = 0; slot < 128; slot++)
      if (u_memory.channel_lines.exists(line_of(leaf, slot)))
        written++;
    verify_leaf(leaf);
    wait_quiet(40000, what);
    if (u_memory.channel_reads - checked < longint'(written))
      bench_error($sformatf("%s: the channel checked %0d reads of leaf %0d, which holds %0d written lines", what,
                            u_memory.channel_reads - checked, leaf, written));
    $display("%s: %0d written lines of leaf %0d read back at cycle %0d", what, written, leaf, cycle);
  endtask

  function void expect_overflows(input int count, input string what);
    if (reference.overflows != count)
      bench_error($sformatf("%s: the reference counts %0d leaf overflows, the test makes %0d", what,
                            reference.overflows, count));
  endfunction

  // reencrypt run
  task automatic test_reencrypt();
    longint leaf;
    leaf = REENCRYPT_LEAF;
    setup_region(SMALL_REGION_BASE, 16 * 128, TREE_BASE, "reencrypt");
    u_memory.set_channel_profile(0, 200, 4, 60);

    // write slots 0 to 31, slot 0 eight times, which moves the leaf to zero-compressed
    for (int step = 0; step < 8; step++)
      send_leaf(leaf, 0, 1'b1);
    for (int slot = 1; slot < 32; slot++)
      send_leaf(leaf, slot, 1'b1);
    for (int slot = 1; slot < 4; slot++)
      send_leaf(leaf, slot, 1'b1);
    wait_quiet(20000, "reencrypt writes");
    if (reference.node_state(0, leaf).format != FORMAT_ZERO_COMPRESSED)
      bench_error($sformatf("reencrypt: leaf %0d is in format %0d after the writes", leaf,
                            reference.node_state(0, leaf).format));
    read_back(leaf, "reencrypt before the overflows");

    // Overflow the leaf by a 33rd nonzero minor, behind reads whose data comes late and ahead of writes.
    for (int slot = 0; slot < 4; slot++)
      send_leaf(leaf, slot, 1'b0);
    send_leaf(leaf, REENCRYPT_TRIGGER, 1'b1);
    send_leaf(leaf, 0, 1'b0);
    send_leaf(leaf, 2, 1'b1);
    send_leaf(leaf, REENCRYPT_TRIGGER, 1'b1);
    send_leaf(leaf, 31, 1'b0);
    wait_quiet(40000, "reencrypt overflow by count");
    expect_overflows(1, "reencrypt overflow by count");
    read_back(leaf, "reencrypt after the overflow by count");

    // overflow by value, over lines that the first overflow re-encrypted
    for (int step = 0; step < 256; step++)
      send_leaf(leaf, REENCRYPT_VALUE_SLOT, 1'b1);
    wait_quiet(60000, "reencrypt overflow by value");
    expect_overflows(2, "reencrypt overflow by value");
    read_back(leaf, "reencrypt after the overflow by value");
    check_counters("reencrypt counters");
  endtask

  // Give each run its own process, which keeps every compiled process small.
  event start_run;
  string run_names [12] = '{"workload", "miss", "evict", "format", "overflow", "tamper", "credits", "axi", "reset_core",
                            "reset_axi", "reset_both", "region"};

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    u_memory.reference = reference;
    channel_key = {channel_mix(64'(seed)), channel_mix(~64'(seed))};
    release_ids();
    check_prince_vectors();
    evict_stall_case = test_name == "evict_stall";
    if (!(test_name inside {run_names}) && !evict_stall_case && test_name != "reencrypt") begin
      bench_error($sformatf("unknown test %s", test_name));
      finish_requested = 1'b1;
    end

    start_resets();
    wait_core_ready("reset");
    $display("%s: out of reset at cycle %0d", test_name, cycle);
    -> start_run;
  end

  // Reset from the start state at the minimum lengths. tb/run.sh starts the reset runs from random flop and SRAM
  // contents (+verilator+rand+reset+2). reset_core resets the core alone while the register domain still holds its
  // start state, then the register domain alone. reset_axi releases the core first and the register domain 8 AXI cycles
  // later. Every other run asserts both from time 0 and releases both after exactly 16 core and 8 AXI cycles.
  task automatic start_resets();
    rst_n = 1'b0;
    axi_rst_n = test_name == "reset_core";
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    if (test_name == "reset_core") begin
      repeat (4) @(negedge clk);
      axi_rst_n = 1'b0;
      repeat (2 * AXI_RESET_CYCLES) @(negedge clk);
    end else if (test_name == "reset_axi") begin
      repeat (2 * AXI_RESET_CYCLES) @(negedge clk);
    end
    axi_rst_n = 1'b1;
    if (test_name inside {"reset_core", "reset_axi", "reset_both"})
      check_start_cleared();
  endtask

  // Both resets clear every trace of the start state.
  task automatic check_start_cleared();
    wait_core_ready("start");
    expect_register(REG_STATUS, 32'h0, "start STATUS after the resets");
    check_read_write_registers("start registers after the resets");
    check_counters("start counters after the resets");
    if (u_memory.fill_credits != FILL_BUFFERS)
      bench_error($sformatf("start: the engine grants %0d read-return credits after the resets, not %0d",
                            u_memory.fill_credits, FILL_BUFFERS));
  endtask

  initial begin
    @(start_run);
    if (test_name == "workload") begin
      test_workload();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "miss") begin
      test_miss();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "evict" || evict_stall_case) begin
      test_evict();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "format") begin
      test_format();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "overflow") begin
      test_overflow();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "tamper") begin
      test_tamper();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "credits") begin
      test_credits();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "axi") begin
      test_axi();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "region") begin
      test_region();
      finish_requested = 1'b1;
    end
  end

  initial begin
    @(start_run);
    if (test_name == "reencrypt") begin
      test_reencrypt();
      finish_requested = 1'b1;
    end
  end

endmodule
