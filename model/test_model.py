import cmath
import math
import os
import random
import shutil
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cobija_model as model  # noqa: E402
import gen_cases  # noqa: E402

RESULTS = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        RESULTS["passed"] += 1
    else:
        RESULTS["failed"] += 1
        print("FAIL %s %s" % (name, detail))


# ARITHMETIC

def test_rounding():
    cases = [(8192, 14, 0), (24576, 14, 2), (40960, 14, 2), (-8192, 14, 0), (-24576, 14, -2),
             (-40960, 14, -2), (8193, 14, 1), (-8193, 14, -1), (8191, 14, 0), (-8191, 14, 0),
             (1, 14, 0), (-1, 14, 0), (0, 14, 0), (1, 1, 0), (3, 1, 2), (-1, 1, 0), (-3, 1, -2),
             (5, 1, 2), (-5, 1, -2), (16384 * 32767 + 8192, 14, 32768)]
    for value, shift, expected in cases:
        check("rne(%d, %d)" % (value, shift), model.rne(value, shift) == expected,
              "gave %d" % model.rne(value, shift))
    check("sat16 high", model.sat16(40000) == 32767)
    check("sat16 low", model.sat16(-40000) == -32768)
    check("sat16 inside", model.sat16(-32768) == -32768 and model.sat16(32767) == 32767)


def test_twiddles():
    table = model.TWIDDLES
    check("twiddle count", len(table) == 32)
    check("W64[0]", table[0] == (16384, 0))
    check("W64[8]", table[8] == (11585, -11585))
    check("W64[16]", table[16] == (0, -16384))
    check("W64[24]", table[24] == (-11585, -11585))
    margin = 1.0
    for j in range(32):
        for value in (16384 * math.cos(2 * math.pi * j / 64), -16384 * math.sin(2 * math.pi * j / 64)):
            margin = min(margin, abs(abs(value - math.floor(value)) - 0.5))
    check("twiddles far from a rounding tie", margin > 1e-3, "margin %g" % margin)
    for j in range(1, 16):
        check("twiddle symmetry %d" % j,
              table[32 - j] == (-table[j][0], table[j][1]) and table[16 - j] == (-table[j][1], -table[j][0]))


def test_calibration():
    rng = random.Random(11)
    for trial in range(4):
        if trial == 0:
            taps = [[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(8)]
                    for _ in range(192)]
            samples = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(192)]
        else:
            taps = [[model.unpack(rng.getrandbits(32)) for _ in range(8)] for _ in range(192)]
            scale = [32768, 4096, 256][trial - 1]
            samples = [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(192)]
        h = numpy.array([[complex(*t) for t in row] for row in taps])
        hr = h.real.astype(numpy.int64)
        hi = h.imag.astype(numpy.int64)
        padded = numpy.zeros((192 + 8, 2), dtype=numpy.int64)
        padded[3:195] = numpy.array(samples, dtype=numpy.int64)
        acc_re = numpy.zeros(192, dtype=numpy.int64)
        acc_im = numpy.zeros(192, dtype=numpy.int64)
        for k in range(8):
            xr = padded[k:k + 192, 0]
            xi = padded[k:k + 192, 1]
            acc_re += hr[:, k] * xr - hi[:, k] * xi
            acc_im += hr[:, k] * xi + hi[:, k] * xr
        expected = [(model.sat16(model.rne(int(r), 14)), model.sat16(model.rne(int(i), 14)))
                    for r, i in zip(acc_re, acc_im)]
        got = model.calibrate(taps, samples)
        check("calibration trial %d" % trial, got == expected)


