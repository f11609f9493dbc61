VIEWS_FLOW_DIR ?= $(FLOW_DIR)
VIEWS_DIR := $(LEVEL_DIR)/views
VIEWS_DB := $(VIEWS_FLOW_DIR)/final.odb
VIEWS_CORNERS := ss tt ff
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs
VIEWS_TEST_DIR := $(VIEWS_DIR)/tests
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# CELL NAME
# Each grade hands off its block under the level's name, in the files' names and inside them, so
# a chip cannot take one grade's abstract with the other's layout. The databases keep the RTL's
# top name, and the view scripts put the level's name in its place as they write.
export VIEWS_CELL := $(LEVEL)
VIEWS_OTHER_CELL := $(firstword $(filter-out $(LEVEL),$(LEVELS)))
VIEWS_BASE := $(VIEWS_DIR)/$(VIEWS_CELL)

VIEWS_LAYOUT := $(VIEWS_BASE).v $(VIEWS_BASE)_physical.v $(VIEWS_BASE).lef
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef)
VIEWS_TIMING := $(VIEWS_BASE)_func.sdc $(VIEWS_BASE)_shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib)
VIEWS_INPUTS := $(VIEWS_DB) $(GRADE_DIR)/grade.tcl flow/settings.tcl flow/corners.tcl

views_session = VIEWS_OUT=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)

.PHONY: views views-tests views-reference

# LAYOUT VIEWS
$(VIEWS_LAYOUT) &: $(VIEWS_INPUTS) flow/views.tcl flow/views_cell.tcl flow/netlist.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	$(views_session) $(call place_and_route,flow/views.tcl,$(VIEWS_DIR),$(VIEWS_LOG_DIR)/layout.log)

# PARASITICS
# Extracted from the final DEF by the same extractor, rules and via resistances as sign-off's.
$(VIEWS_SPEF) &: $(VIEWS_FLOW_DIR)/final.def flow/extraction.tcl flow/views_extract.tcl flow/views_cell.tcl
	@mkdir -p $(VIEWS_LOG_DIR) $(VIEWS_DIR)/work
	VIEWS_OUT=$(VIEWS_DIR) VIEWS_DEF=$(VIEWS_FLOW_DIR)/final.def \
	  $(call open_layout_script,flow/views_extract.tcl,$(VIEWS_LOG_DIR)/parasitics.log)

$(VIEWS_BASE).gds: $(VIEWS_FLOW_DIR)/final.gds flow/views_gds.py
	@mkdir -p $(@D)
	$(VIEWS_PYTHON) flow/views_gds.py copy $< $@ $(VIEWS_CELL)

# CONSTRAINTS AND TIMING MODELS
# Each mode and each corner runs in a session of its own.
$(VIEWS_BASE)_%.sdc: $(VIEWS_INPUTS) $(CONSTRAINTS) flow/checks.tcl flow/views_timing.tcl flow/views_cell.tcl \
	$(VIEWS_BASE)_ss.spef
	$(views_session) VIEWS_STEP=sdc VIEWS_MODE=$* \
	  $(call place_and_route,flow/views_timing.tcl,$(VIEWS_DIR),$(VIEWS_LOG_DIR)/sdc_$*.log)

$(VIEWS_BASE)_%.lib: $(VIEWS_INPUTS) $(CONSTRAINTS) flow/checks.tcl flow/views_timing.tcl flow/views_cell.tcl \
	flow/views_arcs.py $(VIEWS_BASE)_%.spef
	$(views_session) VIEWS_STEP=model VIEWS_CORNER=$* \
	  $(call place_and_route,flow/views_timing.tcl,$(VIEWS_DIR),$(VIEWS_LOG_DIR)/model_$*.log)
	$(VIEWS_PYTHON) flow/views_arcs.py $@ $(VIEWS_DIR)/work/arcs_$*.txt > $(VIEWS_LOG_DIR)/arcs_$*.log \
	  || (cat $(VIEWS_LOG_DIR)/arcs_$*.log; rm -f $@; exit 1)
	@cat $(VIEWS_LOG_DIR)/arcs_$*.log

# SIGN-OFF REFERENCE
# The readback holds the parasitics and the port slack of the views to sign-off's own run on the
# same layout: a whole run, or views-reference, whichever is newer. It fails where neither holds
# the file or where the file is older than the final DEF. The SPEF totals must agree within 0.5%
# and each port group's slack within 10 ps.
VIEWS_REFERENCE_DIR ?= $(SIGNOFF_DIR).views
VIEWS_SPEF_TOLERANCE := 0.5
VIEWS_SLACK_TOLERANCE := 10

# $(call find_reference,FILE): sets $$reference in the recipe's shell
find_reference = reference=$$(ls -t $(SIGNOFF_DIR)/$(1) $(VIEWS_REFERENCE_DIR)/$(1) 2>/dev/null | head -1); \
	if [ -z "$$reference" ]; then echo "views: no sign-off run of $(LEVEL) holds $(1)"; exit 1; fi; \
	if [ ! "$$reference" -nt $(VIEWS_FLOW_DIR)/final.def ]; then \
	  echo "views: $$reference is older than $(VIEWS_FLOW_DIR)/final.def"; exit 1; fi

