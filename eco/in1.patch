diff -ruN a/rtl/koala_bank.sv b/rtl/koala_bank.sv
--- a/rtl/koala_bank.sv
+++ b/rtl/koala_bank.sv
@@ -68,6 +68,9 @@
     logic        hit;
     logic [1:0]  way;
     logic        install_ok;
+    logic        evict;
+    logic        named;
+    logic        busy;
     logic        victim;
     logic        replace;
     logic [20:0] victim_tag;
@@ -167,6 +170,10 @@
   logic [1:0]  hit_way;
   logic        install_ok;
   logic [1:0]  install_way;
+  logic        parent_named;
+  logic        evict_ok;
+  logic        evict_parent;
+  logic        evict_busy;
   logic        replace;
   logic        victim;
   logic [20:0] lookup_victim_tag;
@@ -200,6 +207,7 @@
     .op                 (s3.op),
     .set                (s3.set),
     .tag                (s3.tag),
+    .start_way          (s3.minor[1:0]),
     .install_dirty      (s3_dirty),
     .install_pin        (s3_pin),
     .install_needs_hold (s3.joins != 5'd0),
@@ -210,6 +218,10 @@
     .hit_way            (hit_way),
     .install_ok         (install_ok),
     .install_way        (install_way),
+    .parent_named       (parent_named),
+    .evict_ok           (evict_ok),
+    .evict_parent       (evict_parent),
+    .evict_busy         (evict_busy),
     .replace            (replace),
     .victim             (victim),
     .victim_tag         (lookup_victim_tag),
@@ -224,6 +236,9 @@
     s3_lookup.hit = lookup_hit && s3.op != OP_INSTALL;
     s3_lookup.way = (s3.op == OP_INSTALL) ? install_way : hit_way;
     s3_lookup.install_ok = install_ok;
+    s3_lookup.evict = evict_ok;
+    s3_lookup.named = (s3.op == OP_INSTALL) ? parent_named : evict_parent;
+    s3_lookup.busy = evict_busy;
     s3_lookup.victim = victim;
     s3_lookup.replace = replace;
     s3_lookup.victim_tag = lookup_victim_tag;
@@ -271,8 +286,7 @@
                    s4_lookup.hit && !s4_lookup.no_register;
   assign s5_data = s5_valid && (s5.op == OP_VERIFY || s5.op == OP_LOOKUP || s5.op == OP_UPDATE) &&
                    s5_lookup.hit && !s5_lookup.no_register;
-  assign s5_victim_read = s5_valid && s5_lookup.install_ok && s5_lookup.victim &&
-                          !s5_lookup.victim_held;
+  assign s5_victim_read = s5_valid && s5_lookup.victim && !s5_lookup.victim_held;
   assign s6_data = s6_valid && (s6.op == OP_VERIFY || s6.op == OP_LOOKUP || s6.op == OP_UPDATE) &&
                    s6_lookup.hit;
 
@@ -318,7 +332,9 @@
   logic         is_install;
   logic         is_release;
   logic         is_unlink;
+  logic         is_evict;
   logic         clean_eviction;
+  logic         parent_report;
   logic         access;
 
   logic         found;
@@ -377,14 +393,13 @@
     .claim_found          (claim_found),
     .claim_register       (claim_register),
     .claim_loads          (claim_loads),
-    .evict                (install_ok && replace),
+    .evict                ((install_ok && replace) || evict_ok),
     .evict_set            (s3.set),
-    .evict_way            (install_way),
+    .evict_way            (s3_lookup.way),
     .evict_held           (evict_held),
     .evict_register       (evict_register),
     .read_line            (s4_data),
-    .read_victim          (s4_valid && s4_lookup.install_ok && s4_lookup.victim &&
-                           !s4_lookup.victim_held),
+    .read_victim          (s4_valid && s4_lookup.victim && !s4_lookup.victim_held),
     .read_set             (s4.set),
     .read_way             (s4_lookup.way),
     .install_write        (s5_valid && s5_lookup.install_ok),
@@ -408,8 +423,7 @@
     .six_valid            (s6_data),
     .six_set              (s6.set),
     .six_way              (s6_lookup.way),
-    .six_victim_held      (s6_valid && s6_lookup.install_ok && s6_lookup.victim &&
-                           s6_lookup.victim_held),
+    .six_victim_held      (s6_valid && s6_lookup.victim && s6_lookup.victim_held),
     .six_victim_register  (s6_lookup.victim_register),
     .line_major           (line_major),
     .register_lines       (register_lines),
@@ -425,8 +439,7 @@
     .loop_full            (loop_full),
     .loop_nonzero         (loop_nonzero),
     .loop_first           (s7_lookup.loads),
-    .victim_from_register (s7_valid && s7_lookup.install_ok && s7_lookup.victim &&
-                           s7_lookup.victim_held),
+    .victim_from_register (s7_valid && s7_lookup.victim && s7_lookup.victim_held),
     .loop_write           (loop_write),
     .loop_next            (loop_next),
     .rebase               (apply_overflow),
@@ -434,7 +447,7 @@
     .loop_next_nonzero    (loop_next_nonzero),
     .repack_start         (repack_start),
     .victim_load          (victim_load),
-    .victim_from_line     (is_install && !s7_lookup.victim_held),
+    .victim_from_line     ((is_install || is_evict) && !s7_lookup.victim_held),
     .victim_data          (victim_data),
     .repack_ready         (repack_ready),
     .repack_register      (repack_register),
@@ -459,6 +472,7 @@
   assign is_install = s7.op == OP_INSTALL;
   assign is_release = s7.op == OP_RELEASE;
   assign is_unlink = s7.op == OP_UNLINK;
+  assign is_evict = s7.op == OP_EVICT;
   assign access = is_verify || is_update || is_touch;
 
   // look up holds and rounds
@@ -543,9 +557,8 @@
   // An update is applied only in a register that its node still owns, with the repack unit
   // free for a transition and the victim port free for an overflow copy. Otherwise it joins.
   // The top reads victim_data one cycle after victim_valid, so victims stay three cycles apart.
-  assign victim_conflict = s8_victim || s9_victim ||
-                           (s6_valid && s6_lookup.install_ok && s6_lookup.victim) ||
-                           (s5_valid && s5_lookup.install_ok && s5_lookup.victim);
+  assign victim_conflict = s8_victim || s9_victim || (s6_valid && s6_lookup.victim) ||
+                           (s5_valid && s5_lookup.victim);
   assign wants_update = s7_valid && is_update && s7_lookup.hit && !hold_join;
   assign usable = wants_update && loop_hit && loop_owned;
   assign register_join = wants_update && !(loop_hit && loop_owned);
@@ -596,10 +609,11 @@
   assign loop_next_nonzero = apply_overflow ? 8'd1 :
                              loop_nonzero + 8'(apply_fit && became_nonzero);
   assign repack_start = apply_transition;
-  assign victim_load = apply_overflow || (s7_valid && s7_lookup.install_ok && s7_lookup.victim);
+  assign victim_load = apply_overflow || (s7_valid && s7_lookup.victim);
   assign mark_dirty = served && (is_update || is_touch);
-  assign clean_eviction = s7_valid && is_install && s7_lookup.install_ok && s7_lookup.replace &&
-                          !s7_lookup.victim;
+  assign clean_eviction = s7_valid && !s7_lookup.victim &&
+                          ((is_install && s7_lookup.install_ok && s7_lookup.replace) || s7_lookup.evict);
+  assign parent_report = is_install && !s7_lookup.install_ok && s7_lookup.named;
 
   // re-encode after a transition
   koala_repack #(
@@ -659,15 +673,20 @@
   always_ff @(posedge clk) begin
     s8 <= s7;
 
-    // An install that replaced a clean line names it in place of its own tag.
-    if (clean_eviction)
+    // An install that replaced a clean line names it in place of its own tag, and so does a
+    // refused install for the way that it names.
+    if (clean_eviction || parent_report)
       s8.tag <= s7_lookup.victim_tag;
 
-    if ((access || is_release || is_unlink) && !s7_lookup.hit)
+    if ((access || is_release || is_unlink || is_evict) && !s7_lookup.hit)
       s8_status <= STATUS_MISS;
     else if (is_install && !s7_lookup.install_ok)
       s8_status <= STATUS_NO_WAY;
-    else if (!access && !is_install && !is_release && !is_unlink)
+    else if (is_evict && s7_lookup.named)
+      s8_status <= STATUS_NO_WAY;
+    else if (is_evict && !s7_lookup.evict)
+      s8_status <= STATUS_JOIN;
+    else if (!access && !is_install && !is_release && !is_unlink && !is_evict)
       s8_status <= STATUS_MISS;
     else if (joined)
       s8_status <= STATUS_JOIN;
@@ -680,6 +699,10 @@
       s8_event <= EVENT_OVERFLOW;
     else if (clean_eviction)
       s8_event <= EVENT_CLEAN_VICTIM;
+    else if (parent_report)
+      s8_event <= EVENT_PARENT_NAMED;
+    else if (is_evict && s7_lookup.busy)
+      s8_event <= EVENT_EVICT_BUSY;
     else
       s8_event <= EVENT_NONE;
 
diff -ruN a/rtl/koala_bank_lookup.sv b/rtl/koala_bank_lookup.sv
--- a/rtl/koala_bank_lookup.sv
+++ b/rtl/koala_bank_lookup.sv
@@ -12,6 +12,7 @@
   input  logic [2:0]  op,
   input  logic [5:0]  set,
   input  logic [20:0] tag,
+  input  logic [1:0]  start_way,
   input  logic        install_dirty,
   input  logic        install_pin,
   input  logic        install_needs_hold,
@@ -22,6 +23,10 @@
   output logic [1:0]  hit_way,
   output logic        install_ok,
   output logic [1:0]  install_way,
+  output logic        parent_named,
+  output logic        evict_ok,
+  output logic        evict_parent,
+  output logic        evict_busy,
   output logic        replace,
   output logic        victim,
   output logic [20:0] victim_tag,
@@ -44,6 +49,7 @@
   logic [5:0]        state_set;
   logic [63:0]       set_hot;
   logic              install_q;
+  logic              evict_q;
   logic [7:0]        install_bit_q;
   logic              install_dirty_q;
   logic              install_pin_q;
@@ -74,6 +80,9 @@
   logic [2:0]        set_plru;
   logic [3:0]        pinned;
   logic [3:0]        eligible;
+  logic [3:0]        parents;
+  logic [1:0]        parent_way;
+  logic [1:0]        report_way;
   logic              found;
   logic              go_right;
   logic              pin_free;
@@ -169,6 +178,18 @@
   assign found = !(&set_valid) || (|eligible);
   assign go_right = (|eligible[3:2]) && (set_plru[0] || !(|eligible[1:0]));
 
+  // Name a way that counts children when every way that is not pinned counts some, the first
+  // at or after the way that the sequencer gives, so that successive refusals of one node name
+  // each such way in turn. A set that is full only for a while names none.
+  assign parents = set_valid & ~pinned & set_parent;
+
+  always_comb begin
+    parent_way = start_way;
+    for (int k = 3; k >= 0; k--)
+      if (parents[2'(start_way + 2'(k))])
+        parent_way = 2'(start_way + 2'(k));
+  end
+
   always_comb begin
     if (!(&set_valid)) begin
       install_way = 2'd3;
