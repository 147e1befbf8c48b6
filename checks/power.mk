# Idle against full-load power of the layout, from the bench's idle and workload runs

POWER_DIR ?= $(BUILD)/checks/power
POWER_STAGE ?= 6_final
POWER_LAYOUT ?= $(or $(LAYOUT_DIR),$(BUILD)/layout)
POWER_NETLIST ?= $(POWER_LAYOUT)/$(POWER_STAGE).v
POWER_DEF ?= $(POWER_LAYOUT)/$(POWER_STAGE).def
POWER_LIMIT := 15
POWER_FULL_LIMIT := 24.5
POWER_SEED := 1
POWER_JOBS := 4
POWER_PERIOD := $(call read_design,[str(clock["period_ns"]) for clock in design["clocks"] if clock["port"] == "lclk"])
POWER_CASE := tests/cases/power_gates_open.txt
POWER_SCOPE := pawpaw_fdm_tb/dut

# Sources of the bench runs
POWER_RTL ?= $(RTL_FILES)
POWER_PACKAGE ?= $(filter %/fdm_pkg.sv,$(POWER_RTL))
POWER_BENCH ?= $(call read_design,design["bench"]["files"])
POWER_MACRO_MODELS ?= $(call read_design,macro["model"] for macro in design["macros"])
POWER_CONFIG ?= $(CONFIG)

# Simulator options
# In the netlist every register starts at 1, which puts 0 on the outputs
# behind the scan flops' inverted outputs. The bench's monitors take a valid
# output in the first cycles of the power-up reset as a transfer.
POWER_RUN := +seed=$(POWER_SEED) +period_ns=$(POWER_PERIOD)
POWER_GATE_RUN := +verilator+rand+reset+1 $(POWER_RUN)
POWER_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --x-initial unique -j $(POWER_JOBS)
# The gate-level model compiles without optimization, which takes half the
# time of the default and still runs a window in under a minute.
# Forked processes are made into tasks. Verilator 5.046 otherwise puts the
# trace flag of a forked clock generator outside its function and stops with
# an internal error once nine or more clock gates hang directly on lclk.
POWER_VERILATOR_TRACE := $(POWER_VERILATOR) --trace --trace-underscore --trace-depth 2 -ftaskify-all-forked \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'

POWER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" POWER_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" \
  POWER_DEF=$(POWER_STAGE_DEF) POWER_SPEF=$(POWER_DIR)/stage.spef POWER_SDC=$(SDC_FUNC) \
  POWER_SCOPE=$(POWER_SCOPE)
POWER_OPENROAD := openroad -no_init -no_splash -exit -threads $(POWER_JOBS)

.PHONY: check-power check-power-case check-power-full-case check-power-rows-case
.SECONDARY: $(addprefix $(POWER_DIR)/,rtl_workload.log rtl_idle.log gates/obj/sim case/obj/sim \
  gates/workload.saif gates/idle.saif case/idle.saif)

$(POWER_DIR)/time:
	mkdir -p $@

# Cell models
$(POWER_DIR)/models.v: checks/power/cells.py $(TYPICAL_LIBS) | $(POWER_DIR)/time
	python3 checks/power/cells.py $@ $(TYPICAL_LIBS) > $(POWER_DIR)/models.log

# Windows from the bench on the RTL
$(POWER_DIR)/rtl/sim: $(POWER_RTL) $(POWER_MACRO_MODELS) $(POWER_BENCH) checks/power/window.sv $(POWER_DIR)/models.v
	rm -rf $(@D)
	start=$$SECONDS; \
	$(POWER_VERILATOR) --Mdir $(@D) $(POWER_RTL) $(POWER_MACRO_MODELS) $(POWER_BENCH) checks/power/window.sv \
	  -v $(POWER_DIR)/models.v -o sim > $(POWER_DIR)/rtl_build.log 2>&1 || { tail -20 $(POWER_DIR)/rtl_build.log; exit 1; }; \
	echo "RTL build $$((SECONDS - start)) s" > $(POWER_DIR)/time/1_rtl_build

