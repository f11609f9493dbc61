13-tap grade: outline and first placements
==========================================

The first synthesis of the 13-tap top (``make LEVEL=keila_dnp_13taps synth``) gave 82,111
cells against 74,186 at 9 taps. The filter grew from 21,928 to 30,103 cells (3,379 to
4,661 um2), and the other units stayed within a few percent. The SLVT share is 3.3%.

=========== ============ ============ ===============
Unit        9 taps       13 taps      13 taps (um2)
=========== ============ ============ ===============
u_filter    21,928       30,103       4,661
u_normals   28,984       29,000       4,929
u_window    6,486        6,176        3,745
u_down      4,933        4,802        2,155
u_ingress   4,089        3,907        617
u_shared    2,780        2,776        796
u_tiles     2,309        2,316        4,544
u_drain     1,654        1,643        289
top level   999          1,364        87
total       74,186       82,111       21,828
=========== ============ ============ ===============

The floorplan stage counted 14,574 um2 of cells with flops at their scan masters' size, which
with the macros gives the outline of the plan (section "13-tap speed grade"): a core of
248.346 x 177.390 um and a die of 252.666 x 181.710 um (45,912 um2). The 9-tap netlist of the
same RTL is byte-identical to release 1.0's, and its placement DEF came out byte-identical too.

First placement
---------------

The first placement on that outline missed timing at SS by 67 ps::

    worst slack max -67.1
    tns max -125.0
    u_rst_core -> u_drain   6   -67.1  u_rst_core.stage2_q$_DFF_PN1_ -> u_drain.skid_valid[1]$_DFF_P_

Every failing endpoint was in the drain, and every failing path started at the core reset
synchronizer. The synchronizer sat at (59.9, 145.3) um, in the north-west beside the ingress,
and its synchronous reset ran through 17 buffers to the drain at (242, 48) um, 780 ps before
the drain's own logic. The paths through the window and the filter taps, the grade's known
risk, had 40.9 ps to spare. The 9-tap block has its synchronizer in the same corner and meets
timing there with a smaller die.

The floorplan now locks the two synchronizer flops in the row below the seed macro's halo, at
the core's centre, for the 13-tap grade only (``reset_sync_centred`` in
``flow/settings.tcl``). The Manhattan distance from the synchronizer to the drain's
registers falls from 279 um to about 135 um, and no corner of the core is more than about
215 um away.

=============================== ============ ============
Figure (placement, SS)          first        second
=============================== ============ ============
WNS (ps)                        -67.1        +11.0
TNS (ps)                        -125.0       0.0
hold, ideal clocks (ps)         -9.1         -7.7
worst unit pair                 reset, drain filter taps
placed cells                    113,925      113,981
=============================== ============ ============

The worst placed path is now inside the first filter tap (``depth_weight_q`` to ``depth3_q``)
at +11.0 ps, within 5% of the period, so the flow went on to routing. The tree, routing and the
ECO round then ran without a change to any setting:

============================== =========== =========== ===========
Stage                          setup SS    hold FF     markers
============================== =========== =========== ===========
clock tree (estimates)         +20.7       +10.0       n/a
routed (router's extraction)   +40.5       +10.0       0
ECO round                      +40.6       +15.1       0
============================== =========== =========== ===========

Hold at FF includes the fast corner's clock aging. Global routing had no overflow, and the worst
clock pin read 50.4 ps at SS on the router's extraction.
