// Koala-MIE top
module koala_mie (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // west request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [32:0]  req_addr,
  input  logic         req_update,
  input  logic [7:0]   req_id,

  // AXI4-Lite register port
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // east counter port
  output logic         ctr_valid,
  output logic [63:0]  ctr_value,
  output logic [7:0]   ctr_id,
  output logic         ctr_fail,

  // east fetch, read return and writeback ports
  output logic         fetch_valid,
  output logic [32:0]  fetch_addr,
  input  logic         fetch_credit,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  input  logic         fill_reencrypt,
  output logic         fill_credit,
  output logic         wb_valid,
  output logic [32:0]  wb_addr,
  output logic [511:0] wb_data,
  output logic         wb_reencrypt,
  output logic [63:0]  wb_old_counter,
  output logic [63:0]  wb_new_counter,
  input  logic         wb_credit
);

  // released resets
  logic core_released_n;
  logic axi_released_n;
  logic top_rst_n;
  logic mac_rst_n;
  logic [3:0] bank_rst_n;

  // configuration and status
  logic [32:0]  cfg_region_base;
  logic [32:0]  cfg_region_size;
  logic [32:0]  cfg_tree_base;
  logic [63:0]  key_hash;
  logic [127:0] key_cipher;
  logic         init_start;
  logic         status_enabled;
  logic         status_init_busy;

  // event counts
  logic count_verify;
  logic count_update;
  logic count_fail;
  logic count_miss;
  logic count_transition;
  logic count_overflow;

  // router to banks
  logic [3:0]  bank_req_valid;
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

  // sequencer injection
  logic        seq_full;
  logic        west_issue;
  logic        inj_valid;
  logic        inj_ready;
  logic [2:0]  inj_op;
  logic [2:0]  inj_level;
  logic [25:0] inj_index;
  logic [6:0]  inj_minor;
  logic [7:0]  inj_id;
  logic        inj_internal;
  logic        inj_replay;
  logic        inj_first;
  logic [4:0]  inj_joins;
  logic        inj_dirty;
  logic        inj_pin;
  logic        inj_complete;
  logic        inj_update;

  // bank outputs, as the banks drive them
  logic [3:0]         port_rsp_valid;
  logic [3:0][1:0]    port_rsp_status;
  logic [3:0][1:0]    port_rsp_event;
  logic [3:0][2:0]    port_rsp_op;
  logic [3:0]         port_rsp_internal;
  logic [3:0]         port_rsp_replay;
  logic [3:0][7:0]    port_rsp_id;
  logic [3:0][5:0]    port_rsp_set;
  logic [3:0][20:0]   port_rsp_tag;
  logic [3:0][6:0]    port_rsp_minor;
  logic [3:0][63:0]   port_rsp_counter;
  logic [3:0]         port_victim_valid;
  logic [3:0]         port_victim_kind;
  logic [3:0][5:0]    port_victim_set;
  logic [3:0][20:0]   port_victim_tag;
  logic [3:0]         port_seq_done_valid;
  logic [3:0][5:0]    port_seq_done_set;
  logic [3:0][20:0]   port_seq_done_tag;

  // bank outputs, registered at the top
  logic [3:0]         bank_rsp_valid;
  logic [3:0][1:0]    bank_rsp_status;
  logic [3:0][1:0]    bank_rsp_event;
  logic [3:0][2:0]    bank_rsp_op;
  logic [3:0]         bank_rsp_internal;
  logic [3:0]         bank_rsp_replay;
  logic [3:0][7:0]    bank_rsp_id;
  logic [3:0][5:0]    bank_rsp_set;
  logic [3:0][20:0]   bank_rsp_tag;
  logic [3:0][6:0]    bank_rsp_minor;
  logic [3:0][63:0]   bank_rsp_counter;
  logic [3:0]         bank_victim_valid;
  logic [3:0]         bank_victim_kind;
  logic [3:0][5:0]    bank_victim_set;
  logic [3:0][20:0]   bank_victim_tag;
  logic [3:0][511:0]  bank_victim_data;
  logic [3:0]         bank_seq_done_valid;
  logic [3:0][5:0]    bank_seq_done_set;
  logic [3:0][20:0]   bank_seq_done_tag;
  logic [4:0][7:0]    bank_scan_in;
  logic [3:0][7:0]    bank_scan_out;
  logic               seq_overflow_ok;
  logic               overflow_permit;
  logic               overflow_replay_only;

  // line bus and MAC partition
  logic [511:0] line_data;
  logic         mac_in_valid;
  logic [32:0]  mac_in_addr;
  logic [63:0]  mac_in_counter;
  logic [4:0]   mac_in_ctx;
  logic [7:0]   mac_scan_out;

  // MAC outputs, as the partition drives them and registered at the top
  logic         port_mac_in_credit;
  logic         port_mac_out_valid;
  logic [63:0]  port_mac_out_mac;
  logic         port_mac_out_match;
  logic [4:0]   port_mac_out_ctx;
  logic         mac_in_credit;
  logic         mac_out_valid;
  logic [63:0]  mac_out_mac;
  logic         mac_out_match;
  logic [4:0]   mac_out_ctx;

  // keys at the MAC boundary
  logic [63:0]  mac_key_hash;
  logic [127:0] mac_key_cipher;

  // sequencer and fill station
  logic         fetch_push;
  logic [32:0]  fetch_push_addr;
  logic [4:0]   fetch_push_tag;
  logic         fetch_push_ready;
  logic         fill_done_valid;
  logic         fill_done_buffer;
  logic [4:0]   fill_done_tag;
  logic [1:0]   fill_release;
  logic [1:0]   fill_busy;
  logic [1:0][32:0]  fill_buffer_addr;
  logic         line_load;
  logic [2:0]   line_source;
  logic         line_free;
  logic         wb_load;
  logic [2:0]   wb_source;
  logic         wb_mac_select;

  // sequencer and writeback station
  logic [3:0][32:0]  level_base;
  logic              init_push;
  logic [32:0]       init_push_addr;
  logic [1:0]        victim_busy;
  logic [1:0]        victim_settled;
  logic [1:0]        victim_update_request;
  logic [1:0][2:0]   victim_level;
  logic [1:0][25:0]  victim_index;
  logic [1:0]        victim_update_grant;
  logic              victim_update_done;
  logic              victim_update_buffer;
  logic [63:0]       victim_update_counter;
  logic              victim_overflow_valid;
  logic [2:0]        victim_overflow_level;
  logic [25:0]       victim_overflow_index;
  logic [63:0]       victim_overflow_counter;
  logic [1:0]        victim_mac_request;
  logic [1:0][32:0]  victim_addr;
  logic [1:0][63:0]  victim_counter;
  logic [1:0]        victim_mac_grant;
  logic              victim_mac_done;
  logic              victim_mac_buffer;
  logic [63:0]       victim_mac_value;
  logic [1:0]        victim_drop;
  logic [1:0]        victim_pin;
  logic              clean_valid;
  logic [2:0]        clean_level;
  logic [25:0]       clean_index;
  logic [1:0]        victim_unlink_request;
  logic [1:0]        victim_unlink_grant;
  logic [32:0]       station_query_addr;
  logic              station_lookup;
  logic [1:0]        station_match;
  logic [1:0][511:0] victim_line;
  logic              overflow_full;
  logic              overflow_release;
  logic [447:0]      overflow_line;
  logic              wb_fill_request;
  logic              wb_fill_buffer;
  logic              wb_fill_handoff;
  logic [7:0]        wb_fill_minor;
  logic [32:0]       wb_fill_addr;
  logic [63:0]       wb_fill_mac;
  logic              wb_fill_grant;
  logic              wb_idle;
  logic              req_ready_unit;
  logic              ctr_valid_unit;
  logic              fetch_valid_unit;
  logic              fill_credit_unit;
  logic              wb_valid_unit;

  // reset synchronizers
  koala_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (core_released_n)
  );

  koala_reset_sync u_axi_reset_sync (
    .clk          (axi_clk),
    .reset_n      (axi_rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (axi_released_n)
  );

  // register the released core reset once per partition
  always_ff @(posedge clk) begin
    top_rst_n <= core_released_n;
    mac_rst_n <= core_released_n;
    bank_rst_n <= {4{core_released_n}};
  end

  // Hold the core's handshake outputs at 0 from the assertion of rst_n. The
  // released reset clears at once, while the units reset only at the second
  // clk edge after it.
  assign req_ready = req_ready_unit && core_released_n;
  assign ctr_valid = ctr_valid_unit && core_released_n;
  assign fetch_valid = fetch_valid_unit && core_released_n;
  assign fill_credit = fill_credit_unit && core_released_n;
  assign wb_valid = wb_valid_unit && core_released_n;

  // The line register also drives the writeback port.
  assign wb_data = line_data;

  // Scan stitching inserts the chains, so the RTL only joins the partitions.
  assign scan_out = 9'd0;
  assign bank_scan_in[0] = scan_in[7:0];

  koala_router u_router (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .req_valid         (req_valid),
    .req_addr          (req_addr),
    .req_update        (req_update),
    .req_id            (req_id),
    .req_ready         (req_ready_unit),
    .cfg_enabled       (status_enabled),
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

  // four address-interleaved banks
  koala_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[0]),
    .scan_out        (bank_scan_out[0]),
    .req_valid       (bank_req_valid[0]),
    .req_op          (bank_req_op),
    .req_set         (bank_req_set),
    .req_tag         (bank_req_tag),
    .req_minor       (bank_req_minor),
    .req_id          (bank_req_id),
    .req_internal    (bank_req_internal),
    .req_replay      (bank_req_replay),
    .req_first       (bank_req_first),
    .req_joins       (bank_req_joins),
    .req_dirty       (bank_req_dirty),
    .req_pin         (bank_req_pin),
    .line_data       (line_data),
    .seq_overflow_ok (seq_overflow_ok),
    .rsp_valid       (port_rsp_valid[0]),
    .rsp_status      (port_rsp_status[0]),
    .rsp_event       (port_rsp_event[0]),
    .rsp_op          (port_rsp_op[0]),
    .rsp_internal    (port_rsp_internal[0]),
    .rsp_replay      (port_rsp_replay[0]),
    .rsp_id          (port_rsp_id[0]),
    .rsp_set         (port_rsp_set[0]),
    .rsp_tag         (port_rsp_tag[0]),
    .rsp_minor       (port_rsp_minor[0]),
    .rsp_counter     (port_rsp_counter[0]),
    .victim_valid    (port_victim_valid[0]),
    .victim_kind     (port_victim_kind[0]),
    .victim_set      (port_victim_set[0]),
    .victim_tag      (port_victim_tag[0]),
    .victim_data     (bank_victim_data[0]),
    .seq_done_valid  (port_seq_done_valid[0]),
    .seq_done_set    (port_seq_done_set[0]),
    .seq_done_tag    (port_seq_done_tag[0])
  );

  koala_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[1]),
    .scan_out        (bank_scan_out[1]),
    .req_valid       (bank_req_valid[1]),
    .req_op          (bank_req_op),
    .req_set         (bank_req_set),
    .req_tag         (bank_req_tag),
    .req_minor       (bank_req_minor),
    .req_id          (bank_req_id),
    .req_internal    (bank_req_internal),
    .req_replay      (bank_req_replay),
    .req_first       (bank_req_first),
    .req_joins       (bank_req_joins),
    .req_dirty       (bank_req_dirty),
    .req_pin         (bank_req_pin),
    .line_data       (line_data),
    .seq_overflow_ok (seq_overflow_ok),
    .rsp_valid       (port_rsp_valid[1]),
    .rsp_status      (port_rsp_status[1]),
    .rsp_event       (port_rsp_event[1]),
    .rsp_op          (port_rsp_op[1]),
    .rsp_internal    (port_rsp_internal[1]),
    .rsp_replay      (port_rsp_replay[1]),
    .rsp_id          (port_rsp_id[1]),
    .rsp_set         (port_rsp_set[1]),
    .rsp_tag         (port_rsp_tag[1]),
    .rsp_minor       (port_rsp_minor[1]),
    .rsp_counter     (port_rsp_counter[1]),
    .victim_valid    (port_victim_valid[1]),
    .victim_kind     (port_victim_kind[1]),
    .victim_set      (port_victim_set[1]),
    .victim_tag      (port_victim_tag[1]),
    .victim_data     (bank_victim_data[1]),
    .seq_done_valid  (port_seq_done_valid[1]),
    .seq_done_set    (port_seq_done_set[1]),
    .seq_done_tag    (port_seq_done_tag[1])
  );

  koala_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[2]),
    .scan_out        (bank_scan_out[2]),
    .req_valid       (bank_req_valid[2]),
    .req_op          (bank_req_op),
    .req_set         (bank_req_set),
    .req_tag         (bank_req_tag),
    .req_minor       (bank_req_minor),
    .req_id          (bank_req_id),
    .req_internal    (bank_req_internal),
    .req_replay      (bank_req_replay),
    .req_first       (bank_req_first),
    .req_joins       (bank_req_joins),
    .req_dirty       (bank_req_dirty),
    .req_pin         (bank_req_pin),
    .line_data       (line_data),
    .seq_overflow_ok (seq_overflow_ok),
    .rsp_valid       (port_rsp_valid[2]),
    .rsp_status      (port_rsp_status[2]),
    .rsp_event       (port_rsp_event[2]),
    .rsp_op          (port_rsp_op[2]),
    .rsp_internal    (port_rsp_internal[2]),
    .rsp_replay      (port_rsp_replay[2]),
    .rsp_id          (port_rsp_id[2]),
    .rsp_set         (port_rsp_set[2]),
    .rsp_tag         (port_rsp_tag[2]),
    .rsp_minor       (port_rsp_minor[2]),
    .rsp_counter     (port_rsp_counter[2]),
    .victim_valid    (port_victim_valid[2]),
    .victim_kind     (port_victim_kind[2]),
    .victim_set      (port_victim_set[2]),
    .victim_tag      (port_victim_tag[2]),
    .victim_data     (bank_victim_data[2]),
    .seq_done_valid  (port_seq_done_valid[2]),
    .seq_done_set    (port_seq_done_set[2]),
    .seq_done_tag    (port_seq_done_tag[2])
  );

  koala_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[3]),
    .scan_out        (bank_scan_out[3]),
    .req_valid       (bank_req_valid[3]),
    .req_op          (bank_req_op),
    .req_set         (bank_req_set),
    .req_tag         (bank_req_tag),
    .req_minor       (bank_req_minor),
    .req_id          (bank_req_id),
    .req_internal    (bank_req_internal),
    .req_replay      (bank_req_replay),
    .req_first       (bank_req_first),
    .req_joins       (bank_req_joins),
    .req_dirty       (bank_req_dirty),
    .req_pin         (bank_req_pin),
    .line_data       (line_data),
    .seq_overflow_ok (seq_overflow_ok),
    .rsp_valid       (port_rsp_valid[3]),
    .rsp_status      (port_rsp_status[3]),
    .rsp_event       (port_rsp_event[3]),
    .rsp_op          (port_rsp_op[3]),
    .rsp_internal    (port_rsp_internal[3]),
    .rsp_replay      (port_rsp_replay[3]),
    .rsp_id          (port_rsp_id[3]),
    .rsp_set         (port_rsp_set[3]),
    .rsp_tag         (port_rsp_tag[3]),
    .rsp_minor       (port_rsp_minor[3]),
    .rsp_counter     (port_rsp_counter[3]),
    .victim_valid    (port_victim_valid[3]),
    .victim_kind     (port_victim_kind[3]),
    .victim_set      (port_victim_set[3]),
    .victim_tag      (port_victim_tag[3]),
    .victim_data     (bank_victim_data[3]),
    .seq_done_valid  (port_seq_done_valid[3]),
    .seq_done_set    (port_seq_done_set[3]),
    .seq_done_tag    (port_seq_done_tag[3])
  );

  // chain each bank into the next, and the last into the MAC partition
  for (genvar k = 0; k < 4; k++) begin : g_scan
    assign bank_scan_in[k + 1] = bank_scan_out[k];
  end

  // Register every bank output that fans out at the top, so that the merges, the sequencer and the gate
  // enables start from top flops. The victim line itself is not registered: the bank holds it until its
  // next victim, at least two cycles later, so the station still reads it in the cycle after victim_valid.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      bank_rsp_valid <= '0;
      bank_victim_valid <= '0;
      bank_seq_done_valid <= '0;
    end else begin
      bank_rsp_valid <= port_rsp_valid;
      bank_victim_valid <= port_victim_valid;
      bank_seq_done_valid <= port_seq_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_rsp_status <= port_rsp_status;
    bank_rsp_event <= port_rsp_event;
    bank_rsp_op <= port_rsp_op;
    bank_rsp_internal <= port_rsp_internal;
    bank_rsp_replay <= port_rsp_replay;
    bank_rsp_id <= port_rsp_id;
    bank_rsp_set <= port_rsp_set;
    bank_rsp_tag <= port_rsp_tag;
    bank_rsp_minor <= port_rsp_minor;
    bank_rsp_counter <= port_rsp_counter;
    bank_victim_kind <= port_victim_kind;
    bank_victim_set <= port_victim_set;
    bank_victim_tag <= port_victim_tag;
    bank_seq_done_set <= port_seq_done_set;
    bank_seq_done_tag <= port_seq_done_tag;
  end

  // Register the keys at the MAC boundary. Like every key register, these flops stay off the scan chains
  // and clear while test_mode or scan_en is 1, so that no shift or capture in test ever sees a key.
  always_ff @(posedge clk) begin
    if (test_mode || scan_en) begin
      mac_key_hash <= '0;
      mac_key_cipher <= '0;
    end else begin
      mac_key_hash <= key_hash;
      mac_key_cipher <= key_cipher;
    end
  end

  koala_mac u_mac (
    .clk            (clk),
    .rst_n          (mac_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (bank_scan_in[4]),
    .scan_out       (mac_scan_out),
    .key_hash       (mac_key_hash),
    .key_cipher     (mac_key_cipher),
    .line_data      (line_data),
    .mac_in_valid   (mac_in_valid),
    .mac_in_addr    (mac_in_addr),
    .mac_in_counter (mac_in_counter),
    .mac_in_ctx     (mac_in_ctx),
    .mac_in_credit  (port_mac_in_credit),
    .mac_out_valid  (port_mac_out_valid),
    .mac_out_mac    (port_mac_out_mac),
    .mac_out_match  (port_mac_out_match),
    .mac_out_ctx    (port_mac_out_ctx)
  );

  // register the MAC outputs before the sequencer and the stations
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      mac_in_credit <= 1'b0;
      mac_out_valid <= 1'b0;
    end else begin
      mac_in_credit <= port_mac_in_credit;
      mac_out_valid <= port_mac_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    mac_out_mac <= port_mac_out_mac;
    mac_out_match <= port_mac_out_match;
    mac_out_ctx <= port_mac_out_ctx;
  end

  koala_response_merge u_merge (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_status   (bank_rsp_status),
    .bank_rsp_op       (bank_rsp_op),
    .bank_rsp_internal (bank_rsp_internal),
    .bank_rsp_id       (bank_rsp_id),
    .bank_rsp_counter  (bank_rsp_counter),
    .direct_valid      (direct_valid),
    .direct_id         (direct_id),
    .direct_update     (direct_update),
    .seq_fail_valid    (1'b0),
    .seq_fail_id       (8'd0),
    .seq_fail_update   (1'b0),
    .ctr_valid         (ctr_valid_unit),
    .ctr_value         (ctr_value),
    .ctr_id            (ctr_id),
    .ctr_fail          (ctr_fail),
    .count_verify      (count_verify),
    .count_update      (count_update),
    .count_fail        (count_fail)
  );

  koala_axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_released_n),
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cfg_region_base  (cfg_region_base),
    .cfg_region_size  (cfg_region_size),
    .cfg_tree_base    (cfg_tree_base),
    .key_hash         (key_hash),
    .key_cipher       (key_cipher),
    .init_start       (init_start),
    .status_enabled   (status_enabled),
    .status_init_busy (status_init_busy),
    .count_verify     (count_verify),
    .count_update     (count_update),
    .count_miss       (count_miss),
    .count_fail       (count_fail),
    .count_transition (count_transition),
    .count_overflow   (count_overflow)
  );

  koala_sequencer u_sequencer (
    .clk                     (clk),
    .rst_n                   (top_rst_n),
    .scan_en                 (scan_en),
    .cfg_region_base         (cfg_region_base),
    .cfg_region_size         (cfg_region_size),
    .cfg_tree_base           (cfg_tree_base),
    .init_start              (init_start),
    .status_enabled          (status_enabled),
    .status_init_busy        (status_init_busy),
    .level_base              (level_base),
    .seq_full                (seq_full),
    .west_issue              (west_issue),
    .inj_valid               (inj_valid),
    .inj_ready               (inj_ready),
    .inj_op                  (inj_op),
    .inj_level               (inj_level),
    .inj_index               (inj_index),
    .inj_minor               (inj_minor),
    .inj_id                  (inj_id),
    .inj_internal            (inj_internal),
    .inj_replay              (inj_replay),
    .inj_first               (inj_first),
    .inj_joins               (inj_joins),
    .inj_dirty               (inj_dirty),
    .inj_pin                 (inj_pin),
    .inj_complete            (inj_complete),
    .inj_update              (inj_update),
    .bank_rsp_valid          (bank_rsp_valid),
    .bank_rsp_status         (bank_rsp_status),
    .bank_rsp_event          (bank_rsp_event),
    .bank_rsp_op             (bank_rsp_op),
    .bank_rsp_internal       (bank_rsp_internal),
    .bank_rsp_replay         (bank_rsp_replay),
    .bank_rsp_id             (bank_rsp_id),
    .bank_rsp_set            (bank_rsp_set),
    .bank_rsp_tag            (bank_rsp_tag),
    .bank_rsp_minor          (bank_rsp_minor),
    .bank_rsp_counter        (bank_rsp_counter),
    .bank_seq_done_valid     (bank_seq_done_valid),
    .bank_seq_done_set       (bank_seq_done_set),
    .bank_seq_done_tag       (bank_seq_done_tag),
    .overflow_permit         (overflow_permit),
    .overflow_replay_only    (overflow_replay_only),
    .mac_in_valid            (mac_in_valid),
    .mac_in_addr             (mac_in_addr),
    .mac_in_counter          (mac_in_counter),
    .mac_in_ctx              (mac_in_ctx),
    .mac_in_credit           (mac_in_credit),
    .mac_out_valid           (mac_out_valid),
    .mac_out_mac             (mac_out_mac),
    .mac_out_match           (mac_out_match),
    .mac_out_ctx             (mac_out_ctx),
    .fetch_push              (fetch_push),
    .fetch_push_addr         (fetch_push_addr),
    .fetch_push_tag          (fetch_push_tag),
    .fetch_push_ready        (fetch_push_ready),
    .fill_done_valid         (fill_done_valid),
    .fill_done_buffer        (fill_done_buffer),
    .fill_done_tag           (fill_done_tag),
    .fill_buffer_addr        (fill_buffer_addr),
    .fill_busy               (fill_busy),
    .fill_release            (fill_release),
    .line_load               (line_load),
    .line_source             (line_source),
    .line_free               (line_free),
    .init_push               (init_push),
    .init_push_addr          (init_push_addr),
    .victim_busy             (victim_busy),
    .victim_settled          (victim_settled),
    .victim_update_request   (victim_update_request),
    .victim_level            (victim_level),
    .victim_index            (victim_index),
    .victim_update_grant     (victim_update_grant),
    .victim_update_done      (victim_update_done),
    .victim_update_buffer    (victim_update_buffer),
    .victim_update_counter   (victim_update_counter),
    .victim_overflow_valid   (victim_overflow_valid),
    .victim_overflow_level   (victim_overflow_level),
    .victim_overflow_index   (victim_overflow_index),
    .victim_overflow_counter (victim_overflow_counter),
    .victim_mac_request      (victim_mac_request),
    .victim_addr             (victim_addr),
    .victim_counter          (victim_counter),
    .victim_mac_grant        (victim_mac_grant),
    .victim_mac_done         (victim_mac_done),
    .victim_mac_buffer       (victim_mac_buffer),
    .victim_mac_value        (victim_mac_value),
    .victim_drop             (victim_drop),
    .victim_pin              (victim_pin),
    .clean_valid             (clean_valid),
    .clean_level             (clean_level),
    .clean_index             (clean_index),
    .victim_unlink_request   (victim_unlink_request),
    .victim_unlink_grant     (victim_unlink_grant),
    .station_query_addr      (station_query_addr),
    .station_lookup          (station_lookup),
    .station_match           (station_match),
    .overflow_full           (overflow_full),
    .overflow_release        (overflow_release),
    .overflow_line           (overflow_line),
    .wb_fill_request         (wb_fill_request),
    .wb_fill_buffer          (wb_fill_buffer),
    .wb_fill_handoff         (wb_fill_handoff),
    .wb_fill_minor           (wb_fill_minor),
    .wb_fill_addr            (wb_fill_addr),
    .wb_fill_mac             (wb_fill_mac),
    .wb_fill_grant           (wb_fill_grant),
    .wb_idle                 (wb_idle),
    .count_transition        (count_transition),
    .count_overflow          (count_overflow)
  );

  koala_fill_station u_fill_station (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .fetch_push       (fetch_push),
    .fetch_push_addr  (fetch_push_addr),
    .fetch_push_tag   (fetch_push_tag),
    .fetch_push_ready (fetch_push_ready),
    .fetch_valid      (fetch_valid_unit),
    .fetch_addr       (fetch_addr),
    .fetch_credit     (fetch_credit),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_reencrypt   (fill_reencrypt),
    .fill_credit      (fill_credit_unit),
    .fill_done_valid  (fill_done_valid),
    .fill_done_buffer (fill_done_buffer),
    .fill_done_tag    (fill_done_tag),
    .fill_buffer_addr (fill_buffer_addr),
    .fill_busy        (fill_busy),
    .fill_release     (fill_release),
    .victim_line      (victim_line),
    .line_load        (line_load),
    .line_source      (line_source),
    .wb_load          (wb_load),
    .wb_source        (wb_source),
    .wb_mac_select    (wb_mac_select),
    .wb_mac           (wb_fill_mac),
    .line_data        (line_data),
    .count_miss       (count_miss)
  );

  koala_writeback_station u_writeback_station (
    .clk                     (clk),
    .rst_n                   (top_rst_n),
    .scan_en                 (scan_en),
    .level_base              (level_base),
    .bank_victim_valid       (bank_victim_valid),
    .bank_victim_kind        (bank_victim_kind),
    .bank_victim_set         (bank_victim_set),
    .bank_victim_tag         (bank_victim_tag),
    .bank_victim_data        (bank_victim_data),
    .init_push               (init_push),
    .init_push_addr          (init_push_addr),
    .victim_busy             (victim_busy),
    .victim_settled          (victim_settled),
    .victim_update_request   (victim_update_request),
    .victim_level            (victim_level),
    .victim_index            (victim_index),
    .victim_update_grant     (victim_update_grant),
    .victim_update_done      (victim_update_done),
    .victim_update_buffer    (victim_update_buffer),
    .victim_update_counter   (victim_update_counter),
    .victim_overflow_valid   (victim_overflow_valid),
    .victim_overflow_level   (victim_overflow_level),
    .victim_overflow_index   (victim_overflow_index),
    .victim_overflow_counter (victim_overflow_counter),
    .victim_mac_request      (victim_mac_request),
    .victim_addr             (victim_addr),
    .victim_counter          (victim_counter),
    .victim_mac_grant        (victim_mac_grant),
    .victim_mac_done         (victim_mac_done),
    .victim_mac_buffer       (victim_mac_buffer),
    .victim_mac_value        (victim_mac_value),
    .victim_drop             (victim_drop),
    .victim_pin              (victim_pin),
    .clean_valid             (clean_valid),
    .clean_level             (clean_level),
    .clean_index             (clean_index),
    .victim_unlink_request   (victim_unlink_request),
    .victim_unlink_grant     (victim_unlink_grant),
    .station_query_addr      (station_query_addr),
    .station_lookup          (station_lookup),
    .station_match           (station_match),
    .victim_line             (victim_line),
    .overflow_full           (overflow_full),
    .overflow_release        (overflow_release),
    .overflow_line           (overflow_line),
    .wb_fill_request         (wb_fill_request),
    .wb_fill_buffer          (wb_fill_buffer),
    .wb_fill_handoff         (wb_fill_handoff),
    .wb_fill_minor           (wb_fill_minor),
    .wb_fill_addr            (wb_fill_addr),
    .wb_fill_grant           (wb_fill_grant),
    .wb_idle                 (wb_idle),
    .line_free               (line_free),
    .line_load               (line_load),
    .wb_load                 (wb_load),
    .wb_source               (wb_source),
    .wb_mac_select           (wb_mac_select),
    .wb_valid                (wb_valid_unit),
    .wb_addr                 (wb_addr),
    .wb_reencrypt            (wb_reencrypt),
    .wb_old_counter          (wb_old_counter),
    .wb_new_counter          (wb_new_counter),
    .wb_credit               (wb_credit)
  );

endmodule
