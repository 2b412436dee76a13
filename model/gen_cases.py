#!/usr/bin/env python3
"""Writes the test vectors in tests/cases/ from the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import keq_model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Micro-reflections at half-symbol spacing: delay in samples and complex gain.
# Together they are 22.5 dB below the main path.
CABLE_ECHOES = ((-1, 0.03 * np.exp(-1.2j)), (3, 0.06 * np.exp(0.7j)), (8, -0.03j), (19, 0.015))


def raised_cosine(rolloff, span=16):
    t = np.arange(-2 * span, 2 * span + 1) / 2.0
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    safe = np.where(np.abs(denominator) < 1e-9, 1.0, denominator)
    pulse = np.sinc(t) * np.cos(np.pi * rolloff * t) / safe
    edge = np.abs(denominator) < 1e-9
    pulse[edge] = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    return pulse


def make_stream(blocks, qam256=True, snr_db=36.0, echoes=CABLE_ECHOES, offset=1e-4,
                level=None, seed=1, phase=None, burst=None):
    """Samples at two per symbol, symbols on the even samples.

    offset is the carrier offset in cycles per symbol and snr_db the symbol
    energy over the noise. level is the sample value of one slicer step, so
    the default puts the constellation on the slicer levels with the
    centre-tap start. burst is (first sample, samples, snr_db) of a stretch
    of extra noise on top.
    """
    rng = np.random.default_rng(seed)
    top = 15 if qam256 else 7
    if level is None:
        level = 64.0 if qam256 else 128.0
    count = blocks * 64 + 64
    levels = np.arange(-top, top + 1, 2)
    symbols = rng.choice(levels, count) + 1j * rng.choice(levels, count)

    # pulse shaping at two samples per symbol
    upsampled = np.zeros(2 * count, dtype=complex)
    upsampled[0::2] = symbols
    pulse = raised_cosine(0.12 if qam256 else 0.18)
    signal = np.convolve(upsampled, pulse)[len(pulse) // 2:][:2 * count]

    # channel, carrier offset and noise
    received = signal.copy()
    for delay, gain in echoes:
        shifted = np.zeros_like(signal)
        if delay >= 0:
            shifted[delay:] = signal[:len(signal) - delay]
        else:
            shifted[:delay] = signal[-delay:]
        received += gain * shifted
    n = np.arange(2 * count)
    start = rng.uniform() if phase is None else phase
    received *= np.exp(2j * np.pi * (offset / 2.0 * n + start))
    power = np.mean(np.abs(symbols) ** 2)
    sigma = np.sqrt(power / 10 ** (snr_db / 10.0) / 2.0)
    received += sigma * (rng.standard_normal(2 * count) + 1j * rng.standard_normal(2 * count))

    # noise burst, drawn last so that the rest of the stream stays as without it
    if burst is not None:
        first, length, burst_snr_db = burst
        burst_sigma = np.sqrt(power / 10 ** (burst_snr_db / 10.0) / 2.0)
        received[first:first + length] += burst_sigma * (rng.standard_normal(length)
                                                         + 1j * rng.standard_normal(length))

    received = received[:blocks * 128] * level
    samples_re = np.clip(np.round(received.real), -2048, 2047).astype(np.int64)
    samples_im = np.clip(np.round(received.imag), -2048, 2047).astype(np.int64)
    return samples_re, samples_im, symbols


# Case list: stream settings, register fields that differ from reset, stop point

STRONG_ECHOES = ((-1, 0.05 * np.exp(-1.2j)), (3, 0.10 * np.exp(0.7j)), (8, -0.05j), (19, 0.025))

QAM64_FIELDS = {"qam256": 0, "cma_radius": 7424, "lock_thresh": 1792, "unlock_thresh": 2048}

# Shifts at the ends of their range, to reach the saturation of taps, coefficients and loops
EXTREME_FIELDS = {"err_mode": 2, "eq_step": 0, "dfe_step": 8, "kp_shift": 0, "ki_shift": 0}

# Fields written in mid-stream and then reset. The first thresholds sit next to the metrics of
# blocks 2 and 4 and the second ones next to that of block 7, so that a metric one too high
# changes the lock flag. The decision-feedback step changes at both slots while the errors are
# decision-directed.
RETUNE_FIELDS = {"err_mode": 2, "lock_thresh": 1436, "unlock_thresh": 1440}
RETUNE_CHANGES = {
    7: {"err_mode": 0, "eq_step": 3, "dfe_step": 16, "kp_shift": 4, "ki_shift": 5, "lock_thresh": 1024,
        "unlock_thresh": 1479},
    13: keq_model.default_config(),
}

# Noise at 10 dB over the symbols of block 3 (samples 320 to 447), two blocks after the lock
LOCK_LOSS_BURST = (320, 128, 10.0)

CASES = {
    "workload": dict(stream=dict(blocks=80, seed=17), config={}),
    "qam64": dict(stream=dict(blocks=40, seed=16, qam256=False, snr_db=30.0, echoes=STRONG_ECHOES,
                              offset=2e-4),
                  config=QAM64_FIELDS),
    "short": dict(stream=dict(blocks=8, seed=53), config={}),
    "forced": dict(stream=dict(blocks=6, seed=22), config={"err_mode": 2}),
    "forced_cm": dict(stream=dict(blocks=6, seed=23), config={"err_mode": 1}),
    "frozen": dict(stream=dict(blocks=6, seed=24), config={"err_mode": 2, "eq_freeze": 1}),
    "extreme": dict(stream=dict(blocks=6, seed=25), config=EXTREME_FIELDS),
    "overload": dict(stream=dict(blocks=6, seed=26, level=150.0), config={}),
    "resume": dict(stream=dict(blocks=16, seed=18), config={}, stop=(10 * 128 + 60, 38)),
    "retune": dict(stream=dict(blocks=20, seed=27), config=RETUNE_FIELDS, changes=RETUNE_CHANGES),
    "lock_loss": dict(stream=dict(blocks=7, seed=47, burst=LOCK_LOSS_BURST), config={}),
}


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return [format(int(v) & mask, "0{}X".format(digits)) for v in values]


def write_file(path, header, lines):
    path.write_text("// " + header + "\n" + "\n".join(lines) + "\n")


def generate(name, spec, directory):
    samples_re, samples_im, _ = make_stream(**spec["stream"])
    stop_at, discarded = spec.get("stop", (0, 0))
    keep = np.ones(len(samples_re), dtype=bool)
    keep[stop_at:stop_at + discarded] = False
    config = keq_model.default_config()
    config.update(spec["config"])

    changes = spec.get("changes", {})

    keq_model.COUNTER.overflows = 0
    result = keq_model.run(samples_re[keep], samples_im[keep], config, changes=changes)
    if keq_model.COUNTER.overflows:
        raise RuntimeError("case {} reaches a butterfly overflow".format(name))

    soft = result["soft"]
    status = result["status"]
    settings = ", ".join(
        "{}={}".format(key, "STRONG_ECHOES" if key == "echoes" else value)
        for key, value in spec["stream"].items()
    )
    header = "written by python3 model/gen_cases.py {} (stream {}), model run from a core reset".format(
        name, settings
    )
    directory.mkdir(parents=True, exist_ok=True)
    write_file(directory / "samples.hex", header,
               [format(((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF), "06X")
                for i, q in zip(samples_re, samples_im)])
    write_file(directory / "expected.hex", header,
               [format(((q & 0x3FF) << 10) | (i & 0x3FF), "05X") for i, q in soft])
    write_file(directory / "status.hex", header,
               [format((int(s["dd_mode"]) << 17) | (int(s["locked"]) << 16) | s["metric"], "05X")
                for s in status])
    params = [config[field] for field in keq_model.FIELDS]
    params += [len(samples_re), len(soft), len(status), stop_at, discarded]

    # each change: its slot, then every field from that slot on
    fields = dict(config)
    for slot in sorted(changes):
        fields.update(changes[slot])
        params += [slot] + [fields[field] for field in keq_model.FIELDS]
    write_file(directory / "config.hex", header, hex_lines(params, 8))
    locked_from = next((k for k, s in enumerate(status) if s["locked"]), None)
    return len(samples_re), len(soft), locked_from


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    for name in args.cases:
        samples, symbols, locked_from = generate(name, CASES[name], args.out / name)
        print("{:10s} {:6d} samples {:6d} symbols  locked from block {}".format(
            name, samples, symbols, locked_from))


if __name__ == "__main__":
    main()
