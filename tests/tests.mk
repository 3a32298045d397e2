# ============================================================================
# tests.mk : scan chain simulation and four-state reset check
# ============================================================================

SCAN_PARTITION_NETLIST   ?= build/pfe_partition/3_2_place.v
SCAN_PARTITION_CHAINS    ?= build/pfe_partition/scan_chains.txt
SCAN_ENGINE_NETLIST      ?= build/pfe_engine/3_2_place.v
SCAN_ENGINE_CHAINS       ?= build/pfe_engine/scan_chains.txt
XCHECK_PARTITION_NETLIST ?= build/pfe_partition/1_synth.v
XCHECK_ENGINE_NETLIST    ?= build/pfe_engine/1_synth.v

# Injected stuck cell, a pipeline register. A cell that holds its value in
# every capture (an enabled register whose enable stays low) can only be
# placed within a range, so the check would fail there.
SCAN_FAULT_CHAIN    ?= 11
SCAN_FAULT_POSITION ?= 44
SCAN_PATTERNS       ?= 32

SCAN_SIM     := build/scan_sim
XCHECK       := build/xcheck
CELL_MODELS  := $(SCAN_SIM)/cells/asap7_cells.v $(SCAN_SIM)/cells/icg_cells.sv
MACRO_MODELS := sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_128x64.sv
SIM_MODELS   := $(CELL_MODELS) $(wildcard sim/cells/*.sv) $(MACRO_MODELS)

.PHONY: scan-sim-partition scan-sim-engine scan-locate-partition \
        xcheck-partition xcheck-engine xcheck-selftest

# ---------------------------------------------------------------- cell models
# Functional models from the slow-corner Liberty of every Vt in use. The
# clock gates have none there: the one that the RTL names has its model in
# sim/cells, and every other size gets a generated one.
$(SCAN_SIM)/cells/asap7_cells.v: $(SYNTH_LIB_SS)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(SCAN_SIM)/cells/models.log \
	  -p "$(foreach lib,$(SYNTH_LIB_SS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(SCAN_SIM)/cells/icg_cells.sv: $(SYNTH_LIB_SS) tests/scan/icg_models.tcl
	@mkdir -p $(dir $@)
	tclsh tests/scan/icg_models.tcl $@ ICGx2_ASAP7_75t_L $(SYNTH_LIB_SS)

# sim_files FILE, NETLISTS.., BENCH, INCLUDE_DIR
define sim_files
	printf '%s\n' $(SIM_MODELS) $2 $3 +incdir+$4 > $1
endef

# ---------------------------------------------------------------- scan chain flush
scan-sim-partition: $(CELL_MODELS)
	rm -rf $(SCAN_SIM)/partition && mkdir -p $(SCAN_SIM)/partition
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_SIM)/partition/pfe_partition.v
	cp $(SCAN_PARTITION_CHAINS) $(SCAN_SIM)/partition/scan_chains.txt
	tclsh tests/scan/scan_bench.tcl -out $(SCAN_SIM)/partition \
	  -netlist $(SCAN_SIM)/partition/pfe_partition.v -chains $(SCAN_SIM)/partition/scan_chains.txt \
	  -macros "$(MACRO_MODELS)"
	$(call sim_files,$(SCAN_SIM)/partition/files.f,$(SCAN_SIM)/partition/pfe_partition.v, \
	  tests/scan/scan_tb.sv,$(SCAN_SIM)/partition)
	$(SIM) $(SIM_OPTS) -f $(SCAN_SIM)/partition/files.f $(SIM_TOP) scan_tb \
	  +trace=$(SCAN_SIM)/partition/trace.txt > $(SCAN_SIM)/partition/sim.log 2>&1 \
	  || { tail -20 $(SCAN_SIM)/partition/sim.log; false; }
	tclsh tests/scan/scan_check.tcl -map $(SCAN_SIM)/partition/chain_map.txt \
	  -trace $(SCAN_SIM)/partition/trace.txt | tee $(SCAN_SIM)/partition/result.txt

scan-sim-engine: $(CELL_MODELS)
	rm -rf $(SCAN_SIM)/engine && mkdir -p $(SCAN_SIM)/engine
	cp $(SCAN_ENGINE_NETLIST) $(SCAN_SIM)/engine/pfe_engine.v
	cp $(SCAN_ENGINE_CHAINS) $(SCAN_SIM)/engine/scan_chains.txt
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_SIM)/engine/pfe_partition.v
	cp $(SCAN_PARTITION_CHAINS) $(SCAN_SIM)/engine/partition_chains.txt
	tclsh tests/scan/scan_bench.tcl -out $(SCAN_SIM)/engine \
	  -netlist $(SCAN_SIM)/engine/pfe_engine.v -chains $(SCAN_SIM)/engine/scan_chains.txt \
	  -partition-netlist $(SCAN_SIM)/engine/pfe_partition.v \
	  -partition-chains $(SCAN_SIM)/engine/partition_chains.txt -macros "$(MACRO_MODELS)"
	$(call sim_files,$(SCAN_SIM)/engine/files.f, \
	  $(SCAN_SIM)/engine/pfe_partition.v $(SCAN_SIM)/engine/pfe_engine.v, \
	  tests/scan/scan_tb.sv,$(SCAN_SIM)/engine)
	$(SIM) $(SIM_OPTS) -f $(SCAN_SIM)/engine/files.f $(SIM_TOP) scan_tb \
	  +trace=$(SCAN_SIM)/engine/trace.txt > $(SCAN_SIM)/engine/sim.log 2>&1 \
	  || { tail -20 $(SCAN_SIM)/engine/sim.log; false; }
	tclsh tests/scan/scan_check.tcl -map $(SCAN_SIM)/engine/chain_map.txt \
	  -trace $(SCAN_SIM)/engine/trace.txt | tee $(SCAN_SIM)/engine/result.txt

# ---------------------------------------------------------------- stuck cell
# For each stuck value: a flush run that must fail on the injected chain
# alone, then the diagnosis captures with and without the fault, and the
# location from the two unloads.
SCAN_LOCATE := $(SCAN_SIM)/locate

scan-locate-partition: $(CELL_MODELS)
	rm -rf $(SCAN_LOCATE) && mkdir -p $(SCAN_LOCATE)
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_LOCATE)/pfe_partition.v
	cp $(SCAN_PARTITION_CHAINS) $(SCAN_LOCATE)/scan_chains.txt
	tclsh tests/scan/scan_bench.tcl -out $(SCAN_LOCATE)/reference -netlist $(SCAN_LOCATE)/pfe_partition.v \
	  -chains $(SCAN_LOCATE)/scan_chains.txt -macros "$(MACRO_MODELS)" -patterns $(SCAN_PATTERNS)
	$(call sim_files,$(SCAN_LOCATE)/reference/files.f,$(SCAN_LOCATE)/pfe_partition.v, \
	  tests/scan/scan_tb.sv,$(SCAN_LOCATE)/reference)
	for value in 0 1; do \
	  run=$(SCAN_LOCATE)/stuck_at_$$value; \
	  tclsh tests/scan/scan_bench.tcl -out $$run -netlist $(SCAN_LOCATE)/pfe_partition.v \
	    -chains $(SCAN_LOCATE)/scan_chains.txt -macros "$(MACRO_MODELS)" -patterns $(SCAN_PATTERNS) \
	    -fault $(SCAN_FAULT_CHAIN):$(SCAN_FAULT_POSITION):$$value || exit 1; \
	  printf '%s\n' $(SIM_MODELS) $(SCAN_LOCATE)/pfe_partition.v tests/scan/scan_tb.sv \
	    +incdir+$$run > $$run/files.f; \
	  echo "---- stuck at $$value: flush"; \
	  $(SIM) $(SIM_OPTS) -f $$run/files.f $(SIM_TOP) scan_tb +trace=$$run/flush.txt \
	    > $$run/flush.log 2>&1 || { tail -20 $$run/flush.log; exit 1; }; \
	  tclsh tests/scan/scan_check.tcl -map $$run/chain_map.txt -trace $$run/flush.txt \
	    -diagnosis $$run/diagnosis.args || exit 1; \
	  echo "---- stuck at $$value: diagnosis `cat $$run/diagnosis.args`"; \
	  $(SIM) $(SIM_OPTS) -f $(SCAN_LOCATE)/reference/files.f $(SIM_TOP) scan_tb \
	    +trace=$$run/reference.txt `cat $$run/diagnosis.args` \
	    > $$run/reference.log 2>&1 || { tail -20 $$run/reference.log; exit 1; }; \
	  $(SIM) $(SIM_OPTS) -f $$run/files.f $(SIM_TOP) scan_tb \
	    +trace=$$run/diagnosis.txt `cat $$run/diagnosis.args` \
	    > $$run/diagnosis.log 2>&1 || { tail -20 $$run/diagnosis.log; exit 1; }; \
	  tclsh tests/scan/scan_check.tcl -map $$run/chain_map.txt -trace $$run/diagnosis.txt \
	    -reference $$run/reference.txt \
	    -fault $(SCAN_FAULT_CHAIN):$(SCAN_FAULT_POSITION):$$value || exit 1; \
	done

# ---------------------------------------------------------------- four-state reset
xcheck-partition: $(CELL_MODELS)
	rm -rf $(XCHECK)/partition && mkdir -p $(XCHECK)/partition
	cp $(XCHECK_PARTITION_NETLIST) $(XCHECK)/partition/pfe_partition.v
	tclsh tests/xcheck/xcheck_bench.tcl -out $(XCHECK)/partition \
	  -netlist $(XCHECK)/partition/pfe_partition.v
	$(call sim_files,$(XCHECK)/partition/files.f,$(XCHECK)/partition/pfe_partition.v, \
	  tests/xcheck/xcheck_tb.sv,$(XCHECK)/partition)
	$(SIM) $(SIM_OPTS) -f $(XCHECK)/partition/files.f $(SIM_TOP) xcheck_tb \
	  > $(XCHECK)/partition/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $(XCHECK)/partition/sim.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(XCHECK)/partition/sim.log; exit 1; fi

xcheck-engine: $(CELL_MODELS)
	rm -rf $(XCHECK)/engine && mkdir -p $(XCHECK)/engine
	cp $(XCHECK_ENGINE_NETLIST) $(XCHECK)/engine/pfe_engine.v
	cp $(XCHECK_PARTITION_NETLIST) $(XCHECK)/engine/pfe_partition.v
	tclsh tests/xcheck/xcheck_bench.tcl -out $(XCHECK)/engine \
	  -netlist $(XCHECK)/engine/pfe_engine.v -partition-netlist $(XCHECK)/engine/pfe_partition.v
	$(call sim_files,$(XCHECK)/engine/files.f, \
	  $(XCHECK)/engine/pfe_partition.v $(XCHECK)/engine/pfe_engine.v, \
	  tests/xcheck/xcheck_tb.sv,$(XCHECK)/engine)
	$(SIM) $(SIM_OPTS) -f $(XCHECK)/engine/files.f $(SIM_TOP) xcheck_tb \
	  > $(XCHECK)/engine/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $(XCHECK)/engine/sim.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(XCHECK)/engine/sim.log; exit 1; fi

# The check must fail on a copy of the partition whose res_valid register
# has lost its reset.
xcheck-selftest: $(CELL_MODELS)
	rm -rf $(XCHECK)/selftest && mkdir -p $(XCHECK)/selftest
	tclsh tests/xcheck/remove_reset.tcl $(XCHECK_PARTITION_NETLIST) \
	  $(XCHECK)/selftest/pfe_partition.v res_valid
	tclsh tests/xcheck/xcheck_bench.tcl -out $(XCHECK)/selftest \
	  -netlist $(XCHECK)/selftest/pfe_partition.v
	$(call sim_files,$(XCHECK)/selftest/files.f,$(XCHECK)/selftest/pfe_partition.v, \
	  tests/xcheck/xcheck_tb.sv,$(XCHECK)/selftest)
	$(SIM) $(SIM_OPTS) -f $(XCHECK)/selftest/files.f $(SIM_TOP) xcheck_tb \
	  > $(XCHECK)/selftest/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $(XCHECK)/selftest/sim.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL.*res_valid' $(XCHECK)/selftest/sim.log; then \
	    echo "xcheck-selftest: the check did not fail on res_valid (exit $$status)"; exit 1; \
	  fi; \
	  echo "xcheck-selftest: the check failed on the edited netlist as expected"

# ---------------------------------------------------------------- model and faulty macro
# The reference model on its own, and the memory test with a node bank
# stuck at 1 in the last row that March C- reads: from the start, and only
# from the last element on.
BENCH_DIR   := build/bench_sim
RTL_FILES    = rtl/pfe_pkg.sv $(filter-out rtl/pfe_pkg.sv,$(wildcard rtl/*.sv))
FAULT_FILES  = $(RTL_FILES) tests/cases/fakeram_256x64_stuck.sv sim/macros/fakeregfile_128x64.sv \
               sim/cells/ICGx2_ASAP7_75t_L.sv model/pfe_model_pkg.sv tb/pfe_mbist_fault_tb.sv

.PHONY: model-test mbist-fault

model-test:
	@mkdir -p $(BENCH_DIR)
	$(SIM) model/pfe_model_pkg.sv tb/pfe_model_tb.sv $(SIM_TOP) pfe_model_tb > $(BENCH_DIR)/model.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/model.log; false; }
	@grep -qx 'BENCH PASS' $(BENCH_DIR)/model.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/model.log \
	  || { tail -5 $(BENCH_DIR)/model.log; false; }
	@echo "model-test: BENCH PASS"

mbist-fault:
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(FAULT_FILES) > $(BENCH_DIR)/fault.f
	for mode in early late; do \
	  $(SIM) $(SIM_OPTS) -f $(BENCH_DIR)/fault.f $(SIM_TOP) pfe_mbist_fault_tb +fault=$$mode \
	    > $(BENCH_DIR)/fault_$$mode.log 2>&1 || { tail -20 $(BENCH_DIR)/fault_$$mode.log; exit 1; }; \
	  grep -qx 'BENCH PASS' $(BENCH_DIR)/fault_$$mode.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/fault_$$mode.log \
	    || { tail -5 $(BENCH_DIR)/fault_$$mode.log; exit 1; }; \
	  echo "mbist-fault $$mode: BENCH PASS"; \
	done
