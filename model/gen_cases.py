import argparse
import sys
import time
from pathlib import Path

import numpy as np

from .arith import COARSE_RANGE, COARSE_WINDOW, LANE_CENTRES, LANES, SIZE
from .block import BEATS_PER_LINE, BEATS_PER_PLANE, PLANES, Block, Config, plane_beats
from .rounding import Change, differing_beats, draw_tiles
from .scene import Scene, Texture

STACK_BEATS = PLANES * BEATS_PER_PLANE
TAG_MODULUS = 16
GAP_LIMIT = (1 << 12) - 1
PIXEL_MAX = (1 << 12) - 1
HALF = SIZE // 2
SWEEP_STACKS = 6

# the changes of one in the tracker's rounding constants that each rounding run must show in
# its egress: ties those that show on a tie of dx or dy, which it reaches with M = 0, and
# rounding those that show one below a step, with the ties of the magnification and of the
# predictions for invalid peaks
TIE_CHANGES = [Change("dx", -1, lane) for lane in range(LANES)] + [Change("dy", -1)]
ROUNDING_CHANGES = ([Change("dx", +1, lane) for lane in range(LANES)]
                    + [Change("mag", -1), Change("mag", +1), Change("dy", +1),
                       Change("predict_x", -1), Change("predict_x", +1),
                       Change("predict_y", -1), Change("predict_y", +1)])


class Case:
    def __init__(self, name, stacks, seed, steps, configs, first_tag=0, blank_lanes=(),
                 resets=(), expected_stacks=None, expected_status=0):
        self.name = name
        self.stacks = stacks
        self.seed = seed
        self.steps = steps
        self.configs = configs
        self.first_tag = first_tag
        self.blank_lanes = list(blank_lanes)
        self.resets = list(resets)
        self.expected_stacks = expected_stacks or [stacks] * LANES
        self.expected_status = expected_status

    def plane_streams(self):
        """beats of every lane, grouped by stack and plane so that runs can edit them"""
        steps_x, steps_y, mag_steps = self.steps(PLANES * self.stacks)
        scene = Scene(Texture(self.seed), steps_x, steps_y, mag_steps, self.blank_lanes)
        planes = [[[None] * PLANES for _ in range(self.stacks)] for _ in range(LANES)]
        for stack in range(self.stacks):
            tag = (self.first_tag + stack) % TAG_MODULUS
            for number in range(PLANES):
                tiles = self.tiles(scene, stack, number)
                for lane in range(LANES):
                    planes[lane][stack][number] = plane_beats(tiles[lane], number, tag, stack)
        return planes

    def tiles(self, scene, stack, number):
        return scene.planes(PLANES * stack + number)

    def edit(self, planes):
        return planes

    def check(self, block):
        return []

    def streams(self):
        planes = self.edit(self.plane_streams())
        return [[beat for stack in lane for plane in stack for beat in plane] for lane in planes]


def constant_steps(step_x, step_y, mag_step):
    def steps(count):
        return [step_x] * count, [step_y] * count, [mag_step] * count
    return steps


def varying_steps(count):
    n = np.arange(count)
    steps_x = 2.5 * np.sin(2.0 * np.pi * n / 13.0)
    steps_y = 2.5 * np.cos(2.0 * np.pi * n / 9.0)
    mag_steps = 4e-4 * np.sin(2.0 * np.pi * n / 7.0 + 1.0)
    return steps_x, steps_y, mag_steps


def sweep_steps(count):
    steps_x = [0.0] * count
    steps_y = [0.0] * count
    position = 0
    for n in range(count):
        if n % PLANES == 0:
            continue
        tenths = min(-40 + 2 * position, 40)
        steps_x[n] = tenths / 10
        steps_y[n] = -tenths / 10
        position += 1
    return steps_x, steps_y, [0.0] * count


