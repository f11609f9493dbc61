Plan review
===========

The plan was reviewed twice against the requirements before design work, and
again after each change to the architecture, by readers who had only the
requirements and the plan, each working concrete cases through it. Every finding below was shown with a failing case. The fix
is now in the plan or the interface specification, and the last column names
the test or run that covers it. Runs named ``test=...`` are runs of the
top-level testbench (``tb/keila_dnp_tb.sv``) at the built 9 taps.
``make sim-all-13`` repeats the same nine runs at 13 taps.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - H is a multiple of 4, so the last level-0 row is 4k+3 and its level-2
       row has no later even rows to compute its normals in. At 64 x 8 every
       level-2 normal is lost, the last tile never closes and a following
       configuration packet deadlocks.
     - high
     - The last level-2 row's normals are served in the slot-4 periods that
       follow (the next frame's first rows, or a tail of empty periods), and
       the frame ends only after its last pair is written.
     - ``test=basic`` (single 64 x 8 frame, and a frame followed by a
       configuration packet)
   * - 2
     - The window's clock gate opened two cycles before the first issue, but
       rows 0 and 1 are written into the row memories before that, with the
       clock stopped.
     - high
     - Each enable rises before its unit's first access, for the window at the
       start of frame.
     - ``test=basic`` (rows 0 to 2 exact after idle and after a packet)
   * - 3
     - Synchronous resets need clock edges, but the enable flops clear first
       and the gates stop, so the gated units keep their power-up state.
     - high
     - Every root-gate enable is forced on while its domain's reset is
       asserted, and the minimum reset length covers the enable flop, the
       latch and two gated edges.
     - ``test=reset_core`` at the minimum length; sign-off gate-level
       simulation from random starts
   * - 4
     - FAx1 output slew at SS exceeds 90 ps into one copy of its own input,
       so an adder driving an adder breaks the data slew limit.
     - high
     - The grade puts every cell that cannot drive one copy of its own input
       within 90 ps at SS on the dont-use list.
     - grade set-up run (cells added), first synthesis (cells by unit), worst
       data slew after placement
   * - 5
     - The last level-1 requests of row 4k+3 reach the shared unit about 23
       cycles after issue, inside row 4k+4, where slot 4 already serves
       level-2 normals.
     - medium
     - Slot 4 passes to level 2 only when the last level-1 request of the odd
       row has reached the shared unit.
     - RTL assertion that no two requests meet in one cycle, active in every
       run; ``test=gaps`` on widths 64 to 128
   * - 6
     - With whole cycles per pixel, 10 to 12 taps still need three cycles a
       pixel, so a five-cycle pair period cannot hold.
     - medium
     - A pixel takes two cycles at 13 taps and three at 9 to 12, with
       periods to match.
     - ``test=workload`` at 9 taps (2,997 cycles per kilopixel) and at 13
       taps in ``make sim-all-13`` (2,461); the rate table of
       ``model/schedule.py`` for 9 to 13 taps
   * - 7
     - With single-pixel bubbles an odd column can take slot 0, and its
       level-1 request then meets the other pixel's rsqrt.
     - medium
     - Pixels are issued in column pairs and a bubble takes the whole period.
     - ``test=gaps`` with the RTL slot assertion
   * - 8
     - A configuration header inside an H = 480 frame waits for idle, the
       window waits for the rows behind it, and nothing moves.
     - medium
     - A header or an SOF inside an open frame ends that frame with invalid
       rows, and is then taken.
     - ``test=inframe``
   * - 9
     - After a core reset in the middle of a seed packet, a payload beat with
       TUSER[1] = 1 is taken as a header.
     - medium
     - Headers are marked TUSER = 2'b11. After a reset the decoder discards
       payload beats up to the next header and pixel beats up to the next
       SOF, and ignores an illegal frame format.
     - ``test=reset_core``, ``test=reset_in``
   * - 10
     - The stage budget of 800 ps was 75 ps too kind at SS with aging and
       OCV.
     - medium
     - Stage figure of 725 ps, trees cut every two levels, multiplies
       registered before their final adders.
     - placed timing at SS within 5% of the period (``runs/``)
   * - 11
     - SRAM inputs need 50 ps of hold, more than a flop's clock-to-output at
       FF, so every macro input fails hold.
     - medium
     - SRAM clock pins are tapped earlier than their driving registers, and
       the pin channels leave room for two hold buffers an input.
     - hold at FF after the clock tree, with the count of hold buffers at macro
       inputs (``runs/``)
   * - 12
     - The kit's dont-use list bans SDFH and ICG cells, and a grade that only
       tightens cannot lift that.
     - medium
     - Scan flops and clock gates are placed only by explicit instantiation
       (the gate wrapper and the scan swap).
     - the grade script's failing case on a list that drops a kit entry
   * - 13
     - A reader counted 336 ps of clock insertion into the 470 ps output
       budget and found -63 ps.
     - not a fault
     - Port budgets count from the mean clock arrival, so insertion cancels.
       Each clock's port registers are kept together.
     - sign-off port-budget and port-skew items

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - A 960 x 720 frame with ``m_axis_tready`` low as the last level-2
       normals start: the tail issues no pixels, so no room check runs and 64
       pairs are lost; reserving room at the pixels instead hangs, because
       the open tile half can neither fill nor drain.
     - high
     - Level-2 depths need no tile room. Each deferred level-2 normal checks
       level-2 room, counting pairs in flight, as it enters the pipeline, so
       the tail lengthens under back-pressure, and row 4k+7 waits until the
       normals of level-2 row k are done.
     - ``test=backpressure`` (``m_axis_tready`` low while level-2 normals are
       pending)
   * - 15
     - ``rst_in_n`` falls 10 ps before a ``clk_core`` edge and its
       asynchronously asserting synchronizer clears some bits of running
       logic inside their setup window; ``rst_core_n`` likewise drops
       ``s_axis_tready`` in mid-cycle at a running front end.
     - high
     - ``rst_in_n`` enters ``clk_core`` through a plain two-flop synchronizer
       (synchronous assertion). ``rst_core_n`` enters ``clk_in`` through a
       reset synchronizer, because no beat may be taken during it, so it drops
       ``s_axis_tready`` in mid-cycle as ``rst_in_n`` does. The FIFO is cleared
       by a request and acknowledge handshake, so neither side sees a pointer
       jump.
     - ``test=reset_in`` (assertion swept over the phases of a FIFO transfer,
       configuration intact); ``make reset-tready`` (``rst_core_n`` asserted
       at 12 phases of the ``clk_in`` cycle with ``s_axis_tvalid`` high);
       sign-off crossing check
   * - 16
     - After power-up the first intrinsics packet is discarded, because the
       decoder drops configuration beats up to the next TLAST.
     - medium
     - The decoder discards payload beats only up to the next header
       (TUSER = 2'b11) and takes that packet.
     - ``test=reset_both`` (first packet after reset takes effect)
   * - 17
     - Back-to-back 1,024 x 1,024 frames with a fixed five-cycle period need
       2,501.2 cycles per kilopixel, over the limit of 2,500, and smaller
       frames are worse.
     - medium
     - Rows 4k+2 use a four-cycle period when no level-2 normal is pending,
       with a pause at each period change, and the last level-2 row's normals
       overlap the next frame's first rows.
     - ``test=workload`` at 13 taps in ``make sim-all-13`` (2,461 cycles per
       kilopixel against 2,464 from ``model/schedule.py``), and ``gaps`` and
       ``backpressure`` there, which also switch period
   * - 18
     - After a core reset alone the next frame opens with a cleared width and
       height of zero.
     - medium
     - ``rst_core_n`` clears a format-valid flag that a legal frame-format
       packet sets, and pixel beats are discarded while it is clear.
     - ``test=reset_core``

Review of the plan changes
--------------------------

The schedule with four- and five-cycle periods, the tap count of 9 and the
reduced normal arithmetic were reviewed against the requirements, the plan and
the interface specification by a reader who had no part in them. The request
residues, the switch gap, level-2 slot ownership, the level-2 row memory, the
throughput of deferred normals at W = 64 and the ranges of the reduced
arithmetic were worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - At 9 taps every pair takes six cycles and two frame boundaries fall in
       the measured window, each waiting for two input rows at 600 MHz, so the
       workload cannot come below about 3,013 cycles per kilopixel, against
       the limit of 2,500.
     - medium
     - None in the design: the limit assumes 13 taps and the plan's rule sets
       9. The miss is listed in ``signoff/pending`` with its figure.
     - ``test=workload`` (3,014 at review, 2,997 since frames follow each
       other without a pause)
   * - 20
     - W = 80, H = 12 gives a last level-0 tile of 64 pairs. With
       ``m_axis_tready`` low, a ring counted in pairs lets the next frame's
       second tile overwrite the undrained partial tile in its half.
     - medium
     - A partial tile charges its unused places to the room count until the
       drain has passed them, and no pair of a new frame is reserved at a level
       before that level's last tile of the previous frame is closed.
     - ``test=backpressure`` (frames with partial tiles under a stalled
       output)
   * - 21
     - "Level 2 owns the slot except during odd rows" read literally hangs
       after the last frame (its last row is odd) or at a row 4k+7 that waits
       for level-2 normals.
     - low
     - The plan now says level 1 owns the slot from the first issue of an odd
       row until 67 cycles after its last issue, and level 2 at all other
       times.
     - ``test=basic`` (frame then configuration), ``test=backpressure``
   * - 22
     - "Pause 50 cycles after the last pair" leaves the reference cycle open,
       and one cycle less makes a filter request meet the last level-1 request.
     - low
     - The rule is written as T_new ≥ T_last + 50.
     - ``make sim-all-13``: the nine runs at 13 taps with the slot
       assertion compiled in. Since 4-cycle rows need frames 192 pixels
       wide, only ``workload``, ``gaps`` and ``backpressure`` change period
       (96, 4 and 2 switches). A pause one cycle shorter fails ``workload``
       and ``gaps`` on the shared unit's collision assertion, and the other
       seven pass (the 9-tap runs never change period)
   * - 23
     - The output clamp of the normal can never act, and the upper 32 bits of
       the rsqrt operand are always zero after the reduction.
     - low
     - None: both are kept as harmless identities, and the shared unit keeps
       its 64-bit operand for the plan's interface.
     - none needed

Review of the frame-change rules
--------------------------------

The rules that let frames follow each other without a pause were reviewed
against the requirements, the plan and the interface specification by a
reader who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - Back-to-back 80 x 12 frames, with ``m_axis_tready`` low while level-0
       tiles 5 and 6 are full and then high for 71 beats of tile 5. Tile 7
       (64 pairs) is reserved into the drained places, and its last
       reservation charges 64 unused places, so the 9-bit room count goes
       from 7 to -57 and reads 455. The next frame's first pairs are written
       over tile 6 before it is drained.
     - high
     - The room count is signed (10 bits, -127 to 256), so a count below
       zero holds reservations until the drain returns the places.
     - ``test=backpressure`` (output stopped 71 pairs into level-0 tile 5 of
       the first 80 x 12 frame). Before the fix it failed on the room-count
       assertion, and with assertions off on level-0 tile signatures.
   * - 25
     - Two 64 x 8 frames at 9 taps, with the second frame's SOF and rows 0
       and 1 written before the first frame's last pair and the input then
       idle for 2,000 ``clk_in`` cycles. If the window enable fell at the
       first frame's last pair, nothing would raise it for row 2 and the
       second frame would hang.
     - not a fault
     - None in the RTL. The enables stay on while a frame is open at the
       ingress, and the second frame is open from its SOF. The plan's clock
       gating section now says so.
     - ``test=gaps`` (rows 0 and 1 of the second frame at full rate, then 600
       ``clk_in`` cycles idle), which also passed before the fix
   * - 26
     - The RTL freeze note said that changes after the freeze are ECOs, so
       that make rebuilds the frozen database, and then recorded an RTL
       change that make builds instead.
     - low
     - The note moves the freeze to the commit that holds the RTL changes,
       states the exception once and names this review as the change's
       review.
     - none needed
   * - 27
     - No run had a partial last tile reserved while the tile two before
       was still draining, so finding 24 passed all nine runs.
     - medium
     - The directed case of finding 24 was added.
     - ``test=backpressure``

Review of the 13-tap speed grade
--------------------------------

The 13-tap grade changes the sizing, the outline and the schedule, so it was
reviewed twice against the requirements and the plan with its section on the
grade, each time by a reader who had no part in it. The first reading worked
the grade's budgets and found rows 28 to 30. The second worked the schedule,
the tile buffers, the frame changes, the outline and the timing of the built
grade, and found rows 31 to 36. Runs named ``make rate`` and ``make
regression`` are described in the verification notes, and ``LEVEL=`` selects
the grade.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - The top's default is 9 taps and the sign-off bench cannot set a
       parameter, so a 13-tap level read through the released design
       description would run its bench at 9 taps (2,997 cycles per
       kilopixel against 2,500), prove a 13-tap netlist against 9-tap RTL and
       take its power windows from a 9-tap run.
     - high
     - The level has its own design description, naming a copy of the top
       with ``FILTER_TAPS`` 13 that make writes from the one RTL, and every
       check of the level, the own checks included, reads that copy.
     - the 13-tap level's sign-off bench (workload 2,461 cycles per
       kilopixel) and its equivalence and RTL checks on the 13-tap netlist
   * - 29
     - With 4-cycle rows at every width a pixel takes 2.375 + 22.75/W cycles
       at 13 taps: 2,730 cycles per kilopixel at 64 wide, 2,553 at 128 and
       2,504 at 176.
     - medium
     - 4-cycle rows are used only in frames at least 192 pixels wide, in the
       RTL, the schedule model and the plan. At 9 taps the synthesized
       netlist is unchanged.
     - ``make LEVEL=keila_dnp_13taps rate`` (64, 176 and 192 wide) and the
       model's table of every legal width; the same runs with 4-cycle rows
       forced from 64 wide read 2,730.5 and fail
   * - 30
     - The release 1.0 notes give the chip 2.5% less the block's drop. About
       a fifth more activity at 13 taps raises the block's drop, so with the
       published chip share the cells would see more than 2.5%.
     - medium
     - Each grade's integration notes give its own drop and the chip's share
       that follows from it, and say that the shares differ.
     - sign-off's IR figures of each level and the integration notes
   * - 31
     - Three back-to-back 112 x 20 frames at 13 taps. The last level-0 tile
       of each frame is partial, so its unused places are charged at once,
       and the drain, reading a level-1 tile at half rate, returns no
       level-0 place for 57 cycles. The next frame's first pair waits, and
       the frames run at 2,524.6 cycles per kilopixel (144 x 12 at 2,531.8).
     - medium
     - At 13 taps the drain has a third skid entry and reads a tile at one
       pair a cycle. The wait falls to one period per frame change, and
       112 x 20 runs at 2,502.2 and 144 x 12 at 2,502.9. The rest is listed
       as an open item, because a tile on the output stream cannot be
       interrupted and the level-1 tile starts before the level-0 tile
       completes.
     - 13-tap runs of the rate cases at widths 80 to 176 and heights 12 to
       44 in ``make regression``; open item in ``signoff/pending``
   * - 32
     - The bench does not judge the rate, so a change of the width rule
       (4-cycle rows from 64 wide) passes all nine runs.
     - medium
     - Rate runs outside the bench compare each format with the schedule
       model and the specification's limit.
     - ``make rate``, which fails on the 4-cycle rows forced from 64 wide
   * - 33
     - Placed slack of +11 ps at SS with ideal clocks in the filter taps
       leaves less than the 40 ps of clock OCV that the stage budget holds
       back.
     - medium
     - None in the plan's gate, which is 5% of the period at placement. The
       slack after the tree and routing decides, and no filter stage was
       added, so the request offsets stay as they are.
     - flow after routing and sign-off slack of the 13-tap level
   * - 34
     - The width rule changes RTL that the frozen 9-tap block is built from,
       so its signed-off runs would no longer describe what make builds.
     - low
     - The freeze note records the change as the second exception. The
       synthesized 9-tap netlist of the changed RTL is byte-identical to that
       of ``d61be30``, and so is the 9-tap placement and final layout.
     - 9-tap ``make signoff`` from a clean checkout (release 1.1 run)
   * - 35
     - The interface specification and the plan state the 4-cycle rule
       without the width condition, and give no 2,500 limit, so a bench
       written from them would expect 4-cycle rows at 64 wide.
     - low
     - The specification's rate section states the width condition, the
       limit of each grade and the frame-change loss, and the plan's period
       table gives the width.
     - ``make rate``
   * - 36
     - Both grades hand off a cell named ``keila_dnp``, with outlines of
       245.106 x 176.310 and 252.666 x 181.710 um, so a chip that mixed one
       grade's LEF with the other's GDS or Liberty would see no name clash.
     - low
     - The 13-tap grade's views name the cell ``keila_dnp_13taps`` in every
       file (netlists, LEF, GDS top cell, Liberty, SPEF, SDC), and the
       9-tap views keep ``keila_dnp``. The RTL top keeps one name.
     - ``make views`` readback of each level (name and die outline of every
       view), and ``make views-tests``, which fails on a LEF with the other
       grade's name
   * - 37
     - Shared-unit slots at 4- and 5-cycle periods, with switches, tails and
       back-pressure: the 13-tap offsets are distinct modulo 5 and 4, and
       the 50-cycle switch pause puts every old request before every new
       one.
     - not a fault
     - none
     - nine runs at 13 taps with the slot assertion
   * - 38
     - Tile room on 4-cycle rows, where ``u_tile0`` is busy in every cycle:
       with whole tiles the level-0 count stays below 256.
     - not a fault
     - none
     - ``test=workload`` at 13 taps
   * - 39
     - Outline, utilization and pins: 53.03% at the start, a die 1.7% under
       the 46,700 um2 allowed, and 69, 133 and 21 signal pins on the west,
       east and south edges.
     - not a fault
     - none
     - floorplan and scan check of the 13-tap level
   * - 40
     - The core reset synchronizer locked at the core's centre: the farthest
       reset endpoint comes from about 365 to about 212 um, and the reset
       lengths do not change.
     - not a fault
     - none
     - placement and sign-off slack of the 13-tap level

Review of register clock gating
-------------------------------

The plan's section on register clock gates was read against the requirements,
the release 1.1 flow scripts and RTL, and the kit's figures for the gate and
flop cells. Nothing was run for the review itself. Rows 41 to 44 are its four
findings, and rows 45 to 48 its lesser points and one added by us.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 41
     - The floorplan script locked every ICG in one row north of the
       ``clk_core`` pin and looked for an enable flop named after the first
       part of the gate's name. The first bank gate found no such flop and
       stopped the floorplan, and with matching names some 178 gates would
       have stood 100 to 200 um from their banks.
     - medium
     - Root gates are found by their five instance names and locked as
       before. Every other gate is a bank gate, moved beside the flops that
       it clocks after global placement, and the floorplan check holds root
       gates within 10 um of the pin and each bank gate within 30 um of its
       flops.
     - floorplan and scan check of each grade, and ``make flow-tests``, which
       plants a bank gate 90 um from its flops
   * - 42
     - The trunk classifier called a net a leaf once it reached one flop or
       macro clock pin, so a net that fed a bank gate and the unit's free
       valid bits would be routed on M2 to M5 and pass the trunk check.
     - high
     - Every net into a gate's clock pin is a trunk, routed on M6 and M7, and
       a net that mixes gate and flop or macro loads fails the check. The
       tree stage mends such a net if the tree builder leaves one.
     - trunk check of each grade, and ``make clock-check-tests``, which moves
       a flop onto the net into a bank gate
   * - 43
     - An enable registered a cycle before the bank's load cannot be met for
       the window's combinational issue, the shared unit's requests or the
       FIFO's handshake, and port registers behind a gate (about 40 ps at
       SS) would lag the other port registers of their clock by more than
       the 30 ps of port skew.
     - medium
     - Each bank's enable is its existing load condition, timed to its gate
       like any path. Port registers stay ungated.
     - every bench run and the rate runs with release 1.1's cycles, the long
       regression, and sign-off's port-skew items of each grade
   * - 44
     - The wrapper was fixed at ICGx4 and the tree sized only buffers, so a
       bank larger than about 22 flop clock pins would break the 60 ps clock
       slew limit with nothing to mend it.
     - medium
     - The wrapper takes its drive from the bank's size, and the tree stage
       puts a buffer below every gate of a bank above 16 flops.
     - own clock slew check at every gate pin at SS, TT and FF in both modes
   * - 45
     - A bank that loads on a configuration write must see that write's
       edge, but its root gate is shut between frames.
     - medium
     - The configuration groups and the decoder's seed registers are gated
       directly below the free clock on their write strobes. The filter's
       configuration copies load while the filter is idle, after the window's
       root gate has opened for the frame.
     - ``test=config_change`` (weights, range kernel, intrinsics, format and
       seed words changed between two frames) at both tap counts
   * - 46
     - The kit's decap cells have no Liberty or Verilog model, so a netlist
       that lists them cannot be simulated or proved.
     - low
     - The fill places the decap cells ahead of the plain fillers, and every
       netlist that the flow writes leaves out physical-only cells, found as
       masters without a signal pin.
     - sign-off's gate-level simulation and equivalence on the final netlist
       of each grade
   * - 47
     - At 13 taps the normals are busy in 52% of their cycles and the shared
       unit in about 92%, so a gate there saves less than at 9 taps.
     - low
     - Each bank's saving was estimated from its flop count and busy
       fraction in each grade before it was gated, and the shared unit is
       left on its root gate in both grades.
     - the run record of power by register bank, and the before-and-after
       power of each grade
   * - 48
     - With two levels of gating the minimum reset length must also cover the
       bank gate's latch.
     - low
     - None needed. The bank enable is ORed with the reset synchronizer's
       output, and its latch is open while the root-gated clock is low, so
       the bank takes the same two gated edges as the rest of its unit. The
       specification keeps 16 ``clk_core`` and 8 ``clk_in`` cycles.
     - ``test=reset_min`` (each reset alone and both at the minimum length,
       in mid-frame and between frames) at both tap counts

