// Fetch queue, fill buffers and line bus
module koala_fill_station
  import koala_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // fetches from the sequencer
  input  logic              fetch_push,
  input  logic [32:0]       fetch_push_addr,
  input  logic [4:0]        fetch_push_tag,
  output logic              fetch_push_ready,

  // east fetch and read return ports
  output logic              fetch_valid,
  output logic [32:0]       fetch_addr,
  input  logic              fetch_credit,
  input  logic              fill_valid,
  input  logic [511:0]      fill_data,
  input  logic              fill_reencrypt,
  output logic              fill_credit,

  // filled buffers
  output logic              fill_done_valid,
  output logic              fill_done_buffer,
  output logic [4:0]        fill_done_tag,
  output logic [1:0][32:0]  fill_buffer_addr,
  output logic [1:0]        fill_busy,
  input  logic [1:0]        fill_release,

  // line register for the banks, the MAC partition and the writeback port
  input  logic [1:0][511:0] victim_line,
  input  logic              line_load,
  input  logic [2:0]        line_source,
  input  logic              wb_load,
  input  logic [2:0]        wb_source,
  input  logic              wb_mac_select,
  input  logic [63:0]       wb_mac,
  output logic [511:0]      line_data,

  output logic              count_miss
);

  localparam logic [2:0] SOURCE_FILL0 = 3'd0;
  localparam logic [2:0] SOURCE_FILL1 = 3'd1;
  localparam logic [2:0] SOURCE_VICTIM0 = 3'd2;
  localparam logic [2:0] SOURCE_VICTIM1 = 3'd3;

  // Each fetch keeps its entry from the push to its read return: unsent entries wait for a fetch credit, sent ones
  // for their line, which returns in fetch order.
  logic [3:0][32:0] queue_addr;
  logic [3:0][4:0]  queue_tag;
  logic [1:0]       queue_write;
  logic [1:0]       queue_send;
  logic [1:0]       queue_return;
  logic [2:0]       queue_held;
  logic [2:0]       queue_unsent;
  logic             queue_pop;
  logic [2:0]       fetch_credits;

  // fill buffers and read-return credits
  logic [1:0]       buffer_busy;
  logic [1:0]       buffer_load;
  logic [1:0]       buffer_fetched;
  logic             fetch_return;
  logic [1:0]       buffer_open;
  logic [1:0]       return_open;
  logic [1:0][4:0]  buffer_tag;
  logic [1:0]       grants;
  logic             fill_select;
  logic [1:0][511:0] fill_buffer_line;
  logic [2:0]       station_source;
  logic [511:0]     station_line;
  logic             line_clk;
  logic             fetch_clk;

  // hand-offs at the channel, in hand-off order
  logic [1:0]       record_valid;
  logic             record_first;
  logic             record_head;
  logic             handoff;
  logic             done_return;

  // accept fetches
  assign fetch_push_ready = (queue_held != 3'd4);
  assign queue_pop = (queue_unsent != 3'd0) && (fetch_credits != 3'd0);

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic        queue_clk;
    logic [32:0] queue_addr_q;
    logic [4:0]  queue_tag_q;

    koala_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (fetch_push && queue_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_addr_q <= fetch_push_addr;
      queue_tag_q <= fetch_push_tag;
    end

    assign queue_addr[i] = queue_addr_q;
    assign queue_tag[i] = queue_tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_send <= 2'd0;
      queue_return <= 2'd0;
      queue_held <= 3'd0;
      queue_unsent <= 3'd0;
    end else begin
      if (fetch_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_send <= queue_send + 2'd1;
      end
      if (fetch_return) begin
        queue_return <= queue_return + 2'd1;
      end
      queue_held <= queue_held + 3'(fetch_push) - 3'(fetch_return);
      queue_unsent <= queue_unsent + 3'(fetch_push) - 3'(queue_pop);
    end
  end

  // send one fetch a cycle while a credit is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_credits <= 3'd4;
    end else begin
      fetch_valid <= queue_pop;
      fetch_credits <= fetch_credits + 3'(fetch_credit) - 3'(queue_pop);
    end
  end

  koala_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_addr <= queue_addr[queue_send];
  end

  assign count_miss = fetch_valid;

  // Capture a fetch return in a free buffer, and a re-encryption return in the buffer of the oldest hand-off, which
  // keeps the address and tag of its fetch.
  assign fetch_return = fill_valid && !fill_reencrypt;
  assign fill_select = buffer_busy[0];
  assign buffer_fetched[0] = fetch_return && !fill_select;
  assign buffer_fetched[1] = fetch_return && fill_select;
  assign buffer_load[0] = fill_reencrypt ? fill_valid && !record_head : buffer_fetched[0];
  assign buffer_load[1] = fill_reencrypt ? fill_valid && record_head : buffer_fetched[1];

  // Open the gates of the buffers that the next read returns go to, so that the enables come from flops and
  // not from fill_valid: the free buffer that takes the next fetch return, and the buffer of the oldest
  // hand-off, which takes its re-encryption return. Such a buffer takes fill_data in every cycle until its
  // return. A free buffer is never read, since every release comes with or after the last read of its line,
  // and a handed-off line is read only by the hand-off itself, which loads the line register in the cycle in
  // which its record is set.
  assign buffer_open[0] = !buffer_busy[0];
  assign buffer_open[1] = buffer_busy[0] && !buffer_busy[1];
  assign return_open[0] = record_valid[0] && !record_head;
  assign return_open[1] = record_valid[1] && record_head;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic gated_clk;
    logic fetch_gated_clk;

    koala_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_open[b] || return_open[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    koala_clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (buffer_open[b]),
      .test_enable (scan_en),
      .gated_clk   (fetch_gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fill_buffer_line[b] <= fill_data;
    end

    always_ff @(posedge fetch_gated_clk) begin
      fill_buffer_addr[b] <= queue_addr[queue_return];
      buffer_tag[b] <= queue_tag[queue_return];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_busy[b] <= 1'b0;
      end else if (buffer_load[b]) begin
        buffer_busy[b] <= 1'b1;
      end else if (fill_release[b]) begin
        buffer_busy[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_valid <= 1'b0;
      fill_done_buffer <= 1'b0;
      done_return <= 1'b0;
    end else begin
      fill_done_valid <= fill_valid;
      fill_done_buffer <= fill_reencrypt ? record_head : fill_select;
      done_return <= fill_valid && fill_reencrypt;
    end
  end

  assign fill_done_tag = done_return ? TAG_ENGINE_RETURN : buffer_tag[fill_done_buffer];
  assign fill_busy = buffer_busy;

  // A fill buffer that loads the line register for the writeback port without a new MAC is a hand-off.
  assign handoff = wb_load && !wb_source[1] && !wb_mac_select;
  assign record_head = record_valid[1] && (!record_valid[0] || record_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 2'b00;
      record_first <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (handoff && wb_source[0] == 1'(b)) begin
          record_valid[b] <= 1'b1;
        end else if (fill_valid && fill_reencrypt && record_head == 1'(b)) begin
          record_valid[b] <= 1'b0;
        end
      end
      if (handoff) begin
        record_first <= record_valid[!wb_source[0]] ? !wb_source[0] : wb_source[0];
      end
    end
  end

  // grant one read-return credit per free buffer
  // The releases arrive late, so they only select among counts formed ahead.
  logic [1:0] grants_left;

  assign grants_left = grants - 2'(grants != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants <= 2'd2;
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= (grants != 2'd0);
      case (fill_release)
        2'b00:   grants <= grants_left;
        2'b11:   grants <= grants_left + 2'd2;
        default: grants <= grants_left + 2'd1;
      endcase
    end
  end

  // One multiplexer and one register serve the line bus and the writeback port. A writeback waits for a cycle in which
  // no line load is due and no install holds the line.
  assign station_source = line_load ? line_source : wb_source;

  always_comb begin
    case (station_source)
      SOURCE_FILL0:   station_line = fill_buffer_line[0];
      SOURCE_FILL1:   station_line = fill_buffer_line[1];
      SOURCE_VICTIM0: station_line = victim_line[0];
      SOURCE_VICTIM1: station_line = victim_line[1];
      default:        station_line = 512'd0;
    endcase
  end

  // line register, with the new MAC of a re-MACed child
  koala_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load || wb_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data[511:64] <= station_line[511:64];
    line_data[63:0] <= (wb_load && wb_mac_select) ? wb_mac : station_line[63:0];
  end

endmodule
