from math import exp

import numpy as np

from dnp import HEADER, PAYLOAD, PIXEL, SOF, Entry, Model
from seed_table import seed_words

# bench command codes
BEAT = 0x01
IDLE = 0x02
WAIT = 0x03
RESET = 0x04
SINK = 0x05
GAPS = 0x06
GEN = 0x07
END = 0x0F

CORE = 1
INPUT = 2
BOTH = 3

READY = 0
RANDOM = 1
LOW = 2
TRIGGER = 3

SCENE = 0
NOISE = 1
ZERO = 2
FAR = 3

ENTRY_END = 0xF


# SYNTHETIC DEPTH

def lfsr_step(state):
    return (state >> 1) ^ (0x80200003 if state & 1 else 0)


def generated_depth(width, height, pattern, seed):
    # the bench draws the same pixels in the same order
    depth = np.zeros((height, width), dtype=np.int64)
    state = seed
    for v in range(height):
        for u in range(width):
            state = lfsr_step(state)
            if pattern == SCENE:
                value = 0 if (state >> 8) & 63 == 0 else \
                    1200 + 3 * u + 2 * v + ((u >> 5) & 1) * 400 + (state & 31)
            elif pattern == NOISE:
                value = 0 if state & 15 == 0 else (state * 0x9E3779B1 & 0xFFFFFFFF) >> 16
            elif pattern == FAR:
                value = 0 if state & 15 == 0 else 65535 - ((state >> 4) & 7)
            else:
                value = 0
            depth[v, u] = value
    return depth


# CONFIGURATION

def default_config(width, height):
    inverse = round((1 << 24) / (0.9 * width))
    return {
        "intrinsics": [inverse | inverse << 32, width * 8 | (height * 8) << 16],
        "format": [width | height << 16],
        "weights": [weights_word([64, 40, 25, 16, 10, 4], 3)],
        "range": range_words([round(255 * exp(-(k / 9) ** 2)) for k in range(32)]),
    }


def weights_word(ws, shift):
    return sum(w << 8 * i for i, w in enumerate(ws)) | shift << 48


def range_words(rk):
    return [sum(rk[8 * word + b] << 8 * b for b in range(8)) for word in range(4)]


def intrinsics_words(inv_fx, inv_fy, cx, cy):
    return [inv_fx | inv_fy << 32, cx | cy << 16]


TARGETS = {"intrinsics": 1, "format": 2, "weights": 3, "range": 4, "seed": 5}


# RUN BUILDER

