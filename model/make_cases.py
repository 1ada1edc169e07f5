#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from kdbf_model import (BEAMS, ELEMENTS, MAX_GATES, TAPS, WEIGHT_ONE, WEIGHTS, CoefficientSet, PhySettings, Pulse,
                        encode_coefs, encode_phy, encode_pulse, encode_status, encode_weights, execute, fft16,
                        format_records, header, with_parity)

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "model/make_cases.py"

LONG_TAP_PEAK = 120
SHORT_TAP_PEAK = 240
NOISE = 40.0


@dataclass
class Waveform:
    long_chirp: np.ndarray
    short_chirp: np.ndarray
    coefficients: CoefficientSet


def chirp(length, bandwidth):
    time = np.arange(length) - (length - 1) / 2
    return np.exp(1j * np.pi * bandwidth * time ** 2 / length)


def matched_taps(samples, peak):
    length = len(samples)
    taps = np.conj(samples[::-1]) * np.hamming(length) * peak
    quantized = np.zeros((TAPS, 2), dtype=np.int64)
    quantized[:length, 0] = np.rint(taps.real)
    quantized[:length, 1] = np.rint(taps.imag)
    return quantized


def waveform(bandwidth):
    long_chirp = chirp(TAPS, bandwidth)
    short_chirp = chirp(8, bandwidth)
    coefficients = CoefficientSet(long_taps=matched_taps(long_chirp, LONG_TAP_PEAK),
                                  short_taps=matched_taps(short_chirp, SHORT_TAP_PEAK))
    return Waveform(long_chirp, short_chirp, coefficients)


# up-chirp for the normal dwell, down-chirp of another bandwidth for the second set
FIRST_WAVEFORM = waveform(0.75)
SECOND_WAVEFORM = waveform(-0.6)


def steering_weights(rng):
    weights = np.zeros((BEAMS, 3, 2), dtype=np.int64)
    for beam in range(BEAMS):
        phase = rng.uniform(-math.pi, math.pi)
        offset = rng.uniform(-0.4, 0.4)
        tilt = rng.uniform(-0.5, 0.5)
        values = [(0.25 + 0.15 * offset) * np.exp(1j * (phase - tilt)),
                  (1.0 + 0.1 * rng.uniform(-1.0, 1.0)) * np.exp(1j * phase),
                  (0.25 - 0.15 * offset) * np.exp(1j * (phase + tilt))]
        for j, value in enumerate(values):
            weights[beam, j] = [round(value.real * WEIGHT_ONE), round(value.imag * WEIGHT_ONE)]
    return weights


def random_targets(rng, gates, count, low=60.0, high=300.0):
    targets = []
    for _ in range(count):
        targets.append((int(rng.integers(0, gates)), float(rng.uniform(0.0, ELEMENTS)), float(rng.uniform(low, high)),
                        float(rng.uniform(-math.pi, math.pi))))
    return targets


def receive(rng, gates, short_gates, shape, targets):
    element = np.arange(ELEMENTS)
    signal = np.zeros((gates, ELEMENTS), dtype=complex)

    # echoes inside the short-pulse gates come from the short pulse
    for gate, direction, amplitude, phase in targets:
        echo = shape.short_chirp if gate < short_gates else shape.long_chirp
        end = min(gates, gate + len(echo))
        steering = np.exp(2j * np.pi * direction * element / ELEMENTS)
        signal[gate:end] += amplitude * np.exp(1j * phase) * np.outer(echo[:end - gate], steering)

    signal += NOISE * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))
    samples = np.stack([signal.real, signal.imag], axis=-1)
    return np.clip(np.rint(samples), -32768, 32767).astype(np.int64)


class Timeline:
    def __init__(self, name, seed, summary):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.records = [("comment", f"written by {GENERATOR}"), ("comment", summary)]

    def desc(self, *packets):
        for words in packets:
            self.records.append(("desc", list(words)))

    def held(self, words):
        self.records.append(("held", list(words)))

    def window(self, gates, short_gates=0, shape=FIRST_WAVEFORM, targets=4, extra=()):
        scene = random_targets(self.rng, gates, targets) + list(extra)
        self.records.append(("window", receive(self.rng, gates, short_gates, shape, scene)))

    def pulse_window(self, pulse, gates=None, shape=FIRST_WAVEFORM, extra=()):
        self.desc(encode_pulse(pulse))
        self.window(pulse.gates if gates is None else gates, pulse.short_gates, shape, extra=extra)

    def add(self, *record):
        self.records.append(record)


