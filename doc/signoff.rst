Own sign-off checks
===================

keila-dnp is signed off by the installed sign-off command and by five short
checks of our own. The command covers the testbench on RTL and netlists,
equivalence, crossings, timing, the layout checks and IR drop. Our checks
cover what it does not measure: the scan chains, unknown control outputs after
reset, the SLVT share, the ratio of idle to full-load standard-cell power, and
a report of utilization and clock latency. Each is a make target in
``mk/own.mk`` and ends with a non-zero exit and a ``FAIL`` line on a miss. A
check that cannot run (a missing netlist, record, report section or tool) also
fails. The commands of the simulator and of the layout tool are listed under
``tools/``.

Running them
------------

``make own-checks`` runs all five, and ``own-tests`` runs each of them once
on a bad input. ``LEVEL`` selects the grade (``keila_dnp`` by default, or
``keila_dnp_13taps``), and every default below is under that level's build
folder. By default they read the placed design. For the final layout we set
the netlist and DEF:

.. code-block:: sh

   make LEVEL=keila_dnp_13taps own-checks OWN_NETLIST=build/keila_dnp_13taps/flow/final.v \
       OWN_DEF=build/keila_dnp_13taps/flow/final.def

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - used by
   * - ``OWN_NETLIST``
     - ``build/LEVEL/flow/3_place.v``
     - scan-shift, xcheck, slvt-share, idle-power (the netlist of ``OWN_DEF``)
   * - ``OWN_DEF``
     - ``build/LEVEL/flow/3_place.def``
     - idle-power, utilization-clocks
   * - ``OWN_SPEF``
     - empty (placement estimates)
     - idle-power, utilization-clocks
   * - ``OWN_SCAN_RECORD``
     - ``build/LEVEL/flow/3_place.log``
     - scan-shift (the stitch lines ``scan: chain N``)
   * - ``OWN_RTL_DIR``
     - the checkout
     - idle-power (RTL, testbench and cases of the workload, read through
       the level's file list)

Outputs go to ``build/LEVEL/own/``. Make decides by file dates, so after a change of
``OWN_RTL_DIR`` we remove ``build/LEVEL/own/power`` first.

Checks
------

Scan shift (``scan-shift``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist is simulated at gate level from an X start with ``scan_en`` at 1
and both clocks at the 10 ns shift period, in phase, so chain 7 on ``clk_in``
shifts with chains 0 to 6 on ``clk_core``. A random pattern enters every
``scan_in`` bit, and each ``scan_out`` bit is compared with the pattern after
its chain's length, for at least 96 bits past the longest chain. SDFH has only
QN, so a chain of odd length returns the pattern inverted. The lengths are
taken from the stitch record in the placement log, not from the netlist, so a
lost, shortened or cut chain shows as a miss. The chains of release 1.4 run
gate by gate with no lockup latch, so a hop between gates is a plain wire
that hold repair buffers where it must. Where the stitch puts latches (its
``scan_lockup_latches`` setting), a latch adds no cycle, so the lengths stay
the flop counts, and the shift shows that each latch passes its bit on.

The kit's RVT cell models are copied at run time into ``build/LEVEL/own/cells`` once
per threshold flavour, with 10 ps from clock to output on every flop and
latch. Without that delay a zero-delay run races wherever a clock gate or a
tree buffer delays one flop's clock by a few delta cycles against its
neighbour's. The macros use the models in ``tb/models``.

Limit: a shift test proves the chains' order and connection, not the capture
path, and it runs without timing.

Four-state reset (``xcheck``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist starts from X in every flop, latch and memory. Both resets are
asserted together for the specification's minimum (the longer of 16
``clk_core`` and 8 ``clk_in`` cycles, 15.09 ns at the nominal clocks) and
released, and then 400 ``clk_core`` cycles run with idle inputs and
``m_axis_tready`` high. At every edge after the release ``m_axis_tvalid``,
``m_axis_tlast``, ``m_axis_tdest`` (on ``clk_core``) and ``s_axis_tready`` (on
``clk_in``) must be known.

From release 1.2 the output of every clock gate, root and bank, must also be
known on both edges of ``clk_core`` after the release. The gates are listed
from the netlist under test by ``scripts/xcheck_gates.tcl`` (137 at 9 taps and
136 at 13), and the testbench reads each gate's GCLK pin by its hierarchical
name. On the netlists of the release 1.2 record run every gate output was
known in all 800 samples.

Limit: one reset sequence from one all-X start. Other resets and random starts
are the testbench's runs.

SLVT share (``slvt-share``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells of the netlist are counted by threshold flavour. Macros, taps, fillers
and decaps are not counted. The cap is the grade's ``grade_slvt_share_max``
(35% of cells).

Idle against full-load power (``idle-power``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The windows are those of the workload run, as the interface specification
defines them in its section Rate: full load from ``load_start_ns`` to
``load_end_ns``, idle from ``idle_start_ns`` to ``idle_end_ns``. The limit is
the specification's 15% of full-load standard-cell power, where standard cells
include the clock network.

Each window is measured twice, with activity from gate-level runs of the
layout's netlist and from RTL runs, and the check fails if either ratio is over
the limit. The gate-level figure is the one to quote.

#. The workload runs on the RTL once to print its windows, and then once per
   window with the activity of every signal written as SAIF.
#. The same workload runs on the netlist, once per window. The idle run must
   pass and print the same windows as the RTL run.
#. The design is read from the DEF at the typical corner (TT Liberty of all
   three flavours) with the functional constraints.
#. With gate-level activity every signal net takes the toggles and duty of its
   net in the SAIF. The script fails if fewer than 99% of the nets are found.
#. With RTL activity, ports and macro pins take their activity from the SAIF,
   every flop output that of its register by name (inverted in duty for QN),
   and each root clock gate passes its ``gated_clock`` activity to every pin of
   its tree. All other pins get the activity that the power engine propagates
   through the cell functions. The script fails if fewer than 90% of the flops
   find their register.
#. The duty is taken over the time that a signal is known, because the SRAM
   models drive X on their read data between reads.
#. Standard-cell power is the total less the macro and pad groups. Each
   activity file must span its window to within 1%.

Recording activity slows a gate-level run from its start, not from the window
on: the whole workload runs in 15 s on the netlist without it, and at about 3 s
per simulated microsecond with it. A short slice of a window would therefore
cost nearly as much as the window, so each run records its window whole. The
idle run took 7 min 14 s alone on four threads, and the two runs took 8 min
33 s side by side on two threads each (``make -j2 OWN_SIM_THREADS=2``).

Limit: the gate-level run has no cell delays, so glitch power is left out, and
toggles into and out of X on the SRAM read data are not counted (1,665 nets at
full load). The RTL figure assumes independent inputs wherever it propagates.
Macro power rests on the SRAMs' typical-only Liberty and is an estimate.
Without ``OWN_SPEF`` the nets carry placement estimates.

Utilization and clocks (``utilization-clocks``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a report only. It gives the core area, the area of cells, taps, fill
and macros, the utilization (cells, taps and macros over the core) and the
cell density outside the macros. Clock latencies and skews are read at SS with
propagated clocks and the grade's derates removed, so they are the tree's own
delays. Note that the setup and hold skew of ``clk_core`` includes the paths
from the enable flops to the root clock gates, whose clock pins are taken
early on purpose, and that the SRAM clocks are tapped ahead of their
registers. The latency spread is therefore wider than the skew between
registers. The report fails only when its inputs are missing.

Clock checks (``clock-checks``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more checks read the final layout and run in ``make signoff`` after the
sign-off command, whose parasitics they reuse. The clock slew check
(``check-clock-slew``) reads the slew at every pin of both clock trees
(buffers, inverters, root and bank clock gates, and the clock pins of
registers and macros) at SS, TT and FF in each mode, and fails any pin over
60 ps. It also fails when a gate's CLK or GCLK pin is not on a traced tree,
so that a gate cannot drop out of the check unseen. The trunk check
(``check-trunk-layers``) traces the trees from the clock ports through
buffers and gates. A trunk is every clock net above the last level to flops
and macros, and every net that feeds a gate's clock pin. It fails a trunk
wire off M6 and M7, a leaf wire off M2 to M5, a trunk without wire, and a net
that loads a clock gate together with a register or macro clock pin.

On the record run of release 1.2 (``release_1_2_record``):

.. code-block:: text

   CLOCK SLEW PASS: func, 22835 clock pins within 60 ps, worst ss 57.5, tt 49.4, ff 46.6 ps, at 274 clock gate pins ss 47.9, tt 31.2, ff 24.5 ps
   TRUNK LAYERS PASS: 565 trunks on M6 and M7 (61 into 137 clock gates), 1156 leaves on M2 to M5
   CLOCK SLEW PASS: func, 25012 clock pins within 60 ps, worst ss 49.8, tt 39.2, ff 38.1 ps, at 272 clock gate pins ss 47.3, tt 30.9, ff 26.1 ps
   TRUNK LAYERS PASS: 743 trunks on M6 and M7 (89 into 136 clock gates), 1169 leaves on M2 to M5

The first two lines are the 9-tap level's and the last two the 13-tap
level's. The shift mode reads the same figures. ``make clock-check-tests``
runs both checks on three wrong copies of the final layout: a trunk with a
20 um wire on M3, a flop moved onto the net that feeds a bank gate, and every
clock buffer made a BUFx2. On the 9-tap layout of the record run each check failed on
each of its wrong copies:

.. code-block:: text

   TRUNK LAYERS FAIL: 1 clock net faults, such as _2366_: trunk wire of 20.00 um on M3
   TRUNK LAYERS FAIL: 1 clock net faults, such as clknet_leaf_5__2366_: trunk loads 1 clock gates and 1 register or macro clock pins
   CLOCK SLEW FAIL: func, limit 60 ps, worst ss 227.0, tt 145.1, ff 102.9 ps
   clock-check-tests: every check failed on its wrong input

Bad inputs
----------

``own-tests`` makes each bad input at run time from the current netlist, or
takes it from ``tests/cases``, and passes only if the check fails on it.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - seen
   * - scan-shift
     - ``own_scan_broken.tcl``: SI of the middle scan flop of the netlist tied
       low
     - chain 1 misses from edge 2,690, SCAN FAIL
   * - xcheck
     - ``own_reset_cut.tcl``: asynchronous pins of ``u_rst_core`` tied
       inactive
     - ``m_axis_tvalid`` unknown on 400 of 400 edges, XCHECK FAIL
   * - xcheck
     - ``own_gate_unknown.tcl``: the enable of the normals' first stage gate
       left undriven
     - that gate's output unknown in 3 of 800 samples, every port known,
       XCHECK FAIL (release 1.2 record layout, 9 taps)
   * - slvt-share
     - ``own_slvt_swap.tcl``: every RVT cell taken as SLVT
     - 97.1% SLVT, SLVT FAIL
   * - idle-power
     - ``own_idle_power_high.txt``: an idle report of 1,000 mW
     - idle at 1,566% of full load, IDLE POWER FAIL
   * - idle-power
     - the RTL activity of the load window given as gate-level activity
     - 218 of 113,690 nets found, the power script stops
   * - utilization-clocks
     - a DEF that does not exist
     - the layout tool stops on the missing file

The xcheck case must fail on ``m_axis_tvalid``, which the real netlist keeps
known, so that it cannot pass on the miss described below.

On the 13-tap level's final layout of the release 1.1 run, ``make
LEVEL=keila_dnp_13taps own-tests`` (with the final netlist, DEF and sign-off's
TT parasitics) saw each check fail on its bad input: one of eight chains
missed its pattern, ``m_axis_tvalid`` was unknown on all 400 edges with the
reset synchronizer cut, 96.4% SLVT, idle at 1,348.7% of full load, the RTL
activity refused as gate-level, and the missing DEF. ``clock-check-tests`` and
``flow-tests`` failed every check on its wrong input at that level too.

On the 9-tap layout of the release 1.2 record run (``release_1_2_record``),
``make own-tests`` with the final netlist, DEF and sign-off's TT parasitics
saw each check fail again: one of eight chains missed its pattern,
``m_axis_tvalid`` was unknown on all 400 edges with the reset synchronizer
cut, 97.6% SLVT, idle at 2,334.5% of full load on RTL activity, the RTL
activity refused as gate-level, and the missing DEF.

Results
-------

Run on the placed and the routed layout of the 9-tap build, with RTL activity
from the same checkout.

.. list-table::
   :header-rows: 1

   * - check
     - placed
     - final
   * - scan-shift
     - pass, chains 0 to 5 of 2,687 flops, chain 6 of 2,688, chain 7 of 560
     - pass, same chains
   * - xcheck
     - **fail**: ``m_axis_tlast`` and ``m_axis_tdest`` unknown on 400 of 400
       edges
     - **fail**, the same
   * - slvt-share
     - 1.7% of 103,645 cells
     - 2.7% of 110,568 cells
   * - idle-power (estimate)
     - 2.84 against 57.48 mW, 4.9%
     - 3.83 against 61.99 mW, 6.2%
   * - idle-power, ``final_4``, RTL activity
     - not run
     - 4.30 against 63.84 mW, 6.7%
   * - idle-power, ``final_4``, gate-level activity
     - not run
     - 4.30 against 53.58 mW, 8.0%
   * - flops named by the activity
     - 100%
     - 100%
   * - utilization, cell density
     - 58.2%, 47.0%
     - 60.2%, 49.5%
   * - ``clk_core`` latency at SS
     - no tree yet
     - 279 to 446 ps (rise)
   * - ``clk_in`` latency at SS
     - no tree yet
     - 235 to 264 ps (rise)

The scan and four-state runs take under 10 s each. The three RTL workload runs
of idle-power and its power reports take about 40 s together, and its two
gate-level workload runs about 8.5 minutes side by side. The ``final_4`` rows
were run on that layout's netlist, DEF and TT extraction, with the RTL and
testbench of commit ``d8465bd``, the same as at the RTL freeze.

The xcheck miss is in the RTL, not in the netlist: the same test on the RTL
gives the same counts. The output register ``out_beat`` of the drain has no
reset, and it loads the skid entry or the tile read while ``m_axis_tvalid`` is
low, so its level and last bits stay unknown until the first beat. In an RTL
run with a copy of the drain that clears those three bits on reset and holds
them while no beat is offered, the test gives XCHECK PASS. The fix belongs to
the RTL.

Not checked
-----------

- The gate-level power figures leave out glitches, and the macros have
  typical-only Liberty. The placed layout has no gate-level power figure.
- The scan test does not cover capture or shift timing, which the timing
  check of the shift mode covers.
- The clock report reads placement-estimated parasitics until a SPEF is
  given.
