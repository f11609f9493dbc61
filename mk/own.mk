include mk/level.mk
include tools/own.mk

FLOW_DIR ?= $(LEVEL_DIR)/flow

OWN_DIR := $(LEVEL_DIR)/own
OWN_NETLIST ?= $(FLOW_DIR)/3_place.v
OWN_DEF ?= $(FLOW_DIR)/3_place.def
OWN_SPEF ?=
OWN_SCAN_RECORD ?= $(FLOW_DIR)/3_place.log
OWN_CELLS := $(OWN_DIR)/cells/asap7.v
OWN_MACRO_MODELS := $(wildcard tb/models/*.v)
OWN_IDLE_POWER_MAX_PCT ?= 15

.PHONY: own-checks scan-shift xcheck slvt-share idle-power utilization-clocks own-tests power-banks power-split delay-line-trial
.DELETE_ON_ERROR:

own-checks: scan-shift xcheck slvt-share idle-power utilization-clocks

# CELL MODELS
$(OWN_CELLS): scripts/sim_cells.tcl
	tclsh scripts/sim_cells.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# SCAN SHIFT
# Chain lengths come from the stitch record of the placement log, so a chain that the netlist
# lost or shortened shows as a miss at its scan output.
# $(call scan_shift,NETLIST,LOG)
scan_shift = lengths=$$(sed -nE 's/^scan: chain ([0-7]): *([0-9]+) flops.*/\1 \2/p' $(OWN_SCAN_RECORD) \
	  | sort -n | awk '{print $$2}' | paste -sd, -); \
	if [ "$$(echo "$$lengths" | tr ',' '\n' | grep -c .)" -ne 8 ]; then \
	  echo "SCAN FAIL: $(OWN_SCAN_RECORD) does not record eight chains"; exit 1; fi; \
	$(call simulate_netlist,$(OWN_CELLS) $(OWN_MACRO_MODELS) $(1) scripts/scan_shift_tb.sv,scan_shift_tb,$(2),+lengths=$$lengths); \
	status=$$?; sed -n '/^chain  length/,$$p' $(2); grep -E "^chain [0-7]: first miss" $(2); \
	test $$status -eq 0 && grep -q "^SCAN PASS" $(2)

scan-shift: $(OWN_CELLS) $(OWN_NETLIST) $(OWN_SCAN_RECORD)
	@mkdir -p $(OWN_DIR)/scan
	@$(call scan_shift,$(OWN_NETLIST),$(OWN_DIR)/scan/scan_shift.log)

# FOUR-STATE RESET
# The clock gates of the netlist under test are listed for the testbench, which fails on any
# gate output that is unknown after reset.
# $(call xcheck,NETLIST,LOG)
xcheck = tclsh scripts/xcheck_gates.tcl $(1) $(2:.log=_gates.sv) > /dev/null || exit 1; \
	$(call simulate_netlist,$(OWN_CELLS) $(OWN_MACRO_MODELS) $(1) $(2:.log=_gates.sv) scripts/xcheck_tb.sv,xcheck_tb,$(2),); \
	status=$$?; sed -n '/^output /,$$p' $(2); \
	test $$status -eq 0 && grep -q "^XCHECK PASS" $(2)

xcheck: $(OWN_CELLS) $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)/xcheck
	@$(call xcheck,$(OWN_NETLIST),$(OWN_DIR)/xcheck/xcheck.log)

# SLVT SHARE
# $(call slvt_share,NETLIST,REPORT)
slvt_share = tclsh scripts/slvt_share.tcl $(1) build/grade/grade.tcl > $(2); status=$$?; cat $(2); exit $$status

slvt-share: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)
	@$(call slvt_share,$(OWN_NETLIST),$(OWN_DIR)/slvt_share.txt)

# IDLE AGAINST FULL-LOAD POWER
# Each window is measured twice, with activity from RTL runs and from gate-level runs of the
# layout's netlist. OWN_RTL_DIR must hold the RTL, testbench and cases that the netlist was built
# from. The first RTL run gives the windows, the next two the RTL activity of each window.
OWN_RTL_DIR ?= .
OWN_POWER_DIR := $(OWN_DIR)/power
OWN_POWER_LOAD := $(OWN_POWER_DIR)/$(basename $(notdir $(OWN_DEF)))_load.txt
OWN_POWER_IDLE := $(OWN_POWER_DIR)/$(basename $(notdir $(OWN_DEF)))_idle.txt
OWN_WORKLOAD_ARGS := +test=workload +seed=1 +period_ns=0.943
OWN_FILE_LIST := $(LEVEL_FILE_LIST)
OWN_RTL_SOURCES := $(addprefix $(OWN_RTL_DIR)/,$(OWN_FILE_LIST) tb/keila_dnp_tb.sv $(LEVEL_RTL))

