#!/usr/bin/env python3
# Assabet-NCC reference model

import argparse
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# Register addresses
ADDR_FRAME_SIZE = 0x10
ADDR_TEMPLATE_LO = 0x11
ADDR_TEMPLATE_HI = 0x12
ADDR_AREA_RATIO = 0x13
ADDR_GAIN = 0x14
ADDR_VAR_FLOOR = 0x15
ADDR_THRESHOLD = 0x16

ID_VALUE = 0x4E43_0102

RESET_VALUES = {
    ADDR_FRAME_SIZE: 0x0200_0200,
    ADDR_TEMPLATE_LO: 0,
    ADDR_TEMPLATE_HI: 0,
    ADDR_AREA_RATIO: 0,
    ADDR_GAIN: 0x0000_0400,
    ADDR_VAR_FLOOR: 0,
    ADDR_THRESHOLD: 0x0000_7FFF,
}

# Bits that each shadow register keeps
REGISTER_MASKS = {
    ADDR_FRAME_SIZE: 0x07FF_03FF,
    ADDR_TEMPLATE_LO: 0xFFFF_FFFF,
    ADDR_TEMPLATE_HI: 0x0FFF_FFFF,
    ADDR_AREA_RATIO: 0x0000_FFFF,
    ADDR_GAIN: 0x0000_FFFF,
    ADDR_VAR_FLOOR: 0xFFFF_FFFF,
    ADDR_THRESHOLD: 0x0000_FFFF,
}

# Window and FIFO sizes
ROWS = 15
HALF = 7
BOX_PIXELS = ROWS * ROWS
FIFO_ENTRIES = 16
PEAK_ENTRIES = FIFO_ENTRIES - 1


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


@dataclass(frozen=True)
class Config:
    width: int
    height: int
    enables: tuple
    half_widths: tuple
    area_ratio: int
    gain: int
    var_floor: int
    threshold: int

    @classmethod
    def from_registers(cls, registers):
        size = registers[ADDR_FRAME_SIZE]
        template = registers[ADDR_TEMPLATE_LO] | (registers[ADDR_TEMPLATE_HI] << 32)
        rows = [(template >> (4 * j)) & 0xF for j in range(ROWS)]
        return cls(
            width=size & 0x3FF,
            height=(size >> 16) & 0x7FF,
            enables=tuple(bool(row & 0x8) for row in rows),
            half_widths=tuple(row & 0x7 for row in rows),
            area_ratio=registers[ADDR_AREA_RATIO] & 0xFFFF,
            gain=registers[ADDR_GAIN] & 0xFFFF,
            var_floor=registers[ADDR_VAR_FLOOR] & 0xFFFF_FFFF,
            threshold=to_signed16(registers[ADDR_THRESHOLD]),
        )

    def registers(self):
        template = 0
        for j in range(ROWS):
            template |= ((8 if self.enables[j] else 0) | self.half_widths[j]) << (4 * j)
        return {
            ADDR_FRAME_SIZE: (self.height << 16) | self.width,
            ADDR_TEMPLATE_LO: template & 0xFFFF_FFFF,
            ADDR_TEMPLATE_HI: template >> 32,
            ADDR_AREA_RATIO: self.area_ratio,
            ADDR_GAIN: self.gain,
            ADDR_VAR_FLOOR: self.var_floor,
            ADDR_THRESHOLD: self.threshold & 0xFFFF,
        }

    def writes(self):
        return sorted(self.registers().items())

    @property
    def template_pixels(self):
        return sum(2 * w + 1 for e, w in zip(self.enables, self.half_widths) if e)

    def check_geometry(self):
        if self.width % 2 or not 32 <= self.width <= 512 or not 17 <= self.height <= 1024:
            raise ValueError(f"frame size {self.width} x {self.height} is outside the specified range")


def disk_template(radius):
    enables = []
    half_widths = []
    for j in range(ROWS):
        distance = abs(j - HALF)
        enables.append(distance <= radius)
        half_widths.append(int(np.floor(np.sqrt(radius * radius - distance * distance))) if distance <= radius else 0)
    return tuple(enables), tuple(half_widths)


