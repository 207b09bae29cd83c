// Response merge
module koala_response_merge
  import koala_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // bank responses
  input  logic [3:0]       bank_rsp_valid,
  input  logic [3:0][1:0]  bank_rsp_status,
  input  logic [3:0][2:0]  bank_rsp_op,
  input  logic [3:0]       bank_rsp_internal,
  input  logic [3:0][7:0]  bank_rsp_id,
  input  logic [3:0][63:0] bank_rsp_counter,

  // completions without a bank
  input  logic             direct_valid,
  input  logic [7:0]       direct_id,
  input  logic             direct_update,
  input  logic             seq_fail_valid,
  input  logic [7:0]       seq_fail_id,
  input  logic             seq_fail_update,

  // east counter port
  output logic             ctr_valid,
  output logic [63:0]      ctr_value,
  output logic [7:0]       ctr_id,
  output logic             ctr_fail,

  // event pulses
  output logic             count_verify,
  output logic             count_update,
  output logic             count_fail
);

  logic [3:0]  east_bound;
  logic        fail_valid;
  logic        any_valid;
  logic [63:0] merged_value;
  logic [7:0]  merged_id;
  logic        merged_update;

  // pick hits of west requests
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      east_bound[bank] = bank_rsp_valid[bank]
                      && bank_rsp_status[bank] == STATUS_HIT
                      && !bank_rsp_internal[bank]
                      && (bank_rsp_op[bank] == OP_VERIFY || bank_rsp_op[bank] == OP_UPDATE);
    end
  end

  assign fail_valid = direct_valid || seq_fail_valid;
  assign any_valid = |east_bound || fail_valid;

  // combine the sources, which never complete in the same cycle
  always_comb begin
    merged_value = '0;
    merged_id = ({8{direct_valid}} & direct_id) | ({8{seq_fail_valid}} & seq_fail_id);
    merged_update = (direct_valid && direct_update) || (seq_fail_valid && seq_fail_update);
    for (int bank = 0; bank < 4; bank++) begin
      merged_value = merged_value | ({64{east_bound[bank]}} & bank_rsp_counter[bank]);
      merged_id = merged_id | ({8{east_bound[bank]}} & bank_rsp_id[bank]);
      merged_update = merged_update || (east_bound[bank] && bank_rsp_op[bank] == OP_UPDATE);
    end
  end

  // Register the east port and the event pulses, cycle 10. The bank responses and the direct
  // completions arrive registered in cycle 9, so the merge runs straight from top flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctr_valid <= 1'b0;
      ctr_fail <= 1'b0;
      count_verify <= 1'b0;
      count_update <= 1'b0;
      count_fail <= 1'b0;
    end else begin
      ctr_valid <= any_valid;
      ctr_fail <= fail_valid;
      count_verify <= any_valid && !merged_update;
      count_update <= any_valid && merged_update;
      count_fail <= fail_valid;
    end
    ctr_value <= merged_value;
    ctr_id <= merged_id;
  end

endmodule
