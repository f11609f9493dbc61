Release 1.4 runs
================

Release 1.4 recovers the hold buffers and clock tree of both grades after the bank gates (plan,
section Hold and clock-tree recovery; run record "Hold and clock-tree recovery"). The RTL, pins,
outlines, port budgets and resets are those of release 1.3.

Record run
----------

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

Release run
-----------

The release run ``release_1_4`` was the same two signoff-level runs without ``--record``, side by
side in a fresh clone of commit ``77d4c45`` beside the lock, with ``build/`` empty. It rebuilt
both levels from synthesis to GDS, and its synthesized netlists and final DEFs are
byte-identical to the record run's. The record check compared every recorded figure::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp_13taps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks were stopped after the sign-off command had passed in both levels, because
commit ``77d4c45`` holds the power script that stops on the gate copies. Release 1.4 is therefore
not declared: the declaration needs a clean run of a commit with the fixed script, with every
own check and view readback passing.
