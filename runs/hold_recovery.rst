Hold and clock-tree recovery
============================

Release 1.3 signed off both grades with about twice the hold buffers and clock wire of release
1.1. This record gives the diagnosis on release 1.3's layouts, the flows that decided the fix,
and the before-and-after figures. The plan's section "Hold and clock-tree recovery" describes the
arrangement that came out of it.

Diagnosis
---------

Release 1.3's layouts were rebuilt from ``41bc2de`` (run ``recovery_before``). Their final DEFs
are those of the release. ``make recovery-report`` (``flow/recovery_report.tcl``) counts the
figures from the final, ECO, routing, tree and placement databases. A hold buffer is a cell that
hold repair inserted (named ``hold``), counted as a cell. A hold endpoint is a register, macro or
port input that a chain of hold buffers reaches, counted once. The full reports are
``runs/recovery/release_1_3_keila_dnp.txt`` and ``runs/recovery/release_1_3_keila_dnp_13taps.txt``.

* Of the 11,422 hold endpoints at 9 taps, 7,746 were scan inputs and 6,257 of those were hops
  between two bank gates. Only 4 scan hops within one gate needed a buffer. At 13 taps 6,409 of
  8,281 were hops between gates. The chains changed gate 813 to 1,892 times each.
* The tree stage repaired 8,926 endpoints at 9 taps (10,362 at 13) and inserted 12,070 of the
  17,057 hold buffers (15,761 of 20,813).
* The normals took 4,696 scan and 2,626 data endpoints at 9 taps. A normals stage bank spanned up
  to 149 x 57 um (stage 21, 632 flops), so every stage gate drove a subtree over the whole
  normals area. The normals held 27,267 um of the 49,612 um of routed clock wire.
* The 9-tap slew of 57.55 ps at SS sat at ``clkbuf_leaf_7__2364_/A``, a leaf buffer input on
  a net driven by a BUFx24 (``clkbuf_2_0__f__2364_``) under the normals' root gate, with 200 um
  of M6 and M7 wire and eight leaf buffers (three of them BUFx24, grown by the tree stage's own
  sizing). The driver was already the largest buffer, so sizing could not cure it. The 13-tap
  worst pin (50.76 ps) was of the same kind.
* The placement buffers of both grades come from the placement stage's setup repair, which sizes
  every cell together once any end fails: 15,742 buffers at 9 taps for 11 failing ends and
  22,016 at 13 for 2. At 13 taps they sit mostly on the loads of the filter (11,380) and the
  normals (10,318). The 4,726 more than release 1.2 could not be read against release 1.2's
  layout, which was not rebuilt.
* The record's clock wire (47,596 um) and latency (371.7 to 411.9 ps at 9 taps) are the tree
  builder's own figures (``CTS-0901``), on placement estimates before the SRAM taps and the
  sizing. The report's are routed wire and extracted arrivals. Both are given below.

Flows
-----

Each flow was judged at placement and after the tree, on the tree stage's hold repair and the
tree builder's figures, and routed only once those were met.

``recovery_flow_1``
  Chains stitched gate by gate with a lockup latch at every change of gate, normals stage gates
  copied into a 30 um region grid between the two placement passes, and the scan nets taken out
  of the second pass.
  Stitched before that pass, the chains' jumps between gates drew ``u_ingress.u_config.width_q``
  away from its loads (-81.8 ps before repair). The tree stage inserted 2,329 hold buffers at 9
  taps and 3,367 at 13.
``recovery_flow_2``
  The split of a largest tree driver first put the new driver at its loads' centroid, which
  hung a long wire on the net above and made the window's flops 40 ps later (481 ps). Beside the
  old driver the tree reached 420.5 ps at the same placement.
