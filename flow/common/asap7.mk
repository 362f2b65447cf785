# ASAP7 kit settings

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF = $(PLATFORM_DIR)/lef

# Cell views, LVT first since it gives the flops and clock buffers
VT_FLAVOURS = LVT SLVT
VT_TAGS = L SL
kit_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export SS_LIBS = $(call kit_libs,SS)
export TT_LIBS = $(call kit_libs,TT)
export FF_LIBS = $(call kit_libs,FF)
export TECH_LEF = $(KIT_LEF)/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach tag,$(VT_TAGS),$(KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Buffer macros, typical view only
SRAMS = fakeram_256x128 fakeram7_256x32
export SRAM_LEFS = $(foreach sram,$(SRAMS),$(KIT_LEF)/$(sram).lef)
export SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT_LIB)/$(sram).lib)

# Rows, taps and port buffers
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# Cells kept out of synthesis and repair
# Every flop must have a scan twin (SDFH), so DFFHQx4 and the other flops
# without one are barred, as are latches. Synthesis maps to DFFHQN and the
# scan swap turns each into an SDFH, after which no plain flop may come back.
# The fractional sizes are barred as in the kit's own flow.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1*
export SYNTH_DONT_USE = $(DONT_USE) SDF*
export LAYOUT_DONT_USE = $(DONT_USE) DFFHQN* SDFL*

# Synthesis margin on setup, in ps, for the clock tree's skew and the wires
# that placement adds
export SYNTH_SETUP_MARGIN ?= 90

# Back-end cells: the scan lockup latch, the clock tree's buffers, the delay
# cells for hold repair, and the fillers of each flavour, since a filler
# must match its neighbours' implant
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export DELAY_CELLS = HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
FILL_KINDS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach tag,$(VT_TAGS),$(foreach kind,$(FILL_KINDS),$(kind)_ASAP7_75t_$(tag)))

# Extraction rules, and the cell layouts and layer map for the GDS
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KIT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY = $(SRAMS)

# Spare cells: the mix of each cluster, as kind and cell, and its ties
export SPARE_MIX = inv_0:INVx2_ASAP7_75t_L inv_1:INVx2_ASAP7_75t_L buf_0:BUFx2_ASAP7_75t_L buf_1:BUFx2_ASAP7_75t_L \
  nand2:NAND2x1_ASAP7_75t_L nor2:NOR2x1_ASAP7_75t_L ao21:AO21x1_ASAP7_75t_L oa21:OA21x2_ASAP7_75t_L \
  xor2:XOR2x2_ASAP7_75t_L dff:DFFHQNx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
