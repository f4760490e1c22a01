# Ideal delay and phase reference

import math

WORD_BITS = 48

# Binary point of each forward difference, as the power of two of its LSB
DELAY_LSB = (-35, -51, -67, -83)
PHASE_LSB = (-48, -48, -64, -80)

DELAY_MAX = 1880.0
SCREEN_ENTRIES = 512
SCREEN_LSB = 2.0 ** -16
PIERCE_LSB = 2.0 ** -23
WEIGHT_LSB = 2.0 ** -12


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def differences(words, lsb):
    return [signed(word, WORD_BITS) * 2.0 ** power for word, power in zip(words, lsb)]


def polynomial(words, lsb, n):
    """Value n steps after the load of the forward differences, with no rounding."""
    c0, c1, c2, c3 = differences(words, lsb)
    return c0 + n * c1 + n * (n - 1) / 2.0 * c2 + n * (n - 1) * (n - 2) / 6.0 * c3


def delay(words, n):
    """Ideal delay in samples, before the clamp."""
    return polynomial(words, DELAY_LSB, n)


def applied_delay(words, n):
    return min(max(delay(words, n), 0.0), DELAY_MAX)


def polynomial_phase(words, n):
    """Ideal phase in turns, reduced to [0, 1)."""
    return polynomial(words, PHASE_LSB, n) % 1.0


class Screen:
    """One phase screen, interpolated linearly between its stored values."""

    def __init__(self, values):
        self.values = [signed(value, 16) * SCREEN_LSB for value in values]

    def at(self, position):
        position %= SCREEN_ENTRIES
        index = int(math.floor(position))
        fraction = position - index
        here = self.values[index]
        following = self.values[(index + 1) % SCREEN_ENTRIES]
        return here + fraction * (following - here)


def pierce(position_word, rate_word, n):
    """Pierce point in screen entries n cycles after the load."""
    return (position_word + signed(rate_word, 32) * n) * PIERCE_LSB


def screen_phase(tropo, plasma, position_word, rate_word, weight_word, tropo_on, plasma_on, n):
    """Ideal screen term in turns, unreduced."""
    position = pierce(position_word, rate_word, n)
    total = 0.0
    if tropo_on:
        total += tropo.at(position)
    if plasma_on:
        total += weight_word * WEIGHT_LSB * plasma.at(position)
    return total


def phase(words, n, screen=0.0):
    return (polynomial(words, PHASE_LSB, n) + screen) % 1.0


def wrapped_turns(value):
    """Difference in turns, folded into [-0.5, 0.5)."""
    return (value + 0.5) % 1.0 - 0.5


def to_words(c0, c1, c2, c3, lsb, turns=False):
    """Forward differences for real coefficients, rounded to the nearest LSB.

    With turns, the orders at 2^-48 turn wrap, since their adds wrap at one turn.
    """
    words = []
    for value, power in zip((c0, c1, c2, c3), lsb):
        word = int(round(value / 2.0 ** power))
        limit = 1 << (WORD_BITS - 1)
        if turns and power == -WORD_BITS:
            word = signed(word, WORD_BITS)
        if not -limit <= word < limit:
            raise ValueError(f"{value} does not fit 48 bits at 2^{power}")
        words.append(word & ((1 << WORD_BITS) - 1))
    return words


def taylor_to_differences(value, rate, acceleration, jerk):
    """Forward differences of value + rate*n + acceleration*n^2/2 + jerk*n^3/6."""
    c0 = value
    c1 = rate + acceleration / 2.0 + jerk / 6.0
    c2 = acceleration + jerk
    c3 = jerk
    return c0, c1, c2, c3