@@ -186,9 +207,22 @@
   assign pin_slot = pin_valid[0];
   assign install_ok = valid && op == OP_INSTALL && found && (!install_pin || pin_free) &&
                       (!install_needs_hold || hold_room);
+  assign parent_named = !found && (|parents) && parents == (set_valid & ~pinned);
+
+  // Evict the node of an evict operation when an install could take its way.
+  assign evict_ok = valid && op == OP_EVICT && hit && !pinned[hit_way] && !held_ways[hit_way] &&
+                    !busy_ways[hit_way] && !set_parent[hit_way];
+  assign evict_parent = valid && op == OP_EVICT && hit && set_parent[hit_way];
+  assign evict_busy = valid && op == OP_EVICT && hit && busy_ways[hit_way] && !pinned[hit_way] &&
+                      !held_ways[hit_way] && !set_parent[hit_way];
+
   assign replace = set_valid[install_way];
-  assign victim = install_ok && set_valid[install_way] && set_dirty[install_way];
-  assign victim_word = tag_read[install_way];
+  assign victim = (install_ok && set_valid[install_way] && set_dirty[install_way]) ||
+                  (evict_ok && set_dirty[hit_way]);
+  // Report the tag of the evicted way, of the install's victim, or of the way that a refusal names. The
+  // refusal's choice stays off install_way, which drives the tag write enables.
+  assign report_way = (op == OP_EVICT) ? hit_way : found ? install_way : parent_way;
+  assign victim_word = tag_read[report_way];
   assign victim_tag = victim_word[20:0];
 
   // point the PLRU away from the way used
