// Bank tag lookup and way state
module koala_bank_lookup (
  input  logic        clk,
  input  logic        reset_n,

  // cycle 2, from the port
  input  logic        req_valid,
  input  logic [5:0]  req_set,

  // cycle 3
  input  logic        valid,
  input  logic [2:0]  op,
  input  logic [5:0]  set,
  input  logic [20:0] tag,
  input  logic [1:0]  start_way,
  input  logic        install_dirty,
  input  logic        install_pin,
  input  logic        install_needs_hold,
  input  logic        hold_room,
  input  logic [3:0]  held_ways,
  input  logic [3:0]  busy_ways,
  output logic        hit,
  output logic [1:0]  hit_way,
  output logic        install_ok,
  output logic [1:0]  install_way,
  output logic        parent_named,
  output logic        evict_ok,
  output logic        evict_parent,
  output logic        evict_busy,
  output logic        replace,
  output logic        victim,
  output logic [20:0] victim_tag,

  // cycle 7
  input  logic        mark_dirty,
  input  logic [5:0]  mark_set,
  input  logic [1:0]  mark_way
);

  import koala_pkg::*;

  logic [255:0]      way_valid;
  logic [255:0]      way_dirty;
  logic [63:0][2:0]  plru;
  logic [1:0]        pin_valid;
  logic [1:0][5:0]   pin_set;
  logic [1:0][1:0]   pin_way;

  logic [5:0]        state_set;
  logic [63:0]       set_hot;
  logic              install_q;
  logic              evict_q;
  logic [7:0]        install_bit_q;
  logic              install_dirty_q;
  logic              install_pin_q;
  logic              pin_slot_q;
  logic              mark_q;
  logic [7:0]        mark_bit_q;
  logic [3:0]        mark_ways;
  logic [255:0]      child_high;
  logic [3:0]        set_high;
  logic [3:0][7:0]   way_count;
  logic [3:0]        set_parent;
  logic [7:0]        hit_count;
  logic [7:0]        child_next;
  logic              child_write;
  logic [1:0]        write_way;
  logic [6:0]        write_count;

  logic [3:0][27:0]  tag_read;
  logic              tag_write;
  logic [5:0]        tag_address;
  logic [3:0]        hits;
  logic [27:0]       victim_word;
  logic [7:0]        install_bit;
  logic [7:0]        mark_bit;

  logic [3:0]        set_valid;
  logic [3:0]        set_dirty;
  logic [2:0]        set_plru;
  logic [3:0]        pinned;
  logic [3:0]        eligible;
  logic [3:0]        parents;
  logic [1:0]        parent_way;
  logic [1:0]        report_way;
  logic              found;
  logic              go_right;
  logic              pin_free;
  logic              pin_slot;
  logic              touch;
  logic [1:0]        touch_way;
  logic [2:0]        next_plru;

  // Read and write the tags. A lookup or unlink rewrites its way's tag word with the new
  // child count in cycle 3, as an install does, so the router leaves the next slot empty.
  assign tag_write = install_ok || child_write;
  assign tag_address = tag_write ? set : req_set;
  assign write_way = install_ok ? install_way : hit_way;
  assign write_count = install_ok ? 7'd0 : child_next[6:0];

  for (genvar w = 0; w < 4; w++) begin : g_tag
    koala_sram_tag u_tag (
      .clk        (clk),
      .enable     (req_valid || tag_write),
      .write      (tag_write && write_way == 2'(w)),
      .address    (tag_address),
      .write_data ({write_count, tag}),
      .read_data  (tag_read[w])
    );
  end

  // Read the way state through a decoded copy of the set, which keeps the wide selects off
  // the set register that the other units share.
  always_ff @(posedge clk)
    state_set <= req_set;

  always_comb begin
    for (int e = 0; e < 64; e++)
      set_hot[e] = state_set == 6'(e);
  end

  always_comb begin
    set_valid = '0;
    set_dirty = mark_ways;
    set_plru = '0;
    set_high = '0;
    for (int e = 0; e < 64; e++) begin
      set_valid = set_valid | (way_valid[4*e +: 4] & {4{set_hot[e]}});
      set_dirty = set_dirty | (way_dirty[4*e +: 4] & {4{set_hot[e]}});
      set_plru = set_plru | (plru[e] & {3{set_hot[e]}});
      set_high = set_high | (child_high[4*e +: 4] & {4{set_hot[e]}});
    end
  end

  // take a dirty mark that is still on its way
  always_comb begin
    mark_ways = '0;
    if (mark_q && mark_bit_q[7:2] == state_set)
      mark_ways[mark_bit_q[1:0]] = 1'b1;
  end

  // compare the tags

  for (genvar w = 0; w < 4; w++) begin : g_hit
    assign hits[w] = set_valid[w] && tag_read[w][20:0] == tag;
  end

  assign hit = |hits;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--)
      if (hits[w])
        hit_way = 2'(w);
  end

  // Count the children of each way, the low seven bits in the spare bits of its tag word and
  // the high bit in a flop. A lookup that hits raises the count and an unlink lowers it, both
  // in cycle 3 whether or not the request joins later, and the count of a new line is zero.
  for (genvar w = 0; w < 4; w++) begin : g_count
    assign way_count[w] = {set_high[w], tag_read[w][27:21]};
    assign set_parent[w] = way_count[w] != 8'd0;
  end

  assign hit_count = way_count[hit_way];
  assign child_write = valid && hit && (op == OP_LOOKUP || op == OP_UNLINK);
  assign child_next = (op == OP_LOOKUP) ? hit_count + 8'd1 : hit_count - 8'd1;

  // choose the install way
  always_comb begin
    pinned = '0;
    for (int e = 0; e < 2; e++)
      if (pin_valid[e] && pin_set[e] == set)
        pinned[pin_way[e]] = 1'b1;
  end

  assign eligible = set_valid & ~pinned & ~held_ways & ~busy_ways & ~set_parent;
  assign found = !(&set_valid) || (|eligible);
  assign go_right = (|eligible[3:2]) && (set_plru[0] || !(|eligible[1:0]));

  // Name a way that counts children when every way that is not pinned counts some, the first
  // at or after the way that the sequencer gives, so that successive refusals of one node name
  // each such way in turn. A set that is full only for a while names none.
  assign parents = set_valid & ~pinned & set_parent;

  always_comb begin
    parent_way = start_way;
    for (int k = 3; k >= 0; k--)
      if (parents[2'(start_way + 2'(k))])
        parent_way = 2'(start_way + 2'(k));
  end

  always_comb begin
    if (!(&set_valid)) begin
      install_way = 2'd3;
      for (int w = 3; w >= 0; w--)
        if (!set_valid[w])
          install_way = 2'(w);
    end else if (go_right) begin
      install_way = (eligible[3] && (set_plru[2] || !eligible[2])) ? 2'd3 : 2'd2;
    end else begin
      install_way = (eligible[1] && (set_plru[1] || !eligible[0])) ? 2'd1 : 2'd0;
    end
  end

  assign pin_free = !(&pin_valid);
  assign pin_slot = pin_valid[0];
  assign install_ok = valid && op == OP_INSTALL && found && (!install_pin || pin_free) &&
                      (!install_needs_hold || hold_room);
  assign parent_named = !found && (|parents) && parents == (set_valid & ~pinned);

  // Evict the node of an evict operation when an install could take its way.
  assign evict_ok = valid && op == OP_EVICT && hit && !pinned[hit_way] && !held_ways[hit_way] &&
                    !busy_ways[hit_way] && !set_parent[hit_way];
  assign evict_parent = valid && op == OP_EVICT && hit && set_parent[hit_way];
  assign evict_busy = valid && op == OP_EVICT && hit && busy_ways[hit_way] && !pinned[hit_way] &&
                      !held_ways[hit_way] && !set_parent[hit_way];

  assign replace = set_valid[install_way];
  assign victim = (install_ok && set_valid[install_way] && set_dirty[install_way]) ||
                  (evict_ok && set_dirty[hit_way]);
  // Report the tag of the evicted way, of the install's victim, or of the way that a refusal names. The
  // refusal's choice stays off install_way, which drives the tag write enables.
  assign report_way = (op == OP_EVICT) ? hit_way : found ? install_way : parent_way;
  assign victim_word = tag_read[report_way];
  assign victim_tag = victim_word[20:0];

  // point the PLRU away from the way used
  assign touch = install_ok ||
                 (valid && hit && (op == OP_VERIFY || op == OP_LOOKUP || op == OP_UPDATE || op == OP_TOUCH));
  assign touch_way = install_ok ? install_way : hit_way;

  always_comb begin
    next_plru = set_plru;
    next_plru[0] = !touch_way[1];
    if (touch_way[1])
      next_plru[2] = !touch_way[0];
    else
      next_plru[1] = !touch_way[0];
  end

  // update the way state
  assign install_bit = {set, install_way};
  assign mark_bit = {mark_set, mark_way};

  // An install marks its way one cycle late, and so does an update or touch, whose mark the
  // install check takes from the flops above until it lands. The router leaves the next issue slot empty, so
  // no lookup reads the set in between.
  always_ff @(posedge clk) begin
    install_q <= install_ok;
    install_bit_q <= (op == OP_EVICT) ? {set, hit_way} : install_bit;
    install_dirty_q <= install_dirty;
    install_pin_q <= install_ok && install_pin;
    pin_slot_q <= pin_slot;
    mark_bit_q <= mark_bit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      mark_q <= 1'b0;
    else
      mark_q <= mark_dirty;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      evict_q <= 1'b0;
    else
      evict_q <= evict_ok;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      way_valid <= '0;
      way_dirty <= '0;
      plru <= '0;
      pin_valid <= '0;
      child_high <= '0;
    end else begin
      if (tag_write)
        child_high[{set, write_way}] <= install_ok ? 1'b0 : child_next[7];
      if (touch)
        plru[set] <= next_plru;
      if (install_q || evict_q)
        way_valid[install_bit_q] <= install_q;
      if (install_q)
        way_dirty[install_bit_q] <= install_dirty_q;
      if (install_pin_q) begin
        pin_valid[pin_slot_q] <= 1'b1;
        pin_set[pin_slot_q] <= install_bit_q[7:2];
        pin_way[pin_slot_q] <= install_bit_q[1:0];
      end
      if (mark_q)
        way_dirty[mark_bit_q] <= 1'b1;
    end
  end

endmodule
