// Bench reference model of the counter tree
`timescale 1ns/1ps

package koala_tb_reference_pkg;

  import koala_pkg::*;
  import koala_tb_pkg::*;

  typedef struct {
    word_t counter;
    logic [447:0] payload;
  } expectation_t;

  class koala_tb_reference;

    geometry_t geometry;
    word_t key_hash;
    logic [127:0] key_cipher;
    bit enabled;
    bit initializing;

    node_t nodes [int];
    node_t history [longint][$];
    longint history_dropped [longint];
    longint written_version [longint];
    bit poisoned [int];
    bit init_pending [address_t];
    bit leaf_overflowed [longint];
    expectation_t line_expectations [address_t][$];
    bit exchange_fetches_due [address_t];
    word_t node_expectations [address_t][$];
    bit early_remac [int][address_t];

    int transitions;
    int overflows;
    int internal_transitions;
    int internal_overflows;

    function new();
      geometry = make_geometry('0, '0, '0);
      enabled = 1'b0;
      initializing = 1'b0;
    endfunction

    function void set_region(input address_t region_base, input address_t region_size, input address_t tree_base);
      geometry = make_geometry(region_base, region_size, tree_base);
    endfunction

    function void set_keys(input word_t hash, input logic [127:0] cipher);
      key_hash = hash;
      key_cipher = cipher;
    endfunction

    function word_t mac(input line_t line, input address_t address, input word_t counter);
      return line_mac(line, address, counter, key_hash, key_cipher);
    endfunction

    // drop every tree state, as a core reset does
    function void clear();
      nodes.delete();
      history.delete();
      history_dropped.delete();
      written_version.delete();
      poisoned.delete();
      init_pending.delete();
      leaf_overflowed.delete();
      line_expectations.delete();
      exchange_fetches_due.delete();
      node_expectations.delete();
      early_remac.delete();
      transitions = 0;
      overflows = 0;
      internal_transitions = 0;
      internal_overflows = 0;
      enabled = 1'b0;
      initializing = 1'b0;
    endfunction

    function void start_init();
      clear();
      for (int level = 0; level < 4; level++)
        for (longint index = 0; index < geometry.count[level]; index++)
          init_pending[node_address(geometry, level, index)] = 1'b1;
      initializing = 1'b1;
    endfunction

    function string finish_init();
      initializing = 1'b0;
      enabled = 1'b1;
      if (init_pending.num() != 0)
        return $sformatf("INIT ended with %0d nodes never written back", init_pending.num());
      return "";
    endfunction

    function node_t node_state(input int level, input longint index);
      int key;
      key = node_key(level, index);
      if (nodes.exists(key))
        return nodes[key];
      return zero_node();
    endfunction

    // take a node state from a memory image, as if the engine had written the node
    function void preload(input int level, input longint index, input node_t state);
      nodes[node_key(level, index)] = state;
    endfunction

    // counter of a node under its parent, where the root above level 3 holds the counters INIT gave it
    function word_t parent_counter(input int level, input longint index);
      return node_counter(node_state(level + 1, index >> 7), int'(index & 127));
    endfunction

    // re-MAC writebacks still due for the lines of one leaf
    function int leaf_lines_due(input longint leaf);
      address_t address;
      int count;
      count = 0;
      for (int slot = 0; slot < 128; slot++) begin
        address = line_address(geometry, leaf, slot);
        if (line_expectations.exists(address))
          count += line_expectations[address].size();
      end
      return count;
    endfunction

    // a later request to the leaf has completed, so its re-MAC has ended and fetches no more of its lines
    function void end_remac(input longint leaf);
      leaf_overflowed.delete(leaf);
    endfunction

    function void poison(input int level, input longint index);
      poisoned[node_key(level, index)] = 1'b1;
    endfunction

    function void cure(input int level, input longint index);
      poisoned.delete(node_key(level, index));
    endfunction

    function bit path_poisoned(input longint leaf);
      for (int level = 0; level < 4; level++)
        if (poisoned.exists(node_key(level, leaf >> (7 * level))))
          return 1'b1;
      return 1'b0;
    endfunction

    // predict a request in acceptance order
    function void accept(input address_t address, input bit update, output bit fail, output word_t value,
                         output longint leaf, output int event_kind, output node_t prior);
      node_t after;
      int slot;
      fail = 1'b1;
      value = '0;
      leaf = -1;
      event_kind = EVENT_KIND_NONE;
      prior = zero_node();
      if (!enabled || !in_region(geometry, address))
        return;
      leaf = leaf_of(geometry, address);
      slot = slot_of(geometry, address);
      if (path_poisoned(leaf))
        return;
      fail = 1'b0;
      prior = node_state(0, leaf);
      if (!update) begin
        value = node_counter(prior, slot);
        return;
      end
      after = increment_node(prior, slot, event_kind);
      nodes[node_key(0, leaf)] = after;
      if (!history.exists(leaf)) begin
        history[leaf].push_back(prior);
        history_dropped[leaf] = 0;
      end
      history[leaf].push_back(after);
      if (history[leaf].size() > 256) begin
        void'(history[leaf].pop_front());
        history_dropped[leaf]++;
      end
      if (event_kind == EVENT_KIND_TRANSITION)
        transitions++;
      if (event_kind == EVENT_KIND_OVERFLOW) begin
        overflows++;
        leaf_overflowed[leaf] = 1'b1;
      end
      value = node_counter(after, slot);
    endfunction

    // Take an update's completion just before the channel writes the line.
    function string complete_update(input address_t address, input word_t counter, input int event_kind,
                                    input node_t prior);
      string message;
      message = "";
      if (line_expectations.exists(address) && line_expectations[address].size() != 0)
        message = $sformatf("line %h is written by the channel while its re-MAC writeback is still due", address);
      if (event_kind == EVENT_KIND_OVERFLOW)
        expect_line_remac(leaf_of(geometry, address), slot_of(geometry, address), prior);
      return message;
    endfunction

    // Expect every valid child but the trigger under {major + 1, 0}, re-encrypted by the channel where the engine
    // has the exchange.
    function void expect_line_remac(input longint leaf, input int trigger, input node_t prior);
      address_t address;
      line_t line;
      expectation_t expectation;
      word_t old_counter;
      bit valid;
      for (int slot = 0; slot < 128; slot++) begin
        if (slot == trigger)
          continue;
        address = line_address(geometry, leaf, slot);
        old_counter = {prior.major, prior.minors[slot]};
        if (old_counter != '0)
          exchange_fetches_due[address] = 1'b1;
        if (line_expectations.exists(address) && line_expectations[address].size() != 0) begin
          valid = 1'b1;
          expectation.payload = line_expectations[address][$].payload;
          old_counter = line_expectations[address][$].counter;
        end else begin
          line = memory_read(address);
          valid = mac(line, address, old_counter) == line[63:0];
          expectation.payload = line[511:64];
        end
        if (valid) begin
          expectation.counter = {prior.major + 56'd1, 8'd0};
          expectation.payload = channel_reencrypt(expectation.payload, address, old_counter, expectation.counter);
          line_expectations[address].push_back(expectation);
        end
      end
    endfunction

    function int lines_due();
      int count;
      count = 0;
      foreach (line_expectations[address])
        count += line_expectations[address].size();
      return count + exchange_fetches_due.num();
    endfunction

    function string check_fetch(input address_t address);
      int level;
      longint index;
      if (!enabled)
        return $sformatf("fetch of %h while the engine is not enabled", address);
      locate_node(geometry, address, level, index);
      if (level >= 0)
        return "";
      if (in_region(geometry, address) && leaf_overflowed.exists(leaf_of(geometry, address)))
        return "";
      return $sformatf("fetch of %h, which is neither a node nor a child of an overflowed leaf", address);
    endfunction

    function string check_writeback(input address_t address, input line_t data);
      int level;
      longint index;
      locate_node(geometry, address, level, index);
      if (initializing)
        return check_init_writeback(address, data, level);
      if (!enabled)
        return $sformatf("writeback of %h while the engine is not enabled", address);
      if (level >= 0)
        return check_node_writeback(address, data, level, index);
      if (in_region(geometry, address))
        return check_line_writeback(address, data);
      return $sformatf("writeback of %h, which is neither a node nor a protected line", address);
    endfunction

    function string check_init_writeback(input address_t address, input line_t data, input int level);
      if (level < 0)
        return $sformatf("INIT writeback of %h, which is not a node", address);
      if (!init_pending.exists(address))
        return $sformatf("INIT writes node %h twice", address);
      init_pending.delete(address);
      if (data[511:64] != '0)
        return $sformatf("INIT writes node %h with nonzero counters or tag", address);
      if (data[63:0] != mac(data, address, '0))
        return $sformatf("INIT writes node %h with MAC %h, expected %h", address, data[63:0], mac(data, address, '0));
      return "";
    endfunction

    function string check_line_writeback(input address_t address, input line_t data);
      int size;
      if (!line_expectations.exists(address) || line_expectations[address].size() == 0)
        return $sformatf("writeback of protected line %h that no overflow re-MACs", address);
      size = line_expectations[address].size();
      for (int entry = 0; entry < size; entry++) begin
        if (data[511:64] == line_expectations[address][entry].payload
            && data[63:0] == mac(data, address, line_expectations[address][entry].counter)) begin
          for (int drop = 0; drop <= entry; drop++)
            void'(line_expectations[address].pop_front());
          if (line_expectations[address].size() == 0)
            line_expectations.delete(address);
          return "";
        end
      end
      return $sformatf("re-MAC writeback of line %h: data or MAC %h matches no counter due (first %h)", address,
                       data[63:0], line_expectations[address][0].counter);
    endfunction

    // A leaf's writeback holds a state that the leaf had, no older than that of its previous writeback, because
    // memory applies writebacks in order and an older line would no longer match its parent's counter.
    function bit matches_history(input longint leaf, input node_t node);
      longint oldest;
      if (!history.exists(leaf))
        return node == node_state(0, leaf);
      oldest = written_version.exists(leaf) ? written_version[leaf] - history_dropped[leaf] : 0;
      for (longint entry = history[leaf].size() - 1; entry >= 0 && entry >= oldest; entry--)
        if (history[leaf][entry] == node) begin
          written_version[leaf] = history_dropped[leaf] + entry;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // An inner node holds the counters that the writebacks of its children gave it, and at most one more update for
    // each of the two victim buffers, whose own writebacks may still be due. A major one ahead is an overflow whose
    // trigger has not been written back yet.
    function bit inner_matches(input int level, input longint index, input node_t node);
      node_t expected;
      int ahead;
      expected = node_state(level, index);
      if (node.major != expected.major)
        return node.major == expected.major + 56'd1;
      ahead = 0;
      for (int slot = 0; slot < 128; slot++) begin
        if (node.minors[slot] < expected.minors[slot])
          return 1'b0;
        ahead += int'(node.minors[slot] - expected.minors[slot]);
      end
      return ahead <= 2;
    endfunction

    function string check_node_writeback(input address_t address, input line_t data, input int level,
                                         input longint index);
      int parent_key;
      int slot;
      int event_kind;
      int size;
      node_t parent;
      node_t next;
      word_t computed;
      parent_key = node_key(level + 1, index >> 7);
      slot = int'(index & 127);
      parent = node_state(level + 1, index >> 7);

      // check the encoding and, for a leaf, its counters
      if (!is_canonical(data))
        return $sformatf("writeback of L%0d node %0d at %h is not a valid encoding (tag %h)", level, index, address,
                         data[127:120]);
      if (level == 0 && !matches_history(index, decode_node(data)))
        return $sformatf("writeback of leaf %0d holds counters that the leaf never had, or older than %s", index,
                         "its last writeback");
      if (level > 0 && !inner_matches(level, index, decode_node(data)))
        return $sformatf("writeback of L%0d node %0d holds counters that its children's writebacks do not explain",
                         level, index);

      // re-MAC under a parent overflow already seen
      if (node_expectations.exists(address)) begin
        size = node_expectations[address].size();
        for (int entry = 0; entry < size; entry++) begin
          if (data[63:0] == mac(data, address, node_expectations[address][entry])) begin
            for (int drop = 0; drop <= entry; drop++)
              void'(node_expectations[address].pop_front());
            if (node_expectations[address].size() == 0)
              node_expectations.delete(address);
            return "";
          end
        end
      end

      // dirty eviction, after the parent's counter went up by one
      next = increment_node(parent, slot, event_kind);
      computed = mac(data, address, node_counter(next, slot));
      if (data[63:0] == computed) begin
        nodes[parent_key] = next;
        node_expectations.delete(address);
        if (event_kind == EVENT_KIND_TRANSITION)
          internal_transitions++;
        if (event_kind == EVENT_KIND_OVERFLOW) begin
          internal_overflows++;
          expect_node_remac(level, index, next.major);
        end
        return "";
      end

      // re-MAC under a parent overflow whose trigger has not been written back yet
      if (data[63:0] == mac(data, address, {parent.major + 56'd1, 8'd0})) begin
        early_remac[parent_key][address] = 1'b1;
        return "";
      end
      return $sformatf("writeback of L%0d node %0d at %h has MAC %h, expected %h under parent counter %h", level,
                       index, address, data[63:0], computed, node_counter(next, slot));
    endfunction

    // Siblings of the trigger may be written under {major, 0}, or be touched and evicted later, so these
    // expectations are not required.
    function void expect_node_remac(input int level, input longint trigger, input logic [55:0] major);
      int parent_key;
      longint first;
      address_t address;
      parent_key = node_key(level + 1, trigger >> 7);
      first = (trigger >> 7) << 7;
      for (longint index = first; index < first + 128 && index < geometry.count[level]; index++) begin
        address = node_address(geometry, level, index);
        if (index == trigger)
          continue;
        if (early_remac.exists(parent_key) && early_remac[parent_key].exists(address))
          continue;
        node_expectations[address].push_back({major, 8'd0});
      end
      early_remac.delete(parent_key);
    endfunction

  endclass

endpackage