@@ -214,7 +248,7 @@
   // no lookup reads the set in between.
   always_ff @(posedge clk) begin
     install_q <= install_ok;
-    install_bit_q <= install_bit;
+    install_bit_q <= (op == OP_EVICT) ? {set, hit_way} : install_bit;
     install_dirty_q <= install_dirty;
     install_pin_q <= install_ok && install_pin;
     pin_slot_q <= pin_slot;
@@ -229,6 +263,13 @@
   end
 
   always_ff @(posedge clk) begin
+    if (!reset_n)
+      evict_q <= 1'b0;
+    else
+      evict_q <= evict_ok;
+  end
+
+  always_ff @(posedge clk) begin
     if (!reset_n) begin
       way_valid <= '0;
       way_dirty <= '0;
@@ -240,10 +281,10 @@
         child_high[{set, write_way}] <= install_ok ? 1'b0 : child_next[7];
       if (touch)
         plru[set] <= next_plru;
-      if (install_q) begin
-        way_valid[install_bit_q] <= 1'b1;
+      if (install_q || evict_q)
+        way_valid[install_bit_q] <= install_q;
+      if (install_q)
         way_dirty[install_bit_q] <= install_dirty_q;
-      end
       if (install_pin_q) begin
         pin_valid[pin_slot_q] <= 1'b1;
         pin_set[pin_slot_q] <= install_bit_q[7:2];
