Release 1.4 runs
================

Release 1.4 recovers the hold buffers and clock tree of both grades after the bank gates (plan,
section Hold and clock-tree recovery; run record "Hold and clock-tree recovery"). The RTL, pins,
outlines, port budgets and resets are those of release 1.3. Two flows were recorded:
``recovery_flow_4``, whose clean-checkout runs passed the sign-off command but missed the power
aims, and ``recovery_flow_5``, the flow of the release, which came out of the power attack.

First record run (``recovery_flow_4``)
--------------------------------------

The record run, ``release_1_4_record``, was ``make LEVEL=keila_dnp SIGNOFF_FLAGS=--record
signoff-level`` and the same for ``keila_dnp_13taps``, side by side in the working tree at
commit ``f0e5349`` with ``SIGNOFF_JOBS=4``, on the layouts of ``recovery_flow_4``. It is what
``make signoff SIGNOFF_FLAGS=--record`` runs, one level after the other. Each level's figures
went to ``runs/signoff.csv``.

Verdicts::

    SIGNOFF PASS keila_dnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS keila_dnp_13taps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks, 9 taps and then 13 taps::

    CLOCK SLEW PASS: func, 24531 clock pins within 60 ps, worst ss 54.4, tt 48.2, ff 47.9 ps, at 896 clock gate pins ss 49.6, tt 33.5, ff 29.2 ps
    TRUNK LAYERS PASS: 788 trunks on M6 and M7 (212 into 448 clock gates), 1557 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.5% of cells are SLVT (cap 35%)
    CLOCK SLEW PASS: func, 27081 clock pins within 60 ps, worst ss 54.6, tt 46.7, ff 46.4 ps, at 858 clock gate pins ss 53.9, tt 37.1, ff 34.7 ps
    TRUNK LAYERS PASS: 1090 trunks on M6 and M7 (330 into 429 clock gates), 1606 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset

The 13-tap idle power check stopped in the record run: the power script found no RTL activity
for the first normals gate copy (``u_normals.stage_10_region_2_4_gate``), which the RTL does not
hold. The script now gives a copy its stage gate's gated clock, which the copy gates exactly, and
``make idle-power utilization-clocks`` on the record run's layout and activity then passed::

    idle over full-load standard-cell power, rtl activity: 5.3% (limit 15%)
    idle over full-load standard-cell power, gate activity: 6.3% (limit 15%)
    IDLE POWER PASS

Every other own check and every view readback of the 13-tap level passed in the record run. The
9-tap level's gate-level runs ended after that fix was in the working tree, so its idle power
check ran with it and every own check and view readback of the level passed::

    idle over full-load standard-cell power, rtl activity: 6.0% (limit 15%)
    idle over full-load standard-cell power, gate activity: 7.2% (limit 15%)
    IDLE POWER PASS

Standard-cell power at TT with gate-level activity of the workload, against release 1.3:

=============================================== =========== =========== =========== ===========
figure                                          9 taps 1.3  9 taps 1.4  13 taps 1.3 13 taps 1.4
=============================================== =========== =========== =========== ===========
full load, standard cells (mW)                  35.70       36.25       46.67       46.50
of it, clock network (mW)                       8.04        9.25        10.38       11.21
idle, standard cells (mW)                       2.50        2.62        2.90        2.95
=============================================== =========== =========== =========== ===========

The gate-level workload runs took about 90 minutes each, against about 7 in release 1.3, with
the machine shared with the release run; their cause was not looked into.

Clean-checkout runs of ``recovery_flow_4``
------------------------------------------

The run ``release_1_4_try_1`` was the same two signoff-level runs without ``--record``, side by
side in a fresh clone of commit ``77d4c45`` beside the lock, with ``build/`` empty. It rebuilt
both levels from synthesis to GDS, and its synthesized netlists and final DEFs are
byte-identical to the record run's. The record check compared every recorded figure::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp_13taps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks were stopped after the sign-off command had passed in both levels, because
commit ``77d4c45`` holds the power script that stops on the gate copies. The run
``release_1_4_try_2``, the same in a fresh clone of ``2973407`` (fixed script), rebuilt the same
layouts and ended SIGNOFF PASS for both levels, the record check at 21 of 21 items; its own checks
were stopped during the gate-level power runs, because the power attack had by then found a flow
that met the full-load aims (``recovery_flow_5``), and the release was to be that flow.

Second record run (``recovery_flow_5``)
---------------------------------------

