// Tree geometry and initialization
module koala_seq_init (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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

  // Synthesis keeps this encoding, so that the netlist's state register matches the RTL's.
  (* fsm_encoding = "none" *) init_state_t state;
  logic [2:0]  step;
  logic [25:0] count_next;
  logic [32:0] base_next;
  logic [32:0] push_next;
  logic [32:0] tree_end;
  logic        geometry_load;
  logic        geometry_clk;

  // The next level has one node per 128 nodes of this one, rounded up, and starts where it ends.
  assign count_next = 26'((27'(level_count[3]) + 27'd127) >> 7);
  assign base_next = level_base[3] + 33'(level_count[3]);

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
          if (init_push && push_next == tree_end) begin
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

  // Levels enter at index 3 and move down one place a step, so level 0 ends at index 0.
  assign geometry_load = (state == INIT_GEOMETRY) && (step != 3'd0) && (step != 3'd5);

  koala_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (geometry_load),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    level_count[2:0] <= level_count[3:1];
    level_base[2:0] <= level_base[3:1];
    level_count[3] <= (step == 3'd1) ? cfg_region_size[32:7] : count_next;
    level_base[3] <= (step == 3'd1) ? cfg_tree_base : base_next;
  end

  // Levels are contiguous and every level holds a node, so the writes walk one address range up to the end of level 3.
  assign push_next = init_push_addr + 33'd1;

  always_ff @(posedge clk) begin
    if (state == INIT_GEOMETRY && step == 3'd5) begin
      init_push_addr <= level_base[0];
      tree_end <= base_next;
    end else if (init_push) begin
      init_push_addr <= push_next;
    end
  end

  assign init_push = (state == INIT_WRITE) && (victim_busy != 2'b11);
  assign root_request = (state == INIT_ROOT);

endmodule
