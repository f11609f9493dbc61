13-tap grade: static drop at the north edge
===========================================

The first whole sign-off run of the 13-tap grade (``taps13_signoff_1``) passed every check that
it reached, and read a static drop of 2.46% on ``VDD`` against the specification's 2.5%::

    VDD  Worstcase IR drop: 1.73e-02 V   Percentage drop  : 2.46 %
    VSS  Worstcase IR drop: 1.21e-02 V   Percentage drop  : 1.73 %

That leaves the chip 0.04% of the limit, and the 9-tap block reads 1.80% and 1.88% on the same
grid. The voltage file put every one of the worst points along the north edge between x = 140
and 200 um, at the level-row macros and the cells above and beside them, where the drop reached
16 to 17 mV against 4 to 6 mV over most of the core. The worst point was the supply pin of
``u_down.u_lvl1_row.u_macro``.

Cause
-----

The M8 straps run east and west in pairs at a pitch of 21.6 um, from an offset of 2.0 um above
the core edge. On the 9-tap core (171.99 um tall) the last ``VDD`` strap lies 16.2 um below the
north edge of the core. The 13-tap core is 5.4 um taller, so the last ``VDD`` strap stays at
157.96 um and lies 21.6 um below the edge, while ``VSS`` gains a ninth strap at 176.96 um. The
level-row macros sit against the north edge and draw 4 mW between them, and on ``VDD`` that
current reached M8 only through 21.6 um of the sparse M7 straps.

Fix
---

The 13-tap grade starts its M8 pairs 1.0 um above the core edge (``supply_row_offset`` in
``flow/settings.tcl``), which gives both rails nine straps, the last at 178.56 um (``VDD``) and
175.96 um (``VSS``), within 3.6 um of the edge. Nothing else in the grid changed, and the
9-tap block keeps its offset, so its layout is unchanged. The sign-off runs were on different
netlists (the later one has the drain's third skid entry), so the slack below moved with the
netlist and the placement, not with the grid. The slack of the first run is read from its
timing reports, since it was stopped before its summary.

========================== ======================= =======================
Figure                     ``taps13_signoff_1``    ``taps13_signoff_3``
========================== ======================= =======================
static drop, ``VDD``       2.46% (17.3 mV)         1.81% (12.6 mV)
static drop, ``VSS``       1.73% (12.1 mV)         1.65% (11.6 mV)
setup slack at SS          +43.2 ps                +22.4 ps
hold slack at FF           +14.6 ps                +14.9 ps
========================== ======================= =======================

The second run (``taps13_signoff_2``) was stopped once the cause was found, before it reached
the drop. ``taps13_signoff_3`` ended SIGNOFF PASS with 28 checks passing.