diff -ruN a/rtl/koala_pkg.sv b/rtl/koala_pkg.sv
--- a/rtl/koala_pkg.sv
+++ b/rtl/koala_pkg.sv
@@ -28,6 +28,7 @@
   localparam logic [2:0] OP_RELEASE = 3'd4;
   localparam logic [2:0] OP_LOOKUP = 3'd5;
   localparam logic [2:0] OP_UNLINK = 3'd6;
+  localparam logic [2:0] OP_EVICT = 3'd7;
 
   // bank response status
   localparam logic [1:0] STATUS_HIT = 2'd0;
@@ -41,6 +42,12 @@
   localparam logic [1:0] EVENT_OVERFLOW = 2'd2;
   localparam logic [1:0] EVENT_CLEAN_VICTIM = 2'd3;
 
+  // An install answered status 3 with event 1 names on its tag a way of the set that counts children.
+  localparam logic [1:0] EVENT_PARENT_NAMED = 2'd1;
+
+  // An evict answered status 2 with event 1 was refused only because an operation in cycles 4 to 7 hits its way.
+  localparam logic [1:0] EVENT_EVICT_BUSY = 2'd1;
+
   // victim kinds
   localparam logic VICTIM_EVICTION = 1'b0;
   localparam logic VICTIM_OVERFLOW = 1'b1;
diff -ruN a/rtl/koala_router.sv b/rtl/koala_router.sv
--- a/rtl/koala_router.sv
+++ b/rtl/koala_router.sv
@@ -82,7 +82,7 @@
   logic [7:0]  skid_id;
   logic        ready_q;
 
-  // bubble after a tag write
+  // bubble after a tag write or an eviction
   logic        inj_ready_q;
   logic        bubble_valid;
   logic [1:0]  bubble_bank;
@@ -208,7 +208,7 @@
                              || (issue_west_bank && west_bank == 2'(bank));
       end
       inj_ready_q <= !(issue_inj_bank && (inj_op == OP_INSTALL || inj_op == OP_LOOKUP ||
-                                          inj_op == OP_UNLINK));
+                                          inj_op == OP_UNLINK || inj_op == OP_EVICT));
     end
     bubble_bank <= inj_hash[1:0];
   end
