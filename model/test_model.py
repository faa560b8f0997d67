#!/usr/bin/env python3
# Reference model check

import argparse
import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ncc_model as model

failures = []


def check(name, condition, detail=""):
    print(f"  {'ok' if condition else 'FAIL':<4} {name}{'' if condition or not detail else ': ' + detail}", flush=True)
    if not condition:
        failures.append(name)


# Score field

def test_frames(rng):
    sizes = [(32, 17), (48, 20), (512, 17), (32, 64), (80, 40), (130, 24)]
    for width, height in sizes:
        shape = (height, width)
        yield f"random {width} x {height}", rng.integers(0, 4096, shape)
    yield "all 4095", np.full((20, 40), 4095)
    yield "all 0", np.zeros((20, 40), dtype=np.int64)
    yield "checkerboard 0/4095", 4095 * ((np.indices((24, 512)).sum(axis=0)) % 2)
    yield "alternate columns", 4095 * (np.indices((20, 64))[1] % 2)
    yield "alternate rows", 4095 * (np.indices((32, 64))[0] % 2)
    yield "random 0/4095", 4095 * rng.integers(0, 2, (40, 96))
    yield "tall random", rng.integers(0, 4096, (1024, 32))


def test_configs(rng, width, height):
    for radius in (0, 4, 5, 7):
        yield model.disk_config(width, height, radius, threshold=0, gain=int(rng.integers(1, 65536)))
    enables = tuple(bool(bit) for bit in rng.integers(0, 2, model.ROWS))
    half_widths = tuple(int(w) for w in rng.integers(0, 8, model.ROWS))
    yield model.Config(width, height, enables, half_widths, int(rng.integers(0, 65536)), 65535,
                       int(rng.integers(0, 1 << 32)), 0)
    yield model.Config(width, height, (True,) * 15, (7,) * 15, 65535, 1024, 0, 0)
    yield model.Config(width, height, (False,) * 15, (0,) * 15, 0, 1024, 0, 0)


def faulty(config):
    # Widen row 7 of the template in the prefix path only
    half_widths = list(config.half_widths)
    enables = list(config.enables)
    half_widths[7] = (half_widths[7] + 1) % 8
    enables[7] = True
    return replace(config, half_widths=tuple(half_widths), enables=tuple(enables))


def test_scores(rng, fault):
    print("Comparing direct sums with the prefix and column-sum method", flush=True)
    for name, pixels in test_frames(rng):
        height, width = pixels.shape
        mismatches = []
        in_range = True
        for config in test_configs(rng, width, height):
            direct = model.score_field(pixels, config)
            prefix = model.score_field_prefix(pixels, faulty(config) if fault else config)
            mismatches += [key for key in direct if not np.array_equal(direct[key], prefix[key])]

            # Check the stated ranges
            in_range &= bool(np.all(direct["S"] <= 225 * 4095) and np.all(direct["B2"] <= 225 * 4095 ** 2))
            in_range &= bool(np.all(direct["V"] >= 0) and np.all(direct["V"] < 1 << 40))
            in_range &= bool(np.all(np.abs(direct["D"]) < 1 << 20))
            in_range &= bool(np.all(direct["q"] <= 65535) and np.all(np.abs(direct["s"]) <= 32767))
        check(f"{name}: paths agree", not mismatches, f"{sorted(set(mismatches))} differ")
        check(f"{name}: quantities in range", in_range)

    pixels = np.full((24, 64), 1234)
    fields = model.score_field(pixels, model.disk_config(64, 24, 4, threshold=-100))
    check("flat frame has V = 0 and s = 0", not fields["V"].any() and not fields["s"].any())

    config = model.disk_config(40, 20, 3, threshold=0)
    pixels = np.zeros((20, 40), dtype=np.int64)
    pixels[10, 20] = 1000
    fields = model.score_field(pixels, config)
    check("single bright pixel scores positive at its centre", fields["s"][10 - 7, 20 - 7] > 0)


# Peaks and offsets

def slow_peaks(score, threshold):
    rows, cols = score.shape
    peaks = []
    for r in range(1, rows - 1):
        for k in range(1, cols - 1):
            c = score[r, k]
            before = [score[r - 1, k - 1], score[r - 1, k], score[r - 1, k + 1], score[r, k - 1]]
            after = [score[r, k + 1], score[r + 1, k - 1], score[r + 1, k], score[r + 1, k + 1]]
            if c >= threshold and all(c > v for v in before) and all(c >= v for v in after):
                peaks.append((k + 7, r + 7))
    return peaks


