// East memory model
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
  output logic         wb_credit
);

  import koala_tb_pkg::*;

  typedef koala_tb_pkg::address_t address_t;

  localparam int FETCH_CREDITS = 4;
  localparam int WRITEBACK_CREDITS = 4;
  localparam int FILL_BUFFERS = 2;

  typedef struct {
    address_t address;
    longint ready_cycle;
  } read_t;

  // delay profile, changed by the tests
  int read_latency_min = 8;
  int read_latency_max = 30;
  int fetch_credit_delay_min = 2;
  int fetch_credit_delay_max = 12;
  int writeback_credit_delay_min = 2;
  int writeback_credit_delay_max = 12;
  int fill_gap_percent = 0;
  int return_latency = 12;
  bit hold_fetch_credits = 1'b0;
  bit hold_writeback_credits = 1'b0;
  bit hold_fills = 1'b0;

  // protocol state
  longint cycle = 0;
  read_t reads [$];
  read_t returns [$];
  logic [511:0] return_lines [$];
  longint fetch_credit_due [$];
  longint writeback_credit_due [$];
  int engine_fetch_credits = FETCH_CREDITS;
  int engine_writeback_credits = WRITEBACK_CREDITS;
  int fill_credits = 0;

  // activity
  longint fetch_count = 0;
  longint fill_count = 0;
  longint writeback_count = 0;
  longint handoff_count = 0;
  longint last_activity_cycle = 0;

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

  function string describe();
    return $sformatf("memory side: %0d reads due, %0d fill credits, engine holds %0d fetch and %0d writeback credits",
                     reads.size(), fill_credits, engine_fetch_credits, engine_writeback_credits);
  endfunction

  function bit idle();
    return reads.size() == 0 && returns.size() == 0 && fetch_credit_due.size() == 0 && writeback_credit_due.size() == 0;
  endfunction

  // the east partner resets with the core, so nothing stays in flight
  function void clear();
    reads.delete();
    returns.delete();
    return_lines.delete();
    fetch_credit_due.delete();
    writeback_credit_due.delete();
    engine_fetch_credits = FETCH_CREDITS;
    engine_writeback_credits = WRITEBACK_CREDITS;
    fill_credits = 0;
  endfunction

  function bit due(input longint when);
    return when <= cycle;
  endfunction

  // drive between edges, sample just before the next rising edge
  always begin
    @(negedge clk);
    drive();
    #(0.4 * clock_period_ns);
    sample();
  end

  task automatic drive();
    fetch_credit <= 1'b0;
    wb_credit <= 1'b0;
    fill_valid <= 1'b0;
    fill_data <= '0;
    fill_reencrypt <= 1'b0;
    if (!rst_n)
      return;

    // return one fetch and one writeback credit a cycle
    if (!hold_fetch_credits && fetch_credit_due.size() != 0 && due(fetch_credit_due[0])) begin
      void'(fetch_credit_due.pop_front());
      fetch_credit <= 1'b1;
    end
    if (!hold_writeback_credits && writeback_credit_due.size() != 0 && due(writeback_credit_due[0])) begin
      void'(writeback_credit_due.pop_front());
      wb_credit <= 1'b1;
    end

    // Answer hand-offs in order without a credit, with bits [511:64] as they came, as a channel that does not
    // encrypt. Otherwise return lines in fetch order while holding a fill credit.
    if (returns.size() != 0 && due(returns[0].ready_cycle)) begin
      fill_valid <= 1'b1;
      fill_reencrypt <= 1'b1;
      fill_data <= return_lines[0];
      void'(returns.pop_front());
      void'(return_lines.pop_front());
      last_activity_cycle = cycle;
    end else if (!hold_fills && reads.size() != 0 && due(reads[0].ready_cycle) && fill_credits > 0
        && $urandom_range(99) >= fill_gap_percent) begin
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

    if (wb_valid && wb_reencrypt) begin
      read.address = wb_addr;
      read.ready_cycle = cycle + longint'(return_latency);
      returns.push_back(read);
      return_lines.push_back({wb_data[511:64], 64'd0});
      handoff_count++;
    end
    if (wb_valid) begin
      engine_writeback_credits--;
      if (engine_writeback_credits < 0)
        bench_error($sformatf("writeback of %h without a writeback credit", wb_addr));
      if (!wb_reencrypt)
        memory_write(wb_addr, wb_data);
      writeback_credit_due.push_back(cycle + longint'($urandom_range(writeback_credit_delay_max,
                                                                     writeback_credit_delay_min)));
      if (!wb_reencrypt)
        writeback_count++;
      last_activity_cycle = cycle;
    end
    if (wb_credit)
      engine_writeback_credits++;
  endtask

endmodule
