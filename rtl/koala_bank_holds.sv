// Held and blocked ways of a bank
module koala_bank_holds #(
  parameter int ENTRIES = 8,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // install query, cycle 3
  input  logic [5:0]            query_set,
  output logic [3:0]            held_ways,
  output logic                  room,

  // cycle 6, the next lookup
  input  logic [5:0]            next_set,
  input  logic [1:0]            next_way,

  // lookup and update, cycle 7
  input  logic [5:0]            lookup_set,
  input  logic [1:0]            lookup_way,
  output logic                  found,
  output logic [5:0]            found_count,
  output logic                  found_blocked,
  output logic                  found_broken,
  input  logic                  update,
  input  logic [20:0]           update_tag,
  input  logic [5:0]            update_count,
  input  logic                  update_held,
  input  logic                  update_broken,
  input  logic                  set_transition,
  input  logic                  set_overflow,
  input  logic                  clear_overflow,
  input  logic                  set_wait_register,
  input  logic                  set_wait_repack,
  output logic [INDEX_BITS-1:0] update_index,

  // block ends
  input  logic                  transition_done,
  input  logic [INDEX_BITS-1:0] transition_index,
  input  logic                  register_available,
  input  logic                  repack_idle,
  output logic                  done_valid,
  output logic [5:0]            done_set,
  output logic [20:0]           done_tag
);

  // entries kept free for requests already in flight
  localparam int INSTALL_RESERVE = 4;

  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0][5:0]       entry_set;
  logic [ENTRIES-1:0][1:0]       entry_way;
  logic [ENTRIES-1:0][20:0]      entry_tag;
  logic [ENTRIES-1:0][5:0]       entry_count;
  logic [ENTRIES-1:0]            entry_broken;
  logic [ENTRIES-1:0]            block_transition;
  logic [ENTRIES-1:0]            block_overflow;
  logic [ENTRIES-1:0]            wait_register;
  logic [ENTRIES-1:0]            wait_repack;
  logic [ENTRIES-1:0]            done_pending;

  logic [ENTRIES-1:0]            node_hits;
  logic [ENTRIES-1:0]            next_hits;
  logic [ENTRIES-1:0]            next_hits_q;
  logic [ENTRIES-1:0]            found_hot;
  logic [ENTRIES-1:0]            free_hot;
  logic [INDEX_BITS-1:0]         found_index;
  logic                          free_found;
  logic [INDEX_BITS-1:0]         free_index;
  logic [INDEX_BITS:0]           free_count;
  logic                          emit;
  logic [INDEX_BITS-1:0]         emit_index;

  logic [ENTRIES-1:0]            next_valid;
  logic [ENTRIES-1:0][5:0]       next_count;
  logic [ENTRIES-1:0]            next_broken;
  logic [ENTRIES-1:0]            next_transition;
  logic [ENTRIES-1:0]            next_overflow;
  logic [ENTRIES-1:0]            next_wait_register;
  logic [ENTRIES-1:0]            next_wait_repack;
  logic [ENTRIES-1:0]            next_done;
  logic [ENTRIES-1:0]            write;

  // find held ways of a set
  always_comb begin
    held_ways = '0;
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && entry_set[e] == query_set)
        held_ways[entry_way[e]] = 1'b1;
      if (!entry_valid[e])
        free_count = free_count + 1'b1;
    end
  end

  assign room = free_count >= (INDEX_BITS+1)'(INSTALL_RESERVE);

  // Compare the next node in cycle 6. An entry taken in this cycle gets the node of this
  // cycle's lookup.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write[e] && !entry_valid[e])
        next_hits[e] = lookup_set == next_set && lookup_way == next_way;
      else
        next_hits[e] = entry_set[e] == next_set && entry_way[e] == next_way;
    end
  end

  always_ff @(posedge clk)
    next_hits_q <= next_hits;

  // look up the node, the lowest entry first
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      node_hits[e] = entry_valid[e] && next_hits_q[e];
    for (int e = 0; e < ENTRIES; e++) begin
      found_hot[e] = node_hits[e];
      free_hot[e] = !entry_valid[e];
      for (int k = 0; k < e; k++) begin
        if (node_hits[k])
          found_hot[e] = 1'b0;
        if (!entry_valid[k])
          free_hot[e] = 1'b0;
      end
    end
  end

  assign found = |node_hits;
  assign free_found = !(&entry_valid);

  always_comb begin
    found_index = '0;
    free_index = '0;
    found_count = '0;
    found_blocked = 1'b0;
    found_broken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (found_hot[e]) begin
        found_index = found_index | INDEX_BITS'(e);
        found_count = found_count | entry_count[e];
        found_blocked = found_blocked | block_transition[e] | block_overflow[e] |
                        wait_register[e] | wait_repack[e];
        found_broken = found_broken | entry_broken[e];
      end
      if (free_hot[e])
        free_index = free_index | INDEX_BITS'(e);
    end
  end

  assign update_index = found ? found_index : free_index;

  // pick an ended block
  always_comb begin
    emit = 1'b0;
    emit_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (done_pending[e]) begin
        emit = 1'b1;
        emit_index = INDEX_BITS'(e);
      end
    end
  end

  // compute the next entry state
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write[e] = update && (found ? found_hot[e] : free_hot[e]);
      next_count[e] = write[e] ? update_count : entry_count[e];
      next_broken[e] = write[e] ? update_broken : entry_broken[e];
      next_transition[e] = (block_transition[e] || (write[e] && set_transition)) &&
                           !(transition_done && transition_index == INDEX_BITS'(e));
      next_overflow[e] = (block_overflow[e] || (write[e] && set_overflow)) &&
                         !(write[e] && clear_overflow);
      next_wait_register[e] = (wait_register[e] && !register_available) ||
                              (write[e] && set_wait_register);
      next_wait_repack[e] = (wait_repack[e] && !repack_idle) || (write[e] && set_wait_repack);
      next_done[e] = (done_pending[e] && !(emit && emit_index == INDEX_BITS'(e))) ||
                     (transition_done && transition_index == INDEX_BITS'(e)) ||
                     (wait_register[e] && register_available) ||
                     (wait_repack[e] && repack_idle);
      next_valid[e] = (write[e] ? update_held : entry_count[e] != 6'd0) || next_transition[e] ||
                      next_overflow[e] ||
                      next_wait_register[e] || next_wait_repack[e] || next_done[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_count <= '0;
      entry_broken <= '0;
      block_transition <= '0;
      block_overflow <= '0;
      wait_register <= '0;
      wait_repack <= '0;
      done_pending <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_count <= next_count;
      entry_broken <= next_broken;
      block_transition <= next_transition;
      block_overflow <= next_overflow;
      wait_register <= next_wait_register;
      wait_repack <= next_wait_repack;
      done_pending <= next_done;
    end
  end

  // record a new entry's node
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write[e] && !entry_valid[e]) begin
        entry_set[e] <= lookup_set;
        entry_way[e] <= lookup_way;
        entry_tag[e] <= update_tag;
      end
    end
  end

  // report the ended block
  always_ff @(posedge clk) begin
    if (!reset_n)
      done_valid <= 1'b0;
    else
      done_valid <= emit;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      done_set <= entry_set[emit_index];
      done_tag <= entry_tag[emit_index];
    end
  end

  // The table check starts with the first reset, because the table holds
  // random values until then. The flag only feeds the check, so synthesis
  // removes it.
  logic table_checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      table_checked <= 1'b1;
  end

  // check that a new entry was found
  always_ff @(posedge clk) begin
    if (table_checked && reset_n && update && !found && !free_found)
      assert (update_count == 6'd0 && !update_broken && !set_transition && !set_overflow &&
              !set_wait_register && !set_wait_repack)
        else $error("hold table full");
  end

endmodule
