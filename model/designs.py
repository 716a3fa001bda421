import random

from bitstream import (COLUMNS, ENABLE_ALWAYS, ENABLE_INPUT15, ENABLE_LUT3, FLOP_OFFSETS, PORT_START, PORT_TRACKS,
                       ROWS, TOP_MASK, TRACKS, TileBits, TopBits)
from fabric import crossbar_candidate
from router import Router

NOT_X0 = 0x5555
X0_XOR_X1 = 0x6666
BUFFER_X0 = 0xAAAA
XNOR3 = 0
for index in range(16):
    if not ((index ^ index >> 1 ^ index >> 2) & 1):
        XNOR3 |= 1 << index


class TileBuilder:
    def __init__(self):
        self.bits = TileBits()
        self.router = Router(self.bits)
        for row in range(ROWS):
            for track in range(PORT_TRACKS[row]):
                self.bits.input_register(row, track, 1)
                self.bits.output_register(row, track, 1)

    def feed(self, source, row, column, element_input, numbers=None, max_hops=12):
        """Bring a net to an element input through the connection block and crossbar."""
        options = {crossbar_candidate(element_input, select): select for select in range(4)}
        inputs = [number for number in options if number < 16 and (numbers is None or number in numbers)]
        for number in inputs:
            if self.router.owner.get(("cb", row, column, number)) == source:
                self.bits.crossbar(row, column, element_input, options[number])
                return
        sink = self.router.route(source, source, [("cb", row, column, number) for number in inputs], max_hops)
        self.bits.crossbar(row, column, element_input, options[sink[3]])

    def select(self, row, column, element_input, candidate):
        for select in range(4):
            if crossbar_candidate(element_input, select) == candidate:
                self.bits.crossbar(row, column, element_input, select)
                return
        raise ValueError((element_input, candidate))

    def flop_from(self, row, column, flop, element, enable=ENABLE_ALWAYS):
        self.bits.flop_data(row, column, flop, FLOP_OFFSETS.index((element - flop) % 8))
        self.bits.flop_enable(row, column, flop, enable)

    def observe(self, row, column, output, port=None):
        """Route a cluster output to the given trk_out, or else to the nearest free one."""
        source = ("cluster", row, column, output)
        ports = [port] if port is not None else [index for index in range(64) if ("port", index) not in self.router.owner]
        return self.router.route(source, source, [("port", index) for index in ports])


def port(index):
    return ("port", index)


# TOP
def plain_top():
    """Row 0 tiles take the SoC inputs and drive the outputs; the other rows see zeros."""
    top = TopBits()
    for row in range(1, ROWS):
        for east in range(2):
            for index in range(64):
                top.tile_input(row, east, index, 1)
    for bit in range(128):
        top.south_drive(0, bit, 1 if bit < 64 else 2)
    return top


# PASS-THROUGH
def passthrough_tile():
    """Every track of a row turns back through two switch-block cuts, between registered track ports."""
    builder = TileBuilder()
    mapping = {}
    for row in range(ROWS):
        for track in range(TRACKS):
            target = {0: track, 1: 32 + (17 - track) % 16, 2: 16 + (17 - track) % 16, 3: 48 + track}[row]
            source = port(PORT_START[row] + track)
            builder.router.route(source, source, [port(target)], max_hops=2)
            mapping[PORT_START[row] + track] = target
    return builder.bits, mapping


def passthrough():
    tile, mapping = passthrough_tile()
    return {"loads": [(TOP_MASK, plain_top().bits), (0xFF, tile.bits)], "tiles": [tile] * 8, "top": plain_top(),
            "mapping": mapping}


# POWER VIRUS
def virus_tile():
    """Every flop toggles each cycle: LUTs are XNORs of three in-phase flops, cones AND in-phase flops."""
    builder = TileBuilder()
    bits = builder.bits
    for row in range(ROWS):
        for column in range(COLUMNS):
            for lut in range(4):
                for pin in range(4):
                    element_input = 4 * lut + pin
                    if pin < 3:
                        flop = (4 * (lut % 2) + pin)
                        builder.select(row, column, element_input, 24 + flop)
                    else:
                        bits.crossbar(row, column, element_input, 0)
                bits.lut(row, column, lut, XNOR3)
            for cone in range(4):
                for leaf in range(6):
                    element_input = 16 + 6 * cone + leaf
                    select = next(s for s in range(4) if crossbar_candidate(element_input, s) >= 24)
                    bits.crossbar(row, column, element_input, select)
                if cone:
                    bits.cascade(row, column, cone, 1)
            for flop in range(8):
                builder.flop_from(row, column, flop, flop % 4)
                bits.output_select(row, column, flop, 1 if flop < 2 else 0)
            for side in range(4):
                for track in range(TRACKS):
                    bits.switch(row, column, side, track, 3)
    return bits


