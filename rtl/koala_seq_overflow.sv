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

  // old lines in the writeback station
  input  logic [1:0]        overflow_full,
  output logic [1:0]        overflow_release,
  input  logic [1:0][447:0] overflow_line,

  // touches of cached children
  output logic              touch_request,
  output logic [2:0]        touch_level,
  output logic [25:0]       touch_index,
  input  logic              touch_grant,
  input  logic              touch_result_valid,
  input  logic              touch_result_miss,
  input  logic [6:0]        touch_result_slot,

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
  input  logic              fill_buffer,

  // MAC passes, old counter check then new counter
  output logic              mac_request,
  output logic              mac_buffer,
  output logic              mac_new,
  output logic [63:0]       mac_counter,
  input  logic              mac_grant,
  input  logic              mac_result_valid,
  input  logic              mac_result_buffer,
  input  logic              mac_result_match,
  input  logic [63:0]       mac_result_value,

  // writeback of re-MACed children
  output logic              wb_request,
  output logic              wb_buffer,
  output logic [63:0]       wb_mac,
  input  logic              wb_grant,
  output logic [1:0]        fill_release,

  // release of the node once every child is done
  output logic              release_request,
  output logic [3:0]        release_entry,
  input  logic              release_grant,
  output logic              busy
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_TOUCH,
    PHASE_TOUCH_WAIT,
    PHASE_FETCH,
    PHASE_RELEASE
  } phase_t;

  typedef enum logic [1:0] {
    CHILD_SCAN,
    CHILD_LOOKUP,
    CHILD_PUSH
  } child_t;

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_CHECK,
    BUFFER_CHECK_WAIT,
    BUFFER_NEW,
    BUFFER_NEW_WAIT,
    BUFFER_WRITE
  } buffer_t;

  // events waiting for the engine, in the order of their old lines
  logic [1:0]        info_valid;
  logic [1:0][2:0]   info_level;
  logic [1:0][25:0]  info_index;
  logic [1:0][6:0]   info_slot;
  logic [1:0][55:0]  info_major;
  logic [1:0][3:0]   info_entry;
  logic              info_write;
  logic              info_read;

  phase_t            phase;
  child_t            child;
  logic [2:0]        level;
  logic [25:0]       index;
  logic [6:0]        slot;
  logic [55:0]       major_new;
  logic [55:0]       major_old;
  logic [127:0]      needs;
  logic [7:0]        next_slot;
  logic [7:0]        limit;
  logic [7:0]        touches_out;
  logic [32:0]       remaining;
  logic [7:0]        scan;
  logic [4:0]        rank;
  logic [7:0]        old_minor;
  logic [7:0]        decoded_minor;
  logic [383:0]      old_field;
  logic [7:0]        old_format;
  logic [23:0]       old_group;
  logic [2:0]        uniform_word [128];
  logic [23:0]       group_word [16];
  logic [7:0]        packed_word [32];
  logic [1:0]        delta_word [8];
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

  buffer_t [1:0]     buffer_state;
  logic [1:0][7:0]   buffer_minor;
  logic [1:0][63:0]  buffer_mac;
  logic [1:0]        check_ready;
  logic [1:0]        new_ready;
  logic [1:0]        write_ready;
  logic              all_free;

  // record events
  for (genvar i = 0; i < 2; i++) begin : g_info
    logic        info_clk;
    logic [2:0]  level_q;
    logic [25:0] index_q;
    logic [6:0]  slot_q;
    logic [55:0] major_q;
    logic [3:0]  entry_q;

    koala_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_valid && info_write == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      level_q <= event_level;
      index_q <= event_index;
      slot_q <= event_slot;
      major_q <= event_major;
      entry_q <= event_entry;
    end

    assign info_level[i] = level_q;
    assign info_index[i] = index_q;
    assign info_slot[i] = slot_q;
    assign info_major[i] = major_q;
    assign info_entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 2'b00;
      info_write <= 1'b0;
    end else begin
      if (event_valid) begin
        info_write <= !info_write;
      end
      for (int i = 0; i < 2; i++) begin
        if (event_valid && info_write == 1'(i)) begin
          info_valid[i] <= 1'b1;
        end else if (phase == PHASE_RELEASE && release_grant && info_read == 1'(i)) begin
          info_valid[i] <= 1'b0;
        end
      end
    end
  end

  // children of the node
  assign remaining = 33'(level_count[level[1:0] - 2'd1]) - {index[25:0], 7'd0};
  assign major_old = overflow_line[info_read][55:0];

  koala_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (phase == PHASE_IDLE),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    level <= info_level[info_read];
    index <= info_index[info_read];
    slot <= info_slot[info_read];
    major_new <= info_major[info_read];
    release_entry <= info_entry[info_read];
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_START) begin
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
      info_read <= 1'b0;
      next_slot <= 8'd0;
      touches_out <= 8'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (info_valid[info_read] && overflow_full[info_read]) begin
            phase <= PHASE_START;
          end
        end

        // A leaf's children are protected lines, which are never cached.
        PHASE_START: begin
          next_slot <= 8'd0;
          phase <= (level == 3'd0) ? PHASE_FETCH : PHASE_TOUCH;
        end

        PHASE_TOUCH: begin
          if (next_slot >= limit) begin
            phase <= PHASE_TOUCH_WAIT;
          end else if (next_slot[6:0] == slot || touch_grant) begin
            next_slot <= next_slot + 8'd1;
          end
        end

        PHASE_TOUCH_WAIT: begin
          if (touches_out == 8'd0) begin
            phase <= PHASE_FETCH;
          end
        end

        PHASE_FETCH: begin
          if (scan[7] && child == CHILD_SCAN && sent_count == 3'd0 && all_free) begin
            phase <= PHASE_RELEASE;
          end
        end

        PHASE_RELEASE: begin
          if (release_grant) begin
            phase <= PHASE_IDLE;
            info_read <= !info_read;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

      touches_out <= touches_out + 8'(touch_grant) - 8'(touch_result_valid);
    end
  end

  assign busy = (phase != PHASE_IDLE) || (info_valid != 2'b00);
  assign release_request = (phase == PHASE_RELEASE);

  for (genvar b = 0; b < 2; b++) begin : g_release
    assign overflow_release[b] = (phase == PHASE_RELEASE) && release_grant && (info_read == 1'(b));
  end

  // touch every child but the updated one
  assign touch_request = (phase == PHASE_TOUCH) && (next_slot < limit) && (next_slot[6:0] != slot);
  assign touch_level = level - 3'd1;
  assign touch_index = {index[18:0], next_slot[6:0]};

  // children that missed, or every child of a leaf
  always_ff @(posedge clk) begin
    if (phase == PHASE_START) begin
      needs <= (level == 3'd0) ? ~(128'd1 << slot) : 128'd0;
    end else if (touch_result_valid && touch_result_miss) begin
      needs[touch_result_slot] <= 1'b1;
    end
  end

  // Children are visited in slot order, so the rank of a zero-compressed minor is a running count of the map.
  assign old_format = overflow_line[info_read][63:56];
  assign old_field = overflow_line[info_read][447:64];

  // split the minor field into words, so that each select is a plain multiplexer
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      uniform_word[i] = old_field[3*i +: 3];
    end
    for (int g = 0; g < 16; g++) begin
      group_word[g] = old_field[24*g +: 24];
    end
    for (int k = 0; k < 32; k++) begin
      packed_word[k] = old_field[128 + 8*k +: 8];
    end
    old_group = group_word[scan[6:3]];
    for (int j = 0; j < 8; j++) begin
      delta_word[j] = old_group[8 + 2*j +: 2];
    end
    if (old_format == 8'd2) begin
      decoded_minor = old_field[9'(scan[6:0])] ? packed_word[rank] : 8'd0;
    end else if (old_format == 8'd1) begin
      decoded_minor = old_group[7:0] + 8'(delta_word[scan[2:0]]);
    end else begin
      decoded_minor = 8'(uniform_word[scan[6:0]]);
    end
  end

  assign scan_step = (phase == PHASE_FETCH) && (child == CHILD_SCAN) && !scan[7]
                  && (!needs[scan[6:0]] || sent_count != 3'd4);
  assign scan_take = scan_step && needs[scan[6:0]];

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
        rank <= rank + 5'(old_field[9'(scan[6:0])]);
      end
      case (child)
        CHILD_SCAN: begin
          if (scan_take) begin
            child <= (level == 3'd0) ? CHILD_PUSH : CHILD_LOOKUP;
          end
        end

        // a child in the writeback station was re-MACed there at the overflow
        CHILD_LOOKUP: begin
          if (station_grant) begin
            child <= (station_match != 2'b00) ? CHILD_SCAN : CHILD_PUSH;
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

  // each filled child: check under the old counter, MAC under the new one, write back
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic result_here;
    logic mac_clk;

    assign result_here = mac_result_valid && (mac_result_buffer == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_state[b] <= BUFFER_FREE;
      end else begin
        case (buffer_state[b])
          BUFFER_FREE: begin
            if (fill_valid && fill_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_CHECK;
            end
          end
          BUFFER_CHECK: begin
            if (mac_grant && mac_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_CHECK_WAIT;
            end
          end
          BUFFER_CHECK_WAIT: begin
            if (result_here) begin
              buffer_state[b] <= mac_result_match ? BUFFER_NEW : BUFFER_FREE;
            end
          end
          BUFFER_NEW: begin
            if (mac_grant && mac_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_NEW_WAIT;
            end
          end
          BUFFER_NEW_WAIT: begin
            if (result_here) begin
              buffer_state[b] <= BUFFER_WRITE;
            end
          end
          BUFFER_WRITE: begin
            if (wb_grant && wb_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_FREE;
            end
          end
          default: begin
            buffer_state[b] <= BUFFER_FREE;
          end
        endcase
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
    assign new_ready[b] = (buffer_state[b] == BUFFER_NEW);
    assign write_ready[b] = (buffer_state[b] == BUFFER_WRITE);
    assign fill_release[b] = (result_here && buffer_state[b] == BUFFER_CHECK_WAIT && !mac_result_match)
                          || (wb_grant && wb_buffer == 1'(b));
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

  assign mac_counter = mac_new ? {major_new, 8'd0} : {major_old, buffer_minor[mac_buffer]};

  assign wb_request = write_ready[0] || write_ready[1];
  assign wb_buffer = !write_ready[0];
  assign wb_mac = buffer_mac[wb_buffer];

endmodule
