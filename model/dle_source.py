# dle_source clock model

import math

MASK11 = (1 << 11) - 1
MASK16 = (1 << 16) - 1
MASK20 = (1 << 20) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

# Registers from smp_data to rot_data, coef_load to rot_data, screen_phase to rot_data
LATENCY = 17
EPOCH_LATENCY = 18
SCREEN_LATENCY = 9

DELAY_MAX = 1880 << 35

# Guard bits below each order's coefficient LSB; only the delay a0 keeps them
GUARD = 16
DELAY_VALUE_GUARD = 16
PHASE_VALUE_GUARD = 0


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# Sine and cosine table

def _entry(index):
    angle = (index * 1024 + 512) * 2.0 * math.pi / (1 << 20)
    sine = int(math.floor(math.sin(angle) * (1 << 17) + 0.5))
    cosine = int(math.floor(math.cos(angle) * (1 << 17) + 0.5))
    sine_slope = int(math.floor(math.cos(angle) * 2.0 * math.pi * (1 << 9) + 0.5))
    cosine_slope = int(math.floor(math.sin(angle) * 2.0 * math.pi * (1 << 9) + 0.5))
    return sine, cosine, sine_slope, cosine_slope


SINE_TABLE = [_entry(i) for i in range(256)]


def rom_word(index):
    sine, cosine, sine_slope, cosine_slope = SINE_TABLE[index]
    return (sine << 41) | (cosine << 24) | (sine_slope << 12) | cosine_slope


def clamp17(value):
    return min(max(value, 0), (1 << 17) - 1)


# Sine and cosine of a 20-bit phase, 18-bit signed with 2^17 as 1.0
def sincos(phi):
    quadrant = phi >> 18
    sine, cosine, sine_slope, cosine_slope = SINE_TABLE[(phi >> 10) & 0xFF]
    offset = (phi & 0x3FF) - 512
    sine_mag = clamp17(sine + round_shift(offset * sine_slope, 12))
    cosine_mag = clamp17(cosine - round_shift(offset * cosine_slope, 12))
    if quadrant == 0:
        return sine_mag, cosine_mag
    if quadrant == 1:
        return cosine_mag, -sine_mag
    if quadrant == 2:
        return -sine_mag, -cosine_mag
    return -cosine_mag, sine_mag


# Farrow cubic

# mu/6 at 2^-19 for the last Horner step
def farrow_weight(mu):
    return (mu * 43691 + (1 << 14)) >> 15


# Coefficients times six, oldest tap first
def farrow_terms(x0, x1, x2, x3):
    a3 = x0 - 3 * x1 + 3 * x2 - x3
    a2 = 3 * x3 - 6 * x2 + 3 * x1
    a1 = -x0 + 6 * x1 - 3 * x2 - 2 * x3
    return a3, a2, a1


# Cubic through x[t-1] .. x[t+2] at t+1-mu, mu at 2^-16, 17-bit signed result
def farrow(taps, mu):
    a3, a2, a1 = farrow_terms(*taps)
    h2 = ((a2 << 16) + mu * a3 + (1 << 14)) >> 15
    h1 = ((a1 << 17) + mu * h2 + (1 << 15)) >> 16
    weight = farrow_weight(mu)
    return ((taps[2] << 20) + weight * h1 + (1 << 19)) >> 20


# (i + jq) times (cosine + j sine), rounded to 17 bits
def rotate(i, q, sine, cosine):
    out_i = (i * cosine - q * sine + (1 << 16)) >> 17
    out_q = (i * sine + q * cosine + (1 << 16)) >> 17
    return out_i, out_q


def pack_rot(i, q):
    return ((i & 0x1FFFF) << 17) | (q & 0x1FFFF)


def split_rot(word):
    return signed(word >> 17, 17), signed(word, 17)


# Delay clamp

# Integer part, mu and clamp event of a delay word
def clamp_delay(a0):
    value = signed(a0, 48)
    if value < 0:
        return 0, 0, 1
    if value > DELAY_MAX:
        return 1880, 0, 1
    return (value >> 35) & MASK11, (value >> 19) & MASK16, 0


# Accumulator orders a0 .. a3 with a1 and a2 64 bits wide and a0 48 + value_guard bits
def step_accumulators(acc, value_guard):
    a0, a1, a2, a3 = acc
    n0 = (a0 + (signed(a1, 64) >> GUARD)) & ((1 << (48 + value_guard)) - 1)
    n1 = (a1 + (signed(a2, 64) >> GUARD)) & MASK64
    n2 = (a2 + signed(a3, 48)) & MASK64
    return [n0, n1, n2, a3]


def words(bus):
    return [(bus >> (48 * i)) & MASK48 for i in range(4)]


def load_accumulators(bus, value_guard):
    c0, c1, c2, c3 = words(bus)
    return [c0 << value_guard, c1 << GUARD, c2 << GUARD, c3]


