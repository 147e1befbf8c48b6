# Synthesis of the ECO's patched copy by release 1.2's script, included by eco/eco.mk

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

STAMP_FILES_eco_synth = $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(HOLD_MUX_KEEP) $(SDC_FUNC) $(SDC_SHARED) $(SLOW_LIBS) $(MACRO_LIBS)
STAMP_TEXT_eco_synth = $(SYNTH) $(TOOL_VERSIONS) $(ECO_SYNTH_DIR)

$(ECO_SYNTH_NETLIST): private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(call stamp,eco_synth)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
