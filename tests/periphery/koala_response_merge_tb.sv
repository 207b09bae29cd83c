// Response merge unit testbench
`timescale 1ns/1ps

module koala_response_merge_tb;
  import koala_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;

  logic [3:0]       bank_rsp_valid = '0;
  logic [3:0][1:0]  bank_rsp_status = '0;
  logic [3:0][2:0]  bank_rsp_op = '0;
  logic [3:0]       bank_rsp_internal = '0;
  logic [3:0][7:0]  bank_rsp_id = '0;
  logic [3:0][63:0] bank_rsp_counter = '0;
  logic             direct_valid = 1'b0;
  logic [7:0]       direct_id = '0;
  logic             direct_update = 1'b0;
  logic             seq_fail_valid = 1'b0;
  logic [7:0]       seq_fail_id = '0;
  logic             seq_fail_update = 1'b0;
  logic             ctr_valid;
  logic [63:0]      ctr_value;
  logic [7:0]       ctr_id;
  logic             ctr_fail;
  logic             count_verify;
  logic             count_update;
  logic             count_fail;

  koala_response_merge dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_status   (bank_rsp_status),
    .bank_rsp_op       (bank_rsp_op),
    .bank_rsp_internal (bank_rsp_internal),
    .bank_rsp_id       (bank_rsp_id),
    .bank_rsp_counter  (bank_rsp_counter),
    .direct_valid      (direct_valid),
    .direct_id         (direct_id),
    .direct_update     (direct_update),
    .seq_fail_valid    (seq_fail_valid),
    .seq_fail_id       (seq_fail_id),
    .seq_fail_update   (seq_fail_update),
    .ctr_valid         (ctr_valid),
    .ctr_value         (ctr_value),
    .ctr_id            (ctr_id),
    .ctr_fail          (ctr_fail),
    .count_verify      (count_verify),
    .count_update      (count_update),
    .count_fail        (count_fail)
  );

  always #0.5555 clk = ~clk;

  string phase = "reset";
  int    phase_errors = 0;
  int    passed = 0;
  int    failed = 0;
  int    sample = 0;
  int    reset_samples = 0;
  int    completions = 0;
  int    dropped = 0;

  // expected east port one sample after the inputs
  logic        expect_valid[4];
  logic [63:0] expect_value[4];
  logic [7:0]  expect_id[4];
  logic        expect_fail[4];
  logic        expect_update[4];

  // stimulus mix
  bit drive_random = 1'b0;
  int idle_rate = 30;
  int direct_rate = 15;
  int seq_fail_rate = 0;
  int east_rate = 50;

  task automatic report_error(input string message);
    phase_errors++;
    if (phase_errors <= 8) begin
      $display("  error [%s] sample %0d: %s", phase, sample, message);
    end
  endtask

  task automatic begin_phase(input string name);
    phase = name;
    phase_errors = 0;
    completions = 0;
    dropped = 0;
    $display("running %s", name);
  endtask

  task automatic end_phase();
    if (phase_errors == 0) begin
      passed++;
      $display("PASS merge.%s (%0d completions, %0d responses dropped)", phase, completions, dropped);
    end else begin
      failed++;
      $display("FAIL merge.%s (%0d errors)", phase, phase_errors);
    end
  endtask

  // monitor
  always @(posedge clk) begin : monitor
    int          now;
    int          bank;
    logic        valid;
    logic [63:0] value;
    logic [7:0]  id;
    logic        fail;
    logic        update;

    sample++;
    now = sample % 4;

    // Compare the east port with the inputs of the sample before. The inputs are the top's registered
    // bank responses, so the merge adds one register.
    reset_samples = rst_n ? 0 : reset_samples + 1;
    if (!rst_n) begin
      if (reset_samples > 1 && {ctr_valid, ctr_fail, count_verify, count_update, count_fail} !== 5'd0) begin
        report_error("valid during reset");
      end
    end else if (sample > 3) begin
      if (ctr_valid != expect_valid[(sample + 3) % 4]) begin
        report_error($sformatf("ctr_valid %b, expected %b", ctr_valid, expect_valid[(sample + 3) % 4]));
      end else if (ctr_valid) begin
        completions++;
        if (ctr_value != expect_value[(sample + 3) % 4] || ctr_id != expect_id[(sample + 3) % 4]
            || ctr_fail != expect_fail[(sample + 3) % 4]) begin
          report_error($sformatf("got value %h id %0d fail %b, expected %h id %0d fail %b", ctr_value, ctr_id,
                                 ctr_fail, expect_value[(sample + 3) % 4], expect_id[(sample + 3) % 4],
                                 expect_fail[(sample + 3) % 4]));
        end
      end
      if (count_verify != (expect_valid[(sample + 3) % 4] && !expect_update[(sample + 3) % 4])
          || count_update != (expect_valid[(sample + 3) % 4] && expect_update[(sample + 3) % 4])
          || count_fail != (expect_valid[(sample + 3) % 4] && expect_fail[(sample + 3) % 4])) begin
        report_error($sformatf("event pulses %b%b%b", count_verify, count_update, count_fail));
      end
    end

    // work out what the inputs of this sample must produce
    valid = 1'b0;
    value = '0;
    id = '0;
    fail = 1'b0;
    update = 1'b0;
    for (bank = 0; bank < 4; bank++) begin
      if (bank_rsp_valid[bank]) begin
        if (bank_rsp_status[bank] == STATUS_HIT && !bank_rsp_internal[bank]
            && (bank_rsp_op[bank] == OP_VERIFY || bank_rsp_op[bank] == OP_UPDATE)) begin
          valid = 1'b1;
          value = bank_rsp_counter[bank];
          id = bank_rsp_id[bank];
          update = bank_rsp_op[bank] == OP_UPDATE;
        end else begin
          dropped++;
        end
      end
    end
    if (direct_valid) begin
      valid = 1'b1;
      id = direct_id;
      fail = 1'b1;
      update = direct_update;
    end
    if (seq_fail_valid) begin
      valid = 1'b1;
      id = seq_fail_id;
      fail = 1'b1;
      update = seq_fail_update;
    end
    expect_valid[now] = valid && rst_n;
    expect_value[now] = value;
    expect_id[now] = id;
    expect_fail[now] = fail;
    expect_update[now] = update;
  end

  // random driver, at most one completion and one bank response a cycle
  always @(posedge clk) begin : driver
    int choice;
    int bank;
    if (drive_random) begin
      bank_rsp_valid <= '0;
      direct_valid <= 1'b0;
      seq_fail_valid <= 1'b0;
      bank_rsp_counter <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      bank_rsp_id <= $urandom;
      bank_rsp_internal <= 4'($urandom);
      direct_id <= 8'($urandom);
      direct_update <= $urandom_range(1);
      seq_fail_id <= 8'($urandom);
      seq_fail_update <= $urandom_range(1);
      for (bank = 0; bank < 4; bank++) begin
        bank_rsp_status[bank] <= 2'($urandom);
        bank_rsp_op[bank] <= 3'($urandom_range(4));
      end
      choice = $urandom_range(99);
      bank = $urandom_range(3);
      if (choice < idle_rate) begin
      end else if (choice < idle_rate + direct_rate) begin
        direct_valid <= 1'b1;
      end else if (choice < idle_rate + direct_rate + seq_fail_rate) begin
        seq_fail_valid <= 1'b1;
      end else begin
        bank_rsp_valid[bank] <= 1'b1;
        if ($urandom_range(99) < east_rate) begin
          bank_rsp_status[bank] <= STATUS_HIT;
          bank_rsp_internal[bank] <= 1'b0;
          bank_rsp_op[bank] <= 3'($urandom_range(1));
        end
      end
    end
  end

  task automatic run_random(input int cycles);
    drive_random = 1'b1;
    repeat (cycles) @(posedge clk);
    drive_random = 1'b0;
    @(posedge clk);
    bank_rsp_valid <= '0;
    direct_valid <= 1'b0;
    seq_fail_valid <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic bank_response(input int bank, input logic [1:0] status, input logic [2:0] op,
                               input logic internal, input logic [7:0] id, input logic [63:0] counter);
    bank_rsp_valid <= 4'd1 << bank;
    bank_rsp_status[bank] <= status;
    bank_rsp_op[bank] <= op;
    bank_rsp_internal[bank] <= internal;
    bank_rsp_id[bank] <= id;
    bank_rsp_counter[bank] <= counter;
    @(posedge clk);
    bank_rsp_valid <= '0;
  endtask

  initial begin
    #100000;
    $display("FAIL merge.watchdog");
    $display("merge: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    int earlier_completions;

    // reset with responses offered
    begin_phase("reset");
    bank_rsp_valid <= 4'b0001;
    direct_valid <= 1'b1;
    repeat (10) @(posedge clk);
    bank_rsp_valid <= '0;
    direct_valid <= 1'b0;
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    end_phase();

    // one hit per cycle from every source in turn
    begin_phase("back_to_back");
    for (int round = 0; round < 50; round++) begin
      bank_response(round % 4, STATUS_HIT, 3'(round % 2), 1'b0, 8'(round), {$urandom, $urandom});
      direct_valid <= 1'b1;
      direct_id <= 8'(round + 100);
      direct_update <= round % 3 == 0;
      @(posedge clk);
      direct_valid <= 1'b0;
    end
    repeat (4) @(posedge clk);
    if (completions != 100) report_error($sformatf("%0d of 100 completions", completions));
    end_phase();

    // direct completions fail with value 0
    begin_phase("direct_fail");
    bank_rsp_counter <= {4{64'hFFFF_FFFF_FFFF_FFFF}};
    for (int round = 0; round < 20; round++) begin
      direct_valid <= 1'b1;
      direct_id <= 8'($urandom);
      direct_update <= $urandom_range(1);
      @(posedge clk);
      direct_valid <= 1'b0;
      if (round % 2 == 1) @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (completions != 20) report_error($sformatf("%0d of 20 completions", completions));
    end_phase();

    // responses that stay inside the engine
    begin_phase("dropped");
    for (int bank = 0; bank < 4; bank++) begin
      bank_response(bank, STATUS_HIT, OP_VERIFY, 1'b1, 8'd1, 64'd1);
      bank_response(bank, STATUS_HIT, OP_UPDATE, 1'b1, 8'd2, 64'd2);
      bank_response(bank, STATUS_MISS, OP_VERIFY, 1'b0, 8'd3, 64'd3);
      bank_response(bank, STATUS_JOIN, OP_UPDATE, 1'b0, 8'd4, 64'd4);
      bank_response(bank, STATUS_NO_WAY, OP_INSTALL, 1'b1, 8'd5, 64'd5);
      bank_response(bank, STATUS_HIT, OP_TOUCH, 1'b1, 8'd6, 64'd6);
      bank_response(bank, STATUS_HIT, OP_INSTALL, 1'b0, 8'd7, 64'd7);
      bank_response(bank, STATUS_HIT, OP_RELEASE, 1'b0, 8'd8, 64'd8);
    end
    repeat (4) @(posedge clk);
    if (completions != 0 || dropped != 32) report_error("an internal response reached the east port");
    end_phase();

    // spare failure slot
    begin_phase("seq_fail");
    idle_rate = 20;
    direct_rate = 20;
    seq_fail_rate = 20;
    run_random(500);
    seq_fail_rate = 0;
    end_phase();

    // random mix
    begin_phase("random");
    idle_rate = 20;
    direct_rate = 15;
    east_rate = 60;
    run_random(3000);
    end_phase();

    // reset in mid traffic
    begin_phase("reset_traffic");
    drive_random = 1'b1;
    repeat (20) @(posedge clk);
    drive_random = 1'b0;
    bank_rsp_valid <= '0;
    seq_fail_valid <= 1'b0;
    direct_valid <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    direct_valid <= 1'b0;
    bank_response(2, STATUS_HIT, OP_UPDATE, 1'b0, 8'd99, 64'h1234);
    rst_n <= 1'b1;
    earlier_completions = completions;
    bank_response(1, STATUS_HIT, OP_VERIFY, 1'b0, 8'd98, 64'h5678);
    repeat (4) @(posedge clk);
    if (completions != earlier_completions + 1) report_error("completion around the reset edge wrong");
    end_phase();

    $display("merge: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
