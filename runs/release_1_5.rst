Release 1.5 runs
================

Release 1.5 is release 1.4.1 with one change to the RTL. ``rst_core_n`` now enters ``clk_in``
through a reset synchronizer, so ``s_axis_tready`` falls at its assertion. The flow, settings,
pins, outlines, port budgets and clock gates are those of release 1.4.1, and both levels were
laid out again from synthesis.

Core reset at the input port
----------------------------

In release 1.4.1 the ``s_axis_tready`` register was cleared asynchronously only by the input
reset synchronizer. A core reset reached the write side of the FIFO through a plain two-flop
synchronizer of ``rst_core_n`` into ``clk_in``, and the register took its low value one edge
after that synchronizer's output rose. So with ``rst_in_n`` high, three beats were transferred
at the port after each assertion of ``rst_core_n``, and four where the first stage resolves
late. The FIFO clear after the release discarded them, so a header sent just after the
assertion was lost with nothing to show it at either port. The requirements and the interface
specification allow no transfer while the logic behind a port is in reset. The specification's
own sentence ("falls within three ``clk_in`` cycles of the assertion") described the design,
and the sign-off bench checks only that sentence.

The new core reset bench (``make reset-tready``, verification notes, section Core reset bench)
asserts ``rst_core_n`` alone 48 times over twelve phases of ``clk_in`` with a beat offered at
every edge. It was written and run on the release 1.4.1 RTL (commit ``23573f1``) before the
change, and both levels failed in every trial::

    phase  0 offset    5 ps: 4 trials, 12 beats taken during rst_core_n in 4 trials, s_axis_tready rise after 10 to 10 clk_in edges
    FIGURE beats_taken_in_core_reset 144
    keila_dnp reset_tready: BENCH FAIL reset_tready: 192 errors, 48 trials, 0 missed preconditions

The fix (commit ``fa5449d``) replaces the plain synchronizer with a reset synchronizer
(``u_rst_core_in``), and the ``s_axis_tready`` register is cleared asynchronously by the output
of either reset synchronizer of ``clk_in``. The other port handshakes were already closed at the
assertion. ``m_axis_tvalid`` is cleared asynchronously by the core reset synchronizer, and
``s_axis_tready`` by the input reset synchronizer. The reset pins' maximum delay and false hold
cover the new path, and the sign-off crossing check passed with the new synchronizer on the
first layouts (5 of 5 items at both levels).

==================================================== ================ ================
core reset bench, both levels                        release 1.4.1    release 1.5
==================================================== ================ ================
trials with a beat taken during ``rst_core_n``       48 of 48         0 of 48
beats taken during ``rst_core_n``                    144              0
``s_axis_tready`` low 1 ns after the assertion       0 of 48          48 of 48
first beat after the release (worst, ns)             16.644           16.644
``clk_in`` edge of that beat after the release       10               10
==================================================== ================ ================

The bench as it now stands (with its rise check) was run again on the release 1.4.1 RTL for the
first column. The rise time after the release is unchanged, because the reset synchronizer releases on the
same edges as the plain one. The specification now gives its bound, 10 ``clk_in`` cycles plus 4
``clk_core`` cycles of the later release, derived in the plan (Clocks, resets and modes), and
the bench fails a first beat later than one ``clk_in`` cycle after it (22.098 ns at the nominal
clocks). Three planted faults each fail the bench on their own check (``make
reset-tready-probes``). Chain 7 is two flops shorter (558), because the new synchronizer's flops
have an asynchronous clear and stay off the chains.

No ECO or metal change was made for this release, so no script or patch of one is left that the
new layouts do not need.

Record run
----------

The record run ``release_1_5_record`` was ``make LEVEL=... SIGNOFF_FLAGS=--record
signoff-level`` for both levels side by side with ``SIGNOFF_JOBS=4``, in a clone of commit
``0978286``. Its layouts had been built before that commit in the working tree from the same flow
inputs, and were copied with the build folder. The stages compare their inputs' content, so none
was redone. The quick reading on those layouts (``--only slack,electrical,crossings``) had given
the same slack. Its figures went to ``runs/signoff.csv``.

Verdicts::

    SIGNOFF PASS keila_dnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS keila_dnp_13taps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks, 9 taps and then 13 taps::

    CLOCK SLEW PASS: func, 22737 clock pins within 60 ps, worst ss 49.0, tt 46.1, ff 45.7 ps, at 662 clock gate pins ss 48.9, tt 34.4, ff 33.0 ps
    TRUNK LAYERS PASS: 602 trunks on M6 and M7 (144 into 331 clock gates), 1070 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.9% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 7.0% (limit 15%)
    IDLE POWER PASS
    CLOCK SLEW PASS: func, 24866 clock pins within 60 ps, worst ss 48.9, tt 40.1, ff 39.9 ps, at 630 clock gate pins ss 48.7, tt 32.1, ff 25.9 ps
    TRUNK LAYERS PASS: 718 trunks on M6 and M7 (198 into 315 clock gates), 1085 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.4% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 6.3% (limit 15%)
    IDLE POWER PASS

