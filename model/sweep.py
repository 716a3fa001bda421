import math
import random

from bitstream import (COLUMNS, EAST, ENABLE_ALWAYS, ENABLE_INPUT15, ENABLE_LUT3, ENABLE_NEVER, FLOP_OFFSETS, PORT_START,
                       PORT_TRACKS, ROWS, TILES, TOP_MASK, TRACKS, WEST, TileBits, TopBits)
from fabric import Fabric, crossbar_candidate, incoming, switch_source

STEPS = 4
ROUND_CODES = [[0, 1, 2, 0], [1, 2, 0, 1]]
XOR4 = 0x6996
XNOR4 = 0x9669

# Tile inputs that take a tile output in tops B and C. Their input registers stay on in every step, because
# the route through the other tile's bypassed output would otherwise close a loop.
OTHER_INPUT = 5
OWN_INPUT = 6


def outgoing_tracks():
    for row in range(ROWS):
        for column in range(COLUMNS):
            for side in range(4):
                for track in range(TRACKS):
                    yield row, column, side, track


def chains(code):
    """Cycles and port paths of the switch blocks when every outgoing track takes the same code."""
    following = {}
    for key in outgoing_tracks():
        row, column, side, track = key
        source = incoming(0, row, column, *switch_source(code, side, track))
        following[("in", source[2]) if source[0] == "port_in" else source[2:]] = key
    groups, seen = [], set()
    for index in range(64):
        node, members = ("in", index), []
        while node in following:
            node = following[node]
            members.append(node)
        seen.update(members)
        groups.append(members)
    for key in outgoing_tracks():
        if key in seen:
            continue
        members, node = [], key
        while node not in seen:
            seen.add(node)
            members.append(node)
            node = following[node]
        groups.append(members)
    return groups


def tail_class(code, key):
    """Class (track mod 8) of the incoming track that a break at outgoing track key cuts off under code."""
    _, _, side, track = key
    return switch_source(code, side, track)[1] % 8


