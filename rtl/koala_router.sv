// Request router
module koala_router
  import koala_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // west request port
  input  logic        req_valid,
  input  logic [32:0] req_addr,
  input  logic        req_update,
  input  logic [7:0]  req_id,
  output logic        req_ready,

  // configuration
  input  logic        cfg_enabled,
  input  logic [32:0] cfg_region_base,
  input  logic [32:0] cfg_region_size,

  // sequencer injection
  input  logic        inj_valid,
  output logic        inj_ready,
  input  logic [2:0]  inj_op,
  input  logic [2:0]  inj_level,
  input  logic [25:0] inj_index,
  input  logic [6:0]  inj_minor,
  input  logic [7:0]  inj_id,
  input  logic        inj_internal,
  input  logic        inj_replay,
  input  logic        inj_first,
  input  logic [4:0]  inj_joins,
  input  logic        inj_dirty,
  input  logic        inj_pin,
  input  logic        inj_complete,
  input  logic        inj_update,
  input  logic        seq_full,

  // overflow token
  input  logic        overflow_permit,
  input  logic        overflow_replay_only,
  output logic        seq_overflow_ok,

  // bank request register
  output logic [3:0]  bank_req_valid,
  output logic        west_issue,
  output logic [2:0]  bank_req_op,
  output logic [5:0]  bank_req_set,
  output logic [20:0] bank_req_tag,
  output logic [6:0]  bank_req_minor,
  output logic [7:0]  bank_req_id,
  output logic        bank_req_internal,
  output logic        bank_req_replay,
  output logic        bank_req_first,
  output logic [4:0]  bank_req_joins,
  output logic        bank_req_dirty,
  output logic        bank_req_pin,

  // completions without a bank
  output logic        direct_valid,
  output logic [7:0]  direct_id,
  output logic        direct_update
);

  // Direct completions meet the bank responses in the top's response register, cycle 9.
  localparam int DIRECT_STAGES = 8;

  // The bank registers seq_overflow_ok once and reads it in cycle 7, so the token bit reaches the port four cycles
  // after the bank request.
  localparam int TOKEN_STAGES = 4;

  // A token's outcome is in the sequencer's permit eleven cycles after the grant, since the top registers
  // the bank's response and victim once before the sequencer and the writeback station see them.
  localparam logic [3:0] TOKEN_HOLD = 4'd11;

  // west input register and skid entry
  logic        head_valid;
  logic [32:0] head_addr;
  logic        head_update;
  logic [7:0]  head_id;
  logic        skid_valid;
  logic [32:0] skid_addr;
  logic        skid_update;
  logic [7:0]  skid_id;
  logic        ready_q;

  // bubble after a tag write or an eviction
  logic        inj_ready_q;
  logic        bubble_valid;
  logic [1:0]  bubble_bank;

  // region end, one bit wider than an address
  logic [33:0] region_end;

  logic        accept;
  logic        west_go;
  logic        head_free;
  logic        inj_go;
  logic [32:0] west_offset;
  logic        west_below;
  logic        west_in_region;
  logic [1:0]  west_bank;
  logic [7:0]  inj_hash;
  logic        issue_inj_bank;
  logic        issue_west_bank;
  logic        issue_inj_direct;
  logic        issue_west_direct;

  // overflow token
  logic                  issue_update;
  logic                  token_grant;
  logic [3:0]            token_timer;
  logic [TOKEN_STAGES:0] token_line;

  // direct completion delay line, stage 0 is the issue register
  logic [DIRECT_STAGES:0]      direct_line_valid;
  logic [DIRECT_STAGES:0][7:0] direct_line_id;
  logic [DIRECT_STAGES:0]      direct_line_update;

  assign req_ready = ready_q;
  assign accept = req_valid && ready_q;

  // refuse injections in reset and for one cycle after an install
  assign inj_ready = inj_ready_q;
  assign bubble_valid = !inj_ready_q;
  assign inj_go = inj_valid && inj_ready_q;

  // hold the west head while the sequencer injects, is full, or its bank takes a bubble
  assign west_bank = west_offset[8:7];
  assign west_go = head_valid && !inj_valid && !seq_full && !(bubble_valid && west_bank == bubble_bank);
  assign head_free = !head_valid || west_go;

  // keep the region end precomputed so that the bound check runs beside the subtract
  always_ff @(posedge clk) begin
    region_end <= {1'b0, cfg_region_base} + {1'b0, cfg_region_size};
  end

  // check the region
  assign {west_below, west_offset} = {1'b0, head_addr} - {1'b0, cfg_region_base};
  assign west_in_region = cfg_enabled && !west_below && ({1'b0, head_addr} < region_end);

  // hash the injected node
  assign inj_hash = inj_index[7:0] ^ level_hash(inj_level);

  // pick one issue
  assign issue_inj_bank = inj_go && !inj_complete;
  assign issue_inj_direct = inj_go && inj_complete;
  assign issue_west_bank = west_go && west_in_region;
  assign issue_west_direct = west_go && !west_in_region;

  // Grant the overflow token to exactly one update in flight, and only to a replay while a refused overflow waits.
  assign issue_update = (issue_inj_bank && inj_op == OP_UPDATE) || (issue_west_bank && head_update);
  assign token_grant = issue_update && overflow_permit && token_timer == 4'd0
                    && (!overflow_replay_only || (inj_valid && inj_replay));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_timer <= 4'd0;
      token_line <= '0;
    end else begin
      if (token_grant) begin
        token_timer <= TOKEN_HOLD;
      end else if (token_timer != 4'd0) begin
        token_timer <= token_timer - 4'd1;
      end
      token_line <= {token_line[TOKEN_STAGES-1:0], token_grant};
    end
  end

  assign seq_overflow_ok = token_line[TOKEN_STAGES];

  // west skid control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      skid_valid <= skid_valid || accept;
      ready_q <= !(skid_valid || accept);
    end
  end

  // west data, the skid entry only loads while empty
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_addr <= skid_valid ? skid_addr : req_addr;
      head_update <= skid_valid ? skid_update : req_update;
      head_id <= skid_valid ? skid_id : req_id;
    end
    if (!skid_valid) begin
      skid_addr <= req_addr;
      skid_update <= req_update;
      skid_id <= req_id;
    end
  end

  // bank valids and bubble
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_valid <= '0;
      west_issue <= 1'b0;
      inj_ready_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_req_valid[bank] <= (issue_inj_bank && inj_hash[1:0] == 2'(bank))
                             || (issue_west_bank && west_bank == 2'(bank));
      end
      west_issue <= issue_west_bank;
      inj_ready_q <= !(issue_inj_bank && (inj_op == OP_INSTALL || inj_op == OP_LOOKUP ||
                                          inj_op == OP_UNLINK || inj_op == OP_EVICT));
    end
    bubble_bank <= inj_hash[1:0];
  end

  // shared bank request fields
  always_ff @(posedge clk) begin
    if (inj_valid) begin
      bank_req_op <= inj_op;
      bank_req_set <= inj_hash[7:2];
      bank_req_tag <= {inj_level, inj_index[25:8]};
      bank_req_minor <= inj_minor;
      bank_req_id <= inj_id;
      bank_req_internal <= inj_internal;
      bank_req_replay <= inj_replay;
      bank_req_first <= inj_first;
      bank_req_joins <= inj_joins;
      bank_req_dirty <= inj_dirty;
      bank_req_pin <= inj_pin;
    end else begin
      bank_req_op <= head_update ? OP_UPDATE : OP_VERIFY;
      bank_req_set <= west_offset[14:9];
      bank_req_tag <= {3'd0, west_offset[32:15]};
      bank_req_minor <= west_offset[6:0];
      bank_req_id <= head_id;
      bank_req_internal <= 1'b0;
      bank_req_replay <= 1'b0;
      bank_req_first <= 1'b0;
      bank_req_joins <= 5'd0;
      bank_req_dirty <= 1'b0;
      bank_req_pin <= 1'b0;
    end
  end

  // issue and delay direct completions to the registered bank response cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_line_valid <= '0;
    end else begin
      direct_line_valid <= {direct_line_valid[DIRECT_STAGES-1:0], issue_inj_direct || issue_west_direct};
    end
    direct_line_id <= {direct_line_id[DIRECT_STAGES-1:0], inj_valid ? inj_id : head_id};
    direct_line_update <= {direct_line_update[DIRECT_STAGES-1:0], inj_valid ? inj_update : head_update};
  end

  assign direct_valid = direct_line_valid[DIRECT_STAGES];
  assign direct_id = direct_line_id[DIRECT_STAGES];
  assign direct_update = direct_line_update[DIRECT_STAGES];

endmodule
