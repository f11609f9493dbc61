import numpy as np

TILE = 128
TARGET_WORDS = {1: 2, 2: 1, 3: 1, 4: 4, 5: 128}
TAP_CLASS = [[0, 1, 3], [1, 2, 4], [3, 4, 5]]

HEADER = 3
PAYLOAD = 2
SOF = 1
PIXEL = 0


# CONFIGURATION

class Config:
    def __init__(self):
        self.inv_fx = 0
        self.inv_fy = 0
        self.cx = 0
        self.cy = 0
        self.width = 0
        self.height = 0
        self.format_valid = False
        self.ws = [0] * 6
        self.range_shift = 0
        self.rk = [0] * 32

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        other.ws = list(self.ws)
        other.rk = list(self.rk)
        return other

    def write(self, target, index, data):
        if target == 1 and index == 0:
            self.inv_fx = data & 0xFFFFFF
            self.inv_fy = data >> 32 & 0xFFFFFF
        elif target == 1 and index == 1:
            self.cx = data & 0xFFFF
            self.cy = data >> 16 & 0xFFFF
        elif target == 2 and index == 0:
            width = data & 0xFFFF
            height = data >> 16 & 0xFFFF
            if format_legal(width, height):
                self.width = width
                self.height = height
                self.format_valid = True
        elif target == 3 and index == 0:
            self.ws = [data >> 8 * i & 0xFF for i in range(6)]
            self.range_shift = data >> 48 & 0xF
        elif target == 4 and index < 4:
            for byte in range(8):
                self.rk[8 * index + byte] = data >> 8 * byte & 0xFF


def format_legal(width, height):
    return (width % 16 == 0 and 64 <= width <= 1024
            and height % 4 == 0 and 8 <= height <= 1024)


# SHARED UNIT

def highest_bit(x):
    x = np.asarray(x, dtype=np.uint64).copy()
    e = np.zeros(x.shape, dtype=np.int64)
    for step in (32, 16, 8, 4, 2, 1):
        shifted = x >> np.uint64(step)
        moved = shifted != 0
        e[moved] += step
        x = np.where(moved, shifted, x)
    return e


def normalize(x):
    x = np.asarray(x, dtype=np.uint64)
    e = highest_bit(x)
    m = (x << (63 - e).astype(np.uint64)) >> np.uint64(48)
    return m.astype(np.int64), e


def recip(x, seeds):
    m, e = normalize(x)
    entry = seeds[(m >> 8) & 127]
    y0 = entry & 0xFFFF
    p = entry >> 16
    y = np.clip(2 * y0 - ((m * p) >> 15), 0, 65535)
    return y, e


def rsqrt(x, seeds):
    m, e = normalize(x)
    odd = (e & 1) == 1
    entry = seeds[128 + 64 * (e & 1) + ((m >> 9) & 63)]
    y0 = entry & 0xFFFF
    p = entry >> 16
    product = m * p
    correction = np.where(odd, product >> 14, product >> 15)
    y = np.clip(y0 + (y0 >> 1) - correction, 0, 65535)
    return y, e


def shift_signed(value, amount):
    # value << amount for amount >= 0, value >> -amount otherwise
    left = np.maximum(amount, 0)
    right = np.maximum(-amount, 0)
    return np.where(amount >= 0, value << left, value >> right)


# BILATERAL FILTER

def bilateral(depth, cfg, seeds):
    height, width = depth.shape
    padded = np.zeros((height + 4, width + 4), dtype=np.int64)
    padded[2:-2, 2:-2] = depth
    centre = depth.astype(np.int64)
    rk = np.array(cfg.rk, dtype=np.int64)
    numerator = np.zeros_like(centre)
    weight_sum = np.zeros_like(centre)
    for i in range(-2, 3):
        for j in range(-2, 3):
            tap = padded[2 + i:2 + i + height, 2 + j:2 + j + width]
            spatial = cfg.ws[TAP_CLASS[abs(i)][abs(j)]]
            index = np.minimum(np.abs(tap - centre) >> cfg.range_shift, 31)
            weight = np.where(tap != 0, spatial * rk[index], 0)
            numerator += weight * tap
            weight_sum += weight

    filtered = np.zeros_like(centre)
    live = (centre != 0) & (weight_sum != 0)
    if live.any():
        y, e = recip(weight_sum[live], seeds)
        n4 = shift_signed(numerator[live], 4 - e)
        filtered[live] = np.clip((n4 * y) >> 20, 1, 65535)
    return filtered


# PYRAMID

