First whole sign-off run
========================

``make signoff`` rebuilt the block from the RTL of that hour (74,090 synthesized cells,
103,428 placed) to GDS and ran ``signoff run signoff/keila_dnp.toml -j 4``. It took 46 minutes
in all, 39 of them in sign-off, and its largest process held 11.4 GB. The machine had at least
25 GB free throughout, with another sign-off run of three jobs beside it.

Layout results
--------------

Setup, hold, clocks, constraints, placement, grid, routing, DRC and LVS passed::

    PASS  slack        48 of 48 items passed, 926 s
    PASS  clocks       16 of 16 items passed, 1418 s
    PASS  routing      6 of 6 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 2194 s
    PASS  lvs          7 of 7 items passed, 451 s
    figures: ... setup_slack_ns=0.031354 hold_slack_ns=0.015323 ... cell_area_um2=15918 ...

The own checks passed on sign-off's parasitics::

    CLOCK SLEW PASS: func, 20703 clock pins within 60 ps, worst ss 57.8, tt 50.9, ff 48.8 ps
    CLOCK SLEW PASS: shift, 20703 clock pins within 60 ps, worst ss 57.8, tt 50.9, ff 48.8 ps
    TRUNK LAYERS PASS: 101 trunks on M6 and M7, 559 leaves on M2 to M5

Failures and their fixes
------------------------

- equiv, rtl, gatesim, power and ir: four macro clock pins were on another gate's branch
  (``clock_tree.rst``). The bench failed on the final netlist in every test, so power and drop
  could not be measured. The taps now stay on each macro's own branch.
- electrical: 6,629 scan enable pins at up to 290 ps at SS. Repair leaves the net of a port
  under case analysis alone, so the tree stage and the ECO round now lift the case on
  ``scan_en`` while they repair the design rules.
- electrical: ``s_axis_tvalid`` met logic without a buffer. The tree stage now buffers every
  input port that reaches anything but one buffer.
- crossings: the FIFO's read data (``u_ingress.u_fifo.head_data``) is taken through a mux of
  the storage words, which the check counts as logic that can glitch ahead of a synchronizer.
  This is in the RTL and is not a layout fault.
- record: ``runs/signoff.csv`` has no row yet; a run with ``--record`` writes it.

The rtl check also left 26 registers undecided (``u_drain.queue_put``, ``u_tiles.credit_ok``
and others). Those are next to the wrongly clocked tiles and are judged again on the next run.

The next flow run read this run's parasitics in its ECO round although its routed database was
new, so that round was priced on the wrong layout (its result was timed again on its own
extraction). The ECO stage now reads sign-off's parasitics only when they are newer than the
routed database. An ECO round on sign-off's parasitics of the same layout has not been run.
