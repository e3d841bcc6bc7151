# ASAP7 views used by every level

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Liberty of one threshold flavour (LVT, SLVT) at one corner (SS, TT, FF)
cell_libs = $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_2*.lib.gz))) \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
corner_libs = $(foreach vt,$(1),$(call cell_libs,$(vt),$(2)))

cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_1x_220121a.lef
corner_lefs = $(foreach vt,$(1),$(call cell_lef,$(vt)))

cell_gds = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_220121a.gds
corner_gds = $(foreach vt,$(1),$(call cell_gds,$(vt)))
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)

# Cells that synthesis may not use. DFFHQx4 has no scan twin, the asynchronous and negative-edge flops and
# the latches have none either, and the weakest sizes are left out to ease routing.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
