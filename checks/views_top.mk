# Read-back of the block's timing models in a one-instance top, against flat timing

VIEWS_TOP_STAGE ?= 6_final
VIEWS_TOP_LAYOUT ?= $(LAYOUT_DIR)/$(VIEWS_TOP_STAGE).odb
VIEWS_TOP_NETLIST ?= $(LAYOUT_DIR)/$(VIEWS_TOP_STAGE).v
VIEWS_TOP_VIEWS ?= $(BUILD)/views
VIEWS_TOP_DIR ?= $(BUILD)/views_top
VIEWS_TOP_CORNERS ?= slow fast typical
VIEWS_TOP_MODEL_slow ?= $(VIEWS_TOP_VIEWS)/$(DESIGN_TOP).slow.lib
VIEWS_TOP_MODEL_fast ?= $(VIEWS_TOP_VIEWS)/$(DESIGN_TOP).fast.lib
VIEWS_TOP_MODEL_typical ?= $(VIEWS_TOP_VIEWS)/$(DESIGN_TOP).typical.lib
views_top_libs_slow = $(SLOW_LIBS)
views_top_libs_fast = $(FAST_LIBS)
views_top_libs_typical = $(TYPICAL_LIBS)

# The wrapper has no cells of its own. It needs the kit's buffers only for the
# driving cell that the block's constraints put on every input.
views_top_side = VIEWS_TOP_CORNER=$(1) VIEWS_TOP_SIDE=$(2) VIEWS_TOP_REPORT=$(VIEWS_TOP_DIR)/$(1).$(2).txt
views_top_corner = \
  $(call views_top_side,$(1),flat) VIEWS_TOP_LIBS="$(views_top_libs_$(1)) $(MACRO_LIBS)" \
    $(PNR) checks/views_top.tcl > $(VIEWS_TOP_DIR)/$(1).flat.log 2>&1 || tail -3 $(VIEWS_TOP_DIR)/$(1).flat.log; \
  $(call views_top_side,$(1),view) VIEWS_TOP_LIBS="$(foreach lib,$(views_top_libs_$(1)),$(if $(findstring _INVBUF_RVT_,$(lib)),$(lib)))" \
    VIEWS_TOP_MODEL=$(VIEWS_TOP_MODEL_$(1)) sta -no_init -no_splash -exit checks/views_top.tcl \
    > $(VIEWS_TOP_DIR)/$(1).view.log 2>&1 || tail -3 $(VIEWS_TOP_DIR)/$(1).view.log; \
  python3 checks/views_top.py compare $(1) $(VIEWS_TOP_DIR)/$(1).view.txt $(VIEWS_TOP_DIR)/$(1).flat.txt \
    >> $(VIEWS_TOP_DIR)/views_top.rpt || status=1;

.PHONY: check-views-top check-views-top-case
check-views-top: | $(BUILD)
	@rm -rf $(VIEWS_TOP_DIR) && mkdir -p $(VIEWS_TOP_DIR)
	@export PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_TOP_SDC=$(SDC_FUNC) VIEWS_TOP_LAYOUT=$(VIEWS_TOP_LAYOUT) \
	  VIEWS_TOP_WRAPPER=$(VIEWS_TOP_DIR)/$(DESIGN_TOP)_top.v VIEWS_TOP_DESIGN=$(DESIGN_TOP)_top; \
	status=0; \
	python3 checks/views_top.py wrapper $(VIEWS_TOP_NETLIST) $(VIEWS_TOP_DIR)/$(DESIGN_TOP)_top.v \
	  --block $(DESIGN_TOP) --top $(DESIGN_TOP)_top > $(VIEWS_TOP_DIR)/views_top.rpt || status=1; \
	$(foreach corner,$(VIEWS_TOP_CORNERS),$(call views_top_corner,$(corner))) \
	cat $(VIEWS_TOP_DIR)/views_top.rpt; exit $$status

# The slow model with the clock-to-output arcs of link_rx_ready made 100 ps
# late must fail on that port alone, in setup and in hold.
VIEWS_TOP_CASE_DIR ?= $(BUILD)/views_top_case
VIEWS_TOP_CASE_SED := tests/cases/views_top_late_ready.sed
check-views-top-case: | $(BUILD)
	@rm -rf $(VIEWS_TOP_CASE_DIR) && mkdir -p $(VIEWS_TOP_CASE_DIR)
	sed -f $(VIEWS_TOP_CASE_SED) $(VIEWS_TOP_MODEL_slow) > $(VIEWS_TOP_CASE_DIR)/$(DESIGN_TOP).slow.lib
	! cmp -s $(VIEWS_TOP_MODEL_slow) $(VIEWS_TOP_CASE_DIR)/$(DESIGN_TOP).slow.lib
	! $(MAKE) --no-print-directory check-views-top VIEWS_TOP_CORNERS=slow VIEWS_TOP_DIR=$(VIEWS_TOP_CASE_DIR)/check \
	  VIEWS_TOP_MODEL_slow=$(VIEWS_TOP_CASE_DIR)/$(DESIGN_TOP).slow.lib > $(VIEWS_TOP_CASE_DIR)/check.log 2>&1
	grep -E "^FAIL  slow setup link_rx_ready differs by -[0-9.]+ ps" $(VIEWS_TOP_CASE_DIR)/check.log
	grep -E "^FAIL  slow hold link_rx_ready differs by \+[0-9.]+ ps" $(VIEWS_TOP_CASE_DIR)/check.log
	! grep "^FAIL" $(VIEWS_TOP_CASE_DIR)/check.log | grep -v " link_rx_ready differs by "
