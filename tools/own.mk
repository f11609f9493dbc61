ifndef OWN_TOOLS_MK
OWN_TOOLS_MK := 1

# GATE-LEVEL SIMULATION
# Poppy runs the netlist in four states from X, without specify blocks. Its exit is 1 on
# $error, and the caller also checks the testbench's own verdict line.
OWN_SIM_TOOL ?= poppy
OWN_SIM_THREADS ?= 4

# $(call simulate_netlist,FILES,TOP,LOG,PLUSARGS)
simulate_netlist = $(OWN_SIM_TOOL) sim $(1) --top $(2) -nospecify --timescale 1ns/1ps \
	--threads $(OWN_SIM_THREADS) $(4) > $(3) 2>&1

# $(call simulate_rtl,ROOT,TOP,LOG,PLUSARGS)
# Runs in ROOT, which holds rtl/, tb/ and tests/cases/, with the kit's sequential models for the
# cells that the RTL instantiates. Assertions are dropped because several fire on the X state
# before the first reset; the testbench's own verdict still decides.
simulate_rtl = (cd $(1) && $(OWN_SIM_TOOL) sim -f $(OWN_FILE_LIST) tb/models/*.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/keila_dnp_tb.sv \
	--top $(2) --timescale 1ns/1ps --no-assert --threads $(OWN_SIM_THREADS) $(4)) > $(3) 2>&1

# $(call simulate_netlist_bench,ROOT,FILES,LOG,PLUSARGS)
# Runs the top-level testbench of ROOT on a netlist. FILES are the cell models and the netlist,
# by absolute path since the run starts in ROOT.
simulate_netlist_bench = (cd $(1) && $(OWN_SIM_TOOL) sim $(2) tb/models/*.v tb/keila_dnp_tb.sv \
	--top keila_dnp_tb -nospecify --timescale 1ns/1ps --threads $(OWN_SIM_THREADS) $(4)) > $(3) 2>&1

# $(call activity_options,SAIF,FROM_PS,TO_PS)
# The activity file is SAIF of the instance dut from FROM_PS on, unpacked arrays included. TO_PS,
# where given, ends the run. On the routed netlist --activity slows the whole run, not only the
# window after --activity-from: about 3 s per simulated microsecond on four threads against 0.1 s
# without it (178 s to 63 us with a 3 us window, 434 s to 148 us with a 5 us one).
activity_options = --activity $(1) --activity-scope keila_dnp_tb.dut --activity-from $(2) +vcd_arrays \
	$(if $(3),-timeout $(3))

# LAYOUT REPORTS
# Power and clock reports read the placed or routed DEF with OpenROAD commands.
OWN_LAYOUT_TOOL ?= laypnr

# $(call layout_report,SCRIPT,LOG)
layout_report = $(OWN_LAYOUT_TOOL) -threads 1 -exit $(1) > $(2) 2>&1 || (grep -E "^Error|ERROR" $(2) | tail -20; exit 1)

endif
