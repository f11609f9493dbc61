ifndef TOOLS_MK
TOOLS_MK := 1

# TOOL COMMANDS
# mk/flow.mk calls these by role; the scripts they run live in flow/ and tools/.
FLOW_THREADS ?= 8
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
PICTURE_TOOL ?= openroad

# $(call synthesize,FILE_LIST,OUT_DIR)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(FLOW_THREADS) > $(2)/synth.log 2>&1 \
	|| (grep -E "ERROR|Error" $(2)/synth.log | head -20; exit 1)

# $(call place_and_route,STAGE_SCRIPT,OUT_DIR,LOG)
place_and_route = $(PNR_TOOL) -threads $(FLOW_THREADS) -exit $(1) > $(3) 2>&1 \
	|| (grep -E "^Error|ERROR" $(3) | tail -20; exit 1)

# $(call open_layout_script,SCRIPT,LOG)
open_layout_script = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -exit $(1) > $(2) 2>&1 \
	|| (tail -20 $(2); exit 1)

# EQUIVALENCE
# The reference is the RTL with the scan outputs removed, the candidate a copy of the placed
# netlist without them and with the normals gate copies folded into their stage gates, and
# scan_en is held at 0. With two clocks the glitch and crossing
# guards are off, so those stay with the crossing check.
EQUIV_LIBS = $(foreach flavour,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_*.lib*)) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQUIV_LIBS_USED = $(filter-out %FAKE.lib,$(EQUIV_LIBS))

# The job treats every x of the reference as a free choice, so an undriven net or a z in the RTL
# would pass unseen. The rule stops on those findings before the proof starts.
# $(call prove_equivalent,FILE_LIST,NETLIST,STAGES_DIR,OUT_DIR)
define prove_equivalent
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH_TOOL) ref --top keila_dnp -I $(dir $(1)) $(foreach lib,$(EQUIV_LIBS_USED),--lib $(lib)) \
	  --remove-port scan_out --threads $(FLOW_THREADS) -o $(4)/in/ref.v \
	  --findings $(4)/in/findings.txt $(shell cat $(1)) > $(4)/ref.log 2>&1 || (tail -20 $(4)/ref.log; exit 1)
	@if grep -E "^(undriven|z) " $(4)/in/findings.txt; then \
	  echo "equivalence: the reference has undriven nets or z"; exit 1; fi
	tclsh tools/drop_port.tcl $(2) scan_out $(4)/in/net_ports.v
	tclsh tools/merge_gate_copies.tcl $(4)/in/net_ports.v $(4)/in/net.v
	cp -r $(3) $(4)/in/stages
	tclsh tools/equiv_job.tcl $(4)/job.yaml $(FLOW_THREADS) $(EQUIV_LIBS_USED)
	cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -v "search is at work" eqcheck.log | tail -3; exit $$status
endef

# The equivalence proof under the checker's own name.
.PHONY: eqcheck
eqcheck: equivalence

endif

