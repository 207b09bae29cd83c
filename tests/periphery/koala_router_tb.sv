// Router unit testbench
`timescale 1ns/1ps

module koala_router_tb;
  import koala_pkg::*;

  // A direct completion leaves the router in the cycle of the top's registered bank responses, eight
  // cycles after its issue slot, and overflow tokens are at least twelve slots apart.
  localparam int DIRECT_DELAY = 8;
  localparam int TOKEN_SPACING = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        req_valid = 1'b0;
  logic [32:0] req_addr = '0;
  logic        req_update = 1'b0;
  logic [7:0]  req_id = '0;
  logic        req_ready;
  logic        cfg_enabled = 1'b0;
  logic [32:0] cfg_region_base = '0;
  logic [32:0] cfg_region_size = '0;
  logic        inj_valid = 1'b0;
  logic        inj_ready;
  logic [2:0]  inj_op = '0;
  logic [2:0]  inj_level = '0;
  logic [25:0] inj_index = '0;
  logic [6:0]  inj_minor = '0;
  logic [7:0]  inj_id = '0;
  logic        inj_internal = 1'b0;
  logic        inj_replay = 1'b0;
  logic        inj_first = 1'b0;
  logic [4:0]  inj_joins = '0;
  logic        inj_dirty = 1'b0;
  logic        inj_pin = 1'b0;
  logic        inj_complete = 1'b0;
  logic        inj_update = 1'b0;
  logic        seq_full = 1'b0;
  logic        overflow_permit = 1'b0;
  logic        overflow_replay_only = 1'b0;
  logic        seq_overflow_ok;
  logic [3:0]  bank_req_valid;
  logic        west_issue;
  logic [2:0]  bank_req_op;
  logic [5:0]  bank_req_set;
  logic [20:0] bank_req_tag;
  logic [6:0]  bank_req_minor;
  logic [7:0]  bank_req_id;
  logic        bank_req_internal;
  logic        bank_req_replay;
  logic        bank_req_first;
  logic [4:0]  bank_req_joins;
  logic        bank_req_dirty;
  logic        bank_req_pin;
  logic        direct_valid;
  logic [7:0]  direct_id;
  logic        direct_update;

  koala_router dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_addr          (req_addr),
    .req_update        (req_update),
    .req_id            (req_id),
    .req_ready         (req_ready),
    .cfg_enabled       (cfg_enabled),
    .cfg_region_base   (cfg_region_base),
    .cfg_region_size   (cfg_region_size),
    .inj_valid         (inj_valid),
    .inj_ready         (inj_ready),
    .inj_op            (inj_op),
    .inj_level         (inj_level),
    .inj_index         (inj_index),
    .inj_minor         (inj_minor),
    .inj_id            (inj_id),
    .inj_internal      (inj_internal),
    .inj_replay        (inj_replay),
    .inj_first         (inj_first),
    .inj_joins         (inj_joins),
    .inj_dirty         (inj_dirty),
    .inj_pin           (inj_pin),
    .inj_complete      (inj_complete),
    .inj_update        (inj_update),
    .seq_full          (seq_full),
    .overflow_permit      (overflow_permit),
    .overflow_replay_only (overflow_replay_only),
    .seq_overflow_ok      (seq_overflow_ok),
    .bank_req_valid    (bank_req_valid),
    .west_issue        (west_issue),
    .bank_req_op       (bank_req_op),
    .bank_req_set      (bank_req_set),
    .bank_req_tag      (bank_req_tag),
    .bank_req_minor    (bank_req_minor),
    .bank_req_id       (bank_req_id),
    .bank_req_internal (bank_req_internal),
    .bank_req_replay   (bank_req_replay),
    .bank_req_first    (bank_req_first),
    .bank_req_joins    (bank_req_joins),
    .bank_req_dirty    (bank_req_dirty),
    .bank_req_pin      (bank_req_pin),
    .direct_valid      (direct_valid),
    .direct_id         (direct_id),
    .direct_update     (direct_update)
  );

  always #0.5555 clk = ~clk;

  // test bookkeeping
  string phase = "reset";
  int    phase_errors = 0;
  int    passed = 0;
  int    failed = 0;
  int    sample = 0;
  int    last_reset_sample = 0;
  int    reset_samples = 0;

  // accepted west requests, in order
  logic [32:0] west_addr_queue[$];
  logic        west_update_queue[$];
  logic [7:0]  west_id_queue[$];
  int          west_sample_queue[$];

  // history of the issue register and of accepted injections, by sample
  logic [3:0]  seen_valid[16];
  logic [2:0]  seen_op[16];
  logic [5:0]  seen_set[16];
  logic [20:0] seen_tag[16];
  logic [6:0]  seen_minor[16];
  logic [7:0]  seen_id[16];
  logic [9:0]  seen_flags[16];
  logic        seen_west_blocked[16];
  logic        seen_west_issue[16];
  logic        took_inj[16];
  logic [2:0]  took_op[16];
  logic [2:0]  took_level[16];
  logic [25:0] took_index[16];
  logic [6:0]  took_minor[16];
  logic [7:0]  took_id[16];
  logic [9:0]  took_flags[16];
  logic        took_complete[16];
  logic        took_update[16];
  logic        seen_permit[16];
  logic        seen_replay_only[16];
  int          last_token = -100;
  int          tokens = 0;

  // statistics of the current phase
  int issued_bank = 0;
  int issued_direct = 0;
  int issued_inj = 0;
  int latency_min = 0;
  int latency_max = 0;

  // random stimulus controls
  bit          drive_random = 1'b0;
  int          west_rate = 0;
  int          inj_rate = 0;
  int          full_rate = 0;
  int          complete_rate = 10;
  int          install_rate = 20;
  int          near_node_rate = 0;
  logic [7:0]  next_id = 8'd0;
  logic [32:0] node_addr = '0;

  task automatic report_error(input string message);
    phase_errors++;
    if (phase_errors <= 8) begin
      $display("  error [%s] sample %0d: %s", phase, sample, message);
    end
  endtask

  task automatic begin_phase(input string name);
    phase = name;
    phase_errors = 0;
    issued_bank = 0;
    issued_direct = 0;
    issued_inj = 0;
    latency_min = 1000;
    latency_max = 0;
    $display("running %s", name);
  endtask

  task automatic end_phase();
    if (phase_errors == 0) begin
      passed++;
      $display("PASS router.%s (bank %0d, direct %0d, injected %0d)", phase, issued_bank, issued_direct,
               issued_inj);
    end else begin
      failed++;
      $display("FAIL router.%s (%0d errors)", phase, phase_errors);
    end
  endtask

  function automatic logic [7:0] expected_hash(input logic [2:0] level, input logic [25:0] index);
    logic [7:0] product;
    product = 8'(level * 8'h47);
    return index[7:0] ^ product;
  endfunction

  function automatic logic west_in_region(input logic [32:0] addr);
    logic [33:0] offset;
    offset = {1'b0, addr} - {1'b0, cfg_region_base};
    return cfg_enabled && addr >= cfg_region_base && offset < {1'b0, cfg_region_size};
  endfunction

  // the region size must be a multiple of 512 lines here
  function automatic logic [32:0] address_in_bank(input logic [1:0] bank, input logic [25:0] leaf);
    logic [32:0] offset;
    offset = {leaf[25:2], bank, 7'($urandom)} % cfg_region_size;
    return cfg_region_base + offset;
  endfunction

  // check one issue slot against what went in
  task automatic check_slot(input int slot);
    int          index;
    int          previous;
    logic [32:0] addr;
    logic        update;
    logic [7:0]  id;
    logic [32:0] offset;
    logic [7:0]  hash;
    int          accepted;
    logic        west_bank_issue;

    index = slot % 16;
    west_bank_issue = 1'b0;
    previous = (slot + 15) % 16;

    if ($countones(seen_valid[index]) > 1) begin
      report_error($sformatf("several bank valids %b", seen_valid[index]));
    end
    if (seen_valid[index] != 4'd0 && direct_valid) begin
      report_error("bank operation and direct completion in one slot");
    end

    // keep the next slot of a bank empty after an install
    if (seen_valid[previous] != 4'd0 && seen_op[previous] == OP_INSTALL
        && (seen_valid[index] & seen_valid[previous]) != 4'd0) begin
      report_error("operation to a bank in the cycle after its install");
    end

    if (took_inj[previous]) begin
      issued_inj++;
      if (took_complete[previous]) begin
        if (seen_valid[index] != 4'd0 || !direct_valid || direct_id != took_id[previous]
            || direct_update != took_update[previous]) begin
          report_error($sformatf("injected completion of id %0d missing", took_id[previous]));
        end
      end else begin
        hash = expected_hash(took_level[previous], took_index[previous]);
        if (direct_valid || seen_valid[index] != (4'd1 << hash[1:0])
            || seen_op[index] != took_op[previous]
            || seen_set[index] != hash[7:2]
            || seen_tag[index] != {took_level[previous], took_index[previous][25:8]}
            || seen_minor[index] != took_minor[previous]
            || seen_id[index] != took_id[previous]
            || seen_flags[index] != took_flags[previous]) begin
          report_error($sformatf("injected L%0d n%0h: got valid %b set %0d tag %0h, expected bank %0d set %0d",
                                 took_level[previous], took_index[previous], seen_valid[index],
                                 seen_set[index], seen_tag[index], hash[1:0], hash[7:2]));
        end
      end
    end else if (seen_valid[index] != 4'd0 || direct_valid) begin
      if (seen_west_blocked[previous]) begin
        report_error("west request issued while the sequencer injected or was full");
      end
      if (west_addr_queue.size() == 0) begin
        report_error("issue without an accepted request");
      end else begin
        addr = west_addr_queue.pop_front();
        update = west_update_queue.pop_front();
        id = west_id_queue.pop_front();
        accepted = west_sample_queue.pop_front();
        if (slot - accepted < latency_min) latency_min = slot - accepted;
        if (slot - accepted > latency_max) latency_max = slot - accepted;
        offset = addr - cfg_region_base;
        if (west_in_region(addr)) begin
          issued_bank++;
          west_bank_issue = 1'b1;
          if (direct_valid || seen_valid[index] != (4'd1 << offset[8:7])
              || seen_op[index] != (update ? OP_UPDATE : OP_VERIFY)
              || seen_set[index] != offset[14:9]
              || seen_tag[index] != {3'd0, offset[32:15]}
              || seen_minor[index] != offset[6:0]
              || seen_id[index] != id
              || seen_flags[index] != 10'd0) begin
            report_error($sformatf("west %h id %0d: got valid %b op %0d set %0d tag %h minor %0d id %0d",
                                   addr, id, seen_valid[index], seen_op[index], seen_set[index],
                                   seen_tag[index], seen_minor[index], seen_id[index]));
          end
        end else begin
          issued_direct++;
          if (!direct_valid || seen_valid[index] != 4'd0 || direct_id != id || direct_update != update) begin
            report_error($sformatf("west %h id %0d outside the region: expected a direct completion", addr, id));
          end
        end
      end
    end

    // the sequencer counts west requests in flight from this flag
    if (seen_west_issue[index] != west_bank_issue) begin
      report_error($sformatf("west_issue %0d in a slot with %0s west request to a bank", seen_west_issue[index],
                             west_bank_issue ? "a" : "no"));
    end
  endtask

  // monitor
  always @(posedge clk) begin : monitor
    int index;
    sample++;
    index = sample % 16;

    if (!rst_n) begin
      last_reset_sample = sample;
      reset_samples++;
      west_addr_queue.delete();
      west_update_queue.delete();
      west_id_queue.delete();
      west_sample_queue.delete();
      if (reset_samples > 1 && {req_ready, inj_ready, bank_req_valid, direct_valid} !== 7'd0) begin
        report_error("ready or valid during reset");
      end
    end else begin
      reset_samples = 0;
    end

    seen_valid[index] = bank_req_valid;
    seen_op[index] = bank_req_op;
    seen_set[index] = bank_req_set;
    seen_tag[index] = bank_req_tag;
    seen_minor[index] = bank_req_minor;
    seen_id[index] = bank_req_id;
    seen_flags[index] = {bank_req_internal, bank_req_replay, bank_req_first, bank_req_joins,
                         bank_req_dirty, bank_req_pin};
    seen_west_blocked[index] = seq_full || inj_valid;
    seen_west_issue[index] = west_issue;
    took_inj[index] = rst_n && inj_valid && inj_ready;
    took_op[index] = inj_op;
    took_level[index] = inj_level;
    took_index[index] = inj_index;
    took_minor[index] = inj_minor;
    took_id[index] = inj_id;
    took_flags[index] = {inj_internal, inj_replay, inj_first, inj_joins, inj_dirty, inj_pin};
    took_complete[index] = inj_complete;
    took_update[index] = inj_update;
    seen_permit[index] = overflow_permit;
    seen_replay_only[index] = overflow_replay_only;

    // The token bit reaches the banks four slots after its update was issued.
    if (rst_n && seq_overflow_ok) begin
      tokens++;
      if (seen_valid[(sample - 4) % 16] == 4'd0 || seen_op[(sample - 4) % 16] != OP_UPDATE) begin
        report_error("overflow token without an update four slots earlier");
      end
      if (!seen_permit[(sample - 5) % 16]) begin
        report_error("overflow token granted without the permit");
      end
      if (seen_replay_only[(sample - 5) % 16]
          && !(took_inj[(sample - 5) % 16] && took_flags[(sample - 5) % 16][8])) begin
        report_error("overflow token given to an update that is not a replay");
      end
      if (sample - last_token < TOKEN_SPACING) begin
        report_error($sformatf("second overflow token %0d slots after the first", sample - last_token));
      end
      last_token = sample;
    end

    if (rst_n && sample > last_reset_sample + 1) begin
      if (inj_ready != !(bank_req_valid != 4'd0 && bank_req_op == OP_INSTALL)) begin
        report_error("inj_ready does not follow the install bubble");
      end
    end

    if (rst_n && sample > last_reset_sample + DIRECT_DELAY + 1) begin
      check_slot(sample - DIRECT_DELAY);
    end

    if (rst_n && req_valid && req_ready) begin
      west_addr_queue.push_back(req_addr);
      west_update_queue.push_back(req_update);
      west_id_queue.push_back(req_id);
      west_sample_queue.push_back(sample + 1);
    end
  end

  function automatic logic [32:0] random_address();
    logic [32:0] offset;
    case ($urandom_range(9))
      0: return cfg_region_base - 33'($urandom_range(3) + 1);
      1: return cfg_region_base + cfg_region_size + 33'($urandom_range(3));
      2: return cfg_region_base + cfg_region_size - 33'($urandom_range(3) + 1);
      3: return {$urandom, $urandom};
      default: begin
        offset = {$urandom, $urandom};
        return cfg_region_base + (offset % cfg_region_size);
      end
    endcase
  endfunction

  // random driver
  always @(posedge clk) begin
    if (drive_random) begin
      if (!req_valid || req_ready) begin
        if ($urandom_range(99) < west_rate) begin
          req_valid <= 1'b1;
          req_addr <= ($urandom_range(99) < near_node_rate) ? node_addr + 33'($urandom_range(127))
                                                            : random_address();
          req_update <= $urandom_range(1);
          req_id <= next_id;
          next_id = next_id + 8'd1;
        end else begin
          req_valid <= 1'b0;
        end
      end
      if (!inj_valid || inj_ready) begin
        if ($urandom_range(99) < inj_rate) begin
          inj_valid <= 1'b1;
          inj_op <= ($urandom_range(99) < install_rate) ? OP_INSTALL : 3'($urandom_range(4));
          inj_level <= 3'($urandom_range(4));
          inj_index <= 26'({$urandom});
          inj_minor <= 7'($urandom);
          inj_id <= 8'($urandom);
          inj_internal <= $urandom_range(1);
          inj_replay <= $urandom_range(1);
          inj_first <= $urandom_range(1);
          inj_joins <= 5'($urandom);
          inj_dirty <= $urandom_range(1);
          inj_pin <= $urandom_range(1);
          inj_complete <= ($urandom_range(99) < complete_rate);
          inj_update <= $urandom_range(1);
        end else begin
          inj_valid <= 1'b0;
        end
      end
      seq_full <= ($urandom_range(99) < full_rate);
      overflow_permit <= ($urandom_range(99) < 70);
      overflow_replay_only <= ($urandom_range(99) < 20);
    end
  end

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while (west_addr_queue.size() != 0 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (west_addr_queue.size() != 0) begin
      report_error($sformatf("%0d accepted requests never issued", west_addr_queue.size()));
    end
    repeat (12) @(posedge clk);
  endtask

  task automatic stop_random();
    drive_random = 1'b0;
    @(posedge clk);
    seq_full <= 1'b0;

    // end the injection first, since west requests wait behind it
    while (inj_valid && !inj_ready) @(posedge clk);
    inj_valid <= 1'b0;
    while (req_valid && !req_ready) @(posedge clk);
    req_valid <= 1'b0;
    drain();
  endtask

  task automatic send_west(input logic [32:0] addr, input logic update);
    req_valid <= 1'b1;
    req_addr <= addr;
    req_update <= update;
    req_id <= next_id;
    next_id = next_id + 8'd1;
    @(posedge clk);
    while (!req_ready) @(posedge clk);
    req_valid <= 1'b0;
  endtask

  task automatic inject(input logic [2:0] op, input logic [2:0] level, input logic [25:0] index,
                        input logic complete);
    inj_valid <= 1'b1;
    inj_op <= op;
    inj_level <= level;
    inj_index <= index;
    inj_minor <= 7'($urandom);
    inj_id <= 8'($urandom);
    inj_internal <= 1'b1;
    inj_replay <= 1'b0;
    inj_first <= 1'b0;
    inj_joins <= 5'd3;
    inj_dirty <= 1'b0;
    inj_pin <= 1'b0;
    inj_complete <= complete;
    inj_update <= 1'b1;
    @(posedge clk);
    while (!inj_ready) @(posedge clk);
    inj_valid <= 1'b0;
  endtask

  // watchdog
  initial begin
    #200000;
    $display("FAIL router.watchdog");
    $display("router: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    int count;
    int slot;
    logic [32:0] addr;
    logic [32:0] corner[8];

    // reset with traffic offered
    begin_phase("reset");
    req_valid <= 1'b1;
    inj_valid <= 1'b1;
    inj_op <= OP_VERIFY;
    repeat (20) @(posedge clk);
    req_valid <= 1'b0;
    inj_valid <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (12) @(posedge clk);
    if (!req_ready || !inj_ready) report_error("not ready after reset");
    end_phase();

    // engine disabled
    begin_phase("disabled");
    cfg_region_base <= 33'h0_0000_0000;
    cfg_region_size <= 33'h1_0000_0000;
    cfg_enabled <= 1'b0;
    @(posedge clk);
    repeat (40) send_west({$urandom, $urandom}, $urandom_range(1));
    drain();
    if (issued_direct != 40 || issued_bank != 0) report_error("not every request completed directly");
    end_phase();

    // region bounds at an unaligned base
    begin_phase("region");
    cfg_region_base <= 33'h1_2345_6789;
    cfg_region_size <= 33'd128 * 33'd1000;
    cfg_enabled <= 1'b1;
    repeat (2) @(posedge clk);
    corner[0] = 33'h0;
    corner[1] = 33'h1_FFFF_FFFF;
    corner[2] = 33'h1_2345_6788;
    corner[3] = 33'h1_2345_6789;
    corner[4] = 33'h1_2345_678A;
    corner[5] = 33'h1_2345_6789 + 33'd127999;
    corner[6] = 33'h1_2345_6789 + 33'd128000;
    corner[7] = 33'h1_2345_6789 + 33'd128001;
    for (int item = 0; item < 8; item++) send_west(corner[item], item % 2);
    repeat (200) send_west(random_address(), $urandom_range(1));
    drain();
    if (issued_direct < 20 || issued_bank < 100) report_error("too few of one kind");
    end_phase();

    // region reaching the top of the address space
    begin_phase("region_top");
    cfg_region_base <= 33'h1_FFFF_0000;
    cfg_region_size <= 33'h0_0001_0000;
    repeat (2) @(posedge clk);
    send_west(33'h1_FFFF_FFFF, 1'b0);
    send_west(33'h1_FFFF_0000, 1'b1);
    send_west(33'h1_FFFE_FFFF, 1'b0);
    send_west(33'h0_0000_0000, 1'b0);
    drain();
    if (issued_direct != 2 || issued_bank != 2) report_error("wrong split at the top of the address space");
    end_phase();

    // hash of every level
    begin_phase("hash");
    cfg_region_base <= 33'h0_0100_0000;
    cfg_region_size <= 33'd128 * 33'd65536;
    repeat (2) @(posedge clk);
    for (int level = 0; level <= 4; level++) begin
      repeat (40) inject(OP_VERIFY, 3'(level), 26'({$urandom}), 1'b0);
      inject(OP_VERIFY, 3'(level), 26'd0, 1'b0);
    end
    inject(OP_INSTALL, ROOT_LEVEL, 26'd0, 1'b0);
    @(posedge clk);
    if (bank_req_valid != 4'b0001 || bank_req_set != 6'd7 || bank_req_tag != {ROOT_LEVEL, 18'd0}) begin
      report_error($sformatf("root went to valid %b set %0d", bank_req_valid, bank_req_set));
    end
    drain();
    if (issued_inj != 206) report_error($sformatf("%0d injections issued", issued_inj));
    end_phase();

    // stream without stalls
    begin_phase("stream");
    west_rate = 100;
    inj_rate = 0;
    full_rate = 0;
    drive_random = 1'b1;
    count = 0;
    repeat (300) begin
      @(posedge clk);
      if (req_ready) count++;
    end
    stop_random();
    if (count < 299) report_error($sformatf("ready in only %0d of 300 cycles", count));
    if (latency_min != 1 || latency_max != 1) report_error("issue is not one cycle after capture");
    end_phase();

    // sequencer full
    begin_phase("seq_full");
    req_valid <= 1'b1;
    req_addr <= cfg_region_base;
    req_update <= 1'b0;
    seq_full <= 1'b1;
    repeat (3) @(posedge clk);
    count = 0;
    repeat (12) begin
      @(posedge clk);
      if (req_ready) count++;
    end
    if (count != 0) report_error("ready while both west entries are held");
    if (west_addr_queue.size() != 2) report_error($sformatf("%0d requests held", west_addr_queue.size()));
    seq_full <= 1'b0;
    req_valid <= 1'b0;
    drain();
    if (issued_bank != 2) report_error("held requests lost");
    west_rate = 90;
    full_rate = 30;
    drive_random = 1'b1;
    repeat (1000) @(posedge clk);
    stop_random();
    end_phase();

    // injections ahead of west requests
    begin_phase("priority");
    req_valid <= 1'b1;
    req_addr <= cfg_region_base + 33'd128;
    @(posedge clk);
    while (!req_ready) @(posedge clk);
    req_valid <= 1'b0;
    inj_valid <= 1'b1;
    inj_op <= OP_VERIFY;
    inj_complete <= 1'b0;
    repeat (10) begin
      inj_level <= 3'($urandom_range(4));
      inj_index <= 26'({$urandom});
      @(posedge clk);
    end
    inj_valid <= 1'b0;
    drain();
    if (latency_max != 11) report_error($sformatf("west request issued after %0d cycles", latency_max));
    west_rate = 80;
    inj_rate = 40;
    complete_rate = 30;
    install_rate = 0;
    drive_random = 1'b1;
    repeat (1000) @(posedge clk);
    stop_random();
    end_phase();

    // bubble after an install
    begin_phase("install_bubble");
    for (int bank = 0; bank < 4; bank++) begin
      // west head to the installed bank waits one slot
      addr = address_in_bank(2'(bank), 26'($urandom));
      req_valid <= 1'b1;
      req_addr <= addr;
      inj_valid <= 1'b1;
      inj_op <= OP_INSTALL;
      inj_level <= 3'd1;
      inj_index <= 26'(bank ^ 8'h47);
      inj_complete <= 1'b0;
      @(posedge clk);
      inj_valid <= 1'b0;
      req_valid <= 1'b0;
      @(posedge clk);
      if (bank_req_valid != (4'd1 << bank) || bank_req_op != OP_INSTALL) report_error("install not issued");
      if (inj_ready) report_error("injection open in the bubble");
      @(posedge clk);
      if (bank_req_valid != 4'b0000) report_error("west issued in the bubble of its bank");
      @(posedge clk);
      if (bank_req_valid != (4'd1 << bank)) report_error("west not issued after the bubble");
      drain();

      // west head to another bank goes at once
      addr = address_in_bank(2'(bank + 1), 26'($urandom));
      req_valid <= 1'b1;
      req_addr <= addr;
      inj_valid <= 1'b1;
      @(posedge clk);
      inj_valid <= 1'b0;
      req_valid <= 1'b0;
      @(posedge clk);
      @(posedge clk);
      if (bank_req_valid != (4'd1 << ((bank + 1) % 4))) report_error("other bank held by the bubble");
      drain();
    end
    west_rate = 80;
    inj_rate = 50;
    install_rate = 60;
    complete_rate = 10;
    drive_random = 1'b1;
    repeat (1500) @(posedge clk);
    stop_random();
    end_phase();

    // order of requests to one node under stalls
    begin_phase("order");
    node_addr = cfg_region_base + 33'd128 * 33'd77;
    near_node_rate = 80;
    west_rate = 90;
    inj_rate = 30;
    full_rate = 20;
    install_rate = 30;
    drive_random = 1'b1;
    repeat (2000) @(posedge clk);
    stop_random();
    near_node_rate = 0;
    end_phase();

    // reset in mid traffic, then a request in the first cycle after it
    begin_phase("reset_traffic");
    west_rate = 90;
    inj_rate = 30;
    full_rate = 10;
    drive_random = 1'b1;
    repeat (50) @(posedge clk);
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    drive_random = 1'b0;
    req_valid <= 1'b1;
    req_addr <= cfg_region_base;
    req_update <= 1'b1;
    inj_valid <= 1'b0;
    seq_full <= 1'b0;
    rst_n <= 1'b1;
    @(posedge clk);
    slot = 0;
    while (!req_ready) begin
      @(posedge clk);
      slot++;
    end
    req_valid <= 1'b0;
    issued_bank = 0;
    if (slot != 1) report_error($sformatf("first request taken %0d cycles after reset", slot));
    drain();
    if (issued_bank != 1) report_error("request after reset not issued");
    end_phase();

    // one overflow token in flight in a stream of updates
    begin_phase("overflow_token");
    overflow_permit <= 1'b1;
    overflow_replay_only <= 1'b0;
    repeat (12) @(posedge clk);
    tokens = 0;
    req_valid <= 1'b1;
    req_update <= 1'b1;
    req_addr <= cfg_region_base;
    repeat (100) @(posedge clk);
    req_valid <= 1'b0;
    drain();
    if (tokens != (100 + TOKEN_SPACING - 1) / TOKEN_SPACING) report_error($sformatf("%0d tokens in 100 update slots", tokens));
    overflow_replay_only <= 1'b1;
    tokens = 0;
    repeat (20) send_west(cfg_region_base, 1'b1);
    drain();
    if (tokens != 0) report_error("token given to a west update while a replay waits");
    repeat (3) begin
      inj_valid <= 1'b1;
      inj_op <= OP_UPDATE;
      inj_replay <= 1'b1;
      inj_complete <= 1'b0;
      @(posedge clk);
      inj_valid <= 1'b0;
      repeat (12) @(posedge clk);
    end
    inj_replay <= 1'b0;
    drain();
    if (tokens != 3) report_error($sformatf("%0d tokens for 3 replayed updates", tokens));
    overflow_replay_only <= 1'b0;
    overflow_permit <= 1'b0;
    tokens = 0;
    repeat (20) send_west(cfg_region_base, 1'b1);
    drain();
    if (tokens != 0) report_error("token granted without the permit");
    end_phase();

    // random mix
    begin_phase("random");
    west_rate = 70;
    inj_rate = 30;
    full_rate = 15;
    install_rate = 25;
    complete_rate = 15;
    drive_random = 1'b1;
    repeat (4000) @(posedge clk);
    stop_random();
    end_phase();

    $display("router: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
