Register clock gating: layouts of both grades
=============================================

Release 1.2 adds 132 bank clock gates below the root gates at 9 taps (131 at 13), which clock
13,004 of 19,386 flops (12,903 of 21,181). The plan's section on register clock gates gives
the gates and the reason. Every bench run at both tap counts gives release 1.1's pairs and
cycles (workload 156,132 and 129,662). This record covers the three flows that it took to
bring both grades back to a layout that the floorplan check accepts, and what the gates did
to the clock tree and the hold repair.

First layout
------------

``gating_flow_1`` ran the gated RTL through the flow with the bank-gate placement, the trunk
check for nets into gates, the decaps in the fill and placement without the buffers of its
timed passes. Both grades closed on the router's extraction with no marker:

=============================== ============ ============
Figure                          9 taps       13 taps
=============================== ============ ============
placed WNS at SS (ps)           +30.3        +37.1
setup at SS after the ECO (ps)  +22.0        +16.1
hold at FF after the ECO (ps)   +9.6         +10.1
placed cells                    92,669       104,628
=============================== ============ ============

The floorplan and scan check failed on one tile macro in each grade::

    fault: u_tiles.u_tile1.u_macro faces west, but only 221 of 304 cells on its nets lie there
    fault: u_tiles.u_tile2.u_macro faces east, but only 206 of 298 cells on its nets lie there

The tile read registers had moved. In release 1.1 each read register loaded through a hold
mux, and the mux cells stood at the macro's pins. Behind its own gate the register takes the
macro output directly, and the placer drew the registers toward the drain in the east strip.
For ``u_tile1``, whose pins face west, 75 of its 128 read registers ended up east of the macro,
behind the back of ``u_tile2``.

Read registers at the macro pins
--------------------------------

The placement stage now moves every register that takes a macro output to the front of that
output's pin, 1 um outside the halo, before the bank gates are moved beside their flops and
before legalization (800 registers in each grade). This is the plan's arrangement, in which a
macro's read data goes straight into a register at its pin edge. The check then passed on both
grades (``gating_flow_2``), with placed WNS +43.7 ps at 9 taps and +28.9 ps at 13.

``gating_flow_3`` is the same flow on the RTL whose normals delay lines are packed arrays (the
unpacked arrays, written stage by stage on their own gated clocks, had become memories with
several clocks, which the mutant check's prover could not model). It is the layout that the
record run signs off.

=============================== ============ ============ ============ ============
Figure                          9 taps,      9 taps,      13 taps,     13 taps,
                                release 1.1  flow_3       release 1.1  flow_3
=============================== ============ ============ ============ ============
placed WNS at SS (ps)           +33.2        +37.4        +9.8         +36.4
setup at SS after the ECO (ps)  +21.6        +13.2        +12.5        +29.6
hold at FF after the ECO (ps)   +15.6        +9.9         +15.1        +10.0
clock latency, clk_core (ps)    308 to 323   372 to 412   322 to 336   425 to 437
clock tree wire (um)            24,935       47,596       27,887       48,505
final cells                     112,336      112,020      124,115      125,814
of them placement buffers       29,798       15,137       33,097       17,544
of them hold buffers            7,881        17,057       8,131        18,585
cell area (um2)                 24,977.4     25,101.5     26,546.5     27,004.8
=============================== ============ ============ ============ ============

The release 1.1 rows of the first two lines are the flow reports of ``release_1_1``. The
placement buffers are the cells named by the placer's rebuffering and splitting, and the hold
buffers those that hold repair inserts in the tree, routing and ECO stages. Cell area counts
the standard cells and the macros of the final netlist.

Clock tree and hold
-------------------

The clock tree stage reports every gate's enable path and its offset from the free flops of
its unit (``4_cts_gates.txt``, on placement estimates after the tree, ``gating_flow_3``). At 9
taps the tightest enable setup is 78.1 ps (``u_down.g_level2_lane[1]``) and the tightest enable
hold 60.1 ps at FF (``u_tiles.u_cg_place``); at 13 taps 34.4 ps (``u_ingress.u_decoder.u_cg_group``)
and 61.2 ps. The flops below a bank gate reach their clock 15.6 ps earlier to 30.4 ps later than
the free flops of their unit at 9 taps, and 19.7 ps earlier to 14.0 ps later at 13. The slew at
a gate pin is at most 49.3 ps at 9 taps and 50.2 ps at 13 on these estimates.


Every bank gate adds a stage to its flops' clock, and the tree builder balances the other
flops against it, so the latency of ``clk_core`` rose by about 70 ps in the 9-tap grade and
100 ps in the 13-tap grade. Each bank also gets a subtree of its own below its gate, and the
normals' 48 stage banks lie over one another in the normals' area, so the clock wire almost
doubled.

The hold buffers more than doubled. Before the repair after the tree, 8,878 endpoints missed
hold at FF (2,554 in release 1.1), down to -91.3 ps. Of the endpoints that hold buffers serve
in the final 9-tap netlist, 7,746 are scan inputs and 3,235 data inputs, against 1,557 and 246
in release 1.1, and 5,554 of the scan and data inputs are in the normals. Two causes add up:

* The scan chains are stitched by location after the first placement, and neighbouring flops
  now mostly belong to different banks. A scan hop has no logic, and its two clocks part at
  or above the two gates.
* A delay-line hop in the normals goes from one stage gate to the next. A probe before the
  repair found ``u_normals.entry_pipe[4][10]`` to ``entry_pipe[5][10]`` at +12.2 ps at FF,
  with the two stage gates on one leaf buffer and about 60 ps of clock path after the
  parting, which the derates and the 10 ps hold margin of the flow turn into a repair.

We tried a hold margin of 4 ps in the tree stage on the ``gating_flow_3`` placement. It
inserted 12,549 cells against 13,752, and we kept the margin at 10 ps, which has matched
sign-off's hold to within 1 ps since release 1.0. The tree builder's option to copy gates
toward their flops left the tree unchanged. Stitching the chains bank by bank would remove
most scan hops between banks. Each normals bank spans the whole normals area, however, so a
chain that visits the banks one after the other would cross that area once for each bank.
We did not try it, and the hold buffers stay an open point of this release.

What was not run
----------------

These flows were judged on the flow's own reports and the floorplan and scan check. Power,
the own clock checks and sign-off come from the record run (``release_1_2_record``).
