First placement of the real RTL
===============================

Synthesis of the full RTL gave 113,500 cells (28,500 registers) and 26,440 um2 with the macros,
well above the plan's 50,000 cells. The floorplan sized the core from that figure at 53% and
1.4:1 to 274.8 x 196.3 um. Placement added about 45,000 buffers and resized cells (timing-driven
global placement and repair), so the placed netlist holds 159,600 cells. The SLVT share stays
near 1%.

Cells by unit, from the synthesized netlist (``build/synth/cells_by_unit.txt``):

=========== ======== ======== ==========
Unit        Cells    Macros   Area (um2)
=========== ======== ======== ==========
u_normals   60,077   0        9,559
u_filter    30,167   0        4,654
u_window    5,982    4        3,732
u_down      4,815    3        2,155
u_ingress   3,967    0        627
u_shared    2,841    1        805
u_tiles     2,237    3        4,514
u_drain     1,838    0        298
top level   1,590    0        102
=========== ======== ======== ==========

The normals unit alone is 60,000 cells against 16,000 planned, and the filter 30,000 against
17,000.

Floorplan check
---------------

The first placement met timing (WNS +0.3 ps), but the floorplan check failed on three points::

    fault: u_down.u_lvl2_row.u_macro faces east, but only 32 of 64 cells on its nets lie there
    fault: u_tiles.u_tile0.u_macro faces west, but only 139 of 282 cells on its nets lie there
    chain 7: 560 flops on clk_in, ending at u_sync_core_rst_in.stage1_q$_DFF_P_

Level 2 stood back to back with level 1 and tile 0 back to back with tile 1, so their logic had
no channel of its own in front of the pins. Level 2 now faces a channel behind level 1, tile 0
and tile 1 face each other across the writers' channel, and tile 2 faces the east strip with the
drain and output registers. Chain 7 ended on the first stage of the synchronizer that takes
``rst_core_n`` into clk_in, because the stitch only knew first stages fed by a flop of the other
clock. A flop fed from an input port now counts as a first stage too, in the stitch and in the
check.

======================================== ================== ==================
Figure                                   first_placement    placement_2
======================================== ================== ==================
WNS at SS, func (ps)                     +0.3               -2.3
TNS (ps)                                 0.0                -2.3
Hold, ideal clocks (ps)                  -9.1               -3.2
Placed cells                             158,254            159,610
Area with macros (um2)                   31,349             31,485
Utilization after detailed placement     58.8%              58.9%
Floorplan check                          3 faults           pass
======================================== ================== ==================

placement_2 also picked up RTL changes made between the two runs. Its worst paths, by the unit of
their start and end registers (endpoints within 5% of the period)::

    start unit -> end unit           endpoints   worst ps  worst path
    u_window -> u_filter                    8       -2.3  u_window.issue -> u_filter.tap_q[2][7]
    u_filter -> u_filter                   11       37.6  u_filter.control[13][1] -> u_filter.product_acc[0][35]
    u_normals -> u_normals                  3       44.5  u_normals.vertex_stage3[3][3] -> u_normals.vertex_product[3][39]
    u_down -> u_window                      1       45.6  u_down.l2_pending -> u_window.head_rows[1][53]

The worst path runs from the window's issue register across the block into the filter's tap
registers, which sit a macro column away; a copy of ``issue`` per tap group, or one more register
stage, would take it off the list. WNS stays within the target of 5% of the period (-47 ps).

signoff's early run on this DEF passed lock, placement (taps), sdc, constrained and exceptions in
both modes, once the configuration gives the scan ports, the stream ports in shift mode, and
every port's driver and load. Not yet run: clock tree, routing, hold repair, and the equivalence proof of the
placed netlist (see the run table).
