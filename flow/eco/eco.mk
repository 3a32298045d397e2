# ============================================================================
# eco.mk : release 2.1 metal-only ECO on the release 2.0 layouts
# ============================================================================

# The release 2.0 sources stay as they are. The patches of eco/ are applied
# to a copy of the tree under build/eco/tree, which is resynthesized as the
# reference of the equivalence checks and from which the own checks of the
# ECO run. The ECO stages start from the routed databases that the release
# 2.0 rules build, and rewire spare gates and the revision field only.
ECO          := build/eco
ECO_TREE     := $(ECO)/tree
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPY     := Makefile checks constraints designs doc flow model rtl sim tb tests tools
ECO_RTL      := $(addprefix $(ECO_TREE)/,$(RTL))
ECO_FILES     = $(shell find $(ECO_COPY) -type f ! -name '*.pyc' | sort)
RELEASE_ECO  := 2.1

EP := $(ECO)/pfe_partition
EE := $(ECO)/pfe_engine

# ---------------------------------------------------------------- patched tree
$(ECO)/tree.md5: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_FILES),$(ECO_PATCHES))

$(ECO_TREE)/patched: $(ECO)/tree.md5
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPY) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; \
	done
	cp $(ECO)/tree.md5 $@

# The design descriptions of the ECO configurations name the patched RTL,
# model and benches.
ECO_DESIGNS := $(ECO)/designs/pfe_partition_eco.json $(ECO)/designs/pfe_engine_eco.json

$(ECO)/designs/%_eco.json: $(ECO_TREE)/patched flow/eco/design_json.py
	@mkdir -p $(dir $@)
	python3 flow/eco/design_json.py $(ECO_TREE)/designs/$*.json $(ECO_TREE) $@

