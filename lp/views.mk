# Release 1.2's timing models against release 1.1's

LP_VIEWS := $(LP_BUILD)/views
ECO_VIEWS := $(ECO_BUILD)/views

# Views of the other levels, each built by its own make on the layout that stands. The level variables
# come from lp/checks.mk, and without them the call would land on this rule again, so it stops instead.
ifneq ($(BUILD),$(LP_BUILD))
$(LP_BUILD)/views.stamp: FORCE
	$(if $(LP_SIGNOFF_LEVEL),,$(error views of $(LP_BUILD): LP_SIGNOFF_LEVEL is not defined))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LP_SIGNOFF_LEVEL) $(PINNED_LAYOUT_LP) $@
endif

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/views.stamp: FORCE
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_LEVEL) $(PINNED_LAYOUT_ECO) $@
endif

# Both levels' models on the views check's sample of ports. The top keeps the clock tree that it balanced
# to release 1.1, so the clock insertion rows matter most.
compare-views: $(LP_BUILD)/views.stamp $(ECO_BUILD)/views.stamp
	@mkdir -p $(LP_REPORTS)
	@python3 scripts/compare_views.py --new $(LP_VIEWS) --old $(ECO_VIEWS) --top $(TOP) \
	  --report $(LP_REPORTS)/compare_views.txt

# Copies of release 1.1's models, unchanged, with one arc shifted, and with an arc, a port, a corner or
# the end of a file removed; each must pass or fail for its own reason.
test-compare-views: $(ECO_BUILD)/views.stamp
	@python3 scripts/test_compare_views.py --source $(ECO_VIEWS) --top $(TOP) --work $(LP_BUILD)/compare_views_test

.PHONY: compare-views test-compare-views
