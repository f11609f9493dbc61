keila-dnp verification
======================

keila-dnp is checked at its ports by one self-checking testbench,
``tb/keila_dnp_tb.sv``, against a bit-exact reference model written from the
interface specification. The model turns each run's input stream into the
expected output of every pyramid level. The bench drives the stream, sorts the
output beats by ``m_axis_tdest`` and compares each level's sequence with the
model's, while it checks the AXI4-Stream and reset rules in every cycle. The
RTL is never read for expected values. Where the RTL and the specification
disagree, the specification is taken as right.

Reference model
---------------

The model is plain Python with NumPy.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/dnp.py``
     - configuration packets and registers, the stream decoder (framing,
       discard rules, frames ended by SOF or header, resets), bilateral
       filter, reciprocal and rsqrt, pyramid levels, vertices, normals,
       output word and tiles
   * - ``model/seed_table.py``
     - the seed table of the specification, in exact rational arithmetic
   * - ``model/schedule.py``
     - issue schedule and rate for ``FILTER_TAPS`` 9 to 13
   * - ``model/stream.py``
     - run builder, synthetic depth generator, command and entry encoding
   * - ``model/make_cases.py``
     - the nine runs, written to ``tests/cases``
   * - ``model/check_model.py``
     - bounds on the model's own arithmetic against floating point

``make model`` runs the arithmetic check and prints the rate table. The check
holds the reciprocal and rsqrt within 2\ :sup:`-12` relative error over every
weight sum and over the range of squared normal lengths, a filtered plane
within 1 mm, and unit normals within 8 counts of 16,384. It was seen to fail
(reciprocal error 1.0e-2) with one bit flipped in seed entry 40.

A frame is evaluated when it closes or is ended. Its configuration is the one
in force at its SOF, because a header waits for idle. Where a reset leaves the
fate of some input beats open (beats still in the FIFO may be dropped or
taken), the model marks those pixels unknown and spreads the mark through the
5x5 window, the 2x2 averages and the normals' left and upper neighbours. A
pair that depends on an unknown pixel is checked only for its column, row and
zero bits.

Test cases
----------

``make cases`` writes four files a run into ``tests/cases``, each opening
with a line that names the generator. ``RUN_in.hex`` holds the commands of
the input driver, one 96-bit word a line.

.. list-table::
   :header-rows: 1

   * - op (bits 95:88)
     - command
     - fields
   * - 01
     - beat
     - bit 66 TLAST, 65:64 TUSER, 63:0 TDATA
   * - 02
     - idle
     - 31:0 ``clk_in`` cycles with TVALID low
   * - 03
     - wait
     - until the entries 20:0, 41:21 and 62:42 of levels 0, 1 and 2 are done
   * - 04
     - reset
     - 1:0 which (1 core, 2 input, 3 both), 2 wait for the release, 31:8 delay
       in ps, 63:32 length in ps (0 for the minimum); 87:72 are for the model
   * - 05
     - sink
     - 3:0 mode (ready, random, low, trigger), 12:4 probability of TREADY in
       256ths, 17:16 level, 39:20 pairs, 63:40 cycles
   * - 06
     - gaps
     - 8:0 probability in 256ths that a beat is offered in a cycle
   * - 07
     - generated frame
     - 10:0 width, 21:11 height, 25:22 pattern, 63:32 LFSR seed
   * - 0F
     - end
     -

``RUN_l0.hex`` to ``RUN_l2.hex`` hold the expected entries of each level, one
136-bit word a line: bits 135:132 kind, 130 last pair of the level in its
frame, 128 TLAST, 127:0 the pair. The kinds are an exact pair, a pair with an
unknown value, a tile signature (length in 72:64, signature in 63:0), a core
reset marker and the end of the list.

Large frames are generated inside the bench by a 32-bit Galois LFSR (mask
``0x80200003``), one step a pixel in raster order, which the model repeats.
Their tiles are compared by a 64-bit signature: for each pair the running
value is rotated left by 7, XORed with bits 63:0 and added to bits 127:64
XOR ``0x9E3779B97F4A7C15``. A signature tile still checks every bit of its
pairs and its TLAST, but a failure names only the tile. Exact lists are kept
for the small frames behind each review finding, so that a failure names the
pair. The committed cases take about 1 MB.

