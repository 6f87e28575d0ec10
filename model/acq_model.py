"""Bit-exact reference model of the acq datapath, with a floating-point cross-check."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sine_table

POINTS = 512
STAGES = 9
OFFSETS = 16
LAGS = 64
GRIDS = 4
REPORTS = 8
FIELD_MAX = 65535
SETUP_FIELDS = ("HYP_LAST", "OFFSET_STEP", "LAG_BASE", "ENERGY_SHIFT",
                "FREQ0", "RATE0", "ROT0", "FREQ1", "RATE1", "ROT1",
                "FREQ2", "RATE2", "ROT2", "FREQ3", "RATE3", "ROT3")
ROT_RESET = 0x7FFF0000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev9(n):
    result = 0
    for bit in range(STAGES):
        result = (result << 1) | ((n >> bit) & 1)
    return result


def sample_parts(sample):
    return signed(sample >> 12, 12), signed(sample, 12)


def capture_word(sample):
    i, q = sample_parts(sample)
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def pack_complex(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def default_setup():
    setup = {name: 0 for name in SETUP_FIELDS}
    for h in range(GRIDS):
        setup[f"ROT{h}"] = ROT_RESET
    return setup


class AcqModel:
    """State that lives across passes: replicas, grids, sticky flags, pass count."""

    def __init__(self, width=16):
        if not 12 <= width <= 16:
            raise ValueError("FFT_WIDTH must be 12 to 16")
        self.width = width
        self.sin = [0] * 1024
        self.cos = [0] * 1024
        for p in range(1024):
            self.sin[p], self.cos[p] = sine_table.sin_cos(p, width)
        self.replica_a = [0] * POINTS
        self.replica_b = [0] * POINTS
        self.grids = [[0] * POINTS for _ in range(GRIDS)]
        self.grid_sat = [False] * GRIDS
        self.capture = [0] * POINTS
        self.pass_count = 0

    # word formats

    def top_part(self, word, high):
        half = (word >> 16) & 0xFFFF if high else word & 0xFFFF
        return signed(half >> (16 - self.width), self.width)

    def top_complex(self, word):
        return self.top_part(word, True), self.top_part(word, False)

    def saturate(self, x):
        limit = 1 << (self.width - 1)
        return max(-limit, min(limit - 1, x))

    # de-chirp load

    def dechirp(self, capture, freq, rate):
        re = [0] * POINTS
        im = [0] * POINTS
        limit = 1 << (self.width - 1)
        phase = 0
        step = freq & 0xFFFFFFFF
        for n in range(POINTS):
            i, q = signed(capture[n] >> 16, 16), signed(capture[n], 16)
            p = (phase >> 22) & 1023
            c, s = self.cos[p], self.sin[p]
            y_re = (i * c + q * s) >> 12
            y_im = (q * c - i * s) >> 12
            assert -limit <= y_re < limit and -limit <= y_im < limit
            position = bitrev9(n)
            re[position] = y_re
            im[position] = y_im
            phase = (phase + step) & 0xFFFFFFFF
            step = (step + rate) & 0xFFFFFFFF
        return re, im

    # butterfly stages on FFT positions, in place

    def stages(self, re, im, first, inverse):
        shift = self.width - 1
        for s in range(first, STAGES + 1):
            half = 1 << (s - 1)
            for a in range(POINTS):
                if a & half:
                    continue
                b = a + half
                m = (a % half) << (STAGES - s)
                b_re, b_im = re[b], im[b]
                if m == 0:
                    t_re, t_im = b_re, b_im
                else:
                    c, sn = self.cos[2 * m], self.sin[2 * m]
                    if inverse:
                        t_re = (b_re * c - b_im * sn) >> shift
                        t_im = (b_im * c + b_re * sn) >> shift
                    else:
                        t_re = (b_re * c + b_im * sn) >> shift
                        t_im = (b_im * c - b_re * sn) >> shift
                a_re, a_im = re[a], im[a]
                re[a] = self.saturate((a_re + t_re) >> 1)
                im[a] = self.saturate((a_im + t_im) >> 1)
                re[b] = self.saturate((a_re - t_re) >> 1)
                im[b] = self.saturate((a_im - t_im) >> 1)

    def forward(self, capture, freq, rate):
        re, im = self.dechirp(capture, freq, rate)
        self.stages(re, im, 1, False)
        return re, im

    # spectral multiply and the fused first inverse stage

    def product(self, spectrum, offset, offset_step, rot):
        s_re, s_im = spectrum
        shift = self.width - 1
        r_re, r_im = self.top_complex(rot)
        d = ((offset - 8) * offset_step) % POINTS
        p_re = [0] * POINTS
        p_im = [0] * POINTS
        for k in range(POINTS):
            sr, si = s_re[(k + d) % POINTS], s_im[(k + d) % POINTS]
            ar, ai = self.top_complex(self.replica_a[k])
            br, bi = self.top_complex(self.replica_b[k])
            a_re = (sr * ar + si * ai) >> shift
            a_im = (si * ar - sr * ai) >> shift
            b_re = (sr * br + si * bi) >> shift
            b_im = (si * br - sr * bi) >> shift
            rb_re = (r_re * b_re - r_im * b_im) >> shift
            rb_im = (r_re * b_im + r_im * b_re) >> shift
            p_re[k] = self.saturate((a_re + rb_re) >> 1)
            p_im[k] = self.saturate((a_im + rb_im) >> 1)
        return p_re, p_im

    def inverse(self, p_re, p_im):
        re = [0] * POINTS
        im = [0] * POINTS
        for k in range(POINTS // 2):
            position = bitrev9(k)
            re[position] = self.saturate((p_re[k] + p_re[k + 256]) >> 1)
            im[position] = self.saturate((p_im[k] + p_im[k + 256]) >> 1)
            re[position + 1] = self.saturate((p_re[k] - p_re[k + 256]) >> 1)
            im[position + 1] = self.saturate((p_im[k] - p_im[k + 256]) >> 1)
        self.stages(re, im, 2, True)
        return re, im

    # combiner

    def combine(self, h, offset, q, lag_base, energy_shift):
        q_re, q_im = q
        grid = self.grids[h]
        for t in range(LAGS):
            n = (lag_base + t) % POINTS
            e = (q_re[n] * q_re[n] + q_im[n] * q_im[n]) >> energy_shift
            e16 = min(e, FIELD_MAX)
            word = offset * 32 + (t >> 1)
            position = 16 * (t & 1)
            total = ((grid[word] >> position) & 0xFFFF) + e16
            if e > FIELD_MAX or total > FIELD_MAX:
                self.grid_sat[h] = True
                total = FIELD_MAX
            grid[word] = (grid[word] & ~(0xFFFF << position) & 0xFFFFFFFF) | (total << position)

    def energy(self, h, offset, t):
        return (self.grids[h][offset * 32 + (t >> 1)] >> (16 * (t & 1))) & 0xFFFF

    # peak search

    def peak_search(self, hyp_last):
        taken = []
        for _ in range(REPORTS):
            best = None
            for h in range(hyp_last + 1):
                for o in range(OFFSETS):
                    for t in range(LAGS):
                        if any(abs(o - o2) <= 1 and abs(t - t2) <= 1 for _, o2, t2, _ in taken):
                            continue
                        e = self.energy(h, o, t)
                        if best is None or e > best[3]:
                            best = (h, o, t, e)
            taken.append(best)
        return taken

    def report_word(self, rank, peak, lag_base, pass_number):
        h, o, t, e = peak
        lag = (lag_base + t) % POINTS
        return (e | (lag << 16) | (o << 25) | (h << 29) | (int(self.grid_sat[h]) << 31)
                | (rank << 32) | ((pass_number % 8192) << 35))

    # one pass

    def run_pass(self, setup, samples):
        hyp_last = setup["HYP_LAST"] & 3
        offset_step = setup["OFFSET_STEP"] & 0x1FF
        lag_base = setup["LAG_BASE"] & 0x1FE
        energy_shift = setup["ENERGY_SHIFT"] & 0x1F
        self.capture = [capture_word(s) for s in samples]
        for h in range(hyp_last + 1):
            spectrum = self.forward(self.capture, setup[f"FREQ{h}"], setup[f"RATE{h}"])
            for o in range(OFFSETS):
                p = self.product(spectrum, o, offset_step, setup[f"ROT{h}"])
                q = self.inverse(*p)
                self.combine(h, o, q, lag_base, energy_shift)
        peaks = self.peak_search(hyp_last)
        reports = [self.report_word(rank, peak, lag_base, self.pass_count)
                   for rank, peak in enumerate(peaks)]
        self.pass_count += 1
        return reports, peaks

    def grid_sat_word(self):
        return sum(int(flag) << h for h, flag in enumerate(self.grid_sat))


def decode_report(word):
    return {
        "energy": word & 0xFFFF,
        "lag": (word >> 16) & 0x1FF,
        "offset": (word >> 25) & 0xF,
        "hyp": (word >> 29) & 3,
        "saturated": (word >> 31) & 1,
        "rank": (word >> 32) & 7,
        "pass": (word >> 35) & 0x1FFF,
    }


# floating-point reference, independent of the fixed-point path

def ideal_grid(setup, samples, replica_a, replica_b, h, width=16):
    """Energies of hypothesis h in the units of the fixed-point grid, before the 16-bit limit."""
    import numpy as np

    def parts(words):
        words = np.asarray(words, dtype=np.int64)
        re = ((words >> 16) & 0xFFFF).astype(np.int64)
        im = (words & 0xFFFF).astype(np.int64)
        re = np.where(re >= 32768, re - 65536, re)
        im = np.where(im >= 32768, im - 65536, im)
        return (re + 1j * im) / 32768.0

    i = np.array([sample_parts(s)[0] for s in samples], dtype=float)
    q = np.array([sample_parts(s)[1] for s in samples], dtype=float)
    n = np.arange(POINTS, dtype=float)
    freq = signed(setup[f"FREQ{h}"], 32) / 2.0 ** 32
    rate = signed(setup[f"RATE{h}"], 32) / 2.0 ** 32
    phase = freq * n + rate * n * (n - 1) / 2
    y = (i + 1j * q) * np.exp(-2j * np.pi * phase) * 2.0 ** (width - 1) / 4096.0
    spectrum = np.fft.fft(y) / POINTS
    a = parts(replica_a)
    b = parts(replica_b)
    rot = parts([setup[f"ROT{h}"]])[0]
    grid = np.zeros((OFFSETS, LAGS))
    lags = (setup["LAG_BASE"] + np.arange(LAGS)) % POINTS
    for o in range(OFFSETS):
        d = ((o - 8) * setup["OFFSET_STEP"]) % POINTS
        shifted = np.roll(spectrum, -d)
        p = (shifted * np.conj(a) + rot * shifted * np.conj(b)) / 2
        out = np.fft.ifft(p)
        grid[o] = np.abs(out[lags]) ** 2 / 2.0 ** setup["ENERGY_SHIFT"]
    return grid


def check_sine_table():
    """Largest error of the quarter-wave mapping against sin and cos at every phase, in LSB of each width."""
    table = sine_table.table16()
    assert len(table) == 257 and table[0] == 0 and table[256] == 32767
    assert max(table) < 1 << 15
    worst = {}
    for width in range(12, 17):
        scale = 32767 / 2 ** (16 - width)
        worst[width] = 0.0
        for p in range(1024):
            s, c = sine_table.sin_cos(p, width)
            angle = 2 * math.pi * p / 1024
            worst[width] = max(worst[width], abs(s - scale * math.sin(angle)), abs(c - scale * math.cos(angle)))

    # twiddle m of a 512-point transform is the phase index 2m
    model = AcqModel(16)
    for m in range(256):
        angle = 2 * math.pi * m / POINTS
        assert abs(model.cos[2 * m] - 32767 * math.cos(angle)) <= 0.5
        assert abs(model.sin[2 * m] - 32767 * math.sin(angle)) <= 0.5
    return worst


def check_transforms(width=16, trials=3):
    """Fixed-point forward and inverse transforms against numpy, in LSB."""
    import numpy as np

    model = AcqModel(width)
    rng = np.random.RandomState(7)
    worst_forward = 0.0
    worst_inverse = 0.0
    for _ in range(trials):
        i = rng.randint(-1500, 1500, POINTS)
        q = rng.randint(-1500, 1500, POINTS)
        capture = [((int(a) & 0xFFFF) << 16) | (int(b) & 0xFFFF) for a, b in zip(i, q)]
        re, im = model.forward(capture, 0, 0)
        y_re, y_im = model.dechirp(capture, 0, 0)
        y = np.zeros(POINTS, complex)
        for n in range(POINTS):
            y[n] = y_re[bitrev9(n)] + 1j * y_im[bitrev9(n)]
        ideal = np.fft.fft(y) / POINTS
        worst_forward = max(worst_forward, np.max(np.abs(np.array(re) + 1j * np.array(im) - ideal)))
        span = 1 << (width - 3)
        p_re = [int(v) for v in rng.randint(-span, span, POINTS)]
        p_im = [int(v) for v in rng.randint(-span, span, POINTS)]
        out_re, out_im = model.inverse(p_re, p_im)

        # the fused first stage is stage 1 of the butterfly on bit-reversed input
        plain_re = [0] * POINTS
        plain_im = [0] * POINTS
        for k in range(POINTS):
            plain_re[bitrev9(k)] = p_re[k]
            plain_im[bitrev9(k)] = p_im[k]
        model.stages(plain_re, plain_im, 1, True)
        assert (plain_re, plain_im) == (out_re, out_im)
        ideal = np.fft.ifft(np.array(p_re) + 1j * np.array(p_im))
        worst_inverse = max(worst_inverse, np.max(np.abs(np.array(out_re) + 1j * np.array(out_im) - ideal)))
    return worst_forward, worst_inverse


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def case_peaks(folder, width=16):
    """Largest inverse output among the combined lags of each pass and hypothesis of a case folder."""
    setup_words = read_hex(os.path.join(folder, "setup.hex"))
    samples = read_hex(os.path.join(folder, "samples.hex"))
    model = AcqModel(width)
    model.replica_a = read_hex(os.path.join(folder, "replica_a.hex"))
    model.replica_b = read_hex(os.path.join(folder, "replica_b.hex"))
    results = []
    for p in range(setup_words[0]):
        setup = dict(zip(SETUP_FIELDS, setup_words[1 + 16 * p:17 + 16 * p]))
        capture = [capture_word(s) for s in samples[POINTS * p:POINTS * (p + 1)]]
        energy_shift = setup["ENERGY_SHIFT"] & 0x1F
        for h in range((setup["HYP_LAST"] & 3) + 1):
            spectrum = model.forward(capture, setup[f"FREQ{h}"], setup[f"RATE{h}"])
            energies = []
            peak = None
            for o in range(OFFSETS):
                p_re, p_im = model.product(spectrum, o, setup["OFFSET_STEP"] & 0x1FF, setup[f"ROT{h}"])
                q_re, q_im = model.inverse(p_re, p_im)
                for t in range(LAGS):
                    n = ((setup["LAG_BASE"] & 0x1FE) + t) % POINTS
                    square = q_re[n] * q_re[n] + q_im[n] * q_im[n]
                    energies.append(square >> energy_shift)
                    if peak is None or square > peak[0]:
                        peak = (square, o, n, q_re[n], q_im[n])
            results.append((p, h, energy_shift, peak, sorted(energies)))
    return results


def print_case_peaks(folder, width):
    for p, h, energy_shift, peak, energies in case_peaks(folder, width):
        square, o, n, q_re, q_im = peak
        energy = square >> energy_shift
        print(f"pass {p} hyp {h}: largest inverse output {math.sqrt(square):.1f} LSB "
              f"({q_re:+d} {q_im:+d}j) at offset {o}, lag {n}, W={width}")
        print(f"  energies of the pass at ENERGY_SHIFT {energy_shift}: {energies[0]} to {energy}, "
              f"median {energies[len(energies) // 2]}, {len(energies)} entries")
        if energy:
            print(f"  {FIELD_MAX // energy} passes of this peak fit in a grid field ({FIELD_MAX})")


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument("--case", help="case folder: print its peak at the inverse output instead of the self-checks")
    parser.add_argument("--width", type=int, default=16, help="FFT_WIDTH for --case")
    args = parser.parse_args()
    if args.case:
        print_case_peaks(args.case, args.width)
        sys.exit(0)

    for width, error in check_sine_table().items():
        print(f"sine table W={width}: largest error {error:.3f} LSB")
    for width in (12, 16):
        forward, inverse = check_transforms(width)
        print(f"W={width}: forward FFT within {forward:.2f} LSB of numpy, inverse within {inverse:.2f} LSB")
