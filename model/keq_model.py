"""Bit-accurate reference model of the Karisimbi-EQ datapath."""

import re
from pathlib import Path

import numpy as np

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "keq_pkg.sv"

FIELDS = (
    "qam256",
    "err_mode",
    "eq_freeze",
    "eq_step",
    "dfe_step",
    "kp_shift",
    "ki_shift",
    "cma_radius",
    "lock_thresh",
    "unlock_thresh",
)


def read_package(path=PACKAGE_FILE):
    values = {}
    pattern = re.compile(r"^\s*localparam\s+[^=]*?(\w+)\s*=\s*([^;]+);")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        name, text = match.groups()
        text = text.strip().replace("_", "")
        sized = re.fullmatch(r"(\d+)?'([bdh])([0-9a-fA-F]+)", text)
        if sized:
            base = {"b": 2, "d": 10, "h": 16}[sized.group(2)]
            values[name] = int(sized.group(3), base)
        elif re.fullmatch(r"-?\d+", text):
            values[name] = int(text)
    return values


PACKAGE = read_package()
DFE_TAPS = PACKAGE["DFE_TAPS"]


def default_config():
    return {field: PACKAGE["DEF_" + field.upper()] for field in FIELDS}


# Integer helpers, for Python ints and int64 arrays alike

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return low if value < low else high if value > high else value


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# Twiddle table

_angle = 2.0 * np.pi * np.arange(256) / 256.0
TW_C = np.floor(16384.0 * np.cos(_angle) + 0.5).astype(np.int64)
TW_S = -np.floor(16384.0 * np.sin(_angle) + 0.5).astype(np.int64)
COS = [int(v) for v in TW_C]
SIN = [int(-v) for v in TW_S]


def twmul(re, im, c, d):
    return sat(rnd(re * c - im * d, 14), 16), sat(rnd(re * d + im * c, 14), 16)


def digit_reverse(position, digits):
    result = 0
    for _ in range(digits):
        result = (result << 2) | (position & 3)
        position >>= 2
    return result


class Counter:
    """Butterflies run and scaled butterfly outputs that did not fit 16 bits."""

    def __init__(self):
        self.butterflies = 0
        self.overflows = 0


COUNTER = Counter()


# Radix-4 butterflies on int64 arrays

def _forward_butterfly(re, im, positions, exponents):
    a_re = [re[p] for p in positions]
    a_im = [im[p] for p in positions]
    t0 = (a_re[0] + a_re[2], a_im[0] + a_im[2])
    t1 = (a_re[0] - a_re[2], a_im[0] - a_im[2])
    t2 = (a_re[1] + a_re[3], a_im[1] + a_im[3])
    t3 = (a_re[1] - a_re[3], a_im[1] - a_im[3])
    y = (
        (t0[0] + t2[0], t0[1] + t2[1]),
        (t1[0] + t3[1], t1[1] - t3[0]),
        (t0[0] - t2[0], t0[1] - t2[1]),
        (t1[0] - t3[1], t1[1] + t3[0]),
    )
    for q in range(4):
        scaled_re = rnd(y[q][0], 2)
        scaled_im = rnd(y[q][1], 2)

        # The scaled sum fits 16 bits for any real input. Count the corner
        # cases so that no test vector depends on what happens there.
        COUNTER.overflows += int(np.count_nonzero(wrap(scaled_re, 16) != scaled_re))
        COUNTER.overflows += int(np.count_nonzero(wrap(scaled_im, 16) != scaled_im))
        scaled_re = wrap(scaled_re, 16)
        scaled_im = wrap(scaled_im, 16)

        e = exponents[q]
        re[positions[q]], im[positions[q]] = twmul(scaled_re, scaled_im, TW_C[e], TW_S[e])
    COUNTER.butterflies += len(positions[0])


def _inverse_butterfly(re, im, positions, exponents):
    a_re = []
    a_im = []
    for q in range(4):
        e = exponents[q]
        part_re, part_im = twmul(re[positions[q]], im[positions[q]], TW_C[e], -TW_S[e])
        a_re.append(part_re)
        a_im.append(part_im)
    t0 = (a_re[0] + a_re[2], a_im[0] + a_im[2])
    t1 = (a_re[0] - a_re[2], a_im[0] - a_im[2])
    t2 = (a_re[1] + a_re[3], a_im[1] + a_im[3])
    t3 = (a_re[1] - a_re[3], a_im[1] - a_im[3])
    y = (
        (t0[0] + t2[0], t0[1] + t2[1]),
        (t1[0] - t3[1], t1[1] + t3[0]),
        (t0[0] - t2[0], t0[1] - t2[1]),
        (t1[0] + t3[1], t1[1] - t3[0]),
    )
    for q in range(4):
        re[positions[q]] = sat(y[q][0], 16)
        im[positions[q]] = sat(y[q][1], 16)
    COUNTER.butterflies += len(positions[0])


