# Layout stages, included by the top-level Makefile

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)

# The placed design that CI holds to its checks is the stitched one. The
# placement with timing repair follows it. A stage writes its DEF and netlist
# beside its database, and their empty recipes make make look at them again
# once the stage has run.
PLACED_DEF := $(LAYOUT_DIR)/3_2_scan_stitch.def
PLACED_NETLIST := $(LAYOUT_DIR)/3_2_scan_stitch.v
TIMED_DEF := $(LAYOUT_DIR)/3_3_place.def

export LAYOUT_DIR LAYOUT_NETLIST DESIGN_TOP PLATFORM_DIR SDC_FUNC SDC_SHIFT
export MACROS LAYOUT_HOOKS
export LAYOUT_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
export LAYOUT_FAST_LIBS = $(FAST_LIBS) $(MACRO_LIBS)

# Stages, each from the database of the one before
LAYOUT_STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_power 2_5_taps 2_6_scan_swap \
  3_1_global_place 3_2_scan_stitch 3_3_place 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_route 5_3_eco 6_final
layout_script = $(if $(filter 6_final,$(1)),flow/finish.tcl,flow/$(subst $(space),_,$(wordlist 3,9,$(subst _, ,$(1)))).tcl)

STAMP_FILES_layout_2_1_floorplan = flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(SDC_FUNC) $(SDC_SHARED)
STAMP_FILES_layout_2_2_macros = flow/macros.tcl $(LAYOUT_COMMON)
STAMP_FILES_layout_2_3_pins = flow/pins.tcl flow/pins_release_1_2.tsv $(LAYOUT_COMMON)
STAMP_FILES_layout_2_4_power = flow/power.tcl $(LAYOUT_COMMON)
STAMP_FILES_layout_2_5_taps = flow/taps.tcl $(LAYOUT_COMMON)
STAMP_FILES_layout_2_6_scan_swap = flow/scan_swap.tcl $(LAYOUT_COMMON)
STAMP_FILES_layout_3_1_global_place = flow/global_place.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHARED)
STAMP_FILES_layout_3_2_scan_stitch = flow/scan_stitch.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)
STAMP_FILES_layout_3_3_place = flow/place.tcl flow/scan_enable.tcl flow/spares.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)
STAMP_FILES_layout_4_1_cts = flow/cts.tcl flow/scan_reorder.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHARED) $(wildcard $(LAYOUT_HOOKS)/cts.tcl)
STAMP_FILES_layout_4_2_cts_repair = flow/cts_repair.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)
STAMP_FILES_layout_5_1_global_route = flow/global_route.tcl flow/scan_enable.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) $(wildcard $(LAYOUT_HOOKS)/global_route.tcl)
STAMP_FILES_layout_5_2_route = flow/route.tcl $(LAYOUT_COMMON) $(wildcard $(LAYOUT_HOOKS)/route.tcl)
STAMP_FILES_layout_5_3_eco = flow/eco.tcl flow/scan_enable.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) $(wildcard $(LAYOUT_HOOKS)/eco.tcl)
STAMP_FILES_layout_6_final = flow/finish.tcl $(LAYOUT_COMMON)
$(foreach stage,$(LAYOUT_STAGES),$(eval STAMP_TEXT_layout_$(stage) = $$(PNR) $$(LAYOUT_LIBS) $$(LAYOUT_FAST_LIBS)))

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
$(LAYOUT_DIR)/4_1_cts.odb: $(call stamp,layout_4_1_cts) $(LAYOUT_DIR)/3_3_place.odb
$(LAYOUT_DIR)/4_2_cts_repair.odb: $(call stamp,layout_4_2_cts_repair) $(LAYOUT_DIR)/4_1_cts.odb
$(LAYOUT_DIR)/5_1_global_route.odb: $(call stamp,layout_5_1_global_route) $(LAYOUT_DIR)/4_2_cts_repair.odb
$(LAYOUT_DIR)/5_2_route.odb: $(call stamp,layout_5_2_route) $(LAYOUT_DIR)/5_1_global_route.odb
$(LAYOUT_DIR)/5_3_eco.odb: $(call stamp,layout_5_3_eco) $(LAYOUT_DIR)/5_2_route.odb
$(LAYOUT_DIR)/6_final.odb: $(call stamp,layout_6_final) $(LAYOUT_DIR)/5_3_eco.odb

