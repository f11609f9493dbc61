keila-dnp integration notes
===========================

keila_dnp is a flat hard block on ASAP7 with eleven SRAM macros inside. It takes depth frames
and configuration on a 64-bit AXI4-Stream clocked by ``clk_in`` and returns the vertex and
normal pyramid on a 128-bit AXI4-Stream clocked by ``clk_core``. It comes in two grades built
from the same RTL. ``keila_dnp`` has 9 filter taps, so a pixel takes three ``clk_core`` cycles,
and the workload measures 2,997 cycles per kilopixel, about 354 Mpixel/s at 1.06 GHz. Its die is
245.106 x 176.310 um, with the core 2.16 um (eight rows) inside the die edge on every side.
``keila_dnp_13taps`` is the speed grade with 13 taps, described in `13-tap speed grade`_ at the
end of these notes. Everything before that section is true of the 9-tap block.

Both grades are signed off as release 1.5 (run ``release_1_5``, ``make signoff`` from a clean
checkout of commit ``8af6671``, SIGNOFF PASS for both levels with every own check and view
readback). `Release 1.5`_ gives what changed against release 1.4.1 (signed off on run
``release_1_4_1`` of commit ``11ad36a``), `Release 1.4.1`_ what changed against release 1.4,
`Release 1.4`_ what changed against release 1.3 (signed off on run ``release_1_4`` of commit
``2eb7b7c``), `Release 1.3`_ what changed against release 1.2, which changed the 13-tap grade alone, and `Release 1.2`_ what changed
against release 1.1. The release 1.1 run (``release_1_1``, ``make signoff``
from a clean checkout of commit ``50e3913``) gave SIGNOFF PASS for both levels, and every one of
our own checks and every view readback passed. The 9-tap layout of that run is byte-identical to
that of run ``final_7`` (release 1.0), and every figure below that comes from a layout is that of
``final_7`` and was read again, equal, in ``release_1_1``, unless `Release 1.2`_ gives it anew. Figures that rest on the SRAM macros' typical-only models are marked as estimates.

Release 1.2
-----------

Release 1.2 adds register clock gating (`Clock gating`_) and keeps the pins, the
outlines, the port budgets, the resets and the scan ports of release 1.1. Its record run
(``release_1_2_record``, SIGNOFF PASS for both levels with every own check and view readback)
changes these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``keila_dnp``
     - ``keila_dnp_13taps``
   * - mean clock arrival at the ``clk_core`` port registers, SS / TT / FF (ps)
     - 370.7 / 264.6 / 206.9
     - 410.6 / 293.3 / 229.6
   * - mean clock arrival at the ``clk_in`` port registers, SS (ps)
     - 203.4
     - 205.1
   * - port register skew, worst over corners (ps)
     - 17.9 (limit 47.2)
     - 27.2 (limit 47.2)
   * - full-load standard-cell power, TT, gate level (mW)
     - 35.70 (was 54.15)
     - 46.36 (was 62.10)
   * - idle standard-cell power, TT (mW)
     - 2.50 (was 4.20)
     - 2.85 (was 4.43)
   * - sign-off workload power, total (mW, estimate)
     - 85.0 (was 102.9)
     - 95.4 (was 110.7)
   * - static drop, ``VDD`` / ``VSS`` (estimate)
     - 1.67% / 1.75%
     - 1.71% / 1.58%
   * - drop left to the chip's grid, ``VDD`` / ``VSS``
     - 0.83% / 0.75%
     - 0.79% / 0.92%

The chip's share is the specification's 2.5% less the block's own drop on each rail, as for
release 1.1, and it differs between the grades. The scan chains keep their ports and count,
eight chains with chain 7 on ``clk_in``, and every bank gate is open in shift through SE on
``scan_en``. The hand-off views of both levels were written and read back in the record run.

Release 1.3
-----------

Release 1.3 changes the 13-tap grade alone: its tile buffers are rings (`13-tap speed
grade`_). The 9-tap block's netlist and layout are byte-identical to release 1.2's, and so are
its figures and views. The 13-tap grade keeps its pins, outline, port budgets, resets and scan
ports. Its record run (``release_1_3_record``) changes these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``keila_dnp_13taps``
   * - mean clock arrival at the ``clk_core`` port registers, SS / TT / FF (ps)
     - 390.7 / 279.4 / 218.8 (was 410.6 / 293.3 / 229.6)
   * - mean clock arrival at the ``clk_in`` port registers, SS (ps)
     - 200.1 (was 205.1)
   * - port register skew, worst over corners (ps)
     - 28.0 (limit 47.2)
   * - sign-off workload power, total (mW, estimate)
     - 95.7 (was 95.4)
   * - static drop, ``VDD`` / ``VSS`` (estimate)
     - 1.72% / 1.59%
   * - drop left to the chip's grid, ``VDD`` / ``VSS``
     - 0.78% / 0.91%

A top that balanced its clock to release 1.2's 13-tap views must take the new arrivals from the
release 1.3 views, which were written and read back in the record run.

Release 1.4
-----------

Release 1.4 changes the layout flow of both grades and leaves the RTL, pins, outlines, port
budgets and resets as they were. The scan chains are stitched gate by gate (`Scan`_), the
normals stage gates are copied into regions (`Clock gating`_), the clock tree is rebuilt on that
arrangement, and paths with spare slack give it up for power after the tree. Its record run
(``release_1_4_record_2``) changes these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``keila_dnp``
     - ``keila_dnp_13taps``
   * - mean clock arrival at the ``clk_core`` port registers, SS / TT / FF (ps)
     - 359.0 / 257.8 / 202.8 (was 370.7 / 264.6 / 206.9)
     - 387.0 / 279.9 / 221.4 (was 390.7 / 279.4 / 218.8)
   * - mean clock arrival at the ``clk_in`` port registers, SS (ps)
     - 196.6 (was 203.4)
     - 225.4 (was 200.1)
   * - port register skew, worst over corners (ps)
     - 22.2 (limit 47.2)
     - 22.6 (limit 47.2)
   * - sign-off workload power, total (mW, estimate)
     - 84.5 (was 85.0)
     - 94.4 (was 95.7)
   * - standard-cell power at TT, full load / idle, gate-level activity (mW)
     - 35.22 / 2.58 (was 35.70 / 2.50)
     - 45.33 / 2.96 (was 46.67 / 2.90)
   * - static drop, ``VDD`` / ``VSS`` (estimate)
     - 1.66% / 1.74%
     - 1.72% / 1.59%
   * - lockup latches on the scan chains
     - none
     - none
   * - clock gates (root, bank and normals copies)
     - 343 (was 137)
     - 303 (was 136)

A top that balanced its clock to release 1.3's views must take the new arrivals from the
release 1.4 views, which were written and read back on the record run's layouts (at 13 taps
once the input checks were moved onto the timed ones, see `Timing model`_).