def test_peaks(rng):
    print("Checking suppression, threshold and subpixel offsets", flush=True)
    config = model.disk_config(64, 32, 4, threshold=0)
    agree = True
    apart = True
    bounded = True
    for trial in range(40):
        spread = (3, 50, 32767)[trial % 3]
        score = rng.integers(-spread, spread + 1, (18, 50))
        threshold = int(rng.integers(-spread, spread + 1))
        peaks = model.find_peaks(score, replace(config, threshold=threshold))
        positions = [(peak.x, peak.y) for peak in peaks]
        agree &= positions == slow_peaks(score, threshold)
        places = set(positions)
        apart &= not any((x + i, y + j) in places for x, y in places
                         for i in (-1, 0, 1) for j in (-1, 0, 1) if i or j)
        bounded &= all(-32 <= peak.dx <= 32 and -32 <= peak.dy <= 32 for peak in peaks)
    check("vector rule matches the scalar rule, raster order", agree)
    check("no two neighbours are both peaks", apart)
    check("offsets within -32 to 32", bounded)

    check("offset 50 x 64 / 300 truncates to 10", model.subpixel_offset(100, 200, 150) == 10)
    check("offset -50 x 64 / 300 truncates to -10", model.subpixel_offset(150, 200, 100) == -10)
    check("offset reaches 32 at equal right neighbour", model.subpixel_offset(0, 10, 10) == 32)

    plateau = np.zeros((5, 5), dtype=np.int64)
    plateau[1:4, 1:4] = 7
    found = model.find_peaks(plateau, replace(config, threshold=0))
    check("3 x 3 plateau gives one peak at its top left", [(p.x, p.y) for p in found] == [(8, 8)])

    inclusive = True
    for centre in (500, -700, 32767):
        single = np.full((3, 3), centre - 300, dtype=np.int64)
        single[1, 1] = centre
        inclusive &= len(model.find_peaks(single, replace(config, threshold=centre))) == 1
        if centre < 32767:
            inclusive &= not model.find_peaks(single, replace(config, threshold=centre + 1))
    check("a score equal to THRESHOLD is a peak, one below is not", inclusive)


# Records and configuration

def test_records():
    print("Checking record packing and configuration", flush=True)
    word = model.peak_record(0x1_0003, model.Peak(x=100, y=20, score=-5, dx=-3, dy=7))
    check("peak record fields", word == (3 << 48) | (6397 << 32) | (1287 << 16) | 0xFFFB, hex(word))
    word = model.end_record(7, 70000, 12, 300, True, False)
    check("end record saturates", word == (7 << 48) | (0xFFFF << 32) | (12 << 16) | (0xFF << 8) | 4 | 2, hex(word))

    # LOSS from dropped peaks or merged frames
    cases = [((5, 0, 1), 0), ((15, 1, 1), 1), ((0, 0, 2), 1), ((15, 70000, 1), 1), ((0, 0, 300), 1), ((0, 0, 0), 0)]
    words = [model.end_record(9, *fields, False, True) for fields, _ in cases]
    check("LOSS follows dropped and frames", [(word >> 2) & 1 for word in words] == [loss for _, loss in cases],
          str([hex(word) for word in words]))
    check("bits 7 to 3 of an end record stay 0", all(word & 0xF8 == 0 for word in words))

    config = model.disk_config(96, 40, 5, threshold=-1234, gain=3000, var_floor=123456)
    check("registers round trip", model.Config.from_registers(config.registers()) == config)
    check("radius 4 disk has 49 pixels", model.disk_config(64, 32, 4, 0).template_pixels == 49)
    check("AREA_RATIO of 81 pixels is 23593", model.area_ratio_for(81) == 23593)

    writes = [[(model.ADDR_FRAME_SIZE, (20 << 16) | 40), (model.ADDR_AREA_RATIO, 0xFFFF_1234), (0x01, 1)],
              [],
              [(model.ADDR_THRESHOLD, 0xFFFF_8000)]]
    configs = model.committed_configs(writes)
    check("frame size and masked AREA_RATIO", (configs[0].width, configs[0].height, configs[0].area_ratio)
          == (40, 20, 0x1234))
    check("no writes keeps the committed set", configs[1] is configs[0])
    check("shadow registers accumulate", configs[2].width == 40 and configs[2].threshold == -32768)


# Frame parsing

