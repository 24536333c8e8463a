# Release 1.4's timing models against release 1.3's

FAST_VIEWS := $(FAST_BUILD)/views

ifneq ($(BUILD),$(FAST_BUILD))
$(FAST_BUILD)/views.stamp: FORCE
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAST_SIGNOFF_LEVEL) $(PINNED_LAYOUT_FAST) $@
endif

# Each views folder's constraints must come from its own level's constraints and views script, whichever
# level's make wrote them. make check-views-source VIEWS_DIR=... VIEWS_SDC_DIR=... VIEWS_TCL=... runs it on
# any folder.
define views_source
for mode in $(VIEW_MODES); do \
  line="$$(head -1 $(1)/$(TOP)_$$mode.sdc 2>/dev/null)"; \
  [ "$$line" = "# $(TOP), $$mode mode: $(2)/$$mode.sdc written out by $(3) for the hand-off" ] \
    || { echo "views: $(1)/$(TOP)_$$mode.sdc is not from $(2)/$$mode.sdc by $(3): '$$line'"; exit 1; }; \
done; echo "views: $(1) from $(2) by $(3)"
endef

check-views-source:
	@$(call views_source,$(VIEWS_DIR),$(VIEWS_SDC_DIR),$(VIEWS_TCL))

.PHONY: check-views-source

# Both levels' models on the views check's sample of ports. The layout is new, so the arcs move; the
# report gives each difference for the integration notes and fails only where a model cannot be read.
compare-views-fast: $(FAST_BUILD)/views.stamp $(ECO2_BUILD)/views.stamp
	@$(call views_source,$(FAST_VIEWS),constraints/fast,flow/fast/views.tcl)
	@$(call views_source,$(ECO2_VIEWS),constraints,flow/views.tcl)
	@mkdir -p $(FAST_REPORTS)
	@python3 scripts/compare_views.py --new $(FAST_VIEWS) --old $(ECO2_VIEWS) --top $(TOP) \
	  --report $(FAST_REPORTS)/compare_views.txt

.PHONY: compare-views-fast