The record run ``release_1_4_record_2`` was ``make LEVEL=... SIGNOFF_FLAGS=--record
signoff-level`` for both levels side by side in the working tree at commit ``5ef3289`` with
``SIGNOFF_JOBS=4``, on the layouts of ``recovery_flow_5`` (no lockup latches, gate copies for
regions of eight flops or more, power recovery after the tree). Its figures went to
``runs/signoff.csv`` (commit ``b82cc1e``).

Verdicts::

    SIGNOFF PASS keila_dnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS keila_dnp_13taps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks, 9 taps and then 13 taps::

    CLOCK SLEW PASS: func, 22969 clock pins within 60 ps, worst ss 53.1, tt 46.6, ff 43.9 ps, at 686 clock gate pins ss 48.9, tt 35.1, ff 32.6 ps
    TRUNK LAYERS PASS: 650 trunks on M6 and M7 (165 into 343 clock gates), 1138 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.3% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 7.3% (limit 15%)
    IDLE POWER PASS
    CLOCK SLEW PASS: func, 25160 clock pins within 60 ps, worst ss 50.7, tt 43.0, ff 41.9 ps, at 606 clock gate pins ss 46.4, tt 38.3, ff 35.9 ps
    TRUNK LAYERS PASS: 709 trunks on M6 and M7 (146 into 303 clock gates), 1241 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.2% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 6.5% (limit 15%)
    IDLE POWER PASS

Every view of the 9-tap level was written and read back. The 13-tap readback failed at its
port slack: the SS model read the ``s_axis`` input setup 20.8 ps below sign-off's (349.0
against 369.7 ps; TT -11.2, FF -6.3), against a tolerance of 10 ps. The timer's own session,
timing the same layout and constraints without the model, read 369.3 ps, so the model writer
had put the setup checks of those inputs above the timed ones; the paths from
``s_axis_tvalid`` run through cells that power recovery had made smaller. Commit ``778413c``
moves each stream input's check tables onto the session's timed checks (integration notes,
section Timing model), and ``make views`` on the record run's layouts then passed in both
levels, 13 taps::

    ports: SS  s_axis_in  setup views   371.4 ps, sign-off   369.7 ps, difference   +1.7 ps
    ports: TT  s_axis_in  setup views   542.4 ps, sign-off   541.3 ps, difference   +1.1 ps

Standard-cell power at TT with gate-level activity of the workload, from the own idle power
check, against release 1.3 and the first record run:

=============================================== ======= ======= ======= ======= ======= =======
figure                                          9: 1.3  flow 4  flow 5  13: 1.3 flow 4  flow 5
=============================================== ======= ======= ======= ======= ======= =======
full load, standard cells (mW)                  35.70   36.25   35.22   46.67   46.50   45.33
of it, clock network (mW)                       8.04    9.25    8.42    10.38   11.21   10.21
idle, standard cells (mW)                       2.50    2.62    2.58    2.90    2.95    2.96
=============================================== ======= ======= ======= ======= ======= =======

Release run
-----------

The release run ``release_1_4`` was ``make LEVEL=keila_dnp signoff-level`` and the same for
``keila_dnp_13taps``, without ``--record``, side by side with ``SIGNOFF_JOBS=4``, in a fresh clone
of commit ``2eb7b7c`` beside the lock, with ``build/`` empty. It is what ``make signoff`` runs,
one level after the other. It rebuilt both levels from synthesis to GDS; the synthesized
netlists and final DEFs are byte-identical to the record run's. The record check compared every
recorded figure::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp_13taps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks and views, 9 taps and then 13 taps::

    CLOCK SLEW PASS: func, 22969 clock pins within 60 ps, worst ss 53.1, tt 46.6, ff 43.9 ps, at 686 clock gate pins ss 48.9, tt 35.1, ff 32.6 ps
    TRUNK LAYERS PASS: 650 trunks on M6 and M7 (165 into 343 clock gates), 1138 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.3% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 7.3% (limit 15%)
    IDLE POWER PASS
    ports: SS  s_axis_in  setup views   465.2 ps, sign-off   463.7 ps, difference   +1.4 ps
    CLOCK SLEW PASS: func, 25160 clock pins within 60 ps, worst ss 50.7, tt 43.0, ff 41.9 ps, at 606 clock gate pins ss 46.4, tt 38.3, ff 35.9 ps
    TRUNK LAYERS PASS: 709 trunks on M6 and M7 (146 into 303 clock gates), 1241 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.2% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 6.5% (limit 15%)
    IDLE POWER PASS
    ports: SS  s_axis_in  setup views   371.4 ps, sign-off   369.7 ps, difference   +1.7 ps

The shift-mode clock slew check, the utilization and clock report and every other view
readback line passed as well (the logs of each level's run hold them all). Every own check and
every view readback of both levels passed, so release 1.4 is declared on this run. CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of the same commit.
