import random

from bitstream import COLUMNS, EAST, LANES, PORT_TRACKS, ROWS, WEST, TileBits, TopBits, frames, lane_length
from fabric import crossbar_candidate
from sweep import XNOR4, XOR4, chain_top

# CLUSTER FIELDS
# Offsets inside a cluster's 407 bits.
LUTS = 0
CONES = 64
CASCADE = 108
CROSSBAR = 111
FLOP_DATA = 191
FLOP_ENABLE = 207
OUTPUTS = 223
CONNECTION = 231
SWITCH = 279
CLUSTER_END = 407

# LUT pins that read a cone before the capture, and the cone's element. A LUT table after the capture is one
# place above it before, so the XOR tables leave pins 1 to 3 sensitive at index 0.
CONE_PINS = {5: 5, 6: 6, 7: 7, 13: 5, 14: 6, 15: 7}


def shift_lanes(bits, word):
    """The configuration after one capture edge in test mode: every lane moves up one position and takes bit k
    of cfg_data at position 0 of lane k."""
    length = lane_length(len(bits))
    shifted = list(bits)
    for lane in range(LANES):
        first = lane * length
        for index in range(min(first + length, len(bits)) - 1, first, -1):
            shifted[index] = bits[index - 1]
        if first < len(bits):
            shifted[first] = word >> lane & 1
    return shifted


def solve_pairs(count, first_bit, before_ok, after_ok, prefer):
    """Bits x[0..2 count] where pair n of the design before the capture is (x[2n + 1], x[2n + 2]) and pair n
    after it is (x[2n], x[2n + 1]), x[0] given. Returns the bits or None."""
    bits = [first_bit]

    def place(n):
        if n == count:
            return True
        for value in prefer(n):
            low, high = value & 1, value >> 1
            if not after_ok(n, bits[-1] | low << 1) or not before_ok(n, low | high << 1):
                continue
            bits.extend([low, high])
            if place(n + 1):
                return True
            del bits[-2:]
        return False

    return bits if place(0) else None


def capture_cluster(column, rng):
    """The 407 bits of a cluster as loaded. Before the capture, every output is a flop, cones 1 to 3 take the
    cascade, and every cone leaf reads an inverted cluster input or link, which the cuts hold at 0 in the
    capture cycle. Each cone is then 0, and 1 behind a link that stays open. Flops 4 to 6 take cones 1 to 3, and
    flops 0 to 3 the LUTs, some of which read cones through element cuts. After the
    capture edge has moved the bits up one place, the cluster is a mesh of XOR LUTs on its inputs, with every
    output a flop, that carries those flops to the track port. Switch blocks take the cluster outputs in both."""
    bits = [None] * CLUSTER_END

    def put(offset, values):
        for index, value in enumerate(values):
            assert bits[offset + index] in (None, value), offset + index
            bits[offset + index] = value

    # SWITCH BLOCKS AND OUTPUTS
    put(SWITCH - 1, [1] * (CLUSTER_END - SWITCH + 1))
    put(OUTPUTS - 1, [1] * 9)

    # LUTS AFTER THE CAPTURE
    for lut in range(4):
        table = XNOR4 if lut % 2 == 0 else XOR4
        for index in range(16):
            if LUTS + 16 * lut + index - 1 >= 0:
                put(LUTS + 16 * lut + index - 1, [table >> index & 1])

    # CONES AND CASCADE BEFORE THE CAPTURE
    for cone in range(4):
        put(CONES + 11 * cone, [1] * 11)
    put(CASCADE, [1, 1, 1])

    # CROSSBAR
    # Before the capture every cone input reads a cluster input, and pins 1 to 3 of LUTs 1 and 3 may read
    # cones 1 to 3 through their element cuts. After it every LUT pin reads a cluster input. Nothing else reads
    # an element through the crossbar.
    def before_ok(n, select):
        number = crossbar_candidate(n, select)
        if n in CONE_PINS and number == 16 + CONE_PINS[n]:
            return True
        return not 16 <= number < 24 and (n < 16 or number < 16)

    def after_ok(n, select):
        number = crossbar_candidate(n, select)
        return not 16 <= number < 24 and (n >= 16 or number < 16)

    def prefer(n):
        values = [0, 1, 2, 3]
        rng.shuffle(values)
        if n in CONE_PINS:
            values.sort(key=lambda select: crossbar_candidate(n, select) != 16 + CONE_PINS[n])
        return values

    solved = solve_pairs(40, bits[CROSSBAR - 1], before_ok, after_ok, prefer)
    assert solved is not None
    put(CROSSBAR - 1, solved)

    # FLOP BANK
    # Before: flops 4, 5 and 6 load cones 1, 2 and 3 every cycle. After: every flop loads a LUT every cycle.
    put(FLOP_DATA, [0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1])
    put(FLOP_ENABLE - 1, [0] * 16)

    # CONNECTION BLOCK
    # After the capture, column 0 reads its east neighbour and the tile before it in the chain on the west side,
    # and column 1 its east neighbour, on input o or o + 8 for every output o. Before it, column 0 reads no
    # west track, which the cuts do not hold at 0.
    # The codes after the capture fill these bits whole, and the codes before it are their bits 1 and 2 with
    # bit 0 of the next code, so codes 6 and 7 after it would read the west side before it.
    codes = [None] * 16
    for output in range(8):
        pair = [output, output + 8]
        rng.shuffle(pair)
        if column == 0:
            codes[pair[0]] = rng.choice([EAST, EAST + 4])
            codes[pair[1]] = WEST
        elif column == 1:
            codes[pair[0]] = rng.choice([EAST, EAST + 4])
    for index in range(16):
        while codes[index] is None or (index == 0 and codes[index] % 2 == 0) or \
                (column == 0 and codes[index] >= 6):
            codes[index] = rng.randrange(8)
    put(CONNECTION - 1, [code >> bit & 1 for code in codes for bit in range(3)])

    return [rng.randrange(2) if value is None else value for value in bits]


def capture():
    """The capture run's design: the tiles and top as loaded, and as they stand after one capture edge."""
    rng = random.Random(12)
    tile = TileBits()
    tile.bits = [1] * len(tile.bits)
    for row in range(ROWS):
        for column in range(COLUMNS):
            base = TileBits.cluster_base(row, column)
            tile.bits[base:base + CLUSTER_END] = capture_cluster(column, rng)
    for row in range(ROWS):
        for track in range(PORT_TRACKS[row]):
            assert tile.input_register(row, track) and tile.output_register(row, track)

    # The top after the capture is the sweeps' chain through every row.
    chain = chain_top("B")
    top = TopBits()
    top.bits = chain.bits[1:] + chain.bits[-1:]

    word = frames(tile.bits)[-1]
    after_tile = TileBits()
    after_tile.bits = shift_lanes(tile.bits, word)
    after_top = TopBits()
    after_top.bits = shift_lanes(top.bits, word)
    return {"loads": [(0x100, top.bits), (0xFF, tile.bits)], "tiles": [tile] * 8, "top": top,
            "after_tiles": [after_tile] * 8, "after_top": after_top, "strict": True}
