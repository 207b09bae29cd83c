"""Koala-MIE reference model"""

import sys
from dataclasses import dataclass
from functools import lru_cache
from typing import NamedTuple

# field widths and masks
LINE_BITS = 512
ADDR_BITS = 33
MAJOR_BITS = 56
MASK64 = (1 << 64) - 1
ADDR_MASK = (1 << ADDR_BITS) - 1
LINE_MASK = (1 << LINE_BITS) - 1
MAJOR_MASK = (1 << MAJOR_BITS) - 1
MINOR_FIELD_BITS = 384

# tree shape
MINORS = 128
MINOR_MAX = 255
GROUPS = 16
GROUP_SIZE = 8
ZERO_SLOTS = 32
MEMORY_LEVELS = 4
ROOT_LEVEL = 4
ROOT_BANK = 0
ROOT_SET = 7

# format tags
UNIFORM = 0
BASE_DELTA = 1
ZERO_COMPRESSED = 2
FORMAT_NAMES = {UNIFORM: "uniform", BASE_DELTA: "base-plus-delta", ZERO_COMPRESSED: "zero-compressed"}

# update events, as on rsp_event
EVENT_NONE = 0
EVENT_TRANSITION = 1
EVENT_OVERFLOW = 2
EVENT_NAMES = {EVENT_NONE: "none", EVENT_TRANSITION: "transition", EVENT_OVERFLOW: "overflow"}

# GF(2^64) reduction, x^64 + x^4 + x^3 + x + 1
GF_POLY = (1 << 64) | 0x1B


# Minor formats

def format_of(tag):
    return tag if tag in (UNIFORM, BASE_DELTA, ZERO_COMPRESSED) else UNIFORM


def _groups(minors):
    return [minors[GROUP_SIZE * g:GROUP_SIZE * (g + 1)] for g in range(GROUPS)]


def fits_uniform(minors):
    return all(0 <= m <= 7 for m in minors)


def fits_base_delta(minors):
    if not all(0 <= m <= MINOR_MAX for m in minors):
        return False
    return all(max(group) - min(group) <= 3 for group in _groups(minors))


def fits_zero_compressed(minors):
    if not all(0 <= m <= MINOR_MAX for m in minors):
        return False
    return sum(1 for m in minors if m) <= ZERO_SLOTS


def fits(fmt, minors):
    check = {UNIFORM: fits_uniform, BASE_DELTA: fits_base_delta, ZERO_COMPRESSED: fits_zero_compressed}
    return len(minors) == MINORS and check[fmt](minors)


def densest_format(minors):
    for fmt in (UNIFORM, BASE_DELTA, ZERO_COMPRESSED):
        if fits(fmt, minors):
            return fmt
    return None


def encode_minors(fmt, minors):
    if not fits(fmt, minors):
        raise ValueError(f"minors do not fit the {FORMAT_NAMES[fmt]} format")
    field = 0

    if fmt == UNIFORM:
        for i, m in enumerate(minors):
            field |= m << (3 * i)
        return field

    if fmt == BASE_DELTA:
        for g, group in enumerate(_groups(minors)):
            base = min(group)
            field |= base << (24 * g)
            for j, m in enumerate(group):
                field |= (m - base) << (24 * g + 8 + 2 * j)
        return field

    rank = 0
    for i, m in enumerate(minors):
        if m:
            field |= 1 << i
            field |= m << (128 + 8 * rank)
            rank += 1
    return field


def decode_minor(tag, field, slot):
    fmt = format_of(tag)

    if fmt == UNIFORM:
        return (field >> (3 * slot)) & 0x7

    if fmt == BASE_DELTA:
        group, j = divmod(slot, GROUP_SIZE)
        base = (field >> (24 * group)) & 0xFF
        delta = (field >> (24 * group + 8 + 2 * j)) & 0x3
        return (base + delta) & 0xFF

    # A map with more than 32 bits set cannot come from the encoder, so a rank past the last slot reads 0.
    nonzero_map = field & ((1 << MINORS) - 1)
    if not (nonzero_map >> slot) & 1:
        return 0
    rank = (nonzero_map & ((1 << slot) - 1)).bit_count()
    if rank >= ZERO_SLOTS:
        return 0
    return (field >> (128 + 8 * rank)) & 0xFF


