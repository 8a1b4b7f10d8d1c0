from collections import deque, namedtuple

import numpy as np

from .arith import LANES, SIZE, Tracker, correlate, decimate, resample_array

BEATS_PER_LINE = 8
LINES = 32
BEATS_PER_PLANE = BEATS_PER_LINE * LINES
PLANES = 8
SEQ_MODULUS = 128

Beat = namedtuple("Beat", "gap tuser tlast tdata stack")
Config = namedtuple("Config", "resample gain min_score")
DEFAULT_CONFIG = Config(resample=1, gain=256, min_score=1)


class Plane:
    def __init__(self, number):
        self.number = number
        self.pixels = None
        self.mean = None
        self.peak = None
        self.time = None
        self.parameters = None
        self.misaligned = False

    @property
    def missing(self):
        return self.pixels is None


class Stack:
    def __init__(self, tag, config, epoch):
        self.tag = tag
        self.config = config
        self.epoch = epoch
        self.planes = [Plane(k) for k in range(PLANES)]
        self.error = False
        self.complete = False
        self.output = None


class Report:
    def __init__(self, lane, order, stack, plane):
        self.lane = lane
        self.order = order
        self.stack = stack
        self.plane = plane
        self.seq = (8 * stack.tag + plane.number) % SEQ_MODULUS
        self.time = plane.time

    @property
    def peak(self):
        return self.plane.peak["dx"], self.plane.peak["dy"], self.plane.peak["score"]


class Lane:
    def __init__(self, index, configs):
        self.index = index
        self.configs = configs
        self.stacks = []
        self.reports = []
        self.errors = 0
        self.epoch = 0
        self.state = "drop"
        self.stack = None
        self.plane = 0
        self.beat = 0
        self.words = None
        self.previous = None

    def reset(self):
        self.epoch += 1
        self.state = "drop"
        self.stack = None
        self.previous = None

    def config_for(self, source_stack):
        if source_stack is None or source_stack >= len(self.configs):
            return DEFAULT_CONFIG
        return self.configs[source_stack]

    def report(self, plane):
        self.reports.append(Report(self.index, len(self.reports), self.stack, plane))

    def end_with_error(self, time):
        self.errors += 1
        self.previous = None
        if self.state == "stack":
            self.stack.error = True
            for number in range(self.plane, PLANES):
                plane = self.stack.planes[number]
                plane.time = time
                plane.peak = correlate(None, None, 0, 0, has_prev=False)
                self.report(plane)
            self.stack.complete = True
        self.state = "drop"

    def start_stack(self, beat):
        config = self.config_for(beat.stack)
        self.stack = Stack(beat.tuser >> 4, config, self.epoch)
        self.stacks.append(self.stack)
        self.state = "stack"
        self.plane = 0
        self.beat = 0

    def accept(self, beat, time):
        first = beat.tuser & 1
        number = (beat.tuser >> 1) & 7

        # a plane-0 start ends whatever came before
        if first and number == 0:
            if self.state == "stack":
                self.end_with_error(time)
            self.start_stack(beat)
        elif self.state == "drop":
            return
        elif self.state == "idle":
            # after plane 7 only a plane-0 start is expected, so anything else counts as an error
            self.end_with_error(time)
            return
        elif self.beat == 0 and (not first or number != self.plane):
            self.end_with_error(time)
            return
        elif self.beat != 0 and first:
            self.end_with_error(time)
            return

        if bool(beat.tlast) != (self.beat % BEATS_PER_LINE == BEATS_PER_LINE - 1):
            self.end_with_error(time)
            return

        if self.beat == 0:
            self.words = []
        self.words.append(beat.tdata)
        self.beat += 1
        if self.beat == BEATS_PER_PLANE:
            self.finish_plane(time)

    def finish_plane(self, time):
        plane = self.stack.planes[self.plane]
        plane.pixels = unpack_plane(self.words)
        plane.time = time
        _, plane.mean = decimate(plane.pixels)
        if self.previous is None:
            plane.peak = correlate(None, plane.pixels, 0, plane.mean, has_prev=False)
        else:
            plane.peak = correlate(self.previous.pixels, plane.pixels, self.previous.mean,
                                   plane.mean, self.stack.config.min_score)
        self.report(plane)
        self.previous = plane
        self.plane += 1
        self.beat = 0
        if self.plane == PLANES:
            self.stack.complete = True
            self.state = "idle"


def unpack_plane(words):
    pixels = np.zeros((SIZE, SIZE), dtype=np.int64)
    for index, word in enumerate(words):
        y = index // BEATS_PER_LINE
        x = 4 * (index % BEATS_PER_LINE)
        for j in range(4):
            pixels[y, x + j] = (word >> (12 * j)) & 0xFFF
    return pixels


def pack_line(pixels, y, beat):
    word = 0
    for j in range(4):
        word |= int(pixels[y][4 * beat + j]) << (12 * j)
    return word


