Fifth whole sign-off run
========================

The fifth run was ``make signoff`` in a fresh clone of commit ``3500b8a``, with ``build/`` empty
and without ``--record``. It is the first whole run with the rate change (``runs/rate.rst``),
the fixed outline, the flow's extraction with priced vias, the tree drivers sized after the SRAM
taps and on global routes, and the fast corner's clock aging (``runs/clock_slew_hold.rst``). The
flow from synthesis to GDS took 12 minutes on eight threads, sign-off 40 minutes at ``-j 4``, and
the own checks and views 18 minutes. The routed database matched the one built beside it on six
threads, line for line in the ECO round's report.

Every check of the layout, timing and testbench passed. The verdict failed on two entries that
only the repository could settle::

    PASS  mutants      2 of 2 items passed, 2403 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/bench_cycles_per_kilopixel: nothing fails under the pending row
            keila_dnp:goals:bench_cycles_per_kilopixel: remove the row
    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 5.1022e+05, recorded as 4.8453e+05 (within 9.69e+03)

The rate goal passed at 2,997 cycles per kilopixel against 3,000, and the die area goal at
43,214.6 um2 against 43,215, so the rate row left ``signoff/pending``. The wire length grew 5.3%
over the fourth run's record, since the ECO round now repairs against wires whose vias are
priced and the tree has larger drivers. It is a recorded figure, not a limit, and the next run
records it again.

All own checks passed::

    CLOCK SLEW PASS: func, 20808 clock pins within 60 ps, worst ss 52.1, tt 43.8, ff 43.1 ps
        (build/signoff/keila_dnp/parasitics)
    TRUNK LAYERS PASS: 137 trunks on M6 and M7, 572 leaves on M2 to M5
    SCAN PASS: 8 chains shifted
    XCHECK PASS: no unknown control output in 400 clk_core cycles after reset
    SLVT PASS: 2.1% of cells are SLVT (cap 35%)
    idle over full-load standard-cell power, gate activity: 8.4% (limit 15%)

The clock slew row left ``signoff/pending`` too. The bench took 42 s in all inside the run, over
the command's 40 s guideline (a note, not a failure); alone it takes about 39 s.

================================= ================ =======================
Figure                            fourth run       fifth run
================================= ================ =======================
setup slack at SS (ps)            +25.3            +35.3
hold slack, FF with aging (ps)    n/a              +13.2
hold slack, FF without aging (ps) +14.1            n/a
worst clock slew at SS, own (ps)  61.1             52.1
clock slew at TT, sign-off (ps)   37.2             36.4
clock skew / port skew (ps)       46.1 / 30.5      42.4 / 26.4
workload (cycles per kilopixel)   3,014            2,997
die area (um2)                    43,214.6         43,214.6
static drop (%)                   1.87             1.88
workload power (mW)               102.3            102.9
idle over full-load cell power    6.7% (RTL)       8.4% (gate), 7.0% (RTL)
SLVT share                        2.6%             2.1%
synthesized / placed cells        74,004 / 112,776 74,093 / 112,995
utilization                       60.3%            60.5%
wire length (um)                  484,533          510,220
mutants caught (all / control)    93% / 90%        93% / 95%
line / branch coverage            99.7% / 98.4%    99.7% / 98.4%
================================= ================ =======================

The fourth run's hold was read without the fast corner's clock aging. On its layout the aging
costs 1.0 ps (``runs/clock_slew_hold.rst``).