$(POWER_DIR)/rtl_%.log: $(POWER_DIR)/rtl/sim
	$(POWER_DIR)/rtl/sim $(POWER_RUN) +test=$* > $@ 2>&1 || { tail -20 $@; exit 1; }
	grep -qx 'BENCH PASS' $@ || { grep BENCH $@ | head; exit 1; }

$(POWER_DIR)/windows.txt: $(POWER_DIR)/rtl_workload.log $(POWER_DIR)/rtl_idle.log $(POWER_CONFIG) checks/power/window.py
	python3 checks/power/window.py windows $(POWER_DIR)/rtl_workload.log $(POWER_DIR)/rtl_idle.log \
	  --config $(POWER_CONFIG) > $@
	cat $@

# Layout stage
# The stage's netlist and DEF are copied rather than named as prerequisites,
# so that this check never starts the layout flow and keeps one consistent
# pair while the flow rewrites the stage. The copies change only with the files.
POWER_STAMP := $(POWER_DIR)/stage.sha
POWER_STAGE_NETLIST := $(POWER_DIR)/stage.v
POWER_STAGE_DEF := $(POWER_DIR)/stage.def

$(POWER_STAMP): FORCE | $(POWER_DIR)/time
	@for file in $(POWER_NETLIST) $(POWER_DEF); do \
	  [[ -f $$file ]] || { echo "$$file is missing: name another stage with POWER_STAGE"; exit 1; }; \
	done
	@echo "$(POWER_NETLIST) of $$(date -r $(POWER_NETLIST) '+%Y-%m-%d %H:%M:%S')" > $(POWER_DIR)/stage.txt.new
	@echo "$(POWER_DEF) of $$(date -r $(POWER_DEF) '+%Y-%m-%d %H:%M:%S')" >> $(POWER_DIR)/stage.txt.new
	@cp $(POWER_NETLIST) $(POWER_STAGE_NETLIST).new
	@cp $(POWER_DEF) $(POWER_STAGE_DEF).new
	@tail -c 100 $(POWER_STAGE_NETLIST).new | grep -q endmodule || { echo "$(POWER_NETLIST) is cut short"; exit 1; }
	@tail -c 100 $(POWER_STAGE_DEF).new | grep -q 'END DESIGN' || { echo "$(POWER_DEF) is cut short"; exit 1; }
	@cat $(POWER_STAGE_NETLIST).new $(POWER_STAGE_DEF).new | sha256sum > $@.new
	@if cmp -s $@.new $@; then \
	  rm $@.new $(POWER_STAGE_NETLIST).new $(POWER_STAGE_DEF).new $(POWER_DIR)/stage.txt.new; \
	else \
	  mv $(POWER_STAGE_NETLIST).new $(POWER_STAGE_NETLIST); mv $(POWER_STAGE_DEF).new $(POWER_STAGE_DEF); \
	  mv $(POWER_DIR)/stage.txt.new $(POWER_DIR)/stage.txt; mv $@.new $@; cat $(POWER_DIR)/stage.txt; \
	fi

# Gate-level models: the layout netlist as it is, and with every clock gate open
$(POWER_DIR)/gates/netlist.v: $(POWER_STAMP) checks/power/netlist.py
	mkdir -p $(@D)
	python3 checks/power/netlist.py $(POWER_STAGE_NETLIST) $@

$(POWER_DIR)/case/netlist.v: $(POWER_STAMP) checks/power/netlist.py $(POWER_CASE)
	mkdir -p $(@D)
	python3 checks/power/netlist.py $(POWER_STAGE_NETLIST) $@ --open-gates $(POWER_CASE)

