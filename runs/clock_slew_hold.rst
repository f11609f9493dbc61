Clock slew at SS and hold with FF clock aging
=============================================

The fourth sign-off run left the clock slew check 1.1 ps over at SS, on the trunk buffer
``clkbuf_5_10__f_clk_core`` and the inputs of leaves 42 to 47, and its FF hold of +14.1 ps did not
include the specification's 3% more late derate on FF capture clocks. Both were taken up in the
flow. ``closure_flow_1`` was built from the frozen RTL, and ``closure_flow_2`` from the RTL of the
rate change (``runs/rate.rst``), which was synthesized before it was committed.

Extraction
----------

The ECO round had sized clock leaves against a sign-off run's parasitics because the router's
extraction read the leaves faster. We extracted the fourth run's layout three ways and compared
the nets of the failing pins (resistance summed over each net's SPEF entries)::

    net                         flow, before   flow, after   sign-off
    clknet_5_10__f_clk_core       627.9 ohm     1319.7 ohm   1348.7 ohm
    clknet_leaf_42_clk_core       728.7 ohm     1957.1 ohm   2004.4 ohm

The technology LEF gives the cut layers no resistance, and the kit's RC script, which every
stage sources for its estimates, writes its via values in kilohms into the database, where the
extractor reads ohms. Vias were therefore extracted as almost free, and each clock pin hangs on a
stack of them. The flow's extraction (``flow/extraction.tcl``) now sets each cut to the kit's
value in ohms first. On the same layout it reads 60.2 ps at the worst pin against sign-off's
61.1 ps. The route, ECO and own-check extractions all use it, and the ECO round no longer reads
any file of a sign-off run, so a clean rebuild repeats the recorded run.

Tree drivers
------------

On the fourth run's layout the placement estimate that the tree builder works from already read
65.2 ps on ``clknet_5_10__f_clk_core``, whose driver was a BUFx4. The SRAM clock taps are hung on
tree nets after the tree is built, and nothing sized the trunk buffers for them. Against the
extraction, only 4 of the 2,604 clock pins above 45 ps read more than 10% over the estimate. So the
tree stage now sizes the driver of every tree net whose slowest pin is over 45 ps at SS, on the
estimates, once the taps are hung (``size_clock_drivers``; 377 drivers on the run below).

The first flow run with that sizing (``closure_flow_1``) still read 64.8 ps after the ECO round,
at ``u_normals.scale_stage1[1][29]``. Its leaf net had 13 sinks, a half-perimeter of 36 um and an
estimate of 38 ps, but the router laid 104 um of wire (62 um on M5) to reach two flops 21 um
east of the rest, round the top edge of a tile SRAM. So the route stage sizes the tree's drivers
again on the global routes, before detailed routing (143 drivers in ``closure_flow_2``).

Leaf size
---------

After the tile fix of the frame-change review, a clean rebuild (``closure_flow_3``, stopped once
the ECO round had reported) read 63.4 ps at ``u_normals.cross_stage1[1][100]``. Its leaf net had
48 sinks over a half-perimeter of 36 um behind a BUFx24, the largest buffer, so neither sizing
step could act, and the estimate (43 ps) was 20 ps under the extraction. The tree builder fills
a leaf up to the limit on fanout or 64 sinks within its diameter, and 120 leaves had more than
40. The tree now takes at most 32 sinks a leaf, which leaves every leaf driver room to grow;
``closure_flow_4`` read 50.7 ps at the worst pin at SS in the own check's extraction, with 465
drivers sized after the SRAM taps and 72 on global routes.

FF clock aging
--------------

The SDC now adds 0.03 to the late cell derate on clock paths where sign-off names the corner fast
(1.11, written by the grade script). Sign-off reads it as::

    set_timing_derate -cell_delay -late -clock 1.110000
    set_timing_derate -cell_delay -late -data 1.080000

The flow holds both corners in one session, so it applies the same derate around hold repair
and in its FF reports (``ff late clock cell derate 1.11`` heads those lines). On the fourth run's
layout, ``signoff run --only slack`` read FF hold at +13.1 ps with the aging against +14.1 ps
without it.

Results
-------

Flow figures are from the ECO stage's reports on the flow's extraction, at SS for setup and the
clock pins and at FF with aging for hold. The own check extracts with
couplings kept and reads a little higher.

=============================== ============ ============== ============== ============== ==============
Figure                          fourth run   closure_flow_1 closure_flow_2 closure_flow_3 closure_flow_4
=============================== ============ ============== ============== ============== ==============
worst clock pin at SS (ps)      n/a          64.8           50.9           63.4           49.4
own clock slew check, SS (ps)   61.1         n/a            52.1           n/a            50.7
setup slack at SS (ps)          +25.3        +21.7          +33.0          +25.5          +21.6
FF hold with aging (ps)         +13.1        +15.0          +13.3          +14.3          +15.6
router markers                  0            0              0              0              0
=============================== ============ ============== ============== ============== ==============

``closure_flow_3`` and ``closure_flow_4`` were built from the RTL with the tile fix.

The fourth run's figures are sign-off's. The whole runs ``final_5`` and ``final_6`` rebuilt
``closure_flow_2``'s layout from clean checkouts, byte for byte, and sign-off read it at +35.3 ps of
setup, +13.2 ps of hold at FF with the clock aging, and 52.1 ps at the worst clock pin at SS on
its own parasitics (``runs/signoff_5.rst``, ``runs/signoff_6.rst``).
