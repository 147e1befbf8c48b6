# Unknown-value check after reset, on the RTL and on the layout's netlist

XCHECK_DIR = $(BUILD)/xcheck
XCHECK_BENCH := tb/pawpaw_fdm_xcheck.sv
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

.PHONY: check-xprop check-xprop-case check-xprop-netlist

check-xprop: | $(BUILD)
	@$(call xcheck_run,$(XCHECK_DIR)/rtl.log,$(RTL_FILES) $(XCHECK_MACROS) -v $(XCHECK_GATE_MODEL))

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
	@! { $(call xcheck_run,$(XCHECK_CASE_DIR)/case.log,$(patsubst $(XCHECK_CASE_SOURCE),$(XCHECK_CASE_COPY),$(RTL_FILES)) \
	  $(XCHECK_MACROS) -v $(XCHECK_GATE_MODEL)); } > /dev/null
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

check-xprop-netlist: $(XCHECK_MODELS)
	@[[ -f $(XCHECK_NETLIST) ]] || { echo "$(XCHECK_NETLIST) is missing; the newest stage is" \
	  "$$(ls -t $(BUILD)/layout/*.v 2>/dev/null | head -1), which XCHECK_NETLIST can name"; exit 1; }
	@echo "netlist $(XCHECK_NETLIST) of $$(date -r $(XCHECK_NETLIST) '+%Y-%m-%d %H:%M:%S')"
	@$(call xcheck_run,$(XCHECK_DIR)/netlist.log,$(XCHECK_NETLIST) $(XCHECK_MACROS) $(addprefix -v ,$(XCHECK_MODELS)))
