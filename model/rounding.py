"""Rounding steps of the lane parameters and of the predictions for invalid peaks.

The drift tracker rounds five kinds of sum, each by adding a constant before a shift:

    dx of lane i          floor((256 * Dx + M * (2i - 7) + 8192) / 2^14)
    dy                    floor((Dy + 32) / 64)
    mag                   floor((M + 128) / 256)
    prediction of x       floor((256 * sx + m * (2i - 7) + 8192) / 2^14), for lane i's invalid peak
    prediction of y       floor((sy + 32) / 64)

(the Kaitaia-TFS design plan, section Drift tracker, gives dx and the prediction of x as
floor((Dx + floor(M * X_i / 4096) + 32) / 64), the same value for X_i = 32i - 112). A change of
one in a constant moves the result only when the sum lies on the step that the change moves: a
constant one smaller shows where the sum is a multiple of the divisor (a tie), one larger where
the sum is one below such a multiple. ``changed_tracker`` gives a tracker with one constant
changed, so that the case generator can run the block model with it and count the egress beats
that differ. ``main`` searches the source draws for the stacks of the rounding run, whose fits
put each sum that the run is for one below its step.
"""

import argparse
import sys
import time

import numpy as np

from .arith import LANES, Tracker, correlate, decimate, sat
from .block import PLANES, Block, DEFAULT_CONFIG, plane_beats
from .scene import Scene, Texture

DIVISORS = {"dx": 1 << 14, "dy": 64, "mag": 256, "predict_x": 1 << 14, "predict_y": 64}
CONSTANTS = {"dx": 8192, "dy": 32, "mag": 128, "predict_x": 8192, "predict_y": 32}

# source draws: texture seed DRAW_SEED + draw, random steps per plane, and the tile of lane
# draw % 8; BLANK is a source whose planes are flat, so that every peak of it is invalid
DRAW_SEED = 4000
DRAW_STEP_PX = 1.5
BLANK = -1
BLANK_LEVEL = 1000
STRETCH = np.arange(-31, 32, 2, dtype=np.int64)


class Change:
    """one rounding constant changed by delta; lane is None for the constants of every lane"""

    def __init__(self, kind, delta, lane=None):
        self.kind = kind
        self.delta = delta
        self.lane = lane

    def __str__(self):
        where = f"lane {self.lane}'s " if self.lane is not None else ""
        return f"{where}{self.kind} {CONSTANTS[self.kind]} -> {CONSTANTS[self.kind] + self.delta}"

    def constant(self, kind, lane=None):
        if kind == self.kind and (self.lane is None or lane == self.lane):
            return CONSTANTS[kind] + self.delta
        return CONSTANTS[kind]


def changed_tracker(change):
    """a tracker class whose rounding of change.kind adds the changed constant"""

    class ChangedTracker(Tracker):
        def lane_parameters(self, lane):
            dx = sat((256 * self.Dx + self.M * (2 * lane - 7) + change.constant("dx", lane)) >> 14, 12)
            dy = sat((self.Dy + change.constant("dy")) >> 6, 12)
            mag = sat((self.M + change.constant("mag")) >> 8, 16)
            return dx, dy, mag

        def fit(self, plane, reports, gain=None):
            # invalid peaks are replaced here, so the tracker's own prediction sees none
            reports = list(reports)
            if plane != 0:
                for lane, (_, _, score) in enumerate(reports):
                    if score == 0:
                        dx = sat((256 * self.sx + self.m * (2 * lane - 7) + change.constant("predict_x")) >> 14, 10)
                        dy = sat((self.sy + change.constant("predict_y")) >> 6, 10)
                        reports[lane] = (dx, dy, 1)
            return super().fit(plane, reports, gain)

    return ChangedTracker


def differing_beats(block, change):
    """egress beats of each lane that differ when the block model runs with the change, and the
    planes, as (stack, plane), whose parameters differ in some lane"""
    changed = Block(block.streams, block.configs, block.resets, tracker=changed_tracker(change)).run()
    counts = []
    planes = set()
    for lane in range(LANES):
        expected = block.egress(lane)
        seen = changed.egress(lane)
        counts.append(sum(1 for a, b in zip(expected, seen) if a != b) + abs(len(expected) - len(seen)))
        for index, (before, after) in enumerate(zip(block.final_stacks(lane), changed.final_stacks(lane))):
            planes |= {(index, plane.number) for plane, other in zip(before.planes, after.planes)
                       if plane.parameters != other.parameters}
    return counts, sorted(planes)