def test_interpolation():
    y = [(c * 3 - 200, 100 - c) for c in range(192)]
    y[10] = (1, -1)
    y[11] = (0, -2)
    y[12] = (32767, -32768)
    y[13] = (32767, -32768)
    grid = [0] * 128
    grid[0] = (1 << 16) | 5 | (0x2BCD << 18)             # copy 5, junk above
    grid[1] = (2 << 16) | 10 | (11 << 8)                              # mean (1,-1),(0,-2)
    grid[2] = (3 << 16) | 5                                           # mode 3 zero
    grid[3] = (1 << 16) | 200                                         # channel >= 192
    grid[4] = (2 << 16) | 12 | (13 << 8)                              # mean of extremes
    grid[5] = (2 << 16) | 12 | (250 << 8)                             # mean with zero channel
    grid[6] = (0 << 16) | 7                                           # mode 0 zero
    grid[127] = (1 << 16) | 191
    rows = model.interpolate(grid, y)
    check("copy with junk bits", rows[0][0] == y[5])
    check("mean rounds half to even", rows[1][0] == (0, -2), str(rows[1][0]))
    check("mode 3 is zero", rows[2][0] == (0, 0))
    check("channel 200 reads zero", rows[3][0] == (0, 0))
    check("mean of extremes", rows[0][1] == (32767, -32768))
    check("mean with channel 250", rows[1][1] == (model.rne(32767, 1), model.rne(-32768, 1)))
    check("mode 0 is zero", rows[2][1] == (0, 0))
    check("entry 127 is e 3 a 31", rows[3][31] == y[191])


