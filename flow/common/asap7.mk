# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# The first threshold gives the flip-flops, clock buffers and tap cells.
VT_TAGS := L R SL
VT_FIRST := $(firstword $(VT_TAGS))

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# LIBERTY BY CORNER
# corner_libs CORNER: every cell group of every threshold at SS, TT or FF.
corner_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIBS_SS := $(strip $(call corner_libs,SS))
LIBS_TT := $(strip $(call corner_libs,TT))
LIBS_FF := $(strip $(call corner_libs,FF))

# CELL CHOICES
# Flip-flops are the first threshold's DFFHQN and DFFLQN, whose scan twins SDFH and SDFL have the same pins
# plus SE and SI. The latches and clock gates are only instantiated. The xp cells are barred as in the platform.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN* \
  $(foreach vt,$(filter-out $(VT_FIRST),$(VT_TAGS)),DFF*_ASAP7_75t_$(vt))
TIE_LOW := TIELOx1_ASAP7_75t_$(VT_FIRST) L
TIE_HIGH := TIEHIx1_ASAP7_75t_$(VT_FIRST) H
TAP_CELL := TAPCELL_ASAP7_75t_$(VT_FIRST)
SITE := asap7sc7p5t

# Lock-up latch at the end of each scan chain, transparent while the clock is low.
LOCKUP_CELL := DLLx1_ASAP7_75t_$(VT_FIRST)

# Clock tree buffers, of the first threshold like the flip-flops they drive.
CLOCK_BUFFERS := $(foreach drive,4 6f 8 12f 16f,BUFx$(drive)_ASAP7_75t_$(VT_FIRST))

# Row fill, in every threshold, since a gap takes the implant of its neighbours. Only plain fillers,
# since decap cells put after routing can break spacing to wires.
FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# KLayout's layer map and the cells' GDS, for the stream out.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
