// Overflow re-MAC of a node's children
module koala_seq_overflow (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][32:0]  level_base,
  input  logic [3:0][25:0]  level_count,
  input  logic [32:0]       region_base,

  // overflow of a node, from the response stage
  input  logic              event_valid,
  input  logic [2:0]        event_level,
  input  logic [25:0]       event_index,
  input  logic [6:0]        event_slot,
  input  logic [55:0]       event_major,
  input  logic [3:0]        event_entry,
  input  logic              event_listed,

  // old line in the writeback station
  input  logic              overflow_full,
  output logic              overflow_release,
  input  logic [447:0]      overflow_line,

  // touches of cached children
  output logic              touch_request,
  output logic [2:0]        touch_level,
  output logic [25:0]       touch_index,
  input  logic              touch_grant,
  input  logic              touch_result_valid,
  input  logic              touch_result_miss,

  // writeback station lookup
  output logic              station_request,
  output logic [32:0]       station_addr,
  input  logic              station_grant,
  input  logic [1:0]        station_match,

  // fetches of the other children
  output logic              fetch_request,
  output logic [32:0]       fetch_addr,
  input  logic              fetch_grant,
  input  logic              fill_valid,
  input  logic              return_valid,
  input  logic              fill_buffer,

  // MAC passes, old counter check then new counter
  output logic              mac_request,
  output logic              mac_buffer,
  output logic              mac_new,
  output logic [63:0]       mac_counter,
  input  logic              counter_new,
  input  logic              counter_buffer,
  input  logic              mac_grant,
  input  logic              mac_result_valid,
  input  logic              mac_result_buffer,
  input  logic              mac_result_match,
  input  logic [63:0]       mac_result_value,

  // hand-offs and writebacks of re-MACed children
  output logic              wb_request,
  output logic              wb_buffer,
  output logic              wb_handoff,
  output logic [7:0]        wb_minor,
  output logic [63:0]       wb_mac,
  input  logic              wb_grant,
  output logic [1:0]        fill_release,

  // release of the node once every child is done
  output logic              release_request,
  (* fsm_encoding = "none" *) output logic [3:0] release_entry,
  output logic              release_listed,
  output logic [2:0]        release_level,
  output logic [25:0]       release_index,
  input  logic              release_grant,
  output logic              fill_wait,
  output logic              busy
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_SCAN,
    PHASE_RELEASE
  } phase_t;

  typedef enum logic [2:0] {
    CHILD_SCAN,
    CHILD_TOUCH,
    CHILD_TOUCH_WAIT,
    CHILD_TAKE,
    CHILD_LOOKUP,
    CHILD_ANSWER,
    CHILD_PUSH
  } child_t;

  typedef enum logic [3:0] {
    BUFFER_FREE,
    BUFFER_CHECK,
    BUFFER_EARLY,
    BUFFER_BOTH,
    BUFFER_NEW,
    BUFFER_NEW_WAIT,
    BUFFER_DISCARD,
    BUFFER_WRITE,
    BUFFER_HANDOFF,
    BUFFER_RETURN
  } buffer_t;

  // The overflow token lets one update overflow at a time, and only while the engine is idle.
  logic              event_pending;

  phase_t            phase;
  // Synthesis keeps this encoding, so that the netlist's state register matches the RTL's.
  (* fsm_encoding = "none" *) child_t child;
  logic [2:0]        level;
  logic [25:0]       index;
  logic [6:0]        slot;
  logic [55:0]       major_new;
  logic [55:0]       major_old;
  logic [7:0]        limit;
  logic [32:0]       remaining;
  logic [7:0]        scan;
  logic [4:0]        rank;
  logic [7:0]        old_minor;
  logic [7:0]        decoded_minor;
  logic [383:0]      old_field;
  logic [7:0]        old_format;
  logic [23:0]       old_group;
  logic              old_present;
  logic [23:0]       group_word [16];
  logic [7:0]        packed_word [32];
  logic [2:0]        uniform_word [8];
  logic [1:0]        delta_word [8];
  logic              eligible;
  logic              leaf;
  logic              major_zero;
  logic              never_written;
  logic              scan_step;
  logic              node_clk;
  logic              child_clk;
  logic              scan_take;
  logic [32:0]       child_base;
  logic [32:0]       child_offset;

  // fetches sent, in fill order
  logic [3:0][7:0]   sent_minor;
  logic [1:0]        sent_write;
  logic [1:0]        sent_read;
  logic [2:0]        sent_count;

  buffer_t           buffer_state [2];
  logic [1:0][7:0]   buffer_minor;
  logic [1:0][63:0]  buffer_mac;
  logic [1:0]        check_ready;
  logic [1:0]        new_ready;
  logic [1:0]        write_ready;
  logic [1:0]        handoff_ready;
  logic              all_free;

  // record the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending <= 1'b0;
    end else if (event_valid) begin
      event_pending <= 1'b1;
    end else if (phase == PHASE_IDLE && overflow_full) begin
      event_pending <= 1'b0;
    end
  end

  koala_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    level <= event_level;
    index <= event_index;
    slot <= event_slot;
    major_new <= event_major;
    release_entry <= event_entry;
    release_listed <= event_listed;
  end

  // A node without a table entry is released by the engine itself.
  assign release_level = level;
  assign release_index = index;

  // children of the node
  assign remaining = 33'(level_count[level[1:0] - 2'd1]) - {index[25:0], 7'd0};
  assign major_old = overflow_line[55:0];

  assign leaf = (level == 3'd0);

  always_ff @(posedge clk) begin
    if (phase == PHASE_START) begin
      major_zero <= (major_old == 56'd0);
      if (level == 3'd0) begin
        limit <= 8'd128;
      end else if (remaining > 33'd128) begin
        limit <= 8'd128;
      end else begin
        limit <= remaining[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (event_pending && overflow_full) begin
            phase <= PHASE_START;
          end
        end

        PHASE_START: begin
          phase <= PHASE_SCAN;
        end

        PHASE_SCAN: begin
          if (scan[7] && child == CHILD_SCAN && sent_count == 3'd0 && all_free) begin
            phase <= PHASE_RELEASE;
          end
        end

        default: begin
          if (release_grant) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (phase != PHASE_IDLE) || event_pending;
  assign fill_wait = (sent_count != 3'd0) || fetch_request;
  assign release_request = (phase == PHASE_RELEASE);
  assign overflow_release = (phase == PHASE_RELEASE) && release_grant;

  // Visit the children one at a time in slot order. A child node is touched first and fetched only when it is
  // not cached. A leaf's children are protected lines, which are never cached, so each is fetched, except a line
  // whose old counter is 0, which the channel has not written since INIT.
  assign never_written = leaf && major_zero && (decoded_minor == 8'd0);
  assign eligible = ({1'b0, scan[6:0]} < limit) && !scan[7] && (scan[6:0] != slot) && !never_written;
  assign touch_request = (phase == PHASE_SCAN) && (child == CHILD_TOUCH);
  assign touch_level = level - 3'd1;
  assign touch_index = {index[18:0], scan[6:0]};

  // Children are visited in slot order, so the rank of a zero-compressed minor is a running count of the map.
  assign old_format = overflow_line[63:56];
  assign old_field = overflow_line[447:64];

  // Select the 24-bit group of the slot once: it holds the slot's uniform minor as well as its base and deltas.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_word[g] = old_field[24*g +: 24];
    end
    for (int k = 0; k < 32; k++) begin
      packed_word[k] = old_field[128 + 8*k +: 8];
    end
    old_group = group_word[scan[6:3]];
    for (int j = 0; j < 8; j++) begin
      uniform_word[j] = old_group[3*j +: 3];
      delta_word[j] = old_group[8 + 2*j +: 2];
    end
    old_present = old_field[9'(scan[6:0])];
    if (old_format == 8'd2) begin
      decoded_minor = old_present ? packed_word[rank] : 8'd0;
    end else if (old_format == 8'd1) begin
      decoded_minor = old_group[7:0] + 8'(delta_word[scan[2:0]]);
    end else begin
      decoded_minor = 8'(uniform_word[scan[2:0]]);
    end
  end

  assign scan_take = (phase == PHASE_SCAN) && (child == CHILD_TAKE) && (sent_count != 3'd4);
  assign scan_step = scan_take
                  || ((phase == PHASE_SCAN) && (child == CHILD_SCAN) && !scan[7] && !eligible)
                  || ((child == CHILD_TOUCH_WAIT) && touch_result_valid && !touch_result_miss);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      child <= CHILD_SCAN;
      scan <= 8'd0;
      rank <= 5'd0;
    end else begin
      if (phase == PHASE_START) begin
        scan <= 8'd0;
        rank <= 5'd0;
      end else if (scan_step) begin
        scan <= scan + 8'd1;
        rank <= rank + 5'(old_present);
      end
      case (child)
        CHILD_SCAN: begin
          if (phase == PHASE_SCAN && eligible && level == 3'd0) begin
            child <= CHILD_TAKE;
          end else if (phase == PHASE_SCAN && eligible) begin
            child <= CHILD_TOUCH;
          end
        end

        CHILD_TOUCH: begin
          if (touch_grant) begin
            child <= CHILD_TOUCH_WAIT;
          end
        end

        CHILD_TOUCH_WAIT: begin
          if (touch_result_valid && touch_result_miss) begin
            child <= CHILD_TAKE;
          end else if (touch_result_valid) begin
            child <= CHILD_SCAN;
          end
        end

        CHILD_TAKE: begin
          if (scan_take && level == 3'd0) begin
            child <= CHILD_PUSH;
          end else if (scan_take) begin
            child <= CHILD_LOOKUP;
          end
        end

        // a child in the writeback station was re-MACed there at the overflow
        CHILD_LOOKUP: begin
          if (station_grant) begin
            child <= CHILD_ANSWER;
          end
        end

        // the station answers one cycle after the lookup
        CHILD_ANSWER: begin
          if (station_match != 2'b00) begin
            child <= CHILD_SCAN;
          end else begin
            child <= CHILD_PUSH;
          end
        end

        default: begin
          if (fetch_grant) begin
            child <= CHILD_SCAN;
          end
        end
      endcase
    end
  end

  koala_clock_gate u_child_gate (
    .clk         (clk),
    .enable      (scan_take),
    .test_enable (scan_en),
    .gated_clk   (child_clk)
  );

  // A leaf's children are protected lines, the others nodes one level down.
  assign child_base = (level == 3'd0) ? region_base : level_base[level[1:0] - 2'd1];
  assign child_offset = (level == 3'd0) ? {index[25:0], scan[6:0]} : 33'({index[18:0], scan[6:0]});

  always_ff @(posedge child_clk) begin
    old_minor <= decoded_minor;
    fetch_addr <= child_base + child_offset;
  end

  assign station_request = (child == CHILD_LOOKUP);
  assign station_addr = fetch_addr;
  assign fetch_request = (child == CHILD_PUSH);

  // old minors of the fetches in flight
  always_ff @(posedge clk) begin
    if (fetch_request && fetch_grant) begin
      sent_minor[sent_write] <= old_minor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_write <= 2'd0;
      sent_read <= 2'd0;
      sent_count <= 3'd0;
    end else begin
      if (fetch_request && fetch_grant) begin
        sent_write <= sent_write + 2'd1;
      end
      if (fill_valid) begin
        sent_read <= sent_read + 2'd1;
      end
      sent_count <= sent_count + 3'(fetch_request && fetch_grant) - 3'(fill_valid);
    end
  end

  // next state of a re-MAC fill buffer
  function automatic buffer_t buffer_next(input buffer_t state, input logic granted, input logic fill_here,
                                          input logic result_here, input logic match, input logic write_here,
                                          input logic return_here);
    buffer_t next;
    next = state;
    case (state)
      BUFFER_FREE: begin
        if (fill_here) begin
          next = BUFFER_CHECK;
        end
      end
      BUFFER_CHECK: begin
        if (granted) begin
          next = BUFFER_EARLY;
        end
      end
      BUFFER_EARLY: begin
        if (result_here && !match && granted) begin
          next = BUFFER_DISCARD;
        end else if (result_here && !match) begin
          next = BUFFER_FREE;
        end else if (result_here && leaf) begin
          next = BUFFER_HANDOFF;
        end else if (result_here && granted) begin
          next = BUFFER_NEW_WAIT;
        end else if (result_here) begin
          next = BUFFER_NEW;
        end else if (granted) begin
          next = BUFFER_BOTH;
        end
      end
      BUFFER_BOTH: begin
        if (result_here && match) begin
          next = BUFFER_NEW_WAIT;
        end else if (result_here) begin
          next = BUFFER_DISCARD;
        end
      end
      BUFFER_DISCARD: begin
        if (result_here) begin
          next = BUFFER_FREE;
        end
      end
      BUFFER_NEW: begin
        if (granted) begin
          next = BUFFER_NEW_WAIT;
        end
      end
      BUFFER_NEW_WAIT: begin
        if (result_here) begin
          next = BUFFER_WRITE;
        end
      end
      BUFFER_WRITE: begin
        if (write_here) begin
          next = BUFFER_FREE;
        end
      end
      BUFFER_HANDOFF: begin
        if (write_here) begin
          next = BUFFER_RETURN;
        end
      end
      BUFFER_RETURN: begin
        if (return_here) begin
          next = BUFFER_NEW;
        end
      end
      default: begin
        next = BUFFER_FREE;
      end
    endcase
    return next;
  endfunction

  // Each filled child is checked under the old counter and MACed under the new one, and the second pass follows the
  // first without waiting for its result, so a fill buffer is held for about one MAC latency less. The new MAC of a
  // child that fails its check is dropped when it returns. A leaf's child is handed to the channel after its check
  // instead, and its second pass waits for the re-encrypted line in the same buffer.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic result_here;
    logic mac_clk;

    assign result_here = mac_result_valid && (mac_result_buffer == 1'(b));

    // Form the next state with and without a MAC grant, since the grant arrives last.
    logic granted;
    logic fill_here;
    logic write_here;
    logic return_here;

    assign granted = mac_grant && mac_buffer == 1'(b);
    assign fill_here = fill_valid && fill_buffer == 1'(b);
    assign write_here = wb_grant && wb_buffer == 1'(b);
    assign return_here = return_valid && fill_buffer == 1'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_state[b] <= BUFFER_FREE;
      end else if (granted) begin
        buffer_state[b] <= buffer_next(buffer_state[b], 1'b1, fill_here, result_here, mac_result_match, write_here,
                                       return_here);
      end else begin
        buffer_state[b] <= buffer_next(buffer_state[b], 1'b0, fill_here, result_here, mac_result_match, write_here,
                                       return_here);
      end
    end

    always_ff @(posedge clk) begin
      if (fill_valid && fill_buffer == 1'(b)) begin
        buffer_minor[b] <= sent_minor[sent_read];
      end
    end

    koala_clock_gate u_mac_gate (
      .clk         (clk),
      .enable      (result_here && buffer_state[b] == BUFFER_NEW_WAIT),
      .test_enable (scan_en),
      .gated_clk   (mac_clk)
    );

    always_ff @(posedge mac_clk) begin
      buffer_mac[b] <= mac_result_value;
    end

    assign check_ready[b] = (buffer_state[b] == BUFFER_CHECK);
    assign new_ready[b] = (buffer_state[b] == BUFFER_EARLY && !leaf) || (buffer_state[b] == BUFFER_NEW);
    assign write_ready[b] = (buffer_state[b] == BUFFER_WRITE);
    assign handoff_ready[b] = (buffer_state[b] == BUFFER_HANDOFF);
    assign fill_release[b] = (result_here && buffer_state[b] == BUFFER_EARLY && !mac_result_match
                              && !(mac_grant && mac_buffer == 1'(b)))
                          || (result_here && buffer_state[b] == BUFFER_DISCARD)
                          || (write_here && buffer_state[b] == BUFFER_WRITE);
  end

  assign all_free = (buffer_state[0] == BUFFER_FREE) && (buffer_state[1] == BUFFER_FREE);

  // one MAC request at a time, checks first
  always_comb begin
    mac_request = 1'b0;
    mac_buffer = 1'b0;
    mac_new = 1'b0;
    if (check_ready[0] || check_ready[1]) begin
      mac_request = 1'b1;
      mac_buffer = !check_ready[0];
    end else if (new_ready[0] || new_ready[1]) begin
      mac_request = 1'b1;
      mac_buffer = !new_ready[0];
      mac_new = 1'b1;
    end
  end

  // The counter follows the sequencer's registered choice, one cycle after the grant.
  assign mac_counter = counter_new ? {major_new, 8'd0} : {major_old, buffer_minor[counter_buffer]};

  // one writeback port request at a time, hand-offs and writebacks alike
  assign wb_request = (write_ready != 2'b00) || (handoff_ready != 2'b00);
  assign wb_buffer = !(write_ready[0] || handoff_ready[0]);
  assign wb_handoff = handoff_ready[wb_buffer];
  assign wb_minor = buffer_minor[wb_buffer];
  assign wb_mac = buffer_mac[wb_buffer];

endmodule
