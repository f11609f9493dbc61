Routing, clock layers and the ECO round
=======================================

Signals route on M2 to M7, clock trunks on M6 and M7 and leaf clock nets on M2 to M5. Global
routing stops the stage on any overflow, timing is repaired on the global routes, and detailed
routing runs to its end. Every run so far routed without overflow and ended with no marker,
so the work went into the clock layers, hold at FF and the clock slew.

Trunk wire on M3
----------------

With the clock range given only to ``set_routing_layers -clock``, the own trunk check failed on
the first routed layout::

    TRUNK LAYERS FAIL: 2 clock nets off their layers, such as clk_core: trunk wire of 0.07 um on M4
    trunk wire M3                5.59 um
    trunk wire M6             4843.82 um
    trunk wire M7             5381.50 um

The ``clk_core`` port net ran between its M5 pin and the root gates on M3 and M4. Trunks are
now held to M6 and M7 by net as well (``tools/route_hooks.tcl``), and the check passes. What
is left on M2 to M5 is pin access, within 2 um of a pin of the same net (about 96 um in all,
against 10,300 um on M6 and M7).

Hold at FF on global routes
---------------------------

Hold at FF read +10.0 ps after the tree stage and -20.8 ps (TNS -109 ps) on the global routes.
A hold repair on the global routes, with incremental rerouting, brought it to +9.9 ps, and the
detailed route and extraction kept it there.

Clock slew after routing
------------------------

The first layout that went through the whole flow broke the 60 ps clock limit at 21 register
pins after extraction (the router's extraction and OpenROAD's agree within 1 ps)::

    u_normals.pair_data[126]$_DFF_P_/CLK   60.00   89.82  -29.82 (VIOLATED)
    u_normals.entry_pipe[25][2]$_DFF_P_/CLK   60.00   78.23  -18.23 (VIOLATED)

Two causes were found. A leaf net of 38 registers spanned 43 um, from its buffer in the
writers' channel to registers east of tile 2, and ran around the tile macros on M2 to M5. And
the tree stage's timing repair had resized tree buffers, down to a BUFx2 at the root of
``clk_core`` with 93 ps at its loads. The tree stage now estimates clock wires on M2 and M3,
limits sink clusters to 30 um and keeps the tree's cells out of repair (``clock_tree.rst``).

============================== ============== ============== ==============
Figure                         first route    ranges by net  final flow
============================== ============== ============== ==============
placed cells                   159,610        159,610        103,428
global route overflow          0              0              0
detailed route markers         0              0              0
trunk wire off M6 and M7 (um)  5.66           0              0
clock pins over 60 ps          not read       21             0
setup WNS at SS (ps)           +32.2          +31.2          +26.2
hold WNS at FF (ps)            +9.9           +15.1          +15.5
final cells                    n/a            n/a            110,908
area with macros (um2)         n/a            n/a            24,706
============================== ============== ============== ==============

Timing is on the router's extraction after the ECO round where there was one. The ECO round
(``flow/eco.tcl``) found nothing failing on the final flow and padded the ends below the 10 ps
hold margin: 2,461 cells changed, 6,024 nets routed again, no marker.

On the 160,000-cell layout each stage took under a minute on 8 threads: 51 s and 2.4 GB for the
tree, 50 s and 3.4 GB for routing, 30 s and 3.7 GB for the ECO round, 4 s for fill and 25 s for
the GDS merge.