diff -ruN a/rtl/koala_seq_purge.sv b/rtl/koala_seq_purge.sv
--- a/rtl/koala_seq_purge.sv
+++ b/rtl/koala_seq_purge.sv
@@ -0,0 +1,172 @@
+// Purge of a node that blocks a set
+module koala_seq_purge
+  import koala_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // refused install and the way that it names
+  input  logic        refused_valid,
+  input  logic        named_covers_walk,
+  input  logic [2:0]  named_level,
+  input  logic [25:0] named_index,
+
+  // evict operations
+  output logic        evict_request,
+  output logic [2:0]  evict_level,
+  output logic [25:0] evict_index,
+  input  logic        evict_grant,
+  input  logic        answer_valid,
+  input  logic [1:0]  answer_status,
+  input  logic [1:0]  answer_event,
+
+  // west requests held for a quiet evict
+  output logic        quiet,
+
+  input  logic        retry_tick,
+  input  logic        station_idle,
+  output logic        busy
+);
+
+  typedef enum logic [2:0] {
+    PURGE_IDLE,
+    PURGE_SEND,
+    PURGE_ANSWER,
+    PURGE_PAUSE,
+    PURGE_DRAIN,
+    PURGE_END,
+    PURGE_QUIET
+  } purge_t;
+
+  // Synthesis keeps this encoding, so that the netlist's state register matches the RTL's.
+  (* fsm_encoding = "none" *) purge_t state;
+  logic            target_middle;
+  logic [25:0]     target_index;
+  logic            depth;
+  logic            entered;
+  logic [1:0]      quiet_count;
+  logic [1:0][6:0] slot;
+  logic            accepted;
+  logic            last_slot;
+  logic            descend;
+  logic            advance;
+  logic            busy_refusal;
+
+  // Only nodes of levels 1 and 2 are purged, and never one above a walk that holds a count, which would keep it counted.
+  // The set that a node installs into holds at most two of its ancestors, so its refusals name one that qualifies.
+  assign accepted = refused_valid && (named_level == 3'd1 || named_level == 3'd2) && !named_covers_walk;
+
+  // the child of the target at the first slot, or the child of that child at the second
+  assign evict_level = (target_middle && !depth) ? 3'd1 : 3'd0;
+  assign evict_index = depth ? {target_index[11:0], slot[0], slot[1]} : {target_index[18:0], slot[0]};
+
+  assign evict_request = (state == PURGE_SEND);
+  assign busy = (state != PURGE_IDLE);
+  assign last_slot = slot[depth] == 7'd127;
+
+  // A level 1 child that counts children is entered once. A second such answer means a walk under it holds the count,
+  // and the child is passed over so that the purge always ends.
+  assign descend = answer_status == STATUS_NO_WAY && target_middle && !depth && !entered;
+  assign advance = answer_status == STATUS_HIT || answer_status == STATUS_MISS
+                || (answer_status == STATUS_NO_WAY && !descend);
+  assign busy_refusal = answer_status == STATUS_JOIN && answer_event == EVENT_EVICT_BUSY;
+
+  // Walk the subtree depth first. A child that still counts children of its own is entered, and once its
+  // children are gone and the station has written them back it is evicted in turn.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      state <= PURGE_IDLE;
+      depth <= 1'b0;
+      quiet <= 1'b0;
+    end else begin
+      case (state)
+        PURGE_IDLE: begin
+          if (accepted) begin
+            state <= PURGE_SEND;
+            depth <= 1'b0;
+          end
+        end
+
+        PURGE_SEND: begin
+          if (evict_grant) begin
+            state <= PURGE_ANSWER;
+          end
+        end
+
+        PURGE_ANSWER: begin
+          if (answer_valid) begin
+            quiet <= 1'b0;
+            if (descend) begin
+              state <= PURGE_SEND;
+              depth <= 1'b1;
+            end else if (busy_refusal) begin
+              state <= PURGE_QUIET;
+              quiet <= 1'b1;
+            end else if (!advance) begin
+              state <= PURGE_PAUSE;
+            end else if (!last_slot) begin
+              state <= PURGE_SEND;
+            end else if (!depth) begin
+              state <= PURGE_END;
+            end else begin
+              state <= PURGE_DRAIN;
+              depth <= 1'b0;
+            end
+          end
+        end
+
+        PURGE_PAUSE: begin
+          if (retry_tick) begin
+            state <= PURGE_SEND;
+          end
+        end
+
+        // Hold the west requests for four cycles before the evict is sent again, so that no stream of hits keeps its
+        // way in cycles 4 to 7. The hold lasts until the answer.
+        PURGE_QUIET: begin
+          if (quiet_count == 2'd3) begin
+            state <= PURGE_SEND;
+          end
+        end
+
+        PURGE_DRAIN: begin
+          if (station_idle) begin
+            state <= PURGE_SEND;
+          end
+        end
+
+        default: begin
+          if (station_idle) begin
+            state <= PURGE_IDLE;
+          end
+        end
+      endcase
+    end
+  end
+
+  // target, slots and the quiet count
+  always_ff @(posedge clk) begin
+    if (state == PURGE_IDLE) begin
+      target_middle <= named_level == 3'd2;
+      target_index <= named_index;
+      slot <= '0;
+      entered <= 1'b0;
+    end else if (state == PURGE_ANSWER && answer_valid) begin
+      if (descend) begin
+        slot[1] <= 7'd0;
+        entered <= 1'b1;
+      end else if (advance) begin
+        slot[depth] <= slot[depth] + 7'd1;
+        if (!depth) begin
+          entered <= 1'b0;
+        end
+      end
+    end
+    if (state == PURGE_QUIET) begin
+      quiet_count <= quiet_count + 2'd1;
+    end else begin
+      quiet_count <= 2'd0;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/koala_sequencer.sv b/rtl/koala_sequencer.sv
--- a/rtl/koala_sequencer.sv
+++ b/rtl/koala_sequencer.sv
@@ -156,6 +156,7 @@
   localparam logic [2:0] CONTEXT_RELEASE = 3'd4;
   localparam logic [2:0] CONTEXT_ROOT = 3'd5;
   localparam logic [2:0] CONTEXT_UNLINK = 3'd6;
+  localparam logic [2:0] CONTEXT_PURGE = 3'd7;
 
   // MAC contexts in ctx[4:3]
   localparam logic [1:0] MAC_FILL = 2'd0;
@@ -206,6 +207,9 @@
     logic        linked;
     logic        shallow;
     logic        unlink_due;
+    logic [1:0]  named_way;
+    logic        parked;
+    logic [NODES-1:0] ahead;
   } node_t;
 
   typedef enum logic [2:0] {
@@ -352,6 +356,24 @@
   logic                    overflow_event;
   entry_t                  overflow_entry;
 
+  // purge of a node that blocks a set
+  logic                    purge_request;
+  logic [2:0]              purge_level;
+  logic [25:0]             purge_index;
+  logic                    purge_grant;
+  logic                    purge_busy;
+  logic                    evict_answer;
+  logic [1:0]              evict_gap;
+  logic                    purge_quiet;
+  logic [NODES-1:0]        named_above;
+  logic [NODES-1:0]        parked_now;
+  logic [NODES-1:0]        parked_oldest;
+  logic                    enter_fire;
+  entry_t                  enter_entry;
+  logic                    token_valid;
+  entry_t                  token_entry;
+  logic                    token_busy;
+
   // injection choice
   logic                    inject_load;
   logic                    inject_any;
@@ -432,7 +454,8 @@
   end
 
   // An install that replaced a clean line names that node, and the station keeps it until its parent's count is lowered.
-  assign clean_valid = (|bank_rsp_valid) && incoming_op == OP_INSTALL && incoming_event == EVENT_CLEAN_VICTIM;
+  assign clean_valid = (|bank_rsp_valid) && (incoming_op == OP_INSTALL || incoming_op == OP_EVICT)
+                    && incoming_event == EVENT_CLEAN_VICTIM;
   assign clean_level = incoming_level;
   assign clean_index = incoming_index;
 
@@ -524,13 +547,14 @@
     arriving = |bank_rsp_valid;
     waiting = incoming_status == STATUS_MISS || incoming_status == STATUS_JOIN;
     answer = arriving && incoming_internal && incoming_op != OP_INSTALL && incoming_op != OP_RELEASE
-          && incoming_op != OP_UNLINK;
+          && incoming_op != OP_UNLINK && incoming_op != OP_EVICT;
     if (!rst_n) begin
       response_hit <= 1'b0;
       response_join <= 1'b0;
       response_miss <= 1'b0;
       internal_answer <= 1'b0;
       install_done <= 1'b0;
+      evict_answer <= 1'b0;
       west_queued <= 1'b0;
       internal_queued <= 1'b0;
     end else begin
@@ -539,6 +563,7 @@
       response_miss <= arriving && incoming_status == STATUS_MISS;
       internal_answer <= answer;
       install_done <= arriving && incoming_internal && incoming_op == OP_INSTALL && incoming_context == CONTEXT_INSTALL;
+      evict_answer <= arriving && incoming_internal && incoming_op == OP_EVICT;
       west_queued <= arriving && !incoming_internal && !incoming_replay && waiting;
       internal_queued <= answer && !incoming_replay && waiting
                       && !(incoming_context == CONTEXT_TOUCH && incoming_status == STATUS_MISS);
@@ -1118,7 +1143,8 @@
     INJECT_PROBE,
     INJECT_RETRY_WALK,
     INJECT_RETRY_TOUCH,
-    INJECT_TOUCH
+    INJECT_TOUCH,
+    INJECT_EVICT
   } inject_kind_t;
 
   logic         inject_fire;
