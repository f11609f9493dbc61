Seventh whole sign-off run
==========================

The seventh run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``5ddaffd``, with ``build/`` empty, beside the lock so that the lock check ran. It is the first
whole run with the signed tile room count (design review row 24) and the 32-sink leaf limit
(``runs/clock_slew_hold.rst``). Sign-off took 31 minutes at ``-j 6`` while CI ran beside it.

The verdict is **SIGNOFF PASS**::

    PASS  ir           2 of 2 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 1748 s
    PASS  mutants      2 of 2 items passed, 1865 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS keila_dnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
        record

Own checks::

    CLOCK SLEW PASS: func, 20903 clock pins within 60 ps, worst ss 50.7, tt 46.8, ff 45.8 ps
        (build/signoff/keila_dnp/parasitics)
    CLOCK SLEW PASS: shift, 20903 clock pins within 60 ps, worst ss 50.7, tt 46.8, ff 45.8 ps
    TRUNK LAYERS PASS: 95 trunks on M6 and M7, 660 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output in 400 clk_core cycles after reset
    SLVT PASS: 4.1% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, rtl activity: 6.6% (limit 15%)
    idle over full-load standard-cell power, gate activity: 7.8% (limit 15%)
    IDLE POWER PASS

The hand-off views were written and each read back (abstract, three timing models, both
netlists, both SDC files and the GDS), and ``make signoff`` ended with status 0. Run beside it
in another clean clone of the commit before, ``make ci`` passed.

The smaller leaves give 660 leaf nets and 95 trunks, against 572 and 137. Setup lost 10.7 ps
against the sixth run, on the same paths in the normals unit, and hold at FF with the clock
aging gained 1.5 ps. The bench took 46 s inside the run, over the command's 40 s guideline (a
note, not a failure).

==================================== ================ ================
Figure                               sixth run        seventh run
==================================== ================ ================
setup slack at SS (ps)               +35.3            +24.6
hold slack, FF with aging (ps)       +13.2            +14.7
worst clock slew at SS, own (ps)     52.1             50.7
clock slew at TT, sign-off (ps)      36.4             32.3
clock skew / port skew (ps)          42.4 / 26.4      41.5 / 23.9
clock latency (ps)                   357.3            299.0
workload (cycles per kilopixel)      2,997            2,997
die area (um2)                       43,214.6         43,214.6
static drop, VDD / VSS (%)           1.79 / 1.88      1.80 / 1.88
workload power (mW)                  102.9            102.9
idle over full-load cell power       8.4% (gate)      7.8% (gate)
SLVT share                           2.1%             4.1%
synthesized / placed cells           74,093 / 112,995 74,186 / 112,336
utilization                          60.5%            60.7%
wire length (um)                     510,220          513,456
mutants caught (all / control)       93% / 95%        93% / 95%
line / branch coverage               99.7% / 98.4%    99.7% / 98.4%
==================================== ================ ================
