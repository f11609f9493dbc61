# keila-dnp

keila-dnp is the depth conditioning and normal pyramid unit of an automotive
SLAM accelerator. It takes time-of-flight depth frames on a 64-bit
AXI4-Stream at 600 MHz, smooths them with a 5x5 bilateral filter, and returns
vertices and unit normals at full, half and quarter resolution on a 128-bit
AXI4-Stream at 1.06 GHz. It is implemented on ASAP7 as one flat level,
`keila_dnp`, with eleven SRAM macros, to a long-life grade.

![routed layout](doc/images/routed.png)

## Status

The block is **not signed off**. The last whole sign-off run (`make signoff
SIGNOFF_FLAGS=--record` at commit `24c32be`, record in `runs/signoff_4.rst`)
ended **SIGNOFF OPEN**: every check of the sign-off command passed, and the
throughput goal is open. Of the project's own checks, the clock slew at SS is
1.1 ps over its limit. Both misses stand in `signoff/pending`. The RTL is
frozen at `8b087ad` (`doc/plan.rst`).

| target | limit | measured | source |
|---|---|---|---|
| setup, SS with OCV and aging, func and shift | >= 0 | +25.3 ps | sign-off, `signoff_4` |
| hold, SS and FF | >= 0 | +14.1 ps | sign-off, `signoff_4` |
| max transition, data / clock at TT | 90 / 60 ps | met / 37.2 ps | sign-off electrical, clocks |
| clock slew at every tree pin, SS | 60 ps | **61.1 ps (open)** | own check, `signoff_4` |
| clock trunks on M6 and M7 only | all | 104 trunks, 0 off-layer | own check, `signoff_4` |
| SLVT share | 35% | 2.6% | own check, `signoff_4` |
| idle over full-load cell power | 15% | 8.0% from gate-level activity (6.7% from RTL) | own check on the `final_4` layout |
| static IR drop per rail | 2.5% | 1.87% | sign-off ir, `signoff_4` |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off, `signoff_4` |
| cycles per kilopixel | 2,500 | **3,014 (open, 9 taps)** | workload run, `runs/filter_taps.rst` |
| cells | about 50,000 (estimate) | 74,004 synthesized, 112,776 placed | `signoff_4`, `runs/filter_taps.rst` |

Figures that depend on the SRAM macros rest on their typical-only timing views
and are estimates. The rate is open because the plan's rule on cell count sets
the filter to 9 taps, at which a pair takes six cycles; the specification's
limit assumes 13 taps.

## Documents

- `doc/plan.rst`: the implementation plan (schedule, units, memories, clocks,
  resets, floorplan, timing plan, RTL freeze).
- `doc/interface.rst`: the interface specification, from which the testbench
  and the reference model are written.
- `doc/design_review.rst`: the plan reviews and the tests that cover them.
- `doc/verification.rst`: the testbench runs, coverage and mutants.
- `doc/integration.rst`: the integration notes (pins, clocks, port budgets,
  resets, scan, supply and IR drop, grade, power and open items).
- `doc/signoff.rst`: the project's own sign-off checks.
- `runs/`: one table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the recorded sign-off figures.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and the flow through global placement, the equivalence of
the placed netlist with the RTL, the constraint checks before routing
(`signoff run --early`), the floorplan and scan check, and the checks' own
fault cases. `make sim-all` runs the testbench in Verilator, and `make
signoff` rebuilds the layout to GDS and runs the whole sign-off and the own
checks (about 50 minutes and 12 GB).

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with NumPy, Tcl, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools, listed with their versions and steps in `tools/README.rst`.
