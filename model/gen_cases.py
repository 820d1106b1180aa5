#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py    Testbench stream generated from the reference model
# ----------------------------------------------------------------------

"""Write tests/cases/model_stream.hex from the reference model.

Every line after the comment header is one 160-bit item in hexadecimal,
read with $readmemh and carried out in order.

    ========= ============================================================
    Bits      Field
    ========= ============================================================
    159:152   Kind
    151:128   Gap in core cycles (shots only)
    127:64    Payload
    63:0      Expected value
    ========= ============================================================

    ===== ================= ================================================
    Kind  Item              Payload and expected value
    ===== ================= ================================================
    0x00  End               None
    0x01  Register write    127:96 byte address, 95:64 data, response OKAY
    0x02  Shot              127:64 input word, 63:0 expected output word
    0x03  Wait              Poll STATUS until IDLE is 1, then go on
    0x04  Register read     127:96 byte address, 95:64 expected data,
                            31:0 mask of the bits that are compared
    ===== ================= ================================================

The items between two waits form a segment. Its register accesses come
first and are done in order while the block is idle, then its shots. The
first segment starts after both resets with every register at its reset
value. A shot is offered gap cycles after the acceptance edge of the shot
before it, and the first shot of a segment gap cycles after its last
register access. The expected words assume that shot_in_ready is high
whenever a shot is offered and that shot_out_ready is always high. Gaps of
1 to 3 cycles occur only in short bursts, so the input queue never holds
more than 256 shots. The stream holds at most 16,384 items.
"""

import argparse
import pathlib
import random
import sys

from dcu_model import (AXES, CTRL, COEF_X, COEF_Y, COEFFICIENTS, DECAY, DECAY_ENTRIES,
                       FIELD_MAX, FIELD_MIN, GAIN, GRID_NODES, MAP_WORDS, MAX_SECTIONS,
                       SETTLE, SETTLE_ENTRIES, STATUS, UNDERRUN, DcuModel, node_address,
                       shot_word, stream)

KIND_END   = 0x00
KIND_WRITE = 0x01
KIND_SHOT  = 0x02
KIND_WAIT  = 0x03
KIND_READ  = 0x04

MAX_ITEMS    = 16384
MAX_BACKLOG  = 256
SEED         = 0x0EC1
REPOSITORY   = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_PATH = REPOSITORY / "tests" / "cases" / "model_stream.hex"
CELL         = 1 << 15


def encode(kind, gap=0, payload=0, expected=0):
    return kind << 152 | gap << 128 | payload << 64 | expected


# ----------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------

