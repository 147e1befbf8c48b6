# Threshold-voltage mix, outline and utilization of the final layout

CELLS_DEF ?= $(FINAL_DEF)
CELLS_NETLIST ?= $(CELLS_DEF:.def=.v)
CELLS_DIR ?= $(BUILD)/checks/cells

.PHONY: check-cells check-cells-case
check-cells: | $(BUILD)
	@mkdir -p $(CELLS_DIR)
	@status=0; CELLS_DEF=$(CELLS_DEF) CELLS_NETLIST=$(CELLS_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit checks/cells.tcl > $(CELLS_DIR)/cells.log 2>&1 || status=1; \
	grep -vE '^\[(INFO|WARNING)' $(CELLS_DIR)/cells.log || true; exit $$status

# One flop swapped to SLVT in a copy of the layout must fail the check, on that flop.
CELLS_CASE_SOURCE ?= $(CELLS_DEF)
check-cells-case: | $(BUILD)
	@mkdir -p $(CELLS_DIR)/case
	CASE_SOURCE=$(CELLS_CASE_SOURCE) CASE_DEF=$(CELLS_DIR)/case/slvt_flop.def PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit tests/cases/cells_slvt_flop.tcl > $(CELLS_DIR)/case/make.log 2>&1 \
	  || { tail -5 $(CELLS_DIR)/case/make.log; exit 1; }
	! $(MAKE) --no-print-directory check-cells CELLS_DEF=$(CELLS_DIR)/case/slvt_flop.def \
	  CELLS_DIR=$(CELLS_DIR)/case > $(CELLS_DIR)/case/check.log 2>&1
	grep "FAIL  1 SLVT flops, such as" $(CELLS_DIR)/case/check.log

# Hold cells by class, a report for the run records
HOLD_CELLS_DEF ?= $(FINAL_DEF)
.PHONY: report-hold-cells
report-hold-cells: | $(BUILD)
	@mkdir -p $(CELLS_DIR)
	@HOLD_CELLS_DEF=$(HOLD_CELLS_DEF) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit checks/hold_cells.tcl > $(CELLS_DIR)/hold_cells.log 2>&1 \
	  || { tail -5 $(CELLS_DIR)/hold_cells.log; exit 1; }
	@grep -vE '^\[(INFO|WARNING)' $(CELLS_DIR)/hold_cells.log

# Enable slack of the region gates and of the register clock gates by region,
# a report for the run records
GATE_ENABLES_DEF ?= $(FINAL_DEF)
.PHONY: report-gate-enables
report-gate-enables: | $(BUILD)
	@mkdir -p $(CELLS_DIR)
	@GATE_ENABLES_DEF=$(GATE_ENABLES_DEF) GATE_ENABLES_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SDC_FUNC=$(SDC_FUNC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit checks/gate_enables.tcl > $(CELLS_DIR)/gate_enables.log 2>&1 \
	  || { tail -5 $(CELLS_DIR)/gate_enables.log; exit 1; }
	@grep -vE '^\[(INFO|WARNING)' $(CELLS_DIR)/gate_enables.log
