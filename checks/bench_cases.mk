# Bench runs on the RTL with the queue write probe, and their failing cases

BENCH_DIR := $(BUILD)/tb_bench_work
BENCH_TOP := $(call read_design,[design["bench"]["top"]])
BENCH_FILES := $(call read_design,design["bench"]["files"])
BENCH_MACRO_MODELS := $(call read_design,macro["model"] for macro in design["macros"])
BENCH_PERIOD := $(call read_design,[str(clock["period_ns"]) for clock in design["clocks"] if clock["port"] == "lclk"])
BENCH_TEST ?= workload
BENCH_SEED ?= 1

# The RTL's clock gates are the kit's cell, run from its own model.
BENCH_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The simulator's command for these runs, BENCH_SIM, stands in tools/tools.mk.
# It builds in the probe of the queue write pointers, which reaches inside
# dut, so the sign-off's bench is built without it.

# $(call bench_run,LOG,RTL,TEST) runs one test and keeps its log. It passes
# only with exit 0, no failure and BENCH PASS as the last line, so a compile
# error or a crash fails as well.
bench_run = mkdir -p $(dir $(1)); echo "$(3), seed $(BENCH_SEED), log in $(1)"; \
  status=0; $(BENCH_SIM) $(2) $(BENCH_MACRO_MODELS) $(SIM_LIBRARY) $(BENCH_GATE_MODEL) $(BENCH_FILES) \
    +test=$(3) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(1) 2>&1 || status=$$?; \
  grep -E '^FIGURE|^BENCH|error' $(1) | grep -v '^BENCH note' | head -20 || true; \
  [[ $$status == 0 ]] && ! grep -q 'BENCH FAIL' $(1) && [[ "$$(tail -1 $(1))" == "BENCH PASS" ]]

# $(call bench_case,SED,SOURCES,TEST,MESSAGE) runs a test on a copy of the
# RTL in which each file of SOURCES is changed by one sed script. It passes
# only if the script changes every one of them, the run fails and its first
# failure matches MESSAGE.
bench_case = mkdir -p $(BENCH_DIR)/$(3)_case; \
  $(foreach source,$(2),sed -f $(1) $(source) > $(BENCH_DIR)/$(3)_case/$(notdir $(source)); \
    ! cmp -s $(source) $(BENCH_DIR)/$(3)_case/$(notdir $(source)) || { echo "$(1) no longer changes $(source)"; exit 1; };) \
  ! { $(call bench_run,$(BENCH_DIR)/$(3)_case/$(3).log,$(foreach file,$(RTL_FILES),$(if $(filter $(file),$(2)),$(BENCH_DIR)/$(3)_case/$(notdir $(file)),$(file))),$(3)); } > /dev/null; \
  grep -m1 'BENCH FAIL at' $(BENCH_DIR)/$(3)_case/$(3).log | grep -E '$(4)' \
    || { echo "the $(3) run did not fail first on $(4), see $(BENCH_DIR)/$(3)_case/$(3).log"; exit 1; }

.PHONY: bench-test bench-latency bench-latency-case bench-powerup bench-powerup-case \
  bench-read-gate bench-read-gate-case bench-reset-edge bench-reset-edge-case bench-powerup-start \
  bench-powerup-start-case bench-flush-count bench-flush-count-case

bench-test: | $(BUILD)
	@$(call bench_run,$(BENCH_DIR)/$(BENCH_TEST).$(BENCH_SEED).log,$(RTL_FILES),$(BENCH_TEST))

bench-latency: | $(BUILD)
	@$(call bench_run,$(BENCH_DIR)/latency.$(BENCH_SEED).log,$(RTL_FILES),latency)
	@grep -q '^FIGURE m2s_queue_lclk_worst' $(BENCH_DIR)/latency.$(BENCH_SEED).log \
	  || { echo "no queue write figure in $(BENCH_DIR)/latency.$(BENCH_SEED).log"; exit 1; }

bench-powerup: | $(BUILD)
	@$(call bench_run,$(BENCH_DIR)/powerup_order.$(BENCH_SEED).log,$(RTL_FILES),powerup_order)

# The Gray write pointer reaches the read side four lclk edges late, which
# the channel port's bound hides.
BENCH_LATENCY_CASE := tests/cases/bench_queue_write_late.sed
BENCH_LATENCY_FAILURE := queue [01]: M2S (Req|RwD) [0-9a-f]+ written [0-9]+ lclk cycles after its last beat .* bound 9

bench-latency-case: | $(BUILD)
	@$(call bench_case,$(BENCH_LATENCY_CASE),rtl/fdm_queue_write.sv,latency,$(BENCH_LATENCY_FAILURE))

# An lclk register access in lclk reset is passed to lclk instead of being
# answered at once.
BENCH_POWERUP_CASE := tests/cases/bench_lclk_access_in_reset.sed
BENCH_POWERUP_FAILURE := INTERLEAVE read in lclk reset: error 1 after [0-9]+ waits

bench-powerup-case: | $(BUILD)
	@$(call bench_case,$(BENCH_POWERUP_CASE),rtl/fdm_regs.sv,powerup_order,$(BENCH_POWERUP_FAILURE))