def decode_minors(tag, field):
    return tuple(decode_minor(tag, field, slot) for slot in range(MINORS))


# Node line

def make_counter(major, minor):
    return ((major & MAJOR_MASK) << 8) | (minor & 0xFF)


def pack_line(mac, major, tag, field):
    return (mac & MASK64) | ((major & MAJOR_MASK) << 64) | ((tag & 0xFF) << 120) | ((field & ((1 << MINOR_FIELD_BITS) - 1)) << 128)


def unpack_line(line):
    mac = line & MASK64
    major = (line >> 64) & MAJOR_MASK
    tag = (line >> 120) & 0xFF
    field = line >> 128
    return mac, major, tag, field


@dataclass(frozen=True)
class Node:
    major: int = 0
    fmt: int = UNIFORM
    minors: tuple = (0,) * MINORS

    @classmethod
    def from_line(cls, line):
        _, major, tag, field = unpack_line(line)
        return cls(major, format_of(tag), decode_minors(tag, field))

    def line(self, mac=0):
        return pack_line(mac, self.major, self.fmt, encode_minors(self.fmt, self.minors))

    def counter(self, slot):
        return make_counter(self.major, self.minors[slot])


class UpdateResult(NamedTuple):
    node: Node
    event: int
    counter: int


def increment(node, slot):
    minors = list(node.minors)
    minors[slot] += 1

    # keep the format while the result fits it
    if fits(node.fmt, minors):
        result = Node(node.major, node.fmt, tuple(minors))
        return UpdateResult(result, EVENT_NONE, result.counter(slot))

    # re-encode in the first format that holds; a zero-compressed line never
    # changes format, so it overflows instead
    fmt = densest_format(minors) if node.fmt != ZERO_COMPRESSED else None
    if fmt is not None:
        result = Node(node.major, fmt, tuple(minors))
        return UpdateResult(result, EVENT_TRANSITION, result.counter(slot))

    # rebase on overflow
    minors = [0] * MINORS
    minors[slot] = 1
    result = Node((node.major + 1) & MAJOR_MASK, UNIFORM, tuple(minors))
    return UpdateResult(result, EVENT_OVERFLOW, result.counter(slot))


# GF(2^64) hash

def gf64_multiply(a, b):
    product = 0
    for i in range(64):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(126, 63, -1):
        if (product >> i) & 1:
            product ^= GF_POLY << (i - 64)
    return product


def hash_blocks(line, address, counter):
    blocks = [(line >> (64 * j)) & MASK64 for j in range(1, 8)]
    blocks.append(address & ADDR_MASK)
    blocks.append(counter & MASK64)
    return blocks


def gf64_hash(k_hash, blocks):
    h = 0
    for block in blocks:
        h = gf64_multiply(h ^ block, k_hash)
    return h


def line_hash(k_hash, line, address, counter):
    return gf64_hash(k_hash, hash_blocks(line, address, counter))


# PRINCE

PRINCE_RC = (
    0x0000000000000000, 0x13198A2E03707344, 0xA4093822299F31D0, 0x082EFA98EC4E6C89,
    0x452821E638D01377, 0xBE5466CF34E90C6C, 0x7EF84F78FD955CB1, 0x85840851F1AC43AA,
    0xC882D32F25323C54, 0x64A51195E0E3610D, 0xD3B5A399CA0C2399, 0xC0AC29B7C97C50DD,
)
PRINCE_SBOX = (0xB, 0xF, 0x3, 0x2, 0xA, 0xC, 0x9, 0x1, 0x6, 0x7, 0x8, 0x0, 0xE, 0x5, 0xD, 0x4)
PRINCE_SBOX_INVERSE = tuple(PRINCE_SBOX.index(x) for x in range(16))
PRINCE_SHIFT_ROWS = (0, 5, 10, 15, 4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11)
PRINCE_SHIFT_ROWS_INVERSE = tuple(PRINCE_SHIFT_ROWS.index(i) for i in range(16))


def _nibbles(state):
    return [(state >> (60 - 4 * i)) & 0xF for i in range(16)]


def _from_nibbles(nibbles):
    state = 0
    for nibble in nibbles:
        state = (state << 4) | nibble
    return state


def _prince_substitute(state, box):
    return _from_nibbles([box[x] for x in _nibbles(state)])


def _prince_permute(state, order):
    nibbles = _nibbles(state)
    return _from_nibbles([nibbles[order[i]] for i in range(16)])


