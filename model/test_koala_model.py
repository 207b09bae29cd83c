"""Koala-MIE reference model tests"""

import os
import random
import subprocess
import sys

import pytest

import koala_model as km

K_HASH = 0x3C6EF372FE94F82B
K_CIPHER = 0xA54FF53A5F1D36F1_510E527FADE682D1
MASK64 = km.MASK64

# small region whose tree wraps at the top of the address space
REGION_BASE = 0x000040000
REGION_SIZE = 4 * 128
TREE_BASE = (1 << 33) - 3


def random_minors(fmt, rng):
    if fmt == km.UNIFORM:
        return tuple(rng.randrange(8) for _ in range(km.MINORS))
    if fmt == km.BASE_DELTA:
        minors = []
        for _ in range(km.GROUPS):
            base = rng.randrange(253)
            minors += [base + rng.randrange(4) for _ in range(km.GROUP_SIZE)]
        return tuple(minors)
    minors = [0] * km.MINORS
    for slot in rng.sample(range(km.MINORS), rng.randrange(km.ZERO_SLOTS + 1)):
        minors[slot] = rng.randrange(1, 256)
    return tuple(minors)


def make_engine():
    engine = km.KoalaEngine()
    assert engine.configure(REGION_BASE, REGION_SIZE, TREE_BASE, K_HASH, K_CIPHER)
    return engine


def line_address(leaf, slot):
    return REGION_BASE + 128 * leaf + slot


def flip(engine, address, bit):
    engine.memory[address] ^= 1 << bit


# Minor formats

@pytest.mark.parametrize("fmt", [km.UNIFORM, km.BASE_DELTA, km.ZERO_COMPRESSED])
def test_format_round_trip(fmt):
    rng = random.Random(100 + fmt)
    for _ in range(200):
        minors = random_minors(fmt, rng)
        assert km.fits(fmt, minors)
        field = km.encode_minors(fmt, minors)
        assert field < (1 << km.MINOR_FIELD_BITS)
        assert km.decode_minors(fmt, field) == minors
        slot = rng.randrange(km.MINORS)
        assert km.decode_minor(fmt, field, slot) == minors[slot]
        node = km.Node(rng.randrange(1 << 56), fmt, minors)
        mac = rng.randrange(1 << 64)
        line = node.line(mac)
        assert km.unpack_line(line) == (mac, node.major, fmt, field)
        assert km.Node.from_line(line) == node
        assert km.encode_minors(fmt, km.decode_minors(fmt, field)) == field


def test_encodings_are_canonical():
    rng = random.Random(7)
    for _ in range(100):
        minors = random_minors(km.ZERO_COMPRESSED, rng)
        field = km.encode_minors(km.ZERO_COMPRESSED, minors)
        nonzero = sum(1 for m in minors if m)
        assert (field & ((1 << 128) - 1)).bit_count() == nonzero
        assert field >> (128 + 8 * nonzero) == 0

        minors = random_minors(km.BASE_DELTA, rng)
        field = km.encode_minors(km.BASE_DELTA, minors)
        for group in range(km.GROUPS):
            deltas = [(field >> (24 * group + 8 + 2 * j)) & 3 for j in range(km.GROUP_SIZE)]
            assert min(deltas) == 0


def test_field_positions():
    minors = [0] * km.MINORS
    minors[1] = 5
    assert km.encode_minors(km.UNIFORM, minors) == 5 << 3

    minors = [0] * 8 + [4, 7, 4, 4, 4, 4, 4, 4] + [0] * 112
    assert km.encode_minors(km.BASE_DELTA, minors) == (4 << 24) | (3 << 34)

    minors = [0] * km.MINORS
    minors[1], minors[9], minors[10] = 5, 7, 4
    field = km.encode_minors(km.ZERO_COMPRESSED, minors)
    assert field == (1 << 1) | (1 << 9) | (1 << 10) | (5 << 128) | (7 << 136) | (4 << 144)


def test_fit_checks():
    assert km.fits_uniform([7] * 128)
    assert not km.fits_uniform([8] + [0] * 127)
    assert km.fits_base_delta([200, 203] + [201] * 6 + [0] * 120)
    assert not km.fits_base_delta([200, 204] + [200] * 6 + [0] * 120)
    assert km.fits_zero_compressed([255] * 32 + [0] * 96)
    assert not km.fits_zero_compressed([1] * 33 + [0] * 95)
    assert not km.fits_zero_compressed([256] + [0] * 127)
    assert not km.fits_base_delta([256] * 8 + [0] * 120)