@@ -1132,8 +1158,8 @@
   inject_kind_t choice_kind_q;
   entry_t       choice_entry;
   entry_t       choice_entry_q;
-  logic [INJECT_TOUCH:0] holds;
-  logic [INJECT_TOUCH:0] fire;
+  logic [INJECT_EVICT:0] holds;
+  logic [INJECT_EVICT:0] fire;
   logic         install_waiting;
   logic         install_room;
 
@@ -1177,9 +1203,10 @@
     return index;
   endfunction
 
-  // Every install claims a victim buffer until its answer, and a pinned victim claims one for its own install. An
-  // ordinary install leaves one more free unless no victim waits for an install, so that the install a waiting victim
-  // needs always finds one. A victim whose parent update joined a held or blocked node waits for no install.
+  // Every install and evict claims a victim buffer until its answer, and a pinned victim claims one for its own
+  // install. An ordinary install leaves one more free unless no victim waits for an install, so that the install a
+  // waiting victim needs always finds one. A victim whose parent update joined a held or blocked node waits for no
+  // install.
   logic [NODES-1:0] station_install;
   logic             victims_settled;
   logic [1:0]       victim_parked;
@@ -1257,8 +1284,10 @@
       // node that holds its parent's count finds the parent cached and reserves none. The walk of a node that a
       // waiting victim needs, and of a shallow leaf, may look up without one, at the retry pace.
       want_walk[e] = node[e].valid && node[e].state == NODE_WALK && !node[e].walk_sent && !node[e].unlink_due
