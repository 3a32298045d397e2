# ============================================================================
# Makefile : Stirling-PFE implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_LIST      := LVT SLVT
export PLATFORM_DIR VT_LIST

include tools/tools.mk
include checks/checks.mk
include tests/tests.mk

OPENROAD   ?= openroad
KLAYOUT    ?= klayout
SIGNOFF    ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
RTL        := rtl/pfe_pkg.sv $(filter-out rtl/pfe_pkg.sv,$(wildcard rtl/*.sv))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: all ci ci-flow clean FORCE
all: partition-place
ci:
	checks/ci.sh
FORCE:

# ---------------------------------------------------------------- content stamps
# A stage reruns only when the content of its inputs changes. Its stamp holds
# an md5 of the inputs and is rewritten only when that differs, so a new date
# alone never starts a stage.
define stamp
	@mkdir -p $(dir $1)logs
	@{ md5sum $2 | cut -d' ' -f1; echo '$3'; } | md5sum > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; fi
endef

# run_stage LOG, COMMAND
define run_stage
	$2 > $1 2>&1 || { tail -30 $1; false; }
endef

# ---------------------------------------------------------------- pfe_partition
P         := build/pfe_partition
P_FLOW    := flow/pfe_partition
P_SDC     := constraints/pfe_partition/flow.sdc
P_SDCS     = $(P_SDC) $(wildcard constraints/pfe_partition/common.sdc)
P_SETUP   := flow/lib/common.tcl $(P_FLOW)/setup.tcl
P_ENV     := LEVEL=pfe_partition FLOW_DIR=$(P_FLOW) BUILD_DIR=$(P) \
             SDC_FILE=$(P_SDC) THREADS=$(THREADS)

# synthesis
$(P)/1_synth.md5: FORCE
	$(call stamp,$@,$(RTL) $(P_SDCS) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VT) $(SYNTH_DONT_USE))

$(P)/1_synth.v: $(P)/1_synth.md5
	rm -rf $(P)/synth_stages
	$(call run_stage,$(P)/logs/1_synth.log, \
	  SYNTH_TOP=pfe_partition SYNTH_RTL="$(RTL)" SYNTH_SDC=$(P_SDC) \
	  SYNTH_LIBS="$(SYNTH_LIB_SS) $(MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
	  SYNTH_STAGES=$(P)/synth_stages SYNTH_OUT=$@ THREADS=$(THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT))

# floorplan, scan swap and the early LEF for the top
$(P)/2_floorplan.md5: $(P)/1_synth.v FORCE
	$(call stamp,$@,$< $(P_SDCS) $(P_SETUP) flow/lib/floorplan.tcl flow/lib/scan.tcl \
	  $(P_FLOW)/floorplan.tcl,$(VT_LIST))

$(P)/2_floorplan.odb: $(P)/2_floorplan.md5
	$(call run_stage,$(P)/logs/2_floorplan.log,$(P_ENV) $(PNR) flow/lib/floorplan.tcl)

# global placement and scan stitching
$(P)/3_1_place_gp.md5: $(P)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(P_SDCS) $(P_SETUP) flow/lib/place_gp.tcl flow/lib/scan.tcl,)

$(P)/3_1_place_gp.odb: $(P)/3_1_place_gp.md5
	$(call run_stage,$(P)/logs/3_1_place_gp.log,$(P_ENV) $(PNR) flow/lib/place_gp.tcl)

# placement and repair
$(P)/3_2_place.md5: $(P)/3_1_place_gp.odb FORCE
	$(call stamp,$@,$< $(P_SDCS) $(P_SETUP) flow/lib/place.tcl flow/lib/spares.tcl $(wildcard $(P_FLOW)/place.tcl),)

$(P)/3_2_place.odb: $(P)/3_2_place.md5
	$(call run_stage,$(P)/logs/3_2_place.log,$(P_ENV) $(PNR) flow/lib/place.tcl)

# checks of the stitched placement
$(P)/3_1_checks.md5: $(P)/3_1_place_gp.odb FORCE
	$(call stamp,$@,$< $(P_SDCS) $(P_SETUP) flow/lib/checks.tcl,)

$(P)/3_1_checks.pass: $(P)/3_1_checks.md5
	$(call run_stage,$(P)/logs/3_1_checks.log, \
	  $(P_ENV) CHECK_STAGE=3_1_place_gp $(PNR) flow/lib/checks.tcl)
	touch $@

# equivalence of the stitched netlist and the RTL
$(P)/equiv.md5: $(P)/3_1_place_gp.odb FORCE
	$(call stamp,$@,$(P)/3_1_place_gp.v $(RTL) $(wildcard tools/equiv/*),$(VT_LIST))

$(P)/equiv.pass: $(P)/equiv.md5
	$(call run_stage,$(P)/logs/equiv.log, \
	  THREADS=$(THREADS) $(EQUIV_RUN) $(P)/equiv pfe_partition $(P)/3_1_place_gp.v \
	  $(P)/synth_stages core_clk -- $(SYNTH_LIB_SS) $(MACRO_LIBS) -- $(RTL))
	touch $@

# clock tree and timing repair on the tree
$(P)/4_cts.md5: $(P)/3_2_place.odb FORCE
	$(call stamp,$@,$< $(P_SDCS) $(P_SETUP) flow/lib/corners.tcl flow/lib/cts.tcl \
	  $(P_FLOW)/clock.tcl,)

$(P)/4_cts.odb: $(P)/4_cts.md5
	$(call run_stage,$(P)/logs/4_cts.log,$(P_ENV) $(PNR) flow/lib/cts.tcl)

# global route, repair, fill and detailed route
$(P)/5_route.md5: $(P)/4_cts.odb FORCE
	$(call stamp,$@,$< $(P_SDCS) $(P_SETUP) flow/lib/corners.tcl flow/lib/route.tcl,)

$(P)/5_route.odb: $(P)/5_route.md5
	$(call run_stage,$(P)/logs/5_route.log, \
	  $(P_ENV) THREADS=$(ROUTE_THREADS) $(PNR_ROUTE) flow/lib/route.tcl)

# routed database, netlist, parasitics and reports
$(P)/6_final.md5: $(P)/5_route.odb FORCE
	$(call stamp,$@,$< $(P_SDCS) $(P_SETUP) flow/lib/corners.tcl flow/lib/final.tcl,)

$(P)/6_final.odb $(P)/6_final.def $(P)/6_final.v $(P)/6_final.spef &: $(P)/6_final.md5
	$(call run_stage,$(P)/logs/6_final.log,$(P_ENV) $(PNR) flow/lib/final.tcl)

# GDS from the routed DEF and the cell layouts; the fake memories have none
P_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
P_CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

$(P)/6_final.gds: $(P)/6_final.def flow/lib/gds.py
	$(call run_stage,$(P)/logs/6_gds.log, \
	  $(KLAYOUT) -zz -r flow/lib/gds.py -rd def_file=$< -rd out=$@ -rd top=pfe_partition \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(P_LEFS)" -rd gds="$(P_CELL_GDS)" \
	  -rd empty="fakeram_.* fakeregfile_.*")

# block views for the top from the routed partition, one session a corner
$(P)/views.md5: $(P)/6_final.odb FORCE
	$(call stamp,$@,$< $(P)/6_final.spef $(P_SDCS) flow/lib/common.tcl flow/lib/abstract.tcl,)

$(P)/pfe_partition.lef $(P)/pfe_partition_slow.lib &: $(P)/views.md5
	$(call run_stage,$(P)/logs/views_slow.log, \
	  $(P_ENV) TIMING_VIEWS=1 VIEW_STAGE=6_final VIEW_CORNER=SS $(PNR) flow/lib/abstract.tcl)

$(P)/pfe_partition_fast.lib: $(P)/views.md5
	$(call run_stage,$(P)/logs/views_fast.log, \
	  $(P_ENV) TIMING_VIEWS=1 VIEW_STAGE=6_final VIEW_CORNER=FF $(PNR) flow/lib/abstract.tcl)

$(P)/pfe_partition_typical.lib: $(P)/views.md5
	$(call run_stage,$(P)/logs/views_typical.log, \
	  $(P_ENV) TIMING_VIEWS=1 VIEW_STAGE=6_final VIEW_CORNER=TT $(PNR) flow/lib/abstract.tcl)

# pictures of the placed and routed partition
$(P)/3_2_place.png: $(P)/3_2_place.odb flow/lib/image.tcl
	$(call run_stage,$(P)/logs/image.log, \
	  $(P_ENV) IMAGE_STAGE=3_2_place QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/lib/image.tcl)

$(P)/6_final.png: $(P)/6_final.def flow/lib/image.tcl
	$(call run_stage,$(P)/logs/image_final.log, \
	  $(P_ENV) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/lib/image.tcl)

.PHONY: partition-synth partition-floorplan partition-place-gp partition-place \
        partition-checks partition-equiv partition-cts partition-route partition-final \
        partition-views partition-image partition-early partition-signoff
partition-synth:     $(P)/1_synth.v
partition-floorplan: $(P)/2_floorplan.odb
partition-place-gp:  $(P)/3_1_place_gp.odb
partition-place:     $(P)/3_2_place.odb
partition-checks:    $(P)/3_1_checks.pass
partition-equiv:     $(P)/equiv.pass
partition-cts:       $(P)/4_cts.odb
partition-route:     $(P)/5_route.odb
partition-views:     $(P)/pfe_partition.lef $(P)/pfe_partition_slow.lib $(P)/pfe_partition_fast.lib \
                     $(P)/pfe_partition_typical.lib
partition-final:     $(P)/6_final.odb $(P)/6_final.gds partition-views $(P)/6_final.png
partition-image:     $(P)/3_2_place.png $(P)/6_final.png

partition-early: $(P)/3_1_place_gp.odb macro-views
	$(SIGNOFF) run signoff/pfe_partition.toml --early $(P)/3_1_place_gp.def -j $(SIGNOFF_JOBS)

# The whole sign-off run takes about twenty minutes.
partition-signoff: partition-final macro-views
	$(SIGNOFF) run signoff/pfe_partition.toml --out build/signoff/pfe_partition -j $(SIGNOFF_JOBS)

# ---------------------------------------------------------------- macro views
# Run-time copies of the macro Liberty without the kit's clock-pin energy,
# for the sign-off power and drop analysis.
V := build/views
.PHONY: macro-views
macro-views: $(V)/fakeram_256x64.lib $(V)/fakeregfile_128x64.lib

$(V)/fakeram_256x64.lib: $(ASAP7_LIB_DIR)/fakeram_256x64.lib flow/views/macro_lib.tcl
	@mkdir -p $(V)
	tclsh flow/views/macro_lib.tcl $< $@ clk

$(V)/fakeregfile_128x64.lib: $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib flow/views/macro_lib.tcl
	@mkdir -p $(V)
	tclsh flow/views/macro_lib.tcl $< $@ rclk wclk

# ---------------------------------------------------------------- continuous integration
# The partition through global placement with its checks, then the
# equivalence of the stitched netlist.
ci-flow: partition-checks partition-equiv

# ---------------------------------------------------------------- top level
-include flow/pfe_engine/engine.mk

# ---------------------------------------------------------------- release 2.1 ECO
include flow/eco/eco.mk

# ---------------------------------------------------------------- sign-off of every level
# Every level from a clean build to GDS, the sign-off command on each, the
# partition first because the top's levels check reads its run, then the
# project's own checks. Every step runs, and the target fails if any failed.
OWN_CHECKS := check-floorplan-partition check-floorplan-engine check-vt \
              scan-sim-partition scan-sim-engine scan-check-selftest \
              scan-locate-partition scan-locate-engine \
              xcheck-partition xcheck-engine check-flat-timing model-test mbist-fault mbist-gate

.PHONY: signoff handoff
signoff: partition-final engine-final macro-views
	@status=0; \
	$(SIGNOFF) run signoff/pfe_partition.toml --out build/signoff/pfe_partition -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pfe_engine.toml --out build/signoff/pfe_engine -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target \
	    SCAN_PARTITION_NETLIST=$(P)/6_final.v SCAN_ENGINE_NETLIST=build/pfe_engine/6_final.v \
	    FLOORPLAN_STAGE=6_final || { echo "FAIL  $$target"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------- engine views
# The engine's LEF and timing views, one session a corner.
.PHONY: engine-views
engine-views: build/pfe_engine/pfe_engine_slow.lib build/pfe_engine/pfe_engine_typical.lib \
              build/pfe_engine/pfe_engine_fast.lib

build/pfe_engine/pfe_engine_slow.lib: build/pfe_engine/6_final.odb flow/pfe_engine/abstract.tcl
	$(call run_stage,build/pfe_engine/logs/views_slow.log, \
	  $(E_ENV) TIMING_VIEWS=1 VIEW_CORNER=SS $(PNR) flow/pfe_engine/abstract.tcl)

build/pfe_engine/pfe_engine_typical.lib: build/pfe_engine/6_final.odb flow/pfe_engine/abstract.tcl
	$(call run_stage,build/pfe_engine/logs/views_typical.log, \
	  $(E_ENV) TIMING_VIEWS=1 VIEW_CORNER=TT $(PNR) flow/pfe_engine/abstract.tcl)

build/pfe_engine/pfe_engine_fast.lib: build/pfe_engine/6_final.odb flow/pfe_engine/abstract.tcl
	$(call run_stage,build/pfe_engine/logs/views_fast.log, \
	  $(E_ENV) TIMING_VIEWS=1 VIEW_CORNER=FF $(PNR) flow/pfe_engine/abstract.tcl)

# ---------------------------------------------------------------- README picture
# A small picture of the routed engine for the README, drawn from its DEF,
# with the spare clusters marked in yellow and the revision field in red.
.PHONY: pictures
pictures:
	@test -f build/pfe_engine/6_final.def || { echo "pictures: no routed engine; run make engine-final"; exit 1; }
	@mkdir -p doc/images
	$(E_ENV) IMAGE_STAGE=6_final IMAGE_RESOLUTION=0.6 IMAGE_OUT=doc/images/pfe_engine.png \
	  IMAGE_MARKS=build/pfe_engine/image_marks.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/pfe_engine/stage_image.tcl \
	  > build/pfe_engine/logs/image_readme.log 2>&1
	python3 flow/pfe_engine/mark_image.py doc/images/pfe_engine.png build/pfe_engine/image_marks.txt 0.6

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC and scan chain order of
# both levels from their routed databases, the macros' views and a manifest.
# A GDS is streamed here only where it is missing, and one older than its
# routed DEF stops the hand-off, so that the hand-off carries the bytes that
# sign-off judged.
H          := build/handoff
HW         := build/handoff_work
# The release that the manifest names.
RELEASE    ?= 2.0
STA        ?= sta
H_LEVELS   := pfe_partition pfe_engine
H_MODES    := func shift capture mbist
H_SUFFIXES := slow typical fast
H_MACROS   := fakeram_256x64 fakeregfile_128x64
H_CELL_LIBS = $(foreach vt,$(VT_LIST), \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

H_ENV_pfe_partition  = $(P_ENV)
H_ENV_pfe_engine     = $(E_ENV)
H_VIEWS_pfe_engine   = $(E_PART_LIBS)
H_SCAN_pfe_engine    = $(H)/pfe_partition/pfe_partition.v $(H_BUILD_pfe_partition)/scan_chains.txt
H_SCAN_ARGS_pfe_engine = --partition-netlist $(H)/pfe_partition/pfe_partition.v \
                         --partition-chains $(H_BUILD_pfe_partition)/scan_chains.txt

# Each level's routed build and the name of its sign-off run and record.
H_BUILD_pfe_partition := build/pfe_partition
H_BUILD_pfe_engine    := build/pfe_engine
H_NAME_pfe_partition  := pfe_partition
H_NAME_pfe_engine     := pfe_engine

# make eco-handoff sets ECO_HANDOFF=1 for the layouts of the release 2.1 ECO.
ifeq ($(ECO_HANDOFF),1)
H                     := $(ECO)/handoff
HW                    := $(ECO)/handoff_work
H_BUILD_pfe_partition := $(EP)
H_BUILD_pfe_engine    := $(EE)
H_ENV_pfe_partition    = $(EP_ENV)
H_ENV_pfe_engine       = $(EE_ENV)
H_VIEWS_pfe_engine     = $(EE_PART_LIBS)
H_NAME_pfe_partition  := pfe_partition_eco
H_NAME_pfe_engine     := pfe_engine_eco
endif


H_FILES := $(foreach level,$(H_LEVELS),$(addprefix $(H)/$(level)/$(level), \
             .gds .lef .v _pg.v _scan_order.txt $(foreach suffix,$(H_SUFFIXES),_$(suffix).lib _$(suffix).spef) \
             $(foreach mode,$(H_MODES),_$(mode).sdc))) \
           $(foreach macro,$(H_MACROS),$(H)/macros/$(macro).lib $(H)/macros/$(macro).lef)

# copy_view SOURCE, TARGET: copied only where the content differs
define copy_view
	@cmp -s $1 $2 || { install -D -m 644 $1 $2 && echo "handoff: $2"; }
endef

# handoff_level LEVEL
define handoff_level
$(H)/$1/$1.gds: FORCE $(if $(wildcard $(H_BUILD_$1)/6_final.gds),,$(H_BUILD_$1)/6_final.gds)
	@test $(H_BUILD_$1)/6_final.gds -nt $(H_BUILD_$1)/6_final.def || \
	  { echo "handoff: $(H_BUILD_$1)/6_final.gds is older than its routed DEF"; exit 1; }
	$(call copy_view,$(H_BUILD_$1)/6_final.gds,$(H)/$1/$1.gds)

$(H)/$1/$1.v: $(H_BUILD_$1)/6_final.v FORCE
	$(call copy_view,$(H_BUILD_$1)/6_final.v,$(H)/$1/$1.v)

$(H)/$1/$1.lef: $(H_BUILD_$1)/$1_slow.lib FORCE
	$(call copy_view,$(H_BUILD_$1)/$1.lef,$(H)/$1/$1.lef)

$(foreach suffix,$(H_SUFFIXES),$(H)/$1/$1_$(suffix).lib): $(H)/$1/$1_%.lib: $(H_BUILD_$1)/$1_%.lib FORCE
	$(call copy_view,$(H_BUILD_$1)/$1_$$*.lib,$(H)/$1/$1_$$*.lib)

# netlist with supply pins, from the routed database
$(H)/$1/$1_pg.v: $(H_BUILD_$1)/6_final.odb flow/handoff/netlist.tcl
	@mkdir -p $(HW)/$1
	$(call run_stage,$(HW)/$1/netlist.log, \
	  $(H_ENV_$1) HANDOFF_DIR=$(H)/$1 $(PNR) flow/handoff/netlist.tcl)

# parasitics, one file a corner, from the routed DEF
$(foreach suffix,$(H_SUFFIXES),$(H)/$1/$1_$(suffix).spef) &: $(H_BUILD_$1)/6_final.def flow/handoff/parasitics.tcl
	@mkdir -p $(HW)/$1
	$(call run_stage,$(HW)/$1/parasitics.log, \
	  $(H_ENV_$1) HANDOFF_DIR=$(H)/$1 \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/parasitics.tcl)

# each mode's constraints as read on the routed database, then stand-alone
$(HW)/$1/$1_%.raw.sdc: $(H_BUILD_$1)/6_final.odb $(foreach suffix,$(H_SUFFIXES),$(H)/$1/$1_$(suffix).spef) \
                       constraints/$1/%.sdc constraints/$1/common.sdc flow/handoff/sdc.tcl $(H_VIEWS_$1)
	@mkdir -p $(HW)/$1
	$(call run_stage,$(HW)/$1/sdc_$$*.log, \
	  $(H_ENV_$1) HANDOFF_DIR=$(H)/$1 HANDOFF_MODE=$$* HANDOFF_RAW_SDC=$$@ \
	  HANDOFF_REFS=$(HW)/$1/$1_$$*.refs $(PNR) flow/handoff/sdc.tcl)

$(H)/$1/$1_%.sdc: $(HW)/$1/$1_%.raw.sdc flow/handoff/finish_sdc.py
	python3 flow/handoff/finish_sdc.py $$< $(HW)/$1/$1_$$*.refs $$@ $1 $$* constraints/$1/$$*.sdc

# scan chain order, each link checked on the hand-off netlist
$(H)/$1/$1_scan_order.txt: $(H)/$1/$1.v $(H_BUILD_$1)/6_final.odb flow/handoff/scan_order.py $(H_SCAN_$1)
	python3 flow/handoff/scan_order.py --level $1 --netlist $(H)/$1/$1.v \
	  --chains $(H_BUILD_$1)/scan_chains.txt $(H_SCAN_ARGS_$1) \
	  --liberty $(H_CELL_LIBS) $(MACRO_LIBS) --out $$@
endef

$(foreach level,$(H_LEVELS),$(eval $(call handoff_level,$(level))))
.SECONDARY: $(foreach level,$(H_LEVELS),$(foreach mode,$(H_MODES),$(HW)/$(level)/$(level)_$(mode).raw.sdc))

# the kit's macro models: the SRAMs have a typical view only and no layout
$(H)/macros/%.lib: $(ASAP7_LIB_DIR)/%.lib FORCE
	$(call copy_view,$<,$@)

$(H)/macros/%.lef: $(PLATFORM_DIR)/lef/%.lef FORCE
	$(call copy_view,$<,$@)

handoff: $(H_FILES)
	@find $(H) -type f ! -name manifest.txt $(foreach file,$(H_FILES),! -path $(file)) \
	  -print -delete | sed 's/^/handoff: removed /'
	HANDOFF_RELEASE=$(RELEASE) python3 flow/handoff/manifest.py $(H) $(H)/manifest.txt \
	  $(foreach level,$(H_LEVELS),$(level):$(H_BUILD_$(level)):build/signoff/$(H_NAME_$(level))/report.json)

# ---------------------------------------------------------------- hand-off check
# The hand-off views read by a fresh timer, one session a level, mode and
# corner: setup at SS and hold at FF. The check fails on a warning or an
# error while reading, on an endpoint that check_setup names, and where a
# level's worst slack differs from its figure in runs/signoff.csv by more
# than the tolerance. The views are read as they stand and are no
# prerequisites, so that the check never rebuilds them.
HANDOFF_TOLERANCE_PS ?= 5
HC := $(HW)/check
HS := $(HW)/selftest

# handoff_timing FOLDER, SDC_FOLDER, LEVELS, MODES
define handoff_timing
	@mkdir -p $1
	@for level in $3; do for mode in $4; do for corner in SS FF; do \
	  CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_VIEWS=$(H) \
	  CHECK_SDC_DIR=$2 CHECK_REPORT=$1/$$level.$$mode.$$corner.setup \
	  $(STA) -no_init -no_splash -exit -threads $(THREADS) flow/handoff/check.tcl \
	    > $1/$$level.$$mode.$$corner.log 2>&1 \
	    || echo "handoff check: $$level $$mode $$corner ended with $$?"; \
	done; done; done
endef

.PHONY: handoff-check handoff-check-selftest
handoff-check:
	@rm -rf $(HC)
	$(call handoff_timing,$(HC),$(H),$(H_LEVELS),$(H_MODES))
	@python3 flow/handoff/compare.py --dir $(HC) --runs runs/signoff.csv \
	  --tolerance $(HANDOFF_TOLERANCE_PS) --levels $(H_LEVELS) --modes $(H_MODES) \
	  --names $(foreach level,$(H_LEVELS),$(level)=$(H_NAME_$(level))) --summary $(HC)/summary.txt

# ---------------------------------------------------------------- bad input
# The engine's func constraints without the tck clock must fail the timing
# check, and a partition chain file with two flops swapped must fail the
# scan order's check on the netlist.
handoff-check-selftest:
	@rm -rf $(HS) && mkdir -p $(HS)/sdc/pfe_engine
	@grep -v '^create_clock -name tck ' $(H)/pfe_engine/pfe_engine_func.sdc \
	  > $(HS)/sdc/pfe_engine/pfe_engine_func.sdc
	$(call handoff_timing,$(HS)/timing,$(HS)/sdc,pfe_engine,func)
	@status=0; python3 flow/handoff/compare.py --dir $(HS)/timing --runs runs/signoff.csv \
	  --tolerance $(HANDOFF_TOLERANCE_PS) --levels pfe_engine --modes func \
	  > $(HS)/timing.txt || status=$$?; \
	grep -E '^FAIL' $(HS)/timing.txt; \
	if [ $$status -ne 1 ]; then echo "selftest: the timing check ended with $$status without tck, not 1"; exit 1; fi; \
	grep -q "^FAIL pfe_engine func .*clock 'tck' not found" $(HS)/timing.txt \
	  || { echo "selftest: no FAIL line for the missing clock"; exit 1; }
	@awk '{ row[NR] = $$0 } $$1 == 3 && $$2 == 10 { first = NR } $$1 == 3 && $$2 == 11 { second = NR } \
	  END { for (i = 1; i <= NR; i++) { \
	    if (i == first) { $$0 = row[second]; $$2 = 10 } else if (i == second) { $$0 = row[first]; $$2 = 11 } \
	    else { $$0 = row[i] } print } }' build/pfe_partition/scan_chains.txt > $(HS)/scan_chains.txt
	@status=0; python3 flow/handoff/scan_order.py --level pfe_partition \
	  --netlist $(H)/pfe_partition/pfe_partition.v --chains $(HS)/scan_chains.txt \
	  --liberty $(H_CELL_LIBS) $(MACRO_LIBS) --out $(HS)/scan_order.txt 2> $(HS)/scan.txt || status=$$?; \
	cat $(HS)/scan.txt; \
	if [ $$status -ne 1 ]; then echo "selftest: the scan order check ended with $$status on swapped flops, not 1"; exit 1; fi
	@echo "selftest: both checks failed on their bad inputs as expected"

# ---------------------------------------------------------------- housekeeping
# The top's rules bring engine-clean.
.PHONY: partition-clean
partition-clean:
	rm -rf $(P)

clean: partition-clean $(if $(wildcard flow/pfe_engine/engine.mk),engine-clean)