def test_densest_format_order():
    assert km.densest_format([3] * 128) == km.UNIFORM
    assert km.densest_format([100] * 128) == km.BASE_DELTA
    assert km.densest_format([9] + [0] * 127) == km.ZERO_COMPRESSED
    assert km.densest_format([9] + [1] * 127) is None
    assert km.densest_format([256] + [0] * 127) is None


def test_unknown_tag_decodes_uniform():
    field = km.encode_minors(km.UNIFORM, [i % 8 for i in range(128)])
    line = km.pack_line(0, 1, 0x7F, field)
    assert km.Node.from_line(line).fmt == km.UNIFORM
    assert km.decode_minor(3, field, 13) == 5


def node_with(fmt, values, major=0):
    minors = [0] * km.MINORS
    for slot, value in values.items():
        minors[slot] = value
    return km.Node(major, fmt, tuple(minors))


TRANSITIONS = [
    ("uniform to base-plus-delta", km.Node(0, km.UNIFORM, (7,) + (5,) * 127), 0, km.BASE_DELTA),
    ("uniform to zero-compressed", node_with(km.UNIFORM, {0: 7}), 0, km.ZERO_COMPRESSED),
    ("base-plus-delta to zero-compressed", node_with(km.BASE_DELTA, {0: 8, **{i: 5 for i in range(1, 8)}}), 0, km.ZERO_COMPRESSED),
]


@pytest.mark.parametrize("name,node,slot,target", TRANSITIONS, ids=[t[0] for t in TRANSITIONS])
def test_transition(name, node, slot, target):
    assert km.fits(node.fmt, node.minors)
    result = km.increment(node, slot)
    assert result.event == km.EVENT_TRANSITION
    assert result.node.fmt == target
    assert result.node.major == node.major
    assert result.node.minors[slot] == node.minors[slot] + 1
    assert result.counter == km.make_counter(node.major, node.minors[slot] + 1)
    assert km.Node.from_line(result.node.line()) == result.node


def test_format_kept_while_it_fits():
    node = node_with(km.BASE_DELTA, {i: 40 for i in range(8)})
    result = km.increment(node, 3)
    assert (result.event, result.node.fmt, result.counter) == (km.EVENT_NONE, km.BASE_DELTA, 41)

    # A zero-compressed line stays so even when a denser format would now hold.
    node = node_with(km.ZERO_COMPRESSED, {0: 4, 1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1})
    assert not km.fits_base_delta(node.minors)
    result = km.increment(node, 7)
    assert km.fits_uniform(result.node.minors)
    assert (result.event, result.node.fmt) == (km.EVENT_NONE, km.ZERO_COMPRESSED)


def check_overflow(node, slot):
    result = km.increment(node, slot)
    assert result.event == km.EVENT_OVERFLOW
    assert result.node.fmt == km.UNIFORM
    assert result.node.major == node.major + 1
    assert result.node.minors == tuple(1 if i == slot else 0 for i in range(km.MINORS))
    assert result.counter == ((node.major + 1) << 8) | 1


def test_overflow_by_value():
    check_overflow(node_with(km.ZERO_COMPRESSED, {3: 255, 70: 12}, major=0x1234), 3)
    check_overflow(km.Node(9, km.BASE_DELTA, (255,) * 8 + (0,) * 120), 5)


def test_overflow_by_thirty_third_nonzero():
    node = node_with(km.ZERO_COMPRESSED, {0: 100, **{i: 1 for i in range(1, 32)}}, major=77)
    check_overflow(node, 40)
    check_overflow(km.Node(4, km.UNIFORM, (7,) + (1,) * 127), 0)


def test_major_wraps():
    node = node_with(km.ZERO_COMPRESSED, {0: 255}, major=km.MAJOR_MASK)
    assert km.increment(node, 0).counter == 1


# GF(2^64) hash

def test_gf64_small_products():
    assert km.gf64_multiply(1 << 63, 2) == 0x1B
    assert km.gf64_multiply((1 << 63) | 1, 4) == 0x32
    assert km.gf64_multiply(0xDEADBEEF, 1) == 0xDEADBEEF
    assert km.gf64_multiply(0xDEADBEEF, 0) == 0


