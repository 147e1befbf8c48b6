# Release 1.3: a metal-only change on release 1.2's routed database
#
# The patches in eco/ apply to a copy of the sources under the build folder,
# never to the tree, so release 1.2 still builds from the same commit.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch) eco/design.patch
ECO_CONFIG := signoff/$(DESIGN_TOP)_eco.toml
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(THREADS)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Patched copy of the sources
STAMP_FILES_eco_src = $(ECO_PATCHES) design.json $(RTL_FILES) $(sort $(wildcard tb/*.sv))
$(ECO_SRC)/design.json: $(call stamp,eco_src)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
$(ECO_RTL_FILES): $(ECO_SRC)/design.json ;

include tools/eco.mk

.PHONY: eco-src eco-synth eco-function eco-bench
eco-synth: $(ECO_SYNTH_NETLIST)

eco-src: $(ECO_SRC)/design.json

# What the sign-off judges on the patched RTL alone, as CI runs it
eco-function: $(ECO_SRC)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(ECO_DIR)/signoff_function

eco-bench: $(ECO_SRC)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_DIR)/signoff_bench

# The change in metal on release 1.2's final database
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_ODB := $(ECO_LAYOUT_DIR)/6_final.odb
ECO_FINAL_DEF := $(ECO_LAYOUT_DIR)/6_final.def
ECO_FINAL_GDS := $(ECO_LAYOUT_DIR)/6_final.gds
export ECO_LAYOUT_DIR

STAMP_FILES_eco_layout = eco/layout.tcl eco/change.tcl $(LAYOUT_COMMON) $(wildcard $(LAYOUT_HOOKS)/eco_route.tcl)
STAMP_TEXT_eco_layout = $(PNR) $(LAYOUT_LIBS) $(LAYOUT_FAST_LIBS)

# A call of release 1.2's rules on the ECO's folder skips these.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_LAYOUT_DIR):
	mkdir -p $@

$(ECO_FINAL_ODB): $(call stamp,eco_layout) $(FINAL_ODB) | $(ECO_LAYOUT_DIR)
	$(PNR) eco/layout.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
$(ECO_FINAL_DEF) $(ECO_LAYOUT_DIR)/6_final.v: $(ECO_FINAL_ODB) ;

# The stream and the views come from release 1.2's rules, pointed at the ECO's
# folder, with its database taken as made.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_FINAL_ODB) LAYOUT_DIR=$(ECO_LAYOUT_DIR)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	$(ECO_MAKE) $@
endif

.PHONY: eco-layout eco-signoff
eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# The ECO's sign-off, then every own check on its layout
ECO_SIGNOFF_RUN = $(ECO_SIGNOFF) -D bumps=$(BUMPS) --out $(ECO_DIR)/signoff
eco-signoff: $(ECO_SYNTH_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(BUMPS)
	status=0; \
	$(ECO_SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Own checks on the ECO layout
# The checks of release 1.2 run again on the ECO stage's files, with their
# inputs and output folders set on the command line of a recursive make.

ECO_VIEWS := $(ECO_DIR)/views
ECO_CHECKS := $(ECO_DIR)/checks
ECO_SPARES_USED := $(ECO_LAYOUT_DIR)/spares_used.csv
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

# The clock check takes each sink's region from release 1.2's synthesized
# netlist, because the ECO layout keeps that netlist's instance names and
# clock trees, while a synthesis of the patched RTL may name its gates anew.
ECO_CHECK_VARIABLES = LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS) \
  SCAN_DIR=$(ECO_CHECKS)/scan SCAN_CASE_DIR=$(ECO_CHECKS)/scan_case \
  XCHECK_DIR=$(ECO_CHECKS)/xcheck XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_BENCH=$(ECO_SRC)/tb/pawpaw_fdm_xcheck.sv \
  XCHECK_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v \
  CLOCKS_DIR=$(ECO_CHECKS)/clocks CLOCKS_NETLIST=$(SYNTH_NETLIST) \
  CELLS_DIR=$(ECO_CHECKS)/cells CELLS_SPARES_USED=$(ECO_SPARES_USED) \
  POWER_DIR=$(ECO_CHECKS)/power POWER_RTL="$(ECO_RTL_FILES)" POWER_BENCH="$(ECO_BENCH_FILES)" POWER_CONFIG=$(ECO_CONFIG) \
  VIEWS_TOP_DIR=$(ECO_CHECKS)/views_top VIEWS_TOP_FLAT_DIR=$(ECO_CHECKS)/views_top_flat

# A make with LAYOUT_DIR on the ECO folder must never start release 1.2's
# layout flow there. Each stage first brings its stamp up to date, so a stage
# asked for by mistake stops at its stamp, before any tool runs.
ifeq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(foreach stage,$(LAYOUT_STAGES),$(call stamp,layout_$(stage))): FORCE
	@echo "$(ECO_LAYOUT_DIR) holds the ECO stage's files, which the layout flow does not write"; exit 1
endif

# Every part runs even when an earlier one fails, and the target fails if any did.
ECO_OWN_CHECKS := check-scan check-xprop check-xprop-netlist check-clocks check-cells check-power
ECO_REPORTS := region-map report-hold-cells report-gate-enables
.PHONY: eco-own-checks eco-views eco-spare-map eco-spare-map-case
eco-own-checks: $(ECO_SRC)/design.json
	status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARIABLES) || status=1; done; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	for report in $(ECO_REPORTS); do $(MAKE) --no-print-directory $$report $(ECO_CHECK_VARIABLES) || status=1; done; \
	$(MAKE) --no-print-directory check-views-top $(ECO_CHECK_VARIABLES) || status=1; \
	exit $$status

# Hand-off views of the ECO layout
# These rules name the ECO files directly and run in a make of release 1.2's
# LAYOUT_DIR and VIEWS_DIR, where no layout or view rule reaches them. A make
# with VIEWS_DIR on the ECO views has release 1.2's view rules there instead.
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/$(DESIGN_TOP),.gds .lef .v .spares.csv \
  $(foreach corner,$(VIEW_CORNERS),.$(corner).lib .$(corner).spef) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))
ECO_VIEW_ENV = LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS)
ECO_SPARE_MAP := $(ECO_CHECKS)/spare_map/map.csv

eco-views: $(ECO_VIEW_FILES)

$(ECO_CHECKS)/spare_map:
	mkdir -p $@

ifneq ($(VIEWS_DIR),$(ECO_VIEWS))
$(ECO_VIEWS):
	mkdir -p $@

$(ECO_VIEWS)/$(DESIGN_TOP).gds: $(ECO_LAYOUT_DIR)/6_final.gds | $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN_TOP).v: $(ECO_LAYOUT_DIR)/6_final.v | $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN_TOP).lef: $(ECO_LAYOUT_DIR)/6_final.odb flow/views.tcl | $(ECO_VIEWS)
	$(ECO_VIEW_ENV) VIEW=lef $(PNR) flow/views.tcl > $(ECO_VIEWS)/lef.log 2>&1 || { tail -20 $(ECO_VIEWS)/lef.log; exit 1; }

$(ECO_VIEWS)/$(DESIGN_TOP).%.sdc: $(ECO_LAYOUT_DIR)/6_final.odb flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) | $(ECO_VIEWS)
	$(ECO_VIEW_ENV) VIEW=sdc VIEW_MODE=$* $(PNR) flow/views.tcl > $(ECO_VIEWS)/sdc_$*.log 2>&1 \
	  || { tail -20 $(ECO_VIEWS)/sdc_$*.log; exit 1; }

$(ECO_VIEWS)/$(DESIGN_TOP).%.spef: $(ECO_VIEWS)/$(DESIGN_TOP).%.lib ;
$(ECO_VIEWS)/$(DESIGN_TOP).%.lib: $(ECO_LAYOUT_DIR)/6_final.odb flow/views.tcl $(SDC_FUNC) $(SDC_SHARED) | $(ECO_VIEWS)
	$(ECO_VIEW_ENV) VIEW=corner VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" $(PNR) flow/views.tcl > $(ECO_VIEWS)/corner_$*.log 2>&1 \
	  || { tail -20 $(ECO_VIEWS)/corner_$*.log; exit 1; }

# Spare map, with the spares in use marked by their use
$(ECO_VIEWS)/$(DESIGN_TOP).spares.csv: $(ECO_SPARE_MAP) $(ECO_SPARES_USED) eco/mark_spares.py | $(ECO_VIEWS)
	python3 eco/mark_spares.py $(ECO_SPARE_MAP) $(ECO_SPARES_USED) $@
endif

eco-spare-map: $(ECO_VIEWS)/$(DESIGN_TOP).spares.csv

$(ECO_SPARE_MAP): $(ECO_LAYOUT_DIR)/6_final.def flow/spare_map.tcl flow/read_layout.tcl | $(ECO_CHECKS)/spare_map
	SPARES_DEF=$< SPARE_MAP=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  openroad -no_init -no_splash -exit flow/spare_map.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

# A list of spares in use that names a cell missing from the map must fail
# the marking, on that cell.
ECO_SPARE_CASE_DIR := $(ECO_CHECKS)/spare_map_case
eco-spare-map-case: $(ECO_SPARE_MAP)
	mkdir -p $(ECO_SPARE_CASE_DIR)
	rm -f $(ECO_SPARE_CASE_DIR)/spares.csv
	awk -F, 'NR == 1 {print "cell,group,role,master,use"} \
	  NR == 2 {role = substr($$2, length($$1) + 2); print $$2 "," $$1 "," role "," $$3 ",case"} \
	  END {print "spare_99_99_nand2_0,spare_99_99,nand2_0,NAND2x1_ASAP7_75t_R,case"}' \
	  $(ECO_SPARE_MAP) > $(ECO_SPARE_CASE_DIR)/spares_used.csv
	! python3 eco/mark_spares.py $(ECO_SPARE_MAP) $(ECO_SPARE_CASE_DIR)/spares_used.csv \
	  $(ECO_SPARE_CASE_DIR)/spares.csv > $(ECO_SPARE_CASE_DIR)/mark.log 2>&1
	grep "^FAIL  spare_99_99_nand2_0 is not in the spare map" $(ECO_SPARE_CASE_DIR)/mark.log
	test ! -e $(ECO_SPARE_CASE_DIR)/spares.csv

# README picture of release 1.3
# Release 1.2's rule in flow/layout.mk keeps doc/layout.png as its target, so
# the picture is drawn in the ECO's folder and copied to the README's file by
# a phony target. A second rule for doc/layout.png would replace that recipe.
# Note that make layout-picture still draws release 1.2 into doc/layout.png
# whenever release 1.2's DEF or picture scripts are newer than that file.
README_PICTURE := doc/layout.png
ECO_PICTURE := $(ECO_LAYOUT_DIR)/picture.png
ECO_NETS_TOUCHED := $(ECO_LAYOUT_DIR)/nets_touched.csv
ECO_REPORT := $(ECO_LAYOUT_DIR)/eco.rpt

ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_NETS_TOUCHED) $(ECO_REPORT) $(ECO_SPARES_USED): $(ECO_FINAL_ODB) ;

# Cells, pins and trunk by release 1.2's script
$(ECO_LAYOUT_DIR)/picture.txt: $(ECO_FINAL_DEF) flow/picture.tcl flow/region_map.tcl $(LAYOUT_COMMON)
	LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_CELLS=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT_DIR)/picture.log; exit 1; }

# Spares in use and the wire of the change, against release 1.2's DEF
$(ECO_LAYOUT_DIR)/picture_eco.txt: $(ECO_FINAL_DEF) $(FINAL_DEF) $(ECO_NETS_TOUCHED) $(ECO_SPARES_USED) $(ECO_REPORT) \
  eco/picture_table.py
	python3 eco/picture_table.py $(ECO_FINAL_DEF) $(FINAL_DEF) $(ECO_NETS_TOUCHED) $(ECO_SPARES_USED) $(ECO_REPORT) $@

$(ECO_PICTURE): $(ECO_LAYOUT_DIR)/picture.txt $(ECO_LAYOUT_DIR)/picture_eco.txt eco/picture.py flow/picture.py
	$(PYTHON_EXE) eco/picture.py $(ECO_LAYOUT_DIR)/picture.txt $(ECO_LAYOUT_DIR)/picture_eco.txt $@
endif

.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_PICTURE)
	cp $< $(README_PICTURE)
