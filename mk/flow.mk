include mk/level.mk
include tools/tools.mk

GRADE_DIR := build/grade
GRADE_STAMP_DIR := build/stamps
SYNTH_DIR := $(LEVEL_DIR)/synth
FLOW_DIR := $(LEVEL_DIR)/flow
EQUIV_DIR := $(LEVEL_DIR)/equiv
STAMP_DIR := $(LEVEL_DIR)/stamps
FLOW_FILE_LIST := $(LEVEL_FILE_LIST)
PLACED_PICTURE := doc/images/placed$(LEVEL_PICTURE_SUFFIX).png

FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/scan.tcl flow/netlist.tcl
CONSTRAINTS := constraints/keila_dnp.sdc

.PHONY: grade synth floorplan place picture equivalence early check-floorplan flow-tests FORCE_STAMP
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change, and each stage depends on its
# stamp, so stages rebuild on a change of content and never on a date alone.
STAMP_grade := flow/grade.tcl flow/grade_targets.tcl $(FLOW_HOME)/platforms/asap7/config.mk
STAMP_synth := $(FLOW_FILE_LIST) $(LEVEL_RTL) tools/synth.tcl \
	$(CONSTRAINTS) $(GRADE_DIR)/grade.tcl flow/cell_count.tcl
STAMP_floorplan := $(SYNTH_DIR)/keila_dnp.v $(FLOW_SCRIPTS) flow/floorplan.tcl flow/power_grid.tcl \
	flow/clock.tcl flow/clock_nets.tcl $(CONSTRAINTS) $(GRADE_DIR)/grade.tcl
STAMP_place := $(FLOW_DIR)/2_floorplan.odb $(FLOW_SCRIPTS) flow/place.tcl flow/clock.tcl flow/clock_nets.tcl \
	flow/unit_timing.tcl \
	$(CONSTRAINTS)
STAMP_picture := $(FLOW_DIR)/3_place.def flow/picture.tcl
STAMP_equivalence := $(FLOW_DIR)/3_place.v $(FLOW_FILE_LIST) $(LEVEL_RTL) \
	$(SYNTH_DIR)/keila_dnp.v tools/tools.mk tools/drop_port.tcl tools/merge_gate_copies.tcl tools/equiv_job.tcl

$(GRADE_STAMP_DIR)/grade.sha: $(STAMP_grade)
$(foreach stage,synth floorplan place picture equivalence,$(eval $(STAMP_DIR)/$(stage).sha: $(STAMP_$(stage))))

# The scratch file carries the shell's process number, because both levels check the shared grade
# stamp when they run side by side.
write_stamp = mkdir -p $(@D) && sha256sum $(STAMP_$(1)) > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(GRADE_STAMP_DIR)/grade.sha: FORCE_STAMP
	@$(call write_stamp,grade)

$(STAMP_DIR)/%.sha: FORCE_STAMP
	@$(call write_stamp,$*)

# GRADE
# Both levels share the grade.
$(GRADE_DIR)/grade.tcl: $(GRADE_STAMP_DIR)/grade.sha
	tclsh flow/grade.tcl flow/grade_targets.tcl $(GRADE_DIR)

grade: $(GRADE_DIR)/grade.tcl

# SYNTHESIS
$(SYNTH_DIR)/keila_dnp.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(FLOW_FILE_LIST),$(SYNTH_DIR))
	tclsh flow/cell_count.tcl $@ $(SYNTH_DIR)/cells_by_unit.txt

synth: $(SYNTH_DIR)/keila_dnp.v

# FLOORPLAN AND PLACEMENT
$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(FLOW_DIR)
	FLOW_OUT_DIR=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_DIR)/keila_dnp.v \
	  $(call place_and_route,flow/floorplan.tcl,$(FLOW_DIR),$(FLOW_DIR)/2_floorplan.log)

$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	FLOW_OUT_DIR=$(FLOW_DIR) $(call place_and_route,flow/place.tcl,$(FLOW_DIR),$(FLOW_DIR)/3_place.log)
	@cat $(FLOW_DIR)/3_place_wns.txt
	tclsh flow/cell_count.tcl $(FLOW_DIR)/3_place.v $(FLOW_DIR)/3_place_cells.txt

