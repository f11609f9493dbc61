Release 1.1 run
===============

Release 1.1 adds the 13-tap speed grade, ``keila_dnp_13taps``, beside the released 9-tap block.
The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``50e3913`` beside the lock, with ``build/`` empty. It rebuilt both levels from synthesis to GDS
and ran, for each level in turn, the sign-off command at ``-j 6``, our own clock checks, the own
checks and the hand-off views with their readback. The whole run took 109 minutes, about 50 for the 9-tap level and 60 for the 13-tap level.

Verdicts::

    SIGNOFF PASS keila_dnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS keila_dnp_13taps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record is not applicable because the run wrote its figures to ``runs/signoff.csv`` (19 a level),
which are committed from it.

9-tap block
-----------

The 9-tap netlist, placement and final DEF are byte-identical to release 1.0's (``final_7``),
and every recorded figure is equal: setup +24.6 ps at SS, hold +14.7 ps at FF with the clock
aging, 2,997 cycles per kilopixel, a die of 43,214.6 um2, 102.9 mW on the workload, IR drop
1.80% on ``VDD`` and 1.88% on ``VSS``. The mutant draw is release 1.0's (28 of 30, 19 of 20).

Own checks::

    CLOCK SLEW PASS: func, 20903 clock pins within 60 ps, worst ss 50.7, tt 46.8, ff 45.8 ps
    CLOCK SLEW PASS: shift, 20903 clock pins within 60 ps, worst ss 50.7, tt 46.8, ff 45.8 ps
    TRUNK LAYERS PASS: 95 trunks on M6 and M7, 660 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output in 400 clk_core cycles after reset
    SLVT PASS: 4.1% of cells are SLVT (cap 35%)
    IDLE POWER PASS

13-tap grade
------------

The 13-tap layout is byte-identical to ``taps13_flow_4``, the first built with the seed table
facing east. No whole sign-off run had been made on it before, so this run is its first.

Own checks::

    CLOCK SLEW PASS: func, 22864 clock pins within 60 ps, worst ss 49.8, tt 42.8, ff 40.8 ps
    CLOCK SLEW PASS: shift, 22864 clock pins within 60 ps, worst ss 49.8, tt 42.8, ff 40.8 ps
    TRUNK LAYERS PASS: 107 trunks on M6 and M7, 731 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output in 400 clk_core cycles after reset
    SLVT PASS: 1.6% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, rtl activity: 6.0% (limit 15%)
    idle over full-load standard-cell power, gate activity: 7.1% (limit 15%)
    IDLE POWER PASS

The views of both levels were written and read back, each under its own cell name, with the
hand-off SPEF equal to sign-off's (+0.000% of capacitance) and every port group's slack on the
timing models within 10 ps of sign-off's. The floorplan and scan check is not part of ``make
signoff``. It passed on both levels' placements in ``make ci`` from a clean clone of commit
``1cd0230`` (``2 passed, 0 failed`` in 12 minutes), whose flow scripts and RTL are those of
``50e3913``.

Against the last whole run of the grade, ``taps13_signoff_3``, whose seed table faced west:

=================================== ====================== ======================
Figure                              ``taps13_signoff_3``   ``release_1_1``
=================================== ====================== ======================
setup slack at SS (ps)              +22.4                  +16.9
hold slack, FF with aging (ps)      +14.9                  +13.7
worst clock slew at SS, own (ps)    50.1                   49.8
clock slew at TT, sign-off (ps)     30.7                   34.0
clock skew / port skew (ps)         58.3 / 36.3            60.7 / 30.8
static drop, VDD / VSS (%)          1.81 / 1.65            1.81 / 1.65
workload power, sign-off (mW)       111.6                  110.7
idle over full-load cell power      7.3% (gate)            7.1% (gate)
SLVT share                          1.5%                   1.6%
placed cells                        125,592                124,115
wire length (um)                    555,354                552,094
mutants caught (all / control)      93% / 100%             93% / 100%
line / branch coverage              99.7% / 98.8%          99.7% / 98.8%
=================================== ====================== ======================

The setup margin fell by 5.5 ps with the seed table's turn. The 13-tap bench took 34 s inside
this run, under the command's 40 s guideline, and the 9-tap bench 50 s, over it (a note of the
command, not a failure).

Not run in ``make signoff``: the long regression (``make regression``, 40 minutes outside CI,
with four listed rate misses at 13 taps) and the rate runs, which CI runs.
