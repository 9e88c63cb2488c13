import numpy as np

CHANNELS = 8
SLOT_CYCLES = 10
HISTORY = 6

# LOOP GAINS (shifts)
TIMING_PROPORTIONAL = 3        # r -= E << 3, r in 2^-16 sample
TIMING_INTEGRAL = 6            # T -= E << 6, T in 2^-24 sample
GARDNER_SHIFT = 2              # the Gardner product enters E at a quarter
CARRIER_PROPORTIONAL = 4       # phase += EC << 4, phase in 2^-18 turn
CARRIER_INTEGRAL = 0           # frequency += EC << 0, 2^-18 turn per chip

# WIDTHS AND LIMITS
POSITION_BITS = 18             # r, 2 integer and 16 fraction bits
POSITION_ONE = 1 << 16
PERIOD_LIMIT = (1 << 16) - 1   # |T - 2| in 2^-24 sample
PHASE_BITS = 18
FREQUENCY_LIMIT = 8191
CHIP_LIMIT = 2047
BIN_STEP = 4096                # one bin, 1/64 turn per chip in 2^-18 turn

# Quarter-wave tables of the 8-bit phase, full scale 255
COSINE = [int(round(255 * np.cos(2 * np.pi * i / 256))) for i in range(64)]
SINE = [int(round(255 * np.sin(2 * np.pi * i / 256))) for i in range(64)]


def clamp(value, low, high):
    return max(low, min(high, value))


def cosine_sine(phase):
    address = (phase >> (PHASE_BITS - 8)) & 0xFF
    quadrant = address >> 6
    cosine = COSINE[address & 63]
    sine = SINE[address & 63]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def farrow(taps, mu):
    # Piecewise parabolic, alpha = 1/2, mu in 2^-6 sample, result in LSB/8
    early, base, late, latest = taps
    curve = latest - late - base + early
    slope = 3 * late - latest - base - early
    partial = (curve * mu + (slope << 6)) >> 6
    return (base << 3) + ((partial * mu) >> 4)


def rotate(re, im, phase):
    cosine, sine = cosine_sine(phase)
    out_re = ((re * cosine) >> 8) + ((im * sine) >> 8)
    out_im = ((im * cosine) >> 8) - ((re * sine) >> 8)
    return clamp(out_re, -CHIP_LIMIT, CHIP_LIMIT), clamp(out_im, -CHIP_LIMIT, CHIP_LIMIT)


def carrier_error(re, im, odd):
    if not odd:
        return im if re >= 0 else -im
    return -re if im >= 0 else re


class ChannelState:
    def __init__(self):
        self.position = 3 << 16    # r, late enough that no chip reads an unwritten sample
        self.period = 0            # T - 2
        self.phase = 0
        self.frequency = 0
        self.index = 0
        self.locked = False
        self.previous_re = 0       # last interpolant cut to 8 bits
        self.previous_im = 0
        self.previous_product = 0  # Re d of the last chip
        self.step_last = 0         # 1 when Im d of the last chip was negative
        self.step_before = 0
        self.previous_gardner = 0  # Gardner product of the last chip over its own chip interval


