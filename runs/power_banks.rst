Power by register bank, and placement buffers
=============================================

Release 1.1 gates the clock only at the five root gates, so inside a frame every register of a
gated unit is clocked in every cycle. Before bank gates are added (plan, section Register clock
gates) we measured where the standard-cell power of the release layouts goes and
what each register bank would save behind a gate of its own. The same layouts also carry about
30,000 buffers from timing-driven placement and 7,900 hold buffers, and we traced both to their
cause.

Power by unit and class
-----------------------

``scripts/power_banks.tcl`` reads the routed layout with sign-off's TT parasitics and the
gate-level activity of the full-load window, exactly as ``scripts/power.tcl`` does, and then asks
the power report for every cell. Buffers that placement and repair add at the top level are
charged to the unit that drives them. The clock network is the tree buffers and the clock gates,
the sequential class is the flops, and the rest is combinational. All figures are from release
1.1 (commit ``50e3913``, run ``release_1_1``) at TT on gate-level activity. They rest on the
typical-only SRAM models for the macro pins and are estimates. The unit sums equal the project's
power report (54.147 mW and 62.105 mW).

=========== ========== ========= ========= ========== ========= ========= ========= ==========
unit        9 taps                                    13 taps
----------- --------------------------------------- -------------------------------------------
..          cells      clock mW  seq mW    comb mW    cells     clock mW  seq mW    comb mW
=========== ========== ========= ========= ========== ========= ========= ========= ==========
u_normals   41,623     0.000     13.095    5.460      40,960    0.000     13.364    6.275
u_filter    30,414     0.000     7.971     5.791      41,926    0.000     11.085    8.002
u_window    9,580      0.072     2.290     0.485      9,356     0.080     2.306     0.534
u_down      7,443      0.054     2.108     0.364      7,370     0.054     2.062     0.405
u_shared    4,703      0.025     1.253     1.130      4,830     0.018     1.273     1.199
u_tiles     4,170      0.075     0.799     0.341      4,286     0.061     0.807     0.435
u_drain     3,446      0.000     0.705     0.197      4,060     0.000     0.911     0.256
u_ingress   7,120      0.000     1.278     0.081      7,439     0.000     1.281     0.087
tree        738        10.544    0.000     0.000      823       11.580    0.000     0.000
other       3,099      0.000     0.015     0.011      3,065     0.000     0.015     0.017
total       112,336    10.771    29.514    13.862     124,115   11.793    33.103    17.208
=========== ========== ========= ========= ========== ========= ========= ========= ==========

The flops draw 55% of the standard-cell power in the 9-tap grade and 53% in the 13-tap grade,
and the normals and the filter hold 60% of it.

Busy fraction and clock-pin power
---------------------------------

A bank is a register of the RTL without its bit indices (``u_normals.vertex_stage1``). Its busy
fraction is the duty, in the RTL run of the same window, of the valid register of its stage:

- ``u_normals.stage_valid``, and ``u_normals.normal_live`` for the banks behind the normal;
- ``u_shared.stage_valid``;
- ``u_filter.busy`` for the taps and product tree, and ``u_filter.request_valid`` for the
  normalization;
- ``u_down.u_mean1.valid_q``, ``u_down.u_mean2.valid_q``, ``delay_valid`` of the level-1 delay,
  and ``u_down.nin_valid`` for the rest of the downsampler;
- ``u_window.issue`` and ``u_tiles.pair_valid``.

The valid duty of a unit is taken for all its stages, which holds in steady state. Banks of the
ingress and the drain have no stage valid. For those the largest toggle rate of any bit per core
cycle is taken, which is a lower bound on the loads (the configuration registers do not toggle in
the window and read 0). The root gates are open throughout the full-load window, so the busy
fraction of clocked cycles equals that of all cycles.

The power report does not split a cell by pin. The script therefore sets every pin of every flop
except CLK idle and reads the internal power that is left, which is the clock pin's at its own
activity. The leaf share of a flop is the total power of the cell that drives its clock net,
divided by that net's sinks. The saving of a bank is (1 - busy) times the sum of both. Banks
under 8 flops and the port registers (FIFO storage, drain output and skid registers) are not
candidates.

Top banks by saving
-------------------

==================================== ======= ======= ========== ========= ========= =========
bank                                 flops   busy    clock pin  leaf      saving    saving
                                             9 / 13  mW         mW        9 taps    13 taps
==================================== ======= ======= ========== ========= ========= =========
u_normals.entry_pipe                 1,672   0.437   1.795      0.774     1.447     1.145
u_window.window                      480     0.166   0.515      0.225     0.617     0.595
u_normals.reduced                    672     0.413   0.721      0.312     0.607     0.512
u_normals.cross_stage1               558     0.437   0.599      0.270     0.490     0.408
u_normals.vertex_stage1              484     0.437   0.520      0.231     0.423     0.352
u_window.spare_rows                  320     0.166   0.344      0.150     0.411     0.395
u_window.head_rows                   320     0.166   0.344      0.149     0.411     0.395
u_normals.vertex_y                   468     0.437   0.502      0.212     0.402     0.336
u_normals.vertex_x                   468     0.437   0.502      0.210     0.401     0.335
u_ingress.u_config.cfg_rk            256     0.000   0.275      0.122     0.397     0.397
u_normals.cross_stage2               327     0.437   0.351      0.155     0.285     0.238
u_normals.up_depth_pipe              304     0.437   0.326      0.147     0.267     0.197
==================================== ======= ======= ========== ========= ========= =========

