// Bank data store and update registers
module koala_bank_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // cycle 3, register for an update hit
  input  logic         claim,
  input  logic [5:0]   claim_set,
  input  logic [1:0]   claim_way,
  input  logic         update_at_seven,
  input  logic [5:0]   seven_set,
  input  logic [1:0]   seven_way,
  output logic         claim_found,
  output logic         claim_register,
  output logic         claim_loads,

  // cycle 3, install eviction
  input  logic         evict,
  input  logic [5:0]   evict_set,
  input  logic [1:0]   evict_way,
  output logic         evict_held,
  output logic         evict_register,

  // cycle 4
  input  logic         read_line,
  input  logic         read_victim,
  input  logic [5:0]   read_set,
  input  logic [1:0]   read_way,

  // cycle 5
  input  logic         install_write,
  input  logic [5:0]   install_set,
  input  logic [1:0]   install_way,
  input  logic [511:0] install_line,
  input  logic         five_loads,
  input  logic [5:0]   five_set,
  input  logic [1:0]   five_way,
  input  logic         decode_advance,
  input  logic [6:0]   decode_slot,
  output logic [383:0] field_q,
  output logic         field_base_delta,
  output logic         field_zero_compressed,
  output logic [7:0][4:0] partial_q,
  output logic [15:0][3:0] nonzero_partial_q,

  // cycle 6
  input  logic         load,
  input  logic         load_register,
  input  logic [5:0]   load_set,
  input  logic [1:0]   load_way,
  input  logic         six_valid,
  input  logic [5:0]   six_set,
  input  logic [1:0]   six_way,
  input  logic         six_victim_held,
  input  logic         six_victim_register,
  output logic [55:0]  line_major,
  output logic [1:0][391:0] register_lines,
  output logic         from_field,
  output logic         from_register,
  output logic         rebase_pending_read,
  output logic [6:0]   rebase_slot_read,

  // cycle 7
  input  logic [7:0]   first_count,
  output logic         loop_hit,
  output logic         loop_owned,
  output logic         loop_register,
  output logic [511:0] loop_line,
  output logic         loop_full,
  output logic [7:0]   loop_nonzero,
  input  logic         loop_first,
  input  logic         victim_from_register,
  input  logic         loop_write,
  input  logic [391:0] loop_next,
  input  logic         rebase,
  input  logic [6:0]   rebase_slot,
  input  logic [7:0]   loop_next_nonzero,
  input  logic         repack_start,
  input  logic         victim_load,
  input  logic         victim_from_line,
  output logic [511:0] victim_data,

  // repack result
  input  logic         repack_ready,
  input  logic         repack_register,
  input  logic [383:0] repack_field,
  input  logic [7:0]   repack_tag,
  output logic         repack_taken,

  output logic         register_available
);

  // Alloc names the node that owns a register, data the node whose line it holds. The two
  // differ for three cycles after a clean register is taken over by another node.
  logic [1:0]          alloc_valid;
  logic [1:0][5:0]     alloc_set;
  logic [1:0][1:0]     alloc_way;
  logic [1:0]          data_valid;
  logic [1:0][5:0]     data_set;
  logic [1:0][1:0]     data_way;
  logic [1:0]          loading;
  logic [1:0]          dirty;
  logic [1:0]          repacking;
  logic [1:0][7:0]     nonzero;
  logic [1:0][391:0]   line_field;
  logic [1:0][119:0]   line_head;
  logic [1:0][511:0]   line;
  logic                recent;

  logic [1:0]          next_alloc_valid;
  logic [1:0][5:0]     next_alloc_set;
  logic [1:0][1:0]     next_alloc_way;
  logic [1:0]          next_data_valid;
  logic [1:0][5:0]     next_data_set;
  logic [1:0][1:0]     next_data_way;
  logic [1:0]          next_loading;
  logic [1:0]          next_dirty;
  logic [1:0]          next_repacking;

  logic [1:0]          owned;
  logic [1:0]          alloc_match;
  logic [1:0]          free;
  logic [1:0]          displaceable;
  logic                take;
  logic [1:0]          covers;
  logic                covered;
  logic                covered_register;
  logic                covered_q;
  logic                covered_register_q;
  logic                need_read;

  logic                clean_register;
  logic                loop_select;
  logic                loop_select_ok;
  logic                write_through;

  logic [3:0]          sram_enable;
  logic [3:0]          sram_write;
  logic [7:0]          sram_address;
  logic [511:0]        sram_write_data;
  logic [511:0]        sram_read;

  logic                header_clk;
  logic [127:0]        header_q;
  logic [511:0]        covered_line;
  logic [7:0]          decode_tag;
  logic [127:0]        decode_map;
  logic [383:0]        read_field;
  logic                base_delta;
  logic                zero_compressed;
  logic [127:0]        below_slot;
  logic [127:0]        counted;
  logic [7:0][4:0]     partial;
  logic                sram_base_delta;
  logic [127:0]        uniform_nonzero;
  logic [127:0]        base_delta_nonzero;
  logic [127:0]        nonzero_flags;
  logic [15:0][3:0]    nonzero_partial;
  logic [1:0]          kept_valid;
  logic [1:0]          five_holds;

  logic [1:0]          load_here;
  logic [1:0]          repack_here;
  logic [1:0]          write_here;
  logic [1:0]          rebase_at;
  logic [1:0]          rebase_here;
  logic                rebase_pending;
  logic                rebase_register;
  logic [119:0]        rebase_source;
  logic [391:0]        loop_field;
  logic [6:0]          rebase_slot_q;
  logic [383:0]        rebase_field;
  logic [119:0]        rebase_head;
  logic [391:0]        load_field;
  logic [1:0]          field_clk;
  logic [1:0]          head_clk;
  logic                victim_clk;

  logic [1:0]          next_match;

  // classify the registers
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      owned[r] = alloc_valid[r] && data_valid[r] && alloc_set[r] == data_set[r] &&
                 alloc_way[r] == data_way[r];
      alloc_match[r] = alloc_valid[r] && alloc_set[r] == claim_set && alloc_way[r] == claim_way;
      free[r] = !alloc_valid[r];
      displaceable[r] = owned[r] && !loading[r] && !dirty[r] && !repacking[r] &&
                        !(update_at_seven && data_set[r] == seven_set && data_way[r] == seven_way);
    end
  end

  assign register_available = (|free) || (|(owned & ~loading & ~dirty & ~repacking));

  // find a register for an update hit
  always_comb begin
    claim_found = 1'b1;
    claim_loads = 1'b1;
    if (|alloc_match) begin
      claim_register = alloc_match[1];
      claim_loads = 1'b0;
    end else if (|free) begin
      claim_register = !free[0];
      claim_loads = 1'b1;
    end else if (|displaceable) begin
      claim_register = displaceable[!recent] ? !recent : recent;
      claim_loads = 1'b1;
    end else begin
      claim_register = 1'b0;
      claim_found = 1'b0;
      claim_loads = 1'b0;
    end
  end

  assign take = claim && claim_loads;

  // A line evicted from a register it owns leaves with its way. A line still held after a
  // takeover is clean, so it is dropped and the victim comes from the SRAMs.
  always_comb begin
    evict_held = 1'b0;
    evict_register = 1'b0;
    for (int r = 0; r < 2; r++) begin
      if (evict && owned[r] && data_set[r] == evict_set && data_way[r] == evict_way) begin
        evict_held = 1'b1;
        evict_register = 1'(r);
      end
    end
  end

  // serve the node from a register, else read
  always_comb begin
    for (int r = 0; r < 2; r++)
      covers[r] = owned[r] && data_set[r] == read_set && data_way[r] == read_way;
  end

  assign covered = |covers;
  assign covered_register = covers[1];
  assign need_read = read_victim || (read_line && !covered);

  // select the cycle 7 register
  always_comb begin
    clean_register = 1'b0;
    for (int r = 1; r >= 0; r--)
      if (data_valid[r] && dirty[r] && !repacking[r])
        clean_register = 1'(r);
  end

  always_ff @(posedge clk) begin
    if (|next_match)
      loop_select <= next_match[1];
    else if (six_victim_held)
      loop_select <= six_victim_register;
    else
      loop_select <= clean_register;
  end

  assign loop_select_ok = (loop_hit || !victim_from_register) && data_valid[loop_select] &&
                          !repacking[loop_select];

  // A write-through in the cycle of a late rebase sends the rebased line.
  assign loop_line = rebase_here[loop_select] ? {rebase_field, koala_pkg::FORMAT_UNIFORM, rebase_head} :
                                                line[loop_select];
  assign loop_nonzero = loop_first ? first_count : nonzero[loop_register];

  // A dirty register is written through whenever the SRAMs are idle. The line goes as it
  // stood before this cycle's update, which keeps the update loop off the SRAM pins.
  assign write_through = !install_write && !need_read && loop_select_ok && dirty[loop_select];

  // drive the data SRAMs
  always_comb begin
    sram_enable = {4{install_write || need_read || write_through}};
    sram_write = {4{install_write || write_through}};
    if (install_write) begin
      sram_address = {install_way, install_set};
      sram_write_data = install_line;
    end else if (need_read) begin
      sram_address = {read_way, read_set};
      sram_write_data = loop_line;
    end else begin
      sram_address = {data_way[loop_select], data_set[loop_select]};
      sram_write_data = loop_line;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_data
    koala_sram_data u_data (
      .clk        (clk),
      .enable     (sram_enable[q]),
      .write      (sram_write[q]),
      .address    (sram_address),
      .write_data (sram_write_data[128*q +: 128]),
      .read_data  (sram_read[128*q +: 128])
    );
  end

  always_ff @(posedge clk) begin
    covered_q <= covered;
    covered_register_q <= covered_register;
  end

  // load the line register
  assign covered_line = line[covered_register_q];
  assign decode_tag = covered_q ? covered_line[127:120] : sram_read[127:120];
  assign decode_map = covered_q ? covered_line[255:128] : sram_read[255:128];

  // flag the minors to count
  assign base_delta = decode_tag == koala_pkg::FORMAT_BASE_DELTA;
  assign zero_compressed = decode_tag == koala_pkg::FORMAT_ZERO_COMPRESSED;

  assign read_field = {sram_read[511:256], decode_map};

  // count the map below the slot
  always_comb begin
    for (int i = 0; i < 128; i++)
      below_slot[i] = 7'(i) < decode_slot;
  end

  assign counted = decode_map & below_slot;

  for (genvar c = 0; c < 8; c++) begin : g_count
    koala_format_count #(
      .WIDTH (16)
    ) u_count (
      .bits  (counted[16*c +: 16]),
      .count (partial[c])
    );
  end

  // Count the nonzero minors for a later transition check. Only a line read from the SRAMs
  // is loaded into a register, so its own tag selects the format.
  assign sram_base_delta = sram_read[127:120] == koala_pkg::FORMAT_BASE_DELTA;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      uniform_nonzero[i] = |sram_read[128 + 3*i +: 3];
      base_delta_nonzero[i] = (|sram_read[128 + 24*(i/8) +: 8]) |
                              (|sram_read[128 + 24*(i/8) + 8 + 2*(i%8) +: 2]);
    end
  end

  assign nonzero_flags = sram_base_delta ? base_delta_nonzero : uniform_nonzero;

  for (genvar c = 0; c < 16; c++) begin : g_nonzero
    koala_format_count #(
      .WIDTH (8)
    ) u_count (
      .bits  (nonzero_flags[8*c +: 8]),
      .count (nonzero_partial[c])
    );
  end

  koala_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (decode_advance),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= sram_read[127:0];
    field_q <= read_field;
    field_base_delta <= base_delta;
    field_zero_compressed <= zero_compressed;
    partial_q <= partial;
    nonzero_partial_q <= nonzero_partial;
  end

  assign line_major = header_q[119:64];

  // update the register bookkeeping
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      load_here[r] = load && load_register == 1'(r);
      repack_here[r] = repack_taken && repack_register == 1'(r);
      write_here[r] = loop_write && loop_register == 1'(r);
      rebase_at[r] = rebase && loop_register == 1'(r);
      rebase_here[r] = rebase_pending && rebase_register == 1'(r);
    end
  end

  assign repack_taken = repack_ready && !load;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      next_alloc_valid[r] = alloc_valid[r];
      next_alloc_set[r] = alloc_set[r];
      next_alloc_way[r] = alloc_way[r];
      next_data_valid[r] = data_valid[r];
      next_data_set[r] = data_set[r];
      next_data_way[r] = data_way[r];
      next_loading[r] = loading[r];
      next_dirty[r] = dirty[r];
      next_repacking[r] = repacking[r];

      if (take && claim_register == 1'(r)) begin
        next_alloc_valid[r] = 1'b1;
        next_alloc_set[r] = claim_set;
        next_alloc_way[r] = claim_way;
        next_loading[r] = 1'b1;
      end

      if (evict && alloc_valid[r] && alloc_set[r] == evict_set && alloc_way[r] == evict_way)
        next_alloc_valid[r] = 1'b0;
      if (evict && data_valid[r] && data_set[r] == evict_set && data_way[r] == evict_way)
        next_data_valid[r] = 1'b0;

      if (load_here[r]) begin
        next_data_valid[r] = 1'b1;
        next_data_set[r] = load_set;
        next_data_way[r] = load_way;
        next_loading[r] = 1'b0;
        next_dirty[r] = 1'b0;
      end

      if (write_through && loop_select == 1'(r))
        next_dirty[r] = 1'b0;
      if (write_here[r] || rebase_at[r])
        next_dirty[r] = 1'b1;

      if (repack_here[r]) begin
        next_dirty[r] = 1'b1;
        next_repacking[r] = 1'b0;
      end
      if (repack_start && loop_register == 1'(r))
        next_repacking[r] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_valid <= '0;
      data_valid <= '0;
      loading <= '0;
      dirty <= '0;
      repacking <= '0;
      recent <= 1'b0;
    end else begin
      alloc_valid <= next_alloc_valid;
      data_valid <= next_data_valid;
      loading <= next_loading;
      dirty <= next_dirty;
      repacking <= next_repacking;
      if (loop_hit)
        recent <= loop_register;
    end
  end

  always_ff @(posedge clk) begin
    alloc_set <= next_alloc_set;
    alloc_way <= next_alloc_way;
    data_set <= next_data_set;
    data_way <= next_data_way;
    if (loop_hit)
      nonzero[loop_register] <= loop_next_nonzero;
  end

  // bring a repack result in over the load path
  assign load_field = load ? {field_q, header_q[127:120]} : {repack_field, repack_tag};

  // An overflow rebases its register one cycle late, from flops, so that the overflow check
  // stays off the wide register inputs. The node is blocked from the overflow on, and its
  // release is answered after the overflow response, so no request uses the register before
  // the rebase but the cycle 6 read, which takes the rebased values from the update unit.
  always_ff @(posedge clk) begin
    if (!reset_n)
      rebase_pending <= 1'b0;
    else
      rebase_pending <= rebase;
  end

  always_ff @(posedge clk) begin
    if (rebase) begin
      rebase_register <= loop_register;
      rebase_slot_q <= rebase_slot;
    end
  end

  always_comb begin
    rebase_field = '0;
    rebase_field[3*rebase_slot_q] = 1'b1;
  end

  assign rebase_source = line_head[rebase_register];
  assign rebase_head = {rebase_source[119:64] + 56'd1, rebase_source[63:0]};
  assign rebase_slot_read = rebase_slot_q;
  assign rebase_pending_read = rebase_pending && !from_field && rebase_register == from_register;

  // gate the register lines
  for (genvar r = 0; r < 2; r++) begin : g_line
    koala_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (load_here[r] || repack_here[r] || write_here[r] || rebase_here[r]),
      .test_enable (scan_en),
      .gated_clk   (field_clk[r])
    );

    koala_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (load_here[r] || rebase_here[r]),
      .test_enable (scan_en),
      .gated_clk   (head_clk[r])
    );

    always_ff @(posedge field_clk[r]) begin
      if (rebase_here[r])
        line_field[r] <= {rebase_field, koala_pkg::FORMAT_UNIFORM};
      else if (load_here[r] || repack_here[r])
        line_field[r] <= load_field;
      else
        line_field[r] <= loop_next;
    end

    always_ff @(posedge head_clk[r]) begin
      if (rebase_here[r])
        line_head[r] <= rebase_head;
      else
        line_head[r] <= header_q[119:0];
    end

    assign line[r] = {line_field[r], line_head[r]};
    assign register_lines[r] = line_field[r];
  end

  // The cycle 6 read takes the register that will hold the node, or the decoded line when the
  // node is loaded in cycle 6 or held nowhere. Both are known in cycle 5.
  always_comb begin
    for (int r = 0; r < 2; r++)
      five_holds[r] = kept_valid[r] && next_data_set[r] == five_set && next_data_way[r] == five_way;
  end

  always_ff @(posedge clk) begin
    from_field <= five_loads || !(|five_holds);
    from_register <= five_holds[1];
  end

  // Flag a full zero-compressed line from the register itself, which already holds the
  // previous update.
  assign loop_field = line_field[loop_register];
  assign loop_full = |loop_field[391:384];

  // Match the next cycle's node. An install never evicts a way with an operation in cycles 4
  // to 7, so the register that holds such a node stays valid, and the eviction is left out.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      kept_valid[r] = data_valid[r] || load_here[r];
      next_match[r] = six_valid && kept_valid[r] && next_data_set[r] == six_set &&
                      next_data_way[r] == six_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_hit <= 1'b0;
    end else begin
      loop_hit <= |next_match;
    end
  end

  always_ff @(posedge clk)
    loop_register <= next_match[1];

  assign loop_owned = owned[loop_register];

  // load the victim line
  koala_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk)
    victim_data <= victim_from_line ? {field_q, header_q} : loop_line;

endmodule
