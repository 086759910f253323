# Peak detector and arbiter

POINTS = 32
METRIC_FLOOR = -2048
ARBITER_SLOTS = 8

ADJACENT_PAIRS = [(0, 1), (0, 2), (0, 3), (0, 4), (0, 5), (1, 2), (1, 3), (1, 4),
                  (1, 5), (2, 3), (2, 4), (2, 5), (3, 4), (3, 5), (4, 5)]


def linear_log2(value):
    # Leading-one position as the integer part, the next eight bits as the fraction
    exponent = value.bit_length() - 1
    if exponent >= 8:
        fraction = (value >> (exponent - 8)) & 0xFF
    else:
        fraction = (value << (8 - exponent)) & 0xFF
    return 256 * exponent + fraction


def raw_difference(peak, total):
    return linear_log2(peak) - linear_log2(total)


def metric(peak, total):
    return max(METRIC_FLOOR, raw_difference(peak, total))


def powers(profile):
    return [i * i + q * q for i, q in profile]


def peaks(power):
    found = []
    for b in range(POINTS):
        if power[b] > power[(b - 1) % POINTS] and power[b] >= power[(b + 1) % POINTS]:
            found.append(b)
    return found


def detect(profile, threshold):
    """Return (timing advance, metric, bin, unclamped difference) for each reported peak."""
    power = powers(profile)
    total = sum(power)
    if total == 0:
        return []
    detections = []
    for b in peaks(power):
        difference = raw_difference(power[b], total)
        value = max(METRIC_FLOOR, difference)
        if value >= threshold:
            detections.append(((POINTS - b) % POINTS, value, b, difference))
    return detections


def adjacency_set(bits):
    pairs = set()
    for index, (a, b) in enumerate(ADJACENT_PAIRS):
        if bits >> index & 1:
            pairs.add((a, b))
    return pairs


def ta_distance(a, b):
    difference = abs(a - b)
    return min(difference, POINTS - difference)


class Arbiter:
    def __init__(self, adjacency, tolerance):
        self.pairs = adjacency_set(adjacency)
        self.tolerance = tolerance
        self.slots = [None] * ARBITER_SLOTS
        self.dropped = 0

    def adjacent(self, a, b):
        return a == b or (min(a, b), max(a, b)) in self.pairs

    def offer(self, cell, advance, value):
        matches = [n for n, entry in enumerate(self.slots) if entry is not None
                   and self.adjacent(entry[0], cell)
                   and ta_distance(entry[1], advance) <= self.tolerance]
        if matches:
            if all(value > self.slots[n][2] for n in matches):
                for n in matches:
                    self.slots[n] = None
                self.slots[matches[0]] = (cell, advance, value)
            return
        for n, entry in enumerate(self.slots):
            if entry is None:
                self.slots[n] = (cell, advance, value)
                return
        self.dropped += 1

    def flush(self):
        entries = [entry for entry in self.slots if entry is not None]
        self.slots = [None] * ARBITER_SLOTS
        return entries