def downsample(depth):
    blocks = [depth[b::2, a::2] for b in (0, 1) for a in (0, 1)]
    total = sum(blocks)
    count = sum((block != 0).astype(np.int64) for block in blocks)
    return np.where(count > 0, total // np.maximum(count, 1), 0)


def vertices(depth, level, cfg):
    height, width = depth.shape
    offset = 8 * ((1 << level) - 1)
    cu = (np.arange(width, dtype=np.int64) << (4 + level)) + offset - cfg.cx
    cv = (np.arange(height, dtype=np.int64) << (4 + level)) + offset - cfg.cy
    au = np.clip((cu * cfg.inv_fx) >> 12, -8388608, 8388607)
    av = np.clip((cv * cfg.inv_fy) >> 12, -8388608, 8388607)
    valid = depth != 0
    x = np.clip((au[None, :] * depth) >> 16, -131072, 131071)
    y = np.clip((av[:, None] * depth) >> 16, -131072, 131071)
    vertex = np.stack([np.where(valid, x, 0), np.where(valid, y, 0), depth])
    return vertex, valid


def normals(vertex, valid, seeds):
    _, height, width = vertex.shape
    normal = np.zeros_like(vertex)
    ok = np.zeros((height, width), dtype=bool)
    if height < 2 or width < 2:
        return normal, ok

    here = vertex[:, 1:, 1:]
    left = vertex[:, 1:, :-1]
    up = vertex[:, :-1, 1:]
    live = valid[1:, 1:] & valid[1:, :-1] & valid[:-1, 1:]
    a = np.clip(here - left, -32768, 32767)
    b = np.clip(here - up, -32768, 32767)
    cross = np.stack([a[1] * b[2] - a[2] * b[1],
                      a[2] * b[0] - a[0] * b[2],
                      a[0] * b[1] - a[1] * b[0]])
    # reduce the vector to 16 signed bits by the shift of its largest component
    largest = np.abs(cross).max(axis=0)
    live &= largest != 0
    top = np.where(largest > 0, highest_bit(np.maximum(largest, 1).astype(np.uint64)), 0)
    shift = np.maximum(top - 14, 0)
    reduced = cross >> shift
    length = (reduced * reduced).sum(axis=0).astype(np.uint64)

    inner = np.zeros(cross.shape, dtype=np.int64)
    if live.any():
        y, e = rsqrt(length[live], seeds)
        k = e >> 1
        for c in range(3):
            t = reduced[c][live] << (15 - k)
            inner[c][live] = np.clip((t * y) >> 17, -32768, 32767)
    normal[:, 1:, 1:] = inner
    ok[1:, 1:] = live
    return normal, ok


def pack(vertex, valid, normal, normal_ok):
    _, height, width = vertex.shape
    mask16 = np.int64(0xFFFF)
    x = vertex[0] & 0x3FFFF
    y = vertex[1] & 0x3FFFF
    z = vertex[2] & mask16
    nx = normal[0] & mask16
    ny = normal[1] & mask16
    nz = normal[2] & mask16
    u = np.broadcast_to(np.arange(width, dtype=np.int64)[None, :], (height, width))
    v = np.broadcast_to(np.arange(height, dtype=np.int64)[:, None], (height, width))
    low = (x | y << 18 | z << 36 | (nx & 0xFFF) << 52).astype(np.uint64)
    high = (nx >> 12 | ny << 4 | nz << 20 | u << 36 | v << 46
            | valid.astype(np.int64) << 56 | normal_ok.astype(np.int64) << 57).astype(np.uint64)
    return low.ravel(), high.ravel()


def pyramid(depth, cfg, seeds):
    # per level: packed words (low, high) in raster order and the level's depth
    levels = []
    z = bilateral(depth, cfg, seeds)
    for level in range(3):
        if level:
            z = downsample(z)
        vertex, valid = vertices(z, level, cfg)
        normal, normal_ok = normals(vertex, valid, seeds)
        levels.append(pack(vertex, valid, normal, normal_ok))
    return levels


def uncertain_pyramid(unknown):
    # which pairs may depend on input pixels whose fate is unknown
    height, width = unknown.shape
    padded = np.zeros((height + 4, width + 4), dtype=bool)
    padded[2:-2, 2:-2] = unknown
    z = np.zeros((height, width), dtype=bool)
    for i in range(5):
        for j in range(5):
            z |= padded[i:i + height, j:j + width]
    result = []
    for level in range(3):
        if level:
            z = z[0::2, 0::2] | z[0::2, 1::2] | z[1::2, 0::2] | z[1::2, 1::2]
        pair = z.copy()
        pair[1:, 1:] |= z[1:, :-1] | z[:-1, 1:]
        result.append(pair.ravel())
    return result


# OUTPUT ENTRIES

def word(low, high):
    return int(high) << 64 | int(low)


def signature(words):
    sig = 0
    for value in words:
        sig = ((sig << 7) | (sig >> 57)) & 0xFFFFFFFFFFFFFFFF
        sig = ((sig ^ (value & 0xFFFFFFFFFFFFFFFF)) + ((value >> 64) ^ 0x9E3779B97F4A7C15)) \
            & 0xFFFFFFFFFFFFFFFF
    return sig


class Entry:
    PAIR = 0
    LOOSE = 1
    MARK = 2
    SIGNATURE = 3

    def __init__(self, kind, value=0, last=False, frame_last=False, length=0):
        self.kind = kind
        self.value = value
        self.last = last
        self.frame_last = frame_last
        self.length = length


# STREAM DECODER

class Frame:
    def __init__(self, cfg, seeds, compact):
        self.cfg = cfg
        self.seeds = seeds
        self.compact = compact
        self.depth = np.zeros((cfg.height, cfg.width), dtype=np.int64)
        self.unknown = np.zeros((cfg.height, cfg.width), dtype=bool)
        self.row = 0
        self.beat = 0


class Model:
    def __init__(self):
        self.cfg = Config()
        self.seeds = [None] * 256
        self.frame = None
        self.packet = None
        self.entries = [[], [], []]
        self.pairs = [0, 0, 0]
        self.frames = []
        self.compact = False

    # beats

    def beat(self, data, user, last, unknown=False):
        if user == HEADER:
            if unknown:
                raise ValueError("a header may not fall inside a reset window")
            self.end_frame()
            self.packet = None if last else [data & 0xF, 0]
        elif user == PAYLOAD:
            if self.frame is not None or self.packet is None:
                return
            target, index = self.packet
            self.write_word(target, index, data, unknown)
            self.packet[1] += 1
            if last:
                self.packet = None
        else:
            # a pixel beat ends an open packet and is then taken as usual
            self.packet = None
            if user == SOF:
                if unknown:
                    raise ValueError("an SOF may not fall inside a reset window")
                self.end_frame()
                if not self.cfg.format_valid:
                    return
                if any(seed is None for seed in self.seeds):
                    raise ValueError("frame before the seed table is loaded")
                self.frame = Frame(self.cfg.copy(), np.array(self.seeds, dtype=np.int64), self.compact)
            elif self.frame is None:
                return
            self.place(data, last, unknown)

    def write_word(self, target, index, data, unknown):
        if target == 5 and index < 128:
            old = (self.seeds[2 * index], self.seeds[2 * index + 1])
            new = (data & 0xFFFFFFFF, data >> 32)
            if unknown and old != new:
                raise ValueError("a seed word inside a reset window must repeat the loaded one")
            self.seeds[2 * index], self.seeds[2 * index + 1] = new
            return
        before = self.cfg.copy()
        self.cfg.write(target, index, data)
        if unknown and before.__dict__ != self.cfg.__dict__:
            raise ValueError("a configuration word inside a reset window must repeat the loaded one")

    def place(self, data, last, unknown):
        frame = self.frame
        width = frame.cfg.width
        if frame.beat < width // 4:
            column = 4 * frame.beat
            for pixel in range(4):
                frame.depth[frame.row, column + pixel] = data >> 16 * pixel & 0xFFFF
            if unknown:
                frame.unknown[frame.row, column:column + 4] = True
        elif unknown:
            raise ValueError("a cut beat may not fall inside a reset window")
        frame.beat += 1
        if last:
            frame.row += 1
            frame.beat = 0
            if frame.row == frame.cfg.height:
                self.end_frame()

    # frames

    def end_frame(self):
        frame = self.frame
        if frame is None:
            return
        self.frame = None
        self.frames.append(frame)
        levels = pyramid(frame.depth, frame.cfg, frame.seeds)
        loose = uncertain_pyramid(frame.unknown)
        for level, (low, high) in enumerate(levels):
            count = len(low)
            words = [word(low[i], high[i]) for i in range(count)]
            self.pairs[level] += count
            tiles = range(0, count, TILE)
            if frame.compact and not loose[level].any():
                for start in tiles:
                    chunk = words[start:start + TILE]
                    self.entries[level].append(Entry(
                        Entry.SIGNATURE, signature(chunk), True,
                        start + TILE >= count, len(chunk)))
                continue
            for index, value in enumerate(words):
                kind = Entry.LOOSE if loose[level][index] else Entry.PAIR
                tile_last = index % TILE == TILE - 1 or index == count - 1
                self.entries[level].append(Entry(kind, value, tile_last, index == count - 1))

    # resets

    def core_reset(self):
        self.end_frame()
        for level in range(3):
            self.entries[level].append(Entry(Entry.MARK))
        self.cfg = Config()
        self.packet = None

    def input_reset(self):
        self.end_frame()
        self.packet = None
