Second whole sign-off run
=========================

The second ``make signoff`` ran on the same synthesized netlist (74,090 cells) with the three
fixes of ``signoff_1.rst``: SRAM taps on their own branch, the scan enable tree repaired with its
case lifted, and a buffer on every input port. Its ECO round read the first run's parasitics by
mistake (``signoff_1.rst``), and was timed again on its own extraction. Sign-off took 41 minutes.

Everything but one electrical item passed, and the own checks passed on sign-off's parasitics::

    FAIL  electrical   11 of 13 items passed, 761 s
            fail slew/func/SS: 183 pins over; worst u_window.window[4][2][14]$_DFFE_PP_/SE 0.1128 ns (at most 0.09)
    PASS  gatesim      18 of 18 items passed, 1794 s
    PASS  drc          3 of 3 items passed, 2285 s
    SIGNOFF FAIL keila_dnp (not signed off): 26 passed; failed: electrical, record; open: goals
    CLOCK SLEW PASS: func, 20709 clock pins within 60 ps, worst ss 57.5, tt 49.1, ff 46.9 ps

======================================== =============== ===============
Figure                                   first run       second run
======================================== =============== ===============
setup slack at SS (ps)                   +31.4           +36.9
hold slack at FF (ps)                    +15.3           +13.2
scan enable pins over 90 ps at SS        6,629           183
ports without a buffer                   1               0
macro clock pins on the wrong branch     4               0
bench on the final netlist               fails           passes
clock slew at register pins, TT (ps)     n/a             43.7
port register skew (ps)                  n/a             18.0
clock latency at SS (ps)                 n/a             314.5
static drop (%)                          not run         1.90
power on the workload (mW)               not run         101.9
placed cells (no fill or taps)           n/a             112,002
router markers, DRC, LVS                 0, pass, pass   0, pass, pass
======================================== =============== ===============

The scan enable pins that are left lie in the window's registers, where the repair met 90 ps on
the router's extraction with nothing in hand. The ECO round now repairs the design rules with
20% of each slew limit in hand. That change was made after this run and has not been through
sign-off yet, so the electrical item stays open. ``record`` fails until a run with ``--record``
writes ``runs/signoff.csv``, and the throughput goal stays open as the pending list says.
