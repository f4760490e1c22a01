# Noumea-DLE top-level cycle model

import importlib

ID_VALUE = 0x4E444C45
SOURCES = 4
SCREEN_WORDS = 512
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1

# Register addresses
ADDR_ID = 0x0000
ADDR_CONTROL = 0x0004
ADDR_COMMIT = 0x0008
ADDR_STATUS = 0x000C
ADDR_EPOCH_COUNT = 0x0010
SHADOW_BASE = 0x0100
PIERCE_BASE = 0x0200
TROPO_BASE = 0x1000
PLASMA_BASE = 0x1800

CONTROL_MASK = 0x3F3


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def strobe_mask(strb):
    mask = 0
    for byte in range(4):
        if (strb >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def merge(old, data, strb, width):
    mask = strobe_mask(strb) & ((1 << width) - 1)
    return (old & ~mask) | (data & mask)


def saturate16(value):
    return max(-32768, min(32767, value))


def screen_offset(position, index):
    """Pierce point less the stored word's entry, 2^-16 entry, or None outside two entries either way."""
    offset = ((position >> 7) - (index << 16)) & ((1 << 25) - 1)
    if offset >> 17 not in (0, 0xFF):
        return None
    return offset & 0x3FFFF


def units_of(source, psi_count):
    """Sources served by the interpolator unit that serves source."""
    unit = source % psi_count
    return [s for s in range(SOURCES) if s % psi_count == unit]


class ShadowBank:
    def __init__(self):
        self.delay = [0] * 4
        self.phase = [0] * 4
        self.pierce_pos = 0
        self.pierce_rate = 0
        self.plasma_weight = 0

    def coef(self, words):
        packed = 0
        for order in range(4):
            packed |= (words[order] & MASK48) << (48 * order)
        return packed


class Screen:
    """One screen memory with its slot pipeline and per-source words."""

    def __init__(self):
        self.memory = [0] * SCREEN_WORDS
        self.enable = 0
        self.write = 0
        self.address = 0
        self.data = 0
        self.mask = 0
        self.tag1 = None
        self.tag2 = None
        self.tag3 = None
        self.dout = 0
        self.capture = 0
        self.index2 = 0
        self.index3 = 0
        self.word = [0] * SOURCES
        self.word_index = [0] * SOURCES


class Interpolator:
    def __init__(self, unit):
        self.unit = unit
        self.stage1 = (unit, 0, 0, 0, 0, 0, 0)
        self.stage2 = (unit, 0, 0, 0, 0, 0, 0)
        self.stage3 = (unit, 0, 0, 0, 0)
        self.stage4 = (unit, 0, 0, 0)


class NoumeaDle:
    """Clock-level model of noumea_dle.

    Partition models come from model/dle_source.py, or from the class given as
    source_class (a pin-level model with reset() and step()).
    """

    def __init__(self, psi_count=2, source_class=None):
        if psi_count not in (2, 3, 4):
            raise ValueError("PSI_COUNT is 2, 3 or 4")
        self.psi_count = psi_count
        if source_class is None:
            source_class = importlib.import_module("dle_source").DleSource
        self.sources = [source_class() for _ in range(SOURCES)]
        self.reset()

    # Reset

    def reset(self):
        """State at the first clk edge at which the clk domain is out of reset."""
        for source in self.sources:
            source.reset()
        self.source_out = [self.sources[s].outputs() for s in range(SOURCES)]
        self.source_reset_n = 0

        self.west_valid = [0] * SOURCES
        self.west_data = [0] * SOURCES
        self.hop_valid = [0] * SOURCES
        self.hop_data = [0] * SOURCES

        self.control = 0
        self.armed = 0
        self.epoch_count = 0
        self.tick = 0
        self.load = 0
        self.pierce_delay = [0, 0]
        self.pierce_load = 0
        self.clear = [0] * SOURCES
        self.flag = [0] * SOURCES

        self.shadow = [ShadowBank() for _ in range(SOURCES)]
        self.pierce_pos = [0] * SOURCES
        self.pierce_rate = [0] * SOURCES
        self.plasma_weight = [0] * SOURCES

        # Screen memories keep their contents through a reset
        memories = [screen.memory for screen in getattr(self, "screens", [])]
        self.slot = 0
        self.screens = [Screen(), Screen()]
        for screen, memory in zip(self.screens, memories):
            screen.memory = memory
        self.units = [Interpolator(u) for u in range(self.psi_count)]
        self.screen_phase = [0] * SOURCES

        self.rot_valid = [0] * SOURCES
        self.rot_data = [0] * SOURCES
        self.sum_i = [0, 0]
        self.sum_q = [0, 0]
        self.valid1 = 0
        self.total_i = 0
        self.total_q = 0
        self.shift2 = 0
        self.valid2 = 0
        self.out_valid = 0
        self.out_data = 0

        self.pending = []

    # Register file

    def _decode(self, addr):
        """Return (kind, source, index) or None for an address outside the map."""
        if addr & 3 or addr >> 13:
            return None
        if addr >= TROPO_BASE:
            kind = "plasma" if addr >= PLASMA_BASE else "tropo"
            return (kind, 0, (addr >> 2) & 0x1FF)
        if addr >> 8 == 0:
            names = {ADDR_ID: "id", ADDR_CONTROL: "control", ADDR_COMMIT: "commit",
                     ADDR_STATUS: "status", ADDR_EPOCH_COUNT: "epoch_count"}
            if addr in names:
                return (names[addr], 0, 0)
            return None
        if addr >> 8 == SHADOW_BASE >> 8:
            return ("coef", (addr >> 6) & 3, (addr >> 2) & 0xF)
        if addr >> 6 == PIERCE_BASE >> 6:
            index = (addr >> 2) & 3
            if index == 3:
                return None
            return ("pierce", (addr >> 4) & 3, index)
        return None

    def _shadow_read(self, source, kind, index):
        bank = self.shadow[source]
        if kind == "coef":
            words = bank.phase if index >> 3 else bank.delay
            value = words[(index >> 1) & 3]
            return (value >> 32) & MASK16 if index & 1 else value & MASK32
        if index == 0:
            return bank.pierce_pos
        if index == 1:
            return bank.pierce_rate
        return bank.plasma_weight

    def _shadow_write(self, source, kind, index, data, strb):
        bank = self.shadow[source]
        if kind == "coef":
            words = bank.phase if index >> 3 else bank.delay
            order = (index >> 1) & 3
            old = words[order]
            if index & 1:
                high = merge(old >> 32, data, strb, 16)
                words[order] = (old & MASK32) | (high << 32)
            else:
                low = merge(old & MASK32, data, strb, 32)
                words[order] = (old & ~MASK32 & MASK48) | low
        elif index == 0:
            bank.pierce_pos = merge(bank.pierce_pos, data, strb, 32)
        elif index == 1:
            bank.pierce_rate = merge(bank.pierce_rate, data, strb, 32)
        else:
            bank.plasma_weight = merge(bank.plasma_weight, data, strb, 16)

    def _register_value(self, kind):
        if kind == "id":
            return ID_VALUE
        if kind == "control":
            return self.control
        if kind == "commit":
            return self.armed
        if kind == "status":
            return sum(self.flag[s] << s for s in range(SOURCES))
        return self.epoch_count

    def _queue(self, op):
        if self.pending:
            raise RuntimeError("one APB access per step()")
        self.pending.append(op)

    def write(self, addr, data, strb=0xF):
        """APB write that acts at the edge of the next step(). Returns PSLVERR."""
        target = self._decode(addr & 0xFFFF)
        error = target is None or target[0] in ("id", "epoch_count")
        if not error and target[0] in ("coef", "pierce"):
            error = self._shadow_busy()
        self._queue(("write", target, data & MASK32, strb & 0xF, error))
        return int(error)

    def read(self, addr):
        """APB read that acts at the edge of the next step(). Returns (PRDATA, PSLVERR)."""
        target = self._decode(addr & 0xFFFF)
        if target is None:
            self._queue(("read", None, 0, 0, True))
            return 0, 1
        kind, source, index = target
        if kind in ("tropo", "plasma"):
            value = self.screens[1 if kind == "plasma" else 0].memory[index]
        elif kind in ("coef", "pierce"):
            value = self._shadow_read(source, kind, index)
        else:
            value = self._register_value(kind)
        self._queue(("read", target, 0, 0, False))
        return value, 0

    def _shadow_busy(self):
        # Shadow writes wait from arming until the pierce points have loaded
        return bool(self.armed or self.load or self.pierce_delay[0] or self.pierce_delay[1] or self.pierce_load)

    # Clock

    def step(self, in_valid, in_data, epoch_tick):
        """One clk edge with the port values sampled at it. Returns (out_valid, out_data)."""
        op = self.pending.pop(0) if self.pending else None
        commit_write = None
        control_write = None
        clear_mask = 0
        shadow_op = None
        screen_op = [None, None]
        if op is not None and not op[4] and op[1] is not None:
            kind, source, index = op[1]
            if kind in ("tropo", "plasma"):
                screen_op[1 if kind == "plasma" else 0] = (op[0] == "write", index, op[2], op[3])
            elif op[0] == "write":
                if kind == "commit":
                    commit_write = op
                elif kind == "control":
                    control_write = op
                elif kind == "status":
                    if op[3] & 1:
                        clear_mask = op[2] & 0xF
                elif kind in ("coef", "pierce") and not self._shadow_busy():
                    shadow_op = op

        # Partitions see the pins driven by the current registers
        source_out = []
        for s in range(SOURCES):
            bank = self.shadow[s]
            pins = {
                "rst_n": self.source_reset_n,
                "smp_valid": self.hop_valid[s],
                "smp_data": self.hop_data[s],
                "coef_load": self.load,
                "coef_delay": bank.coef(bank.delay),
                "coef_phase": bank.coef(bank.phase),
                "screen_phase": self.screen_phase[s],
                "ctrl_flag_clear": self.clear[s],
            }
            source_out.append(self.sources[s].step(pins))

        # Combiner and output register
        enables = (self.control >> 4) & 0xF
        shift = (self.control >> 8) & 3
        terms_i = []
        terms_q = []
        for s in range(SOURCES):
            on = (enables >> s) & 1
            terms_i.append(signed(self.rot_data[s] >> 17, 17) if on else 0)
            terms_q.append(signed(self.rot_data[s], 17) if on else 0)
        rounding = (1 << (shift - 1)) if shift else 0
        next_total_i = self.sum_i[0] + self.sum_i[1] + rounding
        next_total_q = self.sum_q[0] + self.sum_q[1] + rounding
        out_i = saturate16(self.total_i >> self.shift2)
        out_q = saturate16(self.total_q >> self.shift2)
        self.out_data = ((out_i & MASK16) << 16) | (out_q & MASK16)
        self.out_valid = self.valid2
        self.total_i = next_total_i
        self.total_q = next_total_q
        self.shift2 = shift
        self.valid2 = self.valid1
        self.sum_i = [terms_i[0] + terms_i[1], terms_i[2] + terms_i[3]]
        self.sum_q = [terms_q[0] + terms_q[1], terms_q[2] + terms_q[3]]
        self.valid1 = int(all(self.rot_valid))
        self.rot_valid = [out["rot_valid"] for out in self.source_out]
        self.rot_data = [out["rot_data"] for out in self.source_out]
        self.flag = [out["ctrl_flag"] for out in self.source_out]
        self.source_out = source_out

        # Interpolators, last stage into the screen_phase registers
        tropo_on = self.control & 1
        plasma_on = (self.control >> 1) & 1
        next_screen = list(self.screen_phase)
        for unit in self.units:
            source, valid, tropo, product = unit.stage4
            plasma_term = ((product >> 12) + ((product >> 11) & 1)) & MASK16
            value = (tropo if tropo_on else 0) + (plasma_term if plasma_on else 0)
            if valid:
                next_screen[source] = value & MASK16
            source, valid, tropo, plasma, weight = unit.stage3
            unit.stage4 = (source, valid, tropo, plasma * weight)
            source, valid, value_t, value_p, product_t, product_p, weight = unit.stage2
            tropo = (value_t + (product_t >> 16) + ((product_t >> 15) & 1)) & MASK16
            plasma = value_p + (product_p >> 16) + ((product_p >> 15) & 1)
            unit.stage3 = (source, valid, tropo, plasma, weight)
            source, valid, word_t, word_p, offset_t, offset_p, weight = unit.stage1
            unit.stage2 = (source, valid, signed(word_t >> 16, 16), signed(word_p >> 16, 16),
                           signed(word_t, 16) * offset_t, signed(word_p, 16) * offset_p, weight)
            served = units_of(unit.unit, self.psi_count)
            source = served[self.slot & 1] if len(served) == 2 else served[0]
            tropo, plasma = self.screens
            offset_t = screen_offset(self.pierce_pos[source], tropo.word_index[source])
            offset_p = screen_offset(self.pierce_pos[source], plasma.word_index[source])
            valid = int(offset_t is not None and offset_p is not None)
            unit.stage1 = (source, valid, tropo.word[source], plasma.word[source],
                           signed(offset_t or 0, 18), signed(offset_p or 0, 18),
                           self.plasma_weight[source])
        self.screen_phase = next_screen

        # Screen memories
        for m, screen in enumerate(self.screens):
            if screen.tag3 is not None:
                screen.word[screen.tag3] = screen.capture
                screen.word_index[screen.tag3] = screen.index3
            screen.tag3 = screen.tag2
            screen.index3 = screen.index2
            screen.index2 = screen.address
            screen.capture = screen.dout
            screen.tag2 = screen.tag1 if screen.enable else None
            if screen.enable:
                if screen.write:
                    old = screen.memory[screen.address]
                    screen.memory[screen.address] = (old & ~screen.mask) | (screen.data & screen.mask)
                screen.dout = screen.memory[screen.address]
            # Enable from the first edge after the release, so that source 0's first slot reads too
            screen.enable = 1
            access = screen_op[m]
            if access is not None:
                screen.write = int(access[0])
                screen.address = access[1]
                screen.data = access[2]
                screen.mask = strobe_mask(access[3])
                screen.tag1 = None
            else:
                screen.write = 0
                screen.address = self.pierce_pos[self.slot] >> 23
                screen.tag1 = self.slot
        self.slot = (self.slot + 1) & 3

        # Active pierce registers, loaded three cycles after coef_load
        for s in range(SOURCES):
            if self.pierce_load:
                bank = self.shadow[s]
                self.pierce_pos[s] = bank.pierce_pos
                self.pierce_rate[s] = bank.pierce_rate
                self.plasma_weight[s] = bank.plasma_weight
            else:
                self.pierce_pos[s] = (self.pierce_pos[s] + self.pierce_rate[s]) & MASK32

        # Epoch and commit
        self.pierce_load = self.pierce_delay[1]
        self.pierce_delay = [self.load, self.pierce_delay[0]]
        fire = self.tick & self.armed
        self.load = fire
        self.tick = epoch_tick & 1
        self.epoch_count = (self.epoch_count + fire) & MASK16
        if commit_write is not None and commit_write[3] & 1:
            self.armed = commit_write[2] & 1
        elif fire:
            self.armed = 0

        # Control, status clear and shadow writes
        if control_write is not None:
            self.control = merge(self.control, control_write[2], control_write[3], 32) & CONTROL_MASK
        self.clear = [(clear_mask >> s) & 1 for s in range(SOURCES)]
        if shadow_op is not None:
            kind, source, index = shadow_op[1]
            self._shadow_write(source, kind, index, shadow_op[2], shadow_op[3])

        # Input stage and reset pipeline
        self.hop_valid = list(self.west_valid)
        self.hop_data = list(self.west_data)
        self.west_valid = [(in_valid >> s) & 1 for s in range(SOURCES)]
        self.west_data = [(in_data >> (32 * s)) & MASK32 for s in range(SOURCES)]
        self.source_reset_n = 1

        return self.out_valid, self.out_data