class ContrastScene:
    """a texture that saturates the int8 samples, then binary blocks that move by whole pixels"""

    BLOCK = 4
    TEXTURE_PLANES = 5

    def __init__(self, seed, step_x=0.7, step_y=-0.4, block_steps=((1, -1), (2, 1))):
        count = self.TEXTURE_PLANES
        self.scene = Scene(Texture(seed, deviation=4000.0), [step_x] * count, [step_y] * count, [0.0] * count)
        rng = np.random.default_rng(seed)
        blocks = rng.integers(0, 2, (LANES, 3 * SIZE // self.BLOCK, 3 * SIZE // self.BLOCK))
        self.blocks = PIXEL_MAX * np.kron(blocks, np.ones((1, self.BLOCK, self.BLOCK), dtype=np.int64))
        self.block_offsets = [(0, 0)]
        for step_x, step_y in block_steps:
            x, y = self.block_offsets[-1]
            self.block_offsets.append((x + step_x, y + step_y))

    def planes(self, number):
        if number < self.TEXTURE_PLANES:
            return self.scene.planes(number)
        x, y = self.block_offsets[number - self.TEXTURE_PLANES]
        return [tile[SIZE - y:2 * SIZE - y, SIZE - x:2 * SIZE - x] for tile in self.blocks]


def coarse_scores(previous, current):
    """coarse scores of decimated deviations from the plane means, one row of 25 per candidate"""
    fixed = previous[COARSE_WINDOW.start:COARSE_WINDOW.stop, COARSE_WINDOW.start:COARSE_WINDOW.stop]
    low = COARSE_WINDOW.start - COARSE_RANGE
    windows = np.lib.stride_tricks.sliding_window_view(current, (len(COARSE_WINDOW),) * 2, axis=(1, 2))
    moved = windows[:, low:low + 2 * COARSE_RANGE + 1, low:low + 2 * COARSE_RANGE + 1]
    return np.einsum("yx,kvuyx->kvu", fixed, moved).reshape(len(current), -1)


class FaintScene:
    """a texture whose 2x2 sums are zero, so that the coarse search sees only a faint pattern,
    drawn anew for each plane until its coarse scores hold a near tie that includes the step"""

    LEVELS = np.array([-3, -2, -1, 1, 2, 3])
    DENSITY = 0.06
    MARGIN = 2
    DRAWS = 64
    ROUNDS = 1000
    ARRANGEMENTS = np.array([[1, 1, -1, -1], [1, -1, 1, -1], [1, -1, -1, 1],
                             [-1, -1, 1, 1], [-1, 1, -1, 1], [-1, 1, 1, -1]])
    STEPS = ((1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, -1), (0, 0))

    # u of the other offset in the tie, on an edge of the coarse range, or None for any
    PARTNERS = (None, COARSE_RANGE, None, -COARSE_RANGE, None, COARSE_RANGE, None)

    def __init__(self, seed, level, amplitude=(12, 30)):
        rng = np.random.default_rng(seed)
        self.tiles = [[None] * LANES for _ in range(PLANES)]
        for lane in range(LANES):
            texture = self.texture(rng, amplitude)
            faint = self.patterns(rng, 1)[0]
            while not self.visible(faint):
                faint = self.patterns(rng, 1)[0]
            x = y = 0
            for number in range(PLANES):
                # whole coarse steps keep the texture's 2x2 blocks on the decimation grid
                if number:
                    step = self.STEPS[number - 1]
                    x += 2 * step[0]
                    y += 2 * step[1]
                    faint = self.near_tie(rng, faint, step, self.PARTNERS[number - 1])
                top = len(texture) // 2 - SIZE // 2 - y
                left = len(texture) // 2 - SIZE // 2 - x
                offsets = texture[top:top + SIZE, left:left + SIZE]
                pixels = level + offsets + np.kron(faint, np.ones((2, 2), dtype=np.int64))
                self.tiles[number][lane] = 16 * pixels + rng.integers(0, 16, (SIZE, SIZE))

    def texture(self, rng, amplitude):
        blocks = 2 * SIZE
        arrangement = self.ARRANGEMENTS[rng.integers(0, len(self.ARRANGEMENTS), (blocks, blocks))]
        size = rng.integers(amplitude[0], amplitude[1] + 1, (blocks, blocks))
        texture = np.zeros((2 * blocks, 2 * blocks), dtype=np.int64)
        for corner, (row, column) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            texture[row::2, column::2] = arrangement[:, :, corner] * size
        return texture

    def patterns(self, rng, count):
        levels = self.LEVELS[rng.integers(0, len(self.LEVELS), (count, HALF, HALF))]
        return np.where(rng.random((count, HALF, HALF)) < self.DENSITY, levels, 0)

    # the next plane's fixed window must hold part of the pattern
    def visible(self, pattern):
        window = pattern[COARSE_WINDOW.start:COARSE_WINDOW.stop, COARSE_WINDOW.start:COARSE_WINDOW.stop]
        return np.count_nonzero(window) >= 3

    def near_tie(self, rng, previous, step, partner):
        # offsets in the scan order of the coarse peak, v first, then u
        side = 2 * COARSE_RANGE + 1
        wanted = (step[1] + COARSE_RANGE) * side + step[0] + COARSE_RANGE
        fixed = previous - (int(previous.sum()) >> 8)
        for _ in range(self.ROUNDS):
            candidates = self.patterns(rng, self.DRAWS)
            means = candidates.sum(axis=(1, 2)) >> 8
            scores = coarse_scores(fixed, candidates - means[:, np.newaxis, np.newaxis])
            for candidate, row in zip(candidates, scores):
                order = np.lexsort((np.arange(len(row)), -row))
                first, second = order[0], order[1]
                other = second if first == wanted else first
                if (row[first] > 0 and row[first] - row[second] <= self.MARGIN and wanted in (first, second)
                        and (partner is None or other % side - COARSE_RANGE == partner)
                        and self.visible(candidate)):
                    return candidate
        raise RuntimeError(f"no faint pattern ties step {step} within {self.ROUNDS * self.DRAWS} draws")

    def planes(self, number):
        return self.tiles[number]


class SplitScene:
    """sparse columns that alternate with doubled columns, so that two fine offsets tie and the
    subpixel fit lands half-way between them"""

    # single columns at 3 mod 4 and pairs from 2 mod 4 keep every pair whole inside the fine
    # window, which the tie needs once the plane means are subtracted
    PERIOD = 4
    START = 3
    STEPS_X = (-1, 1)
    STEPS_Y = (1, -1)

    def __init__(self, seed, level=128, amplitude=(16, 60)):
        rng = np.random.default_rng(seed)
        columns = SIZE // self.PERIOD + 2
        self.tiles = [[None] * LANES for _ in range(PLANES)]
        for lane in range(LANES):
            size = rng.integers(amplitude[0], amplitude[1] + 1, (2 * SIZE, columns))
            values = size * rng.choice([-1, 1], (2 * SIZE, columns))
            x = self.START
            y = 0
            for number in range(PLANES):
                if number:
                    x += self.STEPS_X[(number - 1) % 2]
                    y += self.STEPS_Y[(number - 1) % 2]
                offsets = np.zeros((SIZE, SIZE), dtype=np.int64)
                rows = values[SIZE // 2 - y:SIZE // 2 - y + SIZE]
                for index in range(columns):
                    for width in range(1 + number % 2):
                        column = self.PERIOD * (index - 1) + x + width
                        if 0 <= column < SIZE:
                            offsets[:, column] = rows[:, index]
                self.tiles[number][lane] = 16 * (level + offsets) + rng.integers(0, 16, (SIZE, SIZE))

    def planes(self, number):
        return self.tiles[number]


def config(resample=1, gain=256, min_score=1):
    return Config(resample, gain, min_score)


def set_gap(beats, index, gap):
    beats[index] = beats[index]._replace(gap=gap)


class SweepCase(Case):
    """the sweep, then stacks whose scenes reach the limits of the correlator's arithmetic"""

    def __init__(self, name, seed, configs, first_tag):
        # levels whose plane means take bit 1 both ways
        self.scenes = [ContrastScene(seed), FaintScene(seed + 1, level=125), FaintScene(seed + 2, level=171),
                       FaintScene(seed + 3, level=81), SplitScene(seed + 4)]
        super().__init__(name, SWEEP_STACKS + len(self.scenes), seed, sweep_steps, configs, first_tag=first_tag)

    def tiles(self, scene, stack, number):
        if stack < SWEEP_STACKS:
            return super().tiles(scene, stack, number)
        return self.scenes[stack - SWEEP_STACKS].planes(number)

    def check(self, block):
        problems = []
        contrast, split = (SWEEP_STACKS, SWEEP_STACKS + len(self.scenes) - 1)
        clamped = 0
        for lane in block.lanes:
            stacks = block.final_stacks(lane.index)
            peaks = [plane.peak for plane in stacks[contrast].planes if plane.peak["F"] is not None]
            clamped += sum(1 for peak in peaks if max(map(max, peak["F"])) >> 13 > 255)
            if not any(plane.peak["valid"] and plane.peak["delta_x"] == 32 for plane in stacks[split].planes):
                problems.append(f"lane {lane.index} has no half-pixel fit in stack {split}")
        if clamped == 0:
            problems.append(f"no fine score above 255 in stack {contrast}")
        return problems


class LateCase(Case):
    def edit(self, planes):
        for stack in (1, 2, 3):
            set_gap(planes[5][stack][0], 0, 256)
        return planes


class ErrorCase(Case):
    def edit(self, planes):
        # misplaced tlast, lane 3 stack 1 plane 5 line 7
        beats = planes[3][1][5]
        line = 7 * BEATS_PER_LINE
        beats[line + 6] = beats[line + 6]._replace(tlast=1)
        beats[line + 7] = beats[line + 7]._replace(tlast=0)

        # wrong plane number, lane 6 stack 2 plane 2 sent as 3
        beats = planes[6][2][2]
        beats[0] = beats[0]._replace(tuser=(beats[0].tuser & 0xF1) | (3 << 1))

        # short plane, lane 1 stack 3 plane 4
        planes[1][3][4] = planes[1][3][4][:200]

        # long plane, lane 4 stack 3 plane 6, one extra line
        beats = planes[4][3][6]
        beats.extend(beat._replace(gap=0, tuser=0) for beat in beats[-BEATS_PER_LINE:])

        # misplaced tlast, lane 0 stack 1 plane 3 line 5
        beats = planes[0][1][3]
        line = 5 * BEATS_PER_LINE
        beats[line + 3] = beats[line + 3]._replace(tlast=1)

        # tlast on the first beat of lane 0 stack 2 plane 7
        beats = planes[0][2][7]
        beats[0] = beats[0]._replace(tlast=1)

        # lane 0 stack 4 starts after plane 4 of stack 3, in the slot of its own plane 0
        planes[0][3][5:] = [[], [], []]
        set_gap(planes[0][4][0], 0, 3 * BEATS_PER_PLANE)

        # lane 0 stack 5 starts at beat 100 of plane 6 of stack 4
        planes[0][4][6] = planes[0][4][6][:100]
        planes[0][4][7] = []
        set_gap(planes[0][5][0], 0, 2 * BEATS_PER_PLANE - 100)

        # a line after plane 7, lane 0 stack 5
        beats = planes[0][5][7]
        beats.extend(beat._replace(gap=0, tuser=0) for beat in beats[-BEATS_PER_LINE:])

        # tlast on the first beat of lane 0 stack 6 plane 0, with the lane waiting for a plane 0
        beats = planes[0][6][0]
        beats[0] = beats[0]._replace(tlast=1)

        # tlast missing at the end of line 20, lane 2 stack 4 plane 7
        beats = planes[2][4][7]
        beats[20 * BEATS_PER_LINE + 7] = beats[20 * BEATS_PER_LINE + 7]._replace(tlast=0)

        # short plane, lane 7 stack 5 plane 3
        planes[7][5][3] = planes[7][5][3][:200]
        return planes


class CutCase(Case):
    """a first stack cut by a core reset after plane 3, then the stacks that are checked, with the
    scene's planes from 0 as if the first stack were not there. the first stack steps up by 2.5 px
    a plane, so that the resampling of its plane 3 reads source line 0 for its first lines."""

    PLANES_KEPT = 4
    LINES_ON_ZERO = 6

    def __init__(self, *args, **kwargs):
        super().__init__(*args, resets=[[self.PLANES_KEPT * BEATS_PER_PLANE] * LANES], **kwargs)
        count = PLANES
        self.first = Scene(Texture(self.seed + 100), [0.0] * count, [-2.5] * count, [0.0] * count)

    def tiles(self, scene, stack, number):
        if stack == 0:
            return self.first.planes(number)
        return scene.planes(PLANES * (stack - 1) + number)

    def edit(self, planes):
        for lane in range(LANES):
            planes[lane][0][self.PLANES_KEPT:] = [[] for _ in range(PLANES - self.PLANES_KEPT)]
        return planes

    def check(self, block):
        problems = []
        for lane in block.lanes:
            plane = lane.stacks[0].planes[self.PLANES_KEPT - 1]
            _, dy, _ = plane.parameters
            if dy > -64 * self.LINES_ON_ZERO:
                problems.append(f"lane {lane.index} resamples plane {plane.number} of the cut stack at dy {dy}")
        return problems


class RealignCase(Case):
    def edit(self, planes):
        for lane in range(LANES - 1):
            set_gap(planes[lane][0][0], 0, 1)
        return planes


def unshown(block, changes):
    """the changes of one in a rounding constant that leave every egress beat as it is"""
    problems = []
    for change in changes:
        counts, planes = differing_beats(block, change)
        where = ", ".join(f"{stack}.{plane}" for stack, plane in planes[:6]) + (" ..." if len(planes) > 6 else "")
        print(f"    {change}: {sum(counts)} egress beats differ, lanes {counts}; parameters differ in"
              f" stack.plane {where or 'none'}")
        if sum(counts) == 0:
            problems.append(f"{change} changes no egress beat")
    return problems


class TieCase(Case):
    """every lane sees lane 0's tile, so that the eight reports of a plane are equal and the
    magnification stays exactly 0, and the gain makes the displacements land on the rounding
    ties of the lane parameters, floor((Dx + M * X_i / 4096 + 32) / 64) and floor((Dy + 32) / 64),
    where a sum exactly on a multiple of 64 takes the larger value"""

    LEAST_TIES = 2

    def tiles(self, scene, stack, number):
        return [scene.planes(PLANES * stack + number)[0]] * LANES

    def check(self, block):
        problems = []
        fits = [state for seq, state in block.epochs[-1].fit_log if seq % PLANES != 0]
        for lane in range(LANES):
            # 4096 * Dx + M * X_i + 131072 on a multiple of 2^18 is a tie of dx
            ties = sum(1 for state in fits
                       if (4096 * state["Dx"] + state["M"] * LANE_CENTRES[lane] + (1 << 17)) % (1 << 18) == 0)
            if ties < self.LEAST_TIES:
                problems.append(f"lane {lane} dx on a rounding tie in {ties} fits, fewer than {self.LEAST_TIES}")
        ties = sum(1 for state in fits if (state["Dy"] + 32) % 64 == 0)
        if ties < self.LEAST_TIES:
            problems.append(f"dy on a rounding tie in {ties} fits, fewer than {self.LEAST_TIES}")
        return problems + unshown(block, TIE_CHANGES)


class RoundingCase(Case):
    """stacks of source draws (model.rounding, draw_tiles) that put the sums of the rounding
    constants one below their steps, and the magnification and the predictions on their ties,
    at fits where the neighbouring value moves a resampled pixel. The draws and gains are the output of
    python3 -m model.rounding (its search, with its default options), one row of eight draws a
    stack, lane 0 first, -1 for a flat source"""

    STACKS = ((75, 131, 111, 105, 43, -1, 90, 118), (56, 12, 46, 27, 64, 16, 87, 124),
              (105, 130, 76, 50, 72, 74, 46, 25), (105, 157, 31, 147, 148, 49, 5, -1),
              (86, -1, 49, 104, 106, 104, 102, 152))
    GAINS = (256, 160, 256, 256, 160)

    def __init__(self, name, first_tag):
        super().__init__(name, len(self.STACKS), 0, constant_steps(0.0, 0.0, 0.0),
                         [config(gain=gain) for gain in self.GAINS], first_tag=first_tag)
        self.draws = {}

    def tiles(self, scene, stack, number):
        for draw in self.STACKS[stack]:
            if draw not in self.draws:
                self.draws[draw] = draw_tiles(draw)
        return [self.draws[draw][number] for draw in self.STACKS[stack]]

    def check(self, block):
        return unshown(block, ROUNDING_CHANGES)


def cases():
    standard = [config()] * 5
    workload_steps = constant_steps(0.35, -0.20, 2e-4)
    reset_point = STACK_BEATS + 5 * BEATS_PER_PLANE + 100

    return [
        Case("workload", 5, 1, workload_steps, standard),
        Case("drift", 4, 2, varying_steps, [config(gain=gain) for gain in (86, 245, 191, 154)],
             blank_lanes=[2]),
        SweepCase("sweep", 3, [config()] * 4 + [config(resample=0)] * 2
                  + [config(gain=gain) for gain in (195, 45, 142, 77, 256)], first_tag=13),
        LateCase("late", 4, 4, constant_steps(-0.45, 0.30, -1.5e-4), standard[:4]),
        ErrorCase("errors", 7, 5, constant_steps(0.25, 0.40, 1e-4), [config()] * 7,
                  expected_status=0x00DF),
        Case("stall", 4, 1, workload_steps, standard[:4]),
        Case("resets", 6, 6, constant_steps(0.30, 0.25, 0.0), [config(gain=200)] * 5 + [config()],
             resets=[[reset_point] * LANES], expected_stacks=[4] * LANES),
        Case("apb", 4, 8, constant_steps(-0.30, -0.35, 2e-4),
             [config(), config(), config(gain=96), config(gain=96, min_score=40)]),
        CutCase("tap", 2, 9, constant_steps(0.40, 0.10, 0.0), [config()] * 2, first_tag=15,
                expected_stacks=[1] * LANES),
        RealignCase("realign", 3, 10, workload_steps, [config()] * 3, first_tag=14,
                    resets=[[STACK_BEATS] * (LANES - 1) + [STACK_BEATS + 1]],
                    expected_stacks=[2] * (LANES - 1) + [1], expected_status=0x7F00),
        TieCase("ties", 3, 13, constant_steps(0.35, -0.20, 0.0), [config(gain=128)] * 3),
        RoundingCase("rounding", 0),
    ]


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write(f"{header}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def generate(case, folder):
    streams = case.streams()
    block = Block(streams, case.configs, case.resets).run()

    # the case's own expectations
    problems = []
    egress = [block.egress(lane) for lane in range(LANES)]
    stacks = [len(block.final_stacks(lane)) for lane in range(LANES)]
    if stacks != case.expected_stacks:
        problems.append(f"egress stacks {stacks}, expected {case.expected_stacks}")
    status = block.status()
    if status != case.expected_status:
        problems.append(f"STATUS {status:#06x}, expected {case.expected_status:#06x}")
    invalid = [0] * LANES
    for lane in block.lanes:
        for stack in block.final_stacks(lane.index):
            invalid[lane.index] += sum(1 for plane in stack.planes if plane.peak["score"] == 0)
    for lane in case.blank_lanes:
        if invalid[lane] != PLANES * stacks[lane]:
            problems.append(f"lane {lane} has valid peaks")
    problems.extend(case.check(block))
    gaps = [beat.gap for stream in streams for beat in stream]
    if max(gaps) > GAP_LIMIT:
        problems.append("gap wider than its field")

    # case files
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()
    header = f"// generated by model/gen_cases.py, run {case.name}"
    for lane in range(LANES):
        words = [(beat.gap << 57) | (beat.tuser << 49) | (beat.tlast << 48) | beat.tdata
                 for beat in streams[lane]]
        write_hex(folder / f"pix{lane}.hex", header, words, 18)
        words = [(tuser << 129) | (tlast << 128) | data for tuser, tlast, data in egress[lane]]
        write_hex(folder / f"stk{lane}.hex", header, words, 33)
    counts = [len(stream) for stream in streams] + [len(beats) for beats in egress]
    write_hex(folder / "count.hex", header, counts, 8)
    write_hex(folder / "regs.hex", header, [value & 0xFFFFFFFF for value in block.registers()], 8)
    settings = [(item.resample << 17) | (item.gain << 8) | item.min_score for item in case.configs]
    write_hex(folder / "config.hex", header, settings, 5)

    size = sum(path.stat().st_size for path in folder.glob("*.hex"))
    registers = " ".join(f"{value & 0xFFFFFFFF:08x}" for value in block.registers())
    print(f"{case.name:9s} stacks out {stacks}, invalid peaks {invalid}, regs {registers},"
          f" {size / 1e6:.2f} MB")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()

    failed = False
    for case in cases():
        if options.only and case.name not in options.only:
            continue
        start = time.time()
        problems = generate(case, Path(options.out) / case.name)
        for problem in problems:
            print(f"FAIL {case.name}: {problem}")
        failed |= bool(problems)
        print(f"{case.name:9s} written in {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
