# ASAP7 kit views

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours: R is RVT, L is LVT, SL is SLVT
VT_ALL       := R L SL
VT_TAG_R     := RVT
VT_TAG_L     := LVT
VT_TAG_SL    := SLVT

# Liberty of one corner and one flavour (corner: SS, TT or FF)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(VT_TAG_$(2))_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(VT_TAG_$(2))_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(VT_TAG_$(2))_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(VT_TAG_$(2))_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_TAG_$(2))_$(1)_nldm_220123.lib

LIBS_SS      := $(foreach vt,$(VT_ALL),$(call cell_libs,SS,$(vt)))
LIBS_FF      := $(foreach vt,$(VT_ALL),$(call cell_libs,FF,$(vt)))
LIBS_TT      := $(foreach vt,$(VT_ALL),$(call cell_libs,TT,$(vt)))

# Macros: the three register files have a typical view only
MACROS       := fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28
MACRO_LIBS   := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS   := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_ALL),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LIBS_SS LIBS_FF LIBS_TT RC_TCL TRACKS_TCL