# $(call run_workload,LOG,ACTIVITY_OPTIONS)
run_workload = $(call simulate_rtl,$(OWN_RTL_DIR),keila_dnp_tb,$(1),$(OWN_WORKLOAD_ARGS) $(2)); \
	status=$$?; grep -E "^(ERROR|BENCH)" $(1) | head -5; \
	test $$status -eq 0 && test "$$(grep -E '^BENCH ' $(1) | tail -1)" = "BENCH PASS"

# $(call window_ps,FIGURE)
window_ps = $$(awk '/^FIGURE $(1) /{print $$3 * 1000}' $(OWN_POWER_DIR)/windows.log)

$(OWN_POWER_DIR)/windows.log: $(OWN_RTL_SOURCES)
	@mkdir -p $(@D)
	@$(call run_workload,$@.run,) && mv $@.run $@
	@grep -E "^FIGURE (load|idle)_" $@

$(OWN_POWER_DIR)/load.saif: $(OWN_POWER_DIR)/windows.log
	@from=$(call window_ps,load_start_ns); to=$(call window_ps,load_end_ns); \
	  if [ -z "$$from" ] || [ -z "$$to" ]; then echo "idle-power: no load window in $<"; exit 1; fi; \
	  $(call simulate_rtl,$(OWN_RTL_DIR),keila_dnp_tb,$(@D)/load.log,$(OWN_WORKLOAD_ARGS) \
	    $(call activity_options,$(abspath $@),$$from,$$to)); \
	  ! grep -E "^ERROR|BENCH FAIL" $(@D)/load.log && test -s $@

$(OWN_POWER_DIR)/idle.saif: $(OWN_POWER_DIR)/windows.log
	@from=$(call window_ps,idle_start_ns); \
	  if [ -z "$$from" ]; then echo "idle-power: no idle window in $<"; exit 1; fi; \
	  $(call run_workload,$(@D)/idle.log,$(call activity_options,$(abspath $@),$$from,)) && test -s $@

# GATE-LEVEL ACTIVITY
# The same workload runs on the layout's netlist and records each window whole. Recording slows
# the whole run rather than the window alone, so a short slice of a window would cost nearly as
# much: each run takes about 7 minutes on four threads. The idle run must print the RTL run's
# windows, or the netlist does not behave as the RTL that gave them.
OWN_GATE_DIR := $(OWN_DIR)/gate
OWN_GATE_FILES = $(abspath $(OWN_CELLS) $(OWN_NETLIST))
OWN_GATE_LOAD := $(OWN_POWER_DIR)/$(basename $(notdir $(OWN_DEF)))_gate_load.txt
OWN_GATE_IDLE := $(OWN_POWER_DIR)/$(basename $(notdir $(OWN_DEF)))_gate_idle.txt
OWN_GATE_RUN := $(OWN_GATE_DIR)/$(basename $(notdir $(OWN_NETLIST)))

$(OWN_GATE_RUN)_load.saif: $(OWN_POWER_DIR)/windows.log $(OWN_CELLS) $(OWN_NETLIST)
	@mkdir -p $(@D)
	@from=$(call window_ps,load_start_ns); to=$(call window_ps,load_end_ns); \
	  if [ -z "$$from" ] || [ -z "$$to" ]; then echo "idle-power: no load window in $<"; exit 1; fi; \
	  $(call simulate_netlist_bench,$(OWN_RTL_DIR),$(OWN_GATE_FILES),$(@:.saif=.log),$(OWN_WORKLOAD_ARGS) \
	    $(call activity_options,$(abspath $@),$$from,$$to)); \
	  ! grep -E "^ERROR|BENCH FAIL" $(@:.saif=.log) && test -s $@

