# keila-dnp

keila-dnp is the depth conditioning and normal pyramid unit of an automotive
SLAM accelerator. It takes time-of-flight depth frames on a 64-bit
AXI4-Stream at 600 MHz, smooths them with a 5x5 bilateral filter, and returns
vertices and unit normals at full, half and quarter resolution on a 128-bit
AXI4-Stream at 1.06 GHz. It is implemented on ASAP7 as one flat level,
`keila_dnp`, with eleven SRAM macros, to a long-life grade.

![routed layout](doc/images/routed.png)

## Status

**Release 1.0** is commit `722db22`, which declared it in this file; the
commits after it change documents and run records only. The block is
**signed off**: `make signoff SIGNOFF_FLAGS=--record`, started from a clean
checkout of commit `5ddaffd` with `build/` empty, ended **SIGNOFF PASS** for `keila_dnp` with all
28 applicable checks passing, and every own check passed (run `final_7`,
record in `runs/signoff_7.rst`). The figures below come from that run, and
`signoff/pending` is empty. The release run, `make signoff` from a clean
checkout of `722db22`, again ended SIGNOFF PASS, with the record check
comparing every recorded figure, and every own check passed; every figure
in the table was reproduced (`runs/release_1_0.rst`).

| target | limit | measured | source |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV and 3% aging, func and shift | >= 0 | +24.6 ps | sign-off slack, `final_7` |
| hold, SS and FF, 3% more late derate on FF clocks | >= 0 | +14.7 ps (FF, with aging) | sign-off slack, `final_7` |
| max transition, data / clock at TT | 90 / 60 ps | met / 32.3 ps | sign-off electrical and clocks, `final_7` |
| clock slew at every tree pin, SS, TT and FF | 60 ps | 50.7 ps at SS (46.8 at TT, 45.8 at FF) | own check, `final_7` |
| clock trunks on M6 and M7 only | all | 95 trunks, 0 off-layer | own check, `final_7` |
| SLVT share | 35% | 4.1% | own check, `final_7` |
| idle over full-load standard-cell power | 15% | 7.8% (gate-level activity), 6.6% (RTL activity) | own check, `final_7` |
| static IR drop per rail | 2.5% | 1.80% VDD, 1.88% VSS (estimate) | sign-off ir, `final_7` |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off, `final_7` |
| cycles per kilopixel (workload) | 3,000 | 2,997 | sign-off goals, `final_7` |
| die area | 43,215 um2 | 43,214.6 um2 (245.106 x 176.310 um) | sign-off goals, `final_7` |
| cells | about 50,000 (estimate) | 74,186 synthesized, 112,336 placed | sign-off size, `final_7` |

Figures that depend on the SRAM macros rest on their typical-only models and
are estimates: macro timing, macro power and the IR drop. The cell count
stays well off the specification's estimate (`runs/filter_taps.rst`); it is
reported, not padded or cut.

## Hand-off

`make views` writes the hand-off views of the final layout into `build/views`
and reads each one back with the tool that consumes it; `make signoff` runs it
after the sign-off command. The views are the merged routed GDS, the final
netlist with and without physical-only cells, a LEF abstract, Liberty timing
models at SS, TT and FF (estimates, because of the SRAMs), SPEF at each corner
and an SDC for each mode. The grade set-up script is `flow/grade.tcl` with its
targets in `flow/grade_targets.tcl`. The integration notes
(`doc/integration.rst`) give the pin map, clocks, port budgets, resets, scan
chains, clock gating, supplies and IR budget, the power figures, the
abstract, the grade and what the timing model leaves out. Generated views are
not committed.

## Closed and open

Closed in this release: the throughput goal (frames now follow each other
without a pause, `runs/rate.rst`), the clock slew at SS (the flow's extraction
now prices vias as sign-off does, the tree's drivers are sized after the SRAM
taps and on global routes, and a leaf takes at most 32 sinks,
`runs/clock_slew_hold.rst`), hold at FF with the aging derate on clocks, the
fixed outline, rebuilds that read only what make builds, the two unspecified
input cases, the tile room count that the review of the frame-change rules
found wrapping (`doc/design_review.rst`, row 24), and the hand-off views.

Open, and written down where it belongs:

- The cell count is about 1.5 times the estimate at synthesis, and 2.2
  times with scan, clock, repair and hold cells after placement.
- The SRAM macros have typical-only models, so every figure that rests on
  them is an estimate.
- The bench takes about 39 s alone and 42 s inside a whole sign-off run,
  against the command's 40 s guideline (a note, not a failure). Frames taller
  than 136 rows and the full width sweep are not simulated
  (`doc/verification.rst`).
- Three drawn mutants survive (two of 30 over all modules, one of 20 in
  control logic), with written reasons (`doc/verification.rst`).
- The hand-off SPEF grounds coupling and reads about 10% more capacitance
  than the sign-off command's own extraction; the timing models leave out
  the crossing bounds inside the block (`doc/integration.rst`).
- The IR share left to the chip assumes that the specification's 2.5% applies
  to the block and chip together (`doc/integration.rst`).

## Documents

- `doc/plan.rst`: the implementation plan (schedule, units, memories, clocks,
  resets, floorplan and outline, timing plan, RTL freeze).
- `doc/interface.rst`: the interface specification, from which the testbench
  and the reference model are written.
- `doc/design_review.rst`: the plan reviews and the tests that cover them.
- `doc/verification.rst`: the testbench runs, coverage and mutants.
- `doc/signoff.rst`: the project's own sign-off checks.
- `doc/integration.rst`: integration notes for the chip.
- `runs/`: one table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the recorded sign-off figures.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the testbench at 13 filter taps, synthesis and the flow through
global placement, the equivalence of the placed netlist with the RTL, the
constraint checks before routing (`signoff run --early`), the floorplan and
scan check, and the checks' own fault cases. `make sim-all` runs the
testbench, `make views` writes the hand-off views, and `make signoff`
rebuilds the layout to GDS and runs the whole sign-off, the own checks and
the views (about 45 minutes on this machine).

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with NumPy, Tcl, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis, layout,
simulation and equivalence tools, listed with their versions and steps in
`tools/README.rst`.
