Release 1.0 run
===============

Release 1.0 is commit ``722db22``, whose README declares it with the figures of ``final_7``. The
release run was ``make signoff`` in a fresh clone of that commit beside the lock, with ``build/``
empty and without ``--record``, so that the record check compared every recorded figure with
``runs/signoff.csv``. Sign-off took 34 minutes at ``-j 6``.

The verdict is **SIGNOFF PASS**, with the lock and the record compared::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF is byte-identical to ``final_7``'s, and each of the 106 figures of the sign-off
report equals ``final_7``'s except the bench's own time (51.5 s against 46.0 s, both over the
command's 40 s guideline, a note and not a failure).

Own checks::

    CLOCK SLEW PASS: func, 20903 clock pins within 60 ps, worst ss 50.7, tt 46.8, ff 45.8 ps
    CLOCK SLEW PASS: shift, 20903 clock pins within 60 ps, worst ss 50.7, tt 46.8, ff 45.8 ps
    TRUNK LAYERS PASS: 95 trunks on M6 and M7, 660 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output in 400 clk_core cycles after reset
    SLVT PASS: 4.1% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, rtl activity: 6.6% (limit 15%)
    idle over full-load standard-cell power, gate activity: 7.8% (limit 15%)
    IDLE POWER PASS

The hand-off views were written and each read back, and ``make signoff`` ended with status 0.

Every figure in the README's table was compared with this run: setup +24.6 ps, hold +14.7 ps at
FF with the clock aging, clock slew 32.3 ps at TT (sign-off) and 50.7 ps at SS (own check),
95 trunks on M6 and M7, SLVT 4.1%, an idle share of 7.8% on gate-level activity (6.6% on RTL activity), IR drop 1.80% on VDD and 1.88% on VSS, DRC and
LVS pass with no router marker, 2,997 cycles per kilopixel, a die of 43,214.6 um2, and 74,186
synthesized and 112,336 placed cells. All agree.