def test_gf64_field_laws():
    rng = random.Random(3)
    for _ in range(50):
        a, b, c = (rng.randrange(1 << 64) for _ in range(3))
        assert km.gf64_multiply(a, b) == km.gf64_multiply(b, a)
        assert km.gf64_multiply(a, b ^ c) == km.gf64_multiply(a, b) ^ km.gf64_multiply(a, c)
        assert km.gf64_multiply(km.gf64_multiply(a, b), c) == km.gf64_multiply(a, km.gf64_multiply(b, c))


def test_hash_hand_case():
    # With k = x, block b1 = x^63 gives x^72 = x^12 + x^11 + x^9 + x^8, b8 = 1 gives x^2 and b9 = 1 gives x.
    line = (1 << 127) | 0xFFFF_FFFF_FFFF_FFFF
    assert km.line_hash(2, line, 0, 0) == 0x1B00
    assert km.line_hash(2, line, 1, 1) == 0x1B06
    assert km.hash_blocks(line, (1 << 40) - 1, 5)[7:] == [km.ADDR_MASK, 5]


def test_hash_matches_power_sum():
    rng = random.Random(11)
    key = rng.randrange(1 << 64)
    line = rng.randrange(1 << 512)
    blocks = km.hash_blocks(line, 0x1ABCDEF01, 0x1122334455667788)
    power = key
    expected = 0
    for block in reversed(blocks):
        expected ^= km.gf64_multiply(block, power)
        power = km.gf64_multiply(power, key)
    assert km.line_hash(key, line, 0x1ABCDEF01, 0x1122334455667788) == expected


def test_hash_linearity():
    rng = random.Random(5)
    key = rng.randrange(1 << 64)
    for _ in range(20):
        line_a, line_b = rng.randrange(1 << 512), rng.randrange(1 << 512)
        address_a, address_b = rng.randrange(1 << 33), rng.randrange(1 << 33)
        counter_a, counter_b = rng.randrange(1 << 64), rng.randrange(1 << 64)
        combined = km.line_hash(key, line_a ^ line_b, address_a ^ address_b, counter_a ^ counter_b)
        assert combined == km.line_hash(key, line_a, address_a, counter_a) ^ km.line_hash(key, line_b, address_b, counter_b)


# PRINCE test vectors from Borghoff et al., appendix A
PRINCE_VECTORS = [
    (0x0000000000000000, 0x0000000000000000, 0x0000000000000000, 0x818665AA0D02DFDA),
    (0xFFFFFFFFFFFFFFFF, 0x0000000000000000, 0x0000000000000000, 0x604AE6CA03C20ADA),
    (0x0000000000000000, 0xFFFFFFFFFFFFFFFF, 0x0000000000000000, 0x9FB51935FC3DF524),
    (0x0000000000000000, 0x0000000000000000, 0xFFFFFFFFFFFFFFFF, 0x78A54CBE737BB7EF),
    (0x0123456789ABCDEF, 0x0000000000000000, 0xFEDCBA9876543210, 0xAE25AD3CA8FA9CCF),
]


@pytest.mark.parametrize("plaintext,k0,k1,ciphertext", PRINCE_VECTORS, ids=[f"{v[3]:016x}" for v in PRINCE_VECTORS])
def test_prince_vectors(plaintext, k0, k1, ciphertext):
    assert km.prince_encrypt(plaintext, k0, k1) == ciphertext


def test_mac_key_halves():
    # With k_hash = 1 the hash is the XOR of the blocks, so one PRINCE vector passes straight through.
    line = 0x0123456789ABCDEF << 64 | 0x5555
    assert km.line_hash(1, line, 0, 0) == 0x0123456789ABCDEF
    assert km.compute_mac(1, 0xFEDCBA9876543210, line, 0, 0) == 0xAE25AD3CA8FA9CCF
    sealed = km.seal(1, 0xFEDCBA9876543210, line, 0, 0)
    assert sealed == (line & ~MASK64) | 0xAE25AD3CA8FA9CCF
    assert km.mac_matches(1, 0xFEDCBA9876543210, sealed, 0, 0)
    assert not km.mac_matches(1, 0xFEDCBA9876543210, sealed, 0, 1)


# Tree addressing

def test_level_hash_and_root():
    assert [km.level_hash(level, 0) for level in range(5)] == [0x00, 0x47, 0x8E, 0xD5, 0x1C]
    assert km.bank_set_tag(4, 0) == (km.ROOT_BANK, km.ROOT_SET, 4 << 18)


