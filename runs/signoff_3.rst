Third whole sign-off run
========================

The third ``make signoff`` ran on the layout rebuilt with the west filter-row column flush against
the core edge (the floorplan check had found a quarter of ``u_row0``'s logic behind its back) and
with the ECO round's 20% slew margin. It was the first run with ``--record``, and the first in
which ``make signoff`` also ran the project's own checks on the final layout. Sign-off took 41
minutes at ``-j 4``.

Every check of the sign-off command passed, and the verdict was open only on the throughput
goal::

    PASS  electrical   13 of 13 items passed, 804 s
    PASS  slack        48 of 48 items passed, 809 s
    PASS  gatesim      18 of 18 items passed, 1915 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN keila_dnp (not signed off): 27 passed; open: goals

Two of the own checks failed on it::

    CLOCK SLEW FAIL: func, limit 60 ps, worst ss 61.9, tt 45.8, ff 41.4 ps, such as ss 61.9 ps
        at u_normals.scale_stage1[0][74]$_DFF_P_/CLK
    m_axis_tlast       400      397  x
    m_axis_tdest       400      397  xx
    ERROR: scripts/xcheck_tb.sv:113: XCHECK FAIL: 794 edges with an unknown control output after reset

* Clock slew. A few leaf nets of the normals unit, each driven by a BUFx4, read 61.9 ps at SS on
  sign-off's extraction, where the tree had been built to 60 ps on estimated wires. The ECO round
  now makes the driver of every leaf net whose slowest sink passes 50 ps at SS one size larger.
* Unknown TDEST and TLAST. The output register took the control bits of the empty skid entry
  whenever it was free, so after reset it loaded unknown bits on almost every edge. The register
  now clears them while no beat is offered. This is the last RTL change before the freeze.

==================================== ===============
Figure                               third run
==================================== ===============
setup slack at SS (ps)               +37.5
hold slack (ps)                      +13.1
workload power (mW)                  102.2
synthesized cells                    74,090
wire length (um)                     507,430
trunk layers                         104 trunks on M6 and M7, 629 leaves on M2 to M5
scan shift                           8 chains pass
==================================== ===============
