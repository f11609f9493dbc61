Release 1.2 runs
================

Release 1.2 adds register clock gating to both grades (plan, section Register clock gates). The
record run, ``release_1_2_record``, was ``make signoff SIGNOFF_FLAGS=--record`` in the working
tree at commit ``33a0049``, with the layouts of ``gating_flow_3``. The commits made while it ran
changed documents and added a make rule that ``make signoff`` does not call. It ran, for each
level in turn, the sign-off command at ``-j 6``, our own clock checks, the own checks and the
hand-off views with their readback, and wrote each level's figures to ``runs/signoff.csv``. It
took 119 minutes.

Verdicts::

    SIGNOFF PASS keila_dnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS keila_dnp_13taps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks, 9 taps and then 13 taps::

    CLOCK SLEW PASS: func, 22835 clock pins within 60 ps, worst ss 57.5, tt 49.4, ff 46.6 ps, at 274 clock gate pins ss 47.9, tt 31.2, ff 24.5 ps
    TRUNK LAYERS PASS: 565 trunks on M6 and M7 (61 into 137 clock gates), 1156 leaves on M2 to M5
    idle over full-load standard-cell power, gate activity: 7.0% (limit 15%)
    idle over full-load standard-cell power, rtl activity: 5.8% (limit 15%)
    CLOCK SLEW PASS: func, 25012 clock pins within 60 ps, worst ss 49.8, tt 39.2, ff 38.1 ps, at 272 clock gate pins ss 47.3, tt 30.9, ff 26.1 ps
    TRUNK LAYERS PASS: 743 trunks on M6 and M7 (89 into 136 clock gates), 1169 leaves on M2 to M5
    idle over full-load standard-cell power, gate activity: 6.2% (limit 15%)
    idle over full-load standard-cell power, rtl activity: 5.1% (limit 15%)

Every own check of each level passed (scan shift through all eight chains, four-state reset,
SLVT share, idle power, utilization and clocks), and so did every view readback.

Release run
-----------

Release 1.2 was declared on run ``release_1_2``: ``make signoff`` without ``--record`` in a
fresh clone of commit ``0ecd7b4`` beside the lock, with ``build/`` empty. It rebuilt both levels
from synthesis to GDS, and its synthesized netlists and final DEFs are byte-identical to the
record run's. The record check compared every recorded figure with ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp_13taps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and view readback of both levels passed in it, with the figures of the record
run below. The whole run took 143 minutes.

Power before and after
----------------------

Standard-cell power at TT (0.7 V, 25 C) on sign-off's extraction of each final layout, for the
full-load and idle windows of the workload run, with gate-level activity (the workload on the
final netlist) and RTL activity beside it. Release 1.1 figures are those of ``release_1_1``.
Macro power and the totals rest on the SRAMs' typical-only models and are estimates.

=============================================== ============ ============ ============ ============
figure                                          9 taps 1.1   9 taps 1.2   13 taps 1.1  13 taps 1.2
=============================================== ============ ============ ============ ============
full load, standard cells, gate level (mW)      54.15        35.70        62.10        46.36
change against release 1.1                                   -34.1%                    -25.3%
of it, clock network (mW)                       10.77        8.04         11.79        10.45
full load, standard cells, RTL activity (mW)    64.09        42.84        74.15        55.61
idle, standard cells, both activities (mW)      4.20         2.50         4.43         2.85
idle over full load, gate level                 7.8%         7.0%         7.1%         6.2%
idle over full load, RTL activity               6.6%         5.8%         6.0%         5.1%
sign-off workload power, total (mW)             102.9        85.0         110.7        95.4
sign-off workload power, standard cells (mW)    53.0         35.1         60.8         45.6
clock gates                                     5            137          5            136
flops                                           19,386       19,386       21,181       21,181
cells, synthesized                              74,186       69,035       82,496       77,431
cells, final netlist                            112,336      112,020      124,115      125,814
cell and macro area, final (um2)                24,977.4     25,101.5     26,546.5     27,004.8
=============================================== ============ ============ ============ ============

Sign-off's standard-cell figure is its total less its macro power, which adds the
specification's per-macro figures to the macros' Liberty power.

By unit and class, full load, gate-level activity (mW). The clock network is the tree buffers
and the clock gates, charged to ``tree`` and to the gates' units. The split comes from
``make power-banks`` on each layout.

=========== ============= ============= ============= =============
unit        9 taps 1.1    9 taps 1.2    13 taps 1.1   13 taps 1.2
=========== ============= ============= ============= =============
u_normals   18.56         9.72          19.64         11.44
u_filter    13.76         12.41         19.09         18.06
u_window    2.85          0.83          2.92          0.95
u_down      2.53          0.48          2.52          0.56
u_shared    2.41          2.30          2.49          2.48
u_tiles     1.22          0.74          1.30          0.99
u_drain     0.90          0.89          1.17          1.17
u_ingress   1.36          0.66          1.37          0.68
tree        10.54         7.66          11.58         10.00
other       0.03          0.02          0.03          0.03
clock       10.77         8.04          11.79         10.45
sequential  29.51         16.62         33.10         21.28
combin.     13.86         11.04         17.21         14.64
=========== ============= ============= ============= =============

The last three rows split the same totals by class instead of by unit.

Full-load standard-cell power fell by 34.1% at 9 taps and 25.3% at 13, against the aim of at
least 15% in each grade, and idle power fell by 40% and 36%. Half of the 9-tap saving is in
the normals (8.8 mW), where nearly every flop now has a gate and each stage loads in 44% of the
cycles. The window, the downsampler, the tiles and the configuration registers lost two thirds
or more of their power. The filter changed least, because its tap stages, sum trees and
accumulators (about 3,800 flops at 9 taps and 5,700 at 13) load in nearly every cycle of a
frame and stay on the root-gated clock. The 13-tap grade saves less for the same reason, and
because its normals are busy in 53% of the cycles.

The clock network fell less than the flops. Each bank has a subtree below its gate, the clock
wire nearly doubled and the latency rose by 70 to 100 ps (``register_gating.rst``). The hold
buffers rose from 7,881 to 17,057 at 9 taps and from 8,131 to 18,585 at 13, which the placement
buffers that no limit needed (29,798 and 33,097 before, 15,137 and 17,544 now) about offset in
the cell count. Their power is in the combinational class and was not split out.

The idle windows draw the same at both activities, because only the free clock runs. At idle
the configuration registers and the tile SRAMs' read registers no longer take edges, which is
most of the 1.7 mW saved at 9 taps.

What was not run
----------------

The floorplan and scan check is not part of ``make signoff``. It passed on both levels'
placements of ``gating_flow_3`` and in CI on commit ``33a0049``. The long regression and the
rate runs are not part of ``make signoff``; both were run on the same RTL (verification notes,
section Register clock gating).
