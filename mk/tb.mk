include mk/level.mk

PYTHON ?= python3
VERILATOR ?= verilator
TB_JOBS ?= 4
TB_PERIOD_NS ?= 0.943
TB_SEED ?= 1
TIME ?= /usr/bin/time

TB_DIR ?= $(LEVEL_DIR)/tb
TB_RUNS := workload basic borders backpressure gaps inframe reset_core reset_in reset_both config_change reset_min \
  reset_config
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_BINARY := $(TB_DIR)/obj/Vkeila_dnp_tb
RUN ?= basic

TB_RTL := $(LEVEL_RTL)
TB_SOURCES := $(TB_RTL) $(wildcard tb/models/*.v) tb/keila_dnp_tb.sv

TAPS13_DIR := build/keila_dnp_13taps/tb
TAPS13_RATE_TOLERANCE_PCT := 1

.PHONY: model cases sim sim-all sim-13 sim-all-13 sim-ring ring-runs ring-probes bank-quiet \
  bank-quiet-level bank-quiet-probes reset-tready reset-tready-level reset-tready-probes tb-clean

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

# PARTIAL TILE RUNS
# The ring cases end frames on partial tiles at every level and run at both tap counts,
# TB_JOBS at a time, with the RTL assertions compiled in. ring-runs takes the benches from
# RING_BENCH_9 and RING_BENCH_13 as they are, so a release's build can be run on them too. A
# run passes on BENCH PASS with no simulator error, and the table gives cycles and wall times.
RING_CASES = $(patsubst tests/cases/%_l0.hex,%,$(wildcard tests/cases/ring/*_l0.hex))
RING_DIR ?= build/ring
RING_BENCH_9 ?= build/keila_dnp/tb/obj/Vkeila_dnp_tb
RING_BENCH_13 ?= $(TAPS13_DIR)/obj/Vkeila_dnp_tb

sim-ring:
	@$(MAKE) --no-print-directory -f mk/tb.mk LEVEL=keila_dnp $(RING_BENCH_9)
	@$(MAKE) $(TAPS13) $(RING_BENCH_13)
	@$(MAKE) --no-print-directory -f mk/tb.mk ring-runs

ring-runs:
	@test -x $(RING_BENCH_9) -a -x $(RING_BENCH_13) || { echo "ring: bench not built"; exit 1; }
	@rm -rf $(RING_DIR); mkdir -p $(RING_DIR)/9/ring $(RING_DIR)/13/ring
	@for run in $(RING_CASES); do echo "9 $(RING_BENCH_9) $$run"; echo "13 $(RING_BENCH_13) $$run"; done \
	  | xargs -P $(TB_JOBS) -n 3 sh -c '$(TIME) -f %e -o $(RING_DIR)/$$0/$$2.time \
	      $$1 +test=$$2 +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $(RING_DIR)/$$0/$$2.log 2>&1; true'
	@status=0; printf '%-20s %5s %-11s %9s %9s\n' run taps verdict cycles "wall (s)" > $(RING_DIR)/table.txt; \
	  for run in $(RING_CASES); do for taps in 9 13; do \
	    log=$(RING_DIR)/$$taps/$$run.log; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    cycles=$$(awk '/^FIGURE cycles / {print $$3}' $$log); \
	    seconds=$$(tail -1 $(RING_DIR)/$$taps/$$run.time); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e "%Error" -e "BENCH FAIL" $$log; then result=pass; \
	    else result=FAIL; status=1; fi; \
	    printf '%-20s %5s %-11s %9s %9s\n' $$run $$taps $$result "$${cycles:--}" "$${seconds:--}" \
	      >> $(RING_DIR)/table.txt; \
	    if [ $$result = FAIL ]; then \
	      echo "$$taps taps $$run: $${verdict:-no verdict}"; grep -m3 -E "^(ERROR|%Error)" $$log; fi; \
	  done; done; \
	  cat $(RING_DIR)/table.txt; \
	  if [ $$status -eq 0 ]; then echo "RING PASS"; else echo "RING FAIL"; fi; exit $$status

# RING ASSERTIONS
# Each planted fault of the 13-tap tile ring must make an assertion fail in a bench run.
ring-probes:
	@$(MAKE) $(TAPS13) $(TAPS13_DIR)/obj/Vkeila_dnp_tb
	$(PYTHON) scripts/fault_probes.py --probes tests/cases/ring_probes.json \
	  --file-list build/keila_dnp_13taps/rtl/files.f --out $(TAPS13_DIR)/probes --verilator $(VERILATOR) \
	  $(wildcard tb/models/*.v) $(TB_CELLS) tb/keila_dnp_tb.sv

# BANK CLOCK GATES
# The bench is built again with the bank quiet check bound into the design, and every run of
# the sign-off bench must pass with it at both tap counts. The check reaches inside the design,
# which the sign-off bench may not, so it runs here. Each planted fault holds one gate open and
# must fail the check's rule for that gate in basic. The probes build two benches at a time.
QUIET_CHECK := tests/bench/bank_quiet.sv
QUIET_DIR := $(LEVEL_DIR)/quiet
QUIET_BINARY := $(QUIET_DIR)/obj/Vkeila_dnp_tb
QUIET_PROBE_JOBS ?= 2

$(QUIET_BINARY): $(TB_SOURCES) $(QUIET_CHECK) $(LEVEL_FILE_LIST)
	@mkdir -p $(QUIET_DIR)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
	  --top-module keila_dnp_tb -Mdir $(QUIET_DIR)/obj $(TB_RTL) \
	  $(wildcard tb/models/*.v) $(TB_CELLS) tb/keila_dnp_tb.sv $(QUIET_CHECK) > $(QUIET_DIR)/build.log 2>&1 \
	  || (tail -40 $(QUIET_DIR)/build.log; exit 1)

bank-quiet-level: $(QUIET_BINARY)
	@printf '%s\n' $(TB_RUNS) | xargs -P $(TB_JOBS) -I {} sh -c \
	  '$(QUIET_BINARY) +test={} +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $(QUIET_DIR)/{}.log 2>&1; true'
	@status=0; for run in $(TB_RUNS); do \
	  log=$(QUIET_DIR)/$$run.log; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
	    && ! grep -q -e "%Error" -e "BENCH FAIL" $$log; then echo "$(LEVEL) $$run: pass"; \
	  else echo "$(LEVEL) $$run: FAIL"; grep -m3 -E "^(ERROR|.*%Error)" $$log; status=1; fi; \
	done; exit $$status

bank-quiet:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory -f mk/tb.mk LEVEL=$$level bank-quiet-level || status=1; \
	done; if [ $$status -eq 0 ]; then echo "BANK QUIET PASS"; else echo "BANK QUIET FAIL"; fi; exit $$status

bank-quiet-probes:
	@$(MAKE) $(TAPS13) level-rtl
	$(PYTHON) scripts/fault_probes.py --probes tests/cases/bank_quiet_probes.json \
	  --file-list build/keila_dnp_13taps/rtl/files.f --out $(TAPS13_DIR)/quiet_probes \
	  --verilator $(VERILATOR) --jobs $(QUIET_PROBE_JOBS) \
	  $(wildcard tb/models/*.v) $(TB_CELLS) tb/keila_dnp_tb.sv $(QUIET_CHECK) --tests basic

# CORE RESET ALONE
# rst_core_n is asserted alone at twelve phases of clk_in with beats always offered, and no beat
# may be taken while it is low.
RESET_TREADY_BENCH := tests/bench/reset_tready_tb.sv
RESET_TREADY_DIR := $(LEVEL_DIR)/reset_tready
RESET_TREADY_BINARY := $(RESET_TREADY_DIR)/obj/Vreset_tready_tb

$(RESET_TREADY_BINARY): $(TB_RTL) $(wildcard tb/models/*.v) $(RESET_TREADY_BENCH) $(LEVEL_FILE_LIST)
	@mkdir -p $(RESET_TREADY_DIR)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
	  --top-module reset_tready_tb -Mdir $(RESET_TREADY_DIR)/obj $(TB_RTL) \
	  $(wildcard tb/models/*.v) $(TB_CELLS) $(RESET_TREADY_BENCH) > $(RESET_TREADY_DIR)/build.log 2>&1 \
	  || (tail -40 $(RESET_TREADY_DIR)/build.log; exit 1)

reset-tready-level: $(RESET_TREADY_BINARY)
	@log=$(RESET_TREADY_DIR)/run.log; \
	  $(RESET_TREADY_BINARY) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  grep -m8 -E "^(ERROR|%Error)" $$log; grep -E "^(phase|FIGURE)" $$log; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "$(LEVEL) reset_tready: $${verdict:-no verdict}"; \
	  test "$$verdict" = "BENCH PASS" && ! grep -q -e "%Error" -e "BENCH FAIL" $$log

reset-tready:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory -f mk/tb.mk LEVEL=$$level reset-tready-level || status=1; \
	done; if [ $$status -eq 0 ]; then echo "RESET TREADY PASS"; else echo "RESET TREADY FAIL"; fi; exit $$status

# Each planted fault must fail the bench on its own check at 9 taps.
reset-tready-probes: $(LEVEL_FILE_LIST)
	$(PYTHON) scripts/fault_probes.py --probes tests/cases/reset_tready_probes.json \
	  --file-list $(LEVEL_FILE_LIST) --out $(RESET_TREADY_DIR)/probes --verilator $(VERILATOR) \
	  --jobs $(QUIET_PROBE_JOBS) --top reset_tready_tb \
	  $(wildcard tb/models/*.v) $(TB_CELLS) $(RESET_TREADY_BENCH) --tests reset_tready

tb-clean:
	rm -rf $(TB_DIR)