def test_small_region_addressing():
    tree = km.Tree(region_base=0x1000, region_size=128 * 300, tree_base=0x100000000)
    assert tree.counts() == (300, 3, 1, 1, 1)
    assert tree.offsets() == (0, 300, 303, 304)

    addr = 0x1000 + 128 * 257 + 5
    assert tree.contains(addr)
    assert tree.leaf_index(addr) == 257
    assert tree.path(addr) == [(0, 257, 5), (1, 2, 1), (2, 0, 2), (3, 0, 0), (4, 0, 0)]
    assert [tree.node_address(level, index) for level, index, _ in tree.path(addr)[:4]] == [
        0x100000101, 0x10000012E, 0x10000012F, 0x100000130]

    assert km.bank_set_tag(0, 257) == (1, 0, 1)
    assert km.bank_set_tag(1, 2) == (1, 17, 1 << 18)
    assert km.bank_set_tag(3, 0) == (1, 53, 3 << 18)

    assert not tree.contains(0x0FFF)
    assert tree.contains(0x1000 + 128 * 300 - 1)
    assert not tree.contains(0x1000 + 128 * 300)

    # The last level 1 node has 44 children.
    children = tree.children(1, 2)
    assert len(children) == 44
    assert children[-1] == (43, tree.node_address(0, 299))
    assert tree.children(0, 3)[127] == (127, 0x1000 + 3 * 128 + 127)


def test_full_region_counts():
    tree = km.Tree(region_base=0, region_size=(1 << 33) - 128, tree_base=0)
    assert tree.counts() == ((1 << 26) - 1, 1 << 19, 1 << 12, 32, 1)
    addr = (1 << 33) - 1 - 128
    assert tree.path(addr)[3] == (3, 31, 127)
    assert tree.path(addr)[4] == (4, 0, 31)


def test_node_address_wraps():
    tree = km.Tree(REGION_BASE, REGION_SIZE, TREE_BASE)
    assert [tree.node_address(0, i) for i in range(4)] == [(1 << 33) - 3, (1 << 33) - 2, (1 << 33) - 1, 0]
    assert [tree.node_address(level, 0) for level in (1, 2, 3)] == [1, 2, 3]


# Engine

def test_init_writes_every_node():
    engine = make_engine()
    tree = engine.tree
    zero_line = km.Node().line()
    assert len(engine.memory) == 7
    for level, count in enumerate(tree.counts()[:4]):
        for index in range(count):
            address = tree.node_address(level, index)
            assert engine.memory[address] == km.seal(K_HASH, K_CIPHER, zero_line, address, 0)
    assert engine.root == km.Node()


def test_fresh_tree_verifies():
    engine = make_engine()
    for leaf in range(4):
        for slot in (0, 77, 127):
            assert engine.verify(line_address(leaf, slot)) == (0, False)


def test_updates_count_up():
    engine = make_engine()
    addr = line_address(1, 9)
    assert [engine.update(addr).value for _ in range(3)] == [1, 2, 3]
    assert engine.verify(addr) == (3, False)
    assert engine.verify(line_address(1, 10)) == (0, False)
    assert engine.verify(line_address(2, 9)) == (0, False)
    assert engine.read_node(1, 0).minors[1] == 3


def test_region_and_enable_rules():
    engine = km.KoalaEngine()
    assert engine.verify(REGION_BASE) == km.FAILED

    # hold off INIT until both keys are whole
    engine.write_register(km.REG_REGION_SIZE_LO, REGION_SIZE | 0x7F)
    engine.write_register(km.REG_TREE_BASE_LO, TREE_BASE & 0xFFFFFFFF)
    engine.write_register(km.REG_TREE_BASE_HI, TREE_BASE >> 32)
    assert engine.read_register(km.REG_REGION_SIZE_LO) == (REGION_SIZE, "OKAY")
    engine.write_register(km.REG_KEY_HASH[0], 1)
    engine.write_register(km.REG_KEY_HASH[1], 2)
    for offset in km.REG_KEY_CIPHER[:3]:
        engine.write_register(offset, 3)
    assert engine.read_register(km.REG_STATUS) == (0b0100, "OKAY")
    engine.write_register(km.REG_CTRL, 1)
    assert not engine.enabled
    engine.write_register(km.REG_KEY_CIPHER[3], 4)
    assert engine.read_register(km.REG_STATUS) == (0b1100, "OKAY")
    engine.write_register(km.REG_CTRL, 1)
    assert engine.read_register(km.REG_STATUS) == (0b0001, "OKAY")
    assert engine.k_hash == (2 << 32) | 1

    # keep the core copy while enabled
    engine.write_register(km.REG_REGION_SIZE_LO, 2 * REGION_SIZE)
    assert engine.verify(REGION_SIZE + 5) == km.FAILED
    assert engine.verify(REGION_SIZE - 1) == (0, False)

    # end the protected contents on a core reset
    engine.update(3)
    engine.reset_core()
    assert engine.verify(3) == km.FAILED
    assert engine.read_register(km.REG_STATUS) == (0, "OKAY")
    assert engine.configure(0, REGION_SIZE, TREE_BASE, K_HASH, K_CIPHER)
    assert engine.verify(3) == (0, False)

    # keep the engine running through an AXI reset
    engine.reset_axi()
    assert engine.read_register(km.REG_REGION_SIZE_LO) == (0, "OKAY")
    assert engine.update(3) == (1, False)