def draw_tiles(draw):
    """the eight planes of one source draw"""
    if draw == BLANK:
        return [np.full((32, 32), BLANK_LEVEL, dtype=np.int64)] * PLANES
    rng = np.random.default_rng(DRAW_SEED + draw)
    steps_x = rng.uniform(-DRAW_STEP_PX, DRAW_STEP_PX, PLANES)
    steps_y = rng.uniform(-DRAW_STEP_PX, DRAW_STEP_PX, PLANES)
    scene = Scene(Texture(DRAW_SEED + draw), steps_x, steps_y, [0.0] * PLANES)
    return [scene.planes(number)[draw % LANES] for number in range(PLANES)]


def draw_reports(draw):
    """(dx, dy, score) of planes 1 to 7 of a draw, as a lane with minimum score 1 reports them"""
    tiles = draw_tiles(draw)
    means = [decimate(tile)[1] for tile in tiles]
    reports = []
    for number in range(1, PLANES):
        peak = correlate(tiles[number - 1], tiles[number], means[number - 1], means[number])
        reports.append((peak["dx"], peak["dy"], peak["score"]))
    return reports


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def search_hits(reports, combos, state, changes, gain=256):
    """for combos of draws (one row of eight a stack), the changes that each combo's fits put on
    their steps, with the tracker at the gain from state (sx, sy, m) after the stack before"""
    count = len(combos)
    sx = np.full(count, state[0], dtype=np.int64)
    sy = np.full(count, state[1], dtype=np.int64)
    m = np.full(count, state[2], dtype=np.int64)
    Dx = np.zeros(count, dtype=np.int64)
    Dy = np.zeros(count, dtype=np.int64)
    M = np.zeros(count, dtype=np.int64)
    hits = np.zeros((count, len(changes)), dtype=bool)
    weights = np.array([2 * lane - 7 for lane in range(LANES)], dtype=np.int64)
    blank = combos == reports["blank_index"]
    for fit in range(PLANES - 1):
        dx = reports["dx"][combos, fit]
        dy = reports["dy"][combos, fit]
        invalid = reports["score"][combos, fit] == 0
        predict_x = 256 * sx[:, None] + m[:, None] * weights[None, :]
        predict_y = sy
        for index, change in enumerate(changes):
            if change.kind == "predict_x":
                sums = predict_x + CONSTANTS["predict_x"] + max(change.delta, 0)
                hits[:, index] |= np.any(invalid & (sums % DIVISORS["predict_x"] == 0), axis=1)
            elif change.kind == "predict_y":
                sums = predict_y + CONSTANTS["predict_y"] + max(change.delta, 0)
                hits[:, index] |= np.any(invalid, axis=1) & (sums % DIVISORS["predict_y"] == 0)
        dx = np.where(invalid, sat_array((predict_x + CONSTANTS["predict_x"]) >> 14, 10), dx)
        dy = np.where(invalid, sat_array((predict_y + CONSTANTS["predict_y"]) >> 6, 10)[:, None], dy)
        mx = 8 * dx.sum(axis=1)
        my = 8 * dy.sum(axis=1)
        mm = ((dx * weights[None, :]).sum(axis=1) * 3121) >> 5
        sx = sat_array(sx + (((mx - sx) * gain) >> 8), 20)
        sy = sat_array(sy + (((my - sy) * gain) >> 8), 20)
        m = sat_array(m + (((mm - m) * gain) >> 8), 20)
        Dx = sat_array(Dx + ((Dx * m) >> 24) + sx, 24)
        Dy = sat_array(Dy + ((Dy * m) >> 24) + sy, 24)
        M = sat_array(M + m + ((M * m) >> 24), 24)
        for index, change in enumerate(changes):
            extra = max(change.delta, 0)
            if change.kind == "dx":
                sums = 256 * Dx + M * (2 * change.lane - 7) + CONSTANTS["dx"] + extra
                # a blank lane's resampled plane is flat, so its own dx cannot show
                hits[:, index] |= (sums % DIVISORS["dx"] == 0) & ~blank[:, change.lane]
            elif change.kind == "dy":
                hits[:, index] |= (Dy + CONSTANTS["dy"] + extra) % DIVISORS["dy"] == 0
            elif change.kind == "mag":
                # a magnification one apart moves a resampled column or row only where the
                # stretch floor((2j - 31) * mag / 2^11) of some j differs
                on_step = (M + CONSTANTS["mag"] + extra) % DIVISORS["mag"] == 0
                mag = sat_array((M + CONSTANTS["mag"]) >> 8, 16)
                moved = sat_array((M + CONSTANTS["mag"] + change.delta) >> 8, 16)
                hits[:, index] |= on_step & np.any((STRETCH[None, :] * mag[:, None]) >> 11
                                                   != (STRETCH[None, :] * moved[:, None]) >> 11, axis=1)
    return hits, (sx, sy, m)


