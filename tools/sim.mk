# FOUR-STATE RUNS
# Poppy runs the same bench in four states, so unknown control outputs after
# reset show up here and not in Verilator. FOUR_STATE_START=random gives a random
# two-state start of the design instead of X.
POPPY ?= poppy
FOUR_STATE_START ?=
POPPY_FLAGS := --timescale 1ns/1ps $(if $(FOUR_STATE_START),--two-state=random:$(TB_SEED) --two-state-module keila_dnp)

.PHONY: sim-four-state

sim-four-state: $(LEVEL_FILE_LIST)
	@mkdir -p $(TB_DIR)
	@$(POPPY) sim -f $(LEVEL_FILE_LIST) $(wildcard tb/models/*.v) $(TB_CELLS) tb/keila_dnp_tb.sv \
	  --top keila_dnp_tb --seed $(TB_SEED) $(POPPY_FLAGS) \
	  +test=$(RUN) +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/four_state_$(RUN).log 2>&1; \
	  grep -E "^(ERROR|FIGURE)" $(TB_DIR)/four_state_$(RUN).log | head -20; \
	  echo "$(RUN) (four-state): $$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/four_state_$(RUN).log | tail -1)"; \
	  test "$$(grep -E '^BENCH ' $(TB_DIR)/four_state_$(RUN).log | tail -1)" = "BENCH PASS" \
	    && ! grep -q "BENCH FAIL" $(TB_DIR)/four_state_$(RUN).log

# The core reset bench in four states, at the level of LEVEL.
.PHONY: reset-tready-four-state

reset-tready-four-state: $(LEVEL_FILE_LIST)
	@mkdir -p $(LEVEL_DIR)/reset_tready
	@$(POPPY) sim -f $(LEVEL_FILE_LIST) $(wildcard tb/models/*.v) $(TB_CELLS) tests/bench/reset_tready_tb.sv \
	  --top reset_tready_tb --seed $(TB_SEED) --timescale 1ns/1ps \
	  +period_ns=$(TB_PERIOD_NS) > $(LEVEL_DIR)/reset_tready/four_state.log 2>&1; \
	  grep -m8 -E "^ERROR" $(LEVEL_DIR)/reset_tready/four_state.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(LEVEL_DIR)/reset_tready/four_state.log | tail -1); \
	  echo "$(LEVEL) reset_tready (four-state): $${verdict:-no verdict}"; \
	  test "$$verdict" = "BENCH PASS"