The busy column gives the 9-tap figure, and the clock-pin and leaf figures are the 9-tap ones. At
13 taps the normals are busy 0.532 (``entry_pipe`` has 1,596 flops there), the window 0.202 and
the filter taps 0.607. The shared unit is busy 0.740 at 9 taps and 0.901 at 13, and its largest
bank (``u_shared.s5_rows``, 256 flops) would save 0.104 mW and 0.039 mW.

=========== ================ ============ ================ ============
unit        9 taps banks     saving mW    13 taps banks    saving mW
=========== ================ ============ ================ ============
u_normals   47               7.240        47               5.959
u_filter    184              2.143        254              4.344
u_window    25               2.199        25               2.114
u_down      47               1.669        43               1.440
u_shared    16               0.274        16               0.104
u_tiles     13               0.520        13               0.434
u_drain     1                0.125        1                0.125
u_ingress   15               0.844        15               0.837
total                        15.014                        15.358
=========== ================ ============ ================ ============

That is 27.7% of the 9-tap standard-cell power and 24.7% of the 13-tap figure, before the cost of
the gates and their enables. The aim of at least 15% therefore looks reachable without the
shared unit, whose banks are left ungated at 13 taps.

Placement buffers
-----------------

The 9-tap release placement has 103,108 cells against 74,186 from synthesis, and the current RTL
gives the same count. Of the 31,112 cells at the top level, 29,798 are named ``rebuffer`` and
come from the two timing-driven global placements, whose log reads::

    [INFO GPL-1013] Total timing-driven delta area: 1295.87 (+9.85%)
    [INFO GPL-1013] Total timing-driven delta area: 653.91 (+4.53%)

Only 413 (``load_slew``) come from ``repair_design``. We walked every rebuffer back to its first
driver that is not a buffer:

- 14,862 are INVx1, mostly in inverter pairs;
- 19,416 hang on the outputs of scan flops, and 16,787 on nets with 2 to 4 loads, typically a
  scan-in pin and two logic pins;
- 2,149 buffer ``scan_en`` (19,385 loads), which the design rules need in shift mode;
- without them the first design rule repair finds 4,548 slew violations and buffers 5,722 nets
  with 9,286 buffers, so about a third of the rebuffers stand in for buffers that a limit needs.

The timed passes split the scan-in load (untimed in func mode) and other light loads off paths
that met. Placement now keeps the net weights of timing-driven placement and drops its buffers
(``-keep_resize_below_overflow 0``, ``place_keep_resize`` in the PLACEMENT section), and
``repair_design`` then buffers exactly the nets that break a limit. Without the timed buffers the
13-tap grade missed by 60.6 ps (TNS -503.5 ps), on the fan-out of the core reset synchronizer
into ``u_tiles`` and on ``u_filter`` to ``u_down``, beyond the 47 ps (5% of 943 ps) allowed at
placement. A setup repair therefore follows the design rule repair, only where the placement
misses the clock.

=============================== ============ ============ ============ ============
placed, current RTL, SS         9 taps       9 taps       13 taps      13 taps
                                before       after        before       after
=============================== ============ ============ ============ ============
worst setup slack (ps)          +33.2        +17.5        +9.8         +39.6
TNS (ps)                        0.0          0.0          0.0          0.0
slew, capacitance violations    0            0            0            0
cells                           103,108      83,721       114,189      109,358
cells at the top level          31,112       10,325       34,398       28,262
buffers from design rules       413          9,334        369          9,713
=============================== ============ ============ ============ ============

At 9 taps the design rules now need 9,334 buffers (4,548 slew violations on the first pass, 1,568
buffers on ``scan_en``), and 19,387 cells go. At 13 taps the setup repair adds 17,069 buffers and
resizes 24,825 cells, so only 4,831 go. On the 9-tap placement the unchanged clock tree stage
reads +28.9 ps setup at SS and +8.1 ps hold at FF, with no slew or capacitance violation, and
adds 3,829 hold cells (4,218 in the release).

Hold buffers
------------

The routed 9-tap release has 7,881 ``hold`` cells: 4,218 from the tree stage, 1,732 from routing
and 1,931 from the ECO round. Followed forward to the pin that they pad, 5,569 end on a scan-in
pin, 942 on a D pin and 2,634 in logic. The chains are stitched by location before the tree is
built, so neighbours on different leaves share a direct Q to SI connection. Hold at FF carries
the 3% aging derate on the capture clock and the 10 ps ``hold_margin``, and these paths have no
logic to absorb it. The ECO round found no violation and still padded 2,248 endpoints that met
narrowly::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 2248 endpoints meet hold too narrowly for coupling and variation. They are padded ...

We propose for the tree stage, and for routing and the ECO round after it:

- stitch the chains again after the tree, ordering the flops of each chain by clock leaf, so that
  most Q to SI pairs share a leaf and the aging derate cancels on the common path;
- after routing, repair hold with a margin just under 0 where sign-off parasitics are read, so
  that endpoints that meet are not padded, since sign-off held +14.7 ps at FF with aging.

Neither was tried, because the stitch lives in the placement stage and the hold repair in the
tree, routing and ECO stages.

Not measured
------------

- Idle power by bank, and the power of the new placements after routing. The bank figures are
  for release 1.1, not for the placements above.
- The cost of the bank gates, their enables and the buffers under large banks.
- Routing, hold after routing and sign-off of the new placements. Only the 9-tap tree stage was
  run on them.
- Busy fractions are per unit and not per stage, and the ingress and drain figures are lower
  bounds from bit toggles.
