# Design, platform and libraries of the flow

TOP := limmat_rop
NUM_CORES := 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Sources
# Synthesis reads the clock gate wrapper as the kit's ICG cell, with its test enable on SE.
RTL_FILES ?= rtl/rop_pkg.sv $(filter-out rtl/rop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_FILES = $(filter-out rtl/rop_clock_gate.sv,$(RTL_FILES)) flow/rop_clock_gate_cell.v
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := constraints/common.sdc $(FUNC_SDC) $(SHIFT_SDC)

# Libraries at the slow corner, LVT first
VT_FLAVOURS := LVT RVT SLVT
SLOW_LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Libraries of the two corners that the stages from the clock tree on repair together. The macros have
# a typical view only, so it stands in both.
FAST_LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
ADDITIONAL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_128x64.lef

# Cells that no step may use: the platform's small cells, flops without a scan twin, latches, scan
# flops (swapped in after the floorplan) and clock gates of other flavours
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL

export DESIGN_NAME := $(TOP)
export PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS NUM_CORES DONT_USE_CELLS
export LIB_FILES := $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export SDC_FILE := $(FUNC_SDC)
export CORNERS := slow fast
export SLOW_CORNER_LIB_FILES := $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_CORNER_LIB_FILES := $(FAST_LIB_FILES) $(MACRO_LIB_FILES)
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Layout of the cells and the streaming of the GDS
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

# Libraries of the typical corner, for the hand-off views only
TYPICAL_LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) $(MACRO_LIB_FILES)
