"""Tests of the reference model."""

import re
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import keq_model as km  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def complex_ints(rng, count, bits):
    top = 1 << (bits - 1)
    return rng.integers(-top, top, count), rng.integers(-top, top, count)


def odd_frame_transform(ee):
    frame = np.zeros(256, dtype=complex)
    frame[129::2] = ee
    return np.fft.fft(frame) / 64


# Configuration in one place

def test_defaults_match_field_table():
    text = (ROOT / "doc" / "arithmetic.rst").read_text()
    table = text[text.index("Register fields used by the datapath"):]
    for field, value in km.default_config().items():
        row = re.search(r"^{}\s+\d+\s+(\d+)\s".format(field), table, re.M)
        assert row, field
        assert int(row.group(1)) == value, field
    assert 8 <= km.DFE_TAPS <= 20


# Transforms

def test_forward_matches_numpy():
    rng = np.random.default_rng(1)
    for _ in range(20):
        re_part, im_part = complex_ints(rng, 256, 12)
        x = (re_part + 1j * im_part) * 16
        out_re, out_im = km.fft_forward(re_part << 4, im_part << 4)
        error = out_re + 1j * out_im - np.fft.fft(x) / 256
        assert np.max(np.abs(error)) < 3


def test_inverse_matches_numpy():
    rng = np.random.default_rng(2)
    for _ in range(20):
        re_part, im_part = complex_ints(rng, 256, 7)
        out_re, out_im = km.fft_inverse(re_part, im_part)
        expected = np.fft.ifft(re_part + 1j * im_part) * 256
        error = out_re + 1j * out_im - expected
        assert np.max(np.abs(error)) < 16
        assert np.sqrt(np.mean(np.abs(error) ** 2)) < 4


def test_round_trip_returns_samples():
    rng = np.random.default_rng(3)
    re_part, im_part = complex_ints(rng, 256, 11)
    spectrum = km.fft_forward(re_part << 4, im_part << 4)
    out_re, out_im = km.fft_inverse(*spectrum)

    # the forward rounding of about one spectrum step comes back 256 times larger
    error = np.concatenate([out_re - (re_part << 4), out_im - (im_part << 4)])
    assert np.max(np.abs(error)) <= 64
    assert np.sqrt(np.mean(error ** 2)) < 10


def test_error_transform_matches_direct_fft():
    rng = np.random.default_rng(4)
    for bits in (8, 12, 15):
        ee_re, ee_im = complex_ints(rng, 64, bits)
        frame = np.zeros(256, dtype=complex)
        frame[128::2] = ee_re + 1j * ee_im
        direct = np.fft.fft(frame) / 64

        before = km.COUNTER.butterflies
        e_re, e_im = km.error_transform(ee_re, ee_im)
        assert km.COUNTER.butterflies - before == 96
        assert np.max(np.abs(e_re + 1j * e_im - direct)) < 3


def test_odd_phase_shortcut_fails():
    rng = np.random.default_rng(5)
    ee_re, ee_im = complex_ints(rng, 64, 12)
    shortcut_re, shortcut_im = km.error_transform(ee_re, ee_im)
    shortcut = shortcut_re + 1j * shortcut_im
    direct = odd_frame_transform(ee_re + 1j * ee_im)

    # the shortcut is off by the twiddle exp(-j 2 pi b / 256) in every bin
    turn = np.abs(np.angle(shortcut * np.conj(direct)))
    assert turn[128] == pytest.approx(np.pi, abs=0.05)
    assert 0.45 < np.mean(turn > np.pi / 2) < 0.55
    twiddle = np.exp(-2j * np.pi * np.arange(256) / 256)
    assert np.max(np.abs(shortcut * twiddle - direct)) < 3


def test_odd_phase_adaptation_diverges():
    # Independent symbols at every sample excite every bin, so the bins whose
    # gradient the shortcut turns by more than 90 degrees show up in the metric.
    rng = np.random.default_rng(6)
    count = 128 * 30
    levels = np.arange(-15, 16, 2)
    symbols = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    received = symbols + 0.03 * np.roll(symbols, 3) + 0.03j * np.roll(symbols, -2)
    received = received * 64 + 4 * rng.standard_normal(count)
    samples_re = np.round(received.real).astype(np.int64)
    samples_im = np.round(received.imag).astype(np.int64)

    final = {}
    for phase in (0, 1):
        equalizer = km.Equalizer()
        equalizer.decimation_phase = phase
        status = km.run(samples_re, samples_im, {"err_mode": 2, "eq_step": 2}, equalizer)["status"]
        metrics = [block["metric"] for block in status]
        final[phase] = np.mean(metrics[-5:])
        start = np.mean(metrics[1:4])
        if phase == 0:
            assert final[phase] < 0.6 * start
        else:
            assert final[phase] > 1.1 * start
    assert final[1] > 2 * final[0]


