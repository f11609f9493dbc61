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
     - issue schedule and rate for ``FILTER_TAPS`` 9 to 13, and for one tap
       count at every legal width
   * - ``model/stream.py``
     - run builder, synthetic depth generator, command and entry encoding
   * - ``model/make_cases.py``
     - the bench runs, written to ``tests/cases``
   * - ``model/make_regression.py``
     - the cases of the rate runs and the long regression, written to
       ``tests/cases/sweep``, ``tests/cases/long`` and ``tests/cases/partial``
   * - ``model/bench_rates.py``
     - verdicts, cycles and wall times of bench runs, and the rate of each
       pair of runs against the schedule model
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

``model/make_regression.py`` writes the cases of the rate runs and the long
regression in the same format. A name gives the format and the number of
frames (``sweep/64x32_3`` holds the configuration and three 64 x 32 frames),
and the bench reads the folder as part of ``+test``. Every frame of these
cases is generated by the bench and checked by tile signatures. The bench holds
4,096 commands and 16,384 entries a level, and both generators stop with an
error on a case that does not fit. A list of exactly 16,384 entries is written
without its end entry, because the bench reads every index past its array as
the end. These cases take about 3.6 MB. The model wrote them in 27 s, 12 s of
it for the long cases with their three 1,024 x 1,024 frames, so it was not
made faster.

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
   * - ``config_change``
     - a frame, then new weights, range kernel, intrinsics, format (80 x 12)
       and 80 seed words behind it, a frame, and the first tables again after
       the clock gates have closed, with frame 1 repeated; exact for frames 1
       and 2
     - Configuration, register clock gating
   * - ``reset_min``
     - each reset alone and both together at the minimum length, between
       frames with every clock gate closed and in mid-frame, each followed by
       the load that the reset needs and a frame; exact where a reset decides
       the output
     - Resets, Input beats, register clock gating
   * - ``reset_config``
     - a core reset followed by every table but the weights, and one
       followed by every table but the range kernel, each with a 64 x 8
       frame whose depths must all be invalid; a weights packet of 257
       payload beats whose beat 256 must be ignored; an input reset at beat
       40 of row 4 of a 256 x 8 frame, after a pause of 160 ``clk_in``
       cycles; exact
     - Configuration (reset values, words past a target's size), Resets,
       Rate (4-cycle rows)

The slot assertion of findings 5 and 7 sits in the RTL. Any run in which two
shared-unit requests meet fails through it when assertions are compiled in.
``make sim`` builds with ``--assert`` and the four-state simulator always
evaluates them. The sign-off Verilator build leaves them out, so there a
collision shows only as a wrong pair.

Table changes and minimum resets
--------------------------------

From release 1.2 many register banks hold their value behind clock gates of
their own, and the configuration banks load only on configuration writes. Two
runs check the port behaviour that this must keep. Their outputs and cycles
must stay as they are from release 1.1 on.

``config_change`` loads the default configuration and sends a 64 x 8 frame.
Right behind it come packets that change the spatial weights and range
shift, the range kernel, the intrinsics, the frame format (to 80 x 12) and
seed words 0 to 79. The headers wait at the FIFO head until the frame has
left the datapath, and the second frame must then use every new table. The
run ends with the first tables loaded again after the clock gates have
closed and frame 1 sent once more, which must give frame 1's output.

A table change only proves something if the output shows it, so
``make_cases.py`` evaluates frame 2 with each changed table put back to its
frame-1 value, and with all of them put back at the new format. It stops with
an error if any level is then unchanged. The counts of pairs that differ are
below (frame 2 has 960, 240 and 60 pairs).

.. list-table::
   :header-rows: 1

   * - frame 2 evaluated with frame 1's
     - level 0
     - level 1
     - level 2
   * - weights and range shift
     - 894
     - 214
     - 41
   * - range kernel
     - 841
     - 191
     - 33
   * - intrinsics
     - 943
     - 240
     - 60
   * - seed words 0 to 79
     - 889
     - 230
     - 55
   * - all of these
     - 943
     - 240
     - 60

``reset_min`` holds every reset for exactly the minimum length of the
specification (length 0 in the reset command, 15.088 ns at 943 ps). The bench
offers the next beat at the instant of the release, and in every case that
beat must be discarded.

* Between frames, with the output complete and the input paused, so that all
  five root clock gates have closed:

  * ``rst_in_n`` inside a range-kernel packet after words 0 and 1. Words 2
    and 3 follow the reset and must be discarded, then a stray pixel beat.
    No configuration is sent, and the next frame must use the kept format and
    tables with the new words 0 and 1 (62, 18 and 4 pairs differ from the old
    kernel, and 39, 11 and 5 from one with all four new words).
  * ``rst_core_n`` followed by a payload beat and a frame, both dropped
    because the format-valid flag is clear, then format, weights and range
    kernel without intrinsics. That frame must have X = Y = 0 and no valid
    normal. The intrinsics follow.
  * Both resets, followed by a payload beat and every table but the seed
    table, which the resets keep.

* In mid-frame:

  * ``rst_in_n`` after rows 0 to 3 of a frame, while rows 0 and 1 issue and
    the output is stopped for 1,200 cycles. The input pauses for 120
    ``clk_in`` cycles first, so that no taken beat is left in the FIFO and
    the ended frame is exact, rows 4 to 7 invalid. The rest of the frame
    follows the reset and must be discarded up to the next SOF. Its pairs
    must all leave, and the next frame needs no configuration.
  * ``rst_core_n`` in row 6 with the output stopped. The frame's pairs are
    lost, the rest of its beats are dropped, and a full load without the
    seed table precedes the next frame.
  * Both resets in row 3, then the same.

The assertions land at 0, 250, 500, 750, 1,000 and 1,300 ps after a
``clk_in`` falling edge. We checked the premises in a scratch copy of the
bench, which is not kept, that printed the root gates' enables and the output
at each assertion. All five enables were low at the three resets between
frames and high at the three in mid-frame. Pairs were waiting at the
mid-frame core reset at both tap counts and at the mid-frame input reset at
13 taps, with 462 to 708 cycles of the stop left. The first beat after each
reset was taken 16.066 to 17.482 ns after the release.

.. list-table::
   :header-rows: 1

   * - run
     - pairs (levels 0/1/2)
     - cycles at 9 taps
     - cycles at 13 taps
   * - ``config_change``
     - 1,984 / 496 / 124
     - 8,791
     - 7,591
   * - ``reset_min``
     - 4,096 / 1,024 / 256 (part lost to resets)
     - 19,510
     - 16,763

Both runs pass on the current RTL (commit 2c0d474) with
``make -f mk/tb.mk sim`` at each level, in 1.5 s and 3.6 s at 9 taps and
1.5 s and 3.0 s at 13 taps, build excluded, at a load average of about 10.

Bad inputs
~~~~~~~~~~

We ran the 9-tap bench on cases written from a wrong model or against a
wrong RTL, both in scratch folders that are not kept. Wrong expectations were
written with the real command file beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - bad input
     - run
     - first error, verdict
   * - frame 2 expected with frame 1's weights
     - ``config_change``
     - level 0 entry 521 (u 9, v 0), BENCH FAIL
   * - the same with frame 1's range kernel, intrinsics or seed table, or all
       of them
     - ``config_change``
     - entry 521 (u 9, v 0), for the seed table entry 523 (u 11, v 0),
       BENCH FAIL
   * - model in which ``rst_core_n`` keeps the configuration
     - ``reset_min``
     - level 0 entry 517 (u 0, v 0), a pair of the dropped frame, met the
       first pair of the frame behind it, BENCH FAIL
   * - model in which ``rst_in_n`` leaves the packet open (kernel words 2
       and 3 written)
     - ``reset_min``
     - level 0 entry 34 (u 30, v 0), the first pixel whose window reaches the
       depth step, BENCH FAIL
   * - model in which ``rst_in_n`` leaves the frame open
     - ``reset_min``
     - level 0 entry 1,211 (u 49, v 2), BENCH FAIL
   * - RTL whose range-kernel words load only while they are zero
     - all eleven
     - ``config_change`` at entry 521 (u 9, v 0) and ``reset_min`` at entry
       21 (u 17, v 0) fail, as do ``borders`` and ``inframe``. The other
       seven pass.

The reset runs did not catch every fault of a shortened reset. With the root
enable flop of the tile writers or of the window cleared to 0 in reset
instead of 1, so that the unit gets no clock edge during a core reset, every
run tried passed (all eleven for the tile writers, and ``basic``, the four
reset runs and ``config_change`` for the window). ``reset_min`` with every
reset cut to 1 ns and to 3 ns also passed. These faults were not seen at the
ports in any of these runs, and the minimum length is not shown to be needed
by a port test.

Register clock gating
---------------------

A gated bank holds its value where it used to take a don't-care, so every
run must give release 1.1's pairs and cycles. We ran the eleven runs at both
tap counts on the gated RTL of commit 33a0049 (``make -f mk/tb.mk sim-all``
and ``sim-all-13``) and compared each run's ``FIGURE cycles`` and ``pairs per
level`` lines with the bench logs of the release 1.1 sign-off run
(``release_1_1``). All 22 runs pass, and the nine runs that release 1.1 had
print the same lines at both tap counts. The two runs added for this release
print the cycles of the table above at both tap counts.

.. list-table::
   :header-rows: 1

   * - run
     - cycles at 9 taps
     - cycles at 13 taps
   * - ``workload``
     - 156,132
     - 129,662
   * - ``basic``
     - 15,020
     - 12,885
   * - ``borders``
     - 55,576
     - 46,941
   * - ``backpressure``
     - 62,118
     - 54,684
   * - ``gaps``
     - 33,282
     - 31,203
   * - ``inframe``
     - 17,878
     - 15,127
   * - ``reset_core``
     - 13,551
     - 12,012
   * - ``reset_in``
     - 17,397
     - 14,924
   * - ``reset_both``
     - 7,491
     - 6,500

The workload reads 2,997 cycles per kilopixel at 9 taps and 2,461 at 13, as
before. Each RTL change was also seen to matter to the bench. In scratch
copies that are not kept, the normals' stage 20 clocked one cycle late failed
``basic`` on a tile assertion, the held left vertices gated without their
level failed on data, stage 42 clocked one cycle early against the shared
unit's result failed on data, and the downsampler's stage 3 enabled one cycle
late failed ``basic`` on a downsampler assertion.

The long regression (``make regression``, three runs at a time) was run on
the RTL of release 1.1 (commit 50e3913) and on the gated RTL of commit
33a0049, and each of the 336 runs was compared line by line on its ``FIGURE
cycles``, ``pairs per level`` and verdict lines. All 336 are equal. The rate
comparison gives 84 of 84 rates at 9 taps and 80 of 84 at 13 taps on both
RTLs, with the same four partial-tile formats over 2,500 (112 x 20, 144 x 12,
144 x 44 and 176 x 36), which stay listed in ``signoff/pending``. The gated
RTL took 17 minutes at 9 taps and 15 at 13.

Mutants of the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check of CI on commit 33a0049 caught 27 of 30 and 18 of
20 at 9 taps, and 27 of 30 and 19 of 20 at 13 taps (bars 26 and 14), with
99.7% of lines and 98.3% and 98.7% of branches covered. Four survivors are
those answered above for release 1.1: the level-1 slot count, the ``clk_in``
reset synchronizer's first stage, ``!switching`` at 9 taps and the reset of
the numerator flag delay line, which the 13-tap draw now holds as well. One
is new in both draws.

* ``u_down.u_lvl1_row.read_q`` stuck at 1 (``rtl/dnp_sram_128x64.sv``). The
  read register's gate stays open and the register takes the macro output on
  every edge. Its only reader is ``up1_word``, whose gate opens on
  ``read1_q[1]``, so it takes the read register on the edge after the read
  register was loaded from a read, which the mutant does not change. In every
  other cycle the read register changes while nothing reads it. The mutant
  only holds a gate open, and no port can show it. Not observable.

The first draws on the gated RTL (before commit 33a0049) held a sixth
survivor, a term of the normals' row projection, which the check had proved
equivalent in release 1.1. The normals' delay lines had become memories with
one write clock a stage, which the check's prover cannot model, so it tried
no survivor. With the delay lines as packed arrays the proof runs again and
replaces that mutant.

Bank quiet check
~~~~~~~~~~~~~~~~

The idle power figure rests on every gated clock staying quiet while its
bank holds, and a gate held open changes no output, so the port checks of
the bench cannot see it. ``tests/bench/bank_quiet.sv`` is bound into the
design (into the top and into every ``dnp_clock_gate``) and counts the edges
of each gated clock. It fails the run with ``$error`` at the first edge that
one of three rules forbids. The conditions are read in the cycle before the
edge, from the RTL's own idle terms and from the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - gates
     - no clock edge when, in the cycles before it
     - reason for the scope
   * - every gate, root gates included
     - between frames: no reset, ``dp_idle`` high, no beat at the FIFO head,
       no configuration packet open and ``m_axis_tvalid`` low, for 12
       cycles
     - a root gate passes its last edge 8 cycles after the datapath reports
       idle, so 12 cycles leave a margin
   * - bank gates below a root gate, except the filter's configuration
       copies
     - the datapath has been idle (``dp_idle``) and out of reset for two
       cycles
     - banks load only on their unit's valid items, so none has work then
   * - the filter's configuration copies (``u_filter.u_cg_config``)
     - the filter was working (its ``idle`` low, no reset)
     - they reload in every cycle in which the filter is idle and its clock
       runs, by design, so that they take new tables in the warm-up before a
       frame

Three groups of gates do pass edges while the datapath is idle and are held
only by the first rule. We found them with a scratch copy of the check that
applied the second rule to every gate and listed the gates instead of
failing. In all twelve runs at 13 taps only these gates passed edges in such
cycles, each for a reason of the design:

* the five root gates, whose enables stay on for the seven-cycle tail after
  the datapath reports idle,
* the ingress banks on the free clock (the decoder's group and seed
  registers and the configuration registers), which load on configuration
  writes and on the first group of a frame, while the datapath is idle,
* the read registers of the three tile memories, on the free clock, which
  load behind the drain's reads after the last pair is written.

``make -f mk/tb.mk bank-quiet`` builds the bench with the check at each tap
count and runs the twelve sign-off runs. All 24 pass on the current RTL. At
the end of each run the check prints how many cycles it judged. Over the 24
runs these are 437 to 3,915 cycles with the datapath idle and 496 to 7,418
between frames (the most in the workload's idle window).

``make -f mk/tb.mk bank-quiet-probes`` builds seven 13-tap benches, each with
one gate held open, and passes when each fails the rule named for it in
``basic``. All seven fail as planned.

.. list-table::
   :header-rows: 1

   * - planted fault
     - gate that failed
     - rule
   * - ``read_q`` of the 256 x 64 memories stuck at 1
     - ``u_window.u_row0`` read register
     - datapath idle
   * - ``read_q`` of the 128 x 64 memory stuck at 1
     - ``u_down.u_lvl1_row`` read register
     - datapath idle
   * - level-2 row memory enabled in every cycle (``level2_ce``)
     - ``u_down.u_lvl2_row`` read register
     - datapath idle
   * - ``level1_valid`` held in the level-1 lane enables
     - ``u_down.g_level1_lane[0]``
     - datapath idle
   * - test pin of the copies' gate inverted
     - ``u_filter.u_cg_config``
     - filter working
   * - root enable of the tile writers held on
     - ``u_cg_tiles``
     - between frames
   * - intrinsics bank enabled in every cycle
     - ``u_ingress.u_config.u_cg_focal``
     - between frames

The check is not part of the sign-off bench. With it among the bench files
of ``design.json`` the sign-off design check fails ("bench/inside: 2 places
where the bench reaches inside the design", at its two ``bind`` statements),
and the mutant check simulates the design flattened, where the idle terms
that the check reads have no names. It therefore counts for none of the
sign-off mutant figures below. CI runs it with the 9-tap level.

Core reset bench
----------------

The Resets section forbids any transfer while ``rst_core_n`` is low. The
sign-off bench only fails ``s_axis_tready`` from the fourth ``clk_in`` edge
after the assertion, so ``tests/bench/reset_tready_tb.sv`` checks the rule
itself, beside it. It streams configuration beats that the decoder takes at
once (payload beats with no packet open, a packet of unknown target 0 and an
empty packet of target 15), with ``s_axis_tvalid`` high at every ``clk_in``
edge, and asserts ``rst_core_n`` alone 48 times. The assertion falls 5 ps
plus *k*/12 of a ``clk_in`` period after an edge, for each *k* from 0 to 11,
and each phase is held for the minimum length plus 0, 250, 500 and 750 ps.
Twelve beats must be taken in a row before each assertion, so the FIFO has
room. A run fails on

* a beat taken at a ``clk_in`` edge while ``rst_core_n`` is low,
* ``s_axis_tready`` not low 1 ns after the assertion, or unknown at any time,
* a first beat after the release later than 11 ``clk_in`` cycles plus 4
  ``clk_core`` cycles (the rise time of the Resets section, plus the edge at
  which the beat is taken), or none within 40 ``clk_in`` edges,
* fewer than 48 trials judged.

``make reset-tready`` runs it at both tap counts, and CI runs it with the
9-tap level. CI also runs it in four states at each level, where it passes
too and fails on the release 1.4.1 RTL as in Verilator. On the RTL of release 1.4.1 both levels failed. In every trial
``s_axis_tready`` was still high 1 ns after the assertion and three beats were
taken during the reset, 144 in all. On the current RTL both levels pass with
no beat taken. ``s_axis_tready`` is back at the tenth edge after each
release, and the latest first beat comes 16.644 ns after it, against 22.098 ns
allowed.

``make reset-tready-probes`` builds the 9-tap bench with one planted fault
each, and passes when each fails on the check named for it. All three fail as
planned.

.. list-table::
   :header-rows: 1

   * - planted fault
     - check that failed
   * - ``s_axis_tready`` cleared by the input reset alone
     - beat taken while ``rst_core_n`` is low
   * - ``rst_core_n`` into ``clk_in`` through a plain synchronizer, as in
       release 1.4.1
     - beat taken while ``rst_core_n`` is low
   * - three reset synchronizers in a row, four edges late
     - first beat 23.225 ns after the release

The bench cannot show metastability, because its synchronizers resolve the
same way every time, and it sweeps the phase only against ``clk_in``. It runs
no pixel traffic, no full FIFO and no waiting header, and it needs
``clk_core`` to drain faster than ``clk_in`` fills (at ``clk_in`` 1.0 ns
against ``clk_core`` 2.0 ns its flow check fails). It has not been run on a
netlist.

Rate
----

``model/schedule.py`` replays the plan's issue rules over three back-to-back
256 x 64 frames and gives the rate from the end of frame 1 to the end of
frame 3. The rules are periods of 5 and 4 at 13 taps and 6 below, a pause of
``switch_gap`` cycles after the last pair of a period before the first pair of
another, deferred level-2 normals in slot 2 of even rows once the level-1
requests of the odd row have passed, and the first pair of a frame one period
after the last pair of the frame before. At 13 taps the 4-cycle period is used
only in frames at least 192 pixels wide (``SHORT_MIN_WIDTH`` in the RTL
package).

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

The workload run measures 2,997 cycles per kilopixel at 9 taps and 2,461 at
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

A 4-cycle row saves W/2 cycles, and its two switch pauses cost about 91.
Frames narrower than 192 pixels therefore keep the 5-cycle period on every
row. With 4-cycle rows at every width the model reads 2,730 cycles per
kilopixel at 64 pixels a row, 2,553 at 128 and 2,504 at 176
(``--short-min-width 64``), all over the 13-tap limit of 2,500.

``python3 model/schedule.py --by-width`` prints the rate of one tap count
(``--taps``, 13 unless given) at every legal width, over three back-to-back
frames of ``--height`` rows (64 unless given). The table below is its output
at 13 taps. The model gives the same rates at 8, 32 and 136 rows. The largest
figure is 2,500, at every width from 64 to 176, where each pair takes five
cycles and the limit leaves no margin. From 192 pixels the figure falls to
2,397 at 1,024. At 9 taps every width reads 3,000.

=====  =======  ==============  ====================
width  periods  cycles a frame  cycles per kilopixel
=====  =======  ==============  ====================
   64  5                10,240                 2,500
   80  5                12,800                 2,500
   96  5                15,360                 2,500
  112  5                17,920                 2,500
  128  5                20,480                 2,500
  144  5                23,040                 2,500
  160  5                25,600                 2,500
  176  5                28,160                 2,500
  192  4 and 5          30,640                 2,493
  208  4 and 5          33,072                 2,484
  224  4 and 5          35,504                 2,477
  240  4 and 5          37,936                 2,470
  256  4 and 5          40,368                 2,464
  272  4 and 5          42,800                 2,459
  288  4 and 5          45,232                 2,454
  304  4 and 5          47,664                 2,450
  320  4 and 5          50,096                 2,446
  336  4 and 5          52,528                 2,443
  352  4 and 5          54,960                 2,440
  368  4 and 5          57,392                 2,437
  384  4 and 5          59,824                 2,434
  400  4 and 5          62,256                 2,432
  416  4 and 5          64,688                 2,430
  432  4 and 5          67,120                 2,428
  448  4 and 5          69,552                 2,426
  464  4 and 5          71,984                 2,424
  480  4 and 5          74,416                 2,422
  496  4 and 5          76,848                 2,421
  512  4 and 5          79,280                 2,419
  528  4 and 5          81,712                 2,418
  544  4 and 5          84,144                 2,417
  560  4 and 5          86,576                 2,416
  576  4 and 5          89,008                 2,414
  592  4 and 5          91,440                 2,413
  608  4 and 5          93,872                 2,412
  624  4 and 5          96,304                 2,411
  640  4 and 5          98,736                 2,411
  656  4 and 5         101,168                 2,410
  672  4 and 5         103,600                 2,409
  688  4 and 5         106,032                 2,408
  704  4 and 5         108,464                 2,407
  720  4 and 5         110,896                 2,407
  736  4 and 5         113,328                 2,406
  752  4 and 5         115,760                 2,405
  768  4 and 5         118,192                 2,405
  784  4 and 5         120,624                 2,404
  800  4 and 5         123,056                 2,403
  816  4 and 5         125,488                 2,403
  832  4 and 5         127,920                 2,402
  848  4 and 5         130,352                 2,402
  864  4 and 5         132,784                 2,401
  880  4 and 5         135,216                 2,401
  896  4 and 5         137,648                 2,400
  912  4 and 5         140,080                 2,400
  928  4 and 5         142,512                 2,400
  944  4 and 5         144,944                 2,399
  960  4 and 5         147,376                 2,399
  976  4 and 5         149,808                 2,398
  992  4 and 5         152,240                 2,398
1,008  4 and 5         154,672                 2,398
1,024  4 and 5         157,104                 2,397
=====  =======  ==============  ====================

The model has no tile buffers, so it cannot show issue held back by tile
room. The rate runs below measure that in the RTL.

13-tap runs
-----------

The released block, ``keila_dnp``, is built with 9 taps, where every pair
takes six cycles and the period never changes. The 4- and 5-cycle periods,
the switch pause and the 13-tap request offsets act only in the 13-tap grade,
``keila_dnp_13taps``, which is built from a copy of the top whose
``FILTER_TAPS`` default is 13. Make fails if the copy does not carry that
default. ``make sim-all-13`` builds the same bench from the copy in
``build/keila_dnp_13taps/tb`` and runs the nine runs four at a time with the
RTL assertions compiled in. The expected pairs do not depend on the tap
count.

The bench cannot set the tap count itself. The sign-off design check fails
on a parameter override in the bench (a trial gave "1 overrides of the
design's parameters"), and the netlists have no such parameter. The 13-tap
level's sign-off configuration therefore reads the copy through the level's
own file list, and its bench, coverage and mutant checks run at 13 taps
(see Mutants).

The target passes when every run ends on BENCH PASS and the workload reads
within 1% of the model's 13-tap rate. It is part of ``make ci`` and takes
about 80 s with its build on four threads (78 s on a loaded machine). The
cycles below are from ``make sim-all-13`` and ``make sim-all`` on the RTL of
commit 2c0d474, which has the width rule of the 4-cycle rows and the drain's
third skid entry at 13 taps. All 18 runs passed.

.. list-table::
   :header-rows: 1

   * - run
     - cycles at 13 taps
     - cycles at 9 taps
   * - ``workload``
     - 129,662
     - 156,132
   * - ``basic``
     - 12,885
     - 15,020
   * - ``borders``
     - 46,941
     - 55,576
   * - ``backpressure``
     - 54,684
     - 62,118
   * - ``gaps``
     - 31,203
     - 33,282
   * - ``inframe``
     - 15,127
     - 17,878
   * - ``reset_core``
     - 12,012
     - 13,551
   * - ``reset_in``
     - 14,924
     - 17,397
   * - ``reset_both``
     - 6,500
     - 7,491

We checked that the runs catch a schedule fault that acts only at 13 taps.
In a scratch copy of the RTL the switch pause was one cycle short
(``switch_gap`` in ``dnp_pkg`` one less, so the schedule's own pause
assertion moved with it). Since 4-cycle rows need frames at least 192 pixels
wide, only ``workload``, ``gaps`` and ``backpressure`` change period at 13
taps (96, 4 and 2 switches). On the RTL of commit 2c0d474 the short pause
failed ``workload`` (at 4.19 µs) and ``gaps`` (at 27.6 µs) on the shared
unit's assertion that fires when two requests meet in one cycle, and the
other seven runs passed. Before the width rule every run changed period and
all nine failed. At 9 taps both periods are six cycles and the constant has
no effect after reset. A pause 20 cycles too long, tried before the width
rule, kept every request apart, so all nine runs passed, and the workload
read 2,502 cycles per kilopixel, 1.5% over the model, so the rate check
failed the target.

Rate at other formats
---------------------

The bench prints ``cycles_per_kilopixel`` only for the workload and assumes its
256 x 64 frames. Other formats are measured from two runs of one stream, the
configuration and one frame, and the same with two more frames behind it (one
more for 1,024 x 1,024). Both runs read the same commands with the same seed
and clocks, so they are the same simulation up to the end of the first frame.
``FIGURE cycles`` counts the ``clk_core`` edges from time zero to the end of a
run, which comes 500 cycles after the last expected pair in both. The
difference of the two figures is therefore the time that the extra frames add,
from the end of frame 1 to the end of the last frame. The rate is 1,000 times
that difference over the pixels of the extra frames, and it is not rounded.

``model/bench_rates.py`` reads the logs of each pair and compares the rate with
the schedule model's over the same frames. ``make rate`` runs the 64, 176 and
192 pixel formats at 32 rows on the level that ``LEVEL`` selects, four runs at
a time. It fails when a run does not end on BENCH PASS, when a rate is above
the level's ``bench_cycles_per_kilopixel`` limit in its locked limits (3,000
at 9 taps, 2,500 at 13), or when it is more than 0.1% from the model
(``RATE_TOLERANCE_PCT``). The difference counts the same issue slots that the
model replays, and the two agree to the cycle wherever the tile buffers do not
hold issue back. A 1% tolerance would accept the old rule's 2,504 at 176
pixels. The six runs take 1 to 11 s each and the target about 15 s.

We checked the method against the bench's own figure. In a scratch folder the
``workload`` files were replaced by the three-frame case of a format, and the
one-frame case of the same format gave the difference. The 256 x 64 case is
the workload case itself, line for line.

.. list-table::
   :header-rows: 1

   * - format
     - taps
     - bench figure
     - difference of runs
     - model
   * - 256 x 64
     - 13
     - 2,461
     - 2,463.9
     - 2,463.9
   * - 64 x 256
     - 13
     - 2,497
     - 2,500.0
     - 2,500.0
   * - 256 x 64
     - 9
     - 2,997
     - 3,000.0
     - 3,000.0
   * - 64 x 256
     - 9
     - 2,997
     - 3,000.0
     - 3,000.0

The bench's figure ends at frame 3's last level-0 pair, and frame 1's last
level-0 tile leaves late because the next frame's pairs share its tile memory
(see Rate), so the figure reads about 3 lower. The difference of runs has no
such end effect.

``make rate`` and ``make LEVEL=keila_dnp_13taps rate`` on the RTL of commit
2c0d474 gave these rates, and both passed.

.. list-table::
   :header-rows: 1

   * - format
     - 13 taps
     - model
     - 9 taps
     - model
   * - 64 x 32
     - 2,500.0
     - 2,500.0
     - 3,000.0
     - 3,000.0
   * - 176 x 32
     - 2,500.0
     - 2,500.0
     - 3,000.0
     - 3,000.0
   * - 192 x 32
     - 2,493.5
     - 2,493.5
     - 3,000.0
     - 3,000.0

The target was seen to fail on two bad inputs at 13 taps.

* A scratch copy of the RTL with ``SHORT_MIN_WIDTH`` set to 64, so that rows
  4\ *k* + 2 take four cycles at every width, read 2,730.5 at 64 pixels and
  2,504.3 at 176. Both were over the limit and away from the model, and the
  target failed. 192 pixels read 2,493.5 as before. These are the model's
  figures for the same rule (``--short-min-width 64``).
* On the real RTL with the model set to the old rule
  (``RATE_MODEL_FLAGS="--short-min-width 64"``), 64 and 176 pixels failed as
  more than 0.1% from the model.

On the RTL of commit be0d4e0, before the third skid entry, the target failed
at 13 taps on 64 x 32 with 2,507.3. A monitor bound into ``dnp_schedule`` in a
scratch build, which is not kept, counted the issue slots that went unused and
why. Apart from the wait for the first rows, which both runs share, every
lost slot had ``credit_ok[0]`` low (no level-0 tile room), three a frame after
the first. Each 64-pixel frame lost 15 cycles in every 32 rows, so 64 x 1,024
also read 2,507.3, and the bench's own figure with 64 x 256 workload frames
read 2,506. The run record of the third skid entry traces a loss of this kind
at frame changes to a drain that read tiles at one pair in two cycles. With
the third entry each of these formats reads 2,500.0.

Long regression
---------------

``make regression`` runs every case in ``tests/cases/sweep``,
``tests/cases/long`` and ``tests/cases/partial`` at 9 taps and then at 13,
four runs at a time with the RTL assertions compiled in, and compares each
pair of runs with the schedule model as ``make rate`` does. The report lists
every run and rate and ends by naming each one that failed. It stays outside CI. Its two largest runs take 8 and 16
minutes at 13 taps, where the sign-off bench allows 40 s for all runs
together.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - cases
     - frames
     - what they add
   * - ``sweep/Wx32_1`` and ``_3``
     - every legal width from 64 to 1,024 in steps of 16, 32 rows high
     - each width's rate against the model, 4-cycle rows from 192 pixels at
       13 taps, and full tiles of all three levels at every width. The depth
       is noise where the width is an odd multiple of 16 and the scene
       elsewhere.
   * - ``long/64x1024_1`` and ``_3``
     - 64 x 1,024
     - the tallest frame at the narrowest width, with level-0 rows past 512
       and level-2 rows past 128
   * - ``long/208x388_1`` and ``_3``
     - 208 x 388
     - a tall frame with 4-cycle rows at 13 taps, a height that is not a power
       of two, and a partial last tile at every level
   * - ``long/1024x1024_1`` and ``_2``
     - 1,024 x 1,024
     - the widest and tallest format, back to back
   * - ``partial/WxH_1`` and ``_3``
     - widths 80, 112, 144 and 176, heights 12, 20, 28, 36 and 44
     - frame changes after a partial last level-0 tile in frames narrower
       than 192 pixels, where the 13-tap schedule has no margin. The depth
       is noise.

Three 1,024 x 1,024 frames do not fit in the bench's case format. They need
24,576 level-0 tile signatures and a list holds 16,384, so this format
measures its rate over one extra frame instead of two. The sweep and the long
cases send the input without gaps and keep the output ready, at one seed.

We ran ``make LEVEL=keila_dnp TB_DIR=build/verif/tb9 regression-level`` and
``make LEVEL=keila_dnp_13taps TB_DIR=build/verif/tb13 regression-level``, the
two targets that ``make regression`` runs in turn, with the bench built in
separate folders. The RTL was that of commit 2c0d474 at both tap counts, and
the cases those of commit 72e40fa. Every one of the 128 runs at each tap count
ended on BENCH PASS, and every rate equalled the model's, the extra cycles to
the cycle. The machine ran other jobs at a load average of 11 to 18 on its 15
cores.

.. list-table::
   :header-rows: 1

   * - measure
     - 9 taps
     - 13 taps
   * - runs passed
     - 128 of 128
     - 128 of 128
   * - rates passed
     - 64 of 64
     - 64 of 64
   * - largest rate
     - 3,000.0
     - 2,500.0 (64 to 176 pixels, 64 x 1,024)
   * - wall time of the runs
     - 21 min 5 s
     - 15 min 42 s
   * - sum of the run times
     - 4,913 s
     - 3,695 s

.. list-table::
   :header-rows: 1

   * - run
     - cycles at 9 taps
     - s
     - cycles at 13 taps
     - s
   * - ``long/64x1024_1``
     - 198,089
     - 43
     - 165,190
     - 29
   * - ``long/64x1024_3``
     - 591,305
     - 122
     - 492,870
     - 98
   * - ``long/208x388_1``
     - 243,644
     - 48
     - 201,953
     - 41
   * - ``long/208x388_3``
     - 727,868
     - 150
     - 602,951
     - 115
   * - ``long/1024x1024_1``
     - 3,149,401
     - 661
     - 2,517,029
     - 478
   * - ``long/1024x1024_2``
     - 6,295,129
     - 1,265
     - 5,030,693
     - 942

.. list-table::
   :header-rows: 1

   * - format
     - 9 taps
     - 13 taps
     - model at 13 taps
   * - 64 x 1,024
     - 3,000.0
     - 2,500.0
     - 2,500.0
   * - 208 x 388
     - 3,000.0
     - 2,484.4
     - 2,484.4
   * - 1,024 x 1,024
     - 3,000.0
     - 2,397.2
     - 2,397.2

Back-to-back 1,024 x 1,024 frames run at 2,397.2 at 13 taps, so the largest
format keeps the margin that the 4-cycle rows were added for.

The sweep gave the cycles below, in each half the one-frame run, the
three-frame run, the rate and the wall time of both runs in seconds. The left
half is at 13 taps and the right half at 9.

=====  =========  =========  =======  ===  =========  =========  =======  ===
width    1 frame   3 frames     rate    s    1 frame   3 frames     rate    s
=====  =========  =========  =======  ===  =========  =========  =======  ===
64         6,470     16,710  2,500.0    4      7,625     19,913  3,000.0    5
80         7,669     20,469  2,500.0    6      9,045     24,405  3,000.0    6
96         8,996     24,356  2,500.0    6     10,642     29,074  3,000.0    7
112       10,328     28,248  2,500.0    8     12,239     33,743  3,000.0    9
128       11,655     32,135  2,500.0    9     13,829     38,405  3,000.0   12
144       12,982     36,022  2,500.0    8     15,426     43,074  3,000.0   11
160       14,181     39,781  2,500.0   10     16,852     47,572  3,000.0   12
176       15,508     43,668  2,500.0   11     18,443     52,235  3,000.0   14
192       16,815     47,455  2,493.5   12     20,039     56,903  3,000.0   14
208       18,070     51,142  2,484.4   14     21,637     61,573  3,000.0   15
224       19,253     54,757  2,476.6   15     23,088     66,096  3,000.0   17
240       20,536     58,472  2,469.8   16     24,708     70,788  3,000.0   18
256       21,819     62,187  2,463.9   17     26,329     75,481  3,000.0   22
272       23,015     65,815  2,458.6   17     27,852     80,076  3,000.0   22
288       24,282     69,514  2,454.0   17     29,451     84,747  3,000.0   21
304       25,545     73,209  2,449.8   18     31,014     89,382  3,000.0   23
320       26,828     76,924  2,446.1   19     32,629     94,069  3,000.0   23
336       27,983     80,511  2,442.7   19     34,079     98,591  3,000.0   26
352       29,271     84,231  2,439.6   20     35,700    103,284  3,000.0   28
368       30,554     87,946  2,436.8   22     37,314    107,970  3,000.0   27
384       31,837     91,661  2,434.2   22     38,935    112,663  3,000.0   30
400       32,992     95,248  2,431.9   23     40,385    117,185  3,000.0   31
416       34,275     98,963  2,429.7   24     42,000    121,872  3,000.0   33
432       35,563    102,683  2,427.7   24     43,620    126,564  3,000.0   36
448       36,846    106,398  2,425.8   25     45,241    131,257  3,000.0   33
464       38,001    109,985  2,424.0   27     46,685    135,773  3,000.0   35
480       39,284    113,700  2,422.4   28     48,306    140,466  3,000.0   36
496       40,567    117,415  2,420.9   29     49,926    145,158  3,000.0   37
512       41,855    121,135  2,419.4   28     51,541    149,845  3,000.0   39
528       43,010    124,722  2,418.1   30     52,991    154,367  3,000.0   40
544       44,293    128,437  2,416.8   33     54,612    159,060  3,000.0   43
560       45,576    132,152  2,415.6   35     56,226    163,746  3,000.0   41
576       46,859    135,867  2,414.5   35     57,847    168,439  3,000.0   43
592       48,019    139,459  2,413.4   36     59,297    172,961  3,000.0   44
608       49,302    143,174  2,412.4   39     60,912    177,648  3,000.0   45
624       50,585    146,889  2,411.5   39     62,532    182,340  3,000.0   46
640       51,868    150,604  2,410.5   43     64,153    187,033  3,000.0   49
656       53,023    154,191  2,409.7   37     65,597    191,549  3,000.0   50
672       54,311    157,911  2,408.9   42     67,218    196,242  3,000.0   51
688       55,594    161,626  2,408.1   43     68,838    200,934  3,000.0   50
704       56,877    165,341  2,407.3   42     70,453    205,621  3,000.0   55
720       58,032    168,928  2,406.6   41     71,903    210,143  3,000.0   57
736       59,315    172,643  2,405.9   43     73,524    214,836  3,000.0   57
752       60,603    176,363  2,405.3   49     75,138    219,522  3,000.0   61
768       61,886    180,078  2,404.6   46     76,759    224,215  3,000.0   58
784       63,041    183,665  2,404.0   47     78,209    228,737  3,000.0   66
800       64,324    187,380  2,403.4   51     79,824    233,424  3,000.0   64
816       65,607    191,095  2,402.9   47     81,444    238,116  3,000.0   68
832       66,895    194,815  2,402.3   51     83,065    242,809  3,000.0   68
848       68,050    198,402  2,401.8   53     84,509    247,325  3,000.0   67
864       69,333    202,117  2,401.3   50     86,130    252,018  3,000.0   69
880       70,616    205,832  2,400.9   54     87,750    256,710  3,000.0   77
896       71,899    209,547  2,400.4   57     89,365    261,397  3,000.0   80
912       73,059    213,139  2,399.9   54     90,815    265,919  3,000.0   75
928       74,342    216,854  2,399.5   55     92,436    270,612  3,000.0   74
944       75,625    220,569  2,399.1   58     94,050    275,298  3,000.0   76
960       76,908    224,284  2,398.7   57     95,671    279,991  3,000.0   82
976       78,063    227,871  2,398.3   55     97,121    284,513  3,000.0   80
992       79,351    231,591  2,397.9   57     98,736    289,200  3,000.0   80
1,008     80,634    235,306  2,397.6   56    100,356    293,892  3,000.0   83
1,024     81,917    239,021  2,397.2   58    101,977    298,585  3,000.0   83
=====  =========  =========  =======  ===  =========  =========  =======  ===

The same regression at 13 taps on the RTL of commit be0d4e0, before the third
skid entry, also passed all 128 runs, but 17 of its 64 rates failed. Four were
over the limit (64 x 32 and 64 x 1,024 at 2,507.3, 128 x 32 at 2,502.4 and
144 x 32 at 2,508.7), and 13 wider formats read up to 5.2 cycles per kilopixel
above the model (208 x 32 at 2,489.6 against 2,484.4), which is more than the
0.1% tolerance. The run took 17 min 28 s. The same cases at 8 rows had
hidden the narrow misses, because a 64-pixel frame of 8 rows completes no
level-2 tile, so the sweep now uses 32 rows.

Partial last tiles
~~~~~~~~~~~~~~~~~~

Every sweep frame holds a whole number of level-0 tiles (128 pairs), so the
sweep cannot show the frame-change loss that the interface specification
states in its section "Rate". The ``partial`` cases end every frame on a
partial level-0 tile. We ran their 40 runs at each tap count with
``regression-level`` and ``REGRESSION_CASES`` set to these cases alone, on
commit 0b4cd0d (the RTL of commit 2c0d474). All 80 runs ended on BENCH PASS.
The model reads 3,000.0 at 9 taps and 2,500.0 at 13 for every format.

========  =======  ============  =======  ==========================
format     9 taps  extra cycles  13 taps  verdict at 13 taps
========  =======  ============  =======  ==========================
80 x 12   3,000.0         4,800  2,500.0  pass
80 x 20   3,000.0         8,000  2,500.0  pass
80 x 28   3,000.0        11,200  2,500.0  pass
80 x 36   3,000.0        14,400  2,500.0  pass
80 x 44   3,000.0        17,600  2,500.0  pass
112 x 12  3,000.0         6,720  2,500.0  pass
112 x 20  3,000.0        11,210  2,502.2  over the limit
112 x 28  3,000.0        15,680  2,500.0  pass
112 x 36  3,000.0        20,160  2,500.0  pass
112 x 44  3,000.0        24,640  2,500.0  pass
144 x 12  3,000.0         8,650  2,502.9  over the limit, 0.12% off
144 x 20  3,000.0        14,400  2,500.0  pass
144 x 28  3,000.0        20,160  2,500.0  pass
144 x 36  3,000.0        25,920  2,500.0  pass
144 x 44  3,000.0        31,690  2,500.8  over the limit
176 x 12  3,000.0        10,560  2,500.0  pass
176 x 20  3,000.0        17,600  2,500.0  pass
176 x 28  3,000.0        24,640  2,500.0  pass
176 x 36  3,000.0        31,690  2,500.8  over the limit
176 x 44  3,000.0        38,720  2,500.0  pass
========  =======  ============  =======  ==========================

The extra cycles are those of the two frames that the three-frame run adds
at 13 taps. Each of the four misses takes 10 cycles more than the model, one
5-cycle period at each of its two frame changes, which is the loss traced in
the run record "13-tap grade: frame changes with a partial last tile". The
schedule model has no tile buffers, so it reads 2,500.0 for them, and only
144 x 12 is also more than 0.1% away from it. The formats that the run
record lists read the same there.

We then ran the whole regression again on commit 0b4cd0d,
``make LEVEL=keila_dnp TB_DIR=build/verif2/tb9 regression-level`` and the
same for ``keila_dnp_13taps`` in ``build/verif2/tb13``, one after the other
at a load average of 10 to 16. Every run of the sweep, long and partial cases
gave the same cycles as above.

.. list-table::
   :header-rows: 1

   * - measure
     - 9 taps
     - 13 taps
   * - runs passed
     - 168 of 168
     - 168 of 168
   * - rates passed
     - 84 of 84
     - 80 of 84
   * - wall time of the runs
     - 19 min 13 s
     - 15 min 15 s
   * - sum of the run times
     - 4,606 s
     - 3,659 s

The four formats stay in the regression as listed misses, and the comparison
is not relaxed for them. ``make regression`` therefore ends with RATES FAIL
and a nonzero status at 13 taps until the loss is removed. The interface
specification gives the limit in its section "Rate", and ``signoff/pending``
holds it as the open item ``rate_partial_tiles``. The report names them at
its end::

    13 taps: 168 runs, 84 rates, 4 failed
      rate partial/112x20: 2502.2 against 2500.0 from the model and 2500 allowed, over the limit
      rate partial/144x12: 2502.9 against 2500.0 from the model and 2500 allowed, over the limit, more than 0.1% from the model
      rate partial/144x44: 2500.8 against 2500.0 from the model and 2500 allowed, over the limit
      rate partial/176x36: 2500.8 against 2500.0 from the model and 2500 allowed, over the limit
    RATES FAIL

These were not run:

* the long and partial cases under random ``m_axis_tready``, with input
  gaps, at other seeds, or in the four-state simulator
* partial last tiles at other heights or at widths of 192 pixels and more,
  where the 4-cycle rows leave a margin below 2,500
* the sign-off build of the bench, which runs only the runs of the design
  description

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
     - one Verilator run, log in ``build/keila_dnp/tb/name.log``
   * - ``make sim-all``
     - the nine runs
   * - ``make sim-13 RUN=name``
     - one run at 13 taps, log in ``build/keila_dnp_13taps/tb/name.log``
   * - ``make sim-all-13``
     - the nine runs at 13 taps and the rate check
   * - ``make rate``
     - the rate runs on the level of ``LEVEL``, report in the level's
       ``tb/regression/rate.txt``
   * - ``make regression``
     - the long regression at both tap counts, report in each level's
       ``tb/regression/regression.txt``
   * - ``python3 model/schedule.py --by-width``
     - the model's rate at every legal width
   * - ``python3 model/make_regression.py``
     - writes ``tests/cases/sweep``, ``tests/cases/long`` and
       ``tests/cases/partial`` again
   * - ``make reset-tready``
     - the core reset bench at both tap counts, logs in each level's
       ``reset_tready/run.log``
   * - ``make reset-tready-probes``
     - the core reset bench against its planted faults
   * - ``make reset-tready-four-state``
     - the core reset bench in four states at the level of ``LEVEL``; the
       target lives with the other tool files in ``tools/``
   * - ``make sim-four-state RUN=name``
     - the same run in four states (``FOUR_STATE_START=random`` for a random
       start); the target lives with the other tool files in ``tools/``

Results
-------

All nine runs pass on the current RTL (commit 2c0d474) in Verilator with
the build of ``make sim-all``, and passed in the sign-off ``bench`` check of
release 1.0 (with the lock, design, coverage and mutant checks, ``-j 4``).
Both give the cycles below, which are ``clk_core`` cycles at a rate of 2,997.
The 9-tap sign-off checks have not been run on the current RTL. The times are wall-clock seconds on the shared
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

``config_change`` and ``reset_min`` add 28,301 cycles at 9 taps and 24,354
at 13. We ran the sign-off ``lock``, ``design`` and ``bench`` checks of both
levels with all eleven runs, and every check passed.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - runs in all (s)
     - ``config_change`` (s)
     - ``reset_min`` (s)
   * - 9 taps, alone
     - 50
     - 1.2
     - 2.8
   * - 13 taps, alone
     - 43
     - 3.8
     - 6.4
   * - 9 taps, beside the 13-tap run
     - 60
     - 1.6
     - 3.0
   * - 13 taps, beside the 9-tap run
     - 49
     - 1.1
     - 2.2

The first two rows are from ``reset_min`` before its mid-frame input reset
was given a pause in the input, which left its cycles unchanged.
The run times are the simulator's wall times, at load averages of 7 to 20 on
the machine, so they move by a factor of two between runs. The total stays
over the 40 s guideline, as it often was with nine runs.

``reset_config`` adds 14,408 cycles at 13 taps and 16,841 at 9, about 4% of
each level's total, and leaves every other run's cycles and pairs as they
were. We measured the 13-tap sign-off ``bench`` check without and with it,
twice each, the second pair one straight after the other at load averages
of 5 to 11. The eleven runs alone read 26.4 s in that pair, and 29.6 s in an
earlier run. The 9-tap check with twelve runs read 33.8 s, with
``reset_config`` at 2.2 s.

.. list-table::
   :header-rows: 1

   * - 13-tap sign-off ``bench``
     - runs
     - all runs (s)
     - ``reset_config`` (s)
     - ``workload`` (s)
   * - before (``bench13_pair_before``)
     - 11
     - 26.4
     -
     - 10.7
   * - after (``bench13_pair_after``)
     - 12
     - 31.7
     - 1.2
     - 14.2
   * - after (``bench13``)
     - 12
     - 31.8
     - 1.1
     - 12.8

The workload alone moved by 3.5 s between the two runs of the pair, more
than ``reset_config`` takes, so the difference of the totals is mostly load.

Mutants
-------

The sign-off mutant check of each level draws 30 mutants over all modules
and 20 more in control logic from that level's RTL, and needs 85% and 70% of
them caught (26 and 14). It builds the bench without the RTL assertions, so a
mutant is caught only by a wrong, missing or extra output. We answer each
survivor with a test, or, where no port can show it, with the reason. In both
levels' draws one mutant (a term of the normals' row projection) was proved
equivalent and replaced by the check itself.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off run
     - all modules
     - control logic
     - lines
     - branches
   * - 9 taps
     - ``release_1_1``
     - 28 of 30 (93%)
     - 19 of 20 (95%)
     - 99.7%
     - 98.4%
   * - 13 taps
     - ``taps13_signoff_3``
     - 28 of 30 (93%)
     - 20 of 20 (100%)
     - 99.7% (1,525 of 1,529)
     - 98.8% (563 of 570)
   * - needed
     -
     - 26
     - 14
     - 90%
     - 90%

``taps13_signoff_3`` read the RTL of commit 2c0d474, which is the current
RTL. The 9-tap figures are those of the release 1.1 run (``release_1_1``,
``make signoff`` from a clean checkout of commit 50e3913), on the same RTL.
Its draw is release 1.0's, with the same three survivors (the level-1 slot
count, the ``clk_in`` reset synchronizer's first stage and ``!switching`` in
``launch``), although commits be0d4e0 and 2c0d474 changed the shared RTL for
the 13-tap grade.

These figures are from before the gated and ring RTL. The latest draws of
both levels, with the ``reset_config`` run, are in `Seed 3`_ under Tile
ring: 27 of 30 and 18 of 20 at 9 taps, 26 of 30 and 19 of 20 at 13 taps.

9 taps
~~~~~~

The first run caught 27 of 30 and 18 of 20. It left five survivors. One is
now caught and four cannot change an output within the specification. With
the kernel cases of ``borders`` the check caught 28 of 30 and 18 of 20, and
the release draw on the RTL with the plan's frame-change rules no longer
holds the numerator flag mutant.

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
  row may start at *T*\ :sub:`last` + 38 instead of + 74. Only the grant at
  + 38 meets a level-1 entry, that of the row's last pair, and the
  downsampler never enters a deferred normal beside a level-1 entry, so that
  grant goes unused. The normals of a new level-2 row become pending at
  *T*\ :sub:`last` + 45 of row 4\ *k* + 3, so the grants at + 38 and + 44
  can only find a normal of an older level-2 row, which needs the level-2
  tile buffer out of room during row 4\ *k* + 4. The normals granted at + 50
  to + 68 reach the shared unit at + 82 to + 100, after the last level-1
  request at + 70, in a slot that no other requester uses. No two requests
  meet and every pair is unchanged. Only the completion time of a level-2
  tile moves (the workload ends at 156,108 cycles against 156,132), and the
  order between levels is free. The drain sends the earliest completed tile
  first, so a level-2 tile always leaves before the level-0 tiles that hold
  issue back. The monitor of the 13-tap answer below, built into a 9-tap
  scratch copy of the current RTL, counted 20 to 256 early grants in each
  of the nine runs, every one between + 50 and + 68 and each entering a
  deferred normal, no normal pending at + 38, and no cycle in which a filter
  and a normal request met at the shared unit, ``backpressure`` included.
  The mutant passes all nine runs. Not observable.
* First stage of the ``clk_in`` reset synchronizer without reset
  (``u_rst_in.stage1_q``). The input side leaves reset one ``clk_in`` edge
  early, so after an input reset alone the first beat is taken 14.3 to
  15.8 ns after the release instead of 16.0 to 17.4 ns in ``reset_in``.
  With both resets the core side sets the time and nothing changes. The
  specification bounds this time from below (no earlier than the first
  ``clk_in`` edge after both resets have ended and the FIFO has been
  cleared) and from above (10 ``clk_in`` plus 4 ``clk_core`` cycles of the
  later release), and both timings meet both bounds. A test would need an
  exact latency, which the specification does not give. Not observable.
* ``!switching`` stuck at 1 in ``launch`` (control). At 9 taps both periods
  are 6 cycles, so from the first reset on the wanted period always equals
  the period in force and ``switching`` is 0. It differs only before the
  first reset, where the period register is not yet set and no output is
  defined. A 9-tap scratch copy of the current RTL with the term stuck
  passed all nine runs with unchanged cycles. Not observable at 9 taps. The
  term acts at 13 taps, where ``backpressure`` catches it (below).
* Reset of the numerator flag delay line (``n4_flags`` stages 1 to 8,
  control). These stages shift on every gated edge from stage 0, which is
  still cleared, so eight edges in reset empty them. The minimum reset of
  16 ``clk_core`` cycles gives the filter's gated clock at least twelve
  edges with its reset applied (four cycles for the gate enable to open, as
  in the plan's minimum reset length). A diagnostic run outside the bench
  with core resets of 3 and 5 ns in mid-frame, below the minimum, did not
  show it either. Not observable.

13 taps
~~~~~~~

The 13-tap draw leaves two survivors over all modules, the slot count and
the synchronizer stage that survive at 9 taps, and none in control logic,
where it holds the ``!switching`` mutant. We ran the sign-off check's own
mutant build (the command lines of its report, with ``+signoff_mutant`` set
to 6, 19 and 109) on all nine runs for each of the three. For the slot count
and ``!switching`` we also built scratch copies of the current 13-tap RTL
with the mutation applied, with ``--no-assert`` as the mutant check builds
them and, for ``!switching``, also with ``--assert``. These copies and their
monitor are not kept. Without assertions each copy gave the same verdicts
and cycles as the sign-off build in every run.

At 13 taps the pair period is 5 cycles on odd rows, the level-1 normal of
a pair issued at *T* enters the normals pipeline at *T* + 37 and reaches the
shared unit at *T* + 67 (``LEVEL1_GAP``), and a deferred level-2 normal enters
in slot 2 of a 5-cycle period and reaches the shared unit 30 cycles later.
Filter requests take residues 3 and 4 modulo 5 and level-0 normals 0 and 1,
so slot 2 belongs to level-1 and deferred level-2 normals alone.

* Level-1 slot count (``since_odd + 7'd1`` with bit 0 stuck at 1,
  ``rtl/dnp_schedule.sv`` line 121). After its first step the count takes
  only odd values, two a cycle, so it passes 66 (``LEVEL1_GAP`` - 1) at
  *T*\ :sub:`last` + 34 instead of + 66, where *T*\ :sub:`last` is the issue
  cycle of the odd row's last pair. Level-2 grants can then come in slot 2
  from *T*\ :sub:`last` + 37 instead of + 67. The grant at + 37 meets the
  level-1 entry of the row's last pair, and the downsampler never enters a
  deferred normal beside a level-1 entry, so that grant goes unused. The
  normals of a new level-2 row become pending at *T*\ :sub:`last` + 45 of
  row 4\ *k* + 3, so the grants at + 37 and + 42 could find only a normal of
  an older level-2 row, which needs the level-2 tile buffer out of room
  during row 4\ *k* + 4. The grant at + 47 comes before the row's first word
  is fetched. The normals entered at + 52 to + 62 reach the shared unit at
  + 82 to + 92, after the last level-1 request at + 67, in slot 2. No two
  requests meet and every pair is unchanged. Only the completion time of a
  level-2 tile moves (the workload ends at 129,647 cycles against 129,662
  and still reads 2,461 cycles per kilopixel), and the order between levels
  is free. A monitor of the schedule and the shared unit's inputs, built
  into a scratch copy outside the bench, counted 20 to 256 early grants and
  15 to 192 early entries of deferred normals in the nine runs, every entry
  between + 52 and + 62, no grant before + 47, no normal pending at + 37 or
  + 42, no deferred entry beside another entry, and no cycle in which a
  filter and a normal request met at the shared unit. The mutant passes all
  nine runs. Not observable.
* First stage of the ``clk_in`` reset synchronizer without reset
  (``u_rst_in.stage1_q``, ``rtl/dnp_reset_sync.sv`` line 15). The input side
  does not depend on the tap count. After an input reset alone the first
  beat is taken 14.300 to 15.766 ns after the release instead of 15.966 to
  17.432 ns in ``reset_in``, one ``clk_in`` period earlier at each reset. In
  ``reset_core`` and ``reset_both`` the times are unchanged. Both timings
  meet the interface specification's bounds (section "Resets"), so the reason
  given at 9 taps holds. The mutant passes all
  nine runs. Not observable.
* ``!switching`` stuck at 1 in ``launch`` (control, ``rtl/dnp_schedule.sv``
  line 83), mutant 109 of the draw. A pair then issues at slot 0 of the
  period in force while a period switch waits for its pause. With
  assertions compiled in, ``workload``, ``gaps`` and ``backpressure`` stop on
  the schedule's pause assertion (``rtl/dnp_schedule.sv`` line 146) at 1.76,
  25.53 and 26.15 µs, and the other six pass. Without assertions
  ``backpressure`` fails with "output incomplete, 13 errors", the first at
  level-0 entry 1,076, a tile of its 1,024 x 8 frame, and the other eight
  pass. The monitor counted 218 cycles in which a filter and a normal request
  met at the shared unit in ``backpressure``, the first at 26.2 µs, and none
  in the other runs. In ``workload`` every pair of rows 4\ *k* + 2 (6,144
  pairs) issued while a switch waited, so those rows kept the 5-cycle period
  and the run read 2,497 cycles per kilopixel against 2,461. Caught by
  ``backpressure``. A copy of the RTL before the drain's third skid entry
  gave the same verdicts and read 2,499.

Tile ring
---------

The 13-tap grade's tile buffers became rings in release 1.3 (plan, section
Tile ring). The 9-tap RTL is unchanged in synthesis, and its bench runs give
release 1.2's cycles.

Ring cases
~~~~~~~~~~

The cases in ``tests/cases/ring`` end frames on partial tiles at every level,
at lengths that legal formats give, and run at both tap counts in
``make -f mk/tb.mk sim-ring`` and in the long regression. The generator
checks each last-tile length and each wrap in the model before it writes a
case.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - case
     - what it reaches
   * - ``ring/wrap``
     - four 112 x 20 frames back to back. Each frame moves the level-0 ring
       by 192 places, so frame 2's first tile runs from place 192 over 255 to
       63, and 17 tiles wrap in all
   * - ``ring/level1``
     - three 176 x 12 and three 80 x 12 frames, level-1 last tiles of 16 and
       112 pairs
   * - ``ring/level2``
     - three 112 x 36 and two 176 x 12 frames, level-2 last tiles of 124 and
       4 pairs
   * - ``ring/config``
     - three configuration packets, each right behind a frame with partial
       tiles at every level, each followed by a frame whose every pair is
       listed and shows the packet at every level. A deadlock ends on the
       bench's watchdog
   * - ``ring/resets``
     - 112 x 20 frames with ``rst_core_n`` alone, ``rst_in_n`` alone, an SOF
       abort and a header abort in mid-frame, each after a frame has moved
       the level-0 ring to place 192, each followed by a frame that must
       match the model
   * - ``ring/compact``
     - three 176 x 12 frames with a stop in a 16-pair level-1 tile, a
       level-0 wrap and a weights packet behind the second frame

Each case but ``compact`` also runs as ``_stalls``, with the output stopped
inside the partial or wrapping tile and random stalls around it. Each was
seen failing on one corrupted expected line in a partial or wrapping tile, or
in the frame after a packet or reset. ``compact`` is not a sign-off bench
run, because the eleven runs already take 33.8 s of the 40 s at 13 taps.

Every bench run and ring case passed at both tap counts, on release 1.2 and
on the ring RTL, with the same pairs per level. Cycle counts are equal or
lower at 13 taps, and equal at 9 (run record "13-tap grade: tile ring").

Assertions and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dnp_tiles`` and ``dnp_drain`` assert that the ring's free count stays
within 0 to 256, that no place is written while 256 are unread, that the
drain reads only places of complete tiles, counted apart from the writer,
that a ring is read in the order it was written, and that the drain's queue
holds at most sixteen tiles. ``make -f mk/tb.mk ring-probes`` builds five
13-tap benches, each with one planted fault, and passes only when each
fault fails the assertion planted for it in ``backpressure`` or
``partial/112x20_3``. The counters behind these assertions are left out of
synthesis.

Model and rates
~~~~~~~~~~~~~~~

The schedule model runs cycle by cycle with the tile places, the queue in
completion order, the drain's read rule and the output (``model/tiles.py``).
``make model`` holds it, at the halves rule, to release 1.2's extra cycles on
the 20 partial-tile formats at both tap counts and to the workload's 2,461
and 2,997, and with the ring to 2,500 or less at 13 taps. It fails when the
halves are held to 2,500. ``make regression`` compares each measured rate
with the model of the level's own rule within 0.1%.

Mutants
~~~~~~~

The 13-tap draw of sign-off's mutant check on the ring RTL caught 26 of 30
and 19 of 20. One survivor lies in the ring's new text: bit 1 of the index in
``in_flight[0]`` inverted in the tile buffers' idle, so idle reads level 2's
reservations twice and level 0's never. No port can show it by our
reasoning, which was not proved: a level-0 pair is reserved at its issue and
counted until its write, and in that time it is in the filter, whose idle
waits a fixed count after the last issue, or in the normals, whose idle needs
every stage and the output pair empty, so the block is never idle while
``in_flight[0]`` is above zero. The other four survivors are those of the
release 1.2 draw.

Four more draws at 13 taps (``signoff run --only mutants --seed N``, for
review) were taken to reach the ring's pointers and counts. They drew eight
mutants in ``dnp_tiles`` and ``dnp_drain``, and three in the ring's new text.
None of the draws reached the read places or the queue's new entries.

==== ================ ================ ===================================================
seed all              control          tile and drain mutants
==== ================ ================ ===================================================
2    pass             pass             ``in_flight`` bit 3 and a skid condition caught;
                                       ``write_hit`` caught; ``in_flight`` reset stuck
                                       (control) survived
3    22 of 30 (FAIL)  pass             ``release_count`` level, the occupancy term and
                                       ``write_hit`` caught
4    pass             pass             ``tile_finished`` and the open-tile count's
                                       ``frame_end`` caught; ``in_flight`` update stuck at
                                       0 (control) survived
5    pass             pass             a credit bit and two ``current_index`` mutants caught
==== ================ ================ ===================================================

The two surviving ``in_flight`` mutants are of the same kind as survivor 12:
``in_flight`` feeds only the tile buffers' idle, and by the reasoning above
no port shows it.

Seed 3
~~~~~~

The draw of seed 3 (``mut3``, on commit 337af58) caught 22 of 30 over all
modules, under the bar of 26, and 18 of 20 in control logic. None of its
eight survivors is in the ring's new text. Three are now caught by the
``reset_config`` run, three are caught by the bank quiet check outside
sign-off, and two are left to reasoning. The mutant numbers are those of the
draw, and each was also run on the sign-off check's own mutant build with
``+signoff_mutant``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - mutant
     - change
     - answer
   * - 4
     - the reset branch of ``beyond_q`` always taken
       (``rtl/dnp_decoder.sv`` line 257), so a packet's word count wraps
       after word 255
     - Caught by ``reset_config``. Beat 256 of its long weights packet
       becomes word 0 again, and the frame behind it fails at level 0 entry
       1,040 (u 10, v 0).
   * - 6
     - ``period_q[0]`` stuck at 1 in the schedule (``rtl/dnp_schedule.sv``
       line 96)
     - The 4-cycle period reads as 5, so each pair of a row that wants 4
       cycles waits for the switch pause of 50 cycles. The pairs stay right
       and only the rate suffers, which no bench run limits. Caught by
       ``reset_config``, whose input reset after a pause of 160 ``clk_in``
       cycles now finds beats of row 4 still in the FIFO and discards them.
       It fails at level 0 entry 2,186 (u 132, v 2).
   * - 12
     - bit 8 of ``cfg_ws`` reset to 1 (``rtl/dnp_config.sv`` line 140),
       so ``ws[1]`` is 1 after a core reset
     - Caught by ``reset_config``. The frame sent after a core reset
       without a weights packet must be all invalid, and it fails at level 0
       entry 14 (u 9, v 0).
   * - 0
     - ``write2`` stuck at 1 in the level-2 row memory's enable
       (``rtl/dnp_downsample.sv`` line 685)
     - The memory reads in every cycle without a write, and its read
       register's gate opens behind each read. The fetch takes the read
       register exactly two cycles after its own read, which the mutant does
       not change, and a write still returns the old word. No port shows it.
       The bank quiet check fails on the same change (probe
       ``level2_enable_held``).
   * - 14
     - test pin of the filter's configuration-copy gate inverted
       (``rtl/dnp_clock_gate.sv`` line 35)
     - The copies are clocked in every window cycle and take the values
       that they already hold, because configuration writes wait for an idle
       datapath. No port shows it. The bank quiet check fails on the same
       change (probe ``copies_test_pin``).
   * - 15
     - ``u_window.u_row0.read_q`` stuck at 1 (``rtl/dnp_sram_256x64.sv``
       line 29)
     - The read register loads in every window cycle. The window takes it
       exactly two cycles after its read, as before. No port shows it. The
       bank quiet check fails on the same change (probe ``row_read_held``).
   * - 9
     - the FIFO's ``CLEAR_HOLD`` state never matched
       (``rtl/dnp_async_fifo.sv`` line 78), so the write side goes from the
       hold straight to done
     - The write side skips its two hold cycles and its wait for the
       acknowledge to fall, and raises ``s_axis_tready`` earlier. Both
       pointers have been cleared when it does, because the hold is entered
       only on the read side's acknowledge, and the read side stays blocked
       until its own end of the handshake. In the mutant build the first
       beat after each reset was taken 7.5 to 9.2 ns after the release,
       against 15.9 to 17.5 ns, in ``reset_in``, ``reset_core`` and
       ``reset_min``, and all three passed. The interface specification
       bounds this time only from below (section Resets), so a test would
       need an exact latency that it does not give. Not observable, by
       reasoning, not proved.
   * - 21
     - bit 8 of level 2's last row stuck at 0 in the tile writers
       (``rtl/dnp_tiles.sv`` line 55)
     - A legal height is at most 1,024, so ``last_row[2]`` is at most 255
       and its bit 8 is 0. The bit is 1 only while ``cfg_height`` is 0, that
       is before a format is loaded or after a core reset, when no frame can
       start and no level-2 pair is written. Not observable, by reasoning,
       not proved.

Two control mutants of the draw also survive, although that draw meets its
bar. ``level1_valid`` stuck at 1 in the level-1 lane enables (95) only holds
a gate open, and the bank quiet check fails on the same change (probe
``level1_lane_held``). ``row_active`` inverted in the schedule (109) passed
``reset_config`` too and is not answered.

The sign-off draws with ``reset_config`` (``signoff run ... --only mutants``,
commit b8a3128) catch what they caught before. Their draws and survivors are
unchanged, and the level-1 read register held open (``u_lvl1_row.read_q``),
a survivor of both, now fails the bank quiet check (probe
``level1_read_held``).

.. list-table::
   :header-rows: 1

   * - draw
     - run
     - all modules
     - control logic
     - survivors
   * - 13 taps, sign-off
     - ``mutants13_signoff``
     - 26 of 30
     - 19 of 20
     - slot count, ``in_flight[0]`` index, ``u_lvl1_row.read_q``,
       ``u_rst_in.stage1_q``; numerator flags' reset (control)
   * - 9 taps, sign-off
     - ``mutants9_signoff``
     - 27 of 30
     - 18 of 20
     - slot count, ``u_lvl1_row.read_q``, ``u_rst_in.stage1_q``;
       ``!switching``, numerator flags' reset (control)
   * - 13 taps, seed 3
     - ``mut3_after``
     - 25 of 30
     - 18 of 20
     - mutants 0, 9, 14, 15 and 21; 95 and 109 (control)
   * - needed
     -
     - 26
     - 14
     -

The draw again with ``reset_config`` (``mut3_after``, commit b8a3128) caught
25 of 30 and 18 of 20: mutants 4, 6 and 12 in ``reset_config``, and the
other five survivors as above. It stays under the bar of 26, because three
survivors can only be seen inside the design and the bank quiet check cannot
count in the sign-off check.

Open points
-----------

* Frames taller than 136 rows and the 1,024 x 1,024 frame are simulated
  only in the long regression, because 64 x 1,024 alone would take about 8 s
  of the sign-off bench's 40 s.
* The bench time stays close to the 40 s guideline on a loaded machine, and
  the workload cannot get shorter.
* The sweep over every legal width from 64 to 1,024 runs only in the long
  regression, for the same reason. In the bench runs the gaps run covers 64,
  80, 96, 112, 128 and 208.
* At 13 taps every frame narrower than 192 pixels runs at exactly 2,500, the
  limit, so any lost issue slot in such a frame is a miss. With the tile
  rings none of the 84 rates of the long regression reads above 2,500, but
  the margin at those widths is zero.
* The schedule model assumes an output that is always ready, so rates under
  back-pressure are not modelled. Its tile queue has no size limit, and the
  drain's sixteen entries are held by an assertion in the runs, not proved.
* The ring's idle term for level-0 reservations, and ``in_flight`` as a
  whole, is left to reasoning (see `Tile ring`_).
* The review draw of mutants at 13 taps with seed 3 catches 25 of 30 with
  ``reset_config``, still under the sign-off bar of 26 (see `Seed 3`_).
  Three of its survivors are seen only by the bank quiet check, which the
  sign-off bench may not hold. The FIFO's clear state and bit 8 of level 2's
  last row are left to reasoning, not proved. ``row_active`` inverted, a
  survivor of that draw's control logic, is not answered.
* The bank quiet check and the core reset bench run beside the sign-off
  bench, in CI, and not in the gate-level runs. The sign-off bench's own
  ``rst_core_n`` check allows ``s_axis_tready`` high for three ``clk_in``
  edges after the assertion and cannot be changed.
* The bench holds each reset for 15.088 ns, the minimum of the Resets
  section at the nominal clocks (16 ``clk_core`` cycles), and never longer in
  the minimum-length cases.
* ``config_change`` and ``reset_min`` have not been run in the four-state
  simulator or from a random start state.
* Random start states of the whole design are left to the simulators'
  options. The bench itself starts every run from a reset at time zero.
