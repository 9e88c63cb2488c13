from dataclasses import dataclass, field

from model import acquisition, tracking, viterbi

# SAMPLE TIMING AT THE TOP LEVEL
# Line k of samples.hex enters the history at the end of core cycle 5k + 2, counted from the first
# cycle after the core reset. The synchronisers drop lines 0 and 1.
LINE_CYCLES = 5
WRITE_CYCLE = 2
FIRST_LINE = 2

# A core reset asserted at line a for n lines restarts the slot timer so that line k is written
# in cycle 5 (k - a - n) - 4. Lines a to a + n are lost.
CORE_RESTART_CYCLE = -4

# A sample reset asserted at line a for n lines drops lines a + 3 to a + n + 2, and frame control
# ends the frames still on the air when the first of them is due.
SAMPLE_RESET_DELAY = 3

# PHR results are given to frame control this many ring chips after the last PHR chip. The
# decoder latency is not modelled, so results that depend on it are found by running twice.
PHR_DELAY_CHIPS = 40

RESULT_ABORTED = 5


@dataclass
class FrameReport:
    channel: int
    start_line: int                # sample line of the chip that completed the SFD
    link: int = 0
    frequency: int = 0
    quality: bool = False          # the last PHR chip was reached
    phr_ok: bool = False
    rate: int = 0
    length: int = 0
    data: bytes = b""
    result: int = 0
    phr_start_busy: bool = False   # the first PHR chip came before the SFD result
    phr_soft: list = field(default_factory=list)
    psdu_soft: list = field(default_factory=list)


