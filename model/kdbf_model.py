import math
from dataclasses import dataclass

import numpy as np

ELEMENTS = 16
BEAMS = 16
TAPS = 64
MAX_GATES = 512
WEIGHT_ONE = 1 << 14
ACCUMULATOR_BITS = 40

SYNC = 0xA5

PULSE = 1
WEIGHTS = 2
COEFS = 3
PHY = 4
STATUS = 5

PACKET_WORDS = {PULSE: 2, WEIGHTS: 49, COEFS: 129, PHY: 2, STATUS: 1}

REPORT = 0
LINE_DONE = 1
OVERRUN = 2
CUT = 3
UNARMED = 4
EXCESS = 5
HEADER_ERROR = 6
FRAMING = 7
REPLACED = 8
DISARMED = 9
BAD_PARAM = 10

# output ready from the testbench: held low, random or always high
READY_MODES = ("held", "random", "always")

# lane skew in word-clock cycles; a snapshot period is 20 of them
SNAPSHOT_WORD_CLOCKS = 20
ABSORBED_SKEW = 8
CLEAR_SKEW = 12

# idle word-clock cycles behind the eight words of a lane's snapshot
IDLE_WORDS = SNAPSHOT_WORD_CLOCKS - 8


def sat16(values):
    return np.clip(values, -32768, 32767)


def round_half_up(value):
    return math.floor(value + 0.5)


def bit_reverse4(index):
    return int(f"{index:04b}"[::-1], 2)


def twiddles():
    table = []
    for m in range(8):
        angle = 2 * math.pi * m / ELEMENTS
        table.append((round_half_up(8 * math.cos(angle)), round_half_up(8 * math.sin(angle))))
    return table


TWIDDLES = twiddles()
BIT_REVERSED = [bit_reverse4(index) for index in range(ELEMENTS)]


def fft16(elements, clips=None):
    """Snapshots shaped (..., 16, 2) as I/Q pairs; clips counts saturated outputs per twiddle index."""
    values = np.array(elements, dtype=np.int64)[..., BIT_REVERSED, :]

    for stage in range(1, 5):
        span = 1 << stage
        half = span // 2
        for base in range(0, ELEMENTS, span):
            for k in range(half):
                p = base + k
                q = p + half
                m = k * ELEMENTS // span
                cosine, sine = TWIDDLES[m]
                upper = 8 * values[..., p, :]
                lower_re = values[..., q, 0]
                lower_im = values[..., q, 1]
                turned = np.stack([cosine * lower_re + sine * lower_im, cosine * lower_im - sine * lower_re], axis=-1)
                sums = (upper + turned + 8) >> 4
                differences = (upper - turned + 8) >> 4
                if clips is not None:
                    clips[m] += int(np.count_nonzero(sums != sat16(sums)))
                    clips[m] += int(np.count_nonzero(differences != sat16(differences)))
                values[..., p, :] = sat16(sums)
                values[..., q, :] = sat16(differences)

    return values


def identity_weights():
    weights = np.zeros((BEAMS, 3, 2), dtype=np.int64)
    weights[:, 1, 0] = WEIGHT_ONE
    return weights