def _prince_mix_chunk(word, rotation):
    # Bit 0 of a 16-bit chunk is its most significant bit, as in the cipher's description.
    mixed = 0
    for row in range(4):
        for bit in range(4):
            value = 0
            for column in range(4):
                if (row + column + rotation) % 4 != bit:
                    value ^= (word >> (15 - 4 * column - bit)) & 1
            mixed |= value << (15 - 4 * row - bit)
    return mixed


# tabulate the linear chunk mix by byte
PRINCE_MIX_TABLES = tuple(
    (tuple(_prince_mix_chunk(byte << 8, rotation) for byte in range(256)),
     tuple(_prince_mix_chunk(byte, rotation) for byte in range(256)))
    for rotation in range(2)
)


def _prince_mprime(state):
    result = 0
    for chunk in range(4):
        shift = 48 - 16 * chunk
        high_table, low_table = PRINCE_MIX_TABLES[0 if chunk in (0, 3) else 1]
        word = (state >> shift) & 0xFFFF
        result |= (high_table[word >> 8] ^ low_table[word & 0xFF]) << shift
    return result


def prince_encrypt(plaintext, k0, k1):
    k0_prime = ((k0 >> 1) | ((k0 & 1) << 63)) ^ (k0 >> 63)
    state = plaintext ^ k0 ^ k1 ^ PRINCE_RC[0]

    # forward rounds
    for i in range(1, 6):
        state = _prince_substitute(state, PRINCE_SBOX)
        state = _prince_permute(_prince_mprime(state), PRINCE_SHIFT_ROWS)
        state ^= PRINCE_RC[i] ^ k1

    # middle layer
    state = _prince_substitute(state, PRINCE_SBOX)
    state = _prince_mprime(state)
    state = _prince_substitute(state, PRINCE_SBOX_INVERSE)

    # backward rounds
    for i in range(6, 11):
        state ^= PRINCE_RC[i] ^ k1
        state = _prince_mprime(_prince_permute(state, PRINCE_SHIFT_ROWS_INVERSE))
        state = _prince_substitute(state, PRINCE_SBOX_INVERSE)

    state ^= PRINCE_RC[11] ^ k1
    return state ^ k0_prime


# MAC

def compute_mac(k_hash, k_cipher, line, address, counter):
    h = line_hash(k_hash, line, address, counter)
    return prince_encrypt(h, (k_cipher >> 64) & MASK64, k_cipher & MASK64)


def seal(k_hash, k_cipher, line, address, counter):
    mac = compute_mac(k_hash, k_cipher, line, address, counter)
    return (line & ~MASK64 & LINE_MASK) | mac


def mac_matches(k_hash, k_cipher, line, address, counter):
    return (line & MASK64) == compute_mac(k_hash, k_cipher, line, address, counter)


# Tree addressing

