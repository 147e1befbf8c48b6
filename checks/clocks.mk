# Clock tree targets and the lclk region map, on the final layout

CLOCKS_DEF ?= $(FINAL_DEF)
CLOCKS_NETLIST ?= $(SYNTH_NETLIST)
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

.PHONY: check-clocks check-clocks-case check-clocks-buffer-case check-clocks-file-case check-clocks-sink-case
.PHONY: check-clocks-ingress-case check-clocks-region-case check-clocks-stacked-case
.PHONY: region-map region-map-case
check-clocks: | $(BUILD)
	@rm -rf $(CLOCKS_DIR) && mkdir -p $(CLOCKS_DIR)
	@export CLOCKS_DEF=$(CLOCKS_DEF) CLOCKS_NETLIST=$(CLOCKS_NETLIST) CLOCKS_SPEF=$(CLOCKS_DIR)/layout.spef SDC_FUNC=$(SDC_FUNC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)"; \
	status=0; $(foreach corner,$(CLOCK_CORNERS),$(call clock_corner,$(corner))) \
	cat $(addprefix $(CLOCKS_DIR)/,$(addsuffix .rpt,$(CLOCK_CORNERS))) > $(CLOCKS_DIR)/clocks.rpt || status=1; \
	cat $(CLOCKS_DIR)/clocks.rpt; exit $$status

# lclk region map, a view for chip integration
REGION_MAP_DEF ?= $(FINAL_DEF)
REGION_MAP ?= $(BUILD)/views/$(DESIGN_TOP).lclk_regions.csv
REGION_MAP_LEAF_GATES ?= $(dir $(REGION_MAP))$(DESIGN_TOP).lclk_leaf_gates.csv
region-map: | $(BUILD)
	@mkdir -p $(dir $(REGION_MAP))
	REGION_MAP_DEF=$(REGION_MAP_DEF) REGION_MAP=$(REGION_MAP) REGION_MAP_LEAF_GATES=$(REGION_MAP_LEAF_GATES) \
	  openroad -no_init -no_splash -exit flow/region_map.tcl \
	  > $(REGION_MAP:.csv=.log) 2>&1 || { tail -5 $(REGION_MAP:.csv=.log); exit 1; }
	@tail -9 $(REGION_MAP:.csv=.log)

# Every clock case must fail, each for its own reason.
check-clocks-case: check-clocks-buffer-case check-clocks-file-case check-clocks-sink-case \
  check-clocks-ingress-case check-clocks-region-case check-clocks-stacked-case

