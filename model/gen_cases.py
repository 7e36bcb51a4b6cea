#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gemshorn_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

RING = model.QUADRANTS * model.COLUMNS
ENERGY_MAX = 0xFFFF
ATTEMPTS = 500


# TEMPLATE SETS

def interpolated_set(narrow, wide):
    """Six fractions per class, class 0 narrow and class 7 wide, in units of 2^-16."""
    values = []
    for eta_class in range(8):
        weight = eta_class / 7
        for offset in range(6):
            fraction = narrow[offset] * (1 - weight) + wide[offset] * weight
            values.append(round(fraction * 65536))
    return values


FIRST_SET = interpolated_set((0.30, 0.11, 0.05, 0.02, 0.01, 0.004),
                             (0.20, 0.10, 0.065, 0.04, 0.025, 0.012))
SECOND_SET = interpolated_set((0.42, 0.09, 0.025, 0.008, 0.003, 0.001),
                              (0.26, 0.12, 0.06, 0.03, 0.015, 0.006))

# Class 5 sits near full scale, class 6 has a corner value of 1 so that a sparse
# corner cell saturates its share weight, and class 7 is small enough for large
# seeds to saturate the amplitude and for seeds near the threshold to end with D = 0.
MIXED_SET = (FIRST_SET[:30]
             + [0xFFFF, 0xFFC0, 0xF800, 0xF000, 0xE800, 0xE000]
             + FIRST_SET[36:41] + [0x0001]
             + [0x0100, 0x0080, 0x0040, 0x0020, 0x0010, 0x0008])


# EVENT BUILDER