def test_test_mode_clears_keys():
    engine = make_engine()
    assert engine.verify(line_address(0, 0)) == (0, False)

    # clear the keys and stop the engine
    engine.enter_test_mode()
    assert (engine.k_hash, engine.k_cipher, engine.key_hash, engine.key_cipher) == (0, 0, 0, 0)
    assert engine.verify(line_address(0, 0)) == km.FAILED

    # take INIT again only after a core reset and both keys
    engine.reset_core()
    engine.write_register(km.REG_CTRL, 1)
    assert not engine.enabled
    assert engine.configure(REGION_BASE, REGION_SIZE, TREE_BASE, K_HASH, K_CIPHER)
    assert engine.verify(line_address(0, 0)) == (0, False)


def test_register_map():
    engine = km.KoalaEngine()
    assert engine.read_register(km.REG_ID) == (0x4B4D4945, "OKAY")
    assert engine.write_register(0x100, 1) == "SLVERR"
    assert engine.read_register(0x100)[1] == "SLVERR"
    engine.write_register(km.REG_TREE_BASE_LO, 0x11223344)
    engine.write_register(km.REG_TREE_BASE_LO, 0xAABBCCDD, strobe=0b0101)
    assert engine.read_register(km.REG_TREE_BASE_LO) == (0x11BB33DD, "OKAY")
    engine.write_register(km.REG_TREE_BASE_HI, 0xFFFFFFFF)
    assert engine.read_register(km.REG_TREE_BASE_HI) == (1, "OKAY")
    engine.write_register(km.REG_KEY_CIPHER[1], 0x12345678)
    assert engine.read_register(km.REG_KEY_CIPHER[1]) == (0, "OKAY")
    assert engine.read_register(km.REG_CTRL) == (0, "OKAY")
    assert engine.read_register(km.REG_MISS_COUNT) == (None, "OKAY")


def test_completion_counts():
    engine = make_engine()
    engine.verify(line_address(0, 0))
    engine.update(line_address(0, 0))
    engine.update(REGION_BASE - 1)
    assert engine.read_register(km.REG_VERIFY_COUNT)[0] == 1
    assert engine.read_register(km.REG_UPDATE_COUNT)[0] == 2
    assert engine.read_register(km.REG_FAIL_COUNT)[0] == 1


@pytest.mark.parametrize("level", [0, 1, 2, 3])
@pytest.mark.parametrize("bit", [5, 70, 300])
def test_tamper_fails(level, bit):
    engine = make_engine()
    engine.update(line_address(0, 1))
    flip(engine, engine.tree.node_address(level, 0), bit)
    before = dict(engine.memory)
    root = engine.root

    assert engine.verify(line_address(0, 1)) == km.FAILED
    assert engine.update(line_address(0, 1)) == km.FAILED
    assert engine.memory == before
    assert engine.root == root
    if level == 0:
        assert engine.verify(line_address(1, 1)) == (0, False)


def test_replay_of_old_node_line_fails():
    engine = make_engine()
    addr = line_address(2, 30)
    leaf_address = engine.tree.node_address(0, 2)
    engine.update(addr)
    old_leaf = engine.memory[leaf_address]
    engine.update(addr)
    engine.memory[leaf_address] = old_leaf
    assert engine.verify(addr) == km.FAILED


def test_replay_of_whole_tree_fails():
    engine = make_engine()
    addr = line_address(3, 0)
    snapshot = dict(engine.memory)
    engine.update(addr)
    engine.memory.clear()
    engine.memory.update(snapshot)
    assert engine.verify(addr) == km.FAILED


