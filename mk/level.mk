ifndef LEVEL_MK
LEVEL_MK := 1

# LEVELS
# Both grades are built from the one RTL. The 13-tap grade takes a copy of the top whose
# FILTER_TAPS default is 13, since neither the sign-off bench nor the design description can set
# a parameter, and every stage of that grade reads the copy through its own file list.
LEVELS := keila_dnp keila_dnp_13taps
LEVEL ?= keila_dnp

ifeq ($(LEVEL),keila_dnp)
LEVEL_FILTER_TAPS :=
LEVEL_DESIGN := design.json
LEVEL_PICTURE_SUFFIX :=
else ifeq ($(LEVEL),keila_dnp_13taps)
LEVEL_FILTER_TAPS := 13
LEVEL_DESIGN := designs/keila_dnp_13taps.json
LEVEL_PICTURE_SUFFIX := _13taps
else
$(error unknown level $(LEVEL); the levels are $(LEVELS))
endif

LEVEL_DIR := build/$(LEVEL)
LEVEL_CONFIG := signoff/$(LEVEL).toml

# The flow's Tcl settings choose the outline by this name.
export FLOW_LEVEL := $(LEVEL)

# RTL OF THE LEVEL
ifeq ($(LEVEL_FILTER_TAPS),)
LEVEL_FILE_LIST := rtl/files.f
else
LEVEL_RTL_DIR := $(LEVEL_DIR)/rtl
LEVEL_TOP_COPY := $(LEVEL_RTL_DIR)/keila_dnp.sv
LEVEL_FILE_LIST := $(LEVEL_RTL_DIR)/files.f

# The copy must carry the new default exactly once, or the level would build the RTL's own.
# Scratch files carry the shell's process number, because runs side by side may each write
# them.
$(LEVEL_TOP_COPY): rtl/keila_dnp.sv
	@mkdir -p $(@D)
	@sed -E 's/^( *parameter int FILTER_TAPS = )[0-9]+$$/\1$(LEVEL_FILTER_TAPS)/' $< > $@.$$$$; \
	  if [ "$$(grep -cE '^ *parameter int FILTER_TAPS = $(LEVEL_FILTER_TAPS)$$' $@.$$$$)" != 1 ]; then \
	    echo "level: FILTER_TAPS default of rtl/keila_dnp.sv not found"; rm -f $@.$$$$; exit 1; fi; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
	@echo "level $(LEVEL): top with FILTER_TAPS = $(LEVEL_FILTER_TAPS) in $@"

$(LEVEL_FILE_LIST): rtl/files.f $(LEVEL_TOP_COPY)
	@mkdir -p $(@D)
	@sed 's|^rtl/keila_dnp.sv$$|$(LEVEL_TOP_COPY)|' $< > $@.$$$$; \
	  if [ "$$(grep -c '^$(LEVEL_TOP_COPY)$$' $@.$$$$)" != 1 ]; then \
	    echo "level: rtl/files.f does not list rtl/keila_dnp.sv once"; rm -f $@.$$$$; exit 1; fi; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endif

# Known when make starts, before the level's file list is written.
LEVEL_RTL := $(shell cat rtl/files.f 2>/dev/null)
ifneq ($(LEVEL_FILTER_TAPS),)
LEVEL_RTL := $(patsubst rtl/keila_dnp.sv,$(LEVEL_TOP_COPY),$(LEVEL_RTL))
endif

.PHONY: level-rtl
level-rtl: $(LEVEL_FILE_LIST)

endif