# A read side that powers up showing a transfer, with its read pointer equal
# to the write pointer it sees, has nothing to open its root gate for. Only
# the mclk reset opens it then, before the flush's zero step, which the lclk
# reset holds back. Without that term the port offers the planted transfer
# once mclk is out of reset.
BENCH_READ_GATE_BENCH := checks/read_gate_tb.sv
BENCH_READ_GATE_TEST := reset_mclk0
BENCH_READ_GATE_CASE := tests/cases/bench_read_gate_without_reset.sed
BENCH_READ_GATE_FAILURE := mc[01]: header 00000000000000[04]0ffffff(ff|fe)00000004 is not pending

bench-read-gate bench-read-gate-case: BENCH_TOP := pawpaw_fdm_read_gate_tb
bench-read-gate bench-read-gate-case: BENCH_FILES += $(BENCH_READ_GATE_BENCH)
bench-read-gate bench-read-gate-case: BENCH_SIM = $(BENCH_START_SIM)

bench-read-gate: | $(BUILD)
	@$(call bench_run,$(BENCH_DIR)/read_gate.$(BENCH_SEED).log,$(RTL_FILES),$(BENCH_READ_GATE_TEST))

bench-read-gate-case: | $(BUILD)
	@$(call bench_case,$(BENCH_READ_GATE_CASE),rtl/fdm_queue_read.sv,$(BENCH_READ_GATE_TEST),$(BENCH_READ_GATE_FAILURE))

# lclk resets in mid-traffic, the pin falling at seven phases of the cycle,
# from a bench of its own. Nothing may be transferred on the flit input or a
# north stream from the third lclk edge with the pin low.
BENCH_RESET_EDGE_BENCH := checks/reset_edge_tb.sv

BENCH_RESET_EDGE_CASE := tests/cases/bench_ports_without_reset.sed
BENCH_RESET_EDGE_SOURCES := rtl/fdm_ingress.sv rtl/fdm_out_buffer.sv
BENCH_RESET_EDGE_FAILURE := lclk reset at 0.05 of the cycle: beat taken on edge E3

bench-reset-edge bench-reset-edge-case: BENCH_TOP := pawpaw_fdm_reset_edge_tb
bench-reset-edge bench-reset-edge-case: BENCH_FILES := $(BENCH_RESET_EDGE_BENCH)

bench-reset-edge: | $(BUILD)
	@$(call bench_run,$(BENCH_DIR)/reset_edge.$(BENCH_SEED).log,$(RTL_FILES),reset_edge)

bench-reset-edge-case: | $(BUILD)
	@$(call bench_case,$(BENCH_RESET_EDGE_CASE),$(BENCH_RESET_EDGE_SOURCES),reset_edge,$(BENCH_RESET_EDGE_FAILURE))

# Power-up from planted states in which a gated lclk region holds values while
# all its enable terms are low, every other register starting at 0. No north
# valid may be high from the third lclk edge on, and nothing spurious may come
# out once the block runs.
BENCH_POWERUP_START_BENCH := checks/powerup_start_tb.sv

BENCH_POWERUP_START_CASE := tests/cases/bench_regions_without_reset.sed
BENCH_POWERUP_START_SOURCES := rtl/pawpaw_fdm.sv
BENCH_POWERUP_START_FAILURE := start: planted state kept after lclk edge 3

bench-powerup-start bench-powerup-start-case: BENCH_TOP := pawpaw_fdm_powerup_start_tb
bench-powerup-start bench-powerup-start-case: BENCH_FILES := $(BENCH_POWERUP_START_BENCH)
bench-powerup-start bench-powerup-start-case: BENCH_SIM = $(BENCH_START_SIM)

bench-powerup-start: | $(BUILD)
	@$(call bench_run,$(BENCH_DIR)/powerup_start.$(BENCH_SEED).log,$(RTL_FILES),powerup_start)

bench-powerup-start-case: | $(BUILD)
	@$(call bench_case,$(BENCH_POWERUP_START_CASE),$(BENCH_POWERUP_START_SOURCES),powerup_start,$(BENCH_POWERUP_START_FAILURE))

# mclk resets while lclk is stopped, after the controller has taken all ten
# Reqs of its queue: FLUSH_DROPPED must not move and every credit must come
# back once, on both channels.
BENCH_FLUSH_COUNT_BENCH := checks/flush_count_tb.sv

BENCH_FLUSH_COUNT_CASE := tests/cases/bench_flush_count_read_entries.sed
BENCH_FLUSH_COUNT_FAILURE := mc0.* released before lclk restarts: FLUSH_DROPPED rose by [0-9]+ though the controller had taken every entry

bench-flush-count bench-flush-count-case: BENCH_TOP := pawpaw_fdm_flush_count_tb
bench-flush-count bench-flush-count-case: BENCH_FILES := $(BENCH_FLUSH_COUNT_BENCH)

bench-flush-count: | $(BUILD)
	@$(call bench_run,$(BENCH_DIR)/flush_count.$(BENCH_SEED).log,$(RTL_FILES),flush_count)

bench-flush-count-case: | $(BUILD)
	@$(call bench_case,$(BENCH_FLUSH_COUNT_CASE),rtl/fdm_queue_write.sv,flush_count,$(BENCH_FLUSH_COUNT_FAILURE))
