Fourth whole sign-off run
=========================

The fourth ``make signoff SIGNOFF_FLAGS=--record`` ran at commit ``24c32be``: the frozen RTL with
the output TDEST and TLAST cleared while no beat is offered (74,004 synthesized cells), and the ECO
round's clock leaf step, which made 106 leaf drivers one size larger. That ECO round read the
parasitics of a sign-off run that had been started on the same routed database and stopped, so a
clean rebuild, which reads the router's extraction there, chooses its own set of drivers. Sign-off
took 41 minutes at ``-j 4``.

Every check of the sign-off command passed, and the verdict is open on the throughput goal alone::

    PASS  slack        48 of 48 items passed, 872 s
    PASS  gatesim      18 of 18 items passed, 1705 s
    PASS  drc          3 of 3 items passed, 2356 s
    PASS  mutants      2 of 2 items passed, 2464 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN keila_dnp (not signed off): 27 passed; open: goals

Of the own checks, the scan shift, four-state, SLVT, idle-power and trunk-layer checks passed.
The clock slew check failed by about 1 ps::

    CLOCK SLEW FAIL: func, limit 60 ps, worst ss 61.1, tt 43.9, ff 42.5 ps, such as ss 60.7 ps
        at clkbuf_5_10__f_clk_core/Y; ss 61.0 ps at clkbuf_leaf_42_clk_core/A
    XCHECK PASS: no unknown control output in 400 clk_core cycles after reset
    idle over full-load standard-cell power: 6.7% (limit 15%)

The larger leaf drivers load their trunk buffer more, so the worst pins moved from the leaves of
the normals unit (61.9 ps) to the input of leaves 42 to 45 and the trunk buffer that drives them
(61.1 ps). The next round sizes that trunk buffer together with its leaves. The miss stands in
``signoff/pending``.

==================================== =============== ===============
Figure                               third run       fourth run
==================================== =============== ===============
setup slack at SS (ps)               +37.5           +25.3
hold slack (ps)                      +13.1           +14.1
worst clock slew at SS, own (ps)     61.9            61.1
clock slew at TT, sign-off (ps)      n/a             37.2
clock skew / port skew (ps)          n/a             46.1 / 30.5
unknown control edges after reset    794             0
static drop (%)                      n/a             1.87
workload power (mW)                  102.2           102.3
idle over full-load cell power       n/a             6.7%
SLVT share                           n/a             2.6%
placed cells                         n/a             112,776
utilization                          n/a             60.3%
mutants caught (all / control)       n/a             93% / 90%
line / branch coverage               n/a             99.7% / 98.4%
==================================== =============== ===============