def workload():
    case = Timeline("workload", 1, "sustained workload: three 512-gate pulses, dwell on the first")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))
    case.pulse_window(Pulse(512, 40, 6, 1, dwell=True))
    case.pulse_window(Pulse(512, 40, 6, 2))
    case.pulse_window(Pulse(512, 40, 6, 3))
    return case


def pulse_mix():
    case = Timeline("pulse_mix", 2, "N and S at their limits, changing parameters, a PULSE behind other packets, EXCESS")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))
    case.pulse_window(Pulse(1, 0, 6, 0x3C, dwell=True))

    # full-scale echo: saturates at the 45-degree twiddles and in the lanes
    strong = [(200, 1.0, 32500.0, 0.0)]
    case.pulse_window(Pulse(512, 512, 7, 0x81), extra=strong)

    case.pulse_window(Pulse(64, 512, 6, 0xA7))
    case.pulse_window(Pulse(512, 0, 6, 0x00))
    case.pulse_window(Pulse(512, 40, 6, 5))
    case.pulse_window(Pulse(300, 0, 8, 6))

    # extreme weight codes on beams 7 and 8
    weights = steering_weights(case.rng)
    weights[7, 1] = [-32768, 0]
    weights[8, 1] = [0, 32767]
    case.desc(encode_weights(weights), encode_status())
    case.pulse_window(Pulse(96, 16, 6, 0xFE, dwell=True))

    case.pulse_window(Pulse(48, 8, 6, 0xFF), gates=80)
    return case


def pause():
    case = Timeline("pause", 3, "one pulse and then nothing: the last line must still come out")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients))
    case.pulse_window(Pulse(128, 16, 6, 0x31))

    # the last samples leave one at a time behind REPORT requests, while the halves are already free
    case.add("drain")
    return case


def coef_dwell():
    case = Timeline("coef_dwell", 4, "coefficient sets on both sides of a dwell change, each line with its own set")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))
    case.pulse_window(Pulse(96, 12, 6, 0x41, dwell=True))

    # the decoder holds this set until line 41 has been compressed
    case.desc(encode_coefs(SECOND_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))
    case.pulse_window(Pulse(96, 12, 6, 0x42, dwell=True), shape=SECOND_WAVEFORM)
    return case


def weights_dwell():
    case = Timeline("weights_dwell", 5, "WEIGHTS right behind a dwell PULSE waits for the dwell copy")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))
    case.desc(encode_pulse(Pulse(64, 24, 6, 0x51, dwell=True)))
    case.held(encode_weights(steering_weights(case.rng)))
    case.window(64, 24)
    case.pulse_window(Pulse(64, 24, 6, 0x52, dwell=True))
    return case


def overrun():
    case = Timeline("overrun", 6, "one partition behind the others at a window start, then six 512-gate pulses "
                    "back to back for the output backpressure run")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))

    # a window starts while one partition still compresses and the other three have a free half, so its pulse
    # must be dropped whole; the four line lengths vary which partition is behind
    case.add("ready", "always")
    for attempt, gates in enumerate((7, 8, 9, 10)):
        sequence = 0x10 * (attempt + 1)
        case.pulse_window(Pulse(gates, 0, 6, sequence))
        case.pulse_window(Pulse(2, 0, 6, sequence + 1))
        case.add("uneven")
        case.pulse_window(Pulse(2, 0, 6, sequence + 2))
        case.add("ready", "always")
        case.add("gap", 20)

    case.pulse_window(Pulse(512, 40, 6, 0x61, dwell=True))
    case.add("ready", "held")
    for sequence in range(0x62, 0x67):
        case.pulse_window(Pulse(512, 40, 6, sequence))
    return case


def reset_core():
    case = Timeline("reset_core", 7, "rst_n inside a window, a reload, a pulse on the reset weights and a dwell pulse")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))
    case.pulse_window(Pulse(32, 4, 6, 0x71, dwell=True))

    # the gap lets line 71 leave the block before the reset
    case.desc(encode_pulse(Pulse(64, 24, 6, 0x72)))
    case.add("gap", 60)
    case.add("reset", "core", 16, None)
    case.window(64, 24)

    # pulse 73 still uses the reset weights, pulse 74 copies the new set, which the COEFS behind it leaves intact
    case.desc(encode_weights(steering_weights(case.rng)), encode_coefs(SECOND_WAVEFORM.coefficients))
    case.pulse_window(Pulse(64, 24, 6, 0x73), shape=SECOND_WAVEFORM)
    case.pulse_window(Pulse(64, 24, 6, 0x74, dwell=True), shape=SECOND_WAVEFORM)
    return case


