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

**Release 1.3** is the signed-off release: commit `41bc2de`, declared on
`make signoff` from a clean checkout of that commit with `build/` empty, which
ended **SIGNOFF PASS** for both levels with every own check and view readback
passing (run `release_1_3`, record in `runs/release_1_3.rst`).

Main holds the release 1.4 candidate: the hold and clock-tree recovery of
both grades (plan, section Hold and clock-tree recovery; run record
`runs/hold_recovery.rst`). The RTL is unchanged. The scan chains are stitched
gate by gate with a lockup latch at each change of gate, the normals stage
gates are copied into a 30 um region grid, and the tree stage sizes and
splits the tree's drivers. Its record run `release_1_4_record`
(`make LEVEL=... SIGNOFF_FLAGS=--record signoff-level` for both levels side by
side at commit `f0e5349`) ended **SIGNOFF PASS** for both levels, with the
figures in `runs/signoff.csv` and below. Release 1.4 is not declared until a
`make signoff` from a clean checkout without `--record` passes; until then the
release is 1.3. `signoff/pending` lists the recovery aims that three flows
missed.

| target | limit | `keila_dnp` | `keila_dnp_13taps` | source |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV and 3% aging, func and shift | >= 0 | +17.6 ps | +23.7 ps | sign-off slack |
| hold, SS and FF, 3% more late derate on FF clocks | >= 0 | +9.2 ps | +9.2 ps | sign-off slack (FF, with aging) |
| max transition, data / clock at TT | 90 / 60 ps | met / 44.8 ps | met / 30.2 ps | sign-off electrical and clocks |
| clock slew at every tree pin, gates included, SS, TT and FF | 60 ps | 57.5 ps at SS (49.4 TT, 46.6 FF) | 50.8 ps at SS (42.6 TT, 39.9 FF) | own check |
| clock trunks on M6 and M7 only | all | 565 trunks, 0 off-layer | 629 trunks, 0 off-layer | own check |
| SLVT share | 35% | 1.2% | 1.8% | own check |
| idle over full-load standard-cell power | 15% | 7.0% (gate-level activity), 5.8% (RTL) | 6.2% (gate-level activity), 5.2% (RTL) | own check |
| static IR drop per rail | 2.5% | 1.67% VDD, 1.75% VSS (estimate) | 1.72% VDD, 1.59% VSS (estimate) | sign-off ir |
| DRC, LVS, router markers | none | pass, pass, 0 | pass, pass, 0 | sign-off |
| cycles per kilopixel (workload) | 3,000 / 2,500 | 2,997 | 2,461 | sign-off goals |
| cycles per kilopixel, worst rate of the long regression, release 1.2 / 1.3 | 3,000 / 2,500 | 3,000.0 / 3,000.0 | 2,502.9 (144 x 12) / 2,500.0 | `make regression`, runs of release 1.2 and `ring_regression` |
| die area | 43,215 / 46,700 um2 | 43,214.6 um2 (245.106 x 176.310 um) | 45,911.9 um2 (252.666 x 181.710 um) | sign-off goals |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 18 | 26 / 19 | sign-off mutants |
| cells | about 50,000 (estimate) | 69,035 synthesized, 112,020 placed | 78,407 synthesized, 132,197 placed | sign-off size |

Power of releases 1.1 (run `release_1_1`) and 1.2 (run `release_1_2_record`), standard cells at TT
with gate-level activity of the workload on each final netlist (own check;
`runs/release_1_2.rst` has the split by unit and class):

| figure | `keila_dnp` 1.1 | `keila_dnp` 1.2 | `keila_dnp_13taps` 1.1 | `keila_dnp_13taps` 1.2 |
|---|---|---|---|---|
| full load, standard cells | 54.15 mW | 35.70 mW (-34.1%) | 62.10 mW | 46.36 mW (-25.3%) |
| of it, clock network | 10.77 mW | 8.04 mW | 11.79 mW | 10.45 mW |
| idle, standard cells | 4.20 mW | 2.50 mW | 4.43 mW | 2.85 mW |
| sign-off workload power, total (estimate) | 102.9 mW | 85.0 mW | 110.7 mW | 95.4 mW |

