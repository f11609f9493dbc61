PYTHON ?= python3
VERILATOR ?= verilator
TB_JOBS ?= 4
TB_PERIOD_NS ?= 0.943
TB_SEED ?= 1

TB_DIR ?= build/tb
TB_RUNS := workload basic borders backpressure gaps inframe reset_core reset_in reset_both
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_SOURCES := $(shell cat rtl/files.f 2>/dev/null) $(wildcard tb/models/*.v) tb/keila_dnp_tb.sv
TB_BINARY := $(TB_DIR)/obj/Vkeila_dnp_tb
RUN ?= basic

.PHONY: model cases sim sim-all tb-clean

# MODEL
model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/schedule.py

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# VERILATOR BUILD
$(TB_BINARY): $(TB_SOURCES) rtl/files.f
	@mkdir -p $(TB_DIR)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
	  --top-module keila_dnp_tb -Mdir $(TB_DIR)/obj -f rtl/files.f \
	  $(wildcard tb/models/*.v) $(TB_CELLS) tb/keila_dnp_tb.sv > $(TB_DIR)/build.log 2>&1 \
	  || (tail -40 $(TB_DIR)/build.log; exit 1)

# RUNS
# Every run must end on BENCH PASS; the log keeps the whole transcript.
sim: $(TB_BINARY)
	@$(TB_BINARY) +test=$(RUN) +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$(RUN).log 2>&1; \
	  grep -E "^(ERROR|FIGURE|first beat)" $(TB_DIR)/$(RUN).log | head -20; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(TB_DIR)/$(RUN).log | tail -1); \
	  echo "$(RUN): $${last:-no verdict}"; \
	  test "$$(grep -E '^BENCH ' $(TB_DIR)/$(RUN).log | tail -1)" = "BENCH PASS" \
	    && ! grep -q "BENCH FAIL" $(TB_DIR)/$(RUN).log

sim-all: $(TB_BINARY)
	@status=0; for run in $(TB_RUNS); do \
	  $(MAKE) --no-print-directory -f mk/tb.mk sim RUN=$$run || status=1; \
	done; exit $$status

tb-clean:
	rm -rf $(TB_DIR)
