keila-dnp plan
==============

keila-dnp is the depth conditioning and normal pyramid unit of an automotive
SLAM accelerator. It filters time-of-flight depth frames with a 5x5 bilateral
filter, back-projects them into vertices and computes surface normals at full,
half and quarter resolution. It is closed on ASAP7 at 1.06 GHz to the
long-life grade as one flat level, ``keila_dnp``, with eleven SRAM macros.
What is visible at the ports is specified in the interface specification
(``doc/interface.rst``); this document is the implementation plan: units,
schedule, latencies, memories, clocks and resets, floorplan and timing budget.

Rate and schedule
-----------------

The shared reciprocal and rsqrt unit gives one result per cycle. A base pixel
needs one reciprocal for the filter's normalization, one rsqrt for its level-0
normal, a quarter of a level-1 rsqrt and a sixteenth of a level-2 rsqrt, which
is 2.3125 results. We issue pixels in pairs of columns, the even column
(pixel A) and the odd one (pixel B), at the start of a schedule period.

.. list-table::
   :header-rows: 1

   * - period
     - used on
     - shared-unit requests of the pair
   * - 5 cycles
     - odd level-0 rows, rows 4\ *k*, rows 4\ *k* + 2 while level-2
       normals are pending, and every row of a frame narrower than 192
       pixels
     - filter A, filter B, normal A, normal B, and one slot for a level-1
       normal (odd rows) or a deferred level-2 normal (even rows)
   * - 4 cycles
     - rows 4\ *k* + 2 with no level-2 normal pending, in frames at least
       192 pixels wide
     - filter A, filter B, normal A, normal B
   * - 6 cycles
     - every row, when ``FILTER_TAPS`` is 9 to 12
     - as the 5-cycle period, last slot idle

At 13 taps a pixel's 25 taps take two cycles, so a pair fits four cycles. At 9
to 12 taps a pixel takes three cycles and the pair six. A pixel's taps never
share a cycle with the next pixel's.

Each requester reaches the shared unit at a fixed offset from the issue
cycle *T* of its pair. Offsets are chosen distinct modulo every period in use,
so two requests can never meet in one cycle while the period stays the same.

.. list-table::
   :header-rows: 1

   * - request
     - offset, 13 taps
     - offset, 9 to 12 taps
     - residue mod 5 / 4 / 6
   * - filter normalization, pixel A
     - *T* + 18
     - *T* + 18
     - 3 / 2 / 0
   * - filter normalization, pixel B
     - *T* + 19
     - *T* + 19
     - 4 / 3 / 1
   * - level-0 normal, pixel A
     - *T* + 60
     - *T* + 62
     - 0 / 0 / 2
   * - level-0 normal, pixel B
     - *T* + 61
     - *T* + 63
     - 1 / 1 / 3
   * - level-1 normal (odd rows)
     - *T* + 67
     - *T* + 70
     - 2 / - / 4
   * - deferred level-2 normal
     - entry at slot 2, request 30 (32) cycles later
     - 
     - 2 / - / 4

The constants live in ``rtl/dnp_pkg.sv``. The filtered depth of pixel A leaves
the filter at *T* + 30 and pixel B's at *T* + 31 (request at 18, nine cycles of
shared unit, three cycles of scaling). The normals pipeline takes 30 cycles
(32 below 13 taps) from its entry to its rsqrt request, so a level-0 pixel
enters it as it leaves the filter, a level-1 pixel enters at *T* + 37 (*T* + 38),
and a deferred level-2 normal enters at slot 2 of a period, the same slot as
a level-1 entry.

