# Layout stages, included by the top-level Makefile

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)

# The placed design that CI holds to its checks is the stitched one. The
# placement with timing repair follows it.
PLACED_DEF := $(LAYOUT_DIR)/3_2_scan_stitch.def
PLACED_NETLIST := $(LAYOUT_DIR)/3_2_scan_stitch.v
TIMED_DEF := $(LAYOUT_DIR)/3_3_place.def

export LAYOUT_DIR LAYOUT_NETLIST DESIGN_TOP PLATFORM_DIR SDC_FUNC SDC_SHIFT
export MACROS
export LAYOUT_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

# Stages, each from the database of the one before
LAYOUT_STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_power 2_5_taps 2_6_scan_swap \
  3_1_global_place 3_2_scan_stitch 3_3_place
layout_script = flow/$(subst $(space),_,$(wordlist 3,9,$(subst _, ,$(1)))).tcl

STAMP_FILES_layout_2_1_floorplan = flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(SDC_FUNC) $(SDC_SHARED)
STAMP_FILES_layout_2_2_macros = flow/macros.tcl $(LAYOUT_COMMON)
STAMP_FILES_layout_2_3_pins = flow/pins.tcl $(LAYOUT_COMMON)
STAMP_FILES_layout_2_4_power = flow/power.tcl $(LAYOUT_COMMON)
STAMP_FILES_layout_2_5_taps = flow/taps.tcl $(LAYOUT_COMMON)
STAMP_FILES_layout_2_6_scan_swap = flow/scan_swap.tcl $(LAYOUT_COMMON)
STAMP_FILES_layout_3_1_global_place = flow/global_place.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHARED)
STAMP_FILES_layout_3_2_scan_stitch = flow/scan_stitch.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)
STAMP_FILES_layout_3_3_place = flow/place.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)
$(foreach stage,$(LAYOUT_STAGES),$(eval STAMP_TEXT_layout_$(stage) = $$(PNR) $$(LAYOUT_LIBS)))

$(LAYOUT_DIR):
	mkdir -p $@

$(LAYOUT_DIR)/2_1_floorplan.odb: $(call stamp,layout_2_1_floorplan) $(LAYOUT_NETLIST) | $(LAYOUT_DIR)
$(LAYOUT_DIR)/2_2_macros.odb: $(call stamp,layout_2_2_macros) $(LAYOUT_DIR)/2_1_floorplan.odb
$(LAYOUT_DIR)/2_3_pins.odb: $(call stamp,layout_2_3_pins) $(LAYOUT_DIR)/2_2_macros.odb
$(LAYOUT_DIR)/2_4_power.odb: $(call stamp,layout_2_4_power) $(LAYOUT_DIR)/2_3_pins.odb
$(LAYOUT_DIR)/2_5_taps.odb: $(call stamp,layout_2_5_taps) $(LAYOUT_DIR)/2_4_power.odb
$(LAYOUT_DIR)/2_6_scan_swap.odb: $(call stamp,layout_2_6_scan_swap) $(LAYOUT_DIR)/2_5_taps.odb
$(LAYOUT_DIR)/3_1_global_place.odb: $(call stamp,layout_3_1_global_place) $(LAYOUT_DIR)/2_6_scan_swap.odb
$(LAYOUT_DIR)/3_2_scan_stitch.odb: $(call stamp,layout_3_2_scan_stitch) $(LAYOUT_DIR)/3_1_global_place.odb
$(LAYOUT_DIR)/3_3_place.odb: $(call stamp,layout_3_3_place) $(LAYOUT_DIR)/3_2_scan_stitch.odb

$(LAYOUT_DIR)/%.odb:
	$(PNR) $(call layout_script,$*) > $(LAYOUT_DIR)/$*.log 2>&1 || { tail -30 $(LAYOUT_DIR)/$*.log; exit 1; }

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/3_2_scan_stitch.odb
$(TIMED_DEF): $(LAYOUT_DIR)/3_3_place.odb

# Setup timing of the placement in each mode
$(LAYOUT_DIR)/3_3_place.%.timing.rpt: $(LAYOUT_DIR)/3_3_place.odb flow/timing.tcl $(LAYOUT_COMMON)
	LAYOUT_STAGE=3_3_place LAYOUT_MODE=$* $(PNR) flow/timing.tcl > $(LAYOUT_DIR)/3_3_place.$*.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/3_3_place.$*.log; exit 1; }

# Floorplan and scan targets, held against the placed design
LAYOUT_CHECK_SETTINGS ?= flow/settings.tcl
check-floorplan: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_SETTINGS=$(LAYOUT_CHECK_SETTINGS) \
	  openroad -no_init -no_splash -exit checks/floorplan.tcl

# A wrong setting must fail the check, on that setting
check-floorplan-case: $(PLACED_DEF)
	! $(MAKE) --no-print-directory check-floorplan LAYOUT_CHECK_SETTINGS=tests/cases/floorplan_wrong_settings.tcl \
	  > $(LAYOUT_DIR)/check_case.log 2>&1
	grep "FAIL  signal routing on M2-M8" $(LAYOUT_DIR)/check_case.log

doc/layout.png: $(TIMED_DEF) flow/picture.tcl
	LAYOUT_DEF=$(TIMED_DEF) LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/picture.log; exit 1; }

.PHONY: layout-ci layout check-floorplan check-floorplan-case layout-picture
layout-ci: $(PLACED_DEF) check-floorplan
layout: $(TIMED_DEF) $(LAYOUT_DIR)/3_3_place.func.timing.rpt $(LAYOUT_DIR)/3_3_place.shift.timing.rpt
layout-picture: doc/layout.png
