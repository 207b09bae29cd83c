`verilator_config

// Lint waivers of make rtl

// Clock-gate enables that also feed flops
// The lint counts the clock gate's latch as an asynchronous use of its enable.
// Each of these nets is formed from clk flops, or is the static scan_en, enables
// an ICG and feeds flop D inputs in the same clock. The ICG latches it while clk
// is low, so it is sampled at the same rising edge as the flops (specification,
// Clocks, resets and modes). None of them is a reset.
lint_off -rule SYNCASYNCNET -file "*rtl/koala_bank.sv" -match "*'koala_mie.u_bank0.victim_load'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_clock_gate.sv" -match "*'koala_mie.u_mac.u_input.__Vcellinp__g_buffer[1].u_gate__enable'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_clock_gate.sv" -match "*'koala_mie.u_writeback_station.__Vcellinp__g_victim[1].u_node_gate__enable'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_fill_station.sv" -match "*'koala_mie.u_fill_station.queue_pop'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_gf64_hash.sv" -match "*'koala_mie.u_mac.u_hash.operand_final'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_mac.sv" -match "*'koala_mie.u_mac.block_last'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_mac.sv" -match "*'koala_mie.u_mac.block_valid'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_mac_input.sv" -match "*'koala_mie.u_mac.u_input.buffer_load[0]'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_mie.sv" -match "*'koala_mie.wb_load'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_mie.sv" -match "*'scan_en'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_seq_overflow.sv" -match "*'koala_mie.u_sequencer.u_overflow.scan_take'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_sequencer.sv" -match "*'koala_mie.u_sequencer.mac_stage_valid'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_sequencer.sv" -match "*'koala_mie.u_sequencer.overflow_event'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_sequencer.sv" -match "*'koala_mie.u_sequencer.response_valid'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_writeback_station.sv" -match "*'koala_mie.u_writeback_station.overflow_load'*"
lint_off -rule SYNCASYNCNET -file "*rtl/koala_writeback_station.sv" -match "*'koala_mie.u_writeback_station.victim_load[0]'*"

// Arrays under separate gated clocks
// Each element of these arrays is written by its own always_ff block under its
// own gated clock, and no element is written by two blocks.
lint_off -rule MULTIDRIVEN -file "*rtl/koala_bank_store.sv" -match "*'u_store.line_field'*"
lint_off -rule MULTIDRIVEN -file "*rtl/koala_bank_store.sv" -match "*'u_store.line_head'*"
lint_off -rule MULTIDRIVEN -file "*rtl/koala_fill_station.sv" -match "*'koala_mie.u_fill_station.buffer_tag'*"
lint_off -rule MULTIDRIVEN -file "*rtl/koala_mie.sv" -match "*'koala_mie.fill_buffer_addr'*"
lint_off -rule MULTIDRIVEN -file "*rtl/koala_mie.sv" -match "*'koala_mie.victim_addr'*"
lint_off -rule MULTIDRIVEN -file "*rtl/koala_mie.sv" -match "*'koala_mie.victim_counter'*"
lint_off -rule MULTIDRIVEN -file "*rtl/koala_mie.sv" -match "*'koala_mie.victim_index'*"
lint_off -rule MULTIDRIVEN -file "*rtl/koala_mie.sv" -match "*'koala_mie.victim_level'*"
lint_off -rule MULTIDRIVEN -file "*rtl/koala_mie.sv" -match "*'koala_mie.victim_line'*"
lint_off -rule MULTIDRIVEN -file "*rtl/koala_seq_overflow.sv" -match "*'koala_mie.u_sequencer.u_overflow.buffer_mac'*"

// Initial value of a check flag
// table_checked only enables a simulation check of the store's table after the
// first reset, and synthesis removes it.
lint_off -rule PROCASSINIT -file "*rtl/koala_bank_holds.sv" -match "*'table_checked'*"
