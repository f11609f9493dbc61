VIEWS_FLOW_DIR ?= $(FLOW_DIR)
VIEWS_DIR := $(LEVEL_DIR)/views
VIEWS_DB := $(VIEWS_FLOW_DIR)/final.odb
VIEWS_CORNERS := ss tt ff
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs
VIEWS_TEST_DIR := $(VIEWS_DIR)/tests
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEWS_LAYOUT := $(VIEWS_DIR)/keila_dnp.v $(VIEWS_DIR)/keila_dnp_physical.v $(VIEWS_DIR)/keila_dnp.lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/keila_dnp_$(corner).spef)
VIEWS_TIMING := $(VIEWS_DIR)/keila_dnp_func.sdc $(VIEWS_DIR)/keila_dnp_shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/keila_dnp_$(corner).lib)
VIEWS_INPUTS := $(VIEWS_DB) $(GRADE_DIR)/grade.tcl flow/settings.tcl flow/corners.tcl

views_session = VIEWS_OUT=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)

.PHONY: views views-tests

# LAYOUT VIEWS
$(VIEWS_LAYOUT) &: $(VIEWS_INPUTS) flow/extraction.tcl flow/views.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	$(views_session) $(call place_and_route,flow/views.tcl,$(VIEWS_DIR),$(VIEWS_LOG_DIR)/layout.log)

