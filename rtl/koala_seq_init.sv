// Tree geometry and initialization
module koala_seq_init (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [32:0]      cfg_region_size,
  input  logic [32:0]      cfg_tree_base,
  input  logic             init_start,

  // geometry for the rest of the sequencer and the stations
  output logic [3:0][32:0] level_base,
  output logic [3:0][25:0] level_count,

  // node lines written through the writeback station
  input  logic [1:0]       victim_busy,
  output logic             init_push,
  output logic [32:0]      init_push_addr,
  input  logic             wb_idle,

  // root install
  output logic             root_request,
  input  logic             root_grant,
  input  logic             root_done,

  output logic             status_enabled,
  output logic             status_init_busy
);

  typedef enum logic [2:0] {
    INIT_IDLE,
    INIT_GEOMETRY,
    INIT_WRITE,
    INIT_DRAIN,
    INIT_ROOT,
    INIT_ROOT_WAIT,
    INIT_DONE
  } init_state_t;

  init_state_t state;
  logic [2:0]  step;
  logic [25:0] count_next;
  logic [26:0] remaining;

  // The next level has one node per 128 nodes of this one, rounded up.
  assign count_next = 26'((27'(level_count[step[1:0] - 2'd2]) + 27'd127) >> 7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT_IDLE;
      step <= 3'd0;
      status_enabled <= 1'b0;
      status_init_busy <= 1'b0;
    end else begin
      case (state)
        INIT_IDLE: begin
          if (init_start) begin
            state <= INIT_GEOMETRY;
            step <= 3'd0;
            status_init_busy <= 1'b1;
          end
        end

        // one level a cycle, after the register copies have settled
        INIT_GEOMETRY: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            state <= INIT_WRITE;
          end
        end

        INIT_WRITE: begin
          if (init_push && remaining == 27'd1) begin
            state <= INIT_DRAIN;
          end
          if (remaining == 27'd0) begin
            state <= INIT_DRAIN;
          end
        end

        INIT_DRAIN: begin
          if (wb_idle) begin
            state <= INIT_ROOT;
          end
        end

        INIT_ROOT: begin
          if (root_grant) begin
            state <= INIT_ROOT_WAIT;
          end
        end

        INIT_ROOT_WAIT: begin
          if (root_done) begin
            state <= INIT_DONE;
            status_enabled <= 1'b1;
            status_init_busy <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // level counts and bases
  always_ff @(posedge clk) begin
    if (state == INIT_GEOMETRY) begin
      case (step)
        3'd1: begin
          level_count[0] <= cfg_region_size[32:7];
          level_base[0] <= cfg_tree_base;
        end
        3'd2, 3'd3, 3'd4: begin
          level_count[step[1:0] - 2'd1] <= count_next;
          level_base[step[1:0] - 2'd1] <= level_base[step[1:0] - 2'd2] + 33'(level_count[step[1:0] - 2'd2]);
        end
        default: begin
        end
      endcase
    end
  end

  // Levels are contiguous, so the writes walk one address range.
  always_ff @(posedge clk) begin
    if (state == INIT_GEOMETRY && step == 3'd5) begin
      init_push_addr <= level_base[0];
      remaining <= 27'(level_count[0]) + 27'(level_count[1]) + 27'(level_count[2]) + 27'(level_count[3]);
    end else if (init_push) begin
      init_push_addr <= init_push_addr + 33'd1;
      remaining <= remaining - 27'd1;
    end
  end

  assign init_push = (state == INIT_WRITE) && (remaining != 27'd0) && (victim_busy != 2'b11);
  assign root_request = (state == INIT_ROOT);

endmodule