Release 1.3 (run `release_1_3_record`) leaves the 9-tap figures unchanged
and gives the 13-tap grade 46.67 mW at full load (10.38 mW of it clock),
2.90 mW idle and 95.7 mW of sign-off workload power (estimate), 0.7% more
than release 1.2. The aim of release 1.2 was full-load standard-cell power
at least 15% below release 1.1's in each grade with idle power no higher,
and both grades meet it. Figures that depend on the SRAM macros rest on their typical-only models
and are estimates: macro timing, macro power, the IR drop and the power
totals. The cell counts stay off the specification's estimate of about
50,000; they are reported, not padded or cut. The routed 13-tap layout is in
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

Closed in release 1.3: the 13-tap rate at frames with a partial last tile.
The 13-tap tile buffers are rings, every one of the long regression's 84
rates at 13 taps reads 2,500 or less (worst 2,500.0 against 2,502.9) and
equals the schedule model, which now runs with tile places, the drain and
the output and reproduces release 1.2's rates at its old rule; eleven ring
cases at both tap counts with and without output stalls; RTL assertions on
the ring, each seen failing on a planted fault; the 9-tap netlist and
layout unchanged (`runs/taps13_ring.rst`, `runs/release_1_3.rst`,
`doc/verification.rst`, section Tile ring).

Closed in release 1.2: register clock gating in both grades,
with every bench run, the rate runs and the long regression giving release
1.1's pairs and cycles (`doc/verification.rst`, section Register clock
gating); full-load standard-cell power 34.1% lower at 9 taps and 25.3% at 13,
idle power 40% and 36% lower; root gates found by name and bank gates placed
beside their flops, held by the floorplan check; a trunk check that counts
every net into a gate as a trunk and fails a net that mixes gate and flop
loads; the clock slew check at every gate pin; the four-state check of
every clock gate's output after reset; decap cells in the fill and
netlists without physical-only cells; placement without the buffers of its
timed passes (29,798 to 15,137 placement buffers at 9 taps); two new bench
runs, `config_change` and `reset_min` (`runs/power_banks.rst`,
`runs/register_gating.rst`, `runs/release_1_2.rst`).

Open, and written down where it belongs:

- The hold buffers more than doubled with the bank gates (7,881 to 17,057 at
  9 taps, 8,131 to 18,585 at 13): scan hops between banks and delay-line
  hops between stage gates have no logic and their clocks part at the
  gates. Stitching the chains bank by bank was not tried
  (`runs/register_gating.rst`). The 13-tap layout of release 1.3 holds
  20,813 hold and 22,270 placement buffers (132,197 cells, 5.1% more than
  release 1.2's), and where the extra buffers sit has not been analysed
  (`runs/release_1_3.rst`).
- The 9-tap clock slew reads 57.5 ps at SS against the 60 ps limit, with
  less margin than release 1.1's 50.7 ps.
- No port test shows that the minimum reset length is needed: a root enable
  cleared in reset, and resets of 1 and 3 ns, passed every run tried
  (`doc/verification.rst`, section Table changes and minimum resets).
- The cell counts are 1.4 (9 taps) and 1.57 (13 taps) times the estimate at
  synthesis, and 2.2 and 2.6 times with scan, clock, repair and hold cells
  in the final netlist.
- The SRAM macros have typical-only models, so every figure that rests on
  them is an estimate.
- Drawn mutants survive with written reasons: three over all modules and two
  in control logic at 9 taps, four and one at 13 taps. The new 13-tap
  survivor, and two `in_flight` survivors of review draws, are answered by
  reasoning that was not proved. A review draw with seed 3 caught 22 of 30
  at 13 taps, under the bar of 26, and its eight survivors are not answered
  (`doc/verification.rst`, section Tile ring).
- At 13 taps every frame narrower than 192 pixels runs at exactly 2,500
  cycles per kilopixel, the limit, so the rate has no margin there.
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
and scan check; for the 9-tap level also the eleven bench runs at 13 taps
against the schedule model, the checks' own fault cases, the schedule
model's check, the tile ring cases at both tap counts (`make -f mk/tb.mk
sim-ring`) and the ring assertions against their planted faults (`make -f
mk/tb.mk ring-probes`). `make
power-banks` splits a layout's power by unit, class and register bank. `make sim-all`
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
