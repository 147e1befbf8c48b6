# Clock tree targets and the lclk region map, on the final layout

CLOCKS_DEF ?= $(FINAL_DEF)
CLOCKS_NETLIST ?= $(SYNTH_NETLIST)
CLOCKS_DIR ?= $(BUILD)/checks/clocks
CLOCK_CORNERS ?= slow fast typical

# From release 1.2 each queue's read side has a gate at the root of its mclk,
# and the register bank has register gates. A missing one fails check-clocks
# and the region map. Set these to 0 for an older layout, which then passes
# with the missing gates reported as absent.
export MCLK_READ_GATES ?= 1
export REG_BANK_GATES ?= 1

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
.PHONY: check-clocks-regbank-case check-clocks-absent-gates-case check-clocks-read-side-case
.PHONY: region-map region-map-case region-map-trunk-case region-map-regbank-case region-map-absent-gates-case
check-clocks: | $(BUILD)
	@rm -rf $(CLOCKS_DIR) && mkdir -p $(CLOCKS_DIR)
	@export CLOCKS_DEF=$(CLOCKS_DEF) CLOCKS_NETLIST=$(CLOCKS_NETLIST) CLOCKS_SPEF=$(CLOCKS_DIR)/layout.spef SDC_FUNC=$(SDC_FUNC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)"; \
	status=0; $(foreach corner,$(CLOCK_CORNERS),$(call clock_corner,$(corner))) \
	cat $(addprefix $(CLOCKS_DIR)/,$(addsuffix .rpt,$(CLOCK_CORNERS))) > $(CLOCKS_DIR)/clocks.rpt || status=1; \
	cat $(CLOCKS_DIR)/clocks.rpt; exit $$status

# lclk region map, a view for chip integration
REGION_MAP_DEF ?= $(FINAL_DEF)
REGION_MAP ?= $(VIEWS_DIR)/$(DESIGN_TOP).lclk_regions.csv
REGION_MAP_LEAF_GATES ?= $(dir $(REGION_MAP))$(DESIGN_TOP).lclk_leaf_gates.csv
region-map: | $(BUILD)
	@mkdir -p $(dir $(REGION_MAP))
	REGION_MAP_DEF=$(REGION_MAP_DEF) REGION_MAP=$(REGION_MAP) REGION_MAP_LEAF_GATES=$(REGION_MAP_LEAF_GATES) \
	  openroad -no_init -no_splash -exit flow/region_map.tcl \
	  > $(REGION_MAP:.csv=.log) 2>&1 || { tail -5 $(REGION_MAP:.csv=.log); exit 1; }
	@sed -n '/^ingress /,$$p' $(REGION_MAP:.csv=.log)

# Every clock case must fail, each for its own reason.
check-clocks-case: check-clocks-buffer-case check-clocks-file-case check-clocks-sink-case \
  check-clocks-ingress-case check-clocks-region-case check-clocks-stacked-case \
  check-clocks-regbank-case check-clocks-absent-gates-case check-clocks-read-side-case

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

# Faults in the clock structure, which a case may show only for its own flop
clocks_structure_faults = FAIL  slow (lclk sinks away|lclk sinks behind more|sinks that fit no group|lclk region|mclk sinks away|.*read gate)