$(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/2_floorplan.v: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

# PICTURE
$(PLACED_PICTURE): $(STAMP_DIR)/picture.sha
	@mkdir -p $(@D)
	FLOW_DEF=$(FLOW_DIR)/3_place.def FLOW_PICTURE=$@ \
	  $(call open_layout_script,flow/picture.tcl,$(FLOW_DIR)/picture.log)

picture: $(PLACED_PICTURE)

# EQUIVALENCE OF THE PLACED NETLIST
$(EQUIV_DIR)/pass: $(STAMP_DIR)/equivalence.sha
	$(call prove_equivalent,$(FLOW_FILE_LIST),$(FLOW_DIR)/3_place.v,$(SYNTH_DIR)/stages,$(EQUIV_DIR))
	@touch $@

equivalence: $(EQUIV_DIR)/pass

# CHECKS
early: $(FLOW_DIR)/3_place.odb
	signoff run $(LEVEL_CONFIG) --early $(FLOW_DIR)/3_place.def

check-floorplan: $(FLOW_DIR)/3_place.odb
	FLOW_DEF=$(FLOW_DIR)/3_place.def FLOW_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def \
	  $(call open_layout_script,flow/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)
	@tail -3 $(FLOW_DIR)/check_floorplan.log

# Worst paths of the tile ring's groups at placement and global routing (13-tap grade)
ring-paths: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/5_route.odb
	@for stage in 3_place 5_route; do \
	  FLOW_OUT_DIR=$(FLOW_DIR) RING_DB=$(FLOW_DIR)/$$stage.odb RING_OUT=$(FLOW_DIR)/$${stage}_ring_paths.txt \
	    $(call place_and_route,flow/ring_paths.tcl,$(FLOW_DIR),$(FLOW_DIR)/$${stage}_ring_paths.log) || exit 1; \
	  echo "$$stage:"; cat $(FLOW_DIR)/$${stage}_ring_paths.txt; \
	done

# Each of these runs a check on a deliberately wrong input and passes only if the check fails.
flow-tests: $(FLOW_DIR)/3_place.odb
	FLOW_OUT_DIR=$(FLOW_DIR) $(call place_and_route,tests/cases/flow_faults.tcl,$(FLOW_DIR),$(FLOW_DIR)/flow_faults.log)
	@grep -E "^caught|^FLOW FAULTS" $(FLOW_DIR)/flow_faults.log
	@if tclsh flow/grade.tcl tests/cases/grade_loose.tcl $(GRADE_DIR)/loose > $(GRADE_DIR)/loose.log 2>&1; \
	  then echo "grade accepted a loosened grade"; exit 1; \
	  else grep "GRADE ERROR" $(GRADE_DIR)/loose.log; fi
	@if FLOW_DEF=$(FLOW_DIR)/3_place.def FLOW_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def \
	  FLOW_SETTINGS_CASE=tests/cases/floorplan_wrong_settings.tcl \
	  $(call open_layout_script,flow/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan_wrong.log); \
	  then echo "check-floorplan accepted wrong settings"; exit 1; \
	  else grep "FLOORPLAN FAIL" $(FLOW_DIR)/check_floorplan_wrong.log; fi
	@if FLOW_DEF=$(FLOW_DIR)/gate_moved.def FLOW_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def \
	  $(call open_layout_script,flow/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan_gate.log); \
	  then echo "check-floorplan accepted a clock gate away from its place"; exit 1; \
	  elif ! grep -qE "^fault: (bank|root) gate .* lies" $(FLOW_DIR)/check_floorplan_gate.log; \
	  then echo "check-floorplan failed, but not on the moved clock gate"; exit 1; \
	  else grep -E "^fault: (bank|root) gate" $(FLOW_DIR)/check_floorplan_gate.log; fi
	@if FLOW_DEF=$(FLOW_DIR)/normals_flop_moved.def FLOW_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def \
	  $(call open_layout_script,flow/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan_region.log); \
	  then echo "check-floorplan accepted a normals flop beside another gate of its stage"; exit 1; \
	  elif ! grep -qE "^fault: [0-9]+ flops of normals stage .* which has a gate" $(FLOW_DIR)/check_floorplan_region.log; \
	  then echo "check-floorplan failed, but not on the moved normals flop"; exit 1; \
	  else grep -E "^fault: [0-9]+ flops of normals stage" $(FLOW_DIR)/check_floorplan_region.log; fi
	@if FLOW_DEF=$(FLOW_DIR)/latch_wrong.def FLOW_FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def \
	  $(call open_layout_script,flow/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan_latch.log); \
	  then echo "check-floorplan accepted a chain hop with the wrong lockup latches"; exit 1; \
	  elif ! grep -qE "^fault: chain [0-9]+ passes from .* through [0-9]+ lockup latches, not" $(FLOW_DIR)/check_floorplan_latch.log; \
	  then echo "check-floorplan failed, but not on the planted chain hop"; exit 1; \
	  else grep -E "^fault: chain [0-9]+ passes" $(FLOW_DIR)/check_floorplan_latch.log; fi
	@mkdir -p $(EQUIV_DIR)/tests
	@sed -E '0,/(_region_[0-9]+_[0-9]+_gate +\(\.ENA\()[^)]*\)/s//\1scan_en)/' $(FLOW_DIR)/3_place.v \
	  > $(EQUIV_DIR)/tests/copy_enable.v
	@if tclsh tools/merge_gate_copies.tcl $(EQUIV_DIR)/tests/copy_enable.v $(EQUIV_DIR)/tests/merged.v \
	  > $(EQUIV_DIR)/tests/merge.log 2>&1; then echo "gate copy fold accepted a copy on another enable"; exit 1; \
	  else cat $(EQUIV_DIR)/tests/merge.log; fi
	@echo "flow-tests: every check failed on its wrong input"
