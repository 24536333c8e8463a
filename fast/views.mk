# Release 1.4's timing models against release 1.3's

FAST_VIEWS := $(FAST_BUILD)/views

ifneq ($(BUILD),$(FAST_BUILD))
$(FAST_BUILD)/views.stamp: FORCE
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAST_SIGNOFF_LEVEL) $(PINNED_LAYOUT_FAST) $@
endif

# Both levels' models on the views check's sample of ports. The layout is new, so the arcs move; the
# report gives each difference for the integration notes and fails only where a model cannot be read.
compare-views-fast: $(FAST_BUILD)/views.stamp $(ECO2_BUILD)/views.stamp
	@mkdir -p $(FAST_REPORTS)
	@python3 scripts/compare_views.py --new $(FAST_VIEWS) --old $(ECO2_VIEWS) --top $(TOP) \
	  --report $(FAST_REPORTS)/compare_views.txt

.PHONY: compare-views-fast
