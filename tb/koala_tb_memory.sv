// East channel and memory model
`timescale 1ns/1ps

module koala_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_valid,
  input  logic [32:0]  fetch_addr,
  output logic         fetch_credit,
  output logic         fill_valid,
  output logic [511:0] fill_data,
  output logic         fill_reencrypt,
  input  logic         fill_credit,
  input  logic         wb_valid,
  input  logic [32:0]  wb_addr,
  input  logic [511:0] wb_data,
  input  logic         wb_reencrypt,
  input  logic [63:0]  wb_old_counter,
  input  logic [63:0]  wb_new_counter,
  output logic         wb_credit
);

  import koala_tb_pkg::*;

  typedef koala_tb_pkg::address_t address_t;
  typedef koala_tb_pkg::line_t line_t;
  typedef koala_tb_pkg::word_t word_t;
  typedef koala_tb_reference_pkg::koala_tb_reference koala_tb_reference;

  localparam int FETCH_CREDITS = 4;
  localparam int WRITEBACK_CREDITS = 4;
  localparam int FILL_BUFFERS = 2;

  typedef struct {
    address_t address;
    longint ready_cycle;
  } read_t;

  // a protected line as the channel last wrote it
  typedef struct {
    logic [447:0] plain;
    word_t counter;
  } channel_line_t;

  // a channel read between its counter and its data
  typedef struct {
    address_t address;
    word_t counter;
    logic [447:0] plain;
    realtime counter_time;
    realtime data_time;
  } channel_read_t;

  // a re-encryption return due to the engine
  typedef struct {
    address_t address;
    word_t counter;
    line_t line;
    longint ready_cycle;
  } return_t;

  // tree and keys, set by the bench
  koala_tb_reference reference;

  // delay profile, changed by the tests
  int read_latency_min = 8;
  int read_latency_max = 30;
  int fetch_credit_delay_min = 2;
  int fetch_credit_delay_max = 12;
  int writeback_credit_delay_min = 2;
  int writeback_credit_delay_max = 12;
  int fill_gap_percent = 0;
  bit hold_fetch_credits = 1'b0;
  bit hold_writeback_credits = 1'b0;
  bit hold_fills = 1'b0;
  int fills_passed = 0;

  // channel profile, changed by the tests
  int data_delay_min = 0;
  int data_delay_max = 0;
  int return_latency_min = 4;
  int return_latency_max = 30;

  // protocol state
  longint cycle = 0;
  read_t reads [$];
  longint fetch_credit_due [$];
  longint writeback_credit_due [$];
  int engine_fetch_credits = FETCH_CREDITS;
  int engine_writeback_credits = WRITEBACK_CREDITS;
  int fill_credits = 0;

  // channel state
  channel_line_t channel_lines [address_t];
  channel_read_t open_reads [$];
  address_t rereads [$];
  int rereads_due [address_t];
  realtime engine_write_time [address_t];
  int exchange_fetches [address_t];
  int returns_sent [address_t];
  return_t returns [$];
  word_t last_handoff [longint];

  // activity
  longint fetch_count = 0;
  longint fill_count = 0;
  longint writeback_count = 0;
  longint last_activity_cycle = 0;
  longint channel_writes = 0;
  longint channel_reads = 0;
  longint channel_rereads = 0;
  longint handoff_count = 0;
  longint return_count = 0;

  initial begin
    fetch_credit = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_reencrypt = 1'b0;
    wb_credit = 1'b0;
  end

  function void set_profile(input int read_min, input int read_max, input int credit_min, input int credit_max,
                            input int gap_percent);
    read_latency_min = read_min;
    read_latency_max = read_max;
    fetch_credit_delay_min = credit_min;
    fetch_credit_delay_max = credit_max;
    writeback_credit_delay_min = credit_min;
    writeback_credit_delay_max = credit_max;
    fill_gap_percent = gap_percent;
  endfunction

  function void set_channel_profile(input int data_min, input int data_max, input int return_min,
                                    input int return_max);
    data_delay_min = data_min;
    data_delay_max = data_max;
    return_latency_min = return_min;
    return_latency_max = return_max;
  endfunction

  function string describe();
    return {$sformatf("memory side: %0d reads due, %0d fill credits, engine holds %0d fetch and %0d writeback credits",
                      reads.size(), fill_credits, engine_fetch_credits, engine_writeback_credits),
            $sformatf(", %0d hand-offs at the channel, %0d channel reads open", returns.size(),
                      open_reads.size() + rereads_due.num())};
  endfunction

  function string channel_summary();
    return {$sformatf("channel wrote %0d lines, checked %0d reads (%0d done again)", channel_writes, channel_reads,
                      channel_rereads),
            $sformatf(", %0d hand-offs, %0d re-encryption returns", handoff_count, return_count)};
  endfunction

  function bit idle();
    return reads.size() == 0 && fetch_credit_due.size() == 0 && writeback_credit_due.size() == 0
        && returns.size() == 0 && open_reads.size() == 0 && rereads.size() == 0 && rereads_due.num() == 0;
  endfunction

  // The east partner resets with the core, so nothing stays in flight, and the protected contents end.
  function void clear();
    reads.delete();
    fetch_credit_due.delete();
    writeback_credit_due.delete();
    engine_fetch_credits = FETCH_CREDITS;
    engine_writeback_credits = WRITEBACK_CREDITS;
    fill_credits = 0;
    channel_lines.delete();
    open_reads.delete();
    rereads.delete();
    rereads_due.delete();
    engine_write_time.delete();
    exchange_fetches.delete();
    returns_sent.delete();
    returns.delete();
    last_handoff.delete();
  endfunction

  function bit due(input longint when);
    return when <= cycle;
  endfunction

  // per-line counts of fetches, returns and repeated reads
  function automatic void count_up(ref int counts [address_t], input address_t address);
    if (counts.exists(address))
      counts[address]++;
    else
      counts[address] = 1;
  endfunction

  function automatic bit count_down(ref int counts [address_t], input address_t address);
    if (!counts.exists(address))
      return 1'b0;
    counts[address]--;
    if (counts[address] == 0)
      counts.delete(address);
    return 1'b1;
  endfunction

  function bit protected_line(input address_t address);
    int level;
    longint index;
    locate_node(reference.geometry, address, level, index);
    return level < 0 && in_region(reference.geometry, address);
  endfunction

  // Count the children of a line's leaf that its overflow has still to fetch or write back.
  function int children_due(input address_t address);
    address_t child;
    int count;
    count = 0;
    for (int slot = 0; slot < 128; slot++) begin
      child = line_address(reference.geometry, leaf_of(reference.geometry, address), slot);
      if (reference.exchange_fetches_due.exists(child) || reference.line_expectations.exists(child))
        count++;
    end
    return count;
  endfunction

  // A request that follows an overflow of its leaf must wait for the end of the re-MAC.
  function void check_released(input address_t address, input string what);
    int count;
    count = children_due(address);
    if (count != 0)
      bench_error($sformatf("%s of line %h completes while the overflow of its leaf has %0d children due", what,
                            address, count));
  endfunction

  // write a protected line after its update, encrypted and MACed under the returned counter
  function void channel_write(input address_t address, input word_t counter, input bit overflowed);
    channel_line_t written;
    line_t line;
    if (!overflowed)
      check_released(address, "update");

    // Serve open reads of the line first, because the channel orders its own read and write of one line.
    for (int index = open_reads.size() - 1; index >= 0; index--)
      if (open_reads[index].address == address) begin
        check_read(open_reads[index]);
        open_reads.delete(index);
      end

    for (int word = 0; word < 14; word++)
      written.plain[32 * word +: 32] = $urandom;
    written.counter = counter;
    line[511:64] = channel_cipher(written.plain, address, counter);
    line[63:0] = '0;
    line[63:0] = reference.mac(line, address, counter);
    memory_write(address, line);
    channel_lines[address] = written;
    channel_writes++;
  endfunction

  // open a read of a line that the channel wrote, with its data after the verify's counter
  function void channel_read(input address_t address, input word_t counter, input bit fail);
    channel_read_t read;
    void'(count_down(rereads_due, address));
    if (fail)
      return;
    check_released(address, "verify");
    if (!channel_lines.exists(address))
      return;
    read.address = address;
    read.counter = counter;
    read.plain = channel_lines[address].plain;
    read.counter_time = $realtime;
    read.data_time = $realtime + clock_period_ns * real'(data_delay_min);

    // Draw no number for a fixed delay, which keeps the random sequence of every other run.
    if (data_delay_max > data_delay_min)
      read.data_time += clock_period_ns * real'($urandom_range(data_delay_max - data_delay_min));
    open_reads.push_back(read);
  endfunction

  // decrypt and check the line as it stands now
  function void check_read(input channel_read_t read);
    line_t line;
    logic [447:0] plain;
    bit intact;
    word_t written_counter;
    line = memory_read(read.address);
    plain = channel_cipher(line[511:64], read.address, read.counter);
    intact = line[63:0] == reference.mac(line, read.address, read.counter);
    written_counter = channel_lines[read.address].counter;
    channel_reads++;
    if (!intact) begin
      bench_error($sformatf("channel read of line %h: its MAC fails under counter %h", read.address, read.counter));
      return;
    end
    if (plain == read.plain)
      return;

    bench_error($sformatf("channel read of line %h under counter %h: plaintext not as written under %h", read.address,
                          read.counter, written_counter));
  endfunction

  // Take the data of due reads, or read again, verify included, when an engine writeback fell after the counter.
  function void serve_reads();
    for (int index = open_reads.size() - 1; index >= 0; index--) begin
      if (open_reads[index].data_time > $realtime)
        continue;
      if (engine_write_time.exists(open_reads[index].address)
          && engine_write_time[open_reads[index].address] >= open_reads[index].counter_time) begin
        rereads.push_back(open_reads[index].address);
        count_up(rereads_due, open_reads[index].address);
        channel_rereads++;
      end else begin
        check_read(open_reads[index]);
      end
      open_reads.delete(index);
    end
  endfunction

  // check a hand-off and queue its re-encryption return
  function void take_handoff();
    return_t entry;
    longint leaf;
    word_t order;
    handoff_count++;
    if (!protected_line(wb_addr)) begin
      bench_error($sformatf("hand-off of %h, which is not a protected line", wb_addr));
      return;
    end
    if (!reference.line_expectations.exists(wb_addr) || reference.line_expectations[wb_addr].size() == 0)
      bench_error($sformatf("hand-off of line %h, which no leaf overflow re-encrypts", wb_addr));
    else if (wb_new_counter != reference.line_expectations[wb_addr][0].counter)
      bench_error($sformatf("hand-off of line %h with new counter %h, expected %h", wb_addr, wb_new_counter,
                            reference.line_expectations[wb_addr][0].counter));
    if (!channel_lines.exists(wb_addr))
      bench_error($sformatf("hand-off of line %h, which the channel never wrote", wb_addr));
    else if (wb_old_counter != channel_lines[wb_addr].counter)
      bench_error($sformatf("hand-off of line %h with old counter %h, but the channel encrypted it under %h", wb_addr,
                            wb_old_counter, channel_lines[wb_addr].counter));
    if (wb_data != memory_read(wb_addr))
      bench_error($sformatf("hand-off of line %h does not carry the line as stored", wb_addr));

    // one fetch of the child ahead of its hand-off
    if (!count_down(exchange_fetches, wb_addr))
      bench_error($sformatf("hand-off of line %h, which the engine has not fetched", wb_addr));

    // children in slot order within one overflow
    leaf = leaf_of(reference.geometry, wb_addr);
    order = {wb_new_counter[63:8], 1'b0, 7'(slot_of(reference.geometry, wb_addr))};
    if (last_handoff.exists(leaf) && last_handoff[leaf][63:8] == wb_new_counter[63:8] && last_handoff[leaf] >= order)
      bench_error($sformatf("hand-off of slot %0d of leaf %0d after slot %0d of the same overflow",
                            slot_of(reference.geometry, wb_addr), leaf, last_handoff[leaf][6:0]));
    last_handoff[leaf] = order;

    entry.address = wb_addr;
    entry.counter = wb_new_counter;
    entry.line[511:64] = channel_reencrypt(wb_data[511:64], wb_addr, wb_old_counter, wb_new_counter);
    entry.line[63:0] = {$urandom, $urandom};
    entry.ready_cycle = cycle + longint'($urandom_range(return_latency_max, return_latency_min));
    returns.push_back(entry);
    if (returns.size() > FILL_BUFFERS)
      bench_error($sformatf("%0d hand-offs are at the channel, more than the %0d fill buffers allow", returns.size(),
                            FILL_BUFFERS));
  endfunction

  // check an engine writeback of a protected line
  function void take_line_writeback();
    if (!count_down(returns_sent, wb_addr))
      bench_error($sformatf("writeback of protected line %h without its re-encryption return", wb_addr));
  endfunction

  // drive between edges, sample just before the next rising edge
  always begin
    @(negedge clk);
    drive();
    #(0.4 * clock_period_ns);
    sample();
  end

  task automatic drive();
    bit fetch_return;
    fetch_credit <= 1'b0;
    wb_credit <= 1'b0;
    fill_valid <= 1'b0;
    fill_data <= '0;
    fill_reencrypt <= 1'b0;
    if (!rst_n)
      return;
    serve_reads();

    // return one fetch and one writeback credit a cycle
    if (!hold_fetch_credits && fetch_credit_due.size() != 0 && due(fetch_credit_due[0])) begin
      void'(fetch_credit_due.pop_front());
      fetch_credit <= 1'b1;
    end
    if (!hold_writeback_credits && writeback_credit_due.size() != 0 && due(writeback_credit_due[0])) begin
      void'(writeback_credit_due.pop_front());
      wb_credit <= 1'b1;
    end

    // Return lines in fetch order while holding a fill credit, and re-encrypted lines in hand-off order without one.
    fetch_return = (!hold_fills || fills_passed > 0) && reads.size() != 0 && due(reads[0].ready_cycle) && fill_credits > 0
        && $urandom_range(99) >= fill_gap_percent;
    if (returns.size() != 0 && due(returns[0].ready_cycle) && (!fetch_return || $urandom_range(1) == 1)) begin
      fill_valid <= 1'b1;
      fill_reencrypt <= 1'b1;
      fill_data <= returns[0].line;
      count_up(returns_sent, returns[0].address);
      if (channel_lines.exists(returns[0].address))
        channel_lines[returns[0].address].counter = returns[0].counter;
      void'(returns.pop_front());
      return_count++;
      last_activity_cycle = cycle;
    end else if (fetch_return) begin
      if (hold_fills)
        fills_passed--;
      fill_valid <= 1'b1;
      fill_data <= memory_read(reads[0].address);
      void'(reads.pop_front());
      fill_credits--;
      fill_count++;
      last_activity_cycle = cycle;
    end
  endtask

  task automatic sample();
    read_t read;
    cycle++;
    if (!rst_n) begin
      clear();
      return;
    end

    if (fetch_valid) begin
      engine_fetch_credits--;
      if (engine_fetch_credits < 0)
        bench_error($sformatf("fetch of %h without a fetch credit", fetch_addr));
      read.address = fetch_addr;
      read.ready_cycle = cycle + longint'($urandom_range(read_latency_max, read_latency_min));
      reads.push_back(read);
      fetch_credit_due.push_back(cycle + longint'($urandom_range(fetch_credit_delay_max, fetch_credit_delay_min)));
      if (protected_line(fetch_addr)) begin
        if (!reference.exchange_fetches_due.exists(fetch_addr))
          bench_error($sformatf("fetch of line %h, which no leaf overflow has due (old counter 0, trigger or fetched)",
                                fetch_addr));
        reference.exchange_fetches_due.delete(fetch_addr);
        count_up(exchange_fetches, fetch_addr);
      end
      fetch_count++;
      last_activity_cycle = cycle;
    end
    if (fetch_credit)
      engine_fetch_credits++;

    if (fill_credit) begin
      fill_credits++;
      if (fill_credits > FILL_BUFFERS)
        bench_error($sformatf("fill credit pulse leaves the memory side %0d credits for %0d fill buffers",
                              fill_credits, FILL_BUFFERS));
    end

    // Never write a hand-off, and keep the time of every engine write of a protected line for open reads.
    if (wb_valid) begin
      engine_writeback_credits--;
      if (engine_writeback_credits < 0)
        bench_error($sformatf("%s of %h without a writeback credit", wb_reencrypt ? "hand-off" : "writeback",
                              wb_addr));
      if (wb_reencrypt) begin
        take_handoff();
      end else begin
        if (protected_line(wb_addr)) begin
          take_line_writeback();
          engine_write_time[wb_addr] = $realtime;
        end
        memory_write(wb_addr, wb_data);
      end
      writeback_credit_due.push_back(cycle + longint'($urandom_range(writeback_credit_delay_max,
                                                                     writeback_credit_delay_min)));
      writeback_count++;
      last_activity_cycle = cycle;
    end
    if (wb_credit)
      engine_writeback_credits++;
  endtask

endmodule
