# ============================================================================
# platform.mk : ASAP7 kit files and cell choices
# ============================================================================

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR    := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Threshold flavours, the first gives flops, taps and clock buffers
# ----------------------------------------------------------------------------
VT_FLAVOURS    := RVT LVT SLVT
VT_LEF_TAGS    := R L SL

# $(call kit_libs,CORNER) with CORNER one of SS FF TT
kit_libs        = $(foreach vt,$(VT_FLAVOURS), \
                    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

TECH_LEF       := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach tag,$(VT_LEF_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# SRAM macros (typical view only)
# ----------------------------------------------------------------------------
DATA_SRAM      := fakeram_256x128
TAG_SRAM       := fakeram7_64x256
SRAM_LEF        = $(KIT_LEF_DIR)/$(1).lef
SRAM_LIB        = $(KIT_LIB_DIR)/$(1).lib

# ----------------------------------------------------------------------------
# Cells kept out of synthesis and repair
# ----------------------------------------------------------------------------
# The smallest drive strengths crowd pin access. DFFHQx4 and DFFLQx4 have no
# scan twin, and scan flops come only from the scan swap.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*

TAP_CELL       := TAPCELL_ASAP7_75t_R
FILL_CELLS     := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
                  DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R \
                  DECAPx10_ASAP7_75t_R
RC_SCRIPT      := $(PLATFORM_DIR)/setRC.tcl