$(OWN_GATE_RUN)_idle.saif: $(OWN_POWER_DIR)/windows.log $(OWN_CELLS) $(OWN_NETLIST)
	@mkdir -p $(@D)
	@from=$(call window_ps,idle_start_ns); \
	  if [ -z "$$from" ]; then echo "idle-power: no idle window in $<"; exit 1; fi; \
	  $(call simulate_netlist_bench,$(OWN_RTL_DIR),$(OWN_GATE_FILES),$(@:.saif=.log),$(OWN_WORKLOAD_ARGS) \
	    $(call activity_options,$(abspath $@),$$from,)); \
	  status=$$?; grep -E "^(ERROR|BENCH)" $(@:.saif=.log) | head -5; \
	  test $$status -eq 0 && test "$$(grep -E '^BENCH ' $(@:.saif=.log) | tail -1)" = "BENCH PASS" || exit 1; \
	  grep -E "^FIGURE (load|idle)_" $(@:.saif=.log) > $(@:.saif=_windows.txt); \
	  if ! grep -E "^FIGURE (load|idle)_" $< | cmp -s - $(@:.saif=_windows.txt); then \
	    echo "idle-power: the netlist's workload windows differ from the RTL's"; exit 1; fi; \
	  test -s $@

# $(call report_power,SAIF,WINDOW,OUT,ACTIVITY)
report_power = OWN_DEF=$(OWN_DEF) OWN_SPEF=$(OWN_SPEF) OWN_SAIF=$(1) OWN_WINDOW=$(2) OWN_OUT=$(3) \
	OWN_ACTIVITY=$(4) $(call layout_report,scripts/power.tcl,$(3:.txt=_power.log))

$(OWN_POWER_LOAD): $(OWN_POWER_DIR)/load.saif $(OWN_DEF) scripts/power.tcl
	$(call report_power,$<,load,$@,rtl)

$(OWN_POWER_IDLE): $(OWN_POWER_DIR)/idle.saif $(OWN_DEF) scripts/power.tcl
	$(call report_power,$<,idle,$@,rtl)

$(OWN_GATE_LOAD): $(OWN_GATE_RUN)_load.saif $(OWN_DEF) scripts/power.tcl
	$(call report_power,$<,load,$@,gate)

$(OWN_GATE_IDLE): $(OWN_GATE_RUN)_idle.saif $(OWN_DEF) scripts/power.tcl
	$(call report_power,$<,idle,$@,gate)

idle-power: $(OWN_POWER_LOAD) $(OWN_POWER_IDLE) $(OWN_GATE_LOAD) $(OWN_GATE_IDLE)
	@tclsh scripts/power_ratio.tcl $(OWN_POWER_DIR)/windows.log $(OWN_IDLE_POWER_MAX_PCT) $^ \
	  > $(OWN_POWER_DIR)/idle_power.txt; status=$$?; cat $(OWN_POWER_DIR)/idle_power.txt; exit $$status

# POWER BY UNIT, CLASS AND BANK
# Standard-cell power of the full-load window on gate-level activity, split by unit, by class
# and by register bank, with each bank's busy fraction from the RTL run of the same window.
OWN_BANKS := $(OWN_POWER_DIR)/$(basename $(notdir $(OWN_DEF)))_banks.txt

$(OWN_BANKS): $(OWN_GATE_RUN)_load.saif $(OWN_POWER_DIR)/load.saif $(OWN_DEF) scripts/power.tcl \
	  scripts/power_banks.tcl
	OWN_DEF=$(OWN_DEF) OWN_SPEF=$(OWN_SPEF) OWN_SAIF=$< OWN_RTL_SAIF=$(OWN_POWER_DIR)/load.saif \
	  OWN_OUT=$(@:_banks.txt=_banks_total.txt) OWN_BANKS_OUT=$@ \
	  $(call layout_report,scripts/power_banks.tcl,$(@:.txt=.log))

power-banks: $(OWN_BANKS)

# POWER BY KIND OF CELL
# Standard-cell power of both windows on the RTL run's activity, split into flops, clock gates,
# normals gate copies, lockup latches, tree cells, hold buffers and other logic. OWN_DEF may be
# any layout of the level, a trial's too, and OWN_SPEF empty reads it with placement estimates.
OWN_SPLIT_NAME ?= $(basename $(notdir $(OWN_DEF)))
OWN_SPLIT := $(OWN_POWER_DIR)/$(OWN_SPLIT_NAME)_split

