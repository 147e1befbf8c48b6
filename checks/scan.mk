# Scan shift simulation of the routed netlist

SCAN_NETLIST ?= $(or $(LAYOUT_DIR),$(BUILD)/layout)/6_final.v
SCAN_DIR ?= $(BUILD)/checks/scan
SCAN_CASE_DIR ?= $(BUILD)/checks/scan_case
SCAN_JOBS := 4

SCAN_CELL_SOURCES = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
SCAN_MACRO_MODELS ?= $(wildcard rtl/macros/*.v)
SCAN_MODELS = --models $(SCAN_CELL_SOURCES) $(SCAN_MACRO_MODELS)

SCAN_VERILATOR = verilator --binary --timing --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module scan_shift_tb -j $(SCAN_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

.PHONY: check-scan check-scan-case

$(SCAN_DIR) $(SCAN_CASE_DIR):
	mkdir -p $@

# Netlist under test
# The copy is refreshed only when the netlist changes, so the simulator is not
# rebuilt for a touched file, and a missing netlist fails every run.
$(SCAN_DIR)/input.v: FORCE | $(SCAN_DIR)
	@test -f "$(SCAN_NETLIST)" || { echo "scan check: no netlist $(SCAN_NETLIST)"; exit 1; }
	@cmp -s "$(SCAN_NETLIST)" $@ || { cp "$(SCAN_NETLIST)" $@.tmp && cmp -s "$(SCAN_NETLIST)" $@.tmp && mv $@.tmp $@; }
	@echo "+netlist=$(SCAN_NETLIST) +written=$$(date -r "$(SCAN_NETLIST)" +%FT%T)" > $(SCAN_DIR)/input.src

# Chains, and the netlist as the simulator takes it
$(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_chains.svh &: $(SCAN_DIR)/input.v checks/scan_chains.py constraints/scan_chains.tcl
	python3 checks/scan_chains.py $(SCAN_DIR)/input.v --plan constraints/scan_chains.tcl $(SCAN_MODELS) \
	  --include $(SCAN_DIR)/scan_chains.svh --simulation-netlist $(SCAN_DIR)/netlist.v | tee $(SCAN_DIR)/chains.txt

# Cell models
# The kit's models are used in all three Vt flavours, with the timing sections
# and duplicate primitives left out. Each flop and latch output is passed on
# through a nonblocking assignment. Without it, a flop whose clock comes through
# more buffers or a clock gate is evaluated after the flops ahead of it in its
# chain have changed, and takes their new values. A 20 ps output delay works
# too but more than doubles the build time.
$(SCAN_DIR)/cells.v: $(SCAN_CELL_SOURCES) checks/scan.mk | $(SCAN_DIR)
	sed -E -e '/\/\/ Timing/,/endspecify/d' -e '/^\s*wire (delayed_[A-Z]+, )*delayed_[A-Z]+;$$/d' -e 's/\bdelayed_//g' \
	  -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1reg \3_held;\n\1always @(\3) \3_held <= \3;\n\1buf (\2, \3_held);/' \
	  $(SCAN_CELL_SOURCES) \
	  | awk '/^primitive/ {skip = ($$2 in seen); seen[$$2] = 1} !skip {print} /^endprimitive/ {skip = 0}' > $@.tmp
	grep -q 'int_fwire_IQN_held <=' $@.tmp || { echo "scan check: flop outputs not found in the cell models"; exit 1; }
	for flavour in L SL; do \
	  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $@.tmp \
	    | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	done > $@.flavours
	cat $@.tmp $@.flavours > $@
	rm $@.tmp $@.flavours

# Simulator
$(SCAN_DIR)/obj/Vscan_shift_tb: checks/scan_shift_tb.sv $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/cells.v \
    $(SCAN_DIR)/netlist.v $(SCAN_MACRO_MODELS)
	rm -rf $(SCAN_DIR)/obj
	start=$$(date +%s); \
	$(SCAN_VERILATOR) --Mdir $(SCAN_DIR)/obj -I$(SCAN_DIR) checks/scan_shift_tb.sv $(SCAN_DIR)/cells.v \
	  $(SCAN_MACRO_MODELS) $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/build.log 2>&1 \
	  || { tail -30 $(SCAN_DIR)/build.log; exit 1; }; \
	echo "build time $$(( $$(date +%s) - start )) s" > $(SCAN_DIR)/build.time

# Shift run
# Fails on any mismatch, unknown output, missing chain or chain that could not
# be traced. The report gives each chain's result and the build and run times.
check-scan: $(SCAN_DIR)/obj/Vscan_shift_tb
	rm -f $(SCAN_DIR)/scan.rpt
	start=$$(date +%s); status=0; \
	$(SCAN_DIR)/obj/Vscan_shift_tb +verilator+rand+reset+2 +report=$(SCAN_DIR)/scan.rpt \
	  $$(cat $(SCAN_DIR)/input.src) > $(SCAN_DIR)/run.log 2>&1 || status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s" > $(SCAN_DIR)/run.time; \
	test -f $(SCAN_DIR)/scan.rpt && cat $(SCAN_DIR)/build.time $(SCAN_DIR)/run.time >> $(SCAN_DIR)/scan.rpt; \
	grep -E '^(scan_out|SCAN)' $(SCAN_DIR)/run.log || tail -20 $(SCAN_DIR)/run.log; \
	cat $(SCAN_DIR)/build.time $(SCAN_DIR)/run.time; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/run.log

# Two inputs swapped between chains 2 and 5 at the middle of each: both chains
# must fail on their data, and only they.
$(SCAN_CASE_DIR)/swapped.v: $(SCAN_DIR)/input.v tests/cases/scan_swapped_inputs.py checks/scan_chains.py | $(SCAN_CASE_DIR)
	python3 tests/cases/scan_swapped_inputs.py $(SCAN_DIR)/input.v $@ $(SCAN_MODELS)

check-scan-case: $(SCAN_CASE_DIR)/swapped.v
	! $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_CASE_DIR)/swapped.v SCAN_DIR=$(SCAN_CASE_DIR) \
	  > $(SCAN_CASE_DIR)/check.log 2>&1
	grep -E '^scan_out' $(SCAN_CASE_DIR)/check.log
	test "$$(grep -E '^scan_out\[[0-9]+\]: FAIL' $(SCAN_CASE_DIR)/check.log | cut -d: -f1 | tr '\n' ' ')" = "scan_out[2] scan_out[5] "
	grep -q '^scan_out\[2\]: FAIL [0-9]* and [0-9]* mismatches.*fed from scan_in\[5\]' $(SCAN_CASE_DIR)/check.log
	grep -q '^scan_out\[5\]: FAIL [0-9]* and [0-9]* mismatches.*fed from scan_in\[2\]' $(SCAN_CASE_DIR)/check.log
	@echo "check-scan-case: the swapped chains fail, as they must"