class CaseStream:

    def __init__(self, lag_sections, seed):
        self.model = DcuModel(lag_sections)
        self.lag_sections = lag_sections
        self.rng = random.Random(seed)
        self.items = []
        self.shots = []
        self.shot_total = 0
        self.underrun_total = 0
        self.field_start_total = 0
        self.calibration_total = 0
        self.max_backlog = 0

    def write(self, address, value):
        if self.shots:
            raise RuntimeError("register access after a shot in the same segment")
        if not self.model.write_register(address, value):
            raise RuntimeError(f"write to 0x{address:04x} would get ERROR")
        self.items.append(encode(KIND_WRITE, payload=address << 32 | value))

    def read(self, address, mask=0xFFFFFFFF):
        if self.shots:
            raise RuntimeError("register access after a shot in the same segment")
        value = self.model.read_register(address)
        self.items.append(encode(KIND_READ, payload=address << 32 | (value & mask),
                                 expected=mask))

    def shot(self, gap, word):
        self.shots.append((gap, word))

    def wait(self):
        self.flush()
        self.items.append(encode(KIND_WAIT))

    def flush(self):
        results = stream(self.model, self.shots)

        # Input backlog, shots accepted and not yet in the loop
        oldest = 0
        for index, shot in enumerate(results):
            while results[oldest].entry <= shot.accept:
                oldest += 1
            self.max_backlog = max(self.max_backlog, index - oldest + 1)
        if self.max_backlog > MAX_BACKLOG:
            raise RuntimeError(f"input backlog of {self.max_backlog} shots")

        for (gap, word), shot in zip(self.shots, results):
            self.items.append(encode(KIND_SHOT, gap=gap, payload=word, expected=shot.output_word))
            self.shot_total += 1
            self.underrun_total += shot.underrun
            self.field_start_total += shot.result.field_start
            self.calibration_total += (word >> 53) & 1
        self.shots = []

    def finish(self):
        self.wait()
        self.read(UNDERRUN)
        self.read(STATUS)
        self.items.append(encode(KIND_END))
        if len(self.items) > MAX_ITEMS:
            raise RuntimeError(f"{len(self.items)} items, more than {MAX_ITEMS}")

    # Register groups

    def control(self, run=1, map_select=0, shift=0):
        self.write(CTRL, run | map_select << 1 | shift << 4)

    def write_half(self, address, value):
        self.write(address, (value & 0xFFFF) | self.rng.getrandbits(16) << 16)

    def load_coefficients(self, coefficients):
        for axis, base in enumerate((COEF_X, COEF_Y)):
            for index in range(COEFFICIENTS):
                self.write_half(base + 4 * index, coefficients[axis][index])

    def load_settle(self, thresholds, times):
        for entry in range(SETTLE_ENTRIES):
            self.write(SETTLE + 4 * entry, thresholds[entry] | times[entry] << 20)

    def load_gains(self, gains):
        for axis in range(AXES):
            for section in range(self.lag_sections):
                self.write_half(GAIN + 4 * (MAX_SECTIONS * axis + section), gains[axis][section])

    def load_decays(self, decays):
        for axis in range(AXES):
            for section in range(self.lag_sections):
                base = DECAY + 128 * (MAX_SECTIONS * axis + section)
                for index in range(DECAY_ENTRIES):
                    self.write_half(base + 4 * index, decays[axis][section][index])

    def load_map(self, grid_map, words):
        for j in range(GRID_NODES):
            for i in range(GRID_NODES):
                self.write(node_address(grid_map, i, j), words[GRID_NODES * j + i])

    def read_back(self):
        for axis in range(AXES):
            self.read(COEF_X + 4 * self.rng.randrange(COEFFICIENTS) + 0x40 * axis)
            section = self.rng.randrange(self.lag_sections)
            self.read(GAIN + 4 * (MAX_SECTIONS * axis + section))
            self.read(DECAY + 128 * (MAX_SECTIONS * axis + section)
                      + 4 * self.rng.randrange(DECAY_ENTRIES))
        self.read(SETTLE + 4 * self.rng.randrange(SETTLE_ENTRIES))
        self.read(CTRL)


# ----------------------------------------------------------------------
# Table contents
# ----------------------------------------------------------------------

def full_coefficients(rng):
    return [[rng.randrange(-32768, 32768) for _ in range(COEFFICIENTS)] for _ in range(AXES)]


def mild_coefficients(rng):
    limits = [1500, 2500, 2500, 1500, 1500, 1500, 800, 800, 800, 800]
    return [[rng.randint(-limit, limit) for limit in limits] for _ in range(AXES)]


def zero_coefficients():
    return [[0] * COEFFICIENTS for _ in range(AXES)]


def sorted_settle(rng, time_limit=4095):
    thresholds = sorted(rng.randrange(0, 1 << rng.randint(8, 20)) for _ in range(SETTLE_ENTRIES))
    times = sorted(rng.randint(0, time_limit) for _ in range(SETTLE_ENTRIES))
    return thresholds, times


# Elapsed times that reach every decay index at the given SHIFT
def dwell_limit(shift):
    return min(4095, 20 << shift)


def time_limit(shift):
    return min(4095, 12 << shift)


def random_settle(rng):
    thresholds = [rng.randrange(0, 1 << 20) for _ in range(SETTLE_ENTRIES)]
    times = [rng.randrange(0, 1 << 12) for _ in range(SETTLE_ENTRIES)]
    return thresholds, times


