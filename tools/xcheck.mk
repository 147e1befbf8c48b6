# Unknown-value check after reset, on the RTL and on the layout's netlist

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_BENCH ?= tb/pawpaw_fdm_xcheck.sv
XCHECK_MACROS := $(wildcard rtl/macros/*.v)
XCHECK_SIM = $(SIM) --top pawpaw_fdm_xcheck --seed 1 --threads 4 --build-threads 4 \
  --timescale 1ns/1ps -nospecify

# The RTL's clock gates are the kit's cell, run from its own model.
XCHECK_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
XCHECK_GATE_MODEL = $(XCHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call xcheck_run,LOG,FILES) runs the bench, keeps its log and shows its
# summary. Only exit 0 with the pass line passes, so a compile error or a
# crash fails as well.
xcheck_run = mkdir -p $(dir $(1)); echo "simulating, log in $(1)"; \
  status=0; $(XCHECK_SIM) $(2) $(XCHECK_BENCH) > $(1) 2>&1 || status=$$?; \
  grep -E '^XCHECK|XCHECK FAIL|error:|^FATAL' $(1) || true; \
  [[ $$status == 0 ]] && grep -q '^XCHECK PASS' $(1)

.PHONY: check-xprop check-xprop-case

check-xprop: | $(BUILD)
	@$(call xcheck_run,$(XCHECK_DIR)/rtl.log,$(XCHECK_RTL) $(XCHECK_MACROS) -v $(XCHECK_GATE_MODEL))

# The case is a copy of the RTL with one file changed by a sed script, and
# the check must fail on it at link_rx_ready.
XCHECK_CASE := tests/cases/xcheck_ready_without_reset.sed
XCHECK_CASE_SOURCE := rtl/fdm_ingress.sv
XCHECK_CASE_DIR = $(XCHECK_DIR)/case
XCHECK_CASE_COPY = $(XCHECK_CASE_DIR)/$(notdir $(XCHECK_CASE_SOURCE))

check-xprop-case: | $(BUILD)
	@mkdir -p $(XCHECK_CASE_DIR)
	@sed -f $(XCHECK_CASE) $(XCHECK_CASE_SOURCE) > $(XCHECK_CASE_COPY)
	@! cmp -s $(XCHECK_CASE_SOURCE) $(XCHECK_CASE_COPY) \
	  || { echo "$(XCHECK_CASE) no longer changes $(XCHECK_CASE_SOURCE)"; exit 1; }
	@if { $(call xcheck_run,$(XCHECK_CASE_DIR)/case.log,$(patsubst $(XCHECK_CASE_SOURCE),$(XCHECK_CASE_COPY),$(RTL_FILES)) \
	  $(XCHECK_MACROS) -v $(XCHECK_GATE_MODEL)); } > /dev/null; then \
	  echo "the check passed on the case, see $(XCHECK_CASE_DIR)/case.log"; exit 1; fi
	@grep -m1 'XCHECK: link_rx_ready is unknown' $(XCHECK_CASE_DIR)/case.log \
	  || { echo "the case did not fail on link_rx_ready, see $(XCHECK_CASE_DIR)/case.log"; exit 1; }

# Layout netlist, the final stage unless XCHECK_NETLIST names another.
# The kit has simulation models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are copies with the suffix changed.
XCHECK_NETLIST ?= $(BUILD)/layout/6_final.v
XCHECK_RVT_MODELS = $(wildcard $(XCHECK_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)
XCHECK_MODEL_DIR = $(XCHECK_DIR)/cells
XCHECK_MODELS = $(foreach flavour,RVT LVT SLVT,$(addprefix $(XCHECK_MODEL_DIR)/,$(subst _RVT_,_$(flavour)_,$(notdir $(XCHECK_RVT_MODELS)))))

$(XCHECK_MODEL_DIR)/%.v: | $(BUILD)
	@mkdir -p $(@D)
	@flavour=$(word 3,$(subst _, ,$*)); \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${flavour%VT}/g" \
	  $(XCHECK_CELL_MODELS)/$(subst _$(word 3,$(subst _, ,$*))_,_RVT_,$*).v > $@

# Fillers and decaps have no function, and the final netlist holds them
XCHECK_EMPTY_MODELS = $(foreach flavour,RVT LVT SLVT,$(XCHECK_MODEL_DIR)/empty_$(flavour).v)
XCHECK_MODELS += $(XCHECK_EMPTY_MODELS)

$(XCHECK_MODEL_DIR)/empty_%.v: $(XCHECK_CELL_MODELS)/empty.v | $(BUILD)
	@mkdir -p $(@D)
	@flavour=$*; sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${flavour%VT}/g" $< > $@

# The netlist bench gives the flush handshakes' state flops a known start
# (see the bench), so the flops are listed from the netlist itself.
# $(call xcheck_handshake_flops,NETLIST,DIR) writes the list as an include
# into DIR and fails unless it finds the twelve rising-edge scan flops.
xcheck_handshake_flops = mkdir -p $(2); awk -v expected=12 ' \
  match($$2, /^\\u_queue[01]\.u_(write|read)\.u_flush\.own\[[0-2]\]/) { \
    if ($$1 !~ /^SDFH/) { print "handshake flop " $$2 " is a " $$1 ", not a rising-edge scan flop" > "/dev/stderr"; bad = 1; } \
    printf "`HANDSHAKE_FLOP(%s , %s, %d, %s)\n", $$2, substr($$2, 9, 1), $$2 ~ /u_read/, substr($$2, RLENGTH - 1, 1); \
    count++; } \
  END { printf "localparam int HANDSHAKE_FLOPS = %d;\n", count; \
    if (bad || count != expected) { print "found " count + 0 " handshake state flops, expected " expected > "/dev/stderr"; exit 1; } }' \
  $(1) > $(2)/handshake_flops.svh.new && mv $(2)/handshake_flops.svh.new $(2)/handshake_flops.svh

# $(call xcheck_netlist_run,NETLIST,DIR,STARTS) runs the bench on the netlist
# from every start, keeps each log and shows the summary of each failing
# start. Only a pass line from every start passes.
XCHECK_STARTS ?= $(shell seq 0 63)
xcheck_netlist_run = echo "simulating $(words $(3)) starts, logs in $(2)"; \
  failed=0; \
  for start in $(3); do \
    log=$(2)/start_$$start.log; status=0; \
    $(XCHECK_SIM) +define+XCHECK_NETLIST +incdir+$(2) +handshake_start=$$start \
      $(1) $(XCHECK_MACROS) $(addprefix -v ,$(XCHECK_MODELS)) $(XCHECK_BENCH) > $$log 2>&1 || status=$$?; \
    if [[ $$status != 0 ]] || ! grep -q '^XCHECK PASS' $$log; then \
      failed=$$((failed + 1)); echo "start $$start fails, $$log:"; \
      grep -E '^XCHECK: .* unknown in|XCHECK FAIL|error:|^FATAL' $$log | head -20 || true; \
    fi; \
  done; \
  echo "XCHECK netlist: $$(( $(words $(3)) - failed )) of $(words $(3)) starts pass"; \
  [[ $$failed == 0 ]] && grep -h '^XCHECK PASS' $(2)/start_$(firstword $(3)).log

.PHONY: check-xprop-netlist check-xprop-netlist-case

check-xprop-netlist: $(XCHECK_MODELS)
	@[[ -f $(XCHECK_NETLIST) ]] || { echo "$(XCHECK_NETLIST) is missing; the newest stage is" \
	  "$$(ls -t $(BUILD)/layout/*.v 2>/dev/null | head -1), which XCHECK_NETLIST can name"; exit 1; }
	@echo "netlist $(XCHECK_NETLIST) of $$(date -r $(XCHECK_NETLIST) '+%Y-%m-%d %H:%M:%S')"
	@$(call xcheck_handshake_flops,$(XCHECK_NETLIST),$(XCHECK_DIR)/netlist)
	@$(call xcheck_netlist_run,$(XCHECK_NETLIST),$(XCHECK_DIR)/netlist,$(XCHECK_STARTS))

# The netlist case is a copy of the netlist changed by a sed script. The run
# from one start must fail, and link_rx_ready must be the only output named.
XCHECK_NETLIST_CASE := tests/cases/xcheck_netlist_ready_toggles.sed
XCHECK_NETLIST_CASE_START := 0
XCHECK_NETLIST_CASE_DIR = $(XCHECK_DIR)/netlist_case
XCHECK_NETLIST_CASE_COPY = $(XCHECK_NETLIST_CASE_DIR)/$(notdir $(XCHECK_NETLIST))

check-xprop-netlist-case: $(XCHECK_MODELS)
	@[[ -f $(XCHECK_NETLIST) ]] || { echo "$(XCHECK_NETLIST) is missing"; exit 1; }
	@mkdir -p $(XCHECK_NETLIST_CASE_DIR)
	@sed -f $(XCHECK_NETLIST_CASE) $(XCHECK_NETLIST) > $(XCHECK_NETLIST_CASE_COPY)
	@! cmp -s $(XCHECK_NETLIST) $(XCHECK_NETLIST_CASE_COPY) \
	  || { echo "$(XCHECK_NETLIST_CASE) no longer changes $(XCHECK_NETLIST)"; exit 1; }
	@echo "netlist $(XCHECK_NETLIST) of $$(date -r $(XCHECK_NETLIST) '+%Y-%m-%d %H:%M:%S'), changed by $(XCHECK_NETLIST_CASE)"
	@$(call xcheck_handshake_flops,$(XCHECK_NETLIST_CASE_COPY),$(XCHECK_NETLIST_CASE_DIR))
	@if { $(call xcheck_netlist_run,$(XCHECK_NETLIST_CASE_COPY),$(XCHECK_NETLIST_CASE_DIR),$(XCHECK_NETLIST_CASE_START)); } \
	  > $(XCHECK_NETLIST_CASE_DIR)/summary.txt 2>&1; then \
	  echo "the check passed on the case, see $(XCHECK_NETLIST_CASE_DIR)/summary.txt"; exit 1; fi
	@log=$(XCHECK_NETLIST_CASE_DIR)/start_$(XCHECK_NETLIST_CASE_START).log; \
	  grep -m1 'XCHECK: link_rx_ready is unknown' $$log \
	  || { echo "the case did not fail on link_rx_ready, see $$log"; exit 1; }; \
	  others=$$(grep -oE 'XCHECK: [a-z0-9_]+ is unknown' $$log | grep -v link_rx_ready || true); \
	  [[ -z $$others ]] || { echo "the case failed on more than link_rx_ready, see $$log:"; echo "$$others"; exit 1; }
