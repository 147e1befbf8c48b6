# Tool invocations, included by the top-level Makefile
#
# Everything that names a tool, or holds its options, stands here. The Makefile
# and flow/layout.mk use only the variables and targets below.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Slow-corner libraries as synthesis reads them: RVT first, then LVT and SLVT,
# then the register files.
VT_FLAVOURS := RVT LVT SLVT
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach flavour,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Fast and typical corners, for hold repair after the clock tree and for the views
# The same releases as the slow corner's; the kit ships a second, later FF file
# of the RVT simple cells with arcs that the others lack.
corner_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; poppy --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_SCRIPT := tools/synth.tcl
HOLD_MUX_KEEP := flow/hold_mux_keep.tsv
SYNTH_ENV = DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) HOLD_MUX_KEEP=$(HOLD_MUX_KEEP) \
  THREADS=$(THREADS) MACROS="$(MACROS)" RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) UNITS="$(UNITS)"
SYNTH = $(SYNTH_ENV) gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

STAMP_FILES_synth = $(RTL_FILES) $(SYNTH_SCRIPT) $(HOLD_MUX_KEEP) $(SDC_FUNC) $(SDC_SHARED) $(SLOW_LIBS) $(MACRO_LIBS)
STAMP_TEXT_synth = $(SYNTH) $(TOOL_VERSIONS)

$(SYNTH_NETLIST): $(call stamp,synth)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Place and route: $(PNR) script.tcl runs one stage script with the environment
# that flow/layout.mk exports.
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_HOOKS := tools/hooks

# Simulation
SIM = poppy sim
SIM_LIBRARY = -v

# Bench runs of checks/bench_cases.mk, with the queue write probe built in
BENCH_SIM_OPTIONS = -top $(BENCH_TOP) --timescale 1ns/1ps +define+FDM_QUEUE_PROBE
BENCH_SIM = $(SIM) $(BENCH_SIM_OPTIONS)

# Runs that plant a start state of their own have every other register start
# at 0, as in the sign-off's bench build. From unknown values the planted flops
# would not stand apart, because an unknown gate enable still clocks them.
BENCH_START_SIM = $(SIM) $(BENCH_SIM_OPTIONS) --x-initial 0

# Seed runs side by side, each on one thread and one fixed path so that a seed repeats
BENCH_PINNED_SIM = $(SIM) $(BENCH_SIM_OPTIONS) --threads 1 --build-threads 1 --repeat

# Equivalence of the last netlist of the flow with the RTL
# The checker refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one level down. Where the
# reference holds an x (a read past the end of an array, say), the netlist may
# take either value there, as the sign-off's own RTL check allows; otherwise it
# must agree with every value of the x.
EQ_DIR = $(or $(realpath $(BUILD)),$(error $(BUILD) is missing))/eq
EQ_JOB := tools/eqcheck.yaml
EQ_NETLIST = $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EQ_REF = gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
  --remove-port scan_out --threads $(THREADS) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
EQ = eqcheck --config job.yaml

STAMP_FILES_eq = $(RTL_FILES) $(EQ_NETLIST) $(EQ_JOB) tools/drop_ports.py $(SLOW_LIBS) $(MACRO_LIBS)
STAMP_TEXT_eq = $(EQ_REF) $(EQ) $(TOOL_VERSIONS)

$(BUILD)/eq/pass: $$(call stamp,eq) | $$(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REF) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings && x=dont_care; \
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e "s|@GOLDEN_X@|$$x|" \
	  -e 's|@LIBS@|$(subst $(space),$(comma) ,$(SLOW_LIBS) $(MACRO_LIBS))|' $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && { $(EQ) > eq.out 2>&1 || { tail -20 eq.out; exit 1; }; }
	tail -3 $(EQ_DIR)/eq.out
	touch $@

# The four tools come with the machine; CI stops early if one is missing.
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
include tools/xcheck.mk