Testbench checks
----------------

Every run makes these checks in every cycle from the end of the first reset.

* Each level's pairs equal the model's in order, with nothing missing and
  nothing extra. The run goes on for 500 ``clk_core`` cycles after the last
  expected pair, and no beat may arrive in them.
* TLAST falls on every 128th pair of a level and on the last pair of the
  level in each frame, and nowhere else.
* A tile of one level is never interleaved with a beat of another. Tiles of
  different levels may come in any order.
* ``m_axis_tdest`` is 0, 1 or 2.
* While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the beat stays
  as it is until taken.
* ``m_axis_tvalid`` is low 10 ps after ``rst_core_n`` falls and at every
  ``clk_core`` edge while the reset is low or has been low since the previous
  edge.
* ``s_axis_tready`` is low 10 ps after ``rst_in_n`` falls, at every ``clk_in``
  edge while ``rst_in_n`` is low or has been low since the previous edge, and
  from the fourth ``clk_in`` edge after ``rst_core_n`` falls until the first
  edge after it rises.
* No control output is unknown, and no bit of a valid output beat. This only
  bites in the four-state simulator.
* A watchdog ends the run with BENCH FAIL when neither stream has moved for
  40,000 ``clk_core`` cycles, and after more than twelve errors.

A core reset loses the pairs that were not yet sent. When the bench asserts
``rst_core_n`` it moves every level to the entry after the next core reset
marker, so the pairs sent before the reset are checked as a prefix and the
rest of that output is not expected.

Resets are held for the specification's minimum length, 16 ``clk_core`` or
8 ``clk_in`` cycles, whichever is longer. That is 15.088 ns at 943 ps. The
bench asserts them at a set delay from a transfer and, unless the command
says otherwise, offers the next beat at the instant of the release, so that
the first cycle after each reset sees an access.

The bench changes ``s_axis`` on falling edges of ``clk_in`` and reads the
outcome of each rising edge from a sampling block, to avoid races with the
design on the rising edge. ``+period_ns`` sets ``clk_core``; ``clk_in`` is
fixed at 1.666 ns. ``+seed`` seeds the input gaps and the random TREADY.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - stimulus and checks
     - covers
   * - ``workload``
     - full configuration, three back-to-back 256 x 64 frames, input always
       offered, output always ready; tile signatures. Prints the rate and the
       power windows.
     - Rate, finding 6
   * - ``basic``
     - one 64 x 8 frame and one straight behind it, a weights packet behind a
       frame then a frame, a frame after 1 µs idle (every clock gate has
       closed), a new format and intrinsics; exact
     - findings 1 and 2, Configuration, Output order
   * - ``borders``
     - all-invalid depth, zero spatial weights, zero range kernel, zero
       centre weight, saturated weights, depths of 65,535 with clamped rays
       and vertices, random depths with clamped differences, early and late
       TLAST, stray beats after a frame, three tables of large weights with
       mixed bit patterns over a kernel of all byte values on noise frames,
       seven illegal formats, unknown targets, long and short packets, a
       second seed table and a short seed packet, a 64 x 136 frame (rows past
       128, a partial last tile at level 2)
     - Frames, Processing, Configuration, Seed table
   * - ``backpressure``
     - TREADY low for 2,500 cycles under three queued frames, random TREADY
       at 25% and 78%, TREADY low for 1,000 cycles from the start of the
       last row's output (the deferred level-2 normals), then a packet; the
       same on level 2 and level 1; a 1,024 x 8 frame (the widest) at 50%
       random TREADY with 1,500 cycles low in its last row; three 80 x 12
       frames (partial last tiles) under 1,500 cycles low, and 1,000 cycles
       low from 71 pairs into level-0 tile 5 of the first, which takes the
       level-0 room count below zero at its last reservation
     - Output order (back-pressure), findings 1, 5, 24 and 27
   * - ``gaps``
     - random input gaps, a beat offered in 5% to 55% of the cycles, on
       widths 64, 80, 96, 112, 128 and 208. The second 64 x 8 frame follows
       the first at once with its SOF and rows 0 and 1 at full rate, then the
       input stops for 600 ``clk_in`` cycles while the first frame ends;
       exact for these two frames
     - findings 5, 7 and 25
   * - ``inframe``
     - SOF in mid-row, header at a row boundary, SOF right behind an SOF,
       header one beat before the end of a frame, SOF in the first row;
       exact, with the ended frames' remaining rows invalid. A plain pixel
       beat that ends a range-kernel packet after two of its four words, an
       SOF that ends an intrinsics packet after one word, and five payload
       beats inside that frame (in mid-row and at a row boundary, three with
       TLAST), each followed by a frame that shows which words were written
     - finding 8, Input beats, Frames
   * - ``reset_core``
     - core reset in mid-frame while the input keeps streaming, a frame
       before the format is reloaded (dropped), core reset in a seed packet
       that changes 40 words (kept) followed by payload beats that look like
       headers (dropped), core reset with
       pairs held by a stopped output, core reset with a header waiting
       behind a frame
     - Resets, finding 9, finding 3 (from a random start in four states)
   * - ``reset_in``
     - input reset in mid-frame at six delays from 0 to 2.6 ns after a
       transfer, input reset inside range-kernel and seed packets that
       repeat the loaded values, input reset with pairs held by a stopped
       output (kept)
     - Resets, finding 9
   * - ``reset_both``
     - both resets in mid-frame followed at once by a header, both while the
       input keeps streaming, both in a seed packet followed by a full load
     - Resets, finding 9