Release 1.5
-----------

Release 1.5 changes the resets alone (`Resets`_). ``rst_core_n`` enters ``clk_in`` through a reset
synchronizer of its own, so ``s_axis_tready`` falls as soon as a core reset is asserted and no beat
is taken during it. Pins, outlines, port budgets, clocks, clock gates and the flow are those of
release 1.4.1. Both levels were laid out again from synthesis, and chain 7 holds two flops fewer
(`Scan`_). The record run (``release_1_5_record``), whose layouts the release run rebuilt
byte for byte, changes these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``keila_dnp``
     - ``keila_dnp_13taps``
   * - mean clock arrival at the ``clk_core`` port registers, SS / TT / FF (ps)
     - 306.1 / 228.0 / 186.1 (was 304.9 / 227.5 / 186.1)
     - 321.3 / 238.7 / 194.5 (was 311.5 / 231.3 / 188.6)
   * - mean clock arrival at the ``clk_in`` port registers, SS (ps)
     - 144.1 (was 131.6)
     - 129.1 (was 129.6)
   * - port register skew, worst over corners (ps)
     - 24.9 (limit 47.2)
     - 26.1 (limit 47.2)
   * - insertion delay at SS without derates, earliest / latest sink (ps)
     - ``clk_core`` 256.0 / 380.6, ``clk_in`` 136.8 / 147.4
     - ``clk_core`` 282.7 / 388.7, ``clk_in`` 121.3 / 133.5
   * - largest ``clk_core`` register latency, extracted at SS (ps)
     - 331.2 (was 324.0)
     - 362.7 (was 339.5)
   * - sign-off workload power, total (mW, estimate)
     - 84.4
     - 93.9 (was 93.5)
   * - standard-cell power at TT, full load / idle, gate-level activity (mW)
     - 35.07 / 2.47 (was 35.09 / 2.48)
     - 44.78 / 2.82 (was 44.36 / 2.75)
   * - static drop, ``VDD`` / ``VSS`` (estimate)
     - 1.66% / 1.74%
     - 1.71% / 1.58%

A top that balanced its clock to the release 1.4.1 views must take the new arrivals from the
release 1.5 views, which were written and read back on the record run's layouts.

Release 1.4.1
-------------

Release 1.4.1 builds the clock tree of both grades of LVT buffers, its root and the SRAM taps
included (`Clock gating`_), and changes nothing else: RTL, pins, outlines, port budgets, resets,
scan chains and clock gates are those of release 1.4. The tree is 60 to 80 ps faster. Its record
run (``release_1_4_1_record``) changes these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``keila_dnp``
     - ``keila_dnp_13taps``
   * - mean clock arrival at the ``clk_core`` port registers, SS / TT / FF (ps)
     - 304.9 / 227.5 / 186.1 (was 359.0 / 257.8 / 202.8)
     - 311.5 / 231.3 / 188.6 (was 387.0 / 279.9 / 221.4)
   * - mean clock arrival at the ``clk_in`` port registers, SS (ps)
     - 131.6 (was 196.6)
     - 129.6 (was 225.4)
   * - port register skew, worst over corners (ps)
     - 19.5 (limit 47.2)
     - 13.1 (limit 47.2)
   * - insertion delay at SS without derates, earliest / latest sink (ps)
     - ``clk_core`` 253.2 / 364.3 (was 285.5 / 452.4), ``clk_in`` 123.7 / 135.3
     - ``clk_core`` 263.7 / 360.2 (was 295.0 / 478.7), ``clk_in`` 122.2 / 133.5
   * - largest ``clk_core`` register latency, extracted at SS (ps)
     - 324.0 (was 385.7)
     - 339.5 (was 416.1)
   * - sign-off workload power, total (mW, estimate)
     - 84.4 (was 84.5)
     - 93.5 (was 94.4)
   * - standard-cell power at TT, full load / idle, gate-level activity (mW)
     - 35.09 / 2.48 (was 35.22 / 2.58)
     - 44.36 / 2.75 (was 45.33 / 2.96)
   * - static drop, ``VDD`` / ``VSS`` (estimate)
     - 1.66% / 1.75%
     - 1.72% / 1.59%

The latest ``clk_core`` sinks are SRAM clock pins, which have taps of their own. A top that
balanced its clock to release 1.4's views must take the new arrivals from the release 1.4.1
views, which were written and read back on the record run's layouts.

Pins
----

The input stream sits on the west edge above the filter-row memories, the output stream on the
east edge beside the drain, and clocks, resets and scan on the south edge. Signal pins are
0.084 x 0.024 um shapes at the die edge, at a pitch of 0.192 um or more. The positions below
count from the die's lower left corner along the edge and were read from the final DEF of
``final_7``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 8 8 22

   * - pin
     - direction
     - count
     - side
     - layer
     - position along the edge (um)
   * - ``s_axis_tdata[63:0]``
     - in
     - 64
     - west
     - M4
     - 136.28 to 148.38
   * - ``s_axis_tlast``, ``s_axis_tready`` (out), ``s_axis_tuser[1:0]``, ``s_axis_tvalid``
     - in
     - 5
     - west
     - M4
     - 148.57 to 149.34
   * - ``m_axis_tdata[127:0]``
     - out
     - 128
     - east
     - M4
     - 17.82 to 42.20
   * - ``m_axis_tdest[1:0]``, ``m_axis_tlast``, ``m_axis_tready`` (in), ``m_axis_tvalid``
     - out
     - 5
     - east
     - M4
     - 42.40 to 43.16
   * - ``clk_in``
     - in
     - 1
     - south
     - M5
     - 15.13
   * - ``rst_in_n``
     - in
     - 1
     - south
     - M5
     - 20.12
   * - ``scan_in[7:0]``
     - in
     - 8
     - south
     - M5
     - 49.12 to 108.64
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - 98.27
   * - ``scan_out[7:0]``
     - out
     - 8
     - south
     - M5
     - 108.83 to 110.17
   * - ``clk_core``
     - in
     - 1
     - south
     - M5
     - 116.12
   * - ``rst_core_n``
     - in
     - 1
     - south
     - M5
     - 117.28
   * - ``VDD``, ``VSS``
     - supply
     - 2
     - top
     - M9
     - straps over the die, see `Supply and IR drop`_

``tclsh scripts/pin_map.tcl DEF`` prints this table from any DEF of the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation
   * - ``clk_core``
     - 943 ps (1.06 GHz)
     - core PLL
     - none to ``clk_in``
   * - ``clk_in``
     - 1,666 ps (600 MHz)
     - depth front end
     - asynchronous to ``clk_core``
   * - both, scan shift
     - 10 ns (100 MHz)
     - tester
     - in phase in our scan test