@lru_cache(maxsize=64)
def level_counts(region_size):
    counts = [region_size >> 7]
    for _ in range(MEMORY_LEVELS):
        counts.append((counts[-1] + MINORS - 1) // MINORS)
    return tuple(counts)


@lru_cache(maxsize=64)
def level_offsets(region_size):
    counts = level_counts(region_size)
    offsets = [0]
    for level in range(1, MEMORY_LEVELS):
        offsets.append(offsets[-1] + counts[level - 1])
    return tuple(offsets)


def node_index(leaf, level):
    return leaf >> (7 * level)


def level_hash(level, index):
    return (index & 0xFF) ^ ((level * 0x47) & 0xFF)


def bank_set_tag(level, index):
    h = level_hash(level, index)
    tag = ((level & 0x7) << 18) | ((index >> 8) & 0x3FFFF)
    return h & 0x3, h >> 2, tag


class PathStep(NamedTuple):
    level: int
    index: int
    slot: int


@dataclass(frozen=True)
class Tree:
    region_base: int
    region_size: int
    tree_base: int

    def counts(self):
        return level_counts(self.region_size)

    def offsets(self):
        return level_offsets(self.region_size)

    def line_offset(self, addr):
        return (addr - self.region_base) & ADDR_MASK

    def contains(self, addr):
        return self.line_offset(addr) < self.region_size

    def leaf_index(self, addr):
        return self.line_offset(addr) >> 7

    def node_address(self, level, index):
        return (self.tree_base + self.offsets()[level] + index) & ADDR_MASK

    def path(self, addr):
        # list the node and the minor slot used at each level, leaf first, root last
        offset = self.line_offset(addr)
        leaf = offset >> 7
        steps = [PathStep(0, leaf, offset & 0x7F)]
        for level in range(1, ROOT_LEVEL + 1):
            steps.append(PathStep(level, node_index(leaf, level), node_index(leaf, level - 1) & 0x7F))
        return steps

    def children(self, level, index):
        if level == 0:
            return [(slot, (self.region_base + (index << 7) + slot) & ADDR_MASK) for slot in range(MINORS)]
        count = self.counts()[level - 1]
        children = []
        for slot in range(MINORS):
            child = (index << 7) + slot
            if child < count:
                children.append((slot, self.node_address(level - 1, child)))
        return children

    def init_lines(self, k_hash, k_cipher):
        # yield every node line INIT writes, level 0 first
        zero_line = Node().line()
        counts = self.counts()
        for level in range(MEMORY_LEVELS):
            for index in range(counts[level]):
                address = self.node_address(level, index)
                yield address, seal(k_hash, k_cipher, zero_line, address, 0)


# Engine

class Completion(NamedTuple):
    value: int
    fail: bool


FAILED = Completion(0, True)

# register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_REGION_BASE_LO = 0x010
REG_REGION_BASE_HI = 0x014
REG_REGION_SIZE_LO = 0x018
REG_REGION_SIZE_HI = 0x01C
REG_TREE_BASE_LO = 0x020
REG_TREE_BASE_HI = 0x024
REG_KEY_HASH = (0x030, 0x034)
REG_KEY_CIPHER = (0x040, 0x044, 0x048, 0x04C)
REG_VERIFY_COUNT = 0x050
REG_UPDATE_COUNT = 0x054
REG_MISS_COUNT = 0x058
REG_FAIL_COUNT = 0x05C
REG_TRANSITION_COUNT = 0x060
REG_OVERFLOW_COUNT = 0x064
ID_VALUE = 0x4B4D4945

# The model has no cache, so these counts depend on eviction timing it does not have.
UNPREDICTED_REGISTERS = (REG_MISS_COUNT, REG_TRANSITION_COUNT, REG_OVERFLOW_COUNT)


def _merge_word(old, data, strobe, shift):
    for byte in range(4):
        if (strobe >> byte) & 1:
            mask = 0xFF << (shift + 8 * byte)
            old = (old & ~mask) | (((data >> (8 * byte)) & 0xFF) << (shift + 8 * byte))
    return old


class KoalaEngine:
    def __init__(self, memory=None):
        self.memory = {} if memory is None else memory
        self.reset_axi()
        self.reset_core()

    # Resets

    def reset_core(self):
        self.enabled = False
        self.tree = None
        self.k_hash = 0
        self.k_cipher = 0
        self.root = None
        self.hash_words_written = set()
        self.cipher_words_written = set()
        self.verify_count = 0
        self.update_count = 0
        self.fail_count = 0

    def reset_axi(self):
        # The key words go with the registers, so their valid flags go too.
        self.region_base = 0
        self.region_size = 0
        self.tree_base = 0
        self.key_hash = 0
        self.key_cipher = 0
        self.hash_words_written = set()
        self.cipher_words_written = set()

    # Test mode

    def enter_test_mode(self):
        # Shift mode clears every key register and leaves the rest of the state to the tester,
        # so the model treats the engine as disabled until a core reset and new keys.
        self.k_hash = 0
        self.k_cipher = 0
        self.key_hash = 0
        self.key_cipher = 0
        self.enabled = False
        self.tree = None

    # Registers

    def hash_key_valid(self):
        return len(self.hash_words_written) == len(REG_KEY_HASH)

    def cipher_key_valid(self):
        return len(self.cipher_words_written) == len(REG_KEY_CIPHER)

    def write_register(self, offset, data, strobe=0xF):
        offset &= 0xFFC
        data &= 0xFFFFFFFF

        if offset == REG_CTRL:
            if strobe & 1 and data & 1:
                self.start_init()
        elif offset == REG_REGION_BASE_LO:
            self.region_base = _merge_word(self.region_base, data, strobe, 0)
        elif offset == REG_REGION_BASE_HI:
            self.region_base = _merge_word(self.region_base, data & 1, strobe & 1, 32)
        elif offset == REG_REGION_SIZE_LO:
            self.region_size = _merge_word(self.region_size, data & ~0x7F, strobe, 0)
        elif offset == REG_REGION_SIZE_HI:
            self.region_size = _merge_word(self.region_size, data & 1, strobe & 1, 32)
        elif offset == REG_TREE_BASE_LO:
            self.tree_base = _merge_word(self.tree_base, data, strobe, 0)
        elif offset == REG_TREE_BASE_HI:
            self.tree_base = _merge_word(self.tree_base, data & 1, strobe & 1, 32)
        elif offset in REG_KEY_HASH:
            word = REG_KEY_HASH.index(offset)
            self.key_hash = _merge_word(self.key_hash, data, strobe, 32 * word)
            self.hash_words_written.add(word)
        elif offset in REG_KEY_CIPHER:
            word = REG_KEY_CIPHER.index(offset)
            self.key_cipher = _merge_word(self.key_cipher, data, strobe, 32 * word)
            self.cipher_words_written.add(word)
        elif offset in (REG_ID, REG_STATUS, REG_VERIFY_COUNT, REG_UPDATE_COUNT, REG_FAIL_COUNT) + UNPREDICTED_REGISTERS:
            pass
        else:
            return "SLVERR"
        return "OKAY"

    def read_register(self, offset):
        offset &= 0xFFC
        status = (int(self.enabled) | (int(self.hash_key_valid()) << 2) | (int(self.cipher_key_valid()) << 3))
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: 0,
            REG_STATUS: status,
            REG_REGION_BASE_LO: self.region_base & 0xFFFFFFFF,
            REG_REGION_BASE_HI: self.region_base >> 32,
            REG_REGION_SIZE_LO: self.region_size & 0xFFFFFF80,
            REG_REGION_SIZE_HI: self.region_size >> 32,
            REG_TREE_BASE_LO: self.tree_base & 0xFFFFFFFF,
            REG_TREE_BASE_HI: self.tree_base >> 32,
            REG_VERIFY_COUNT: self.verify_count & 0xFFFFFFFF,
            REG_UPDATE_COUNT: self.update_count & 0xFFFFFFFF,
            REG_FAIL_COUNT: self.fail_count & 0xFFFFFFFF,
        }
        for offset_key in REG_KEY_HASH + REG_KEY_CIPHER:
            values[offset_key] = 0
        for offset_key in UNPREDICTED_REGISTERS:
            values[offset_key] = None
        if offset not in values:
            return 0, "SLVERR"
        return values[offset], "OKAY"

    def configure(self, region_base, region_size, tree_base, k_hash, k_cipher):
        # write every register and give INIT, as software would
        writes = [
            (REG_REGION_BASE_LO, region_base), (REG_REGION_BASE_HI, region_base >> 32),
            (REG_REGION_SIZE_LO, region_size), (REG_REGION_SIZE_HI, region_size >> 32),
            (REG_TREE_BASE_LO, tree_base), (REG_TREE_BASE_HI, tree_base >> 32),
        ]
        writes += [(offset, k_hash >> (32 * word)) for word, offset in enumerate(REG_KEY_HASH)]
        writes += [(offset, k_cipher >> (32 * word)) for word, offset in enumerate(REG_KEY_CIPHER)]
        for offset, data in writes:
            self.write_register(offset, data & 0xFFFFFFFF)
        self.write_register(REG_CTRL, 1)
        return self.enabled

    # Tree initialization

    def start_init(self):
        if self.enabled or not (self.hash_key_valid() and self.cipher_key_valid()):
            return False

        # copy the settings into the core
        self.tree = Tree(self.region_base, self.region_size, self.tree_base)
        self.k_hash = self.key_hash
        self.k_cipher = self.key_cipher
        self.hash_words_written = set()
        self.cipher_words_written = set()

        # write levels 0 to 3 and install the root
        for address, line in self.tree.init_lines(self.k_hash, self.k_cipher):
            self.memory[address] = line
        self.root = Node()
        self.enabled = True
        return True

    # Requests

    def verify(self, addr):
        self.verify_count += 1
        return self._complete(self._verify(addr))

    def update(self, addr):
        self.update_count += 1
        return self._complete(self._update(addr))

    def _complete(self, completion):
        if completion.fail:
            self.fail_count += 1
        return completion

    def _verify(self, addr):
        nodes = self._walk(addr)
        if nodes is None:
            return FAILED
        return Completion(nodes[0].counter(self.tree.path(addr)[0].slot), False)

    def _update(self, addr):
        nodes = self._walk(addr)
        if nodes is None:
            return FAILED
        path = self.tree.path(addr)

        # increment the leaf minor
        slot = path[0].slot
        result = increment(nodes[0], slot)
        if result.event == EVENT_OVERFLOW:
            self._remac_children(0, path[0].index, nodes[0], result.node, slot)
        nodes[0] = result.node

        # The model keeps no cache, so it writes the whole path back at once, each line
        # as a dirty victim: parent counter updated first, then the line MACed under it.
        for level in range(MEMORY_LEVELS):
            index = path[level].index
            parent_slot = index & 0x7F
            parent = increment(nodes[level + 1], parent_slot)
            if parent.event == EVENT_OVERFLOW:
                self._remac_children(level + 1, path[level + 1].index, nodes[level + 1], parent.node, parent_slot)
            nodes[level + 1] = parent.node
            address = self.tree.node_address(level, index)
            self.memory[address] = seal(self.k_hash, self.k_cipher, nodes[level].line(), address, parent.counter)
        self.root = nodes[ROOT_LEVEL]
        return Completion(result.counter, False)

    def _walk(self, addr):
        if not self.enabled or not self.tree.contains(addr):
            return None

        # check each level under its parent's current counter, root down
        nodes = [None] * (ROOT_LEVEL + 1)
        nodes[ROOT_LEVEL] = self.root
        for step in reversed(self.tree.path(addr)[:MEMORY_LEVELS]):
            address = self.tree.node_address(step.level, step.index)
            line = self.memory.get(address, 0)
            counter = nodes[step.level + 1].counter(step.index & 0x7F)
            if not mac_matches(self.k_hash, self.k_cipher, line, address, counter):
                return None
            nodes[step.level] = Node.from_line(line)
        return nodes

    def _remac_children(self, level, index, old, new, skip_slot):
        # A child that fails under its old counter is left as it is, so it fails under the new one too.
        for slot, address in self.tree.children(level, index):
            if slot == skip_slot:
                continue
            line = self.memory.get(address, 0)
            if mac_matches(self.k_hash, self.k_cipher, line, address, old.counter(slot)):
                self.memory[address] = seal(self.k_hash, self.k_cipher, line, address, new.counter(slot))

    # Channel and testbench helpers

    def write_data(self, addr, line):
        # update the counter and store the line under it, as the channel does for a write
        completion = self.update(addr)
        if not completion.fail:
            self.memory[addr] = seal(self.k_hash, self.k_cipher, line, addr, completion.value)
        return completion

    def data_matches(self, addr):
        completion = self.verify(addr)
        if completion.fail:
            return False
        return mac_matches(self.k_hash, self.k_cipher, self.memory.get(addr, 0), addr, completion.value)

    def read_node(self, level, index):
        if level == ROOT_LEVEL:
            return self.root
        return Node.from_line(self.memory.get(self.tree.node_address(level, index), 0))

    def install_node(self, level, index, node):
        # write a node under its parent's present counter, without any check
        if level == ROOT_LEVEL:
            self.root = node
            return
        parent = self.read_node(level + 1, index >> 7)
        address = self.tree.node_address(level, index)
        self.memory[address] = seal(self.k_hash, self.k_cipher, node.line(), address, parent.counter(index & 0x7F))