Every view of both levels was written and read back, for example at SS::

    ports: SS  s_axis_in  setup views   524.1 ps, sign-off   521.4 ps, difference   +2.7 ps
    ports: SS  m_axis_in  setup views    52.7 ps, sign-off    55.5 ps, difference   -2.9 ps
    ports: SS  s_axis_in  setup views   431.0 ps, sign-off   428.3 ps, difference   +2.8 ps
    ports: SS  m_axis_in  setup views   103.1 ps, sign-off   101.4 ps, difference   +1.7 ps

(9 taps, then 13 taps). The crossing check passed with the new synchronizer, and the reset pins'
maximum delay now covers 336 endpoints where it covered 332. The worst removal check on the
``s_axis_tready`` register is +22.2 ps at FF (9 taps) and +27.3 ps (13 taps).

=============================================== =============== =============== =============== ===============
figure                                          9: 1.4.1        1.5             13: 1.4.1       1.5
=============================================== =============== =============== =============== ===============
setup at SS (ps)                                +32.1           +29.4           +20.6           +18.1
hold at FF with clock aging (ps)                +13.4           +14.0           +13.2           +11.9
synthesized cells                               69,035          68,994          78,407          77,711
final cells                                     102,048         101,018         116,165         113,309
standard-cell area (um2)                        15,451.0        15,441.6        17,280.0        17,187.2
hold buffers                                    5,953           6,532           6,291           7,291
routed clk_core wire (um)                       38,480          37,541          38,762          39,102
full load, standard cells, TT (mW)              35.09           35.07           44.36           44.78
idle, standard cells, TT (mW)                   2.48            2.47            2.75            2.82
sign-off workload power, total (mW, estimate)   84.4            84.4            93.5            93.9
=============================================== =============== =============== =============== ===============

The layouts changed as a whole, because synthesis and placement start again from the new
netlist, so these moves are the flow's spread and not the cost of two flops and a gate. The
recovery aims of release 1.4.1 hold, except the clock wire aim, which stays missed
(``signoff/pending``). The long regression passed on this RTL at both tap counts (run
``regression_1_5``: 179 runs and 84 rates each, worst rates 3,000.0 and 2,500.0), and CI
(``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit ``0978286`` in 31.5
minutes.

Release run
-----------

The release run ``release_1_5`` was ``make LEVEL=keila_dnp signoff-level`` and the same for
``keila_dnp_13taps``, without ``--record``, side by side with ``SIGNOFF_JOBS=4``, in a fresh clone
of commit ``8af6671`` beside the lock, with ``build/`` empty. It is what ``make signoff`` runs, one
level after the other. It rebuilt both levels from synthesis to GDS, and the synthesized
netlists, final netlists and final DEFs are byte-identical to the record run's. The record check
compared every recorded figure::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp_13taps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks and views, 9 taps and then 13 taps::

    CLOCK SLEW PASS: func, 22737 clock pins within 60 ps, worst ss 49.0, tt 46.1, ff 45.7 ps, at 662 clock gate pins ss 48.9, tt 34.4, ff 33.0 ps
    TRUNK LAYERS PASS: 602 trunks on M6 and M7 (144 into 331 clock gates), 1070 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.9% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 7.0% (limit 15%)
    IDLE POWER PASS
    ports: SS  s_axis_in  setup views   524.1 ps, sign-off   521.4 ps, difference   +2.7 ps
    CLOCK SLEW PASS: func, 24866 clock pins within 60 ps, worst ss 48.9, tt 40.1, ff 39.9 ps, at 630 clock gate pins ss 48.7, tt 32.1, ff 25.9 ps
    TRUNK LAYERS PASS: 718 trunks on M6 and M7 (198 into 315 clock gates), 1085 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output or clock gate output in 400 clk_core cycles after reset
    SLVT PASS: 1.4% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 6.3% (limit 15%)
    IDLE POWER PASS
    ports: SS  s_axis_in  setup views   431.0 ps, sign-off   428.3 ps, difference   +2.8 ps

The shift-mode clock slew check and every other view readback line passed as well (the logs of
each level's run hold them all). Every own check and every view readback of both levels passed,
so release 1.5 is declared on this run. The routed pictures that the run drew equal the
committed ones. Later commits add the core reset bench's four-state run to CI
(``make reset-tready-four-state``) and change documents only, and CI (``.ci/run`` with an empty
``HOME``) passed on a clean clone of commit ``0a13765`` in 23.7 minutes.
