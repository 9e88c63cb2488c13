import math

import numpy as np

from model import phy

# SIZES AND THRESHOLDS

HYPOTHESES = 96
CODE_PHASES = 32
SEARCH_THRESHOLD = 13          # detect when 16 x best metric > SEARCH_THRESHOLD x pass energy
REFINE_THRESHOLD = 8           # confirm when 16 x best coherent sum > REFINE_THRESHOLD x period energy
SFD_TIMEOUT_PERIODS = 24
RING_CHIPS = 256
RECIPROCAL_SHIFT = 16
RECIPROCAL_NUMERATOR = 14 << RECIPROCAL_SHIFT
RECIPROCAL_MAX = 4095
SOFT_MAX = 7
LANE_MAX = 255
PHR_BITS = 60
CORDIC_STEPS = 12

P32 = [int(c) for c in phy.P32]
S32 = [int(c) for c in phy.S32]

# Rotator coefficients in Q8, one entry per 1/64 turn
COS = [int(round(256 * math.cos(2 * math.pi * k / 64))) for k in range(64)]
SIN = [int(round(256 * math.sin(2 * math.pi * k / 64))) for k in range(64)]

# Arctangent of 2^-i in 2^-16 turn
ATAN = [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536)) for i in range(CORDIC_STEPS)]

# Shift of the soft demapper for each kind of despread value, log2 of 2^16 x (chips per value) / 32
SHIFT_PHR = 16
SHIFT = {0: 15, 1: 13, 2: 14, 3: 11}
DSSS_CHIPS = {0: 16, 1: 4}
SEARCH, REFINE, LOCKING, SFD, PHR, WAIT, PAYLOAD, DRAIN = range(8)


