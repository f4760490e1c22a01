#!/usr/bin/env python3
"""Screen slope bound

Derives, for each pierce rate, the largest combined screen slope (troposphere slope plus
PLASMA_WEIGHT times plasma slope, in 2^-16 turn per entry) at which the phase between any two
sources stays within the limit, for any start position and slot phase, any PSI_COUNT and any
PLASMA_WEIGHT from 0 to 1.0.

The screen term that the top computes for one source differs from the reference model's in two
parts:

- a geometric part: a word that is up to seven cycles old and extended along its own slope past
  its entry, and, with a shared unit, a term held for a cycle. It is what the interpolators would
  give with exact arithmetic. It depends on the pierce rate, the slot schedule and the slopes
  only, and grows in proportion to them;
- rounding: the troposphere and plasma terms are rounded to 2^-16 turn, the weighted plasma term
  again, and the pierce point is truncated to 2^-16 entry for both screens alike. With w the
  weight, this is at most 0.5 + 0.5 w + 0.5 (the last only for a weight strictly between 0 and
  1.0) plus B / 65536 for a combined slope B, in 2^-16 turn, whatever the screen.

The geometric part is measured on the cycle model, with its rounding bounded out: each source's
screen term is read at the top's screen_phase register that the specification says is applied
to step n (loaded at edge e+10+n after a tick sampled at edge e) and compared with the reference
model's screen term at the exact pierce point of step n, with a steep slope, so that the rounding
is small beside it and is then added in full. The slope crossings fall at each edge of a round of
four slots, exactly on it and one LSB of the pierce point short of it, and at SUB fractions of
each cycle; the geometric part changes linearly between edges, so its extremes lie at them. The
screen term of one source depends on its own pierce point, its words and the fixed slot schedule
only, so each source's largest and smallest error are taken over all the crossings, and the
spread is the largest max(source i) - min(source j), i != j, as the bench's phase_error_mrad
figure takes it. The rotator's worst error over all 2^20 phases, for a DC input of I = AMPLITUDE
and Q = 0, is added too.

The shapes are the worst for their class. A source moving up that has passed the end of entry I
by x, with its term held for h cycles of pierce motion r, is off by (M_I - M_I+1) x - M_I h r,
and one moving down by the same with the sign of its hold term turned. With every slope within
B, that is at most B x + B |x - h r|; its largest value, where x reaches up to eight cycles of
pierce motion, is 2 B x - B h r, that of a screen whose slope turns at every entry. With the
change of slope also within c B, it is at most c B x + (1 - c) B h r there, that of a screen
whose slope peaks at B or -B and falls away by c B per entry.

A bound is then the largest B for which the geometric spread at B, twice the rounding and the
rotator's spread stay within the limit. The partitions are replaced by an idle pin-level model,
since the screen term does not depend on them. Each bound is finally run on the cycle model with
the same screens and weights from 0 to 1.0, and must meet the limit there too."""

import argparse
import math
import multiprocessing
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import noumea_dle as top  # noqa: E402
import dle_source as partition  # noqa: E402
import reference  # noqa: E402
import gen_cases as cases  # noqa: E402

LIMIT_MRAD = 0.5
AMPLITUDE = 30000
WEIGHT_ONE = 1 << 12
MRAD_PER_TURN = 2 * math.pi * 1000
LSB_PER_MRAD = 65536.0 / MRAD_PER_TURN
ENTRY = 1 << 23
WORD_SLOPE_MAX = 32767

# Slope change of a smooth screen per entry, as a fraction of its bound: the largest change of a
# sine of two periods over the 512 entries whose steepest slope is the bound
SMOOTH_CHANGE = 4 * math.pi / 512

# Step n is the sample that the partition captures at edge e+4+n after a tick sampled at edge e.
# It is rotated by the screen_phase that the partition captures at edge e+11+n, which the top's
# register loaded at edge e+10+n.
STEP_EDGE = 10

# Crossings placed in four consecutive cycles, each at SUB fractions of a cycle and once one LSB
# of the pierce point short of the cycle's edge; errors counted from step FIRST to step LAST
SUB = 8
CROSSING = 24
FIRST = 16
LAST = CROSSING + 4 + 24

# Boundary crossed, far from entry 0 so that every epoch moves the pierce point by more than
# two entries and the hold that follows the load ends before step FIRST
BOUNDARY = 256