def interpolate(beams, weights):
    """Orthogonal beams shaped (..., 16, 2); weights shaped (16, 3, 2)."""
    beams = np.asarray(beams, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    neighbours = np.stack([np.roll(beams, 1, axis=-2), beams, np.roll(beams, -1, axis=-2)], axis=-2)

    weight_re = weights[..., 0]
    weight_im = weights[..., 1]
    sample_re = neighbours[..., 0]
    sample_im = neighbours[..., 1]
    sum_re = (weight_re * sample_re - weight_im * sample_im).sum(axis=-1)
    sum_im = (weight_re * sample_im + weight_im * sample_re).sum(axis=-1)

    return sat16(np.stack([(sum_re + 8192) >> 14, (sum_im + 8192) >> 14], axis=-1))


def compress(line, long_taps, short_taps, short_gates, shift):
    """One beam's line shaped (N, 2); taps shaped (64, 2)."""
    line = np.asarray(line, dtype=np.int64)
    gates = len(line)

    # history[g, k] is the sample at gate g - k, zero before gate 0
    padded = np.concatenate([np.zeros((TAPS - 1, 2), dtype=np.int64), line])
    history = padded[np.arange(gates)[:, None] - np.arange(TAPS)[None, :] + TAPS - 1]

    short = (np.arange(gates) < short_gates)[:, None, None]
    taps = np.where(short, np.asarray(short_taps, dtype=np.int64), np.asarray(long_taps, dtype=np.int64))

    tap_re = taps[..., 0]
    tap_im = taps[..., 1]
    sample_re = history[..., 0]
    sample_im = history[..., 1]
    accumulator_re = (tap_re * sample_re - tap_im * sample_im).sum(axis=1)
    accumulator_im = (tap_re * sample_im + tap_im * sample_re).sum(axis=1)

    limit = 1 << (ACCUMULATOR_BITS - 1)
    for accumulator in (accumulator_re, accumulator_im):
        if np.any(accumulator >= limit) or np.any(accumulator < -limit):
            raise OverflowError("accumulator exceeds 40 bits")

    rounding = 1 << (shift - 1) if shift > 0 else 0
    return sat16(np.stack([(accumulator_re + rounding) >> shift, (accumulator_im + rounding) >> shift], axis=-1))


def pack_complex(value):
    return (int(value[1]) & 0xFFFF) << 16 | (int(value[0]) & 0xFFFF)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_complex(word):
    return to_signed16(word), to_signed16(word >> 16)


def with_parity(word):
    word &= 0xFFFFFFFE
    return word | (bin(word).count("1") & 1)


def header(kind, fields=0):
    return with_parity(SYNC << 24 | (kind & 0xF) << 20 | (fields & 0xFFFFE))


def header_valid(word):
    return word >> 24 == SYNC and bin(word).count("1") % 2 == 0 and (word >> 20) & 0xF in PACKET_WORDS


@dataclass(frozen=True)
class Pulse:
    gates: int
    short_gates: int
    shift: int
    sequence: int
    dwell: bool = False


@dataclass(frozen=True)
class PhySettings:
    link_reset: bool = False
    lane_enable: int = 0xF
    polarity: int = 0
    equalizer: int = 0


@dataclass
class CoefficientSet:
    long_taps: np.ndarray
    short_taps: np.ndarray


def encode_pulse(pulse):
    if not (0 <= pulse.gates < 1024 and 0 <= pulse.short_gates < 1024):
        raise ValueError("N and S are 10-bit fields")
    if not (0 <= pulse.shift < 32 and 0 <= pulse.sequence < 256):
        raise ValueError("shift or sequence number out of range")
    fields = int(pulse.dwell) << 19 | pulse.shift << 14 | pulse.sequence << 6
    return [header(PULSE, fields), pulse.gates << 16 | pulse.short_gates]


def encode_weights(weights):
    weights = np.asarray(weights, dtype=np.int64)
    if weights.min() < -32768 or weights.max() > 32767:
        raise ValueError("weights are 16-bit")
    return [header(WEIGHTS)] + [pack_complex(weights[beam, j]) for beam in range(BEAMS) for j in range(3)]


def encode_coefs(coefficients):
    words = [header(COEFS)]
    for tap in range(TAPS):
        words.append(pack_complex(coefficients.long_taps[tap]))
        words.append(pack_complex(coefficients.short_taps[tap]))
    return words


def encode_phy(settings):
    payload = (int(settings.link_reset) << 31 | (settings.lane_enable & 0xF) << 24 | (settings.polarity & 0xF) << 20
               | (settings.equalizer & 0xFFFF))
    return [header(PHY), payload]


def encode_status():
    return [header(STATUS)]


def decode_packet(words):
    kind = (words[0] >> 20) & 0xF
    if kind == PULSE:
        fields = words[0]
        pulse = Pulse(gates=(words[1] >> 16) & 0x3FF, short_gates=words[1] & 0x3FF, shift=(fields >> 14) & 0x1F,
                      sequence=(fields >> 6) & 0xFF, dwell=bool(fields >> 19 & 1))
        return kind, pulse
    if kind == WEIGHTS:
        values = np.array([unpack_complex(word) for word in words[1:]], dtype=np.int64)
        return kind, values.reshape(BEAMS, 3, 2)
    if kind == COEFS:
        values = np.array([unpack_complex(word) for word in words[1:]], dtype=np.int64)
        return kind, CoefficientSet(long_taps=values[0::2].copy(), short_taps=values[1::2].copy())
    if kind == PHY:
        payload = words[1]
        settings = PhySettings(link_reset=bool(payload >> 31), lane_enable=(payload >> 24) & 0xF,
                               polarity=(payload >> 20) & 0xF, equalizer=payload & 0xFFFF)
        return kind, settings
    return kind, None


class DescriptorDecoder:
    def __init__(self):
        self.packet = []
        self.discarding = False

    def push(self, word):
        if not self.packet:
            if not header_valid(word):
                if self.discarding:
                    return []
                self.discarding = True
                return [("header_error", word)]
            self.discarding = False

        self.packet.append(word)
        if len(self.packet) < PACKET_WORDS[(self.packet[0] >> 20) & 0xF]:
            return []
        kind, value = decode_packet(self.packet)
        self.packet = []
        return [("packet", kind, value)]


def skew_outcome(skew):
    if max(skew) - min(skew) <= ABSORBED_SKEW:
        return "absorbed"

    # lanes can pair up across snapshots, so the spread is taken around the snapshot period
    positions = sorted(delay % SNAPSHOT_WORD_CLOCKS for delay in skew)
    gaps = [positions[index + 1] - positions[index] for index in range(len(positions) - 1)]
    gaps.append(positions[0] + SNAPSHOT_WORD_CLOCKS - positions[-1])
    if SNAPSHOT_WORD_CLOCKS - max(gaps) >= CLEAR_SKEW:
        return "framing"
    raise ValueError(f"skew {skew} is neither absorbed nor clearly beyond the limit")


def status(code, sequence=None):
    return ("status", code, sequence)


def beamform(snapshots, weights):
    return interpolate(fft16(snapshots), weights)


def expected_lines(snapshots, pulse, weights, coefficients):
    if coefficients is None:
        raise ValueError(f"pulse {pulse.sequence:02x} is compressed with no coefficients loaded")
    steered = beamform(snapshots[:pulse.gates], weights)
    records = []
    for beam in range(BEAMS):
        line = compress(steered[:, beam, :], coefficients.long_taps, coefficients.short_taps, pulse.short_gates,
                        pulse.shift)
        records.append(("expect", pulse.sequence, beam, [pack_complex(value) for value in line]))
    return records


class Beamformer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.window_length = None
        self.line_gates = 0
        self.shadow = identity_weights()
        self.active = identity_weights()
        self.coefficients = None
        self.armed = None
        self.phy = PhySettings()
        self.decoder = DescriptorDecoder()
        self.held = []
        self.rejecting = False

    def take(self, words):
        statuses = []
        for word in words:
            for event in self.decoder.push(word):
                if event[0] == "header_error":
                    self.rejecting = False
                    statuses.append(status(HEADER_ERROR))
                else:
                    statuses += self.apply(event[1], event[2], held=False)
        return statuses

    def hold(self, words):
        decoder = DescriptorDecoder()
        packets = [event for word in words for event in decoder.push(word)]
        if decoder.packet or len(packets) != 1 or packets[0][0] != "packet":
            raise ValueError("a held record must be exactly one packet")
        kind, value = packets[0][1:]
        if not self.would_hold(kind):
            raise ValueError("a held packet must be one that the decoder holds until the next window start")
        self.held.append((kind, value))

    def would_hold(self, kind):
        if self.armed is None:
            return False
        return kind == COEFS or (kind == WEIGHTS and self.armed.dwell)

    def disarm(self):
        pulse = self.armed
        self.armed = None
        if pulse.dwell:
            self.active = self.shadow.copy()
        return [status(DISARMED, pulse.sequence)]

    def apply(self, kind, value, held):
        statuses = []

        # a packet that waits here and is not released by a window start runs into the disarm timeout
        if not held and self.would_hold(kind):
            statuses += self.disarm()

        rejected = kind == PULSE and (value.gates == 0 or value.gates > MAX_GATES or value.short_gates > MAX_GATES)
        if kind == PULSE:
            # only the first PULSE of a run of rejected ones reports
            if rejected:
                if not self.rejecting:
                    statuses.append(status(BAD_PARAM, value.sequence))
            elif self.armed is not None:
                statuses.append(status(REPLACED, value.sequence))
                value = Pulse(value.gates, value.short_gates, value.shift, value.sequence,
                              value.dwell or self.armed.dwell)
                self.armed = value
            else:
                self.armed = value
        elif kind == WEIGHTS:
            self.shadow = value.copy()
        elif kind == COEFS:
            self.coefficients = value
        elif kind == PHY:
            self.phy = value
        elif kind == STATUS:
            statuses.append(status(REPORT))

        self.rejecting = rejected
        return statuses

    def after(self, sent):
        # packets sent inside a window may only meet its excess snapshots, after its line is complete
        if self.window_length is None or not self.line_gates < sent <= self.window_length:
            raise ValueError("an after record must point past the last line's gates and into its window")

    def window(self, snapshots, skew, reset, stray=None):
        self.window_length = len(snapshots)
        self.line_gates = 0
        reset_kind, reset_at = (reset[1], reset[2]) if reset is not None else (None, None)
        if reset is not None and reset_at >= len(snapshots):
            raise ValueError("a reset must fall inside its window")
        if stray is not None and (reset is not None or self.phy.link_reset or self.armed is None):
            raise ValueError("a stray word needs an armed pulse and a window without a reset")
        framing = skew_outcome(skew) == "framing"

        # the testbench sets and clears a link reset with PHY packets of its own, and these end a run of rejected PULSEs
        if reset_kind == "link":
            self.rejecting = False

        # nothing of the window reaches the deskew
        if self.phy.link_reset or framing or reset_at == 0:
            if self.held:
                raise ValueError("a held packet needs a window start")
            if reset_kind == "core":
                self.reset()
            if framing and not self.phy.link_reset:
                return [status(FRAMING)]
            return []

        pulse = self.armed
        if pulse is None:
            if reset_kind == "core":
                raise ValueError("the UNARMED word of a window with a core reset may be lost")
            return [status(UNARMED)]

        # window start: consume the pulse and make its dwell copy
        self.armed = None
        if pulse.dwell:
            self.active = self.shadow.copy()
        weights = self.active.copy()
        coefficients = self.coefficients

        statuses = []
        for kind, value in self.held:
            statuses += self.apply(kind, value, held=True)
        self.held = []

        if reset is not None:
            if reset_at >= pulse.gates:
                raise ValueError("a reset must fall before the last gate of its line")
            if reset_kind == "core":
                self.reset()
                return []
            return statuses + [status(CUT, pulse.sequence)]

        if len(snapshots) < pulse.gates:
            return statuses + [status(CUT, pulse.sequence)]

        self.line_gates = pulse.gates
        statuses.append(status(LINE_DONE, pulse.sequence))
        if len(snapshots) > pulse.gates:
            statuses.append(status(EXCESS, pulse.sequence))

        # a stray word behind an excess snapshot is one framing error and leaves the complete line alone
        if stray is not None:
            at, lane, delay = stray[1:]
            if not pulse.gates <= at < len(snapshots) or not 0 <= lane < 4 or not 0 <= delay < IDLE_WORDS:
                raise ValueError("a stray word must follow an excess snapshot, on a lane, in the idle words")
            if tuple(skew) != (0, 0, 0, 0):
                raise ValueError("a stray word needs lanes without skew")
            statuses.append(status(FRAMING))
        return statuses + expected_lines(snapshots, pulse, weights, coefficients)


def execute(records):
    """Returns the records with the expected statuses and lines put in after the records that cause them."""
    block = Beamformer()
    skew = (0, 0, 0, 0)
    reset = None
    stray = None
    output = []

    for record in records:
        kind = record[0]
        if kind in ("expect", "status"):
            continue
        output.append(record)

        if kind == "desc":
            if block.held:
                raise ValueError("no packet may follow a held one before the next window")
            output += block.take(record[1])
        elif kind == "held":
            block.hold(record[1])
        elif kind == "skew":
            skew = tuple(record[1])
            skew_outcome(skew)
        elif kind == "reset":
            reset = record
        elif kind == "stray":
            stray = record
        elif kind == "after":
            block.after(record[1])
        elif kind == "drain":
            # the drain's REPORT requests would end the run, and whether it sends any depends on the lines due
            if block.rejecting:
                raise ValueError("a drain may not fall inside a run of rejected PULSEs")
        elif kind == "window":
            output += block.window(record[1], skew, reset, stray)
            reset = None
            stray = None

    if block.held or reset is not None or stray is not None:
        raise ValueError("the timeline ends with a held packet, a reset or a stray word and no window")
    return output


def format_records(records):
    lines = []
    for record in records:
        kind = record[0]
        if kind == "comment":
            lines.append(f"# {record[1]}")
        elif kind in ("desc", "held"):
            lines.append(" ".join([kind] + [f"{word:08x}" for word in record[1]]))
        elif kind == "window":
            lines.append(f"window {len(record[1])}")
            for snapshot in record[1]:
                values = [f"{int(value) & 0xFFFF:04x}" for value in np.asarray(snapshot).reshape(-1)]
                lines.append(" ".join(["snap"] + values))
        elif kind in ("gap", "after", "ready"):
            lines.append(f"{kind} {record[1]}")
        elif kind in ("uneven", "drain"):
            lines.append(kind)
        elif kind == "reset":
            lines.append(" ".join(["reset", record[1]] + [str(value) for value in record[2:] if value is not None]))
        elif kind == "skew":
            lines.append(" ".join(["skew"] + [str(delay) for delay in record[1]]))
        elif kind == "stray":
            lines.append(" ".join(["stray"] + [str(value) for value in record[1:]]))
        elif kind == "expect":
            lines.append(f"expect {record[1]:02x} {record[2]} {len(record[3])}")
            lines.append(" ".join(["line"] + [f"{word:08x}" for word in record[3]]))
        elif kind == "status":
            sequence = "--" if record[2] is None else f"{record[2]:02x}"
            lines.append(f"status {record[1]} {sequence}")
        else:
            raise ValueError(f"unknown record {kind}")
    return "\n".join(lines) + "\n"


def parse_records(text):
    records = []
    lines = iter(text.splitlines())
    for line in lines:
        tokens = line.split(" ")
        kind = tokens[0]
        if kind == "#":
            records.append(("comment", line[2:]))
        elif kind in ("desc", "held"):
            records.append((kind, [int(token, 16) for token in tokens[1:]]))
        elif kind == "window":
            snapshots = []
            for _ in range(int(tokens[1])):
                values = next(lines).split(" ")
                if values[0] != "snap" or len(values) != 2 * ELEMENTS + 1:
                    raise ValueError("a window must be followed by its snapshots")
                snapshots.append([to_signed16(int(value, 16)) for value in values[1:]])
            records.append(("window", np.array(snapshots, dtype=np.int64).reshape(-1, ELEMENTS, 2)))
        elif kind in ("gap", "after"):
            records.append((kind, int(tokens[1])))
        elif kind == "ready":
            if tokens[1] not in READY_MODES:
                raise ValueError(f"unknown ready mode {tokens[1]}")
            records.append((kind, tokens[1]))
        elif kind in ("uneven", "drain"):
            records.append((kind,))
        elif kind == "reset":
            periods = int(tokens[3]) if tokens[1] == "lock" else None
            blip = tuple(int(token) for token in tokens[4:])
            records.append(("reset", tokens[1], int(tokens[2]), periods) + blip)
        elif kind == "skew":
            records.append(("skew", tuple(int(token) for token in tokens[1:])))
        elif kind == "stray":
            records.append(("stray",) + tuple(int(token) for token in tokens[1:4]))
        elif kind == "expect":
            words = next(lines).split(" ")
            if words[0] != "line" or len(words) != int(tokens[3]) + 1:
                raise ValueError("an expect record must be followed by its line")
            records.append(("expect", int(tokens[1], 16), int(tokens[2]), [int(word, 16) for word in words[1:]]))
        elif kind == "status":
            records.append(("status", int(tokens[1]), None if tokens[2] == "--" else int(tokens[2], 16)))
        else:
            raise ValueError(f"unknown record {kind}")
    return records
