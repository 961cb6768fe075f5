import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cobija_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# FILE WRITING

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(model.HEADER + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(name, threshold, taps, grid, detections):
    """detections: list of (tuser, samples); returns the list of (tuser, Detection)."""
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    tusers = [tuser for tuser, _ in detections]
    assert len(set(tusers)) == len(tusers)
    results = [(tuser, model.run_detection(taps, grid, samples, threshold))
               for tuser, samples in detections]
    out = model.output_lines(results)

    write_hex(os.path.join(folder, "config.hex"), [threshold, len(detections), len(out)], 8)
    write_hex(os.path.join(folder, "taps.hex"),
              [model.pack(taps[c][k]) for c in range(model.CHANNELS) for k in range(model.TAPS)], 8)
    write_hex(os.path.join(folder, "grid.hex"), grid, 8)
    beats = []
    for tuser, samples in detections:
        for b in range(model.BEATS_PER_DETECTION):
            data = model.pack_word(samples[4 * b:4 * b + 4])
            last = 1 if b == model.BEATS_PER_DETECTION - 1 else 0
            beats.append((last << 144) | (tuser << 128) | data)
    write_hex(os.path.join(folder, "det.hex"), beats, 37)
    write_hex(os.path.join(folder, "count.hex"), [len(d.beats) for _, d in results], 8)
    write_hex(os.path.join(folder, "out.hex"), out, 21)
    for image in model.IMAGE_NAMES:
        write_hex(os.path.join(folder, "img_%s.hex" % image),
                  [w for _, d in results for w in d.images[image]], 32)
    write_hex(os.path.join(folder, "img_mag.hex"),
              [m for _, d in results for m in d.images["mag"]], 4)

    print("%s: threshold %d, %d detections, %d beats" % (name, threshold, len(detections), len(out)))
    for tuser, detection in results:
        counters = detection.counters
        print("  tuser %04x: %d peaks above threshold, %d calibration and %d FFT saturations%s"
              % (tuser, len(detection.all_peaks), counters.cal_saturations,
                 counters.fft_saturations, ", clipped" if detection.clipped else ""))
        for beat in detection.beats:
            print("    " + model.decode_beat(beat))
    return results


# BUILDING BLOCKS

def identity_taps():
    return [[(16384, 0) if k == 3 else (0, 0) for k in range(model.TAPS)]
            for _ in range(model.CHANNELS)]


def coupling_taps(rng):
    taps = []
    for _ in range(model.CHANNELS):
        row = []
        for k in range(model.TAPS):
            if k == 3:
                row.append((16384 + rng.randint(-200, 200), rng.randint(-200, 200)))
            else:
                row.append((rng.randint(-300, 300), rng.randint(-300, 300)))
        taps.append(row)
    return taps


def grid_entry(mode, channel_a=0, channel_b=0):
    return channel_a | (channel_b << 8) | (mode << 16)


def copy_grid():
    return [grid_entry(1, n) for n in range(model.GRID_ENTRIES)]


def grid_position(channel):
    """Position of a channel under copy_grid (channels 128 and up are unused)."""
    return channel // 4, channel % 4


def virtual_position(channel):
    """12 x 16 MIMO array: transmitter t, receiver r -> azimuth r + 8 (t mod 3), elevation t / 3."""
    transmitter, receiver = divmod(channel, 16)
    return receiver + 8 * (transmitter % 3), transmitter // 3


def mimo_grid():
    """Copies one channel per grid point, with a few means of pairs and a few zero points."""
    channels = {}
    for c in range(model.CHANNELS):
        channels.setdefault(virtual_position(c), []).append(c)
    grid = [grid_entry(1, channels[(n // 4, n % 4)][0]) for n in range(model.GRID_ENTRIES)]
    for a, e in ((9, 0), (14, 2), (21, 1), (18, 3)):
        pair = channels[(a, e)]
        grid[4 * a + e] = grid_entry(2, pair[0], pair[1])
    for a, e in ((4, 1), (26, 3)):
        grid[4 * a + e] = grid_entry(2, channels[(a - 1, e)][0], channels[(a + 1, e)][0])
    grid[4 * 30 + 2] = grid_entry(0, 17, 18)
    grid[4 * 7 + 3] = grid_entry(3, 40, 41)
    return grid


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def scene_samples(rng, targets, noise, position=virtual_position):
    """Plane waves (amplitude, azimuth bin, elevation bin, phase) on the virtual array."""
    samples = []
    for c in range(model.CHANNELS):
        a, e = position(c)
        value = 0j
        for amplitude, az_bin, el_bin, phase in targets:
            value += amplitude * cmath.exp(1j * (2 * math.pi * (az_bin * a / 64.0 + el_bin * e / 16.0)
                                                 + phase))
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        samples.append((clamp16(value.real), clamp16(value.imag)))
    return samples


def random_scene(rng, count):
    amplitudes = [9000, 5600, 3400, 2100][:count]
    targets = []
    for amplitude in amplitudes:
        targets.append((amplitude * rng.uniform(0.9, 1.1), rng.uniform(0, 64), rng.uniform(0, 16),
                        rng.uniform(0, 2 * math.pi)))
    return targets


# CASES

def case_random():
    rng = random.Random(1001)
    taps = [[model.unpack(rng.getrandbits(32)) for _ in range(model.TAPS)]
            for _ in range(model.CHANNELS)]
    grid = [rng.getrandbits(32) for _ in range(model.GRID_ENTRIES)]
    full = [model.unpack(rng.getrandbits(32)) for _ in range(model.CHANNELS)]
    small = [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(model.CHANNELS)]
    write_case("random", 0x0100, taps, grid, [(0x1000, full), (0x1001, small)])


def case_targets():
    rng = random.Random(2002)
    taps = coupling_taps(rng)
    detections = []
    for index, count in enumerate((1, 2, 4)):
        detections.append((0x2000 + index, scene_samples(rng, random_scene(rng, count), 40)))
    write_case("targets", 160, taps, mimo_grid(), detections)


def solve_pair(first, second, target):
    """h1, h2 in Q2.14 range with h1 first + h2 second = target, h1 as large as possible."""
    modulus = abs(second)
    residue = (target * pow(first, -1, modulus)) % modulus
    h1 = 32767 - ((32767 - residue) % modulus)
    while h1 >= -32768:
        h2 = (target - h1 * first) // second
        if -32768 <= h2 <= 32767:
            assert h1 * first + h2 * second == target
            return h1, h2
        h1 -= modulus
    raise AssertionError("no tap pair for %d" % target)


def case_saturation():
    rng = random.Random(3003)
    extremes = (32767, -32768)
    targets = [0, 1, -1, 8192, -8192, 24576, -24576, 40960, -40960, 8191, 8193, -8191, -8193,
               16384 * 5 + 8192, -16384 * 5 - 8192,
               16384 * 32767 + 8191, 16384 * 32767 + 8192, 16384 * 32766 + 8192,
               16384 * 32768, -16384 * 32768, -16384 * 32768 - 8192, -16384 * 32768 - 8193,
               -16384 * 32767 - 8192]

    # channels 0..94 extreme, 95..191 alternate +32767 and -32768 on I with Q zero
    fixed = [(extremes[c % 2], 0) for c in range(model.CHANNELS)]
    taps = []
    for c in range(model.CHANNELS):
        if c < 96:
            taps.append([(rng.choice(extremes), rng.choice(extremes)) for _ in range(model.TAPS)])
            continue
        # acc = h2 x[c-1] + h3 x[c] on both parts, large products cancelling to the target
        index = c - 96
        target_re = targets[index % len(targets)]
        target_im = targets[(index * 7 + 3) % len(targets)]
        re2, re3 = solve_pair(fixed[c - 1][0], fixed[c][0], target_re)
        im2, im3 = solve_pair(fixed[c - 1][0], fixed[c][0], target_im)
        row = [(0, 0)] * model.TAPS
        row[2] = (re2, im2)
        row[3] = (re3, im3)
        taps.append(row)

    grid = []
    for n in range(model.GRID_ENTRIES):
        a, e = divmod(n, 4)
        if n % 3 == 0:
            grid.append(grid_entry(2, rng.randrange(96, 192), rng.randrange(96, 192)))
        elif n % 3 == 1:
            grid.append(grid_entry(2, rng.randrange(0, 96), rng.randrange(0, 96)))
        else:
            grid.append(grid_entry(1, rng.randrange(0, 192)))
    detections = []
    for index in range(2):
        samples = [(rng.choice(extremes), rng.choice(extremes)) if c < 95 else fixed[c]
                   for c in range(model.CHANNELS)]
        detections.append((0x3000 + index, samples))
    results = write_case("saturation", 0x0100, taps, grid, detections)
    for tuser, detection in results:
        calibrated = [model.unpack(w >> (32 * p)) for w in detection.images["cal"] for p in range(4)]
        parts = [v for point in calibrated for v in point]
        print("    calibration outputs at +32767: %d, at -32768: %d"
              % (parts.count(32767), parts.count(-32768)))


def case_flat():
    samples = [(0, 0)] * model.CHANNELS
    samples = list(samples)
    samples[5] = (20480, -10240)
    grid = [grid_entry(0)] * model.GRID_ENTRIES
    grid[0] = grid_entry(1, 5)
    write_case("flat", 4, identity_taps(), grid, [(0x4000, samples)])


def case_plateau():
    samples = [(24, 0)] * model.CHANNELS
    write_case("plateau", 0, identity_taps(), copy_grid(), [(0x5000, samples)])


HALFBIN_ROWS = [(800, 0), (785, 156), (739, 306), (665, 444)]


def halfbin_inputs():
    samples = [HALFBIN_ROWS[c % 4] for c in range(model.CHANNELS)]
    return identity_taps(), copy_grid(), samples


def case_halfbin():
    taps, grid, samples = halfbin_inputs()
    write_case("halfbin", 80, taps, grid, [(0x6000, samples)])


def comb_scene(rng, targets, noise, az_step, rows):
    """Grid values of a scene kept only at azimuths a = 0 mod az_step and the given rows.

    Support on a = 0 mod 4 makes the azimuth spectrum exactly periodic in 16 bins, and
    rows 0 and 2 make the elevation spectrum periodic in 8 bins, so every peak repeats
    with exactly the same magnitude.
    """
    values = scene_samples(rng, targets, noise, grid_position)
    samples = [(0, 0)] * model.CHANNELS
    grid = [grid_entry(0)] * model.GRID_ENTRIES
    for n in range(model.GRID_ENTRIES):
        a, e = divmod(n, 4)
        if a % az_step == 0 and e in rows:
            grid[n] = grid_entry(1, n)
            samples[n] = values[n]
    return grid, samples


def case_ties():
    rng = random.Random(7007)
    # both detections share one grid: azimuth support a = 0 mod 4, rows 0 and 2 only
    # for the first, all rows in the second through its samples
    targets0 = [(20000, 3.3, 2.6, 0.4), (9000, 9.7, 5.2, 1.9)]
    grid, samples0 = comb_scene(rng, targets0, 0, 4, (0, 2))
    targets1 = [(18000, 6.2, 1.2, 2.2), (12000, 12.6, 4.4, 0.3)]
    _, samples1 = comb_scene(rng, targets1, 0, 4, (0, 2))
    write_case("ties", 100, identity_taps(), grid, [(0x7000, samples0), (0x7001, samples1)])


def case_workload():
    rng = random.Random(8008)
    taps = coupling_taps(rng)
    detections = []
    for index in range(8):
        count = 1 + index % 4
        detections.append((0x8000 + 3 * index, scene_samples(rng, random_scene(rng, count), 40)))
    write_case("workload", 160, taps, mimo_grid(), detections)


def case_wrap():
    rng = random.Random(9009)
    scenes = [[(10000, 63.6, 15.5, 0.7), (4000, 0.2, 0.3, 2.0)],
              [(9000, 0.45, 15.7, 1.1), (6000, 62.8, 0.4, 0.2)]]
    detections = [(0x9000 + index, scene_samples(rng, targets, 30, grid_position))
                  for index, targets in enumerate(scenes)]
    write_case("wrap", 200, identity_taps(), copy_grid(), detections)


def case_threshold():
    """The best peak of detection 0 sits exactly at the threshold, that of detection 1 one above."""
    threshold = 500
    taps = identity_taps()
    grid = copy_grid()

    def best(amplitude):
        samples = scene_samples(random.Random(0), [(amplitude, 20.3, 6.6, 0.5)], 0, grid_position)
        detection = model.run_detection(taps, grid, samples, 0)
        return detection.all_peaks[0][0], samples

    first, _ = best(4000)
    estimate = 4000 * threshold // first
    found = {}
    for amplitude in sorted(range(estimate - 40, estimate + 40), key=lambda x: abs(x - estimate)):
        m, samples = best(amplitude)
        if m in (threshold, threshold + 1) and m not in found:
            found[m] = samples
        if len(found) == 2:
            break
    assert len(found) == 2, "no amplitude hits the threshold"
    write_case("threshold", threshold, taps, grid,
               [(0xA000, found[threshold]), (0xA001, found[threshold + 1])])


# Channels with tap 3 at 32767 (2 - 2^-14), so y = x * 2 saturates from |x| = 16385 on
GAIN_CHANNELS = (0, 57, 124, 189, 190, 191)
# Tap 3 at -32768 (-2.0), so x = 16384 gives exactly -32768
NEGATIVE_CHANNEL = 143
# acc = 32767 x[100] + x[101], which reaches the rounding ties at both ends
EDGE_CHANNEL = 101


def clipped_taps():
    taps = identity_taps()
    for channel in GAIN_CHANNELS:
        taps[channel][3] = (32767, 0)
    taps[NEGATIVE_CHANNEL][3] = (-32768, 0)
    taps[EDGE_CHANNEL][2] = (32767, 0)
    taps[EDGE_CHANNEL][3] = (1, 0)
    return taps


def clipped_samples(rng, targets, settings):
    """A scene on the copy grid with the special channels halved, then the given settings.

    settings maps (channel, part) to a value. targets None leaves channels 0..127 at zero,
    so the spectrum is flat and the packet is the EMPTY beat.
    """
    if targets is None:
        samples = [(0, 0)] * 128 + [(rng.randint(-4000, 4000), rng.randint(-4000, 4000))
                                    for _ in range(64)]
    else:
        samples = scene_samples(rng, targets, 40, grid_position)
    for channel in GAIN_CHANNELS + (NEGATIVE_CHANNEL, EDGE_CHANNEL - 1, EDGE_CHANNEL):
        samples[channel] = (samples[channel][0] // 2, samples[channel][1] // 2)
    for (channel, part), value in settings.items():
        point = list(samples[channel])
        point[part] = value
        samples[channel] = tuple(point)
    return samples


# (saturated channel and part, sample settings, targets in the scene); None for a clean
# detection and for one without a scene
CLIPPED_DETECTIONS = [
    ((57, 0), {(57, 0): 20000}, 2),
    (None, {(100, 0): 16384, (101, 0): 8191, (100, 1): -16384, (101, 1): -24576,
            (57, 0): 16384, (57, 1): -16384, (143, 0): 16384, (143, 1): -16383,
            (190, 0): -16384, (190, 1): 16384}, 3),
    ((124, 1), {(124, 1): -20000}, 1),
    (None, {}, 4),
    ((190, 0), {(190, 0): -20000}, None),
    (None, {(191, 0): 16384, (191, 1): -16384, (189, 0): -16384, (143, 0): 16384}, None),
    ((191, 1), {(191, 1): 20000}, 2),
    (None, {(100, 0): -16384, (101, 0): -16384, (100, 1): 16384, (101, 1): 8191,
            (143, 1): 16384, (0, 0): 16384, (0, 1): -16384}, 1),
    ((189, 0), {(189, 0): 16385}, 3),
    ((101, 0), {(100, 0): 16384, (101, 0): 8192}, 2),
    ((0, 1), {(0, 1): -16385}, 4),
    ((101, 1), {(100, 1): -16384, (101, 1): -24577}, None),
]


def case_clipped():
    rng = random.Random(11011)
    taps = clipped_taps()
    detections = []
    for index, (_, settings, count) in enumerate(CLIPPED_DETECTIONS):
        targets = None if count is None else random_scene(rng, count)
        detections.append((0xB000 + index, clipped_samples(rng, targets, settings)))
    results = write_case("clipped", 200, taps, copy_grid(), detections)
    for (saturated, _, count), (tuser, detection) in zip(CLIPPED_DETECTIONS, results):
        expected = [] if saturated is None else [saturated]
        assert detection.counters.clipped_parts == expected, \
            "%04x saturates %s" % (tuser, detection.counters.clipped_parts)
        assert (detection.beats[0] & ~model.CLIPPED == model.EMPTY_BEAT) == (count is None)


# Group 38 holds channels 190 and 191 in lanes 0 and 1. Lanes 2, 3 and 4 calibrate nothing
# there: tap memories 2 and 3 get no clock edge, so their outputs hold the last word they read,
# word 151 (taps 6 and 7 of channel 187 in memory 2 and of channel 188 in memory 3). Lanes 2 and
# 4 take memory 2's word and lane 3 memory 3's, the low half on even taps and the high half on
# odd ones, with samples 189..191 and zeros beyond.
HIDDEN_LANES = (2, 3, 4)
HIDDEN_HELD_CHANNEL = {2: 187, 3: 188, 4: 187}
HIDDEN_FIRST_SAMPLE = 5 * 38 - 3

# Tap 6 of channel 187 is -2, and tap 7 of channel 188 is -2 - j/2, so lanes 3 and 4 (both on
# x[191]) can saturate apart. Channel 187 sees x[190] at -2, and channel 188's tap 7 meets no
# sample.
HIDDEN_TAPS = {(187, 6): (-32768, 0), (188, 7): (-32768, -8192)}
HIDDEN_GAIN_CHANNEL = 188

# The preload gives -2 at every tap to the idle word and to the words the lanes address, which
# a memory clocked or read in group 38 would return instead.
PRELOAD_TAP = (-32768, 0)
PRELOAD_WORDS = {2: (152, 153, 154, 155, 244, 245, 246, 247), 3: (152, 153, 154, 155)}

# (saturated lanes and parts, clipped channel and part, sample settings, targets in the scene)
BOTH_PARTS = {2: [0, 1], 3: [0, 1], 4: [0, 1]}
HIDDEN_DETECTIONS = [
    ({2: [0]}, None, {189: (20000, 3000), 190: (1500, -2500), 191: (-1000, 2000)}, 2),
    ({3: [1]}, None, {189: (-9000, -19000), 190: (-2000, 1000), 191: (12000, 16000)}, 1),
    ({4: [0]}, None, {189: (15000, 4000), 190: (3000, 2000), 191: (-17000, -6000)}, 3),
    (BOTH_PARTS, None, {189: (20000, -20000), 190: (4000, -4000), 191: (24000, -24000)}, 2),
    (BOTH_PARTS, (188, 1),
     {188: (3000, -20000), 189: (-18000, 18000), 190: (-4000, 4000), 191: (-24000, 24000)}, 4),
    (BOTH_PARTS, None,
     {187: (-32768, 32767), 188: (-16384, 16383), 189: (-32768, 32767), 190: (-16384, 16383),
      191: (-32768, 32767)}, 1),
]


def hidden_lane_parts(samples, lane_tap):
    """Parts that saturate in lanes 2..4 of group 38, as lane -> [parts].

    lane_tap(lane, k) is the tap that the lane multiplies at step k.
    """
    saturated = {}
    for lane in HIDDEN_LANES:
        acc = [0, 0]
        for k in range(model.TAPS):
            source = HIDDEN_FIRST_SAMPLE + lane + k
            if source >= model.CHANNELS:
                continue
            hr, hi = lane_tap(lane, k)
            xr, xi = samples[source]
            acc[0] += hr * xr - hi * xi
            acc[1] += hr * xi + hi * xr
        rounded = [model.rne(value, 14) for value in acc]
        parts = [part for part in (0, 1) if model.sat16(rounded[part]) != rounded[part]]
        if parts:
            saturated[lane] = parts
    return saturated


def case_hidden():
    rng = random.Random(12012)
    taps = identity_taps()
    taps[HIDDEN_GAIN_CHANNEL][3] = (32767, 0)
    for (channel, k), tap in HIDDEN_TAPS.items():
        taps[channel][k] = tap
    detections = []
    for index, (_, _, settings, count) in enumerate(HIDDEN_DETECTIONS):
        samples = scene_samples(rng, random_scene(rng, count), 40, grid_position)
        if HIDDEN_GAIN_CHANNEL not in settings:
            samples[HIDDEN_GAIN_CHANNEL] = (samples[HIDDEN_GAIN_CHANNEL][0] // 2,
                                            samples[HIDDEN_GAIN_CHANNEL][1] // 2)
        for channel, point in settings.items():
            samples[channel] = point
        detections.append((0xC000 + index, samples))
    results = write_case("hidden", 200, taps, copy_grid(), detections)

    value = model.pack(PRELOAD_TAP) * 0x1_0000_0001
    with open(os.path.join(CASES, "hidden", "preload.txt"), "w") as handle:
        handle.write(model.HEADER + "\n")
        for memory in sorted(PRELOAD_WORDS):
            handle.write("u_tapmem%d.u_macro idle %016x\n" % (memory, value))
        for memory, words in sorted(PRELOAD_WORDS.items()):
            for word in words:
                handle.write("u_tapmem%d.u_macro %d %016x\n" % (memory, word, value))

    def held_tap(lane, k):
        return taps[HIDDEN_HELD_CHANNEL[lane]][6 + k % 2]

    def preload_tap(lane, k):
        return PRELOAD_TAP

    for (lanes, clipped, _, _), (tuser, samples), (_, detection) in zip(HIDDEN_DETECTIONS,
                                                                         detections, results):
        expected = [] if clipped is None else [clipped]
        assert detection.counters.clipped_parts == expected, \
            "%04x saturates %s" % (tuser, detection.counters.clipped_parts)
        held = hidden_lane_parts(samples, held_tap)
        assert held == lanes, "%04x: lanes 2..4 of group 38 saturate %s" % (tuser, held)
        if lanes == BOTH_PARTS:
            preloaded = hidden_lane_parts(samples, preload_tap)
            assert preloaded == lanes, \
                "%04x: with the preload's taps lanes 2..4 saturate %s" % (tuser, preloaded)
        print("    %04x: lanes 2..4 of group 38 saturate %s" % (tuser, lanes))


ALL_CASES = {
    "random": case_random,
    "targets": case_targets,
    "saturation": case_saturation,
    "flat": case_flat,
    "plateau": case_plateau,
    "halfbin": case_halfbin,
    "ties": case_ties,
    "workload": case_workload,
    "wrap": case_wrap,
    "threshold": case_threshold,
    "clipped": case_clipped,
    "hidden": case_hidden,
}


def main(argv):
    names = argv[1:] or list(ALL_CASES)
    unknown = [name for name in names if name not in ALL_CASES]
    if unknown:
        print("unknown case %s; cases: %s" % (" ".join(unknown), " ".join(ALL_CASES)),
              file=sys.stderr)
        return 2
    for name in names:
        ALL_CASES[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