def log(message):
    print(f"screen_bound: {message}", flush=True)


class IdlePartition:
    """Pin-level stand-in for a partition, which the screen term does not depend on."""

    def reset(self):
        pass

    def outputs(self):
        return {"rot_valid": 0, "rot_data": 0, "ctrl_flag": 0}

    def step(self, pins):
        return self.outputs()


def rotation_error():
    """Largest and smallest error of the rotated phase, in turns, for a DC input of I = AMPLITUDE, Q = 0.

    The partition truncates the polynomial phase to 2^-20 turn before it adds the screen term,
    so the phase that reaches the table lies 0 to 2^-20 turn below the exact one."""
    low = high = 0.0
    for phi in range(1 << 20):
        sine, cosine = partition.sincos(phi)
        i, q = partition.rotate(AMPLITUDE, 0, sine, cosine)
        error = reference.wrapped_turns(math.atan2(q, i) / (2 * math.pi) - phi / float(1 << 20))
        low = min(low, error)
        high = max(high, error)
    return low - 2.0 ** -20, high


def zigzag_slopes(share, change, boundary, side):
    """Slopes that turn at every entry: +share and -share in turn, the entry after the
    crossed boundary taking the sign given by side."""
    sign = 1 if side else -1
    return lambda entry: sign * share * (1 if (entry - boundary) % 2 == 0 else -1)


def smooth_slopes(share, change, boundary, side):
    """Slopes that peak at +share (side 0, 1) or -share (side 2, 3) at one entry and fall away by
    change per entry. Sides 0 and 2 cross into the peak entry, sides 1 and 3 out of it."""
    sign = 1 if side < 2 else -1
    peak = boundary if side % 2 == 0 else boundary - 1
    return lambda entry: sign * (share - change * abs(entry - peak))


# Each shape's slope function, number of sides and change of slope from one entry to the next.
# A smooth screen whose slopes are whole numbers changes by at most floor(SMOOTH_CHANGE * share);
# "steep" rounds the change up, so that the slope of the geometric part measured with it is never
# below that of a smooth screen.
SHAPES = {"any": (zigzag_slopes, 2), "smooth": (smooth_slopes, 4), "steep": (smooth_slopes, 4),
          "straight": (smooth_slopes, 4)}
CHANGE = {"any": lambda share: 2 * share,
          "smooth": lambda share: int(math.floor(SMOOTH_CHANGE * share)),
          "steep": lambda share: int(math.ceil(SMOOTH_CHANGE * share)),
          "straight": lambda share: 0}


def screen_words(slopes, low, high):
    """Words of entries low to high with the given slopes, their values centred on 0 so that
    the words hold as steep a screen as they can, and the values of entries low to high + 1.
    Entries outside are left at 0 and never read. None if the words cannot hold the screen."""
    values = {low: 0}
    for entry in range(low, high + 1):
        values[entry + 1] = values[entry] + slopes(entry)
    centre = (max(values.values()) + min(values.values())) // 2
    values = {entry: value - centre for entry, value in values.items()}
    if any(abs(value) > 32767 for value in values.values()) or \
            any(abs(slopes(entry)) > WORD_SLOPE_MAX for entry in range(low, high + 1)):
        return None
    table = [0] * 512
    words = [0] * 512
    for entry in range(low, high + 2):
        table[entry % 512] = values[entry] & 0xFFFF
    for entry in range(low, high + 1):
        words[entry % 512] = ((values[entry] & 0xFFFF) << 16) | (slopes(entry) & 0xFFFF)
    return table, words


