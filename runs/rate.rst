Workload rate at frame changes
==============================

The workload run measured 3,014 cycles per kilopixel against the rate goal of
3,000, while the schedule model gave 3,000. The verification notes had put the
difference at an idle period at each row change. We traced the issue schedule
in a scratch build (a module bound into the window that prints the first and
last pair of each row and every empty period with the state that held it back)
and found no loss at row changes. Every row of a frame starts one period (6
cycles) after the last pair of the row before. All the loss is at the two
frame changes inside the measured window.

Cause
-----

The first pair of frames 2 and 3 issued 234 cycles after the last pair of the
frame before, instead of 6. Two frame changes at 228 extra cycles each give
98,760 cycles for two frames against 98,304, which is the 3,014 measured.
Window clock cycles at the first frame change:

======== ===================================================================
cycle    event
======== ===================================================================
49,432   last pair of frame 1 (row 63); the window is loading frame 2 row 0
         group 17
49,438   first of 38 empty periods: no head group, level-0 and level-1
         credit low
49,516   credit back (the last pair of frame 1 has been written)
49,660   last empty period; frame 2 row 2 group 0 is being accepted
49,666   first pair of frame 2
======== ===================================================================

Two things held the new frame back.

* The window read the two flush rows under a frame (input rows H and H + 1)
  through its group queue, at the issue pace, and the next frame's rows 0 and
  1 followed them on the group interface. Those 128 groups only fill the row
  memories, but each takes a read and a write cycle, so they entered at one
  group every two cycles only after the old frame's last issue had begun.
  This caused all 38 empty periods.
* The tile credits blocked any reservation of a new frame's pairs at a level
  until that level's last pair of the old frame was written, so that the
  charge for a partial last tile always found free places. That took 84
  cycles after the last issue, and showed as 13 of the empty periods with the
  level-0 credit low.

Fix
---

* The window drops flush groups as they arrive and reads the flush rows from
  its row memories itself, at the issue pace. Row 0 group *g* of the next
  frame is accepted once flush row H group *g* has been read, and row 1 group
  *g* once flush row H + 1 group *g* has, since they overwrite rows H - 4 and
  H - 3. Flush groups are never written, and row H reads as 0 in the window.
  The next frame's rows 0 and 1 thus load during the old frame's last two
  rows.
* The tile credits charge the unused places of a frame's last tile at the
  frame's last reservation at that level, from a count of reservations
  within the tile. The writer skips the same places as before, and the
  drain's read of the tile's last pair still returns them. The block of
  reservations is gone.

With the window change alone the frame change took 84 cycles and the run read
3,003. With both, the first pair of a frame follows the last pair of the frame
before by one period. The schedule model already assumed this, and now prints
the frame gap as a column.

Results
-------

Issue span is the window clock cycles from the last pair of frame 1 to the last
pair of frame 3. The figure is the testbench's, timed at the output.

=========================== ======== ============ ============= ===========
RTL                         taps     frame gap    issue span    figure
=========================== ======== ============ ============= ===========
before                      9        234          98,760        3,014
window change only          9        84           98,460        3,003
both changes                9        6            98,304        2,997
before                      13       240          81,206        2,478
both changes                13       5            80,736        2,463
=========================== ======== ============ ============= ===========

The model gives 98,304 cycles (3,000) at 9 taps and 80,736 (2,464) at 13,
equal to the issue span after the fix. The figure reads 83 cycles short of
the issue span at 9 taps because the drain of frame 1's last level-0 tile
shares the tile memory with the next frame's writes, and takes 254 cycles
against 171 for frame 3's, which has no frame behind it.

We synthesized the RTL before and after the change with the flow's synthesis
script and grade, into a folder of its own:

=========================== ========= ========== =========== ========== ==========
RTL                         cells     registers  area um2    window     tiles
=========================== ========= ========== =========== ========== ==========
before                      74,015    19,376     20,378      6,315      2,268
after                       74,104    19,383     20,406      6,354      2,337
=========================== ========= ========== =========== ========== ==========

The change costs 89 cells. The worst synthesis slack moved from -116 ps in
the filter's taps to -40 ps in the normals, neither of which changed. The
window and the tiles are not among the 20 worst paths after the change.

Checks
------

* The nine testbench runs pass at 9 taps on the unchanged testbench.
* The nine runs also pass with a scratch copy of the top whose
  ``FILTER_TAPS`` default is 13, since the sign-off bench check allows no
  parameter override. No unit testbench of the 13-tap schedule exists in
  the repository, so this is the only 13-tap check that was run.
* Sign-off with the lock, design, bench, coverage and mutant checks:
  bench 2,997, line coverage 99.7% and branch coverage 98.4%, mutants 28 of
  30 caught (as before) and control mutants 19 of 20 (18 of 20 before). Two
  mutants fell in the new flush logic of the window, and both were caught.
* Scratch copies with one fault each fail as they should. Accepting rows 0
  and 1 without waiting for the flush reads fails the workload and ``basic``
  runs on tile signatures, and reading row H from the memory also fails
  ``borders``. A
  charge of zero fails ``basic`` and ``borders`` on the tile credit range
  assertion (the workload's tiles are all full, so it passes). Letting the
  next frame's row 2 pass the flush reads fires the new window assertion on
  accepted centre rows, and a flush left active after reset fires the one on
  open frames.
* The four-state simulator passes ``basic``, ``workload`` (2,997) and
  ``reset_both``, the last also from a random start state.

Not run: layout and equivalence. The routed database and the sign-off runs
in this folder predate the change.