# Signed overflow of the delay a0 add
def delay_overflow(acc):
    total = signed(acc[0], 64) + (signed(acc[1], 64) >> GUARD)
    return int(total != signed(total, 64))


# Pin-level model, one step() per rising clk edge
class DleSource:

    def __init__(self):
        self.reset()

    def reset(self):
        # boundary registers, the reset register holding an asserted rst_n
        self.rst_n = 0
        self.smp_valid = 0
        self.smp_data = 0
        self.load = 0
        self.coef_delay = 0
        self.coef_phase = 0
        self.screen = 0
        self.clear = 0

        # accumulators and flag
        self.delay_acc = [0, 0, 0, 0]
        self.phase_acc = [0, 0, 0, 0]
        self.overflow = 0
        self.clamped = 0
        self.flag = 0

        # ring buffer
        self.memory = [[0] * 512 for _ in range(4)]
        self.write_index = MASK11
        self.fill = 0
        self.k = 0
        self.oldest = 0
        self.tap_valid = 0
        self.read_addr = [0, 0, 0, 0]
        self.select = [(0, 0)] * 3
        self.dout = [0, 0, 0, 0]
        self.dout_q = [0, 0, 0, 0]
        self.taps = [0, 0, 0, 0]

        # mu line, index 0 at the clamp register
        self.mu = [0] * 10
        self.weight = 0

        # Farrow stages per channel (I, Q)
        self.f1 = [(0, 0, 0, 0)] * 2
        self.f2 = [(0, 0, 0, 0, 0)] * 2
        self.f3 = [(0, 0, 0)] * 2
        self.f4 = [(0, 0, 0, 0)] * 2
        self.f5 = [(0, 0)] * 2
        self.f6 = [(0, 0, 0)] * 2
        self.farrow_out = [0, 0]

        # phase line and sine/cosine stages
        self.phase_line = [0] * 8
        self.phi = 0
        self.s_rom = (0, (0, 0, 0, 0), 0)
        self.s_prod = (0, 0, 0, 0, 0)
        self.s_mag = (0, 0, 0)
        self.sine = 0
        self.cosine = 0

        # rotator
        self.rot_terms = (0, 0, 0)
        self.r1 = (0, 0, 0)
        self.r2 = (0,) * 6
        self.r3 = (0, 0)

        # run line and outputs
        self.running = [0] * 17
        self.rot_data = 0

    def outputs(self):
        return {"rot_valid": self.running[16], "rot_data": self.rot_data, "ctrl_flag": self.flag}

    def step(self, pins):
        rst_n = pins.get("rst_n", 1) & 1
        run = rst_n if pins.get("test_mode", 0) & 1 else self.rst_n

        # output register and rotator
        rot_data = pack_rot(*self.r3) if self.running[15] else 0
        r2 = self.r2
        common = (r2[0] << 9) + r2[1]
        i_term = (r2[2] << 9) + r2[3]
        q_term = (r2[4] << 9) + r2[5]
        r3 = ((common - q_term + (1 << 16)) >> 17, (common + i_term + (1 << 16)) >> 17)
        y_i, y_q, y_sum = self.r1
        cosine, difference, total = self.rot_terms
        r2 = (y_sum * (cosine >> 9), y_sum * (cosine & 0x1FF), y_i * (difference >> 9),
              y_i * (difference & 0x1FF), y_q * (total >> 9), y_q * (total & 0x1FF))
        r1 = (self.farrow_out[0], self.farrow_out[1], self.farrow_out[0] + self.farrow_out[1])
        rot_terms = (self.cosine, self.sine - self.cosine, self.sine + self.cosine)

        # sine and cosine
        quadrant, sine_mag, cosine_mag = self.s_mag
        if quadrant == 0:
            sine, cosine = sine_mag, cosine_mag
        elif quadrant == 1:
            sine, cosine = cosine_mag, -sine_mag
        elif quadrant == 2:
            sine, cosine = -sine_mag, -cosine_mag
        else:
            sine, cosine = -cosine_mag, sine_mag
        quadrant, table_sine, table_cosine, sine_prod, cosine_prod = self.s_prod
        s_mag = (quadrant, clamp17(table_sine + round_shift(sine_prod, 12)),
                 clamp17(table_cosine - round_shift(cosine_prod, 12)))
        quadrant, entry, offset = self.s_rom
        s_prod = (quadrant, entry[0], entry[1], offset * entry[2], offset * entry[3])
        s_rom = (self.phi >> 18, SINE_TABLE[(self.phi >> 10) & 0xFF], (self.phi & 0x3FF) - 512)
        phi = (self.phase_line[7] + (self.screen << 4)) & MASK20
        phase_line = [(self.phase_acc[0] >> (PHASE_VALUE_GUARD + 28)) & MASK20] + self.phase_line[:7]

        # Farrow, one channel at a time
        mu_high = [m >> 8 for m in self.mu]
        mu_low = [m & 0xFF for m in self.mu]
        farrow_out = [0, 0]
        f1 = [None, None]
        f2 = [None, None]
        f3 = [None, None]
        f4 = [None, None]
        f5 = [None, None]
        f6 = [None, None]
        for c in range(2):
            x2, p_high, p_low = self.f6[c]
            farrow_out[c] = ((x2 << 20) + (p_high << 8) + p_low + (1 << 19)) >> 20
            x2, h1 = self.f5[c]
            f6[c] = (x2, (self.weight >> 8) * h1, (self.weight & 0xFF) * h1)
            x2, a1, p_high, p_low = self.f4[c]
            f5[c] = (x2, ((a1 << 17) + (p_high << 8) + p_low + (1 << 15)) >> 16)
            x2, a1, h2 = self.f3[c]
            f4[c] = (x2, a1, mu_high[8] * h2, mu_low[8] * h2)
            x2, a2, a1, p_high, p_low = self.f2[c]
            f3[c] = (x2, a1, ((a2 << 16) + (p_high << 8) + p_low + (1 << 14)) >> 15)
            x2, a3, a2, a1 = self.f1[c]
            f2[c] = (x2, a2, a1, mu_high[6] * a3, mu_low[6] * a3)
            taps = [signed(t >> (16 if c == 0 else 0), 16) for t in self.taps]
            a3, a2, a1 = farrow_terms(*taps)
            f1[c] = (taps[2], a3, a2, a1)
        weight = farrow_weight(self.mu[9])
        mu = [0] + self.mu[:9]

        # ring buffer: align, capture, read, address, oldest tap
        rotation, valid = self.select[2]
        taps = [self.dout_q[(rotation + j) & 3] if (valid >> j) & 1 else 0 for j in range(4)]
        dout_q = list(self.dout)
        dout = [self.memory[b][self.read_addr[b]] for b in range(4)]
        select = [(self.oldest & 3, self.tap_valid)] + self.select[:2]
        base = self.oldest >> 2
        read_addr = [(base + (1 if b < (self.oldest & 3) else 0)) & 0x1FF for b in range(4)]
        oldest = (self.write_index - self.k - 2) & MASK11
        diff = self.fill - self.k - 3
        tap_valid = sum(1 << j for j in range(4) if diff + j >= 0)
        bank = self.write_index & 3
        self.memory[bank][self.write_index >> 2] = self.smp_data if self.smp_valid else 0

        # delay clamp
        k, mu[0], clamped = clamp_delay(self.delay_acc[0] >> DELAY_VALUE_GUARD)

        # accumulators
        if self.load:
            delay_acc = load_accumulators(self.coef_delay, DELAY_VALUE_GUARD)
            phase_acc = load_accumulators(self.coef_phase, PHASE_VALUE_GUARD)
            overflow = 0
        else:
            delay_acc = step_accumulators(self.delay_acc, DELAY_VALUE_GUARD)
            phase_acc = step_accumulators(self.phase_acc, PHASE_VALUE_GUARD)
            overflow = delay_overflow(self.delay_acc)
        flag = int((self.flag and not self.clear) or self.clamped or self.overflow)

        # commit datapath registers
        self.rot_data = rot_data
        self.r3, self.r2, self.r1 = r3, r2, r1
        self.rot_terms = rot_terms
        self.sine, self.cosine = sine, cosine
        self.s_mag, self.s_prod, self.s_rom = s_mag, s_prod, s_rom
        self.phi, self.phase_line = phi, phase_line
        self.farrow_out = farrow_out
        self.f1, self.f2, self.f3, self.f4, self.f5, self.f6 = f1, f2, f3, f4, f5, f6
        self.weight, self.mu = weight, mu
        self.taps, self.dout_q, self.dout = taps, dout_q, dout
        self.select, self.read_addr = select, read_addr
        self.oldest, self.tap_valid, self.k = oldest, tap_valid, k

        # commit boundary registers
        self.rst_n = rst_n
        self.smp_valid = pins.get("smp_valid", 0) & 1
        self.smp_data = pins.get("smp_data", 0) & MASK32
        self.load = pins.get("coef_load", 0) & 1
        self.coef_delay = pins.get("coef_delay", 0)
        self.coef_phase = pins.get("coef_phase", 0)
        self.screen = pins.get("screen_phase", 0) & MASK16
        self.clear = pins.get("ctrl_flag_clear", 0) & 1

        # commit reset registers
        if run:
            self.delay_acc, self.phase_acc = delay_acc, phase_acc
            self.overflow, self.clamped, self.flag = overflow, clamped, flag
            self.write_index = (self.write_index + 1) & MASK11
            self.fill = self.fill if self.fill >> 11 else self.fill + 1
            self.running = [1] + self.running[:16]
        else:
            self.delay_acc, self.phase_acc = [0] * 4, [0] * 4
            self.overflow = self.clamped = self.flag = 0
            self.write_index = MASK11
            self.fill = 0
            self.running = [0] * 17
            self.rot_data = 0
        return self.outputs()