# Slot rules after reset

def test_centre_tap_gives_pure_delay():
    rng = np.random.default_rng(7)
    samples_re, samples_im = complex_ints(rng, 3 * 128, 11)
    equalizer = km.Equalizer()
    cfg = dict(km.default_config(), eq_freeze=1)
    for k in range(3):
        equalizer.slot(samples_re[128 * k:128 * k + 128], samples_im[128 * k:128 * k + 128], cfg)

        # output 128 + n of block k is sample 128k - 64 + n, old half of block 0 zero
        out_re, out_im = equalizer.previous_y
        source = 128 * k - 64 + np.arange(128)
        want_re = np.where(source >= 0, samples_re[source] << 4, 0)
        want_im = np.where(source >= 0, samples_im[source] << 4, 0)
        error = np.concatenate([out_re - want_re, out_im - want_im])
        assert np.max(np.abs(error)) <= 64
        assert np.sqrt(np.mean(error ** 2)) < 10


def test_slot_rules():
    stream_re, stream_im, _ = gen_cases.make_stream(5, seed=8)
    equalizer = km.Equalizer()
    cfg = km.default_config()
    w_re, w_im = km.centre_tap()
    results = []
    for k in range(5):
        results.append(equalizer.slot(stream_re[128 * k:128 * k + 128], stream_im[128 * k:128 * k + 128], cfg))
        held = np.array_equal(equalizer.bin_unit.w_re, w_re) and np.array_equal(equalizer.bin_unit.w_im, w_im)
        assert held == (k < 2)

    # no back end in slot 0, then block k - 1 in slot k
    assert results[0] is None
    assert all(len(result["soft"]) == 64 for result in results[1:])
    assert results[1]["soft"][:32] == [(0, 0)] * 32

    frozen = dict(cfg, eq_freeze=1)
    equalizer = km.Equalizer()
    for k in range(5):
        equalizer.slot(stream_re[128 * k:128 * k + 128], stream_im[128 * k:128 * k + 128], frozen)
    assert np.array_equal(equalizer.bin_unit.w_re, w_re)


