# Threshold-voltage mix, outline, utilization and spare cells of the final layout

CELLS_DEF ?= $(FINAL_DEF)
CELLS_NETLIST ?= $(CELLS_DEF:.def=.v)
CELLS_DIR ?= $(BUILD)/checks/cells
CELLS_SPARES_USED ?=

.PHONY: check-cells check-cells-case
check-cells: | $(BUILD)
	@mkdir -p $(CELLS_DIR)
	@status=0; CELLS_DEF=$(CELLS_DEF) CELLS_NETLIST=$(CELLS_NETLIST) CELLS_SPARES_USED=$(CELLS_SPARES_USED) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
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

# Each spare cell fault in a copy of the layout must fail the check, on that fault.
# The last three cases come with a list of spares in use. Three cells of one
# group are in use with their inputs cut from the tie net, and the group's
# unused nor2_0 with one input open must still fail. A listed name that the
# layout lacks, or that names a cell of the function, must fail as well.
CELLS_SPARE_CASES := far untied clocked unused-untied listed-absent listed-function
CELLS_SPARE_LISTED := unused-untied listed-absent listed-function
CELLS_SPARE_FAILURE_far := FAIL  spare reach [0-9.]* um at
CELLS_SPARE_FAILURE_untied := FAIL  1 spare inputs not tied, such as spare_[0-9]*_[0-9]*_nand2_0/A (unconnected)
CELLS_SPARE_FAILURE_clocked := FAIL  1 spare flops clocked from a clock net, such as spare_[0-9]*_[0-9]*_flop
CELLS_SPARE_FAILURE_unused-untied := FAIL  1 spare inputs not tied, such as spare_[0-9]*_[0-9]*_nor2_0/A (unconnected)
CELLS_SPARE_FAILURE_listed-absent := FAIL  1 listed spare cells not in the layout, such as spare_99_99_nand2_0
CELLS_SPARE_FAILURE_listed-function := FAIL  1 listed cells that are no spare cells, such as [^ ]* (SDF
.PHONY: check-cells-spares-case $(addprefix check-cells-spares-case-,$(CELLS_SPARE_CASES))
check-cells-spares-case: $(addprefix check-cells-spares-case-,$(CELLS_SPARE_CASES))
$(addprefix check-cells-spares-case-,$(CELLS_SPARE_CASES)): check-cells-spares-case-%: | $(BUILD)
	@mkdir -p $(CELLS_DIR)/spares_$*
	CASE_SOURCE=$(CELLS_CASE_SOURCE) CASE_DEF=$(CELLS_DIR)/spares_$*/spares_$*.def CASE_KIND=$* \
	  CASE_USED=$(CELLS_DIR)/spares_$*/spares_used.csv PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit tests/cases/cells_spares.tcl > $(CELLS_DIR)/spares_$*/make.log 2>&1 \
	  || { tail -5 $(CELLS_DIR)/spares_$*/make.log; exit 1; }
	! $(MAKE) --no-print-directory check-cells CELLS_DEF=$(CELLS_DIR)/spares_$*/spares_$*.def \
	  CELLS_DIR=$(CELLS_DIR)/spares_$* CELLS_SPARES_USED=$(if $(filter $*,$(CELLS_SPARE_LISTED)),$(CELLS_DIR)/spares_$*/spares_used.csv) \
	  > $(CELLS_DIR)/spares_$*/check.log 2>&1
	grep "$(CELLS_SPARE_FAILURE_$*)" $(CELLS_DIR)/spares_$*/check.log

# Spare map, a hand-off view
SPARES_DEF ?= $(FINAL_DEF)
SPARE_MAP ?= $(VIEWS_DIR)/$(DESIGN_TOP).spares.csv
.PHONY: spare-map
spare-map: $(SPARE_MAP)
$(SPARE_MAP): $(SPARES_DEF) flow/spare_map.tcl flow/read_layout.tcl | $(VIEWS_DIR)
	SPARES_DEF=$(SPARES_DEF) SPARE_MAP=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit flow/spare_map.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

# Hold cells by class, a report for the run records
HOLD_CELLS_STAGE ?= 6_final
HOLD_CELLS_DEF ?= $(LAYOUT_DIR)/$(HOLD_CELLS_STAGE).def
.PHONY: report-hold-cells
report-hold-cells: | $(BUILD)
	@mkdir -p $(CELLS_DIR)
	@HOLD_CELLS_DEF=$(HOLD_CELLS_DEF) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit checks/hold_cells.tcl > $(CELLS_DIR)/hold_cells.log 2>&1 \
	  || { grep -vE '^\[(INFO|WARNING)' $(CELLS_DIR)/hold_cells.log | tail -5; exit 1; }
	@grep -vE '^\[(INFO|WARNING)' $(CELLS_DIR)/hold_cells.log | tee $(CELLS_DIR)/hold_cells.rpt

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