views-reference: $(VIEWS_FLOW_DIR)/final.def
	signoff run $(LEVEL_CONFIG) --only slack -j 3 --out $(VIEWS_REFERENCE_DIR)

# READBACK
# Every view is read by the tool that takes it at the top, under the level's cell name, and the
# rule fails on the first one that does not read. The three SPEF files must be copies of one
# extraction. The LEF size, the GDS top cell and the model area are held to the level's die.
# $(call read_back_netlist,VIEWS_OUT,NETLIST,SDC,LOG)
read_back_netlist = VIEWS_OUT=$(1) READBACK_STEP=netlist READBACK_NETLIST=$(2) READBACK_SDC=$(3) \
	$(call place_and_route,flow/views_readback.tcl,$(1),$(4))

$(VIEWS_DIR)/readback/pass: $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_TIMING) $(VIEWS_BASE).gds \
	$(VIEWS_FLOW_DIR)/final.def flow/settings.tcl flow/views_readback.tcl flow/views_gds.py flow/views_outline.tcl \
	flow/views_spef.tcl flow/views_ports.tcl
	@rm -f $@
	@$(call find_reference,parasitics/SS.spef); \
	  for corner in tt ff; do if ! cmp -s $(VIEWS_BASE)_ss.spef $(VIEWS_BASE)_$$corner.spef; then \
	    echo "views: $(VIEWS_CELL)_$$corner.spef is not the one extraction"; exit 1; fi; done; \
	  tclsh flow/views_spef.tcl $(VIEWS_BASE)_ss.spef $$reference $(VIEWS_SPEF_TOLERANCE) $(VIEWS_CELL) \
	    > $(VIEWS_LOG_DIR)/readback_parasitics.log 2>&1 || (cat $(VIEWS_LOG_DIR)/readback_parasitics.log; exit 1)
	VIEWS_OUT=$(VIEWS_DIR) READBACK_STEP=abstract READBACK_DEF=$(VIEWS_FLOW_DIR)/final.def \
	  $(call place_and_route,flow/views_readback.tcl,$(VIEWS_DIR),$(VIEWS_LOG_DIR)/readback_abstract.log)
	$(call read_back_netlist,$(VIEWS_DIR),$(VIEWS_BASE).v,$(VIEWS_BASE)_func.sdc,$(VIEWS_LOG_DIR)/readback_func.log)
	$(call read_back_netlist,$(VIEWS_DIR),$(VIEWS_BASE).v,$(VIEWS_BASE)_shift.sdc,$(VIEWS_LOG_DIR)/readback_shift.log)
	$(call read_back_netlist,$(VIEWS_DIR),$(VIEWS_BASE)_physical.v,,$(VIEWS_LOG_DIR)/readback_physical.log)
	tclsh flow/views_outline.tcl $(VIEWS_DIR) $(VIEWS_PYTHON) "$(VIEWS_CORNERS)" > $(VIEWS_LOG_DIR)/readback_outline.log 2>&1 \
	  || (cat $(VIEWS_LOG_DIR)/readback_outline.log; exit 1)
	@$(call find_reference,timing/func/SS/sta.tsv); folder=$${reference%/timing/func/SS/sta.tsv}; \
	  for corner in $(VIEWS_CORNERS); do \
	    VIEWS_OUT=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_SLACK_TOLERANCE=$(VIEWS_SLACK_TOLERANCE) \
	    VIEWS_SIGNOFF_TIMING=$$folder/timing/func/$$(echo $$corner | tr a-z A-Z)/sta.tsv \
	      $(call place_and_route,flow/views_ports.tcl,$(VIEWS_DIR),$(VIEWS_LOG_DIR)/readback_ports_$$corner.log) || exit 1; \
	  done
	@grep -h "^readback:" $(addprefix $(VIEWS_LOG_DIR)/readback_,abstract.log func.log shift.log physical.log outline.log \
	  parasitics.log)
	@cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ports/ports_$(corner).txt)
	@touch $@

views: $(VIEWS_DIR)/readback/pass