# A copy of the clock-tree stage with one more register gate on the ungated
# branch, clocking a u_reg_bank flop and a u_ingress flop, must fail on the
# ingress flop alone. The register bank's flop must count in the regbank row of
# leaf subtrees, which then has the case's gate and flop on top of the
# layout's own (row.txt), and no other structural fault may appear.
CLOCKS_REGBANK_CASE_DIR ?= $(BUILD)/checks/clocks_regbank_case
clocks_regbank_case_gate = clockgate_regbank_case
check-clocks-regbank-case: | $(BUILD)
	@mkdir -p $(CLOCKS_REGBANK_CASE_DIR)
	CASE_SOURCE=$(CLOCKS_CASE_SOURCE) CASE_DEF=$(CLOCKS_REGBANK_CASE_DIR)/case.def \
	  CASE_PIN=$(CLOCKS_REGBANK_CASE_DIR)/pin.txt CASE_ROW=$(CLOCKS_REGBANK_CASE_DIR)/row.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" openroad -no_init -no_splash -exit tests/cases/clocks_regbank_gate.tcl \
	  > $(CLOCKS_REGBANK_CASE_DIR)/make.log 2>&1 || { tail -5 $(CLOCKS_REGBANK_CASE_DIR)/make.log; exit 1; }
	@tail -3 $(CLOCKS_REGBANK_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(CLOCKS_REGBANK_CASE_DIR)/case.def \
	  CLOCKS_DIR=$(CLOCKS_REGBANK_CASE_DIR)/check CLOCK_CORNERS=slow > $(CLOCKS_REGBANK_CASE_DIR)/check.log 2>&1
	grep -F "FAIL  slow ingress sinks behind a clock gate: 1, $$(cat $(CLOCKS_REGBANK_CASE_DIR)/pin.txt) (behind $(clocks_regbank_case_gate)" \
	  $(CLOCKS_REGBANK_CASE_DIR)/check.log
	read gates sinks < $(CLOCKS_REGBANK_CASE_DIR)/row.txt; \
	  sed -n '/leaf subtrees/,$$p' $(CLOCKS_REGBANK_CASE_DIR)/check.log | grep -E "^slow +lclk regbank +$$gates +$$sinks "
	! grep -E "$(clocks_structure_faults)" $(CLOCKS_REGBANK_CASE_DIR)/check.log

# A copy of the clock-tree stage without the read gate of mclk0 and without
# register gates on the ungated branch must fail on both with the gates
# required.
CLOCKS_ABSENT_CASE_DIR ?= $(BUILD)/checks/clocks_absent_gates_case
check-clocks-absent-gates-case: | $(BUILD)
	@mkdir -p $(CLOCKS_ABSENT_CASE_DIR)
	CASE_SOURCE=$(CLOCKS_CASE_SOURCE) CASE_DEF=$(CLOCKS_ABSENT_CASE_DIR)/case.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACROS="$(MACROS)" openroad -no_init -no_splash -exit tests/cases/clocks_no_gates.tcl \
	  > $(CLOCKS_ABSENT_CASE_DIR)/make.log 2>&1 || { tail -5 $(CLOCKS_ABSENT_CASE_DIR)/make.log; exit 1; }
	@tail -2 $(CLOCKS_ABSENT_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(CLOCKS_ABSENT_CASE_DIR)/case.def MCLK_READ_GATES=1 REG_BANK_GATES=1 \
	  CLOCKS_DIR=$(CLOCKS_ABSENT_CASE_DIR)/check CLOCK_CORNERS=slow > $(CLOCKS_ABSENT_CASE_DIR)/check.log 2>&1
	grep -F "FAIL  slow mclk0 has no read gate u_queue0.u_read.u_read_gate.u_icg" $(CLOCKS_ABSENT_CASE_DIR)/check.log
	grep -F "FAIL  slow lclk regbank has no register gates" $(CLOCKS_ABSENT_CASE_DIR)/check.log

# A copy of the clock-tree stage with one read pointer flop of the ungated
# mclk0 branch moved behind the read gate of mclk0 must fail on that flop,
# which the netlist has on the ungated branch, and on nothing else in the
# structure.
CLOCKS_READ_SIDE_CASE_DIR ?= $(BUILD)/checks/clocks_read_side_case
check-clocks-read-side-case: | $(BUILD)
	@mkdir -p $(CLOCKS_READ_SIDE_CASE_DIR)
	CASE_SOURCE=$(CLOCKS_CASE_SOURCE) CASE_DEF=$(CLOCKS_READ_SIDE_CASE_DIR)/case.def \
	  CASE_PIN=$(CLOCKS_READ_SIDE_CASE_DIR)/pin.txt PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit tests/cases/clocks_read_side.tcl \
	  > $(CLOCKS_READ_SIDE_CASE_DIR)/make.log 2>&1 || { tail -5 $(CLOCKS_READ_SIDE_CASE_DIR)/make.log; exit 1; }
	@tail -1 $(CLOCKS_READ_SIDE_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(CLOCKS_READ_SIDE_CASE_DIR)/case.def \
	  CLOCKS_DIR=$(CLOCKS_READ_SIDE_CASE_DIR)/check CLOCK_CORNERS=slow > $(CLOCKS_READ_SIDE_CASE_DIR)/check.log 2>&1
	grep -F "FAIL  slow mclk sinks away from their read gate: 1, $$(cat $(CLOCKS_READ_SIDE_CASE_DIR)/pin.txt) (on the gated read side, " \
	  $(CLOCKS_READ_SIDE_CASE_DIR)/check.log
	! grep -E "$(clocks_structure_faults)" $(CLOCKS_READ_SIDE_CASE_DIR)/check.log | grep -vF "mclk sinks away from their read gate: 1, "

# Every region map case must fail, each for its own reason.
region-map-case: region-map-trunk-case region-map-regbank-case region-map-absent-gates-case

# The same flop on the trunk of the final layout must fail the region map.
REGION_MAP_CASE_SOURCE ?= $(REGION_MAP_DEF)
REGION_MAP_CASE_DIR ?= $(BUILD)/checks/region_map_case
region-map-trunk-case: | $(BUILD)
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

# The register gate case on the final layout must fail the region map on the
# ingress flop alone.
REGION_MAP_REGBANK_CASE_DIR ?= $(BUILD)/checks/region_map_regbank_case
region-map-regbank-case: | $(BUILD)
	@mkdir -p $(REGION_MAP_REGBANK_CASE_DIR)
	CASE_SOURCE=$(REGION_MAP_CASE_SOURCE) CASE_DEF=$(REGION_MAP_REGBANK_CASE_DIR)/case.def \
	  CASE_PIN=$(REGION_MAP_REGBANK_CASE_DIR)/pin.txt CASE_ROW=$(REGION_MAP_REGBANK_CASE_DIR)/row.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" openroad -no_init -no_splash -exit tests/cases/clocks_regbank_gate.tcl \
	  > $(REGION_MAP_REGBANK_CASE_DIR)/make.log 2>&1 || { tail -5 $(REGION_MAP_REGBANK_CASE_DIR)/make.log; exit 1; }
	@tail -3 $(REGION_MAP_REGBANK_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory region-map REGION_MAP_DEF=$(REGION_MAP_REGBANK_CASE_DIR)/case.def \
	  REGION_MAP=$(REGION_MAP_REGBANK_CASE_DIR)/map.csv > $(REGION_MAP_REGBANK_CASE_DIR)/check.log 2>&1
	grep -F "lclk sinks that cannot be assigned: 1, $$(cat $(REGION_MAP_REGBANK_CASE_DIR)/pin.txt) is behind the register gate $(clocks_regbank_case_gate) on the ungated branch" \
	  $(REGION_MAP_REGBANK_CASE_DIR)/check.log

# The same copy of the final layout must fail the region map on either gate
# when it is required. The map stops at its first fault, so it runs once for
# each.
REGION_MAP_ABSENT_CASE_DIR ?= $(BUILD)/checks/region_map_absent_gates_case
region-map-absent-gates-case: | $(BUILD)
	@mkdir -p $(REGION_MAP_ABSENT_CASE_DIR)
	CASE_SOURCE=$(REGION_MAP_CASE_SOURCE) CASE_DEF=$(REGION_MAP_ABSENT_CASE_DIR)/case.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACROS="$(MACROS)" openroad -no_init -no_splash -exit tests/cases/clocks_no_gates.tcl \
	  > $(REGION_MAP_ABSENT_CASE_DIR)/make.log 2>&1 || { tail -5 $(REGION_MAP_ABSENT_CASE_DIR)/make.log; exit 1; }
	@tail -2 $(REGION_MAP_ABSENT_CASE_DIR)/make.log
	! $(MAKE) --no-print-directory region-map REGION_MAP_DEF=$(REGION_MAP_ABSENT_CASE_DIR)/case.def MCLK_READ_GATES=1 REG_BANK_GATES=0 \
	  REGION_MAP=$(REGION_MAP_ABSENT_CASE_DIR)/read/map.csv > $(REGION_MAP_ABSENT_CASE_DIR)/read.log 2>&1
	grep -E "mclk sinks that cannot be assigned: [0-9]+, mclk0 has no read gate u_queue0\.u_read\.u_read_gate\.u_icg" \
	  $(REGION_MAP_ABSENT_CASE_DIR)/read.log
	! $(MAKE) --no-print-directory region-map REGION_MAP_DEF=$(REGION_MAP_ABSENT_CASE_DIR)/case.def MCLK_READ_GATES=0 REG_BANK_GATES=1 \
	  REGION_MAP=$(REGION_MAP_ABSENT_CASE_DIR)/bank/map.csv > $(REGION_MAP_ABSENT_CASE_DIR)/bank.log 2>&1
	grep -F "Error: the register bank has no register gates" $(REGION_MAP_ABSENT_CASE_DIR)/bank.log