# Cross-check vectors

VECTOR_K_HASH = 0x9E3779B97F4A7C15
VECTOR_K_CIPHER = 0x0011223344556677_8899AABBCCDDEEFF
VECTOR_TREE = Tree(region_base=0x000100000, region_size=128 * 300, tree_base=0x100000000)


def _line_text(line):
    return f"{line:0128x}"


def _print_node(label, node, address, counter):
    line = seal(VECTOR_K_HASH, VECTOR_K_CIPHER, node.line(), address, counter)
    h = line_hash(VECTOR_K_HASH, line, address, counter)
    print(f"{label} format={node.fmt} major={node.major:014x} addr={address:09x} counter={counter:016x} "
          f"hash={h:016x} mac={line & MASK64:016x}")
    print(f"  line={_line_text(line)}")


def print_vectors():
    print(f"keys k_hash={VECTOR_K_HASH:016x} k_cipher={VECTOR_K_CIPHER:032x}")

    # print GF(2^64) products
    for a, b in ((1 << 63, 2), ((1 << 63) | 1, 4), (0x0123456789ABCDEF, 0xFEDCBA9876543210), (VECTOR_K_HASH, VECTOR_K_HASH)):
        print(f"gf64 a={a:016x} b={b:016x} product={gf64_multiply(a, b):016x}")

    # print PRINCE encryptions
    k0 = VECTOR_K_CIPHER >> 64
    k1 = VECTOR_K_CIPHER & MASK64
    for plaintext, key0, key1 in ((0, 0, 0), (0x0123456789ABCDEF, 0, 0xFEDCBA9876543210), (0x0123456789ABCDEF, k0, k1)):
        print(f"prince pt={plaintext:016x} k0={key0:016x} k1={key1:016x} ct={prince_encrypt(plaintext, key0, key1):016x}")

    # print tree layout
    tree = VECTOR_TREE
    print(f"tree region_base={tree.region_base:09x} region_size={tree.region_size} tree_base={tree.tree_base:09x} "
          f"counts={list(tree.counts()[:MEMORY_LEVELS])} offsets={list(tree.offsets())}")
    for level, index in ((0, 0), (0, 257), (0, 299), (1, 2), (2, 0), (3, 0), (4, 0)):
        bank, set_index, tag = bank_set_tag(level, index)
        address = tree.node_address(level, index) if level < ROOT_LEVEL else None
        address_text = f"{address:09x}" if address is not None else "root"
        print(f"node level={level} index={index} addr={address_text} bank={bank} set={set_index} tag={tag:06x}")

    # print INIT lines
    for level, index in ((0, 0), (0, 299), (1, 2), (3, 0)):
        address = tree.node_address(level, index)
        line = seal(VECTOR_K_HASH, VECTOR_K_CIPHER, Node().line(), address, 0)
        print(f"init level={level} index={index} addr={address:09x} mac={line & MASK64:016x}")

    # print one line in each format
    uniform = Node(0x00000000000003, UNIFORM, tuple(i % 8 for i in range(MINORS)))
    base_delta = Node(0x00000000000004, BASE_DELTA, tuple(16 * (i // 8) + (i % 4) for i in range(MINORS)))
    zero_compressed = Node(0x123456789ABCDE, ZERO_COMPRESSED, tuple((i * 7 + 1) & 0xFF if i % 4 == 1 else 0 for i in range(MINORS)))
    address = tree.node_address(0, 257)
    for node in (uniform, base_delta, zero_compressed):
        _print_node(f"node {FORMAT_NAMES[node.fmt]}", node, address, 0x0000000000000A05)

    # print one update of each kind
    five = [5] * MINORS
    five[0] = 7
    lone_seven = [0] * MINORS
    lone_seven[0] = 7
    wide_group = [0] * MINORS
    wide_group[0:GROUP_SIZE] = [8] + [5] * (GROUP_SIZE - 1)
    thirty_two = [8] * GROUP_SIZE + [1] * (3 * GROUP_SIZE) + [0] * (MINORS - 4 * GROUP_SIZE)
    saturated = [0] * MINORS
    saturated[9] = 255
    cases = (
        (uniform, 0),
        (Node(0, UNIFORM, tuple(five)), 0),
        (Node(0, UNIFORM, tuple(lone_seven)), 0),
        (Node(1, BASE_DELTA, tuple(wide_group)), 0),
        (Node(2, ZERO_COMPRESSED, tuple(thirty_two)), 32),
        (Node(5, ZERO_COMPRESSED, tuple(saturated)), 9),
        (uniform, 7),
    )
    for node, slot in cases:
        result = increment(node, slot)
        print(f"update slot={slot} event={EVENT_NAMES[result.event]} counter={result.counter:016x} "
              f"from={FORMAT_NAMES[node.fmt]} to={FORMAT_NAMES[result.node.fmt]}")
        print(f"  before={_line_text(node.line())}")
        print(f"  after={_line_text(result.node.line())}")


def main(arguments):
    if arguments[1:] == ["vectors"]:
        print_vectors()
        return 0
    print("usage: koala_model.py vectors", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
