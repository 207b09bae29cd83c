`timescale 1ns/1ps

// Bank partition unit testbench
module koala_bank_tb #(
  parameter int REPACK_WIDTH = 8
);

  import koala_pkg::*;
  import koala_bank_reference::*;

  localparam int NODES = 64;
  localparam int LATENCY = 7;

  // ------------------------------------------------------------------ design

  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic [2:0]   req_op;
  logic [5:0]   req_set;
  logic [20:0]  req_tag;
  logic [6:0]   req_minor;
  logic [7:0]   req_id;
  logic         req_internal;
  logic         req_replay;
  logic         req_first;
  logic [4:0]   req_joins;
  logic         req_dirty;
  logic         req_pin;
  logic [511:0] line_data;
  logic         seq_overflow_ok;
  logic [7:0]   scan_out;
  logic         rsp_valid;
  logic [1:0]   rsp_status;
  logic [1:0]   rsp_event;
  logic [2:0]   rsp_op;
  logic         rsp_internal;
  logic         rsp_replay;
  logic [7:0]   rsp_id;
  logic [5:0]   rsp_set;
  logic [20:0]  rsp_tag;
  logic [6:0]   rsp_minor;
  logic [63:0]  rsp_counter;
  logic         victim_valid;
  logic         victim_kind;
  logic [5:0]   victim_set;
  logic [20:0]  victim_tag;
  logic [511:0] victim_data;
  logic         seq_done_valid;
  logic [5:0]   seq_done_set;
  logic [20:0]  seq_done_tag;

  koala_bank #(
    .REPACK_WIDTH (REPACK_WIDTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_minor       (req_minor),
    .req_id          (req_id),
    .req_internal    (req_internal),
    .req_replay      (req_replay),
    .req_first       (req_first),
    .req_joins       (req_joins),
    .req_dirty       (req_dirty),
    .req_pin         (req_pin),
    .line_data       (line_data),
    .seq_overflow_ok (seq_overflow_ok),
    .rsp_valid       (rsp_valid),
    .rsp_status      (rsp_status),
    .rsp_event       (rsp_event),
    .rsp_op          (rsp_op),
    .rsp_internal    (rsp_internal),
    .rsp_replay      (rsp_replay),
    .rsp_id          (rsp_id),
    .rsp_set         (rsp_set),
    .rsp_tag         (rsp_tag),
    .rsp_minor       (rsp_minor),
    .rsp_counter     (rsp_counter),
    .victim_valid    (victim_valid),
    .victim_kind     (victim_kind),
    .victim_set      (victim_set),
    .victim_tag      (victim_tag),
    .victim_data     (victim_data),
    .seq_done_valid  (seq_done_valid),
    .seq_done_set    (seq_done_set),
    .seq_done_tag    (seq_done_tag)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ------------------------------------------------------------------ model state

  // A node is cached (1), not cached (0) or unknown (2) after a clean eviction in its set.
  int           node_total;
  logic [5:0]   node_set [NODES];
  logic [20:0]  node_tag [NODES];
  logic [63:0]  node_mac [NODES];
  logic [55:0]  node_major [NODES];
  int           node_format [NODES];
  minor_list_t  node_minors [NODES];
  int           node_cached [NODES];
  bit           node_dirty [NODES];
  bit           node_pinned [NODES];
  int           node_last_served [NODES];
  int           node_children [NODES];

  // Joined and missed requests wait in a queue per node, as in the sequencer.
  int           queue [NODES][$];
  bit           round_active [NODES];
  bit           round_broken [NODES];
  bit           round_trigger [NODES];
  int           replays_in_flight [NODES];
  int           first_joins [NODES];
  bit           install_wanted [NODES];
  bit           install_in_flight [NODES];
  bit           install_dirty [NODES];
  int           late_misses [NODES];
  int           release_due [NODES];

  typedef struct {
    int          node;
    logic [2:0]  op;
    logic [6:0]  minor;
    logic [7:0]  id;
    int          order;
    bit          issued;
  } request_t;

  request_t     store [$];
  int           next_order;

  typedef struct {
    int          request;
    int          node;
    int          cycle;
    logic [2:0]  op;
    logic [6:0]  minor;
    logic [7:0]  id;
    bit          replay;
    bit          first;
    int          joins;
    bit          dirty;
    bit          pin;
  } issue_t;

  issue_t       in_flight [$];

  int           cycle;
  int           errors;
  int           checks;
  int           last_install_cycle;
  logic [511:0] pending_line;
  bit           auto_install;
  bit           forbid_joins;
  int           count_served;
  int           count_joins;
  int           count_misses;
  int           count_transitions;
  int           count_overflows;
  int           count_victims;
  int           count_done;
  int           count_no_way;
  int           last_transition_cycle;
  int           done_delay_worst;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("  ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic int find_node(input logic [5:0] set, input logic [20:0] tag);
    for (int n = 0; n < node_total; n++)
      if (node_set[n] == set && node_tag[n] == tag)
        return n;
    return -1;
  endfunction

  function automatic logic [511:0] node_line(input int n);
    return encode_line(node_minors[n], node_format[n], node_major[n], node_mac[n]);
  endfunction

  function automatic int add_node(input logic [5:0] set, input logic [20:0] tag,
                                  input minor_list_t minors, input int format);
    int n;
    n = node_total;
    node_total++;
    node_set[n] = set;
    node_tag[n] = tag;
    node_mac[n] = {$urandom, $urandom};
    node_major[n] = {24'(n), $urandom};
    node_format[n] = format;
    node_minors[n] = minors;
    node_cached[n] = 0;
    node_dirty[n] = 1'b0;
    node_pinned[n] = 1'b0;
    node_last_served[n] = -1;
    node_children[n] = 0;
    queue[n].delete();
    round_active[n] = 1'b0;
    round_broken[n] = 1'b0;
    round_trigger[n] = 1'b0;
    replays_in_flight[n] = 0;
    install_wanted[n] = 1'b0;
    install_in_flight[n] = 1'b0;
    late_misses[n] = 0;
    release_due[n] = -1;
    return n;
  endfunction

  function automatic int queued_before(input int n, input int order);
    foreach (queue[n][k])
      if (store[queue[n][k]].order < order)
        return 1;
    return 0;
  endfunction

  function automatic void enqueue(input int n, input int r);
    int position;
    foreach (queue[n][k])
      if (queue[n][k] == r)
        return;
    position = queue[n].size();
    for (int k = 0; k < queue[n].size(); k++) begin
      if (store[queue[n][k]].order > store[r].order) begin
        position = k;
        break;
      end
    end
    queue[n].insert(position, r);
  endfunction

  function automatic void dequeue(input int n, input int r);
    foreach (queue[n][k]) begin
      if (queue[n][k] == r) begin
        queue[n].delete(k);
        return;
      end
    end
  endfunction

  function automatic void trigger(input int n);
    if (queue[n].size() != 0)
      round_trigger[n] = 1'b1;
  endfunction

  // ------------------------------------------------------------------ response check

  // An install that replaced a clean line names it by its tag, and one that names none found the set not full.
  task automatic check_clean_eviction(input int n);
    int v;
    int resident;
    if (rsp_event === EVENT_CLEAN_VICTIM) begin
      v = find_node(rsp_set, rsp_tag);
      if (v < 0 || node_cached[v] == 0 || node_dirty[v] || node_pinned[v] || node_children[v] != 0) begin
        fail($sformatf("install of node %0d names a clean victim that cannot be one", n));
        return;
      end
      checks++;
      node_cached[v] = 0;
      return;
    end
    resident = 0;
    for (int m = 0; m < node_total; m++)
      if (m != n && node_set[m] == node_set[n] && node_cached[m] != 0)
        resident++;
    if (resident >= 4)
      fail($sformatf("install of node %0d into a full set names no victim", n));
  endtask

  task automatic check_copy(input issue_t item);
    if (rsp_op !== item.op || rsp_id !== item.id || rsp_set !== node_set[item.node] ||
        (rsp_tag !== node_tag[item.node] && !(item.op == OP_INSTALL && rsp_event === EVENT_CLEAN_VICTIM)) ||
        rsp_minor !== item.minor ||
        rsp_replay !== item.replay || rsp_internal !== item.id[0])
      fail($sformatf("response fields do not copy the request (op %0d id %0d)", item.op, item.id));
  endtask

  task automatic check_victim_eviction();
    int v;
    v = find_node(victim_set, victim_tag);
    if (v < 0) begin
      fail("victim of an unknown node");
      return;
    end
    if (node_pinned[v])
      fail("pinned node evicted");
    if (node_children[v] != 0)
      fail($sformatf("node %0d evicted with %0d cached children", v, node_children[v]));
    if (victim_kind !== VICTIM_EVICTION)
      fail("eviction victim has the wrong kind");
    if (victim_data !== node_line(v))
      fail($sformatf("victim line of node %0d differs from the reference", v));
    checks++;
    node_cached[v] = 0;
    count_victims++;
  endtask

  task automatic serve_access(input issue_t item);
    int n;
    int outcome;
    logic [511:0] old_line;
    logic [63:0] expected;
    n = item.node;

    // A touch is served whatever the way's holds, so it may pass the node's queue.
    if (item.op != OP_TOUCH) begin
      if (store[item.request].order <= node_last_served[n] ||
          queued_before(n, store[item.request].order) != 0)
        fail($sformatf("node %0d served request %0d out of order", n, store[item.request].order));
      node_last_served[n] = store[item.request].order;
    end
    dequeue(n, item.request);
    count_served++;
    if (item.op == OP_VERIFY || item.op == OP_LOOKUP) begin
      if (item.op == OP_LOOKUP)
        node_children[n]++;
      expected = {node_major[n], 8'(node_minors[n][item.minor])};
      if (rsp_counter !== expected || rsp_event !== EVENT_NONE)
        fail($sformatf("verify node %0d slot %0d: counter %h, expected %h", n, item.minor,
                       rsp_counter, expected));
      checks++;
    end else if (item.op == OP_UPDATE) begin
      old_line = node_line(n);
      outcome = apply_update(node_minors[n], node_format[n], node_major[n], int'(item.minor));
      node_dirty[n] = 1'b1;
      expected = {node_major[n], 8'(node_minors[n][item.minor])};
      if (rsp_counter !== expected)
        fail($sformatf("update node %0d slot %0d: counter %h, expected %h", n, item.minor,
                       rsp_counter, expected));
      if (rsp_event !== 2'(outcome))
        fail($sformatf("update node %0d slot %0d: event %0d, expected %0d", n, item.minor,
                       rsp_event, outcome));
      checks++;
      if (outcome == TRANSITION) begin
        count_transitions++;
        last_transition_cycle = cycle;
      end
      if (outcome == OVERFLOW) begin
        count_overflows++;
        if (!victim_valid || victim_kind !== VICTIM_OVERFLOW || victim_set !== node_set[n] ||
            victim_tag !== node_tag[n] || victim_data !== old_line)
          fail($sformatf("overflow copy of node %0d is wrong", n));
        checks++;
        release_due[n] = cycle + 3 + $urandom_range(0, 20);
      end
    end else begin
      node_dirty[n] = 1'b1;
      if (rsp_counter !== 64'd0)
        fail("touch counter is not zero");
    end
  endtask

  task automatic check_response();
    issue_t item;
    int n;
    minor_list_t trial_minors;
    int trial_format;
    logic [55:0] trial_major;
    if (in_flight.size() == 0 || in_flight[0].cycle + LATENCY != cycle) begin
      fail("response without a request, or at the wrong cycle");
      return;
    end
    item = in_flight.pop_front();
    n = item.node;
    check_copy(item);

    if (item.op == OP_INSTALL) begin
      install_in_flight[n] = 1'b0;
      if (rsp_status == STATUS_NO_WAY) begin
        count_no_way++;
        if (victim_valid)
          fail("victim with a refused install");
        return;
      end
      if (rsp_status !== STATUS_HIT)
        fail("install status");
      if (victim_valid)
        check_victim_eviction();
      else
        check_clean_eviction(n);
      node_cached[n] = 1;
      node_dirty[n] = item.dirty;
      node_pinned[n] = item.pin;
      install_wanted[n] = 1'b0;
      first_joins[n] = late_misses[n];
      late_misses[n] = 0;
      if (queue[n].size() != 0) begin
        round_active[n] = 1'b0;
        round_trigger[n] = 1'b1;
      end
      return;
    end

    if (victim_valid && !(item.op == OP_UPDATE && rsp_event == EVENT_OVERFLOW))
      fail("victim without an install or overflow");

    // an unlink lowers the child count of a cached node and never joins
    if (item.op == OP_UNLINK) begin
      if (rsp_status !== (node_cached[n] == 0 ? STATUS_MISS : STATUS_HIT))
        fail($sformatf("unlink status %0d for node %0d cached %0d", rsp_status, n, node_cached[n]));
      else if (rsp_status === STATUS_HIT)
        node_children[n]--;
      checks++;
      return;
    end

    if (item.op == OP_RELEASE) begin
      if (node_cached[n] != 2 && rsp_status !== (node_cached[n] == 0 ? STATUS_MISS : STATUS_HIT))
        fail($sformatf("release status %0d for node %0d cached %0d", rsp_status, n, node_cached[n]));
      trigger(n);
      return;
    end

    if (item.replay)
      replays_in_flight[n]--;

    case (rsp_status)
      STATUS_MISS: begin
        count_misses++;
        if (node_cached[n] == 1)
          fail($sformatf("miss on cached node %0d", n));
        if (node_cached[n] == 2)
          node_cached[n] = 0;
        if (item.request >= 0 && (auto_install || install_wanted[n])) begin
          if (install_in_flight[n])
            late_misses[n]++;
          enqueue(n, item.request);
          store[item.request].issued = 1'b0;
          install_wanted[n] = 1'b1;
        end
      end
      STATUS_JOIN: begin
        count_joins++;
        if (forbid_joins)
          fail($sformatf("unexpected join on node %0d", n));

        // a lookup counts its child when it hits, and its replay is a plain verify
        if (item.op == OP_LOOKUP) begin
          node_children[n]++;
          store[item.request].op = OP_VERIFY;
        end
        if (node_cached[n] == 0)
          fail("join on a node that is not cached");
        node_cached[n] = 1;
        enqueue(n, item.request);
        if (item.replay)
          round_broken[n] = 1'b1;
        else
          store[item.request].issued = 1'b0;
        // a refused overflow waits for release
        if (item.op == OP_UPDATE) begin
          trial_minors = node_minors[n];
          trial_format = node_format[n];
          trial_major = node_major[n];
          if (apply_update(trial_minors, trial_format, trial_major, int'(item.minor)) == OVERFLOW &&
              release_due[n] < 0)
            release_due[n] = cycle + 3 + $urandom_range(0, 10);
        end
      end
      STATUS_HIT: begin
        if (node_cached[n] == 0)
          fail($sformatf("hit on node %0d that is not cached", n));
        node_cached[n] = 1;
        serve_access(item);
      end
      default: fail("status 3 for an access");
    endcase
  endtask

  // The top reads victim_data in the cycle after victim_valid, so the line must still be there.
  logic         victim_before = 1'b0;
  logic [511:0] victim_data_before;

  always @(negedge clk) begin
    if (rst_n && victim_before && (victim_valid === 1'b1 || victim_data !== victim_data_before))
      fail("victim_data did not hold for the cycle after victim_valid");
    victim_before = rst_n && victim_valid === 1'b1;
    victim_data_before = victim_data;
  end

  // sample the outputs just after they settle
  always @(negedge clk) begin
    int n;
    cycle++;
    if (rst_n) begin
      if (rsp_valid === 1'b1)
        check_response();
      else if (in_flight.size() != 0 && in_flight[0].cycle + LATENCY == cycle)
        fail("no response at cycle 8");
      else if (victim_valid === 1'b1)
        fail("victim without a response");
      if (seq_done_valid === 1'b1) begin
        count_done++;
        n = find_node(seq_done_set, seq_done_tag);
        if (n < 0) begin
          fail("seq_done for an unknown node");
        end else begin
          trigger(n);
          if (last_transition_cycle >= 0 && cycle - last_transition_cycle > done_delay_worst)
            done_delay_worst = cycle - last_transition_cycle;
        end
      end
      if (rsp_valid === 1'bx || victim_valid === 1'bx || seq_done_valid === 1'bx)
        fail("control output unknown");
    end
  end

  // ------------------------------------------------------------------ driver

  // The test's requests wait here in issue order. A gap leaves one slot unused by the test.
  localparam logic [2:0] GAP = 3'd7;

  issue_t       plan [$];
  bit           random_overflow_ok;

  function automatic void drive(input issue_t item);
    req_valid = 1'b1;
    req_op = item.op;
    req_set = node_set[item.node];
    req_tag = node_tag[item.node];
    req_minor = item.minor;
    req_id = item.id;
    req_internal = item.id[0];
    req_replay = item.replay;
    req_first = item.first;
    req_joins = 5'(item.joins);
    req_dirty = item.dirty;
    req_pin = item.pin;
    if (item.op == OP_INSTALL) begin
      pending_line = node_line(item.node);
      last_install_cycle = cycle;
      install_in_flight[item.node] = 1'b1;
      late_misses[item.node] = 0;
    end
    item.cycle = cycle;
    in_flight.push_back(item);
  endfunction

  function automatic issue_t blank_issue(input int n, input logic [2:0] op);
    issue_t item;
    item.request = -1;
    item.node = n;
    item.cycle = 0;
    item.op = op;
    item.minor = '0;
    item.id = 8'($urandom);
    item.replay = 1'b0;
    item.first = 1'b0;
    item.joins = 0;
    item.dirty = 1'b0;
    item.pin = 1'b0;
    return item;
  endfunction

  // pick a replay, release or install
  function automatic bit engine_pick(output issue_t item);
    int r;
    for (int n = 0; n < node_total; n++) begin
      if (queue[n].size() == 0) begin
        round_active[n] = 1'b0;
        continue;
      end
      if (round_trigger[n] && replays_in_flight[n] == 0 && node_cached[n] != 0) begin
        round_trigger[n] = 1'b0;
        round_active[n] = 1'b1;
        round_broken[n] = 1'b0;
        foreach (queue[n][k])
          store[queue[n][k]].issued = 1'b0;
        r = queue[n][0];
        item = blank_issue(n, store[r].op);
        item.request = r;
        item.minor = store[r].minor;
        item.id = store[r].id;
        item.replay = 1'b1;
        item.first = 1'b1;
        item.joins = first_joins[n];
        first_joins[n] = 0;
        store[r].issued = 1'b1;
        replays_in_flight[n]++;
        return 1'b1;
      end
      if (round_active[n] && !round_broken[n]) begin
        foreach (queue[n][k]) begin
          r = queue[n][k];
          if (!store[r].issued) begin
            item = blank_issue(n, store[r].op);
            item.request = r;
            item.minor = store[r].minor;
            item.id = store[r].id;
            item.replay = 1'b1;
            store[r].issued = 1'b1;
            replays_in_flight[n]++;
            return 1'b1;
          end
        end
      end
    end
    for (int n = 0; n < node_total; n++) begin
      if (release_due[n] >= 0 && cycle >= release_due[n]) begin
        release_due[n] = -1;
        item = blank_issue(n, OP_RELEASE);
        return 1'b1;
      end
    end
    if (cycle - last_install_cycle >= 4) begin
      for (int n = 0; n < node_total; n++) begin
        if (install_wanted[n] && !install_in_flight[n] && node_cached[n] == 0 &&
            queue[n].size() != 0) begin
          item = blank_issue(n, OP_INSTALL);
          item.joins = queue[n].size();
          item.dirty = install_dirty[n];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // fill one issue slot
  function automatic void step_driver();
    issue_t item;
    req_valid = 1'b0;
    // Drive the line only in the install's cycle 4, where the bank samples it, and other data
    // in every other cycle.
    if (cycle == last_install_cycle + 2)
      line_data = pending_line;
    else
      line_data = {16{$urandom}};
    if (random_overflow_ok)
      seq_overflow_ok = $urandom_range(0, 9) != 0;
    // the slot after an install, lookup or unlink stays empty
    if (in_flight.size() != 0 && in_flight[in_flight.size()-1].op inside {OP_INSTALL, OP_LOOKUP, OP_UNLINK} &&
        in_flight[in_flight.size()-1].cycle == cycle - 1)
      return;
    if (engine_pick(item)) begin
      drive(item);
      return;
    end
    if (plan.size() == 0)
      return;
    if (plan[0].op == GAP) begin
      void'(plan.pop_front());
      return;
    end
    if (plan[0].op == OP_INSTALL && cycle - last_install_cycle < 4)
      return;
    item = plan.pop_front();
    if (item.op == OP_INSTALL)
      item.joins = item.joins != 0 ? item.joins : queue[item.node].size();
    if (item.request >= 0)
      store[item.request].issued = 1'b1;
    drive(item);
  endfunction

  always @(negedge clk) begin
    #0.1;
    if (rst_n)
      step_driver();
  end

  function automatic void access(input int n, input logic [2:0] op, input int slot);
    request_t request;
    issue_t item;
    request.node = n;
    request.op = op;
    request.minor = 7'(slot);
    request.id = 8'($urandom);
    request.order = next_order;
    request.issued = 1'b0;
    next_order++;
    store.push_back(request);
    item = blank_issue(n, op);
    item.request = store.size() - 1;
    item.minor = 7'(slot);
    item.id = request.id;
    plan.push_back(item);
  endfunction

  function automatic void install(input int n, input bit dirty, input bit pin);
    issue_t item;
    item = blank_issue(n, OP_INSTALL);
    item.dirty = dirty;
    item.pin = pin;
    plan.push_back(item);
  endfunction

  function automatic void unlink(input int n);
    plan.push_back(blank_issue(n, OP_UNLINK));
  endfunction

  function automatic void gap(input int count);
    issue_t item;
    item = blank_issue(0, GAP);
    repeat (count)
      plan.push_back(item);
  endfunction

  function automatic bit quiet();
    if (plan.size() != 0 || in_flight.size() != 0)
      return 1'b0;
    for (int n = 0; n < node_total; n++)
      if (queue[n].size() != 0 || release_due[n] >= 0 || install_in_flight[n])
        return 1'b0;
    return 1'b1;
  endfunction

  // run until every request has been served
  task automatic drain(input string name);
    int limit;
    limit = 4000;
    while (!quiet() && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    repeat (12) @(negedge clk);
    if (!quiet())
      fail($sformatf("%s: requests still waiting after the drain", name));
  endtask

  // wait until the test's requests have been issued
  task automatic settle();
    while (plan.size() != 0)
      @(negedge clk);
  endtask

  // ------------------------------------------------------------------ line makers

  function automatic void random_uniform(output minor_list_t minors, input int top);
    foreach (minors[i])
      minors[i] = $urandom_range(0, top);
  endfunction

  // base-plus-delta with one minor of at least 8, as every such line in the engine has
  function automatic void random_base_delta(output minor_list_t minors);
    int base;
    for (int g = 0; g < 16; g++) begin
      base = $urandom_range(0, 250);
      for (int j = 0; j < 8; j++)
        minors[8*g + j] = base + $urandom_range(0, 3);
    end
    minors[0] = 9;
    for (int j = 1; j < 8; j++)
      minors[j] = 8 + $urandom_range(0, 3);
  endfunction

  function automatic void random_zero_compressed(output minor_list_t minors, input int nonzero);
    int placed;
    int slot;
    foreach (minors[i])
      minors[i] = 0;
    minors[$urandom_range(0, 127)] = 200;
    placed = 1;
    while (placed < nonzero) begin
      slot = $urandom_range(0, 127);
      if (minors[slot] == 0) begin
        minors[slot] = $urandom_range(1, 255);
        placed++;
      end
    end
  endfunction

  function automatic logic [5:0] test_set(input int k);
    return 6'(k);
  endfunction

  // ------------------------------------------------------------------ tests

  task automatic reset_bank();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    #0.2;
    req_valid = 1'b0;
    in_flight.delete();
    plan.delete();
    for (int n = 0; n < NODES; n++) begin
      queue[n].delete();
      node_cached[n] = 0;
    end
    node_total = 0;
    last_install_cycle = -100;
    last_transition_cycle = -1;
    count_served = 0;
    count_joins = 0;
    count_misses = 0;
    count_transitions = 0;
    count_overflows = 0;
    count_victims = 0;
    count_done = 0;
    count_no_way = 0;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic report(input string name, input int errors_before);
    if (errors == errors_before)
      $display("PASS %s", name);
    else
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
  endtask

  int passed;
  int failed;

  task automatic finish_test(input string name, input int errors_before);
    report(name, errors_before);
    if (errors == errors_before)
      passed++;
    else
      failed++;
  endtask

  // every minor of a line in each format
  task automatic test_formats();
    int start;
    int nodes [3];
    minor_list_t minors;
    start = errors;
    reset_bank();
    random_uniform(minors, 7);
    nodes[0] = add_node(test_set(1), 21'h1001, minors, UNIFORM);
    random_base_delta(minors);
    nodes[1] = add_node(test_set(2), 21'h1002, minors, BASE_DELTA);
    random_zero_compressed(minors, 32);
    nodes[2] = add_node(test_set(3), 21'h1003, minors, ZERO_COMPRESSED);
    forbid_joins = 1'b1;
    foreach (nodes[k])
      install(nodes[k], 1'b0, 1'b0);
    gap(8);
    foreach (nodes[k])
      for (int slot = 0; slot < 128; slot++)
        access(nodes[k], OP_VERIFY, slot);
    drain("formats");
    forbid_joins = 1'b0;
    finish_test("decode of every minor in each format", start);
  endtask

  // updates that stay in the format, back to back on one node, then on two nodes
  task automatic test_back_to_back();
    int start;
    int node;
    int other;
    int stream_start;
    minor_list_t minors;
    start = errors;
    reset_bank();
    forbid_joins = 1'b1;
    for (int format = UNIFORM; format <= ZERO_COMPRESSED; format++) begin
      if (format == UNIFORM) begin
        random_uniform(minors, 3);
      end else if (format == BASE_DELTA) begin
        for (int g = 0; g < 16; g++)
          for (int j = 0; j < 8; j++)
            minors[8*g + j] = g == 0 ? 20 : 3 * g;
      end else begin
        random_zero_compressed(minors, 8);
        foreach (minors[i])
          if (minors[i] > 200)
            minors[i] = 200;
      end
      node = add_node(test_set(4 + format), 21'h2000 + 21'(format), minors, format);
      install(node, 1'b0, 1'b0);
      gap(6);
      settle();
      stream_start = cycle;
      // zero-compressed insertions below earlier slots exercise the rank correction
      for (int k = 0; k < 24; k++) begin
        if (format == ZERO_COMPRESSED)
          access(node, OP_UPDATE, 100 - 4 * k);
        else if (format == BASE_DELTA)
          access(node, OP_UPDATE, 8 * (k % 16) + 1 + (k / 16));
        else
          access(node, OP_UPDATE, 5 * k);
        access(node, OP_VERIFY, 100 - 4 * k);
      end
      drain("back to back");
      if (cycle - stream_start > 48 + LATENCY + 20)
        fail("back-to-back stream on one node was not one per cycle");
    end
    // two nodes alternate
    random_uniform(minors, 2);
    node = add_node(test_set(9), 21'h2101, minors, UNIFORM);
    random_uniform(minors, 2);
    other = add_node(test_set(10), 21'h2102, minors, UNIFORM);
    install(node, 1'b0, 1'b0);
    install(other, 1'b0, 1'b0);
    gap(6);
    settle();
    stream_start = cycle;
    for (int k = 0; k < 40; k++) begin
      access(node, OP_UPDATE, k);
      access(other, OP_UPDATE, 127 - k);
    end
    drain("two nodes");
    if (cycle - stream_start > 80 + LATENCY + 20)
      fail("two-node update stream was not one per cycle");
    forbid_joins = 1'b0;
    finish_test("back-to-back updates, one node per format and two nodes", start);
  endtask

  // three nodes take turns in two update registers
  task automatic test_three_nodes();
    int start;
    int reader;
    int nodes [3];
    int stream_start;
    int served_before;
    minor_list_t minors;
    start = errors;
    reset_bank();
    auto_install = 1'b0;
    for (int k = 0; k < 3; k++) begin
      random_uniform(minors, 1);
      nodes[k] = add_node(test_set(11 + k), 21'h3000 + 21'(k), minors, UNIFORM);
      install(nodes[k], 1'b0, 1'b0);
    end
    gap(6);
    served_before = count_served;
    settle();
    served_before = count_served;
    stream_start = cycle;
    for (int k = 0; k < 60; k++)
      access(nodes[k % 3], OP_UPDATE, k % 40);
    drain("three nodes");
    $display("  three-node rotation: %0d updates in %0d cycles (%0d per 1000 cycles)",
             count_served - served_before, cycle - stream_start,
             1000 * (count_served - served_before) / (cycle - stream_start));
    for (int k = 0; k < 3; k++)
      for (int slot = 0; slot < 40; slot++)
        access(nodes[k], OP_VERIFY, slot);
    drain("three nodes read back");
    // a register is taken over while an update to its old node is still in flight, with
    // reads of a fourth node keeping the SRAMs busy
    random_uniform(minors, 3);
    reader = add_node(test_set(14), 21'h3010, minors, UNIFORM);
    install(reader, 1'b0, 1'b0);
    gap(6);
    for (int round = 0; round < 24; round++) begin
      access(nodes[0], OP_UPDATE, 41 + round % 12);
      access(reader, OP_VERIFY, round);
      if (round % 2)
        access(reader, OP_VERIFY, round + 1);
      access(nodes[0], OP_UPDATE, 60 + round % 12);
      access(nodes[1], OP_UPDATE, 41 + round % 12);
      access(nodes[2], OP_UPDATE, 41 + round % 12);
      for (int k = 0; k < 4; k++)
        access(reader, OP_VERIFY, 64 + k);
      access(nodes[0], OP_VERIFY, 41 + round % 12);
      access(nodes[0], OP_VERIFY, 60 + round % 12);
      gap(round % 5);
    end
    drain("takeover");
    for (int k = 0; k < 3; k++)
      for (int slot = 41; slot < 72; slot++)
        access(nodes[k], OP_VERIFY, slot);
    drain("takeover read back");
    finish_test("three nodes rotating through two update registers", start);
  endtask

  // uniform to base-plus-delta, uniform to zero-compressed, base-plus-delta to zero-compressed
  task automatic test_transitions();
    int start;
    int node;
    int other;
    int fillers [4];
    minor_list_t minors;
    start = errors;
    reset_bank();
    // move uniform to base-plus-delta
    foreach (minors[i])
      minors[i] = (i / 8) % 4;
    for (int j = 0; j < 8; j++)
      minors[16 + j] = 5 + (j % 3);
    minors[17] = 7;
    node = add_node(test_set(20), 21'h4001, minors, UNIFORM);
    install(node, 1'b0, 1'b0);
    gap(6);
    access(node, OP_UPDATE, 17);
    // younger requests to the node while its line is rebuilt
    access(node, OP_VERIFY, 17);
    access(node, OP_UPDATE, 3);
    access(node, OP_VERIFY, 18);
    drain("uniform to base-plus-delta");
    if (node_format[node] != BASE_DELTA)
      fail("reference did not move to base-plus-delta");
    for (int slot = 0; slot < 128; slot += 3)
      access(node, OP_VERIFY, slot);
    drain("after uniform to base-plus-delta");

    // move uniform to zero-compressed
    foreach (minors[i])
      minors[i] = 0;
    minors[40] = 7;
    minors[41] = 1;
    for (int k = 0; k < 20; k++)
      minors[60 + 3 * k] = 1 + k % 7;
    node = add_node(test_set(21), 21'h4002, minors, UNIFORM);
    install(node, 1'b0, 1'b0);
    gap(6);
    access(node, OP_UPDATE, 40);
    access(node, OP_UPDATE, 41);
    access(node, OP_VERIFY, 40);
    drain("uniform to zero-compressed");
    if (node_format[node] != ZERO_COMPRESSED)
      fail("reference did not move to zero-compressed");
    for (int slot = 0; slot < 128; slot += 2)
      access(node, OP_VERIFY, slot);
    access(node, OP_UPDATE, 0);
    access(node, OP_UPDATE, 127);
    access(node, OP_UPDATE, 61);
    drain("after uniform to zero-compressed");

    // move base-plus-delta to zero-compressed
    foreach (minors[i])
      minors[i] = 0;
    for (int j = 0; j < 8; j++)
      minors[8 + j] = 9;
    minors[12] = 12;
    node = add_node(test_set(22), 21'h4003, minors, BASE_DELTA);
    install(node, 1'b0, 1'b0);
    gap(6);
    access(node, OP_UPDATE, 12);
    access(node, OP_VERIFY, 12);
    access(node, OP_VERIFY, 13);
    drain("base-plus-delta to zero-compressed");
    if (node_format[node] != ZERO_COMPRESSED)
      fail("reference did not move to zero-compressed");
    for (int slot = 0; slot < 32; slot++)
      access(node, OP_VERIFY, slot);
    drain("after base-plus-delta to zero-compressed");

    // verifies stream through the end of a repack into zero-compressed
    for (int k = 0; k < 3; k++) begin
      foreach (minors[i])
        minors[i] = 0;
      minors[8] = 7;
      for (int j = 0; j < 12; j++)
        minors[30 + 5 * j] = 1 + (j + k) % 6;
      node = add_node(test_set(23 + k), 21'h4010 + 21'(k), minors, UNIFORM);
      install(node, 1'b0, 1'b0);
      gap(6);
      access(node, OP_UPDATE, 8);
      for (int j = 0; j < 30; j++)
        access(node, OP_VERIFY, 30 + 5 * ((j + k) % 12) + (j % 2));
      drain("verifies across a repack");
    end

    // the first request after a repack reads the line while it is rewritten
    for (int delay = 0; delay < 16; delay++) begin
      foreach (minors[i])
        minors[i] = 0;
      minors[8] = 7;
      for (int j = 0; j < 12; j++)
        minors[30 + 5 * j] = 1 + j % 6;
      node = add_node(6'(32 + delay), 21'h4040 + 21'(delay), minors, UNIFORM);
      install(node, 1'b0, 1'b0);
      gap(6);
      access(node, OP_UPDATE, 8);
      gap(delay);
      access(node, OP_VERIFY, 85);
      access(node, OP_VERIFY, 86);
      drain("request at the end of a repack");
    end

    // wait for a busy repack unit
    for (int spacing = 1; spacing <= 9; spacing += 4) begin
      foreach (minors[i])
        minors[i] = 5 + i % 2;
      minors[0] = 7;
      node = add_node(6'(50 + spacing), 21'h4050 + 21'(spacing), minors, UNIFORM);
      minors[0] = 6;
      minors[8] = 7;
      other = add_node(6'(51 + spacing), 21'h4060 + 21'(spacing), minors, UNIFORM);
      install(node, 1'b0, 1'b0);
      install(other, 1'b0, 1'b0);
      gap(6);
      access(node, OP_UPDATE, 0);
      gap(spacing - 1);
      access(other, OP_UPDATE, 8);
      access(other, OP_VERIFY, 8);
      access(node, OP_VERIFY, 0);
      drain("two transitions");
    end

    // exactly 32 nonzero minors still hold zero-compressed, 33 do not
    for (int total = 32; total <= 33; total++) begin
      foreach (minors[i])
        minors[i] = 0;
      minors[0] = 7;
      minors[1] = 0;
      for (int j = 1; j < total; j++)
        minors[1 + 3 * j] = 2;
      node = add_node(test_set(26 + total - 32), 21'h4020 + 21'(total), minors, UNIFORM);
      install(node, 1'b0, 1'b0);
      gap(6);
      access(node, OP_UPDATE, 0);
      access(node, OP_VERIFY, 0);
      drain("uniform at the zero-compressed limit");
      foreach (minors[i])
        minors[i] = (i < 8) ? 9 : 0;
      minors[2] = 12;
      for (int j = 8; j < total; j++)
        minors[8 + 3 * (j - 8)] = 1;
      node = add_node(test_set(28 + total - 32), 21'h4030 + 21'(total), minors, BASE_DELTA);
      install(node, 1'b0, 1'b0);
      gap(6);
      access(node, OP_UPDATE, 2);
      access(node, OP_VERIFY, 2);
      drain("base-plus-delta at the zero-compressed limit");
    end

    // read every transitioned line back through dirty evictions of its set
    for (int s = 20; s <= 22; s++) begin
      for (int k = 0; k < 4; k++) begin
        random_uniform(minors, 7);
        fillers[k] = add_node(test_set(s), 21'h4100 + 21'(4 * s + k), minors, UNIFORM);
        install(fillers[k], 1'b1, 1'b0);
      end
    end
    drain("evictions after transitions");
    for (int n = 0; n < node_total; n++)
      if (node_tag[n] >= 21'h4001 && node_tag[n] <= 21'h4003 && node_cached[n] != 0)
        fail("transitioned node was not evicted");
    $display("  seq_done came at most %0d cycles after a transition response", done_delay_worst);
    if (done_delay_worst > 128 / REPACK_WIDTH + 4)
      fail($sformatf("a transition blocked its node for %0d cycles, more than 128 / %0d + 4",
                     done_delay_worst, REPACK_WIDTH));
    finish_test("format transitions, younger requests behind them, lines read back", start);
  endtask

  // overflow by value, by a 33rd minor and with no format holding
  task automatic test_overflows();
    int start;
    int node;
    minor_list_t minors;
    start = errors;
    reset_bank();
    seq_overflow_ok = 1'b1;
    random_zero_compressed(minors, 20);
    minors[77] = 255;
    node = add_node(test_set(30), 21'h5001, minors, ZERO_COMPRESSED);
    install(node, 1'b0, 1'b0);
    gap(6);
    access(node, OP_UPDATE, 77);
    access(node, OP_VERIFY, 77);
    access(node, OP_UPDATE, 5);
    drain("zero-compressed value 256");
    access(node, OP_VERIFY, 77);
    access(node, OP_VERIFY, 5);
    drain("after overflow");

    random_zero_compressed(minors, 32);
    node = add_node(test_set(31), 21'h5002, minors, ZERO_COMPRESSED);
    install(node, 1'b0, 1'b0);
    gap(6);
    for (int slot = 0; slot < 128; slot++) begin
      if (node_minors[node][slot] == 0) begin
        access(node, OP_UPDATE, slot);
        break;
      end
    end
    access(node, OP_VERIFY, 0);
    drain("33rd nonzero minor");

    // overflow a uniform line that fits nothing
    foreach (minors[i])
      minors[i] = (i % 2 == 0) ? 0 : 7;
    node = add_node(test_set(32), 21'h5003, minors, UNIFORM);
    install(node, 1'b0, 1'b0);
    gap(6);
    access(node, OP_UPDATE, 1);
    drain("uniform with nothing holding");

    // base-plus-delta with 40 nonzero minors and a delta of 3
    foreach (minors[i])
      minors[i] = (i < 40) ? 10 : 0;
    minors[3] = 13;
    node = add_node(test_set(33), 21'h5004, minors, BASE_DELTA);
    install(node, 1'b0, 1'b0);
    gap(6);
    access(node, OP_UPDATE, 3);
    drain("base-plus-delta with nothing holding");

    // an overflow is refused while no overflow copy may be written
    seq_overflow_ok = 1'b0;
    random_zero_compressed(minors, 10);
    minors[9] = 255;
    node = add_node(test_set(34), 21'h5005, minors, ZERO_COMPRESSED);
    install(node, 1'b0, 1'b0);
    gap(6);
    access(node, OP_UPDATE, 9);
    access(node, OP_VERIFY, 9);
    settle();
    repeat (40)
      @(negedge clk);
    seq_overflow_ok = 1'b1;
    drain("refused overflow");
    if (count_overflows < 5)
      fail("not every overflow was seen");
    finish_test("overflows by value, by a 33rd minor and with nothing holding, release", start);
  endtask

  // installs with and without a dirty victim, a pinned way, a full set
  task automatic test_installs();
    int start;
    int pinned;
    int nodes [8];
    minor_list_t minors;
    start = errors;
    reset_bank();
    random_uniform(minors, 0);
    pinned = add_node(6'd7, 21'h1c0000, minors, UNIFORM);
    install(pinned, 1'b0, 1'b1);
    for (int k = 0; k < 8; k++) begin
      random_uniform(minors, 7);
      nodes[k] = add_node(6'd7, 21'h6000 + 21'(k), minors, UNIFORM);
    end
    // clean installs fill the set, then every further install evicts
    for (int k = 0; k < 3; k++)
      install(nodes[k], 1'b0, 1'b0);
    gap(8);
    access(nodes[0], OP_UPDATE, 1);
    access(nodes[1], OP_TOUCH, 0);
    access(nodes[2], OP_VERIFY, 2);
    access(pinned, OP_UPDATE, 7);
    gap(8);
    for (int k = 3; k < 8; k++) begin
      install(nodes[k], 1'b1, 1'b0);
      drain("install");
      for (int m = 0; m < node_total; m++)
        if (node_cached[m] == 2)
          access(m, OP_VERIFY, 3);
      drain("unknown nodes");
    end
    if (count_victims < 3)
      fail("too few dirty victims");
    access(pinned, OP_VERIFY, 7);
    drain("pinned");
    // a touch of a node that is not cached misses
    access(nodes[0], OP_TOUCH, 0);
    drain("touch miss");
    finish_test("installs, dirty and clean victims, pinned way, touch", start);
  endtask

  // an install finds no way when every way of its set is held, or the pin table is full
  task automatic test_no_way();
    int start;
    int nodes [6];
    minor_list_t minors;
    start = errors;
    reset_bank();
    for (int k = 0; k < 6; k++) begin
      random_uniform(minors, 3);
      nodes[k] = add_node(6'd12, 21'h7100 + 21'(k), minors, UNIFORM);
    end
    // four ways held by queues that are never replayed
    for (int k = 0; k < 4; k++) begin
      install(nodes[k], 1'b0, 1'b0);
      plan[plan.size()-1].joins = 1;
    end
    drain("held set");
    install(nodes[4], 1'b1, 1'b0);
    drain("no way");
    if (count_no_way != 1 || node_cached[nodes[4]] != 0)
      fail("install into a fully held set was not refused");
    // a third pinned line finds the pin table full
    for (int k = 0; k < 3; k++) begin
      random_uniform(minors, 0);
      nodes[k] = add_node(6'(20 + k), 21'h7200 + 21'(k), minors, UNIFORM);
      install(nodes[k], 1'b0, 1'b1);
    end
    drain("pins");
    if (count_no_way != 2 || node_cached[nodes[2]] != 0)
      fail("third pinned install was not refused");
    // every way has an update in flight when the install looks for a victim
    for (int k = 0; k < 5; k++) begin
      random_uniform(minors, 3);
      nodes[k] = add_node(6'd13, 21'h7300 + 21'(k), minors, UNIFORM);
      if (k < 4)
        install(nodes[k], 1'b1, 1'b0);
    end
    drain("busy set");
    for (int k = 0; k < 4; k++)
      access(nodes[k], OP_UPDATE, 5);
    install(nodes[4], 1'b1, 1'b0);
    drain("install behind updates");
    if (count_no_way != 3)
      fail("install over ways in use was not refused");
    finish_test("installs refused with no free way or pin", start);
  endtask

  // A way with a cached child is never a victim, and an unlink ends one child. The install
  // response names every clean line that it replaced.
  task automatic test_children();
    int start;
    int nodes [7];
    minor_list_t minors;
    start = errors;
    reset_bank();
    for (int k = 0; k < 7; k++) begin
      random_uniform(minors, 5);
      nodes[k] = add_node(6'd30, 21'h7400 + 21'(k), minors, UNIFORM);
    end
    for (int k = 0; k < 4; k++)
      install(nodes[k], 1'b0, 1'b0);
    drain("children fill");

    // give three ways a child, one of them two, back to back
    access(nodes[0], OP_LOOKUP, 1);
    access(nodes[1], OP_LOOKUP, 2);
    access(nodes[2], OP_LOOKUP, 3);
    access(nodes[2], OP_LOOKUP, 4);
    drain("lookups");

    // the only way without a child is replaced, twice over
    install(nodes[4], 1'b0, 1'b0);
    drain("install beside parents");
    if (node_cached[nodes[3]] != 0 || node_cached[nodes[4]] != 1)
      fail("install did not replace the only way without a child");
    install(nodes[3], 1'b1, 1'b0);
    drain("second install beside parents");
    if (node_cached[nodes[4]] != 0 || node_cached[nodes[3]] != 1)
      fail("second install did not replace the only way without a child");

    // a lookup and an unlink back to back on one way, then end two children
    access(nodes[3], OP_LOOKUP, 5);
    unlink(nodes[3]);
    unlink(nodes[0]);
    unlink(nodes[2]);
    drain("unlinks");

    // nodes 0, 1 and 3 keep the set, node 2 still has a child
    install(nodes[5], 1'b1, 1'b0);
    drain("install after unlinks");
    install(nodes[6], 1'b0, 1'b0);
    drain("second install after unlinks");
    if (node_cached[nodes[1]] != 1 || node_cached[nodes[2]] != 1)
      fail("a way with a child was replaced");
    if (count_no_way != 0 || node_cached[nodes[5]] != 1 || node_cached[nodes[6]] != 1 ||
        node_cached[nodes[0]] != 0 || node_cached[nodes[3]] != 0)
      fail("installs did not replace the two ways whose children were unlinked");

    // an unlink of a node that is not cached misses
    unlink(nodes[4]);
    drain("unlink miss");
    finish_test("child counts keep parents, unlinks end them, clean victims named", start);
  endtask

  // A way in an update register is a victim, clean or dirty, so an install into a set whose
  // other ways are held still finds a way without a further update.
  task automatic test_register_victim();
    int start;
    int nodes [5];
    minor_list_t minors;
    start = errors;
    reset_bank();
    for (int k = 0; k < 5; k++) begin
      random_uniform(minors, 3);
      nodes[k] = add_node(6'd31, 21'h7500 + 21'(k), minors, UNIFORM);
    end

    // three ways held by queues that are never replayed, the fourth in a register
    for (int k = 0; k < 3; k++) begin
      install(nodes[k], 1'b0, 1'b0);
      plan[plan.size()-1].joins = 1;
    end
    install(nodes[3], 1'b0, 1'b0);
    drain("held ways");
    access(nodes[3], OP_UPDATE, 6);
    drain("register load");
    gap(40);
    settle();
    install(nodes[4], 1'b0, 1'b0);
    drain("install over the register");
    if (count_no_way != 0 || node_cached[nodes[4]] != 1 || node_cached[nodes[3]] != 0)
      fail("install did not replace the way in an update register");
    if (count_victims != 1)
      fail("the updated line did not leave as a dirty victim");

    // the register is free again, so an update of a held node finds one
    access(nodes[4], OP_UPDATE, 7);
    drain("update after the eviction");
    finish_test("install replaces a way in an update register", start);
  endtask

  // requests queued at install, joins during the round, a late miss, a broken round
  task automatic test_holds();
    int start;
    int node;
    minor_list_t minors;
    start = errors;
    reset_bank();
    random_uniform(minors, 6);
    minors[50] = 7;
    node = add_node(test_set(40), 21'h7001, minors, UNIFORM);
    install_wanted[node] = 1'b1;
    // misses queue behind the fill
    access(node, OP_VERIFY, 1);
    access(node, OP_UPDATE, 1);
    access(node, OP_UPDATE, 2);
    access(node, OP_VERIFY, 2);
    gap(10);
    // one more miss answered while the install is in flight, then the install
    access(node, OP_UPDATE, 3);
    install(node, 1'b0, 1'b0);
    // new requests join behind the replays
    for (int k = 0; k < 6; k++)
      access(node, k % 2 ? OP_UPDATE : OP_VERIFY, 4 + k);
    drain("held node");

    // break a round with a transition
    random_uniform(minors, 2);
    minors[60] = 7;
    node = add_node(test_set(41), 21'h7002, minors, UNIFORM);
    install_wanted[node] = 1'b1;
    access(node, OP_UPDATE, 60);
    for (int k = 0; k < 5; k++)
      access(node, OP_VERIFY, 60 + k);
    gap(10);
    install(node, 1'b0, 1'b0);
    for (int k = 0; k < 8; k++)
      access(node, OP_UPDATE, 61 + k);
    drain("broken round");
    finish_test("holds, joins, replays, first replays and broken rounds", start);
  endtask

  // random traffic with installs, evictions, transitions and overflows
  task automatic test_random(input int seed, input int operations);
    int start;
    int n;
    int op_pick;
    int slot;
    minor_list_t minors;
    start = errors;
    reset_bank();
    void'($urandom(seed));
    auto_install = 1'b1;
    for (int k = 0; k < 40; k++) begin
      case (k % 4)
        0: random_uniform(minors, $urandom_range(2, 7));
        1: random_base_delta(minors);
        2: random_zero_compressed(minors, $urandom_range(20, 32));
        default: random_uniform(minors, 1);
      endcase
      n = add_node(6'(8 * (k % 5) + 1), 21'h8000 + 21'(k), minors, k % 4 == 3 ? UNIFORM : k % 4);
      install_dirty[n] = 1'b1;
      install_wanted[n] = 1'b1;
    end
    for (int k = 0; k < operations; k++) begin
      n = $urandom_range(0, node_total - 1);
      if (k % 5 == 0)
        n = k % 3;
      op_pick = $urandom_range(0, 99);
      slot = (op_pick % 3 == 0) ? $urandom_range(0, 127) : $urandom_range(0, 7) * 9;
      if (op_pick < 45)
        access(n, OP_VERIFY, slot);
      else if (op_pick < 93)
        access(n, OP_UPDATE, slot);
      else
        access(n, OP_TOUCH, 0);
      if ($urandom_range(0, 9) == 0)
        gap($urandom_range(1, 3));
    end
    random_overflow_ok = 1'b1;
    settle();
    random_overflow_ok = 1'b0;
    seq_overflow_ok = 1'b1;
    drain("random");
    auto_install = 1'b0;
    $display("  seed %0d: %0d served, %0d joins, %0d misses, %0d transitions, %0d overflows, %0d victims, %0d seq_done",
             seed, count_served, count_joins, count_misses, count_transitions, count_overflows,
             count_victims, count_done);
    finish_test($sformatf("random traffic, seed %0d", seed), start);
  endtask

  // ------------------------------------------------------------------ run

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    passed = 0;
    failed = 0;
    next_order = 0;
    node_total = 0;
    auto_install = 1'b0;
    forbid_joins = 1'b0;
    seq_overflow_ok = 1'b1;
    random_overflow_ok = 1'b0;
    done_delay_worst = 0;
    req_valid = 1'b0;
    req_op = '0;
    req_set = '0;
    req_tag = '0;
    req_minor = '0;
    req_id = '0;
    req_internal = 1'b0;
    req_replay = 1'b0;
    req_first = 1'b0;
    req_joins = '0;
    req_dirty = 1'b0;
    req_pin = 1'b0;
    line_data = '0;
    void'($urandom(1));

    test_formats();
    test_back_to_back();
    test_three_nodes();
    test_transitions();
    test_overflows();
    test_installs();
    test_no_way();
    test_children();
    test_register_victim();
    test_holds();
    test_random(11, 3000);
    test_random(23, 3000);
    test_random(37, 3000);

    $display("%0d checks", checks);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