class Tracking:
    def __init__(self):
        self.state = [ChannelState() for _ in range(CHANNELS)]
        self.history = [[(0, 0)] * HISTORY for _ in range(CHANNELS)]
        self.arrivals = [0] * CHANNELS
        self.pending = [None] * CHANNELS

    # SAMPLE HISTORY
    def write_sample(self, channel, i, q):
        self.history[channel] = [(i, q)] + self.history[channel][:HISTORY - 1]
        self.arrivals[channel] = min(self.arrivals[channel] + 1, 2)

    # ONE SLOT
    def slot(self, channel):
        s = self.state[channel]
        history = self.history[channel]
        arrivals = self.arrivals[channel]
        pending = self.pending[channel]
        self.arrivals[channel] = 0
        self.pending[channel] = None

        # Lock and unlock
        if pending is not None:
            kind, bin_, angle, code_phase = pending
            if kind == "lock":
                ramp = (bin_ * s.index) & 63
                s.phase = ((angle + (ramp << 10)) & 0xFFFF) << 2
                s.frequency = bin_ * BIN_STEP
                s.index = (s.index + code_phase) & 63
                s.locked = True
            else:
                s.phase = 0
                s.frequency = 0
                s.locked = False

        # Chip positions
        start = s.position - arrivals * POSITION_ONE
        period = 2 * POSITION_ONE + (s.period >> 8)
        positions = [start, start + period, start + 2 * period]
        count = 0
        if positions[0] < 0:
            count = 2 if positions[1] < 0 else 1
        phase_mask = (1 << PHASE_BITS) - 1
        phases = [s.phase, (s.phase + s.frequency) & phase_mask, (s.phase + 2 * s.frequency) & phase_mask]

        chips = []
        timing_error = 0
        carrier_error_sum = 0
        for k in range(count):
            position = positions[k]
            mu = (position >> 10) & 63
            newest = 0 if position >> 16 == -1 else 1
            taps = [history[newest + 3], history[newest + 2], history[newest + 1], history[newest]]
            re = farrow([t[0] for t in taps], mu)
            im = farrow([t[1] for t in taps], mu)

            # Midpoint between this chip and the last one, one sample earlier at the same mu
            taps = [history[newest + 4], history[newest + 3], history[newest + 2], history[newest + 1]]
            mid_re = farrow([t[0] for t in taps], mu) >> 4
            mid_im = farrow([t[1] for t in taps], mu) >> 4

            # Carrier
            index = (s.index + k) & 63
            chip_re, chip_im = rotate(re, im, phases[k])
            soft = chip_im if index & 1 else chip_re
            if s.locked:
                carrier_error_sum += carrier_error(chip_re, chip_im, index & 1)
            chips.append((channel, index, chip_re, chip_im, soft, int(s.locked)))

            # Timing error of the previous chip, from the phase steps either side of it
            short_re = re >> 4
            short_im = im >> 4
            product_re = short_re * s.previous_re + short_im * s.previous_im
            product_im = short_im * s.previous_re - short_re * s.previous_im
            step = 1 if product_im < 0 else 0
            gardner = ((mid_re * short_re + mid_im * short_im) - (mid_re * s.previous_re + mid_im * s.previous_im)) >> GARDNER_SHIFT
            if step != s.step_before:
                timing_error += -s.previous_product if s.step_last != s.step_before else s.previous_product
            elif step != s.step_last:
                timing_error += s.previous_gardner
            s.step_before = s.step_last
            s.previous_gardner = gardner
            s.step_last = step
            s.previous_product = product_re
            s.previous_re = short_re
            s.previous_im = short_im

        # Loop filters
        position = positions[count] - (timing_error << TIMING_PROPORTIONAL)
        s.position = clamp(position, 0, (1 << POSITION_BITS) - 1)
        s.period = clamp(s.period - (timing_error << TIMING_INTEGRAL), -PERIOD_LIMIT - 1, PERIOD_LIMIT)
        s.index = (s.index + count) & 63
        if s.locked:
            s.phase = (phases[count] + (carrier_error_sum << CARRIER_PROPORTIONAL)) & phase_mask
            s.frequency = clamp(s.frequency + (carrier_error_sum << CARRIER_INTEGRAL),
                                -FREQUENCY_LIMIT - 1, FREQUENCY_LIMIT)
        return chips

    # CYCLE DRIVER
    def run(self, writes, commands, cycles):
        """Runs the unit for a number of core cycles, counted from the first cycle after the core
        reset ends (slot_cycle and slot_channel both 0).

        writes: (cycle, channel, i, q), the sample enters the history at the end of that cycle.
        commands: (cycle, kind, channel, bin, angle, code_phase), kind "lock" or "unlock", valid
        in that cycle. Returns (cycle, channel, index, re, im, soft, locked) for every chip, with
        the cycle in which trk_chip_valid is high."""
        writes = sorted(writes, key=lambda w: w[0])
        by_cycle = {}
        for command in commands:
            by_cycle.setdefault(command[0], []).append(command)
        out = []
        w = 0
        for cycle in range(cycles):
            if cycle % SLOT_CYCLES == 0:
                channel = (cycle // SLOT_CYCLES) % CHANNELS
                chips = self.slot(channel)
                for k, chip in enumerate(chips):
                    out.append((cycle + 7 + 5 * k,) + chip)
            while w < len(writes) and writes[w][0] == cycle:
                self.write_sample(*writes[w][1:])
                w += 1
            issued = by_cycle.get(cycle, [])
            for kind in ("lock", "unlock"):
                for command in issued:
                    if command[1] == kind:
                        _, _, channel, bin_, angle, code_phase = command
                        self.pending[channel] = (kind, bin_, angle, code_phase)
        return [chip for chip in out if chip[0] < cycles]
