QUADRANTS = 4
ROWS = 32
COLUMNS = 32
BEATS_PER_ROW = COLUMNS // 4
BEATS_PER_EVENT = ROWS * BEATS_PER_ROW
MAX_SEEDS = 8
UPDATES = 4

AMPLITUDE_MAX = (1 << 20) - 1
SHARE_MAX = (1 << 21) - 1
WEIGHT_MAX = (1 << 24) - 1

EMPTY_BIT = 1 << 63

# offset index by (row distance, column distance)
OFFSET_INDEX = {
    (0, 0): 0,
    (0, 1): 1, (1, 0): 1,
    (1, 1): 2,
    (0, 2): 3, (2, 0): 3,
    (1, 2): 4, (2, 1): 4,
    (2, 2): 5,
}

RECIP_TABLE = [((1 << 17) * 128) // (128 + 2 * j + 1) for j in range(64)]


# SEED FINDER

def _energy(event, quadrant, row, column):
    if row < 0 or row >= ROWS:
        return 0
    if column < 0:
        quadrant = (quadrant - 1) % QUADRANTS
        column = COLUMNS - 1
    elif column >= COLUMNS:
        quadrant = (quadrant + 1) % QUADRANTS
        column = 0
    return event[quadrant][row][column]


def _neighbour_key(quadrant, row, column):
    if column < 0:
        return (row, (quadrant - 1) % QUADRANTS, COLUMNS - 1)
    if column >= COLUMNS:
        return (row, (quadrant + 1) % QUADRANTS, 0)
    return (row, quadrant, column)


def is_seed(event, threshold, quadrant, row, column):
    energy = event[quadrant][row][column]
    if energy <= threshold:
        return False
    own_key = (row, quadrant, column)
    for row_step in (-1, 0, 1):
        for column_step in (-1, 0, 1):
            if row_step == 0 and column_step == 0:
                continue
            neighbour_row = row + row_step
            neighbour_column = column + column_step
            other = _energy(event, quadrant, neighbour_row, neighbour_column)
            if _neighbour_key(quadrant, neighbour_row, neighbour_column) < own_key:
                if not energy > other:
                    return False
            elif not energy >= other:
                return False
    return True


def find_all_seeds(event, threshold):
    """Every seed of each quadrant, before the cut to eight."""
    found = []
    for quadrant in range(QUADRANTS):
        seeds = []
        for row in range(ROWS):
            for column in range(COLUMNS):
                if is_seed(event, threshold, quadrant, row, column):
                    seeds.append((row, column, event[quadrant][row][column]))
        seeds.sort(key=lambda seed: (-seed[2], seed[0] * COLUMNS + seed[1]))
        found.append(seeds)
    return found


def find_seeds(event, threshold):
    return [seeds[:MAX_SEEDS] for seeds in find_all_seeds(event, threshold)]


# FIT

def footprint(seed_row, seed_column):
    cells = []
    for row in range(max(0, seed_row - 2), min(ROWS - 1, seed_row + 2) + 1):
        for column in range(max(0, seed_column - 2), min(COLUMNS - 1, seed_column + 2) + 1):
            cells.append((row, column))
    return cells


def reciprocal(p, e):
    if p == 0:
        return 0, False
    n = p.bit_length() - 1
    if n <= 15:
        m = p << (15 - n)
    else:
        m = p >> (n - 15)
    j = (m >> 9) & 0x3F
    y0 = RECIP_TABLE[j]
    t = m * y0
    u = ((1 << 33) - t) >> 16
    y1 = min(1 << 17, (y0 * u) >> 16)
    v = e * y1
    if n <= 5:
        w = v << (5 - n)
    else:
        w = v >> (n - 5)
    if w > WEIGHT_MAX:
        return WEIGHT_MAX, True
    return w, False


def fit_quadrant(cells, seeds, templates):
    # pairs of seed index, cell and template value
    pairs = []
    for index, (seed_row, seed_column, _) in enumerate(seeds):
        for row, column in footprint(seed_row, seed_column):
            value = templates[6 * (seed_row // 4)
                              + OFFSET_INDEX[(abs(row - seed_row), abs(column - seed_column))]]
            pairs.append((index, (row, column), value))

    count = len(seeds)
    amplitude = [energy for _, _, energy in seeds]
    amplitude_saturated = [False] * count

    def predict():
        predicted = {}
        for index, cell, value in pairs:
            predicted[cell] = predicted.get(cell, 0) + ((value * amplitude[index]) >> 10)
        return predicted

    numerator = [0] * count
    for index, (row, column), value in pairs:
        numerator[index] += (value * cells[row][column]) >> 8

    # four multiplicative updates
    for _ in range(UPDATES):
        predicted = predict()
        denominator = [0] * count
        for index, cell, value in pairs:
            denominator[index] += (value * predicted[cell]) >> 14
        updated = []
        for index in range(count):
            if denominator[index] == 0:
                updated.append(0)
                continue
            quotient = (amplitude[index] * numerator[index]) // denominator[index]
            if quotient > AMPLITUDE_MAX:
                quotient = AMPLITUDE_MAX
                amplitude_saturated[index] = True
            updated.append(quotient)
        amplitude = updated

    # energy shares
    predicted = predict()
    weight = {}
    weight_saturated = {}
    for (row, column), total in predicted.items():
        weight[(row, column)], weight_saturated[(row, column)] = reciprocal(total, cells[row][column])

    share_sum = [0] * count
    energy_saturated = [False] * count
    for index, cell, value in pairs:
        share_sum[index] += (value * weight[cell]) >> 16
        if weight_saturated[cell]:
            energy_saturated[index] = True

    clusters = []
    for index, (seed_row, seed_column, _) in enumerate(seeds):
        share = (amplitude[index] * share_sum[index]) >> 16
        if share > SHARE_MAX:
            share = SHARE_MAX
            energy_saturated[index] = True
        clusters.append({
            "index": index,
            "row": seed_row,
            "column": seed_column,
            "amplitude": amplitude[index],
            "energy": share,
            "amplitude_saturated": amplitude_saturated[index],
            "energy_saturated": energy_saturated[index],
        })
    return clusters


# CLUSTER STREAM

def pack_cluster(cluster):
    return (cluster["energy"]
            | cluster["amplitude"] << 21
            | cluster["column"] << 41
            | cluster["row"] << 46
            | cluster["quadrant"] << 51
            | cluster["index"] << 53
            | int(cluster["amplitude_saturated"]) << 56
            | int(cluster["energy_saturated"]) << 57)


def unpack_cluster(data):
    return {
        "energy": data & SHARE_MAX,
        "amplitude": (data >> 21) & AMPLITUDE_MAX,
        "column": (data >> 41) & 0x1F,
        "row": (data >> 46) & 0x1F,
        "quadrant": (data >> 51) & 0x3,
        "index": (data >> 53) & 0x7,
        "amplitude_saturated": bool((data >> 56) & 1),
        "energy_saturated": bool((data >> 57) & 1),
        "empty": bool((data >> 63) & 1),
    }


def event_clusters(event, threshold, templates, seeds=None):
    if seeds is None:
        seeds = find_seeds(event, threshold)
    clusters = []
    for quadrant in range(QUADRANTS):
        for cluster in fit_quadrant(event[quadrant], seeds[quadrant], templates):
            cluster["quadrant"] = quadrant
            clusters.append(cluster)
    clusters.sort(key=lambda cluster: (-cluster["energy"], cluster["quadrant"],
                                       cluster["row"], cluster["column"]))
    return clusters


def process_event(event, threshold, templates):
    clusters = event_clusters(event, threshold, templates)
    if not clusters:
        return [(1, EMPTY_BIT)]
    beats = [(0, pack_cluster(cluster)) for cluster in clusters]
    beats[-1] = (1, beats[-1][1])
    return beats


# CELL STREAMS

def event_to_beats(quadrant_cells):
    beats = []
    for row in range(ROWS):
        for beat in range(BEATS_PER_ROW):
            data = 0
            for lane in range(4):
                data |= (quadrant_cells[row][4 * beat + lane] & 0xFFFF) << (16 * lane)
            beats.append(data)
    return beats


def beats_to_cells(datas):
    cells = [[0] * COLUMNS for _ in range(ROWS)]
    for position, data in enumerate(datas):
        row, beat = divmod(position, BEATS_PER_ROW)
        for lane in range(4):
            cells[row][4 * beat + lane] = (data >> (16 * lane)) & 0xFFFF
    return cells


def events_to_wire(events):
    """Correct streams for a list of events: (last, data) beats per stream."""
    streams = []
    for quadrant in range(QUADRANTS):
        stream = []
        for event in events:
            datas = event_to_beats(event[quadrant])
            stream.extend((int(position == BEATS_PER_EVENT - 1), data)
                          for position, data in enumerate(datas))
        streams.append(stream)
    return streams


def split_stream(beats):
    """Events of one stream as lists of 256 data words, and its error flags."""
    events = []
    short = False
    long = False
    current = []
    discarding = False
    for last, data in beats:
        if discarding:
            if last:
                discarding = False
            continue
        current.append(data)
        if len(current) == BEATS_PER_EVENT:
            if not last:
                long = True
                discarding = True
            events.append(current)
            current = []
        elif last:
            short = True
            current.extend([0] * (BEATS_PER_EVENT - len(current)))
            events.append(current)
            current = []
    if current or discarding:
        raise ValueError("stream ends inside an event")
    return events, short, long


def wire_to_events(beats_per_stream):
    """Events as the partitions receive them, and the ERRORS bits 7:0."""
    per_stream = []
    errors = 0
    for stream, beats in enumerate(beats_per_stream):
        events, short, long = split_stream(beats)
        per_stream.append(events)
        if short:
            errors |= 1 << stream
        if long:
            errors |= 1 << (4 + stream)
    counts = {len(events) for events in per_stream}
    if len(counts) != 1:
        raise ValueError("streams carry different numbers of events")
    events = []
    for number in range(counts.pop()):
        events.append([beats_to_cells(per_stream[quadrant][number]) for quadrant in range(QUADRANTS)])
    return events, errors