def stack_streams(stacks, first_tag=0):
    streams = [[] for _ in range(LANES)]
    for index, draws in enumerate(stacks):
        tag = (first_tag + index) % 16
        for lane, draw in enumerate(draws):
            for number, tile in enumerate(draw_tiles(draw)):
                streams[lane].extend(plane_beats(tile, number, tag, index))
    return streams


def shown(stacks, gains, changes):
    """egress beats of each lane that differ for each change, in the block model of the stacks"""
    streams = stack_streams(stacks)
    block = Block(streams, [DEFAULT_CONFIG._replace(gain=gain) for gain in gains]).run()
    return {str(change): differing_beats(block, change)[0] for change in changes}


def batch(job):
    """the best combination of one batch: (score, combo, hits), from the batch's own seed"""
    reports, changes, state, gain, seed, size, blank, wanted = job
    rng = np.random.default_rng(seed)
    combos = rng.integers(0, reports["blank_index"], (size, LANES))
    combos = np.where(rng.random((size, LANES)) < blank, reports["blank_index"], combos)
    hits, _ = search_hits(reports, combos, state, changes, gain)
    rarity = np.array([DIVISORS[change.kind] for change in changes], dtype=np.float64)
    scores = (hits & wanted[None, :]) @ rarity
    row = int(np.argmax(scores))
    return scores[row], combos[row], hits[row]


def main():
    parser = argparse.ArgumentParser(description="search source draws for the stacks of the rounding run")
    parser.add_argument("--pool", type=int, default=160, help="source draws to choose from")
    parser.add_argument("--combos", type=int, default=400000, help="combinations in a batch")
    parser.add_argument("--batches", type=int, default=16, help="batches for each stack and gain")
    parser.add_argument("--gains", type=int, nargs="+", default=[256, 160], help="gains tried for each stack")
    parser.add_argument("--stacks", type=int, default=8, help="most stacks")
    parser.add_argument("--blank", type=float, default=0.05, help="chance of a blank source in a lane")
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    from multiprocessing import Pool
    from .gen_cases import ROUNDING_CHANGES
    changes = ROUNDING_CHANGES
    start = time.time()
    pool = list(range(options.pool))
    with Pool(options.workers) as workers:
        table = workers.map(draw_reports, pool) + [[(0, 0, 0)] * (PLANES - 1)]
    reports = {
        "dx": np.array([[r[0] for r in row] for row in table], dtype=np.int64),
        "dy": np.array([[r[1] for r in row] for row in table], dtype=np.int64),
        "score": np.array([[r[2] for r in row] for row in table], dtype=np.int64),
        "blank_index": len(pool),
    }
    draws = pool + [BLANK]
    print(f"reports of {len(pool)} draws in {time.time() - start:.1f} s", flush=True)

    remaining = set(range(len(changes)))
    chosen = []
    gains = []
    state = (0, 0, 0)
    seed = options.seed * 1000003
    attempts = 0
    with Pool(options.workers) as workers:
        while remaining and len(chosen) < options.stacks and attempts < 4 * options.stacks:
            attempts += 1
            wanted = np.zeros(len(changes), dtype=bool)
            wanted[list(remaining)] = True
            jobs = []
            for gain in options.gains:
                for _ in range(options.batches):
                    seed += 1
                    jobs.append((reports, changes, state, gain, seed, options.combos, options.blank, wanted))
            results = workers.map(batch, jobs)
            best = max(range(len(jobs)), key=lambda index: (results[index][0], -index))
            score, combo, hit = results[best]
            gain = jobs[best][3]
            if score == 0:
                break
            stacks = chosen + [[draws[index] for index in combo]]
            counts = shown(stacks, gains + [gain], [changes[index] for index in remaining])
            seen = {index for index in remaining if sum(counts[str(changes[index])]) > 0}
            claimed = {index for index in remaining if hit[index]}
            print(f"stack {len(chosen)}: gain {gain}, draws {stacks[-1]}, on the step: "
                  f"{', '.join(str(changes[i]) for i in sorted(claimed))}; shown: "
                  f"{', '.join(str(changes[i]) for i in sorted(seen))} ({time.time() - start:.0f} s)", flush=True)
            if not seen:
                continue
            chosen = stacks
            gains.append(gain)
            remaining -= seen
            _, final = search_hits(reports, combo[None, :], state, changes, gain)
            state = tuple(int(value[0]) for value in final)
    print("stacks =", [tuple(stack) for stack in chosen])
    print("gains =", gains)
    for index in sorted(remaining):
        print(f"not reached: {changes[index]}")
    return 1 if remaining else 0


if __name__ == "__main__":
    sys.exit(main())