The constraints carry 28 ps of setup and 8 ps of hold uncertainty on every clock. Inside the
block the only paths between the clocks are the input FIFO's Gray pointers, its clear handshake,
the words that the pointers qualify and the reset synchronizers. They are bounded to 943 ps and
have no hold check.

Insertion delay at SS without derates, on the extracted ``final_7`` layout:

.. list-table::
   :header-rows: 1

   * - clock
     - earliest sink (ps)
     - latest sink (ps)
     - note
   * - ``clk_core``
     - 211.9
     - 345.5
     - both at SRAM clock pins, which have taps of their own
   * - ``clk_in``
     - 154.4
     - 167.7
     - FIFO registers

Port budgets
------------

External delays count from the mean clock arrival at the block's port registers, not from the
clock pin, so the block's insertion delay is already taken out. The top must meet the outside
figure from its own register to the pin, counting its clock skew against the block's port
registers. The block's part is the rest of the period less uncertainty.

At SS on ``final_7`` the mean clock arrival at the port registers is 299.0 ps on ``clk_core``
(410 registers, none more than 22.3 ps from the mean) and 163.4 ps on ``clk_in`` (545 registers,
within 1.3 ps).

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 16 32

   * - ports
     - clock
     - mode
     - outside the block
     - inside the block
   * - ``s_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` (in)
     - ``clk_in``
     - func
     - 750 ps
     - 888 ps to the FIFO's write registers
   * - ``s_axis_tready`` (out)
     - ``clk_in``
     - func
     - 750 ps
     - 888 ps
   * - ``m_axis_tdata``, ``tdest``, ``tlast``, ``tvalid`` (out)
     - ``clk_core``
     - func
     - 470 ps
     - 445 ps
   * - ``m_axis_tready`` (in)
     - ``clk_core``
     - func
     - 380 ps
     - 535 ps
   * - ``scan_in``, ``scan_out``
     - own chain clock
     - func
     - 188.6 ps
     - the rest of the period
   * - stream ports
     - as above
     - shift
     - as in func
     - 
   * - ``scan_in``, ``scan_out``
     - own chain clock
     - shift
     - 2.0 ns
     - 8.0 ns less uncertainty
   * - ``rst_core_n``, ``rst_in_n``
     - none
     - func
     - 
     - 943 ps to every reset synchronizer, no hold check

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output into 4 fF. The
constraints give the ``clk_in`` scan chain a fifth of its own period in func mode (333 ps),
while the sign-off configuration budgets every scan port at 188.6 ps, and the block meets the
tighter figure. Minimum input and output delays are 0 ps on every port. The hand-off SDC of
each mode holds these budgets with the clock tree's reference pins named, so it can be read
without this repository.

Resets
------

``rst_core_n`` and ``rst_in_n`` are active low and may be asserted at any time, without regard
to either clock. Inside, ``rst_core_n`` goes to a reset synchronizer (asynchronous assertion,
two-flop release) in each domain, so ``s_axis_tready`` falls as soon as it is asserted.
``rst_in_n`` goes to a reset synchronizer in ``clk_in`` and through a plain two-flop synchronizer
into ``clk_core``. Both clocks must run while a reset is asserted. Because either reset clears
``s_axis_tready`` at once, the front end can see it fall inside its own setup window at the edge
of the assertion, and a beat that it counts as sent at that edge is discarded with the FIFO.

The minimum length is the interface specification's (section Resets): 16 ``clk_core`` cycles or
8 ``clk_in`` cycles, whichever is longer, for each reset. At the nominal clocks that is 15.1 ns.
``rst_core_n`` alone clears the whole core and empties the FIFO. ``rst_in_n`` alone clears the
input side and keeps the configuration and the output. No beat is taken while either reset is
asserted. ``s_axis_tready`` rises again only after both resets have ended and the FIFO has been
cleared on both sides, within the time that the specification gives, and ``m_axis_tvalid``
can rise from the first ``clk_core`` edge after ``rst_core_n`` ends.

Scan
----

Full scan uses eight chains, stitched after global placement. Each chain stays on one clock.
``scan_en`` is 0 in functional operation and 1 for shift, where both clocks run at 100 MHz.
From release 1.4 a chain visits the flops of one clock gate after another. Where it passes to
another gate's flops or to the free clock, hold repair buffers the hop as needed; the chains hold
no lockup latch, so the shift path is flops, buffers and inverters only, and the lengths below
are flop counts. The lengths are those of the stitch record.

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in`` / ``scan_out`` bit
     - clock
     - flops
     - returns the pattern
   * - 0, 2, 4
     - 0, 2, 4
     - ``clk_core``
     - 2,688 each
     - as shifted in
   * - 1, 3, 5, 6
     - 1, 3, 5, 6
     - ``clk_core``
     - 2,689 each
     - inverted
   * - 7
     - 7
     - ``clk_in``
     - 558
     - as shifted in

The scan flops (SDFH) have only an inverted output, so a chain of odd length returns its
pattern inverted. The reset synchronizers and the two port handshake registers
(``s_axis_tready``, ``m_axis_tvalid``) are cleared asynchronously and stay off the chains. Our
scan test shifts a random pattern through every chain of the netlist at gate level, without
timing, so it shows the order and connection of the chains. Shift timing is closed in the
shift mode. No test patterns (ATPG) have been made.

Clock gating
------------

Five root clock gates (ICG cells) sit just north of the ``clk_core`` pin. They gate the window
and filter, the shared reciprocal unit, the normals, the downsampler and the tile writers. The
ingress, the drain, the tile SRAMs and the enable logic stay on the free clock. Each enable is
registered by a flop beside its gate and rises two cycles before its unit's first access of a
frame. It falls when the frame's last pair is written and the pipeline is idle. Every enable is
forced on while ``rst_core_n`` is asserted, and the gates' SE pins take ``scan_en``, so every
gated clock runs during shift. The top sees no gated clock at the pins.

From release 1.2 a second level of gates sits below the root gates. Each gates one register
bank, with the bank's own load condition as enable, so the bank is clocked only in the cycles
in which it loads. There are 132 of them at 9 taps and 131 at 13, found by their instance names
(``u_<unit>.<...>.u_cg_<bank>``), and the plan's section on register clock gates lists them by
unit. The configuration registers, the decoder's group and seed registers and the tile SRAMs'
read registers are gated below the free clock. The port registers (FIFO storage, drain skid
entries, the input and output registers) stay ungated. Every bank enable is forced on while
its unit's synchronous reset is asserted, and every gate's SE pin takes ``scan_en``. The top
sees no difference at the pins, and the minimum reset length is unchanged.

From release 1.4 each normals stage gate is copied into every region of a 30 um grid that holds
at least eight of its flops (206 copies at 9 taps, 167 at 13), on the same clock, enable and test
pin, and the few flops of other regions join the nearest gate of their stage, so 343 and 303
clock gates stand in the final netlists. The copies are named
``u_normals.stage_STAGE_region_COLUMN_ROW_gate``, without brackets, and fall under the same rules.

From release 1.4.1 the clock tree's buffers are LVT cells (``BUFx2`` to ``BUFx24``, ``_L``
suffix), the root and the SRAM taps included; the clock gates, flops and data cells keep the
flavours of release 1.4. A top that counts threshold flavours or leakage by cell kind finds the
tree there.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are on M9 only, as vertical straps 1.6 um wide that run the core height
(172.0 um). There are 11 ``VDD`` straps and 12 ``VSS`` straps, each at a pitch of 21.6 um, and
every ``VDD`` strap lies 2.6 um east of a ``VSS`` strap. Below them, M8 straps cross the die at the
same pitch, sparse M7 straps carry the vias from M6 to M8, M5 and M6 straps run over cells and
macros, and M1 and M2 carry the followpins. The chip's grid must connect to the M9 straps.

The specification allows 2.5% static drop per rail. The sign-off run of ``final_7`` read the
block's own drop at TT (0.7 V) with ideal supplies at its M9 pins. The macros enter it with the
specification's figure per macro (2.0 mW for a 256x128, 1.5 mW for a 256x64 or 128x64, 1.0 mW
for a 256x32), so the drop is an estimate.

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - worst at
   * - ``VDD``
     - 1.80% (12.6 mV)
     - ``u_down.u_lvl1_row.u_macro``
   * - ``VSS``
     - 1.88% (13.2 mV)
     - ``u_down.u_lvl1_row.u_macro``

The drop of the chip's grid up to the block's pins adds to these. If the chip holds 2.5% at the
block's cells, its own grid may drop at most 0.70% (4.9 mV) on ``VDD`` and 0.62% (4.3 mV) on
``VSS`` at the block's straps. A larger share for the chip needs a stronger block grid.

Abstract
--------

The LEF abstract blocks M1 to M7 over the whole die. On M8 it blocks only the block's own
supply straps, so the top can route M8 between them, and M9 is free except for the supply
pins. The abstract has no halo around the outline. Inside, every macro has a 2 um halo and a
20 um channel in front of its pin edge, and the core keeps 2.16 um from the die edge, so no
cell of the block reaches the outline.

Operating conditions and grade
------------------------------

The block is closed to the program's long-life grade. The grade is derived from the installed
kit by a script and only tightens the kit's rules.

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - used for
   * - SS
     - 0.63 V, 100 C
     - setup and hold, with 5% OCV and 3% aging on every cell (late derate 1.08, early 0.95), nets
       0.95 and 1.05, SRAMs a further 10%
   * - FF
     - 0.77 V, 0 C
     - hold, with 3% more late derate on clock cells (1.11), which slows the capture clock
   * - TT
     - 0.7 V, 25 C
     - power and IR drop

Other rules of the grade are a maximum transition of 60 ps on clock nets and 90 ps on data
nets, clock trunks on M6 and M7 only, at most 35% SLVT cells, and the kit's dont-use list
(``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*``) with FAx1 added in each flavour. The
root clock gates are instantiated and kept, so ``ICG*`` on the list only stops synthesis from
adding gates of its own.

Grade set-up script
~~~~~~~~~~~~~~~~~~~

``flow/grade.tcl`` is delivered with the block, so the chip can derive the same grade from its
own copy of the kit.

.. code-block:: sh

   tclsh flow/grade.tcl flow/grade_targets.tcl build/grade

Inputs:

- the targets file (``flow/grade_targets.tcl``): derates, the SRAM margin, the FF clock aging,
  the transition limits, the threshold flavours and SLVT cap, the base dont-use list and the
  self-load slew bound
- the kit's platform settings (``config.mk``, its ``DONT_USE_CELLS``) and its SS Liberty of every
  listed flavour, found under ``$FLOW_HOME``

Outputs, in the given folder:

- ``grade.tcl``, the Tcl variables that the constraints and the flow source: early and late
  derates for cells and nets, the SRAM derates, the late derate for FF clocks, the transition
  limits for data and clock, the threshold flavours, the SLVT cap and the dont-use list
- ``dont_use.txt``, the dont-use list one entry a line
- ``self_load_slew.txt``, each cell's slew into its own largest input at SS

The script only tightens the kit. It stops with ``GRADE ERROR`` lines and a non-zero exit,
writing nothing, when a kit dont-use entry is missing from the list, a transition limit is
above the Liberty's (320 ps), the self-load bound is above the data limit, an early derate is
above 1.0 or a late one below it, the SRAM margin or the aging is negative, or the SLVT cap lies
outside 0 to 1. It adds every cell that cannot drive a copy of its own largest input within
90 ps at SS. ``make flow-tests`` runs it on ``tests/cases/grade_loose.tcl``, which drops
``ICG*`` and sets a 400 ps data limit, and passes only when the script fails::

   GRADE ERROR: kit dont-use entry ICG* is missing from the grade's list
   GRADE ERROR: max transition on data paths (400 ps) is above the Liberty's 320 ps
   GRADE FAIL: 2 value(s) would loosen the kit

Power
-----

We give power at TT on the final netlist and layout of ``final_7`` with sign-off's TT
extraction, on the two windows of the workload run (interface specification, section Rate).
Full load runs from the last level-0 pair of the first frame to that of the third, 92.6 us of two
back-to-back 256 x 64 frames. Idle is 5 us with both clocks running and no frame, starting 2 us
after the last output pair.

The activity comes from two runs of the same workload, and both are given:

- gate level: the workload on the final netlist, zero delay, every net annotated. This is the
  figure to use. Glitches are left out.
- RTL: flops and gated clocks take their register's activity by name, and the other pins a
  propagated activity, so the standard-cell figure is an estimate.

.. list-table::
   :header-rows: 1

   * - activity
     - window
     - standard cells (mW)
     - of which clock network (mW)
     - macros (mW, estimate)
     - total (mW, estimate)
   * - gate level
     - full load
     - 54.15
     - 10.77
     - 32.86
     - 87.00
   * - gate level
     - idle
     - 4.20
     - 1.32
     - 9.98
     - 14.18
   * - RTL
     - full load
     - 64.09
     - 10.77
     - 32.86
     - 96.95
   * - RTL
     - idle
     - 4.20
     - 1.32
     - 9.98
     - 14.18

Standard cells include the clock network. Idle standard-cell power is 7.8% of full load on
gate-level activity (6.6% on RTL activity), against the specification's limit of 15%. Macro
power is the SRAMs' typical-only Liberty, which makes it and the totals estimates.

At idle nothing but the free clock toggles, so both sources give the same figures. The
standard cells then draw 2.8 mW in the clock pins of the flops on the free clock and 1.3 mW in
the clock network. The macros draw 8.6 mW in the clock pins of the three tile SRAMs, which stay
on the free clock, and 1.4 mW of leakage. On full load the RTL estimate is 18% above the
gate-level figure, nine tenths of it in the combinational logic, where propagation takes the
inputs of a cell as independent.

The sign-off run's own power figure for the full-load window is 102.9 mW. It adds the
specification's per-macro figures (17 mW in all) to the macros' Liberty power, and its standard
cells come to 53.0 mW.

Timing model
------------

The hand-off timing models (SS, TT and FF) and the SDC of each mode are written from the final
layout and its hand-off SPEF. Each model is written in a session that holds its own corner
alone, from the block's constraints with the port drivers left out. The models hold derated
setup and hold checks, but their clock-to-output arcs carry no derate, so the top must give
the block's instance the grade's cell derates (early 0.95, late 1.08) as it does any cell.
Note what the models leave out:

- The port drivers. The models are written without the input driving cells, so the top adds
  the delay of its own driver.
- Scan shift. The models are of the functional mode, and the shift mode is given by its SDC.
- Coupling and corner-specific wires. The SPEF keeps the coupling capacitance, which the timer
  counts as grounded, as sign-off's timer does. The kit has one set of extraction rules, so all
  three corners use the same parasitics.
- SRAM timing beyond typical. The macros have typical-only Liberty with the grade's 10% derate
  at every corner, so every model is an estimate.
- The crossings inside the block and exceptions with ``-to`` or ``-through``. The crossings are
  closed inside, and the hand-off SDC holds the only such exceptions, between the two clocks.
- The clock arrival at the port registers, which the budgets count from (see
  `Port budgets`_). It is given in the table below.
- Power and IR drop. These are given in this note.

From release 1.4 the input check tables of the stream inputs and ``m_axis_tready`` are moved
onto the checks that the model's own session times from each port to the registers that it
reaches (``flow/views_arcs.py``): on the 13-tap layout the timer's model writer had put the
``s_axis`` setup checks 8.7 to 22.9 ps above them, the more at the slower corners, while the
other groups agreed. Each table keeps its shape and moves by one amount, so that its entry at
zero slews, the slews of that session, equals the timed check. The readback holds the result
to sign-off's port slack.

The FF model's hold checks carry the fast corner's clock aging (a late clock cell derate of
1.11). Its clock-to-output arcs take the top's single late derate instead, which reads the
``m_axis`` output setup at FF 3.4 to 3.7 ps better than sign-off. The SDC files are written at
SS without the aging, since the top applies its own corner's derates.

The top places its outside registers at the block's reference arrival, the clock arrival at
the port register nearest the mean, which each model session picks at its own corner. A port
budget of the hand-off SDC is moved by the late arrival where it is a ``-max`` delay and by
the early one where it is a ``-min`` delay: an input delay grows by the arrival and an output
delay shrinks by it. This is how sign-off reads the budgets. The arrivals of the 9-tap block
without a clock port driver, from ``make views`` at commit ``97d5da5``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` early (ps)
     - ``clk_core`` late (ps)
     - ``clk_in`` early (ps)
     - ``clk_in`` late (ps)
   * - SS
     - 249.4
     - 300.5
     - 132.7
     - 159.9
   * - TT
     - 182.8
     - 218.7
     - 100.2
     - 120.5
   * - FF
     - 143.7
     - 176.0
     - 81.3
     - 99.4

