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

**Release 1.5** is the signed-off release: commit `8af6671`, declared on
`make signoff` (both levels' `signoff-level` runs side by side) from a clean
checkout of that commit with `build/` empty, which ended **SIGNOFF PASS** for
both levels with every own check and view readback passing (run
`release_1_5`, record in `runs/release_1_5.rst`). Release 1.4.1 (`11ad36a`)
was the one before.
Its netlists and layouts are byte-identical to those of the record run. Later
commits add the core reset bench's four-state run to CI and change documents
only; CI (`.ci/run`, empty `HOME`) passed on a clean clone of `0a13765`.

Release 1.5 changes the RTL in one place. `rst_core_n` now enters `clk_in`
through a reset synchronizer of its own, which clears `s_axis_tready`
asynchronously with the input reset's, so no beat is taken from the
assertion of a core reset until the FIFO has been cleared after its release
(interface specification, section Resets). In release 1.4.1 three beats, and
four where the synchronizer resolves late, were taken after each assertion
and then discarded. A bench beside the locked one (`make reset-tready`)
failed on that RTL in all 48 trials at both tap counts and passes now. Both
levels were laid out again from synthesis with the flow of release 1.4.1. No
ECO or metal change was made, so no ECO script or patch is left that the new
layouts do not need. The record run `release_1_5_record` (`make
LEVEL=... SIGNOFF_FLAGS=--record signoff-level` for both levels side by side
at commit `0978286`) ended **SIGNOFF PASS** for both levels, with the figures
in `runs/signoff.csv` and below. The interface specification also states
nine behaviours that it had left open, the design unchanged by them.

Figures of the record run `release_1_5_record` (release 1.4.1's in brackets
where they changed):

| target | limit | `keila_dnp` | `keila_dnp_13taps` | source |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV and 3% aging, func and shift | >= 0 | +29.4 ps (+32.1) | +18.1 ps (+20.6) | sign-off slack |
| hold, SS and FF, 3% more late derate on FF clocks | >= 0 | +14.0 ps (+13.4) | +11.9 ps (+13.2) | sign-off slack (FF, with aging) |
| max transition, data / clock at TT | 90 / 60 ps | met / 33.2 ps (44.8) | met / 32.4 ps (31.6) | sign-off electrical and clocks |
| clock slew at every tree pin, gates included, SS, TT and FF | 60 ps | 49.0 ps at SS (50.3), 46.1 TT, 45.7 FF | 48.9 ps at SS (48.3), 40.1 TT, 39.9 FF | own check |
| clock trunks on M6 and M7 only | all | 602 trunks, 0 off-layer | 718 trunks, 0 off-layer | own check |
| SLVT share | 35% | 1.9% (2.2%) | 1.4% (1.1%) | own check |
| idle over full-load standard-cell power | 15% | 7.0% (gate-level activity), 5.9% (RTL) | 6.3% (gate-level activity), 5.2% (RTL) | own check |
| static IR drop per rail | 2.5% | 1.66% VDD, 1.74% VSS (estimate) | 1.71% VDD, 1.58% VSS (estimate) | sign-off ir |
| DRC, LVS, router markers | none | pass, pass, 0 | pass, pass, 0 | sign-off |
| cycles per kilopixel (workload) | 3,000 / 2,500 | 2,997 | 2,461 | sign-off goals |
| cycles per kilopixel, worst rate of the long regression | 3,000 / 2,500 | 3,000.0 | 2,500.0 | `make regression` (`regression_1_5`, commit `0978286`) |
| die area | 43,215 / 46,700 um2 | 43,214.6 um2 (245.106 x 176.310 um) | 45,911.9 um2 (252.666 x 181.710 um) | sign-off goals |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 18 | 26 / 19 | sign-off mutants |
| cells | about 50,000 (estimate) | 68,994 synthesized, 101,018 final (69,035, 102,048) | 77,711 synthesized, 113,309 final (78,407, 116,165) | sign-off size, `make recovery-report` |

Recovery against release 1.3, on layouts of the same flow (`make
recovery-report` on the rebuilt release 1.3 layouts and on the record runs'
layouts; the full table of releases 1.3 to 1.4.1, with release 1.4's column
too, is in `runs/hold_recovery.rst`, and the reports of release 1.5 are in
`runs/recovery/`):

| figure | aim | `keila_dnp` 1.3 / 1.4.1 / 1.5 | `keila_dnp_13taps` 1.3 / 1.4.1 / 1.5 |
|---|---|---|---|
| hold buffers and lockup latches | at most 10,234 / 12,488 | 17,057 / 5,953 / 6,532 + 0 | 20,813 / 6,291 / 7,291 + 0 |
| hold endpoints served, of them scan hops | | 11,422 / 3,750 / 3,665, 7,746 / 544 / 513 | 12,441 / 4,061 / 3,929, 8,281 / 608 / 731 |
| clk_core clock wire, routed (um) | 25% less | 48,790 / 38,480 / 37,541 (-23.1%), missed | 51,488 / 38,762 / 39,102 (-24.1%), missed |
| largest clk_core latency, tree builder (ps) | 25 ps lower | 411.9 / 332.2 / 329.9 (-82.0) | 419.4 / 342.6 / 347.4 (-72.0) |
| largest clk_core latency, extracted at SS (ps) | | 400.8 / 324.0 / 331.2 (-69.6) | 424.7 / 339.5 / 362.7 (-62.0) |
| clock slew at SS (ps) | at most 55 / 50.8 | 57.55 / 50.29 / 49.05 | 50.76 / 48.31 / 48.93 |
| full-load standard-cell power (mW) | no higher | 35.70 / 35.09 / 35.07 | 46.67 / 44.36 / 44.78 |
| idle standard-cell power (mW) | no higher | 2.50 / 2.48 / 2.47 | 2.90 / 2.75 / 2.82 |
| final cells | lower | 112,020 / 102,048 / 101,018 | 132,197 / 116,165 / 113,309 |
| standard-cell area without macros (um2) | lower | 16,313.4 / 15,451.0 / 15,441.6 | 18,532.6 / 17,280.0 / 17,187.2 |
| scan wire (um) | | 154,074 / 119,396 / 113,245 | 186,528 / 137,881 / 124,810 |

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

Closed in release 1.5 (`runs/release_1_5.rst`): no beat is taken at
`s_axis` while `rst_core_n` is asserted alone, at any phase of `clk_in`
(`make reset-tready`, with three planted faults that each fail it, `make
reset-tready-probes`); the interface specification gives the latest rise of
`s_axis_tready` after a reset (10 `clk_in` plus 4 `clk_core` cycles of the
later release, derived in the plan) and eight other behaviours that a reader
could not settle.

Closed in release 1.4.1 (`runs/hold_recovery.rst`, section Tree attack;
`runs/release_1_4_1.rst`): the largest clk_core latency 76.8 and 85.2 ps
lower than release 1.3's on extracted parasitics, and idle standard-cell
power below release 1.3's in both grades (2.48 against 2.50 mW, 2.75 against
2.90). The cause was the free clock's tree: the tree builder balances the
free flops and root gates against the branches behind two gates, and with
the RVT buffers that it had picked, the free branches took chains of
single-load buffers that toggle while the block is idle. An LVT tree is 60
to 80 ps faster and needs fewer of them; a tree without that balance was
tried and dropped (445 ps of skew). The vias at the gates and the M6 and M7
congestion were read at global routing (`make gate-vias`), and the
delay-line trial now gives the bank clock power of each arrangement (`make
delay-line-trial`).