# READBACK ON BROKEN VIEWS
# Each readback runs on a damaged copy of one view and passes only if it fails: a LEF cut off
# midway, a LEF with M5 left unblocked, a LEF that names the block after the other grade, a
# netlist with an unknown cell, an SDC with a port that does not exist, a GDS cut off midway, a
# SPEF with every capacitor 1% high and an SS model with the area that the timer writes.
views-tests: $(VIEWS_DIR)/readback/pass
	@rm -rf $(VIEWS_TEST_DIR) && mkdir -p $(addprefix $(VIEWS_TEST_DIR)/,cut open other netlist area)
	@for case in cut open other; do \
	  for view in $(VIEWS_CELL).v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CELL)_$(corner).lib); do \
	    ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_TEST_DIR)/$$case/$$view; done; done
	@head -c 20000 $(VIEWS_BASE).lef > $(VIEWS_TEST_DIR)/cut/$(VIEWS_CELL).lef
	@sed '/^  OBS/,/^  END/{/LAYER M5 ;/{N;d}}' $(VIEWS_BASE).lef > $(VIEWS_TEST_DIR)/open/$(VIEWS_CELL).lef
	@sed -E 's/^(MACRO|END|  FOREIGN) $(VIEWS_CELL)( |$$)/\1 $(VIEWS_OTHER_CELL)\2/' $(VIEWS_BASE).lef \
	  > $(VIEWS_TEST_DIR)/other/$(VIEWS_CELL).lef
	@sed '0,/^ INVx3_ASAP7_75t_R /s// INVx9_ASAP7_75t_R /' $(VIEWS_BASE).v > $(VIEWS_TEST_DIR)/netlist/$(VIEWS_CELL).v
	@cp $(VIEWS_BASE)_func.sdc $(VIEWS_TEST_DIR)/stray.sdc
	@echo "set_false_path -from [get_ports s_axis_tkeep]" >> $(VIEWS_TEST_DIR)/stray.sdc
	@for case in cut open other; do \
	  if VIEWS_OUT=$(VIEWS_TEST_DIR)/$$case READBACK_STEP=abstract READBACK_DEF=$(VIEWS_FLOW_DIR)/final.def \
	    $(call place_and_route,flow/views_readback.tcl,$(VIEWS_TEST_DIR),$(VIEWS_TEST_DIR)/$$case.log) > /dev/null; \
	  then echo "views-tests: the abstract readback accepted the $$case LEF"; exit 1; \
	  else echo "caught $$case LEF: $$(grep -E '^Error|ERROR' $(VIEWS_TEST_DIR)/$$case.log | tail -1)"; fi; done
	@if $(call read_back_netlist,$(VIEWS_TEST_DIR)/netlist,$(VIEWS_TEST_DIR)/netlist/$(VIEWS_CELL).v,,$(VIEWS_TEST_DIR)/netlist.log) > /dev/null; \
	  then echo "views-tests: the netlist readback accepted an unknown cell"; exit 1; \
	  else echo "caught unknown cell: $$(grep -E '^Error|ERROR' $(VIEWS_TEST_DIR)/netlist.log | tail -1)"; fi
	@if $(call read_back_netlist,$(VIEWS_DIR),$(VIEWS_BASE).v,$(VIEWS_TEST_DIR)/stray.sdc,$(VIEWS_TEST_DIR)/stray.log) > /dev/null; \
	  then echo "views-tests: the SDC readback accepted a port that does not exist"; exit 1; \
	  else echo "caught stray SDC name: $$(grep -E '^Error|ERROR' $(VIEWS_TEST_DIR)/stray.log | tail -1)"; fi
	@head -c 100000 $(VIEWS_BASE).gds > $(VIEWS_TEST_DIR)/cut.gds
	@if $(VIEWS_PYTHON) flow/views_gds.py check $(VIEWS_TEST_DIR)/cut.gds $(VIEWS_CELL) > $(VIEWS_TEST_DIR)/gds.log 2>&1; \
	  then echo "views-tests: the GDS readback accepted a cut GDS"; exit 1; \
	  else echo "caught cut GDS: $$(tail -1 $(VIEWS_TEST_DIR)/gds.log)"; fi
	@awk '/^\*CAP$$/ {scaled = 1; print; next} /^\*RES$$/ {scaled = 0} scaled {$$NF = $$NF * 1.01} {print}' \
	  $(VIEWS_BASE)_ss.spef > $(VIEWS_TEST_DIR)/scaled.spef
	@$(call find_reference,parasitics/SS.spef); \
	  if tclsh flow/views_spef.tcl $(VIEWS_TEST_DIR)/scaled.spef $$reference $(VIEWS_SPEF_TOLERANCE) $(VIEWS_CELL) \
	    > $(VIEWS_TEST_DIR)/spef.log 2>&1; \
	  then echo "views-tests: the parasitics readback accepted capacitors 1% high"; exit 1; \
	  else echo "caught scaled SPEF: $$(tail -1 $(VIEWS_TEST_DIR)/spef.log)"; fi
	@for view in $(VIEWS_CELL).lef $(VIEWS_CELL).gds $(foreach corner,$(filter-out ss,$(VIEWS_CORNERS)),$(VIEWS_CELL)_$(corner).lib); do \
	  ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_TEST_DIR)/area/$$view; done
	@cp $(VIEWS_DIR)/work/model_ss.lib $(VIEWS_TEST_DIR)/area/$(VIEWS_CELL)_ss.lib
	@if tclsh flow/views_outline.tcl $(VIEWS_TEST_DIR)/area $(VIEWS_PYTHON) "$(VIEWS_CORNERS)" > $(VIEWS_TEST_DIR)/area.log 2>&1; \
	  then echo "views-tests: the outline readback accepted the timer's own area"; exit 1; \
	  else echo "caught model area: $$(tail -1 $(VIEWS_TEST_DIR)/area.log)"; fi
	@echo "views-tests: every readback failed on its broken view"