$(POWER_DIR)/%/obj/sim: $(POWER_DIR)/%/netlist.v $(POWER_DIR)/models.v $(POWER_MACRO_MODELS) $(POWER_BENCH) checks/power/window.sv
	rm -rf $(@D)
	start=$$SECONDS; \
	$(POWER_VERILATOR_TRACE) --Mdir $(@D) $(POWER_DIR)/$*/netlist.v $(POWER_MACRO_MODELS) $(POWER_PACKAGE) $(POWER_BENCH) \
	  checks/power/window.sv -v $(POWER_DIR)/models.v -o sim > $(POWER_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*/build.log; exit 1; }; \
	echo "$* build $$((SECONDS - start)) s" > $(POWER_DIR)/time/2_$*_build

# Activity over one window
# The dump starts at the window and is counted up to its end. The run must
# take its window where the RTL took it, or the dump would cover other traffic.
$(POWER_DIR)/%.saif: $$(@D)/obj/sim $(POWER_DIR)/windows.txt checks/power/window.py checks/power/activity.py
	test=$(notdir $*); \
	read -r from to < <(awk -v test=$$test '$$1 == test {print $$2, $$3}' $(POWER_DIR)/windows.txt); \
	[[ -n $$to ]] || { echo "no $$test window in $(POWER_DIR)/windows.txt"; exit 1; }; \
	start=$$SECONDS; \
	$(@D)/obj/sim $(POWER_GATE_RUN) +test=$$test +power_from_ns=$$from +power_vcd=$(basename $@).vcd \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }; \
	echo "$(subst /, ,$*) run $$((SECONDS - start)) s" > $(POWER_DIR)/time/3_$(subst /,_,$*)_run; \
	python3 checks/power/window.py check $(basename $@).log $${test}_from_ns $$from $(if $(findstring case/,$*),--any-verdict); \
	python3 checks/power/activity.py $(basename $@).vcd $(@D)/netlist.v $@ $$from $$to --scope $(POWER_SCOPE)
	rm $(basename $@).vcd

# Parasitics of the stage, extracted once it is routed
$(POWER_DIR)/stage.spef: $(POWER_STAMP) checks/power/extract.tcl
	start=$$SECONDS; \
	$(POWER_ENV) $(POWER_OPENROAD) checks/power/extract.tcl > $(POWER_DIR)/extract.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/extract.log; exit 1; }; \
	echo "extraction $$((SECONDS - start)) s" > $(POWER_DIR)/time/4_extract

# Power at the typical corner, one session for the runs of each netlist
POWER_INPUTS := $(POWER_DIR)/stage.spef checks/power/power.tcl $(SDC_FUNC) $(SDC_SHARED)

$(POWER_DIR)/%/power.log: $(POWER_DIR)/%/idle.saif $(POWER_INPUTS)
	start=$$SECONDS; \
	$(POWER_ENV) POWER_CELLS=$(POWER_DIR)/$* POWER_RUNS="$(if $(filter gates,$*),workload $(POWER_DIR)/$*/workload.saif) idle $(POWER_DIR)/$*/idle.saif" \
	  $(POWER_OPENROAD) checks/power/power.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }; \
	echo "$* power $$((SECONDS - start)) s" > $(POWER_DIR)/time/5_$*_power

$(POWER_DIR)/gates/power.log: $(POWER_DIR)/gates/workload.saif

# Every cell's row in the table by unit and clock tree part
$(POWER_DIR)/classes.txt: $(POWER_STAMP) checks/power/classes.tcl
	$(POWER_ENV) POWER_UNITS="$(UNITS)" POWER_CLASSES=$@ $(POWER_OPENROAD) checks/power/classes.tcl \
	  > $(POWER_DIR)/classes.log 2>&1 || { rm -f $@; grep -v '^\[' $(POWER_DIR)/classes.log | tail -5; exit 1; }

