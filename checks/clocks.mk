# Clock tree targets and the lclk region map, on the final layout

CLOCKS_DEF ?= $(FINAL_DEF)
CLOCKS_DIR ?= $(BUILD)/checks/clocks
CLOCK_CORNERS ?= slow fast typical
clock_libs_slow = $(SLOW_LIBS)
clock_libs_fast = $(FAST_LIBS)
clock_libs_typical = $(TYPICAL_LIBS)

# Each corner runs in a session of its own. The first one that finds routed
# wires extracts them, and the others read its SPEF.
clock_corner = CLOCKS_CORNER=$(1) CLOCKS_LIBS="$(clock_libs_$(1)) $(MACRO_LIBS)" \
  CLOCKS_REPORT=$(CLOCKS_DIR)/$(1).rpt openroad -no_init -no_splash -exit checks/clocks.tcl \
  > $(CLOCKS_DIR)/$(1).log 2>&1 || { status=1; test -f $(CLOCKS_DIR)/$(1).rpt || tail -3 $(CLOCKS_DIR)/$(1).log; };

.PHONY: check-clocks check-clocks-case region-map
check-clocks: | $(BUILD)
	@rm -rf $(CLOCKS_DIR) && mkdir -p $(CLOCKS_DIR)
	@export CLOCKS_DEF=$(CLOCKS_DEF) CLOCKS_SPEF=$(CLOCKS_DIR)/layout.spef SDC_FUNC=$(SDC_FUNC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)"; \
	status=0; $(foreach corner,$(CLOCK_CORNERS),$(call clock_corner,$(corner))) \
	cat $(addprefix $(CLOCKS_DIR)/,$(addsuffix .rpt,$(CLOCK_CORNERS))) > $(CLOCKS_DIR)/clocks.rpt || status=1; \
	cat $(CLOCKS_DIR)/clocks.rpt; exit $$status

# lclk region map, a view for chip integration
REGION_MAP_DEF ?= $(FINAL_DEF)
REGION_MAP := $(BUILD)/views/$(DESIGN_TOP).lclk_regions.csv
region-map: | $(BUILD)
	@mkdir -p $(dir $(REGION_MAP))
	REGION_MAP_DEF=$(REGION_MAP_DEF) REGION_MAP=$(REGION_MAP) openroad -no_init -no_splash -exit flow/region_map.tcl \
	  > $(REGION_MAP:.csv=.log) 2>&1 || { tail -5 $(REGION_MAP:.csv=.log); exit 1; }
	@tail -7 $(REGION_MAP:.csv=.log)

# A copy of the clock-tree stage with one fclk leaf buffer moved far from its
# flops must fail on the fclk skew, which the real tree meets by a wide margin.
# The slow corner is enough to show it.
CLOCKS_CASE_SOURCE ?= $(LAYOUT_DIR)/4_2_cts_repair.def
CLOCKS_CASE_DIR := $(BUILD)/checks/clocks_case
check-clocks-case: | $(BUILD)
	@mkdir -p $(CLOCKS_CASE_DIR)
	CASE_SOURCE=$(CLOCKS_CASE_SOURCE) CASE_DEF=$(CLOCKS_CASE_DIR)/moved_buffer.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACROS="$(MACROS)" openroad -no_init -no_splash -exit tests/cases/clocks_moved_buffer.tcl \
	  > $(CLOCKS_CASE_DIR)/make.log 2>&1 || { tail -5 $(CLOCKS_CASE_DIR)/make.log; exit 1; }
	@tail -1 $(CLOCKS_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(CLOCKS_CASE_DIR)/moved_buffer.def \
	  CLOCKS_DIR=$(CLOCKS_CASE_DIR)/check CLOCK_CORNERS=slow > $(CLOCKS_CASE_DIR)/check.log 2>&1
	grep "FAIL  slow fclk skew" $(CLOCKS_CASE_DIR)/check.log
