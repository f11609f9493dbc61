Runs
====

Placement-stage runs at SS (0.63 V, 100 C), func mode, ideal clocks, with the grade's derates
(cells 0.95/1.08, nets 0.95/1.05, SRAMs a further 10%), 28 ps setup and 8 ps hold uncertainty,
and scan flops in place. Hold is read with ideal clocks and is repaired after the clock tree, so
it is listed only as a reading. No run has been routed yet, so there is no DRC count. Figures
that rest on the SRAMs' typical-only timing are estimates.

=================== ================ ========= ======== ========= ========= ===== ============ =========================
Run                 Stage reached    WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC   Area (um2)   Record
=================== ================ ========= ======== ========= ========= ===== ============ =========================
first_grid          floorplan        n/a       n/a      n/a       n/a       n/a   n/a          ``power_grid_m7.rst``
first_placement     placement        +0.3      0.0      -9.1      0.100     n/a   31,349       ``first_placement.rst``
placement_2         placement        -2.3      -2.3     -3.2      0.100     n/a   31,485       ``first_placement.rst``
=================== ================ ========= ======== ========= ========= ===== ============ =========================

Area counts every standard cell and the eleven macros (8,788 um2) in the placed netlist.
