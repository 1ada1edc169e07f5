import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import kdbf_model as model
import make_cases

CASES = ROOT / "tests" / "cases"

# the specification's table, m: (c8, s8)
SPECIFIED_TWIDDLES = [(8, 0), (7, 3), (6, 6), (3, 7), (0, 8), (-3, 7), (-6, 6), (-7, 3)]


def as_complex(values):
    values = np.asarray(values, dtype=float)
    return values[..., 0] + 1j * values[..., 1]


def saturate(values):
    return np.clip(values, -32768, 32767)


def float_fft(samples, rounded):
    values = as_complex(samples)[..., model.BIT_REVERSED]
    for stage in range(1, 5):
        span = 1 << stage
        for base in range(0, 16, span):
            for k in range(span // 2):
                p = base + k
                q = p + span // 2
                cosine, sine = SPECIFIED_TWIDDLES[k * 16 // span]
                turned = (cosine - 1j * sine) / 8 * values[..., q]
                upper = values[..., p].copy()
                for index, result in ((p, (upper + turned) / 2), (q, (upper - turned) / 2)):
                    if rounded:
                        result = saturate(np.floor(result.real + 0.5)) + 1j * saturate(np.floor(result.imag + 0.5))
                    values[..., index] = result
    return values


def fft_rounding_bound():
    # each stage rounds by half an LSB and passes on at most (8 + 6 + 6) / 16 of the error before it
    bound = 0.0
    for _ in range(4):
        bound = bound * 20 / 16 + 0.5
    return bound


def test_twiddles_match_specification():
    assert model.twiddles() == SPECIFIED_TWIDDLES


def full_scale_plane_waves():
    element = np.arange(16)
    waves = [32500 * np.exp(1j * (phase + 2 * np.pi * direction * element / 16))
             for direction in np.arange(0, 16, 0.25) for phase in np.linspace(0, 2 * np.pi, 16, endpoint=False)]
    waves = np.array(waves)
    return np.stack([np.rint(waves.real), np.rint(waves.imag)], axis=-1).astype(np.int64)


def test_fft_matches_butterfly_rule():
    rng = np.random.default_rng(10)
    samples = np.concatenate([rng.integers(-32768, 32768, size=(400, 16, 2)), full_scale_plane_waves()])
    clips = [0] * 8
    fixed = model.fft16(samples, clips)
    assert clips[2] + clips[6] > 0
    assert np.array_equal(as_complex(fixed), float_fft(samples, rounded=True))


def test_fft_rounding_against_quantized_twiddles():
    rng = np.random.default_rng(11)
    samples = rng.integers(-8000, 8000, size=(400, 16, 2))
    error = as_complex(model.fft16(samples)) - float_fft(samples, rounded=False)
    error = max(np.abs(error.real).max(), np.abs(error.imag).max())
    assert error <= fft_rounding_bound()


def test_fft_against_dft():
    rng = np.random.default_rng(12)
    samples = rng.integers(-8000, 8000, size=(400, 16, 2))
    exact = np.fft.fft(as_complex(samples), axis=-1) / 16
    fixed = as_complex(model.fft16(samples))

    # twiddle error grows each stage's gain from 1/sqrt(2) to at most (1 + delta)/sqrt(2)
    delta = max(abs((cosine - 1j * sine) / 8 - np.exp(-2j * np.pi * m / 16))
                for m, (cosine, sine) in enumerate(SPECIFIED_TWIDDLES))
    twiddle_gain = ((1 + delta) ** 4 - 1) / 4
    rounding = math.sqrt(32) * fft_rounding_bound()
    for index in range(len(samples)):
        input_norm = np.linalg.norm(as_complex(samples[index]))
        assert np.linalg.norm(fixed[index] - exact[index]) <= twiddle_gain * input_norm + rounding


def test_fft_plane_waves_land_on_their_beams():
    element = np.arange(16)
    for beam in range(16):
        wave = 4000 * np.exp(2j * np.pi * beam * element / 16)
        samples = np.stack([np.rint(wave.real), np.rint(wave.imag)], axis=-1).astype(np.int64)
        magnitudes = np.abs(as_complex(model.fft16(samples)))
        assert np.argmax(magnitudes) == beam
        assert magnitudes[beam] > 3800


def test_interpolation_against_complex_sum():
    rng = np.random.default_rng(13)
    beams = rng.integers(-20000, 20000, size=(50, 16, 2))
    weights = rng.integers(-32768, 32768, size=(16, 3, 2))

    steered = model.interpolate(beams, weights)
    values = as_complex(beams)
    taps = as_complex(weights)
    for beam in range(16):
        total = sum(taps[beam, j] * values[:, (beam + j - 1) % 16] for j in range(3))
        expected_re = np.clip(np.floor(total.real / 16384 + 0.5), -32768, 32767)
        expected_im = np.clip(np.floor(total.imag / 16384 + 0.5), -32768, 32767)
        assert np.array_equal(steered[:, beam, 0], expected_re)
        assert np.array_equal(steered[:, beam, 1], expected_im)


def reference_compression(line, long_taps, short_taps, short_gates, shift):
    samples = as_complex(line)
    gates = len(samples)
    filtered = {}
    for name, taps in (("long", long_taps), ("short", short_taps)):
        filtered[name] = np.convolve(as_complex(taps), samples)[:gates]
    rounding = 2 ** (shift - 1) if shift else 0
    output = []
    for gate in range(gates):
        value = filtered["short" if gate < short_gates else "long"][gate]
        parts = [(int(part) + rounding) >> shift for part in (value.real, value.imag)]
        output.append([min(max(part, -32768), 32767) for part in parts])
    return np.array(output)


@pytest.mark.parametrize("shift", [0, 1, 9, 17, 31])
def test_compression_against_convolution(shift):
    rng = np.random.default_rng(14 + shift)
    line = rng.integers(-32768, 32768, size=(200, 2))
    long_taps = rng.integers(-32768, 32768, size=(64, 2))
    short_taps = np.zeros((64, 2), dtype=np.int64)
    short_taps[:8] = rng.integers(-32768, 32768, size=(8, 2))

    for short_gates in (0, 50, 200, 600):
        result = model.compress(line, long_taps, short_taps, short_gates, shift)
        assert np.array_equal(result, reference_compression(line, long_taps, short_taps, short_gates, shift))


def test_compression_extremes_fit_the_accumulator():
    line = np.full((100, 2), -32768)
    taps = np.full((64, 2), -32768)
    result = model.compress(line, taps, taps, 0, 31)
    assert np.array_equal(result, reference_compression(line, taps, taps, 0, 31))


def decode_all(words):
    decoder = model.DescriptorDecoder()
    return [event for word in words for event in decoder.push(word)]


def test_descriptor_round_trips():
    rng = np.random.default_rng(15)
    pulse = model.Pulse(gates=300, short_gates=600, shift=31, sequence=0xA5, dwell=True)
    weights = rng.integers(-32768, 32768, size=(16, 3, 2))
    coefficients = model.CoefficientSet(rng.integers(-32768, 32768, size=(64, 2)),
                                        rng.integers(-32768, 32768, size=(64, 2)))
    settings = model.PhySettings(link_reset=True, lane_enable=0x5, polarity=0xA, equalizer=0xBEEF)

    packets = [model.encode_pulse(pulse), model.encode_weights(weights), model.encode_coefs(coefficients),
               model.encode_phy(settings), model.encode_status()]
    for words, kind in zip(packets, [model.PULSE, model.WEIGHTS, model.COEFS, model.PHY, model.STATUS]):
        assert len(words) == model.PACKET_WORDS[kind]
        assert words[0] >> 24 == 0xA5
        assert bin(words[0]).count("1") % 2 == 0

    events = decode_all([word for words in packets for word in words])
    assert [event[:2] for event in events] == [("packet", kind) for kind in range(1, 6)]
    assert events[0][2] == pulse
    assert np.array_equal(events[1][2], weights)
    assert np.array_equal(events[2][2].long_taps, coefficients.long_taps)
    assert np.array_equal(events[2][2].short_taps, coefficients.short_taps)
    assert events[3][2] == settings


BROKEN_HEADERS = [model.with_parity(0xA4 << 24 | model.STATUS << 20), model.header(model.STATUS) ^ 1, model.header(0),
                  model.header(6), model.header(15)]


@pytest.mark.parametrize("broken", BROKEN_HEADERS)
def test_header_errors_resynchronize(broken):
    status = model.encode_status()[0]
    events = decode_all([broken, 0x00000000, 0xFFFFFFFF, status])
    assert events == [("header_error", broken), ("packet", model.STATUS, None)]


def test_payload_is_never_read_as_header():
    coefficients = model.CoefficientSet(np.zeros((64, 2), dtype=np.int64), np.zeros((64, 2), dtype=np.int64))
    words = model.encode_coefs(coefficients)
    words[1:3] = model.encode_phy(model.PhySettings(link_reset=True))
    events = decode_all(words)
    assert [event[:2] for event in events] == [("packet", model.COEFS)]


def run_timeline(*records):
    return [record for record in model.execute(list(records)) if record[0] == "status"]


def test_bad_pulse_leaves_armed_pulse():
    zero_taps = np.zeros((64, 2), dtype=np.int64)
    statuses = run_timeline(("desc", model.encode_coefs(model.CoefficientSet(zero_taps, zero_taps))),
                            ("desc", model.encode_pulse(model.Pulse(16, 0, 0, 1))),
                            ("desc", model.encode_pulse(model.Pulse(513, 0, 0, 2))),
                            ("window", np.zeros((16, 16, 2), dtype=np.int64)))
    assert statuses == [("status", model.BAD_PARAM, 2), ("status", model.LINE_DONE, 1)]


@pytest.mark.parametrize("short_gates, accepted", [(0, True), (512, True), (513, False), (1023, False)])
def test_short_gates_over_512_are_bad_param(short_gates, accepted):
    zero_taps = np.zeros((64, 2), dtype=np.int64)
    coefs = ("desc", model.encode_coefs(model.CoefficientSet(zero_taps, zero_taps)))
    first = model.Pulse(24, 4, 3, 1)
    second = model.Pulse(16, short_gates, 0, 2)
    kept = second if accepted else first
    window = ("window", np.zeros((kept.gates, 16, 2), dtype=np.int64))

    alone = run_timeline(coefs, ("desc", model.encode_pulse(second)), window)
    behind = run_timeline(coefs, ("desc", model.encode_pulse(first)), ("desc", model.encode_pulse(second)), window)
    if accepted:
        assert alone == [("status", model.LINE_DONE, 2)]
        assert behind == [("status", model.REPLACED, 2), ("status", model.LINE_DONE, 2)]
    else:
        assert alone == [("status", model.BAD_PARAM, 2), ("status", model.UNARMED, None)]
        assert behind == [("status", model.BAD_PARAM, 2), ("status", model.LINE_DONE, 1)]

    # the armed pulse keeps its own parameters through a rejected PULSE
    block = model.Beamformer()
    block.take(model.encode_pulse(first))
    block.take(model.encode_pulse(second))
    assert block.armed == kept


def test_rejected_dwell_pulse_makes_no_copy():
    zero_taps = np.zeros((64, 2), dtype=np.int64)
    weights = np.full((16, 3, 2), 1000, dtype=np.int64)
    armed = model.Pulse(16, 0, 0, 1)
    block = model.Beamformer()
    block.take(model.encode_coefs(model.CoefficientSet(zero_taps, zero_taps)))
    block.take(model.encode_weights(weights))
    block.take(model.encode_pulse(armed))
    first, second = model.Pulse(16, 513, 0, 2, dwell=True), model.Pulse(0, 0, 0, 3, dwell=True)
    assert block.take(model.encode_pulse(first)) == [("status", model.BAD_PARAM, 2)]
    assert block.take(model.encode_pulse(second)) == []
    assert block.armed == armed

    outcome = block.window(np.zeros((16, 16, 2), dtype=np.int64), (0, 0, 0, 0), None)
    assert outcome[0] == ("status", model.LINE_DONE, 1)
    assert np.array_equal(block.active, model.identity_weights())


def rejected(sequence):
    return model.encode_pulse(model.Pulse(0, 4, 0, sequence))


def test_rejected_run_sends_one_bad_param():
    block = model.Beamformer()
    assert block.take(rejected(1)) == [("status", model.BAD_PARAM, 1)]
    for sequence, (gates, short_gates) in enumerate(((513, 0), (16, 513), (1023, 1023)), start=2):
        assert block.take(model.encode_pulse(model.Pulse(gates, short_gates, 0, sequence))) == []
    assert block.armed is None


ZERO_TAPS = np.zeros((64, 2), dtype=np.int64)
RUN_ENDS = {
    "accepted": (model.encode_pulse(model.Pulse(16, 0, 0, 9)), []),
    "replacing": (model.encode_pulse(model.Pulse(16, 0, 0, 9)), [("status", model.REPLACED, 9)]),
    "weights": (model.encode_weights(model.identity_weights()), []),
    "coefs": (model.encode_coefs(model.CoefficientSet(ZERO_TAPS, ZERO_TAPS)), []),
    "phy": (model.encode_phy(model.PhySettings()), []),
    "link_reset": (model.encode_phy(model.PhySettings(link_reset=True)), []),
    "status": (model.encode_status(), [("status", model.REPORT, None)]),
    "header_error": ([model.header(model.STATUS) ^ 1, 0x12345678], [("status", model.HEADER_ERROR, None)]),
}


@pytest.mark.parametrize("event", sorted(RUN_ENDS))
def test_run_ends_at_any_other_packet_or_header_error(event):
    words, statuses = RUN_ENDS[event]
    block = model.Beamformer()
    block.take(model.encode_coefs(model.CoefficientSet(ZERO_TAPS, ZERO_TAPS)))
    if event == "replacing":
        block.take(model.encode_pulse(model.Pulse(16, 0, 0, 8)))
    assert block.take(rejected(1) + rejected(2)) == [("status", model.BAD_PARAM, 1)]
    assert block.take(words) == statuses
    assert block.take(rejected(3) + rejected(4)) == [("status", model.BAD_PARAM, 3)]


def test_run_stays_open_through_window_and_lock_loss():
    coefs = ("desc", model.encode_coefs(model.CoefficientSet(ZERO_TAPS, ZERO_TAPS)))
    statuses = run_timeline(coefs, ("desc", model.encode_pulse(model.Pulse(16, 0, 0, 1))), ("desc", rejected(2)),
                            ("window", np.zeros((16, 16, 2), dtype=np.int64)), ("desc", rejected(3)),
                            ("reset", "lock", 0, 20), ("window", np.zeros((64, 16, 2), dtype=np.int64)),
                            ("desc", rejected(4)))
    assert statuses == [("status", model.BAD_PARAM, 2), ("status", model.LINE_DONE, 1)]


@pytest.mark.parametrize("kind", ["core", "link"])
def test_core_and_bench_link_reset_end_run(kind):
    # the testbench's link reset is made of PHY packets, which end the run like any other header
    statuses = run_timeline(("desc", model.encode_pulse(model.Pulse(32, 0, 0, 1))), ("desc", rejected(2)),
                            ("reset", kind, 8, None), ("window", np.zeros((32, 16, 2), dtype=np.int64)),
                            ("desc", rejected(3)))
    cut = [("status", model.CUT, 1)] if kind == "link" else []
    assert statuses == [("status", model.BAD_PARAM, 2)] + cut + [("status", model.BAD_PARAM, 3)]


def test_drain_may_not_fall_inside_run():
    with pytest.raises(ValueError):
        run_timeline(("desc", rejected(1)), ("drain",))


def test_disarm_makes_dwell_copy():
    block = model.Beamformer()
    weights = np.full((16, 3, 2), 1000, dtype=np.int64)
    block.take(model.encode_weights(weights))
    block.take(model.encode_pulse(model.Pulse(16, 0, 0, 7, dwell=True)))
    statuses = block.take(model.encode_weights(model.identity_weights()))
    assert statuses == [("status", model.DISARMED, 7)]
    assert block.armed is None
    assert np.array_equal(block.active, weights)


def test_after_points_into_excess_snapshots():
    zero_taps = np.zeros((64, 2), dtype=np.int64)
    records = [("desc", model.encode_coefs(model.CoefficientSet(zero_taps, zero_taps))),
               ("desc", model.encode_pulse(model.Pulse(8, 0, 0, 1))),
               ("window", np.zeros((16, 16, 2), dtype=np.int64))]
    assert run_timeline(*records, ("after", 12)) == [("status", model.LINE_DONE, 1), ("status", model.EXCESS, 1)]
    for sent in (8, 17):
        with pytest.raises(ValueError):
            run_timeline(*records, ("after", sent))


def test_stray_word_is_one_framing_error():
    zero_taps = np.zeros((64, 2), dtype=np.int64)
    records = [("desc", model.encode_coefs(model.CoefficientSet(zero_taps, zero_taps))),
               ("desc", model.encode_pulse(model.Pulse(8, 0, 0, 1)))]
    window = ("window", np.zeros((10, 16, 2), dtype=np.int64))
    assert run_timeline(*records, ("stray", 8, 2, 0), window) == [
        ("status", model.LINE_DONE, 1), ("status", model.EXCESS, 1), ("status", model.FRAMING, None)]
    assert model.parse_records("stray 8 2 0\n") == [("stray", 8, 2, 0)]
    for stray in (("stray", 7, 0, 0), ("stray", 10, 0, 0), ("stray", 8, 4, 0), ("stray", 8, 0, 12)):
        with pytest.raises(ValueError):
            run_timeline(*records, stray, window)
    with pytest.raises(ValueError):
        run_timeline(*records, ("skew", (0, 3, 0, 0)), ("stray", 8, 0, 0), window)


def test_ready_modes_are_checked():
    assert model.parse_records("ready held\nuneven\ndrain\n") == [("ready", "held"), ("uneven",), ("drain",)]
    assert model.format_records([("drain",)]) == "drain\n"
    with pytest.raises(ValueError):
        model.parse_records("ready sometimes\n")


def test_skew_outcomes():
    assert model.skew_outcome((0, 3, 8, 5)) == "absorbed"
    assert model.skew_outcome((0, 5, 10, 15)) == "framing"
    with pytest.raises(ValueError):
        model.skew_outcome((0, 0, 0, 20))


def test_case_files_are_current(tmp_path):
    written = make_cases.write_cases(tmp_path)
    assert sorted(path.name for path in written) == sorted(path.name for path in CASES.glob("*.case"))
    for path in written:
        assert path.read_bytes() == (CASES / path.name).read_bytes(), path.name


@pytest.mark.parametrize("name", sorted(path.stem for path in CASES.glob("*.case")))
def test_case_expectations_follow_from_inputs(name):
    text = (CASES / f"{name}.case").read_text()
    assert text.startswith("# written by model/make_cases.py\n")
    assert model.format_records(model.execute(model.parse_records(text))) == text
