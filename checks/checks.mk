# ============================================================================
# checks.mk : floorplan and scan target checks
# ============================================================================

FLOORPLAN_STAGE   ?= 3_2_place
FPCHECK_PARTITION ?= build/pfe_partition
FPCHECK_ENGINE    ?= build/pfe_engine
FPCHECK_DIR       := build/fpcheck
FPCHECK_BAD       := tests/cases/floorplan_bad

.PHONY: check-floorplan-partition check-floorplan-engine check-floorplan-selftest

# ---------------------------------------------------------------- placed levels
check-floorplan-partition: $(FPCHECK_PARTITION)/$(FLOORPLAN_STAGE).odb
	LEVEL=pfe_partition FLOW_DIR=flow/pfe_partition CHECK_DB=$< \
	  CHAIN_FILE=$(FPCHECK_PARTITION)/scan_chains.txt \
	  $(PNR) checks/floorplan.tcl

check-floorplan-engine: $(FPCHECK_ENGINE)/$(FLOORPLAN_STAGE).odb $(FPCHECK_PARTITION)/3_2_place.odb
	LEVEL=pfe_engine FLOW_DIR=flow/pfe_engine CHECK_DB=$< \
	  CHAIN_FILE=$(FPCHECK_ENGINE)/scan_chains.txt \
	  PARTITION_CHAIN_FILE=$(FPCHECK_PARTITION)/scan_chains.txt \
	  $(PNR) checks/floorplan.tcl

# ---------------------------------------------------------------- bad input
# The check must fail on damaged copies of the placed partition, with one
# FAIL line for every fault listed in the case's expected file: one copy
# holds too much for its outline and breaks the other targets, one holds
# too little, one has lost its spare cells, and one has a spare gate that
# a metal change left half rewired.
FPCHECK_CASES := damage:expected damage_sparse:expected_sparse damage_spares:expected_spares \
                 damage_rewire:expected_rewire

check-floorplan-selftest: $(FPCHECK_PARTITION)/3_2_place.odb
	@mkdir -p $(FPCHECK_DIR)/selftest
	@for case in $(FPCHECK_CASES); do \
	  script=$${case%%:*}; expected=$(FPCHECK_BAD)/$${case##*:}.txt; \
	  out=$(FPCHECK_DIR)/selftest/$$script; \
	  SOURCE_DB=$< DAMAGED_DB=$$out.odb $(PNR) $(FPCHECK_BAD)/$$script.tcl > $$out.damage.log 2>&1 \
	    || { echo "selftest: $$script could not damage the database"; exit 1; }; \
	  status=0; \
	  LEVEL=pfe_partition FLOW_DIR=$(FPCHECK_BAD) CHECK_DB=$$out.odb \
	    CHAIN_FILE=$(FPCHECK_PARTITION)/scan_chains.txt \
	    $(PNR) checks/floorplan.tcl > $$out.check.log 2>&1 || status=$$?; \
	  echo "---- $$script"; \
	  grep -E '^(PASS|FAIL)' $$out.check.log; \
	  if [ $$status -ne 1 ]; then \
	    echo "selftest: the check ended with $$status on $$script, not 1"; exit 1; \
	  fi; \
	  while read -r line; do \
	    grep -q -F -- "$$line" $$out.check.log \
	      || { echo "selftest: missing '$$line' on $$script"; exit 1; }; \
	  done < $$expected; \
	done; \
	echo "selftest: the check failed on every bad input as expected"

# ---------------------------------------------------------------- flat timing
# The top and the eight partitions timed as one design, one session a mode.
# Each mode leaves its PASS and FAIL lines and its exit status, and the
# check fails on a FAIL line or on a mode that left no status of 0. The
# netlists and parasitics are read as they stand and are no prerequisites,
# so that the check never rebuilds a stage of either level.
FLAT_DIR       ?= build/pfe_engine/flat
FLAT_MODES     := func shift capture mbist
FLAT_TOP       ?= build/pfe_engine/6_final
FLAT_PARTITION ?= build/pfe_partition/6_final
FLAT_ENV        = FLAT_TOP_NETLIST=$(FLAT_TOP).v FLAT_TOP_SPEF=$(FLAT_TOP).spef \
                  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION).v FLAT_PARTITION_SPEF=$(FLAT_PARTITION).spef \
                  FLAT_REPORT_DIR=$(FLAT_DIR)

.PHONY: check-flat-timing check-flat-timing-selftest