# ---------------------------------------------------------------- resynthesis
# The netlists of the patched RTL are the reference of the equivalence
# checks only; the layouts are the release's, rewired.
# eco_synth LEVEL, FOLDER, BLACKBOX
define eco_synth
$2/1_synth.md5: $(ECO_TREE)/patched FORCE
	$$(call stamp,$$@,$(ECO_RTL) $(addprefix $(ECO_TREE)/,$(wildcard constraints/$1/*.sdc)) \
	  $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VT) $(SYNTH_DONT_USE))

$2/1_synth.v: $2/1_synth.md5
	rm -rf $2/synth_stages
	$$(call run_stage,$2/logs/1_synth.log, \
	  SYNTH_TOP=$1 SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(ECO_TREE)/constraints/$1/flow.sdc \
	  SYNTH_LIBS="$(SYNTH_LIB_SS) $(if $3,,$(MACRO_LIBS))" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
	  $(if $3,SYNTH_BLACKBOX=$3) SYNTH_STAGES=$2/synth_stages SYNTH_OUT=$$@ THREADS=$(THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT))
endef

$(eval $(call eco_synth,pfe_partition,$(EP),))
$(eval $(call eco_synth,pfe_engine,$(EE),pfe_partition))

# ---------------------------------------------------------------- partition ECO
# The ECO stage takes the place of the route stage, so the release's final
# stage reads its database as it stands.
EP_ENV := LEVEL=pfe_partition FLOW_DIR=$(P_FLOW) BUILD_DIR=$(EP) SDC_FILE=$(P_SDC) THREADS=$(THREADS)
ECO_SCRIPTS := flow/eco/spare_eco.tcl $(ECO_ROUTE_HOOK)

$(EP)/5_route.md5: $(P)/6_final.odb FORCE
	$(call stamp,$@,$(P)/6_final.odb $(P_SDCS) $(P_SETUP) flow/lib/corners.tcl \
	  $(ECO_SCRIPTS) flow/eco/partition.tcl,)

$(EP)/5_route.odb: $(EP)/5_route.md5
	$(call run_stage,$(EP)/logs/5_eco.log, \
	  $(EP_ENV) ECO_START=$(P)/6_final.odb ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK) \
	  THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/eco/partition.tcl)

$(EP)/6_final.md5: $(EP)/5_route.odb FORCE
	$(call stamp,$@,$< $(P_SDCS) $(P_SETUP) flow/lib/corners.tcl flow/lib/final.tcl,)

$(EP)/6_final.odb $(EP)/6_final.def $(EP)/6_final.v $(EP)/6_final.spef &: $(EP)/6_final.md5
	$(call run_stage,$(EP)/logs/6_final.log,$(EP_ENV) $(PNR) flow/lib/final.tcl)

$(EP)/6_final.gds: $(EP)/6_final.def flow/lib/gds.py
	$(call run_stage,$(EP)/logs/6_gds.log, \
	  $(KLAYOUT) -zz -r flow/lib/gds.py -rd def_file=$< -rd out=$@ -rd top=pfe_partition \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(P_LEFS)" -rd gds="$(P_CELL_GDS)" \
	  -rd empty="fakeram_.* fakeregfile_.*")

# The chains are those of release 2.0, which the ECO leaves as they are.
$(EP)/scan_chains.txt: $(P)/scan_chains.txt
	cp $< $@

# the layers and nets that the change redraws, and its cells unchanged
$(EP)/changed_layers.txt: $(EP)/6_final.def $(P)/6_final.def flow/eco/changed_layers.py
	python3 flow/eco/changed_layers.py $(P)/6_final.def $(EP)/6_final.def \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $@ > /dev/null

$(EP)/views.md5: $(EP)/6_final.odb FORCE
	$(call stamp,$@,$< $(EP)/6_final.spef $(P_SDCS) flow/lib/common.tcl flow/lib/abstract.tcl,)

$(EP)/pfe_partition.lef $(EP)/pfe_partition_slow.lib &: $(EP)/views.md5
	$(call run_stage,$(EP)/logs/views_slow.log, \
	  $(EP_ENV) TIMING_VIEWS=1 VIEW_STAGE=6_final VIEW_CORNER=SS $(PNR) flow/lib/abstract.tcl)

$(EP)/pfe_partition_fast.lib: $(EP)/views.md5
	$(call run_stage,$(EP)/logs/views_fast.log, \
	  $(EP_ENV) TIMING_VIEWS=1 VIEW_STAGE=6_final VIEW_CORNER=FF $(PNR) flow/lib/abstract.tcl)

$(EP)/pfe_partition_typical.lib: $(EP)/views.md5
	$(call run_stage,$(EP)/logs/views_typical.log, \
	  $(EP_ENV) TIMING_VIEWS=1 VIEW_STAGE=6_final VIEW_CORNER=TT $(PNR) flow/lib/abstract.tcl)

.PHONY: eco-tree eco-partition
eco-tree: $(ECO_TREE)/patched $(ECO_DESIGNS)
eco-partition: $(EP)/6_final.odb $(EP)/6_final.gds $(EP)/scan_chains.txt $(EP)/changed_layers.txt \
               $(EP)/pfe_partition.lef $(EP)/pfe_partition_slow.lib $(EP)/pfe_partition_fast.lib \
               $(EP)/pfe_partition_typical.lib $(EP)/1_synth.v

# ---------------------------------------------------------------- engine ECO
# The engine reads the ECO partition through its abstract and timing views,
# and rewires the revision field to the version of the patched RTL. The
# release layouts come first and in order, as in make signoff, because the
# engine's release stages read the partition's views through their stamps
# only.
EE_ENV := LEVEL=pfe_engine FLOW_DIR=$(E_FLOW) BUILD_DIR=$(EE) SDC_FILE=$(E_SDC) THREADS=$(THREADS) \
          PARTITION_LEF=$(EP)/pfe_partition.lef PARTITION_LIB=$(EP)/pfe_partition_slow.lib
EE_PART_LIBS := $(EP)/pfe_partition_slow.lib $(EP)/pfe_partition_fast.lib $(EP)/pfe_partition_typical.lib

$(EE)/5_3_eco.md5: $(E)/6_final.odb $(ECO_TREE)/patched $(EP)/pfe_partition.lef $(EE_PART_LIBS) FORCE
	$(call stamp,$@,$(E)/6_final.odb $(ECO_TREE)/rtl/pfe_engine.sv $(EP)/pfe_partition.lef \
	  $(EE_PART_LIBS) $(E_SDCS) $(E_SCRIPTS) $(ECO_SCRIPTS) flow/eco/engine.tcl,)

$(EE)/5_3_eco.odb: $(EE)/5_3_eco.md5
	$(call run_stage,$(EE)/logs/5_3_eco.log, \
	  $(EE_ENV) ECO_START=$(E)/6_final.odb ECO_RTL_TOP=$(ECO_TREE)/rtl/pfe_engine.sv ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK) \
	  THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/eco/engine.tcl)

$(EE)/6_final.md5: $(EE)/5_3_eco.odb FORCE
	$(call stamp,$@,$< $(EE_PART_LIBS) $(E_SDCS) $(E_SCRIPTS),)

$(EE)/6_final.odb $(EE)/6_final.def $(EE)/6_final.v $(EE)/6_final.spef &: $(EE)/6_final.md5
	$(call run_stage,$(EE)/logs/6_final.log,$(EE_ENV) $(PNR) $(E_FLOW)/stage_final.tcl)

EE_LEFS := $(filter-out $(E_PART_LEF),$(E_LEFS)) $(EP)/pfe_partition.lef

$(EE)/6_gds.md5: $(EE)/6_final.def $(EP)/6_final.gds FORCE
	$(call stamp,$@,$< $(EP)/6_final.gds flow/lib/gds.py $(E_FLOW)/gds_blocks.py,$(E_CELL_GDS))

$(EE)/6_final.gds: $(EE)/6_gds.md5
	$(call run_stage,$(EE)/logs/6_gds.log, \
	  $(KLAYOUT) -zz -r flow/lib/gds.py -rd def_file=$(EE)/6_final.def -rd out=$@ -rd top=pfe_engine \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(EE_LEFS)" \
	  -rd gds="$(E_CELL_GDS) $(EP)/6_final.gds" -rd empty="" && \
	  $(KLAYOUT) -zz -r $(E_FLOW)/gds_blocks.py -rd gds=$@ -rd top=pfe_engine -rd blocks=pfe_partition)

$(EE)/scan_chains.txt: $(E)/scan_chains.txt
	cp $< $@

$(EE)/changed_layers.txt: $(EE)/6_final.def $(E)/6_final.def flow/eco/changed_layers.py
	python3 flow/eco/changed_layers.py $(E)/6_final.def $(EE)/6_final.def \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $@ > /dev/null

# the engine's LEF and timing views, one session a corner
$(EE)/pfe_engine_slow.lib: $(EE)/6_final.odb $(E_FLOW)/abstract.tcl
	$(call run_stage,$(EE)/logs/views_slow.log, \
	  $(EE_ENV) TIMING_VIEWS=1 VIEW_CORNER=SS $(PNR) $(E_FLOW)/abstract.tcl)

$(EE)/pfe_engine_typical.lib: $(EE)/6_final.odb $(E_FLOW)/abstract.tcl
	$(call run_stage,$(EE)/logs/views_typical.log, \
	  $(EE_ENV) TIMING_VIEWS=1 VIEW_CORNER=TT $(PNR) $(E_FLOW)/abstract.tcl)

$(EE)/pfe_engine_fast.lib: $(EE)/6_final.odb $(E_FLOW)/abstract.tcl
	$(call run_stage,$(EE)/logs/views_fast.log, \
	  $(EE_ENV) TIMING_VIEWS=1 VIEW_CORNER=FF $(PNR) $(E_FLOW)/abstract.tcl)

.PHONY: eco-engine eco-layouts
eco-engine: $(EE)/6_final.odb $(EE)/6_final.gds $(EE)/scan_chains.txt $(EE)/changed_layers.txt $(EE)/1_synth.v
eco-layouts: partition-final engine-final eco-partition eco-engine macro-views $(ECO_DESIGNS)

# ---------------------------------------------------------------- own checks on the ECO layouts
# The checks run in the patched tree, so that the benches are those of
# release 2.1, on the ECO layouts. The engine's floorplan check reads the
# partition's chain order, which the ECO keeps, from the release build.
# Stuck-cell location is not rerun: it depends only on the chains and the
# scan path, which the ECO leaves as they are.
ECO_DIR := $(abspath $(ECO))
ECO_CHECK_VARS := THREADS=$(THREADS) FLOORPLAN_STAGE=6_final \
  SCAN_PARTITION_NETLIST=$(ECO_DIR)/pfe_partition/6_final.v \
  SCAN_PARTITION_CHAINS=$(ECO_DIR)/pfe_partition/scan_chains.txt \
  SCAN_ENGINE_NETLIST=$(ECO_DIR)/pfe_engine/6_final.v \
  SCAN_ENGINE_CHAINS=$(ECO_DIR)/pfe_engine/scan_chains.txt \
  MBIST_PARTITION_NETLIST=$(ECO_DIR)/pfe_partition/6_final.v \
  MBIST_ENGINE_NETLIST=$(ECO_DIR)/pfe_engine/6_final.v \
  VT_PARTITION=$(ECO_DIR)/pfe_partition/6_final.v VT_ENGINE=$(ECO_DIR)/pfe_engine/6_final.v \
  FLAT_TOP=$(ECO_DIR)/pfe_engine/6_final FLAT_PARTITION=$(ECO_DIR)/pfe_partition/6_final

ECO_CHECKS := check-vt scan-sim-partition scan-sim-engine check-flat-timing model-test mbist-fault mbist-gate \
              cause-mutants

# The four-state reset check runs on the resynthesized netlists, as at
# release 2.0, and on the routed ECO netlists with scan_out as a data
# output.
ECO_XCHECK_ROUTED := XCHECK=build/xcheck_routed XCHECK_DATA_OUTPUTS=scan_out \
  XCHECK_PARTITION_NETLIST=$(ECO_DIR)/pfe_partition/6_final.v \
  XCHECK_ENGINE_NETLIST=$(ECO_DIR)/pfe_engine/6_final.v
ECO_XCHECK_SYNTH := XCHECK_PARTITION_NETLIST=$(ECO_DIR)/pfe_partition/1_synth.v \
  XCHECK_ENGINE_NETLIST=$(ECO_DIR)/pfe_engine/1_synth.v

.PHONY: eco-checks
eco-checks: eco-layouts
	@status=0; \
	$(MAKE) -C $(ECO_TREE) --no-print-directory check-floorplan-partition $(ECO_CHECK_VARS) \
	  FPCHECK_PARTITION=$(ECO_DIR)/pfe_partition || { echo "FAIL  check-floorplan-partition"; status=1; }; \
	$(MAKE) -C $(ECO_TREE) --no-print-directory check-floorplan-engine $(ECO_CHECK_VARS) \
	  FPCHECK_ENGINE=$(ECO_DIR)/pfe_engine FPCHECK_PARTITION=$(abspath $(P)) \
	  || { echo "FAIL  check-floorplan-engine"; status=1; }; \
	for settings in "$(ECO_XCHECK_SYNTH)" "$(ECO_XCHECK_ROUTED)"; do \
	  for target in xcheck-partition xcheck-engine; do \
	    $(MAKE) -C $(ECO_TREE) --no-print-directory $$target $(ECO_CHECK_VARS) $$settings \
	      || { echo "FAIL  $$target $$settings"; status=1; }; \
	  done; \
	done; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) -C $(ECO_TREE) --no-print-directory $$target $(ECO_CHECK_VARS) \
	    || { echo "FAIL  $$target"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------- mutants of the change
.PHONY: eco-mutants
eco-mutants: $(ECO_TREE)/patched
	$(MAKE) -C $(ECO_TREE) --no-print-directory cause-mutants THREADS=$(THREADS)

# ---------------------------------------------------------------- sign-off of the ECO
# Release 2.0's layouts, the patched tree, the ECO stages, the sign-off
# command on both ECO configurations (the partition first, because the
# engine's levels check reads its run) and the own checks. Every step
# runs, and the target fails if any failed.
.PHONY: eco-signoff
eco-signoff: eco-layouts
	@status=0; \
	$(SIGNOFF) run signoff/pfe_partition_eco.toml --out build/signoff/pfe_partition_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pfe_engine_eco.toml --out build/signoff/pfe_engine_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# ---------------------------------------------------------------- hand-off of release 2.1
# The hand-off rules of the Makefile, on the ECO layouts and their sign-off
# runs, into build/eco/handoff.
.PHONY: eco-handoff eco-handoff-check
eco-handoff: eco-layouts
	$(MAKE) --no-print-directory handoff ECO_HANDOFF=1 RELEASE=$(RELEASE_ECO)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check ECO_HANDOFF=1 RELEASE=$(RELEASE_ECO)