def test_data_line_mac():
    engine = make_engine()
    addr = line_address(1, 64)
    assert engine.write_data(addr, 0xABCDEF << 100) == (1, False)
    assert engine.data_matches(addr)
    engine.update(addr)
    assert not engine.data_matches(addr)


def test_leaf_overflow_remacs_protected_lines():
    engine = make_engine()
    leaf = node_with(km.ZERO_COMPRESSED, {5: 255, 6: 3, 8: 17}, major=7)
    engine.install_node(0, 2, leaf)

    # write children under their present counters, one of them tampered
    for slot in (5, 6, 7, 8):
        addr = line_address(2, slot)
        engine.memory[addr] = km.seal(K_HASH, K_CIPHER, (slot + 1) << 300, addr, leaf.counter(slot))
    flip(engine, line_address(2, 8), 400)
    before = dict(engine.memory)

    assert engine.update(line_address(2, 5)) == ((8 << 8) | 1, False)
    assert engine.data_matches(line_address(2, 6))
    assert engine.data_matches(line_address(2, 7))
    assert not engine.data_matches(line_address(2, 8))
    assert engine.memory[line_address(2, 8)] == before[line_address(2, 8)]
    assert engine.memory[line_address(2, 5)] == before[line_address(2, 5)]
    assert engine.verify(line_address(2, 6)) == (8 << 8, False)
    assert engine.memory[line_address(2, 6)] >> 64 == before[line_address(2, 6)] >> 64


def test_node_overflow_remacs_children():
    engine = make_engine()
    engine.install_node(1, 0, node_with(km.ZERO_COMPRESSED, {0: 255, 1: 4, 2: 9}, major=3))
    for index in range(4):
        engine.install_node(0, index, km.Node(index, km.UNIFORM, (index,) * 128))
    flip(engine, engine.tree.node_address(0, 2), 200)
    tampered = engine.memory[engine.tree.node_address(0, 2)]

    assert engine.update(line_address(0, 0)) == (1, False)
    assert engine.read_node(1, 0) == node_with(km.UNIFORM, {0: 1}, major=4)
    assert engine.verify(line_address(1, 3)) == ((1 << 8) | 1, False)
    assert engine.verify(line_address(3, 3)) == ((3 << 8) | 3, False)
    assert engine.verify(line_address(2, 3)) == km.FAILED
    assert engine.memory[engine.tree.node_address(0, 2)] == tampered
    assert engine.verify(line_address(0, 0)) == (1, False)


def test_overflow_through_updates():
    engine = make_engine()
    sibling = line_address(0, 1)
    addr = line_address(0, 0)
    engine.write_data(sibling, 0x5A5A << 64)
    values = [engine.update(addr).value for _ in range(256)]
    assert values[:255] == list(range(1, 256))
    assert values[255] == (1 << 8) | 1
    assert engine.verify(sibling) == (1 << 8, False)
    assert engine.data_matches(sibling)

    # every level above has taken 257 increments on one slot, so each overflowed once
    for level in (1, 2, 3, 4):
        assert engine.read_node(level, 0).major == 1
    for leaf in (1, 2, 3):
        assert engine.verify(line_address(leaf, 0)) == (0, False)


# Command line

def test_vectors_command(tmp_path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "koala_model.py")
    result = subprocess.run([sys.executable, script, "vectors"], cwd=tmp_path, capture_output=True, text=True,
                            env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"), check=False)
    assert result.returncode == 0, result.stderr
    assert "ct=818665aa0d02dfda" in result.stdout
    assert "event=overflow" in result.stdout
    assert list(tmp_path.iterdir()) == []


def test_zero_compressed_line_overflows_where_base_delta_would_hold():
    # minor 0 went to 8 from uniform, so the line is zero-compressed; 31 more
    # minors of group 1..4 become nonzero and minor 0's group mates catch up
    minors = [0] * km.MINORS
    minors[0] = 8
    for slot in range(1, 8):
        minors[slot] = 6
    for slot in range(8, 32):
        minors[slot] = 1
    node = km.Node(0, km.ZERO_COMPRESSED, tuple(minors))
    assert km.fits_zero_compressed(minors)
    result = km.increment(node, 40)
    grown = list(minors)
    grown[40] = 1
    assert km.fits_base_delta(grown)
    assert result.event == km.EVENT_OVERFLOW
    assert result.counter == (1 << 8) | 1