# A copy of the clock-tree stage with one fclk leaf buffer moved far from its
# flops must fail on the fclk skew, which the real tree meets by a wide margin.
# The slow corner is enough to show it.
CLOCKS_CASE_SOURCE ?= $(LAYOUT_DIR)/4_2_cts_repair.def
CLOCKS_CASE_DIR ?= $(BUILD)/checks/clocks_case
check-clocks-buffer-case: | $(BUILD)
	@mkdir -p $(CLOCKS_CASE_DIR)
	CASE_SOURCE=$(CLOCKS_CASE_SOURCE) CASE_DEF=$(CLOCKS_CASE_DIR)/moved_buffer.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACROS="$(MACROS)" openroad -no_init -no_splash -exit tests/cases/clocks_moved_buffer.tcl \
	  > $(CLOCKS_CASE_DIR)/make.log 2>&1 || { tail -5 $(CLOCKS_CASE_DIR)/make.log; exit 1; }
	@tail -1 $(CLOCKS_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(CLOCKS_CASE_DIR)/moved_buffer.def \
	  CLOCKS_DIR=$(CLOCKS_CASE_DIR)/check CLOCK_CORNERS=slow > $(CLOCKS_CASE_DIR)/check.log 2>&1
	grep "FAIL  slow fclk skew" $(CLOCKS_CASE_DIR)/check.log

# A copy of the clock-tree stage with the rclk leaf buffer of one mclk1
# register file moved far from it must fail on the mclk1 skew, with that pin as
# the latest sink. mclk1 is taken because on the placement estimate of this
# stage mclk0 misses its skew already, on a register file's pin.
CLOCKS_FILE_CASE_DIR ?= $(BUILD)/checks/clocks_file_case
check-clocks-file-case: | $(BUILD)
	@mkdir -p $(CLOCKS_FILE_CASE_DIR)
	CASE_SOURCE=$(CLOCKS_CASE_SOURCE) CASE_DEF=$(CLOCKS_FILE_CASE_DIR)/moved_file_buffer.def CASE_CLOCK=mclk1 \
	  CASE_PIN=$(CLOCKS_FILE_CASE_DIR)/pin.txt PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit tests/cases/clocks_moved_file_buffer.tcl \
	  > $(CLOCKS_FILE_CASE_DIR)/make.log 2>&1 || { tail -5 $(CLOCKS_FILE_CASE_DIR)/make.log; exit 1; }
	@tail -1 $(CLOCKS_FILE_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(CLOCKS_FILE_CASE_DIR)/moved_file_buffer.def \
	  CLOCKS_DIR=$(CLOCKS_FILE_CASE_DIR)/check CLOCK_CORNERS=slow > $(CLOCKS_FILE_CASE_DIR)/check.log 2>&1
	grep "FAIL  slow mclk1 skew" $(CLOCKS_FILE_CASE_DIR)/check.log | grep -F " to $$(cat $(CLOCKS_FILE_CASE_DIR)/pin.txt) at "

# A copy of the clock-tree stage with one ingress flop hung on the lclk trunk,
# beside the region gates, must fail on that flop, which fits no lclk region.
CLOCKS_SINK_CASE_DIR ?= $(BUILD)/checks/clocks_sink_case
check-clocks-sink-case: | $(BUILD)
	@mkdir -p $(CLOCKS_SINK_CASE_DIR)
	CASE_SOURCE=$(CLOCKS_CASE_SOURCE) CASE_DEF=$(CLOCKS_SINK_CASE_DIR)/trunk_flop.def \
	  CASE_PIN=$(CLOCKS_SINK_CASE_DIR)/pin.txt PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit tests/cases/lclk_trunk_flop.tcl \
	  > $(CLOCKS_SINK_CASE_DIR)/make.log 2>&1 || { tail -5 $(CLOCKS_SINK_CASE_DIR)/make.log; exit 1; }
	@tail -1 $(CLOCKS_SINK_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(CLOCKS_SINK_CASE_DIR)/trunk_flop.def \
	  CLOCKS_DIR=$(CLOCKS_SINK_CASE_DIR)/check CLOCK_CORNERS=slow > $(CLOCKS_SINK_CASE_DIR)/check.log 2>&1
	grep -F "FAIL  slow sinks that fit no group: 1, $$(cat $(CLOCKS_SINK_CASE_DIR)/pin.txt) (on the lclk trunk, behind no gate)" \
	  $(CLOCKS_SINK_CASE_DIR)/check.log

# Copies of the clock-tree stage with one flop rewired around the leaf gates.
# An ingress flop on the clock of a leaf gate, a flop of a gated region on the
# ungated branch and a flop behind a copy of its own leaf gate must each fail
# on that flop, for its own reason.
CLOCKS_LEAF_CASE_DIR ?= $(BUILD)/checks/clocks_leaf_case
clocks_leaf_fault_ingress = ingress sinks behind a clock gate
clocks_leaf_fault_region = lclk sinks away from their region gate
clocks_leaf_fault_stacked = lclk sinks behind more than a region gate and one leaf gate
check-clocks-ingress-case check-clocks-region-case check-clocks-stacked-case: check-clocks-%-case: | $(BUILD)
	@mkdir -p $(CLOCKS_LEAF_CASE_DIR)/$*
	CASE_SOURCE=$(CLOCKS_CASE_SOURCE) CASE_KIND=$* CASE_DEF=$(CLOCKS_LEAF_CASE_DIR)/$*/case.def \
	  CASE_PIN=$(CLOCKS_LEAF_CASE_DIR)/$*/pin.txt PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit tests/cases/clocks_leaf_gate.tcl \
	  > $(CLOCKS_LEAF_CASE_DIR)/$*/make.log 2>&1 || { tail -5 $(CLOCKS_LEAF_CASE_DIR)/$*/make.log; exit 1; }
	@tail -1 $(CLOCKS_LEAF_CASE_DIR)/$*/make.log
	! $(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(CLOCKS_LEAF_CASE_DIR)/$*/case.def \
	  CLOCKS_DIR=$(CLOCKS_LEAF_CASE_DIR)/$*/check CLOCK_CORNERS=slow > $(CLOCKS_LEAF_CASE_DIR)/$*/check.log 2>&1
	grep -F "FAIL  slow $(clocks_leaf_fault_$*): 1, $$(cat $(CLOCKS_LEAF_CASE_DIR)/$*/pin.txt) " \
	  $(CLOCKS_LEAF_CASE_DIR)/$*/check.log

# The same flop on the trunk of the final layout must fail the region map.
REGION_MAP_CASE_SOURCE ?= $(REGION_MAP_DEF)
REGION_MAP_CASE_DIR ?= $(BUILD)/checks/region_map_case
region-map-case: | $(BUILD)
	@mkdir -p $(REGION_MAP_CASE_DIR)
	CASE_SOURCE=$(REGION_MAP_CASE_SOURCE) CASE_DEF=$(REGION_MAP_CASE_DIR)/trunk_flop.def \
	  CASE_PIN=$(REGION_MAP_CASE_DIR)/pin.txt PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit tests/cases/lclk_trunk_flop.tcl \
	  > $(REGION_MAP_CASE_DIR)/make.log 2>&1 || { tail -5 $(REGION_MAP_CASE_DIR)/make.log; exit 1; }
	@tail -1 $(REGION_MAP_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory region-map REGION_MAP_DEF=$(REGION_MAP_CASE_DIR)/trunk_flop.def \
	  REGION_MAP=$(REGION_MAP_CASE_DIR)/map.csv > $(REGION_MAP_CASE_DIR)/check.log 2>&1
	grep -F "lclk sinks that cannot be assigned: 1, $$(cat $(REGION_MAP_CASE_DIR)/pin.txt) is on the lclk trunk, behind no gate" \
	  $(REGION_MAP_CASE_DIR)/check.log
