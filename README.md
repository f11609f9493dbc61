# keila-dnp

keila-dnp is the depth conditioning and normal pyramid unit of an automotive
SLAM accelerator. It takes time-of-flight depth frames on a 64-bit
AXI4-Stream at 600 MHz, smooths them with a 5x5 bilateral filter, and returns
vertices and unit normals at full, half and quarter resolution on a 128-bit
AXI4-Stream at 1.06 GHz. It is implemented on ASAP7 as one flat level with
eleven SRAM macros, to a long-life grade, in two grades built from the same
RTL: `keila_dnp`, the released block with 9 filter taps a cycle, and
`keila_dnp_13taps`, a speed grade with 13 taps that issues a base pixel every
2.5 cycles.

![routed layout of keila_dnp](doc/images/routed.png)

## Status

**Release 1.1** is commit `50e3913`. `make signoff SIGNOFF_FLAGS=--record`,
started from a clean checkout of that commit with `build/` empty, ended
**SIGNOFF PASS** for both levels, and every own check and view readback
passed (run `release_1_1`, record in `runs/release_1_1.rst`). The figures
below come from that run. The commits after it change documents, run
records, the recorded figures and the wording of the pending list, add the
rate runs to CI and let the own-check rules run on their own; none changes
what `make signoff` builds or checks. `signoff/pending` holds one open item
of our own, described below.

| target | limit | `keila_dnp` | `keila_dnp_13taps` | source |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV and 3% aging, func and shift | >= 0 | +24.6 ps | +16.9 ps | sign-off slack |
| hold, SS and FF, 3% more late derate on FF clocks | >= 0 | +14.7 ps | +13.7 ps | sign-off slack (FF, with aging) |
| max transition, data / clock at TT | 90 / 60 ps | met / 32.3 ps | met / 34.0 ps | sign-off electrical and clocks |
| clock slew at every tree pin, SS, TT and FF | 60 ps | 50.7 ps at SS (46.8 TT, 45.8 FF) | 49.8 ps at SS (42.8 TT, 40.8 FF) | own check |
| clock trunks on M6 and M7 only | all | 95 trunks, 0 off-layer | 107 trunks, 0 off-layer | own check |
| SLVT share | 35% | 4.1% | 1.6% | own check |
| idle over full-load standard-cell power | 15% | 7.8% (gate-level activity), 6.6% (RTL) | 7.1% (gate-level activity), 6.0% (RTL) | own check |
| static IR drop per rail | 2.5% | 1.80% VDD, 1.88% VSS (estimate) | 1.81% VDD, 1.65% VSS (estimate) | sign-off ir |
| DRC, LVS, router markers | none | pass, pass, 0 | pass, pass, 0 | sign-off |
| cycles per kilopixel (workload) | 3,000 / 2,500 | 2,997 | 2,461 | sign-off goals |
| die area | 43,215 / 46,700 um2 | 43,214.6 um2 (245.106 x 176.310 um) | 45,911.9 um2 (252.666 x 181.710 um) | sign-off goals |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 | 28 / 20 | sign-off mutants |
| cells | about 50,000 (estimate) | 74,186 synthesized, 112,336 placed | 82,496 synthesized, 124,115 placed | sign-off size |

Figures that depend on the SRAM macros rest on their typical-only models and
are estimates: macro timing, macro power, the IR drop and the power totals.
The cell counts stay off the specification's estimate of about 50,000; they
are reported, not padded or cut. The routed 13-tap layout is in
`doc/images/routed_13taps.png`.

## Hand-off

`make LEVEL=keila_dnp views` and `make LEVEL=keila_dnp_13taps views` write
each grade's hand-off views of its final layout into `build/LEVEL/views` and
read each one back with the tool that consumes it; `make signoff` runs them
after the sign-off command. The views are the merged routed GDS, the final
netlist with and without physical-only cells, a LEF abstract, Liberty timing
models at SS, TT and FF (estimates, because of the SRAMs), SPEF at each
corner and an SDC for each mode. Each grade's views name its own cell
(`keila_dnp` or `keila_dnp_13taps`). The SPEF comes from the same extractor,
rules and via resistances as sign-off's and equals sign-off's SPEF of the
same layout; the readback holds its capacitance to sign-off's within 0.5% and
the port slack of the timing models to sign-off's within 10 ps. The grade
set-up script is `flow/grade.tcl` with its targets in
`flow/grade_targets.tcl`. The integration notes (`doc/integration.rst`) give
the pin map, clocks, port budgets, resets, scan chains, clock gating,
supplies and IR budget, the power figures, the abstract, the grade and the
hand-off views, with a section for the 13-tap grade. Generated views are not
committed.