$(FLAT_DIR)/%.status: FORCE
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	@status=0; $(FLAT_ENV) FLAT_MODE=$* $(PNR) checks/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || status=$$?; \
	  echo $$status > $@

check-flat-timing: $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode).status)
	@grep -h -E '^(PASS|FAIL)|^     ' $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode).log)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  if [ "$$(cat $(FLAT_DIR)/$$mode.status 2>/dev/null)" != 0 ]; then failed=1; fi; \
	  if grep -q '^FAIL' $(FLAT_DIR)/$$mode.log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; \
	echo "flat timing: PASS"

# ---------------------------------------------------------------- bad input
# Each bad input must end the check with exit 1 and its FAIL line: an
# insertion limit of 300 ps, which no routed engine meets, and an empty
# list of scan ports, which leaves the scan port registers unlisted.
# flat_selftest CASE, SETTING, FAIL LINE
define flat_selftest
	@status=0; $(FLAT_ENV) FLAT_REPORT_DIR=$(FLAT_DIR)/selftest/$1 FLAT_MODE=func $2 \
	  $(PNR) checks/flat_timing.tcl > $(FLAT_DIR)/selftest/$1.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)' $(FLAT_DIR)/selftest/$1.log; \
	if [ $$status -ne 1 ]; then \
	  echo "selftest: the check ended with $$status on $1, not 1"; exit 1; \
	fi; \
	grep -q '^FAIL func *$3' $(FLAT_DIR)/selftest/$1.log \
	  || { echo "selftest: no FAIL line for $3 on $1"; exit 1; }; \
	echo "selftest: the check failed on $1 as expected"
endef

check-flat-timing-selftest:
	@mkdir -p $(FLAT_DIR)/selftest
	$(call flat_selftest,insertion,FLAT_INSERTION_LIMIT=300,insertion max)
	$(call flat_selftest,scan_ports,FLAT_SCAN_PORTS=,unlisted port registers)

# ---------------------------------------------------------------- threshold voltages
# SLVT at most 28% of the cells of each level; the engine counts its eight
# partitions with the top.
VT_LIMIT_PCT := 28
VT_PARTITION := build/pfe_partition/6_final.v
VT_ENGINE    := build/pfe_engine/6_final.v

.PHONY: check-vt check-vt-selftest

check-vt:
	tclsh checks/vt_share.tcl $(VT_LIMIT_PCT) $(VT_PARTITION)
	tclsh checks/vt_share.tcl $(VT_LIMIT_PCT) $(VT_ENGINE) $(foreach i,0 1 2 3 4 5 6 7,$(VT_PARTITION))

# A netlist whose cells are half SLVT must fail the check.
check-vt-selftest:
	@if tclsh checks/vt_share.tcl $(VT_LIMIT_PCT) tests/cases/vt_bad/slvt_only.v; then \
	  echo "selftest: the check passed a netlist of 50% SLVT"; exit 1; \
	else \
	  echo "selftest: the check failed on the bad input as expected"; \
	fi

# ---------------------------------------------------------------- clock correlation
# The engine clock's arrivals at the same registers and partition pins in
# the engine-level set-up of sign-off (partition timing views, parasitics
# extracted as sign-off extracts them, a corner a session) against the flat
# set-up of the flat timing check, changing one thing at a time. About ten
# minutes; the table ends CORR_DIR/run.log. Not part of make signoff.
CORR_DIR ?= build/pfe_engine/correlation

.PHONY: clock-correlation
clock-correlation:
	@mkdir -p $(CORR_DIR)
	CORR_TOP_NETLIST=build/pfe_engine/6_final.v CORR_TOP_SPEF=build/pfe_engine/6_final.spef \
	  CORR_TOP_DEF=build/pfe_engine/6_final.def \
	  CORR_PARTITION_NETLIST=build/pfe_partition/6_final.v CORR_PARTITION_SPEF=build/pfe_partition/6_final.spef \
	  CORR_PARTITION_DEF=build/pfe_partition/6_final.def CORR_PARTITION_LEF=build/pfe_partition/pfe_partition.lef \
	  CORR_PARTITION_LIB=build/pfe_partition/pfe_partition_slow.lib CORR_DIR=$(CORR_DIR) \
	  CORR_SIGNOFF_TIMER="$(OPENROAD) -no_init -no_splash -threads 4 -exit" \
	  $(PNR) checks/clock_correlation.tcl 2>&1 | tee $(CORR_DIR)/run.log