``delay_line_trial``
  Stages 4 and 5 of release 1.3's 9-tap placement, through the tree stage up to hold repair
  (``scripts/delay_line_trial.tcl``), with the recovery flow of its day. Of the pair's 53 hops,
  26 were under the 10 ps margin. With a copy of each gate for the 20 hops of one region,
  driving its flops with no buffer below, none was (worst 12.7 ps). With one gate for both
  stages on the OR of their enables, none was (worst 11.1 ps, 25.8 ps in the region). The
  first, made for every normals gate of 16 flops or fewer, left 2,480 hold buffers in the tree
  stage against 2,329 without it, and a routed slew of 107.4 ps at a normals flop. The second
  needs an RTL change and clocks each delay-line flop in two cycles of each item. Neither went
  into the flow. The bank power was not simulated in this run.
``delay_line_trial_2``
  The same trial rerun by ``make delay-line-trial`` at ``6e5bd25`` (tree stage of
  ``recovery_flow_5``), which adds the clock power of the pair's banks on the full-load window of
  the RTL run at TT on placement estimates (``scripts/delay_line_power.tcl``): the two stage
  gates and any trial gates, the tree cells below them and the pair's 108 flops, data toggles
  left out since no arrangement moves data. Report: ``runs/recovery/delay_line_trial.txt``.

  ============ ===================== ======================= ==========================
  arrangement  pair's 53 hops        region's 20 hops        bank clock power (mW)
  ============ ===================== ======================= ==========================
  base         45 under, worst -1.4  14 under, worst 5.5     0.1008 (2 gates, 14 tree)
  direct       33 under, worst -6.7  none under, worst 15.5  0.1013 (4 gates, 19 tree)
  shared       33 under, worst 1.3   none under, worst 25.8  at most 0.1123
  ============ ===================== ======================= ==========================

  Either cure takes the region's hops out of repair. The direct copies cost 0.5% more bank power
  (0.0146 mW in four gates against 0.0034 in two, and 0.0106 mW less in the tree) and leave the
  other regions' hops worse, since the stage gates' trees were rebuilt without the region. The
  shared gate clocks the region's 40 flops at up to 0.603 pulses a cycle against 0.437: stage
  5's enable is stage 4's one cycle later, so the OR is high for each item and one cycle more
  at the end of each run of items (16,365 runs in the window), an upper bound because runs one
  cycle apart merge. The bank then draws up to 11% more. The flow keeps neither.
``recovery_flow_3``
  A 20 um region grid. Tree latency 376.8 to 406.5 ps at 9 taps and 380.4 to 408.6 ps at 13,
  tree wire 38,733 and 38,774 um, and more normals enables that lost over half of their slack.
  The grid stayed at 30 um.
``recovery_flow_4``
  The flow of the first record run. Gates copied after both placement passes, so that no flop drifts out of its copy's region;
  the tree's inverters sized like its buffers (a CKINVDCx16 on 153 um of trunk had set the
  13-tap slew at 55.1 ps); no split below a gate or below a largest driver (two BUFx24 inputs on
  a gate's output read 64.0 ps, two INVx13 inputs below a CKINVDCx20 72.0 ps). A setup repair
  at placement kept to the failing paths left fewer hold buffers but left the placer's slew
  buffers on ``u_tile1``'s write data behind that macro, against the floorplan check, so the
  placement keeps release 1.3's repair.
  Its first routed layouts read a clock slew of 55.4 ps at SS at 9 taps and 72.0 ps at 13,
  both at splits, which led to the rule that a split grows the driver above or is taken back.
  The placed netlists' equivalence with the RTL, proved in release 1.3 with the same job, ended
  without an answer: the prover found no partner for 12,040 registers below the gate copies,
  with or without its option for cloned gates. With the copies folded back into their stage
  gates after a check that each copy's clock, enable and test pin reach the gate's own through
  buffers and inverter pairs, both grades prove equivalent. Sign-off's own equivalence and RTL
  checks compare the final netlists with the copies and pass.

``recovery_flow_5``
  The flow of release 1.4, after the power attack below: no lockup latches, gate copies only
  for regions with at least eight of a stage's flops, and power recovery after the tree stage's
  setup repair.
``recovery_flow_6``
  The flow of release 1.4.1: ``recovery_flow_5`` with the clock tree built of LVT buffers,
  after the tree attack below.

Power attack
------------

The record run of ``recovery_flow_4`` (``release_1_4_record``) missed the power aims at 9 taps
and the idle aim at 13. Each trial below changed one thing in ``recovery_flow_4`` at 9 taps and
ran to the final layout, from the same floorplan. ``make power-split`` (``scripts/power_split.tcl``)
split the standard-cell power of each final DEF by kind of cell, on the RTL run's activity of the
workload at TT and on placement estimates, so that layouts without a sign-off extraction compare
on one footing. Its totals read about 16% above the sign-off record's gate-level figures (41.53
against 35.70 mW for release 1.3, 42.22 against 36.25 for ``recovery_flow_4``), with the same
ratio on both layouts; the gate-level figures of the chosen flow are those of its record run.

