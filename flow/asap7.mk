# ASAP7 views, read where the platform keeps them

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

VTS := R L SL
lib_set = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLOW_LIBS := $(call lib_set,SS,$(VTS))
FAST_LIBS := $(call lib_set,FF,$(VTS))
TYPICAL_LIBS := $(call lib_set,TT,$(VTS))

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# lane macros: cache banks, tags, score replicas, token banks, stream contexts
LANE_MACROS := fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_128x64
LANE_MACRO_LIBS := $(foreach m,$(LANE_MACROS),$(LIB_DIR)/$(m).lib)
LANE_MACRO_LEFS := $(foreach m,$(LANE_MACROS),$(LEF_DIR)/$(m).lef)
# The memories have one typical view. A session with two corners cannot read
# one library twice, so the fast corner reads a run-time copy under its own
# library name.
LANE_MACRO_FAST_LIBS := $(foreach m,$(LANE_MACROS),build/views/fast/$(m).lib)

# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan,
# clock gates come from the RTL, and the smallest drive strengths crowd the pins.
export DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# cell layouts and the layer map of the GDS merge
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
