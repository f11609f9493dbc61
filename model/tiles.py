from collections import deque

LEVELS = 3
PLACES = 256
TILE_PAIRS = 128
RULES = ("ring", "halves")


def default_rule(taps):
    return "ring" if taps == 13 else "halves"


def skid_entries(taps):
    return 3 if taps == 13 else 2


class Tile:
    __slots__ = ("level", "length", "frame", "frame_last")

    def __init__(self, level, length, frame, frame_last):
        self.level = level
        self.length = length
        self.frame = frame
        self.frame_last = frame_last


class TileBuffers:
    def __init__(self, rule):
        if rule not in RULES:
            raise ValueError(f"unknown tile rule {rule}")
        self.halves = rule == "halves"
        self.free = [PLACES] * LEVELS
        self.change = [0] * LEVELS          # reservations and charges of this cycle
        self.returned = [0] * LEVELS        # reads of this cycle
        self.returning = [0] * LEVELS       # reads of the cycle before, counted now
        self.reserved_place = [0] * LEVELS  # halves: next reservation within its tile
        self.write_place = [0] * LEVELS     # halves: place of the next write
        self.open_pairs = [0] * LEVELS      # ring: pairs of the open tile

    # CREDITS
    # The credits are registered from the count that the reservations and
    # the releases of the cycle before have set.
    def credit(self, level):
        return self.free[level] >= (2 if level == 0 else 1)

    def reserve(self, level, count, frame_close):
        self.change[level] -= count
        if self.halves:
            reserved = (self.reserved_place[level] + count) % TILE_PAIRS
            if frame_close:
                self.change[level] -= -reserved % TILE_PAIRS
                reserved = 0
            self.reserved_place[level] = reserved

    # WRITERS
    def write(self, level, frame, frame_end):
        if self.halves:
            place = self.write_place[level]
            length = place % TILE_PAIRS + 1
            done = frame_end or length == TILE_PAIRS
            if frame_end:
                self.write_place[level] = (place & TILE_PAIRS) ^ TILE_PAIRS
            else:
                self.write_place[level] = (place + 1) % PLACES
        else:
            self.open_pairs[level] += 1
            length = self.open_pairs[level]
            done = frame_end or length == TILE_PAIRS
            if done:
                self.open_pairs[level] = 0
        return Tile(level, length, frame, frame_end) if done else None

    # RELEASES
    # At the halves rule the read of a tile's last pair also returns the
    # places that its writer skipped.
    def read(self, level, index, length):
        if self.halves and index == length - 1:
            self.returned[level] += TILE_PAIRS - index
        else:
            self.returned[level] += 1

    def clock(self):
        for level in range(LEVELS):
            self.free[level] += self.change[level] + self.returning[level]
            self.change[level] = 0
        self.returning = self.returned
        self.returned = [0] * LEVELS


class Drain:
    def __init__(self, taps):
        self.room = skid_entries(taps) + 1
        self.queue = deque()
        self.tile = None
        self.index = 0
        self.in_flight = [None, None]       # reads accepted one and two cycles ago
        self.out = None
        self.beats = 0
        self.last_beat = None
        self.frame_ends = []                # beat of each frame's last level-0 pair

    def complete(self, tile):
        # a tile completed now is seen by the drain in the next cycle
        self.queue.append(tile)

    def step(self, cycle, written, buffers):
        # READ
        # A read waits while the output register, the skid entries and the
        # reads in flight could not take its data, and in a cycle that
        # writes the tile memory of its level.
        tile = self.tile
        occupancy = (self.out is not None) \
            + (self.in_flight[0] is not None) + (self.in_flight[1] is not None)
        accepted = None
        finished = False
        if tile is not None and occupancy < self.room and written != tile.level:
            accepted = (tile, self.index)
            buffers.read(tile.level, self.index, tile.length)
            finished = self.index == tile.length - 1

        if self.queue and (tile is None or finished):
            self.tile = self.queue.popleft()
            self.index = 0
        elif finished:
            self.tile = None
        elif accepted:
            self.index += 1

        # OUTPUT
        # The output is always ready, so the skid entries stay empty and a
        # beat leaves in the cycle after it enters the output register.
        if self.out is not None:
            self.send(cycle, self.out)
        self.out = self.in_flight[1]
        self.in_flight = [accepted, self.in_flight[0]]

    def send(self, cycle, beat):
        tile, index = beat
        self.beats += 1
        self.last_beat = cycle
        if tile.level == 0 and tile.frame_last and index == tile.length - 1:
            self.frame_ends.append(cycle)
