import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gemshorn_model as model


def empty_event():
    return [[[0] * model.COLUMNS for _ in range(model.ROWS)] for _ in range(model.QUADRANTS)]


class SingleSeed(unittest.TestCase):
    # One seed of 1000 in quadrant 2 at (10, 10) with its four edge neighbours at 250.
    # Templates: 0x8000 at the centre, 0x4000 at offset index 1, zero elsewhere.
    def setUp(self):
        self.templates = [0x8000, 0x4000, 0, 0, 0, 0] * 8
        self.event = empty_event()
        self.event[2][10][10] = 1000
        for row, column in ((9, 10), (11, 10), (10, 9), (10, 11)):
            self.event[2][row][column] = 250

    def test_reciprocal_steps(self):
        # P = 48000: n = 15, m = 48000, j = (48000 - 32768) >> 9 = 29
        y0 = (1 << 24) // (128 + 2 * 29 + 1)
        self.assertEqual(y0, 89717)
        t = 48000 * y0
        u = ((1 << 33) - t) >> 16
        self.assertEqual(u, 65361)
        y1 = (y0 * u) >> 16
        self.assertEqual(y1, 89477)
        self.assertEqual(model.reciprocal(48000, 1000), ((1000 * y1) >> 10, False))
        self.assertEqual(model.reciprocal(48000, 1000), (87379, False))

        # P = 24000: n = 14, m = 48000 again, shift right by 9
        self.assertEqual(model.reciprocal(24000, 250), ((250 * y1) >> 9, False))
        self.assertEqual(model.reciprocal(24000, 250), (43689, False))

    def test_cluster(self):
        # start a = 1000
        #   P centre = 32768 x 1000 >> 10 = 32000, P edge = 16000
        #   N = 32768 x 1000 >> 8 + 4 x (16384 x 250 >> 8) = 128000 + 64000 = 192000
        #   D = 32768 x 32000 >> 14 + 4 x (16384 x 16000 >> 14) = 64000 + 64000 = 128000
        #   a = 1000 x 192000 / 128000 = 1500
        # a = 1500 is a fixed point: P = 48000 and 24000, D = 192000
        # shares
        #   w centre = 87379, w edge = 43689
        #   S = 32768 x 87379 >> 16 + 4 x (16384 x 43689 >> 16) = 43689 + 4 x 10922 = 87377
        #   C = 1500 x 87377 >> 16 = 1999
        seeds = model.find_seeds(self.event, 64)
        self.assertEqual(seeds, [[], [], [(10, 10, 1000)], []])
        clusters = model.fit_quadrant(self.event[2], seeds[2], self.templates)
        self.assertEqual(clusters, [{
            "index": 0, "row": 10, "column": 10, "amplitude": 1500, "energy": 1999,
            "amplitude_saturated": False, "energy_saturated": False,
        }])

    def test_packed_beat(self):
        data = 1999 | 1500 << 21 | 10 << 41 | 10 << 46 | 2 << 51
        self.assertEqual(model.process_event(self.event, 64, self.templates), [(1, data)])

    def test_empty_event(self):
        self.assertEqual(model.process_event(empty_event(), 64, self.templates), [(1, 1 << 63)])


class Reciprocal(unittest.TestCase):
    def test_against_division(self):
        generator = random.Random(12)
        worst = 0.0
        for _ in range(200000):
            p = generator.randrange(1, 1 << generator.randrange(1, 30))
            e = generator.randrange(1, 1 << 16)
            exact = e * (1 << 22) / p
            if exact >= model.WEIGHT_MAX:
                continue
            w, saturated = model.reciprocal(p, e)
            self.assertFalse(saturated)
            # one unit for the final truncation
            error = abs(w - exact) - 1
            worst = max(worst, error / exact)
        self.assertLess(worst, 2 ** -12)

    def test_every_table_entry(self):
        for m in range(1 << 15, 1 << 16):
            w, _ = model.reciprocal(m, 1 << 10)
            exact = (1 << 32) / m
            self.assertLess(abs(w - exact) / exact, 2 ** -12, m)

    def test_saturation(self):
        self.assertEqual(model.reciprocal(1, 0xFFFF), (model.WEIGHT_MAX, True))
        self.assertEqual(model.reciprocal(0, 0xFFFF), (0, False))