class Receiver:
    """Tracking and acquisition run together on the eight-channel sample stream of one run."""

    def __init__(self, lanes=16, phr_delay=PHR_DELAY_CHIPS):
        self.lanes = lanes
        self.phr_delay = phr_delay
        self.tracking = tracking.Tracking()
        self.acquisition = acquisition.Acquisition(lanes)
        self.frames = []
        self.open = [None] * 8
        self.ring_chips = [0] * 8
        self.waiting = [False] * 8

    # CORE RESET
    def _core_reset(self):
        history = self.tracking.history
        self.tracking = tracking.Tracking()
        self.tracking.history = history
        self.acquisition = acquisition.Acquisition(self.lanes, self.acquisition.enable)
        self.open = [None] * 8
        self.waiting = [False] * 8

    # SAMPLE RESET
    def _sample_reset(self):
        for channel in range(8):
            chan = self.acquisition.channels[channel]
            if chan.state == acquisition.REFINE:
                chan.state = acquisition.SEARCH
                chan.pass_active = False
            elif chan.state in (acquisition.LOCKING, acquisition.SFD):
                self._apply(channel, self.acquisition._end(channel, chan), None, 0)
            elif chan.state in (acquisition.PHR, acquisition.WAIT, acquisition.PAYLOAD):
                events = [("abort", channel)] + self.acquisition._end(channel, chan)
                self._apply(channel, events, None, 0)

    # EVENTS FROM FRAME CONTROL
    def _apply(self, channel, events, chip, frequency):
        for event in events:
            kind = event[0]
            if kind == "lock":
                _, number, bin_, angle, code_phase = event
                self.tracking.pending[number] = ("lock", bin_, angle, code_phase)
            elif kind == "unlock":
                self.tracking.pending[event[1]] = ("unlock", 0, 0, 0)
            elif kind == "start":
                frame = FrameReport(channel, chip)
                self.frames.append(frame)
                self.open[channel] = frame
            elif kind == "abort":
                self._abort(channel)
            elif kind == "soft":
                _, number, values, part, last = event
                frame = self.open[number]
                if frame is None:
                    continue
                if part == 0:
                    frame.phr_soft += values
                    if last:
                        frame.link = self.acquisition.channels[number].link
                        frame.frequency = frequency
                        frame.quality = True
                        self.waiting[number] = True
                        self.ring_chips[number] = 0
                else:
                    frame.psdu_soft += values
                    if last:
                        self._decode_psdu(frame)

    def _check_phr(self, frame):
        groups = viterbi.decode_part(viterbi.receive_part(frame.phr_soft))
        ok, rate, length = viterbi.frame_phr(groups)
        frame.phr_ok, frame.rate, frame.length = bool(ok), int(rate), int(length)
        if not ok:
            frame.result = viterbi.RESULT_PHR_ERROR

    def _decode_phr(self, channel):
        frame = self.open[channel]
        self._check_phr(frame)
        self.waiting[channel] = False
        events = self.acquisition.phr(channel, frame.phr_ok, frame.rate, frame.length)
        self._apply(channel, events, None, 0)

    # A frame aborted while it waits for its header result still gets that result, which posts
    # its status and goes no further. A frame aborted inside its PHR has no result and no status.
    def _abort(self, channel):
        frame = self.open[channel]
        if frame is not None and frame.quality:
            if self.waiting[channel]:
                self._check_phr(frame)
            if frame.phr_ok:
                frame.result = RESULT_ABORTED
        self.open[channel] = None
        self.waiting[channel] = False

    def _decode_psdu(self, frame):
        groups = viterbi.decode_part(viterbi.receive_part(frame.psdu_soft))
        frame.data, frame.result = viterbi.frame_psdu(groups, frame.length)

    # CHIPS
    def _slot(self, channel, line):
        state = self.tracking.state[channel]
        pending = self.tracking.pending[channel]
        frequency = state.frequency
        if pending is not None:
            frequency = pending[1] * tracking.BIN_STEP if pending[0] == "lock" else 0
        busy = False
        previous = None
        for chip in self.tracking.slot(channel):
            _, index, re, im, soft, locked = chip
            was_waiting = self.waiting[channel]
            state = self.acquisition.channels[channel].state
            events = self.acquisition.chip(channel, index, re, im, soft, locked, busy)
            if busy and previous == acquisition.SFD and state == acquisition.PHR:
                self.open[channel].phr_start_busy = True
            busy = self.acquisition.closed
            previous = state
            self._apply(channel, events, line, frequency)
            if was_waiting and self.waiting[channel]:
                self.ring_chips[channel] += 1
                if self.ring_chips[channel] >= self.phr_delay:
                    self._decode_phr(channel)

    # RUN
    def run(self, words, resets=(), enables=()):
        """words: the lines of samples.hex. resets: (kind, line, lines held) with kind
        "reset_core" or "reset_smp". enables: (line, CTRL value). Returns a FrameReport for every
        frame that found its SFD."""
        enables = sorted(enables)
        lines = len(words)
        core_resets = sorted((a, n) for kind, a, n in resets if kind == "reset_core")
        sample_resets = sorted((a, n) for kind, a, n in resets if kind == "reset_smp")
        dropped = set()
        for a, n in sample_resets:
            dropped.update(range(a + SAMPLE_RESET_DELAY, a + n + SAMPLE_RESET_DELAY))

        # Epochs between core resets, each with its own cycle numbering
        epochs = []
        first = FIRST_LINE
        offset = WRITE_CYCLE
        for a, n in core_resets:
            epochs.append((first, a, offset))
            first = a + n + 1
            offset = LINE_CYCLES * (-a - n) + CORE_RESTART_CYCLE
        epochs.append((first, lines, offset))

        for number, (first, last, offset) in enumerate(epochs):
            if number > 0:
                self._core_reset()
            aborts = [a + SAMPLE_RESET_DELAY for a, _ in sample_resets if first <= a + SAMPLE_RESET_DELAY < last]
            line = first
            slot = 0
            final_cycle = LINE_CYCLES * last + offset + 200
            while LINE_CYCLES * slot * 2 <= final_cycle:
                cycle = 10 * slot
                # Lines written before this slot's read
                while line < last and LINE_CYCLES * line + offset < cycle:
                    if aborts and line >= aborts[0]:
                        aborts.pop(0)
                        self._sample_reset()
                    while enables and line >= enables[0][0]:
                        self.acquisition.enable = enables.pop(0)[1]
                    word = words[line]
                    if word >> 19 & 1 and line not in dropped:
                        i = (word >> 8) & 0xFF
                        q = word & 0xFF
                        self.tracking.write_sample((word >> 16) & 7, i - 256 if i > 127 else i,
                                                   q - 256 if q > 127 else q)
                    line += 1
                self._slot(slot % 8, line)
                slot += 1
        return self.frames
