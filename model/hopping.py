# NPRACH hopping pattern

from functools import lru_cache

SUBCARRIERS = 12
BANDS = 4
PREAMBLES = SUBCARRIERS * BANDS
GROUPS_PER_WINDOW = 16
NC = 1600
MASK31 = (1 << 31) - 1


class GoldSequence:
    """Pseudo-random sequence c(n) of TS 36.211, Physical channels and modulation, section 7.2."""

    def __init__(self, c_init):
        self.x1 = 1
        self.x2 = c_init & MASK31
        self.advance(NC)

    def step(self):
        bit = (self.x1 ^ self.x2) & 1
        feedback1 = ((self.x1 >> 3) ^ self.x1) & 1
        feedback2 = ((self.x2 >> 3) ^ (self.x2 >> 2) ^ (self.x2 >> 1) ^ self.x2) & 1
        self.x1 = (self.x1 >> 1) | (feedback1 << 30)
        self.x2 = (self.x2 >> 1) | (feedback2 << 30)
        return bit

    def advance(self, count):
        for _ in range(count):
            self.step()

    def bits(self, count):
        return [self.step() for _ in range(count)]


@lru_cache(maxsize=64)
def offsets(c_init, repetitions):
    # Return f(0) to f(repetitions - 1) of TS 36.211 section 10.1.6.1
    sequence = GoldSequence(c_init).bits(10 * repetitions)
    values = []
    previous = 0
    for t in range(repetitions):
        word = sum(sequence[n] << (n - (10 * t + 1)) for n in range(10 * t + 1, 10 * t + 10))
        previous = (previous + word % (SUBCARRIERS - 1) + 1) % SUBCARRIERS
        values.append(previous)
    return tuple(values)


def window_offsets(c_init, window):
    # Offsets g(r) for the four repetitions of window w, with g(0) = 0
    f = offsets(c_init, 4 * window + 4)
    return tuple(0 if window == 0 and r == 0 else f[4 * window + r] for r in range(4))


def forward_offset(c_init, n_init, group):
    # Hop offset n~(i) for symbol group i of a transmission, as in section 10.1.6.1
    n0 = n_init % SUBCARRIERS
    f = offsets(c_init, group // 4 + 1)
    current = n0
    for i in range(1, group + 1):
        if i % 4 in (1, 3):
            current = current + 1 if current % 2 == 0 else current - 1
        elif i % 4 == 2:
            current = current + 6 if current < 6 else current - 6
        else:
            current = (n0 + f[i // 4]) % SUBCARRIERS
    return current


def forward_subcarrier(c_init, n_init, group):
    return (n_init // SUBCARRIERS) * SUBCARRIERS + forward_offset(c_init, n_init, group)


def inverse(subcarrier, group_in_window, window_offset):
    # Undo the hops of one symbol group and return (preamble, bin)
    band, k = divmod(subcarrier, SUBCARRIERS)
    step = group_in_window % 4
    value = k
    if step == 3:
        value ^= 1
    if step >= 2:
        value = (value - 6) % SUBCARRIERS
    if step >= 1:
        value ^= 1
    n0 = (value - window_offset) % SUBCARRIERS
    return band * SUBCARRIERS + n0, k
