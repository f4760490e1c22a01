#!/usr/bin/env python3
"""Screen slope bound"""

import argparse
import math
import multiprocessing
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import noumea_dle as top  # noqa: E402
import reference  # noqa: E402
import gen_cases as cases  # noqa: E402

LIMIT_MRAD = 0.5
AMPLITUDE = 30000
WEIGHT_ONE = 1 << 12

# The top's own interpolator count, as built
PSI_COUNT = 2


def log(message):
    print(f"screen_bound: {message}", flush=True)


def zigzag(slope):
    """Values that turn at every entry, so that each slope is +slope or -slope."""
    return [slope // 2 if entry % 2 else -(slope // 2) for entry in range(512)]


def sine(slope):
    """Two periods over the screen, with the given steepest slope."""
    amplitude = slope * 512 / (4 * math.pi)
    return [int(round(amplitude * math.sin(4 * math.pi * entry / 512))) for entry in range(512)]


SHAPES = {"zigzag": zigzag, "sine": sine}

# Steepest entries crossed by sources 0 to 3, the sine's rising, falling, falling and rising ones
CROSSINGS = [0, 256 + 128, 128, 256]


def combined_slope(tropo, plasma, weight):
    return max(abs((tropo[(j + 1) % 512] - tropo[j]) + weight / WEIGHT_ONE * (plasma[(j + 1) % 512] - plasma[j]))
               for j in range(512))


def run(shape, slope, rate, weight, psi_count):
    """Worst phase between two sources, in mrad, with the screens of one shape at one slope.

    Both screens hold the same values scaled so that tropo + weight * plasma has the given
    steepest slope. Sources 0 and 2 move up the screens and sources 1 and 3 down, each across
    one of the sine's steepest entries, with a constant phase polynomial and a DC input of their own.
    Sources 0 and 1 cross where their direction and the slope agree and sources 2 and 3 where they
    differ, so that their screen terms lag in opposite senses."""
    share = slope * WEIGHT_ONE / (WEIGHT_ONE + weight)
    values = SHAPES[shape](int(round(share)))
    tropo = plasma = values
    model = top.NoumeaDle(psi_count=psi_count)
    writes = []
    for memory, base in ((0, cases.TROPO), (1, cases.PLASMA)):
        for entry in range(512):
            word = ((values[entry] & 0xFFFF) << 16) | ((values[(entry + 1) % 512] - values[entry]) & 0xFFFF)
            writes.append((base + 4 * entry, word))
    pierces = []
    delay = cases.delay_words(12.25)
    for source in range(4):
        direction = 1 if source % 2 == 0 else -1
        position = ((CROSSINGS[source] - 3 * direction) << 23) + 0x2A5F31 * (source + 1)
        pierces.append((position & 0xFFFFFFFF, (direction * rate) & 0xFFFFFFFF, weight))
        for order in range(4):
            word = delay[order] & cases.MASK48
            writes.append((cases.delay_address(source, order), word & 0xFFFFFFFF))
            writes.append((cases.delay_address(source, order, True), word >> 32))
        for index, value in enumerate(pierces[-1]):
            writes.append((cases.pierce_address(source, index), value))
    writes.append((cases.CONTROL, cases.control_word(1, 1, 0xF, 0)))
    writes.append((cases.COMMIT, 1))

    # Program the set once the model runs, then tick the epoch
    dc = sum(cases.pack_sample(AMPLITUDE, 0) << (32 * source) for source in range(4))
    step = 8
    for _ in range(step):
        model.step(0xF, dc, 0)
    for address, data in writes:
        if model.write(address, data):
            raise SystemExit(f"screen_bound: write to {address:04x} refused")
        model.step(0xF, dc, 0)
        step += 1
    for _ in range(8):
        model.step(0xF, dc, 0)
    model.step(0xF, dc, 1)
    tick = step + 9

    # Run long enough for every source to cross several entries
    length = max(3000, int(6 * 2 ** 23 / rate))
    angles = []
    for _ in range(length):
        model.step(0xF, dc, 0)
        angles.append([math.atan2(top.signed(model.rot_data[s], 17), top.signed(model.rot_data[s] >> 17, 17))
                       / (2 * math.pi) for s in range(4)])

    screens = [reference.Screen(tropo), reference.Screen(plasma)]

    def errors(origin, stride=1):
        found = [[] for _ in range(4)]
        for k in range(200, length, stride):
            n = k + tick + 1 - origin
            for s in range(4):
                position, rate_word, weight_word = pierces[s]
                ideal = reference.screen_phase(screens[0], screens[1], position, rate_word, weight_word, 1, 1, n)
                found[s].append(reference.wrapped_turns(angles[k][s] - ideal))
        return found

    def spread(found):
        return max(max(found[i]) - min(found[j]) for i in range(4) for j in range(4) if i != j)

    origin = min(range(tick, tick + 60), key=lambda candidate: spread(errors(candidate, 7)))
    return spread(errors(origin)) * 2 * math.pi * 1000, combined_slope(tropo, plasma, weight)


def steepest(shape, weight):
    """Steepest combined slope that the shape's 16-bit values and slopes can hold."""
    share = 32767 * 4 * math.pi / 512 if shape == "sine" else 32767
    return int(share * (WEIGHT_ONE + weight) / WEIGHT_ONE)


def largest(shape, rate, weight, psi_count):
    """Largest slope, in steps of 2^-16 turn per entry, that keeps within the limit.

    A shape that meets the limit at the steepest slope that its words can hold is reported
    with that slope and marked as the top of its range."""
    low, high = 0, steepest(shape, weight)
    error, slope = run(shape, high, rate, weight, psi_count)
    if error <= LIMIT_MRAD:
        return slope, error, True
    best = run(shape, low, rate, weight, psi_count)
    if best[0] > LIMIT_MRAD:
        return None, best[0], False
    while high - low > 1:
        middle = (low + high) // 2
        error, slope = run(shape, middle, rate, weight, psi_count)
        if error <= LIMIT_MRAD:
            low, best = middle, (error, slope)
        else:
            high = middle
    return best[1], best[0], False


def verified(cell):
    """Largest slope from largest(), lowered until every sixteenth of it meets the limit too.

    The error does not grow strictly with the slope, because of the rounding in the
    interpolators, so the bisection's result is checked at evenly spaced slopes below it."""
    shape, rate, weight, psi_count = cell
    slope, error, top_of_range = largest(shape, rate, weight, psi_count)
    if slope is None:
        return cell, None, error, False
    requested = int(slope)
    while requested > 0:
        failed = None
        for k in range(1, 17):
            trial = requested * k // 16
            trial_error, trial_slope = run(shape, trial, rate, weight, psi_count)
            if trial_error > LIMIT_MRAD:
                failed = trial
                break
            error = max(error, trial_error) if k < 16 else trial_error
        if failed is None:
            return cell, slope, error, top_of_range
        requested = failed - 1
        error, slope = run(shape, requested, rate, weight, psi_count)
        top_of_range = False
        if error > LIMIT_MRAD:
            requested -= 1
    return cell, 0, 0.0, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rates", default="12,13,14,15,16,17,18,19,20", help="log2 of the pierce rates")
    parser.add_argument("--weights", default="0,2048,4096", help="plasma weights, 4096 standing for 1.0")
    parser.add_argument("--shapes", default="zigzag,sine")
    parser.add_argument("--psi-count", type=int, default=PSI_COUNT)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check", default=None,
                        help="shape,slope,log2 rate,weight: report one run and fail above the limit")
    arguments = parser.parse_args()
    cases.RUNNER = None

    if arguments.check:
        shape, slope, exponent, weight = arguments.check.split(",")
        error, steepest = run(shape, int(slope), 1 << int(exponent), int(weight), arguments.psi_count)
        verdict = "pass" if error <= LIMIT_MRAD else "FAIL"
        log(f"{verdict} {shape} screens, combined slope {steepest:.0f}, rate 2^{exponent}, weight {int(weight) / WEIGHT_ONE:g}: "
            f"{error:.3f} mrad between sources (limit {LIMIT_MRAD})")
        sys.exit(0 if verdict == "pass" else 1)

    log(f"PSI_COUNT {arguments.psi_count}, limit {LIMIT_MRAD} mrad between any two sources; "
        "a slope marked + is the steepest that the shape's words can hold")
    shapes = arguments.shapes.split(",")
    rates = [int(text) for text in arguments.rates.split(",")]
    weights = [int(text) for text in arguments.weights.split(",")]
    cells = [(shape, 1 << exponent, weight, arguments.psi_count)
             for exponent in rates for weight in weights for shape in shapes]
    found = {}
    started = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        for cell, slope, error, top_of_range in pool.imap_unordered(verified, cells):
            shape, rate, weight, _ = cell
            found[cell] = (slope, error, top_of_range)
            log(f"{shape} screens, rate 2^{rate.bit_length() - 1}, weight {weight / WEIGHT_ONE:g}: "
                f"{'none' if slope is None else f'{slope:.0f}'} ({error:.3f} mrad), {time.time() - started:.0f} s")

    # Take the lowest slope over the weights for each rate and shape
    print(f"{'rate':>6} " + " ".join(f"{shape:>26}" for shape in shapes))
    for exponent in rates:
        row = []
        for shape in shapes:
            results = [(found[(shape, 1 << exponent, weight, arguments.psi_count)], weight) for weight in weights]
            (slope, error, top_of_range), weight = min(results, key=lambda item: -1 if item[0][0] is None else item[0][0])
            mark = "+" if top_of_range else " "
            text = "none" if slope is None else f"{slope:>5.0f}{mark}({error:.3f} mrad, w {weight / WEIGHT_ONE:g})"
            row.append(text)
        print(f"  2^{exponent:<3} " + " ".join(f"{cell:>26}" for cell in row), flush=True)


if __name__ == "__main__":
    main()