The slot assertion of findings 5 and 7 sits in the RTL. Any run in which two
shared-unit requests meet fails through it when assertions are compiled in.
``make sim`` builds with ``--assert`` and the four-state simulator always
evaluates them. The sign-off Verilator build leaves them out, so there a
collision shows only as a wrong pair.

Rate
----

``model/schedule.py`` replays the plan's issue rules over three back-to-back
256 x 64 frames and gives the rate from the end of frame 1 to the end of
frame 3. The rules are periods of 5 and 4 at 13 taps and 6 below, a pause of
``switch_gap`` cycles after the last pair of a period before the first pair of
another, deferred level-2 normals in slot 2 of even rows once the level-1
requests of the odd row have passed, and the first pair of a frame one period
after the last pair of the frame before.

.. list-table::
   :header-rows: 1

   * - ``FILTER_TAPS``
     - periods
     - switch gap
     - cycles a frame
     - cycles per kilopixel
   * - 9 to 12
     - 6
     - 53
     - 49,152
     - 3,000
   * - 13
     - 5 and 4
     - 50
     - 40,368
     - 2,464

The workload run measures 2,997 cycles per kilopixel at 9 taps and 2,463 at
13 taps (``make sim-all-13``), against 3,000 and 2,464 from the model. The
bench times the output. Frame 1's last level-0 tile drains while the next
frame's pairs are written into the same tile memory, so it leaves later than
frame 3's last tile, which has no frame behind it, and the measured span is
slightly shorter than the issue span.

The RTL before the frame-change rules of the plan read 3,014 and 2,478. The
loss was at the two frame changes inside the measured window, 228 cycles each
at 9 taps and 235 at 13, and not at row changes. The window loaded the next
frame's rows 0 and 1 only after the two flush rows, and the tile credits held
the new frame back until the old frame's last pair was written. Now the first
pair of a frame follows the last pair of the frame before by one period.

At 64 pixels a row the 4-cycle row costs more in its two switch pauses (91
cycles) than it saves (32), so narrow frames run at 2,730 in the model.

13-tap runs
-----------

The block is built with 9 taps, where every pair takes six cycles and the
period never changes. The 4- and 5-cycle periods, the switch pause and the
13-tap request offsets are simulated by ``make sim-all-13``. It builds the
same bench in ``build/tb13`` from a copy of the top whose ``FILTER_TAPS``
default is 13, and fails if the copy does not carry that default. The nine
runs then run four at a time with the RTL assertions compiled in. The
expected pairs do not depend on the tap count.

