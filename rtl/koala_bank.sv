// Bank partition
module koala_bank #(
  parameter int REPACK_WIDTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         req_valid,
  input  logic [2:0]   req_op,
  input  logic [5:0]   req_set,
  input  logic [20:0]  req_tag,
  input  logic [6:0]   req_minor,
  input  logic [7:0]   req_id,
  input  logic         req_internal,
  input  logic         req_replay,
  input  logic         req_first,
  input  logic [4:0]   req_joins,
  input  logic         req_dirty,
  input  logic         req_pin,
  input  logic [511:0] line_data,
  input  logic         seq_overflow_ok,

  output logic         rsp_valid,
  output logic [1:0]   rsp_status,
  output logic [1:0]   rsp_event,
  output logic [2:0]   rsp_op,
  output logic         rsp_internal,
  output logic         rsp_replay,
  output logic [7:0]   rsp_id,
  output logic [5:0]   rsp_set,
  output logic [20:0]  rsp_tag,
  output logic [6:0]   rsp_minor,
  output logic [63:0]  rsp_counter,

  output logic         victim_valid,
  output logic         victim_kind,
  output logic [5:0]   victim_set,
  output logic [20:0]  victim_tag,
  output logic [511:0] victim_data,

  output logic         seq_done_valid,
  output logic [5:0]   seq_done_set,
  output logic [20:0]  seq_done_tag
);

  import koala_pkg::*;

  localparam int HOLD_ENTRIES = 8;
  localparam int HOLD_INDEX_BITS = $clog2(HOLD_ENTRIES);

  typedef struct packed {
    logic [2:0]  op;
    logic [5:0]  set;
    logic [20:0] tag;
    logic [6:0]  minor;
    logic [7:0]  id;
    logic        internal;
    logic        replay;
    logic        first;
    logic [4:0]  joins;
  } request_t;

  typedef struct packed {
    logic        hit;
    logic [1:0]  way;
    logic        install_ok;
    logic        evict;
    logic        named;
    logic        busy;
    logic        victim;
    logic        replace;
    logic [20:0] victim_tag;
    logic        victim_held;
    logic        victim_register;
    logic        update_register;
    logic        loads;
    logic        no_register;
  } lookup_t;

  // tie off scan, the flow stitches the chains
  assign scan_out = '0;

  logic        reset_n_q;
  logic        overflow_ok_q;

  logic        s3_valid;
  request_t    s3;
  logic        s3_dirty;
  logic        s3_pin;
  lookup_t     s3_lookup;

  logic        s4_valid;
  request_t    s4;
  lookup_t     s4_lookup;
  logic        s5_valid;
  request_t    s5;
  lookup_t     s5_lookup;
  logic        s6_valid;
  request_t    s6;
  lookup_t     s6_lookup;
  logic [1:0]  s6_correction;
  logic        s7_valid;
  request_t    s7;
  lookup_t     s7_lookup;
  logic [55:0] s7_major;

  logic        s8_valid;
  request_t    s8;
  logic [1:0]  s8_status;
  logic [1:0]  s8_event;
  logic [63:0] s8_counter;
  logic        s8_victim;
  logic        s9_victim;
  logic        s8_victim_kind;
  logic [20:0] s8_victim_tag;

  // register the reset and overflow permission
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    overflow_ok_q <= seq_overflow_ok;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q)
      s3_valid <= 1'b0;
    else
      s3_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    s3.op <= req_op;
    s3.set <= req_set;
    s3.tag <= req_tag;
    s3.minor <= req_minor;
    s3.id <= req_id;
    s3.internal <= req_internal;
    s3.replay <= req_replay;
    s3.first <= req_first;
    s3.joins <= req_joins;
    s3_dirty <= req_dirty;
    s3_pin <= req_pin;
  end

  // End the line bus on a register, since a path from the top straight into the SRAMs' write
  // data cannot meet both a long wire at SS and their hold at FF. The install's cycle 4 loads
  // it for the write in cycle 5.
  logic         line_clk;
  logic [511:0] install_line;

  koala_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (s4_valid && s4_lookup.install_ok),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk)
    install_line <= line_data;

  // cycle 3, tag compare and way state

  logic [3:0]  held_ways;
  logic        hold_room;
  logic [3:0]  busy_ways;
  logic        lookup_hit;
  logic [1:0]  hit_way;
  logic        install_ok;
  logic [1:0]  install_way;
  logic        parent_named;
  logic        evict_ok;
  logic        evict_parent;
  logic        evict_busy;
  logic        replace;
  logic        victim;
  logic [20:0] lookup_victim_tag;
  logic        claim;
  logic        claim_found;
  logic        claim_register;
  logic        claim_loads;
  logic        evict_held;
  logic        evict_register;
  logic        mark_dirty;

  // keep in-flight ways from installs
  always_comb begin
    busy_ways = '0;
    if (s4_valid && s4.set == s3.set && (s4_lookup.hit || s4_lookup.install_ok))
      busy_ways[s4_lookup.way] = 1'b1;
    if (s5_valid && s5.set == s3.set && (s5_lookup.hit || s5_lookup.install_ok))
      busy_ways[s5_lookup.way] = 1'b1;
    if (s6_valid && s6.set == s3.set && (s6_lookup.hit || s6_lookup.install_ok))
      busy_ways[s6_lookup.way] = 1'b1;
    if (s7_valid && s7.set == s3.set && (s7_lookup.hit || s7_lookup.install_ok))
      busy_ways[s7_lookup.way] = 1'b1;
  end

  koala_bank_lookup u_lookup (
    .clk                (clk),
    .reset_n            (reset_n_q),
    .req_valid          (req_valid),
    .req_set            (req_set),
    .valid              (s3_valid),
    .op                 (s3.op),
    .set                (s3.set),
    .tag                (s3.tag),
    .start_way          (s3.minor[1:0]),
    .install_dirty      (s3_dirty),
    .install_pin        (s3_pin),
    .install_needs_hold (s3.joins != 5'd0),
    .hold_room          (hold_room),
    .held_ways          (held_ways),
    .busy_ways          (busy_ways),
    .hit                (lookup_hit),
    .hit_way            (hit_way),
    .install_ok         (install_ok),
    .install_way        (install_way),
    .parent_named       (parent_named),
    .evict_ok           (evict_ok),
    .evict_parent       (evict_parent),
    .evict_busy         (evict_busy),
    .replace            (replace),
    .victim             (victim),
    .victim_tag         (lookup_victim_tag),
    .mark_dirty         (mark_dirty),
    .mark_set           (s7.set),
    .mark_way           (s7_lookup.way)
  );

  assign claim = s3_valid && s3.op == OP_UPDATE && lookup_hit;

  always_comb begin
    s3_lookup.hit = lookup_hit && s3.op != OP_INSTALL;
    s3_lookup.way = (s3.op == OP_INSTALL) ? install_way : hit_way;
    s3_lookup.install_ok = install_ok;
    s3_lookup.evict = evict_ok;
    s3_lookup.named = (s3.op == OP_INSTALL) ? parent_named : evict_parent;
    s3_lookup.busy = evict_busy;
    s3_lookup.victim = victim;
    s3_lookup.replace = replace;
    s3_lookup.victim_tag = lookup_victim_tag;
    s3_lookup.victim_held = evict_held;
    s3_lookup.victim_register = evict_register;
    s3_lookup.update_register = claim_register;
    s3_lookup.loads = claim && claim_loads;
    s3_lookup.no_register = claim && !claim_found;
  end

  // cycles 4 to 6, data read and decode

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4 <= s3;
    s4_lookup <= s3_lookup;
    s5 <= s4;
    s5_lookup <= s4_lookup;
    s6 <= s5;
    s6_lookup <= s5_lookup;
    s7 <= s6;
    s7_lookup <= s6_lookup;
  end

  logic        s4_data;
  logic        s5_data;
  logic        s5_victim_read;
  logic        s6_data;
  logic [55:0] line_major;

  assign s4_data = s4_valid && (s4.op == OP_VERIFY || s4.op == OP_LOOKUP || s4.op == OP_UPDATE) &&
                   s4_lookup.hit && !s4_lookup.no_register;
  assign s5_data = s5_valid && (s5.op == OP_VERIFY || s5.op == OP_LOOKUP || s5.op == OP_UPDATE) &&
                   s5_lookup.hit && !s5_lookup.no_register;
  assign s5_victim_read = s5_valid && s5_lookup.victim && !s5_lookup.victim_held;
  assign s6_data = s6_valid && (s6.op == OP_VERIFY || s6.op == OP_LOOKUP || s6.op == OP_UPDATE) &&
                   s6_lookup.hit;

  // cycle 7, holds, update loop and repack

  logic [383:0] field_q;
  logic         field_base_delta;
  logic         field_zero_compressed;
  logic [7:0][4:0] partial_q;
  logic [15:0][3:0] nonzero_partial_q;
  logic [1:0][391:0] register_lines;
  logic         from_field;
  logic         from_register;
  logic         rebase_pending_read;
  logic [6:0]   rebase_slot_read;
  logic [7:0]   first_count;
  logic         loop_full;
  logic         loop_hit;
  logic         loop_owned;
  logic         loop_register;
  logic [511:0] loop_line;
  logic [7:0]   loop_nonzero;
  logic         loop_write;
  logic [391:0] loop_next;
  logic [7:0]   loop_next_nonzero;
  logic         victim_load;
  logic         register_available;

  logic         repack_busy;
  logic         repack_ready;
  logic [383:0] repack_field;
  logic [7:0]   repack_tag;
  logic         repack_taken;
  logic         repack_start;
  logic         repack_register;
  logic [HOLD_INDEX_BITS-1:0] repack_entry;
  logic [1:0]   repack_settle;
  logic [HOLD_INDEX_BITS-1:0] settle_entry;

  logic         is_verify;
  logic         is_update;
  logic         is_touch;
  logic         is_install;
  logic         is_release;
  logic         is_unlink;
  logic         is_evict;
  logic         clean_eviction;
  logic         parent_report;
  logic         access;

  logic         found;
  logic [5:0]   found_count;
  logic         found_blocked;
  logic         found_broken;
  logic [HOLD_INDEX_BITS-1:0] update_index;
  logic         blocked;
  logic         first_replay;
  logic [5:0]   count;
  logic         broken;
  logic         hold_join;

  logic [7:0]   minor;
  logic [7:0]   next_minor;
  logic [383:0] next_field;
  logic         fits;
  logic         transition;
  logic         target_zero_compressed;
  logic         overflow;
  logic         insertion;
  logic         became_nonzero;

  logic         wants_update;
  logic         usable;
  logic         register_join;
  logic         repack_join;
  logic         victim_conflict;
  logic         overflow_refused;
  logic         joined;
  logic         served;
  logic         apply_fit;
  logic         apply_transition;
  logic         apply_overflow;
  logic         hold_update;
  logic [5:0]   hold_count;
  logic [5:0]   count_joined;
  logic [5:0]   count_served;
  logic         hold_held;
  logic         hold_broken;
  logic         insert_event;

  logic [55:0]  major;
  logic [63:0]  counter;

  koala_bank_store u_store (
    .clk                  (clk),
    .reset_n              (reset_n_q),
    .scan_en              (scan_en),
    .claim                (claim),
    .claim_set            (s3.set),
    .claim_way            (hit_way),
    .update_at_seven      (s7_valid && s7.op == OP_UPDATE && s7_lookup.hit),
    .seven_set            (s7.set),
    .seven_way            (s7_lookup.way),
    .claim_found          (claim_found),
    .claim_register       (claim_register),
    .claim_loads          (claim_loads),
    .evict                ((install_ok && replace) || evict_ok),
    .evict_set            (s3.set),
    .evict_way            (s3_lookup.way),
    .evict_held           (evict_held),
    .evict_register       (evict_register),
    .read_line            (s4_data),
    .read_victim          (s4_valid && s4_lookup.victim && !s4_lookup.victim_held),
    .read_set             (s4.set),
    .read_way             (s4_lookup.way),
    .install_write        (s5_valid && s5_lookup.install_ok),
    .install_set          (s5.set),
    .install_way          (s5_lookup.way),
    .install_line         (install_line),
    .five_loads           (s5_valid && s5_lookup.loads),
    .five_set             (s5.set),
    .five_way             (s5_lookup.way),
    .decode_advance       (s5_data || s5_victim_read),
    .decode_slot          (s5.minor),
    .field_q              (field_q),
    .field_base_delta     (field_base_delta),
    .field_zero_compressed (field_zero_compressed),
    .partial_q            (partial_q),
    .nonzero_partial_q    (nonzero_partial_q),
    .load                 (s6_valid && s6_lookup.loads),
    .load_register        (s6_lookup.update_register),
    .load_set             (s6.set),
    .load_way             (s6_lookup.way),
    .six_valid            (s6_data),
    .six_set              (s6.set),
    .six_way              (s6_lookup.way),
    .six_victim_held      (s6_valid && s6_lookup.victim && s6_lookup.victim_held),
    .six_victim_register  (s6_lookup.victim_register),
    .line_major           (line_major),
    .register_lines       (register_lines),
    .from_field           (from_field),
    .from_register        (from_register),
    .rebase_pending_read  (rebase_pending_read),
    .rebase_slot_read     (rebase_slot_read),
    .first_count          (first_count),
    .loop_hit             (loop_hit),
    .loop_owned           (loop_owned),
    .loop_register        (loop_register),
    .loop_line            (loop_line),
    .loop_full            (loop_full),
    .loop_nonzero         (loop_nonzero),
    .loop_first           (s7_lookup.loads),
    .victim_from_register (s7_valid && s7_lookup.victim && s7_lookup.victim_held),
    .loop_write           (loop_write),
    .loop_next            (loop_next),
    .rebase               (apply_overflow),
    .rebase_slot          (s7.minor),
    .loop_next_nonzero    (loop_next_nonzero),
    .repack_start         (repack_start),
    .victim_load          (victim_load),
    .victim_from_line     ((is_install || is_evict) && !s7_lookup.victim_held),
    .victim_data          (victim_data),
    .repack_ready         (repack_ready),
    .repack_register      (repack_register),
    .repack_field         (repack_field),
    .repack_tag           (repack_tag),
    .repack_taken         (repack_taken),
    .register_available   (register_available)
  );

  // count insertions below the slot since the read
  assign insert_event = apply_fit && insertion;

  always_ff @(posedge clk) begin
    s6_correction <= 2'(insert_event && s5.set == s7.set && s5_lookup.way == s7_lookup.way &&
                        s7.minor < s5.minor);
    s7_major <= line_major;
  end

  assign is_verify = s7.op == OP_VERIFY || s7.op == OP_LOOKUP;
  assign is_update = s7.op == OP_UPDATE;
  assign is_touch = s7.op == OP_TOUCH;
  assign is_install = s7.op == OP_INSTALL;
  assign is_release = s7.op == OP_RELEASE;
  assign is_unlink = s7.op == OP_UNLINK;
  assign is_evict = s7.op == OP_EVICT;
  assign access = is_verify || is_update || is_touch;

  // look up holds and rounds
  koala_bank_holds #(
    .ENTRIES (HOLD_ENTRIES)
  ) u_holds (
    .clk                (clk),
    .reset_n            (reset_n_q),
    .query_set          (s3.set),
    .held_ways          (held_ways),
    .room               (hold_room),
    .next_set           (s6.set),
    .next_way           (s6_lookup.way),
    .lookup_set         (s7.set),
    .lookup_way         (s7_lookup.way),
    .found              (found),
    .found_count        (found_count),
    .found_blocked      (found_blocked),
    .found_broken       (found_broken),
    .update             (hold_update),
    .update_tag         (s7.tag),
    .update_count       (hold_count),
    .update_held        (hold_held),
    .update_broken      (hold_broken),
    .set_transition     (apply_transition),
    .set_overflow       (apply_overflow || overflow_refused),
    .clear_overflow     (is_release),
    .set_wait_register  (register_join),
    .set_wait_repack    (repack_join),
    .update_index       (update_index),
    .transition_done    (repack_settle[1]),
    .transition_index   (settle_entry),
    .register_available (register_available),
    .repack_idle        (!repack_busy),
    .done_valid         (seq_done_valid),
    .done_set           (seq_done_set),
    .done_tag           (seq_done_tag)
  );

  assign blocked = found && found_blocked;
  assign first_replay = s7.replay && s7.first;
  assign count = (found ? found_count : 6'd0) + (first_replay ? 6'(s7.joins) : 6'd0);
  assign broken = found && found_broken && !(first_replay && !blocked);
  // A touch is served whatever the way's holds, as an unlink is. Joined, it kept one of the
  // sequencer's two touch slots, and a re-MAC whose children were held could not end.
  assign hold_join = (is_verify || is_update) && (s7.replay ? (blocked || broken) :
                                                              (blocked || (found && found_count != 6'd0)));

  // run the update loop
  koala_minor_update u_update (
    .clk                    (clk),
    .field                  (field_q),
    .field_base_delta       (field_base_delta),
    .field_zero_compressed  (field_zero_compressed),
    .registers              (register_lines),
    .from_field             (from_field),
    .from_register          (from_register),
    .partial                (partial_q),
    .nonzero_partial        (nonzero_partial_q),
    .correction             (s6_correction),
    .read_slot              (s6.minor),
    .same_node              (s6.set == s7.set && s6_lookup.way == s7_lookup.way),
    .rebased                (rebase_pending_read),
    .rebase_slot            (rebase_slot_read),
    .slot                   (s7.minor),
    .minor_field            (loop_line[511:128]),
    .full                   (loop_full),
    .nonzero_count          (loop_nonzero),
    .write                  (apply_fit),
    .count                  (first_count),
    .minor                  (minor),
    .next_minor             (next_minor),
    .next_field             (next_field),
    .fits                   (fits),
    .transition             (transition),
    .target_zero_compressed (target_zero_compressed),
    .overflow               (overflow),
    .insertion              (insertion),
    .became_nonzero         (became_nonzero)
  );

  // An update is applied only in a register that its node still owns, with the repack unit
  // free for a transition and the victim port free for an overflow copy. Otherwise it joins.
  // The top reads victim_data one cycle after victim_valid, so victims stay three cycles apart.
  assign victim_conflict = s8_victim || s9_victim || (s6_valid && s6_lookup.victim) ||
                           (s5_valid && s5_lookup.victim);
  assign wants_update = s7_valid && is_update && s7_lookup.hit && !hold_join;
  assign usable = wants_update && loop_hit && loop_owned;
  assign register_join = wants_update && !(loop_hit && loop_owned);
  assign repack_join = usable && transition && repack_busy;
  assign overflow_refused = usable && overflow && (!overflow_ok_q || victim_conflict);
  assign joined = hold_join || register_join || repack_join || overflow_refused;
  assign served = s7_valid && access && s7_lookup.hit && !joined;
  assign apply_fit = usable && fits;
  assign apply_transition = served && is_update && transition;
  assign apply_overflow = served && is_update && overflow;

  // count joins and replays
  assign hold_update = s7_valid && (((access || is_release) && s7_lookup.hit) ||
                                    (is_install && s7_lookup.install_ok));

  // choose the new hold count last by the join
  assign count_joined = s7.replay ? count : count + 6'd1;
  assign count_served = (s7.replay && count != 6'd0) ? count - 6'd1 : count;

  always_comb begin
    if (is_install)
      hold_held = s7.joins != 5'd0;
    else if (is_release)
      hold_held = found && found_count != 6'd0;
    else if (joined)
      hold_held = count_joined != 6'd0;
    else
      hold_held = count_served != 6'd0;
  end

  always_comb begin
    if (is_install)
      hold_count = 6'(s7.joins);
    else if (is_release)
      hold_count = found ? found_count : 6'd0;
    else if (joined)
      hold_count = count_joined;
    else
      hold_count = count_served;
  end

  assign hold_broken = is_install ? 1'b0 : is_release ? (found && found_broken) :
                       (joined && s7.replay) ? 1'b1 : broken;

  // write the register and victim
  assign loop_write = apply_fit;
  assign loop_next = {next_field, loop_line[127:120]};
  assign loop_next_nonzero = apply_overflow ? 8'd1 :
                             loop_nonzero + 8'(apply_fit && became_nonzero);
  assign repack_start = apply_transition;
  assign victim_load = apply_overflow || (s7_valid && s7_lookup.victim);
  assign mark_dirty = served && (is_update || is_touch);
  assign clean_eviction = s7_valid && !s7_lookup.victim &&
                          ((is_install && s7_lookup.install_ok && s7_lookup.replace) || s7_lookup.evict);
  assign parent_report = is_install && !s7_lookup.install_ok && s7_lookup.named;

  // re-encode after a transition
  koala_repack #(
    .WIDTH (REPACK_WIDTH)
  ) u_repack (
    .clk                    (clk),
    .reset_n                (reset_n_q),
    .scan_en                (scan_en),
    .start                  (repack_start),
    .source_field           (loop_line[511:128]),
    .source_base_delta      (loop_line[127:120] == FORMAT_BASE_DELTA),
    .target_zero_compressed (target_zero_compressed),
    .slot                   (s7.minor),
    .value                  (next_minor),
    .result_taken           (repack_taken),
    .busy                   (repack_busy),
    .result_valid           (repack_ready),
    .result_field           (repack_field),
    .result_tag             (repack_tag)
  );

  // Hold the block two cycles past the rewrite, so that requests which read the old line in
  // cycles 5 and 6 still join.
  always_ff @(posedge clk) begin
    if (!reset_n_q)
      repack_settle <= '0;
    else
      repack_settle <= {repack_settle[0], repack_taken};
  end

  always_ff @(posedge clk) begin
    if (repack_start) begin
      repack_register <= loop_register;
      repack_entry <= update_index;
    end
    settle_entry <= repack_entry;
  end

  // Form the response. The counter is chosen by the update check alone and cleared unless the
  // request is served, which keeps the join logic to a single gate.
  assign major = loop_hit ? loop_line[119:64] : s7_major;
  assign counter = (is_update && overflow) ? {major + 56'd1, 8'd1} :
                   {major, is_update ? next_minor : minor};

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      s8_valid <= 1'b0;
      s8_victim <= 1'b0;
      s9_victim <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
      s8_victim <= victim_load;
      s9_victim <= s8_victim;
    end
  end

  always_ff @(posedge clk) begin
    s8 <= s7;

    // An install that replaced a clean line names it in place of its own tag, and so does a
    // refused install for the way that it names.
    if (clean_eviction || parent_report)
      s8.tag <= s7_lookup.victim_tag;

    if ((access || is_release || is_unlink || is_evict) && !s7_lookup.hit)
      s8_status <= STATUS_MISS;
    else if (is_install && !s7_lookup.install_ok)
      s8_status <= STATUS_NO_WAY;
    else if (is_evict && s7_lookup.named)
      s8_status <= STATUS_NO_WAY;
    else if (is_evict && !s7_lookup.evict)
      s8_status <= STATUS_JOIN;
    else if (!access && !is_install && !is_release && !is_unlink && !is_evict)
      s8_status <= STATUS_MISS;
    else if (joined)
      s8_status <= STATUS_JOIN;
    else
      s8_status <= STATUS_HIT;

    if (apply_transition)
      s8_event <= EVENT_TRANSITION;
    else if (apply_overflow)
      s8_event <= EVENT_OVERFLOW;
    else if (clean_eviction)
      s8_event <= EVENT_CLEAN_VICTIM;
    else if (parent_report)
      s8_event <= EVENT_PARENT_NAMED;
    else if (is_evict && s7_lookup.busy)
      s8_event <= EVENT_EVICT_BUSY;
    else
      s8_event <= EVENT_NONE;

    if (served && (is_update || is_verify))
      s8_counter <= counter;
    else
      s8_counter <= '0;

    s8_victim_kind <= apply_overflow;
    s8_victim_tag <= is_install ? s7_lookup.victim_tag : s7.tag;
  end

  // cycle 8, response and victim registers

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rsp_valid <= 1'b0;
      rsp_status <= STATUS_HIT;
      rsp_event <= EVENT_NONE;
      rsp_op <= OP_VERIFY;
      rsp_internal <= 1'b0;
      rsp_replay <= 1'b0;
      victim_valid <= 1'b0;
      victim_kind <= VICTIM_EVICTION;
    end else begin
      rsp_valid <= s8_valid;
      victim_valid <= s8_victim;
      if (s8_valid) begin
        rsp_status <= s8_status;
        rsp_event <= s8_event;
        rsp_op <= s8.op;
        rsp_internal <= s8.internal;
        rsp_replay <= s8.replay;
      end
      if (s8_victim)
        victim_kind <= s8_victim_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid) begin
      rsp_id <= s8.id;
      rsp_set <= s8.set;
      rsp_tag <= s8.tag;
      rsp_minor <= s8.minor;
      rsp_counter <= s8_counter;
    end
    if (s8_victim) begin
      victim_set <= s8.set;
      victim_tag <= s8_victim_tag;
    end
  end

endmodule