def passes(lanes):
    return -(-HYPOTHESES // lanes)


def hypothesis(number):
    # Hypotheses run across code phases first, then bins -1, 0, +1
    return number % CODE_PHASES, number // CODE_PHASES - 1


def clamp(value, limit):
    return max(-limit, min(limit, value))


def lane_value(value):
    return clamp(value >> 3, LANE_MAX)


def rotate(re, im, index, bin_offset):
    if bin_offset == 0:
        return lane_value(re), lane_value(im)
    c = COS[index % 64]
    s = SIN[index % 64]
    if bin_offset > 0:
        out_re = re * c + im * s
        out_im = im * c - re * s
    else:
        out_re = re * c - im * s
        out_im = im * c + re * s
    return clamp(out_re >> 11, LANE_MAX), clamp(out_im >> 11, LANE_MAX)


def magnitude(a, b):
    # Ones' complement absolute values, then max + min / 2
    a = a ^ -1 if a < 0 else a
    b = b ^ -1 if b < 0 else b
    return max(a, b) + (min(a, b) >> 1)


def cordic_angle(a, b):
    # Vectoring CORDIC, result in 2^-16 turn
    x, y, z = a, b, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
    return z & 0xFFFF


def reciprocal(correlation):
    if correlation * (RECIPROCAL_MAX + 1) <= RECIPROCAL_NUMERATOR:
        return RECIPROCAL_MAX
    return RECIPROCAL_NUMERATOR // correlation


def demap(value, recip, shift):
    return clamp((value * recip + (1 << (shift - 1))) >> shift, SOFT_MAX)


def walsh_sign(row, chip):
    return 1 if bin(row & chip).count("1") & 1 else -1


def rm2_values(correlations):
    # Max-log over the 16 codewords; C(w, m3) = +-C_w
    magnitudes = [abs(c) for c in correlations]
    values = []
    for bit in range(3):
        zero = max(magnitudes[w] for w in range(8) if not (w >> bit) & 1)
        one = max(magnitudes[w] for w in range(8) if (w >> bit) & 1)
        values.append(zero - one)
    values.append(max(correlations) + min(correlations))
    return values


class Channel:
    def __init__(self):
        self.state = SEARCH
        self.pass_number = 0
        self.pass_active = False
        self.lane_a = []
        self.lane_b = []
        self.metric = []
        self.energy = 0
        self.periods = 0
        self.period_active = False
        self.sums = [0, 0, 0]
        self.recip = 0
        self.bits = 0
        self.ring = []
        self.written = 0
        self.read = 0
        self.total = 0
        self.rate = 0
        self.coded = 0
        self.sent = 0
        self.correlations = [0] * 8
        self.restart_at = 0
        self.link = 0
        self.chips = 0
        self.code_phase = 0
        self.coherent = [[0, 0] for _ in range(3)]


class Acquisition:
    """Chip-level model of corr_bank, frame_ctrl, chip_buffer and soft_demap.

    chip() takes one chip of the tracking stream and returns the events it causes:
    ("lock", ch, bin, angle, code_phase), ("unlock", ch), ("start", ch), ("abort", ch),
    ("depth", ch, depth), ("soft", ch, values, part, last). phr() takes the decoder's
    PHR result for a channel and returns its events, soft values of chips already in
    the ring included, as the despreader reads them out.
    """

    def __init__(self, lanes=32, enable=0xFF):
        self.lanes = lanes
        self.passes = passes(lanes)
        self.enable = enable
        self.closed = False
        self.channels = [Channel() for _ in range(8)]

    # SEARCH

    def _reference(self, position, code_phase):
        reference = (position + code_phase) % 32
        return reference % 2, 1 if P32[reference] else -1

    def _correlate(self, parity, sign, x_re, x_im):
        # Chip times the conjugate of its expected value, +-1 on I or +-j on Q
        if parity == 0:
            return sign * x_re, sign * x_im
        return sign * x_im, -sign * x_re

    def _search(self, number, chan, index, re, im):
        events = []
        position = index % 32
        if position == 0 and chan.chips >= chan.restart_at and (self.enable >> number) & 1:
            chan.pass_active = True
            chan.lane_a = [0] * self.lanes
            chan.lane_b = [0] * self.lanes
            chan.metric = [0] * self.lanes
            chan.energy = 0
        if not chan.pass_active:
            return events

        rotated = {b: rotate(re, im, index, b) for b in (-1, 0, 1)}
        chan.energy += magnitude(*rotated[0])
        for lane in range(self.lanes):
            number_h = chan.pass_number * self.lanes + lane
            if number_h >= HYPOTHESES:
                continue
            code_phase, bin_offset = hypothesis(number_h)
            parity, sign = self._reference(position, code_phase)
            if position % 8 == 0:
                chan.lane_a[lane] = 0
                chan.lane_b[lane] = 0
            a, b = self._correlate(parity, sign, *rotated[bin_offset])
            chan.lane_a[lane] += a
            chan.lane_b[lane] += b
            if position % 8 == 7:
                chan.metric[lane] += magnitude(chan.lane_a[lane], chan.lane_b[lane])

        if position == 31:
            chan.pass_active = False
            best = max(range(self.lanes), key=lambda lane: (chan.metric[lane], -lane))
            if 16 * chan.metric[best] > SEARCH_THRESHOLD * chan.energy:
                chan.code_phase = hypothesis(chan.pass_number * self.lanes + best)[0]
                chan.state = REFINE
        return events

    # REFINE

    def _refine(self, number, chan, index, re, im):
        # One more preamble period on the winning code phase, coherent over 32 chips in every bin
        events = []
        position = index % 32
        if position == 0:
            chan.pass_active = True
            chan.coherent = [[0, 0] for _ in range(3)]
            chan.energy = 0
        if not chan.pass_active:
            return events
        rotated = {b: rotate(re, im, index, b) for b in (-1, 0, 1)}
        chan.energy += magnitude(*rotated[0])
        parity, sign = self._reference(position, chan.code_phase)
        for bin_offset in (-1, 0, 1):
            a, b = self._correlate(parity, sign, *rotated[bin_offset])
            chan.coherent[bin_offset + 1][0] += a
            chan.coherent[bin_offset + 1][1] += b
        if position != 31:
            return events

        chan.pass_active = False
        magnitudes = [magnitude(*sums) for sums in chan.coherent]
        best = max(range(3), key=lambda k: (magnitudes[k], -k))
        if 16 * magnitudes[best] > REFINE_THRESHOLD * chan.energy:
            angle = cordic_angle(*chan.coherent[best])
            chan.state = LOCKING
            chan.periods = 0
            events.append(("lock", number, best - 1, angle, chan.code_phase))
        else:
            chan.state = SEARCH
        return events

    # SFD

    def _sfd(self, number, chan, index, soft, locked):
        events = []
        position = index % 32
        value = lane_value(soft)
        if not locked:
            chan.period_active = False
        elif position == 0:
            chan.period_active = True
            chan.sums = [0, 0, 0]
        if chan.period_active:
            chan.sums[0] += value if P32[position] else -value
            chan.sums[1] += value if S32[position] else -value
            chan.sums[2] += abs(value)
        if position != 31:
            return events

        full = chan.period_active
        found = full and chan.sums[1] > chan.sums[0] and 4 * chan.sums[1] > 3 * chan.sums[2]
        lost = full and not found and 2 * chan.sums[0] <= chan.sums[2]
        chan.period_active = False
        chan.periods += 1
        if found:
            chan.state = PHR
            chan.link = chan.sums[1]
            chan.recip = reciprocal(chan.sums[1])
            chan.bits = 0
            chan.sums = [0, 0, 0]
            chan.ring = []
            chan.written = 0
            chan.read = 0
            events.append(("start", number))
        elif lost or chan.periods >= SFD_TIMEOUT_PERIODS:
            events += self._end(number, chan)
        return events

    # PHR

    def _phr(self, number, chan, index, soft):
        events = []
        position = index % 32
        value = lane_value(soft)
        if position == 0:
            chan.sums[0] = 0
        chan.sums[0] += value if P32[position] else -value
        if position == 31:
            chan.bits += 1
            last = chan.bits == PHR_BITS
            events.append(("soft", number, [demap(chan.sums[0], chan.recip, SHIFT_PHR)], 0, last))
            if last:
                chan.state = WAIT
        return events

    # CHIP RING

    def _write(self, number, chan, soft):
        events = []
        if len(chan.ring) >= RING_CHIPS:
            events.append(("abort", number))
            return events + self._end(number, chan)
        chan.ring.append(soft)
        chan.written += 1
        if chan.state == PAYLOAD:
            events += self._despread(number, chan)
        if chan.state == PAYLOAD and chan.written == chan.total:
            chan.state = DRAIN
            events.append(("unlock", number))
            events += self._drain(number, chan)
        return events

    def _drain(self, number, chan):
        events = []
        while chan.ring:
            events += self._despread(number, chan)
        chan.state = SEARCH
        chan.pass_active = False
        # The despreader empties the ring at two chips a slot before the lanes search again
        chan.restart_at = chan.chips + 2 + (chan.depth_end + 1) // 2
        return events

    def _despread(self, number, chan):
        soft = chan.ring.pop(0)
        n = chan.read
        chan.read += 1
        value = lane_value(soft)
        rate = chan.rate
        events = []
        if rate == 3:
            values = [-value]
        elif rate == 2:
            j = n % 8
            for row in range(8):
                if j == 0:
                    chan.correlations[row] = 0
                chan.correlations[row] += value * walsh_sign(row, j)
            if j != 7:
                return events
            values = rm2_values(chan.correlations)
        else:
            length = DSSS_CHIPS[rate]
            j = n % length
            if j == 0:
                chan.sums[0] = 0
            chan.sums[0] += value if P32[j] else -value
            if j != length - 1:
                return events
            values = [chan.sums[0]]

        values = [demap(v, chan.recip, SHIFT[rate]) for v in values]
        chan.sent += len(values)
        events.append(("soft", number, values, 1, chan.sent == chan.coded))
        return events

    def _end(self, number, chan):
        chan.state = SEARCH
        chan.pass_active = False
        chan.ring = []
        return [("unlock", number)]

    # INTERFACE

    def chip(self, number, index, re, im, soft, locked, busy=False):
        # A chip that follows a closed pass or period within one slot comes before that period's
        # result (busy). It starts the next period in the state that the result gives, with a
        # value of zero. closed tells the caller that this chip closes one.
        if busy:
            re, im, soft = 0, 0, 0
        chan = self.channels[number]
        if chan.state in (SEARCH, REFINE):
            running = chan.pass_active
        else:
            running = chan.period_active and locked and chan.state in (LOCKING, SFD)
        self.closed = running and index % 32 == 31
        chan.chips += 1
        events = []
        if chan.state == SEARCH:
            events += self._search(number, chan, index, re, im)
        elif chan.state == REFINE:
            events += self._refine(number, chan, index, re, im)
        elif chan.state == LOCKING:
            if locked:
                chan.state = SFD
                events += self._sfd(number, chan, index, soft, locked)
            elif index % 32 == 31:
                chan.periods += 1
                if chan.periods >= SFD_TIMEOUT_PERIODS:
                    events += self._end(number, chan)
        elif chan.state == SFD:
            events += self._sfd(number, chan, index, soft, locked)
        elif chan.state == PHR:
            events += self._phr(number, chan, index, soft)
        elif chan.state in (WAIT, PAYLOAD):
            events += self._write(number, chan, soft)

        # The pass counter runs on every chip, so the group searched in a period is fixed
        if index % 32 == 31:
            chan.pass_number = (chan.pass_number + 1) % self.passes
        return events

    def phr(self, number, ok, rate, length):
        chan = self.channels[number]
        if chan.state != WAIT:
            return []
        if not ok:
            return self._end(number, chan)
        chan.rate = rate
        chan.coded = phy.psdu_coded_bits(length)
        chan.total = phy.psdu_chips(length, rate)
        chan.sent = 0
        chan.depth_end = len(chan.ring)
        events = [("depth", number, min(len(chan.ring), 255))]
        chan.state = PAYLOAD
        if chan.written >= chan.total:
            del chan.ring[chan.total - chan.read:]
            chan.state = DRAIN
            events.append(("unlock", number))
            events += self._drain(number, chan)
        return events
