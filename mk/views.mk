VIEWS_FLOW_DIR ?= $(FLOW_DIR)
VIEWS_DIR := build/views
VIEWS_DB := $(VIEWS_FLOW_DIR)/final.odb
VIEWS_CORNERS := ss tt ff
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs

VIEWS_LAYOUT := $(VIEWS_DIR)/keila_dnp.v $(VIEWS_DIR)/keila_dnp_physical.v $(VIEWS_DIR)/keila_dnp.lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/keila_dnp_$(corner).spef)
VIEWS_TIMING := $(VIEWS_DIR)/keila_dnp_func.sdc $(VIEWS_DIR)/keila_dnp_shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/keila_dnp_$(corner).lib)
VIEWS_INPUTS := $(VIEWS_DB) $(GRADE_DIR)/grade.tcl flow/settings.tcl flow/corners.tcl

views_session = VIEWS_OUT=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)

.PHONY: views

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

views: $(VIEWS_LAYOUT) $(VIEWS_TIMING) $(VIEWS_DIR)/keila_dnp.gds
