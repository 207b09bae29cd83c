// Bench node, MAC and tree functions
`timescale 1ns/1ps

package koala_tb_pkg;

  import koala_pkg::*;

  typedef logic [511:0] line_t;
  typedef logic [32:0] address_t;
  typedef logic [63:0] word_t;
  typedef logic [127:0][7:0] minors_t;

  typedef struct packed {
    logic [55:0] major;
    logic [7:0] format;
    minors_t minors;
  } node_t;

  typedef struct {
    address_t region_base;
    address_t region_size;
    address_t tree_base;
    longint count [5];
    longint offset [5];
  } geometry_t;

  // increment results
  localparam int EVENT_KIND_NONE = 0;
  localparam int EVENT_KIND_TRANSITION = 1;
  localparam int EVENT_KIND_OVERFLOW = 2;

  // PRINCE constants, nibble i of a table at bits [4i+3:4i]
  localparam logic [63:0] PRINCE_SBOX = 64'h4D5E087619CA23FB;
  localparam logic [63:0] PRINCE_INVERSE_SBOX = 64'h1CE5046A98DF237B;
  localparam logic [63:0] PRINCE_ALPHA = 64'hC0AC29B7C97C50DD;
  localparam logic [63:0] PRINCE_ROUND_CONSTANT [6] = '{
    64'h0000000000000000,
    64'h13198A2E03707344,
    64'hA4093822299F31D0,
    64'h082EFA98EC4E6C89,
    64'h452821E638D01377,
    64'hBE5466CF34E90C6C
  };

  // GF(2^64) reduction by x^64 + x^4 + x^3 + x + 1
  localparam logic [63:0] GF_REDUCTION = 64'h1B;

  // PRINCE nibble 0 is the most significant
  function automatic logic [3:0] prince_nibble(input word_t state, input int index);
    return state[63 - 4 * index -: 4];
  endfunction

  function automatic word_t prince_substitute(input word_t state, input bit inverse);
    word_t result;
    logic [3:0] value;
    for (int index = 0; index < 16; index++) begin
      value = state[4 * index +: 4];
      if (inverse)
        result[4 * index +: 4] = PRINCE_INVERSE_SBOX[4 * value +: 4];
      else
        result[4 * index +: 4] = PRINCE_SBOX[4 * value +: 4];
    end
    return result;
  endfunction

  // M' is an involution built from the 16-bit blocks M0, M1, M1, M0
  function automatic word_t prince_m_prime(input word_t state);
    word_t result;
    int kind;
    int skip;
    logic value;
    for (int chunk = 0; chunk < 4; chunk++) begin
      kind = (chunk == 1 || chunk == 2) ? 1 : 0;
      for (int row = 0; row < 4; row++) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          skip = (3 - bit_index - row - kind) & 3;
          value = 1'b0;
          for (int column = 0; column < 4; column++)
            if (column != skip)
              value ^= prince_nibble(state, 4 * chunk + column)[bit_index];
          result[60 - 4 * (4 * chunk + row) + bit_index] = value;
        end
      end
    end
    return result;
  endfunction

  function automatic word_t prince_shift_rows(input word_t state, input bit inverse);
    word_t result;
    int source;
    for (int index = 0; index < 16; index++) begin
      if (inverse)
        source = (index - 4 * (index % 4) + 16) % 16;
      else
        source = (index + 4 * (index % 4)) % 16;
      result[63 - 4 * index -: 4] = prince_nibble(state, source);
    end
    return result;
  endfunction

  function automatic word_t prince_round_constant(input int round);
    if (round < 6)
      return PRINCE_ROUND_CONSTANT[round];
    return PRINCE_ROUND_CONSTANT[11 - round] ^ PRINCE_ALPHA;
  endfunction

  function automatic word_t prince_encrypt(input word_t plain, input word_t key0, input word_t key1);
    word_t state;
    word_t key0_prime;
    key0_prime = {key0[0], key0[63:1]} ^ {63'b0, key0[63]};

    // whitening and first constant
    state = plain ^ key0 ^ key1 ^ prince_round_constant(0);

    // forward rounds
    for (int round = 1; round <= 5; round++) begin
      state = prince_substitute(state, 1'b0);
      state = prince_m_prime(state);
      state = prince_shift_rows(state, 1'b0);
      state = state ^ prince_round_constant(round) ^ key1;
    end

    // middle layer
    state = prince_substitute(state, 1'b0);
    state = prince_m_prime(state);
    state = prince_substitute(state, 1'b1);

    // backward rounds
    for (int round = 6; round <= 10; round++) begin
      state = state ^ key1 ^ prince_round_constant(round);
      state = prince_shift_rows(state, 1'b1);
      state = prince_m_prime(state);
      state = prince_substitute(state, 1'b1);
    end

    // last constant and whitening
    state = state ^ prince_round_constant(11) ^ key1;
    return state ^ key0_prime;
  endfunction

  function automatic word_t gf_multiply(input word_t left, input word_t right);
    word_t product = '0;
    for (int index = 63; index >= 0; index--) begin
      product = {product[62:0], 1'b0} ^ (product[63] ? GF_REDUCTION : 64'h0);
      if (right[index])
        product ^= left;
    end
    return product;
  endfunction

  // Horner's rule over line words 1 to 7, the address and the parent counter
  function automatic word_t line_hash(input line_t line, input address_t address, input word_t counter,
                                      input word_t key_hash);
    word_t hash = '0;
    for (int block = 1; block <= 7; block++)
      hash = gf_multiply(hash ^ line[64 * block +: 64], key_hash);
    hash = gf_multiply(hash ^ {31'b0, address}, key_hash);
    hash = gf_multiply(hash ^ counter, key_hash);
    return hash;
  endfunction

  function automatic word_t line_mac(input line_t line, input address_t address, input word_t counter,
                                     input word_t key_hash, input logic [127:0] key_cipher);
    return prince_encrypt(line_hash(line, address, counter, key_hash), key_cipher[127:64], key_cipher[63:0]);
  endfunction

  // format capacity
  function automatic bit fits_uniform(input minors_t minors);
    for (int slot = 0; slot < 128; slot++)
      if (minors[slot] > 8'd7)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit fits_base_delta(input minors_t minors);
    logic [7:0] smallest;
    logic [7:0] largest;
    for (int group = 0; group < 16; group++) begin
      smallest = 8'hFF;
      largest = 8'h00;
      for (int member = 0; member < 8; member++) begin
        if (minors[8 * group + member] < smallest)
          smallest = minors[8 * group + member];
        if (minors[8 * group + member] > largest)
          largest = minors[8 * group + member];
      end
      if (largest - smallest > 8'd3)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int nonzero_count(input minors_t minors);
    int count = 0;
    for (int slot = 0; slot < 128; slot++)
      if (minors[slot] != 8'd0)
        count++;
    return count;
  endfunction

  function automatic bit fits_zero_compressed(input minors_t minors);
    return nonzero_count(minors) <= 32;
  endfunction

  function automatic bit fits_format(input minors_t minors, input logic [7:0] format);
    case (format)
      FORMAT_BASE_DELTA: return fits_base_delta(minors);
      FORMAT_ZERO_COMPRESSED: return fits_zero_compressed(minors);
      default: return fits_uniform(minors);
    endcase
  endfunction

  function automatic logic [383:0] encode_minors(input minors_t minors, input logic [7:0] format);
    logic [383:0] field = '0;
    logic [7:0] base;
    int position;
    case (format)
      FORMAT_BASE_DELTA: begin
        for (int group = 0; group < 16; group++) begin
          base = 8'hFF;
          for (int member = 0; member < 8; member++)
            if (minors[8 * group + member] < base)
              base = minors[8 * group + member];
          field[24 * group +: 8] = base;
          for (int member = 0; member < 8; member++)
            field[24 * group + 8 + 2 * member +: 2] = 2'(minors[8 * group + member] - base);
        end
      end
      FORMAT_ZERO_COMPRESSED: begin
        position = 0;
        for (int slot = 0; slot < 128; slot++) begin
          if (minors[slot] != 8'd0) begin
            field[slot] = 1'b1;
            if (position < 32)
              field[128 + 8 * position +: 8] = minors[slot];
            position++;
          end
        end
      end
      default: begin
        for (int slot = 0; slot < 128; slot++)
          field[3 * slot +: 3] = minors[slot][2:0];
      end
    endcase
    return field;
  endfunction

  function automatic line_t encode_node(input node_t node);
    line_t line = '0;
    line[119:64] = node.major;
    line[127:120] = node.format;
    line[511:128] = encode_minors(node.minors, node.format);
    return line;
  endfunction

  function automatic node_t decode_node(input line_t line);
    node_t node;
    logic [383:0] field;
    int position;
    field = line[511:128];
    node.major = line[119:64];
    node.format = line[127:120];
    node.minors = '0;
    case (node.format)
      FORMAT_BASE_DELTA: begin
        for (int group = 0; group < 16; group++)
          for (int member = 0; member < 8; member++)
            node.minors[8 * group + member] = field[24 * group +: 8] + 8'(field[24 * group + 8 + 2 * member +: 2]);
      end
      FORMAT_ZERO_COMPRESSED: begin
        position = 0;
        for (int slot = 0; slot < 128; slot++) begin
          if (field[slot]) begin
            if (position < 32)
              node.minors[slot] = field[128 + 8 * position +: 8];
            position++;
          end
        end
      end
      default: begin
        for (int slot = 0; slot < 128; slot++)
          node.minors[slot] = {5'b0, field[3 * slot +: 3]};
      end
    endcase
    return node;
  endfunction

  // a written node has a known tag and exactly the encoding of its own minors
  function automatic bit is_canonical(input line_t line);
    node_t node;
    if (line[127:120] > FORMAT_ZERO_COMPRESSED)
      return 1'b0;
    node = decode_node(line);
    if (!fits_format(node.minors, node.format))
      return 1'b0;
    return encode_node(node)[511:64] == line[511:64];
  endfunction

  function automatic node_t zero_node();
    node_t node;
    node.major = '0;
    node.format = FORMAT_UNIFORM;
    node.minors = '0;
    return node;
  endfunction

  function automatic word_t node_counter(input node_t node, input int slot);
    return {node.major, node.minors[slot]};
  endfunction

  // apply one update, re-encode on a transition, rebase on an overflow
  function automatic node_t increment_node(input node_t node, input int slot, output int event_kind);
    node_t next;
    next = node;
    event_kind = EVENT_KIND_NONE;
    if (node.minors[slot] != 8'd255) begin
      next.minors[slot] = node.minors[slot] + 8'd1;
      if (fits_format(next.minors, node.format))
        return next;
      event_kind = EVENT_KIND_TRANSITION;
      if (fits_uniform(next.minors))
        next.format = FORMAT_UNIFORM;
      else if (fits_base_delta(next.minors))
        next.format = FORMAT_BASE_DELTA;
      else if (fits_zero_compressed(next.minors))
        next.format = FORMAT_ZERO_COMPRESSED;
      else
        event_kind = EVENT_KIND_OVERFLOW;
    end else begin
      event_kind = EVENT_KIND_OVERFLOW;
    end
    if (event_kind == EVENT_KIND_OVERFLOW) begin
      next.major = node.major + 56'd1;
      next.format = FORMAT_UNIFORM;
      next.minors = '0;
      next.minors[slot] = 8'd1;
    end
    return next;
  endfunction

  // tree geometry
  function automatic geometry_t make_geometry(input address_t region_base, input address_t region_size,
                                              input address_t tree_base);
    geometry_t geometry;
    geometry.region_base = region_base;
    geometry.region_size = region_size;
    geometry.tree_base = tree_base;
    geometry.count[0] = longint'(region_size) >> 7;
    geometry.offset[0] = 0;
    for (int level = 1; level <= 4; level++) begin
      geometry.count[level] = (geometry.count[level - 1] + 127) / 128;
      geometry.offset[level] = geometry.offset[level - 1] + geometry.count[level - 1];
    end
    geometry.count[4] = 1;
    return geometry;
  endfunction

  function automatic address_t node_address(input geometry_t geometry, input int level, input longint index);
    return address_t'(longint'(geometry.tree_base) + geometry.offset[level] + index);
  endfunction

  function automatic bit in_region(input geometry_t geometry, input address_t address);
    return longint'(address) >= longint'(geometry.region_base)
        && longint'(address) < longint'(geometry.region_base) + longint'(geometry.region_size);
  endfunction

  function automatic longint leaf_of(input geometry_t geometry, input address_t address);
    return (longint'(address) - longint'(geometry.region_base)) >> 7;
  endfunction

  function automatic int slot_of(input geometry_t geometry, input address_t address);
    return int'((longint'(address) - longint'(geometry.region_base)) & 127);
  endfunction

  function automatic address_t line_address(input geometry_t geometry, input longint leaf, input int slot);
    return address_t'(longint'(geometry.region_base) + leaf * 128 + longint'(slot));
  endfunction

  // level and index of a node line address, or level -1
  function automatic void locate_node(input geometry_t geometry, input address_t address, output int level,
                                      output longint index);
    longint distance;
    distance = (longint'(address) - longint'(geometry.tree_base)) & 64'h1_FFFF_FFFF;
    level = -1;
    index = 0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (distance >= geometry.offset[candidate]
          && distance < geometry.offset[candidate] + geometry.count[candidate]) begin
        level = candidate;
        index = distance - geometry.offset[candidate];
        return;
      end
    end
  endfunction

  function automatic int node_key(input int level, input longint index);
    return (level << 26) | int'(index);
  endfunction

  function automatic logic [7:0] node_hash(input int level, input longint index);
    return 8'(index) ^ level_hash(3'(level));
  endfunction

  // bench clock period and error count, used by every bench module
  real clock_period_ns = 1.111;
  int error_count = 0;

  function automatic void bench_error(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // memory behind the east ports, read and written by the memory model and the reference
  line_t memory_lines [address_t];

  // a line never written reads as a pattern of its address, so its MAC does not match
  function automatic line_t unwritten_line(input address_t address);
    line_t line;
    for (int word = 0; word < 8; word++)
      line[64 * word +: 64] = {address[31:0], 32'(word)} ^ (64'h9E3779B97F4A7C15 * 64'(word + 1));
    return line;
  endfunction

  function automatic line_t memory_read(input address_t address);
    if (memory_lines.exists(address))
      return memory_lines[address];
    return unwritten_line(address);
  endfunction

  function automatic void memory_write(input address_t address, input line_t line);
    memory_lines[address] = line;
  endfunction

  // key of the channel's stand-in cipher
  logic [127:0] channel_key = '0;

  function automatic word_t channel_mix(input word_t value);
    word_t mixed;
    mixed = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // Each step is a bijection, so two counters of one line never give the same stream.
  function automatic logic [447:0] channel_stream(input address_t address, input word_t counter);
    logic [447:0] stream;
    word_t seed;
    seed = channel_mix(channel_key[63:0] ^ counter);
    seed = channel_mix(seed ^ {31'b0, address} ^ channel_key[127:64]);
    for (int word = 0; word < 7; word++)
      stream[64 * word +: 64] = channel_mix(seed + 64'h9E3779B97F4A7C15 * 64'(word + 1));
    return stream;
  endfunction

  // encrypt or decrypt line bits [511:64], since bits [63:0] hold the MAC
  function automatic logic [447:0] channel_cipher(input logic [447:0] payload, input address_t address,
                                                  input word_t counter);
    return payload ^ channel_stream(address, counter);
  endfunction

  function automatic logic [447:0] channel_reencrypt(input logic [447:0] payload, input address_t address,
                                                     input word_t old_counter, input word_t new_counter);
    return channel_cipher(channel_cipher(payload, address, old_counter), address, new_counter);
  endfunction

endpackage