The bench cannot set the tap count itself. The sign-off design check fails
on a parameter override in the bench (a trial gave "1 overrides of the
design's parameters"), and the netlists have no such parameter. The sign-off
checks therefore never run 13 taps.

The target passes when every run ends on BENCH PASS and the workload reads
within 1% of the model's 13-tap rate. It is part of ``make ci`` and takes
about 80 s with its build on four threads (78 s on a loaded machine).

.. list-table::
   :header-rows: 1

   * - run
     - cycles at 13 taps
     - cycles at 9 taps
   * - ``workload``
     - 129,704
     - 156,132
   * - ``basic``
     - 13,534
     - 15,020
   * - ``borders``
     - 50,811
     - 55,576
   * - ``backpressure``
     - 58,157
     - 62,118
   * - ``gaps``
     - 31,622
     - 33,282
   * - ``inframe``
     - 16,402
     - 17,878
   * - ``reset_core``
     - 12,739
     - 13,551
   * - ``reset_in``
     - 16,133
     - 17,397
   * - ``reset_both``
     - 7,042
     - 7,491

We checked that the runs catch a schedule fault that acts only at 13 taps.
In a scratch copy of the RTL the switch pause of ``dnp_schedule`` was one
cycle short (``SWITCH_GAP`` set to ``switch_gap(FILTER_TAPS) - 1``, so the
schedule's own pause assertion moved with it). All nine runs failed on the
shared unit's slot assertion, which fires when two requests meet in one
cycle, the earliest in ``basic`` at 1.39 µs. At 9 taps both periods are six
cycles and the constant has no effect after reset.
A pause 20 cycles too long keeps every request apart, so all nine runs
passed. The workload read 2,502 cycles per kilopixel, 1.5% over the model, and
the rate check failed the target.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``make model``
     - arithmetic check and rate table
   * - ``make cases``
     - writes ``tests/cases`` again
   * - ``make sim RUN=name``
     - one Verilator run, log in ``build/tb/name.log``
   * - ``make sim-all``
     - the nine runs
   * - ``make sim-13 RUN=name``
     - one run at 13 taps, log in ``build/tb13/name.log``
   * - ``make sim-all-13``
     - the nine runs at 13 taps and the rate check
   * - ``make sim-four-state RUN=name``
     - the same run in four states (``FOUR_STATE_START=random`` for a random
       start); the target lives with the other tool files in ``tools/``

Results
-------

All nine runs pass on the current RTL in Verilator (``make sim-all``) and in
the sign-off ``bench`` check (with the lock, design, coverage and mutant
checks, ``-j 4``), and both give the cycles below, which are ``clk_core``
cycles at a rate of 2,997. The times are wall-clock seconds on the shared
build machine, of one sign-off ``bench`` check and of the four-state
simulator on four threads. They were measured on the RTL before the
frame-change rules (rate 3,014, about 0.3% more cycles) and were not
measured again by run. The cycles of ``backpressure`` and ``gaps`` are from
the cases of the frame-change review, and their times from the cases before.
In the sign-off check on the RTL with the signed room count the runs took
53 s together, with a load average of about 10 on the machine. The four-state
runs were not repeated on the current RTL.

.. list-table::
   :header-rows: 1

   * - run
     - pairs (levels 0/1/2)
     - cycles
     - sign-off (s)
     - four-state (s)
   * - ``workload``
     - 49,152 / 12,288 / 3,072
     - 156,132
     - 15.3
     - 2.4
   * - ``basic``
     - 4,096 / 1,024 / 256
     - 15,020
     - 1.7
     - 0.8
   * - ``borders``
     - 16,384 / 4,096 / 1,024
     - 55,576
     - 5.8
     - 1.3
   * - ``backpressure``
     - 15,680 / 3,920 / 980
     - 62,118
     - 6.2
     - 1.2
   * - ``gaps``
     - 6,016 / 1,504 / 376
     - 33,282
     - 3.5
     - 1.0
   * - ``inframe``
     - 5,120 / 1,280 / 320
     - 17,878
     - 2.7
     - 0.7
   * - ``reset_core``
     - 3,584 / 896 / 224 (part lost to resets)
     - 13,551
     - 1.3
     - 0.6
   * - ``reset_in``
     - 4,608 / 1,152 / 288
     - 17,397
     - 1.9
     - 0.8
   * - ``reset_both``
     - 2,560 / 640 / 160 (part lost to resets)
     - 7,491
     - 1.0
     - 0.6

Bench time
----------

The sign-off command asks that all runs together stay under 40 s, because
gate-level simulation and the mutant check repeat them. With the cases of the
RTL freeze they took 49 to 57 s in the sign-off build. We shortened every run
but the workload, whose three 256 x 64 frames define the rate and whose 7 µs
after the last pair hold the idle power window.

* The widest frame (1,024 x 8) runs once, in ``backpressure`` under random
  TREADY with a stop in its last row. ``borders`` and ``backpressure`` ran
  three of them before.
* The tallest frame is 64 x 136 instead of 64 x 256. Its rows still pass
  128, so bit 7 of the row counts is used, and its level 2 ends on a partial
  tile.
* Each stop of the output lasts about 1,000 cycles past the point where the
  datapath stops writing pairs, where it lasted up to 8,000. These points
  were read from the tile writes in a diagnostic copy of the bench, which is
  not kept.
* The idle time in ``basic`` is 1 µs instead of 5 µs. The clock gates close
  within about ten cycles of an idle datapath.
* A run ends 500 cycles after its last expected pair instead of 2,000.
* ``basic`` has one frame at its new format instead of two, and
  ``backpressure`` one frame at 25% random TREADY instead of two.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - cycles, all runs
     - 501,279
     - 380,031
   * - cycles, runs other than the workload
     - 344,691
     - 223,443
   * - sign-off ``bench``, all runs (s)
     - 49
     - 39
   * - ``make sim-all``, build included (s)
     - 122
     - 61

The time is close to proportional to the cycles, at about 100 µs a cycle in
the sign-off build for every run, so merging runs would save nothing. Most of
it is spent in the design's own logic. The sign-off check builds the bench
with settings of its own, and no key of ``design.json`` makes that build
faster. The workload is now about 40% of the total. The machine's load moves
every figure, so the two sign-off runs of the table were made one after the
other, and the ``make sim-all`` figure before is from a busier hour.

The cases of the frame-change review added 313 cycles, to 380,344 in all. To
pay for the second stop in ``backpressure``, the stop at the start of its
80 x 12 frames was cut from 2,500 to 1,500 cycles. The paused frame of
``gaps`` is the 64 x 8 frame at 55% that the run had before, sent straight
behind the first frame.

Coverage and mutants did not fall. After the cuts the sign-off checks gave
99.7% of lines and 98.4% of branches as before, and 28 of 30 and 19 of 20
mutants caught, on the RTL with the plan's frame-change rules. That draw no
longer holds the numerator flag mutant, and its other survivors are the three
below. On the RTL with the signed room count and the cases of the frame-change
review the checks gave the same figures (1,523 of 1,527 lines, 561 of 570
branches).

``reset_both`` also passes from three random start states of the design in
the four-state simulator. The first beat after a reset is taken 15.9 to
17.4 ns after the release, which is the FIFO's clear handshake.

The bench was seen to fail on bad expectations: one flipped bit of a pair,
of a signature and of a TLAST, a tile length one short, and a pair missing
from a list each gave BENCH FAIL with the entry named.

The out-of-place beats of ``inframe`` were checked the same way, with the
model's rule changed in a copy and the run's cases written again from it.
Where the model took a payload beat inside an open frame as a pixel beat,
the run failed at column 4 of the first row of that frame. Where a pixel beat
left the open packet as it was, so that the kernel's words 2 and 3 were
written, it failed at column 30 of the first row of the frame behind it, the
first pixel whose window reaches a depth step.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. We answer each survivor
with a test, or, where no port can show it, with the reason. One mutant of
the draw (a term of the normals' row projection) was proved equivalent and
replaced by the check itself.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught now
     - needed
   * - all modules
     - 27 of 30
     - 28 of 30
     - 26
   * - control logic
     - 18 of 20
     - 18 of 20
     - 14

The first run left five survivors. One is now caught and four cannot change
an output within the specification.

* Carry bit 13 of the weight product in tap slot 8 inverted (``u_filter``,
  ``kernel_carry1`` of ``g_tap[8]``). The carry is used only when the top
  digit of the range-kernel byte is nonzero, bit 13 of that row is set and
  bit 13 of the row sum before it is clear, which needs a weight of at least 43
  in the classes of slot 8 (classes 1 and 2). No earlier table met
  that, and the saturated table clears the condition. The ``borders`` run now
  loads a kernel of all byte values and three tables of large weights with
  mixed bit patterns, on noise frames at range shifts of 10 and 11, which
  spread the depth differences over all 32 entries. Caught by ``borders`` at
  the first of these frames.
* Level-1 slot count of the schedule (``since_odd + 1`` with bit 0 stuck at
  1). The count runs at twice the rate, so the level-2 grants after an odd
  row start at *T*\ :sub:`last` + 38 instead of + 74. Only the grant at + 38
  meets a level-1 entry, that of the row's last pair, and the downsampler
  never enters a deferred normal beside a level-1 entry, so that grant goes
  unused. The normals granted at + 44 to + 68 reach the shared unit at
  + 76 or later, after the last level-1 request at + 70, in a slot that no
  other requester uses. No two requests meet and every pair is unchanged.
  Only the completion time of a level-2 tile moves, and the order between
  levels is free. A monitor of the schedule, built outside the bench, counted
  20 to 360 such early grants with deferred normals waiting in each of the
  nine runs, and the mutant passes all of them. The grant at + 38 can only
  find a normal of an older level-2 row, which needs the level-2 tile buffer
  out of room during row 4\ *k* + 4. The monitor saw that in no cycle of any
  run, including ``backpressure``. The drain sends the earliest completed
  tile first, so a level-2 tile always leaves before the level-0 tiles that
  hold issue back. Not observable.
* First stage of the ``clk_in`` reset synchronizer without reset
  (``u_rst_in.stage1_q``). The input side leaves reset one ``clk_in`` edge
  early, so after an input reset alone the first beat is taken 14.3 to
  15.8 ns after the release instead of 16.0 to 17.4 ns in ``reset_in``.
  With both resets the core side sets the time and nothing changes. The
  specification bounds this time only from below (no earlier than the first
  ``clk_in`` edge after both resets have ended and the FIFO has been
  cleared), and both timings meet the bound. A test would need an exact
  latency, which the specification does not give. Not observable.
* ``!switching`` stuck at 1 in ``launch`` (control). At 9 taps both periods
  are 6 cycles, so from the first reset on the wanted period always equals
  the period in force and ``switching`` is 0. It differs only before the
  first reset, where the period register is not yet set and no output is
  defined. The term acts only at 13 taps, which is not the built
  configuration, and the sign-off mutant check runs the 9-tap bench alone.
  Not observable at 9 taps. The 13-tap runs were not tried on this mutant.
* Reset of the numerator flag delay line (``n4_flags`` stages 1 to 8,
  control). These stages shift on every gated edge from stage 0, which is
  still cleared, so eight edges in reset empty them. The minimum reset of
  16 ``clk_core`` cycles gives the filter's gated clock at least twelve
  edges with its reset applied (four cycles for the gate enable to open, as
  in the plan's minimum reset length). A diagnostic run outside the bench
  with core resets of 3 and 5 ns in mid-frame, below the minimum, did not
  show it either. Not observable.

Open points
-----------

* Frames taller than 136 rows are not simulated, because 64 x 1,024 alone
  would take about 8 s of the 40 s. Height 1,024 is therefore not
  simulated, and neither is a 1,024 x 1,024 frame.
* The bench time stays close to the 40 s guideline on a loaded machine, and
  the workload cannot get shorter.
* The review's sweep over every legal width from 64 to 1,024 is not run for
  the same reason. The gaps run covers 64, 80, 96, 112, 128 and 208.
* The bench holds each reset for 15.088 ns, the minimum of the Resets
  section at the nominal clocks (16 ``clk_core`` cycles), and never longer in
  the minimum-length cases.
* Random start states of the whole design are left to the simulators'
  options. The bench itself starts every run from a reset at time zero.