$(OWN_SPLIT)_%.txt: $(OWN_POWER_DIR)/%.saif $(OWN_DEF) scripts/power.tcl scripts/power_split.tcl
	OWN_DEF=$(OWN_DEF) OWN_SPEF=$(OWN_SPEF) OWN_SAIF=$< OWN_WINDOW=$* OWN_ACTIVITY=rtl \
	  OWN_OUT=$(@:.txt=_total.txt) OWN_SPLIT_OUT=$@ $(call layout_report,scripts/power_split.tcl,$(@:.txt=.log))

power-split: $(OWN_SPLIT)_load.txt $(OWN_SPLIT)_idle.txt
	@cat $^

# DELAY-LINE HOP TRIAL
# One normals stage pair (DELAY_LINE_STAGE and the next) of a placed database, through the tree
# stage up to hold repair, in each arrangement of scripts/delay_line_trial.tcl: the hold slack of
# the pair's hops, then the clock power of the pair's banks on the full-load window of the RTL run
# (scripts/delay_line_power.tcl). DELAY_LINE_DB may be any placed database of the level, such as a
# rebuilt release's.
DELAY_LINE_DB ?= $(FLOW_DIR)/3_place.odb
DELAY_LINE_STAGE ?= 4
DELAY_LINE_DIR ?= $(FLOW_DIR)/delay_line
DELAY_LINE_KINDS := base direct shared

$(DELAY_LINE_DIR)/%.txt: $(DELAY_LINE_DB) $(OWN_POWER_DIR)/load.saif scripts/delay_line_trial.tcl \
	  scripts/delay_line_power.tcl $(LAYOUT_SCRIPTS) flow/clock.tcl flow/sram_clock.tcl
	@mkdir -p $(DELAY_LINE_DIR)
	TRIAL_KIND=$* TRIAL_DB=$(DELAY_LINE_DB) TRIAL_STAGE=$(DELAY_LINE_STAGE) TRIAL_OUT=$(@:.txt=_hold.txt) \
	  TRIAL_DEF=$(@:.txt=.def) FLOW_OUT_DIR=$(DELAY_LINE_DIR) \
	  $(call place_and_route,scripts/delay_line_trial.tcl,$(DELAY_LINE_DIR),$(@:.txt=_trial.log))
	TRIAL_DEF=$(@:.txt=.def) TRIAL_STAGE=$(DELAY_LINE_STAGE) TRIAL_SAIF=$(OWN_POWER_DIR)/load.saif \
	  TRIAL_POWER_OUT=$(@:.txt=_power.txt) $(call layout_report,scripts/delay_line_power.tcl,$(@:.txt=_power.log))
	cat $(@:.txt=_hold.txt) $(@:.txt=_power.txt) > $@

delay-line-trial: $(foreach kind,$(DELAY_LINE_KINDS),$(DELAY_LINE_DIR)/$(kind).txt)
	@for kind in $(DELAY_LINE_KINDS); do head -3 $(DELAY_LINE_DIR)/$$kind.txt; \
	  sed -n '/^# Generated by scripts.delay_line_power/,$$p' $(DELAY_LINE_DIR)/$$kind.txt | tail -n +2; done

# UTILIZATION AND CLOCKS
utilization-clocks: $(OWN_DEF)
	@mkdir -p $(OWN_DIR)
	OWN_DEF=$(OWN_DEF) OWN_SPEF=$(OWN_SPEF) OWN_OUT=$(OWN_DIR)/utilization_clocks.txt \
	  $(call layout_report,scripts/utilization_clocks.tcl,$(OWN_DIR)/utilization_clocks.log)
	@cat $(OWN_DIR)/utilization_clocks.txt

# BAD INPUTS
# Each check runs once on a deliberately wrong input and must fail there. The xcheck case must
# fail on m_axis_tvalid, which the good netlist keeps known, so that the test does not pass on
# an unrelated miss.
OWN_TEST_DIR := $(OWN_DIR)/tests

