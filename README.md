# keila-dnp

keila-dnp is the depth conditioning and normal pyramid unit of an automotive
SLAM accelerator. It takes time-of-flight depth frames on a 64-bit
AXI4-Stream at 600 MHz, smooths them with a 5x5 bilateral filter, and returns
vertices and unit normals at full, half and quarter resolution on a 128-bit
AXI4-Stream at 1.06 GHz. It is implemented on ASAP7 as one flat level,
`keila_dnp`, with eleven SRAM macros, to a long-life grade.

![placed layout](doc/images/placed.png)

## Status

The block is **not signed off**. The RTL passes its testbench; the layout has
been taken through global placement, where timing at SS is within the plan's
5% of the period. Clock trees, routing and the whole sign-off run are open.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func (placed, ideal clocks) | WNS within -47 ps before routing | -2.3 ps | `runs/first_placement.rst` |
| cycles per kilopixel (workload) | 2,500 | 3,014 at 9 filter taps (open) | `make sim RUN=workload` |
| SLVT share | 35% of cells | 0.9% (placed) | `make place` |
| cells | about 50,000 (estimate) | 105,141 synthesized at 9 taps | `runs/filter_taps.rst` |

## Documents

- `doc/plan.rst`: the implementation plan (schedule, units, memories, clocks,
  resets, floorplan, timing plan).
- `doc/interface.rst`: the interface specification, from which the testbench
  and the reference model are written.
- `doc/design_review.rst`: the plan reviews and the tests that cover them.
- `doc/verification.rst`: the testbench runs and what they check.
- `runs/`: one table of runs and a record of each run that decided something.

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design and bench checks, synthesis and
the flow through global placement, the equivalence of the placed netlist with
the RTL, the constraint checks before routing (`signoff run --early`), the
floorplan and scan check, and the checks' own fault cases. `make sim-all` runs
the testbench in Verilator and `make place` builds the placed database under
`build/`.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with NumPy, Tcl, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools listed with their versions in `tools/README.rst`.