def test_symbol_count():
    stream_re, stream_im, _ = gen_cases.make_stream(5, seed=9)
    for samples in (0, 127, 128, 255, 256, 5 * 128 - 1, 5 * 128):
        result = km.run(stream_re[:samples], stream_im[:samples])
        assert len(result["soft"]) == 64 * max(0, samples // 128 - 1)


# Field changes in mid-stream

def test_field_changes_apply_from_their_slot():
    stream_re, stream_im, _ = gen_cases.make_stream(6, seed=10)
    change = {"err_mode": 2, "eq_step": 3, "dfe_step": 16, "kp_shift": 5}
    plain = km.run(stream_re, stream_im)
    changed = km.run(stream_re, stream_im, changes={3: change})

    equalizer = km.Equalizer()
    cfg = km.default_config()
    soft = []
    for k in range(6):
        if k == 3:
            cfg = dict(cfg, **change)
        result = equalizer.slot(stream_re[128 * k:128 * k + 128], stream_im[128 * k:128 * k + 128], cfg)
        if result is not None:
            soft.extend(result["soft"])
    assert changed["soft"] == soft

    # slot 3 handles block 2, the first with the new fields
    assert changed["soft"][:128] == plain["soft"][:128]
    assert changed["soft"][128:192] != plain["soft"][128:192]
    assert [block["dd_mode"] for block in changed["status"]] == [False, False, True, True, True]


def test_retune_case_shows_each_change_and_lock_edge():
    spec = gen_cases.CASES["retune"]
    stream_re, stream_im, _ = gen_cases.make_stream(**spec["stream"])
    changes = spec["changes"]
    result = km.run(stream_re, stream_im, spec["config"], changes=changes)
    status = result["status"]
    assert changes[max(changes)] == km.default_config()

    # taken a slot early or late, each change alters the symbols of its first block
    for slot in changes:
        for moved in (slot - 1, slot + 1):
            other = {moved if s == slot else s: fields for s, fields in changes.items()}
            soft = km.run(stream_re, stream_im, spec["config"], changes=other)["soft"]
            first = 64 * (min(slot, moved) - 1)
            assert soft[first:first + 64] != result["soft"][first:first + 64], (slot, moved)

    # block k is judged with the fields of slot k + 1; a metric one higher changes the flag
    cfg = dict(km.default_config(), **spec["config"])
    locked = False
    lock_edges = 0
    holds = 0
    for k, block in enumerate(status):
        cfg = dict(cfg, **changes.get(k + 1, {}))
        if not locked and block["locked"] and block["metric"] == cfg["lock_thresh"] - 1:
            lock_edges += 1
        if locked and block["locked"] and block["metric"] == cfg["unlock_thresh"]:
            holds += 1
        locked = block["locked"]
    assert lock_edges >= 1 and holds >= 2

    # decision-directed on both sides of every change
    for slot in changes:
        assert status[slot - 2]["dd_mode"] and status[slot - 1]["dd_mode"]


# Convergence

def symbol_errors(decisions, symbols, blocks, step):
    # block k holds symbols 64k - 32 to 64k + 31; a blind start may settle on any quarter turn
    sent = np.concatenate([symbols[64 * k - 32:64 * k + 32] for k in blocks])
    got = np.concatenate([decisions[64 * k:64 * k + 64] for k in blocks]) / step
    return min(np.count_nonzero(got != sent * turn) for turn in (1, 1j, -1, -1j))


@pytest.mark.parametrize(
    "qam256, blocks, stream, fields",
    [
        (True, 80, dict(seed=31), {}),
        (False, 40, dict(seed=32, qam256=False, snr_db=30.0, echoes=gen_cases.STRONG_ECHOES, offset=2e-4),
         gen_cases.QAM64_FIELDS),
    ],
)
def test_convergence_reaches_lock(qam256, blocks, stream, fields):
    stream_re, stream_im, symbols = gen_cases.make_stream(blocks, **stream)
    result = km.run(stream_re, stream_im, fields)
    status = result["status"]
    cfg = km.default_config()
    cfg.update(fields)

    assert not status[0]["locked"]
    assert all(block["locked"] and block["dd_mode"] for block in status[-10:])
    assert all(block["metric"] < cfg["lock_thresh"] // 2 for block in status[-5:])

    decisions = np.array([re_part + 1j * im_part for re_part, im_part in result["decisions"]])
    last = range(len(status) - 10, len(status))
    assert symbol_errors(decisions, symbols, last, 1024 if qam256 else 2048) == 0


# Committed vectors

def test_vectors_are_current(tmp_path):
    for name, spec in gen_cases.CASES.items():
        gen_cases.generate(name, spec, tmp_path / name)
        for path in sorted((tmp_path / name).iterdir()):
            committed = ROOT / "tests" / "cases" / name / path.name
            assert committed.read_text() == path.read_text(), committed


# STATUS.lock_lost

def test_lock_lost_row_matches_register_table():
    text = (ROOT / "doc" / "registers.rst").read_text()
    row = re.search(r"^0x18\s+STATUS\s+lock_lost\s+(\d+)\s+(\S+)\s+(\d+)\s", text, re.M)
    assert row
    assert int(row.group(1)) == km.LOCK_LOST_BIT
    assert row.group(2) == "RW1C" and row.group(3) == "0"


def test_lock_lost_sets_on_every_fall():
    locked = [0, 0, 1, 1, 0, 0, 1, 1, 1, 0, 1]
    assert km.lock_lost_trace(locked) == [False] * 4 + [True] * 7

    # a rise or a steady flag sets nothing
    assert not any(km.lock_lost_trace([0, 1, 1, 1, 1]))
    assert not any(km.lock_lost_trace([1, 1, 1, 1, 1]))
    assert not any(km.lock_lost_trace([0, 0, 0, 1, 1]))


def test_lock_lost_clear_needs_bit_3_and_strobe_0():
    locked = [1, 0, 0, 0, 0]
    keeping = [(0x0000_0008, 0b1110), (0xFFFF_FFF7, 0b1111), (0x0000_0008, 0b0000), (0x0000_0007, 0b0001)]
    for data, strobe in keeping:
        trace = km.lock_lost_trace(locked, writes={3: (data, strobe)})
        assert trace == [False, True, True, True, True], (data, strobe)
    for data, strobe in [(0x0000_0008, 0b0001), (0xFFFF_FFFF, 0b1111), (0x0000_000F, 0b1101)]:
        trace = km.lock_lost_trace(locked, writes={3: (data, strobe)})
        assert trace == [False, True, True, False, False], (data, strobe)


def test_lock_lost_fall_wins_over_clear_on_one_edge():
    # falls at edge 4; clears taking effect from edge 2 to edge 6
    locked = [1, 1, 1, 1, 0, 0, 0, 0]
    after = {}
    for edge in range(2, 7):
        after[edge] = km.lock_lost_trace(locked, writes={edge: (0x8, 0x1)})[-1]
    assert after == {2: True, 3: True, 4: True, 5: False, 6: False}

    # a second fall after a clear sets the bit again
    locked = [1, 0, 0, 1, 1, 0, 0]
    assert km.lock_lost_trace(locked, writes={2: (0x8, 0x1)}) == [False, True, False, False, False, True, True]


def test_lock_lost_reads_follow_the_edge_order():
    # The read accepted on the setting edge shows locked at 0 and lock_lost still at 0.
    locked = [1, 1, 1, 0, 0, 0]
    trace = km.lock_lost_trace(locked)
    reads = [km.status_read(locked, trace, n) for n in range(len(locked))]
    assert reads == [0b0001, 0b0001, 0b0001, 0b0000, 0b1000, 0b1000]

    # AW, W and AR accepted on edge 4 put the write on edge 5, so the read shows the bit set, as does a
    # read on edge 5 itself; a read on edge 6 shows it clear.
    locked = [1, 1, 0, 0, 0, 0, 0, 0]
    trace = km.lock_lost_trace(locked, writes={5: (0x8, 0x1)})
    assert [km.status_read(locked, trace, n) >> km.LOCK_LOST_BIT for n in (4, 5, 6)] == [1, 1, 0]


def test_configuration_reset_clears_lock_lost_and_never_sets_it():
    # Set, then the reset on edges 4 to 6 while the core stays locked. The synchronized flag reads 0
    # through the reset and rises two edges after it.
    locked = [1, 1, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1]
    trace = km.lock_lost_trace(locked, resets=(4, 5, 6))
    assert trace == [False, False, True, True] + [False] * 8

    # a reset with the flag high up to its first edge sets nothing either
    locked = [1, 1, 1, 0, 0, 0, 1, 1]
    assert not any(km.lock_lost_trace(locked, resets=(3, 4)))


def test_lock_loss_case_loses_lock_once_and_locks_again():
    spec = gen_cases.CASES["lock_loss"]
    stream_re, stream_im, _ = gen_cases.make_stream(**spec["stream"])
    status = km.run(stream_re, stream_im, spec["config"])["status"]
    locked = [block["locked"] for block in status]
    first, length, _ = spec["stream"]["burst"]

    # locked before the burst, unlocked by the block that holds it, locked again at the end
    fall = next(k for k in range(1, len(locked)) if locked[k - 1] and not locked[k])
    assert any(locked[:fall]) and locked[-1]
    assert 128 * fall - 64 <= first and first + length <= 128 * fall + 64
    assert sum(1 for k in range(1, len(locked)) if locked[k - 1] and not locked[k]) == 1

    # One status per block: lock_lost holds from the fall on, and a clear after it stays clear through the
    # lock that follows.
    trace = km.lock_lost_trace(locked)
    assert trace == [k >= fall for k in range(len(locked))]
    cleared = km.lock_lost_trace(locked, writes={fall + 1: (0x8, 0xF)})
    assert not any(cleared[fall + 1:])

    # the same stream without the burst stays locked
    quiet = dict(spec["stream"], burst=None)
    stream_re, stream_im, _ = gen_cases.make_stream(**quiet)
    status = km.run(stream_re, stream_im, spec["config"])["status"]
    assert all(block["locked"] for block in status[fall - 1:])
