// Victim and overflow buffers and writeback port
module koala_writeback_station
  import koala_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][32:0]  level_base,

  // bank victim ports
  input  logic [3:0]        bank_victim_valid,
  input  logic [3:0]        bank_victim_kind,
  input  logic [3:0][5:0]   bank_victim_set,
  input  logic [3:0][20:0]  bank_victim_tag,
  input  logic [3:0][511:0] bank_victim_data,

  // clean evictions, named by the install's response
  input  logic              clean_valid,
  input  logic [2:0]        clean_level,
  input  logic [25:0]       clean_index,

  // tree initialization
  input  logic              init_push,
  input  logic [32:0]       init_push_addr,

  // victim control from the sequencer
  output logic [1:0]        victim_busy,
  output logic [1:0]        victim_settled,
  output logic [1:0]        victim_update_request,
  output logic [1:0][2:0]   victim_level,
  output logic [1:0][25:0]  victim_index,
  input  logic [1:0]        victim_update_grant,
  input  logic              victim_update_done,
  input  logic              victim_update_buffer,
  input  logic [63:0]       victim_update_counter,
  input  logic              victim_overflow_valid,
  input  logic [2:0]        victim_overflow_level,
  input  logic [25:0]       victim_overflow_index,
  input  logic [63:0]       victim_overflow_counter,
  output logic [1:0]        victim_mac_request,
  output logic [1:0][32:0]  victim_addr,
  output logic [1:0][63:0]  victim_counter,
  input  logic [1:0]        victim_mac_grant,
  input  logic              victim_mac_done,
  input  logic              victim_mac_buffer,
  input  logic [63:0]       victim_mac_value,
  input  logic [1:0]        victim_drop,
  input  logic [1:0]        victim_pin,
  output logic [1:0]        victim_unlink_request,
  input  logic [1:0]        victim_unlink_grant,
  input  logic [32:0]       station_query_addr,
  input  logic              station_lookup,
  output logic [1:0]        station_match,
  output logic [1:0][511:0] victim_line,

  // overflow copy
  output logic              overflow_full,
  input  logic              overflow_release,
  output logic [447:0]      overflow_line,

  // hand-offs and writebacks of re-MACed fill buffers
  input  logic              wb_fill_request,
  input  logic              wb_fill_buffer,
  input  logic              wb_fill_handoff,
  input  logic [7:0]        wb_fill_minor,
  input  logic [32:0]       wb_fill_addr,
  output logic              wb_fill_grant,
  output logic              wb_idle,

  // line register in the fill station, which also drives wb_data
  input  logic              line_free,
  input  logic              line_load,
  output logic              wb_load,
  output logic [2:0]        wb_source,
  output logic              wb_mac_select,

  // east writeback port
  output logic              wb_valid,
  output logic [32:0]       wb_addr,
  output logic              wb_reencrypt,
  output logic [63:0]       wb_old_counter,
  output logic [63:0]       wb_new_counter,
  input  logic              wb_credit
);

  typedef enum logic [2:0] {
    VICTIM_FREE,
    VICTIM_UPDATE,
    VICTIM_UPDATE_WAIT,
    VICTIM_MAC,
    VICTIM_MAC_WAIT,
    VICTIM_WRITE,
    VICTIM_PINNED,
    VICTIM_UNLINK
  } victim_state_t;

  victim_state_t [1:0] state;
  logic [1:0]          busy;
  logic [1:0]          stale;
  logic [1:0]          address_pending;
  logic [1:0]          from_init;
  logic                older;

  // merged bank victim
  logic         capture_valid;
  logic         capture_kind;
  logic [1:0]   capture_bank;
  logic [5:0]   capture_set;
  logic [20:0]  capture_tag;
  logic [511:0] capture_data;
  logic [2:0]   capture_level;
  logic [7:0]   capture_hash;
  logic         capture_victim;
  logic         capture_select;
  logic [1:0]   victim_load;
  logic [1:0]   dirty_load;
  logic [1:0]   clean_load;
  logic [1:0]   init_load;
  logic [1:0]   mac_load;
  logic [1:0]   parent_hit;
  logic         overflow_load;
  logic         overflow_clk;
  logic         new_counter_clk;

  // writeback arbitration
  logic [2:0]   wb_credits;
  logic [1:0]   write_ready;
  logic [1:0]   write_pick;
  logic         write_any;
  logic         fill_pick;
  logic         line_open;
  logic         wb_clk;
  logic         pending_buffer;
  logic [32:0]  pending_addr;

  // merge the four victim ports, at most one is valid
  always_comb begin
    capture_valid = |bank_victim_valid;
    capture_kind = 1'b0;
    capture_bank = 2'd0;
    capture_set = 6'd0;
    capture_tag = 21'd0;
    capture_data = 512'd0;
    for (int k = 0; k < 4; k++) begin
      capture_kind |= bank_victim_valid[k] & bank_victim_kind[k];
      capture_bank |= {2{bank_victim_valid[k]}} & 2'(k);
      capture_set |= {6{bank_victim_valid[k]}} & bank_victim_set[k];
      capture_tag |= {21{bank_victim_valid[k]}} & bank_victim_tag[k];
      capture_data |= {512{bank_victim_valid[k]}} & bank_victim_data[k];
    end
  end

  // recover the node from bank, set and tag
  assign capture_level = capture_tag[20:18];
  assign capture_hash = {capture_set, capture_bank} ^ level_hash(capture_level);
  assign capture_victim = capture_valid && !capture_kind;
  assign capture_select = (state[0] != VICTIM_FREE);

  for (genvar v = 0; v < 2; v++) begin : g_victim
    logic upper_clk;
    logic lower_clk;
    logic upper_load;
    logic lower_load;
    logic node_clk;
    logic address_clk;
    logic counter_clk;
    logic update_here;

    assign dirty_load[v] = capture_victim && (capture_select == 1'(v));
    assign clean_load[v] = clean_valid && (capture_select == 1'(v));
    assign victim_load[v] = dirty_load[v] || clean_load[v];
    assign init_load[v] = init_push && (capture_select == 1'(v));
    assign mac_load[v] = victim_mac_done && (victim_mac_buffer == 1'(v));
    assign upper_load = dirty_load[v] || init_load[v];
    assign lower_load = upper_load || mac_load[v];

    koala_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (upper_load),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    koala_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (lower_load),
      .test_enable (scan_en),
      .gated_clk   (lower_clk)
    );

    // The merged victim is zero in every cycle without a bank victim, which gives the zero line of an initial node.
    always_ff @(posedge upper_clk) begin
      victim_line[v][511:64] <= capture_data[511:64];
    end

    always_ff @(posedge lower_clk) begin
      victim_line[v][63:0] <= mac_load[v] ? victim_mac_value : capture_data[63:0];
    end

    // node and line address
    koala_clock_gate u_node_gate (
      .clk         (clk),
      .enable      (victim_load[v]),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      if (clean_load[v]) begin
        victim_level[v] <= clean_level;
        victim_index[v] <= clean_index;
      end else begin
        victim_level[v] <= capture_level;
        victim_index[v] <= {capture_tag[17:0], capture_hash};
      end
    end

    koala_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (init_load[v] || address_pending[v]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      victim_addr[v] <= init_load[v] ? init_push_addr : pending_addr;
    end

    assign parent_hit[v] = victim_overflow_valid && !from_init[v]
                        && (victim_level[v] + 3'd1 == victim_overflow_level)
                        && (victim_index[v][25:7] == victim_overflow_index[18:0])
                        && (victim_overflow_index[25:19] == 7'd0);

    // parent counter
    assign update_here = victim_update_done && victim_update_buffer == 1'(v);

    koala_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (init_load[v] || update_here || parent_hit[v]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (init_load[v]) begin
        victim_counter[v] <= 64'd0;
      end else if (update_here) begin
        victim_counter[v] <= victim_update_counter;
      end else begin
        victim_counter[v] <= victim_overflow_counter;
      end
    end

    // A victim whose MAC is in flight when its parent overflows gets the old counter's MAC back, so it is marked stale and MACed again.
    // A victim that leaves, written back, taken by an install or clean, first has its parent's child count lowered.
    // Keep busy in a flop of its own beside the state, because state[0] also selects the capture of the 512-bit line
    // and its buffer tree would delay the sequencer's install choice.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[v] <= VICTIM_FREE;
        busy[v] <= 1'b0;
        stale[v] <= 1'b0;
        address_pending[v] <= 1'b0;
        from_init[v] <= 1'b0;
      end else begin
        address_pending[v] <= dirty_load[v];
        if (dirty_load[v]) begin
          state[v] <= VICTIM_UPDATE;
          busy[v] <= 1'b1;
          stale[v] <= 1'b0;
          from_init[v] <= 1'b0;
        end else if (clean_load[v]) begin
          state[v] <= VICTIM_UNLINK;
          busy[v] <= 1'b1;
          stale[v] <= 1'b0;
          from_init[v] <= 1'b0;
        end else if (init_load[v]) begin
          state[v] <= VICTIM_MAC;
          busy[v] <= 1'b1;
          stale[v] <= 1'b0;
          from_init[v] <= 1'b1;
        end else if (victim_unlink_grant[v]) begin
          state[v] <= VICTIM_FREE;
          busy[v] <= 1'b0;
        end else if (victim_drop[v]) begin
          state[v] <= victim_pin[v] ? VICTIM_PINNED : VICTIM_FREE;
          busy[v] <= victim_pin[v];
        end else if (state[v] == VICTIM_PINNED && !victim_pin[v]) begin
          state[v] <= VICTIM_UNLINK;
          busy[v] <= 1'b1;
        end else if (write_pick[v]) begin
          state[v] <= victim_pin[v] ? VICTIM_PINNED : from_init[v] ? VICTIM_FREE : VICTIM_UNLINK;
          busy[v] <= victim_pin[v] || !from_init[v];
        end else if (victim_update_grant[v]) begin
          state[v] <= VICTIM_UPDATE_WAIT;
          busy[v] <= 1'b1;
        end else if (victim_update_done && victim_update_buffer == 1'(v)) begin
          state[v] <= VICTIM_MAC;
          busy[v] <= 1'b1;
        end else if (victim_mac_grant[v]) begin
          state[v] <= VICTIM_MAC_WAIT;
          busy[v] <= 1'b1;
        end else if (parent_hit[v] && state[v] == VICTIM_MAC_WAIT && !mac_load[v]) begin
          stale[v] <= 1'b1;
        end else if (parent_hit[v] && (state[v] == VICTIM_MAC_WAIT || state[v] == VICTIM_WRITE)) begin
          state[v] <= VICTIM_MAC;
          busy[v] <= 1'b1;
          stale[v] <= 1'b0;
        end else if (mac_load[v]) begin
          state[v] <= stale[v] ? VICTIM_MAC : VICTIM_WRITE;
          busy[v] <= 1'b1;
          stale[v] <= 1'b0;
        end
      end
    end

    assign victim_busy[v] = busy[v];
    assign victim_settled[v] = (state[v] == VICTIM_MAC) || (state[v] == VICTIM_MAC_WAIT) || (state[v] == VICTIM_WRITE)
                            || (state[v] == VICTIM_UNLINK);
    assign victim_unlink_request[v] = (state[v] == VICTIM_UNLINK);
    assign victim_update_request[v] = (state[v] == VICTIM_UPDATE);
    assign victim_mac_request[v] = (state[v] == VICTIM_MAC) && !address_pending[v];
    assign write_ready[v] = (state[v] == VICTIM_WRITE);
  end

  // Only one buffer loads a victim in a cycle, so both share one address adder.
  assign pending_buffer = address_pending[1];
  assign pending_addr = level_base[2'(victim_level[pending_buffer])] + 33'(victim_index[pending_buffer]);

  // age of the two victims
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (victim_load[0] || init_load[0]) begin
      older <= victim_busy[1];
    end else if (victim_load[1] || init_load[1]) begin
      older <= !victim_busy[0];
    end
  end

  // Answer a lookup one cycle later from a register, the younger copy when both hold the line. No victim is
  // written back in the cycle of a lookup or of its answer, so a matched victim is still here when the
  // sequencer pins it.
  logic [1:0] station_hit;
  logic       lookup_answer;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      station_hit[v] = victim_busy[v] && state[v] != VICTIM_UNLINK && !from_init[v] && !address_pending[v]
                    && (victim_addr[v] == station_query_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_answer <= 1'b0;
    end else begin
      lookup_answer <= station_lookup;
    end
    if (station_hit == 2'b11) begin
      station_match <= older ? 2'b01 : 2'b10;
    end else begin
      station_match <= station_hit;
    end
  end

  // The overflow token lets one update overflow at a time, so one copy is enough.
  assign overflow_load = capture_valid && capture_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_full <= 1'b0;
    end else if (overflow_load) begin
      overflow_full <= 1'b1;
    end else if (overflow_release) begin
      overflow_full <= 1'b0;
    end
  end

  koala_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (overflow_load),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    overflow_line <= capture_data[511:64];
  end

  // A writeback loads the line register at once, so it waits while an install holds the line or a load is due.
  assign line_open = line_free && !line_load && !station_lookup && !lookup_answer;

  // write back the older victim first, and never overtake a copy of the same line
  always_comb begin
    write_pick = 2'b00;
    if (wb_credits != 3'd0 && line_open) begin
      if (write_ready[older] ) begin
        write_pick[older] = 1'b1;
      end else if (write_ready[!older]
                   && !(victim_busy[older] && state[older] != VICTIM_UNLINK
                        && victim_addr[older] == victim_addr[!older])) begin
        write_pick[!older] = 1'b1;
      end
    end
  end

  assign write_any = |write_pick;
  assign fill_pick = (wb_credits != 3'd0) && line_open && !write_any && wb_fill_request;
  assign wb_source = write_any ? {2'b01, write_pick[1]} : {2'b00, wb_fill_buffer};
  assign wb_load = write_any || fill_pick;
  assign wb_mac_select = !write_any && !wb_fill_handoff;
  assign wb_fill_grant = fill_pick;
  assign wb_idle = (victim_busy == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_reencrypt <= 1'b0;
      wb_credits <= 3'd4;
    end else begin
      wb_valid <= write_any || fill_pick;
      wb_reencrypt <= fill_pick && wb_fill_handoff;
      wb_credits <= wb_credits + 3'(wb_credit) - 3'(write_any || fill_pick);
    end
  end

  koala_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (write_any || fill_pick),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  // The old counter loads with every writeback and matters only for a hand-off. Its major is the overflow copy's.
  always_ff @(posedge wb_clk) begin
    wb_addr <= write_any ? victim_addr[write_pick[1]] : wb_fill_addr;
    wb_old_counter <= {overflow_line[55:0], wb_fill_minor};
  end

  // The new counter loads at the overflow event and holds through the exchange, since the next overflow waits for
  // the release.
  koala_clock_gate u_new_counter_gate (
    .clk         (clk),
    .enable      (victim_overflow_valid),
    .test_enable (scan_en),
    .gated_clk   (new_counter_clk)
  );

  always_ff @(posedge new_counter_clk) begin
    wb_new_counter <= victim_overflow_counter;
  end

endmodule
