# ============================================================================
# engine.mk : pfe_engine make rules
# ============================================================================

E       := build/pfe_engine
E_FLOW  := flow/pfe_engine
E_SDC   := constraints/pfe_engine/flow.sdc
E_SDCS  := $(E_SDC) $(wildcard constraints/pfe_engine/common.sdc)
E_RTL   := rtl/pfe_pkg.sv $(filter-out rtl/pfe_pkg.sv,$(wildcard rtl/*.sv))
E_SCRIPTS = $(wildcard flow/lib/*.tcl) $(filter-out %/stage_image.tcl,$(wildcard $(E_FLOW)/*.tcl))

# ---------------------------------------------------------------- partition views
# The partition's abstract, timing views and layout come from its own rules.
# They are read through the stamps only and are never prerequisites, so that
# no top target ever rebuilds a partition stage. The fast and typical views
# stand beside the slow one.
E_PART_LEF  ?= build/pfe_partition/pfe_partition.lef
E_PART_LIB  ?= build/pfe_partition/pfe_partition_slow.lib
E_PART_LIBS  = $(E_PART_LIB) $(subst _slow.lib,_fast.lib,$(E_PART_LIB)) \
               $(subst _slow.lib,_typical.lib,$(E_PART_LIB))
E_PART_GDS  ?= build/pfe_partition/6_final.gds

E_ENV := LEVEL=pfe_engine FLOW_DIR=$(E_FLOW) BUILD_DIR=$(E) \
         SDC_FILE=$(E_SDC) THREADS=$(THREADS) \
         PARTITION_LEF=$(E_PART_LEF) PARTITION_LIB=$(E_PART_LIB)

# ---------------------------------------------------------------- synthesis
# The partition is a box here. It is hardened on its own.
$(E)/1_synth.md5: FORCE
	$(call stamp,$@,$(E_RTL) $(E_SDCS) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VT) $(SYNTH_DONT_USE))

$(E)/1_synth.v: $(E)/1_synth.md5
	rm -rf $(E)/synth_stages
	$(call run_stage,$(E)/logs/1_synth.log, \
	  SYNTH_TOP=pfe_engine SYNTH_RTL="$(E_RTL)" SYNTH_SDC=$(E_SDC) \
	  SYNTH_LIBS="$(SYNTH_LIB_SS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
	  SYNTH_BLACKBOX=pfe_partition \
	  SYNTH_STAGES=$(E)/synth_stages SYNTH_OUT=$@ THREADS=$(THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT))

# ---------------------------------------------------------------- floorplan
$(E)/2_floorplan.md5: $(E)/1_synth.v FORCE
	$(call stamp,$@,$(E)/1_synth.v $(E_PART_LEF) $(E_PART_LIB) $(E_SDCS) $(E_SCRIPTS),$(VT_LIST))

$(E)/2_floorplan.odb: $(E)/2_floorplan.md5
	$(call run_stage,$(E)/logs/2_floorplan.log, \
	  $(E_ENV) $(PNR) $(E_FLOW)/stage_floorplan.tcl)

# ---------------------------------------------------------------- placement
$(E)/3_1_place_gp.md5: $(E)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(E_SDCS) $(E_SCRIPTS),)

$(E)/3_1_place_gp.odb: $(E)/3_1_place_gp.md5
	$(call run_stage,$(E)/logs/3_1_place_gp.log, \
	  $(E_ENV) $(PNR) $(E_FLOW)/stage_place_gp.tcl)

$(E)/3_2_place.md5: $(E)/3_1_place_gp.odb FORCE
	$(call stamp,$@,$< $(E_SDCS) $(E_SCRIPTS),)

$(E)/3_2_place.odb: $(E)/3_2_place.md5
	$(call run_stage,$(E)/logs/3_2_place.log, \
	  $(E_ENV) $(PNR) $(E_FLOW)/stage_place.tcl)

# ---------------------------------------------------------------- clock tree
$(E)/4_cts.md5: $(E)/3_2_place.odb FORCE
	$(call stamp,$@,$< $(E_PART_LIBS) $(E_SDCS) $(E_SCRIPTS),)

$(E)/4_cts.odb: $(E)/4_cts.md5
	$(call run_stage,$(E)/logs/4_cts.log, \
	  $(E_ENV) $(PNR) $(E_FLOW)/stage_cts.tcl)

# ---------------------------------------------------------------- routing
$(E)/5_route.md5: $(E)/4_cts.odb FORCE
	$(call stamp,$@,$< $(E_PART_LIBS) $(E_SDCS) $(E_SCRIPTS),)

$(E)/5_route.odb: $(E)/5_route.md5
	$(call run_stage,$(E)/logs/5_route.log, \
	  $(E_ENV) THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) $(E_FLOW)/stage_route.tcl)

# ---------------------------------------------------------------- sign-off markers
$(E)/5_3_eco.md5: $(E)/5_route.odb FORCE
	$(call stamp,$@,$< $(E_PART_LIBS) $(E_SDCS) $(E_SCRIPTS),)

$(E)/5_3_eco.odb: $(E)/5_3_eco.md5
	$(call run_stage,$(E)/logs/5_3_eco.log, \
	  $(E_ENV) THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) $(E_FLOW)/stage_eco.tcl)

# ---------------------------------------------------------------- final
$(E)/6_final.md5: $(E)/5_3_eco.odb FORCE
	$(call stamp,$@,$< $(E_PART_LIBS) $(E_SDCS) $(E_SCRIPTS),)

$(E)/6_final.odb $(E)/6_final.def $(E)/6_final.v $(E)/6_final.spef &: $(E)/6_final.md5
	$(call run_stage,$(E)/logs/6_final.log, \
	  $(E_ENV) $(PNR) $(E_FLOW)/stage_final.tcl)

# GDS from the routed DEF, the cell layouts and the partition's own GDS.
# The mirrored east column is placed again afterwards, see gds_blocks.py.
E_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
              $(E_PART_LEF)
E_CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

$(E)/6_gds.md5: $(E)/6_final.def FORCE
	$(call stamp,$@,$< $(E_PART_GDS) flow/lib/gds.py $(E_FLOW)/gds_blocks.py,$(E_CELL_GDS))

$(E)/6_final.gds: $(E)/6_gds.md5
	$(call run_stage,$(E)/logs/6_gds.log, \
	  $(KLAYOUT) -zz -r flow/lib/gds.py -rd def_file=$(E)/6_final.def -rd out=$@ -rd top=pfe_engine \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(E_LEFS)" \
	  -rd gds="$(E_CELL_GDS) $(E_PART_GDS)" -rd empty="" && \
	  $(KLAYOUT) -zz -r $(E_FLOW)/gds_blocks.py -rd gds=$@ -rd top=pfe_engine -rd blocks=pfe_partition)

# ---------------------------------------------------------------- picture
$(E)/3_2_place.png: $(E)/3_2_place.odb $(E_FLOW)/stage_image.tcl
	$(call run_stage,$(E)/logs/image.log, \
	  $(E_ENV) IMAGE_STAGE=3_2_place QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(E_FLOW)/stage_image.tcl)

$(E)/6_final.png: $(E)/6_final.def $(E_FLOW)/stage_image.tcl
	$(call run_stage,$(E)/logs/image_final.log, \
	  $(E_ENV) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(E_FLOW)/stage_image.tcl)

.PHONY: engine-synth engine-floorplan engine-place-gp engine-place engine-cts engine-route \
        engine-final engine-image engine-signoff engine-clean
engine-synth:     $(E)/1_synth.v
engine-floorplan: $(E)/2_floorplan.odb
engine-place-gp:  $(E)/3_1_place_gp.odb
engine-place:     $(E)/3_2_place.odb
engine-cts:       $(E)/4_cts.odb
engine-route:     $(E)/5_route.odb
engine-final:     $(E)/6_final.odb $(E)/6_final.gds $(E)/6_final.png
engine-image:     $(E)/3_2_place.png $(E)/6_final.png

# ---------------------------------------------------------------- supply feed points
# The drop analysis feeds each rail at its bumps. The generated TOML is kept
# with the sign-off configuration and written again after a new floorplan.
E_POWER_TOML := signoff/pfe_engine.power.toml
.PHONY: engine-power-sources
engine-power-sources: $(E)/2_floorplan.odb
	$(E_ENV) BUMP_FILE=$(E)/bumps.txt POWER_TOML=$(E_POWER_TOML) \
	  $(PNR) $(E_FLOW)/power_sources.tcl

# ---------------------------------------------------------------- sign-off
# The top's levels check reads the partition's own last run, so that run
# comes first. A whole run at the top takes most of an hour, DRC the most.
engine-signoff: engine-final macro-views
	$(SIGNOFF) run signoff/pfe_engine.toml --out build/signoff/pfe_engine -j $(SIGNOFF_JOBS)

engine-clean:
	rm -rf $(E)