def uniform(value, lag_sections):
    return [[value] * lag_sections for _ in range(AXES)]


def mild_gains(rng, lag_sections):
    return [[rng.choice((-1, 1)) * rng.randint(50, 1500) for _ in range(lag_sections)]
            for _ in range(AXES)]


def full_gains(rng, lag_sections):
    return [[rng.randrange(-32768, 32768) for _ in range(lag_sections)] for _ in range(AXES)]


# Geometric decay computed in integers, so the tables never depend on floating point.
def falling_decays(rng, lag_sections):
    tables = []
    for _ in range(AXES):
        axis_tables = []
        for _ in range(lag_sections):
            ratio = rng.randint(24000, 32700)
            value = 32768
            table = []
            for _ in range(DECAY_ENTRIES):
                table.append(value)
                value = value * ratio >> 15
            axis_tables.append(table)
        tables.append(axis_tables)
    return tables


def full_decays(rng, lag_sections):
    return [[[rng.getrandbits(16) for _ in range(DECAY_ENTRIES)] for _ in range(lag_sections)]
            for _ in range(AXES)]


def flat_decays(value, lag_sections):
    return [[[value] * DECAY_ENTRIES for _ in range(lag_sections)] for _ in range(AXES)]


def mild_map(rng):
    words = []
    for _ in range(MAP_WORDS):
        x = rng.randint(-3000, 3000)
        y = rng.randint(-3000, 3000)
        words.append((x & 0xFFFF) | (y & 0xFFFF) << 16)
    return words


def full_map(rng):
    return [rng.getrandbits(32) for _ in range(MAP_WORDS)]


# ----------------------------------------------------------------------
# Shot contents
# ----------------------------------------------------------------------

EDGE_VALUES = [FIELD_MIN, FIELD_MIN + 1, FIELD_MIN + CELL - 1, FIELD_MIN + CELL,
               -CELL - 1, -CELL, -1, 0, 1, CELL,
               FIELD_MAX - 2 * CELL + 1, FIELD_MAX - CELL, FIELD_MAX - CELL + 1,
               FIELD_MAX - CELL + 2, FIELD_MAX - 1, FIELD_MAX]


def random_coordinate(rng):
    return rng.randint(FIELD_MIN, FIELD_MAX)


def edge_coordinate(rng):
    if rng.random() < 0.75:
        return rng.choice(EDGE_VALUES)
    node = rng.randrange(GRID_NODES)
    return max(FIELD_MIN, min(FIELD_MAX, FIELD_MIN + node * CELL + rng.randint(-1, 1)))


def gap_run(rng):
    """One run of gaps: full rate, a short burst, slow shots or a pause."""
    choice = rng.random()
    if choice < 0.40:
        return [4] * rng.randint(4, 40)
    if choice < 0.55:
        return [rng.randint(1, 3) for _ in range(rng.randint(2, 30))]
    if choice < 0.75:
        return [rng.randint(5, 9) for _ in range(rng.randint(1, 12))]
    if choice < 0.93:
        return [rng.randint(10, 60)]
    return [rng.randint(100, 2000)]


def gap_sequence(rng, count):
    gaps = []
    while len(gaps) < count:
        gaps.extend(gap_run(rng))
    return gaps[:count]


# Moves of every scale from the last point, with a jump anywhere in the field now and then
def walk_coordinate(rng, last):
    if rng.random() < 0.05:
        return random_coordinate(rng)
    span = 1 << rng.randint(3, 15)
    return max(FIELD_MIN, min(FIELD_MAX, last + rng.randint(-span, span)))


def random_shots(cases, count, first_rate=0.03, cal_rate=0.03, coordinate=None,
                 dwell=None, start_field=True):
    rng = cases.rng
    if dwell is None:
        dwell = dwell_limit(cases.model.shift)
    x = random_coordinate(rng)
    y = random_coordinate(rng)
    for index, gap in enumerate(gap_sequence(rng, count)):
        first = int(rng.random() < first_rate or (index == 0 and start_field))
        cal = int(rng.random() < cal_rate)
        if coordinate is None:
            x = walk_coordinate(rng, x)
            y = walk_coordinate(rng, y)
        else:
            x = coordinate(rng)
            y = coordinate(rng)
        word = shot_word(x, y, rng.randint(0, dwell), first=first, cal=cal,
                         reserved=rng.getrandbits(10))
        cases.shot(gap, word)