Each build writes them, with the register that serves as reference, to
``views/ports/ports_CORNER.txt``.

Hand-off views
--------------

``make views`` writes the views of a level's routed block into ``build/LEVEL/views`` from the
final database and DEF, and reads each one back with the tool that takes it at the top. The
level is chosen as for the flow (``make LEVEL=keila_dnp_13taps views`` for the 13-tap grade).
The target fails on the first view that does not read. ``make signoff`` runs it after the
sign-off command, and ``VIEWS_FLOW_DIR`` points it at another layout folder that holds
``final.odb``, ``final.def`` and ``final.gds``. The whole run takes about three minutes, one of
them in the extraction. ``make views-tests`` damages one view at a time and passes only if
every readback then fails.

Each grade hands off the block under its level's name, ``keila_dnp`` at 9 taps and
``keila_dnp_13taps`` at 13 taps. The name is that of the files and of the cell inside them: the
module of both netlists, the LEF macro, the GDS top cell, the Liberty cell and library, the SPEF
design and the SDC's ``current_design``. The two outlines differ, so a chip that took one
grade's abstract with the other's layout or models would otherwise see no clash. The layout
databases keep the RTL's top name, and the views are renamed as they are written. In the table
``CELL`` stands for the level's name.

======================================= =========================================================
File                                    Contents
======================================= =========================================================
``CELL.gds``                            Merged routed layout. The SRAM macros are empty cells.
``CELL.v``                              Final netlist without fill and tap cells, for timing
                                        and simulation.
