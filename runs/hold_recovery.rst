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
  (``scripts/delay_line_trial.tcl``). Of the pair's 53 hops, 26 were under the 10 ps margin.
  With a copy of each gate for the 20 hops of one region, driving its flops with no buffer
  below, none was (worst 12.7 ps). With one gate for both stages on the OR of their enables,
  none was (worst 11.1 ps, 25.8 ps in the region). The first, made for every normals gate of 16
  flops or fewer, left 2,480 hold buffers in the tree stage against 2,329 without it, and a
  routed slew of 107.4 ps at a normals flop. The second needs an RTL change and clocks each
  delay-line flop in two cycles of each item. Neither went into the flow.
``recovery_flow_3``
  A 20 um region grid. Tree latency 376.8 to 406.5 ps at 9 taps and 380.4 to 408.6 ps at 13,
  tree wire 38,733 and 38,774 um, and more normals enables that lost over half of their slack.
  The grid stayed at 30 um.
``recovery_flow_4``
  The flow of the record run. Gates copied after both placement passes, so that no flop drifts out of its copy's region;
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

Results
-------

The record run ``release_1_4_record`` signed off ``recovery_flow_4`` in both grades. The reports
of its layouts are ``runs/recovery/release_1_4_keila_dnp.txt`` and
``runs/recovery/release_1_4_keila_dnp_13taps.txt``. The 9-tap report reads the own clock slew
check's extraction, as the release 1.3 reports do, and the 13-tap report sign-off's, which was
newer than its layout when it ran. The table is written by ``scripts/recovery_table.py`` from
the four reports and ``runs/recovery/extra.csv`` (tree stage logs and sign-off figures).

.. include:: recovery/table.rst

* Hold buffers and lockup latches together fell from 17,057 to 7,378 at 9 taps (-56.7%, aim at
  most 10,234) and from 20,813 to 8,636 at 13 (-58.5%, aim at most 12,488). Scan hops between
  gates left the repair entirely, and the 36 and 26 scan hops within a gate that remain are
  hops whose flops sit under different leaf buffers.
* The data hops stayed at 3,639 and 4,050. The normals' delay-line hops are most of them, as
  the review expected, and the window's and downsampler's rose where the tree changed.
* Final cells fell by 7.4% and 9.6%, and standard-cell area by 4.0% and 5.1%.
* The 9-tap clock slew fell to 54.39 ps at SS (aim 55). The 13-tap slew rose to 54.65 ps (aim
  50.8), on a net below the shared unit's root gate.
* The clk_core wire fell by 17.0% and 20.1% routed, and the tree builder's latency by 13.9 and
  11.8 ps at the top, against aims of 25% and 25 ps. On extracted parasitics at SS the largest
  latency fell by 16.6 and 30.9 ps.
* Standard-cell power rose at 9 taps (36.25 against 35.70 mW at full load, 2.62 against 2.50
  mW idle) and fell at full load at 13 (46.50 against 46.67 mW, idle 2.95 against 2.90). The
  clock network drew more in both (9.25 against 8.04 mW, 11.21 against 10.38), though its wire
  fell: the gate copies, the latches' clock pins and the tree buffers added by sizing and splits
  clock in every cycle of an open root gate. The power aims are missed and were not attacked
  again.
* Scan wire fell by 24% and 27%, with seven clk_core chains of equal flop count in each grade.
* At global routing M6 carries 13.75% of its capacity at 9 taps (15.91% in release 1.3) and
  14.12% at 13 (17.02%), M7 7.16% and 7.30% (6.96% and 7.40%), with no overflow on either. The
  trunk check counts 788 and 1,090 trunks, 212 and 330 of them into the 448 and 429 gates, all
  on M6 and M7.

What was not run
----------------

* The delay-line trial was run on one stage pair at 9 taps and measured hold slack only. Its
  bank power was not simulated: one gate for both stages on the OR of their enables would clock
  each delay-line flop in two cycles of each item at the normals' busy fraction of 0.44, by
  the bank figures of the power record.
* Release 1.2's 13-tap layout was not rebuilt, so its placement buffers were not compared with
  release 1.3's by location.
* The enable source copies of the plan were not made (plan, section Hold and clock-tree
  recovery).
* The vias at the gates were not counted.