$(VIEWS_DIR)/keila_dnp.gds: $(VIEWS_FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS AND TIMING MODELS
# Each mode and each corner runs in a session of its own.
$(VIEWS_DIR)/keila_dnp_%.sdc: $(VIEWS_INPUTS) $(CONSTRAINTS) flow/checks.tcl flow/views_timing.tcl \
	$(VIEWS_DIR)/keila_dnp_ss.spef
	$(views_session) VIEWS_STEP=sdc VIEWS_MODE=$* \
	  $(call place_and_route,flow/views_timing.tcl,$(VIEWS_DIR),$(VIEWS_LOG_DIR)/sdc_$*.log)

$(VIEWS_DIR)/keila_dnp_%.lib: $(VIEWS_INPUTS) $(CONSTRAINTS) flow/checks.tcl flow/views_timing.tcl \
	$(VIEWS_DIR)/keila_dnp_%.spef
	$(views_session) VIEWS_STEP=model VIEWS_CORNER=$* \
	  $(call place_and_route,flow/views_timing.tcl,$(VIEWS_DIR),$(VIEWS_LOG_DIR)/model_$*.log)

# READBACK
# Every view is read by the tool that takes it at the top, and the rule fails on the first one
# that does not read.
# $(call read_back_netlist,VIEWS_OUT,NETLIST,SDC,LOG)
read_back_netlist = VIEWS_OUT=$(1) READBACK_STEP=netlist READBACK_NETLIST=$(2) READBACK_SDC=$(3) \
	$(call place_and_route,flow/views_readback.tcl,$(1),$(4))

$(VIEWS_DIR)/readback/pass: $(VIEWS_LAYOUT) $(VIEWS_TIMING) $(VIEWS_DIR)/keila_dnp.gds $(VIEWS_FLOW_DIR)/final.def \
	flow/views_readback.tcl flow/views_gds.py
	@rm -f $@
	VIEWS_OUT=$(VIEWS_DIR) READBACK_STEP=abstract READBACK_DEF=$(VIEWS_FLOW_DIR)/final.def \
	  $(call place_and_route,flow/views_readback.tcl,$(VIEWS_DIR),$(VIEWS_LOG_DIR)/readback_abstract.log)
	$(call read_back_netlist,$(VIEWS_DIR),$(VIEWS_DIR)/keila_dnp.v,$(VIEWS_DIR)/keila_dnp_func.sdc,$(VIEWS_LOG_DIR)/readback_func.log)
	$(call read_back_netlist,$(VIEWS_DIR),$(VIEWS_DIR)/keila_dnp.v,$(VIEWS_DIR)/keila_dnp_shift.sdc,$(VIEWS_LOG_DIR)/readback_shift.log)
	$(call read_back_netlist,$(VIEWS_DIR),$(VIEWS_DIR)/keila_dnp_physical.v,,$(VIEWS_LOG_DIR)/readback_physical.log)
	$(VIEWS_PYTHON) flow/views_gds.py $(VIEWS_DIR)/keila_dnp.gds > $(VIEWS_LOG_DIR)/readback_gds.log 2>&1 \
	  || (tail -5 $(VIEWS_LOG_DIR)/readback_gds.log; exit 1)
	@grep -h "^readback:" $(addprefix $(VIEWS_LOG_DIR)/readback_,abstract.log func.log shift.log physical.log gds.log)
	@touch $@

views: $(VIEWS_DIR)/readback/pass

# READBACK ON BROKEN VIEWS
# Each readback runs on a damaged copy of one view and passes only if it fails: a LEF cut off
# midway, a LEF with M5 left unblocked, a netlist with an unknown cell, an SDC with a port that
# does not exist and a GDS cut off midway.
views-tests: $(VIEWS_DIR)/readback/pass
	@rm -rf $(VIEWS_TEST_DIR) && mkdir -p $(VIEWS_TEST_DIR)/cut $(VIEWS_TEST_DIR)/open $(VIEWS_TEST_DIR)/netlist
	@for case in cut open; do \
	  for view in keila_dnp.v $(foreach corner,$(VIEWS_CORNERS),keila_dnp_$(corner).lib); do \
	    ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_TEST_DIR)/$$case/$$view; done; done
	@head -c 20000 $(VIEWS_DIR)/keila_dnp.lef > $(VIEWS_TEST_DIR)/cut/keila_dnp.lef
	@sed '/^  OBS/,/^  END/{/LAYER M5 ;/{N;d}}' $(VIEWS_DIR)/keila_dnp.lef > $(VIEWS_TEST_DIR)/open/keila_dnp.lef
	@sed '0,/^ INVx3_ASAP7_75t_R /s// INVx9_ASAP7_75t_R /' $(VIEWS_DIR)/keila_dnp.v > $(VIEWS_TEST_DIR)/netlist/keila_dnp.v
	@cp $(VIEWS_DIR)/keila_dnp_func.sdc $(VIEWS_TEST_DIR)/stray.sdc
	@echo "set_false_path -from [get_ports s_axis_tkeep]" >> $(VIEWS_TEST_DIR)/stray.sdc
	@for case in cut open; do \
	  if VIEWS_OUT=$(VIEWS_TEST_DIR)/$$case READBACK_STEP=abstract READBACK_DEF=$(VIEWS_FLOW_DIR)/final.def \
	    $(call place_and_route,flow/views_readback.tcl,$(VIEWS_TEST_DIR),$(VIEWS_TEST_DIR)/$$case.log) > /dev/null; \
	  then echo "views-tests: the abstract readback accepted the $$case LEF"; exit 1; \
	  else echo "caught $$case LEF: $$(grep -E '^Error|ERROR' $(VIEWS_TEST_DIR)/$$case.log | tail -1)"; fi; done
	@if $(call read_back_netlist,$(VIEWS_TEST_DIR)/netlist,$(VIEWS_TEST_DIR)/netlist/keila_dnp.v,,$(VIEWS_TEST_DIR)/netlist.log) > /dev/null; \
	  then echo "views-tests: the netlist readback accepted an unknown cell"; exit 1; \
	  else echo "caught unknown cell: $$(grep -E '^Error|ERROR' $(VIEWS_TEST_DIR)/netlist.log | tail -1)"; fi
	@if $(call read_back_netlist,$(VIEWS_DIR),$(VIEWS_DIR)/keila_dnp.v,$(VIEWS_TEST_DIR)/stray.sdc,$(VIEWS_TEST_DIR)/stray.log) > /dev/null; \
	  then echo "views-tests: the SDC readback accepted a port that does not exist"; exit 1; \
	  else echo "caught stray SDC name: $$(grep -E '^Error|ERROR' $(VIEWS_TEST_DIR)/stray.log | tail -1)"; fi
	@head -c 100000 $(VIEWS_DIR)/keila_dnp.gds > $(VIEWS_TEST_DIR)/cut.gds
	@if $(VIEWS_PYTHON) flow/views_gds.py $(VIEWS_TEST_DIR)/cut.gds > $(VIEWS_TEST_DIR)/gds.log 2>&1; \
	  then echo "views-tests: the GDS readback accepted a cut GDS"; exit 1; \
	  else echo "caught cut GDS: $$(tail -1 $(VIEWS_TEST_DIR)/gds.log)"; fi
	@echo "views-tests: every readback failed on its broken view"