``CELL_physical.v``                     Final netlist with fill and tap cells, for LVS.
``CELL.lef``                            Abstract with a 245.106 x 176.310 um outline (252.666 x
                                        181.710 um at 13 taps) and 223 signal pins. The input
                                        stream is on the west edge (M4), the output stream on
                                        the east edge (M4), and clocks, resets and scan on the
                                        south edge (M5). VDD and VSS are the M9 straps. M1 to
                                        M7 are blocked over the whole block, and M8 only on the
                                        supply straps.
``CELL_ss.lib``, ``_tt``, ``_ff``       Timing model of the functional mode, one corner each.
                                        The cell area is the die area (43,214.639 um2, and
                                        45,911.939 um2 at 13 taps).
``CELL_ss.spef``, ``_tt``, ``_ff``      Parasitics of the final DEF from sign-off's extractor,
                                        rules and via resistances, coupling included.
``CELL_func.sdc``,                      Constraints of each mode as the timer writes them,
``CELL_shift.sdc``                      for the netlist view.
======================================= =========================================================

The SDC files name each port delay's reference pin and need no other file. Times are in ps and
capacitances in fF, as in the kit's Liberty.

Parasitics
~~~~~~~~~~

Release 1.0 handed off the router's own extraction. It grounds the coupling, and it read 10.2%
more capacitance than sign-off's extraction of the same layout, so the top would have timed the
block on other parasitics than those it was signed off with. The SPEF is now extracted by the
open extractor that sign-off runs (OpenROAD), from the final DEF, with the same rules file, the
same via resistances and the default coupling threshold. We chose this over a copy of
sign-off's file for two reasons:

- The views are built from the repository and ``make`` alone, and do not depend on where a
  sign-off run keeps its files.
- Sign-off's own SPEF stays an independent reference, and the readback holds the hand-off file
  to it. A change of rules, via values or extractor on either side then shows there.

