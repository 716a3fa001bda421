import sys

from bitstream import (COLUMNS, EAST, FLOP_OFFSETS, NORTH, PORT_START, PORT_TRACKS, ROWS, SOUTH, TILES, TRACKS,
                       WEST, ENABLE_ALWAYS, ENABLE_INPUT15, ENABLE_LUT3)


def port_row(index):
    for row in range(ROWS):
        if PORT_START[row] <= index < PORT_START[row] + PORT_TRACKS[row]:
            return row, index - PORT_START[row]
    raise ValueError(index)


def incoming(tile, row, column, side, track):
    """The node that drives incoming track (side, track) of switch block (row, column)."""
    if side == NORTH:
        return ("sb", tile, row + 1, column, SOUTH, track) if row + 1 < ROWS else ("sb", tile, row, column, NORTH, track)
    if side == SOUTH:
        return ("sb", tile, row - 1, column, NORTH, track) if row > 0 else ("sb", tile, row, column, SOUTH, track)
    if side == EAST:
        return ("sb", tile, row, column + 1, WEST, track) if column + 1 < COLUMNS else ("sb", tile, row, column, EAST, track)
    if column > 0:
        return ("sb", tile, row, column - 1, EAST, track)
    if track < PORT_TRACKS[row]:
        return ("port_in", tile, PORT_START[row] + track)
    return ("sb", tile, row, 0, WEST, track)


# Wilton turns of outgoing track t, codes 1 and 2 by outgoing side
TURNS = {
    NORTH: (lambda t: t + 1, lambda t: TRACKS - t),
    EAST: (lambda t: 2 * TRACKS - 2 - t, lambda t: t - 1),
    SOUTH: (lambda t: t + 1, lambda t: 2 * TRACKS - 2 - t),
    WEST: (lambda t: TRACKS - t, lambda t: t - 1),
}


def switch_source(code, side, track):
    """Incoming (side, track) selected by codes 0 to 2 of outgoing (side, track)."""
    if code == 0:
        return (side + 2) % 4, track
    turn = TURNS[side][code - 1](track) % TRACKS
    return (side + 1) % 4 if code == 1 else (side + 3) % 4, turn


def crossbar_candidate(element_input, select):
    return (element_input + 8 * select) % 32


def cone_signs(tile_bits, row, column, cone):
    """Polarity of each leaf at the cone output (0 positive, 1 negative)."""
    leaf = [tile_bits.leaf_invert(row, column, cone, index) for index in range(6)]
    node = [tile_bits.node_invert(row, column, cone, index) for index in range(5)]
    paths = [node[0] ^ node[3], node[0] ^ node[3], node[1] ^ node[3], node[1] ^ node[3], node[2], node[2]]
    return [leaf[index] ^ paths[index] ^ node[4] for index in range(6)]


def lut_polarity(table, pin):
    """Polarity of a LUT input: None if unused, 0 positive, 1 negative or binate."""
    rising = falling = False
    for index in range(16):
        if index >> pin & 1:
            continue
        low, high = table >> index & 1, table >> (index | 1 << pin) & 1
        rising |= high > low
        falling |= high < low
    if not rising and not falling:
        return None
    return 0 if not falling else 1


def cone_value(leaves, leaf_invert, node_invert):
    l = [leaves[index] ^ leaf_invert[index] for index in range(6)]
    n0 = (l[0] & l[1]) ^ node_invert[0]
    n1 = (l[2] & l[3]) ^ node_invert[1]
    n2 = (l[4] & l[5]) ^ node_invert[2]
    n3 = (n0 & n1) ^ node_invert[3]
    return (n3 & n2) ^ node_invert[4]


