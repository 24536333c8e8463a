# Release 1.3's timing models against release 1.2's

ECO2_VIEWS := $(ECO2_BUILD)/views

ifneq ($(BUILD),$(ECO2_BUILD))
$(ECO2_BUILD)/views.stamp: FORCE
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_SIGNOFF_LEVEL) $(PINNED_LAYOUT_ECO2) $@
endif

# Release 1.3's views, which make release writes for the 1.0 GHz bin, with the views check
ifneq ($(BUILD),$(ECO2_BUILD))
check-views-eco2: $(ECO2_BUILD)/views.stamp
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_SIGNOFF_LEVEL) $(PINNED_LAYOUT_ECO2) check-views
endif

.PHONY: check-views-eco2

# Both levels' models on the views check's sample of ports. The change touches no port's path, so every
# arc should stay within the tolerance of the views check.
compare-views-eco2: $(ECO2_BUILD)/views.stamp $(LP_BUILD)/views.stamp
	@mkdir -p $(ECO2_REPORTS)
	@python3 scripts/compare_views.py --new $(ECO2_VIEWS) --old $(LP_VIEWS) --top $(TOP) \
	  --report $(ECO2_REPORTS)/compare_views.txt

.PHONY: compare-views-eco2