own-tests: $(OWN_CELLS) $(OWN_NETLIST) $(OWN_POWER_LOAD)
	@mkdir -p $(OWN_TEST_DIR)
	@tclsh tests/cases/own_scan_broken.tcl $(OWN_NETLIST) $(OWN_TEST_DIR)/scan_broken.v
	@if ( $(call scan_shift,$(OWN_TEST_DIR)/scan_broken.v,$(OWN_TEST_DIR)/scan_broken.log) ) > /dev/null; \
	  then echo "scan-shift accepted a broken chain"; exit 1; \
	  else grep -E "^chain [0-7]: first miss|SCAN FAIL" $(OWN_TEST_DIR)/scan_broken.log; fi
	@tclsh tests/cases/own_reset_cut.tcl $(OWN_NETLIST) $(OWN_TEST_DIR)/reset_cut.v
	@if ( $(call xcheck,$(OWN_TEST_DIR)/reset_cut.v,$(OWN_TEST_DIR)/reset_cut.log) ) > /dev/null; \
	  then echo "xcheck accepted a cut reset synchronizer"; exit 1; \
	  elif ! grep -qE "^m_axis_tvalid +[0-9]+ +[1-9]" $(OWN_TEST_DIR)/reset_cut.log; \
	  then echo "xcheck failed, but not on m_axis_tvalid"; exit 1; \
	  else grep -E "^m_axis_tvalid|XCHECK FAIL" $(OWN_TEST_DIR)/reset_cut.log; fi
	@tclsh tests/cases/own_gate_unknown.tcl $(OWN_NETLIST) $(OWN_TEST_DIR)/gate_unknown.v
	@if ( $(call xcheck,$(OWN_TEST_DIR)/gate_unknown.v,$(OWN_TEST_DIR)/gate_unknown.log) ) > /dev/null; \
	  then echo "xcheck accepted a clock gate with an undriven enable"; exit 1; \
	  elif ! grep -q "^xcheck: first unknown clock gate output at u_normals.g_stage.1..u_cg_stage" \
	    $(OWN_TEST_DIR)/gate_unknown.log; \
	  then echo "xcheck failed, but not on the gate with the undriven enable"; exit 1; \
	  else grep -E "^clock gates|^xcheck: first unknown|XCHECK FAIL" $(OWN_TEST_DIR)/gate_unknown.log; fi
	@tclsh tests/cases/own_slvt_swap.tcl $(OWN_NETLIST) $(OWN_TEST_DIR)/slvt_swap.v
	@if ( $(call slvt_share,$(OWN_TEST_DIR)/slvt_swap.v,$(OWN_TEST_DIR)/slvt_swap.txt) ) > /dev/null; \
	  then echo "slvt-share accepted a netlist above the cap"; exit 1; \
	  else grep "SLVT FAIL" $(OWN_TEST_DIR)/slvt_swap.txt; fi
	@if tclsh scripts/power_ratio.tcl $(OWN_POWER_DIR)/windows.log $(OWN_IDLE_POWER_MAX_PCT) \
	  $(OWN_POWER_LOAD) tests/cases/own_idle_power_high.txt > $(OWN_TEST_DIR)/idle_power_high.txt; \
	  then echo "idle-power accepted idle power above the limit"; exit 1; \
	  elif ! grep -q "^IDLE POWER FAIL: idle standard-cell power is above" $(OWN_TEST_DIR)/idle_power_high.txt; \
	  then echo "idle-power failed, but not on the ratio"; cat $(OWN_TEST_DIR)/idle_power_high.txt; exit 1; \
	  else grep -E "^idle over|IDLE POWER FAIL" $(OWN_TEST_DIR)/idle_power_high.txt; fi
	@if $(call report_power,$(OWN_POWER_DIR)/load.saif,load,$(OWN_TEST_DIR)/gate_from_rtl.txt,gate) \
	  > /dev/null; then echo "idle-power took RTL activity as a gate-level run"; exit 1; \
	  else grep "^ERROR" $(OWN_TEST_DIR)/gate_from_rtl_power.log; fi
	@if OWN_DEF=$(OWN_TEST_DIR)/missing.def OWN_SPEF= OWN_OUT=$(OWN_TEST_DIR)/utilization_missing.txt \
	  $(call layout_report,scripts/utilization_clocks.tcl,$(OWN_TEST_DIR)/utilization_missing.log) > /dev/null; \
	  then echo "utilization-clocks ran without a layout"; exit 1; \
	  else grep -m1 -iE "error" $(OWN_TEST_DIR)/utilization_missing.log; fi
	@echo "own-tests: every check failed on its bad input"