check-power: $(POWER_DIR)/gates/power.log $(POWER_DIR)/classes.txt
	python3 checks/power/ratio.py $(POWER_DIR)/gates/power.log:idle $(POWER_DIR)/gates/power.log:workload \
	  --limit $(POWER_LIMIT) --full-limit $(POWER_FULL_LIMIT) --report $(POWER_DIR)/power.rpt \
	  --classes $(POWER_DIR)/classes.txt --cells idle $(POWER_DIR)/gates/idle.cells \
	  --cells workload $(POWER_DIR)/gates/workload.cells \
	  --note "netlist: $$(sed -n 1p $(POWER_DIR)/stage.txt)" --note "layout: $$(sed -n 2p $(POWER_DIR)/stage.txt)" \
	  --note "$$(grep -h '^POWER parasitics' $(POWER_DIR)/extract.log | cut -c7-)" \
	  --note "windows (ns): $$(paste -sd ' ' $(POWER_DIR)/windows.txt), seed $(POWER_SEED)" \
	  --note "steps: $$(cat $(POWER_DIR)/time/[1-5]_* | grep -v case | paste -sd ',' | sed 's/,/, /g')"

# The idle run with every clock gate held open must fail the ratio.
check-power-case: $(POWER_DIR)/case/power.log $(POWER_DIR)/gates/power.log
	status=0; \
	python3 checks/power/ratio.py $(POWER_DIR)/case/power.log:idle $(POWER_DIR)/gates/power.log:workload \
	  --limit $(POWER_LIMIT) > $(POWER_DIR)/case/ratio.txt || status=$$?; \
	cat $(POWER_DIR)/case/ratio.txt; \
	if [[ $$status -ne 1 ]] || ! grep -q '^POWER FAIL: idle power is .* of full load' $(POWER_DIR)/case/ratio.txt; then \
	  echo "check-power-case: the ratio did not fail on idle activity with every clock gate open"; exit 1; \
	fi
	@echo "check-power-case: failed as expected"

# Release 1.1's workload power (26.85 mW) must fail the full-load limit.
POWER_FULL_CASE := tests/cases/power_full_load_release_1_1.log
check-power-full-case: $(POWER_DIR)/gates/power.log
	status=0; \
	python3 checks/power/ratio.py $(POWER_DIR)/gates/power.log:idle $(POWER_FULL_CASE):workload \
	  --limit 100 --full-limit $(POWER_FULL_LIMIT) > $(POWER_DIR)/full_case.txt || status=$$?; \
	cat $(POWER_DIR)/full_case.txt; \
	if [[ $$status -ne 1 ]] || ! grep -q '^POWER FAIL: full-load standard-cell power is' $(POWER_DIR)/full_case.txt; then \
	  echo "check-power-full-case: release 1.1's workload power did not fail the full-load limit"; exit 1; \
	fi
	@echo "check-power-full-case: failed as expected"


# A register file that draws nothing in a copy of the workload run's cells
# must fail the table's sums.
POWER_ROWS_CASE := tests/cases/power_rows_file_unpowered.sed
check-power-rows-case: $(POWER_DIR)/gates/power.log $(POWER_DIR)/classes.txt
	mkdir -p $(POWER_DIR)/rows_case
	sed -f $(POWER_ROWS_CASE) $(POWER_DIR)/gates/workload.cells > $(POWER_DIR)/rows_case/workload.cells
	! cmp -s $(POWER_DIR)/gates/workload.cells $(POWER_DIR)/rows_case/workload.cells
	status=0; \
	python3 checks/power/ratio.py $(POWER_DIR)/gates/power.log:idle $(POWER_DIR)/gates/power.log:workload \
	  --limit 100 --classes $(POWER_DIR)/classes.txt --cells idle $(POWER_DIR)/gates/idle.cells \
	  --cells workload $(POWER_DIR)/rows_case/workload.cells > $(POWER_DIR)/rows_case/ratio.txt || status=$$?; \
	grep '^POWER' $(POWER_DIR)/rows_case/ratio.txt; \
	if [[ $$status -ne 1 ]] || ! grep -q '^POWER FAIL: workload: all rows sum to' $(POWER_DIR)/rows_case/ratio.txt; then \
	  echo "check-power-rows-case: the table's rows did not fail their sum"; exit 1; \
	fi
	@echo "check-power-rows-case: failed as expected"
