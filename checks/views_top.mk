# Read-back of the block's timing models in a one-instance top, against flat timing

VIEWS_TOP_STAGE ?= 6_final
VIEWS_TOP_LAYOUT ?= $(LAYOUT_DIR)/$(VIEWS_TOP_STAGE).odb
VIEWS_TOP_NETLIST ?= $(LAYOUT_DIR)/$(VIEWS_TOP_STAGE).v
VIEWS_TOP_VIEWS ?= $(VIEWS_DIR)
VIEWS_TOP_LEF ?= $(VIEWS_TOP_VIEWS)/$(DESIGN_TOP).lef
VIEWS_TOP_DIR ?= $(BUILD)/views_top
VIEWS_TOP_FLAT_DIR ?= $(BUILD)/views_top_flat
VIEWS_TOP_CORNERS ?= slow fast typical
VIEWS_TOP_MODEL_slow ?= $(VIEWS_TOP_VIEWS)/$(DESIGN_TOP).slow.lib
VIEWS_TOP_MODEL_fast ?= $(VIEWS_TOP_VIEWS)/$(DESIGN_TOP).fast.lib
VIEWS_TOP_MODEL_typical ?= $(VIEWS_TOP_VIEWS)/$(DESIGN_TOP).typical.lib
views_top_libs_slow = $(SLOW_LIBS)
views_top_libs_fast = $(FAST_LIBS)
views_top_libs_typical = $(TYPICAL_LIBS)

# Flat timing of the layout
# It takes most of the check's time and does not depend on the models, so it
# is kept for each corner and redone only when the layout or the scripts
# change. The layout is not a prerequisite, so that this check never starts
# the layout flow: a stamp of its name, size and time stands in for it.
VIEWS_TOP_FLAT_STAMP := $(VIEWS_TOP_FLAT_DIR)/layout.txt
$(VIEWS_TOP_FLAT_STAMP): FORCE | $(BUILD)
	@mkdir -p $(@D)
	@[[ -f $(VIEWS_TOP_LAYOUT) ]] || { echo "FAIL  $(VIEWS_TOP_LAYOUT) is missing: name another stage with VIEWS_TOP_STAGE"; exit 1; }
	@{ stat -c '%n %s %y' $(VIEWS_TOP_LAYOUT); sha256sum checks/views_top.tcl $(SDC_FUNC) flow/settings.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_TOP_FLAT_DIR)/%.flat.txt: $(VIEWS_TOP_FLAT_STAMP)
	@rm -f $@
	@PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_TOP_SDC=$(SDC_FUNC) VIEWS_TOP_LAYOUT=$(VIEWS_TOP_LAYOUT) \
	  VIEWS_TOP_CORNER=$* VIEWS_TOP_SIDE=flat VIEWS_TOP_REPORT=$@ VIEWS_TOP_LIBS="$(views_top_libs_$*) $(MACRO_LIBS)" \
	  $(PNR) checks/views_top.tcl > $(VIEWS_TOP_FLAT_DIR)/$*.flat.log 2>&1 \
	  || { rm -f $@; tail -3 $(VIEWS_TOP_FLAT_DIR)/$*.flat.log; exit 1; }

# The wrapper has no cells of its own. It needs the kit's buffers only for the
# driving cell that the block's constraints put on every input.
views_top_corner = \
  VIEWS_TOP_CORNER=$(1) VIEWS_TOP_SIDE=view VIEWS_TOP_REPORT=$(VIEWS_TOP_DIR)/$(1).view.txt \
    VIEWS_TOP_LIBS="$(foreach lib,$(views_top_libs_$(1)),$(if $(findstring _INVBUF_RVT_,$(lib)),$(lib)))" \
    VIEWS_TOP_MODEL=$(VIEWS_TOP_MODEL_$(1)) sta -no_init -no_splash -exit checks/views_top.tcl \
    > $(VIEWS_TOP_DIR)/$(1).view.log 2>&1 || tail -3 $(VIEWS_TOP_DIR)/$(1).view.log; \
  python3 checks/views_top.py compare $(1) $(VIEWS_TOP_DIR)/$(1).view.txt $(VIEWS_TOP_FLAT_DIR)/$(1).flat.txt \
    --lef $(VIEWS_TOP_LEF) --block $(DESIGN_TOP) >> $(VIEWS_TOP_DIR)/views_top.rpt || status=1;

.PHONY: check-views-top check-views-top-case check-views-top-slack-case
check-views-top: $(foreach corner,$(VIEWS_TOP_CORNERS),$(VIEWS_TOP_FLAT_DIR)/$(corner).flat.txt) | $(BUILD)
	@rm -rf $(VIEWS_TOP_DIR) && mkdir -p $(VIEWS_TOP_DIR)
	@export PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_TOP_SDC=$(SDC_FUNC) \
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
	! grep -E "^FAIL  .* differs by " $(VIEWS_TOP_CASE_DIR)/check.log | grep -v " link_rx_ready differs by "

# The slow model with io_valid's late clock-to-output arc made 20 ps slower
# than its flat setup slack allows must fail on io_valid's negative setup
# slack alone.
VIEWS_TOP_SLACK_CASE_DIR ?= $(BUILD)/views_top_slack_case
VIEWS_TOP_SLACK_CASE := tests/cases/views_top_slow_valid.py
check-views-top-slack-case: $(VIEWS_TOP_FLAT_DIR)/slow.flat.txt | $(BUILD)
	@rm -rf $(VIEWS_TOP_SLACK_CASE_DIR) && mkdir -p $(VIEWS_TOP_SLACK_CASE_DIR)
	slack=$$(awk '$$1 == "slack" && $$2 == "setup" && $$3 == "io_valid" {print $$4}' $<); \
	[[ -n $$slack ]] || { echo "no setup slack of io_valid in $<"; exit 1; }; \
	python3 $(VIEWS_TOP_SLACK_CASE) $(VIEWS_TOP_MODEL_slow) $(VIEWS_TOP_SLACK_CASE_DIR)/$(DESIGN_TOP).slow.lib \
	  --pin io_valid --add $$(python3 -c "print(max(0.0, $$slack) + 20)")
	! $(MAKE) --no-print-directory check-views-top VIEWS_TOP_CORNERS=slow VIEWS_TOP_DIR=$(VIEWS_TOP_SLACK_CASE_DIR)/check \
	  VIEWS_TOP_MODEL_slow=$(VIEWS_TOP_SLACK_CASE_DIR)/$(DESIGN_TOP).slow.lib > $(VIEWS_TOP_SLACK_CASE_DIR)/check.log 2>&1
	grep -E "^FAIL  slow setup io_valid model slack -(1[5-9]|[2-4][0-9])\.[0-9] ps is negative" $(VIEWS_TOP_SLACK_CASE_DIR)/check.log
	! grep -E "^FAIL  slow hold io_valid " $(VIEWS_TOP_SLACK_CASE_DIR)/check.log
	! grep -E "^FAIL  .* differs by " $(VIEWS_TOP_SLACK_CASE_DIR)/check.log | grep -v " setup io_valid differs by "