================================= ====== ===== ====== ===== ====== ======= ===== ===== ======
run (9 taps), mW                  load   idle  flops  gates copies latches tree  hold  logic
================================= ====== ===== ====== ===== ====== ======= ===== ===== ======
``recovery_before`` (release 1.3) 41.53  2.32  17.55  0.17  -      -       6.18  1.26  16.37
``recovery_flow_4``               42.22  2.41  17.60  0.18  0.55   0.17    6.96  0.56  16.21
``power_trial_latches``           42.31  2.49  17.60  0.17  0.55   -       6.91  0.59  16.50
``power_trial_copies``            41.99  2.46  17.61  0.19  0.40   0.12    6.57  0.54  16.56
``power_trial_recovery``          41.99  2.40  17.60  0.18  0.55   0.17    6.96  0.57  15.97
``power_trial_copies_recovery``   41.58  2.42  17.60  0.19  0.40   0.12    6.58  0.54  16.16
``recovery_flow_5``               41.17  2.40  17.59  0.19  0.41   -       6.37  0.51  16.11
================================= ====== ===== ====== ===== ====== ======= ===== ===== ======

The trials are ``recovery_flow_4`` with ``scan_lockup_latches`` at 0 (``power_trial_latches``),
with ``normals_copy_min_flops`` at 8 (``power_trial_copies``), with the power recovery step
(``power_trial_recovery``), with the last two together, and with all three, which is
``recovery_flow_5``. ``recovery_flow_4`` itself is the flow with ``scan_lockup_latches`` at 1,
``normals_copy_min_flops`` at 1 and without the power recovery step.

The columns after idle split the load figure. The cause of the rise was the clock network: the
gate copies' clock pins and the tree above them toggle in every cycle of an open root gate, the
latches' clock pins in every cycle of theirs, and the tree had 1,895 cells against 1,582.

* ``power_trial_latches``. The hops between gates needed 72 more hold buffers in all (7,002 against 6,930
  and 448 latches), so the latches had not paid. Without their clock pins the tree had 1,605
  cells, but this layout's repair left more logic power (16.50 mW), and its total rose.
* ``power_trial_copies``. 206 copies in place of 311, with 6,881 hold buffers and 343
  latches: the copies and the tree drew 0.53 mW less, and this layout's logic 0.35 mW more.
* ``power_trial_recovery``. After the tree stage's setup repair, ``repair_timing -recover_power`` kept
  15 ps of setup slack at SS and took 0.24 mW from the logic; the tree cells are excluded.
* ``recovery_flow_5``, all three: the latches' share and the copies' fell together, the tree had 1,443 cells, hold
  buffers fell to 6,215 with no latch, and the load figure fell below release 1.3's by 0.36 mW.
  At 13 taps the same flow read 52.89 mW against 54.17 for release 1.3 and 54.28 for
  ``recovery_flow_4``, with 7,965 hold buffers.

