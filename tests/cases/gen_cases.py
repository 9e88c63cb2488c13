#!/usr/bin/env python3
"""Generator of the top-level testbench vectors.

This script wrote every file in tests/cases/<run>/ (samples.hex, expect.hex and
meta.hex) from the reference model in model/. Run it from anywhere with
`python3 tests/cases/gen_cases.py`. The seeds are fixed, so a second run writes
the same bytes.

Sample lines are counted from 0 at the first line of samples.hex. Line n carries
channel n mod 8, and channel c's own sample m is line 8m + c, taken at m x 0.5 us
in the channel's time base. A chip's sample index is the first line of its channel
at or after the start of that chip's pulse at the receiver. A full-scale signal
has an amplitude of 80 LSB per rail before noise. Channels without a frame carry
Gaussian noise of 2 LSB rms.

Every frame has a carrier offset within 20 kHz either way, a random carrier
phase, a fractional start and an SNR of 18 to 22 dB over the sampled band. Its
chip rate is within 20 ppm of nominal, except in workload, switch and the last
frames of reset_smp, which use the nominal rate, and in ppm, which uses +80 and
-80 ppm. The errors run also carries two weak frames (channels 5 and 7, 5.1 and
4.5 dB) whose payload decodes with bit errors, and a weaker one (channel 6,
3.0 dB) whose PHR check fails. Their result and bytes come from the receiver
model rather than from the PSDU that was sent.

A cut frame's signal ends inside its PHR. Without a reset the channel decodes
the rest of the PHR from noise, and the receiver model must agree that the PHR
check then fails. A frame that the sample reset cuts inside its PHR has no PHR
result, no status and no record. A frame that it cuts after its last PHR chip
and before its first PSDU block is whole sends no byte and ends ABORTED with
its own rate mode, length and link quality, or PHR_ERROR when its header fails.

expect.hex starts with the number of records. Each record is a header word, an
nbytes word, a quality word and then the L PSDU bytes, one per word:

    header   [31:29] channel, [28] bytes_exact, [26:24] result, [21:20] rate
             mode, [10:0] PHR length L
    nbytes   PSDU bytes expected at the MAC port
    quality  [31] check, [29:16] carrier frequency (signed, 2^-18 turn per
             chip), [13:0] link quality, all other bits 0

A record with bytes_exact 0 gives in nbytes the most bytes that the MAC port can
receive for it (the 128-byte ring for OVERFLOW, L for ABORTED).

The quality word holds the CH_QUALITY value that model/receiver.py predicts for
the frame. Its check bit is 0 when the prediction depends on the decoder's PHR
latency, which the model does not reproduce. We run the model with a PHR result
3 and 56 ring chips after the last PHR chip and clear the check bit when the two
disagree. ABORTED records of reset_core and reset_bus predict 0 in both fields.

Every meta.hex begins with the number of lines in samples.hex. The words that
follow depend on the run:

workload
    Two words per channel, channel 0 first: the sample index of the first payload
    chip and the sample index of the chip after the last payload octet. A channel's
    decoded rate in kb/s is 8 x nbytes x 16000 / (last - first).
rates, ppm
    One signed word per channel: the sender's chip-rate offset, rounded to the
    nearest ppm.
switch
    One word per channel: the sample index of the last PHR chip, then the largest
    switch depth in chips that the header decode latency of the specification
    allows with eight PHR blocks queued.
errors
    Nothing more. Channel 2 starts with a cut frame that ends PHR_ERROR.
overflow
    The sample index at which the testbench raises mac_ready, which it holds low
    from the first line until then. The PSDUs of channels 4 and 6 (RM2) and of
    channel 7 and the second frame of channel 3 (RM3) repeat one octet, 0x00 or
    0xFF, through three whole interleaver blocks or more.
ahb
    The sample index of the CTRL write, then the value written (0x3F). Channel 6
    has a frame in progress at the write and completes it. Channel 7's frame
    starts later, is not received and has no record.
reset_core, reset_smp, reset_bus
    The sample index at which the testbench asserts the run's reset, then the
    number of clk_smp cycles it stays asserted. reset_smp asserts rst_smp_n.
    In reset_smp, channels 0, 2, 3, 4, 5 and 7 are in mid-payload at the reset
    and end ABORTED, channel 1 is inside its PHR and ends without a status, and
    the frame of channel 6 has left the air and completes. Two more words follow:
    the channel whose PHR the decoder serves last after the reset, while channel
    6 decodes a full PSDU block and seven PHRs wait, and the largest switch depth
    that the header decode latency allows for that load. That channel carries the
    shortest frame, 60 chips at RM3.
    In reset_core, channel 3 has finished a short frame and is idle at the
    reset, so its status and quality must read the same afterwards. In
    reset_bus, channel 2 carries a longer frame whose second PSDU block is
    being written to the output ring while hresetn is low.
phr_wait
    The sample index and length of the first sample reset, the same for the
    second, then one word per channel: how many of its records must have their
    status before the second reset is asserted. The first reset comes while
    channels 0 to 3 wait for header results queued behind a PSDU block of
    channel 6 (channel 3's header fails). Channel 2 then receives a whole frame,
    and channel 4 a frame whose header fails. The second reset comes while
    channel 0 waits for its next header result, again behind a block of channel
    6, and while channels 1 and 4 are inside their next PHRs, so those two
    frames have no record. Channel 1 then receives a good frame. Channel 5
    receives a frame whose header fails well before the first load and, after
    the first reset, a good frame.
search
    One word per channel: the number of preamble periods of its frame. A frame
    whose preamble is shorter than ceil(96/LANES) + 2 periods may be missed, and
    then its record is not required. Every longer one must be received.
"""