Closed in release 1.4 (`runs/hold_recovery.rst`, `runs/release_1_4.rst`):
hold buffers 64% fewer at 9 taps and 62% at 13, with no lockup latch, after a
layout trial showed that the latches saved 72 hold buffers in all while their
clock pins drew 290 more tree cells; the 9-tap clock slew at 53.1 ps at SS
with its cause, a largest trunk driver on 200 um of wire, fixed by splitting
such nets, and the 13-tap slew at 50.7 ps; full-load standard-cell power
below release 1.3's in both grades, from fewer gate copies, no latches and
power recovery after the tree (section Power attack of the run record); final
cells and standard-cell area lower in both grades; the floorplan and scan
check holds each chain hop to the stitch's latch setting and the gate copies
to their regions, each seen failing on a planted fault; the placed netlists
prove equivalent to the RTL with the gate copies folded back; the 13-tap
timing models' stream input checks moved onto the checks that their session
times, after the model writer had put them up to 22.9 ps above; the seed-3
mutant survivors answered by a new bench run (`reset_config`), a bank quiet
check outside sign-off and written reasons (`doc/verification.rst`).

Closed in release 1.3: the 13-tap rate at frames with a partial last tile
(`runs/taps13_ring.rst`, `runs/release_1_3.rst`). Closed in release 1.2:
register clock gating in both grades (`runs/register_gating.rst`,
`runs/release_1_2.rst`).