Idle power did not come back in any trial (2.40 against 2.32 mW at 9 taps, 2.76 against 2.67 at
13). In the idle window only the free clock runs: its 1,349 flops at 9 taps and its root gates
are the same in every layout, and the difference is in the free tree, whose buffers draw 0.87
mW against 0.78 in release 1.3 (``tree`` in the idle split). The section Tree attack below
finds the cause and the cure.

Tree attack
-----------

Release 1.4 missed the idle aims and the latency aims. Both lead to the free clock's tree. The
split below reads the final DEFs on placement estimates with the RTL run's activity of the idle
window (the same RTL in every layout), and counts the tree cells that toggle there, which are
those above the free flops and the root gates.

* Cause. At 9 taps release 1.4's toggling tree had 132 cells drawing 0.866 mW against 108
  cells and 0.778 mW in release 1.3. Its 75 leaf buffers drew 0.580 mW against 0.562, and the
  tree builder's upper levels 0.228 against 0.159 mW: the free branches ran down to level 8
  against level 6, with 40 buffers at levels 4 and below against 20, most of them driving a
  single buffer. The builder balances every branch against those behind the gates
  (``-balance_levels`` is always on), and a gated flop's path passes a root gate and a bank gate,
  so the free flops and root gates get their delay from chains of buffers. At 13 taps the
  toggling tree had 113 cells and 0.972 mW against 100 and 0.873.
* ``power_trial_free_tree`` (9 taps, to the tree stage). The tree built without balancing
  across the gates (``-no_insertion_delay``): latency 232.9 to 677.5 ps, setup -122.0 ps at
  SS after the tree stage's repair and 16,742 cells from hold repair. Its toggling tree had 92
  cells but drew 0.920 mW, since the builder drove the early branches harder. Rejected at the
  tree stage.
* ``lvt_tree`` (both grades, routed). The tree built of LVT buffers, root and SRAM taps
  included; the builder had picked RVT ones. The tree builder's latency fell to 308.4 to 332.2
  ps at 9 taps and 310.7 to 342.6 ps at 13, the toggling tree to 129 cells and 0.746 mW at 9
  taps and 97 cells and 0.770 mW at 13, and the idle estimate to 2.30 mW (release 1.3 2.32,
  release 1.4 2.40) and 2.56 mW (2.67, 2.76). The full-load estimate at 9 taps stayed at 41.18
  mW (41.17), and the tree's leakage at TT rose by about 0.02 mW. Hold buffers fell to 5,953
  and 6,291 and the routed clk_core wire was 38,480 and 38,762 um. This is
  ``recovery_flow_6``.
* ``cluster_40`` (both grades, routed). The LVT tree with leaf clusters of up to 40 sinks in
  place of 32, since an LVT leaf driver is stronger: 5,612 hold buffers and 37,849 um of wire at
  9 taps, but 6,488 and 39,059 um at 13, where the wire rose. Not taken.

Results
-------

The first record run, ``release_1_4_record``, signed off ``recovery_flow_4`` in both grades
(``runs/release_1_4.rst``); its reports are ``runs/recovery/recovery_flow_4_keila_dnp.txt`` and
``runs/recovery/recovery_flow_4_keila_dnp_13taps.txt``. The record run of release 1.4,
``release_1_4_record_2``, signed off ``recovery_flow_5`` in both grades, and the record run of
release 1.4.1, ``release_1_4_1_record``, signed off ``recovery_flow_6`` (``runs/release_1_4_1.rst``).
The reports of their layouts are ``runs/recovery/release_1_4_LEVEL.txt`` and
``runs/recovery/release_1_4_1_LEVEL.txt``, on sign-off's extraction of each layout. The table is
written by ``scripts/recovery_table.py`` from the six reports and ``runs/recovery/extra.csv``
(tree stage logs and sign-off figures; power from the own idle power check, gate-level activity).