def break_plan(rng, codes, barred=None):
    """Each outgoing track is the cluster-output break of exactly one step of a round, and every cycle and port
    path of each step's base code holds at least one break. In each step a cluster has two breaks on each output
    and cuts off two incoming tracks of each class, because its connection block reads class k on inputs k and
    k + 8 alone. Tracks also leave the steps that barred names for them where the search allows."""
    barred = barred or {}
    step_of = {}
    for row in range(ROWS):
        for column in range(COLUMNS):
            for output in range(8):
                members = [(row, column, side, track) for side in range(4) for track in (output, output + 8)]
                rng.shuffle(members)
                for position, key in enumerate(members):
                    step_of[key] = position // 2
    cut_off = {(step, key): tail_class(codes[step], key) for step in range(STEPS) for key in step_of}
    groups = [(step, members) for step in range(STEPS) for members in chains(codes[step])]
    group_of = {(step, key): index for index, (step, members) in enumerate(groups) for key in members}
    breaks = [sum(step_of[key] == step for key in members) for step, members in groups]

    def labels(key, step):
        row, column, _, track = key
        return (row, column, "output", step, track % 8), (row, column, "cut off", step, cut_off[(step, key)])

    counts = {}
    for key, step in step_of.items():
        for label in labels(key, step):
            counts[label] = counts.get(label, 0) + 1

    def swap(first, second):
        for key, step in ((first, step_of[second]), (second, step_of[first])):
            breaks[group_of[(step_of[key], key)]] -= 1
            breaks[group_of[(step, key)]] += 1
            for label in labels(key, step_of[key]):
                counts[label] -= 1
            for label in labels(key, step):
                counts[label] = counts.get(label, 0) + 1
        step_of[first], step_of[second] = step_of[second], step_of[first]

    def cost(first, second):
        """Chains without a break, excess breaks or cut-off tracks in a class, and tracks in barred steps,
        among those that swapping first and second can change."""
        steps = (step_of[first], step_of[second])
        touched = {group_of[(step, key)] for key in (first, second) for step in steps}
        spread = {label for key in (first, second) for step in steps for label in labels(key, step)}
        return (sum(not breaks[index] for index in touched), sum(max(0, counts.get(label, 0) - 2) for label in spread),
                0.25 * sum(step_of[key] in barred.get(key, ()) for key in (first, second)))

    # Annealed swaps inside one cluster keep 16 breaks a step. Half of them bring a track into a step whose
    # chain has no break there.
    unbroken = {index for index, count in enumerate(breaks) if not count}
    uneven = sum(max(0, count - 2) for count in counts.values())
    rounds = 200000
    for attempt in range(rounds):
        if not unbroken and not uneven and (not barred or attempt > rounds // 2):
            break
        temperature = 0.01 ** (attempt / rounds)
        if unbroken and rng.random() < 0.5:
            step, members = groups[rng.choice(sorted(unbroken))]
            first = rng.choice(members)
            row, column, _, track = first
            others = [(row, column, side, number) for side in range(4) for number in (track % 8, track % 8 + 8)]
            others = [key for key in others if step_of[key] == step] or \
                [(row, column, side, number) for side in range(4) for number in range(TRACKS)
                 if step_of[(row, column, side, number)] == step]
        else:
            row, column = rng.randrange(ROWS), rng.randrange(COLUMNS)
            first = (row, column, rng.randrange(4), rng.randrange(TRACKS))
            others = [(row, column, side, number) for side in range(4) for number in range(TRACKS)
                      if step_of[(row, column, side, number)] != step_of[first]]
        second = rng.choice(others)
        before = cost(first, second)
        swap(first, second)
        after = cost(first, second)
        change = sum(after) - sum(before)
        if change > 0 and rng.random() >= math.exp(-change / temperature):
            swap(first, second)
            continue
        uneven += after[1] - before[1]
        for key in (first, second):
            for step in range(STEPS):
                index = group_of[(step, key)]
                if breaks[index]:
                    unbroken.discard(index)
                else:
                    unbroken.add(index)
    if unbroken or uneven:
        raise RuntimeError(f"no break plan: {len(unbroken)} chains without a break, {uneven} uneven")
    return step_of


class ClusterPlan:
    """Crossbar, connection-block and flop-bank choices of one cluster over the steps, chosen so that each
    select value appears in some step wherever the element graph allows it."""

    def __init__(self):
        self.crossbar = [set() for _ in range(40)]
        self.connection = [set() for _ in range(16)]
        self.cascade = set()


def element_of(element_input):
    return element_input // 4 if element_input < 16 else 4 + (element_input - 16) // 6


def element_order(step, cluster):
    """Elements may read only elements before them. Odd steps reverse the order, so most pairs of elements
    are read both ways over the steps."""
    order = list(range(8))
    shift = (2 * step + cluster) % 8
    order = order[shift:] + order[:shift]
    return order[::-1] if step % 2 else order


def configure_cluster(bits, plan, step, row, column, tails, rng):
    """tails: (side, track) of the incoming tracks that end a chain here, two per track class."""
    cluster = 3 * row + column

    # CONNECTION BLOCK
    by_class = {}
    for side, track in tails:
        by_class.setdefault(track % 8, []).append((side, track))
    for number, pair in by_class.items():
        assert len(pair) == 2, (row, column, number, pair)
        options = []
        for first, second in ((pair[0], pair[1]), (pair[1], pair[0])):
            choice = []
            for (side, track), cluster_input in ((first, number), (second, number + 8)):
                choice.append((cluster_input, side + (0 if track == cluster_input else 4)))
            fresh = sum(code not in plan.connection[index] for index, code in choice)
            options.append((fresh, rng.random(), choice))
        for cluster_input, code in max(options)[2]:
            bits.connection(row, column, cluster_input, code)
            plan.connection[cluster_input].add(code)

    # FLOP BANK
    for flop in range(8):
        bits.flop_data(row, column, flop, (step + cluster) % 4)
        bits.flop_enable(row, column, flop, (flop // 2 + step + flop % 2 * 2) % 4)

    # CROSSBAR
    order = element_order(step, cluster)
    rank = {element: position for position, element in enumerate(order)}
    cascaded = {cone for cone in range(1, 4) if rank[3 + cone] < rank[4 + cone]
                and ((cone + step // 2 + cluster) % 2 or (step == STEPS - 1 and cone not in plan.cascade))}
    plan.cascade.update(cascaded)

    # A cone reads no other cone through the crossbar, so no chain of AND trees can settle at a constant.
    def legal(element_input, number):
        if number < 16 or number >= 24:
            return True
        if element_input >= 16 and number >= 20:
            return False
        return rank[number - 16] < rank[element_of(element_input)]

    def live(element_input):
        cone, leaf = divmod(element_input - 16, 6)
        return not (element_input >= 16 and leaf == 5 and cone in cascaded)

    chosen = {}
    readers = {index: [n for n in range(40) if n % 8 == index % 8 and live(n)] for index in range(16)}
    for cluster_input in sorted(range(16), key=lambda index: rng.random()):
        options = [n for n in readers[cluster_input] if n not in chosen]
        rng.shuffle(options)
        options.sort(key=lambda n: ((cluster_input - n) // 8 % 4) in plan.crossbar[n])
        chosen[options[0]] = (cluster_input - options[0]) // 8 % 4
    for element_input in range(40):
        if element_input in chosen:
            continue
        selects = [s for s in range(4) if legal(element_input, crossbar_candidate(element_input, s))]
        rng.shuffle(selects)
        selects.sort(key=lambda s: (s in plan.crossbar[element_input], crossbar_candidate(element_input, s) < 16))
        chosen[element_input] = selects[0]
    for element_input, select in chosen.items():
        bits.crossbar(row, column, element_input, select)
        if live(element_input):
            plan.crossbar[element_input].add(select)

    # ELEMENTS
    for lut in range(4):
        bits.lut(row, column, lut, XOR4 if (lut + step) % 2 else XNOR4)
    for cone in range(4):
        for node in range(3):
            bits.node_invert(row, column, cone, node, int(node != (cone + step) % 4))
        bits.node_invert(row, column, cone, 3, (cone + step) % 2)
        bits.node_invert(row, column, cone, 4, (cone + step // 2) % 2)
    for cone in range(1, 4):
        bits.cascade(row, column, cone, int(cone in cascaded))
    return chosen, live


def invert_leaves(bits, step, row, column, chosen, live):
    """A leaf on a flop that never loads is inverted, so it holds its cone open instead of closing it."""
    for cone in range(4):
        for leaf in range(6):
            element_input = 16 + 6 * cone + leaf
            number = crossbar_candidate(element_input, chosen[element_input])
            constant = number >= 24 and live(element_input) and \
                bits.flop_enable(row, column, number - 24) == ENABLE_NEVER
            bits.leaf_invert(row, column, cone, leaf, 1 if constant else (leaf + cone + step) % 2)


def sweep_tile(step, step_of, code, plans, rng):
    """step counts over both rounds; the breaks of a round repeat with its four steps."""
    bits = TileBits()
    round_step = step % STEPS
    for row in range(ROWS):
        for track in range(PORT_TRACKS[row]):
            index = PORT_START[row] + track
            held = index % 8 in (OTHER_INPUT, OWN_INPUT)
            bits.input_register(row, track, 1 if held else (track + step) % 2)
            bits.output_register(row, track, (track + step + 1) % 2)

    # SWITCH BLOCKS AND TAILS
    tails = {}
    heads = {}
    for key in outgoing_tracks():
        row, column, side, track = key
        if step_of[key] == round_step:
            bits.switch(row, column, side, track, 3)
            tails.setdefault((row, column), []).append(switch_source(code, side, track))
            heads.setdefault((row, column, track % 8), []).append(key)
        else:
            bits.switch(row, column, side, track, code)

    # CLUSTERS
    crossbars = {}
    for row in range(ROWS):
        for column in range(COLUMNS):
            crossbars[(row, column)] = configure_cluster(bits, plans[(row, column)], step, row, column,
                                                         tails[(row, column)], rng)

    def never(row, column, flop):
        return bits.flop_enable(row, column, flop) == ENABLE_NEVER

    # CLUSTER OUTPUTS
    # An output is taken from its element where the cluster graph stays free of loops, else from its flop.
    ends = chain_ends(code, step_of, round_step)
    edges = {}
    outputs = [(row, column, output) for row in range(ROWS) for column in range(COLUMNS) for output in range(8)]
    rng.shuffle(outputs)
    outputs.sort(key=lambda item: not never(*item))
    for row, column, output in outputs:
        bits.output_select(row, column, output, 1)
        targets = {ends[key] for key in heads.get((row, column, output), []) if ends[key] is not None}
        trial = {source: set(sinks) for source, sinks in edges.items()}
        trial.setdefault((row, column), set()).update(targets)
        if not cyclic(trial):
            edges = trial
            bits.output_select(row, column, output, 0)

    # A flop that never loads is moved to an output taken from its element, to keep every chain moving.
    for row in range(ROWS):
        for column in range(COLUMNS):
            for flop in range(8):
                if not (never(row, column, flop) and bits.output_select(row, column, flop)):
                    continue
                spare = [other for other in range(8) if not bits.output_select(row, column, other)
                         and not never(row, column, other)]
                enable = bits.flop_enable(row, column, spare[0]) if spare else ENABLE_ALWAYS
                if spare:
                    bits.flop_enable(row, column, spare[0], ENABLE_NEVER)
                bits.flop_enable(row, column, flop, enable)
            invert_leaves(bits, step, row, column, *crossbars[(row, column)])
            observe_elements(bits, row, column, *crossbars[(row, column)])
    return bits


def observed_elements(bits, row, column, chosen, live):
    def loaded_by(flop):
        if bits.flop_enable(row, column, flop) == ENABLE_NEVER:
            return None
        return (flop + FLOP_OFFSETS[bits.flop_data(row, column, flop)]) % 8

    seen = set()
    for output in range(8):
        seen.add(loaded_by(output) if bits.output_select(row, column, output) else output)
    work = [element for element in seen if element is not None]
    while work:
        element = work.pop()
        sources = [crossbar_candidate(n, chosen[n]) for n in range(40) if element_of(n) == element and live(n)]
        found = [number - 16 for number in sources if 16 <= number < 24]
        found += [loaded_by(number - 24) for number in sources if number >= 24]
        if element > 4 and bits.cascade(row, column, element - 4):
            found.append(element - 1)
        for source in found:
            if source is not None and source not in seen:
                seen.add(source)
                work.append(source)
    return seen


def observe_elements(bits, row, column, chosen, live):
    """An element that reaches no output is loaded by a flop on a flop output instead of that flop's own
    choice, where this observes more elements."""
    seen = observed_elements(bits, row, column, chosen, live)
    for element in range(8):
        if element in seen:
            continue
        for flop in range(8):
            offset = (element - flop) % 8
            if offset not in FLOP_OFFSETS or not bits.output_select(row, column, flop) or \
                    bits.flop_enable(row, column, flop) == ENABLE_NEVER:
                continue
            before = bits.flop_data(row, column, flop)
            bits.flop_data(row, column, flop, FLOP_OFFSETS.index(offset))
            trial = observed_elements(bits, row, column, chosen, live)
            if len(trial) > len(seen):
                seen = trial
                break
            bits.flop_data(row, column, flop, before)


def chain_ends(code, step_of, step):
    """The cluster whose connection block reads the end of the chain that starts at each break (None at a
    track port output)."""
    following = {}
    for key in outgoing_tracks():
        row, column, side, track = key
        source = incoming(0, row, column, *switch_source(code, side, track))
        if source[0] == "sb":
            following[source[2:]] = key
    ends = {}
    for key in outgoing_tracks():
        if step_of[key] != step:
            continue
        node = key
        while True:
            if node not in following:
                ends[key] = None
                break
            node = following[node]
            if step_of[node] == step:
                ends[key] = node[:2]
                break
    return ends


def cyclic(edges):
    state = {}

    def visit(node):
        state[node] = 1
        for sink in edges.get(node, ()):
            if state.get(sink) == 1 or (sink not in state and visit(sink)):
                return True
        state[node] = 2
        return False

    return any(node not in state and visit(node) for node in list(edges))


# TOPS
def chain_top(kind):
    """Row 0 takes the SoC inputs and every row drives the next. A runs north in its own column, C crosses
    the columns at every row, and B climbs on the north bus and comes back down through every row."""
    top = TopBits()
    for row in range(ROWS):
        for east in range(2):
            for index in range(64):
                select = 0
                if kind == "B" and row < ROWS - 1:
                    select = 1
                if kind != "A" and index % 8 == OTHER_INPUT:
                    select = 2
                if kind != "A" and index % 8 == OWN_INPUT:
                    select = 3
                top.tile_input(row, east, index, select)
    for row in range(ROWS):
        for bit in range(128):
            own, crossed = (1, 2) if bit < 64 else (2, 1)
            if kind == "A":
                north, south = own, own if row == ROWS - 1 else 0
            elif kind == "C":
                north, south = crossed, crossed if row == ROWS - 1 else 3
            else:
                north, south = 3 * (bit % 2), crossed if row % 2 else own
            if row < ROWS - 1:
                top.north_drive(row, bit, north)
            top.south_drive(row, bit, south)
    return top


# The second round keeps one top, so that its tiles reload without it.
TOP_OF_STEP = ["A", "B", "C", "C", "B", "B", "B", "B"]


def release_stuck_flops(tile, top, cycles=200):
    """A flop on a cluster output whose enable never comes true holds a whole feedback region of the
    fabric at its reset value. Such flops load every cycle instead."""
    fabric = Fabric([tile] * TILES, top)
    rng = random.Random(cycles)
    seen = set()
    fabric.run([rng.getrandbits(128) for _ in range(cycles)], seen=seen)
    low = {node[2:] for node, value in seen if node[0] == "flop" and not value}
    high = {node[2:] for node, value in seen if node[0] == "flop" and value}
    stuck = low ^ high
    changed = 0
    for row, column, flop in stuck:
        if tile.output_select(row, column, flop) and tile.flop_enable(row, column, flop) in (ENABLE_INPUT15, ENABLE_LUT3):
            tile.flop_enable(row, column, flop, ENABLE_ALWAYS)
            changed += 1
    return changed


def sweeps():
    """The sweep designs of both rounds, and the crossbar, connection-block and switch-block choices that none
    of them uses. Each track breaks once in each round. Where the chains allow, the second round moves a
    break out of the step that would leave the track without one of codes 0, 1 and 2."""
    rng = random.Random(4)
    plans = {(row, column): ClusterPlan() for row in range(ROWS) for column in range(COLUMNS)}
    designs = {}
    seen = {}
    for round_index, codes in enumerate(ROUND_CODES):
        barred = {key: {step for step in range(STEPS) if len(used | set(codes[:step] + codes[step + 1:])) < 3}
                  for key, used in seen.items()}
        step_of = break_plan(rng, codes, barred)
        for key, step in step_of.items():
            seen[key] = seen.get(key, set()) | set(codes[:step] + codes[step + 1:])
        for round_step, code in enumerate(codes):
            step = STEPS * round_index + round_step
            tile = sweep_tile(step, step_of, code, plans, rng)
            top = chain_top(TOP_OF_STEP[step])
            for _ in range(3):
                if not release_stuck_flops(tile, top):
                    break
            designs[f"sweep_{step}"] = {"loads": [(TOP_MASK, top.bits), (0xFF, tile.bits)], "tiles": [tile] * 8,
                                        "top": top, "strict": True}
    unused_crossbar = sum(4 - len(used) for plan in plans.values() for used in plan.crossbar)
    unused_connection = sum(8 - len(used) for plan in plans.values() for used in plan.connection)
    unused_switch = sum(4 - len({design["tiles"][0].switch(*key) for design in designs.values()})
                        for key in outgoing_tracks())
    return designs, (unused_crossbar, unused_connection, unused_switch)


# CONNECTION-BLOCK MESH
def connection_tile(codes, step):
    """Every switch block drives its cluster outputs and every output is a flop, so any connection-block code is
    free of loops. LUT pin n reads cluster input n, and flops k and k + 4 load LUT k."""
    bits = TileBits()
    for row in range(ROWS):
        for track in range(PORT_TRACKS[row]):
            bits.input_register(row, track, 1)
            bits.output_register(row, track, 1)
    for row in range(ROWS):
        for column in range(COLUMNS):
            for side in range(4):
                for track in range(TRACKS):
                    bits.switch(row, column, side, track, 3)
            for cluster_input in range(16):
                bits.connection(row, column, cluster_input, codes[(row, column, cluster_input)])
            for lut in range(4):
                bits.lut(row, column, lut, XOR4 if (lut + row + column + step) % 2 else XNOR4)
            for element_input in range(40):
                bits.crossbar(row, column, element_input, 1 if 16 <= element_input < 24 else 0)
            for flop in range(8):
                bits.flop_data(row, column, flop, 0 if flop < 4 else FLOP_OFFSETS.index(4))
                bits.flop_enable(row, column, flop, ENABLE_ALWAYS)
                bits.output_select(row, column, flop, 1)
    return bits


def connection_meshes(missing, first_step):
    """Mesh designs that select each connection-block code in missing[(row, column, input)], a set of codes, in
    one of them. LUT k of a cluster shows on outputs k and k + 4, and these are read on inputs k, k + 4, k + 8
    and k + 12 of a neighbour. A cluster's LUTs are observed when its west neighbour reads the east side on one of
    them, and a column 0 cluster also reads the west side there, which carries the tile before it in the chain.
    Codes that would leave such a read out wait for a later mesh. With no code missing, one mesh of random codes
    is made."""
    rng = random.Random(first_step)
    pools = {key: sorted(codes) for key, codes in missing.items()}
    designs = {}
    top = chain_top("B")
    index = 0
    while any(pools.values()) or not designs:
        assert index < 8, "connection-block meshes do not converge"
        codes = {}
        for row in range(ROWS):
            for column in range(COLUMNS):
                sides = [EAST, WEST] if column == 0 else [EAST] if column < COLUMNS - 1 else []
                for lut in range(4):
                    group = [lut, lut + 4, lut + 8, lut + 12]
                    rng.shuffle(group)
                    for side in sides:
                        free = [number for number in group if (row, column, number) not in codes]
                        taken = [(number, code) for number in free for code in pools[(row, column, number)]
                                 if code % 4 == side]
                        if taken:
                            number, code = taken[0]
                            pools[(row, column, number)].remove(code)
                        else:
                            number = next((number for number in free if not pools[(row, column, number)]), free[0])
                            code = side + 4 * rng.randrange(2)
                        codes[(row, column, number)] = code
                    for number in group:
                        key = (row, column, number)
                        if key not in codes:
                            codes[key] = pools[key].pop(0) if pools[key] else rng.randrange(8)
        tile = connection_tile(codes, index)
        designs[f"sweep_{first_step + index}"] = {"loads": [(TOP_MASK, top.bits), (0xFF, tile.bits)],
                                                  "tiles": [tile] * 8, "top": top, "strict": True}
        index += 1
    return designs
