.PHONY: rate regression regression-level

# RATE BY RUN DIFFERENCE
# The bench prints a rate only for the 256 x 64 workload, so every other format runs twice,
# with one frame and with more, from the same stream. The two runs are equal up to the end of
# the first frame, so the difference of their FIGURE cycles is the cost of the extra frames.
REGRESSION_DIR := $(TB_DIR)/regression
REGRESSION_JOBS ?= 4
RATE_TOLERANCE_PCT ?= 0.1
# The model takes the tile rule of the level's tap count. RATE_MODEL_FLAGS="--tiles halves"
# holds runs of release 1.2's RTL to the rule of that release.
RATE_MODEL_FLAGS ?=
RATE_WIDTHS := 64 176 192
RATE_CASES := $(foreach width,$(RATE_WIDTHS),sweep/$(width)x32_1 sweep/$(width)x32_3)

REGRESSION_TAPS := $(or $(LEVEL_FILTER_TAPS),\
  $(shell sed -nE 's/^ *parameter int FILTER_TAPS = ([0-9]+)$$/\1/p' rtl/keila_dnp.sv))
REGRESSION_LIMIT := $(shell awk '/^figure = "bench_cycles_per_kilopixel"/ {goal = 1} \
  goal && /^max = / {print $$3; exit}' signoff/$(LEVEL).limits.toml)

# $(call run_cases,CASES)
run_cases = mkdir -p $(REGRESSION_DIR); \
	printf '%s\n' $(1) | xargs -P $(REGRESSION_JOBS) -I {} sh -c \
	  'mkdir -p $$(dirname $(REGRESSION_DIR)/{}); \
	   $(TIME) -f %e -o $(REGRESSION_DIR)/{}.time $(TB_BINARY) +test={} +seed=$(TB_SEED) \
	     +period_ns=$(TB_PERIOD_NS) > $(REGRESSION_DIR)/{}.log 2>&1; true'

# $(call compare_rates,CASES,REPORT)
compare_rates = test -n "$(REGRESSION_TAPS)" -a -n "$(REGRESSION_LIMIT)" \
	  || { echo "$(LEVEL): tap count or rate limit not found"; exit 1; }; \
	$(PYTHON) model/bench_rates.py --taps $(REGRESSION_TAPS) --limit $(REGRESSION_LIMIT) \
	  --tolerance $(RATE_TOLERANCE_PCT) $(RATE_MODEL_FLAGS) --logs $(REGRESSION_DIR) $(1) > $(2); \
	status=$$?; cat $(2); exit $$status

rate: $(TB_BINARY)
	@$(call run_cases,$(RATE_CASES))
	@$(call compare_rates,$(RATE_CASES),$(REGRESSION_DIR)/rate.txt)

# LONG REGRESSION
# Every legal width in 32-row frames, the tallest frames, the 1,024 x 1,024 format and narrow
# frames that end on a partial level-0 tile, each run checked against the model's pairs and each
# pair of runs against the schedule model. The ring cases, with partial tiles at every level
# and output stalls, run too and give no rate. A level takes about 20 minutes on four runs at a
# time, most of it in the two 1,024 x 1,024 runs, so it stays outside CI. Larger cases start
# first to keep the four runs busy to the end.
REGRESSION_CASES = $(patsubst tests/cases/%_l0.hex,%,\
  $(shell ls -S tests/cases/long/*_l0.hex tests/cases/sweep/*_l0.hex tests/cases/partial/*_l0.hex \
  tests/cases/ring/*_l0.hex))

regression:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level regression-level || status=1; \
	done; exit $$status

regression-level: $(TB_BINARY)
	@echo "$(LEVEL): $(words $(REGRESSION_CASES)) runs, $(REGRESSION_JOBS) at a time, started $$(date +%T)"
	@$(call run_cases,$(REGRESSION_CASES))
	@echo "$(LEVEL): ended $$(date +%T)"
	@$(call compare_rates,$(REGRESSION_CASES),$(REGRESSION_DIR)/regression.txt)