$(LAYOUT_DIR)/%.odb:
	$(PNR) $(call layout_script,$*) > $(LAYOUT_DIR)/$*.log 2>&1 || { tail -30 $(LAYOUT_DIR)/$*.log; exit 1; }

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/3_2_scan_stitch.odb ;
$(TIMED_DEF): $(LAYOUT_DIR)/3_3_place.odb ;
$(LAYOUT_DIR)/bumps.toml: $(LAYOUT_DIR)/2_4_power.odb ;

# Setup timing of the placement in each mode
$(LAYOUT_DIR)/3_3_place.%.timing.rpt: $(LAYOUT_DIR)/3_3_place.odb flow/timing.tcl $(LAYOUT_COMMON)
	LAYOUT_STAGE=3_3_place LAYOUT_MODE=$* $(PNR) flow/timing.tcl > $(LAYOUT_DIR)/3_3_place.$*.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/3_3_place.$*.log; exit 1; }

# Worst setup paths of a stage by class, and its port registers' clock spread
$(LAYOUT_DIR)/%.classes.rpt: $(LAYOUT_DIR)/%.odb flow/path_classes.tcl $(LAYOUT_COMMON)
	LAYOUT_STAGE=$* $(PNR) flow/path_classes.tcl > $(LAYOUT_DIR)/$*.classes.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/$*.classes.log; exit 1; }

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

# Final database and GDS
FINAL_ODB := $(LAYOUT_DIR)/6_final.odb
FINAL_DEF := $(LAYOUT_DIR)/6_final.def
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v
FINAL_GDS := $(LAYOUT_DIR)/6_final.gds
$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_ODB) ;

# The stream merge reads the LEFs by paths relative to the DEF's folder. The
# register files have no layout in the kit, so their cells stay empty.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_TECH := $(LAYOUT_DIR)/klayout.lyt
EMPTY_CELLS := fakeregfile_.*

$(KLAYOUT_TECH): | $(LAYOUT_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(realpath $(LAYOUT_DIR))

$(FINAL_GDS): $(FINAL_DEF) $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/6_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_gds.log; rm -f $@; exit 1; }

# Hand-off views
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
VIEW_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)
VIEW_LIBS_typical = $(TYPICAL_LIBS) $(MACRO_LIBS)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .spares.csv \
  $(foreach corner,$(VIEW_CORNERS),.$(corner).lib .$(corner).spef) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))
export VIEWS_DIR

$(VIEWS_DIR):
	mkdir -p $@

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS) | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(FINAL_NETLIST) | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(FINAL_ODB) flow/views.tcl | $(VIEWS_DIR)
	VIEW=lef $(PNR) flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).%.sdc: $(FINAL_ODB) flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) | $(VIEWS_DIR)
	VIEW=sdc VIEW_MODE=$* $(PNR) flow/views.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

# Each corner's Liberty and SPEF come from a session of their own.
$(VIEWS_DIR)/$(DESIGN_TOP).%.spef: $(VIEWS_DIR)/$(DESIGN_TOP).%.lib ;
$(VIEWS_DIR)/$(DESIGN_TOP).%.lib: $(FINAL_ODB) flow/views.tcl $(SDC_FUNC) $(SDC_SHARED) | $(VIEWS_DIR)
	VIEW=corner VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" $(PNR) flow/views.tcl > $(VIEWS_DIR)/corner_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/corner_$*.log; exit 1; }

.PHONY: views
views: $(VIEW_FILES)

doc/layout.png: $(FINAL_DEF) flow/picture.tcl flow/picture.py flow/region_map.tcl $(LAYOUT_COMMON)
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_CELLS=$(LAYOUT_DIR)/picture.txt \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/picture.py $(LAYOUT_DIR)/picture.txt $@

.PHONY: layout-ci layout check-floorplan check-floorplan-case layout-picture
layout-ci: $(PLACED_DEF) check-floorplan
layout: $(TIMED_DEF) $(LAYOUT_DIR)/3_3_place.func.timing.rpt $(LAYOUT_DIR)/3_3_place.shift.timing.rpt
layout-picture: doc/layout.png