def link_reset():
    case = Timeline("link_reset", 8, "link reset inside a window, a clean pulse, two resets among excess snapshots")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))
    case.desc(encode_pulse(Pulse(64, 24, 6, 0x81, dwell=True)))
    case.add("reset", "link", 24, None)
    case.window(64, 24)
    case.pulse_window(Pulse(64, 24, 6, 0x82))

    # link reset among the excess snapshots: the line stays complete and EXCESS is sent. The status words behind
    # the PHY packet reach the status queue with EXCESS, and the BAD_PARAM pulse moves them by one cycle.
    for sequence, behind in ((0x83, encode_pulse(Pulse(0, 0, 6, 0x84)) + encode_status() * 4),
                             (0x85, encode_status() * 5)):
        case.pulse_window(Pulse(8, 4, 6, sequence), gates=16)
        case.add("after", 12)
        case.desc(encode_phy(PhySettings(link_reset=True)) + behind)
        case.desc(encode_phy(PhySettings()))
    return case


def lock_loss():
    case = Timeline("lock_loss", 9, "lock lost inside and ahead of windows, no false gate 0 after recovery")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))
    case.desc(encode_pulse(Pulse(256, 16, 6, 0x91, dwell=True)))
    case.add("reset", "lock", 2, 38)
    case.window(512, 16)

    # lost before gate 0, back for two word-clock cycles, lost again: pulse 92 stays armed for the window after
    case.desc(encode_pulse(Pulse(64, 24, 6, 0x92)))
    case.add("reset", "lock", 0, 20, 2)
    case.window(64, 24)
    case.window(64, 24)

    case.pulse_window(Pulse(64, 24, 6, 0x93))
    return case


def malformed():
    case = Timeline("malformed", 10, "header errors, a payload that looks like a link reset, N out of range, "
                    "stray link words, S at the ends of its range and past them, rejected dwell PULSEs, a rejected "
                    "payload under a status hold, runs of rejected PULSEs")

    # payload words 81 and 82 equal a PHY packet with link reset 1
    words = encode_coefs(FIRST_WAVEFORM.coefficients)
    words[82:84] = encode_phy(PhySettings(link_reset=True))
    case.desc(words)

    good = encode_pulse(Pulse(64, 48, 10, 0xA1))
    wrong_sync = [with_parity(good[0] & 0x00FFFFFF | 0xA4 << 24), good[1]]
    wrong_parity = header(WEIGHTS) ^ 1
    unknown = header(7)
    case.desc(wrong_sync)
    case.desc(encode_status())
    case.desc([wrong_parity])
    case.desc(encode_pulse(Pulse(0, 0, 6, 0xA2)))
    case.desc([unknown, 0x12345678] + encode_pulse(Pulse(513, 8, 6, 0xA3)))
    case.desc(good)
    case.window(64, 48)

    # A stray word right behind the first excess snapshot is found as LINE_DONE is sent. The word clock drifts
    # against clk, so these windows see both events in one cycle as well as one cycle apart.
    for index in range(24):
        case.desc(encode_pulse(Pulse(8, 2, 6, 0xA4 + index)))
        case.add("stray", 8, index % 4, 0)
        case.window(10, 2)

    # S at both ends of its range and past it, with nothing armed. The window start between c3 and c4 leaves their run
    # open, so c4 sends no BAD_PARAM.
    for sequence, short_gates in ((0xC1, 0), (0xC2, 512), (0xC3, 513), (0xC4, 1023)):
        case.pulse_window(Pulse(20, short_gates, 7, sequence))

    # The same behind an armed pulse. It differs from the second PULSE in N, S, shift and sequence bits, so a window
    # written with any parameter of a rejected PULSE fails the line checks.
    for sequence, short_gates in ((0xC5, 0), (0xC7, 512)):
        case.desc(encode_pulse(Pulse(28, 12, 8, sequence)))
        case.pulse_window(Pulse(20, short_gates, 6, sequence + 1))
    for sequence, short_gates in ((0xC9, 513), (0xCB, 1023)):
        armed = Pulse(28, 12, 8, sequence)
        case.desc(encode_pulse(armed), encode_pulse(Pulse(20, short_gates, 6, sequence + 1)))
        case.window(armed.gates, armed.short_gates)

    # A rejected dwell PULSE behind an armed plain pulse leaves it plain. The shadow set now differs from the active
    # one, still the reset set, so a dwell copy at either window start would show in its lines.
    case.desc(encode_weights(steering_weights(case.rng)))
    for sequence, rejected in ((0xD1, Pulse(24, 600, 6, 0xD2, dwell=True)), (0xD3, Pulse(0, 4, 6, 0xD4, dwell=True))):
        armed = Pulse(24, 4, 7, sequence)
        case.desc(encode_pulse(armed), encode_pulse(rejected))
        case.window(armed.gates, armed.short_gates)
    case.pulse_window(Pulse(24, 4, 7, 0xD5, dwell=True))
    case.pulse_window(Pulse(24, 4, 7, 0xD6))

    # The link reset among the excess snapshots ends the window, and its EXCESS word holds the decoder for a cycle
    # at a fixed word of the packets behind. The REPORT request moves the second train by one word, so one train
    # puts a rejected payload under the hold. A passing header follows each rejected payload and the pulse ahead is
    # armed, so a decoder that judges the payload on the next word sends REPLACED. The four rejected PULSEs of a train
    # are one run and send one BAD_PARAM.
    for sequence, ahead in ((0xE0, []), (0xF0, encode_status())):
        case.pulse_window(Pulse(8, 4, 6, sequence), gates=16)
        case.add("after", 12)
        words = encode_pulse(Pulse(16, 4, 6, sequence + 1))
        for offset, (gates, short_gates) in enumerate(((20, 513), (0, 4), (20, 1023), (600, 4))):
            words += encode_pulse(Pulse(gates, short_gates, 6, sequence + 2 + offset))
        for index in range(3, len(words) - 2, 2):
            if not passes_range_checks(words[index + 1]) or passes_range_checks(words[index]):
                raise RuntimeError("a rejected payload must have a passing word behind it")
        case.desc(encode_phy(PhySettings(link_reset=True)) + ahead + words)
        case.desc(encode_phy(PhySettings()))
        case.window(16, 4)

    # lost status words would show in the count of this REPORT
    case.desc(encode_status())
    rejected_runs(case)
    return case