def area_ratio_for(template_pixels):
    # Round half up. A tie cannot occur because 225 is odd and the numerator even.
    return min(0xFFFF, (2 * template_pixels * 65536 + BOX_PIXELS) // (2 * BOX_PIXELS))


def disk_config(width, height, radius, threshold, gain=1024, var_floor=0):
    enables, half_widths = disk_template(radius)
    pixels = sum(2 * w + 1 for e, w in zip(enables, half_widths) if e)
    return Config(width, height, enables, half_widths, area_ratio_for(pixels), gain, var_floor, threshold)


# Scores

def normalize(disk_sum, box_sum, box_square_sum, config, divide=None):
    mean_removed = disk_sum - ((config.area_ratio * box_sum + (1 << 15)) >> 16)
    variance = BOX_PIXELS * box_square_sum - box_sum * box_sum
    square = mean_removed * mean_removed
    if divide is None:
        quotient = (square << 16) // np.maximum(variance, 1)
    else:
        quotient = divide(square, variance)
    quotient = np.where(square >= variance, 65535, quotient)
    magnitude = np.minimum(32767, (config.gain * quotient) >> 10)
    score = np.where(variance <= config.var_floor, 0, np.sign(mean_removed) * magnitude)
    return {
        "S": disk_sum, "B1": box_sum, "B2": box_square_sum, "D": mean_removed,
        "V": variance, "q": quotient, "m": magnitude, "s": score,
    }


def score_field(pixels, config):
    p = np.asarray(pixels, dtype=np.int64)
    height, width = p.shape
    rows = height - 2 * HALF
    cols = width - 2 * HALF
    disk_sum = np.zeros((rows, cols), dtype=np.int64)
    box_sum = np.zeros((rows, cols), dtype=np.int64)
    box_square_sum = np.zeros((rows, cols), dtype=np.int64)

    # Sum the box and the disk directly
    for j in range(ROWS):
        for i in range(-HALF, HALF + 1):
            patch = p[j:j + rows, HALF + i:HALF + i + cols]
            box_sum += patch
            box_square_sum += patch * patch
            if config.enables[j] and abs(i) <= config.half_widths[j]:
                disk_sum += patch

    return normalize(disk_sum, box_sum, box_square_sum, config)


def restoring_divide(square, variance):
    remainder = square.copy()
    quotient = np.zeros_like(square)
    for _ in range(16):
        remainder = remainder << 1
        take = remainder >= variance
        remainder = np.where(take, remainder - variance, remainder)
        quotient = (quotient << 1) | take
    return quotient


def sliding_sum(columns, modulus):
    total = np.zeros(columns.shape[0], dtype=np.int64)
    result = np.zeros_like(columns)
    for x in range(columns.shape[1]):
        total = total + columns[:, x]
        if x >= ROWS:
            total = total - columns[:, x - ROWS]
        total %= modulus
        result[:, x] = total
    return result


def score_field_prefix(pixels, config):
    p = np.asarray(pixels, dtype=np.int64)
    height, width = p.shape
    rows = height - 2 * HALF
    cols = width - 2 * HALF

    # Run the row prefixes modulo 2^16
    prefix = np.zeros((height, width + 1), dtype=np.int64)
    for x in range(width):
        prefix[:, x + 1] = (prefix[:, x] + p[:, x]) & 0xFFFF

    # Add the chords of the enabled rows
    centres = np.arange(HALF, HALF + cols)
    disk_sum = np.zeros((rows, cols), dtype=np.int64)
    for j in range(ROWS):
        if not config.enables[j]:
            continue
        w = config.half_widths[j]
        chords = (prefix[:, centres + w + 1] - prefix[:, centres - w]) & 0xFFFF
        disk_sum += chords[j:j + rows]

    # Update the column sums by read-modify-write
    column_sum = np.zeros((height, width), dtype=np.int64)
    column_square_sum = np.zeros((height, width), dtype=np.int64)
    square = p * p
    for y in range(height):
        if y == 0:
            column_sum[y] = p[y]
            column_square_sum[y] = square[y]
        elif y < ROWS:
            column_sum[y] = (column_sum[y - 1] + p[y]) & 0xFFFF
            column_square_sum[y] = (column_square_sum[y - 1] + square[y]) & 0xFFF_FFFF
        else:
            column_sum[y] = (column_sum[y - 1] + p[y] - p[y - ROWS]) & 0xFFFF
            column_square_sum[y] = (column_square_sum[y - 1] + square[y] - square[y - ROWS]) & 0xFFF_FFFF

    # Slide the box sums along each row
    box_sum = sliding_sum(column_sum[2 * HALF:], 1 << 20)[:, 2 * HALF:]
    box_square_sum = sliding_sum(column_square_sum[2 * HALF:], 1 << 32)[:, 2 * HALF:]

    return normalize(disk_sum, box_sum, box_square_sum, config, divide=restoring_divide)


# Peaks

@dataclass(frozen=True)
class Peak:
    x: int
    y: int
    score: int
    dx: int
    dy: int


def subpixel_offset(before, centre, after):
    return divide_toward_zero((after - before) * 64, 2 * (2 * centre - before - after))


def find_peaks(score, config):
    s = np.asarray(score, dtype=np.int64)
    c = s[1:-1, 1:-1]
    candidate = (
        (c >= config.threshold)
        & (c > s[:-2, :-2]) & (c > s[:-2, 1:-1]) & (c > s[:-2, 2:]) & (c > s[1:-1, :-2])
        & (c >= s[1:-1, 2:]) & (c >= s[2:, :-2]) & (c >= s[2:, 1:-1]) & (c >= s[2:, 2:])
    )
    peaks = []
    for row, col in zip(*np.nonzero(candidate)):
        r = int(row) + 1
        k = int(col) + 1
        centre = int(s[r, k])
        dx = subpixel_offset(int(s[r, k - 1]), centre, int(s[r, k + 1]))
        dy = subpixel_offset(int(s[r - 1, k]), centre, int(s[r + 1, k]))
        peaks.append(Peak(k + HALF, r + HALF, centre, dx, dy))
    return peaks


# Records

def peak_record(frame_number, peak):
    return (
        ((frame_number & 0xFFFF) << 48)
        | ((peak.x * 64 + peak.dx) << 32)
        | ((peak.y * 64 + peak.dy) << 16)
        | (peak.score & 0xFFFF)
    )


def loss_of(dropped, frames):
    return dropped != 0 or frames > 1


def end_record(frame_number, entered, dropped, frames, frame_error, line_error):
    entered = min(entered, 0xFFFF)
    dropped = min(dropped, 0xFFFF)
    frames = min(frames, 0xFF)
    return (
        ((frame_number & 0xFFFF) << 48)
        | (entered << 32)
        | (dropped << 16)
        | (frames << 8)
        | (int(loss_of(dropped, frames)) << 2)
        | (int(frame_error) << 1)
        | int(line_error)
    )


def split_end_record(word):
    return {
        "frame": word >> 48,
        "entered": (word >> 32) & 0xFFFF,
        "dropped": (word >> 16) & 0xFFFF,
        "frames": (word >> 8) & 0xFF,
        "loss": bool(word & 4),
        "frame_error": bool(word & 2),
        "line_error": bool(word & 1),
    }


# Frame parsing

@dataclass
class Frame:
    config: Config
    pixels: np.ndarray
    first_beat: int
    last_beat: int
    line_error: bool = False
    frame_error: bool = False


def parse_beats(beats, configs):
    frames = []
    discarded = 0
    current = None
    for index, (tdata, tuser, tlast) in enumerate(beats):

        # Start a frame or discard the beat
        if current is None:
            if not tuser:
                discarded += 1
                continue
            config = configs[min(len(frames), len(configs) - 1)]
            config.check_geometry()
            current = Frame(config, np.zeros((config.height, config.width), dtype=np.int64), index, index)
            count = 0
            row_beats = config.width // 2
        elif tuser:
            current.frame_error = True

        # Check the end of line against the count
        if bool(tlast) != (count % row_beats == row_beats - 1):
            current.line_error = True

        # Store both pixels
        row, pair = divmod(count, row_beats)
        current.pixels[row, 2 * pair] = tdata & 0xFFF
        current.pixels[row, 2 * pair + 1] = (tdata >> 16) & 0xFFF
        count += 1

        if count == row_beats * current.config.height:
            current.last_beat = index
            frames.append(current)
            current = None

    return frames, discarded, current


def frame_peaks(frame):
    return find_peaks(score_field(frame.pixels, frame.config)["s"], frame.config)


def committed_configs(config_writes):
    shadow = dict(RESET_VALUES)
    committed = Config.from_registers(shadow)
    configs = []
    for writes in config_writes:
        for address, data in writes:
            if address in REGISTER_MASKS:
                shadow[address] = data & REGISTER_MASKS[address]
        if writes:
            committed = Config.from_registers(shadow)
        configs.append(committed)
    return configs


def case_records(config_writes, beats):
    configs = committed_configs(config_writes)
    frames, discarded, partial = parse_beats(beats, configs)
    records = []
    peaks_by_frame = []
    for number, frame in enumerate(frames):
        peaks = frame_peaks(frame)
        peaks_by_frame.append(peaks)
        records += [(0, peak_record(number, peak)) for peak in peaks]
        records.append((1, end_record(number, len(peaks), 0, 1, frame.frame_error, frame.line_error)))
    return records, frames, peaks_by_frame, discarded, partial


# Peak FIFO

def candidate_schedule(frames, peaks_by_frame, latency=0):
    # Place each peak at the beat that brings its lower right neighbour, so that
    # candidates keep the raster order and at most one falls on a beat.
    events = {}
    for number, (frame, peaks) in enumerate(zip(frames, peaks_by_frame)):
        row_beats = frame.config.width // 2
        for peak in peaks:
            cycle = frame.first_beat + (peak.y + 1) * row_beats + (peak.x + 1) // 2 + latency
            events.setdefault(cycle, []).append(("peak", number, peak_record(number, peak)))
        cycle = frame.last_beat + latency + 1
        events.setdefault(cycle, []).append(("end", number, frame.frame_error, frame.line_error))
    return events


def peak_fifo(events, ready, cycles):
    entries = deque()
    entered = 0
    dropped = 0
    taken = []
    for cycle in range(cycles):

        # Take the head record. Its entry counts as used until the end of the cycle, which is
        # the conservative reading of "fewer than 15 entries are in use".
        in_use = len(entries)
        if entries and ready(cycle):
            entry = entries.popleft()
            taken.append((cycle, entry[0], entry_word(entry)))

        for event in events.get(cycle, ()):
            if event[0] == "peak":
                if in_use < PEAK_ENTRIES:
                    entries.append((0, event[2]))
                    in_use += 1
                    entered += 1
                else:
                    dropped += 1
                continue

            # Add or merge the end-of-frame record
            _, number, frame_error, line_error = event
            fields = {"frame": number & 0xFFFF, "entered": entered, "dropped": dropped, "frames": 1,
                      "frame_error": frame_error, "line_error": line_error}
            if in_use < FIFO_ENTRIES:
                entries.append((1, fields))
                in_use += 1
            else:
                newest = entries[-1][1]
                newest["frame"] = fields["frame"]
                newest["entered"] = min(0xFFFF, newest["entered"] + entered)
                newest["dropped"] = min(0xFFFF, newest["dropped"] + dropped)
                newest["frames"] = min(0xFF, newest["frames"] + 1)
                newest["frame_error"] |= frame_error
                newest["line_error"] |= line_error
            entered = 0
            dropped = 0

    held = [(entry[0], entry_word(entry)) for entry in entries]
    return taken, held


def entry_word(entry):
    if entry[0] == 0:
        return entry[1]
    fields = entry[1]
    return end_record(fields["frame"], min(0xFFFF, fields["entered"]), min(0xFFFF, fields["dropped"]),
                      fields["frames"], fields["frame_error"], fields["line_error"])


# Case files

def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: count word does not match the number of words")
    return words[1:]


def read_case(folder):
    folder = Path(folder)
    config_writes = []
    beats = []
    frame = 0
    while (folder / f"beats{frame}.hex").exists():
        config_writes.append([(word >> 32, word & 0xFFFF_FFFF) for word in read_words(folder / f"cfg{frame}.hex")])
        beats += [(word & 0xFFFF_FFFF, (word >> 32) & 1, (word >> 33) & 1)
                  for word in read_words(folder / f"beats{frame}.hex")]
        frame += 1
    expected = [((word >> 64) & 1, word & ((1 << 64) - 1)) for word in read_words(folder / "expect.hex")]
    return config_writes, beats, expected


def main():
    parser = argparse.ArgumentParser(description="Recompute the records of test cases.")
    parser.add_argument("cases", nargs="+", help="case folders")
    args = parser.parse_args()
    failures = 0
    for folder in args.cases:
        config_writes, beats, expected = read_case(folder)
        records = case_records(config_writes, beats)[0]
        status = "match" if records == expected else "DIFFER"
        failures += records != expected
        print(f"{folder}: {len(records)} records, {status}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
