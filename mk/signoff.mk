SIGNOFF_DIR := build/signoff/$(LEVEL)
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
ROUTED_PICTURE := doc/images/routed$(LEVEL_PICTURE_SUFFIX).png
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_MACROS := fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128
LAYOUT_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/checks.tcl flow/reports.tcl flow/clock_nets.tcl flow/netlist.tcl \
	flow/extraction.tcl $(CONSTRAINTS) $(GRADE_DIR)/grade.tcl

.PHONY: cts route eco final gds routed-picture clock-checks check-clock-slew check-trunk-layers \
	clock-check-tests signoff signoff-level

# CONTENT STAMPS
STAMP_cts := $(FLOW_DIR)/3_place.odb $(LAYOUT_SCRIPTS) flow/sram_clock.tcl flow/clock_nets.tcl flow/clock.tcl flow/cts.tcl
STAMP_route := $(FLOW_DIR)/4_cts.odb $(LAYOUT_SCRIPTS) flow/clock_nets.tcl tools/route_hooks.tcl flow/route.tcl
STAMP_eco := $(FLOW_DIR)/5_route.odb $(LAYOUT_SCRIPTS) flow/eco.tcl
STAMP_final := $(FLOW_DIR)/6_eco.odb $(LAYOUT_SCRIPTS) flow/final.tcl
STAMP_gds := $(FLOW_DIR)/final.def flow/merge_gds.sh
STAMP_routed_picture := $(FLOW_DIR)/final.def flow/routed_picture.tcl

$(foreach stage,cts route eco final gds routed_picture,$(eval $(STAMP_DIR)/$(stage).sha: $(STAMP_$(stage))))

# CLOCK TREE, ROUTING, ECO AND FINAL STAGES
$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	FLOW_OUT_DIR=$(FLOW_DIR) $(call place_and_route,flow/cts.tcl,$(FLOW_DIR),$(FLOW_DIR)/4_cts.log)
	@cat $(FLOW_DIR)/4_cts_timing.txt

$(FLOW_DIR)/5_route.odb: $(STAMP_DIR)/route.sha
	FLOW_OUT_DIR=$(FLOW_DIR) $(call place_and_route,flow/route.tcl,$(FLOW_DIR),$(FLOW_DIR)/5_route.log)
	@cat $(FLOW_DIR)/5_route_summary.txt

$(FLOW_DIR)/6_eco.odb: $(STAMP_DIR)/eco.sha
	FLOW_OUT_DIR=$(FLOW_DIR) $(call place_and_route,flow/eco.tcl,$(FLOW_DIR),$(FLOW_DIR)/6_eco.log)
	@cat $(FLOW_DIR)/6_eco_summary.txt

$(FLOW_DIR)/final.odb: $(STAMP_DIR)/final.sha
	FLOW_OUT_DIR=$(FLOW_DIR) $(call place_and_route,flow/final.tcl,$(FLOW_DIR),$(FLOW_DIR)/final.log)

$(FLOW_DIR)/4_cts.def $(FLOW_DIR)/4_cts.v: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/6_eco.def: $(FLOW_DIR)/6_eco.odb
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/6_eco.odb
final: $(FLOW_DIR)/final.odb

# GDS
$(FLOW_DIR)/final.gds: $(STAMP_DIR)/gds.sha
	sh flow/merge_gds.sh $(FLOW_DIR)/final.def $@ $(FLOW_DIR)/gds

gds: $(FLOW_DIR)/final.gds

# PICTURE OF THE ROUTED LAYOUT
$(ROUTED_PICTURE): $(STAMP_DIR)/routed_picture.sha
	@mkdir -p $(@D)
	FLOW_DEF=$(FLOW_DIR)/final.def FLOW_PICTURE=$@ \
	  $(call open_layout_script,flow/routed_picture.tcl,$(FLOW_DIR)/routed_picture.log)

routed-picture: $(ROUTED_PICTURE)

# OWN CLOCK CHECKS
# The slew check reads sign-off's parasitics where a sign-off run has left them for this layout,
# and otherwise extracts its own in the first mode and reuses them in the second.
CHECK_DIR := $(FLOW_DIR)/checks

check_clock_slew = mkdir -p $(CHECK_DIR) && rm -rf $(CHECK_DIR)/parasitics; \
	spef_dir=$(SIGNOFF_DIR)/parasitics; status=0; \
	if [ ! $$spef_dir/SS.spef -nt $(FLOW_DIR)/final.def ]; then spef_dir=$(CHECK_DIR)/parasitics; fi; \
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SPEF_DIR=$$spef_dir CHECK_OUT=$(CHECK_DIR) \
	    $(call open_layout_script,flow/check_clock_slew.tcl,$(CHECK_DIR)/clock_slew_$$mode.log) || status=1; \
	  grep -h "^CLOCK SLEW" $(CHECK_DIR)/clock_slew_$$mode.log || status=1; \
	done; exit $$status

check_trunk_layers = mkdir -p $(CHECK_DIR) && CHECK_DEF=$(FLOW_DIR)/final.def CHECK_OUT=$(CHECK_DIR) \
	$(call open_layout_script,flow/check_trunk_layers.tcl,$(CHECK_DIR)/trunk_layers.log); \
	status=$$?; grep -h "^TRUNK LAYERS" $(CHECK_DIR)/trunk_layers.log; exit $$status

