import argparse

from tiles import RULES, Drain, TileBuffers, default_rule

FILTER_REQUEST = 18
FILTER_OUT = 30             # pixel A leaves the filter, pixel B a cycle later
MEAN_LATENCY = 6            # 2x2 mean, input to output
PAIR_STAGES = 13            # normals, rsqrt request to the pair write
LEGAL_WIDTHS = range(64, 1025, 16)
SATURATE = 127

# A short-period row saves W/2 cycles and its two switches cost about 91, so
# frames narrower than this keep the long period on every row.
SHORT_MIN_WIDTH = 192


def constants(taps):
    if taps == 13:
        return {"long": 5, "short": 4, "level1": 67, "normals": 30}
    return {"long": 6, "short": 6, "level1": 70, "normals": 32}


def switch_gap(taps):
    return constants(taps)["level1"] - FILTER_REQUEST + 1


def latencies(taps):
    const = constants(taps)
    entry_to_pair = const["normals"] + PAIR_STAGES
    level1_entry = const["level1"] - const["normals"]
    return {
        "level0_entry": FILTER_OUT,
        "level1_entry": level1_entry,
        "entry_to_pair": entry_to_pair,
        # level-2 row write of the last pair of a row 4k+3
        "level2_row_done": FILTER_OUT + 1 + 2 * MEAN_LATENCY + 1,
        "grant_gap": const["normals"] - FILTER_REQUEST + 1,
    }