def test_clipped_flag():
    taps = gen_cases.clipped_taps()
    grid = gen_cases.copy_grid()
    quiet = [(0, 0)] * 192

    def run(settings):
        samples = list(quiet)
        for (channel, part), value in settings.items():
            point = list(samples[channel])
            point[part] = value
            samples[channel] = tuple(point)
        return samples, model.run_detection(taps, grid, samples, 200)

    # results at the ends of the range without clamping
    samples, detection = run({(57, 0): 16384, (57, 1): -16384, (143, 0): 16384,
                              (100, 0): 16384, (101, 0): 8191, (100, 1): -16384, (101, 1): -24576})
    y = model.calibrate(taps, samples)
    check("gain channel reaches 32767", y[57] == (32767, -32767), str(y[57]))
    check("negative tap reaches -32768", y[143][0] == -32768, str(y[143]))
    check("rounding stops at the ends", y[101] == (32767, -32768), str(y[101]))
    check("results at the ends are not clipped", not detection.clipped
          and detection.counters.clipped_parts == [])
    check("clean beats have bit 57 clear", all(not beat & model.CLIPPED for beat in detection.beats))

    # one more step in a single part clamps
    for settings, part in (({(100, 0): 16384, (101, 0): 8192}, (101, 0)),
                           ({(100, 1): -16384, (101, 1): -24577}, (101, 1)),
                           ({(57, 0): 16385}, (57, 0)),
                           ({(143, 1): -16384}, (143, 1)),
                           ({(190, 0): -16385}, (190, 0))):
        _, detection = run(settings)
        check("clamp of %s sets CLIPPED" % (part,), detection.clipped
              and detection.counters.clipped_parts == [part], str(detection.counters.clipped_parts))
        check("every beat of %s carries bit 57" % (part,),
              all(beat & model.CLIPPED for beat in detection.beats))
    check("EMPTY beat with CLIPPED", detection.beats == [model.EMPTY_BEAT | model.CLIPPED],
          "%x" % detection.beats[0])
    check("decode of a clipped EMPTY beat", model.decode_beat(detection.beats[0]) == "empty clipped")

    # flag against a plain accumulation, with some trials clipping and some not
    rng = random.Random(14)
    outcomes = set()
    for trial in range(40):
        scale = rng.choice((64, 256, 1024, 4096))
        taps = [[(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(8)]
                for _ in range(192)]
        samples = [model.unpack(rng.getrandbits(32)) for _ in range(192)]
        clipped = False
        for c in range(192):
            re = sum(taps[c][k][0] * samples[c + k - 3][0] - taps[c][k][1] * samples[c + k - 3][1]
                     for k in range(8) if 0 <= c + k - 3 < 192)
            im = sum(taps[c][k][0] * samples[c + k - 3][1] + taps[c][k][1] * samples[c + k - 3][0]
                     for k in range(8) if 0 <= c + k - 3 < 192)
            for part in (re, im):
                rounded = int(numpy.floor(part / 16384 + 0.5))
                if abs(part / 16384 - (rounded - 0.5)) < 1e-12 and rounded % 2:
                    rounded -= 1
                clipped |= not -32768 <= rounded <= 32767
        detection = model.run_detection(taps, gen_cases.copy_grid(), samples, 200)
        check("flag of trial %d" % trial, detection.clipped == clipped)
        check("bit 57 of trial %d" % trial,
              all(bool(beat & model.CLIPPED) == clipped for beat in detection.beats))
        outcomes.add(clipped)
    check("trials both clip and stay clean", outcomes == {False, True})


# FFT

def partial_dft(values, length, total, position):
    """Float value at in-place position after the stages that form blocks of length points."""
    block, k = divmod(position, length)
    residue = model.bitrev(block * length, int(math.log2(total)))
    step = total // length
    return sum(values[residue + j * step] * cmath.exp(-2j * math.pi * j * k / length)
               for j in range(length)) / length


def word_point(word, slot):
    return complex(*model.unpack(word >> (32 * slot)))


def test_fft():
    rng = random.Random(12)
    for trial in range(3):
        scale = [30000, 3000, 32768][trial]
        rows = [[(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(32)]
                for _ in range(4)]
        points, images = model.spectrum(rows)
        grid = numpy.zeros((16, 64), dtype=complex)
        for e in range(4):
            for a in range(32):
                grid[e, a] = complex(*rows[e][a])
        reference = numpy.fft.fft2(grid) / 1024
        got = numpy.array([[complex(*points[e][a]) for a in range(64)] for e in range(16)])
        check("spectrum vs float FFT, trial %d" % trial,
              numpy.max(numpy.abs(reference - got)) < 2.5,
              "error %g" % numpy.max(numpy.abs(reference - got)))

        rows_padded = [[complex(*rows[p][n]) if n < 32 else 0 for n in range(64)] for p in range(4)]
        check("interp image", all(word_point(images["interp"][w], p)
                                  == rows_padded[p][model.bitrev(w, 6)]
                                  for w in range(64) for p in range(4)))
        check("interp odd words zero", all(images["interp"][w] == 0 for w in range(1, 64, 2)))
        for name, length, tolerance in (("az1", 4, 1.5), ("az2", 16, 2.2), ("az3", 64, 2.5)):
            error = max(abs(word_point(images[name][w], p) - partial_dft(rows_padded[p], length, 64, w))
                        for w in range(64) for p in range(4))
            check("%s image, trial %d" % (name, trial), error < tolerance, "error %g" % error)

        azimuth = [[word_point(images["az3"][a], r) for a in range(64)] for r in range(4)]
        columns = [[azimuth[r][a] if r < 4 else 0 for r in range(16)] for a in range(64)]
        error = 0.0
        exact_el1 = True
        for q in range(16):
            for g in range(16):
                for p in range(4):
                    a = 4 * g + p
                    got_point = word_point(images["el1"][16 * q + g], p)
                    error = max(error, abs(got_point - partial_dft(columns[a], 4, 16, q)))
                    source = model.unpack(images["az3"][a] >> (32 * model.bitrev(q // 4, 2)))
                    halved = tuple(model.rne(model.rne(v, 1), 1) for v in source)
                    exact_el1 &= got_point == complex(*halved)
        check("el1 image, trial %d" % trial, error < 1.5, "error %g" % error)
        check("el1 image is row bitrev2(q/4) halved twice, trial %d" % trial, exact_el1)
        check("el2 image natural order, trial %d" % trial,
              all(word_point(images["el2"][16 * e + g], p) == complex(*points[e][4 * g + p])
                  for e in range(16) for g in range(16) for p in range(4)))


def test_butterfly_saturation():
    counters = model.Counters()
    top, bottom = model.butterfly((32767, 32767), (32767, -32768), model.TWIDDLES[8], counters)
    check("butterfly saturates", counters.fft_saturations == 1 and 32767 in top + bottom,
          "%s %s" % (top, bottom))
    top, bottom = model.butterfly((-32768, -32768), (32767, -32768), model.TWIDDLES[24], counters)
    check("butterfly saturates low", -32768 in top + bottom, "%s %s" % (top, bottom))
    top, bottom = model.butterfly((3, -3), (0, 0), model.TWIDDLES[0])
    check("butterfly halves with even rounding", top == (2, -2) and bottom == (2, -2))


# PEAK SEARCH

def test_magnitude():
    check("magnitude -32768", model.magnitude((-32768, 0)) == 32768)
    check("magnitude both", model.magnitude((-32768, -32768)) == 32768 + 12288)
    check("magnitude small", model.magnitude((3, -8)) == 8 + 1)


def flat_map(value=10):
    return [[value] * 64 for _ in range(16)]


def test_peak_rule():
    check("plateau gives no peak", model.find_peaks(flat_map(), 0) == [])
    mag = flat_map()
    mag[5][20] = 50
    mag[5][21] = 50
    check("equal azimuth pair gives the earlier", model.find_peaks(mag, 0) == [(50, 5, 20)])
    mag = flat_map()
    mag[5][20] = 50
    mag[6][19] = 50
    check("equal diagonal pair gives the earlier", model.find_peaks(mag, 0) == [(50, 5, 20)])
    mag = flat_map()
    mag[0][0] = 50
    mag[15][63] = 50
    check("wrap in both axes", model.find_peaks(mag, 0) == [(50, 15, 63)])
    mag = flat_map()
    mag[0][63] = 50
    mag[0][0] = 50
    check("azimuth wrap pair", model.find_peaks(mag, 0) == [(50, 0, 63)])
    mag = flat_map()
    mag[3][3] = 50
    check("threshold equal is not a peak", model.find_peaks(mag, 50) == [])
    check("threshold one below", model.find_peaks(mag, 49) == [(50, 3, 3)])
    mag = flat_map(0)
    for e, a, m in ((9, 2, 70), (1, 40, 70), (1, 8, 70), (4, 4, 90), (12, 60, 70), (0, 50, 60)):
        mag[e][a] = m
    peaks = model.find_peaks(mag, 0)
    check("ranking by m then scan order",
          peaks[:5] == [(90, 4, 4), (70, 1, 8), (70, 1, 40), (70, 9, 2), (70, 12, 60)], str(peaks))


# DIVIDER

def test_divider():
    rng = random.Random(13)
    failures = 0
    count = 0
    for _ in range(60000):
        u = rng.randint(1, (1 << rng.randint(1, 17)) - 1)
        v = rng.randint(0, (1 << rng.randint(1, 17)) - 1)
        try:
            result = model.srt_divide(abs(u - v), u + v)
            failures += result != (64 * abs(u - v)) // (u + v)
        except AssertionError:
            failures += 1
        count += 1
    for divisor in range(1, 260):
        for dividend in range(divisor + 1):
            try:
                failures += model.srt_divide(dividend, divisor) != (64 * dividend) // divisor
            except AssertionError:
                failures += 1
            count += 1
    for u, v in ((1, 0), (1, 1), (2, 0), ((1 << 17) - 1, 0), ((1 << 17) - 1, (1 << 17) - 1),
                 (1, (1 << 17) - 1), ((1 << 17) - 1, 1), (3, 1), (1, 3), (65536, 65535)):
        try:
            failures += model.srt_divide(abs(u - v), u + v) != (64 * abs(u - v)) // (u + v)
        except AssertionError:
            failures += 1
        count += 1
    check("SRT equals exact quotient over %d divisions" % count, failures == 0,
          "%d failures" % failures)

    caught = 0
    for _ in range(20000):
        u = rng.randint(1, (1 << 17) - 1)
        v = rng.randint(0, (1 << 17) - 1)
        try:
            model.srt_divide(abs(u - v), u + v, estimate_fraction=2)
        except AssertionError:
            caught += 1
    check("a divider with too short an estimate is caught", caught > 0, "%d caught" % caught)

    check("offset positive", model.refine_offset(100, 90, 99) == (64 * 9) // 11)
    check("offset negative truncates toward zero", model.refine_offset(100, 99, 98) == -21)
    check("offset of equal later neighbour", model.refine_offset(100, 90, 100) == 64)
    check("offset of a symmetric peak", model.refine_offset(100, 90, 90) == 0)


# SCENES AND CASES

def test_beats():
    mag = flat_map(0)
    mag[2][0] = 100
    mag[2][63] = 60
    mag[2][1] = 80
    mag[1][0] = 30
    mag[3][0] = 30
    beat = model.peak_beat(mag, (100, 2, 0), 3)
    az = (64 * 20) // 60
    check("beat fields", beat == (100 | (0 << 16) | (2 << 24) | (az << 32) | (0 << 40) | (3 << 48)),
          "%x" % beat)
    beat = model.peak_beat(mag, (100, 2, 0), 0)
    check("negative offset field", model.signed(beat >> 32, 8) == az)
    mag[2][63] = 80
    mag[2][1] = 60
    beat = model.peak_beat(mag, (100, 2, 0), 0)
    check("negative offset two's complement", (beat >> 32) & 0xFF == (-az) & 0xFF)


def test_scenes():
    taps, grid, samples = gen_cases.halfbin_inputs()
    detection = model.run_detection(taps, grid, samples, 80)
    rows = model.interpolate(grid, model.calibrate(taps, samples))
    check("halfbin grid holds the given values",
          all(rows[e][a] == gen_cases.HALFBIN_ROWS[e] for e in range(4) for a in range(32)))
    check("halfbin gives exactly one peak", len(detection.peaks) == 1, str(detection.all_peaks))
    print("halfbin: " + "; ".join(model.decode_beat(b) for b in detection.beats))

    samples = [(0, 0)] * 192
    samples[5] = (20480, -10240)
    grid = [0] * 128
    grid[0] = (1 << 16) | 5
    detection = model.run_detection(gen_cases.identity_taps(), grid, samples, 4)
    values = set(detection.images["mag"])
    check("flat spectrum is flat", len(values) == 1, str(values))
    check("flat gives one empty beat", detection.beats == [model.EMPTY_BEAT])
    print("flat: every m = %s; %s" % (values.pop(), model.decode_beat(detection.beats[0])))

    detection = model.run_detection(gen_cases.identity_taps(), gen_cases.copy_grid(),
                                    [(24, 0)] * 192, 0)
    check("plateau runs", len(detection.beats) >= 1)
    print("plateau: " + "; ".join(model.decode_beat(b) for b in detection.beats))


def test_case_folders():
    root = gen_cases.CASES
    # bad_* folders hold the bad inputs of other checks, faults/ and mutants/ hold RTL patches
    names = sorted(n for n in os.listdir(root)
                   if os.path.isdir(os.path.join(root, n)) and not n.startswith("bad_")
                   and n not in ("faults", "mutants")) \
        if os.path.isdir(root) else []
    check("case folders exist", len(names) > 0)
    for name in names:
        mismatches = model.check_case(os.path.join(root, name), verbose=False)
        check("case %s matches the model" % name, mismatches == 0, "%d mismatches" % mismatches)
    if not names:
        return
    scratch = tempfile.mkdtemp()
    try:
        copy = os.path.join(scratch, names[0])
        shutil.copytree(os.path.join(root, names[0]), copy)
        path = os.path.join(copy, "img_el1.hex")
        lines = open(path).read().split("\n")
        lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
        open(path, "w").write("\n".join(lines))
        check("a corrupted image is caught", model.check_case(copy, verbose=False) > 0)
        shutil.copy(os.path.join(root, names[0], "img_el1.hex"), path)
        path = os.path.join(copy, "det.hex")
        lines = open(path).read().split("\n")
        lines[30] = lines[30][:-4] + "7fff"
        open(path, "w").write("\n".join(lines))
        check("a changed input is caught", model.check_case(copy, verbose=False) > 0)

        if "clipped" in names:
            copy = os.path.join(scratch, "clipped_flag")
            shutil.copytree(os.path.join(root, "clipped"), copy)
            path = os.path.join(copy, "out.hex")
            lines = open(path).read().split("\n")
            lines[2] = "%021x" % (int(lines[2], 16) ^ model.CLIPPED)
            open(path, "w").write("\n".join(lines))
            check("a flipped CLIPPED bit is caught", model.check_case(copy, verbose=False) > 0)
    finally:
        shutil.rmtree(scratch)


def main():
    for test in (test_rounding, test_twiddles, test_calibration, test_clipped_flag,
                 test_interpolation, test_fft,
                 test_butterfly_saturation, test_magnitude, test_peak_rule, test_divider,
                 test_beats, test_scenes, test_case_folders):
        try:
            test()
        except Exception as error:  # a crashing check counts as a failure
            check(test.__name__, False, "raised %r" % error)
    print("%d passed, %d failed" % (RESULTS["passed"], RESULTS["failed"]))
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