class Builder:
    """Cells of one event on a ring of 128 columns (quadrant x 32 + column)."""

    def __init__(self, rng, shapes):
        self.rng = rng
        self.shapes = shapes
        self.cells = [[0] * RING for _ in range(model.ROWS)]
        self.planned = []

    def noise(self, largest):
        for row in range(model.ROWS):
            for position in range(RING):
                self.cells[row][position] += self.rng.randint(0, largest)

    def shower(self, row, position, peak, spread=0.0, merge="add"):
        base = 6 * (row // 4)
        for row_step in range(-2, 3):
            cell_row = row + row_step
            if cell_row < 0 or cell_row >= model.ROWS:
                continue
            for column_step in range(-2, 3):
                cell_position = (position + column_step) % RING
                offset = model.OFFSET_INDEX[(abs(row_step), abs(column_step))]
                if offset == 0:
                    value = peak
                else:
                    ratio = self.shapes[base + offset] / self.shapes[base]
                    value = int(peak * ratio * self.rng.uniform(1 - spread, 1 + spread))
                if merge == "add":
                    self.cells[cell_row][cell_position] += value
                else:
                    self.cells[cell_row][cell_position] = max(self.cells[cell_row][cell_position], value)

    def seed(self, row, position, peak, spread=0.0, merge="add"):
        self.planned.append((row, position))
        self.shower(row, position, peak, spread, merge)

    def try_seed(self, row, position, peak, threshold, spread=0.0, merge="add"):
        """Adds a seed only if every seed around it stays as planned."""
        saved = [cells[:] for cells in self.cells]
        self.shower(row, position, peak, spread, merge)
        planned = set(self.planned) | {(row, position)}
        event = self.event()
        for cell_row in range(max(0, row - 3), min(model.ROWS, row + 4)):
            for step in range(-3, 4):
                cell_position = (position + step) % RING
                quadrant, column = divmod(cell_position, model.COLUMNS)
                if model.is_seed(event, threshold, quadrant, cell_row, column) != ((cell_row, cell_position) in planned):
                    self.cells = saved
                    return False
        self.planned.append((row, position))
        return True

    def set(self, row, position, value):
        self.cells[row][position] = value

    def event(self):
        return [[[min(ENERGY_MAX, self.cells[row][quadrant * model.COLUMNS + column])
                  for column in range(model.COLUMNS)]
                 for row in range(model.ROWS)]
                for quadrant in range(model.QUADRANTS)]


def ring(quadrant, column):
    return quadrant * model.COLUMNS + column


def found_positions(event, threshold):
    found = set()
    for quadrant, seeds in enumerate(model.find_all_seeds(event, threshold)):
        for row, column, _ in seeds:
            found.add((row, ring(quadrant, column)))
    return found


def ring_distance(first, second):
    column_distance = abs(first[1] - second[1])
    return max(abs(first[0] - second[0]), min(column_distance, RING - column_distance))


def place(rng, count, rows, positions, spacing, taken):
    chosen = []
    for _ in range(count):
        for _ in range(10000):
            candidate = (rng.choice(rows), rng.choice(positions))
            if all(ring_distance(candidate, other) >= spacing for other in taken + chosen):
                chosen.append(candidate)
                break
        else:
            raise RuntimeError("no room for a seed")
    return chosen


def checked(build, rng, threshold):
    """Draws events until the seed finder finds exactly the planned seeds."""
    for _ in range(ATTEMPTS):
        builder = build(rng)
        event = builder.event()
        if found_positions(event, threshold) == set(builder.planned):
            return event
    raise RuntimeError("no event with the planned seeds")


def log_uniform(rng, low, high):
    return int(round(low * (high / low) ** rng.random()))


def pairs_in_quadrant(seeds):
    return sum(len(model.footprint(row, column)) for row, column, _ in seeds)


# WORKLOAD

def workload():
    threshold = 0x40
    rng = random.Random(1001)
    interior = range(2, 30)

    def build(rng):
        builder = Builder(rng, FIRST_SET)
        builder.noise(40)
        for quadrant in range(4):
            positions = [ring(quadrant, column) for column in interior]
            for row, position in place(rng, 8, interior, positions, 5, []):
                builder.seed(row, position, log_uniform(rng, 150, 30000), spread=0.1)
        return builder

    events = [checked(build, rng, threshold) for _ in range(10)]
    for event in events:
        for seeds in model.find_all_seeds(event, threshold):
            assert len(seeds) == 8
            assert pairs_in_quadrant(seeds) == 200
            windows = [(row + row_step, column + column_step) for row, column, _ in seeds
                       for row_step in range(-2, 3) for column_step in range(-2, 3)]
            assert len(set(windows)) == 200
    return threshold, FIRST_SET, events


# SPREAD

# One seed high in the quadrant and far right, the others low and left of it, so that the
# footprint order of the seeds differs from both their energy order and their column order.
SPREAD_LAYOUTS = [
    [(3, 28), (19, 2), (19, 8), (19, 14), (19, 20), (25, 4), (25, 12), (25, 24)],
    [(2, 27), (20, 3), (20, 9), (20, 15), (20, 21), (26, 3), (26, 9), (26, 15)],
    [(6, 28), (22, 2), (22, 8), (22, 14), (22, 20), (28, 4), (28, 12), (28, 24)],
    [(5, 28), (21, 2), (21, 8), (21, 14), (21, 20), (28, 3), (28, 10), (28, 17)],
]


def spread():
    threshold = 0x40
    rng = random.Random(1007)

    def build(rng):
        builder = Builder(rng, FIRST_SET)
        builder.noise(40)
        for quadrant in range(4):
            for row, column in SPREAD_LAYOUTS[number]:
                builder.seed(row, ring(quadrant, column), log_uniform(rng, 150, 30000), spread=0.1)
        return builder

    events = []
    for number in range(len(SPREAD_LAYOUTS)):
        events.append(checked(build, rng, threshold))
    for event in events:
        for seeds in model.find_all_seeds(event, threshold):
            assert len(seeds) == 8
            assert pairs_in_quadrant(seeds) == 200
            windows = [(row + row_step, column + column_step) for row, column, _ in seeds
                       for row_step in range(-2, 3) for column_step in range(-2, 3)]
            assert len(set(windows)) == 200
    return threshold, FIRST_SET, events


# PILEUP

PILEUP_PATTERNS = [
    [(0, 2 * step) for step in range(8)],
    [(2 * (step // 4), 2 * (step % 4)) for step in range(8)],
    [(2 * (step // 2), 2 * (step % 2)) for step in range(8)],
    [(2 * step, 2 * step) for step in range(8)],
    [(2 * step, 0) for step in range(8)],
    [(2 * (step // 4), 2 * (step % 4) + (step // 4) * 2) for step in range(8)],
]

# Seven seeds two cells apart around (11, 24), which all of them touch, and one isolated seed below and left.
# The slot planner deals (11, 24) to lane 5 and then cells of one pair, so in passes 1 to 4 that lane's pass A
# would run more than eight cells ahead of its pass B if the value queue's reservation did not hold it back.
# The deal depends on the seed positions alone, so every partition gets the same layout.
TAIL_PILEUP = [(9, 22), (9, 24), (11, 22), (11, 24), (13, 22), (13, 24), (13, 26)]
TAIL_SEED = (17, 15)


def pileup():
    threshold = 0x40
    rng = random.Random(1002)
    patterns = []

    def build(rng):
        builder = Builder(rng, FIRST_SET)
        builder.noise(30)
        for quadrant in range(4):
            pattern = patterns[quadrant]
            height = max(row for row, _ in pattern)
            width = max(column for _, column in pattern)
            origin_row = rng.randint(2, 29 - height)
            origin_column = rng.randint(2, 29 - width)
            base = log_uniform(rng, 600, 14000)
            for row, column in pattern:
                builder.seed(origin_row + row, ring(quadrant, origin_column + column),
                             int(base * rng.uniform(0.9, 1.1)), spread=0.05)
        return builder

    def build_tail(rng):
        builder = Builder(rng, FIRST_SET)
        builder.noise(30)
        for quadrant in range(4):
            base = log_uniform(rng, 600, 14000)
            for row, column in TAIL_PILEUP:
                builder.seed(row, ring(quadrant, column), int(base * rng.uniform(0.9, 1.1)), spread=0.05)
            builder.seed(TAIL_SEED[0], ring(quadrant, TAIL_SEED[1]), log_uniform(rng, 150, 30000), spread=0.1)
        return builder

    events = []
    for number in range(8):
        patterns[:] = [PILEUP_PATTERNS[(number + quadrant) % len(PILEUP_PATTERNS)] for quadrant in range(4)]
        events.append(checked(build, rng, threshold))
    events.append(checked(build_tail, rng, threshold))
    for event in events:
        for seeds in model.find_all_seeds(event, threshold):
            assert len(seeds) == 8
            assert pairs_in_quadrant(seeds) == 200
            distances = [max(abs(first[0] - second[0]), abs(first[1] - second[1]))
                         for first in seeds for second in seeds if first != second]
            assert min(distances) == 2
    return threshold, FIRST_SET, events


# BORDERS

def borders():
    threshold = 0x40
    rng = random.Random(1003)
    events = []
    expected = []

    # seeds on columns 0 and 31
    builder = Builder(rng, FIRST_SET)
    builder.noise(30)
    spots = [(0, 5, 0, 3000), (0, 9, 31, 5200), (1, 14, 0, 7100), (1, 21, 31, 2600),
             (2, 3, 31, 8800), (2, 25, 0, 4100), (3, 17, 0, 6400), (3, 28, 31, 9900)]
    for quadrant, row, column, peak in spots:
        builder.seed(row, ring(quadrant, column), peak, spread=0.1)
    events.append(builder.event())
    expected.append({(quadrant, row, column) for quadrant, row, column, _ in spots})

    # equal energies across the borders: each pair names its winner first
    builder = Builder(rng, FIRST_SET)
    builder.noise(30)
    ties = [((0, 4, 31), (1, 4, 0), 5000),
            ((2, 6, 31), (3, 6, 0), 4500),
            ((1, 10, 31), (2, 11, 0), 4000),
            ((0, 16, 0), (3, 16, 31), 6000),
            ((0, 22, 0), (3, 23, 31), 3000),
            ((3, 28, 31), (0, 29, 0), 2500)]
    for winner, loser, peak in ties:
        for quadrant, row, column in (winner, loser):
            builder.shower(row, ring(quadrant, column), peak, merge="max")
        for quadrant, row, column in (winner, loser):
            builder.set(row, ring(quadrant, column), peak)
    events.append(builder.event())
    expected.append({winner for winner, _, _ in ties})

    # plateaus: the first cell in scan order is the seed
    builder = Builder(rng, FIRST_SET)
    builder.noise(30)
    plateaus = [((1, 8, 12), [(1, 8, 12), (1, 8, 13), (1, 8, 14), (1, 9, 12), (1, 9, 13), (1, 9, 14)], 2000),
                ((0, 18, 0), [(3, 18, 31), (0, 18, 0)], 3000),
                ((0, 7, 0), [(3, 7, 30), (3, 7, 31), (0, 7, 0), (0, 7, 1)], 2200),
                ((1, 25, 31), [(1, 25, 31), (2, 25, 0), (1, 26, 31), (2, 26, 0)], 2500),
                ((2, 4, 20), [(2, 4, 20), (2, 5, 19)], 1800),
                ((0, 12, 9), [(0, 12, 9), (0, 13, 9)], 1200),
                ((3, 31, 10), [(3, 31, 10), (3, 31, 11)], 1500)]
    for _, cells, peak in plateaus:
        for quadrant, row, column in cells:
            builder.shower(row, ring(quadrant, column), peak, merge="max")
        for quadrant, row, column in cells:
            builder.set(row, ring(quadrant, column), peak)
    events.append(builder.event())
    # The scan order wraps at the quadrant 3 to 0 border, so the wide plateau at row 7
    # also leaves a seed at its first cell in quadrant 3.
    expected.append({first for first, _, _ in plateaus} | {(3, 7, 30)})

    # rows 0, 1, 30 and 31, corners among them
    builder = Builder(rng, FIRST_SET)
    builder.noise(30)
    spots = [(0, 0, 5, 4200), (0, 31, 20, 3100), (0, 1, 28, 5600),
             (1, 1, 10, 2900), (1, 30, 0, 6100), (1, 31, 31, 3700),
             (2, 31, 16, 4800), (2, 1, 1, 2200),
             (3, 0, 0, 5300), (3, 30, 15, 2700), (3, 31, 31, 3900)]
    for quadrant, row, column, peak in spots:
        builder.seed(row, ring(quadrant, column), peak, spread=0.1)
    events.append(builder.event())
    expected.append({(quadrant, row, column) for quadrant, row, column, _ in spots})

    # more than eight seeds with equal energies at the cut
    builder = Builder(rng, FIRST_SET)
    builder.noise(30)
    spots = []
    quadrant1 = [(0, 3), (3, 8), (6, 13), (9, 18), (12, 23), (15, 28), (18, 3), (21, 8),
                 (24, 13), (27, 18), (30, 23)]
    for number, (row, column) in enumerate(quadrant1):
        spots.append((1, row, column, 4000 if number % 2 else (3000 if number < 10 else 2000)))
    quadrant0 = [(2, 2), (2, 9), (2, 16), (9, 4), (16, 11), (23, 6), (29, 14), (31, 22)]
    spots += [(0, row, column, 2500) for row, column in quadrant0]
    spots += [(2, 0, 0, 1900), (2, 31, 31, 2100), (3, 0, 31, 2300), (3, 16, 0, 1700)]
    # equal windows give equal shares across quadrants and rows
    spots += [(2, 16, 11, 2500), (3, 16, 11, 2500), (2, 19, 20, 2500), (3, 19, 22, 2500)]
    for quadrant, row, column, peak in spots:
        builder.seed(row, ring(quadrant, column), peak, merge="max")
    events.append(builder.event())
    expected.append({(quadrant, row, column) for quadrant, row, column, _ in spots})

    # random seeds near the borders and the first and last rows
    def build(rng):
        builder = Builder(rng, FIRST_SET)
        builder.noise(30)
        edges = [0, 1, 30, 31]
        positions = [ring(quadrant, column) for quadrant in range(4) for column in edges]
        taken = place(rng, 14, range(32), positions, 3, [])
        taken += place(rng, 10, edges, range(RING), 3, taken)
        for row, position in taken:
            builder.seed(row, position, log_uniform(rng, 300, 20000), spread=0.1)
        return builder

    event = checked(build, rng, threshold)
    events.append(event)
    expected.append(None)

    # diagonal pairs across every border in rows 29 and 30, the smaller cell first in scan order
    for smaller_west in (True, False):
        builder = Builder(rng, FIRST_SET)
        builder.noise(30)
        spots = []
        for west in range(4):
            east = (west + 1) % 4
            small = (west, 29, 31) if smaller_west else (east, 29, 0)
            large = (east, 30, 0) if smaller_west else (west, 30, 31)
            peak = 2000 + 600 * west
            builder.shower(small[1], ring(small[0], small[2]), peak, merge="max")
            builder.shower(large[1], ring(large[0], large[2]), peak + 700, merge="max")
            builder.set(small[1], ring(small[0], small[2]), peak)
            builder.set(large[1], ring(large[0], large[2]), peak + 700)
            spots.append(large)
        events.append(builder.event())
        expected.append(set(spots))

    # row 31 seeds on both sides of the borders, larger cells eight rows up on the other side
    builder = Builder(rng, FIRST_SET)
    builder.noise(30)
    spots = [(1, 31, 31, 2400), (2, 24, 0, 5200), (2, 31, 31, 2800), (3, 24, 0, 6000),
             (0, 31, 0, 3300), (3, 24, 31, 4500), (0, 10, 16, 3000), (2, 12, 9, 2600)]
    for quadrant, row, column, peak in spots:
        builder.seed(row, ring(quadrant, column), peak, spread=0.1)
    events.append(builder.event())
    expected.append({(quadrant, row, column) for quadrant, row, column, _ in spots})

    # single-cell seeds in rows 1 and 3 of quadrant 1, one or two in each window of four cells
    builder = Builder(rng, FIRST_SET)
    builder.noise(30)
    spikes = [(1, row, column, 300 + 40 * column + row) for row in (1, 3) for column in range(2, 31, 3)]
    spikes += [(0, 15, 12, 900), (2, 6, 20, 1100), (3, 20, 7, 1300)]
    for quadrant, row, column, peak in spikes:
        builder.set(row, ring(quadrant, column), peak)
    events.append(builder.event())
    expected.append({(quadrant, row, column) for quadrant, row, column, _ in spikes})

    for event, promise in zip(events, expected):
        found = {(quadrant, row, column)
                 for quadrant, seeds in enumerate(model.find_all_seeds(event, threshold))
                 for row, column, _ in seeds}
        if promise is not None:
            assert found == promise, sorted(found ^ promise)

    cut = model.find_all_seeds(events[4], threshold)[1]
    assert len(cut) == 11
    assert [seed[2] for seed in cut[:8]] == [4000] * 5 + [3000] * 3
    assert [(row, column) for row, column, _ in cut[5:8]] == [(0, 3), (6, 13), (12, 23)]
    kept = model.find_seeds(events[4], threshold)[0]
    assert [(row, column) for row, column, _ in kept] == sorted(quadrant0)
    tied = [(cluster["quadrant"], cluster["row"], cluster["column"])
            for cluster in model.event_clusters(events[4], threshold, FIRST_SET)
            if cluster["row"] in (16, 19) and cluster["column"] in (11, 20, 22)]
    assert tied == [(0, 16, 11), (2, 16, 11), (2, 19, 20), (3, 16, 11), (3, 19, 22)], tied
    shares = {cluster["energy"] for cluster in model.event_clusters(events[4], threshold, FIRST_SET)
              if (cluster["quadrant"], cluster["row"], cluster["column"]) in tied}
    assert len(shares) == 1
    return threshold, FIRST_SET, events


# MIXED

def mixed():
    threshold = 0x50
    rng = random.Random(1004)
    shapes = FIRST_SET

    def quiet(rng):
        builder = Builder(rng, shapes)
        builder.noise(threshold - 10)
        for _ in range(40):
            builder.set(rng.randrange(32), rng.randrange(RING), threshold)
        return builder

    def random_peak(rng):
        kind = rng.random()
        if kind < 0.1:
            return ENERGY_MAX, "max"
        if kind < 0.25:
            return threshold + rng.randint(1, 12), "max"
        return log_uniform(rng, 150, 50000), "add"

    def fill(builder, rng, quadrant, count, rows=range(32)):
        for _ in range(20 * count):
            if sum(1 for _, position in builder.planned if position // model.COLUMNS == quadrant) == count:
                return
            row = rng.choice(rows)
            position = ring(quadrant, rng.randrange(model.COLUMNS))
            if any(ring_distance((row, position), other) < 2 for other in builder.planned):
                continue
            peak, merge = random_peak(rng)
            builder.try_seed(row, position, peak, threshold, spread=0.1, merge=merge)

    def build_forced(rng):
        builder = Builder(rng, shapes)
        builder.noise(40)
        # quadrant 0 full scale, quadrant 1 empty, quadrants 2 and 3 in the saturating classes
        assert builder.try_seed(10, ring(0, 12), ENERGY_MAX, threshold, merge="max")
        assert builder.try_seed(29, ring(2, 6), 30000, threshold, spread=0.1)
        assert builder.try_seed(26, ring(2, 20), 20000, threshold, spread=0.1)
        assert builder.try_seed(5, ring(3, 8), threshold + 1, threshold, merge="max")
        assert builder.try_seed(29, ring(3, 18), threshold + 3, threshold, merge="max")
        assert builder.try_seed(15, ring(3, 25), threshold + 20, threshold, merge="max")
        fill(builder, rng, 0, 12)
        return builder

    def build_random(rng):
        builder = Builder(rng, shapes)
        builder.noise(40)
        for quadrant in range(4):
            fill(builder, rng, quadrant, rng.randint(0, 12))
        return builder

    events = [checked(quiet, rng, threshold), checked(build_forced, rng, threshold)]
    events += [checked(build_random, rng, threshold) for _ in range(10)]

    counts = [[len(seeds) for seeds in model.find_all_seeds(event, threshold)] for event in events]
    assert counts[0] == [0, 0, 0, 0]
    assert counts[1][0] == 12 and counts[1][1] == 0
    assert all(0 <= count <= 12 for row in counts for count in row)
    seeds = [seed for event in events for quadrant in model.find_seeds(event, threshold) for seed in quadrant]
    assert any(energy == ENERGY_MAX for _, _, energy in seeds)
    assert any(threshold < energy <= threshold + 3 for _, _, energy in seeds)
    clusters = [cluster for event in events for cluster in model.event_clusters(event, threshold, MIXED_SET)]
    assert any(cluster["amplitude_saturated"] for cluster in clusters)
    assert any(cluster["energy_saturated"] for cluster in clusters)
    assert any(cluster["amplitude"] == 0 for cluster in clusters)
    return threshold, MIXED_SET, events


# ERRORS

def errors_case():
    threshold = 0x40
    rng = random.Random(1005)

    def build(rng):
        builder = Builder(rng, FIRST_SET)
        builder.noise(40)
        taken = []
        for quadrant in range(4):
            positions = [ring(quadrant, column) for column in range(32)]
            for spot in place(rng, rng.randint(3, 8), range(32), positions, 3, taken):
                taken.append(spot)
                builder.seed(spot[0], spot[1], log_uniform(rng, 200, 20000), spread=0.1)
        return builder

    events = [checked(build, rng, threshold) for _ in range(6)]
    wire = model.events_to_wire(events)

    # short event 0 on stream 1: last on beat 99
    short_end = 99
    stream = wire[1]
    wire[1] = stream[:short_end] + [(1, stream[short_end][1])] + stream[256:]

    # long event 1 on stream 2: beat 255 without last, 37 more beats to the next last
    stream = wire[2]
    extra = [(0, rng.getrandbits(64)) for _ in range(36)] + [(1, rng.getrandbits(64))]
    wire[2] = stream[:511] + [(0, stream[511][1])] + extra + stream[512:]

    received, errors = model.wire_to_events(wire)
    assert errors == 0x42
    assert received[1:] == events[1:]
    assert received[0] != events[0]
    assert model.find_seeds(received[0], threshold) != model.find_seeds(events[0], threshold)
    return threshold, FIRST_SET, wire


# TEMPLATES2

def templates2():
    threshold = 0x30
    rng = random.Random(1006)

    def build(rng):
        builder = Builder(rng, SECOND_SET)
        builder.noise(30)
        taken = []
        for quadrant in range(4):
            positions = [ring(quadrant, column) for column in range(32)]
            for spot in place(rng, rng.randint(1, 8), range(32), positions, 2, taken):
                taken.append(spot)
                builder.seed(spot[0], spot[1], log_uniform(rng, 150, 30000), spread=0.1)
        return builder

    events = [checked(build, rng, threshold) for _ in range(4)]
    return threshold, SECOND_SET, events


# OUTPUT FILES

README = """\
Test cases
==========

Every file in this folder is generated by ``model/gen_cases.py`` from the
reference model ``model/gemshorn_model.py``. Running ``python3 model/gen_cases.py``
rewrites all cases. The generator uses fixed random-number seeds, so the output never
changes unless the generator or the model does. Edit neither the files nor the
folder by hand.

Each case folder holds plain ``$readmemh`` text files, one value a line, with no
comments.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``config.hex``
     - 49 of 4 hex digits
     - line 0 the SEED_THRESHOLD, lines 1 to 48 the TEMPLATE entries 0 to 47 (entry = 6 x eta class + offset index)
   * - ``info.hex``
     - 8 of 8 hex digits
     - 0 events E, 1 expected cluster beats B, 2 to 5 beats offered on cell streams 0 to 3, 6 ERRORS bits 7:0 expected after the case, 7 cluster beats that are not empty (CLUSTERS_OUT)
   * - ``cells_q0.hex`` to ``cells_q3.hex``
     - one a beat, 17 hex digits
     - bit 64 the last flag as offered, bits 63:0 the data, in the order offered
   * - ``expect.hex``
     - B of 17 hex digits
     - bit 64 ``clus_last``, bits 63:0 ``clus_data``, every event in order
   * - ``seeds.txt``
     - free text
     - seeds and clusters per event and quadrant, for debugging only

The beats offered on a stream differ from 256 per event only in the case with
stream length errors.

.. list-table::
   :header-rows: 1

   * - case
     - events
     - contents
{rows}
"""

DESCRIPTIONS = {
    "workload": "eight isolated seeds with full 5x5 windows in every quadrant, events back to back",
    "spread": "eight isolated seeds in every quadrant, one high and far right and the rest low and left, back to back",
    "pileup": "eight seeds two cells apart in every quadrant, full windows, then seven seeds two cells apart beside one isolated seed",
    "borders": "seeds on columns 0 and 31, equal energies across the borders (quadrants 3 and 0 included), plateaus, seeds in rows 0, 1, 30 and 31, ties at the cut to eight, smaller and larger cells paired diagonally across every border in rows 29 and 30, seeds in row 31 followed by an event with seeds in rows 1 and 3",
    "mixed": "0 to 12 seeds per quadrant, an event with no seed, full-scale energies, seeds just above the threshold, saturated amplitudes and shares",
    "errors": "a short event on stream 1 and a long event on stream 2, then correct events",
    "templates2": "a second template set and threshold, loaded while idle",
}


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def describe(events, threshold, templates):
    lines = []
    for number, event in enumerate(events):
        lines.append(f"event {number}")
        seeds = model.find_seeds(event, threshold)
        clusters = model.event_clusters(event, threshold, templates, seeds)
        for quadrant in range(4):
            lines.append(f"  quadrant {quadrant}: {len(seeds[quadrant])} seeds")
            for index, (row, column, energy) in enumerate(seeds[quadrant]):
                lines.append(f"    seed {index} row {row:2d} column {column:2d} energy {energy}")
        lines.append(f"  clusters: {len(clusters)}")
        for cluster in clusters:
            flags = ("A" if cluster["amplitude_saturated"] else "-") + ("E" if cluster["energy_saturated"] else "-")
            lines.append(f"    q{cluster['quadrant']} seed {cluster['index']} row {cluster['row']:2d} "
                         f"column {cluster['column']:2d} amplitude {cluster['amplitude']:7d} "
                         f"share {cluster['energy']:7d} {flags}")
    return lines


def write_case(name, threshold, templates, events=None, wire=None):
    if wire is None:
        wire = model.events_to_wire(events)
    received, errors = model.wire_to_events(wire)
    expect = []
    for event in received:
        expect.extend(model.process_event(event, threshold, templates))
    clusters_out = sum(1 for _, data in expect if not data & model.EMPTY_BIT)
    assert sum(last for last, _ in expect) == len(received)

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "config.hex"), [f"{value:04x}" for value in [threshold] + list(templates)])
    info = [len(received), len(expect)] + [len(stream) for stream in wire] + [errors, clusters_out]
    write_lines(os.path.join(folder, "info.hex"), [f"{value:08x}" for value in info])
    for quadrant, stream in enumerate(wire):
        write_lines(os.path.join(folder, f"cells_q{quadrant}.hex"),
                    [f"{last << 64 | data:017x}" for last, data in stream])
    write_lines(os.path.join(folder, "expect.hex"), [f"{last << 64 | data:017x}" for last, data in expect])
    write_lines(os.path.join(folder, "seeds.txt"), describe(received, threshold, templates))
    return info


def main():
    global CASES
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        CASES = sys.argv[2]
    for templates in (FIRST_SET, SECOND_SET, MIXED_SET):
        assert len(templates) == 48 and all(0 <= value <= 0xFFFF for value in templates)

    summary = []
    for name, make in (("workload", workload), ("spread", spread), ("pileup", pileup), ("borders", borders),
                       ("mixed", mixed), ("templates2", templates2)):
        threshold, templates, events = make()
        summary.append((name, write_case(name, threshold, templates, events=events)))
    threshold, templates, wire = errors_case()
    summary.append(("errors", write_case("errors", threshold, templates, wire=wire)))

    order = ["workload", "spread", "pileup", "borders", "mixed", "errors", "templates2"]
    summary.sort(key=lambda item: order.index(item[0]))
    rows = []
    for name, info in summary:
        rows.append(f"   * - {name}\n     - {info[0]}\n     - {DESCRIPTIONS[name]}")
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(README.format(rows="\n".join(rows)))

    for name, info in summary:
        print(f"{name:11s} events {info[0]:3d} beats {info[1]:4d} clusters {info[7]:4d} "
              f"offered {info[2]} {info[3]} {info[4]} {info[5]} errors {info[6]:02x}")


if __name__ == "__main__":
    main()