+                  && !node[e].parked
                   && ((parent_level == ROOT_LEVEL) || node[e].linked || margin_above(3'd4 - parent_level));
       want_probe[e] = node[e].valid && node[e].state == NODE_WALK && !node[e].walk_sent && !node[e].unlink_due
+                   && !node[e].parked
                    && (node[e].urgent || node[e].shallow);
       want_retry[e] = walk_retry[e] && node[e].valid && node[e].state == NODE_WALK;
     end
@@ -1276,7 +1305,7 @@
       choice_kind = INJECT_UNLINK;
     end else if (root_request && line_free) begin
       choice_kind = INJECT_ROOT;
-    end else if (want_install != '0 && line_free) begin
+    end else if (want_install != '0 && line_free && evict_gap == 2'd0) begin
       choice_kind = INJECT_INSTALL;
       choice_entry = first_set(want_install);
     end else if (want_release != '0) begin
@@ -1304,6 +1333,8 @@
       choice_kind = INJECT_RETRY_TOUCH;
     end else if (engine_touch_request && touch_busy != 2'b11) begin
       choice_kind = INJECT_TOUCH;
+    end else if (purge_request && line_free && evict_gap == 2'd0) begin
+      choice_kind = INJECT_EVICT;
     end
 
     // The victim buffers are the slowest condition, so an install's own state is checked apart from them.
@@ -1321,7 +1352,7 @@
     holds[INJECT_COMPLETE] = want_complete[choice_entry_q];
     holds[INJECT_UNLINK] = victim_unlink_request != 2'b00 || want_unlink != '0;
     holds[INJECT_ROOT] = root_request && line_free;
-    holds[INJECT_INSTALL] = install_waiting && install_room;
+    holds[INJECT_INSTALL] = install_waiting && install_room && evict_gap == 2'd0;
     holds[INJECT_RELEASE] = want_release[choice_entry_q];
     holds[INJECT_REPLAY] = want_replay[choice_entry_q];
     holds[INJECT_VICTIM] = want_victim != 2'b00;
@@ -1332,9 +1363,10 @@
     holds[INJECT_RETRY_WALK] = retry_timer == 4'd0 && want_retry[choice_entry_q];
     holds[INJECT_RETRY_TOUCH] = retry_timer == 4'd0 && touch_retry != 2'b00;
     holds[INJECT_TOUCH] = engine_touch_request && touch_busy != 2'b11;
+    holds[INJECT_EVICT] = purge_request && line_free && evict_gap == 2'd0 && ordinary_room;
 
-    // Grant each kind on its own, so that only an install waits for the victim buffers.
-    for (int k = 0; k <= INJECT_TOUCH; k++) begin
+    // Grant each kind on its own, so that only an install and an evict wait for the victim buffers.
+    for (int k = 0; k <= INJECT_EVICT; k++) begin
       fire[k] = inject_load && choice_kind_q == inject_kind_t'(k) && holds[k];
     end
     inject_fire = fire != '0;
@@ -1370,6 +1402,7 @@
     root_grant = 1'b0;
     engine_release_grant = 1'b0;
     engine_touch_grant = 1'b0;
+    purge_grant = 1'b0;
     victim_update_grant = 2'b00;
     victim_unlink_grant = 2'b00;
     unlink_entry_grant = 1'b0;
@@ -1409,6 +1442,7 @@
       end
       INJECT_INSTALL: begin
         inject_op = OP_INSTALL;
+        inject_minor = {5'd0, node[inject_entry].named_way};
         inject_joins = node[inject_entry].uncounted;
         inject_dirty = node[inject_entry].dirty || (overflow_event && child_of_response[inject_entry]);
         inject_id = {CONTEXT_INSTALL, 2'b00, inject_entry};
@@ -1496,6 +1530,14 @@
         inject_id = {CONTEXT_TOUCH, 4'd0, inject_touch_slot};
         engine_touch_grant = fire[INJECT_TOUCH];
       end
+      INJECT_EVICT: begin
+        inject_op = OP_EVICT;
+        inject_level = purge_level;
+        inject_index = purge_index;
+        inject_minor = 7'd0;
+        inject_id = {CONTEXT_PURGE, 5'd0};
+        purge_grant = fire[INJECT_EVICT];
+      end
       default: begin
       end
     endcase
@@ -1750,6 +1792,12 @@
         entry.unlink_due = 1'b0;
       end
 
+      // A parked node waits behind the nodes parked before it.
+      entry.ahead = node[e].ahead & parked_now;
+      if (enter_fire && enter_entry == entry_t'(e)) begin
+        entry.parked = 1'b0;
+      end
+
       // walk, fetch, check and install
       state = node[e].state;
       if (walk_here) begin
@@ -1806,6 +1854,11 @@
       // checked child never keeps its parent from being the victim that it needs.
       if (refused) begin
         state = NODE_WALK;
+        entry.named_way = node[e].named_way + 2'd1;
+        if (response_event == EVENT_PARENT_NAMED) begin
+          entry.parked = 1'b1;
+          entry.ahead = parked_now;
+        end
         entry.walk_sent = 1'b0;
         entry.parent_known = 1'b0;
         entry.dirty = 1'b0;
@@ -1970,7 +2023,8 @@
                     && ((context_kind == CONTEXT_WALK && response_backed) || context_kind == CONTEXT_VICTIM));
 
     // installs in flight, and victims pinned by an install from the writeback station
-    installs_out_n = installs_out + 2'(fire[INJECT_INSTALL]) - 2'(install_done);
+    installs_out_n = installs_out + 2'(fire[INJECT_INSTALL]) + 2'(fire[INJECT_EVICT]) - 2'(install_done)
+                   - 2'(evict_answer);
     if (fetch_station) begin
       victim_pinned_n[station_match[1]] = 1'b1;
     end
@@ -2026,6 +2080,7 @@
       fetch_state <= FETCH_IDLE;
       retry_timer <= 4'd0;
       mend_pending <= 1'b0;
+      evict_gap <= 2'd0;
     end else begin
       queue_valid <= queue_valid_n;
       orphan_head <= orphan_head_n;
@@ -2039,6 +2094,11 @@
       victim_pinned <= victim_pinned_n;
       fetch_state <= fetch_state_n;
       retry_timer <= retry_timer - 4'd1;
+      if (fire[INJECT_EVICT]) begin
+        evict_gap <= 2'd3;
+      end else if (evict_gap != 2'd0) begin
+        evict_gap <= evict_gap - 2'd1;
+      end
       if (fire[INJECT_ENGINE_RELEASE]) begin
         mend_pending <= 1'b1;
       end else if (fire[INJECT_MEND]) begin
@@ -2306,6 +2366,64 @@
         else $error("pending table full at an allocation");
   end
 
+  // A refused install that names a way counting children has that way's descendants evicted.
+  koala_seq_purge u_purge (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .refused_valid (install_refused && response_event == EVENT_PARENT_NAMED),
+    .named_covers_walk (named_above != '0),
+    .named_level   (response_level),
+    .named_index   (response_index),
+    .evict_request (purge_request),
+    .evict_level   (purge_level),
+    .evict_index   (purge_index),
+    .evict_grant   (purge_grant),
+    .answer_valid  (evict_answer),
+    .answer_status (response_status),
+    .answer_event  (response_event),
+    .quiet         (purge_quiet),
+    .retry_tick    (retry_timer == 4'd0),
+    .station_idle  (wb_idle),
+    .busy          (purge_busy)
+  );
+
+  // Find a named node above a pending node that is not parked. A walk there holds a count that the purge cannot end.
+  always_comb begin
+    for (int e = 0; e < NODES; e++) begin
+      case (2'(response_level - node[e].level))
+        2'd1: named_above[e] = node[e].index[25:7] == response_index[18:0] && response_index[25:19] == 7'd0;
+        2'd2: named_above[e] = node[e].index[25:14] == response_index[11:0] && response_index[25:12] == 14'd0;
+        default: named_above[e] = 1'b0;
+      endcase
+      named_above[e] &= node[e].valid && !node[e].parked && response_level > node[e].level;
+    end
+  end
+
+  // Let parked nodes walk again one at a time, oldest first, while no purge runs. The next one waits until the
+  // node before it has installed, failed or parked again, so that their walks never hold counts in one set together.
+  always_comb begin
+    for (int e = 0; e < NODES; e++) begin
+      parked_now[e] = node[e].valid && node[e].parked;
+      parked_oldest[e] = parked_now[e] && (node[e].ahead & parked_now) == '0;
+    end
+    token_busy = token_valid && node[token_entry].valid && !node[token_entry].parked
+              && node[token_entry].state != NODE_HELD && node[token_entry].state != NODE_FAIL;
+    enter_entry = first_set(parked_oldest);
+    enter_fire = parked_oldest != '0 && !purge_busy && !token_busy && !install_refused;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      token_valid <= 1'b0;
+      token_entry <= '0;
+    end else if (enter_fire) begin
+      token_valid <= 1'b1;
+      token_entry <= enter_entry;
+    end else if (!token_busy) begin
+      token_valid <= 1'b0;
+    end
+  end
+
   // flow control and the overflow permit towards the router
   logic [NODES-1:0] waiting_release;
 
@@ -2321,7 +2439,7 @@
       overflow_permit <= 1'b0;
       overflow_replay_only <= 1'b0;
     end else begin
-      seq_full <= (free_queue < 5'(QUEUE_WINDOW));
+      seq_full <= (free_queue < 5'(QUEUE_WINDOW)) || purge_quiet;
       overflow_permit <= !overflow_full && !engine_busy && !mend_pending;
       overflow_replay_only <= (waiting_release != '0);
     end