The kit has one set of extraction rules, so the three SPEF files are copies of one extraction,
and sign-off's are too. On both levels the hand-off SPEF equals sign-off's line for line below
the header line that holds the date. The extraction takes about a minute on one thread.

.. list-table::
   :header-rows: 1

   * - level
     - SPEF
     - nets
     - capacitance (fF)
     - against sign-off
     - resistance against sign-off
   * - ``keila_dnp``
     - release 1.0 (router's extraction)
     - 113,250
     - 82,857.6
     - +10.165%
     - -1.822%
   * - ``keila_dnp``
     - hand-off
     - 113,250
     - 75,212.2
     - +0.000%
     - +0.000%
   * - ``keila_dnp_13taps``
     - hand-off
     - 126,506
     - 81,898.1
     - +0.000%
     - +0.000%

The release 1.0 row comes from ``flow/views.tcl`` as it stood at commit ``8ef681c``, run on the
current 9-tap layout and read by ``flow/views_spef.tcl``.

Sign-off reference
~~~~~~~~~~~~~~~~~~

The readback compares the views with sign-off's run on the same layout, so it needs one that
is newer than the final DEF. It takes the level's whole run in ``build/signoff/LEVEL`` or the
run of ``make views-reference`` in ``build/signoff/LEVEL.views``, whichever is newer, and
``VIEWS_REFERENCE_DIR`` names another folder in place of the second. ``make views-reference``
runs sign-off's ``slack`` check alone, which extracts the layout and times every mode and corner
in about 11 minutes. Where no run holds the file, or the file is older than the final DEF, the
target fails and names it, for example::

   views: no sign-off run of keila_dnp holds parasitics/SS.spef

Readback checks
~~~~~~~~~~~~~~~

Every readback expects the level's own name, so a view that carries the other grade's name
fails.

- The abstract is read under a wrapper that instantiates the block, and held to the routed die,
  the netlist's ports, each pin's edge and layer, the supply layer and the blocked layers.
- Each timing model is read under the same wrapper and must give setup and hold paths.
- Both netlists are linked against the kit's cells and the SRAM views.
- Each SDC is read on the netlist, and a name that matches nothing is an error.
- The GDS is opened in KLayout and must hold one top cell.
- The LEF ``SIZE``, the bounding box of the GDS top cell and the area of each model must equal
  the die of the level's floorplan settings, within 0.0005 um and 0.001 um2.
- The SS SPEF must have sign-off's net count, and its total capacitance and total resistance
  must lie within 0.5% of sign-off's SS extraction. The totals are summed from each net's
  capacitors and resistors, not from the net headers. The TT and FF files must be byte copies
  of the SS file. The tolerance is a twentieth of the release 1.0 error, and the same extractor
  gives zero.
- The wrapper is bound to each corner's model alone and timed with the hand-off SDC's clocks,
  uncertainty, derates, input drivers and output loads, with the clock ports left without a
  driver and the port budgets moved by that corner's reference arrivals. Each port group's
  worst setup and hold slack must lie within 10 ps of sign-off's at the same corner.

``make views-tests`` scales every capacitor of a copy of the SS SPEF by 1.01, names a copy of the
LEF after the other grade and gives a copy of the SS model the area that the timer writes. At 9
taps the readbacks then fail with::

   caught other LEF: Error: views_readback.tcl, 186 readback: the abstract defines no macro keila_dnp but keila_dnp_13taps
   caught scaled SPEF: readback: parasitics FAIL against sign-off's: capacitance +1.000%
   caught model area: readback: outline FAIL against the die 245.106 x 176.310 um (43214.639 um2): Liberty SS area 24789.032

Both levels were last read back by ``make views views-tests`` at commit ``24e46b4``, on the 9-tap
layout against ``build/signoff/views_slack_9`` and on the 13-tap layout against its whole
sign-off run. Every readback and every test case passed. Apart from the SPEF date and the model
area, the 9-tap views are byte-identical to those written before the renaming, and the 13-tap
views differ from theirs only in the name and the model area.

Port slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are the ``s_axis`` inputs (``tdata``, ``tuser``, ``tlast``, ``tvalid``), the
``s_axis_tready`` output, the ``m_axis`` outputs (``tdata``, ``tdest``, ``tlast``, ``tvalid``)
and the ``m_axis_tready`` input, in the functional mode. Sign-off lists the worst path to every
endpoint with its startpoint, so an output group is read at its ports and an input group at the
endpoints whose worst path starts there. The table gives sign-off's slack and the difference of
the views from it (views less sign-off, so a positive figure means the views are optimistic).

The 9-tap runs were ``signoff run signoff/keila_dnp.toml --only slack -j 3 --out
build/signoff/views_slack_9`` (slack PASS, setup +24.6 ps, hold +14.7 ps) and ``make
LEVEL=keila_dnp VIEWS_REFERENCE_DIR=build/signoff/views_slack_9 views`` at commit ``97d5da5``.

.. list-table:: keila_dnp
   :header-rows: 1

   * - ports
     - check
     - SS sign-off (ps)
     - SS difference (ps)
     - TT sign-off (ps)
     - TT difference (ps)
     - FF sign-off (ps)
     - FF difference (ps)
   * - ``s_axis`` inputs
     - setup
     - 535.3
     - +3.5
     - 644.7
     - +2.2
     - 694.8
     - +1.6
   * - ``s_axis`` inputs
     - hold
     - 55.7
     - +2.9
     - 34.1
     - +2.2
     - 17.1
     - +1.7
   * - ``s_axis_tready``
     - setup
     - 691.9
     - -0.9
     - 755.7
     - -0.8
     - 791.1
     - +1.2
   * - ``s_axis_tready``
     - hold
     - 155.7
     - -0.1
     - 103.2
     - 0.0
     - 73.5
     - -0.1
   * - ``m_axis`` outputs
     - setup
     - 186.1
     - -0.2
     - 282.4
     - -0.8
     - 334.9
     - +3.4
   * - ``m_axis`` outputs
     - hold
     - 148.1
     - -0.4
     - 91.6
     - -0.6
     - 59.2
     - -0.1
   * - ``m_axis_tready``
     - setup
     - 62.7
     - +6.6
     - 197.8
     - +3.9
     - 263.0
     - +2.7
   * - ``m_axis_tready``
     - hold
     - 54.9
     - +1.7
     - 44.2
     - +1.2
     - 30.2
     - +0.3

The 13-tap runs were the whole sign-off run of ``make LEVEL=keila_dnp_13taps signoff-level``
in ``build/signoff/keila_dnp_13taps``, read once its parasitics and timing had been written and
before its verdict, and ``make LEVEL=keila_dnp_13taps views`` at commit ``97d5da5``, both on the
13-tap layout of 126,506 nets.

.. list-table:: keila_dnp_13taps
   :header-rows: 1

   * - ports
     - check
     - SS sign-off (ps)
     - SS difference (ps)
     - TT sign-off (ps)
     - TT difference (ps)
     - FF sign-off (ps)
     - FF difference (ps)
   * - ``s_axis`` inputs
     - setup
     - 512.1
     - +3.8
     - 620.9
     - +2.3
     - 678.7
     - +1.7
   * - ``s_axis`` inputs
     - hold
     - 62.6
     - +3.8
     - 35.1
     - +2.2
     - 18.4
     - +1.9
   * - ``s_axis_tready``
     - setup
     - 693.6
     - -0.8
     - 760.6
     - -0.7
     - 798.3
     - +1.8
   * - ``s_axis_tready``
     - hold
     - 143.0
     - -0.1
     - 93.1
     - 0.0
     - 64.8
     - 0.0
   * - ``m_axis`` outputs
     - setup
     - 154.4
     - +0.2
     - 264.6
     - -0.1
     - 325.8
     - +3.7
   * - ``m_axis`` outputs
     - hold
     - 159.0
     - -0.3
     - 98.7
     - -0.2
     - 63.7
     - -0.1
   * - ``m_axis_tready``
     - setup
     - 86.0
     - +2.5
     - 209.8
     - -0.1
     - 267.6
     - -0.2
   * - ``m_axis_tready``
     - hold
     - 48.4
     - +2.0
     - 39.3
     - +0.7
     - 27.9
     - +1.0

Outputs agree within 2 ps except the ``m_axis`` setup at FF noted under `Timing model`_. The
inputs read up to 6.6 ps better on the views. There the two timers pick different registers near the mean as
reference, and they treat the port drivers differently. With release 1.0's extraction under
the same models and wrapper, the 9-tap differences ran from -4.9 to +7.8 ps, because port paths
are short and most of their delay is in cells.

Open items
----------

Both grades are signed off in ``release_1_1``. ``signoff/pending`` holds one item of our own,
the 13-tap rate at narrow frames with a partial last tile (see `13-tap speed grade`_). The
points below hold for the 9-tap layout, and for the 13-tap layout with the figures of its
section.

- Every figure that depends on the SRAM macros is an estimate, because the macros have
  typical-only models. This covers the timing of paths through the macros, the macro power and
  the totals, and the IR drop.
- Cells: 112,336 placed (74,186 from synthesis) at 60.7% utilization, against the
  specification's estimate of about 50,000.
- Input slack on the timing models reads up to 6.6 ps better than sign-off's at the ports
  (see `Port slack against sign-off`_).
- The timing models leave out the bounds on the crossings between the two clocks, which are
  exceptions with ``-to`` or ``-through``. The top must read the hand-off SDC beside them.
- The chip's share of the IR limit (0.70% on ``VDD``, 0.62% on ``VSS``) assumes that the
  specification's 2.5% is counted from the chip's supply to the block's cells. The block's own
  drop was read with ideal supplies at its M9 pins.
- The power figures leave out glitches, and the gate-level run treats SRAM read data as unknown
  between reads, so toggles on those nets are not counted (1,666 nets at full load).
- No test patterns (ATPG) have been made. The scan test runs without timing.
- The sign-off run checked no antennas, since the kit has no antenna rules. Its LVS traced the
  metal and vias of the GDS to the cells' pins without extracting devices, and took the SRAMs as
  their LEF pins. Its DRC ran on 90 of the die's 450 windows and did not judge 41,600 markers in
  16 rules that stock blocks also break. Its equivalence compared the design with ``scan_en`` at
  0 and left the ``scan_out`` pins out, which our scan test covers.

13-tap speed grade
------------------

``keila_dnp_13taps`` is the faster grade of the block, built from the same RTL with 13 filter
taps instead of 9. It runs the workload at about 431 Mpixel/s at 1.06 GHz. The clocks, modes,
port budgets, resets, clock gating, macros, pin sides, abstract rules and grade are those of the
9-tap block, and the hand-off views carry the level's name (see `Hand-off views`_).

Figures that come from a layout are those of the release run ``release_1_1`` (``make signoff``
from a clean checkout of commit ``50e3913``), unless `Release 1.2`_ or `Release 1.3`_ gives them
anew. In that run sign-off gave SIGNOFF PASS on this level,
with a worst setup slack of +16.9 ps and a worst hold slack of +13.7 ps
over every mode and corner. Figures that rest on the SRAM macros' typical-only models are
marked as estimates.

Differences from the 9-tap block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was derived once from the first 13-tap netlist by the plan's rule (53% utilization
at 1.4:1) and is fixed in the flow's settings. Apart from the taps, three layout settings, the
drain's skid depth and the tile rings changed for this grade alone, each after a miss of the
13-tap grade. None of them moves the 9-tap layout.

