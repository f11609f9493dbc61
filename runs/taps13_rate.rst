13-tap grade: frame changes with a partial last tile
====================================================

The review of the 13-tap grade (Plan review, section "Review of the 13-tap speed grade") worked
a case in which a frame's partial last level-0 tile holds the next frame's first
pair. We measured it on the RTL at 13 taps, with cases of one and of three back-to-back frames
of one format and the rate taken from the difference of their ``FIGURE cycles`` lines (the
method of ``make rate``). The output was always ready.

============ ================= ================= =================
Format       9 taps            13 taps, before   13 taps, after
============ ================= ================= =================
80 x 12      3,000.0           2,500.0           2,500.0
112 x 20     3,000.0           2,524.6           2,502.2
144 x 12     3,000.0           2,531.8           2,502.9
176 x 36     3,000.0           2,508.7           2,500.8
112 x 52     3,000.0           2,509.4           2,500.9
64 x 32      n/a               2,507.3           2,500.0
128 x 32     n/a               2,502.4           2,500.0
============ ================= ================= =================

Cause
-----

A monitor on the issue rule, the tile completions and the drain showed the same sequence at
every frame change of the 112 x 20 run::

    TILEDONE 5877 level 1 half 1 last 127
    DRAIN 5878 level 1
    TILEDONE 5951 level 0 half 0 last 127
    DRAIN 6089 level 0
    STALL 6038..6095 (57) row 0

A level-1 tile completed 74 cycles before the last full level-0 tile of the frame, and the
drain took it first. It read that tile in 211 cycles, 0.61 pairs a cycle, because a read is
sent only while the output register, the two skid entries and the two reads in flight hold
fewer than three pairs, which allows at most two reads in three cycles with the output
streaming. Meanwhile the frame's partial last tile was charged its 64 unused places, the
level-0 count reached 256, and the next frame's first pair waited 57 cycles until the drain
returned a place of the full tile. At 5-cycle periods (every frame narrower than 192 pixels)
the schedule has no margin to absorb that. At 9 taps the 6-cycle period leaves the drain time
to spare, and no format lost a cycle.

Fix and what remains
--------------------

At 13 taps the drain has a third skid entry and sends a read while fewer than four pairs are
held or in flight, so a tile is read at one pair a cycle when the tile memory is free. The
9-tap drain keeps two entries, and its synthesized netlist is byte-identical to the one
before. The nine runs pass at 13 taps, and the workload reads 2,461 cycles per kilopixel
against 2,463 before.

The wait falls to six cycles, which still costs one period at each frame change::

    STALL 6038..6044 (6) row 0

The level-1 tile still starts before the level-0 tile completes, and a tile on the output
stream cannot be interrupted, so a drain order by level would not change this case. The
remaining loss is listed in ``signoff/pending`` with the worst format found, 144 x 12 at
2,502.9. Of the 20 formats scanned (widths 80 to 176 in steps of 32, heights 12 to 44 in steps
of 8), four read above 2,500 and the other sixteen read 2,500.0.