.. include:: recovery/table.rst

Against release 1.3, release 1.4.1 gives:

* Hold buffers 5,953 at 9 taps (-65.1%, aim at most 10,234) and 6,291 at 13 (-69.8%, aim at
  most 12,488), with no lockup latch. Hold repair serves 194 and 180 scan hops between gates,
  against 6,257 and 6,409 in release 1.3, and 9 and 21 hops within a gate whose flops sit under
  different leaf buffers. Release 1.4 had 6,215 and 7,965.
* Data hops 3,075 and 3,348. The normals' delay-line hops are most of them, as the review
  expected.
* Final cells 8.9% and 12.1% fewer, and standard-cell area 5.3% and 6.8% smaller.
* Clock slew at SS 50.29 ps at 9 taps (aim 55; 57.55 in release 1.3) and 48.31 ps at 13 (aim
  50.8), both at a pin that a clock gate drives.
* Largest clk_core latency on extracted parasitics at SS 324.0 ps against 400.8 (-76.8 ps) and
  339.5 against 424.7 (-85.2 ps); in the tree builder's figure 332.2 against 411.9 and 342.6
  against 419.4 (aim 25 ps lower, met). Release 1.4 had moved it by -15.1 and -8.6 ps.
* Routed clk_core wire 38,480 um against 48,790 (-21.1%) and 38,762 against 51,488 (-24.7%),
  against an aim of 25% less (missed; 22.3% and 24.5% in the tree builder's figure). The LVT
  tree left the wire where release 1.4 had it.
* Full-load standard-cell power 35.09 mW at 9 taps (35.70 in release 1.3) and 44.36 mW at 13
  (46.67), with the clock network at 8.34 and 9.53 mW; idle 2.48 mW against 2.50 and 2.75
  against 2.90 (aims met; release 1.4 had 2.58 and 2.96).
* Scan wire 119,396 um and 137,881 um, 23% and 26% less, with seven clk_core chains of equal
  flop count in each grade.
* The trunk check counts 680 and 676 trunks, 174 and 205 of them into the 343 and 303 gates,
  all on M6 and M7. At global routing M6 carries 13.26% of its capacity at 9 taps and 13.87%
  at 13 (release 1.3: 15.91% and 17.02%; release 1.4: 13.34% and 14.57%) and M7 6.65% and
  6.77% (6.96% and 7.40%; 6.77% and 7.15%), with no overflow on any layer.
* Vias at the gates (``make gate-vias``, ``runs/recovery/gate_vias_*.txt``). At each gate's clock
  pin the global router planned the stack from the trunk down: to M7 at 220 of the 343 gates at
  9 taps, to M6 at 106, and within M3 or M5 at 17, where the trunk's last guide reaches the pin
  from beside it. 28 routing cells hold the stacks of two gate clock nets and none of three at
  9 taps; at 13 taps 19 hold two and one holds three (release 1.3: 5 and 6 cells with two).
  Routed, the gate clock nets have 3,038 cuts within 1 um of their pins at 9 taps. Around a
  gate, a 4 um box holds a median of 1.67 times the core's mean cut count (largest 4.45) at 9
  taps and 1.62 times (4.49) at 13, against 1.74 (3.88) and 1.67 (4.10) in release 1.3; the
  mean takes in the boxes over the macros, which hold few cuts. The routers left no marker.

What was not run
----------------

* The delay-line trial ran on one stage pair at 9 taps, and its bank power is a clock power on
  placement estimates, with the shared gate's clock pulses an upper bound.
* Release 1.2's 13-tap layout was not rebuilt, so its placement buffers were not compared with
  release 1.3's by location.
* The enable source copies of the plan were not made (plan, section Hold and clock-tree
  recovery).
* The power trials ran at 9 taps only; ``recovery_flow_5`` alone was also built at 13 taps, and
  the tree trials ran at both.
* LVT clock gates were not tried: the gates are cells of the RTL.