import multiprocessing
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import channel, expect, phy, receiver  # noqa: E402

CHANNELS = 8
HEADER = "// generated by tests/cases/gen_cases.py"
IDLE_RMS = 2.0
TAIL_CHIPS = 40
RESET_CYCLES = 64
LANES = 16
WEAK_SNR_DB = 5.0
WORKERS = 4

# PHR decode latencies, in ring chips after the last PHR chip, between which the decoder's can lie.
# A quality value that differs between the two depends on timing that the model does not reproduce.
PHR_DELAYS = (3, 56)
SHORT_FRAMES = [(3, 8), (2, 8), (1, 4), (3, 12)]
BURST_LENGTH = 80
BURST_LEAD_US = 12
BURST_PERIODS = 9

# HEADER DECODE LATENCY
# Worst-case terms of the specification's header decode latency table, in core cycles. A switch
# depth above the sum for a run's load means a late rate mode.
CHIP_CYCLES = 80
LAST_CHIP_TO_VALUE = 13
VALUE_TO_BLOCK = 3
PSDU_BLOCK_CYCLES = 2128
QUEUED_TRACEBACK_CYCLES = 60
PHR_BLOCK_CYCLES = 272
LAST_TRACEBACK_CYCLES = 38
PHR_CHECK_CYCLES = 1
DEPTH_RECORD_CYCLES = 2


