from dataclasses import dataclass

from model import phy

# RESULT CODES

GOOD = 1
FCS_ERROR = 2
PHR_ERROR = 3
OVERFLOW = 4
ABORTED = 5

RING_BYTES = 128
HELD_FRAMES = 2

# Margins in chips, converted at 16 interleaved samples per chip. They keep every event
# well clear of the instants where the outcome would depend on decoder latency.
LINES_PER_CHIP = 16
SETTLE_CHIPS = 400
FIRST_BYTES_CHIPS = 150
RESTART_CHIPS = 16
SEARCH_STOP_CHIPS = 256
SFD_FOUND_CHIPS = 32


@dataclass
class Frame:
    channel: int
    psdu: bytes
    rate: int
    hcs_ok: bool
    preamble_periods: int
    start: int
    phr: int
    psdu_start: int
    first_block: int
    end: int


@dataclass
class Event:
    kind: str
    sample: int
    length: int = 0
    value: int = 0


@dataclass
class Record:
    channel: int
    bytes_exact: int
    result: int
    rate: int
    length: int
    nbytes: int
    psdu: bytes


def _lines(chips):
    return chips * LINES_PER_CHIP


def _settled(frame):
    last = frame.end if frame.hcs_ok else frame.psdu_start
    return last + _lines(SETTLE_CHIPS)


def _describe(frame):
    return f"channel {frame.channel} frame at sample {frame.start}"


# CHANNEL ENABLE

def _enabled(events, channel, sample):
    value = 0xFF
    for event in events:
        if event.kind == "ctrl" and event.sample <= sample:
            value = event.value
    return bool(value >> channel & 1)


def _dropped_by_ctrl(frame, events):
    opening = frame.start - _lines(SEARCH_STOP_CHIPS)
    closing = frame.phr + _lines(SFD_FOUND_CHIPS)
    for event in events:
        if event.kind == "ctrl" and opening < event.sample <= closing:
            if _enabled(events, frame.channel, event.sample - 1) != bool(event.value >> frame.channel & 1):
                raise ValueError(f"CTRL write too close to the start of {_describe(frame)}")
    return not _enabled(events, frame.channel, opening)


# RESETS

def _cut_in_phr(frame, event):
    # The sample reset stops the frame inside its PHR, so no PHR result and no status follow
    if event.kind != "reset_smp":
        return False
    return (frame.phr + _lines(RESTART_CHIPS) <= event.sample
            and event.sample + _lines(RESTART_CHIPS) < frame.psdu_start)


def _in_header_wait(frame, event):
    # The sample reset comes after the last PHR chip and before the first PSDU block is whole, so no
    # byte reaches the MAC, and result, rate mode and length do not depend on whether the header result
    # came first
    return (event.kind == "reset_smp"
            and frame.psdu_start + _lines(RESTART_CHIPS) <= event.sample
            and event.sample + _lines(RESTART_CHIPS) < frame.first_block)


def reported(frame, events):
    """Whether the frame ends with a status at all."""
    if _dropped_by_ctrl(frame, events):
        return False
    return not any(_cut_in_phr(frame, event) for event in events)


def _aborted_by_reset(frame, event):
    reset_end = event.sample + event.length
    if frame.start >= reset_end + _lines(RESTART_CHIPS):
        return False
    if event.kind == "reset_smp":
        if event.sample >= frame.end + _lines(RESTART_CHIPS):
            return False
        if not frame.hcs_ok and frame.psdu_start + _lines(RESTART_CHIPS) <= event.sample:
            return False
        if frame.hcs_ok and _in_header_wait(frame, event):
            return True
        if frame.hcs_ok and frame.first_block + _lines(FIRST_BYTES_CHIPS) <= event.sample:
            if event.sample + _lines(RESTART_CHIPS) < frame.end:
                return True
        raise ValueError(f"sample reset overlaps {_describe(frame)}")
    if event.sample >= _settled(frame):
        return False
    if frame.hcs_ok and frame.first_block < frame.end:
        if frame.first_block + _lines(FIRST_BYTES_CHIPS) <= event.sample < frame.end:
            return True
    raise ValueError(f"{event.kind} at sample {event.sample} does not fall clearly inside or outside "
                     f"{_describe(frame)}")


# RING OCCUPANCY WHILE THE MAC HOLDS READY LOW

def _overflow_limits(frames, events):
    release = max([e.sample for e in events if e.kind == "mac_hold"], default=None)
    limits = {}
    if release is None:
        return limits
    held = {}
    for frame in frames:
        if not frame.hcs_ok or frame.start >= release:
            continue
        stored, count = held.get(frame.channel, (0, 0))
        if count >= HELD_FRAMES or stored >= RING_BYTES:
            raise ValueError(f"too many frames held on channel {frame.channel}")
        if stored + len(frame.psdu) > RING_BYTES:
            if _settled(frame) >= release:
                raise ValueError(f"MAC ready rises while {_describe(frame)} can still overflow")
            limits[id(frame)] = RING_BYTES - stored
        held[frame.channel] = (stored + len(frame.psdu), count + 1)
    return limits


# RECORDS

def expected_records(frames, events):
    frames = sorted(frames, key=lambda f: (f.channel, f.start))
    limits = _overflow_limits(frames, events)
    records = []
    for frame in frames:
        if not reported(frame, events):
            continue
        length = len(frame.psdu)

        if not frame.hcs_ok:
            record = Record(frame.channel, 1, PHR_ERROR, frame.rate, length, 0, frame.psdu)
        elif phy.fcs_ok(frame.psdu):
            record = Record(frame.channel, 1, GOOD, frame.rate, length, length, frame.psdu)
        else:
            record = Record(frame.channel, 1, FCS_ERROR, frame.rate, length, length, frame.psdu)

        # A partial frame is any prefix of the PSDU, and nbytes is then the most it can hold
        if id(frame) in limits:
            record.bytes_exact, record.result, record.nbytes = 0, OVERFLOW, limits[id(frame)]
        for event in events:
            if event.kind.startswith("reset") and _aborted_by_reset(frame, event):
                record.bytes_exact, record.result, record.nbytes = 0, ABORTED, length
                if _in_header_wait(frame, event):
                    record.bytes_exact, record.nbytes = 1, 0
        records.append(record)
    return records


def expect_words(records):
    words = [len(records)]
    for record in records:
        header = (record.channel << 29 | record.bytes_exact << 28 | record.result << 24
                  | record.rate << 20 | record.length)
        words += [header, record.nbytes]
        words += list(record.psdu)
    return words