class Seeds(unittest.TestCase):
    def test_plateau(self):
        event = empty_event()
        for row in (5, 6):
            for column in (7, 8, 9):
                event[1][row][column] = 500
        self.assertEqual(model.find_seeds(event, 64), [[], [(5, 7, 500)], [], []])

    def test_border_q3_q0(self):
        # q0 column 0 comes before q3 column 31 in the same row
        event = empty_event()
        event[3][12][31] = 900
        event[0][12][0] = 900
        self.assertEqual(model.find_seeds(event, 64), [[(12, 0, 900)], [], [], []])

    def test_border_q3_q0_rows(self):
        # a lower row comes first across the border
        event = empty_event()
        event[3][12][31] = 900
        event[0][13][0] = 900
        self.assertEqual(model.find_seeds(event, 64), [[], [], [], [(12, 31, 900)]])

    def test_border_q0_q1(self):
        event = empty_event()
        event[0][20][31] = 700
        event[1][20][0] = 700
        self.assertEqual(model.find_seeds(event, 64), [[(20, 31, 700)], [], [], []])

    def test_threshold(self):
        event = empty_event()
        event[0][3][3] = 64
        event[0][9][9] = 65
        self.assertEqual(model.find_seeds(event, 64), [[(9, 9, 65)], [], [], []])

    def test_keep_eight(self):
        event = empty_event()
        for number in range(10):
            event[2][3 * number][5] = 300 if number < 5 else 400
        seeds = model.find_seeds(event, 64)[2]
        self.assertEqual(seeds, [(15, 5, 400), (18, 5, 400), (21, 5, 400), (24, 5, 400), (27, 5, 400),
                                 (0, 5, 300), (3, 5, 300), (6, 5, 300)])


class ScanOrder(unittest.TestCase):
    # On a ring of 128 columns the scan order is row x 128 + quadrant x 32 + column.
    def reference(self, event, threshold):
        def energy(row, position):
            if row < 0 or row > 31:
                return 0
            quadrant, column = divmod(position % 128, 32)
            return event[quadrant][row][column]

        found = [[] for _ in range(4)]
        for row in range(32):
            for position in range(128):
                own = energy(row, position)
                rank = row * 128 + position
                keep = own > threshold
                for row_step in (-1, 0, 1):
                    for column_step in (-1, 0, 1):
                        if row_step == 0 and column_step == 0:
                            continue
                        other = energy(row + row_step, position + column_step)
                        other_rank = (row + row_step) * 128 + (position + column_step) % 128
                        keep = keep and (own > other if other_rank < rank else own >= other)
                if keep:
                    quadrant, column = divmod(position, 32)
                    found[quadrant].append((row, column, own))
        return [sorted(seeds, key=lambda seed: (-seed[2], seed[0] * 32 + seed[1]))[:8] for seeds in found]

    def test_random_plateaus(self):
        generator = random.Random(3)
        for _ in range(20):
            event = empty_event()
            for quadrant in range(4):
                for row in range(32):
                    for column in range(32):
                        event[quadrant][row][column] = generator.choice((0, 70, 70, 80, 90))
            self.assertEqual(model.find_seeds(event, 64), self.reference(event, 64))


class IsolatedShower(unittest.TestCase):
    def test_share_matches_window(self):
        # a lone seed takes the whole energy of its window
        templates = [19661, 7209, 3277, 1311, 655, 262] * 8
        generator = random.Random(9)
        for _ in range(50):
            peak = generator.randrange(200, 0x10000)
            row = generator.randrange(2, 30)
            column = generator.randrange(2, 30)
            cells = [[0] * 32 for _ in range(32)]
            for row_step in range(-2, 3):
                for column_step in range(-2, 3):
                    offset = model.OFFSET_INDEX[(abs(row_step), abs(column_step))]
                    value = peak * templates[offset] // templates[0]
                    cells[row + row_step][column + column_step] = int(value * generator.uniform(0.9, 1.0))
            cells[row][column] = peak
            cluster = model.fit_quadrant(cells, [(row, column, peak)], templates)[0]
            window = sum(sum(cells_row) for cells_row in cells)
            self.assertLessEqual(abs(cluster["energy"] - window), window * 2 ** -10 + 4)


