#!/usr/bin/env python3
# Rounding-boundary vectors for the CORDIC
#
# Prints the table of reference bins that channel 3 sends at the end of the
# testbench's special run. Each gauge carries one nonzero bin, its reference
# bin: (I1, Q1) in two shots and (I2, Q2) in the shot after them, with k = 0. The
# script follows the specification's arithmetic from those bins to the phase
# word and keeps the gauges whose angle moves when the rounding carry of one
# late iteration is off by one LSB, in x or in y. Random gauge vectors reach
# such a boundary about once in a million for the last iterations.

import math
import sys

import numpy as np

ITERATIONS = 18
WIDTH = ITERATIONS + math.ceil(math.log2(ITERATIONS)) + 2
CUT = 29 - WIDTH
ANGLES = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** WIDTH + 0.5)) for i in range(ITERATIONS)]
# The x of iterations 16 and 17 and the y of iteration 17 feed no later decision
CARRIES = [('x', i) for i in range(12, 16)] + [('y', i) for i in range(12, 17)]
PER_CARRY = 2
SAMPLES = 1 << 20
ROUNDS = 16
SEED = 20


def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    return quotient + ((remainder > half) | ((remainder == half) & ((quotient & 1) == 1)))


def sat16(value):
    return np.clip(value, -32768, 32767)


def normalize(real, imag):
    shift = np.full(real.shape, 22)
    for candidate in range(21, -1, -1):
        fits = ((real >> candidate) >= -8192) & ((real >> candidate) <= 8191) \
            & ((imag >> candidate) >= -8192) & ((imag >> candidate) <= 8191)
        shift = np.where(fits, candidate, shift)
    return real >> shift, imag >> shift


# Return the 16-bit angle; carry names ('x', i) or ('y', i) to flip the
# rounding carry of that component's update in iteration i
def angle(x_cut, y_cut, carry=None):
    right = x_cut >= 0
    upper = y_cut >= 0
    x = np.where(right, x_cut, np.where(upper, y_cut, -y_cut))
    y = np.where(right, y_cut, np.where(upper, -x_cut, x_cut))
    z = np.where(right, 0, np.where(upper, 1 << (WIDTH - 2), -(1 << (WIDTH - 2))))
    for i in range(ITERATIONS):
        y_rounded = rne(y, i)
        x_rounded = rne(x, i)
        positive = y > 0
        negative = y < 0
        x_next = np.where(positive, x + y_rounded, np.where(negative, x - y_rounded, x))
        y_next = np.where(positive, y - x_rounded, np.where(negative, y + x_rounded, y))
        if carry == ('x', i):
            round_up = y_rounded - (y >> i)
            x_next = x_next + np.where(positive, 1 - 2 * round_up, np.where(negative, 2 * round_up - 1, 1))
        if carry == ('y', i):
            round_up = x_rounded - (x >> i)
            y_next = y_next + np.where(positive, 2 * round_up - 1, np.where(negative, 1 - 2 * round_up, 1))
        z = np.where(positive, z + ANGLES[i], np.where(negative, z - ANGLES[i], z))
        x = x_next
        y = y_next
    turn = 1 << WIDTH
    delta = rne(z % turn, WIDTH - 16) & 0xFFFF
    return np.where((y_cut == 0) & (x_cut >= 0), 0, delta)


# Follow one gauge from its reference bins to the angle of the running shot
def gauge_angle(i1, q1, i2, q2, carry=None):
    power = sat16((i1 * i1 + q1 * q1 + (1 << 14)) >> 15)
    prior_re, prior_im = normalize(i1 * power, q1 * power)
    new_re, new_im = normalize(i2 * power, q2 * power)
    product_re = new_re * prior_re + new_im * prior_im
    product_im = new_im * prior_re - new_re * prior_im
    return angle(rne(product_re, CUT), rne(product_im, CUT), carry)


def main():
    generator = np.random.default_rng(SEED)
    chosen = {}
    needed = {carry: PER_CARRY for carry in CARRIES}
    rounds = 0
    while any(needed.values()) and rounds < ROUNDS:
        rounds += 1
        radius = generator.uniform(128, 222, SAMPLES)
        turn = generator.uniform(0, 2 * math.pi, SAMPLES)
        i1 = np.round(radius * np.cos(turn)).astype(np.int64)
        q1 = np.round(radius * np.sin(turn)).astype(np.int64)
        scale = generator.integers(64, 4096, SAMPLES)
        i2 = np.round(generator.uniform(-1, 1, SAMPLES) * scale).astype(np.int64)
        q2 = np.round(generator.uniform(-1, 1, SAMPLES) * scale).astype(np.int64)
        reference = gauge_angle(i1, q1, i2, q2)
        for carry in [key for key, count in needed.items() if count > 0]:
            moved = np.nonzero(gauge_angle(i1, q1, i2, q2, carry) != reference)[0]
            for index in moved[:needed[carry]]:
                bins = (int(i1[index]), int(q1[index]), int(i2[index]), int(q2[index]))
                chosen.setdefault(bins, []).append(carry)
                needed[carry] -= 1
                print(f"found {bins} for {carry}", file=sys.stderr, flush=True)
        print(f"round {rounds}: {sum(needed.values())} carries still to reach", file=sys.stderr)
    missed = [f"{component}{i}" for (component, i), count in needed.items() if count == PER_CARRY]
    if missed:
        print(f"    // Not reached in {rounds * SAMPLES} samples: {' '.join(missed)}")
    print(f"    localparam int ROUNDING_COUNT = {len(chosen)};")
    print("    localparam int ROUNDING_BINS[ROUNDING_COUNT][4] = '{")
    for index, ((i1, q1, i2, q2), carries) in enumerate(chosen.items()):
        names = ' '.join(f"{component}{i}" for component, i in carries)
        separator = ',' if index < len(chosen) - 1 else ' '
        print(f"        '{{{i1}, {q1}, {i2}, {q2}}}{separator}  // {names}")
    print("    };")
    return 0


if __name__ == '__main__':
    sys.exit(main())