## Closed and open

Closed in this release: the 13-tap speed grade at 2,461 cycles per
kilopixel on the workload, with its own level, outline, sign-off and views;
4-cycle rows only in frames at least 192 pixels wide, which holds every
legal width at or below 2,500 on whole tiles (`runs/taps13_rate.rst`); a
drain that reads a tile at one pair a cycle at 13 taps; a power grid that
keeps the 13-tap drop near the 9-tap figure (`runs/taps13_power_grid.rst`);
hand-off parasitics equal to sign-off's, and each grade's views under its own
name; the long regression at both tap counts, with the 1,024 x 1,024 frame
and every legal width (`doc/verification.rst`); the 13-tap mutant draw
answered survivor by survivor.

Open, and written down where it belongs:

- At 13 taps, frames narrower than 192 pixels whose last level-0 tile is
  partial lose one period at each frame change: 144 x 12 runs at 2,502.9
  cycles per kilopixel and 112 x 20 at 2,502.2, against 2,500
  (`signoff/pending`, `runs/taps13_rate.rst`, interface specification,
  section Rate).
- The cell counts are 1.5 (9 taps) and 1.65 (13 taps) times the estimate at
  synthesis, and 2.2 and 2.5 times with scan, clock, repair and hold cells
  after placement.
- The SRAM macros have typical-only models, so every figure that rests on
  them is an estimate.
- The 9-tap bench took 50 s inside the release run, against the command's
  40 s guideline (a note, not a failure); the 13-tap bench took 34 s.
- Drawn mutants survive with written reasons: three of the 9-tap draw and two
  of the 13-tap draw (`doc/verification.rst`).
- The timing models leave out the crossing bounds inside the block, and the
  top must apply the grade's derates to the block instance
  (`doc/integration.rst`).
- The IR share left to the chip assumes that the specification's 2.5% applies
  to the block and chip together, and differs between the grades
  (`doc/integration.rst`).

## Documents

- `doc/plan.rst`: the implementation plan (schedule, units, memories, clocks,
  resets, floorplan and outline, timing plan, RTL freeze, 13-tap speed grade).
- `doc/interface.rst`: the interface specification, from which the testbench
  and the reference model are written.
- `doc/design_review.rst`: the plan reviews and the tests that cover them.
- `doc/verification.rst`: the testbench runs, rate runs, long regression,
  coverage and mutants.
- `doc/signoff.rst`: the project's own sign-off checks.
- `doc/integration.rst`: integration notes for the chip.
- `runs/`: one table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the recorded sign-off figures of both levels.

## Building and testing

`LEVEL=keila_dnp` (the default) or `LEVEL=keila_dnp_13taps` selects the grade
of every make target. The test command, which CI runs, is

    make ci

It runs, for both levels side by side, the sign-off command's lock, design,
bench, coverage and mutant checks, the rate runs, synthesis and the flow through global
placement, the equivalence of the placed netlist with the RTL, the
constraint checks before routing (`signoff run --early`) and the floorplan
and scan check; for the 9-tap level also the nine bench runs at 13 taps
against the schedule model and the checks' own fault cases. `make sim-all`
runs the testbench, `make rate` the rate runs, `make regression` the long
regression (about 35 minutes), `make views` the hand-off views, and
`make signoff` rebuilds both levels to GDS and runs the whole sign-off, the
own checks and the views of each, one level after the other (about
110 minutes on this machine).

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with NumPy, Tcl, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis, layout,
simulation and equivalence tools, listed with their versions and steps in
`tools/README.rst`.