def _forward_stages(points):
    stages = []
    count = {256: 4, 64: 3}[points]
    span = points // 4
    for s in range(count):
        groups = np.arange(4 ** s)
        j = np.arange(span)
        base = (groups[:, None] * 4 * span + j[None, :]).ravel()
        jj = np.tile(j, len(groups))
        step = 256 // points
        positions = [base + q * span for q in range(4)]
        exponents = [(step * q * jj * 4 ** s) % 256 for q in range(4)]
        stages.append((positions, exponents))
        span //= 4
    return stages


def _inverse_stages():
    stages = []
    for s in range(4):
        span = 4 ** s
        groups = np.arange(256 // (4 * span))
        j = np.arange(span)
        base = (groups[:, None] * 4 * span + j[None, :]).ravel()
        jj = np.tile(j, len(groups))
        positions = [base + q * span for q in range(4)]
        exponents = [(q * jj * 64 // span) % 256 for q in range(4)]
        stages.append((positions, exponents))
    return stages


FORWARD_256 = _forward_stages(256)
FORWARD_64 = _forward_stages(64)
INVERSE_256 = _inverse_stages()
REVERSE_256 = np.array([digit_reverse(p, 4) for p in range(256)])
REVERSE_64 = np.array([digit_reverse(p, 3) for p in range(64)])


def fft_forward(re, im, points=256):
    """Forward transform, natural order in and out (bin b at index b)."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    for positions, exponents in (FORWARD_256 if points == 256 else FORWARD_64):
        _forward_butterfly(re, im, positions, exponents)
    order = REVERSE_256 if points == 256 else REVERSE_64

    # position p holds bin digitrev(p), so bin b is read from position digitrev(b)
    return re[order], im[order]


def fft_inverse(re, im):
    """Inverse transform of a spectrum in bin order, natural time order out."""
    work_re = np.empty(256, dtype=np.int64)
    work_im = np.empty(256, dtype=np.int64)
    work_re[REVERSE_256] = np.asarray(re, dtype=np.int64)
    work_im[REVERSE_256] = np.asarray(im, dtype=np.int64)
    for positions, exponents in INVERSE_256:
        _inverse_butterfly(work_re, work_im, positions, exponents)
    return work_re, work_im


def error_transform(ee_re, ee_im):
    """Transform of the 256-point frame holding ee[i] at 128 + 2i."""
    ee_re = np.asarray(ee_re, dtype=np.int64)
    ee_im = np.asarray(ee_im, dtype=np.int64)
    two_i = 2 * np.arange(64)
    pt_re, pt_im = twmul(ee_re, ee_im, TW_C[two_i], TW_S[two_i])
    even_re, even_im = fft_forward(ee_re, ee_im, points=64)
    odd_re, odd_im = fft_forward(pt_re, pt_im, points=64)
    f_re = np.empty(128, dtype=np.int64)
    f_im = np.empty(128, dtype=np.int64)
    f_re[0::2], f_im[0::2] = even_re, even_im
    f_re[1::2], f_im[1::2] = odd_re, odd_im
    bins = np.arange(256)
    e_re = f_re[bins % 128].copy()
    e_im = f_im[bins % 128].copy()
    e_re[1::2] = sat(-e_re[1::2], 16)
    e_im[1::2] = sat(-e_im[1::2], 16)
    return e_re, e_im


def centre_tap():
    phase = np.arange(256) % 4
    one = 1 << 22
    w_re = np.select([phase == 0, phase == 2], [one, -one], 0).astype(np.int64)
    w_im = np.select([phase == 1, phase == 3], [-one, one], 0).astype(np.int64)
    return w_re, w_im


class BinUnit:
    def __init__(self):
        self.w_re, self.w_im = centre_tap()
        zeros = np.zeros(256, dtype=np.int64)
        self.spectra = [(zeros.copy(), zeros.copy()), (zeros.copy(), zeros.copy())]

    def run(self, x_re, x_im, e_re, e_im, update, eq_step, area):
        old_re, old_im = self.spectra[area]
        if update:
            g_re = old_re * e_re + old_im * e_im
            g_im = old_re * e_im - old_im * e_re
            self.w_re = sat(self.w_re - rnd(g_re, eq_step), 24)
            self.w_im = sat(self.w_im - rnd(g_im, eq_step), 24)
        y_re = sat(rnd(x_re * self.w_re - x_im * self.w_im, 22), 16)
        y_im = sat(rnd(x_re * self.w_im + x_im * self.w_re, 22), 16)
        self.spectra[area] = (np.array(x_re), np.array(x_im))
        return y_re, y_im


def slice_level(value, step, top):
    level = 2 * (value // (2 * step)) + 1
    return max(-top, min(top, level)) * step


class BackEnd:
    def __init__(self, taps=DFE_TAPS):
        # Phase, frequency and taps also start at zero after a core reset.
        self.taps = taps
        self.phi = 0
        self.freq = 0
        self.d_re = [0] * taps
        self.d_im = [0] * taps
        self.past_re = [0] * taps
        self.past_im = [0] * taps

        # Loop update of the previous symbol. It is applied after the current
        # symbol has used the state, and it carries over block boundaries.
        self.pending = None
        self.locked = False

    def _apply(self, pending):
        dfreq, dphi, dd, e_re, e_im, past_re, past_im, dfe_step = pending
        self.freq = wrap(self.freq + dfreq, 24)
        self.phi = (self.phi + self.freq + dphi) & 0xFFFFFF
        if dd:
            for t in range(self.taps):
                g_re = e_re * past_re[t] + e_im * past_im[t]
                g_im = e_im * past_re[t] - e_re * past_im[t]
                self.d_re[t] = sat(self.d_re[t] + rnd(g_re, dfe_step), 16)
                self.d_im[t] = sat(self.d_im[t] + rnd(g_im, dfe_step), 16)

    def run_block(self, y_re, y_im, cfg):
        step, top = (1024, 15) if cfg["qam256"] else (2048, 7)
        mode = cfg["err_mode"]
        dd = mode == 2 or (mode != 1 and self.locked)
        radius = cfg["cma_radius"]
        soft = []
        decisions = []
        ee_re = []
        ee_im = []
        metric_sum = 0

        for n in range(len(y_re)):
            yr = int(y_re[n])
            yi = int(y_im[n])

            # derotation
            p = self.phi >> 16
            c = COS[p]
            s = SIN[p]
            zr = sat(rnd(yr * c + yi * s, 14), 16)
            zi = sat(rnd(yi * c - yr * s, 14), 16)

            # decision feedback
            fr = 0
            fi = 0
            for t in range(self.taps):
                fr += self.d_re[t] * self.past_re[t] - self.d_im[t] * self.past_im[t]
                fi += self.d_re[t] * self.past_im[t] + self.d_im[t] * self.past_re[t]
            vr = sat(zr - rnd(fr, 15), 16)
            vi = sat(zi - rnd(fi, 15), 16)

            # slicer and errors
            ar = slice_level(vr, step, top)
            ai = slice_level(vi, step, top)
            dd_re = sat(vr - ar, 16)
            dd_im = sat(vi - ai, 16)
            metric_sum += abs(dd_re) + abs(dd_im)
            if dd:
                er, ei = dd_re, dd_im
            else:
                m = (vr * vr + vi * vi) >> 15
                er = sat(rnd(vr * (m - radius), 15), 16)
                ei = sat(rnd(vi * (m - radius), 15), 16)

            soft.append((sat(rnd(vr, 6), 10), sat(rnd(vi, 6), 10)))
            decisions.append((ar, ai))
            ee_re.append(sat(rnd(er * c - ei * s, 14), 16))
            ee_im.append(sat(rnd(ei * c + er * s, 14), 16))

            # loop updates, one symbol late
            pd = sat(rnd(vi * ar - vr * ai, 15), 16)
            if self.pending is not None:
                self._apply(self.pending)
            self.pending = (
                pd >> cfg["ki_shift"],
                (pd << 8) >> cfg["kp_shift"],
                dd,
                er,
                ei,
                list(self.past_re),
                list(self.past_im),
                cfg["dfe_step"],
            )
            self.past_re = [ar] + self.past_re[:-1]
            self.past_im = [ai] + self.past_im[:-1]

        # lock detector
        metric = metric_sum >> 6
        if metric < cfg["lock_thresh"]:
            self.locked = True
        elif metric > cfg["unlock_thresh"]:
            self.locked = False
        status = {"metric": metric, "locked": self.locked, "dd_mode": dd}
        return soft, decisions, ee_re, ee_im, status


class Equalizer:
    """Slot sequence from a core reset: one call per block of 128 new samples."""

    # The design decimates at the even outputs only. The tests set 1 here to
    # show what the error-transform shortcut does at the other phase.
    decimation_phase = 0

    def __init__(self, taps=DFE_TAPS):
        self.bin_unit = BinUnit()
        self.back_end = BackEnd(taps)
        self.slot_count = 0
        self.old_re = np.zeros(128, dtype=np.int64)
        self.old_im = np.zeros(128, dtype=np.int64)
        self.previous_y = None
        self.e_re = np.zeros(256, dtype=np.int64)
        self.e_im = np.zeros(256, dtype=np.int64)

    def slot(self, new_re, new_im, cfg):
        k = self.slot_count
        new_re = np.asarray(new_re, dtype=np.int64)
        new_im = np.asarray(new_im, dtype=np.int64)

        # forward transform and bins of block k
        x_re = np.concatenate([self.old_re, new_re]) << 4
        x_im = np.concatenate([self.old_im, new_im]) << 4
        spectrum_re, spectrum_im = fft_forward(x_re, x_im)
        update = k >= 2 and not cfg["eq_freeze"]
        y_re, y_im = self.bin_unit.run(
            spectrum_re, spectrum_im, self.e_re, self.e_im, update, cfg["eq_step"], k % 2
        )
        out_re, out_im = fft_inverse(y_re, y_im)

        # back end and error transform of block k-1
        result = None
        if k >= 1:
            phase = self.decimation_phase
            soft, decisions, ee_re, ee_im, status = self.back_end.run_block(
                self.previous_y[0][phase::2], self.previous_y[1][phase::2], cfg
            )
            self.e_re, self.e_im = error_transform(ee_re, ee_im)
            result = {"soft": soft, "decisions": decisions, "status": status}

        self.previous_y = (out_re[128:], out_im[128:])
        self.old_re = new_re
        self.old_im = new_im
        self.slot_count += 1
        return result


def run(samples_re, samples_im, config=None, equalizer=None, changes=None):
    """Runs a stream from reset; returns soft symbols and per-block status.

    changes maps a slot number to register fields written before that slot
    starts. The slot and every later one use them.
    """
    cfg = default_config()
    cfg.update(config or {})
    changes = changes or {}
    equalizer = equalizer or Equalizer()
    soft = []
    decisions = []
    status = []
    for start in range(0, len(samples_re) - 127, 128):
        if equalizer.slot_count in changes:
            cfg = dict(cfg, **changes[equalizer.slot_count])
        result = equalizer.slot(samples_re[start:start + 128], samples_im[start:start + 128], cfg)
        if result is not None:
            soft.extend(result["soft"])
            decisions.extend(result["decisions"])
            status.append(result["status"])
    return {"soft": soft, "decisions": decisions, "status": status, "equalizer": equalizer}


# STATUS.lock_lost in the register file

LOCK_LOST_BIT = 3


class LockLost:
    """lock_lost on cfg_clk, one call to edge() for each edge."""

    def __init__(self):
        self.configuration_reset()

    def configuration_reset(self):
        # The previous flag clears with the synchronizers, so the reset itself never sets the bit.
        self.previous = False
        self.value = False

    def edge(self, locked, data=None, strobe=0):
        """locked is the synchronized flag at this edge; data and strobe are a STATUS write taking
        effect on it. A fall and a clear on one edge leave the bit set."""
        fall = self.previous and not locked
        clear = data is not None and bool((data >> LOCK_LOST_BIT) & 1) and bool(strobe & 1)
        self.value = fall or (self.value and not clear)
        self.previous = bool(locked)
        return self.value


def lock_lost_trace(locked, writes=None, resets=()):
    """lock_lost after each cfg_clk edge.

    locked[n] is the synchronized flag that edge n sees, writes maps an edge to the (data, strobe)
    of a STATUS write that takes effect on it, and resets lists the edges on which the
    configuration reset holds the register file.
    """
    register = LockLost()
    writes = writes or {}
    trace = []
    for n, flag in enumerate(locked):
        if n in resets:
            register.configuration_reset()
        else:
            data, strobe = writes.get(n, (None, 0))
            register.edge(flag, data, strobe)
        trace.append(register.value)
    return trace


def status_read(locked, trace, n):
    """STATUS bits 0 and 3 returned by a read accepted on edge n (the values before that edge)."""
    lost = trace[n - 1] if n > 0 else False
    return int(bool(locked[n])) | (int(lost) << LOCK_LOST_BIT)
