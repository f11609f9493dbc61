Release 1.4.1 runs
==================

Release 1.4.1 is release 1.4 with the clock tree built of LVT buffers (``recovery_flow_6``; plan,
section Hold and clock-tree recovery; run record "Hold and clock-tree recovery", section Tree
attack). The RTL, pins, outlines, port budgets, resets, scan chains and clock gates are those of
release 1.4. It meets the latency and idle power aims that release 1.4 missed.

Record run
----------

The record run ``release_1_4_1_record`` was ``make LEVEL=... SIGNOFF_FLAGS=--record
signoff-level`` for both levels side by side in the working tree at commit ``117d74a`` with
``SIGNOFF_JOBS=4``. Its final DEFs are byte-identical to those of the layout trials ``lvt_tree``
and ``lvt_tree_13``. Its figures went to ``runs/signoff.csv`` (commit ``11ad36a``).

Verdicts::

    SIGNOFF PASS keila_dnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS keila_dnp_13taps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks, 9 taps and then 13 taps::

    CLOCK SLEW PASS: func, 22957 clock pins within 60 ps, worst ss 50.3, tt 46.1, ff 46.0 ps, at 686 clock gate pins ss 50.0, tt 33.0, ff 28.5 ps
    TRUNK LAYERS PASS: 680 trunks on M6 and M7 (174 into 343 clock gates), 1102 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 2.2% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 7.1% (limit 15%)
    IDLE POWER PASS
    CLOCK SLEW PASS: func, 24958 clock pins within 60 ps, worst ss 48.3, tt 45.7, ff 45.5 ps, at 606 clock gate pins ss 48.2, tt 37.3, ff 35.7 ps
    TRUNK LAYERS PASS: 676 trunks on M6 and M7 (205 into 303 clock gates), 1173 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.1% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 6.2% (limit 15%)
    IDLE POWER PASS

Every view of both levels was written and read back, the timing models' port slack within 4.4
ps of sign-off's at every corner, for example at SS::

    ports: SS  s_axis_in  setup views   504.4 ps, sign-off   501.4 ps, difference   +3.0 ps
    ports: SS  m_axis_in  setup views    96.6 ps, sign-off   101.1 ps, difference   -4.4 ps
    ports: SS  s_axis_in  setup views   393.9 ps, sign-off   391.0 ps, difference   +2.9 ps
    ports: SS  m_axis_in  setup views    22.8 ps, sign-off    20.6 ps, difference   +2.2 ps

(9 taps, then 13 taps).

Standard-cell power at TT with gate-level activity of the workload, from the own idle power
check, against releases 1.3 and 1.4:

=============================================== ======= ======= ======= ======= ======= =======
figure                                          9: 1.3  1.4     1.4.1   13: 1.3 1.4     1.4.1
=============================================== ======= ======= ======= ======= ======= =======
full load, standard cells (mW)                  35.70   35.22   35.09   46.67   45.33   44.36
of it, clock network (mW)                       8.04    8.42    8.34    10.38   10.21   9.53
idle, standard cells (mW)                       2.50    2.58    2.48    2.90    2.96    2.75
sign-off workload power, total (mW, estimate)   85.0    84.5    84.4    95.7    94.4    93.5
=============================================== ======= ======= ======= ======= ======= =======

Sign-off figures against release 1.4: setup at SS +32.1 ps at 9 taps (+24.4) and +20.6 ps at 13
(+20.7), hold at FF with the clock aging +13.4 ps (+11.4) and +13.2 ps (+13.8), standard-cell
area 15,451.0 um2 (15,453.2) and 17,280.0 um2 (17,493.2), static drop 1.66% / 1.75% and 1.72% /
1.59% on VDD / VSS (estimates).

Release run
-----------

The release run ``release_1_4_1`` was ``make LEVEL=keila_dnp signoff-level`` and the same for
``keila_dnp_13taps``, without ``--record``, side by side with ``SIGNOFF_JOBS=4``, in a fresh clone
of commit ``11ad36a`` beside the lock, with ``build/`` empty. It is what ``make signoff`` runs,
one level after the other. It rebuilt both levels from synthesis to GDS; the synthesized
netlists and final DEFs are byte-identical to the record run's. The record check compared every
recorded figure::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp_13taps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks and views, 9 taps and then 13 taps::

    CLOCK SLEW PASS: func, 22957 clock pins within 60 ps, worst ss 50.3, tt 46.1, ff 46.0 ps, at 686 clock gate pins ss 50.0, tt 33.0, ff 28.5 ps
    TRUNK LAYERS PASS: 680 trunks on M6 and M7 (174 into 343 clock gates), 1102 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 2.2% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 7.1% (limit 15%)
    IDLE POWER PASS
    ports: SS  s_axis_in  setup views   504.4 ps, sign-off   501.4 ps, difference   +3.0 ps
    CLOCK SLEW PASS: func, 24958 clock pins within 60 ps, worst ss 48.3, tt 45.7, ff 45.5 ps, at 606 clock gate pins ss 48.2, tt 37.3, ff 35.7 ps
    TRUNK LAYERS PASS: 676 trunks on M6 and M7 (205 into 303 clock gates), 1173 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.1% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 6.2% (limit 15%)
    IDLE POWER PASS
    ports: SS  s_axis_in  setup views   393.9 ps, sign-off   391.0 ps, difference   +2.9 ps

The shift-mode clock slew check, the utilization and clock report and every other view
readback line passed as well (the logs of each level's run hold them all). Every own check and
every view readback of both levels passed, so release 1.4.1 is declared on this run. CI
(``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit ``68376d9``, whose flow,
RTL and bench are those of ``11ad36a``.
