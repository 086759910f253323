# Zero-padded 32-point transform

import math

POINTS = 32
BINS = 12


def sat16(value):
    return max(-32768, min(32767, value))


def twiddle_rom():
    rom = []
    for k in range(POINTS // 2):
        angle = 2 * math.pi * k / POINTS
        real = sat16(round_half_away(32768 * math.cos(angle)))
        imag = sat16(-round_half_away(32768 * math.sin(angle)))
        rom.append((real, imag))
    return rom


def round_half_away(value):
    # No ROM value lies on a half, so the rounding rule never decides.
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def butterfly(upper, lower, twiddle):
    ar, ai = upper
    br, bi = lower
    wr, wi = twiddle
    tr = br * wr - bi * wi
    ti = br * wi + bi * wr
    top = (sat16((ar * 32768 + tr + 32768) >> 16),
           sat16((ai * 32768 + ti + 32768) >> 16))
    bottom = (sat16((ar * 32768 - tr + 32768) >> 16),
              sat16((ai * 32768 - ti + 32768) >> 16))
    return top, bottom


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


def load_entries(bins):
    # Place bin k in entry bitrev5(k) and zero the other twenty entries
    entries = [(0, 0)] * POINTS
    for k, value in enumerate(bins):
        entries[bitrev5(k)] = value
    return entries


def stage_order():
    for stage in range(5):
        for number in range(POINTS // 2):
            group = number >> stage
            position = number & ((1 << stage) - 1)
            upper = (group << (stage + 1)) + position
            yield stage, upper, upper + (1 << stage), position << (4 - stage)


def transform_entries(entries):
    rom = twiddle_rom()
    registers = list(entries)
    for _, upper, lower, twiddle in stage_order():
        registers[upper], registers[lower] = butterfly(
            registers[upper], registers[lower], rom[twiddle])
    return registers


def transform(bins):
    return transform_entries(load_entries(bins))
