// Register slave
module koala_axi_regs (
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // AXI4-Lite slave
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

  // core copies and control
  output logic [32:0]  cfg_region_base,
  output logic [32:0]  cfg_region_size,
  output logic [32:0]  cfg_tree_base,
  output logic [63:0]  key_hash,
  output logic [127:0] key_cipher,
  output logic         init_start,
  input  logic         status_enabled,
  input  logic         status_init_busy,
  input  logic         count_verify,
  input  logic         count_update,
  input  logic         count_miss,
  input  logic         count_fail,
  input  logic         count_transition,
  input  logic         count_overflow
);

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_REGION_BASE_LO = 10'h004;
  localparam logic [9:0] WORD_REGION_BASE_HI = 10'h005;
  localparam logic [9:0] WORD_REGION_SIZE_LO = 10'h006;
  localparam logic [9:0] WORD_REGION_SIZE_HI = 10'h007;
  localparam logic [9:0] WORD_TREE_BASE_LO = 10'h008;
  localparam logic [9:0] WORD_TREE_BASE_HI = 10'h009;
  localparam logic [9:0] WORD_KEY_HASH_0 = 10'h00C;
  localparam logic [9:0] WORD_KEY_HASH_1 = 10'h00D;
  localparam logic [9:0] WORD_KEY_CIPHER_0 = 10'h010;
  localparam logic [9:0] WORD_KEY_CIPHER_1 = 10'h011;
  localparam logic [9:0] WORD_KEY_CIPHER_2 = 10'h012;
  localparam logic [9:0] WORD_KEY_CIPHER_3 = 10'h013;
  localparam logic [9:0] WORD_VERIFY_COUNT = 10'h014;
  localparam logic [9:0] WORD_UPDATE_COUNT = 10'h015;
  localparam logic [9:0] WORD_MISS_COUNT = 10'h016;
  localparam logic [9:0] WORD_FAIL_COUNT = 10'h017;
  localparam logic [9:0] WORD_TRANSITION_COUNT = 10'h018;
  localparam logic [9:0] WORD_OVERFLOW_COUNT = 10'h019;

  localparam logic [31:0] ID_VALUE = 32'h4B4D_4945;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  function automatic logic word_mapped(input logic [9:0] word);
    case (word)
      WORD_ID, WORD_CTRL, WORD_STATUS,
      WORD_REGION_BASE_LO, WORD_REGION_BASE_HI, WORD_REGION_SIZE_LO, WORD_REGION_SIZE_HI,
      WORD_TREE_BASE_LO, WORD_TREE_BASE_HI,
      WORD_KEY_HASH_0, WORD_KEY_HASH_1,
      WORD_KEY_CIPHER_0, WORD_KEY_CIPHER_1, WORD_KEY_CIPHER_2, WORD_KEY_CIPHER_3,
      WORD_VERIFY_COUNT, WORD_UPDATE_COUNT, WORD_MISS_COUNT, WORD_FAIL_COUNT,
      WORD_TRANSITION_COUNT, WORD_OVERFLOW_COUNT:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] write_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return result;
  endfunction

  // AXI domain
  logic        aw_ready_q;
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_ready_q;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        write_strobe;
  logic        ar_ready_q;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic [32:0] region_base;
  logic [32:7] region_size;
  logic [32:0] tree_base;

  logic        aw_take;
  logic        w_take;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_valid_next;
  logic        ar_take;
  logic        r_valid_next;
  logic [31:0] read_value;
  logic [31:0] size_low_next;

  // core domain
  logic         strobe_seen;
  logic         write_event;
  logic         keys_locked;
  logic [7:0]   hash_written;
  logic [15:0]  cipher_written;
  logic         hash_valid;
  logic         cipher_valid;
  logic         init_accept;
  logic [32:7]  region_size_copy;
  logic [31:0]  verify_count;
  logic [31:0]  update_count;
  logic [31:0]  miss_count;
  logic [31:0]  fail_count;
  logic [31:0]  transition_count;
  logic [31:0]  overflow_count;

  // Close every channel as soon as the AXI reset is asserted. The released reset clears
  // asynchronously, while the flops behind it only clear at the next edge.
  assign s_axi_awready = aw_ready_q && axi_rst_n;
  assign s_axi_wready = w_ready_q && axi_rst_n;
  assign s_axi_bvalid = b_valid_q && axi_rst_n;
  assign s_axi_bresp = b_resp_q;
  assign s_axi_arready = ar_ready_q && axi_rst_n;
  assign s_axi_rvalid = r_valid_q && axi_rst_n;
  assign s_axi_rdata = r_data_q;
  assign s_axi_rresp = r_resp_q;

  // write handshakes, one write open at a time
  assign aw_take = s_axi_awvalid && aw_ready_q;
  assign w_take = s_axi_wvalid && w_ready_q;
  assign write_go = aw_held && w_held;
  assign aw_held_next = (aw_held && !write_go) || aw_take;
  assign w_held_next = (w_held && !write_go) || w_take;
  assign b_valid_next = write_go || (b_valid_q && !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_ready_q <= 1'b0;
      aw_held <= 1'b0;
      w_ready_q <= 1'b0;
      w_held <= 1'b0;
      b_valid_q <= 1'b0;
      b_resp_q <= RESP_OKAY;
      write_strobe <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      aw_ready_q <= !aw_held_next && !b_valid_next;
      w_ready_q <= !w_held_next && !b_valid_next;
      b_valid_q <= b_valid_next;
      write_strobe <= write_go;
      if (write_go) begin
        b_resp_q <= word_mapped(aw_word) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // write address and data, stable from the take until the response
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_strobe <= s_axi_wstrb;
    end
  end

  // The data register holds the last key word written, so it is a key register: it stays off the
  // scan chains and clears while test_mode or scan_en is 1.
  always_ff @(posedge axi_clk) begin
    if (test_mode || scan_en) begin
      w_data <= '0;
    end else if (w_take) begin
      w_data <= s_axi_wdata;
    end
  end

  // region and tree base registers, the size keeps whole leaf nodes
  assign size_low_next = write_bytes({region_size[31:7], 7'd0}, w_data, w_strobe);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      region_base <= '0;
      region_size <= '0;
      tree_base <= '0;
    end else if (write_go) begin
      case (aw_word)
        WORD_REGION_BASE_LO: region_base[31:0] <= write_bytes(region_base[31:0], w_data, w_strobe);
        WORD_REGION_BASE_HI: region_base[32] <= w_strobe[0] ? w_data[0] : region_base[32];
        WORD_REGION_SIZE_LO: region_size[31:7] <= size_low_next[31:7];
        WORD_REGION_SIZE_HI: region_size[32] <= w_strobe[0] ? w_data[0] : region_size[32];
        WORD_TREE_BASE_LO: tree_base[31:0] <= write_bytes(tree_base[31:0], w_data, w_strobe);
        WORD_TREE_BASE_HI: tree_base[32] <= w_strobe[0] ? w_data[0] : tree_base[32];
        default: ;
      endcase
    end
  end

  // read handshakes, one read open at a time
  assign ar_take = s_axi_arvalid && ar_ready_q;
  assign r_valid_next = ar_held || (r_valid_q && !s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_ready_q <= 1'b0;
      ar_held <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      ar_held <= ar_take;
      ar_ready_q <= !ar_take && !r_valid_next;
      r_valid_q <= r_valid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // select the read word
  always_comb begin
    case (ar_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {27'd0, !rst_n, cipher_valid, hash_valid, status_init_busy, status_enabled};
      WORD_REGION_BASE_LO: read_value = region_base[31:0];
      WORD_REGION_BASE_HI: read_value = {31'd0, region_base[32]};
      WORD_REGION_SIZE_LO: read_value = {region_size[31:7], 7'd0};
      WORD_REGION_SIZE_HI: read_value = {31'd0, region_size[32]};
      WORD_TREE_BASE_LO: read_value = tree_base[31:0];
      WORD_TREE_BASE_HI: read_value = {31'd0, tree_base[32]};
      WORD_VERIFY_COUNT: read_value = verify_count;
      WORD_UPDATE_COUNT: read_value = update_count;
      WORD_MISS_COUNT: read_value = miss_count;
      WORD_FAIL_COUNT: read_value = fail_count;
      WORD_TRANSITION_COUNT: read_value = transition_count;
      WORD_OVERFLOW_COUNT: read_value = overflow_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      r_data_q <= '0;
      r_resp_q <= RESP_OKAY;
    end else if (ar_held) begin
      r_data_q <= read_value;
      r_resp_q <= word_mapped(ar_word) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Detect the write strobe by its rising edge, so a write counts once over its two core cycles.
  // The edge register has no reset, so a strobe that began during a core reset is never taken.
  always_ff @(posedge clk) begin
    strobe_seen <= write_strobe;
  end

  assign write_event = write_strobe && !strobe_seen;

  // Write key words straight into the core copy and lock it from INIT to the next core reset.
  // Only a core reset leaves the enabled state, so a key written after INIT is never used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys_locked <= 1'b0;
    end else if (init_accept) begin
      keys_locked <= 1'b1;
    end
  end

  // Clear the keys while test_mode or scan_en is 1. The key flops stay off the scan chains, so the clear
  // acts in the first shift cycle, and a capture with either pin high only ever sees zero keys.
  always_ff @(posedge clk) begin
    if (!rst_n || test_mode || scan_en) begin
      key_hash <= '0;
      key_cipher <= '0;
    end else if (write_event && !keys_locked) begin
      case (aw_word)
        WORD_KEY_HASH_0: key_hash[31:0] <= write_bytes(key_hash[31:0], w_data, w_strobe);
        WORD_KEY_HASH_1: key_hash[63:32] <= write_bytes(key_hash[63:32], w_data, w_strobe);
        WORD_KEY_CIPHER_0: key_cipher[31:0] <= write_bytes(key_cipher[31:0], w_data, w_strobe);
        WORD_KEY_CIPHER_1: key_cipher[63:32] <= write_bytes(key_cipher[63:32], w_data, w_strobe);
        WORD_KEY_CIPHER_2: key_cipher[95:64] <= write_bytes(key_cipher[95:64], w_data, w_strobe);
        WORD_KEY_CIPHER_3: key_cipher[127:96] <= write_bytes(key_cipher[127:96], w_data, w_strobe);
        default: ;
      endcase
    end
  end

  // track written key bytes since the last core reset or INIT
  assign hash_valid = &hash_written;
  assign cipher_valid = &cipher_written;

  always_ff @(posedge clk) begin
    if (!rst_n || init_accept) begin
      hash_written <= '0;
      cipher_written <= '0;
    end else if (write_event) begin
      case (aw_word)
        WORD_KEY_HASH_0: hash_written[3:0] <= hash_written[3:0] | w_strobe;
        WORD_KEY_HASH_1: hash_written[7:4] <= hash_written[7:4] | w_strobe;
        WORD_KEY_CIPHER_0: cipher_written[3:0] <= cipher_written[3:0] | w_strobe;
        WORD_KEY_CIPHER_1: cipher_written[7:4] <= cipher_written[7:4] | w_strobe;
        WORD_KEY_CIPHER_2: cipher_written[11:8] <= cipher_written[11:8] | w_strobe;
        WORD_KEY_CIPHER_3: cipher_written[15:12] <= cipher_written[15:12] | w_strobe;
        default: ;
      endcase
    end
  end

  // accept INIT
  assign init_accept = write_event
                    && aw_word == WORD_CTRL
                    && w_strobe[0]
                    && w_data[0]
                    && !status_enabled
                    && !status_init_busy
                    && !keys_locked
                    && hash_valid
                    && cipher_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_start <= 1'b0;
    end else begin
      init_start <= init_accept;
    end
  end

  // copy the configuration into the core
  assign cfg_region_size = {region_size_copy, 7'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_region_base <= '0;
      region_size_copy <= '0;
      cfg_tree_base <= '0;
    end else if (init_accept) begin
      cfg_region_base <= region_base;
      region_size_copy <= region_size;
      cfg_tree_base <= tree_base;
    end
  end

  // count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verify_count <= '0;
      update_count <= '0;
      miss_count <= '0;
      fail_count <= '0;
      transition_count <= '0;
      overflow_count <= '0;
    end else begin
      verify_count <= verify_count + 32'(count_verify);
      update_count <= update_count + 32'(count_update);
      miss_count <= miss_count + 32'(count_miss);
      fail_count <= fail_count + 32'(count_fail);
      transition_count <= transition_count + 32'(count_transition);
      overflow_count <= overflow_count + 32'(count_overflow);
    end
  end

endmodule