def plane_beats(pixels, number, tag, stack=None):
    beats = []
    for y in range(SIZE):
        for beat in range(BEATS_PER_LINE):
            first = y == 0 and beat == 0
            tuser = (tag << 4) | (number << 1) | 1 if first else 0
            beats.append(Beat(0, tuser, int(beat == BEATS_PER_LINE - 1),
                              pack_line(pixels, y, beat), stack))
    return beats


def relative_seq(seq, reference):
    return ((seq - reference + SEQ_MODULUS // 2) % SEQ_MODULUS) - SEQ_MODULUS // 2


class TrackerEntries:
    """report entries of every lane and the seq agreement rule in front of the fit"""

    def __init__(self, tracker=Tracker):
        self.tracker = tracker()
        self.queues = [deque() for _ in range(LANES)]
        self.misaligned = [False] * LANES
        self.readback = self.tracker.readback()
        self.fit_log = []

    def push(self, report):
        # entries are not limited to four, because the model never stalls a lane, and the seq
        # rule answers the same reports either way
        self.queues[report.lane].append(report)
        while all(self.queues):
            self.resolve()

    def resolve(self):
        heads = [queue[0] for queue in self.queues]
        reference = heads[0].seq
        ages = [relative_seq(head.seq, reference) for head in heads]
        newest = max(ages)

        if min(ages) == newest:
            number = heads[0].plane.number
            gain = heads[0].stack.config.gain if number == 0 else None
            answers = self.tracker.fit(number, [head.peak for head in heads], gain)
            for head, answer in zip(heads, answers):
                head.plane.parameters = answer
            for queue in self.queues:
                queue.popleft()
            self.readback = self.tracker.readback()
            self.fit_log.append((heads[0].seq, self.tracker.state()))
            return

        # lanes behind the newest report are answered at once
        for lane, head in enumerate(heads):
            if ages[lane] < newest:
                head.plane.parameters = (0, 0, 0)
                head.plane.misaligned = True
                self.misaligned[lane] = True
                self.queues[lane].popleft()


class Block:
    """transaction-level model of tfs_top with its lanes, drift tracker and stack buffers"""

    def __init__(self, streams, configs, resets=(), tracker=Tracker):
        """streams holds eight lists of Beat, and resets holds, for each core reset, the index
        of the first beat that each lane sees after it. tracker is the class of the fit, which
        the case generator replaces to change a rounding constant"""
        self.streams = streams
        self.tracker = tracker
        self.configs = list(configs)
        self.resets = [list(points) for points in resets]
        self.lanes = [Lane(i, self.configs) for i in range(LANES)]
        self.epochs = []

    def run(self):
        # ingress and peaks, one lane at a time
        boundaries = [[points[i] for points in self.resets] for i in range(LANES)]
        for lane, stream in zip(self.lanes, self.streams):
            time = -1
            pending = list(boundaries[lane.index])
            for index, beat in enumerate(stream):
                while pending and index == pending[0]:
                    pending.pop(0)
                    lane.reset()
                time += 1 + beat.gap
                lane.accept(beat, time)

        # tracker, in the order the last beats were accepted
        for epoch in range(len(self.resets) + 1):
            entries = TrackerEntries(self.tracker)
            reports = []
            for lane in self.lanes:
                latest = -1
                for report in lane.reports:
                    if report.stack.epoch != epoch:
                        continue
                    latest = max(latest, report.time)
                    report.time = latest
                    reports.append(report)
            reports.sort(key=lambda report: (report.time, report.lane, report.order))
            for report in reports:
                entries.push(report)
            self.epochs.append(entries)

        # resampling into the stack buffer
        for lane in self.lanes:
            for stack in lane.stacks:
                if stack.complete and all(plane.parameters is not None for plane in stack.planes):
                    stack.output = resample_stack(stack)
        return self

    def final_stacks(self, lane):
        epoch = len(self.resets)
        return [stack for stack in self.lanes[lane].stacks
                if stack.epoch == epoch and stack.output is not None]

    def egress(self, lane):
        beats = []
        for stack in self.final_stacks(lane):
            beats.extend(egress_beats(stack.output))
        return beats

    def status(self):
        errors = sum(1 << lane.index for lane in self.lanes if lane.errors)
        misaligned = 0
        for entries in self.epochs:
            misaligned |= sum(1 << i for i, flag in enumerate(entries.misaligned) if flag)
        return errors | (misaligned << 8)

    def registers(self):
        readback = self.epochs[-1].readback
        return [readback["SHIFT_X"], readback["SHIFT_Y"], readback["MAG_STEP"],
                readback["FITS"], self.status()]


def resample_stack(stack):
    output = []
    for plane in stack.planes:
        if plane.missing:
            output.append(np.zeros((SIZE, SIZE), dtype=np.int64))
            continue
        dx, dy, mag = plane.parameters if stack.config.resample else (0, 0, 0)
        output.append(resample_array(plane.pixels, dx, dy, mag))
    return output


def egress_beats(planes):
    beats = []
    for y in range(SIZE):
        for x in range(SIZE):
            data = 0
            for number, plane in enumerate(planes):
                data |= int(plane[y][x]) << (16 * number)
            beats.append((int(y == 0 and x == 0), int(x == SIZE - 1), data))
    return beats
