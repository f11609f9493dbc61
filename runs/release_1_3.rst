Release 1.3 runs
================

Release 1.3 gives the 13-tap grade ring-addressed tile buffers (plan, section Tile ring), so
that a frame's partial last tile no longer holds the next frame's first pair. The 9-tap grade
keeps the buffers in halves, and its synthesized netlist and final DEF are byte-identical to
release 1.2's.

Record run
----------

The record run, ``release_1_3_record``, was ``make signoff SIGNOFF_FLAGS=--record`` in the
working tree at commit ``2e406ed``, with the layouts of ``ring_flow_13`` and the 9-tap layout
of release 1.2. The 9-tap level passed the sign-off command and every own check, and then its
views stopped on a full disk, which also stopped the 13-tap level's sign-off run in its first
checks. After space was freed, ``make LEVEL=keila_dnp views`` wrote and read back the 9-tap
views alone, and ``make LEVEL=keila_dnp_13taps signoff-level SIGNOFF_FLAGS=--record`` ran the
13-tap level whole at commit ``3f38417``, whose RTL, flow, constraints and bench are those of
``2e406ed``. Each level's figures went to ``runs/signoff.csv``, and the 9-tap figures came out
equal to release 1.2's.

Verdicts::

    SIGNOFF PASS keila_dnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS keila_dnp_13taps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks, 9 taps and then 13 taps::

    CLOCK SLEW PASS: func, 22835 clock pins within 60 ps, worst ss 57.5, tt 49.4, ff 46.6 ps, at 274 clock gate pins ss 47.9, tt 31.2, ff 24.5 ps
    TRUNK LAYERS PASS: 565 trunks on M6 and M7 (61 into 137 clock gates), 1156 leaves on M2 to M5
    idle over full-load standard-cell power, gate activity: 7.0% (limit 15%)
    CLOCK SLEW PASS: func, 24874 clock pins within 60 ps, worst ss 50.8, tt 42.6, ff 39.9 ps, at 272 clock gate pins ss 45.5, tt 32.6, ff 28.5 ps
    TRUNK LAYERS PASS: 629 trunks on M6 and M7 (85 into 136 clock gates), 1178 leaves on M2 to M5
    idle over full-load standard-cell power, gate activity: 6.2% (limit 15%)

Every own check of each level passed (scan shift through all eight chains, four-state reset
and clock gate outputs, SLVT share, idle power, utilization and clocks), and so did every view
readback.

Release run
-----------

Release 1.3 was declared on run ``release_1_3``: ``make signoff`` without ``--record`` in a
fresh clone of commit ``41bc2de`` beside the lock, with ``build/`` empty. It rebuilt both levels
from synthesis to GDS, and its synthesized netlists and final DEFs are byte-identical to the
record run's. The record check compared every recorded figure with ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS keila_dnp_13taps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and view readback of both levels passed in it, with the figures of the record
run below. The whole run took 148 minutes.

Release 1.2 against release 1.3
-------------------------------

Sign-off figures of the 13-tap grade. Release 1.2's are those of ``release_1_2_record``; the
9-tap grade's are unchanged.

=============================================== ================ ================
figure                                          13 taps 1.2      13 taps 1.3
=============================================== ================ ================
setup slack, SS (ps)                            +35.1            +23.7
hold slack, FF with aging (ps)                  +8.7             +9.2
clock slew, own check, SS (ps)                  49.8             50.8
static IR drop, VDD / VSS                       1.71% / 1.58%    1.72% / 1.59%
sign-off workload power, total (mW, estimate)   95.4             95.7
full load, standard cells, gate level (mW)      46.36            46.67
idle, standard cells (mW)                       2.85             2.90
cells, synthesized                              77,431           78,407
registers, synthesized                          21,181           21,253
cells, final netlist                            125,814          132,197
of them placement buffers                       17,544           22,270
of them hold buffers                            18,585           20,813
cell area, final (um2)                          18,216.7         18,532.6
wire length (um)                                556,782          581,591
mutants caught, all / control                   27 of 30 / 19    26 of 30 / 19
worst rate of the long regression (cycles/kpx)  2,502.9          2,500.0
=============================================== ================ ================

Full-load standard-cell power rose by 0.7% and idle power by 0.05 mW, with 72 more registers,
most of them in the drain on the free clock. The split by unit (``make power-banks``) was not
run on this layout. The worst rate of release
1.2 is 144 x 12, and with the rings 29 formats read exactly 2,500.0
and none more (run ``ring_regression``, ``taps13_ring.rst``). The grade's setup slack fell by
11 ps on paths that the ring did not touch (the normals' cross product and the downsampler's
mean at the top of the list), because the layout moved with the new netlist. The extra cells
are the drain's queue entries and read places, less the charge logic, and about 700 cells of
timing-driven synthesis elsewhere. The mutant survivor that the draw adds is the idle term
answered in the verification notes, section Tile ring.

The final netlist holds 6,383 more cells than release 1.2's, 4,726 of them placement buffers
and 2,228 hold buffers, counted by the names that the repairs give them, for 1.7% more cell
area. The ring's paths keep over 50 ps at SS after routing, so the buffers serve other paths
of the moved layout. Where they sit has not been analysed.

What was not run
----------------

The floorplan and scan check, the long regression, the rate runs, the ring cases and the ring
probes are not part of ``make signoff``. They ran on the same RTL: the long regression at both
tap counts as ``ring_regression`` (179 runs and 84 rates each, all passing), and the rest in CI
at commit ``3f38417``.
