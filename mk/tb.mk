include mk/level.mk

PYTHON ?= python3
VERILATOR ?= verilator
TB_JOBS ?= 4
TB_PERIOD_NS ?= 0.943
TB_SEED ?= 1

TB_DIR ?= $(LEVEL_DIR)/tb
TB_RUNS := workload basic borders backpressure gaps inframe reset_core reset_in reset_both config_change reset_min
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_BINARY := $(TB_DIR)/obj/Vkeila_dnp_tb
RUN ?= basic

TB_RTL := $(LEVEL_RTL)
TB_SOURCES := $(TB_RTL) $(wildcard tb/models/*.v) tb/keila_dnp_tb.sv

TAPS13_DIR := build/keila_dnp_13taps/tb
TAPS13_RATE_TOLERANCE_PCT := 1

.PHONY: model cases sim sim-all sim-13 sim-all-13 tb-clean

# MODEL
model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/schedule.py
	$(PYTHON) model/check_schedule.py

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# VERILATOR BUILD
$(TB_BINARY): $(TB_SOURCES) $(LEVEL_FILE_LIST)
	@mkdir -p $(TB_DIR)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
	  --top-module keila_dnp_tb -Mdir $(TB_DIR)/obj $(TB_RTL) \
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

# 13-TAP RUNS
# The bench runs at 13 taps, the only simulation of the 4- and 5-cycle periods and the switch
# pause. They run TB_JOBS at a time to stay short enough for CI, and each verdict is printed
# after all have ended. The workload must also read the schedule model's 13-tap rate within
# the tolerance.
TAPS13 := --no-print-directory -f mk/tb.mk LEVEL=keila_dnp_13taps

sim-13:
	@$(MAKE) $(TAPS13) sim RUN=$(RUN)

sim-all-13:
	@$(MAKE) $(TAPS13) $(TAPS13_DIR)/obj/Vkeila_dnp_tb
	@status=0; \
	  printf '%s\n' $(TB_RUNS) | xargs -P $(TB_JOBS) -I {} \
	    sh -c '$(MAKE) $(TAPS13) sim RUN={} > $(TAPS13_DIR)/{}.verdict 2>&1; echo $$? >> $(TAPS13_DIR)/{}.verdict'; \
	  for run in $(TB_RUNS); do \
	    grep -E "^(ERROR|$$run: )" $(TAPS13_DIR)/$$run.verdict || echo "$$run: no verdict"; \
	    if [ "$$(tail -1 $(TAPS13_DIR)/$$run.verdict)" != 0 ]; then \
	      grep -m1 "%Error" $(TAPS13_DIR)/$$run.log; status=1; fi; \
	  done; \
	  model=$$($(PYTHON) model/schedule.py | awk '$$1 == 13 {print $$5}'); \
	  figure=$$(awk '/^FIGURE cycles_per_kilopixel / {print $$3}' $(TAPS13_DIR)/workload.log 2>/dev/null); \
	  if awk -v figure="$$figure" -v model="$$model" -v tolerance=$(TAPS13_RATE_TOLERANCE_PCT) \
	    'BEGIN {exit !(figure > 0 && model > 0 && 100 * (figure - model) <= tolerance * model \
	      && 100 * (model - figure) <= tolerance * model)}'; then \
	    echo "rate at 13 taps: $$figure cycles per kilopixel, model $$model"; \
	  else \
	    echo "rate at 13 taps: $${figure:-none} cycles per kilopixel, model $${model:-none}," \
	      "more than $(TAPS13_RATE_TOLERANCE_PCT)% apart"; status=1; \
	  fi; \
	  if [ $$status -eq 0 ]; then echo "13 TAPS PASS"; else echo "13 TAPS FAIL"; fi; exit $$status

tb-clean:
	rm -rf $(TB_DIR)