- The seed table is mirrored (MY) so that its pins face east. The larger filter fills more of the
  west half, and the placer had put the seed table's read registers east of the macro.
- The two flops of the core reset synchronizer are locked at the core's centre, in the row
  below the seed table's halo. Where the placer left them, in the north-west, their reset tree
  reached the drain 67 ps late at placement (``taps13_place_1``).
- The M8 strap pairs start 1.0 um above the core edge instead of 2.0 um, which puts a strap of
  each rail within 3.6 um of the north edge beside the level-row macros. At the 9-tap offset
  the static drop on ``VDD`` was 2.46% (``taps13_signoff_1``).
- The drain has three output skid entries instead of two, so it reads a tile at one pair a
  cycle. With two, the next frame's first pair could wait 57 cycles behind a level-1 tile at
  112 x 20.
- From release 1.3 the tile buffers are rings. A tile starts where the previous tile of its
  level ended, so a frame's partial last tile holds only the places of its pairs, and the drain
  queues up to sixteen completed tiles. The output order rules are unchanged (interface
  specification, section Output order): each level's pairs, tile boundaries and
  ``m_axis_tlast`` are those of release 1.2, and tiles of different levels leave in completion
  order, which can differ from release 1.2's where a frame change no longer waits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - ``keila_dnp``
     - ``keila_dnp_13taps``
   * - filter taps
     - 9
     - 13
   * - ``clk_core`` cycles per pixel pair
     - 6
     - 5, or 4 on level-0 rows 4\ *k* + 2 of frames at least 192 pixels wide
   * - workload (cycles per kilopixel)
     - 2,997
     - 2,461
   * - specification's limit (cycles per kilopixel)
     - 3,000
     - 2,500
   * - die (um)
     - 245.106 x 176.310
     - 252.666 x 181.710
   * - core (um)
     - 240.786 x 171.990 (637 rows)
     - 248.346 x 177.390 (657 rows)
   * - M9 straps (``VDD``, ``VSS``)
     - 11, 12
     - 12, 12
   * - cells from synthesis
     - 74,186
     - 82,496
   * - registers from synthesis
     - 19,386
     - 21,181
   * - placed cells, without fill and taps
     - 112,336
     - 124,115
   * - utilization (cells, taps and macros over the core)
     - 60.7%
     - 60.7%

