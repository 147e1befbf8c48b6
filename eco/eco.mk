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

.PHONY: eco-layout
eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
