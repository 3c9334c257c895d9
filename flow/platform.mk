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
# scan twin, and scan flops come only from the scan swap. The DC clock gates
# ask about 85 ps of enable setup at SS against 50 for the others.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx*DC_ASAP7*

TAP_CELL       := TAPCELL_ASAP7_75t_R
DIODE_CELL     :=
# Gaps take fill of the flavour of the cells beside them
FILL_CELLS     := $(foreach tag,$(VT_LEF_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) \
                    DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) \
                    DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))
RC_SCRIPT      := $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers of the BUFx12 class on M5, whose resistance is about a third
# of the platform's estimate for clock wires
CTS_BUFFERS    := BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CLOCK_LAYER    := M5
# Delay in front of a hardened block's clock pin, the first the most usual
CLOCK_DELAY_CELLS := BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                     BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                     BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------
CELL_GDS       := $(foreach tag,$(VT_LEF_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