check-clock-slew: $(FLOW_DIR)/final.odb
	@$(check_clock_slew)

check-trunk-layers: $(FLOW_DIR)/final.odb
	@$(check_trunk_layers)

clock-checks: check-clock-slew check-trunk-layers

# Each check is run on a deliberately wrong copy of the final layout and passes only if the check
# fails. The weak buffers keep the wires, so the parasitics of the slew check on the real layout
# serve. Without them the check extracts the wrong copy itself, and one such extraction wrote a
# SPEF that the timer could not read, so that slew check runs first.
clock-check-tests: check-clock-slew
	@mkdir -p $(CHECK_DIR)/tests
	FLOW_OUT_DIR=$(FLOW_DIR) $(call open_layout_script,tests/cases/clock_faults.tcl,$(CHECK_DIR)/tests/faults.log)
	@grep "^fault:" $(CHECK_DIR)/tests/faults.log
	@if CHECK_DEF=$(CHECK_DIR)/tests/trunk_on_m3.def CHECK_OUT=$(CHECK_DIR)/tests \
	  $(call open_layout_script,flow/check_trunk_layers.tcl,$(CHECK_DIR)/tests/trunk_layers.log); \
	  then echo "trunk layer check accepted a trunk wire on M3"; exit 1; \
	  else grep "^TRUNK LAYERS FAIL" $(CHECK_DIR)/tests/trunk_layers.log; fi
	@mkdir -p $(CHECK_DIR)/tests/mixed
	@if CHECK_DEF=$(CHECK_DIR)/tests/mixed_clock_net.def CHECK_OUT=$(CHECK_DIR)/tests/mixed \
	  $(call open_layout_script,flow/check_trunk_layers.tcl,$(CHECK_DIR)/tests/mixed/trunk_layers.log); \
	  then echo "trunk layer check accepted a flop on the net into a clock gate"; exit 1; \
	  elif ! grep -q "^fault: .*clock gates and [1-9]" $(CHECK_DIR)/tests/mixed/trunk_layers.txt; \
	  then echo "trunk layer check failed, but not on the mixed net"; exit 1; \
	  else grep "^TRUNK LAYERS FAIL" $(CHECK_DIR)/tests/mixed/trunk_layers.log; fi
	@spef_dir=$(SIGNOFF_DIR)/parasitics; \
	  if [ ! $$spef_dir/SS.spef -nt $(FLOW_DIR)/final.def ]; then spef_dir=$(CHECK_DIR)/parasitics; fi; \
	  if CHECK_MODE=func CHECK_DEF=$(CHECK_DIR)/tests/weak_clock_buffer.def CHECK_SPEF_DIR=$$spef_dir \
	    CHECK_OUT=$(CHECK_DIR)/tests \
	    $(call open_layout_script,flow/check_clock_slew.tcl,$(CHECK_DIR)/tests/clock_slew.log); \
	  then echo "clock slew check accepted weak clock buffers"; exit 1; \
	  else grep "^CLOCK SLEW FAIL" $(CHECK_DIR)/tests/clock_slew.log; fi
	@echo "clock-check-tests: every check failed on its wrong input"

# SIGN-OFF
# A whole run takes tens of minutes and most of the machine's memory at this size, so it writes
# to a log. The own checks follow on the parasitics that it leaves, and run whatever its verdict.
# Each level keeps its own log and statuses, so neither grade overwrites the other's verdict.
LEVEL_SIGNOFF := $(LEVEL_DIR)/signoff
SIGNOFF_LOG := $(LEVEL_SIGNOFF)/run.log

signoff-level: $(FLOW_DIR)/final.gds $(ROUTED_PICTURE) $(LEVEL_FILE_LIST)
	@mkdir -p $(LEVEL_SIGNOFF) $(CHECK_DIR)
	-signoff run $(LEVEL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1; echo $$? > $(LEVEL_SIGNOFF)/status
	@tail -5 $(SIGNOFF_LOG)
	-@($(check_clock_slew)); echo $$? > $(CHECK_DIR)/clock_slew_status
	-@($(check_trunk_layers)); echo $$? > $(CHECK_DIR)/trunk_layers_status
	-$(MAKE) --no-print-directory -j 2 own-checks OWN_NETLIST=$(FLOW_DIR)/final.v OWN_DEF=$(FLOW_DIR)/final.def \
	  OWN_SPEF=$(SIGNOFF_DIR)/parasitics/TT.spef > $(LEVEL_SIGNOFF)/own_checks.log 2>&1; echo $$? > $(CHECK_DIR)/own_checks_status
	@tail -12 $(LEVEL_SIGNOFF)/own_checks.log
	-$(MAKE) --no-print-directory views > $(LEVEL_SIGNOFF)/views.log 2>&1; echo $$? > $(LEVEL_SIGNOFF)/views_status
	@tail -3 $(LEVEL_SIGNOFF)/views.log
	@test "$$(cat $(LEVEL_SIGNOFF)/status $(CHECK_DIR)/clock_slew_status $(CHECK_DIR)/trunk_layers_status \
	  $(CHECK_DIR)/own_checks_status $(LEVEL_SIGNOFF)/views_status)" = "$$(printf '0\n0\n0\n0\n0')"

# Both grades, one after the other: a whole run of either takes most of the machine's memory.
signoff:
	@status=0; for level in $(LEVELS); do \
	  echo "== $$level"; $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; exit $$status