# N and S of rejected PULSEs, taken in turn
REJECTED_RANGES = ((0, 4), (513, 8), (16, 513), (1023, 1023), (600, 0), (24, 1000))


def rejected_pulses(first, count):
    words = []
    for offset in range(count):
        gates, short_gates = REJECTED_RANGES[(first + offset) % len(REJECTED_RANGES)]
        words += encode_pulse(Pulse(gates, short_gates, 6, first + offset, dwell=offset % 2 == 1))
    return words


# runs of rejected PULSEs: one BAD_PARAM a run, each event that ends a run, a run through a link reset, a lock loss
# and a core reset, and a burst that would fill the status queue. They end the malformed run, since the bench holds
# one run for each descriptor class
def rejected_runs(case):
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))

    # Twenty rejected PULSEs while line 01 waits behind the held output and line 02 is received. With one
    # BAD_PARAM for each of them the status queue overflows and the LINE_DONE of line 02 is lost, which the
    # LINE_DONE of line 17 and the REPORT behind them show.
    case.add("ready", "held")
    case.pulse_window(Pulse(64, 8, 6, 0x01, dwell=True), gates=72)
    case.add("after", 68)
    case.desc(encode_pulse(Pulse(16, 4, 6, 0x02)), rejected_pulses(0x03, 20))
    case.window(24, 4)
    case.add("after", 20)
    case.add("ready", "random")
    case.pulse_window(Pulse(16, 4, 6, 0x17))
    case.desc(encode_status())

    # a run of one ended by an accepted PULSE, then a run behind the armed pulse that its window start leaves open
    case.desc(rejected_pulses(0x20, 1))
    case.desc(encode_pulse(Pulse(16, 4, 6, 0x21)))
    case.desc(rejected_pulses(0x22, 2))
    case.window(16, 4)
    case.desc(rejected_pulses(0x24, 1))

    # runs of two, each ended by another header type or a header error
    case.desc(encode_weights(steering_weights(case.rng)))
    case.desc(rejected_pulses(0x25, 2))
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients))
    case.desc(rejected_pulses(0x27, 2))
    case.desc(encode_phy(PhySettings()))
    case.desc(rejected_pulses(0x29, 2))
    case.desc(encode_status())
    case.desc(rejected_pulses(0x2B, 2))
    case.desc([header(WEIGHTS) ^ 1])
    case.desc(rejected_pulses(0x2D, 2))
    case.pulse_window(Pulse(16, 4, 6, 0x2F, dwell=True), gates=24)

    # The PHY packets that set and clear the link reset end the runs around them, but the run of 32 and 33 inside the
    # link reset stays open, as does the run of 34 and 35 across the lock loss. The link reset waits for the excess
    # snapshots of window 2f, so that it leaves the line whole.
    case.add("after", 20)
    case.desc(rejected_pulses(0x30, 2))
    case.desc(encode_phy(PhySettings(link_reset=True)))
    case.desc(rejected_pulses(0x32, 2))
    case.desc(encode_phy(PhySettings()))
    case.desc(rejected_pulses(0x34, 1))
    case.add("reset", "lock", 0, 20)
    case.window(64)
    case.desc(rejected_pulses(0x35, 1))

    # the core reset ends a run behind an armed pulse, and the PULSE taken right after it starts a new one
    case.desc(encode_pulse(Pulse(64, 24, 6, 0x40)))
    case.desc(rejected_pulses(0x41, 2))
    case.add("reset", "core", 16, None)
    case.window(64, 24)
    case.desc(rejected_pulses(0x43, 1))
    case.desc(rejected_pulses(0x44, 1))
    case.desc(encode_coefs(SECOND_WAVEFORM.coefficients))
    case.pulse_window(Pulse(32, 8, 6, 0x45), shape=SECOND_WAVEFORM)

    # lost status words would show in the count of this REPORT
    case.desc(encode_status())


