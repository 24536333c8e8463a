# Cells, area and power by class of a final layout, for run records:
#   make census CENSUS_NETLIST=build/limmat_rop_lp/17_final.v CENSUS_SIGNOFF=build/signoff_lp CENSUS_OUT=census.rst
# The macros' specification figures are added to the total as sign-off adds them. CENSUS_ACTIVITY= (empty)
# leaves the macro clock duty out.

CENSUS_LEF ?= $(SC_LEF) $(ADDITIONAL_LEFS)
CENSUS_ACTIVITY ?= $(CENSUS_SIGNOFF)/activity/activity.tcl
CENSUS_SPEC_MACRO_MW ?= 24.6

census:
	$(if $(CENSUS_NETLIST),,$(error census: CENSUS_NETLIST is not set))
	$(if $(CENSUS_SIGNOFF),,$(error census: CENSUS_SIGNOFF is not set))
	$(if $(CENSUS_OUT),,$(error census: CENSUS_OUT is not set))
	@test -f $(CENSUS_SIGNOFF)/report.json || { echo "census: no finished sign-off in $(CENSUS_SIGNOFF)"; exit 1; }
	@python3 scripts/census.py --netlist $(CENSUS_NETLIST) --lef $(CENSUS_LEF) \
	  --power $(CENSUS_SIGNOFF)/power/instances.tsv $(if $(CENSUS_ACTIVITY),--activity $(CENSUS_ACTIVITY)) \
	  --spec-macro-mw $(CENSUS_SPEC_MACRO_MW) --out $(CENSUS_OUT)

# Release 1.1's final layout and sign-off, whose power table loses its last 1000 lines
# for the failing case
CENSUS_TEST_NETLIST ?= $(ECO_BUILD)/e4_final.v
CENSUS_TEST_SIGNOFF ?= $(ECO_SIGNOFF_OUT)
CENSUS_TEST_WORK ?= $(LP_BUILD)/census_test

test-census:
	@scripts/test_census.sh $(CENSUS_TEST_NETLIST) $(CENSUS_TEST_SIGNOFF)/power/instances.tsv $(CENSUS_TEST_WORK) \
	  $(CENSUS_LEF)

.PHONY: census test-census