class Block:
    def __init__(self, taps, width, height, frames, tiles=None, short_min_width=SHORT_MIN_WIDTH):
        self.taps = taps
        self.width = width
        self.height = height
        self.frames = frames
        self.tiles = tiles or default_rule(taps)
        self.short_rows = taps == 13 and width >= short_min_width
        self.const = constants(taps)
        self.late = latencies(taps)
        self.gap = switch_gap(taps)
        self.buffers = TileBuffers(self.tiles)
        self.drain = Drain(taps)

        # schedule registers
        self.slot = 0
        self.period = self.const["long"]
        self.since_issue = SATURATE
        self.since_odd = SATURATE
        self.since_grant = SATURATE
        self.row_active = False
        self.row_odd = False
        self.row_period = self.const["long"]
        self.granted = False
        self.issued = None

        # next pair
        self.frame = 0
        self.row = 0
        self.column = 0

        # deferred level-2 normals
        self.level2_pending = False
        self.level2_left = 0
        self.level2_row = None      # (frame, last level-2 row of the frame)

        # events by cycle
        self.writes = {}
        self.entries = set()
        self.pending_rise = {}

        self.last_issue = None
        self.frame_issues = []      # last issue of each frame
        self.frame_gaps = []
        self.switches = 0
        self.bubbles = 0
        self.credit_waits = 0
        self.last_entry = None

    # PAIR ISSUE
    def issue(self, cycle):
        frame, row, last_of_row = self.issued
        late = self.late
        odd = row % 2 == 1
        frame_last = last_of_row and row == self.height - 1

        self.buffers.reserve(0, 2, frame_last)
        if odd:
            self.buffers.reserve(1, 1, frame_last)

        self.enter(cycle + late["level0_entry"], (0, frame, False))
        self.enter(cycle + late["level0_entry"] + 1, (0, frame, frame_last))
        if odd:
            self.enter(cycle + late["level1_entry"], (1, frame, frame_last))
        if row % 4 == 3 and last_of_row:
            self.pending_rise[cycle + late["level2_row_done"]] = (frame, row == self.height - 1)
        if frame_last:
            self.frame_issues.append(cycle)

    # DEFERRED LEVEL-2 ENTRY
    def enter_level2(self, cycle):
        frame, last_row = self.level2_row
        self.level2_left -= 1
        frame_last = last_row and self.level2_left == 0
        self.buffers.reserve(2, 1, frame_last)
        self.enter(cycle, (2, frame, frame_last))
        self.last_entry = cycle
        return self.level2_left == 0

    # NORMALS PIPELINE
    # It takes one entry a cycle, so a pair write never meets another.
    def enter(self, cycle, pair):
        if cycle in self.entries:
            raise RuntimeError(f"two normals entries in cycle {cycle}")
        self.entries.add(cycle)
        self.writes[cycle + self.late["entry_to_pair"]] = pair

    def step(self, cycle):
        const = self.const
        buffers = self.buffers

        # The input delivers four pixels a clk_in cycle, far ahead of the
        # issue, so the window holds the next pair whenever one is left.
        ready = self.frame < self.frames
        first = ready and self.column == 0
        last_of_row = ready and self.column == self.width // 2 - 1
        row4 = self.row % 4

        # PERIOD OF THE NEXT PAIR
        if self.row_active:
            want = self.row_period
        elif ready and row4 == 2 and not self.level2_pending and self.short_rows:
            want = const["short"]
        else:
            want = const["long"]

        # SLOT COUNTER
        slot_step = 0 if self.slot == self.period - 1 else self.slot + 1
        switching = want != self.period
        gap_done = self.since_issue >= self.gap - 1 \
            and self.since_grant >= self.late["grant_gap"] - 1
        restart = switching and gap_done
        pause = switching and not gap_done
        slot_next = 0 if restart else slot_step
        period_next = want if restart else self.period

        # ISSUE RULE
        odd = self.row % 2 == 1
        credits = buffers.credit(0) and (not odd or buffers.credit(1))
        held = first and row4 == 3 and self.level2_pending
        at_slot = restart or (not switching and slot_step == 0)
        launch = ready and credits and not held and at_slot
        if ready and at_slot and not launch:
            if credits:
                self.bubbles += 1
            else:
                self.credit_waits += 1

        # LEVEL-2 GRANT
        level1_clear = self.since_odd >= const["level1"] - 1 \
            and not (self.row_active and self.row_odd)
        grant_next = period_next == const["long"] and slot_next == 2 and level1_clear \
            and not pause and self.level2_pending and buffers.credit(2)

        # ISSUED PAIR AND LEVEL-2 ENTRY OF THIS CYCLE
        if self.issued is not None:
            self.issue(cycle)
        pending_next = self.level2_pending
        if self.granted and buffers.credit(2) and cycle not in self.entries:
            if self.enter_level2(cycle):
                pending_next = False
        self.entries.discard(cycle)
        rise = self.pending_rise.pop(cycle, None)
        if rise is not None:
            pending_next = True
            self.level2_row = rise
            self.level2_left = self.width // 4

        # TILE WRITES AND DRAIN
        write = self.writes.pop(cycle, None)
        written = None if write is None else write[0]
        self.drain.step(cycle, written, buffers)
        if write is not None:
            tile = buffers.write(*write)
            if tile is not None:
                self.drain.complete(tile)
        buffers.clock()

        # REGISTERS
        self.slot = slot_next
        if restart:
            self.switches += 1
        self.period = period_next
        self.granted = grant_next
        self.level2_pending = pending_next
        self.since_issue = 0 if launch else min(self.since_issue + 1, SATURATE)
        self.since_odd = 0 if launch and odd else min(self.since_odd + 1, SATURATE)
        self.since_grant = 0 if grant_next else min(self.since_grant + 1, SATURATE)
        self.issued = None
        if launch:
            self.row_active = not last_of_row
            if first:
                self.row_odd = odd
                self.row_period = want
                if self.row == 0 and self.last_issue is not None:
                    self.frame_gaps.append(cycle + 1 - self.last_issue)
            self.issued = (self.frame, self.row, last_of_row)
            self.last_issue = cycle + 1
            self.advance()

    def advance(self):
        self.column += 1
        if self.column == self.width // 2:
            self.column = 0
            self.row += 1
            if self.row == self.height:
                self.row = 0
                self.frame += 1

    def run(self):
        pairs = self.frames * (self.width * self.height
                               + self.width * self.height // 4
                               + self.width * self.height // 16)
        cycle = 0
        while self.drain.beats < pairs:
            self.step(cycle)
            cycle += 1
            if cycle > 400 * pairs:
                raise RuntimeError(f"{self.width} x {self.height}: output stopped at cycle {cycle}")
        return cycle


def rate(taps, width, height, frames=3, short_min_width=SHORT_MIN_WIDTH, tiles=None):
    block = Block(taps, width, height, frames, tiles, short_min_width)
    block.run()
    ends = block.drain.frame_ends
    pixels = (frames - 1) * width * height
    periods = {block.const["long"]}
    if block.short_rows:
        periods.add(block.const["short"])
    issues = block.frame_issues
    return {
        "taps": taps,
        "tiles": block.tiles,
        "periods": sorted(periods),
        "frame_cycles": ends[1] - ends[0] if frames > 1 else None,
        "frame_ends": ends,
        "frame_issues": issues,
        "run_end": block.drain.last_beat,
        "cycles_per_kilopixel": round(1000 * (ends[-1] - ends[0]) / pixels) if frames > 1 else None,
        "switches": block.switches,
        "bubbles": block.bubbles,
        "credit_waits": block.credit_waits,
        "frame_gap": max(block.frame_gaps, default=0),
        "tail": block.last_entry + block.const["long"] - issues[-1],
    }


# The bench times a format by two runs of one stream, with few and with many
# frames, and charges the extra frames with the difference of their ends.
def run_rate(taps, width, height, few, many, short_min_width=SHORT_MIN_WIDTH, tiles=None):
    ends = []
    for frames in (few, many):
        block = Block(taps, width, height, frames, tiles, short_min_width)
        block.run()
        ends.append(block.drain.last_beat)
    return 1000 * (ends[1] - ends[0]) / ((many - few) * width * height), ends[1] - ends[0]


def print_taps(args):
    print(f"frame {args.width} x {args.height}, {args.frames} back-to-back frames,"
          f" rate from the end of frame 1 to the end of frame {args.frames} at the output")
    print(f"{'taps':>4} {'periods':>8} {'gap':>4} {'cycles/frame':>13} {'cycles/kpixel':>14}"
          f" {'switches':>9} {'frame gap':>10} {'tail':>5}  tiles")
    for taps in range(9, 14):
        result = rate(taps, args.width, args.height, args.frames, args.short_min_width, args.tiles)
        periods = "/".join(str(p) for p in result["periods"])
        print(f"{taps:>4} {periods:>8} {switch_gap(taps):>4} {result['frame_cycles']:>13}"
              f" {result['cycles_per_kilopixel']:>14} {result['switches']:>9}"
              f" {result['frame_gap']:>10} {result['tail']:>5}  {result['tiles']}")


def print_widths(args):
    print(f"{args.taps} taps, {args.tiles or default_rule(args.taps)} tiles, frames {args.height}"
          f" rows high, rate from the ends of runs of 1 and {args.frames} frames")
    print(f"{'width':>5} {'periods':>8} {'extra cycles':>13} {'cycles/kpixel':>14}")
    worst = None
    for width in args.widths or LEGAL_WIDTHS:
        periods = "4/5" if args.taps == 13 and width >= args.short_min_width else \
            str(constants(args.taps)["long"])
        figure, extra = run_rate(args.taps, width, args.height, 1, args.frames,
                                 args.short_min_width, args.tiles)
        print(f"{width:>5} {periods:>8} {extra:>13} {figure:>14.1f}")
        if worst is None or figure > worst[1]:
            worst = (width, figure)
    print(f"largest {worst[1]:.1f} cycles per kilopixel, first at width {worst[0]}")


def main():
    parser = argparse.ArgumentParser(description="issue schedule, tile buffers and output rate per FILTER_TAPS")
    parser.add_argument("--width", type=int, default=256)
    parser.add_argument("--height", type=int, default=64)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--tiles", choices=RULES,
                        help="tile place rule, ring at 13 taps and halves below unless given")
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