def passes_range_checks(word):
    gates = word >> 16 & 0x3FF
    return 0 < gates <= MAX_GATES and word & 0x3FF <= MAX_GATES


def unarmed():
    case = Timeline("unarmed", 11, "a window with nothing armed, a replaced PULSE, a PULSE disarmed by the timeout")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients))
    case.window(32)

    case.desc(encode_weights(steering_weights(case.rng)))
    case.desc(encode_pulse(Pulse(64, 24, 6, 0xB1, dwell=True)))
    case.pulse_window(Pulse(48, 24, 6, 0xB2))

    # COEFS behind an armed PULSE with no window: disarmed after 131,072 cycles, dwell copy made
    case.desc(encode_weights(steering_weights(case.rng)))
    case.desc(encode_pulse(Pulse(64, 24, 6, 0xB3, dwell=True)))
    case.desc(encode_coefs(SECOND_WAVEFORM.coefficients))
    case.pulse_window(Pulse(64, 24, 6, 0xB4), shape=SECOND_WAVEFORM)
    return case


def skew():
    case = Timeline("skew", 12, "lane skew inside the limit, beyond it, and removed again")
    case.desc(encode_coefs(FIRST_WAVEFORM.coefficients), encode_weights(steering_weights(case.rng)))
    case.add("skew", (0, 3, 8, 5))
    case.pulse_window(Pulse(64, 24, 6, 0xC1, dwell=True))

    # no snapshot completes, so pulse c2 stays armed and c3 replaces it
    case.add("skew", (0, 5, 10, 15))
    case.pulse_window(Pulse(64, 24, 6, 0xC2))
    case.add("skew", (0, 0, 0, 0))
    case.pulse_window(Pulse(64, 24, 6, 0xC3))
    return case


CASES = [workload, pulse_mix, pause, coef_dwell, weights_dwell, overrun, reset_core, link_reset, lock_loss, malformed,
         unarmed, skew]


def check_saturation(records):
    clips = [0] * 8
    lane_clips = 0
    for record in records:
        if record[0] == "window":
            fft16(record[1], clips)
        if record[0] == "expect":
            values = np.array([[word & 0xFFFF, word >> 16] for word in record[3]])
            lane_clips += int(np.count_nonzero((values == 0x7FFF) | (values == 0x8000)))
    return clips, lane_clips


def build(case_function):
    case = case_function()
    records = execute(case.records)
    clips, lane_clips = check_saturation(records)
    saturating = case.name == "pulse_mix"
    if saturating and (clips[2] + clips[6] == 0 or lane_clips == 0):
        raise RuntimeError("pulse_mix does not reach saturation")
    if not saturating and (sum(clips) or lane_clips):
        raise RuntimeError(f"{case.name} saturates")
    return case.name, records


def write_cases(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    written = []
    for case_function in CASES:
        name, records = build(case_function)
        path = directory / f"{name}.case"
        path.write_text(format_records(records))
        written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("directory", nargs="?", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    for path in write_cases(arguments.directory):
        print(path)


if __name__ == "__main__":
    main()
