Clock trees and SRAM clock taps
===============================

The first clock tree runs were made on the 160,000-cell placement (13 filter taps and the first
normals unit), and the last one on the 103,000-cell placement that followed the RTL changes.
Both trees are built for 50 ps at the register pins at SS under a 40 ps skew bound, and each
SRAM clock pin is taken off the tree before it is built and hung afterwards, through a buffer
beside the macro, on a tree net a few stages above the leaves of its input registers
(``flow/sram_clock.tcl``). Setup and hold are then repaired at SS and FF with a 10 ps hold
margin.

Taps three stages up, one buffer
--------------------------------

With the tap three stages up on the path of the input register nearest the macro and a single
buffer at the macro, the level-row and filter-row taps reached 87 to 175 um across the die,
and the trunk wire broke the clock limit at the tap buffers and at the tree buffer upstream::

    u_down.u_lvl2_row.u_macro_clock_tap/A   60.00  117.89  -57.89 (VIOLATED)
    clkbuf_3_0_0__2449_/A                  60.00  103.78  -43.78 (VIOLATED)

A chain of buffers no more than 50 um apart removed the slew misses, but each buffer of the
chain ate one stage of the lead, and hold repair put 361 buffers in front of the level-row
macros. Moving the tap up by the length of the chain sent the level rows to the root of their
gate's tree, 236 to 293 um away, and left 266.

Tap within reach, tree kept through repair
------------------------------------------

The tap is now the highest net, up to three stages above the leaves of any input register,
whose driver lies within 50 um of the macro's clock pin, so one buffer always serves. Where a
tap only one stage up is near, the macro leads by little and hold buffers make up the rest.

In the same round two slew faults were found after routing (see ``routing.rst``) and fixed at
the tree: the cells of the finished tree are ``dont_touch`` during timing repair, which had
turned the root buffer of ``clk_core`` into a BUFx2, and clock wires are estimated on M2 and
M3, where the router puts the leaves, with sink clusters at most 30 um across.

The first sign-off run then found the tile and seed macros clocked from the wrong branch::

    fail macros: 4 of 952 macro inputs differ from the RTL: u_tiles.u_tile2.u_macro/clk,
      u_tiles.u_tile1.u_macro/clk, u_tiles.u_tile0.u_macro/clk, u_shared.u_seed.u_macro/clk

Input registers were searched through the combinational logic ahead of each macro, which for
the tiles reaches normals registers behind the normals gate, and the nearest tap lay on that
gate's tree, so the tiles' clock stopped with the normals gate. A tap is now taken only on the path from an input register up to
the net that the macro's clock pin was on before the tree, through buffers and inverters and
never through a gate. The tiles, whose own registers sit on the free clock, now tap one stage
above their leaves, and hold buffers make up the rest of their lead.

==================================== ========== ========== ========== ============ ==========
Figure                               one buffer chain      chain, up  within reach own branch
==================================== ========== ========== ========== ============ ==========
placed cells                         159,610    159,610    159,610    103,428      103,428
clock slew misses after the tree     9          0          0          0            0
hold buffers at macro inputs         26         361        266        137          354
hold buffers in all                  5,007      5,059      5,205      3,457        3,717
setup WNS at SS (ps)                 +16.7      +27.4      +19.5      +15.1        +12.0
hold WNS at FF (ps)                  +10.0      +10.0      +10.0      +10.0        +10.1
==================================== ========== ========== ========== ============ ==========

Figures are on placement estimates, after the tree stage's repair. On the last two runs the
``clk_core`` tree has 624 buffers, seven levels and a latency of 327.5 to 342.5 ps at SS before
the taps and repair (15 ps of skew by the tree builder, 76 ps between registers by the timer
with derates). The tree builder's own estimate put the worst register at 63.4 ps, but after
routing and sign-off's extraction no clock pin is over 60 ps (57.8 ps at SS, ``signoff_1.rst``). The
mean insertion of the register clock pins after routing is 311.8 ps at SS and 172.6 ps at FF for
``clk_core``, and 182.4 and 106.2 ps for ``clk_in``.

Sign-off's clock check, which holds the port registers to their mean, passed on the within
reach layout.