Up to release 1.2 a frame narrower than 192 pixels whose last level-0 tile was partial lost one
period at each frame change, and 144 x 12 frames ran at 2,502.9 cycles per kilopixel against
the limit of 2,500. With the tile rings of release 1.3 every format of the long regression
reads 2,500 or less at 13 taps (worst 2,500.0), and the item has left sign-off's pending list
(interface specification, section Rate).

Pin positions
~~~~~~~~~~~~~

The positions count from the die's lower left corner along the edge and were read from the
final DEF with ``tclsh scripts/pin_map.tcl``. Shapes, pitch and layers are those of the 9-tap
block. The input stream's five control pins lie among its data pins, and ``scan_en`` lies among
the scan outputs.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 8 8 22

   * - pin
     - direction
     - count
     - side
     - layer
     - position along the edge (um)
   * - ``s_axis_tdata[63:0]``
     - in
     - 64
     - west
     - M4
     - 138.97 to 152.03
   * - ``s_axis_tlast``, ``s_axis_tready`` (out), ``s_axis_tuser[1:0]``, ``s_axis_tvalid``
     - in
     - 5
     - west
     - M4
     - 147.61 to 149.15
   * - ``m_axis_tdata[127:0]``
     - out
     - 128
     - east
     - M4
     - 18.20 to 42.59
   * - ``m_axis_tdest[1:0]``, ``m_axis_tlast``, ``m_axis_tready`` (in), ``m_axis_tvalid``
     - out
     - 5
     - east
     - M4
     - 42.78 to 43.55
   * - ``clk_in``
     - in
     - 1
     - south
     - M5
     - 15.52
   * - ``rst_in_n``
     - in
     - 1
     - south
     - M5
     - 20.51
   * - ``scan_in[7:0]``
     - in
     - 8
     - south
     - M5
     - 50.65 to 52.00
   * - ``scan_out[7:0]``
     - out
     - 8
     - south
     - M5
     - 112.09 to 113.63
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - 113.24
   * - ``clk_core``
     - in
     - 1
     - south
     - M5
     - 119.58
   * - ``rst_core_n``
     - in
     - 1
     - south
     - M5
     - 120.92
   * - ``VDD``, ``VSS``
     - supply
     - 2
     - top
     - M9
     - straps over the die

The LEF abstract follows the rules of `Abstract`_, but its M8 blockages sit on the 13-tap
straps. The tracks that the top can use on M8 over the block therefore differ from those over
the 9-tap block.

Insertion delay
~~~~~~~~~~~~~~~

Insertion delay at SS without derates, on the extracted layout of ``release_1_1``:

.. list-table::
   :header-rows: 1

   * - clock
     - earliest sink (ps)
     - latest sink (ps)
     - note
   * - ``clk_core``
     - 238.7
     - 374.5
     - both at SRAM clock pins (``u_tiles.u_tile1.u_macro`` and ``u_window.u_row1.u_macro``)
   * - ``clk_in``
     - 154.9
     - 167.9
     - FIFO registers

At SS the mean clock arrival at the port registers is 308.0 ps on ``clk_core``
(542 registers, none more than 30.8 ps from the mean)
and 164.0 ps on ``clk_in`` (545 registers, within
1.5 ps). The port budgets count from these arrivals.

The top applies the following reference arrivals to the 13-tap timing models (see
`Timing model`_). They come from the views of the same run, without a clock port driver.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` early (ps)
     - ``clk_core`` late (ps)
     - ``clk_in`` early (ps)
     - ``clk_in`` late (ps)
   * - SS
     - 255.2
     - 312.5
     - 129.6
     - 156.6
   * - TT
     - 186.7
     - 227.6
     - 97.6
     - 117.6
   * - FF
     - 147.2
     - 182.9
     - 79.2
     - 97.0

Scan chains
~~~~~~~~~~~

The eight chains are stitched and used as in the 9-tap block, without lockup latches. The
lengths are those of the stitch record of the release 1.4 placement.

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in`` / ``scan_out`` bit
     - clock
     - flops
     - returns the pattern
   * - 0, 1, 2, 4, 5
     - 0, 1, 2, 4, 5
     - ``clk_core``
     - 2,955 each
     - inverted
   * - 3, 6
     - 3, 6
     - ``clk_core``
     - 2,956 each
     - as shifted in
   * - 7
     - 7
     - ``clk_in``
     - 558
     - as shifted in

Idle and full-load power
~~~~~~~~~~~~~~~~~~~~~~~~

Power is measured as for the 9-tap block, at TT on the final netlist and layout with sign-off's
TT extraction, on the two windows of the workload run. Full load covers 76.1 us of two
back-to-back 256 x 64 frames, and idle is 5 us with both clocks running and no frame. The
gate-level figures are the ones to use, and the RTL figures are estimates.

.. list-table::
   :header-rows: 1

   * - activity
     - window
     - standard cells (mW)
     - of which clock network (mW)
     - macros (mW, estimate)
     - total (mW, estimate)
   * - gate level
     - full load
     - 62.10
     - 11.79
     - 32.86
     - 94.97
   * - gate level
     - idle
     - 4.43
     - 1.40
     - 9.98
     - 14.40
   * - RTL
     - full load
     - 74.15
     - 11.79
     - 32.86
     - 107.01
   * - RTL
     - idle
     - 4.43
     - 1.40
     - 9.98
     - 14.40

Idle standard-cell power is 7.1% of full load on gate-level activity
(6.0% on RTL activity), against the specification's limit of 15%. The sign-off
run's own figure for the full-load window is 110.7 mW, with the specification's
per-macro figures added to the macros' Liberty power.

Static IR drop
~~~~~~~~~~~~~~

The grid is that of the 9-tap block on the larger core, with the M8 offset and the M9 straps
given in the table above. The drop was read as for the 9-tap block, at TT with ideal supplies
at the M9 pins and the specification's figure per macro, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - worst at
   * - ``VDD``
     - 1.81% (12.7 mV)
     - ``u_down.u_lvl1_row.u_macro``
   * - ``VSS``
     - 1.65% (11.6 mV)
     - ``u_down.u_lvl1_row.u_macro``

By the rule of `Supply and IR drop`_, the chip's grid may drop at most 0.69%
(4.8 mV) on ``VDD`` and 0.85% (6.0 mV) on ``VSS`` at the
13-tap block's straps. These shares differ from those of the 9-tap block, so a chip grid that
must carry either grade has to meet the smaller share on each rail.
