import argparse

FILTER_REQUEST = 18
LEGAL_WIDTHS = range(64, 1025, 16)

# A short-period row saves W/2 cycles and its two switches cost about 91, so
# frames narrower than this keep the long period on every row.
SHORT_MIN_WIDTH = 192


def constants(taps):
    if taps == 13:
        return {"long": 5, "short": 4, "level1": 67}
    return {"long": 6, "short": 6, "level1": 70}


def switch_gap(taps):
    return constants(taps)["level1"] - FILTER_REQUEST + 1


class Schedule:
    def __init__(self, taps, width, height, short_min_width=SHORT_MIN_WIDTH):
        self.taps = taps
        self.width = width
        self.height = height
        self.short_rows = taps == 13 and width >= short_min_width
        self.const = constants(taps)
        self.gap = switch_gap(taps)
        self.last = None        # cycle of the last issue
        self.period = None      # period of the last issue
        self.pending = 0        # deferred level-2 normals not yet entered
        self.level2_from = 0    # first cycle in which slot 2 belongs to level 2
        self.switches = 0
        self.bubbles = 0
        self.frame_gaps = []    # last pair of a frame to the first of the next

    def next_start(self, period):
        if self.last is None:
            return 0
        if period != self.period:
            self.switches += 1
            return self.last + self.gap
        return self.last + self.period

    def serve_level2(self, start, period, even_row):
        if even_row and period != 4 and self.pending and start + 2 >= self.level2_from:
            self.pending -= 1

    def row_period(self, row):
        if not self.short_rows:
            return self.const["long"]
        if row % 2 == 1 or row % 4 == 0:
            return self.const["long"]
        return self.const["long"] if self.pending else self.const["short"]

    def run_row(self, row):
        # row 4k+3 overwrites the level-2 row that is still being served
        if row % 4 == 3:
            while self.pending:
                start = self.next_start(self.const["long"])
                self.serve_level2(start, self.const["long"], True)
                self.last, self.period = start, self.const["long"]
                self.bubbles += 1

        period = self.row_period(row)
        for column in range(self.width // 2):
            start = self.next_start(period)
            if row == 0 and column == 0 and self.last is not None:
                self.frame_gaps.append(start - self.last)
            self.serve_level2(start, period, row % 2 == 0)
            self.last, self.period = start, period

        if row % 2 == 1:
            self.level2_from = self.last + self.const["level1"]
        if row % 4 == 3:
            self.pending += self.width // 4

    # A frame's first pair follows the last pair of the frame before like any
    # other pair. The window reads the flush rows itself, so the next frame's
    # rows 0 and 1 load during the last two rows, and the tile credits charge
    # a frame's unused places at its last reservation.
    def run_frame(self):
        for row in range(self.height):
            self.run_row(row)
        return self.last

    def tail(self):
        # empty periods after the last frame until every level-2 normal has entered
        cycle = max(self.last + self.period, self.level2_from)
        while self.pending:
            self.serve_level2(cycle, self.const["long"], True)
            cycle += self.const["long"]
        return cycle


def rate(taps, width, height, frames=3, short_min_width=SHORT_MIN_WIDTH):
    schedule = Schedule(taps, width, height, short_min_width)
    ends = [schedule.run_frame() for _ in range(frames)]
    tail = schedule.tail()
    pixels = (frames - 1) * width * height
    periods = {schedule.const["long"]}
    if schedule.short_rows:
        periods.add(schedule.const["short"])
    return {
        "taps": taps,
        "periods": sorted(periods),
        "frame_cycles": ends[1] - ends[0],
        "frame_ends": ends,
        "cycles_per_kilopixel": round(1000 * (ends[-1] - ends[0]) / pixels),
        "switches": schedule.switches,
        "bubbles": schedule.bubbles,
        "frame_gap": max(schedule.frame_gaps, default=0),
        "tail": tail - ends[-1],
    }


def print_taps(args):
    print(f"frame {args.width} x {args.height}, {args.frames} back-to-back frames,"
          f" rate from the end of frame 1 to the end of frame {args.frames}")
    print(f"{'taps':>4} {'periods':>8} {'gap':>4} {'cycles/frame':>13} {'cycles/kpixel':>14}"
          f" {'switches':>9} {'frame gap':>10} {'tail':>5}")
    for taps in range(9, 14):
        result = rate(taps, args.width, args.height, args.frames, args.short_min_width)
        periods = "/".join(str(p) for p in result["periods"])
        print(f"{taps:>4} {periods:>8} {switch_gap(taps):>4} {result['frame_cycles']:>13}"
              f" {result['cycles_per_kilopixel']:>14} {result['switches']:>9}"
              f" {result['frame_gap']:>10} {result['tail']:>5}")


def print_widths(args):
    print(f"{args.taps} taps, frames {args.height} rows high, {args.frames} back-to-back frames,"
          f" rate from the end of frame 1 to the end of frame {args.frames}")
    print(f"{'width':>5} {'periods':>8} {'cycles/frame':>13} {'cycles/kpixel':>14} {'switches':>9}")
    worst = None
    for width in args.widths or LEGAL_WIDTHS:
        result = rate(args.taps, width, args.height, args.frames, args.short_min_width)
        periods = "/".join(str(p) for p in result["periods"])
        print(f"{width:>5} {periods:>8} {result['frame_cycles']:>13}"
              f" {result['cycles_per_kilopixel']:>14} {result['switches']:>9}")
        if worst is None or result["cycles_per_kilopixel"] > worst[1]:
            worst = (width, result["cycles_per_kilopixel"])
    print(f"largest {worst[1]} cycles per kilopixel, first at width {worst[0]}")


def main():
    parser = argparse.ArgumentParser(description="issue schedule and rate per FILTER_TAPS")
    parser.add_argument("--width", type=int, default=256)
    parser.add_argument("--height", type=int, default=64)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--by-width", action="store_true",
                        help="rate of one tap count at every legal width")
    parser.add_argument("--taps", type=int, default=13, help="tap count of --by-width")
    parser.add_argument("--widths", type=int, nargs="*", help="widths of --by-width")
    parser.add_argument("--short-min-width", type=int, default=SHORT_MIN_WIDTH,
                        help="narrowest frame with short-period rows at 13 taps")
    args = parser.parse_args()

    if args.by_width:
        print_widths(args)
    else:
        print_taps(args)


if __name__ == "__main__":
    main()
