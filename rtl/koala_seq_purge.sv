// Purge of a node that blocks a set
module koala_seq_purge
  import koala_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // refused install and the way that it names
  input  logic        refused_valid,
  input  logic        named_covers_walk,
  input  logic [2:0]  named_level,
  input  logic [25:0] named_index,

  // evict operations
  output logic        evict_request,
  output logic [2:0]  evict_level,
  output logic [25:0] evict_index,
  input  logic        evict_grant,
  input  logic        answer_valid,
  input  logic [1:0]  answer_status,
  input  logic [1:0]  answer_event,
  // the evict may be granted this cycle, apart from the choice among kinds
  input  logic        evict_room,

  // west requests held for a quiet evict, and ordinary installs held while it waits to go again
  output logic        quiet,
  output logic        evict_first,

  input  logic        retry_tick,
  input  logic        station_idle,
  output logic        start,
  output logic        busy
);

  typedef enum logic [2:0] {
    PURGE_IDLE,
    PURGE_SEND,
    PURGE_ANSWER,
    PURGE_PAUSE,
    PURGE_DRAIN,
    PURGE_END,
    PURGE_QUIET
  } purge_t;

  // Synthesis keeps this encoding, so that the netlist's state register matches the RTL's.
  (* fsm_encoding = "none" *) purge_t state;
  logic            target_middle;
  logic [25:0]     target_index;
  logic            depth;
  logic            entered;
  logic [1:0]      quiet_count;
  logic [1:0][6:0] slot;
  logic            accepted;
  logic            last_slot;
  logic            descend;
  logic            advance;
  logic            busy_refusal;

  // Only nodes of levels 1 and 2 are purged, and never one above a walk that holds a count, which would keep it counted.
  // The set that a node installs into holds at most two of its ancestors, so its refusals name one that qualifies.
  assign accepted = refused_valid && (named_level == 3'd1 || named_level == 3'd2) && !named_covers_walk;

  // the child of the target at the first slot, or the child of that child at the second
  assign evict_level = (target_middle && !depth) ? 3'd1 : 3'd0;
  assign evict_index = depth ? {target_index[11:0], slot[0], slot[1]} : {target_index[18:0], slot[0]};

  assign evict_request = (state == PURGE_SEND);

  // An evict sent again after a refusal needs the same victim buffer room as an ordinary install, so it goes first.
  assign evict_first = (state == PURGE_QUIET) || (state == PURGE_SEND && quiet);
  assign start = (state == PURGE_IDLE) && accepted;
  assign busy = (state != PURGE_IDLE);
  assign last_slot = slot[depth] == 7'd127;

  // A level 1 child that counts children is entered once. A second such answer means a walk under it holds the count,
  // and the child is passed over so that the purge always ends.
  assign descend = answer_status == STATUS_NO_WAY && target_middle && !depth && !entered;
  assign advance = answer_status == STATUS_HIT || answer_status == STATUS_MISS
                || (answer_status == STATUS_NO_WAY && !descend);
  assign busy_refusal = answer_status == STATUS_JOIN && answer_event == EVENT_EVICT_BUSY;

  // Walk the subtree depth first. A child that still counts children of its own is entered, and once its
  // children are gone and the station has written them back it is evicted in turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PURGE_IDLE;
      depth <= 1'b0;
      quiet <= 1'b0;
    end else begin
      case (state)
        PURGE_IDLE: begin
          if (accepted) begin
            state <= PURGE_SEND;
            depth <= 1'b0;
          end
        end

        // A quiet evict that loses its room before its grant drops the window and waits in PURGE_QUIET again.
        PURGE_SEND: begin
          if (evict_grant) begin
            state <= PURGE_ANSWER;
          end else if (quiet && !evict_room) begin
            state <= PURGE_QUIET;
            quiet <= 1'b0;
          end
        end

        PURGE_ANSWER: begin
          if (answer_valid) begin
            quiet <= 1'b0;
            if (descend) begin
              state <= PURGE_SEND;
              depth <= 1'b1;
            end else if (busy_refusal) begin
              state <= PURGE_QUIET;
            end else if (!advance) begin
              state <= PURGE_PAUSE;
            end else if (!last_slot) begin
              state <= PURGE_SEND;
            end else if (!depth) begin
              state <= PURGE_END;
            end else begin
              state <= PURGE_DRAIN;
              depth <= 1'b0;
            end
          end
        end

        PURGE_PAUSE: begin
          if (retry_tick) begin
            state <= PURGE_SEND;
          end
        end

        // Hold the west requests for four cycles before the evict is sent again, so that no stream of hits keeps its
        // way in cycles 4 to 7. The hold lasts until the answer. It is raised and kept only while the evict has its
        // room, so that it never waits on a victim buffer, and so on a writeback credit or a re-MAC, with the west
        // port held.
        PURGE_QUIET: begin
          quiet <= evict_room;
          if (quiet && evict_room && quiet_count == 2'd3) begin
            state <= PURGE_SEND;
          end
        end

        PURGE_DRAIN: begin
          if (station_idle) begin
            state <= PURGE_SEND;
          end
        end

        default: begin
          if (station_idle) begin
            state <= PURGE_IDLE;
          end
        end
      endcase
    end
  end

  // target, slots and the quiet count
  always_ff @(posedge clk) begin
    if (state == PURGE_IDLE) begin
      target_middle <= named_level == 3'd2;
      target_index <= named_index;
      slot <= '0;
      entered <= 1'b0;
    end else if (state == PURGE_ANSWER && answer_valid) begin
      if (descend) begin
        slot[1] <= 7'd0;
        entered <= 1'b1;
      end else if (advance) begin
        slot[depth] <= slot[depth] + 7'd1;
        if (!depth) begin
          entered <= 1'b0;
        end
      end
    end
    if (state == PURGE_QUIET && quiet && evict_room) begin
      quiet_count <= quiet_count + 2'd1;
    end else begin
      quiet_count <= 2'd0;
    end
  end

endmodule