class Fabric:
    """Cycle model of the fabric from the user reset release on, with route_en high. A cut fabric has route_en
    low, as in a capture cycle in test mode: every switch-block, element and cascade cut gives 0."""

    def __init__(self, tiles, top, cut=False):
        self.tiles = tiles
        self.top = top
        self.cut = cut

    # NETLIST
    def describe(self, key):
        """(inputs, function, polarities) of a node; a state node gives its next state."""
        kind = key[0]
        top = self.top
        if kind == "zero":
            return [], lambda v: 0, []
        if kind == "io_in":
            select, _, toggle = top.generator(key[1])
            if select:
                return [key], (lambda v: v[0] ^ 1) if toggle else (lambda v: v[0]), [toggle]
            return [("soc_in", key[1])], lambda v: v[0], [0]
        if kind == "io_out":
            return [("S", -1, key[1])], lambda v: v[0], [0]
        if kind == "flag":
            pair = key[1]
            if not top.checker(pair):
                return [], lambda v: 0, []
            return [key, ("io_out", 2 * pair), ("io_out", 2 * pair + 1)], lambda v: v[0] | (v[1] ^ v[2]), [0, 1, 1]
        if kind == "fail":
            return [("flag", pair) for pair in range(64)], lambda v: int(any(v)), [0] * 64
        if kind == "N":
            row, bit = key[1:]
            if row == 0:
                return [("io_in", bit)], lambda v: v[0], [0]
            return [self.bus_source(top.north_drive(row - 1, bit), ("N", row - 1, bit), row - 1, bit)], lambda v: v[0], [0]
        if kind == "S":
            row, bit = key[1:]
            if row == ROWS - 1:
                return [("zero",)], lambda v: 0, [0]
            return [self.bus_source(top.south_drive(row + 1, bit), ("S", row + 1, bit), row + 1, bit)], lambda v: v[0], [0]
        if kind == "pin_in":
            tile, index = key[1:]
            row, east = tile // 2, tile % 2
            select = top.tile_input(row, east, index)
            source = [("N", row, 64 * east + index), ("S", row, 64 * east + index),
                      ("pin_out", tile ^ 1, index), ("pin_out", tile, index)][select]
            return [source], lambda v: v[0], [0]
        tile_bits = self.tiles[key[1]]
        if kind == "pin_out":
            tile, index = key[1:]
            row, track = port_row(index)
            source = ("trk_out_q", tile, index) if tile_bits.output_register(row, track) else ("sb", tile, row, 0, WEST, track)
            return [source], lambda v: v[0], [0]
        if kind == "port_in":
            tile, index = key[1:]
            row, track = port_row(index)
            source = ("trk_in_q", tile, index) if tile_bits.input_register(row, track) else ("pin_in", tile, index)
            return [source], lambda v: v[0], [0]
        if kind == "trk_in_q":
            return [("pin_in",) + key[1:]], lambda v: v[0], [0]
        if kind == "trk_out_q":
            tile, index = key[1:]
            row, track = port_row(index)
            return [("sb", tile, row, 0, WEST, track)], lambda v: v[0], [0]
        tile, row, column = key[1:4]
        if kind == "sb" and self.cut:
            return [("zero",)], lambda v: 0, [0]
        if kind == "sb":
            side, track = key[4:]
            code = tile_bits.switch(row, column, side, track)
            if code == 3:
                return [("cluster_out", tile, row, column, track % 8)], lambda v: v[0], [0]
            return [incoming(tile, row, column, *switch_source(code, side, track))], lambda v: v[0], [0]
        if kind == "cb":
            index = key[4]
            code = tile_bits.connection(row, column, index)
            return [incoming(tile, row, column, code % 4, (index + 8 * (code // 4)) % TRACKS)], lambda v: v[0], [0]
        if kind == "cluster_out":
            output = key[4]
            source = "flop" if tile_bits.output_select(row, column, output) else "element"
            return [(source, tile, row, column, output)], lambda v: v[0], [0]
        if kind == "element":
            return self.describe_element(tile_bits, key)
        if kind == "flop":
            return self.describe_flop(tile_bits, key)
        raise KeyError(key)

    def bus_source(self, select, keep, row, bit):
        if select in (0, 3):
            return keep
        return ("pin_out", 2 * row + select - 1, bit % 64)

    def candidate(self, tile, row, column, number):
        if number < 16:
            return ("cb", tile, row, column, number)
        if number < 24 and self.cut:
            return ("zero",)
        if number < 24:
            return ("element", tile, row, column, number - 16)
        return ("flop", tile, row, column, number - 24)

    def describe_element(self, tile_bits, key):
        tile, row, column, element = key[1:]
        if element < 4:
            table = tile_bits.lut(row, column, element)
            inputs, pins, polarities = [], [], []
            for pin in range(4):
                polarity = lut_polarity(table, pin)
                if polarity is None:
                    continue
                number = crossbar_candidate(4 * element + pin, tile_bits.crossbar(row, column, 4 * element + pin))
                inputs.append(self.candidate(tile, row, column, number))
                pins.append(pin)
                polarities.append(polarity)

            def lut(values, table=table, pins=tuple(pins)):
                index = 0
                for value, pin in zip(values, pins):
                    index |= value << pin
                return table >> index & 1
            return inputs, lut, polarities
        cone = element - 4
        inputs = []
        for leaf in range(6):
            if leaf == 5 and cone > 0 and tile_bits.cascade(row, column, cone):
                inputs.append(("zero",) if self.cut else ("element", tile, row, column, element - 1))
                continue
            element_input = 16 + 6 * cone + leaf
            number = crossbar_candidate(element_input, tile_bits.crossbar(row, column, element_input))
            inputs.append(self.candidate(tile, row, column, number))
        leaf_invert = [tile_bits.leaf_invert(row, column, cone, index) for index in range(6)]
        node_invert = [tile_bits.node_invert(row, column, cone, index) for index in range(5)]
        return inputs, lambda v: cone_value(v, leaf_invert, node_invert), cone_signs(tile_bits, row, column, cone)

    def describe_flop(self, tile_bits, key):
        tile, row, column, flop = key[1:]
        data = ("element", tile, row, column, (flop + FLOP_OFFSETS[tile_bits.flop_data(row, column, flop)]) % 8)
        enable = tile_bits.flop_enable(row, column, flop)
        if enable == ENABLE_ALWAYS:
            return [data], lambda v: v[0], [0]
        if enable == ENABLE_INPUT15:
            return [key, data, ("cb", tile, row, column, 15)], lambda v: v[1] if v[2] else v[0], [0, 0, 1]
        if enable == ENABLE_LUT3:
            return [key, data, ("element", tile, row, column, 3)], lambda v: v[1] if v[2] else v[0], [0, 0, 1]
        return [key], lambda v: v[0], [0]

    @staticmethod
    def is_state(key):
        return key[0] in ("io_in", "io_out", "flag", "fail", "trk_in_q", "trk_out_q", "flop")

    # LOOP CHECK
    def all_comb_nodes(self):
        for tile in range(TILES):
            for index in range(64):
                yield ("pin_in", tile, index)
                yield ("pin_out", tile, index)
                yield ("port_in", tile, index)
            for row in range(ROWS):
                for column in range(COLUMNS):
                    for side in range(4):
                        for track in range(TRACKS):
                            yield ("sb", tile, row, column, side, track)
                    for index in range(16):
                        yield ("cb", tile, row, column, index)
                    for index in range(8):
                        yield ("element", tile, row, column, index)
                        yield ("cluster_out", tile, row, column, index)
        for row in range(ROWS):
            for bit in range(128):
                yield ("N", row, bit)
                yield ("S", row - 1, bit)

    def check_loops(self, strict=False):
        """Every combinational loop of the whole configuration must be positive, so zero-delay simulation
        settles. A strict check refuses every loop, as a test configuration must."""
        edges = {}
        for key in self.all_comb_nodes():
            inputs, _, polarities = self.describe(key)
            edges[key] = [(source, sign) for source, sign in zip(inputs, polarities) if not self.is_state(source)]
        sys.setrecursionlimit(100000)
        index, low, stack, on_stack, component = {}, {}, [], set(), {}
        counter = [0]

        def connect(node):
            index[node] = low[node] = counter[0]
            counter[0] += 1
            stack.append(node)
            on_stack.add(node)
            for source, _ in edges.get(node, []):
                if source not in index:
                    connect(source)
                    low[node] = min(low[node], low[source])
                elif source in on_stack:
                    low[node] = min(low[node], index[source])
            if low[node] == index[node]:
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component[member] = node
                    if member == node:
                        break

        for key in edges:
            if key not in index:
                connect(key)
        bad = [(key, source) for key, sources in edges.items() for source, sign in sources
               if (sign or strict) and component.get(source) == component[key]]
        if bad:
            kind = "combinational" if strict else "inverting combinational"
            raise ValueError(f"{kind} loop through {bad[0]}")

    # SIMULATION
    def all_states(self):
        for tile in range(TILES):
            for index in range(64):
                yield ("trk_in_q", tile, index)
                yield ("trk_out_q", tile, index)
            for row in range(ROWS):
                for column in range(COLUMNS):
                    for flop in range(8):
                        yield ("flop", tile, row, column, flop)
        for bit in range(128):
            yield ("io_in", bit)

    def compile(self, every_state=False):
        """Orders the logic that the outputs observe, or with every_state the logic of every state as well, so
        that the state can go on under another configuration."""
        states, order, colour = [], [], {}
        work = [("io_out", bit) for bit in range(128)] + [("flag", pair) for pair in range(64)] + [("fail",)]
        if every_state:
            work += list(self.all_states())
        seen = set(work)

        def visit(node, path):
            if node[0] == "soc_in":
                return
            if self.is_state(node):
                if node not in seen:
                    seen.add(node)
                    work.append(node)
                return
            state = colour.get(node)
            if state == 2:
                return
            if state == 1:
                raise ValueError(f"combinational loop in the observed logic: {path[path.index(node):]}")
            colour[node] = 1
            for source in self.describe(node)[0]:
                visit(source, path + [node])
            colour[node] = 2
            order.append(node)

        while work:
            state = work.pop()
            states.append(state)
            for source in self.describe(state)[0]:
                visit(source, [state])
        self.order = [(node,) + tuple(self.describe(node)[:2]) for node in order]
        self.states = [(node,) + tuple(self.describe(node)[:2]) for node in states]

    def reset_values(self):
        values = {}
        for node, _, _ in self.states:
            values[node] = self.top.generator(node[1])[1] if node[0] == "io_in" and self.top.generator(node[1])[0] else 0
        return values

    def run(self, stimulus, clear_at=None, seen=None, start=None, every_state=False):
        """Returns (soc_out, soc_test_fail, flags) after each release-aligned edge. seen, if given, collects
        (node, value) for every value that an observed node takes. With every_state the run keeps every state in
        final_state, and with start, such a state, it goes on from there."""
        self.compile(every_state=every_state or start is not None)
        values = self.reset_values() if start is None else dict(start)
        results = []
        for cycle, word in enumerate(stimulus):
            for bit in range(128):
                values[("soc_in", bit)] = word >> bit & 1
            for node, inputs, function in self.order:
                values[node] = function([values[source] for source in inputs])
            if seen is not None:
                seen.update((node, values[node]) for node, _, _ in self.order)
            update = {node: function([values[source] for source in inputs]) for node, inputs, function in self.states}
            if clear_at is not None and cycle == clear_at:
                for pair in range(64):
                    if ("flag", pair) in update:
                        update[("flag", pair)] = values[("io_out", 2 * pair)] ^ values[("io_out", 2 * pair + 1)] \
                            if self.top.checker(pair) else 0
            values.update(update)
            if seen is not None:
                seen.update((node, value) for node, value in update.items())
            output = sum(values[("io_out", bit)] << bit for bit in range(128))
            flags = sum(values[("flag", pair)] << pair for pair in range(64))
            results.append((output, values[("fail",)], flags))
        self.final_state = {node: values[node] for node, _, _ in self.states}
        return results