Open, and written down where it belongs (`signoff/pending` lists the first
four, in four rows):

- The locked testbench allows `s_axis_tready` high for three `clk_in` edges
  after `rst_core_n` falls, so it accepts the beats that the requirements
  forbid. The core reset bench beside it checks the rule, and the locked
  bench cannot be changed.
- Clock tree wire 23.1% and 24.1% lower than release 1.3's on the routed
  release 1.5 layouts (the tree builder's own figures 25.1% and 24.8%),
  against an aim of 25%, after six flows. Every gated flop keeps a gate and
  a leaf net below it, and the window's tree was not split.
- The normals enables that lose more than half of their slack to the gate
  copies keep a single source flop (13 taps: stages 14 and 15; worst enable
  setup 127.6 ps, figures of the release 1.4.1 layouts, not read again on
  release 1.5's).
- A review draw of mutants at 13 taps with seed 3 catches 25 of 30, under
  the bar of 26; the bank quiet check that catches three more cannot be
  part of sign-off's bench.
- The delay-line hops of the normals stay in hold repair: both cures took
  one region's hops out of repair in a trial, neither paid across the unit,
  and the shared gate would draw up to 11% more bank clock power.
- No port test shows that the minimum reset length is needed
  (`doc/verification.rst`, section Table changes and minimum resets).
- The core reset bench cannot show a synchronizer that resolves late, runs
  no pixel traffic or full FIFO, and has not been run on a netlist
  (`doc/verification.rst`, section Core reset bench).
- The cell counts are 1.38 (9 taps) and 1.55 (13 taps) times the estimate
  at synthesis, and 2.0 and 2.3 times with scan, clock, repair and hold cells
  in the final netlist.
- The SRAM macros have typical-only models, so every figure that rests on
  them is an estimate.
- Drawn mutants survive with written reasons: three over all modules and two
  in control logic at 9 taps, four and one at 13 taps.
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
sim-ring`) the ring assertions against their planted faults (`make -f
mk/tb.mk ring-probes`), the bank quiet check with its planted faults
(`make -f mk/tb.mk bank-quiet`) and the core reset bench with its planted
faults (`make reset-tready`, `make reset-tready-probes`), and for each level
the core reset bench in four states (`make reset-tready-four-state`). `make recovery-report` counts a layout's
hold buffers, latches, hold endpoints by kind, clock wire, latency and
slew, scan wire and cells, `make gate-vias` the via stacks at the clock
gates, and `make delay-line-trial` the delay-line hop trial. `make
power-banks` splits a layout's power by unit, class and register bank, and `make
power-split` any layout's by kind of cell. `make sim-all`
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