def virus():
    tile = virus_tile()
    top = TopBits()
    for index in range(128):
        top.generator(index, 1, index % 2, 1)
    for row in range(ROWS):
        for bit in range(128):
            top.south_drive(row, bit, 1 if bit < 64 else 2)
    for pair in range(64):
        top.checker(pair, 1)
    return {"loads": [(TOP_MASK, top.bits), (0xFF, tile.bits)], "tiles": [tile] * 8, "top": top}


# SELF-TEST
TRANSIENT_PAIR = 10
SWAPPED_OUTPUTS = (6, 64 + 40)
DISABLED_PAIR = 60


def selftest():
    tile, mapping = passthrough_tile()
    source_of = {}
    for tile_index in range(2):
        for track_in, track_out in mapping.items():
            source_of[64 * tile_index + track_out] = 64 * tile_index + track_in
    top = plain_top()
    for pair in range(64):
        start = (pair + pair // 32) % 2
        toggle = 0 if pair % 4 == 3 else 1
        for output in (2 * pair, 2 * pair + 1):
            if pair == TRANSIENT_PAIR:
                top.generator(source_of[output], 0, 0, 0)
            elif pair == DISABLED_PAIR:
                top.generator(source_of[output], 1, output % 2, 1)
            else:
                top.generator(source_of[output], 1, start, toggle)
        top.checker(pair, int(pair != DISABLED_PAIR))
    for output in SWAPPED_OUTPUTS:
        top.south_drive(0, output, 2 if output < 64 else 1)
    transient_inputs = [source_of[2 * TRANSIENT_PAIR], source_of[2 * TRANSIENT_PAIR + 1]]
    return {"loads": [(TOP_MASK, top.bits), (0xFF, tile.bits)], "tiles": [tile] * 8, "top": top,
            "transient_inputs": transient_inputs}


# CASCADE
CASCADE_LEAVES = {
    (0, 0): 0, (0, 1): 1, (0, 2): 2, (0, 3): 3, (0, 4): 4, (0, 5): 5,
    (1, 0): 6, (1, 1): 7, (1, 2): 8, (1, 3): 9, (1, 4): 10,
    (2, 0): 12, (2, 1): 13, (2, 2): 14, (2, 3): 15, (2, 4): "flop",
    (3, 0): "flop", (3, 1): 11, (3, 2): "flop", (3, 3): "flop", (3, 4): "flop",
}


def cascade_cluster(builder, row, column, links, rng, sources):
    """Four cones on 16 cluster inputs and five registered LUTs. The first-level nodes are NANDs, which keeps
    every cone output near one half, so each leaf and link shows at its own cone under random inputs."""
    bits = builder.bits
    builder.flop_from(row, column, 0, 0)
    builder.flop_from(row, column, 4, 1)
    builder.flop_from(row, column, 5, 2)
    builder.flop_from(row, column, 2, 3)
    builder.flop_from(row, column, 6, 3, ENABLE_LUT3)
    for (cone, leaf), choice in CASCADE_LEAVES.items():
        element_input = 16 + 6 * cone + leaf
        if choice == "flop":
            flop = next(f for f in (0, 2, 4, 5, 6) if any(crossbar_candidate(element_input, s) == 24 + f for s in range(4)))
            builder.select(row, column, element_input, 24 + flop)
        else:
            builder.feed(sources[choice], row, column, element_input, [choice])
    for cone in range(1, 4):
        bits.cascade(row, column, cone, int(cone in links))
        if cone not in links:
            element_input = 16 + 6 * cone + 5
            builder.select(row, column, element_input, next(
                number for number in (crossbar_candidate(element_input, s) for s in range(4)) if number >= 24))
    for lut in range(4):
        for pin in range(4):
            element_input = 4 * lut + pin
            number = rng.choice([element_input % 16, (element_input + 8) % 16])
            builder.feed(sources[number], row, column, element_input)
        bits.lut(row, column, lut, rng.choice([0x6996, 0x9669, 0x1EE1, 0x7887, 0x35CA]))
    for cone in range(4):
        for leaf in range(6):
            bits.leaf_invert(row, column, cone, leaf, rng.randrange(2))
        for node in range(5):
            bits.node_invert(row, column, cone, node, [1, 1, 1, 0, rng.randrange(2)][node])


# CLUSTER FUNCTIONS
def random_cluster(builder, row, column, rng, coverage):
    """Random elements, crossbar, flop bank and outputs. Cluster input i is fed from port track i or i + 8 of its
    own row, which reach it by straight hops. A turn moves most tracks to another index, so other tracks would
    need detours through several turns."""
    bits = builder.bits
    nets = {number: port(PORT_START[row] + (number + 8 * rng.randrange(2)) % 16) for number in list(range(8)) + [15]}
    for element in range(8):
        count = 4 if element < 4 else 6
        base = 4 * element if element < 4 else 16 + 6 * (element - 4)
        for pin in range(count):
            element_input = base + pin
            choices = []
            for select in range(4):
                number = crossbar_candidate(element_input, select)
                if number in nets or number >= 24 or 16 <= number < 16 + element:
                    choices.append((select, number))
            select, number = rng.choice(choices)
            coverage.add(("select", select))
            coverage.add(("candidate", "input" if number < 16 else "element" if number < 24 else "flop"))
            if number < 16:
                builder.feed(nets[number], row, column, element_input, [number])
            else:
                bits.crossbar(row, column, element_input, select)
        if element < 4:
            bits.lut(row, column, element, rng.randrange(1, 0xFFFF))
        else:
            for leaf in range(6):
                bits.leaf_invert(row, column, element - 4, leaf, rng.randrange(2))
            for node in range(5):
                bits.node_invert(row, column, element - 4, node, rng.randrange(2))
    for cone in range(1, 4):
        bits.cascade(row, column, cone, rng.randrange(2))
    if ("cb", row, column, 15) not in builder.router.owner:
        builder.router.route(nets[15], nets[15], [("cb", row, column, 15)])
    for flop in range(8):
        data, enable = rng.randrange(4), rng.randrange(4)
        bits.flop_data(row, column, flop, data)
        bits.flop_enable(row, column, flop, enable)
        bits.output_select(row, column, flop, rng.randrange(2))
        coverage.add(("data", data))
        coverage.add(("enable", enable))


def counter_pair(builder, row, enable):
    """A 2-bit counter with bit 0 in cluster (row, 0) and bit 1 in cluster (row, 1)."""
    bits = builder.bits
    low = ("cluster", row, 0, 0)
    builder.select(row, 0, 0, 24)
    bits.lut(row, 0, 0, NOT_X0)
    builder.select(row, 1, 0, 24)
    builder.feed(low, row, 1, 1)
    bits.lut(row, 1, 0, X0_XOR_X1)
    for column in (0, 1):
        builder.flop_from(row, column, 0, 0, enable)
        bits.output_select(row, column, 0, 1)
        if enable == ENABLE_INPUT15:
            source = port(PORT_START[row] + 5)
            builder.router.route(source, source, [("cb", row, column, 15)])
    for column in (0, 1):
        builder.observe(row, column, 0)


def far_flop(builder, lut, source_track):
    """SoC input through LUT buffer and flop of the far cluster (0, 2), entering on row 0."""
    bits = builder.bits
    builder.feed(port(source_track), 0, 2, 4 * lut, max_hops=2)
    bits.lut(0, 2, lut, BUFFER_X0)
    builder.flop_from(0, 2, lut, lut)
    bits.output_select(0, 2, lut, 1)


def functions():
    """One tile configuration for the function runs: latency routes, cascaded cones, two counters and random
    clusters. All tiles load it, so the two row-0 tiles run it on different SoC inputs."""
    rng = random.Random(8)
    builder = TileBuilder()
    bits = builder.bits

    # LATENCY
    bits.input_register(0, 12, 0)
    for track in (8, 9):
        bits.output_register(0, track, 0)
    far_flop(builder, 0, 8)
    builder.observe(0, 2, 0, 8)
    far_flop(builder, 1, 12)
    builder.observe(0, 2, 1, 9)
    builder.router.route(port(20), port(20), [port(45)], max_hops=2)
    bits.input_register(1, 5, 0)
    bits.output_register(2, 12, 0)
    builder.router.route(port(21), port(21), [port(44)], max_hops=2)
    routes = [(8, 8, 4), (12, 9, 3), (20, 45, 4), (21, 44, 2)]

    # CASCADED CONES
    for row, links in ((0, (1, 2, 3)), (1, (2,)), (2, (1, 2, 3))):
        column = 0 if row == 0 else 2
        sources = [port(PORT_START[row] + index) for index in range(16)]
        cascade_cluster(builder, row, column, links, rng, sources)
        for cone in range(4):
            builder.observe(row, column, 4 + cone)

    # COUNTERS
    counter_pair(builder, 1, ENABLE_ALWAYS)
    counter_pair(builder, 2, ENABLE_INPUT15)

    # RANDOM CLUSTERS
    coverage = set()
    for row, column in ((0, 1), (3, 0), (3, 1), (3, 2)):
        random_cluster(builder, row, column, rng, coverage)
    for row, column in ((0, 1), (3, 0), (3, 1), (3, 2)):
        outputs = list(range(8))
        rng.shuffle(outputs)
        for output in outputs[:6 if row == 0 else 5]:
            try:
                builder.observe(row, column, output)
            except RuntimeError:
                continue
    expected = {("select", s) for s in range(4)} | {("data", d) for d in range(4)} | {("enable", e) for e in range(4)}
    expected |= {("candidate", kind) for kind in ("input", "element", "flop")}
    assert expected <= coverage, expected - coverage

    tile = builder.bits
    return {"loads": [(TOP_MASK, plain_top().bits), (0xFF, tile.bits)], "tiles": [tile] * 8, "top": plain_top(),
            "routes": routes}


DESIGNS = {"passthrough": passthrough, "virus": virus, "selftest": selftest, "functions": functions}