class Run:
    def __init__(self, name):
        self.name = name
        self.commands = []
        self.config = None

    # input side

    def beat(self, data, user=PIXEL, last=False):
        self.commands.append(["beat", data, user, last])

    def packet(self, target, words, length=None):
        target = TARGETS.get(target, target)
        length = len(words) if length is None else length
        self.beat(target | length << 16, HEADER, not words)
        for index, word in enumerate(words):
            self.beat(word, PAYLOAD, index == len(words) - 1)

    def configure(self, config, seed=True):
        self.config = config
        for name in ("intrinsics", "format", "weights", "range"):
            self.packet(name, config[name])
        if seed:
            self.packet("seed", seed_words())

    def frame_beats(self, depth, row_beats=None, start=0, stop=None, compact=False):
        # row_beats maps a row to its beat count when TLAST comes early or late,
        # and start and stop send only a slice of the frame's beats
        height, width = depth.shape
        row_beats = row_beats or {}
        sent = 0
        for v in range(height):
            count = row_beats.get(v, width // 4)
            for b in range(count):
                if sent == stop:
                    return
                if sent < start:
                    sent += 1
                    continue
                data = 0
                for p in range(4):
                    u = 4 * b + p
                    if u < width:
                        data |= int(depth[v, u]) << 16 * p
                    else:
                        data |= (0x1111 * (v % 15 + 1)) << 16 * p
                self.commands.append(["beat", data, SOF if sent == 0 else PIXEL, b == count - 1,
                                      compact if sent == 0 else None])
                sent += 1

    def frame(self, width, height, pattern=SCENE, seed=1, compact=False):
        self.frame_beats(generated_depth(width, height, pattern, seed), compact=compact)

    def generated(self, width, height, pattern=SCENE, seed=1, compact=True):
        self.commands.append(["gen", width, height, pattern, seed, compact])

    def idle(self, cycles):
        self.commands.append(["idle", cycles])

    def wait(self):
        self.commands.append(["wait"])

    def reset(self, which, blocking=True, delay_ps=500, length_ps=0, before=0, after=0):
        # the model applies the reset after `after` more beats; for an input reset
        # the beats from `before` ahead to `after` behind may or may not be taken
        self.commands.append(["reset", which, blocking, delay_ps, length_ps, before, after])

    def gaps(self, probability):
        self.commands.append(["gaps", probability])

    # output side

    def sink(self, mode, probability=256, cycles=0):
        self.commands.append(["sink", mode, probability, 0, 0, cycles])

    def trigger(self, level, offset, cycles):
        # tready falls once `offset` more pairs of the level have been taken
        self.commands.append(["trigger", level, offset, cycles])

    # model pass

    def expand(self):
        # replace generated frames by their beats for the model
        beats = []
        for command in self.commands:
            if command[0] == "gen":
                _, width, height, pattern, seed, compact = command
                depth = generated_depth(width, height, pattern, seed)
                sub = Run("")
                sub.frame_beats(depth, compact=compact)
                beats.append((command, sub.commands))
            else:
                beats.append((command, [command] if command[0] == "beat" else []))
        return beats

    def evaluate(self):
        model = Model()
        expanded = self.expand()
        flat = [beat for _, group in expanded for beat in group]

        unknown = set()
        delayed = {}
        position = 0
        for command, group in expanded:
            if command[0] == "reset":
                which, before, after = command[1], command[5], command[6]
                if which == INPUT:
                    unknown.update(range(position - before, position + after))
                delayed.setdefault(position + after, []).append(command)
            position += len(group)

        words = []
        index = 0

        def apply_resets(at):
            for reset in delayed.pop(at, []):
                if reset[1] == INPUT:
                    model.input_reset()
                else:
                    model.core_reset()

        for command, group in expanded:
            kind = command[0]
            for beat in group:
                apply_resets(index)
                if len(beat) > 4 and beat[4] is not None:
                    model.compact = beat[4]
                model.beat(beat[1], beat[2], beat[3], index in unknown)
                index += 1
            if kind == "beat":
                words.append(command_word(BEAT, command[1], command[2], command[3]))
            elif kind == "gen":
                _, width, height, pattern, seed, _ = command
                words.append(command_word(GEN, width | height << 11 | pattern << 22 | seed << 32))
            elif kind == "idle":
                words.append(command_word(IDLE, command[1]))
            elif kind == "wait":
                apply_resets(index)
                counts = [len(entries) for entries in model.entries]
                words.append(command_word(WAIT, counts[0] | counts[1] << 21 | counts[2] << 42))
            elif kind == "reset":
                _, which, blocking, delay, length, before, after = command
                words.append(command_word(RESET, which | int(blocking) << 2 | delay << 8
                                          | length << 32, extra=before | after << 8))
            elif kind == "gaps":
                words.append(command_word(GAPS, command[1]))
            elif kind == "sink":
                _, mode, probability, level, count, cycles = command
                words.append(command_word(SINK, mode | probability << 4 | level << 16
                                          | count << 20 | cycles << 40))
            elif kind == "trigger":
                _, level, offset, cycles = command
                words.append(command_word(SINK, TRIGGER | level << 16 | offset << 20 | cycles << 40))
        apply_resets(index)
        if delayed:
            raise ValueError(f"{self.name}: reset window runs past the end of the stream")
        if model.frame is not None:
            raise ValueError(f"{self.name}: a frame is still open at the end")
        words.append(command_word(END, 0))
        return words, model, len(flat)


def command_word(op, data, user=0, last=False, extra=0):
    return op << 88 | extra << 72 | int(last) << 66 | user << 64 | data


def entry_word(entry):
    if entry.kind == Entry.SIGNATURE:
        return entry.kind << 132 | int(entry.frame_last) << 130 | 1 << 128 \
            | entry.length << 64 | entry.value
    return entry.kind << 132 | int(entry.frame_last) << 130 | int(entry.last) << 128 | entry.value
