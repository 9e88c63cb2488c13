import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model import channel, phy, tracking  # noqa: E402

P32 = phy.P32.astype(int)
CHIPS = 400
LOCK_CHIP = 96
TIMING_SETTLED = 64          # chips after the first sample
TIMING_LIMIT = 0.15          # chip, largest error once settled
CARRIER_SETTLED = 32         # chips after lock
CARRIER_LIMIT = 12.0         # degrees rms once settled
RUN_CHIPS = 3000             # equal chips after the preamble in the run trials


class TimedTracking(tracking.Tracking):
    """Records the sample time of each chip's interpolant."""

    def __init__(self):
        super().__init__()
        self.written = [0] * tracking.CHANNELS
        self.times = [[] for _ in range(tracking.CHANNELS)]

    def write_sample(self, channel_number, i, q):
        self.written[channel_number] += 1
        super().write_sample(channel_number, i, q)

    def slot(self, channel_number):
        state = self.state[channel_number]
        newest = self.written[channel_number] - 1
        start = state.position - self.arrivals[channel_number] * tracking.POSITION_ONE
        period = 2 * tracking.POSITION_ONE + (state.period >> 8)
        chips = super().slot(channel_number)
        for k in range(len(chips)):
            self.times[channel_number].append(newest - 1 + (start + k * period) / tracking.POSITION_ONE)
        return chips


