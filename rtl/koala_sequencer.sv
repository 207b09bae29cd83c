// Miss, eviction and overflow sequencer
module koala_sequencer
  import koala_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // configuration and status
  input  logic [32:0]       cfg_region_base,
  input  logic [32:0]       cfg_region_size,
  input  logic [32:0]       cfg_tree_base,
  input  logic              init_start,
  output logic              status_enabled,
  output logic              status_init_busy,
  output logic [3:0][32:0]  level_base,

  // router injection
  output logic              seq_full,
  input  logic              west_issue,
  output logic              inj_valid,
  input  logic              inj_ready,
  output logic [2:0]        inj_op,
  output logic [2:0]        inj_level,
  output logic [25:0]       inj_index,
  output logic [6:0]        inj_minor,
  output logic [7:0]        inj_id,
  output logic              inj_internal,
  output logic              inj_replay,
  output logic              inj_first,
  output logic [4:0]        inj_joins,
  output logic              inj_dirty,
  output logic              inj_pin,
  output logic              inj_complete,
  output logic              inj_update,

  // bank responses and events
  input  logic [3:0]        bank_rsp_valid,
  input  logic [3:0][1:0]   bank_rsp_status,
  input  logic [3:0][1:0]   bank_rsp_event,
  input  logic [3:0][2:0]   bank_rsp_op,
  input  logic [3:0]        bank_rsp_internal,
  input  logic [3:0]        bank_rsp_replay,
  input  logic [3:0][7:0]   bank_rsp_id,
  input  logic [3:0][5:0]   bank_rsp_set,
  input  logic [3:0][20:0]  bank_rsp_tag,
  input  logic [3:0][6:0]   bank_rsp_minor,
  input  logic [3:0][63:0]  bank_rsp_counter,
  input  logic [3:0]        bank_seq_done_valid,
  input  logic [3:0][5:0]   bank_seq_done_set,
  input  logic [3:0][20:0]  bank_seq_done_tag,

  // overflow token in the router
  output logic              overflow_permit,
  output logic              overflow_replay_only,

  // MAC partition
  output logic              mac_in_valid,
  output logic [32:0]       mac_in_addr,
  output logic [63:0]       mac_in_counter,
  output logic [4:0]        mac_in_ctx,
  input  logic              mac_in_credit,
  input  logic              mac_out_valid,
  input  logic [63:0]       mac_out_mac,
  input  logic              mac_out_match,
  input  logic [4:0]        mac_out_ctx,

  // fill station
  output logic              fetch_push,
  output logic [32:0]       fetch_push_addr,
  output logic [4:0]        fetch_push_tag,
  input  logic              fetch_push_ready,
  input  logic              fill_done_valid,
  input  logic              fill_done_buffer,
  input  logic [4:0]        fill_done_tag,
  input  logic [1:0][32:0]  fill_buffer_addr,
  input  logic [1:0]        fill_busy,
  output logic [1:0]        fill_release,
  output logic              line_load,
  output logic [2:0]        line_source,
  output logic              line_free,

  // writeback station
  output logic              init_push,
  output logic [32:0]       init_push_addr,
  input  logic [1:0]        victim_busy,
  input  logic [1:0]        victim_settled,
  input  logic [1:0]        victim_update_request,
  input  logic [1:0][2:0]   victim_level,
  input  logic [1:0][25:0]  victim_index,
  output logic [1:0]        victim_update_grant,
  output logic              victim_update_done,
  output logic              victim_update_buffer,
  output logic [63:0]       victim_update_counter,
  output logic              victim_overflow_valid,
  output logic [2:0]        victim_overflow_level,
  output logic [25:0]       victim_overflow_index,
  output logic [63:0]       victim_overflow_counter,
  input  logic [1:0]        victim_mac_request,
  input  logic [1:0][32:0]  victim_addr,
  input  logic [1:0][63:0]  victim_counter,
  output logic [1:0]        victim_mac_grant,
  output logic              victim_mac_done,
  output logic              victim_mac_buffer,
  output logic [63:0]       victim_mac_value,
  output logic [1:0]        victim_drop,
  output logic [1:0]        victim_pin,
  output logic              clean_valid,
  output logic [2:0]        clean_level,
  output logic [25:0]       clean_index,
  input  logic [1:0]        victim_unlink_request,
  output logic [1:0]        victim_unlink_grant,
  output logic [32:0]       station_query_addr,
  output logic              station_lookup,
  input  logic [1:0]        station_match,
  input  logic              overflow_full,
  output logic              overflow_release,
  input  logic [447:0]      overflow_line,
  output logic              wb_fill_request,
  output logic              wb_fill_buffer,
  output logic              wb_fill_handoff,
  output logic [7:0]        wb_fill_minor,
  output logic [32:0]       wb_fill_addr,
  output logic [63:0]       wb_fill_mac,
  input  logic              wb_fill_grant,
  input  logic              wb_idle,

  output logic              count_transition,
  output logic              count_overflow
);

  // table sizes and list elements
  localparam int NODES = 6;
  localparam int ENTRY_BITS = $clog2(NODES);
  localparam int QUEUE = 16;
  localparam int WALK_BASE = QUEUE;
  localparam int VICTIM_BASE = WALK_BASE + NODES;
  localparam int TOUCH_BASE = VICTIM_BASE + 2;
  localparam int ELEMENTS = TOUCH_BASE + 2;
  localparam logic [4:0] NIL = 5'd31;

  // node entries kept from west misses: the three ancestors of a leaf walk and the victims' entry
  localparam int WEST_RESERVE = 4;

  // node entries that only the parent update of a victim may take
  localparam int VICTIM_RESERVE = 1;
  localparam logic [3:0] RESTART_DELAY = 4'd15;

  // internal request contexts in req_id[7:5]
  localparam logic [2:0] CONTEXT_WALK = 3'd0;
  localparam logic [2:0] CONTEXT_VICTIM = 3'd1;
  localparam logic [2:0] CONTEXT_TOUCH = 3'd2;
  localparam logic [2:0] CONTEXT_INSTALL = 3'd3;
  localparam logic [2:0] CONTEXT_RELEASE = 3'd4;
  localparam logic [2:0] CONTEXT_ROOT = 3'd5;
  localparam logic [2:0] CONTEXT_UNLINK = 3'd6;
  localparam logic [2:0] CONTEXT_PURGE = 3'd7;

  // MAC contexts in ctx[4:3]
  localparam logic [1:0] MAC_FILL = 2'd0;
  localparam logic [1:0] MAC_VICTIM = 2'd1;

  localparam logic [2:0] SOURCE_ZERO = 3'd4;

  // a pending table entry
  typedef logic [ENTRY_BITS-1:0] entry_t;

  typedef enum logic [3:0] {
    NODE_WALK,
    NODE_FETCH,
    NODE_FETCHING,
    NODE_FILL,
    NODE_CHECK,
    NODE_CHECKING,
    NODE_INSTALL,
    NODE_INSTALLING,
    NODE_HELD,
    NODE_FAIL
  } node_state_t;

  typedef struct packed {
    logic        valid;
    node_state_t state;
    logic [2:0]  level;
    logic [25:0] index;
    logic [1:0]  source;
    logic        dirty;
    logic        walk_sent;
    logic [4:0]  head;
    logic [4:0]  tail;
    logic [4:0]  next;
    logic [4:0]  uncounted;
    logic [4:0]  sent;
    logic [4:0]  install_joins;
    logic        first;
    logic        broken;
    logic        overflow;
    logic        done_seen;
    logic [3:0]  timer;
    logic        urgent;
    logic        backed;
    logic        parent_known;
    entry_t      parent_entry;
    logic        fetch_hold;
    logic        linked;
    logic        shallow;
    logic        unlink_due;
    logic [1:0]  named_way;
    logic        parked;
    logic        turn;
    logic        quiet;
  } node_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_ADDRESS,
    FETCH_LOOKUP,
    FETCH_DECIDE,
    FETCH_WAIT
  } fetch_state_t;

  // a node as the bank names it, tag and set with its bank
  function automatic logic [28:0] node_key(input logic [2:0] level, input logic [25:0] index);
    return {level, index[25:8], index[7:0] ^ level_hash(level)};
  endfunction

  // node table and request queue
  node_t [NODES-1:0]       node;
  node_t [NODES-1:0]       node_n;
  logic [63:0]             node_counter [NODES];
  logic [NODES-1:0]        counter_write;
  logic [4:0]              element_next [ELEMENTS];
  logic [4:0]              element_next_n [ELEMENTS];
  logic [QUEUE-1:0]        queue_valid;
  logic [QUEUE-1:0]        queue_valid_n;
  logic [QUEUE-1:0]        queue_update;
  logic [7:0]              queue_id [QUEUE];
  logic [6:0]              queue_minor [QUEUE];
  logic [25:0]             queue_index [QUEUE];
  logic [QUEUE-1:0]        queue_counted;
  logic [QUEUE-1:0]        queue_counted_n;
  logic                    queue_write;
  logic [3:0]              queue_slot;
  logic [QUEUE-1:0]        slot_first;
  logic [4:0]              orphan_head;
  logic [4:0]              orphan_tail;
  logic [4:0]              orphan_head_n;
  logic [4:0]              orphan_tail_n;
  logic [QUEUE-1:0]        orphan_lead;
  logic [QUEUE-1:0]        orphan_lead_n;
  logic [4:0]              orphan_link [QUEUE];
  logic [4:0]              orphan_second;
  logic [4:0]              parked_head;
  logic [4:0]              parked_tail;
  logic [4:0]              parked_head_n;
  logic [4:0]              parked_tail_n;
  logic [4:0]              parked_second;
  logic [4:0]              orphan_link_n [QUEUE];
  logic [4:0]              chain_last [QUEUE];
  logic [4:0]              chain_last_n [QUEUE];
  logic [4:0]              chain_size [QUEUE];
  logic [4:0]              chain_size_n [QUEUE];

  // retries of internal requests that joined a node without an entry
  logic [NODES-1:0]        walk_retry;
  logic [NODES-1:0]        walk_retry_n;
  logic [1:0]              touch_busy;
  logic [1:0]              touch_busy_n;
  logic [1:0]              touch_retry;
  logic [1:0]              touch_retry_n;
  logic [1:0][2:0]         touch_level;
  logic [1:0][25:0]        touch_index;
  logic [3:0]              retry_timer;

  // resource counters
  logic [3:0]              reserved;
  logic [3:0]              reserved_n;
  logic [1:0]              installs_out;
  logic [1:0]              installs_out_n;
  logic [1:0]              mac_credits;
  logic                    line_locked;
  logic [2:0]              lock_count;
  logic [1:0]              victim_pinned;
  logic [1:0]              victim_pinned_n;
  entry_t [1:0]            fill_entry;
  logic [3:0]              free_nodes;
  logic [4:0]              free_queue;
  logic                    alloc_valid;
  logic [2:0]              alloc_level;
  logic [25:0]             alloc_index;
  logic                    urgent_room;

  // registered bank response
  logic                    response_valid;
  logic [1:0]              response_status;
  logic [1:0]              response_event;
  logic [2:0]              response_op;
  logic                    response_internal;
  logic                    response_replay;
  logic [7:0]              response_id;
  logic [6:0]              response_minor;
  logic [63:0]             response_counter;
  logic [2:0]              response_level;
  logic [25:0]             response_index;
  logic                    done_valid;
  logic [28:0]             done_key;

  // fetch address pipeline
  // Synthesis keeps these encodings, so that the netlist's state registers match the RTL's.
  (* fsm_encoding = "none" *) fetch_state_t fetch_state;
  fetch_state_t            fetch_state_n;
  entry_t                  fetch_entry;
  entry_t                  fetch_entry_n;
  logic [32:0]             fetch_address;
  logic [1:0]              fetch_level;
  logic [25:0]             fetch_index;

  // tree initialization
  logic [3:0][25:0]        level_count;
  logic                    root_request;
  logic                    root_grant;
  logic                    root_done;

  // overflow engine
  logic                    engine_touch_request;
  logic [2:0]              engine_touch_level;
  logic [25:0]             engine_touch_index;
  logic                    engine_touch_grant;
  logic                    engine_touch_result;
  logic                    engine_touch_miss;
  logic                    engine_station_request;
  logic [32:0]             engine_station_addr;
  logic                    engine_station_grant;
  logic                    engine_fetch_request;
  logic [32:0]             engine_fetch_addr;
  logic                    engine_fetch_grant;
  logic                    engine_fill;
  logic                    engine_return;
  logic                    engine_mac_request;
  logic                    engine_mac_buffer;
  logic                    engine_mac_new;
  logic [63:0]             engine_mac_counter;
  logic                    engine_mac_grant;
  logic                    engine_mac_result;
  logic                    engine_wb_request;
  logic                    engine_wb_buffer;
  logic                    engine_wb_handoff;
  logic [7:0]              engine_wb_minor;
  logic [63:0]             engine_wb_mac;
  logic [1:0]              engine_fill_release;
  logic                    engine_release_request;
  logic [3:0]              engine_release_entry;
  logic                    engine_release_grant;
  logic                    engine_release_listed;
  logic [2:0]              engine_release_level;
  logic [25:0]             engine_release_index;
  logic                    engine_fill_wait;
  logic                    engine_busy;
  logic                    overflow_listed;
  logic                    overflow_event;
  entry_t                  overflow_entry;

  // purge of a node that blocks a set
  logic                    purge_request;
  logic [2:0]              purge_level;
  logic [25:0]             purge_index;
  logic                    purge_grant;
  logic                    purge_busy;
  logic                    evict_answer;
  logic [1:0]              evict_gap;
  logic                    purge_quiet;
  logic                    purge_first;
  logic [NODES-1:0]        named_above;
  logic                    purge_start;
  logic                    turn_busy;
  logic                    turn_free;
  logic                    parked_waiting;
  logic                    parked_ready;

  // install in a quiet window after a refusal that named no way
  logic                    quiet_wanted;
  logic                    quiet_install;
  logic [2:0]              quiet_count;
  logic                    quiet_ready;

  // injection choice
  logic                    inject_load;
  logic                    inject_any;
  logic [2:0]              inject_op;
  logic [2:0]              inject_level;
  logic [25:0]             inject_index;
  logic [6:0]              inject_minor;
  logic [7:0]              inject_id;
  logic                    inject_internal;
  logic                    inject_replay;
  logic                    inject_first;
  logic [4:0]              inject_joins;
  logic                    inject_dirty;
  logic                    inject_pin;
  logic                    inject_complete;
  logic                    inject_update;
  logic                    inject_reserve;
  logic                    line_take;
  logic [2:0]              line_take_source;
  logic                    mac_take;
  logic [32:0]             mac_take_addr;
  logic [63:0]             mac_take_counter;
  logic [4:0]              mac_take_ctx;
  logic [2:0]              mac_take_source;
  logic                    mac_stage_valid;
  logic                    inject_clk;
  logic                    mac_clk;

  // node of the arriving bank response
  logic [2:0]  incoming_level;
  logic [25:0] incoming_index;
  logic [28:0] incoming_key;
  logic [25:0] incoming_leaf;
  logic [2:0]  incoming_entry;
  logic [3:0]  incoming_slot;
  logic [1:0]  incoming_status;
  logic [1:0]  incoming_event;
  logic [2:0]  incoming_op;
  logic        incoming_internal;
  logic        incoming_replay;
  logic [2:0]  incoming_context;

  always_comb begin
    logic [5:0]  set;
    logic [20:0] tag;
    logic [1:0]  bank;
    logic [7:0]  hash;
    set = 6'd0;
    tag = 21'd0;
    bank = 2'd0;
    incoming_entry = 3'd0;
    incoming_slot = 4'd0;
    incoming_status = 2'd0;
    incoming_event = 2'd0;
    incoming_op = 3'd0;
    incoming_internal = 1'b0;
    incoming_replay = 1'b0;
    incoming_context = 3'd0;
    // At most one bank answers, so the fields merge as a flat OR instead of a chain of multiplexers.
    for (int k = 0; k < 4; k++) begin
      set |= {6{bank_rsp_valid[k]}} & bank_rsp_set[k];
      tag |= {21{bank_rsp_valid[k]}} & bank_rsp_tag[k];
      bank |= {2{bank_rsp_valid[k]}} & 2'(k);
      incoming_entry |= {3{bank_rsp_valid[k]}} & 3'(bank_rsp_id[k]);
      incoming_slot |= {4{bank_rsp_valid[k]}} & 4'(bank_rsp_id[k]);
      incoming_status |= {2{bank_rsp_valid[k]}} & bank_rsp_status[k];
      incoming_event |= {2{bank_rsp_valid[k]}} & bank_rsp_event[k];
      incoming_op |= {3{bank_rsp_valid[k]}} & bank_rsp_op[k];
      incoming_internal |= bank_rsp_valid[k] && bank_rsp_internal[k];
      incoming_replay |= bank_rsp_valid[k] && bank_rsp_replay[k];
      incoming_context |= {3{bank_rsp_valid[k]}} & 3'(bank_rsp_id[k] >> 5);
    end
    hash = {set, bank} ^ level_hash(tag[20:18]);
    incoming_level = tag[20:18];
    incoming_index = {tag[17:0], hash};
    incoming_key = {tag, set, bank};
    incoming_leaf = {tag[17:0], set, bank};
  end

  // An install that replaced a clean line names that node, and the station keeps it until its parent's count is lowered.
  assign clean_valid = (|bank_rsp_valid) && (incoming_op == OP_INSTALL || incoming_op == OP_EVICT)
                    && incoming_event == EVENT_CLEAN_VICTIM;
  assign clean_level = incoming_level;
  assign clean_index = incoming_index;

  // merge the bank responses, at most one is valid
  always_ff @(posedge clk) begin
    response_status <= 2'd0;
    response_event <= 2'd0;
    response_op <= 3'd0;
    response_internal <= 1'b0;
    response_replay <= 1'b0;
    response_id <= 8'd0;
    response_minor <= 7'd0;
    response_counter <= 64'd0;
    for (int k = 0; k < 4; k++) begin
      if (bank_rsp_valid[k]) begin
        response_status <= bank_rsp_status[k];
        response_event <= bank_rsp_event[k];
        response_op <= bank_rsp_op[k];
        response_internal <= bank_rsp_internal[k];
        response_replay <= bank_rsp_replay[k];
        response_id <= bank_rsp_id[k];
        response_minor <= bank_rsp_minor[k];
        response_counter <= bank_rsp_counter[k];
      end
    end
    response_level <= incoming_level;
    response_index <= incoming_index;
  end

  // Read whether a lookup holds a reserved entry one cycle ahead. The flag is steady while the lookup is out.
  logic response_backed;

  always_ff @(posedge clk) begin
    response_backed <= (incoming_entry < 3'(NODES)) && node[incoming_entry].backed;
  end

  // Decode the response's list element and entry as it arrives, so that the table update starts from flops.
  logic [4:0]       context_element;
  logic [NODES-1:0] context_hit;
  logic [NODES-1:0] node_valid;

  always_comb begin
    for (int e = 0; e < NODES; e++) begin
      node_valid[e] = node[e].valid;
    end
  end

  always_ff @(posedge clk) begin
    case (incoming_context)
      CONTEXT_VICTIM: context_element <= 5'(VICTIM_BASE) + 5'(incoming_slot[0]);
      CONTEXT_TOUCH:  context_element <= 5'(TOUCH_BASE) + 5'(incoming_slot[0]);
      default:        context_element <= 5'(WALK_BASE) + 5'(incoming_slot);
    endcase
    for (int e = 0; e < NODES; e++) begin
      context_hit[e] <= incoming_slot == 4'(e);
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0]  set;
    logic [20:0] tag;
    logic [1:0]  bank;
    set = 6'd0;
    tag = 21'd0;
    bank = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (bank_seq_done_valid[k]) begin
        set = bank_seq_done_set[k];
        tag = bank_seq_done_tag[k];
        bank = 2'(k);
      end
    end
    done_key <= {tag, set, bank};
  end

  // Decode the response as it arrives, so that the table update starts from flops.
  logic response_hit;
  logic response_join;
  logic response_miss;
  logic internal_answer;
  logic install_done;
  logic west_queued;
  logic west_answered;
  logic internal_queued;

  always_ff @(posedge clk) begin
    logic arriving;
    logic waiting;
    logic answer;
    arriving = |bank_rsp_valid;
    waiting = incoming_status == STATUS_MISS || incoming_status == STATUS_JOIN;
    answer = arriving && incoming_internal && incoming_op != OP_INSTALL && incoming_op != OP_RELEASE
          && incoming_op != OP_UNLINK && incoming_op != OP_EVICT;
    if (!rst_n) begin
      response_hit <= 1'b0;
      response_join <= 1'b0;
      response_miss <= 1'b0;
      internal_answer <= 1'b0;
      install_done <= 1'b0;
      evict_answer <= 1'b0;
      west_queued <= 1'b0;
      west_answered <= 1'b0;
      internal_queued <= 1'b0;
    end else begin
      response_hit <= arriving && incoming_status == STATUS_HIT;
      response_join <= arriving && incoming_status == STATUS_JOIN;
      response_miss <= arriving && incoming_status == STATUS_MISS;
      internal_answer <= answer;
      install_done <= arriving && incoming_internal && incoming_op == OP_INSTALL && incoming_context == CONTEXT_INSTALL;
      evict_answer <= arriving && incoming_internal && incoming_op == OP_EVICT;
      west_queued <= arriving && !incoming_internal && !incoming_replay && waiting;
      west_answered <= arriving && !incoming_internal && !incoming_replay;
      internal_queued <= answer && !incoming_replay && waiting
                      && !(incoming_context == CONTEXT_TOUCH && incoming_status == STATUS_MISS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      done_valid <= 1'b0;
      count_transition <= 1'b0;
      count_overflow <= 1'b0;
    end else begin
      response_valid <= |bank_rsp_valid;
      done_valid <= |bank_seq_done_valid;
      count_transition <= response_valid && response_status == STATUS_HIT && response_event == EVENT_TRANSITION;
      count_overflow <= response_valid && response_status == STATUS_HIT && response_event == EVENT_OVERFLOW;
    end
  end

  // tree geometry and initialization
  koala_seq_init u_init (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_region_size  (cfg_region_size),
    .cfg_tree_base    (cfg_tree_base),
    .init_start       (init_start),
    .level_base       (level_base),
    .level_count      (level_count),
    .victim_busy      (victim_busy),
    .init_push        (init_push),
    .init_push_addr   (init_push_addr),
    .wb_idle          (wb_idle),
    .root_request     (root_request),
    .root_grant       (root_grant),
    .root_done        (root_done),
    .status_enabled   (status_enabled),
    .status_init_busy (status_init_busy)
  );

  // overflow re-MAC
  logic       mac_buffer_q;
  logic       mac_new_q;

  koala_seq_overflow u_overflow (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .level_base         (level_base),
    .level_count        (level_count),
    .region_base        (cfg_region_base),
    .event_valid        (overflow_event),
    .event_level        (response_level),
    .event_index        (response_index),
    .event_slot         (response_minor),
    .event_major        (response_counter[63:8]),
    .event_entry        ({1'b0, overflow_entry}),
    .event_listed       (overflow_listed),
    .overflow_full      (overflow_full),
    .overflow_release   (overflow_release),
    .overflow_line      (overflow_line),
    .touch_request      (engine_touch_request),
    .touch_level        (engine_touch_level),
    .touch_index        (engine_touch_index),
    .touch_grant        (engine_touch_grant),
    .touch_result_valid (engine_touch_result),
    .touch_result_miss  (engine_touch_miss),
    .station_request    (engine_station_request),
    .station_addr       (engine_station_addr),
    .station_grant      (engine_station_grant),
    .station_match      (station_match),
    .fetch_request      (engine_fetch_request),
    .fetch_addr         (engine_fetch_addr),
    .fetch_grant        (engine_fetch_grant),
    .fill_valid         (engine_fill),
    .return_valid       (engine_return),
    .fill_buffer        (fill_done_buffer),
    .mac_request        (engine_mac_request),
    .mac_buffer         (engine_mac_buffer),
    .mac_new            (engine_mac_new),
    .mac_counter        (engine_mac_counter),
    .counter_new        (mac_new_q),
    .counter_buffer     (mac_buffer_q),
    .mac_grant          (engine_mac_grant),
    .mac_result_valid   (engine_mac_result),
    .mac_result_buffer  (mac_out_ctx[0]),
    .mac_result_match   (mac_out_match),
    .mac_result_value   (mac_out_mac),
    .wb_request         (engine_wb_request),
    .wb_buffer          (engine_wb_buffer),
    .wb_handoff         (engine_wb_handoff),
    .wb_minor           (engine_wb_minor),
    .wb_mac             (engine_wb_mac),
    .wb_grant           (wb_fill_grant),
    .fill_release       (engine_fill_release),
    .release_request    (engine_release_request),
    .release_entry      (engine_release_entry),
    .release_listed     (engine_release_listed),
    .release_level      (engine_release_level),
    .release_index      (engine_release_index),
    .release_grant      (engine_release_grant),
    .fill_wait          (engine_fill_wait),
    .busy               (engine_busy)
  );

  assign wb_fill_request = engine_wb_request;
  assign wb_fill_buffer = engine_wb_buffer;
  assign wb_fill_handoff = engine_wb_handoff;
  assign wb_fill_minor = engine_wb_minor;
  assign wb_fill_addr = fill_buffer_addr[engine_wb_buffer];
  assign wb_fill_mac = engine_wb_mac;

  // lookups on the registered table
  logic             response_found;
  entry_t           response_entry;
  logic             has_free;
  entry_t           free_entry;
  logic [NODES-1:0] free_vector;
  logic             orphan_found;
  entry_t           orphan_entry;
  logic             lead_found;
  logic [3:0]       lead;
  logic [NODES-1:0] response_match;
  logic [NODES-1:0] orphan_match;
  logic [QUEUE-1:0] lead_match;
  logic [25:0]      orphan_index;
  logic [25:0]      parked_index;
  logic [NODES-1:0] done_match;
  logic [NODES-1:0] child_of_response;
  logic [NODES-1:0] child_next;
  logic [NODES-1:0] victim_copy;

  always_comb begin
    free_nodes = 4'd0;
    for (int e = 0; e < NODES; e++) begin
      free_nodes += 4'(!node[e].valid);
    end
    free_queue = 5'd0;
    for (int q = 0; q < QUEUE; q++) begin
      free_queue += 5'(!queue_valid[q]);
    end
    has_free = free_vector != '0;
    free_entry = first_set(free_vector);
    lead_found = 1'b0;
    lead = 4'd0;
    for (int q = 0; q < QUEUE; q++) begin
      if (queue_valid[q] && orphan_lead[q] && lead_match[q]) begin
        lead_found = 1'b1;
        lead = 4'(q);
      end
    end
    response_found = 1'b0;
    response_entry = '0;
    orphan_found = 1'b0;
    orphan_entry = '0;
    for (int e = 0; e < NODES; e++) begin
      if (node[e].valid && response_match[e]) begin
        response_found = 1'b1;
        response_entry = entry_t'(e);
      end
      if (node[e].valid && orphan_match[e]) begin
        orphan_found = 1'b1;
        orphan_entry = entry_t'(e);
      end
      done_match[e] = done_valid && node[e].valid && node_key(node[e].level, node[e].index) == done_key;
      child_of_response[e] = node[e].valid && child_next[e];
      victim_copy[e] = node[e].valid && node[e].level == victim_level[response_id[0]]
                    && node[e].index == victim_index[response_id[0]];
    end
  end

  // Compare every entry with the arriving response one cycle ahead, so that an overflow's children are known from
  // flops. A free entry takes this cycle's allocation fields, so it is compared with those.
  always_ff @(posedge clk) begin
    logic [2:0]  level;
    logic [25:0] index;
    for (int e = 0; e < NODES; e++) begin
      level = node[e].valid ? node[e].level : alloc_level;
      index = node[e].valid ? node[e].index : alloc_index;
      child_next[e] <= (level + 3'd1 == incoming_level) && (index[25:7] == incoming_index[18:0])
                    && (incoming_index[25:19] == 7'd0);
    end
  end

  // Free entries come from flops as well: those free last cycle and not allocated then. An entry retired last
  // cycle joins one cycle later, which the margin below leaves out in the same way.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_vector <= '1;
    end else begin
      for (int e = 0; e < NODES; e++) begin
        free_vector[e] <= !node[e].valid && !(alloc_valid && free_entry == entry_t'(e));
      end
    end
  end

  // Take the margin of free entries from flops. It is last cycle's margin less that cycle's allocation and
  // reservation, which is never more than the true margin, since entries freed since then are only left out.
  logic [1:0] margin_taken;

  // Keep the margin as thresholds, so that a test of margin > k is one lookup of bit k + margin_taken.
  logic [7:0] margin_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      margin_taken <= 2'd0;
      margin_over <= '0;
    end else begin
      margin_taken <= 2'(alloc_valid) + 2'(inject_reserve);
      for (int k = 0; k < 8; k++) begin
        margin_over[k] <= 5'(free_nodes) > 5'(reserved) + 5'(k);
      end
    end
  end

  function automatic logic margin_above(input logic [2:0] threshold);
    return margin_over[threshold + 3'(margin_taken)];
  endfunction

  // A leaf miss may also take an entry while more than one is free, when no other entry can still need a new one. A
  // walk node needs none once its lookup is queued behind a pending parent or it holds its parent's count. Such a
  // shallow leaf looks up its parent without a reserved entry until the margin allows one.
  logic [NODES-1:0] needs_entry;
  logic             shallow_room;

  always_comb begin
    for (int e = 0; e < NODES; e++) begin
      needs_entry[e] = node[e].valid && node[e].state == NODE_WALK && !node[e].linked && !node[e].parent_known
                    && !node[e].parked;
    end
    shallow_room = margin_above(3'd1) && needs_entry == '0 && reserved == 4'd0;
  end
  assign line_free = !line_locked || (lock_count == 3'd1);
  assign inject_load = !inj_valid || inj_ready;

  // response decode
  logic [2:0]  context_kind;
  logic [3:0]  context_index;
  entry_t      context_entry;
  logic        install_refused;
  logic        retried;
  logic        replay_listed;
  logic        remove_response;
  logic        break_response;
  logic        deliver;
  logic        deliver_walk;
  logic        lookup_counted;
  logic        chain_append;
  logic        lead_create;
  logic        walk_retry_set;
  logic        walk_reprobe;
  logic        walk_unbacked;
  logic        walk_linked;
  entry_t      walk_parent;
  logic        alloc_urgent;
  logic        alloc_shallow;
  logic        touch_retry_set;
  logic        table_busy;

  // one append and one allocation a cycle
  logic        append_valid;
  entry_t      append_entry;
  logic [4:0]  append_element;
  logic [4:0]  append_last;
  logic [4:0]  append_count;
  logic        alloc_element_valid;
  logic [4:0]  alloc_element;
  logic [4:0]  alloc_last;
  logic [4:0]  alloc_count;
  logic        alloc_miss;
  logic        alloc_overflow;
  logic        orphan_pop;
  logic        parked_pop;
  logic        alloc_turn;

  // a parked leaf whose requests move to the parked list
  logic [NODES-1:0] want_stow;
  logic        stow;
  entry_t      stow_entry;

  always_comb begin
    logic lower_full;
    context_kind = response_id[7:5];
    context_index = response_id[3:0];
    context_entry = response_id[ENTRY_BITS-1:0];

    install_refused = install_done && response_status == STATUS_NO_WAY;
    root_done = response_valid && response_internal && response_op == OP_INSTALL && context_kind == CONTEXT_ROOT
             && response_hit;

    // retried internal requests sit in no list
    retried = response_internal && ((context_kind == CONTEXT_WALK && (walk_retry & context_hit & node_valid) != '0)
                                    || (context_kind == CONTEXT_TOUCH && touch_retry[context_index[0]]));
    replay_listed = response_valid && response_replay && !retried && response_found
                 && !(response_internal && context_kind == CONTEXT_RELEASE);
    remove_response = replay_listed && response_hit;
    break_response = replay_listed && !response_hit;

    deliver = internal_answer && response_hit;
    lookup_counted = response_valid && response_internal && response_op == OP_LOOKUP && context_kind == CONTEXT_WALK
                  && (response_hit || response_join);
    deliver_walk = deliver && context_kind == CONTEXT_WALK;
    victim_update_done = deliver && context_kind == CONTEXT_VICTIM;
    victim_update_buffer = context_index[0];
    victim_update_counter = response_counter;
    engine_touch_result = internal_answer && !response_replay && context_kind == CONTEXT_TOUCH;
    engine_touch_miss = engine_touch_result && response_miss;

    queue_write = west_queued;
    queue_slot = 4'd0;
    for (int q = QUEUE - 1; q >= 0; q--) begin
      if (!queue_valid[q]) begin
        queue_slot = 4'(q);
      end
    end

    // the same choice as a one-hot vector for the queue's clock gates
    lower_full = 1'b1;
    for (int q = 0; q < QUEUE; q++) begin
      slot_first[q] = !queue_valid[q] && lower_full;
      lower_full &= queue_valid[q];
    end
    slot_first[0] |= lower_full;

    append_valid = 1'b0;
    append_entry = response_entry;
    append_element = context_element;
    append_last = context_element;
    append_count = 5'(response_miss);
    alloc_valid = 1'b0;
    alloc_level = response_level;
    alloc_index = response_index;
    alloc_element_valid = 1'b1;
    alloc_element = context_element;
    alloc_last = context_element;
    alloc_count = 5'(response_miss);
    alloc_miss = response_miss;
    chain_append = 1'b0;
    lead_create = 1'b0;
    alloc_overflow = 1'b0;
    walk_retry_set = 1'b0;
    walk_reprobe = 1'b0;
    walk_unbacked = context_kind == CONTEXT_WALK && !response_backed;
    touch_retry_set = 1'b0;

    // An internal request that joined a node without an entry is retried alone, except an update, whose refused overflow
    // needs a release. A lookup sent without a reserved entry takes none when it misses and is sent again later.
    if (internal_queued) begin
      if (response_found) begin
        append_valid = 1'b1;
      end else if (context_kind == CONTEXT_VICTIM || (response_miss && !walk_unbacked)) begin
        alloc_valid = 1'b1;
      end else if (response_miss) begin
        walk_reprobe = 1'b1;
      end else if (context_kind == CONTEXT_WALK) begin
        walk_retry_set = 1'b1;
      end else begin
        touch_retry_set = 1'b1;
      end
    end
    walk_linked = internal_queued && context_kind == CONTEXT_WALK && (response_found || (response_miss && !walk_unbacked));
    walk_parent = response_found ? response_entry : free_entry;
    alloc_urgent = internal_queued && context_kind == CONTEXT_VICTIM;
    alloc_shallow = !margin_above(3'(WEST_RESERVE));
    alloc_turn = internal_queued && context_kind == CONTEXT_WALK && node[context_entry].turn;

    // A leaf has at most one orphan, and its later requests chain behind it, so a leaf never has an orphan and an entry at once.
    if (west_queued) begin
      append_element = 5'(queue_slot);
      append_last = 5'(queue_slot);
      alloc_element = 5'(queue_slot);
      alloc_last = 5'(queue_slot);
      if (lead_found) begin
        chain_append = 1'b1;
      end else if (response_found) begin
        append_valid = 1'b1;
      end else if (orphan_head == NIL && !(parked_head != NIL && turn_free) && has_free
                   && (margin_above(3'(WEST_RESERVE)) || shallow_room)) begin
        alloc_valid = 1'b1;
      end else begin
        lead_create = 1'b1;
      end
    end

    // an overflow holds its node until every child is re-MACed
    overflow_event = response_hit && response_event == EVENT_OVERFLOW;
    overflow_entry = response_found ? response_entry : free_entry;
    victim_overflow_valid = overflow_event;
    victim_overflow_level = response_level;
    victim_overflow_index = response_index;
    victim_overflow_counter = {response_counter[63:8], 8'd0};
    // The overflowed node takes an entry on the terms of a west miss. Without one, its joined requests wait in entries
    // of their own and the re-MAC sends the release itself.
    overflow_listed = response_found || margin_above(3'(WEST_RESERVE));
    if (overflow_event && !response_found && margin_above(3'(WEST_RESERVE))) begin
      alloc_valid = 1'b1;
      alloc_overflow = 1'b1;
      alloc_element_valid = 1'b0;
    end

    table_busy = append_valid || alloc_valid || west_queued;

    // Move a parked leaf's requests to the parked list, or else the oldest parked orphan and its chain into a new
    // entry with the turn, or else the oldest orphan. Ordinary orphans pass parked ones that wait for the turn, and a
    // leaf has one orphan at most, so the order of each leaf holds.
    stow = !table_busy && want_stow != '0;
    stow_entry = first_set(want_stow);
    orphan_pop = 1'b0;
    parked_pop = 1'b0;
    parked_ready = parked_head != NIL && turn_free && has_free && (margin_above(3'(WEST_RESERVE)) || shallow_room);
    if (!table_busy && !stow && parked_ready) begin
      alloc_valid = 1'b1;
      alloc_turn = 1'b1;
      alloc_level = 3'd0;
      alloc_index = parked_index;
      alloc_element = parked_head;
      alloc_last = chain_last[parked_head[3:0]];
      alloc_count = chain_size[parked_head[3:0]];
      alloc_miss = 1'b1;
      parked_pop = 1'b1;
    end else if (!table_busy && !stow && orphan_head != NIL) begin
      alloc_turn = 1'b0;
      if (orphan_found) begin
        append_valid = 1'b1;
        append_entry = orphan_entry;
        append_element = orphan_head;
        append_last = chain_last[orphan_head[3:0]];
        append_count = queue_counted[orphan_head[3:0]] ? 5'd0 : chain_size[orphan_head[3:0]];
        orphan_pop = 1'b1;
      end else if (has_free && (margin_above(3'(WEST_RESERVE)) || shallow_room)) begin
        alloc_valid = 1'b1;
        alloc_level = 3'd0;
        alloc_index = orphan_index;
        alloc_element = orphan_head;
        alloc_last = chain_last[orphan_head[3:0]];
        alloc_count = queue_counted[orphan_head[3:0]] ? 5'd0 : chain_size[orphan_head[3:0]];
        alloc_miss = !queue_counted[orphan_head[3:0]];
        orphan_pop = 1'b1;
      end
    end
  end

  // element links after this cycle's append or allocation
  // Decode every candidate address from flops and let the late choice only select, so that the links do not wait
  // for the address of the chosen write.
  logic [4:0] orphan_last;
  logic [4:0] parked_last;

  assign orphan_last = chain_last[orphan_head[3:0]];
  assign parked_last = chain_last[parked_head[3:0]];

  always_comb begin
    logic last_here;
    logic tail_here;
    for (int x = 0; x < ELEMENTS; x++) begin
      if (orphan_pop) begin
        last_here = orphan_last == 5'(x);
      end else if (parked_pop) begin
        last_here = parked_last == 5'(x);
      end else if (west_queued) begin
        last_here = 5'(queue_slot) == 5'(x);
      end else begin
        last_here = context_element == 5'(x);
      end
      tail_here = 1'b0;
      for (int e = 0; e < NODES; e++) begin
        tail_here |= append_entry == entry_t'(e) && node[e].head != NIL && node[e].tail == 5'(x);
      end
      element_next_n[x] = element_next[x];
      if (append_valid && last_here) begin
        element_next_n[x] = NIL;
      end
      if (append_valid && tail_here) begin
        element_next_n[x] = append_element;
      end
      if (alloc_valid && alloc_element_valid && last_here) begin
        element_next_n[x] = NIL;
      end
      if (chain_append && 5'(queue_slot) == 5'(x)) begin
        element_next_n[x] = NIL;
      end
      if (chain_append && chain_last[lead] == 5'(x)) begin
        element_next_n[x] = 5'(queue_slot);
      end
      if (lead_create && 5'(queue_slot) == 5'(x)) begin
        element_next_n[x] = NIL;
      end
    end
  end

  // fetch address pipeline: pick, add, look up the writeback station, then decide on its registered answer
  logic       fetch_pick_valid;
  entry_t     fetch_pick;
  logic       fetch_station;
  logic       fetch_pushed;
  logic       fetch_defer;

  // pick urgent nodes first, and leave a node that waits for a victim to settle alone until the retry tick
  always_comb begin
    logic       urgent_valid;
    entry_t     urgent_pick;
    fetch_pick_valid = 1'b0;
    fetch_pick = '0;
    urgent_valid = 1'b0;
    urgent_pick = '0;
    for (int e = NODES - 1; e >= 0; e--) begin
      if (node[e].valid && node[e].state == NODE_FETCH && !node[e].fetch_hold) begin
        fetch_pick_valid = 1'b1;
        fetch_pick = entry_t'(e);
        if (node[e].urgent) begin
          urgent_valid = 1'b1;
          urgent_pick = entry_t'(e);
        end
      end
    end
    if (urgent_valid) begin
      fetch_pick = urgent_pick;
    end
    fetch_state_n = fetch_state;
    fetch_entry_n = fetch_entry;
    fetch_station = 1'b0;
    fetch_defer = 1'b0;
    fetch_pushed = 1'b0;
    fetch_push = 1'b0;
    fetch_push_addr = fetch_address;
    fetch_push_tag = {2'b00, fetch_entry};
    station_query_addr = fetch_address;
    engine_station_grant = 1'b0;
    engine_fetch_grant = 1'b0;
    case (fetch_state)
      FETCH_IDLE: begin
        if (fetch_pick_valid) begin
          fetch_entry_n = fetch_pick;
          fetch_state_n = FETCH_ADDRESS;
        end
      end
      FETCH_ADDRESS: begin
        fetch_state_n = FETCH_LOOKUP;
      end
      FETCH_LOOKUP: begin
        fetch_state_n = FETCH_DECIDE;
      end
      FETCH_DECIDE: begin
        if (node[fetch_entry].state != NODE_FETCHING) begin
          fetch_state_n = FETCH_IDLE;
        end else if (station_match != 2'b00) begin
          // A pinned buffer stays busy until the install that takes its line, so a line is taken from the station
          // only from a victim whose parent update is done and while a buffer is free for that install.
          fetch_station = victim_settled[station_match[1]] && !victim_pinned[station_match[1]] && urgent_room;
          fetch_defer = !fetch_station;
          fetch_state_n = FETCH_IDLE;
        end else if (fetch_push_ready) begin
          fetch_pushed = 1'b1;
          fetch_push = 1'b1;
          fetch_state_n = FETCH_IDLE;
        end else begin
          fetch_state_n = FETCH_WAIT;
        end
      end

      // A full fetch queue is waited out without a new lookup, so that the writeback port stays open.
      FETCH_WAIT: begin
        if (node[fetch_entry].state != NODE_FETCHING) begin
          fetch_state_n = FETCH_IDLE;
        end else if (fetch_push_ready) begin
          fetch_pushed = 1'b1;
          fetch_push = 1'b1;
          fetch_state_n = FETCH_IDLE;
        end
      end

      default: begin
        fetch_state_n = FETCH_IDLE;
      end
    endcase

    // the overflow engine takes the lookup port and the fetch queue when the pipeline leaves them free
    if (fetch_state != FETCH_LOOKUP) begin
      station_query_addr = engine_station_addr;
      engine_station_grant = engine_station_request;
    end
    if (fetch_state != FETCH_DECIDE && fetch_state != FETCH_WAIT) begin
      if (engine_fetch_request && fetch_push_ready) begin
        engine_fetch_grant = 1'b1;
        fetch_push = 1'b1;
        fetch_push_addr = engine_fetch_addr;
        fetch_push_tag = TAG_ENGINE_FETCH;
      end
    end
  end

  assign station_lookup = (fetch_state == FETCH_LOOKUP) || engine_station_grant;

  // choose one operation for the router
  typedef enum logic [3:0] {
    INJECT_NONE,
    INJECT_COMPLETE,
    INJECT_UNLINK,
    INJECT_ROOT,
    INJECT_INSTALL,
    INJECT_RELEASE,
    INJECT_ENGINE_RELEASE,
    INJECT_MEND,
    INJECT_REPLAY,
    INJECT_VICTIM,
    INJECT_WALK,
    INJECT_PROBE,
    INJECT_RETRY_WALK,
    INJECT_RETRY_TOUCH,
    INJECT_TOUCH,
    INJECT_EVICT
  } inject_kind_t;

  logic         inject_fire;
  entry_t       inject_entry;
  logic         unlink_victim;
  entry_t       unlink_entry;
  logic         unlink_entry_grant;

  // The choice is made from the table's flops one cycle ahead, and applied only if it still holds then.
  inject_kind_t choice_kind;
  inject_kind_t choice_kind_q;
  entry_t       choice_entry;
  entry_t       choice_entry_q;
  logic [INJECT_EVICT:0] holds;
  logic [INJECT_EVICT:0] fire;
  logic         install_waiting;
  logic         install_room;

  // Operations paced by the retry tick take turns: probes, walk retries and touch retries in one rotation.
  localparam int TICK_CANDIDATES = 2 * NODES + 2;
  typedef logic [$clog2(TICK_CANDIDATES)-1:0] tick_index_t;
  logic [TICK_CANDIDATES-1:0] tick_wants;
  tick_index_t  tick_turn;
  tick_index_t  tick_pick;
  tick_index_t  tick_fired;
  logic         tick_found;
  logic         tick_fire;
  logic         tick_owed;
  logic         tick_open;
  logic         tick_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_kind_q <= INJECT_NONE;
    end else begin
      choice_kind_q <= choice_kind;
    end
    choice_entry_q <= choice_entry;
  end
  logic [4:0]   inject_element;
  logic         inject_victim;
  logic         inject_touch_slot;
  logic [NODES-1:0] want_complete;
  logic [NODES-1:0] want_install;
  logic [NODES-1:0] want_release;
  logic [NODES-1:0] want_replay;
  logic [NODES-1:0] want_walk;
  logic [NODES-1:0] want_probe;
  logic [NODES-1:0] want_retry;
  logic [NODES-1:0] want_sweep;
  logic [NODES-1:0] want_give_back;
  logic [NODES-1:0] want_unlink;
  logic [1:0]       want_victim;
  logic             want_engine_release;
  logic             mend_pending;
  logic [NODES-1:0] install_allowed;
  logic             ordinary_room;
  logic             station_room;
  logic             fill_contended;

  function automatic entry_t first_set(input logic [NODES-1:0] wants);
    entry_t index;
    index = '0;
    for (int e = NODES - 1; e >= 0; e--) begin
      if (wants[e]) begin
        index = entry_t'(e);
      end
    end
    return index;
  endfunction

  // Every install and evict claims a victim buffer until its answer, and a pinned victim claims one for its own
  // install. An ordinary install leaves one more free unless no victim waits for an install, so that the install a
  // waiting victim needs always finds one. A victim whose parent update joined a held or blocked node waits for no
  // install.
  logic [NODES-1:0] station_install;
  logic             victims_settled;
  logic [1:0]       victim_parked;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (!rst_n || !victim_busy[v]) begin
        victim_parked[v] <= 1'b0;
      end else if (internal_answer && !response_replay && context_kind == CONTEXT_VICTIM && context_index[0] == 1'(v)) begin
        victim_parked[v] <= response_join;
      end
    end
  end

  always_comb begin
    logic       free_two;
    logic       free_one;
    logic       free_none;
    logic [2:0] station_count;
    logic       station_some;
    logic       station_two_plus;
    logic       station_three_plus;
    logic       claims_none;
    logic       claims_up_to_one;
    logic       claims_up_to_two;

    // Count the claims as a sum, since a chain of thresholds across the table adds a gate pair per entry.
    station_count = 3'd0;
    for (int e = 0; e < NODES; e++) begin
      station_install[e] = node[e].valid && node[e].state == NODE_INSTALL && node[e].source[1];
      station_count = station_count + 3'(station_install[e]);
    end
    station_some = station_count != 3'd0;
    station_two_plus = station_count >= 3'd2;
    station_three_plus = station_count >= 3'd3;
    claims_none = installs_out == 2'd0 && !station_some;
    claims_up_to_one = (installs_out == 2'd0 && !station_two_plus) || (installs_out == 2'd1 && !station_some);
    claims_up_to_two = (installs_out == 2'd0 && !station_three_plus) || (installs_out == 2'd1 && !station_two_plus)
                    || (installs_out == 2'd2 && !station_some);
    free_two = !victim_busy[0] && !victim_busy[1];
    free_one = victim_busy[0] != victim_busy[1];
    free_none = victim_busy[0] && victim_busy[1];
    victims_settled = (!victim_busy[0] || ((victim_settled[0] || victim_parked[0]) && !victim_pinned[0]))
                   && (!victim_busy[1] || ((victim_settled[1] || victim_parked[1]) && !victim_pinned[1]));
    urgent_room = (free_two && claims_up_to_one) || (free_one && claims_none);
    ordinary_room = (free_two && claims_none) || (urgent_room && victims_settled);
    station_room = (free_two && claims_up_to_two) || (free_one && claims_up_to_one) || (free_none && claims_none);
  end

  always_comb begin
    logic [2:0] parent_level;
    logic       urgent_fetch;
    urgent_fetch = 1'b0;
    for (int e = 0; e < NODES; e++) begin
      urgent_fetch |= node[e].valid && node[e].urgent
                    && (node[e].state == NODE_FETCH || node[e].state == NODE_FETCHING || node[e].state == NODE_FILL);
    end
    fill_contended = (fill_busy == 2'b11) && (urgent_fetch || engine_fill_wait);
    for (int e = 0; e < NODES; e++) begin
      parent_level = node[e].level + 3'd1;
      want_complete[e] = node[e].valid && node[e].state == NODE_FAIL && node[e].head != NIL && node[e].head < 5'(QUEUE);
      want_sweep[e] = node[e].valid && node[e].head != NIL
                   && ((node[e].state == NODE_FAIL && node[e].head >= 5'(QUEUE))
                       || (node[e].parked && node[e].level != 3'd0 && node[e].head >= 5'(WALK_BASE)
                           && node[e].head < 5'(VICTIM_BASE)));
      want_stow[e] = node[e].valid && node[e].parked && node[e].level == 3'd0 && node[e].state == NODE_WALK
                  && node[e].head != NIL && node[e].head < 5'(QUEUE) && !node[e].linked && !node[e].unlink_due;
      want_unlink[e] = node[e].valid && node[e].linked && (node[e].state == NODE_FAIL || node[e].unlink_due);
      install_allowed[e] = node[e].source[1] ? station_room : node[e].urgent ? urgent_room : ordinary_room;
      want_install[e] = node[e].valid && node[e].state == NODE_INSTALL && install_allowed[e]
                     && (!node[e].quiet || quiet_ready)
                     && !(purge_first && !node[e].source[1] && !node[e].urgent);
      want_give_back[e] = node[e].valid && node[e].state == NODE_INSTALL && !node[e].source[1] && !install_allowed[e]
                       && fill_contended;
      want_release[e] = node[e].valid && node[e].state == NODE_HELD && node[e].sent == 5'd0
                     && ((node[e].overflow && engine_release_request && engine_release_entry == 4'(e))
                         || (!node[e].overflow && node[e].broken && overflow_permit
                             && (node[e].timer == 4'd0 || node[e].done_seen)));
      want_replay[e] = node[e].valid && node[e].state == NODE_HELD && !node[e].broken && !node[e].overflow
                    && node[e].next != NIL;
      // A lookup reserves an entry for its parent only while the rest of the walk and the victims' entry still fit. A
      // node that holds its parent's count finds the parent cached and reserves none. The walk of a node that a
      // waiting victim needs, and of a shallow leaf, may look up without one, at the retry pace.
      want_walk[e] = node[e].valid && node[e].state == NODE_WALK && !node[e].walk_sent && !node[e].unlink_due
                  && !node[e].parked
                  && ((parent_level == ROOT_LEVEL) || node[e].linked || margin_above(3'd4 - parent_level));
      want_probe[e] = node[e].valid && node[e].state == NODE_WALK && !node[e].walk_sent && !node[e].unlink_due
                   && !node[e].parked
                   && (node[e].urgent || node[e].shallow);
      want_retry[e] = walk_retry[e] && node[e].valid && node[e].state == NODE_WALK;
    end
    for (int v = 0; v < 2; v++) begin
      want_victim[v] = victim_update_request[v] && margin_above(3'(VICTIM_RESERVE) - 3'd1);
    end
    want_engine_release = engine_release_request && !engine_release_listed;

    // Pick the next tick-paced operation at or after the turn.
    // A node whose reserved lookup may go is left out of the ring, so that a probe never goes ahead of it.
    tick_wants = {touch_retry, want_retry, want_probe & ~want_walk};
    tick_found = 1'b0;
    tick_pick = '0;
    for (int k = TICK_CANDIDATES - 1; k >= 0; k--) begin
      int candidate;
      candidate = int'(tick_turn) + k;
      if (candidate >= TICK_CANDIDATES) begin
        candidate -= TICK_CANDIDATES;
      end
      if (tick_wants[candidate]) begin
        tick_found = 1'b1;
        tick_pick = tick_index_t'(candidate);
      end
    end

    // A tick whose operation did not go stays owed, and an owed tick goes ahead of every other kind. At most one
    // tick-paced operation goes every 16 cycles, so the others lose little.
    tick_open = retry_timer == 4'd1 || tick_owed;
    tick_ready = retry_timer == 4'd0 || tick_owed;

    choice_kind = INJECT_NONE;
    choice_entry = '0;
    if (tick_open && tick_found) begin
      if (int'(tick_pick) < NODES) begin
        choice_kind = INJECT_PROBE;
        choice_entry = entry_t'(tick_pick);
      end else if (int'(tick_pick) < 2 * NODES) begin
        choice_kind = INJECT_RETRY_WALK;
        choice_entry = entry_t'(int'(tick_pick) - NODES);
      end else begin
        choice_kind = INJECT_RETRY_TOUCH;
        choice_entry = entry_t'(int'(tick_pick) - 2 * NODES);
      end
    end else if (want_complete != '0) begin
      choice_kind = INJECT_COMPLETE;
      choice_entry = first_set(want_complete);
    end else if (victim_unlink_request != 2'b00 || want_unlink != '0) begin
      choice_kind = INJECT_UNLINK;
    end else if (root_request && line_free) begin
      choice_kind = INJECT_ROOT;
    end else if (want_install != '0 && line_free && evict_gap == 2'd0) begin
      choice_kind = INJECT_INSTALL;
      choice_entry = first_set(want_install);
    end else if (want_release != '0) begin
      choice_kind = INJECT_RELEASE;
      choice_entry = first_set(want_release);
    end else if (want_engine_release) begin
      choice_kind = INJECT_ENGINE_RELEASE;
    end else if (mend_pending) begin
      choice_kind = INJECT_MEND;
    end else if (want_replay != '0) begin
      choice_kind = INJECT_REPLAY;
      choice_entry = first_set(want_replay);
    end else if (want_victim != 2'b00) begin
      choice_kind = INJECT_VICTIM;
    end else if (want_walk != '0) begin
      choice_kind = INJECT_WALK;
      choice_entry = first_set(want_walk);
    end else if (engine_touch_request && touch_busy != 2'b11) begin
      choice_kind = INJECT_TOUCH;
    end else if (purge_request && line_free && evict_gap == 2'd0) begin
      choice_kind = INJECT_EVICT;
    end

    // The victim buffers are the slowest condition, so an install's own state is checked apart from them.
    install_waiting = node[choice_entry_q].valid && node[choice_entry_q].state == NODE_INSTALL && line_free
                   && (!node[choice_entry_q].quiet || quiet_ready);
    if (node[choice_entry_q].source[1]) begin
      install_room = station_room;
    end else if (node[choice_entry_q].urgent) begin
      install_room = urgent_room;
    end else begin
      install_room = ordinary_room;
    end

    // apply last cycle's choice if it still holds
    holds = '0;
    holds[INJECT_COMPLETE] = want_complete[choice_entry_q];
    holds[INJECT_UNLINK] = victim_unlink_request != 2'b00 || want_unlink != '0;
    holds[INJECT_ROOT] = root_request && line_free;
    holds[INJECT_INSTALL] = install_waiting && install_room && evict_gap == 2'd0;
    holds[INJECT_RELEASE] = want_release[choice_entry_q];
    holds[INJECT_REPLAY] = want_replay[choice_entry_q];
    holds[INJECT_VICTIM] = want_victim != 2'b00;
    holds[INJECT_ENGINE_RELEASE] = want_engine_release;
    holds[INJECT_MEND] = mend_pending;
    holds[INJECT_WALK] = want_walk[choice_entry_q];
    holds[INJECT_PROBE] = tick_ready && want_probe[choice_entry_q];
    holds[INJECT_RETRY_WALK] = tick_ready && want_retry[choice_entry_q];
    holds[INJECT_RETRY_TOUCH] = tick_ready && touch_retry[choice_entry_q[0]];
    holds[INJECT_TOUCH] = engine_touch_request && touch_busy != 2'b11;
    holds[INJECT_EVICT] = purge_request && line_free && evict_gap == 2'd0 && ordinary_room;

    // Grant each kind on its own, so that only an install and an evict wait for the victim buffers.
    for (int k = 0; k <= INJECT_EVICT; k++) begin
      fire[k] = inject_load && choice_kind_q == inject_kind_t'(k) && holds[k];
    end
    inject_fire = fire != '0;
    tick_fire = fire[INJECT_PROBE] || fire[INJECT_RETRY_WALK] || fire[INJECT_RETRY_TOUCH];
    if (choice_kind_q == INJECT_PROBE) begin
      tick_fired = tick_index_t'(choice_entry_q);
    end else if (choice_kind_q == INJECT_RETRY_WALK) begin
      tick_fired = tick_index_t'(int'(choice_entry_q) + NODES);
    end else begin
      tick_fired = tick_index_t'(int'(choice_entry_q[0]) + 2 * NODES);
    end
    inject_entry = choice_entry_q;
    inject_victim = !want_victim[0];
    unlink_victim = !victim_unlink_request[0];
    unlink_entry = first_set(want_unlink);
    inject_touch_slot = (choice_kind_q == INJECT_RETRY_TOUCH) ? choice_entry_q[0] : touch_busy[0];
    inject_element = node[inject_entry].next;
  end

  // fields of the chosen operation
  always_comb begin
    logic [4:0] element;
    element = inject_element;
    inject_any = inject_fire;
    inject_op = OP_VERIFY;
    inject_level = node[inject_entry].level;
    inject_index = node[inject_entry].index;
    inject_minor = node[inject_entry].index[6:0];
    inject_id = 8'd0;
    inject_internal = 1'b1;
    inject_replay = 1'b0;
    inject_first = 1'b0;
    inject_joins = 5'd0;
    inject_dirty = 1'b0;
    inject_pin = 1'b0;
    inject_complete = 1'b0;
    inject_update = 1'b0;
    inject_reserve = 1'b0;
    line_take = 1'b0;
    line_take_source = SOURCE_ZERO;
    root_grant = 1'b0;
    engine_release_grant = 1'b0;
    engine_touch_grant = 1'b0;
    purge_grant = 1'b0;
    victim_update_grant = 2'b00;
    victim_unlink_grant = 2'b00;
    unlink_entry_grant = 1'b0;

    // The fields follow the registered choice, and only the grants wait for it to hold.
    case (choice_kind_q)
      INJECT_COMPLETE: begin
        inject_complete = 1'b1;
        inject_internal = 1'b0;
        inject_id = queue_id[node[inject_entry].head[3:0]];
        inject_update = queue_update[node[inject_entry].head[3:0]];
      end
      // Lower the child count of the parent of a victim that left, or of a node that failed its check.
      INJECT_UNLINK: begin
        inject_op = OP_UNLINK;
        inject_id = {CONTEXT_UNLINK, 5'd0};
        if (victim_unlink_request != 2'b00) begin
          inject_level = victim_level[unlink_victim] + 3'd1;
          inject_index = 26'(victim_index[unlink_victim] >> 7);
          inject_minor = 7'(victim_index[unlink_victim]);
          victim_unlink_grant[unlink_victim] = fire[INJECT_UNLINK];
        end else begin
          inject_level = node[unlink_entry].level + 3'd1;
          inject_index = 26'(node[unlink_entry].index[25:7]);
          inject_minor = node[unlink_entry].index[6:0];
          unlink_entry_grant = fire[INJECT_UNLINK];
        end
      end
      INJECT_ROOT: begin
        inject_op = OP_INSTALL;
        inject_level = ROOT_LEVEL;
        inject_index = 26'd0;
        inject_pin = 1'b1;
        inject_id = {CONTEXT_ROOT, 5'd0};
        line_take = fire[INJECT_ROOT];
        root_grant = fire[INJECT_ROOT];
      end
      INJECT_INSTALL: begin
        inject_op = OP_INSTALL;
        inject_minor = {5'd0, node[inject_entry].named_way};
        inject_joins = node[inject_entry].uncounted;
        inject_dirty = node[inject_entry].dirty || (overflow_event && child_of_response[inject_entry]);
        inject_id = {CONTEXT_INSTALL, 2'b00, inject_entry};
        line_take = fire[INJECT_INSTALL];
        line_take_source = {1'b0, node[inject_entry].source};
      end
      INJECT_RELEASE: begin
        inject_op = OP_RELEASE;
        inject_id = {CONTEXT_RELEASE, 2'b00, inject_entry};
        engine_release_grant = fire[INJECT_RELEASE] && node[inject_entry].overflow;
      end
      INJECT_ENGINE_RELEASE: begin
        inject_op = OP_RELEASE;
        inject_level = engine_release_level;
        inject_index = engine_release_index;
        inject_id = {CONTEXT_RELEASE, 5'd0};
        engine_release_grant = fire[INJECT_ENGINE_RELEASE];
      end

      // A first replay that adds one join and is served mends the round that retried lookups broke during the block,
      // and leaves the hold count as it was.
      INJECT_MEND: begin
        inject_level = engine_release_level;
        inject_index = engine_release_index;
        inject_minor = 7'd0;
        inject_id = {CONTEXT_RELEASE, 5'd0};
        inject_replay = 1'b1;
        inject_first = 1'b1;
        inject_joins = 5'd1;
      end
      INJECT_REPLAY: begin
        inject_replay = 1'b1;
        inject_first = node[inject_entry].first;
        inject_joins = node[inject_entry].first ? node[inject_entry].uncounted : 5'd0;
        if (element < 5'(QUEUE)) begin
          inject_op = queue_update[element[3:0]] ? OP_UPDATE : OP_VERIFY;
          inject_minor = queue_minor[element[3:0]];
          inject_id = queue_id[element[3:0]];
          inject_internal = 1'b0;
        end else if (element < 5'(VICTIM_BASE)) begin
          inject_op = node[entry_t'(element - 5'(WALK_BASE))].linked ? OP_VERIFY : OP_LOOKUP;
          inject_minor = node[entry_t'(element - 5'(WALK_BASE))].index[6:0];
          inject_id = {CONTEXT_WALK, 1'b0, 4'(element - 5'(WALK_BASE))};
        end else if (element < 5'(TOUCH_BASE)) begin
          inject_op = OP_UPDATE;
          inject_minor = 7'(victim_index[element[0]]);
          inject_id = {CONTEXT_VICTIM, 4'd0, element[0]};
        end else begin
          inject_op = OP_TOUCH;
          inject_minor = 7'd0;
          inject_id = {CONTEXT_TOUCH, 4'd0, element[0]};
        end
      end
      INJECT_VICTIM: begin
        inject_op = OP_UPDATE;
        inject_level = victim_level[inject_victim] + 3'd1;
        inject_index = 26'(victim_index[inject_victim] >> 7);
        inject_minor = 7'(victim_index[inject_victim]);
        inject_id = {CONTEXT_VICTIM, 4'd0, inject_victim};
        inject_reserve = fire[INJECT_VICTIM];
        victim_update_grant[inject_victim] = fire[INJECT_VICTIM];
      end
      INJECT_WALK, INJECT_PROBE, INJECT_RETRY_WALK: begin
        inject_op = node[inject_entry].linked ? OP_VERIFY : OP_LOOKUP;
        inject_level = node[inject_entry].level + 3'd1;
        inject_index = 26'(node[inject_entry].index[25:7]);
        inject_id = {CONTEXT_WALK, 2'b00, inject_entry};
        inject_reserve = fire[INJECT_WALK] && node[inject_entry].level + 3'd1 != ROOT_LEVEL
                      && !node[inject_entry].linked;
        inject_replay = fire[INJECT_RETRY_WALK];
      end
      INJECT_RETRY_TOUCH: begin
        inject_replay = 1'b1;
        inject_op = OP_TOUCH;
        inject_level = touch_level[inject_touch_slot];
        inject_index = touch_index[inject_touch_slot];
        inject_minor = 7'd0;
        inject_id = {CONTEXT_TOUCH, 4'd0, inject_touch_slot};
      end
      INJECT_TOUCH: begin
        inject_op = OP_TOUCH;
        inject_level = engine_touch_level;
        inject_index = engine_touch_index;
        inject_minor = 7'd0;
        inject_id = {CONTEXT_TOUCH, 4'd0, inject_touch_slot};
        engine_touch_grant = fire[INJECT_TOUCH];
      end
      INJECT_EVICT: begin
        inject_op = OP_EVICT;
        inject_level = purge_level;
        inject_index = purge_index;
        inject_minor = 7'd0;
        inject_id = {CONTEXT_PURGE, 5'd0};
        purge_grant = fire[INJECT_EVICT];
      end
      default: begin
      end
    endcase
  end

  // MAC passes: fill checks first, then victims, then the overflow engine
  localparam logic [1:0] PASS_FILL = 2'd0;
  localparam logic [1:0] PASS_VICTIM = 2'd1;
  localparam logic [1:0] PASS_ENGINE = 2'd2;

  logic       mac_fill;
  logic       line_claimed;
  entry_t     mac_entry;
  logic [1:0] mac_pass;
  logic       mac_buffer;
  (* fsm_encoding = "none" *) logic [1:0] mac_pass_q;
  entry_t     mac_entry_q;

  always_comb begin
    logic [NODES-1:0] want_check;
    for (int e = 0; e < NODES; e++) begin
      want_check[e] = node[e].valid && node[e].state == NODE_CHECK;
    end
    mac_entry = first_set(want_check);
    mac_fill = 1'b0;
    mac_take = 1'b0;
    mac_pass = PASS_FILL;
    mac_buffer = node[mac_entry].source[0];
    victim_mac_grant = 2'b00;
    engine_mac_grant = 1'b0;

    // Yield the line to a chosen install whose entry still waits, before its victim room is known, because the
    // room is the latest signal of the cycle and every MAC grant would wait for it.
    line_claimed = fire[INJECT_ROOT] || (inject_load && choice_kind_q == INJECT_INSTALL && install_waiting);
    if (mac_credits != 2'd0 && line_free && !line_claimed) begin
      if (want_check != '0) begin
        mac_take = 1'b1;
        mac_fill = 1'b1;
      end else if (victim_mac_request != 2'b00) begin
        mac_take = 1'b1;
        mac_pass = PASS_VICTIM;
        mac_buffer = !victim_mac_request[0];
        victim_mac_grant[!victim_mac_request[0]] = 1'b1;
      end else if (engine_mac_request) begin
        mac_take = 1'b1;
        mac_pass = PASS_ENGINE;
        mac_buffer = engine_mac_buffer;
        engine_mac_grant = 1'b1;
      end
    end
    mac_take_source = {1'b0, mac_pass == PASS_VICTIM, mac_buffer};
  end

  // Record the choice, and form the request from it one cycle later out of flops.
  always_ff @(posedge clk) begin
    if (mac_take) begin
      mac_pass_q <= mac_pass;
      mac_entry_q <= mac_entry;
      mac_buffer_q <= mac_buffer;
      mac_new_q <= engine_mac_new;
    end
  end

  always_comb begin
    case (mac_pass_q)
      PASS_VICTIM: begin
        mac_take_addr = victim_addr[mac_buffer_q];
        mac_take_counter = victim_counter[mac_buffer_q];
        mac_take_ctx = {MAC_VICTIM, 2'b00, mac_buffer_q};
      end
      PASS_ENGINE: begin
        mac_take_addr = fill_buffer_addr[mac_buffer_q];
        mac_take_counter = engine_mac_counter;
        mac_take_ctx = {1'b1, mac_new_q, 2'b00, mac_buffer_q};
      end
      default: begin
        mac_take_addr = fill_buffer_addr[mac_buffer_q];
        mac_take_counter = node_counter[mac_entry_q];
        mac_take_ctx = {MAC_FILL, 2'b00, mac_buffer_q};
      end
    endcase
  end

  // sweep the non-west elements of a failed node, one a cycle
  logic       sweep_valid;
  entry_t     sweep_entry;
  logic [4:0] sweep_element;

  logic       sweep_parks;

  assign sweep_valid = want_sweep != '0;
  assign sweep_entry = first_set(want_sweep);
  assign sweep_element = node[sweep_entry].head;
  assign sweep_parks = node[sweep_entry].parked && node[sweep_entry].state != NODE_FAIL;

  // give back one fill buffer a cycle
  logic       give_back_valid;
  entry_t     give_back_entry;

  assign give_back_valid = want_give_back != '0;
  assign give_back_entry = first_set(want_give_back);

  always_comb begin
    victim_drop = 2'b00;
    if (sweep_valid && sweep_element >= 5'(VICTIM_BASE) && sweep_element < 5'(TOUCH_BASE)) begin
      victim_drop[sweep_element[0]] = 1'b1;
    end
  end

  // successors of the heads that leave their lists, and of the replayed element
  logic [4:0] response_successor;
  logic [4:0] complete_successor;
  logic [4:0] sweep_successor;
  logic [4:0] replay_successor;

  // Of this cycle's link writes only an append behind a tail can touch an element already in a list, and only in
  // the list that is appended to. The successors therefore read the registered links, and each entry forwards the
  // appended element when its own tail is the element that leaves.
  assign response_successor = element_next[node[response_entry].head];
  assign complete_successor = element_next[node[inject_entry].head];
  assign sweep_successor = element_next[sweep_element];
  assign replay_successor = element_next[inject_element];

  // replays in flight one up and one down, ready before the late selects
  logic [4:0] sent_more [NODES];
  logic [4:0] sent_less [NODES];

  always_comb begin
    for (int e = 0; e < NODES; e++) begin
      sent_more[e] = node[e].sent + 5'd1;
      sent_less[e] = node[e].sent - 5'd1;
    end
  end

  // next state of every entry
  always_comb begin
    logic        append_here;
    logic        remove_here;
    logic [4:0]  successor;
    logic        inject_here;
    logic        replay_here;
    logic        restart_here;
    logic        install_here;
    logic        consumed;
    logic        installed;
    logic        refused;
    logic        broken_here;
    logic        served_here;
    logic        walk_here;
    logic        answer_here;
    logic        urgent_child;
    logic [4:0]  joins_added;
    logic [4:0]  joins_kept;
    node_state_t state;
    node_t       entry;

    counter_write = '0;
    for (int e = 0; e < NODES; e++) begin
      entry = node[e];
      inject_here = inject_entry == entry_t'(e);
      append_here = append_valid && append_entry == entry_t'(e);
      served_here = remove_response && response_entry == entry_t'(e);
      broken_here = break_response && response_entry == entry_t'(e);
      remove_here = served_here || (fire[INJECT_COMPLETE] && inject_here)
                 || (sweep_valid && sweep_entry == entry_t'(e));
      successor = served_here ? response_successor
                : (fire[INJECT_COMPLETE] && inject_here) ? complete_successor : sweep_successor;
      if (append_here && node[e].head != NIL && node[e].tail == node[e].head) begin
        successor = append_element;
      end
      replay_here = fire[INJECT_REPLAY] && inject_here;
      restart_here = fire[INJECT_RELEASE] && inject_here;
      install_here = fire[INJECT_INSTALL] && inject_here;
      walk_here = (fire[INJECT_WALK] || fire[INJECT_PROBE]) && inject_here;
      answer_here = internal_answer && !response_replay && context_kind == CONTEXT_WALK && context_hit[e];
      installed = install_done && !install_refused && context_hit[e];
      refused = install_refused && context_hit[e];
      consumed = install_here || (replay_here && node[e].first);

      // list
      if (append_here && node[e].head == NIL) begin
        entry.head = append_element;
      end else if (remove_here) begin
        entry.head = successor;
      end
      if (append_here) begin
        entry.tail = append_last;
      end else if (remove_here && successor == NIL) begin
        entry.tail = NIL;
      end
      if (installed || restart_here) begin
        entry.next = entry.head;
      end else if (replay_here) begin
        entry.next = (append_here && node[e].head != NIL && node[e].tail == node[e].next) ? append_element
                   : replay_successor;
      end else if (append_here && node[e].next == NIL) begin
        entry.next = append_element;
      end

      // replay rounds
      if (replay_here && !(served_here || broken_here)) begin
        entry.sent = sent_more[e];
      end else if (!replay_here && (served_here || broken_here)) begin
        entry.sent = sent_less[e];
      end
      // An install and a first replay are never refused in the same cycle, so the late choice only selects the sum.
      joins_added = append_here ? append_count : 5'd0;
      joins_kept = node[e].uncounted + (refused ? node[e].install_joins : 5'd0);
      entry.uncounted = consumed ? joins_added : joins_kept + joins_added;
      if (install_here) begin
        entry.install_joins = node[e].uncounted;
      end
      if (installed || restart_here) begin
        entry.first = 1'b1;
      end else if (replay_here) begin
        entry.first = 1'b0;
      end
      if (broken_here) begin
        entry.broken = 1'b1;
      end else if (restart_here) begin
        entry.broken = 1'b0;
      end
      if (overflow_event && response_found && response_entry == entry_t'(e)) begin
        entry.overflow = 1'b1;
      end else if (restart_here) begin
        entry.overflow = 1'b0;
      end
      if (done_match[e]) begin
        entry.done_seen = 1'b1;
      end else if (restart_here) begin
        entry.done_seen = 1'b0;
      end
      if (broken_here) begin
        entry.timer = RESTART_DELAY;
      end else if (node[e].timer != 4'd0) begin
        entry.timer = node[e].timer - 4'd1;
      end

      // A node that a waiting victim needs, and every node that its walk waits for, is urgent.
      urgent_child = 1'b0;
      for (int c = 0; c < NODES; c++) begin
        urgent_child |= node[c].valid && node[c].urgent && node[c].parent_known && node[c].parent_entry == entry_t'(e);
      end
      if (urgent_child || (append_here && internal_queued && context_kind == CONTEXT_VICTIM)) begin
        entry.urgent = 1'b1;
      end

      // A lookup that hits counts its node as a child of the parent, even when it joins there. A node that fails its
      // check, or whose install finds no way, gives the count back with an unlink.
      if (lookup_counted && context_hit[e]) begin
        entry.linked = 1'b1;
      end
      if (unlink_entry_grant && unlink_entry == entry_t'(e)) begin
        entry.linked = 1'b0;
        entry.unlink_due = 1'b0;
      end

      // walk, fetch, check and install
      state = node[e].state;
      if (walk_here) begin
        entry.walk_sent = 1'b1;
        entry.backed = inject_reserve;
      end
      if (answer_here) begin
        entry.backed = 1'b0;
        entry.parent_known = walk_linked;
        entry.parent_entry = walk_parent;
        if (walk_reprobe) begin
          entry.walk_sent = 1'b0;
        end
      end
      if (deliver_walk && context_hit[e]) begin
        state = NODE_FETCH;
        entry.walk_sent = 1'b0;
        entry.parent_known = 1'b0;
        counter_write[e] = 1'b1;
      end
      if (retry_timer == 4'd0) begin
        entry.fetch_hold = 1'b0;
      end
      if (fetch_state == FETCH_IDLE && fetch_pick_valid && fetch_pick == entry_t'(e)) begin
        state = NODE_FETCHING;
      end
      if (fetch_entry == entry_t'(e) && fetch_station) begin
        state = NODE_INSTALL;
        entry.source = {1'b1, station_match[1]};
        entry.dirty = 1'b1;
      end
      if (fetch_entry == entry_t'(e) && fetch_pushed) begin
        state = NODE_FILL;
      end
      if (fetch_entry == entry_t'(e) && fetch_defer) begin
        state = NODE_FETCH;
        entry.fetch_hold = 1'b1;
      end
      if (fill_done_valid && !fill_done_tag[4] && fill_done_tag[3:0] == 4'(e)) begin
        state = NODE_CHECK;
        entry.source = {1'b0, fill_done_buffer};
      end
      if (mac_out_valid && mac_out_ctx[4:3] == MAC_FILL && fill_entry[mac_out_ctx[0]] == entry_t'(e)) begin
        if (mac_out_match) begin
          state = NODE_INSTALL;
        end else begin
          state = NODE_FAIL;
        end
      end
      if (installed) begin
        state = NODE_HELD;
      end
      // An install refused with a named way gives its line and its parent's count back and looks the parent up
      // again, so a checked child never keeps its parent from being the victim that it needs. It parks, unless no
      // purge runs or starts and its walk holds the turn or takes it, so that its refusals name every way in turn.
      // After the fourth such refusal the walk parks all the same, so that it never spins on ways that other walks
      // keep counted.
      if (refused && response_event == EVENT_PARENT_NAMED) begin
        state = NODE_WALK;
        entry.named_way = node[e].named_way + 2'd1;
        if (purge_busy || purge_start || !(node[e].turn || (!turn_busy && !parked_waiting))
            || node[e].named_way == 2'd3) begin
          entry.parked = 1'b1;
        end else begin
          entry.turn = 1'b1;
        end
        entry.walk_sent = 1'b0;
        entry.parent_known = 1'b0;
        entry.dirty = 1'b0;
        entry.quiet = 1'b0;
        entry.unlink_due = node[e].linked;
      end

      // A set refused without a name is full only while ways are held or busy, which ends without an install. The
      // node keeps its entry and its parent's count, gives its line back and fetches it again, and installs next in
      // a quiet window. A dirty line was taken from the station or marked by its parent's overflow, so its counter
      // is looked up again first.
      if (refused && response_event != EVENT_PARENT_NAMED) begin
        state = node_state_t'(node[e].dirty ? NODE_WALK : NODE_FETCH);
        entry.walk_sent = 1'b0;
        entry.parent_known = 1'b0;
        entry.dirty = 1'b0;
        entry.quiet = 1'b1;
      end
      // The walks that wait for a failed node fail, and those that wait for a parked node park.
      if (sweep_valid && sweep_element >= 5'(WALK_BASE) && sweep_element < 5'(VICTIM_BASE)
          && 4'(sweep_element - 5'(WALK_BASE)) == 4'(e)) begin
        if (sweep_parks) begin
          entry.parked = 1'b1;
          entry.walk_sent = 1'b0;
          entry.parent_known = 1'b0;
        end else begin
          state = NODE_FAIL;
        end
      end

      // A checked line that may not be installed gives its fill buffer back to a fetch that others wait for. A line
      // marked dirty by its parent's overflow was checked under the old counter, and the re-MAC rewrites it under the
      // new one, so it walks again and its fetch waits for the release.
      if (give_back_valid && give_back_entry == entry_t'(e)) begin
        if (node[e].dirty) begin
          state = NODE_WALK;
        end else begin
          state = NODE_FETCH;
        end
        entry.dirty = 1'b0;
      end

      // Children whose fetch is not out yet look up the new counter; those already fetched are installed dirty.
      if (overflow_event && child_of_response[e]) begin
        if (state == NODE_FETCH || state == NODE_FETCHING) begin
          state = NODE_WALK;
          entry.walk_sent = 1'b0;
          entry.parent_known = 1'b0;
        end else if (state != NODE_WALK && state != NODE_HELD && state != NODE_FAIL) begin
          entry.dirty = 1'b1;
        end
      end
      entry.state = state;

      // The MAC and install grants come last, and they only move an entry that no other event moved this cycle.
      if (mac_fill && mac_entry == entry_t'(e) && state == NODE_CHECK) begin
        entry.state = NODE_CHECKING;
      end
      if (install_here && state == NODE_INSTALL) begin
        entry.state = NODE_INSTALLING;
      end

      // A parent update for a victim gives the counter that a pending copy of the victim must be checked under.
      if (victim_update_done && victim_copy[e] && (state == NODE_FETCH || state == NODE_FETCHING)) begin
        counter_write[e] = 1'b1;
      end

      // A free entry takes the fields of this cycle's allocation whether or not it is chosen, so only its valid
      // bit waits for the allocation decision.
      if (!node[e].valid) begin
        entry = '0;
        entry.valid = alloc_valid && free_entry == entry_t'(e);
        entry.level = alloc_level;
        entry.index = alloc_index;
        entry.head = alloc_element_valid ? alloc_element : NIL;
        entry.tail = alloc_element_valid ? alloc_last : NIL;
        entry.next = alloc_element_valid ? alloc_element : NIL;
        entry.uncounted = alloc_element_valid ? alloc_count : 5'd0;
        if (alloc_miss && !alloc_overflow) begin
          entry.state = NODE_WALK;
        end else begin
          entry.state = NODE_HELD;
        end
        entry.broken = !alloc_miss && !alloc_overflow;
        entry.overflow = alloc_overflow;
        entry.timer = RESTART_DELAY;
        entry.urgent = alloc_urgent;
        entry.shallow = alloc_shallow;
        entry.turn = alloc_turn;
      end

      // Retire a drained entry, and a parked one whose list is empty or has moved to the orphan list once its unlink
      // is sent. A new entry is never drained, since one without a list is an overflowed node.
      if (node[e].valid && entry.head == NIL && entry.sent == 5'd0
          && ((state == NODE_HELD && !entry.overflow) || (state == NODE_FAIL && !entry.linked)
              || (state == NODE_WALK && node[e].parked && !entry.linked && !entry.unlink_due))) begin
        entry.valid = 1'b0;
      end
      if (stow && stow_entry == entry_t'(e)) begin
        entry.valid = 1'b0;
      end
      node_n[e] = entry;
    end
  end

  // queue, orphans, retries and resource counters
  always_comb begin
    queue_valid_n = queue_valid;
    queue_counted_n = queue_counted;
    orphan_head_n = orphan_head;
    orphan_tail_n = orphan_tail;
    orphan_lead_n = orphan_lead;
    parked_head_n = parked_head;
    parked_tail_n = parked_tail;
    for (int q = 0; q < QUEUE; q++) begin
      orphan_link_n[q] = orphan_link[q];
      chain_last_n[q] = chain_last[q];
      chain_size_n[q] = chain_size[q];
    end
    // Drop the retry flag of a retired entry one cycle after it retires, from the registered valid bits, since the
    // retirement is the last decision of the table update. Every reader masks the flag with the valid bit.
    walk_retry_n = walk_retry & node_valid;
    touch_busy_n = touch_busy;
    touch_retry_n = touch_retry;
    reserved_n = reserved;
    installs_out_n = installs_out;
    victim_pinned_n = victim_pinned;
    fill_release = engine_fill_release;

    if (queue_write) begin
      queue_valid_n[queue_slot] = 1'b1;
      queue_counted_n[queue_slot] = response_join;
    end
    if (remove_response && node[response_entry].head < 5'(QUEUE)) begin
      queue_valid_n[node[response_entry].head[3:0]] = 1'b0;
    end
    if (fire[INJECT_COMPLETE]) begin
      queue_valid_n[node[inject_entry].head[3:0]] = 1'b0;
    end

    // orphan list, one lead per leaf
    if (chain_append) begin
      chain_last_n[lead] = 5'(queue_slot);
      chain_size_n[lead] = chain_size[lead] + 5'd1;
    end
    if (lead_create) begin
      orphan_lead_n[queue_slot] = 1'b1;
      orphan_link_n[queue_slot] = NIL;
      chain_last_n[queue_slot] = 5'(queue_slot);
      chain_size_n[queue_slot] = 5'd1;
      if (orphan_tail == NIL) begin
        orphan_head_n = 5'(queue_slot);
      end else begin
        orphan_link_n[orphan_tail[3:0]] = 5'(queue_slot);
      end
      orphan_tail_n = 5'(queue_slot);
    end

    // A parked leaf's list becomes one chain at the tail of the parked list, with every request counted as a miss.
    if (stow) begin
      orphan_lead_n[node[stow_entry].head[3:0]] = 1'b1;
      orphan_link_n[node[stow_entry].head[3:0]] = NIL;
      chain_last_n[node[stow_entry].head[3:0]] = node[stow_entry].tail;
      chain_size_n[node[stow_entry].head[3:0]] = node[stow_entry].uncounted;
      queue_counted_n[node[stow_entry].head[3:0]] = 1'b0;
      if (parked_tail == NIL) begin
        parked_head_n = node[stow_entry].head;
      end else begin
        orphan_link_n[parked_tail[3:0]] = node[stow_entry].head;
      end
      parked_tail_n = node[stow_entry].head;
    end
    if (orphan_pop) begin
      orphan_lead_n[orphan_head[3:0]] = 1'b0;
      orphan_head_n = orphan_second;
      if (orphan_second == NIL) begin
        orphan_tail_n = NIL;
      end
    end
    if (parked_pop) begin
      orphan_lead_n[parked_head[3:0]] = 1'b0;
      parked_head_n = parked_second;
      if (parked_second == NIL) begin
        parked_tail_n = NIL;
      end
    end

    // retries and touch slots
    if (walk_retry_set) begin
      walk_retry_n[context_entry] = 1'b1;
    end
    if (deliver_walk) begin
      walk_retry_n[context_entry] = 1'b0;
    end
    if (touch_retry_set) begin
      touch_retry_n[context_index[0]] = 1'b1;
    end
    if ((deliver || engine_touch_miss) && context_kind == CONTEXT_TOUCH) begin
      touch_busy_n[context_index[0]] = 1'b0;
      touch_retry_n[context_index[0]] = 1'b0;
    end
    if (fire[INJECT_TOUCH]) begin
      touch_busy_n[inject_touch_slot] = 1'b1;
    end
    if (sweep_valid && sweep_element >= 5'(TOUCH_BASE)) begin
      touch_busy_n[sweep_element[0]] = 1'b0;
    end

    // reservations end at the first answer
    reserved_n = reserved + 4'(inject_reserve)
               - 4'(internal_answer && !response_replay
                    && ((context_kind == CONTEXT_WALK && response_backed) || context_kind == CONTEXT_VICTIM));

    // installs in flight, and victims pinned by an install from the writeback station
    installs_out_n = installs_out + 2'(fire[INJECT_INSTALL]) + 2'(fire[INJECT_EVICT]) - 2'(install_done)
                   - 2'(evict_answer);
    if (fetch_station) begin
      victim_pinned_n[station_match[1]] = 1'b1;
    end
    if (install_done) begin
      if (node[context_entry].source[1]) begin
        victim_pinned_n[node[context_entry].source[0]] = 1'b0;
      end else begin
        fill_release[node[context_entry].source[0]] = 1'b1;
      end
    end
    if (mac_out_valid && mac_out_ctx[4:3] == MAC_FILL && !mac_out_match) begin
      fill_release[mac_out_ctx[0]] = 1'b1;
    end
    if (give_back_valid) begin
      fill_release[node[give_back_entry].source[0]] = 1'b1;
    end
  end

  // results for the stations and the overflow engine
  always_comb begin
    victim_mac_done = mac_out_valid && mac_out_ctx[4:3] == MAC_VICTIM;
    victim_mac_buffer = mac_out_ctx[0];
    victim_mac_value = mac_out_mac;
    engine_mac_result = mac_out_valid && mac_out_ctx[4];
    // Bit 0 tells the overflow unit's two tags apart.
    engine_fill = fill_done_valid && fill_done_tag[4] && !fill_done_tag[0];
    engine_return = fill_done_valid && fill_done_tag[4] && fill_done_tag[0];
  end

  // table registers
  // Only the valid bits of the node table take the reset, since every field is written when an entry is allocated.
  for (genvar e = 0; e < NODES; e++) begin : g_node
    always_ff @(posedge clk) begin
      node[e] <= node_n[e];
      if (!rst_n) begin
        node[e].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      orphan_head <= NIL;
      orphan_tail <= NIL;
      orphan_lead <= '0;
      parked_head <= NIL;
      parked_tail <= NIL;
      walk_retry <= '0;
      touch_busy <= 2'b00;
      touch_retry <= 2'b00;
      reserved <= 4'd0;
      installs_out <= 2'd0;
      victim_pinned <= 2'b00;
      fetch_state <= FETCH_IDLE;
      retry_timer <= 4'd0;
      tick_turn <= '0;
      tick_owed <= 1'b0;
      mend_pending <= 1'b0;
      evict_gap <= 2'd0;
    end else begin
      queue_valid <= queue_valid_n;
      orphan_head <= orphan_head_n;
      orphan_tail <= orphan_tail_n;
      orphan_lead <= orphan_lead_n;
      parked_head <= parked_head_n;
      parked_tail <= parked_tail_n;
      walk_retry <= walk_retry_n;
      touch_busy <= touch_busy_n;
      touch_retry <= touch_retry_n;
      reserved <= reserved_n;
      installs_out <= installs_out_n;
      victim_pinned <= victim_pinned_n;
      fetch_state <= fetch_state_n;
      retry_timer <= retry_timer - 4'd1;
      tick_owed <= (tick_owed || retry_timer == 4'd0) && tick_wants != '0 && !tick_fire;
      if (tick_fire) begin
        tick_turn <= (int'(tick_fired) == TICK_CANDIDATES - 1) ? '0 : tick_fired + tick_index_t'(1);
      end
      if (fire[INJECT_EVICT]) begin
        evict_gap <= 2'd3;
      end else if (evict_gap != 2'd0) begin
        evict_gap <= evict_gap - 2'd1;
      end
      if (fire[INJECT_ENGINE_RELEASE]) begin
        mend_pending <= 1'b1;
      end else if (fire[INJECT_MEND]) begin
        mend_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < ELEMENTS; x++) begin
      element_next[x] <= element_next_n[x];
    end
    for (int q = 0; q < QUEUE; q++) begin
      orphan_link[q] <= orphan_link_n[q];
      chain_last[q] <= chain_last_n[q];
      chain_size[q] <= chain_size_n[q];
    end
    queue_counted <= queue_counted_n;
    fetch_entry <= fetch_entry_n;
    if (fill_done_valid && !fill_done_tag[4]) begin
      fill_entry[fill_done_buffer] <= fill_done_tag[2:0];
    end
    // The node of a pending entry stays put, so its address operands are taken one cycle before the add.
    fetch_level <= node[fetch_entry_n].level[1:0];
    fetch_index <= node[fetch_entry_n].index;
    if (fetch_state == FETCH_ADDRESS) begin
      fetch_address <= level_base[fetch_level] + 33'(fetch_index);
    end
    if (engine_touch_grant) begin
      touch_level[touch_busy[0]] <= engine_touch_level;
      touch_index[touch_busy[0]] <= engine_touch_index;
    end
  end

  assign victim_pin = victim_pinned;

  // Compare the arriving response with the table one cycle ahead, taking this cycle's allocation and queue write
  // into account, so the lookups at the head of the table update start from flops.
  // The bank fields arrive late from across the band, so they are compared unhashed against hashed table keys. A
  // queued request is a leaf, whose hash is zero, and an allocation takes either the response's node or the oldest
  // orphan's.
  logic [28:0] response_key;
  logic [28:0] orphan_key;
  logic [28:0] parked_key;

  assign response_key = node_key(response_level, response_index);
  assign orphan_key = node_key(3'd0, orphan_index);
  assign parked_key = node_key(3'd0, parked_index);

  always_ff @(posedge clk) begin
    for (int e = 0; e < NODES; e++) begin
      if (alloc_valid && free_entry == entry_t'(e)) begin
        response_match[e] <= orphan_pop ? orphan_key == incoming_key
                           : parked_pop ? parked_key == incoming_key : response_key == incoming_key;
      end else begin
        response_match[e] <= node_key(node[e].level, node[e].index) == incoming_key;
      end
    end
    for (int q = 0; q < QUEUE; q++) begin
      if (queue_write && queue_slot == 4'(q)) begin
        lead_match[q] <= response_index == incoming_leaf;
      end else begin
        lead_match[q] <= queue_index[q] == incoming_leaf;
      end
    end
  end

  // keep the node index of the oldest orphan of each list at hand
  logic [25:0] orphan_follower;
  logic [25:0] parked_follower;

  // Keep the link of the oldest orphan in a register of its own, which saves one lookup in the links.
  always_ff @(posedge clk) begin
    orphan_second <= orphan_link_n[orphan_head_n[3:0]];
    parked_second <= orphan_link_n[parked_head_n[3:0]];
  end

  assign orphan_follower = queue_index[orphan_second[3:0]];
  assign parked_follower = queue_index[parked_second[3:0]];

  always_ff @(posedge clk) begin
    if (lead_create && orphan_tail == NIL) begin
      orphan_index <= response_index;
    end else if (orphan_pop) begin
      orphan_index <= orphan_follower;
    end
    if (stow && parked_tail == NIL) begin
      parked_index <= node[stow_entry].index;
    end else if (parked_pop) begin
      parked_index <= parked_follower;
    end
  end

  // Compare the next oldest orphan with the table one cycle ahead. Entries change their node only when allocated, and
  // a new orphan comes in a cycle without an allocation, so its match is the response's own.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NODES; e++) begin
      if (lead_create && orphan_tail == NIL) begin
        orphan_match[e] <= response_match[e] && response_level == 3'd0;
      end else if (orphan_pop) begin
        if (alloc_valid && free_entry == entry_t'(e)) begin
          orphan_match[e] <= orphan_index == orphan_follower;
        end else begin
          orphan_match[e] <= node[e].level == 3'd0 && node[e].index == orphan_follower;
        end
      end else if (alloc_valid && free_entry == entry_t'(e) && parked_pop) begin
        orphan_match[e] <= 1'b0;
      end else if (alloc_valid && free_entry == entry_t'(e)) begin
        orphan_match[e] <= response_level == 3'd0 && response_index == orphan_index;
      end
    end
  end

  // queued requests
  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    logic        queue_clk;
    logic        update_q;
    logic [7:0]  id_q;
    logic [6:0]  minor_q;
    logic [25:0] index_q;

    koala_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write && slot_first[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      update_q <= (response_op == OP_UPDATE);
      id_q <= response_id;
      minor_q <= response_minor;
      index_q <= response_index;
    end

    assign queue_update[q] = update_q;
    assign queue_id[q] = id_q;
    assign queue_minor[q] = minor_q;
    assign queue_index[q] = index_q;
  end

  // parent counters
  // Write a counter one cycle after its answer, so that each gate enable comes from a flop. A node reads its counter
  // only in its check, several cycles after its fetch.
  logic [NODES-1:0] counter_write_q;
  logic [63:0]      counter_held;
  logic             held_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_write_q <= '0;
    end else begin
      counter_write_q <= counter_write;
    end
  end

  koala_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (response_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    counter_held <= response_counter;
  end

  for (genvar e = 0; e < NODES; e++) begin : g_counter
    logic        counter_clk;
    logic [63:0] counter_q;

    koala_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_write_q[e]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      counter_q <= counter_held;
    end

    assign node_counter[e] = counter_q;
  end

  // injection register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_valid <= 1'b0;
    end else if (inject_load) begin
      inj_valid <= inject_any;
    end
  end

  koala_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_load && choice_kind_q != INJECT_NONE),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inj_op <= inject_op;
    inj_level <= inject_level;
    inj_index <= inject_index;
    inj_minor <= inject_minor;
    inj_id <= inject_id;
    inj_internal <= inject_internal;
    inj_replay <= inject_replay;
    inj_first <= inject_first;
    inj_joins <= inject_joins;
    inj_dirty <= inject_dirty;
    inj_pin <= inject_pin;
    inj_complete <= inject_complete;
    inj_update <= inject_update;
  end

  // The line bus holds an install's line until the install's cycle 5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_locked <= 1'b0;
      lock_count <= 3'd0;
    end else begin
      if (line_take) begin
        line_locked <= 1'b1;
        lock_count <= 3'd0;
      end else if (inj_valid && inj_ready && inj_op == OP_INSTALL && !inj_complete) begin
        lock_count <= 3'd5;
      end else if (lock_count == 3'd1) begin
        line_locked <= 1'b0;
        lock_count <= 3'd0;
      end else if (lock_count != 3'd0) begin
        lock_count <= lock_count - 3'd1;
      end
    end
  end

  // The line bus loads one cycle after the choice, and the MAC request ports with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_load <= 1'b0;
      mac_stage_valid <= 1'b0;
      mac_in_valid <= 1'b0;
      mac_credits <= 2'd2;
    end else begin
      line_load <= line_take || mac_take;
      mac_stage_valid <= mac_take;
      mac_in_valid <= mac_stage_valid;
      mac_credits <= mac_credits + 2'(mac_in_credit) - 2'(mac_take);
    end
  end

  always_ff @(posedge clk) begin
    if (line_take) begin
      line_source <= line_take_source;
    end else if (mac_take) begin
      line_source <= mac_take_source;
    end
  end

  koala_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    mac_in_addr <= mac_take_addr;
    mac_in_counter <= mac_take_counter;
    mac_in_ctx <= mac_take_ctx;
  end

`ifndef SYNTHESIS
  // Arm the checks once the unit's reset has acted. That reset is a register
  // of the top that can start deasserted, so a one-bit flag could start armed,
  // while 32 bits take the pattern only from the reset.
  localparam logic [31:0] CHECKS_ARMED = 32'h6b0a_c35d;
  logic [31:0] checks_armed;
  logic checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= CHECKS_ARMED;
  end

  assign checks_on = rst_n && checks_armed == CHECKS_ARMED;

  // check that every allocation finds a free entry
  always_ff @(posedge clk) begin
    if (checks_on && alloc_valid)
      assert (has_free)
        else $error("pending table full at an allocation");
  end

  // check that every waiting west request finds a free queue entry
  always_ff @(posedge clk) begin
    if (checks_on && queue_write)
      assert (queue_valid != '1)
        else $error("request queue full at a waiting west request");
  end
`endif

  // A refused install that names a way counting children has that way's descendants evicted.
  koala_seq_purge u_purge (
    .clk           (clk),
    .rst_n         (rst_n),
    .refused_valid (install_refused && response_event == EVENT_PARENT_NAMED),
    .named_covers_walk (named_above != '0),
    .named_level   (response_level),
    .named_index   (response_index),
    .evict_request (purge_request),
    .evict_level   (purge_level),
    .evict_index   (purge_index),
    .evict_grant   (purge_grant),
    .answer_valid  (evict_answer),
    .answer_status (response_status),
    .answer_event  (response_event),
    .evict_room    (ordinary_room && line_free),
    .quiet         (purge_quiet),
    .evict_first   (purge_first),
    .retry_tick    (retry_timer == 4'd0),
    .station_idle  (wb_idle),
    .start         (purge_start),
    .busy          (purge_busy)
  );

  // Find a named node above a pending node that is not parked. A walk there holds a count that the purge cannot end.
  always_comb begin
    for (int e = 0; e < NODES; e++) begin
      case (2'(response_level - node[e].level))
        2'd1: named_above[e] = node[e].index[25:7] == response_index[18:0] && response_index[25:19] == 7'd0;
        2'd2: named_above[e] = node[e].index[25:14] == response_index[11:0] && response_index[25:12] == 14'd0;
        default: named_above[e] = 1'b0;
      endcase
      named_above[e] &= node[e].valid && !node[e].parked && response_level > node[e].level;
    end
  end

  // Parked orphans go on one at a time, oldest first, while no purge runs. An entry of the walk that went on before
  // holds the turn until it has installed, failed or parked again, so that parked walks never hold counts in one set
  // together.
  always_comb begin
    turn_busy = 1'b0;
    for (int e = 0; e < NODES; e++) begin
      turn_busy |= node[e].valid && node[e].turn && !node[e].parked
                 && node[e].state != NODE_HELD && node[e].state != NODE_FAIL;
    end
    parked_waiting = parked_head != NIL;
    for (int e = 0; e < NODES; e++) begin
      parked_waiting |= node[e].valid && node[e].parked;
    end
    turn_free = !purge_busy && !turn_busy && !(install_done && response_status == STATUS_NO_WAY);
  end

  // Hold the west requests from five cycles before a quiet install until its answer, as for an evict, so that no
  // hit keeps a way in cycles 4 to 7 against it.
  always_comb begin
    quiet_wanted = 1'b0;
    for (int e = 0; e < NODES; e++) begin
      quiet_wanted |= node[e].valid && node[e].quiet
                   && ((node[e].state == NODE_INSTALL && install_allowed[e]) || node[e].state == NODE_INSTALLING);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !quiet_wanted) begin
      quiet_install <= 1'b0;
      quiet_count <= 3'd0;
    end else begin
      quiet_install <= 1'b1;
      if (quiet_count != 3'd5) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  assign quiet_ready = quiet_count == 3'd5;

  // flow control and the overflow permit towards the router
  logic [NODES-1:0] waiting_release;

  always_comb begin
    for (int e = 0; e < NODES; e++) begin
      waiting_release[e] = node[e].valid && node[e].state == NODE_HELD && node[e].broken && !node[e].overflow;
    end
  end

  // Count the west requests between their bank issue and their answer, each of which can still take a queue entry.
  logic [4:0] west_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_flight <= 5'd0;
    end else begin
      west_flight <= west_flight + 5'(west_issue) - 5'(west_answered);
    end
  end

  // Let a west request go next cycle only while the queue keeps an entry for it and for each west request that can
  // still miss: those in flight, the one in the bank request register and one that goes this cycle unless the port is
  // held. Requests that wait in the queue then slow the port only once they leave fewer free entries than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_full <= 1'b1;
      overflow_permit <= 1'b0;
      overflow_replay_only <= 1'b0;
    end else begin
      seq_full <= (free_queue <= west_flight + 5'(west_issue) + 5'(!seq_full)) || purge_quiet || quiet_install;
      overflow_permit <= !overflow_full && !engine_busy && !mend_pending;
      overflow_replay_only <= (waiting_release != '0);
    end
  end

endmodule