A 4-cycle row saves *W*/2 cycles, and its two period switches cost about
91 cycles of pause, so a frame narrower than 192 pixels keeps the 5-cycle
period on every row. With 4-cycle rows at every width a pixel would take
2.375 + 22.75/*W* cycles at 13 taps, which is 2,730 cycles per kilopixel at
64 wide and 2,504 at 176, against 2,500 with the 5-cycle period alone. The
schedule compares the configured width with ``SHORT_MIN_WIDTH`` (192) in
``rtl/dnp_pkg.sv``. The width cannot change under a frame, because
configuration waits for idle.

When the period changes between two issued pairs (5 to 4 or back, at 13
taps only), the first pair of the new period issues no earlier than
*T*\ :sub:`last` + 50, where *T*\ :sub:`last` is the issue cycle of the old
period's last pair, and no earlier than 13 cycles after the last level-2
grant. The last level-1 request of the old period (*T*\ :sub:`last` + 67) then
comes one cycle before the first filter request of the new one. No deferred
level-2 normal enters during the pause, and the slot counter restarts with the
first issue of the new period.

A pair is issued at slot 0 only when all of the following hold; otherwise the
whole period is a bubble, so a bubble never moves a request into another slot.

* Its window columns are complete in the window registers.
* The level-0 tile buffer has room for two pairs, and, on an odd row, the
  level-1 buffer for one, counting pairs in flight.
* On a row 4\ *k* + 3, which writes a new level-2 row, no deferred level-2
  normal of the previous level-2 row is pending.
* No period switch is pausing issue.

Frames follow each other without a pause. The first pair of a frame issues
one period after the last pair of the frame before, as within a row, so the
rate at 9 taps is exactly six cycles a pair over back-to-back frames. Two
rules make this possible:

* The window drops the two flush rows (input rows H and H + 1) as they
  arrive and reads their groups from the row memories itself, at the issue
  pace. The next frame's rows 0 and 1, which only fill the memories, load
  behind these reads during the old frame's last two rows. Row 0 group *g*
  waits for the read of flush row H group *g*, because it overwrites row
  H - 4, and row 1 group *g* waits for flush row H + 1 group *g*, because it
  overwrites row H - 3. Row H is never written and reads as 0.
* The tile credits charge the unused places of a frame's last tile at the
  frame's last reservation at that level, not at the write of its last pair.
  The writer skips the same places, so the next frame's pairs can be
  reserved at once. The room count is signed, because this charge takes it
  below zero while the tile two before is still draining, and a count below
  the places wanted holds reservations until the drain returns them.

Without them the new frame's rows 0 and 1 entered the window only after the
flush rows, at one group every two cycles, and the level-0 credit stayed low
until the old frame's last pair was written. Each frame change then cost 228
cycles at 9 taps and 235 at 13.

Tap count
~~~~~~~~~

``FILTER_TAPS`` is a parameter of the top from 9 to 13. The plan sets it from
the first synthesis to come nearest 50,000 cells. Every setting synthesized to
more than twice that (105,000 cells at 9 taps, 113,000 at 13, see
``runs/filter_taps.rst``), so the block is built with 9 taps. Each pair then
takes a six-cycle period and the rate is three cycles a pixel, 3,000 cycles
per kilopixel at the issue against the 2,500 that 13 taps would allow. The
workload run reads 2,997, because it times the output. A second grade,
``keila_dnp_13taps``, is built from the same RTL at 13 taps (see `13-tap speed
grade`_). The last level-0 tile
of the first frame waits behind the next frame's tile writes, which take the
tile memory's cycle, and the third frame's last tile has no such writes.

Level-2 normals
~~~~~~~~~~~~~~~

Level-2 pixels appear on level-0 rows 4\ *k* + 3, where the slot that they would
need is taken by level-1 normals. Their depths are stored in the level-2 row
memory, which holds two level-2 rows, and their normals are deferred: they
enter the normals pipeline one at a time at slot 2 of a 5-cycle (6-cycle)
period, whenever the slot belongs to level 2 and the level-2 tile buffer has
room for one pair counting pairs in flight. Level 1 owns the slot from the first
issue of an odd row until 67 cycles (70 below 13 taps) after that row's last
issue, when its last level-1 request has reached the shared unit. Level 2 owns
it at all other times, including the idle periods after a frame and while a
row 4\ *k* + 3 waits for level-2 normals.

The deferred normals of level-2 row *k* are normally finished during level-0
row 4\ *k* + 4. Under back-pressure they continue in row 4\ *k* + 6, which then
keeps the 5-cycle period, and row 4\ *k* + 7 waits until they are done, because
it overwrites row *k* - 1 in the level-2 row memory. The last level-2 row of a
frame is served the same way during the next frame's first rows, or in a tail
of empty periods if no frame follows. The frame counts as ended (for idle, for
configuration and for the clock-gate enables) only when its last pair is
written.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - ``u_ingress``
     - ``dnp_ingress``
     - ``clk_in``, ``clk_core``
     - asynchronous FIFO (8 x 67 bits, Gray pointers, clear handshake),
       packet decoder, configuration registers, frame and row counters,
       row padding and cutting, flush rows, clock-gate enables
   * - ``u_window``
     - ``dnp_window``
     - gated (window)
     - four filter-row SRAMs, 5x6 window registers, issue schedule
       (``dnp_schedule``), flush-row reads
   * - ``u_filter``
     - ``dnp_bilateral``
     - gated (window)
     - taps, range lookup, weights, adder trees, numerator delay line,
       normalization
   * - ``u_shared``
     - ``dnp_recip_rsqrt``
     - gated (shared)
     - leading-zero count and shift, seed SRAM, Newton step
   * - ``u_down``
     - ``dnp_downsample``
     - gated (down)
     - level-row SRAMs, 2x2 averages, up-row depths, deferred level-2 normals
   * - ``u_normals``
     - ``dnp_normals``
     - gated (normals)
     - back-projection, differences, cross product, squared length, delay
       line, scaling
   * - ``u_tiles``
     - ``dnp_tiles``
     - gated (tiles) and free
     - three tile SRAMs and their credit counters (free clock), tile writers
       (gated clock)
   * - ``u_drain``
     - ``dnp_drain``
     - free
     - level arbiter, tile reads, two-entry output skid buffer

Normals arithmetic
~~~~~~~~~~~~~~~~~~

The first synthesis put the normals unit at about 60,000 cells against an
estimate of 16,000, most of them in three 32 x 32 squares for a 64-bit squared
length and their stage registers. The cross product is therefore reduced to 16
signed bits by the shift of its largest component before it is squared, so the
squares are 16 x 16 and the squared length fits 32 bits. The unit normal keeps
14 fractional bits, and the shared unit keeps its 64-bit operand. The exact
rule is in the interface specification, section Normals.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit has a clock and a synchronous active-high reset ``rst`` (the
synchronized ``rst_core_n``). The names below are those of the top level.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - signal
     - from, to
     - meaning
   * - ``grp_valid``, ``grp_ready``, ``grp_data[63:0]``, ``grp_row[10:0]``,
       ``grp_index[7:0]``, ``grp_first``
     - ingress, window
     - one group of four pixels of input row ``grp_row`` (0 to H + 1, rows H
       and H + 1 are the bottom flush), group ``grp_index`` (columns
       4·index to 4·index + 3), padding already applied; ``grp_first`` on
       the first group of a frame. Exactly (H + 2)·W/4 groups per frame.
       The window takes a flush group in any cycle and does not keep its
       data.
   * - ``cfg_*``
     - ingress, all
     - configuration registers: ``cfg_width``, ``cfg_height``, ``cfg_inv_fx``,
       ``cfg_inv_fy``, ``cfg_cx``, ``cfg_cy``, ``cfg_ws[6]``,
       ``cfg_range_shift``, ``cfg_rk[32]``
   * - ``seed_we``, ``seed_addr[7:0]``, ``seed_wdata[31:0]``
     - ingress, shared
     - seed-table write, only while idle
   * - ``issue``, ``issue_row[9:0]``, ``issue_col[9:0]``, ``win_depth``
     - window, filter, down, tiles
     - pair issued this cycle (*T*): centre row, column of pixel A (even),
       and the 5 x 6 window (rows *v* - 2 to *v* + 2, columns *u* - 2 to
       *u* + 3, zero outside the frame)
   * - ``sched_slot[2:0]``, ``sched_period[2:0]``, ``l2_grant``
     - window, down
     - slot counter and period in force; ``l2_grant`` allows one deferred
       level-2 normal to enter the normals pipeline this cycle
   * - ``credit_ok[2:0]``, ``l2_pending``
     - tiles/down, window
     - room for a pair's results per level (level 0 at least two places);
       deferred level-2 normals waiting
   * - ``frq_valid``, ``frq_x[20:0]``
     - filter, shared
     - reciprocal request (the weight sum)
   * - ``nrq_valid``, ``nrq_x[63:0]``
     - normals, shared
     - rsqrt request (the squared length)
   * - ``res_y[15:0]``, ``res_e[5:0]``
     - shared, filter and normals
     - result, nine cycles after its request; each requester takes it at its
       own fixed time
   * - ``filt_valid``, ``filt_depth[15:0]``, ``filt_col[9:0]``,
       ``filt_row[9:0]``
     - filter, down and normals
     - filtered level-0 pixel, A at *T* + 30 and B at *T* + 31
   * - ``nin_*``
     - down, normals
     - normals entry: level, column, row, depth, up-row depth, valid
   * - ``pair_valid``, ``pair_level[1:0]``, ``pair_data[127:0]``
     - normals, tiles
     - a finished vertex-normal pair in the output word format
   * - ``a_idle``, ``b_idle``
     - window and filter, down/normals/tiles
     - no work in flight; with the ingress state they make ``dp_idle``

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - contents
   * - ``u_window.u_row0`` .. ``u_row3``
     - fakeram_256x64
     - 16.72 x 42.0
     - four previous input rows, four pixels a word; row *r* in memory *r* mod 4
   * - ``u_down.u_lvl0_row``
     - fakeram_256x64
     - 16.72 x 42.0
     - previous filtered level-0 row
   * - ``u_down.u_lvl1_row``
     - fakeram7_128x64
     - 16.72 x 21.6
     - previous level-1 row
   * - ``u_down.u_lvl2_row``
     - fakeram7_256x32
     - 8.36 x 42.0
     - two level-2 rows, two pixels a word, in halves that alternate with
       every completed level-2 row, also across frames
   * - ``u_shared.u_seed``
     - fakeram7_256x32
     - 8.36 x 42.0
     - seed table
   * - ``u_tiles.u_tile0`` .. ``u_tile2``
     - fakeram_256x128
     - 16.72 x 84.0
     - one level each, 256 places. At 9 taps two tile halves, where a partial
       last tile charges its unused places to the room count until the drain
       has passed them. At 13 taps a ring (`Tile ring`_)

Each macro sits behind a wrapper (``dnp_sram_256x64`` and the like) with the
macro's ports and a registered read output: data read in cycle *t* is on
``rdata`` after the edge that ends cycle *t* + 1. The macros have typical-only
Liberty, so their timing carries a 10% derate and every figure that depends on
them is an estimate. fakeram7_128x64 ships no behavioural model, so the
project has its own models of the four macro types in ``tb/models``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_core``
     - 943 ps
     - core PLL
   * - ``clk_in``
     - 1,666 ps
     - depth front end, asynchronous to ``clk_core``
   * - both, mode ``shift``
     - 10,000 ps
     - tester

Each reset is asserted asynchronously into its own domain by a reset
synchronizer (asynchronous assertion, two-flop synchronous release), whose
output drives synchronous resets. ``rst_core_n`` has a second reset
synchronizer in ``clk_in``. Its output and that of ``rst_in_n`` both clear the
``s_axis_tready`` register asynchronously and hold the write side of the FIFO
in its clear, so no beat is taken from either assertion on. The assertion can
land inside a setup window of the write side. That does no harm, because the
write side is then being cleared and its pointer is cleared again by the
handshake before the read side uses it. ``rst_in_n`` passes into ``clk_core``
through a plain two-flop synchronizer, so it asserts and releases on
``clk_core`` edges and never lands inside a setup window of the running core.

The FIFO is cleared by a handshake, so that neither side ever sees the other's
pointer jump. On either reset the write side stops and raises a clear request.
The read side stops reading, clears its pointer and acknowledges. The write side
then clears its pointer, waits two ``clk_in`` cycles so that the cleared Gray
pointer has crossed, and drops the request. The read side drops its
acknowledge, and the write side raises ``s_axis_tready`` once the acknowledge
is low and neither reset is in effect.

Release time. The acknowledge is already high when the later reset ends. After
the release the ``clk_in`` synchronizer lets go within three edges (two, and
one more for metastability), the write side clears its pointer at the next
edge, holds for two and drops the request, so the request falls within six
``clk_in`` cycles. The read side sees it within three ``clk_core`` edges and
drops the acknowledge at the next. Its own reset ends within three
``clk_core`` edges of the release, so where that comes later the acknowledge
still falls within four ``clk_core`` cycles. The acknowledge reaches the write
side within three ``clk_in`` edges and ``s_axis_tready`` rises at the next,
which is within 10 ``clk_in`` cycles plus 4 ``clk_core`` cycles of the later
release.

Minimum reset length. ``rst_core_n`` must reach every gated unit: the enable
logic forces every root-gate enable on while the reset is asserted, the enable
flop beside the gate takes one edge, the gate's latch opens in the low phase,
and two gated edges then apply the synchronous resets, which is four
``clk_core`` cycles after the asynchronous assertion of the reset synchronizer.
The reset synchronizer of ``rst_core_n`` in ``clk_in`` asserts at once and
holds the write side for two more ``clk_in`` edges after the release, so it
needs no length of its own. ``rst_in_n`` needs three ``clk_in`` cycles for its own synchronizer and three
``clk_core`` cycles for the crossing. A bank gate adds no cycle to this. Its
enable is ORed with the synchronizer's output, and its latch is transparent
while its root-gated clock is low, so it is open before the first root-gated
edge and the bank takes the same two gated edges as the rest of its unit. The
configuration banks below the free clock take the free edges. We specify 16
``clk_core`` and 8 ``clk_in`` cycles, whichever is longer, for both resets,
which is twice the longest of these needs.

ASAP7 has no scan flop with an asynchronous reset, so only the reset
synchronizers and the two port handshake registers (``s_axis_tready``,
``m_axis_tvalid``) are cleared asynchronously and stay off the scan chains.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is 1 by case analysis. Full scan uses eight chains, chain 7 for
``clk_in`` and chains 0 to 6 for ``clk_core``.

Clock gating
~~~~~~~~~~~~

Five root gates (``dnp_clock_gate``, an ICG cell with SE on ``scan_en``) sit
near the ``clk_core`` pin, one each for the window and filter, the shared
unit, the normals, the downsampler and the tile writers. The ingress, the
drain, the tile SRAMs and the enable logic stay on the free clock. The decoder
computes each enable one cycle ahead and a flop beside the gate registers it.
An enable rises two cycles before its unit's first access of a frame (for the
window, the first row write at the start of frame) or of a seed-table write,
and falls when the frame's last pair is written and the pipeline is idle.
A frame that is open at the ingress keeps every frame enable on, so a frame
whose first rows were written before the previous frame's last pair keeps its
clocks through a pause in its input.
While ``rst_core_n`` is asserted every enable is forced on.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Release 1.1 gated clocks only at the five root gates, so inside a frame every
register of a gated unit was clocked in every cycle, loaded or not. On the
release 1.1 layouts at TT with gate-level activity the standard cells drew
54.15 mW at full load at 9 taps (62.10 mW at 13), of which the flops took
29.5 mW (33.1 mW) and the clock tree 10.8 mW (11.8 mW). A pair issues once in
six cycles at 9 taps and once in five at 13, so most pipeline stages behind
the filter's taps hold a valid item in well under half of their cycles. From
release 1.2 the clocks of register banks that hold their value are gated, in
both grades, with every output and every cycle count unchanged. The power
report is the reason for this change after freeze. The run record of power by
register bank gives the figures and each bank's estimated saving.

A bank gets a gate of its own when it has a load condition, at least 8 flops
and a busy fraction well under one. Each gate is an explicit instance of
``dnp_clock_gate`` inside its unit, below the unit's root gate, so there are
two levels of gating. Synthesis infers none, because the kit's dont-use list
bars ICG cells and the grade may only tighten it. The gate's enable is the
bank's existing load condition, ORed with the unit's synchronous reset, and a
load is never moved by a cycle. The wrapper takes its drive from the bank's
size (``gate_drive`` in the package): ICGx2 up to 8 flops, ICGx3 up to 12 and
ICGx4 above, where the clock tree stage puts a buffer below the gate.

.. list-table::
   :header-rows: 1

   * - unit
     - gates (9 / 13 taps)
     - flops gated (9 / 13 taps)
     - banks and enables
   * - ``u_normals``
     - 48 / 46
     - 8,199 of 8,273 / 8,091 of 8,163
     - one gate a pipeline stage, enabled by the valid bit of the item that
       the stage takes (busy 0.44 / 0.53), and one a level for the held left
       vertex, enabled by its write
   * - ``u_window``
     - 10 / 10
     - 1,623 of 1,767
     - window registers on the issue, head and spare rows on their push and
       pop, row write and fill registers on their valid bits, and the read
       registers of the four row SRAMs on ``read_q``
   * - ``u_filter``
     - 25 / 27
     - 812 of 4,745 / 871 of 6,571
     - the normalization stages and the numerator delay line on their valid
       bits, the pair-position ring on its write, and the configuration
       copies while the filter is idle
   * - ``u_down``
     - 35 / 34
     - 1,433 of 1,526 / 1,381 of 1,473
     - every stage of both depth means, the row words, lanes and queues on
       their writes, and the read registers of the three level-row SRAMs
   * - ``u_tiles``
     - 4 / 4
     - 408 of 605
     - the write places on ``pair_valid``, and the read registers of the three
       tile SRAMs on ``read_q``, below the free clock
   * - ``u_ingress``
     - 10 / 10
     - 529 of 1,224
     - each configuration group on its write strobe, the decoder's group
       registers on their emit and the seed write registers, all below the
       free clock

The flop counts come from the synthesized netlists of both grades. In all,
132 gates (131 at 13 taps) clock 13,004 of 19,386 flops (12,903 of 21,181).

What is left on the free or root-gated clock, and why:

* Valid bits, counters, pointers, synchronizers, handshake and state-machine
  state, which load in nearly every cycle or have few flops.
* The shared unit, busy in 0.74 of its cycles at 9 taps and 0.90 at 13, and
  the seed table's read register, which loads in nearly every such cycle.
* The filter's tap stages, sum trees and accumulators (about 3,800 flops at
  9 taps and 5,700 at 13), busy in 0.995 of the frame's cycles at 9 taps and
  0.81 at 13.
* The window's input registers, whose load condition is true in 0.90 of the
  cycles while a group waits.
* Port registers: the FIFO storage, the drain's skid entries and the input
  and output registers. A gate delay of about 40 ps at SS would put them
  outside the 30 ps of port skew that sign-off allows around the mean
  arrival of their clock.

Three banks needed more than a plain valid bit. The filter's output fields
(``filt_depth``, ``filt_row``, ``filt_col``) are read by the downsampler
outside ``filt_valid``, so their gate stays open for one cycle after the last
pixel and clears them as before. The filter's configuration copies load while
the filter is idle, which covers every configuration write, because a header
waits for an idle datapath and the window's root gate opens three cycles
before a frame's first group. The tile writers' per-level frame sizes moved
from the free clock to the tile writers' root-gated clock, because they are
read only inside a frame. The normals' request operand (``nrq_x``) and its
output pair (``pair_data``, ``pair_level``) now hold their last value between
items; the shared unit masks the operand with ``nrq_valid`` and the tiles
write only on ``pair_valid``.

The ``rst_in_n`` abort ends a frame by flushing its remaining rows as
invalid pixels. These enter the window as ordinary groups and every stage
behind it as ordinary valid items, so every bank that the flush writes is
enabled by it. In ``shift`` every gate is open through SE on ``scan_en``.

The clock pin of every bank gate is fed by a net that reaches no flop or
macro, so every net into a gate is a trunk on M6 and M7, and the bank's leaves
start at the gate or at the buffer below it. Root gates are found by their
instance names and stay beside the ``clk_core`` pin. Bank gates are placed
beside the flops that they clock, and the floorplan check holds them there.
The clock slew limit of 60 ps applies at every pin of every gate.

Hold and clock-tree recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank gates of release 1.2 more than doubled the hold buffers and the
clock tree wire. Most of the repair served scan hops: the chains were stitched
by location, so neighbouring flops mostly sat below different gates, and a
hop between two gates has no logic while its clocks part 40 to 60 ps above
the flops. The normals' stage banks each spanned the whole normals area, so
their subtrees lay over one another. From release 1.4 the layout flow
rearranges scan and the normals' gates, and no load moves, so every output
and cycle count stays as in release 1.3. The hold report of the register
gating run record is the reason for this change after freeze, and the RTL is
unchanged.

* Scan by gate. After both placement passes, each clock root's flops are
  grouped by the gate (or port) that drives their clock pin. Within a group
  the chain runs a serpentine in upright strips, from the corner nearest to
  where the chain stands, and the groups follow a serpentine over the core
  by columns of the region grid below. The clk_core order is then cut into
  seven chains of equal flop count, and chain 7 keeps the ``clk_in`` flops.
  Placement does not run again with the scan nets: their jumps between gates
  once drew a configuration register away from its loads (-81.8 ps).
* Hops between gates. Wherever a chain passes to a flop on another gate or
  on the free clock, hold repair serves the hop, and no lockup latch is put
  in. The first recovery flows put a ``DLLx1`` latch on the launching flop's
  clock net at every change of gate, because such a hop's clocks part at or
  above a gate and took 1.4 hold buffers on average in release 1.3. Once
  the chains ran gate by gate and a region's gates stood side by side, a
  layout trial without the latches (9 taps) needed 72 more hold buffers in
  all for the 448 latches it left out, while the latches drew 0.17 mW and
  their clock pins 290 more tree cells: a latch pays nowhere, so the rule is
  a hold buffer from repair at every change. The stitch keeps
  the latch as a setting (``scan_lockup_latches``), and the floorplan and
  scan check holds each hop to the setting's count of latches. Hops within
  one gate keep plain wires.
* Normals regions. One grid of regions over the core, 30 um or less on a
  side (9 columns by 6 rows), serves every normals stage. After placement a
  stage gate keeps the flops of the region that holds most of them, and each
  other region that holds at least eight of its flops gets a copy of the
  gate on the same clock, enable and test pin, sized by the package rule for
  its flop count. The flops of a region with fewer join the gate of the
  nearest region that has one, counted in regions across and up, because a
  copy's clock pin and the tree above it toggle in every cycle of the root
  gate: in a layout trial at 9 taps, copies for every region drew 0.53 mW
  more in the copies and the tree than copies for regions of eight flops or
  more, which needed no more hold buffers (run record, section Power
  attack).
  A region's gates stand side by side, four to a row, at the centroid of
  their flops, so that the tree can feed them from one buffer. The
  equivalence check of the placed netlist first folds each copy back into
  its stage gate, after checking that the copy's clock, enable and test pin
  reach the gate's own through buffers and inverter pairs, because the
  prover finds no partner for the registers below a copy. Sign-off's
  equivalence and RTL checks compare the final netlist with the copies.
  A 20 um grid was tried and gave no less wire and a later tree (see the run
  record).
* Delay-line hops. A hop from stage k to stage k+1 still crosses two gates.
  A trial on one stage pair of release 1.3's placement (stages 4 and 5, 9
  taps) tried a gate that drives a small copy with no buffer below it, and
  one gate for both stages on the OR of their load conditions. Both took the
  region's hops out of repair. Across the whole normals the first gave no fewer
  hold buffers and, with up to 16 flops on one gate output, a clock slew of
  107 ps after routing, and its bank clock power was 0.5% above the pair's
  own; the second needs an RTL change and clocks the region's flops at up to
  0.603 pulses a cycle against 0.437, for up to 11% more bank clock power.
  Neither went into the flow, and these hops stay in repair.
* Power recovery. After the tree stage's setup repair, paths with slack to
  spare give it up for smaller cells and slower thresholds, keeping 15 ps of
  setup slack in hand at SS for the routed wires; the tree cells stay as
  built.
* Tree cells. From release 1.4.1 the tree is built of LVT buffers, its root
  and the SRAM taps included. The tree builder balances the free flops and
  root gates against the branches behind two gates, and with the RVT buffers
  that it had picked, the free branches took chains of single-load buffers
  that toggle while the block is idle. In the layout trials the LVT tree was
  60 to 80 ps faster, the free tree drew 14 to 21% less in the idle window,
  and the tree's leakage rose by about 0.02 mW at TT. Building the tree
  without that balance gave 445 ps of skew and was dropped (run record,
  section Tree attack).
* Tree drivers. The tree stage sizes every tree driver, buffers and the tree
  builder's inverters alike, until each net is under 45 ps on placement
  estimates. A net whose driver is already the largest cell of its family is
  split into two by location, the new driver beside the old one, and the
  driver of the net above is grown to take the second load. Where that net
  cannot be brought under aim, because a clock gate or a largest cell drives
  it, the split is taken back.
* Enables. Every normals enable now drives its gate's copies across the
  normals area and is timed to each of them in both modes. Some stage
  enables lose more than half of their release 1.3 slack (see the run
  record). The plan's cure, a copy of the enable's source flop per group of
  copies, would put registers into the final netlist that the synthesized
  netlist does not hold, which sign-off's equivalence check compares register
  by register, and it was not made.

The hold margin stays 10 ps, and the derates, uncertainties, period and
outline are unchanged. The floorplan and scan check follows each chain
through any latches and faults a change of gate whose latch count differs
from the stitch's setting (none in the released flow), and holds every
normals gate and its flops within their region, with the flops of a region
that has no gate of their stage, fewer than eight, on another gate. The trunk, clock slew and four-state checks find the copies and
latches by their cells.

Floorplan
---------

The die is a rectangle 1.4 times as wide as tall, with data flowing west to
east. The outline was derived once, at RTL freeze, and is now fixed as numbers
in the floorplan settings, so that a later netlist cannot move it. The frozen
netlist's cells (13,191 um2, flops counted at their scan masters' size) and
the macros' 8,788 um2 give 41,470 um2 of core at 53% utilization. At 1.4:1
that is 172.1 um tall, rounded to 637 rows of 0.270 um (171.990 um), and 1.4
times that wide, rounded to 4,459 sites of 0.054 um (240.786 um). A margin of
2.16 um (eight rows) on every side gives a die of 245.106 x 176.310 um, or
43,215 um2, which the specification now holds as a limit. The netlist after
the rate change fills the same core to 53.1%. The first synthesis at 13 taps
had needed a core of 274.8 x 196.3 um.

* North-west: the ingress, beside the ``s_axis`` pins, which sit on the west
  edge above the filter-row macros.
* West: the four filter-row macros as two facing columns of two, pins into a
  20 um channel that holds the window registers and the first tap stages. The
  west column stands flush with the core edge, so no logic can settle behind
  it. The rest of the filter lies just east of them.
* Centre: the shared unit with ``u_seed`` in its middle.
* North edge, east of the seed: the three level-row macros, level 0 and level
  1 facing each other across a channel and level 2 facing the channel behind
  level 1.
* South-east: the three tile macros, tiles 0 and 1 facing the writers'
  channel and tile 2 facing a 20 um strip along the east edge that holds the
  drain and the output registers.
* South: ``clk_core`` near the middle of the south edge with the root gates
  and their enable flops just north of it, ``clk_in`` below the ingress,
  resets and scan pins beside them.

Every macro has a 2 um halo and a 20 um channel in front of its pin edge,
enough for the 64 to 128 wires of a macro and two hold buffers an input.
Signals use M1 to M7. Clock trunks (every clock net above the last level to
flops and macros) use M6 and M7 only, leaf nets M2 to M5. The power grid has
M1 and M2 followpins, M5 and M6 straps over cells and macros, sparse M7 straps
that carry the vias between M6 and M8, and an M8 and M9 mesh with the block's
supply pins on M9.

Timing plan
-----------

At SS the clk_core stage budget is the period less uncertainty, the scan
flop's clock-to-output and setup, and clock OCV: 943 - 28 - 119 - 32 - about
40 leaves about 725 ps of logic and wire. Every multiply of 8 x 8 or wider
registers its partial-product sum before the final adder, carry-save trees are
cut every two levels with the final adder in its own stage, and the 64-bit
leading-zero count and shift take two stages.

Port budgets count from the mean clock arrival at the port registers, so tree
insertion cancels. On the output stream 943 - 470 - 28 = 445 ps cover the
register's offset from the mean (at most 30 ps), its clock-to-output and one
buffer, and on ``m_axis_tready`` 943 - 380 - 28 = 535 ps cover a mux level in
front of the skid registers. The input stream has 1,666 - 750 - 28 = 888 ps
into the FIFO's write registers.

SRAM inputs need 50 ps of hold, more than a flop's clock-to-output at FF, so
each macro clock pin is taken off the leaf level and driven earlier than the
registers that feed it. Its read data has over 600 ps of setup slack to spare.

Clock pins must stay under 60 ps at SS. The tree builder aims at 50 ps with
at most 32 sinks a leaf, so that every leaf driver can still grow. Once the
SRAM taps hang on the tree, every tree net is sized to 45 ps on placement
estimates, and again on global routes, because a leaf that bends round a
macro reads far above its estimate. The 15 ps left under the limit cover the
gap between the estimates and the extraction. Hold at FF is repaired with the fast
corner's clock aging (3% more late derate on clock cells) in force, as
sign-off reads it.

The grade adds to the kit's dont-use list every cell that cannot drive one
copy of its own input within 90 ps at SS (FAx1 in each Vt), so arithmetic
maps to XOR and majority cells. SLVT is used only where timing needs it, at
most 35% of cells.

RTL freeze
----------

The RTL was first frozen at commit ``8b087ad``, after the last changes that
the first whole sign-off runs called for (the normals rework, the level-row
lane writes that the mutant check's synthesis reading exposed, and the output
TDEST and TLAST that the four-state check found unknown after reset). After
the freeze, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message, and is made as an ECO (a script on the
routed database, with any RTL or test change as a patch in ``eco/``), so that
make still rebuilds the frozen database.

The frame-change rules in `Rate and schedule`_ are the one exception. They
were made in the RTL itself, because the workload run missed the rate goal of
3,000 cycles per kilopixel (3,014 measured), and changed ``dnp_window`` and
``dnp_tiles`` to bring the run to 2,997. Their review (Plan review, section
"Review of the frame-change rules") found that the 9-bit tile room count
wrapped when the charge took it below zero, and the signed count changed
``dnp_tiles`` again. The freeze therefore moved to commit ``d61be30``, which
holds both changes, and the make flow builds that design. The runs in
``runs/`` from ``final_5`` on, the signed-off ``final_6`` among them, are
built from the frame-change RTL without the signed count, and ``final_7`` on
is built from ``d61be30``.

Three changes for the 13-tap grade are the other exceptions, all made in the
RTL itself. The schedule rule for frames narrower than 192 pixels (`Rate
and schedule`_) followed from the review's finding that 4-cycle rows at every
width miss 2,500 cycles per kilopixel up to 176 pixels wide. The drain's third
skid entry at 13 taps (`13-tap speed grade`_) followed from its finding on
frame changes with a partial last tile. Both were reviewed (Plan review,
section "Review of the 13-tap speed grade"). The tile ring (`Tile ring`_)
followed from the rate misses of the long regression at 13 taps that the
third entry left, and was reviewed as a plan (Plan review, section "Review
of the ring-addressed tile buffers"). At 9 taps none of them changes the
logic. The synthesized 9-tap netlist with the first two was byte-identical
to that of ``d61be30``, and with the ring it is byte-identical to release
1.2's, so the released block's layout is rebuilt unchanged each time.

13-tap speed grade
------------------

The 13-tap grade is the same design with ``FILTER_TAPS`` set to 13. A pair
takes a 5-cycle period, or 4 cycles on rows 4\ *k* + 2 of frames at least 192
pixels wide, and the grade meets the requirement of one base pixel every 2.5
cycles at every legal width. Its clocks, modes, ports, macros, pin sides and
grade are those of ``keila_dnp``.

The sign-off bench cannot set a parameter, so make writes a copy of the top
whose ``FILTER_TAPS`` default is 13 into ``build/keila_dnp_13taps/rtl`` with
a file list beside it. Every step of the level reads that copy: synthesis,
the flow, equivalence, the bench, gate-level simulation, coverage, mutants,
power activity and the own checks. The level has its own design description
(``designs/keila_dnp_13taps.json``), sign-off configuration, build folder,
sign-off log and statuses, and ``make LEVEL=keila_dnp_13taps`` selects it.

Outline
~~~~~~~

The outline was derived once from the first 13-tap netlist by the rule of
`Floorplan`_ and is fixed as numbers in the flow's settings. The netlist has
82,111 cells, 14,574 um2 with flops counted at their scan masters' size, and
with the macros' 8,788 um2 it needs 44,079 um2 of core at 53% utilization. At
1.4:1 that is 177.44 um tall, rounded to 657 rows (177.390 um), and 1.4 times
that wide, 4,599 sites (248.346 um). The eight-row margin gives a die of
252.666 x 181.710 um, or 45,912 um2, under the 46,700 um2 that the
specification allows the grade.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The same script places the macros and pins by query on the larger core, so
the arrangement of `Floorplan`_ holds with the same halos, channels and pin
sides. Three settings differ, each set after a miss of the grade, and none
moves the 9-tap layout.

* The core reset synchronizer is locked in the row below the seed macro's
  halo, at the core's centre. At placement the placer had left it in the
  north-west, and its synchronous-reset tree reached the drain in the east
  strip 67 ps late. From the centre the tree reaches every corner.
* The M8 strap pairs start 1.0 um above the core edge instead of 2.0 um. On
  the taller core the last ``VDD`` strap otherwise lies 21.6 um below the
  north edge, where the level-row macros draw their current, and the static
  drop on ``VDD`` read 2.46% against 1.81% with the strap moved.
* The seed table faces east. The larger filter fills more of the west half,
  and the placer puts the seed table's read registers east of the macro
  whichever way it faces, so its address, control and read pins face them.
  Its write data, which carries configuration from the ingress between
  frames, arrives from the west.

Drain
~~~~~

At 13 taps the drain has a third output skid entry, so it reads a tile at
one pair a cycle. With two entries it read about 0.6 pairs a cycle, and a
frame whose last level-0 tile is partial held the next frame's first pair
for up to 57 cycles behind a level-1 tile (2,531.8 cycles per kilopixel at
144 x 12). With three the hold cost one period per frame change, and
frames narrower than 192 pixels with a partial last tile still read up to
2,502.9. The tile ring below removes that period. At 9 taps the drain keeps
two entries.

Tile ring
~~~~~~~~~

At 13 taps each tile buffer is a ring of 256 places. A tile takes 128
consecutive places, or as many as its pairs for a frame's last tile, and
starts where the previous tile of its level ended, modulo 256. A partial
tile therefore takes only the places of its pairs, and nothing is charged
at the frame's last reservation.

* Writers. Each level's write place steps by one on every pair, across
  tile and frame ends. Each level counts the pairs of its open tile. The
  count marks the 128th pair, gives the tile's last index to the drain's
  queue, and returns to zero at a tile end, which is the 128th pair or the
  level's last pair of the frame.
* Room. The free count of a level is 256 less its reserved and undrained
  places. It drops on each reservation and rises by one on each accepted
  read, the last pair of a tile included, so it stays within 0 to 256. The
  credits keep their rules (two places at level 0, one at levels 1 and 2).
* Reads. The drain keeps a read place for each level and a current place
  for the tile being read, which drives the tile macros' address pins from a
  register as the half and index did. A tile that follows one of its own
  level at once starts past the read in flight.
* Queue. The buffers in halves held at most two tiles a level, and the
  queue had eight entries for six. A ring can hold short last tiles of two
  frames, so the queue has sixteen entries at 13 taps. An assertion holds
  the queue to sixteen.
* Idle. Between frames the write places stand anywhere in the rings, so the
  tile buffers are idle when the three open-tile counts and the three
  reservation counts are zero.

With the output always ready, the ring's free count is never below the
halves' count, so an issue moves only where release 1.2 waited. Each
level's pairs, tile boundaries and ``m_axis_tlast`` are unchanged, and
tiles of different levels still leave in completion order. Assertions in
``dnp_tiles`` hold the free count within 0 to 256, fail a write to a place
that the drain has not read, a read of a tile that is not complete and a
read out of ring order, and each is seen to fail on a planted fault
(``make -f mk/tb.mk ring-probes``).

The 9-tap grade keeps the buffers in halves. It meets 3,000 cycles per
kilopixel at every format of the long regression with its 6-cycle period,
where the drain has time to return places, so the ring would gain it
nothing, and with ``RING`` off its synthesized netlist is byte-identical to
release 1.2's, so its layout and views stand. The ring's registers sit in
generate blocks, because synthesis keeps every register, and the assertion
counters are left out of synthesis.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grade draws 62.1 mW of standard-cell power at full load on gate-level
activity, against 54.1 mW at 9 taps, and its static drop reads 1.81% on
``VDD`` and 1.65% on ``VSS`` (release 1.1 run), so the chip's share of the
2.5% differs between the grades. The integration notes give both.