def chips_of(sender):
    preamble = np.tile(P32, CHIPS // 32 + 1)[:CHIPS]
    if "run" not in sender:
        return preamble
    return np.concatenate([preamble, np.full(RUN_CHIPS, sender["run"])])


def writes_of(senders, seed):
    streams = []
    for c, sender in enumerate(senders):
        chips = chips_of(sender)
        x = channel.modulate(chips, chip_rate_ppm=sender["ppm"], cfo_hz=sender["cfo"],
                             phase_rad=sender["phase"], delay_chips=sender["delay"], snr_db=20,
                             seed=seed + c)
        streams.append(channel.quantize(x))
    count = min(len(s[0]) for s in streams)
    return [(5 * (8 * j + c) + 5, c, int(streams[c][0][j]), int(streams[c][1][j]))
            for j in range(count) for c in range(8)]


def correlate(window, bin_, code_phase):
    total = 0
    for chip in window:
        position = (chip[2] + code_phase) % 32
        expected = (2 * P32[position] - 1) * (1 if position % 2 == 0 else 1j)
        total += np.conj(expected) * (chip[3] + 1j * chip[4]) * np.exp(-2j * np.pi * bin_ * chip[2] / 64)
    return total


def lock_command(chips, number, cycle):
    window = [c for c in chips if c[1] == number and c[0] < cycle][-32:]
    _, bin_, code_phase = max((abs(correlate(window, b, p)), b, p) for b in (-1, 0, 1) for p in range(32))
    angle = int(round(np.angle(correlate(window[-8:], bin_, code_phase)) / (2 * np.pi) * 65536)) & 0xFFFF
    return (cycle + number, "lock", number, bin_, angle, code_phase)


def trial(senders, seed):
    writes = writes_of(senders, seed)
    cycles = writes[-1][0] + 100
    free = tracking.Tracking().run(writes, [], cycles)
    commands = [lock_command(free, c, LOCK_CHIP * 80) for c in range(8)]
    model = TimedTracking()
    chips = model.run(writes, commands, cycles)

    results = []
    for c, sender in enumerate(senders):
        scale = 1 + sender["ppm"] * 1e-6
        times = np.array(model.times[c]) / 2
        peak = np.round((times - sender["delay"]) * scale - 1)
        timing = times - (sender["delay"] + (peak + 1) / scale)
        if "run" in sender:
            run = timing[CHIPS + TIMING_SETTLED:]
            results.append(dict(run_max=np.abs(run).max(), run_rms=np.sqrt(np.mean(run ** 2))))
            continue
        locked = [x for x in chips if x[1] == c and x[6]]
        phase = []
        errors = 0
        for k, (_, _, index, re, im, soft, _) in enumerate(locked):
            position = index % 32
            expected = 2 * P32[position] - 1
            rail = expected * (1 if position % 2 == 0 else 1j)
            phase.append(np.degrees(np.angle((re + 1j * im) * np.conj(rail))))
            if k >= CARRIER_SETTLED and np.sign(soft) != expected:
                errors += 1
        phase = np.abs(np.array(phase[CARRIER_SETTLED:]))
        results.append(dict(timing_max=np.abs(timing[TIMING_SETTLED:]).max(),
                            timing_rms=np.sqrt(np.mean(timing[TIMING_SETTLED:] ** 2)),
                            phase_max=phase.max(), phase_rms=np.sqrt(np.mean(phase ** 2)),
                            errors=errors, checked=len(locked) - CARRIER_SETTLED))
    return results


def main():
    """Acquisition and tracking figures of the tracking model at 20 dB SNR.

    Each channel sends the preamble with its own chip-rate offset, carrier offset and delay. The
    timing error of every chip is taken against the sender's true pulse peak. A lock command is
    made from the chips before it by the searcher's rule (best code phase and bin over 32 chips,
    angle over the last 8), and after lock the carrier phase error and the on-rail sign of every
    chip are checked. The run trials follow the preamble with equal chips, all 0 or all 1, and
    take the timing error through them. Exits non-zero when a figure misses its limit.
    """
    rng = np.random.default_rng(5)
    results = []
    for t in range(4):
        senders = []
        for c in range(8):
            senders.append(dict(ppm=(80.0, -80.0)[c % 2] if c < 6 else float(rng.uniform(-80, 80)),
                                cfo=(23e3, -23e3)[(c // 2) % 2] if c < 4 else float(rng.uniform(-23e3, 23e3)),
                                phase=float(rng.uniform(0, 2 * np.pi)),
                                delay=(t * 8 + c) / 32.0 * 2))
        results += trial(senders, seed=100 * t + 1)

    runs = []
    for t in range(2):
        senders = []
        for c in range(8):
            senders.append(dict(ppm=(80.0, -80.0)[c % 2] if c < 4 else float(rng.uniform(-80, 80)),
                                cfo=(23e3, -23e3)[(c // 2) % 2] if c < 4 else float(rng.uniform(-23e3, 23e3)),
                                phase=float(rng.uniform(0, 2 * np.pi)),
                                delay=float(rng.uniform(0, 2)), run=(c + t) % 2))
        runs += trial(senders, seed=100 * t + 7)
    run_max = max(r["run_max"] for r in runs)
    run_rms = np.sqrt(np.mean([r["run_rms"] ** 2 for r in runs]))

    timing_max = max(r["timing_max"] for r in results)
    timing_rms = np.sqrt(np.mean([r["timing_rms"] ** 2 for r in results]))
    phase_max = max(r["phase_max"] for r in results)
    phase_rms = np.sqrt(np.mean([r["phase_rms"] ** 2 for r in results]))
    errors = sum(r["errors"] for r in results)
    checked = sum(r["checked"] for r in results)
    print(f"{len(results)} channels, delays in steps of 1/16 chip, +-80 ppm, up to +-23 kHz")
    print(f"timing error from chip {TIMING_SETTLED}: rms {timing_rms:.3f} chip, largest {timing_max:.3f} chip")
    print(f"carrier error from locked chip {CARRIER_SETTLED}: rms {phase_rms:.1f} deg, largest {phase_max:.1f} deg")
    print(f"on-rail chip errors after lock: {errors} of {checked}")
    print(f"{len(runs)} channels, {RUN_CHIPS} equal chips after the preamble, timing error from chip "
          f"{TIMING_SETTLED} of the run: rms {run_rms:.3f} chip, largest {run_max:.3f} chip")
    ok = timing_max < TIMING_LIMIT and phase_rms < CARRIER_LIMIT and errors == 0 and run_max < TIMING_LIMIT
    print("LOOP CHECK PASS" if ok else "LOOP CHECK FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