def stream(pixels, start=1):
    height, width = pixels.shape
    beats = []
    for y in range(height):
        for pair in range(width // 2):
            tdata = int(pixels[y, 2 * pair]) | int(pixels[y, 2 * pair + 1]) << 16 | 0xF000_F000
            beats.append([tdata, start if y == 0 and pair == 0 else 0, int(pair == width // 2 - 1)])
    return beats


def test_parsing(rng):
    print("Checking frame parsing", flush=True)
    first = rng.integers(0, 4096, (17, 32))
    second = rng.integers(0, 4096, (18, 40))
    third = rng.integers(0, 4096, (17, 32))
    configs = [model.disk_config(32, 17, 3, 0), model.disk_config(40, 18, 3, 0), model.disk_config(32, 17, 3, 0)]

    beats = [[5, 0, 0], [6, 0, 1], [7, 0, 0]] + stream(first)
    faulty_lines = stream(second)
    faulty_lines[19][2] = 0
    faulty_lines[25][2] = 1
    faulty_start = stream(third)
    faulty_start[100][1] = 1
    beats += faulty_lines + faulty_start + stream(first)[:10]
    frames, discarded, partial = model.parse_beats([tuple(beat) for beat in beats], configs)

    check("three frames and a partial one", len(frames) == 3 and partial is not None)
    check("beats outside frames discarded", discarded == 3)
    check("pixels unpacked, upper bits ignored", np.array_equal(frames[0].pixels, first)
          and np.array_equal(frames[1].pixels, second) and np.array_equal(frames[2].pixels, third))
    check("geometry follows each frame's configuration", frames[1].pixels.shape == (18, 40))
    check("flags of the clean frame", not frames[0].line_error and not frames[0].frame_error)
    check("line error flag", frames[1].line_error and not frames[1].frame_error)
    check("frame error flag", frames[2].frame_error and not frames[2].line_error)


# Peak FIFO

def fifo_events(peak_counts, spacing, gap):
    events = {}
    cycle = 0
    for number, count in enumerate(peak_counts):
        for index in range(count):
            events.setdefault(cycle, []).append(("peak", number, (number << 48) | index))
            cycle += spacing
        events.setdefault(cycle, []).append(("end", number, False, number == 1))
        cycle += gap
    return events, cycle + 1


def test_fifo(rng):
    print("Checking the peak FIFO", flush=True)
    events, cycles = fifo_events([40, 0, 25], 1, 3)
    taken, held = model.peak_fifo(events, lambda cycle: True, cycles + 2)
    ends = [model.split_end_record(word) for _, tlast, word in taken if tlast]
    check("full rate drops nothing", not held and [end["dropped"] for end in ends] == [0, 0, 0])
    check("full rate keeps the order", [word for _, tlast, word in taken if not tlast]
          == [(n << 48) | i for n, c in enumerate([40, 0, 25]) for i in range(c)])
    check("full rate counts", [end["entered"] for end in ends] == [40, 0, 25])

    events, cycles = fifo_events([20, 5, 7], 2, 10)
    taken, held = model.peak_fifo(events, lambda cycle: False, cycles)
    end = model.split_end_record(held[-1][1])
    check("held low keeps 15 peaks and one end record", not taken and len(held) == 16
          and [tlast for tlast, _ in held] == [0] * 15 + [1])
    check("merged end record", (end["frame"], end["entered"], end["dropped"], end["frames"], end["loss"], end["line_error"])
          == (2, 15, 17, 3, True, True), str(end))

    # merge frames without peaks, so that only the frame count sets LOSS
    events, cycles = fifo_events([0] * 20, 1, 2)
    _, held = model.peak_fifo(events, lambda cycle: False, cycles)
    ends = [model.split_end_record(word) for _, word in held]
    check("merged records without drops", [(end["dropped"], end["frames"], end["loss"]) for end in ends]
          == [(0, 1, False)] * 15 + [(0, 5, True)], str(ends[-1]))

    events, cycles = fifo_events([0] * 300, 1, 2)
    _, held = model.peak_fifo(events, lambda cycle: False, cycles)
    check("merged frame count saturates at 255", model.split_end_record(held[-1][1])["frames"] == 255)

    conserved = True
    ordered = True
    flagged = True
    drops = 0
    merges = 0
    for trial in range(40):
        counts = [int(n) for n in rng.integers(0, 40, 6)]
        events, cycles = fifo_events(counts, int(rng.integers(1, 4)), int(rng.integers(1, 30)))
        ready = rng.random(cycles + 400) < rng.uniform(0.01, 1.0)
        taken, held = model.peak_fifo(events, lambda cycle: bool(ready[cycle]), cycles + 400)
        records = [(tlast, word) for _, tlast, word in taken] + held
        ends = [model.split_end_record(word) for tlast, word in records if tlast]
        peaks = [word for tlast, word in records if not tlast]
        conserved &= sum(e["entered"] + e["dropped"] for e in ends) == sum(counts)
        conserved &= sum(e["entered"] for e in ends) == len(peaks)
        conserved &= sum(e["frames"] for e in ends) == len(counts)
        flagged &= all(e["loss"] == (e["dropped"] > 0 or e["frames"] > 1) for e in ends)
        ordered &= peaks == sorted(peaks)
        drops += sum(e["dropped"] for e in ends)
        merges += sum(e["frames"] > 1 for e in ends)
    check("random stalls drop peaks and merge end records", drops > 0 and merges > 0, f"{drops} drops, {merges} merges")
    check("random stalls conserve counts and frames", conserved)
    check("random stalls keep the order", ordered)
    check("random stalls set LOSS exactly on drops and merges", flagged)


def run_fault():
    print("Running the check once more with a wrong half-width in the prefix path", flush=True)
    result = subprocess.run([sys.executable, __file__, "--fault"], capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    check("the check fails on the faulty path", result.returncode != 0 and lines and lines[-1] == "FAIL",
          f"exit {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--fault", action="store_true", help="widen one template row in the prefix path")
    args = parser.parse_args()

    rng = np.random.default_rng(2024)
    test_scores(rng, args.fault)
    if not args.fault:
        test_peaks(rng)
        test_records()
        test_parsing(rng)
        test_fifo(rng)
        run_fault()

    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