def depth_bound(phr_blocks, psdu_block):
    cycles = (LAST_CHIP_TO_VALUE + VALUE_TO_BLOCK + phr_blocks * PHR_BLOCK_CYCLES + LAST_TRACEBACK_CYCLES
              + PHR_CHECK_CYCLES + DEPTH_RECORD_CYCLES)
    if psdu_block:
        cycles += PSDU_BLOCK_CYCLES + QUEUED_TRACEBACK_CYCLES
    return -(-cycles // CHIP_CYCLES)


class Placement:
    def __init__(self, channel_index, psdu, rate, start_us, periods, ppm, cfo_hz, phase, snr_db,
                 corrupt_hcs, corrupt_fcs, cut=None):
        self.channel = channel_index
        self.rate = rate
        self.start_us = start_us
        self.ppm = ppm
        self.cfo_hz = cfo_hz
        self.phase = phase
        self.snr_db = snr_db
        self.weak = False              # below the decoding threshold, so the outcome comes from the model
        self.corrupt_hcs = corrupt_hcs
        self.chips, self.markers = phy.frame_chips(psdu, rate, periods, corrupt_hcs, corrupt_fcs)
        self.psdu = self.markers["psdu_sent"]

        # The signal of a cut frame ends after its first cut PHR chips
        self.cut = cut
        if cut is not None:
            self.markers["end"] = self.markers["phr"] + cut
            self.chips = self.chips[:self.markers["end"]]

        coded = phy.psdu_coded_bits(len(self.psdu))
        first_block = self.markers["psdu"] + min(phy.BLOCK, coded) * phy.CHIPS_PER_CODED_BIT[rate]
        self.frame = expect.Frame(
            channel=channel_index, psdu=self.psdu, rate=rate, hcs_ok=not corrupt_hcs and cut is None,
            preamble_periods=periods, start=self.line(0), phr=self.line(self.markers["phr"]),
            psdu_start=self.line(self.markers["psdu"]), first_block=self.line(first_block),
            end=self.line(self.markers["end"]))

    def time(self, chip):
        return self.start_us + chip / (1.0 + self.ppm * 1e-6)

    def line(self, chip):
        return 8 * int(np.ceil(2 * self.time(chip) - 1e-9)) + self.channel

    def end_us(self):
        return self.time(self.markers["end"] + 1)


class Run:
    def __init__(self, name, seed, ppm_spread=20.0):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.ppm_spread = ppm_spread
        self.placements = []
        self.events = []
        self.meta = []
        self.min_lines = 0

    def add(self, channel_index, rate, length, start_us, periods=16, ppm=None, fraction=None,
            corrupt_hcs=False, corrupt_fcs=False, snr_db=None, cut=None, payload=None):
        rng = self.rng
        if payload is None:
            payload = rng.integers(0, 256, length - 2, dtype=np.uint8).tobytes()
        assert len(payload) == length - 2, f"{self.name}: payload of {len(payload)} octets for L = {length}"
        if ppm is None:
            ppm = rng.uniform(-self.ppm_spread, self.ppm_spread)
        if fraction is None:
            fraction = rng.uniform(0.0, 1.0)
        placement = Placement(
            channel_index, phy.with_fcs(payload), rate, start_us + fraction, periods, ppm,
            cfo_hz=rng.uniform(-20e3, 20e3), phase=rng.uniform(0, 2 * np.pi),
            snr_db=rng.uniform(18.0, 22.0), corrupt_hcs=corrupt_hcs, corrupt_fcs=corrupt_fcs, cut=cut)
        if snr_db is not None:
            placement.snr_db = snr_db
            placement.weak = True
        self.placements.append(placement)
        return placement

    def on(self, channel_index):
        return [p for p in self.placements if p.channel == channel_index]


# RUNS

def workload():
    run = Run("workload", 11, ppm_spread=0.0)
    frames = [run.add(c, 3, int(run.rng.integers(24, 33)), 40 + 2 * c) for c in range(CHANNELS)]
    for frame in frames:
        run.meta += [frame.line(frame.markers["payload_first"]), frame.line(frame.markers["payload_last"])]
    return run


def rates():
    run = Run("rates", 12)
    lengths = {0: (3, 4), 1: (12, 16), 2: (20, 24), 3: (32, 40)}
    for c in range(CHANNELS):
        rate = c % 4
        run.add(c, rate, lengths[rate][c // 4], 30 + 23 * c)
    run.meta = [_signed(p.ppm) for p in run.placements]
    return run


def switch():
    run = Run("switch", 13, ppm_spread=0.0)
    lengths = {0: 3, 1: 8, 2: 16, 3: 24}

    # All PHRs end inside one chip period, so every channel switches in the same rotation
    for c in range(CHANNELS):
        run.add(c, c % 4, lengths[c % 4], 40, fraction=0.2 + 0.05 * c)
    run.meta = [p.line(p.markers["psdu"] - 1) for p in run.placements]
    run.meta.append(depth_bound(CHANNELS, False))
    return run


# Starts of the two-chip slot frames in ppm, found by running the receiver model over a grid
# of fractional starts. Channel 0 gets a two-chip slot on the last chip of the running SFD-wait
# period in front of the SFD period, which a gate on the pending result would skip. Few starts
# do that (33.990 to 33.992 us and 33.996 to 33.998 us in a grid over 30, 31 and 33 us with
# steps of 0.002 us). Channel 2 gets one on the last chip of its detecting pass.
SLOT_BEFORE_SFD_START = 33
SLOT_BEFORE_SFD = 0.991
SLOT_AT_DETECTION = 0.504


def ppm():
    run = Run("ppm", 14)
    lengths = {0: 7, 1: 30, 2: 60, 3: 120}
    starts = [30 + 11 * c for c in range(CHANNELS)]
    starts[0] = SLOT_BEFORE_SFD_START

    # Channels 0 and 2 first carry an 8-period preamble whose chip periods meet a two-chip slot
    slotted = {0: SLOT_BEFORE_SFD, 2: SLOT_AT_DETECTION}
    early = {}
    for c, fraction in slotted.items():
        early[c] = run.add(c, 3, 6, starts[c], periods=8, ppm=80.0, fraction=fraction)
        starts[c] = early[c].end_us() + 30
    for c in range(CHANNELS):
        rate = c // 2
        run.add(c, rate, lengths[rate], starts[c], ppm=80.0 if c % 2 == 0 else -80.0)
    run.meta = [_signed(p.ppm) for p in run.placements if p not in early.values()]
    return run


def errors():
    run = Run("errors", 29)
    first = run.add(0, 3, 8, 40, corrupt_hcs=True)
    run.add(0, 2, 16, first.end_us() + 30)
    run.add(1, 1, 12, 60, corrupt_fcs=True)
    run.add(2, 3, 30, 2560)
    run.add(3, 3, 24, 100, corrupt_fcs=True)
    fourth = run.add(4, 2, 10, 120, corrupt_hcs=True)
    run.add(4, 3, 20, fourth.end_us() + 30)
    run.add(6, 1, 10, 415, snr_db=3.0)

    # Weak frames decode with bit errors, and the model gives the bytes and the result. Their
    # starts come from a grid of receiver model runs. Channels 5 and 6 detect in a search pass
    # where 16 x best metric exceeds 13 x pass energy by only 13 and 44. A pass energy 1 LSB
    # high on channel 5, or 4 LSB high on channel 6, misses that pass, and the lock then comes
    # two periods later with another CH_QUALITY. Channels 5 and 7 have so many errors that a
    # traceback started from a state other than the best one changes their bytes.
    run.add(5, 3, 40, 111.5, snr_db=WEAK_SNR_DB + 0.1)
    run.add(7, 3, 40, 228, snr_db=WEAK_SNR_DB - 0.5)

    # The signal ends in the middle of a PHR bit, and channel 2 decodes the rest of its PHR from
    # noise before the frame at 2560 us
    run.add(2, 3, 30, 30, cut=20 * 32 + 13)
    return run


def overflow():
    run = Run("overflow", 16)
    held = run.add(0, 3, 140, 40)
    run.add(1, 3, 60, 50)
    run.add(2, 2, 40, 300)
    run.add(3, 1, 20, 500)
    run.add(5, 3, 100, 700)

    # PSDUs of one repeated octet, whose coded bits are all equal after the encoder's first steps. They
    # are added last to leave the other frames' draws as they were, and no channel holds more than 120
    # bytes while mac_ready is low.
    run.add(4, 2, 120, 40, payload=bytes(118))
    run.add(6, 2, 120, 60, payload=b"\xff" * 118)
    run.add(7, 3, 120, 80, payload=bytes(118))

    # A channel's noise follows the mean SNR of its frames, so channel 3's second frame takes the
    # SNR of its first to leave that frame's noise level as it was
    first = run.on(3)[0]
    second = run.add(3, 3, 96, first.end_us() + 30, payload=b"\xff" * 94)
    second.snr_db = first.snr_db

    release = held.frame.end + expect.LINES_PER_CHIP * (expect.SETTLE_CHIPS + 100)
    release -= release % 8
    run.events.append(expect.Event("mac_hold", release))
    run.min_lines = release + 8 * 200
    run.meta = [release]
    return run


def ahb():
    run = Run("ahb", 17)
    run.add(0, 3, 20, 40)
    run.add(1, 2, 12, 60)
    run.add(2, 3, 24, 300)
    run.add(3, 1, 8, 80, corrupt_fcs=True)
    busy = run.add(6, 3, 40, 100)

    # Channels 6 and 7 are disabled once channel 6 has found its SFD
    write = busy.line(busy.markers["phr"] + 100)
    write -= write % 8
    run.add(7, 3, 24, write / 16 + 300)
    value = 0xFF & ~0xC0
    run.events.append(expect.Event("ctrl", write, value=value))
    run.meta = [write, value]
    return run


def _reset_mid_frame(name, seed, kind, idle=None, burst=None, base_us=40):
    run = Run(name, seed)
    first = []
    for c in range(CHANNELS):
        if c == idle:
            run.add(c, 3, 8, base_us + 9 * c)
        elif c != burst:
            first.append(run.add(c, 3, 48, base_us + 9 * c))

    # Every channel has sent its first block of bytes to the MAC and has more to come
    margin = expect.LINES_PER_CHIP * (expect.FIRST_BYTES_CHIPS + 40)
    reset = max(p.frame.first_block for p in first) + margin
    reset -= reset % 8
    run.events.append(expect.Event(kind, reset, RESET_CYCLES))

    # The burst channel's second PSDU block ends BURST_LEAD_US before the reset, so the decoder
    # is writing that block's bytes into the output ring while the reset is asserted.
    if burst is not None:
        markers = phy.frame_chips(bytes(BURST_LENGTH), 3, BURST_PERIODS)[1]
        second_block = markers["psdu"] + 2 * phy.BLOCK * phy.CHIPS_PER_CODED_BIT[3]
        start = reset / expect.LINES_PER_CHIP - BURST_LEAD_US - second_block
        assert start > 0, f"{name}: the burst frame starts before the first line"
        first.append(run.add(burst, 3, BURST_LENGTH, start, periods=BURST_PERIODS, ppm=0.0, fraction=0.0))

    restart = max(p.end_us() for p in first) + 30
    for c in range(CHANNELS):
        run.add(c, *SHORT_FRAMES[c % 4], restart + 7 * c)
    run.meta = [reset, RESET_CYCLES]
    return run


def reset_core():
    return _reset_mid_frame("reset_core", 18, "reset_core", idle=3)


def reset_smp():
    run = Run("reset_smp", 22)
    on_air = [run.add(c, 3, 60, 40 + 9 * c) for c in (0, 2, 3, 4, 5, 7)]

    # Six channels are in mid-payload at the reset and abort together, so the abort queue holds
    # channel 7 after channel 6 has been passed over
    reset = max(p.frame.first_block for p in on_air) + expect.LINES_PER_CHIP * (expect.FIRST_BYTES_CHIPS + 40)
    reset -= reset % 8
    run.events.append(expect.Event("reset_smp", reset, RESET_CYCLES))

    # Channel 6 has left the air but is still in the decoder, so it completes
    chips = len(phy.frame_chips(bytes(24), 3)[0])
    run.add(6, 3, 24, reset / 16 - 2 * expect.RESTART_CHIPS - chips - 9, fraction=0.5)

    # Channel 1 is in PHR bit 30 at the reset, which leaves its deinterleaver block open until
    # the next SFD. Its signal ends just after the reset.
    run.add(1, 3, 24, reset / 16 - (16 + 1 + 30) * 32 - 11, fraction=0.3, cut=31 * 32 + 20)

    # After the reset, the other seven PHRs end together two chips after the first PSDU block of
    # channel 6 is ready, so they wait for that block. A lone channel has its PHR result four
    # chips after its last PHR chip, and one block holds 512 values. The round robin then serves
    # channel 5 last, which carries the shortest frame.
    long_frame = run.add(6, 3, 32, reset / 16 + 30, fraction=0.4)
    ready = long_frame.time(long_frame.markers["psdu"] + 4 + phy.BLOCK)
    late = 5
    for c in (7, 0, 1, 2, 3, 4, 5):
        rate, length = (3, 3) if c == late else SHORT_FRAMES[c % 4]
        start = ready + 2 - (16 + 1 + 60) * 32
        run.add(c, rate, length, start, ppm=0.0, fraction=0.2 + 0.05 * c)
    run.meta = [reset, RESET_CYCLES, late, depth_bound(CHANNELS - 1, True)]
    return run


def reset_bus():
    return _reset_mid_frame("reset_bus", 20, "reset_bus", burst=2, base_us=100)


def phr_wait():
    run = Run("phr_wait", 24, ppm_spread=0.0)
    load_chips = len(phy.frame_chips(bytes(31), 3)[0])
    wait_chips = 18

    # Channel 6 ends its frame with one PSDU block of 508 values, and the PHRs of channels 0 to 3
    # end two chips after that block is ready, so their header results wait for its decoding
    load = run.add(6, 3, 31, 40, fraction=0.5)
    ready = load.time(load.markers["end"]) + 2
    lengths = {0: 20, 1: 24, 2: 28, 3: 16}
    first = {c: run.add(c, 3, lengths[c], ready + 2 - (16 + 1 + 60) * 32, fraction=0.2 + 0.05 * c,
                        corrupt_hcs=(c == 3)) for c in lengths}
    first_reset = max(p.frame.psdu_start for p in first.values()) + expect.LINES_PER_CHIP * wait_chips
    first_reset -= first_reset % 8
    run.events.append(expect.Event("reset_smp", first_reset, RESET_CYCLES))

    # Between the resets, a whole frame on channel 2 and a frame on channel 4 whose header fails
    whole = run.add(2, 3, 10, first[2].end_us() + 30)
    failed = run.add(4, 3, 3, first_reset / 16 + 35, corrupt_hcs=True)

    # The second load closes its block two chips before channel 0's next PHR ends
    second_load = run.add(6, 3, 31, whole.end_us() + expect.SETTLE_CHIPS + 50 - load_chips)
    assert second_load.start_us > load.end_us() + 30
    ready = second_load.time(second_load.markers["end"]) + 2
    waiting = run.add(0, 3, 12, ready + 2 - (16 + 1 + 60) * 32, fraction=0.2)
    assert waiting.start_us > first[0].end_us() + 30
    second_reset = waiting.frame.psdu_start + expect.LINES_PER_CHIP * wait_chips
    second_reset -= second_reset % 8
    run.events.append(expect.Event("reset_smp", second_reset, RESET_CYCLES))

    # Channels 1 and 4 are in PHR bits 30 and 10 at the second reset, and their signals end just after it.
    # Channel 4's frame follows a failed header, which must leave nothing open for the cut frame to close.
    run.add(1, 3, 24, second_reset / 16 - (16 + 1 + 30) * 32 - 11, fraction=0.3, cut=31 * 32 + 20)
    cut = run.add(4, 3, 8, second_reset / 16 - (16 + 1 + 10) * 32 - 11, fraction=0.6, cut=11 * 32 + 20)
    assert cut.start_us > failed.end_us() + 30

    # Channel 5 leaves WAIT on a failed header long before the first load is ready, with its chip
    # count run down past the PHR, and its next frame, after the first reset, must still end on
    # its own last chip. Both end before channel 4's failed header.
    failed = run.add(5, 3, 3, 30, periods=9, corrupt_hcs=True)
    assert failed.frame.psdu_start + expect.LINES_PER_CHIP * 100 < load.frame.psdu_start
    good = run.add(5, 3, 8, first_reset / expect.LINES_PER_CHIP + 30, periods=9)
    assert good.frame.end + expect.LINES_PER_CHIP * 50 < run.on(4)[0].frame.psdu_start

    # Channel 1 left WAIT at the first reset with its chip count run down past the PHR, and its cut
    # frame never reached its PHR end, so this frame must still end on its own last chip
    run.add(1, 3, 8, run.on(1)[-1].end_us() + 30, periods=9)

    settled = expect.LINES_PER_CHIP * expect.SETTLE_CHIPS
    before = [sum(1 for p in run.on(c) if expect.reported(p.frame, run.events) and p.frame.end + settled < second_reset)
              for c in range(CHANNELS)]
    run.meta = [first_reset, RESET_CYCLES, second_reset, RESET_CYCLES] + before
    return run


def search():
    run = Run("search", 21)
    for c in range(CHANNELS):
        run.add(c, 3, int(run.rng.integers(10, 17)), 150 + 37 * c, periods=c + 2)
    run.meta = [c + 2 for c in range(CHANNELS)]
    return run


RUNS = [workload, rates, switch, ppm, errors, overflow, ahb, reset_core, reset_smp, reset_bus, search, phr_wait]


# RENDERING

def _signed(value):
    return int(round(value)) & 0xFFFFFFFF


def render(run):
    end_us = max(p.end_us() for p in run.placements) + TAIL_CHIPS
    per_channel = max(int(np.ceil(end_us * channel.SAMPLES_PER_CHIP)), -(-run.min_lines // CHANNELS))
    lines = per_channel * CHANNELS
    noise_rng = np.random.default_rng(run.rng.integers(1 << 32))

    i_rail = np.zeros((per_channel, CHANNELS), dtype=np.int64)
    q_rail = np.zeros((per_channel, CHANNELS), dtype=np.int64)
    for c in range(CHANNELS):
        placements = sorted(run.on(c), key=lambda p: p.start_us)
        for earlier, later in zip(placements, placements[1:]):
            assert earlier.end_us() < later.start_us, f"{run.name}: frames overlap on channel {c}"

        stream = np.zeros(per_channel, dtype=np.complex128)
        for p in placements:
            stream += channel.modulate(p.chips, p.ppm, p.cfo_hz, p.phase, p.start_us, length=per_channel)
        rms = IDLE_RMS
        if placements:
            snr = np.mean([p.snr_db for p in placements])
            rms = channel.AMPLITUDE * 10 ** (-snr / 20)
        stream += channel.noise(per_channel, rms, noise_rng)
        i_rail[:, c], q_rail[:, c] = channel.quantize(stream)

        for p in placements:
            if not p.weak and p.cut is None:
                _check_decodable(run, p, i_rail[:, c] + 1j * q_rail[:, c])

    tags = np.tile(np.arange(CHANNELS), per_channel)
    words = (1 << 19) | (tags << 16) | ((i_rail.ravel() & 0xFF) << 8) | (q_rail.ravel() & 0xFF)
    assert len(words) == lines
    return words


def _check_decodable(run, p, samples):
    # A receiver that knows the carrier and timing must get every frame back from the quantized samples
    values = channel.ideal_chips(samples, len(p.chips), p.ppm, p.cfo_hz, p.phase, p.start_us)
    ok, rate, length, data = phy.decode_frame(values, p.markers)
    assert ok != p.corrupt_hcs, f"{run.name}: PHR check on channel {p.channel}"
    if ok:
        assert (rate, length, data) == (p.rate, len(p.psdu), p.psdu), f"{run.name}: PSDU on channel {p.channel}"


# LINK QUALITY

def _model_frames(run, samples):
    resets = [(e.kind, e.sample, e.length) for e in run.events if e.kind in ("reset_core", "reset_smp")]
    enables = [(e.sample, e.value) for e in run.events if e.kind == "ctrl"]
    variants = []
    for delay in PHR_DELAYS:
        frames = receiver.Receiver(LANES, delay).run(samples, resets, enables)
        variants.append(frames)
    return variants


def _placement_of(run, report):
    for p in run.on(report.channel):
        if p.frame.start <= report.start_line <= p.frame.end:
            return p
    return None


def quality_words(run, samples, records):
    variants = _model_frames(run, samples)
    found = []
    for frames in variants:
        by_placement = {}
        for report in frames:
            p = _placement_of(run, report)
            if p is not None and report.quality:
                by_placement[id(p)] = report
        found.append(by_placement)

    reset_aborts = [e for e in run.events if e.kind in ("reset_core", "reset_bus")]
    placements = sorted(run.placements, key=lambda p: (p.channel, p.start_us))
    kept = [p for p in placements if expect.reported(p.frame, run.events)]
    assert len(kept) == len(records)
    words = []
    unchecked = []
    for p, record in zip(kept, records):
        if record.result == expect.ABORTED and reset_aborts:
            words.append(1 << 31)
            continue
        reports = [f.get(id(p)) for f in found]
        if p.weak:
            _take_outcome(run, p, record, reports)
        if record.result in (expect.PHR_ERROR, expect.ABORTED):
            assert all(r is not None and r.result == record.result for r in reports), \
                f"{run.name}: the receiver model ends the frame on channel {p.channel} with another result"
        if p.cut is not None:
            assert all(r is not None and not r.phr_ok for r in reports), \
                f"{run.name}: the cut frame on channel {p.channel} passes its PHR check"
        same = all(r is not None for r in reports) and len({(r.link, r.frequency) for r in reports}) == 1
        if not same:
            words.append(0)
            unchecked.append(p.channel)
            continue
        report = reports[0]
        words.append(1 << 31 | (report.frequency & 0x3FFF) << 16 | report.link)
    return words, unchecked


def _take_outcome(run, p, record, reports):
    outcomes = {(r.phr_ok, r.result, r.data, r.phr_start_busy) for r in reports if r is not None}
    assert len(outcomes) == 1 and len(reports) == len(PHR_DELAYS), f"{run.name}: weak frame on channel {p.channel}"
    phr_ok, result, data, busy = outcomes.pop()
    assert not busy, f"{run.name}: weak frame on channel {p.channel} starts its PHR before its SFD result"
    record.result = result
    if not phr_ok:
        record.nbytes = 0
        print(f"{run.name}: weak frame on channel {p.channel} fails its PHR check")
        return
    record.psdu = data
    print(f"{run.name}: weak frame on channel {p.channel} gives result {result}, "
          f"{sum(a != b for a, b in zip(data, p.psdu))} of {len(data)} bytes wrong")


def expect_words(records, qualities):
    words = [len(records)]
    for record, quality in zip(records, qualities):
        header = (record.channel << 29 | record.bytes_exact << 28 | record.result << 24
                  | record.rate << 20 | record.length)
        words += [header, record.nbytes, quality]
        words += list(record.psdu)
    return words


def write_words(path, words, digits):
    text = [HEADER] + [f"{w:0{digits}x}" for w in words]
    path.write_text("\n".join(text) + "\n")


def generate(build):
    run = build()
    folder = ROOT / "tests" / "cases" / run.name
    folder.mkdir(parents=True, exist_ok=True)

    samples = render(run)
    frames = [p.frame for p in run.placements]
    records = expect.expected_records(frames, run.events)
    for event in run.events:
        assert event.sample + event.length < len(samples), f"{run.name}: event after the last line"
    qualities, unchecked = quality_words(run, list(samples), records)

    write_words(folder / "samples.hex", samples, 5)
    write_words(folder / "expect.hex", expect_words(records, qualities), 8)
    write_words(folder / "meta.hex", [len(samples)] + run.meta, 8)
    results = " ".join(str(r.result) for r in records)
    return (f"{run.name:11s} {len(samples):7d} lines {len(samples) / 16000:5.2f} ms  results {results}"
            f"  unchecked {unchecked}")


def main():
    # Every run has its own seeds, so the runs are built in parallel, all of them or those named
    chosen = [run for run in RUNS if run.__name__ in sys.argv[1:]] if len(sys.argv) > 1 else RUNS
    if len(chosen) != len(sys.argv[1:]) and len(sys.argv) > 1:
        sys.exit(f"unknown run among {sys.argv[1:]}")
    with multiprocessing.Pool(min(WORKERS, len(chosen))) as pool:
        for line in pool.map(generate, chosen):
            print(line)


if __name__ == "__main__":
    main()
