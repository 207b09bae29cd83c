// MAC partition testbench
`timescale 1ns/1ps

module koala_mac_tb;

  // PRINCE tables, nibble or row 0 in the least significant position except where noted
  localparam logic [63:0] SBOX_TABLE = 64'h4d5e087619ca23fb;
  localparam logic [63:0] SBOX_INVERSE_TABLE = 64'h1ce5046a98df237b;
  localparam logic [63:0] SHIFT_TABLE = 64'hb61c72d83e94fa50;

  // M^(0) and M^(1) rows, row 0 in the most significant 16 bits
  localparam logic [255:0] MHAT0 = 256'h0888404422021110888004442022110188084440022210118088440422200111;
  localparam logic [255:0] MHAT1 = 256'h8880044420221101880844400222101180884404222001110888404422021110;

  logic clk = 1'b0;
  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // Reference model

  function automatic logic [63:0] gf_multiply(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] product;
    product = 64'd0;
    for (int i = 63; i >= 0; i--) begin
      product = {product[62:0], 1'b0} ^ (product[63] ? 64'h1b : 64'h0);
      if (b[i]) begin
        product = product ^ a;
      end
    end
    return product;
  endfunction

  function automatic logic [63:0] hash_reference(input logic [511:0] line, input logic [32:0] addr,
                                                 input logic [63:0] counter, input logic [63:0] key);
    logic [63:0] blocks [9];
    logic [63:0] hash;
    for (int b = 0; b < 7; b++) begin
      blocks[b] = line[64*b + 64 +: 64];
    end
    blocks[7] = {31'd0, addr};
    blocks[8] = counter;
    hash = 64'd0;
    for (int b = 0; b < 9; b++) begin
      hash = gf_multiply(hash ^ blocks[b], key);
    end
    return hash;
  endfunction

  function automatic logic [63:0] round_constant(input int round);
    case (round)
      0: return 64'h0000000000000000;
      1: return 64'h13198a2e03707344;
      2: return 64'ha4093822299f31d0;
      3: return 64'h082efa98ec4e6c89;
      4: return 64'h452821e638d01377;
      5: return 64'hbe5466cf34e90c6c;
      6: return 64'h7ef84f78fd955cb1;
      7: return 64'h85840851f1ac43aa;
      8: return 64'hc882d32f25323c54;
      9: return 64'h64a51195e0e3610d;
      10: return 64'hd3b5a399ca0c2399;
      default: return 64'hc0ac29b7c97c50dd;
    endcase
  endfunction

  function automatic logic [63:0] sbox_layer(input logic [63:0] state, input bit inverse);
    logic [63:0] table_value;
    logic [63:0] result;
    table_value = inverse ? SBOX_INVERSE_TABLE : SBOX_TABLE;
    for (int n = 0; n < 16; n++) begin
      result[4*n +: 4] = table_value[4*state[4*n +: 4] +: 4];
    end
    return result;
  endfunction

  // state nibble 0 is state[63:60]
  function automatic logic [63:0] shift_layer(input logic [63:0] state, input bit inverse);
    logic [63:0] result;
    int source;
    for (int n = 0; n < 16; n++) begin
      source = SHIFT_TABLE[4*n +: 4];
      if (inverse) begin
        result[63 - 4*source -: 4] = state[63 - 4*n -: 4];
      end else begin
        result[63 - 4*n -: 4] = state[63 - 4*source -: 4];
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] matrix_layer(input logic [63:0] state);
    logic [63:0] result;
    logic [255:0] matrix;
    logic [15:0] chunk;
    for (int c = 0; c < 4; c++) begin
      matrix = (c == 0 || c == 3) ? MHAT0 : MHAT1;
      chunk = state[63 - 16*c -: 16];
      for (int row = 0; row < 16; row++) begin
        result[63 - 16*c - row] = ^(chunk & matrix[255 - 16*row -: 16]);
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] prince_reference(input logic [63:0] plaintext, input logic [127:0] key);
    logic [63:0] k0;
    logic [63:0] k1;
    logic [63:0] k0_prime;
    logic [63:0] state;
    k0 = key[127:64];
    k1 = key[63:0];
    k0_prime = ((k0 >> 1) | (k0 << 63)) ^ (k0 >> 63);
    state = plaintext ^ k0 ^ k1 ^ round_constant(0);
    for (int round = 1; round <= 5; round++) begin
      state = shift_layer(matrix_layer(sbox_layer(state, 1'b0)), 1'b0) ^ round_constant(round) ^ k1;
    end
    state = sbox_layer(matrix_layer(sbox_layer(state, 1'b0)), 1'b1);
    for (int round = 6; round <= 10; round++) begin
      state = sbox_layer(matrix_layer(shift_layer(state ^ round_constant(round) ^ k1, 1'b1)), 1'b1);
    end
    return state ^ round_constant(11) ^ k1 ^ k0_prime;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++) begin
      line[32*w +: 32] = $urandom();
    end
    return line;
  endfunction

  // Units under test

  logic         scan_en = 1'b0;
  logic         reset = 1'b1;

  logic [63:0]  hash_key;
  logic         hash_valid = 1'b0;
  logic         hash_last = 1'b0;
  logic [63:0]  hash_block;
  logic         hash_done;
  logic [63:0]  hash_out;

  koala_gf64_hash u_hash (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .key         (hash_key),
    .block_valid (hash_valid),
    .block_last  (hash_last),
    .block       (hash_block),
    .hash_valid  (hash_done),
    .hash        (hash_out)
  );

  logic [127:0] prince_key;
  logic         prince_start = 1'b0;
  logic [63:0]  prince_plaintext;
  logic [63:0]  prince_expected;
  logic [4:0]   prince_context;
  logic         prince_valid;
  logic [63:0]  prince_result;
  logic         prince_match;
  logic [4:0]   prince_result_context;

  koala_prince u_prince (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .key            (prince_key),
    .start          (prince_start),
    .plaintext      (prince_plaintext),
    .tag            (prince_expected),
    .tag_context    (prince_context),
    .result_valid   (prince_valid),
    .result         (prince_result),
    .result_match   (prince_match),
    .result_context (prince_result_context)
  );

  logic         rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic [63:0]  key_hash;
  logic [127:0] key_cipher;
  logic [511:0] line_data;
  logic         mac_in_valid = 1'b0;
  logic [32:0]  mac_in_addr;
  logic [63:0]  mac_in_counter;
  logic [4:0]   mac_in_ctx;
  logic         mac_in_credit;
  logic         mac_out_valid;
  logic [63:0]  mac_out_mac;
  logic         mac_out_match;
  logic [4:0]   mac_out_ctx;

  logic         test_mode = 1'b0;

  koala_mac u_mac (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .key_hash       (key_hash),
    .key_cipher     (key_cipher),
    .line_data      (line_data),
    .mac_in_valid   (mac_in_valid),
    .mac_in_addr    (mac_in_addr),
    .mac_in_counter (mac_in_counter),
    .mac_in_ctx     (mac_in_ctx),
    .mac_in_credit  (mac_in_credit),
    .mac_out_valid  (mac_out_valid),
    .mac_out_mac    (mac_out_mac),
    .mac_out_match  (mac_out_match),
    .mac_out_ctx    (mac_out_ctx)
  );

  // Scoreboard of the MAC partition

  localparam int LATENCY = 17;
  localparam int RATE = 9;
  localparam int PRINCE_LATENCY = 6;

  logic [63:0] expect_mac [4096];
  logic        expect_match [4096];
  logic [4:0]  expect_context [4096];
  int          send_cycle [4096];
  int          sent = 0;
  int          received = 0;
  int          credits = 2;
  int          last_result_cycle = 0;
  int          slow_intervals = 0;
  bit          rate_armed = 1'b0;
  bit          quiet = 1'b0;
  bit          measure_latency = 1'b0;

  // sample credits and results
  always @(posedge clk) begin
    cycle++;
    if (rst_n && u_mac.reset == 1'b0 && quiet == 1'b0) begin
      if (mac_in_credit === 1'b1) begin
        credits++;
        check(credits <= 2, "credit returned beyond the two buffers");
      end
      if (mac_out_valid === 1'b1) begin
        if (received >= sent) begin
          check(1'b0, "result without a line");
        end else begin
          check(mac_out_mac === expect_mac[received] && mac_out_match === expect_match[received] &&
                mac_out_ctx === expect_context[received],
                $sformatf("line %0d: mac %h match %b ctx %0d, expected %h %b %0d", received, mac_out_mac,
                          mac_out_match, mac_out_ctx, expect_mac[received], expect_match[received],
                          expect_context[received]));
          if (measure_latency) begin
            check(cycle - send_cycle[received] == LATENCY,
                  $sformatf("line %0d latency %0d", received, cycle - send_cycle[received]));
          end
          if (rate_armed && cycle - last_result_cycle > RATE) begin
            slow_intervals++;
          end
          rate_armed = 1'b1;
          last_result_cycle = cycle;
          received++;
        end
      end
    end
    if (quiet) begin
      check(mac_in_credit === 1'b0 && mac_out_valid === 1'b0, "no credit or result during reset");
    end
  end

  // drive one line at a falling edge, sampled at the next rising edge
  task automatic offer_line(input int corrupt_percent);
    logic [511:0] line;
    logic [63:0] mac;
    int flip;
    line = random_line();
    if ($urandom_range(15, 0) == 0) begin
      line = {512{1'b1}};
    end
    mac_in_addr = {$urandom(), 1'b0} ^ 33'($urandom());
    mac_in_counter = random64();
    mac_in_ctx = 5'($urandom());
    // the partition holds its keys at zero while test_mode is 1
    mac = prince_reference(hash_reference(line, mac_in_addr, mac_in_counter, test_mode ? 64'd0 : key_hash),
                           test_mode ? 128'd0 : key_cipher);
    line[63:0] = mac;
    if ($urandom_range(99, 0) < corrupt_percent) begin
      flip = $urandom_range(63, 0);
      line[flip] = !line[flip];
    end
    line_data = line;
    mac_in_valid = 1'b1;
    expect_mac[sent] = mac;
    expect_match[sent] = line[63:0] == mac;
    expect_context[sent] = mac_in_ctx;
    send_cycle[sent] = cycle + 1;
    sent++;
    credits--;
  endtask

  // send lines whenever a credit is held, after a random wait of up to max_wait cycles
  task automatic run_stream(input int count, input int max_wait, input int corrupt_percent);
    int wait_cycles;
    int issued;
    int timeout;
    int stalled;
    issued = 0;
    stalled = 0;
    wait_cycles = $urandom_range(max_wait, 0);
    while (issued < count && stalled < 100) begin
      @(negedge clk);
      mac_in_valid = 1'b0;
      stalled++;
      if (credits > 0) begin
        if (wait_cycles == 0) begin
          offer_line(corrupt_percent);
          issued++;
          stalled = 0;
          wait_cycles = $urandom_range(max_wait, 0);
        end else begin
          wait_cycles--;
        end
      end
    end
    check(issued == count, "credits keep coming");
    @(negedge clk);
    mac_in_valid = 1'b0;
    timeout = 0;
    while ((received < sent || credits < 2) && timeout < 100) begin
      @(negedge clk);
      timeout++;
    end
    check(received == sent, "every line answered");
    check(credits == 2, "both credits returned");
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    mac_in_valid = 1'b0;
    @(negedge clk);
    @(negedge clk);
    quiet = 1'b1;
    for (int i = 2; i < length; i++) begin
      // offer lines while in reset, which must be ignored
      mac_in_valid = ($urandom_range(3, 0) == 0);
      line_data = random_line();
      @(negedge clk);
    end
    mac_in_valid = 1'b0;
    rst_n = 1'b1;
    received = 0;
    sent = 0;
    credits = 2;
  endtask

  // Tests

  task automatic test_prince_vectors();
    logic [63:0]  plain [5];
    logic [127:0] key [5];
    logic [63:0]  cipher [5];
    plain[0] = 64'h0000000000000000;
    key[0] = {64'h0000000000000000, 64'h0000000000000000};
    cipher[0] = 64'h818665aa0d02dfda;
    plain[1] = 64'hffffffffffffffff;
    key[1] = {64'h0000000000000000, 64'h0000000000000000};
    cipher[1] = 64'h604ae6ca03c20ada;
    plain[2] = 64'h0000000000000000;
    key[2] = {64'hffffffffffffffff, 64'h0000000000000000};
    cipher[2] = 64'h9fb51935fc3df524;
    plain[3] = 64'h0000000000000000;
    key[3] = {64'h0000000000000000, 64'hffffffffffffffff};
    cipher[3] = 64'h78a54cbe737bb7ef;
    plain[4] = 64'h0123456789abcdef;
    key[4] = {64'h0000000000000000, 64'hfedcba9876543210};
    cipher[4] = 64'hae25ad3ca8fa9ccf;

    $display("test: PRINCE reference against the published vectors");
    for (int v = 0; v < 5; v++) begin
      check(prince_reference(plain[v], key[v]) == cipher[v], $sformatf("reference vector %0d", v));
    end

    $display("test: koala_prince against the published vectors");
    for (int v = 0; v < 5; v++) begin
      for (int tamper = 0; tamper < 2; tamper++) begin
        run_prince(plain[v], key[v], cipher[v] ^ 64'(tamper), 5'(v), cipher[v], tamper == 0);
      end
    end
  endtask

  task automatic run_prince(input logic [63:0] plain, input logic [127:0] key, input logic [63:0] expected,
                            input logic [4:0] context_value, input logic [63:0] cipher, input bit match);
    int waited;
    @(negedge clk);
    prince_key = key;
    prince_plaintext = plain;
    prince_expected = expected;
    prince_context = context_value;
    prince_start = 1'b1;
    @(negedge clk);
    prince_start = 1'b0;
    prince_plaintext = random64();
    waited = 1;
    while (prince_valid !== 1'b1 && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    check(waited == PRINCE_LATENCY, "koala_prince latency");
    check(prince_result === cipher, $sformatf("koala_prince %h under %h gives %h", plain, key, prince_result));
    check(prince_match === match, "koala_prince tag compare");
    check(prince_result_context === context_value, "koala_prince context");
  endtask

  task automatic test_prince_random(input int count);
    logic [63:0] plain;
    logic [127:0] key;
    logic [63:0] cipher;
    $display("test: koala_prince against the reference, %0d random blocks", count);
    for (int i = 0; i < count; i++) begin
      plain = random64();
      key = {random64(), random64()};
      cipher = prince_reference(plain, key);
      run_prince(plain, key, (i % 2) ? random64() : cipher, 5'(i), cipher, (i % 2) == 0);
    end
  endtask

  logic [63:0] hash_expect [1024];
  int          hash_sent = 0;
  int          hash_checked = 0;

  // check each hash as it is flagged, in order
  always @(posedge clk) begin
    if (hash_done === 1'b1) begin
      check(hash_checked < hash_sent, "hash_valid without a line");
      check(hash_out === hash_expect[hash_checked], $sformatf("hash %0d: %h, expected %h", hash_checked, hash_out,
                                                             hash_expect[hash_checked]));
      hash_checked++;
    end
  end

  // drive lines of nine blocks, some back to back
  task automatic test_hash(input int lines);
    logic [63:0] key;
    logic [63:0] block;
    logic [63:0] sum;
    $display("test: koala_gf64_hash against a shift-and-add multiply, %0d lines", lines);
    key = 64'd0;
    for (int l = 0; l < lines; l++) begin
      // change the key only between lines, with the unit idle
      if (l % 10 == 0) begin
        @(negedge clk);
        hash_valid = 1'b0;
        hash_last = 1'b0;
        repeat (3) @(negedge clk);
        case (l / 10)
          0: key = 64'd1;
          1: key = {64{1'b1}};
          2: key = 64'h8000000000000000;
          3: key = 64'd0;
          default: key = random64();
        endcase
        hash_key = key;
      end
      sum = 64'd0;
      for (int b = 0; b < 9; b++) begin
        case ($urandom_range(7, 0))
          0: block = {64{1'b1}};
          1: block = 64'h8000000000000000 >> $urandom_range(63, 0);
          default: block = random64();
        endcase
        @(negedge clk);
        hash_valid = 1'b1;
        hash_last = (b == 8);
        hash_block = block;
        sum = gf_multiply(sum ^ block, key);
      end
      hash_expect[hash_sent] = sum;
      hash_sent++;
      // leave a gap after some lines
      if ($urandom_range(1, 0) == 0) begin
        @(negedge clk);
        hash_valid = 1'b0;
        hash_last = 1'b0;
        hash_block = random64();
        @(negedge clk);
        check(hash_done === 1'b1, "hash_valid two cycles after the last block");
      end
    end
    @(negedge clk);
    hash_valid = 1'b0;
    hash_last = 1'b0;
    repeat (4) @(negedge clk);
    check(hash_checked == hash_sent, "every line hashed");
  endtask

  task automatic test_single_lines();
    $display("test: koala_mac single lines from idle, latency %0d", LATENCY);
    measure_latency = 1'b1;
    for (int i = 0; i < 8; i++) begin
      run_stream(1, 0, 50);
    end
    measure_latency = 1'b0;
  endtask

  task automatic test_full_rate(input int count, input int max_wait);
    $display("test: koala_mac %0d lines at full rate, each sent up to %0d cycles after a credit", count, max_wait + 1);
    slow_intervals = 0;
    rate_armed = 1'b0;
    run_stream(count, max_wait, 25);
    check(slow_intervals == 0, $sformatf("one line every %0d cycles (%0d slower gaps)", RATE, slow_intervals));
  endtask

  task automatic test_resets();
    int gap;
    $display("test: koala_mac reset in each cycle of a line, then a line in the first allowed cycle");
    for (int offset = 0; offset < 24; offset++) begin
      // start two lines and reset part way through
      @(negedge clk);
      offer_line(0);
      @(negedge clk);
      offer_line(0);
      @(negedge clk);
      mac_in_valid = 1'b0;
      for (int i = 0; i < offset; i++) begin
        @(negedge clk);
      end
      apply_reset(16);
      @(negedge clk);
      quiet = 1'b0;
      measure_latency = 1'b1;
      offer_line(0);
      @(negedge clk);
      mac_in_valid = 1'b0;
      gap = 0;
      while (received < sent && gap < 40) begin
        @(negedge clk);
        gap++;
      end
      measure_latency = 1'b0;
      check(received == 1, $sformatf("line after a reset at offset %0d answered", offset));
      while (credits < 2 && gap < 60) begin
        @(negedge clk);
        gap++;
      end
      check(credits == 2, "credit returned after the reset");
    end

    $display("test: koala_mac ignores a line in the first cycle with rst_n high");
    apply_reset(16);
    quiet = 1'b0;
    mac_in_valid = 1'b1;
    @(negedge clk);
    mac_in_valid = 1'b0;
    for (int i = 0; i < 30; i++) begin
      @(negedge clk);
      check(mac_out_valid === 1'b0 && mac_in_credit === 1'b0, "no answer to a line offered during reset");
    end
  endtask

  initial begin
    hash_key = 64'd0;
    hash_block = 64'd0;
    prince_key = 128'd0;
    prince_plaintext = 64'd0;
    prince_expected = 64'd0;
    prince_context = 5'd0;
    key_hash = random64();
    key_cipher = {random64(), random64()};
    line_data = 512'd0;
    mac_in_addr = 33'd0;
    mac_in_counter = 64'd0;
    mac_in_ctx = 5'd0;

    // reset
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(mac_in_credit === 1'b0 && mac_out_valid === 1'b0, "control outputs known after reset");
    check(scan_out === 8'd0, "scan outputs tied low");

    test_prince_vectors();
    test_prince_random(100);
    test_hash(150);

    test_single_lines();
    test_full_rate(150, 0);
    test_full_rate(150, 7);

    $display("test: koala_mac under new keys");
    key_hash = random64();
    key_cipher = {random64(), random64()};
    test_full_rate(60, 2);
    key_hash = {64{1'b1}};
    key_cipher = {128{1'b1}};
    test_full_rate(30, 0);

    $display("test: koala_mac under test_mode, with its keys cleared");
    @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    test_full_rate(20, 0);
    @(negedge clk);
    test_mode = 1'b0;
    repeat (2) @(negedge clk);
    test_full_rate(20, 0);

    test_resets();

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