def raster_shots(cases, count, step_x, step_y, gaps, dwell=0, cal=0, first=True):
    rng = cases.rng
    x = FIELD_MIN if step_x > 0 else FIELD_MAX
    y = FIELD_MIN if step_y > 0 else FIELD_MAX
    for index in range(count):
        word = shot_word(x, y, dwell, first=int(first and index == 0), cal=cal,
                         reserved=rng.getrandbits(10))
        cases.shot(gaps[index % len(gaps)], word)
        x = max(FIELD_MIN, min(FIELD_MAX, x + step_x))
        y = max(FIELD_MIN, min(FIELD_MAX, y + step_y))


# ----------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------

def setup_segment(cases):
    rng = cases.rng
    cases.read(STATUS)
    cases.load_map(0, mild_map(rng))
    cases.load_map(1, full_map(rng))
    cases.load_coefficients(full_coefficients(rng))
    cases.load_settle(*sorted_settle(rng))
    cases.load_gains(full_gains(rng, cases.lag_sections))
    cases.load_decays(full_decays(rng, cases.lag_sections))
    cases.control(run=1, shift=2)
    cases.read_back()
    random_shots(cases, 300)


def mild_segment(cases, shift):
    rng = cases.rng
    cases.load_coefficients(mild_coefficients(rng))
    cases.load_settle(*sorted_settle(rng, time_limit(shift)))
    cases.load_gains(mild_gains(rng, cases.lag_sections))
    cases.load_decays(falling_decays(rng, cases.lag_sections))
    cases.control(run=1, shift=shift)
    cases.read_back()
    random_shots(cases, 300, first_rate=0.01)


# The first shot continues the field across the wait, so it is an underrun shot.
def shift_segments(cases):
    rng = cases.rng
    for shift in range(8):
        cases.wait()
        cases.read(UNDERRUN)
        cases.load_decays(full_decays(rng, cases.lag_sections) if shift % 2
                          else falling_decays(rng, cases.lag_sections))
        cases.load_settle(*sorted_settle(rng, time_limit(shift)))
        restart = shift in (3, 6)
        if restart:
            cases.control(run=0, shift=shift)
        cases.control(run=1, shift=shift)
        random_shots(cases, 60, first_rate=0.02, start_field=False)


def edge_segments(cases):
    rng = cases.rng
    for grid_map in (0, 1):
        cases.wait()
        cases.load_coefficients(mild_coefficients(rng))
        cases.load_settle(*sorted_settle(rng, time_limit(4)))
        cases.control(run=1, map_select=grid_map, shift=4)
        random_shots(cases, 150, first_rate=0.05, cal_rate=0.15, coordinate=edge_coordinate)


def full_jump_segment(cases):
    rng = cases.rng
    cases.wait()
    cases.load_coefficients(full_coefficients(rng))
    cases.load_settle(*sorted_settle(rng))
    cases.load_gains(full_gains(rng, cases.lag_sections))
    cases.control(run=1, map_select=1, shift=1)
    corners = [(FIELD_MIN, FIELD_MIN), (FIELD_MAX, FIELD_MAX), (FIELD_MIN, FIELD_MAX),
               (FIELD_MAX, FIELD_MIN)]
    for index in range(100):
        x, y = corners[index % 4] if index % 5 else corners[rng.randrange(4)]
        word = shot_word(x, y, rng.randint(0, 4095), first=int(index == 0),
                         cal=int(rng.random() < 0.5), reserved=rng.getrandbits(10))
        cases.shot(rng.choice((4, 4, 5, 12)), word)