def layout(shape, share, rate, direction, side, placement, sub):
    """Pierce point at step 0, signed rate, reference values, words and the entries passed, for
    sources that move in the given direction and cross BOUNDARY at the step and fraction that
    placement gives, on screens of the given shape whose slopes are share in each screen.
    None if the words cannot hold the screen."""
    cycle, fraction = placement
    make, _ = SHAPES[shape]
    change = CHANGE[shape](share)
    slopes = make(share, change, BOUNDARY, side)

    # The crossing falls at step CROSSING + cycle + fraction / sub, or one LSB of the pierce
    # point short of the edge of step CROSSING + cycle
    signed_rate = direction * rate
    if fraction is None:
        at = (CROSSING + cycle) * signed_rate + direction
    else:
        at = ((CROSSING + cycle) * sub + fraction) * signed_rate // sub
    position = BOUNDARY * ENTRY - at - (1 if direction < 0 else 0)
    passed = [(position + signed_rate * n) // ENTRY for n in (0, LAST + 1)]
    low, high = min(passed), max(passed)
    built = screen_words(slopes, low, high)
    if built is None:
        return None
    return position, signed_rate, built[0], built[1], low, high


def run(shape, share, rate, weight, psi_count, direction, side, placement, sub):
    """Screen term error of each source, in 2^-16 turn, over steps FIRST to LAST, with all four
    sources laid out as layout() gives. Returns per source [smallest, largest] or None when the
    words cannot hold the screen."""
    laid = layout(shape, share, rate, direction, side, placement, sub)
    if laid is None:
        return None
    position, signed_rate, table, words, low, high = laid

    model = top.NoumeaDle(psi_count=psi_count, source_class=IdlePartition)
    for memory in model.screens:
        memory.memory = list(words)
    writes = []
    for source in range(4):
        for index, value in enumerate((position & 0xFFFFFFFF, signed_rate & 0xFFFFFFFF, weight)):
            writes.append((cases.pierce_address(source, index), value))
    writes.append((cases.CONTROL, cases.control_word(1, 1, 0xF, 0)))
    writes.append((cases.COMMIT, 1))
    for address, data in writes:
        if model.write(address, data):
            raise SystemExit(f"screen_bound: FAIL write to {address:04x} refused")
        model.step(0, 0, 0)
    model.step(0, 0, 0)
    model.step(0, 0, 1)

    screens = [reference.Screen(table), reference.Screen(table)]
    found = [[math.inf, -math.inf] for _ in range(4)]
    for k in range(STEP_EDGE + LAST):
        model.step(0, 0, 0)
        n = k + 1 - STEP_EDGE
        if n < FIRST:
            continue
        point = (position + signed_rate * n) / ENTRY
        if not low <= point < high + 1:
            raise SystemExit(f"screen_bound: FAIL pierce point {point:.3f} left entries {low} to {high}")
        ideal = reference.screen_phase(screens[0], screens[1], position, signed_rate & 0xFFFFFFFF,
                                       weight, 1, 1, n)
        for s in range(4):
            error = reference.wrapped_turns(model.screen_phase[s] / 65536.0 - ideal) * 65536.0
            found[s][0] = min(found[s][0], error)
            found[s][1] = max(found[s][1], error)
    return found


def placements(sub):
    """Crossings at every edge of four consecutive cycles, at sub fractions of each cycle and
    once one LSB of the pierce point short of the cycle's edge."""
    return [(cycle, fraction) for cycle in range(4) for fraction in list(range(sub)) + [None]]


def extremes(shape, share, rate, weight, psi_count, sub=SUB):
    """Each source's smallest and largest error, in 2^-16 turn, over every direction, side and
    placement. None if the words cannot hold the screen."""
    _, sides = SHAPES[shape]
    found = [[math.inf, -math.inf] for _ in range(4)]
    for direction in (1, -1):
        for side in range(sides):
            for placement in placements(sub):
                result = run(shape, share, rate, weight, psi_count, direction, side, placement, sub)
                if result is None:
                    return None
                for s in range(4):
                    found[s][0] = min(found[s][0], result[s][0])
                    found[s][1] = max(found[s][1], result[s][1])
    return found


def spread(found):
    return max(found[i][1] - found[j][0] for i in range(4) for j in range(4) if i != j)


def holds(shape, share, rate):
    """Whether the words can hold every screen that the search lays out at this share."""
    _, sides = SHAPES[shape]
    return all(layout(shape, share, rate, direction, side, placement, SUB) is not None
               for direction in (1, -1) for side in range(sides) for placement in placements(SUB))


def geometric(cell):
    """Spread of the geometric part per unit of combined slope, in 2^-16 turn.

    Measured with the troposphere screen alone (weight 0) at the steepest power-of-two slope, up
    to 2^14, that the words hold for the search's crossings, smooth screens with their change of
    slope rounded up. Its rounding, at most
    0.5 + share / 65536 for each source, is added to the spread in full."""
    shape, rate, psi_count = cell
    shape = "steep" if shape == "smooth" else shape
    share = 1 << 14
    while not holds(shape, share, rate):
        share >>= 1
        if share < 64:
            raise SystemExit(f"screen_bound: FAIL the words hold no {shape} screen steep enough at rate {rate}")
    found = extremes(shape, share, rate, 0, psi_count)
    measured = spread(found)
    return cell, share, measured / share, (measured + 2 * (0.5 + share / 65536.0)) / share


def rounding(weight):
    """Largest rounding of one source's screen term, in 2^-16 turn, before the pierce point's
    truncation: the troposphere term, the plasma term scaled by the weight, and the weighted
    term unless the weight is 0 or 1.0."""
    w = weight / WEIGHT_ONE
    return 0.5 + 0.5 * w + (0.5 if weight % WEIGHT_ONE else 0.0)


def bound(per_slope, weight, rotation):
    """Largest combined slope B with per_slope * B + 2 (rounding + B / 65536) + rotation within
    the limit, all in 2^-16 turn, or None if even flat screens may not meet it."""
    budget = LIMIT_MRAD * LSB_PER_MRAD - rotation * LSB_PER_MRAD - 2 * rounding(weight)
    if budget < 0:
        return None
    return int(math.floor(budget / (per_slope + 2 / 65536.0)))


def measured(shape, slope, rate, weight, psi_count, rotation):
    """Worst phase between two sources, in mrad, on the cycle model, for screens whose
    troposphere and plasma slopes are equal and whose combined slope is at most slope, with the
    rotator's spread added. None if the words cannot hold the screen."""
    share = int(slope * WEIGHT_ONE // (WEIGHT_ONE + weight))
    found = extremes(shape, share, rate, weight, psi_count)
    if found is None:
        return None, share
    return spread(found) / LSB_PER_MRAD + rotation, share


def confirm(cell):
    shape, slope, rate, weight, psi_count, rotation = cell
    error, share = measured(shape, slope, rate, weight, psi_count, rotation)
    return cell, error, share


def check_alignment():
    """The screen term is aligned as the specification says if, with a unit of its own, each
    source's error on a straight screen is only rounding at the step that the specification
    gives and one slope times the pierce step at the steps either side."""
    global STEP_EDGE
    share, rate = 2048, 1 << 20
    worst = {}
    saved = STEP_EDGE
    for shift in (-1, 0, 1):
        STEP_EDGE = saved + shift
        found = extremes("straight", share, rate, 0, 4)
        worst[shift] = max(max(abs(low), abs(high)) for low, high in found)
    STEP_EDGE = saved
    step = share * rate / ENTRY
    passed = worst[0] <= 1.0 and worst[-1] >= step - 1.0 and worst[1] >= step - 1.0
    log(f"{'pass' if passed else 'FAIL'} alignment: PSI_COUNT 4, straight slope {share}, rate 2^20: "
        f"worst error {worst[-1]:.2f}, {worst[0]:.2f} and {worst[1]:.2f} LSB with the register of "
        f"edge e+{saved - 1}+n, e+{saved}+n and e+{saved + 1}+n (one pierce step moves {step:.0f} LSB)")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rates", default="12,13,14,15,16,17,18,19,20", help="log2 of the pierce rates")
    parser.add_argument("--shapes", default="any,smooth")
    parser.add_argument("--psi-counts", default="2,3,4")
    parser.add_argument("--confirm-weights", default="0,1024,2048,3072,4096",
                        help="plasma weights at which each bound is run on the cycle model, 4096 standing for 1.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check", default=None,
                        help="shape,combined slope,log2 rate,weight: run one slope on the cycle model "
                             "and fail above the limit")
    arguments = parser.parse_args()
    cases.RUNNER = None
    started = time.time()

    if not check_alignment():
        sys.exit(1)
    low, high = rotation_error()
    rotation = (high - low) * MRAD_PER_TURN
    log(f"rotator, DC input of I = {AMPLITUDE}, Q = 0: error {low * MRAD_PER_TURN:+.4f} to {high * MRAD_PER_TURN:+.4f} mrad "
        f"over all 2^20 phases, so {rotation:.4f} mrad between two sources, {time.time() - started:.0f} s")
    psi_counts = [int(text) for text in arguments.psi_counts.split(",")]

    if arguments.check:
        shape, slope, exponent, weight = arguments.check.split(",")
        failed = False
        for psi_count in psi_counts:
            error, share = measured(shape, int(slope), 1 << int(exponent), int(weight), psi_count, rotation)
            if error is None:
                log(f"FAIL the words cannot hold {shape} screens of slope {share}")
                sys.exit(1)
            verdict = "pass" if error <= LIMIT_MRAD else "FAIL"
            failed |= verdict != "pass"
            log(f"{verdict} {shape} screens, slope {share} in each, combined {share * (WEIGHT_ONE + int(weight)) / WEIGHT_ONE:g}, "
                f"rate 2^{exponent}, weight {int(weight) / WEIGHT_ONE:g}, PSI_COUNT {psi_count}: "
                f"{error:.3f} mrad between sources (limit {LIMIT_MRAD})")
        sys.exit(1 if failed else 0)

    shapes = arguments.shapes.split(",")
    rates = [int(text) for text in arguments.rates.split(",")]
    worst_rounding = max(rounding(weight) for weight in range(WEIGHT_ONE + 1))
    log(f"limit {LIMIT_MRAD} mrad = {LIMIT_MRAD * LSB_PER_MRAD:.3f} LSB of 2^-16 turn between any two sources; "
        f"rotator {rotation * LSB_PER_MRAD:.3f} LSB; rounding at most {worst_rounding:.4f} LSB for each source "
        f"at weights 0 to 1.0, plus B / 65536")

    # Geometric part of each shape, rate and interpolator count
    cells = [(shape, 1 << exponent, psi_count) for exponent in rates for shape in shapes for psi_count in psi_counts]
    per_slope = {}
    with multiprocessing.Pool(arguments.jobs) as pool:
        for cell, share, raw, upper in pool.imap_unordered(geometric, cells):
            shape, rate, psi_count = cell
            per_slope[cell] = upper
            log(f"{shape} screens, rate 2^{rate.bit_length() - 1}, PSI_COUNT {psi_count}: spread {raw * share:.2f} LSB "
                f"at slope {share}, so {upper:.6f} LSB per unit of slope with its rounding, {time.time() - started:.0f} s")

    # Bound of each shape and rate over every interpolator count and weight
    table = {}
    for exponent in rates:
        for shape in shapes:
            worst = max(psi_counts, key=lambda count: per_slope[(shape, 1 << exponent, count)])
            slopes = [bound(per_slope[(shape, 1 << exponent, worst)], weight, rotation)
                      for weight in range(WEIGHT_ONE + 1)]
            table[(shape, exponent)] = (None if None in slopes else min(slopes), worst)

    # Run each bound on the cycle model at several weights, with the design's interpolator count
    confirm_weights = [int(text) for text in arguments.confirm_weights.split(",")]
    cells = [(shape, table[(shape, exponent)][0], 1 << exponent, weight, psi_count, rotation)
             for exponent in rates for shape in shapes for weight in confirm_weights for psi_count in psi_counts
             if table[(shape, exponent)][0]]
    failed = False
    confirmed = {}
    with multiprocessing.Pool(arguments.jobs) as pool:
        for cell, error, share in pool.imap_unordered(confirm, cells):
            shape, slope, rate, weight, psi_count, _ = cell
            verdict = "pass" if error is not None and error <= LIMIT_MRAD else "FAIL"
            failed |= verdict != "pass"
            key = (shape, rate.bit_length() - 1)
            confirmed[key] = max(confirmed.get(key, 0.0), error or math.inf)
            log(f"{verdict} {shape} screens at the bound {slope}, rate 2^{rate.bit_length() - 1}, weight "
                f"{weight / WEIGHT_ONE:g}, PSI_COUNT {psi_count}: {error:.3f} mrad on the cycle model")

    print(f"{'rate':>6} " + " ".join(f"{shape:>40}" for shape in shapes))
    for exponent in rates:
        row = []
        for shape in shapes:
            slope, worst = table[(shape, exponent)]
            if slope is None or slope == 0:
                row.append("none")
                continue
            top_mark = "+" if slope >= 2 * WORD_SLOPE_MAX else " "
            row.append(f"{slope:>6}{top_mark}(PSI {worst}; model at most {confirmed[(shape, exponent)]:.3f} mrad)")
        print(f"  2^{exponent:<3} " + " ".join(f"{cell:>40}" for cell in row), flush=True)
    if failed:
        log("FAIL a bound does not meet the limit on the cycle model")
        sys.exit(1)


if __name__ == "__main__":
    main()
