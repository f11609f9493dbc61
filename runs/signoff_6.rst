Sixth whole sign-off run
========================

The sixth run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``e6dada5``,
with ``build/`` empty. That commit differs from the fifth run's only in the empty
``signoff/pending`` and in documents, and the layout came out byte for byte the same as the fifth
run's (final DEF and netlist). Sign-off took 42 minutes at ``-j 4`` while CI ran beside it.

The verdict is **SIGNOFF PASS**::

    PASS  drc          3 of 3 items passed, 2397 s
    PASS  mutants      2 of 2 items passed, 2545 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS keila_dnp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
        faults, record

Every sign-off figure equals the fifth run's except the bench's own time, which was 58 s inside
this run against 42 s in the fifth, because CI shared the machine. The lock check was not
applicable in that clone, which does not sit beside the lock. The limits file is identical to the
lock, and ``signoff run --only lock`` passes in the project's own checkout.

Own checks::

    CLOCK SLEW PASS: func, 20808 clock pins within 60 ps, worst ss 52.1, tt 43.8, ff 43.1 ps
        (build/signoff/keila_dnp/parasitics)
    CLOCK SLEW PASS: shift, 20808 clock pins within 60 ps, worst ss 52.1, tt 43.8, ff 43.1 ps
    TRUNK LAYERS PASS: 137 trunks on M6 and M7, 572 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output in 400 clk_core cycles after reset
    SLVT PASS: 2.1% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, rtl activity: 7.0% (limit 15%)
    idle over full-load standard-cell power, gate activity: 8.4% (limit 15%)
    IDLE POWER PASS

The hand-off views were written and each read back (abstract, three timing models, both
netlists, both SDC files and the GDS), and ``make signoff`` ended with status 0.

The figures of this run are in the README and in ``runs/signoff_5.rst``, whose layout this is.
Hold at FF with the fast corner's clock aging is +13.2 ps, against +13.1 ps on the fourth run's
layout with the same derate and +14.1 ps there without it (``runs/clock_slew_hold.rst``).