def raster_segments(cases):
    """Same-sign rasters at decays of one, near one and above one."""
    rng = cases.rng
    sections = cases.lag_sections
    plans = [
        (32768, 20000, 5243, [4]),
        (32768, 20000, 5243, [8]),
        (32767, 30000, 5243, [4, 4, 4, 9]),
        (32760, -30000, -5243, [4]),
        (40000, 12000, -5243, [4, 7]),
        (65535, -32768, 5243, [6]),
        (65535, 32767, -5243, [4]),
    ]
    for decay, gain, step, gaps in plans:
        cases.wait()
        cases.load_coefficients(zero_coefficients())
        cases.load_gains(uniform(gain, sections))
        cases.load_decays(flat_decays(decay, sections))
        shift = rng.randrange(8)
        cases.load_settle(*sorted_settle(rng, time_limit(shift)))
        cases.control(run=1, map_select=0, shift=shift)
        raster_shots(cases, 120, step, step // 3, gaps, dwell=rng.randint(0, 300),
                     cal=int(decay == 32760))

    # Zero dwell and zero settle keep the elapsed time and the decay index at 0.
    for gaps in ([4], [9]):
        cases.wait()
        decays = falling_decays(rng, sections)
        for axis in range(AXES):
            for section in range(sections):
                decays[axis][section][0] = 32768
        cases.load_decays(decays)
        cases.load_gains(mild_gains(rng, sections))
        cases.load_settle([0xFFFFF] * SETTLE_ENTRIES, [0] * SETTLE_ENTRIES)
        cases.control(run=1, map_select=0, shift=0)
        raster_shots(cases, 100, 3001, 1999, gaps, dwell=0)