class DenseFit(unittest.TestCase):
    # A second form of the fit over dense 32 x 32 arrays, one seed at a time.
    def reference(self, cells, seeds, templates):
        def template(seed, row, column):
            seed_row, seed_column, _ = seed
            if abs(row - seed_row) > 2 or abs(column - seed_column) > 2:
                return None
            distances = tuple(sorted((abs(row - seed_row), abs(column - seed_column))))
            offset = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (0, 2): 3, (1, 2): 4, (2, 2): 5}[distances]
            return templates[6 * (seed_row // 4) + offset]

        grid = [(row, column) for row in range(32) for column in range(32)]
        amplitudes = [seed[2] for seed in seeds]
        saturated = [False] * len(seeds)

        def prediction():
            return {(row, column): sum((template(seed, row, column) * amplitude) >> 10
                                       for seed, amplitude in zip(seeds, amplitudes)
                                       if template(seed, row, column) is not None)
                    for row, column in grid}

        numerators = [sum((template(seed, row, column) * cells[row][column]) >> 8
                          for row, column in grid if template(seed, row, column) is not None)
                      for seed in seeds]
        for _ in range(4):
            predicted = prediction()
            new = []
            for number, seed in enumerate(seeds):
                denominator = sum((template(seed, row, column) * predicted[(row, column)]) >> 14
                                  for row, column in grid if template(seed, row, column) is not None)
                quotient = 0 if denominator == 0 else amplitudes[number] * numerators[number] // denominator
                saturated[number] |= quotient >= 1 << 20
                new.append(min(quotient, (1 << 20) - 1))
            amplitudes = new

        predicted = prediction()
        results = []
        for number, seed in enumerate(seeds):
            total = 0
            flag = False
            for row, column in grid:
                value = template(seed, row, column)
                if value is None:
                    continue
                weight, weight_flag = model.reciprocal(predicted[(row, column)], cells[row][column])
                total += (value * weight) >> 16
                flag |= weight_flag
            share = (amplitudes[number] * total) >> 16
            results.append((amplitudes[number], min(share, (1 << 21) - 1), saturated[number],
                            flag or share >= 1 << 21))
        return results

    def test_random_overlaps(self):
        generator = random.Random(21)
        for trial in range(40):
            templates = [generator.choice((0, 1, 8, 0x100, 0x4000, 0x8000, 0xFFFF)) if trial % 4 == 0
                         else generator.randrange(0x10000) for _ in range(48)]
            cells = [[generator.randrange(0x10000) if generator.random() < 0.3 else 0 for _ in range(32)]
                     for _ in range(32)]
            spots = set()
            while len(spots) < generator.randint(1, 8):
                spots.add((generator.randrange(32), generator.randrange(32)))
            seeds = [(row, column, generator.randrange(65, 0x10000)) for row, column in spots]
            seeds.sort(key=lambda seed: (-seed[2], seed[0] * 32 + seed[1]))
            clusters = model.fit_quadrant(cells, seeds, templates)
            got = [(cluster["amplitude"], cluster["energy"], cluster["amplitude_saturated"],
                    cluster["energy_saturated"]) for cluster in clusters]
            self.assertEqual(got, self.reference(cells, seeds, templates))


class Streams(unittest.TestCase):
    def setUp(self):
        generator = random.Random(5)
        self.events = []
        for _ in range(2):
            event = empty_event()
            for quadrant in range(4):
                for row in range(32):
                    for column in range(32):
                        event[quadrant][row][column] = generator.randrange(1 << 16)
            self.events.append(event)
        self.wire = model.events_to_wire(self.events)

    def test_correct(self):
        events, errors = model.wire_to_events(self.wire)
        self.assertEqual(events, self.events)
        self.assertEqual(errors, 0)

    def test_short(self):
        stream = self.wire[1]
        shortened = stream[:99] + [(1, stream[99][1])] + stream[256:]
        self.wire[1] = shortened
        events, errors = model.wire_to_events(self.wire)
        self.assertEqual(errors, 0x02)
        self.assertEqual(len(events), 2)
        # beats 0 to 99 kept, rows 12 (from column 16) onwards zero
        expected = [row[:] for row in self.events[0][1]]
        for position in range(100, 256):
            row, beat = divmod(position, 8)
            expected[row][4 * beat:4 * beat + 4] = [0, 0, 0, 0]
        self.assertEqual(events[0][1], expected)
        self.assertEqual(events[1], self.events[1])

    def test_long(self):
        stream = self.wire[2]
        extra = [(0, 0x1234), (0, 0x5678), (1, 0x9ABC)]
        lengthened = stream[:255] + [(0, stream[255][1])] + extra + stream[256:]
        self.wire[2] = lengthened
        events, errors = model.wire_to_events(self.wire)
        self.assertEqual(errors, 0x40)
        self.assertEqual(events, self.events)

    def test_unfinished(self):
        self.wire[0] = self.wire[0][:-1]
        with self.assertRaises(ValueError):
            model.wire_to_events(self.wire)


if __name__ == "__main__":
    unittest.main()
