# ============================================================================
# tools.mk : tool commands and options of the flow
# ============================================================================

THREADS ?= 4

# ---------------------------------------------------------------- commands
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
PNR           := laypnr -no_init -exit -threads $(THREADS)
SIM           := poppy sim
SIM_OPTS      := --threads $(THREADS) --build-threads $(THREADS)
SIM_TOP       := --top
EQUIV         := eqcheck

# The router's layer range for the nets of a metal-only change, sourced by
# flow/eco/spare_eco.tcl.
ECO_ROUTE_HOOK := tools/eco_route.tcl

# The detailed route runs on a fixed 8 threads, whatever THREADS says.
ROUTE_THREADS := 8
PNR_ROUTE     := laypnr -no_init -exit -threads $(ROUTE_THREADS)

# ---------------------------------------------------------------- synthesis inputs
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Slow corner. The first Vt sets the units and gives the flops.
SYNTH_VT       = $(VT_LIST)
SYNTH_LIB_SS   = $(foreach vt,$(SYNTH_VT), \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# DFFHQx4 has no scan twin, and scan flops come in only at the scan swap.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*

# The SDC sources the sign-off helper from its own folder.
SYNTH_SDC_DIRS := /opt/signoff

# ---------------------------------------------------------------- equivalence
# WORK TOP NETLIST STAGES CLOCKS -- LIBERTY.. -- RTL..
EQUIV_RUN    := tools/equiv/run.sh