def settle_segments(cases):
    rng = cases.rng
    sections = cases.lag_sections
    tables = [
        random_settle(rng),
        ([0] * SETTLE_ENTRIES, [0] * SETTLE_ENTRIES),
        ([0] * SETTLE_ENTRIES, [rng.randrange(1, 4096) for _ in range(SETTLE_ENTRIES)]),
        ([rng.randrange(0, 2000) for _ in range(SETTLE_ENTRIES - 1)] + [0],
         [rng.randrange(0, 4096) for _ in range(SETTLE_ENTRIES)]),
    ]
    for thresholds, times in tables:
        cases.wait()
        cases.load_settle(thresholds, times)
        cases.load_gains(mild_gains(rng, sections))
        cases.load_decays(falling_decays(rng, sections))
        cases.control(run=1, shift=5)
        random_shots(cases, 60, first_rate=0.05)

        # Calibration shots that stay at the field centre give a metric of 0.
        for index in range(4):
            cases.shot(4, shot_word(0, 0, 7, first=int(index == 0), cal=1))

    # Calibration jumps that land on a threshold and one code past it, with no lag
    cases.wait()
    thresholds = [4096 * entry for entry in range(SETTLE_ENTRIES)]
    cases.load_settle(thresholds, [100 + 3 * entry for entry in range(SETTLE_ENTRIES)])
    cases.load_gains(uniform(0, sections))
    cases.control(run=1, shift=0)
    for entry in range(SETTLE_ENTRIES):
        for extra in (0, 1):
            jump = thresholds[entry] + extra
            cases.shot(4, shot_word(0, 0, 0, first=1, cal=1))
            cases.shot(4, shot_word(jump // 2, -jump, rng.randint(0, 50), cal=1))


def rate_segment(cases):
    rng = cases.rng
    sections = cases.lag_sections
    cases.wait()
    cases.write(UNDERRUN, rng.getrandbits(32))
    cases.read(UNDERRUN)
    cases.load_coefficients(mild_coefficients(rng))
    cases.load_settle(*sorted_settle(rng, time_limit(3)))
    cases.load_gains(mild_gains(rng, sections))
    cases.load_decays(falling_decays(rng, sections))
    cases.control(run=1, map_select=0, shift=3)
    gaps = ([4] * 400 + [1] * 80 + [4] * 100 + [5] * 100 + [8] * 100
            + [3] * 50 + [2] * 50 + [4] * 50 + gap_sequence(rng, 150))
    x = random_coordinate(rng)
    y = random_coordinate(rng)
    for index, gap in enumerate(gaps):
        x = walk_coordinate(rng, x)
        y = walk_coordinate(rng, y)
        word = shot_word(x, y, rng.randint(0, dwell_limit(3)),
                         first=int(index == 0 or rng.random() < 0.005),
                         cal=int(rng.random() < 0.02), reserved=rng.getrandbits(10))
        cases.shot(gap, word)


def map_segments(cases):
    rng = cases.rng
    sections = cases.lag_sections
    cases.wait()
    cases.load_coefficients(mild_coefficients(rng))
    cases.load_settle(*sorted_settle(rng, time_limit(2)))
    cases.load_gains(mild_gains(rng, sections))
    cases.load_decays(falling_decays(rng, sections))
    cases.control(run=1, map_select=0, shift=2)
    random_shots(cases, 40)

    # Switch to map 1 in the middle of a field
    cases.wait()
    cases.read(STATUS)
    cases.control(run=1, map_select=1, shift=2)
    cases.read(STATUS)
    random_shots(cases, 30, first_rate=0.0, start_field=False)
    cases.shot(20, shot_word(1000, -1000, 10, first=1, reserved=rng.getrandbits(10)))
    random_shots(cases, 30, first_rate=0.0, start_field=False)

    # Reload map 0 while map 1 is active in the same field
    cases.wait()
    cases.read(STATUS)
    cases.load_map(0, mild_map(rng))
    random_shots(cases, 40, first_rate=0.0, start_field=False)

    # Back to map 0 through a RUN restart without FIRST
    cases.wait()
    cases.control(run=0, map_select=0, shift=2)
    cases.control(run=1, map_select=0, shift=2)
    random_shots(cases, 40, first_rate=0.0, start_field=False)

    # A calibration shot that starts a field also switches the map
    cases.wait()
    cases.read(STATUS)
    cases.control(run=1, map_select=1, shift=2)
    random_shots(cases, 10, first_rate=0.0, cal_rate=0.0, start_field=False)
    cases.shot(4, shot_word(-5000, 7000, 20, first=1, cal=1))
    random_shots(cases, 30, first_rate=0.0, cal_rate=0.0, start_field=False)

    # A pending switch that no field start takes
    cases.wait()
    cases.control(run=1, map_select=0, shift=2)
    random_shots(cases, 20, first_rate=0.0, start_field=False)
    cases.wait()
    cases.read(STATUS)
    random_shots(cases, 30, first_rate=0.1)


def build(lag_sections, seed=SEED):
    cases = CaseStream(lag_sections, seed)
    setup_segment(cases)
    cases.wait()
    mild_segment(cases, shift=3)
    shift_segments(cases)
    edge_segments(cases)
    full_jump_segment(cases)
    raster_segments(cases)
    settle_segments(cases)
    rate_segment(cases)
    map_segments(cases)
    cases.finish()
    return cases


def render(cases, command):
    lines = [
        "// ----------------------------------------------------------------------",
        "// model_stream.hex    Generated by model/gen_cases.py, do not edit",
        "// ----------------------------------------------------------------------",
        f"// {command}",
    ]
    lines.extend(f"{item:040x}" for item in cases.items)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Generate the model stream for the testbench.")
    parser.add_argument("--lag-sections", type=int, default=2)
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_PATH)
    parser.add_argument("--check", action="store_true",
                        help="compare with the file instead of writing it")
    arguments = parser.parse_args()

    cases = build(arguments.lag_sections)
    command = f"python3 model/gen_cases.py --lag-sections {arguments.lag_sections}"
    text = render(cases, command)

    if arguments.check:
        if not arguments.output.exists() or arguments.output.read_text() != text:
            print(f"{arguments.output} is out of date, run: {command}")
            return 1
    else:
        arguments.output.write_text(text)

    print(f"{len(cases.items)} items, {cases.shot_total} shots, "
          f"{cases.field_start_total} field starts, {cases.calibration_total} calibration, "
          f"{cases.underrun_total} underruns, input backlog at most {cases.max_backlog}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