Review of the ring-addressed tile buffers
-----------------------------------------

This review read the plan's ring before the RTL was written and worked cases
through it by hand, without a run. Each finding was then covered by a run of
the ring RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 49
     - The tile buffers were idle only while every level's write place was at
       the start of a half. In a ring a 64 x 8 frame leaves the level-2
       writer at place 32, so idle stays low and a configuration packet after
       the frame waits for ever.
     - high
     - Each level counts the pairs of its open tile. The count marks the
       128th pair, and idle needs the three counts and the three reservation
       counts at zero.
     - ``test=config_change`` and ``test=backpressure`` at both tap counts;
       ``ring/config`` and ``ring/config_stalls`` (a packet right behind
       frames with partial tiles at every level, then a frame that must show
       it) and ``ring/compact`` in ``make -f mk/tb.mk sim-ring``
   * - 50
     - The schedule model had no places, drain or output, so it read 2,500.0
       where the RTL read 2,502.2 and 2,502.9, and a model check of the ring
       could not fail.
     - medium
     - The model runs cycle by cycle with per-level place counts, the tile
       queue in completion order, the drain's read rule and the output, for
       the tile buffers in halves and in a ring.
     - run record "13-tap grade: tile ring" (the model at the halves rule
       gives release 1.2's extra cycles on every rate of the long
       regression, and with the ring every rate reads 2,500 or less);
       ``make regression`` holds each measured rate to the model within
       0.1%
   * - 51
     - Once a frame's first pair issues earlier, every later pair moves, and
       under output back-pressure the issue may run ahead where release 1.2
       held it, so equal cycle counts cannot hold on every run.
     - medium
     - Pairs, tile boundaries and ``m_axis_tlast`` of every level are
       compared on every run. Cycle counts must be equal on always-ready
       runs whose frames end on whole tiles and no higher on the others.
     - every bench run, the ring cases and the long regression at both tap
       counts against release 1.2 (run record "13-tap grade: tile ring")
   * - 52
     - Last tiles of 1 and 127 pairs cannot be built from legal formats,
       since widths are multiples of 16 and heights of 4.
     - low
     - Partial tiles are tested at lengths that occur: a level-0 tile that
       wraps from place 255 to 0, level-1 last tiles of 16 and 112 pairs and
       level-2 last tiles of 4 and 124 pairs, each with and without output
       back-pressure.
     - ``ring/wrap``, ``ring/level1``, ``ring/level2`` and their
       ``_stalls`` runs at both tap counts; the case generator checks each
       last-tile length and the wrap in the model
   * - 53
     - The read of a tile's last pair returned 128 less its index. In a ring
       a full tile that ends at place 63 would return 65 places, and
       undrained places would be overwritten.
     - medium
     - Every accepted read returns one place, the last pair's included.
     - RTL assertions that a ring place is never written before the drain
       has read it and that the free count stays within 0 to 256, each seen
       failing on a planted fault (``make -f mk/tb.mk ring-probes``)
   * - 54
     - A first place in each queue entry would add flops and an adder in
       front of the tile macros' address pins.
     - low
     - The drain keeps a read place for each level and a current place that
       drives the address from a register.
     - ``make ring-paths`` at 13 taps (address pins and drain read places at
       placement and global routing); the read-order assertion in
       ``make -f mk/tb.mk ring-probes``
   * - 55
     - The plan called the 13-tap schedule change the grade's one RTL change,
       which no longer held.
     - low
     - The plan's RTL freeze section lists the three 13-tap changes and the
       reason for each.
     - the plan, sections RTL freeze and Tile ring

Review of the hold and clock-tree recovery
------------------------------------------

This review read the plan's recovery section, the run records of register
gating and release 1.3, the normals RTL, the clock gate wrapper, the scan,
placement and tree scripts, the constraints and the floorplan check, and
worked cases through them with the kit's FF figures for the gate and buffer
cells, without a run. Each finding was then covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 56
     - A delay-line hop from stage k to stage k+1 hangs on two gates with
       different enables, so a split by location leaves the gate, the buffer
       below it and the leaf between the parting and the flops, and the hop
       gains 1 to 3 ps.
     - high
     - The hold aim rests on the scan hops. The split is chosen for clock
       wire and latency. A gate that drives a small copy with no buffer
       below, and one gate for two stages on the OR of their enables, were
       tried on one stage pair of release 1.3's placement first.
     - ``delay_line_trial`` and ``delay_line_trial_2`` (``make
       delay-line-trial``: stages 4 and 5 at 9 taps, hold slack of the
       pair's 53 hops and the clock power of the pair's banks in each
       arrangement) and the hold endpoints split by kind in both grades
       (``make recovery-report``), run record "Hold and clock-tree recovery"
   * - 57
     - Equal-size groups per bank do not line up across stages: the
       delay-line flops of two stages, side by side, would hang on copies at
       different centroids.
     - medium
     - One region grid for every normals stage, 30 um or less, with a
       region's gates side by side.
     - the floorplan and scan check (each normals gate and its flops within
       their region, one gate of a stage a region) and the tree report of
       the recovery flows
   * - 58
     - A chain stitched bank by bank would cross the normals area once for
       every stage and group, on the QN pins of the densest unit.
     - medium
     - In the normals a chain covers one region at a time, gate by gate
       within it, and scan wire is reported for each chain.
     - ``make recovery-report`` (scan wire and gate changes per chain,
       before and after) and setup at SS of the normals' paths in the same
       report
   * - 59
     - The trigger for copying an enable's source took the slack of enables
       in other units, and a normals enable is the stage's load condition
       ORed with its reset.
     - low
     - The trigger is each normals enable's own slack, and a copied source
       takes the reset leg with it.
     - the tree stage's gate report (enable setup and hold to every copy,
       against release 1.3); the copy itself was not made, see the plan's
       recovery section
   * - 60
     - The 9-tap slew aim of 54 ps had no mechanism behind it, and a largest
       latency 40 ps lower would leave 24 ps of spread against a 40 ps skew
       bound.
     - low
     - The 57.5 ps is traced to its pin and fixed at its cause, to 55 ps or
       less, and the latency aim is 25 ps.
     - the own clock slew check at SS, TT and FF, and the tree builder's and
       the extracted latency in ``make recovery-report``, in both grades
   * - 61
     - Cell area was given with the macros in one record and without them
       in another.
     - low
     - Standard-cell area without the macros is the measure.
     - ``make recovery-report`` (``cell_area_um2``)
   * - 62
     - Hold endpoints split by kind counted pins and counted buffers twice.
     - low
     - Buffers are counted as cells and endpoints as endpoints.
     - ``make recovery-report``
   * - 63
     - Lockup latches would fall outside the hold-buffer count, and the
       floorplan and scan check followed a chain only through buffers and
       inverters.
     - low
     - Latches are counted with the hold buffers, and the check follows a
       chain through them.
     - ``make recovery-report`` (``lockup_latches``) and the planted wrong
       latch count of ``make flow-tests`` (a latch put into a direct hop
       between gates, since the flow of release 1.4 puts none; the missing
       latch of the earlier rule was planted while it stood)
