# ============================================================================
# tests.mk : scan, reset and memory-test simulations
# ============================================================================

SCAN_PARTITION_NETLIST   ?= build/pfe_partition/6_final.v
SCAN_PARTITION_CHAINS    ?= build/pfe_partition/scan_chains.txt
SCAN_ENGINE_NETLIST      ?= build/pfe_engine/6_final.v
SCAN_ENGINE_CHAINS       ?= build/pfe_engine/scan_chains.txt
XCHECK_PARTITION_NETLIST ?= build/pfe_partition/1_synth.v
XCHECK_ENGINE_NETLIST    ?= build/pfe_engine/1_synth.v
XCHECK_DATA_OUTPUTS      ?=

SCAN_PERIOD_NS ?= 10
SCAN_PATTERNS  ?= 32

# Loads and capture cycles a load of the runs that compare the candidate
# cells of a range
SCAN_RESOLVE_PATTERNS ?= 128
SCAN_RESOLVE_CAPTURES ?= 16

# Capture counts tried, and the solver's time for each, when a SAT solver
# looks for a load that separates two candidates that still stay
SCAN_DISTINGUISH_CAPTURES ?= 1 2 4 8
SCAN_DISTINGUISH_SECONDS  ?= 300

# Capture cycles of the walk load, in which every walker steps through one
# looping node about once in 15 cycles
SCAN_WALK_CAPTURES ?= 800

# Injected stuck cells, as CHAIN:POSITION or CHAIN:PART:INDEX. The engine's
# cells are named by part, so that they stay in their segment when the head
# and tail are cut again. The list holds the first cell of a chain, cells
# inside a head, a partition segment and a tail, the last cell before a
# head's lockup latch, the last cell of partition 3 before the latch to
# partition 4, and the last cell of a chain. Most cells lie on two chains,
# whose fault-free runs then serve several cells.
SCAN_PARTITION_FAULTS ?= 11:44
SCAN_ENGINE_FAULTS    ?= 15:head:0 7:head:60 15:u_partition_4:81 15:head:last \
                         0:u_partition_3:last 0:tail:10 0:tail:last

SCAN_SIM     := build/scan_sim
XCHECK       := build/xcheck
CELL_MODELS  := $(SCAN_SIM)/cells/asap7_cells.v $(SCAN_SIM)/cells/icg_cells.sv
MACRO_MODELS := sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_128x64.sv
SIM_MODELS   := $(CELL_MODELS) $(wildcard sim/cells/*.sv) $(MACRO_MODELS)

.PHONY: scan-sim-partition scan-sim-engine scan-check-selftest scan-locate-partition \
        scan-locate-engine xcheck-partition xcheck-engine xcheck-selftest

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
# Zeros, ones, a lone opposite bit and an order load through every chain,
# with the shift clock at SCAN_PERIOD_NS.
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
	  +shift_period_ns=$(SCAN_PERIOD_NS) +trace=$(SCAN_SIM)/partition/trace.txt \
	  > $(SCAN_SIM)/partition/sim.log 2>&1 || { tail -20 $(SCAN_SIM)/partition/sim.log; false; }
	tclsh tests/scan/scan_check.tcl -map $(SCAN_SIM)/partition/chain_map.txt \
	  -trace $(SCAN_SIM)/partition/trace.txt -period $(SCAN_PERIOD_NS) | tee $(SCAN_SIM)/partition/result.txt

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
	  +shift_period_ns=$(SCAN_PERIOD_NS) +trace=$(SCAN_SIM)/engine/trace.txt \
	  > $(SCAN_SIM)/engine/sim.log 2>&1 || { tail -20 $(SCAN_SIM)/engine/sim.log; false; }
	tclsh tests/scan/scan_check.tcl -map $(SCAN_SIM)/engine/chain_map.txt \
	  -trace $(SCAN_SIM)/engine/trace.txt -period $(SCAN_PERIOD_NS) | tee $(SCAN_SIM)/engine/result.txt

# The flush check must fail on the partition's own trace when the period it
# is told differs from the bench's and when the chain map drops the first
# cell of chain 0, and on a bench built from an order file in which cells 10
# to 30 of chain 0 are rotated by one place.
SCAN_SELFTEST := $(SCAN_SIM)/selftest

scan-check-selftest: $(CELL_MODELS)
	rm -rf $(SCAN_SELFTEST) && mkdir -p $(SCAN_SELFTEST)/good $(SCAN_SELFTEST)/rotated
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_SELFTEST)/pfe_partition.v
	awk '$$1 == 0 && $$2 >= 10 && $$2 <= 30 { $$2 = ($$2 - 9) % 21 + 10 } { print }' \
	  $(SCAN_PARTITION_CHAINS) > $(SCAN_SELFTEST)/rotated_chains.txt
	for bench in good rotated; do \
	  chains=$(SCAN_PARTITION_CHAINS); \
	  if [ $$bench = rotated ]; then chains=$(SCAN_SELFTEST)/rotated_chains.txt; fi; \
	  tclsh tests/scan/scan_bench.tcl -out $(SCAN_SELFTEST)/$$bench -netlist $(SCAN_SELFTEST)/pfe_partition.v \
	    -chains $$chains -macros "$(MACRO_MODELS)" || exit 1; \
	  printf '%s\n' $(SIM_MODELS) $(SCAN_SELFTEST)/pfe_partition.v tests/scan/scan_tb.sv \
	    +incdir+$(SCAN_SELFTEST)/$$bench > $(SCAN_SELFTEST)/$$bench/files.f; \
	  $(SIM) $(SIM_OPTS) -f $(SCAN_SELFTEST)/$$bench/files.f $(SIM_TOP) scan_tb \
	    +shift_period_ns=$(SCAN_PERIOD_NS) +trace=$(SCAN_SELFTEST)/$$bench/trace.txt \
	    > $(SCAN_SELFTEST)/$$bench/sim.log 2>&1 || { tail -20 $(SCAN_SELFTEST)/$$bench/sim.log; exit 1; }; \
	done
	awk '!($$1 == 0 && $$2 == 0)' $(SCAN_SELFTEST)/good/chain_map.txt > $(SCAN_SELFTEST)/short_map.txt
	@status=0; \
	for case in "period:good/chain_map.txt good/trace.txt `awk "BEGIN { print 2 * $(SCAN_PERIOD_NS) }"`" \
	            "map:short_map.txt good/trace.txt $(SCAN_PERIOD_NS)" \
	            "order:rotated/chain_map.txt rotated/trace.txt $(SCAN_PERIOD_NS)"; do \
	  name=$${case%%:*}; read -r map trace period <<< "$${case#*:}"; \
	  tclsh tests/scan/scan_check.tcl -map $(SCAN_SELFTEST)/$$map -trace $(SCAN_SELFTEST)/$$trace \
	    -period $$period > $(SCAN_SELFTEST)/$$name.txt; run=$$?; \
	  if [ $$run -eq 1 ] && grep -q '^FAIL' $(SCAN_SELFTEST)/$$name.txt; then \
	    echo "PASS  bad $$name refused: `grep '^FAIL' $(SCAN_SELFTEST)/$$name.txt | head -1 | cut -c7-`"; \
	  else \
	    echo "FAIL  bad $$name not refused (exit $$run)"; status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------- stuck cell
# For each injected cell and stuck value: a flush run that must fail on the
# injected chain alone, then the diagnosis captures with and without the
# fault, and the location from the two unloads. The last step feeds the
# check two bad inputs, which it must refuse.
#
# A gate-level run is no faster on more threads, so the runs take one
# thread each and SCAN_LOCATE_JOBS of them run at once.
SCAN_LOCATE_JOBS      ?= $(THREADS)
SCAN_LOCATE_PARTITION := $(SCAN_SIM)/locate_partition
SCAN_LOCATE_ENGINE    := $(SCAN_SIM)/locate_engine
SCAN_LOCATE_RUN        = SIM_RUN="$(SIM) $(SIM_OPTS)" SIM_TOP="$(SIM_TOP)" tests/scan/scan_locate.sh \
                         -period $(SCAN_PERIOD_NS) -patterns $(SCAN_PATTERNS) -jobs $(SCAN_LOCATE_JOBS) \
                         -resolve-patterns $(SCAN_RESOLVE_PATTERNS) -resolve-captures $(SCAN_RESOLVE_CAPTURES) \
                         -distinguish-captures "$(SCAN_DISTINGUISH_CAPTURES)" -distinguish-seconds $(SCAN_DISTINGUISH_SECONDS) \
                         -walk-captures $(SCAN_WALK_CAPTURES) -selftest

.PHONY: scan-locate-partition-runs scan-locate-engine-runs

scan-locate-partition scan-locate-engine: $(CELL_MODELS)
	$(MAKE) --no-print-directory $@-runs THREADS=1 SCAN_LOCATE_JOBS=$(SCAN_LOCATE_JOBS)

scan-locate-partition-runs:
	rm -rf $(SCAN_LOCATE_PARTITION) && mkdir -p $(SCAN_LOCATE_PARTITION)
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_LOCATE_PARTITION)/pfe_partition.v
	cp $(SCAN_PARTITION_CHAINS) $(SCAN_LOCATE_PARTITION)/scan_chains.txt
	$(SCAN_LOCATE_RUN) -out $(SCAN_LOCATE_PARTITION) -faults "$(SCAN_PARTITION_FAULTS)" \
	  -files "$(SIM_MODELS) $(SCAN_LOCATE_PARTITION)/pfe_partition.v" -- \
	  -netlist $(SCAN_LOCATE_PARTITION)/pfe_partition.v -chains $(SCAN_LOCATE_PARTITION)/scan_chains.txt \
	  -macros "$(MACRO_MODELS)" | tee $(SCAN_LOCATE_PARTITION)/result.txt

scan-locate-engine-runs:
	rm -rf $(SCAN_LOCATE_ENGINE) && mkdir -p $(SCAN_LOCATE_ENGINE)
	cp $(SCAN_ENGINE_NETLIST) $(SCAN_LOCATE_ENGINE)/pfe_engine.v
	cp $(SCAN_ENGINE_CHAINS) $(SCAN_LOCATE_ENGINE)/scan_chains.txt
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_LOCATE_ENGINE)/pfe_partition.v
	cp $(SCAN_PARTITION_CHAINS) $(SCAN_LOCATE_ENGINE)/partition_chains.txt
	$(SCAN_LOCATE_RUN) -out $(SCAN_LOCATE_ENGINE) -faults "$(SCAN_ENGINE_FAULTS)" \
	  -files "$(SIM_MODELS) $(SCAN_LOCATE_ENGINE)/pfe_partition.v $(SCAN_LOCATE_ENGINE)/pfe_engine.v" -- \
	  -netlist $(SCAN_LOCATE_ENGINE)/pfe_engine.v -chains $(SCAN_LOCATE_ENGINE)/scan_chains.txt \
	  -partition-netlist $(SCAN_LOCATE_ENGINE)/pfe_partition.v \
	  -partition-chains $(SCAN_LOCATE_ENGINE)/partition_chains.txt \
	  -macros "$(MACRO_MODELS)" | tee $(SCAN_LOCATE_ENGINE)/result.txt

# ---------------------------------------------------------------- four-state reset
xcheck-partition: $(CELL_MODELS)
	rm -rf $(XCHECK)/partition && mkdir -p $(XCHECK)/partition
	cp $(XCHECK_PARTITION_NETLIST) $(XCHECK)/partition/pfe_partition.v
	tclsh tests/xcheck/xcheck_bench.tcl -out $(XCHECK)/partition \
	  -netlist $(XCHECK)/partition/pfe_partition.v -data-outputs "$(XCHECK_DATA_OUTPUTS)"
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
	  -netlist $(XCHECK)/engine/pfe_engine.v -partition-netlist $(XCHECK)/engine/pfe_partition.v \
	  -data-outputs "$(XCHECK_DATA_OUTPUTS)"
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
# The reference model on its own, and the memory test on the RTL with a node
# bank stuck at 1 in the last row that March C- reads: from the start, and
# only from the last element on.
BENCH_DIR   := build/bench_sim
RTL_FILES    = rtl/pfe_pkg.sv $(filter-out rtl/pfe_pkg.sv,$(wildcard rtl/*.sv))
FAULT_FILES  = $(RTL_FILES) tests/cases/fakeram_256x64_stuck.sv sim/macros/fakeregfile_128x64.sv \
               $(SCAN_SIM)/cells/asap7_cells.v sim/cells/ICGx2_ASAP7_75t_L.sv model/pfe_model_pkg.sv \
               tb/pfe_mbist_fault_tb.sv

.PHONY: model-test mbist-fault

model-test:
	@mkdir -p $(BENCH_DIR)
	$(SIM) model/pfe_model_pkg.sv tb/pfe_model_tb.sv $(SIM_TOP) pfe_model_tb > $(BENCH_DIR)/model.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/model.log; false; }
	@grep -qx 'BENCH PASS' $(BENCH_DIR)/model.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/model.log \
	  || { tail -5 $(BENCH_DIR)/model.log; false; }
	@echo "model-test: BENCH PASS"

mbist-fault: $(SCAN_SIM)/cells/asap7_cells.v
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(FAULT_FILES) > $(BENCH_DIR)/fault.f
	for mode in early late; do \
	  $(SIM) $(SIM_OPTS) -f $(BENCH_DIR)/fault.f $(SIM_TOP) pfe_mbist_fault_tb +fault=$$mode \
	    > $(BENCH_DIR)/fault_$$mode.log 2>&1 || { tail -20 $(BENCH_DIR)/fault_$$mode.log; exit 1; }; \
	  grep -qx 'BENCH PASS' $(BENCH_DIR)/fault_$$mode.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/fault_$$mode.log \
	    || { tail -5 $(BENCH_DIR)/fault_$$mode.log; exit 1; }; \
	  echo "mbist-fault $$mode: BENCH PASS"; \
	done

# ---------------------------------------------------------------- memory test on the netlist
# March C- through the TAP on the engine's netlist with the partition's
# linked in. Each case is FAULT:NODE_BANK_MODEL:OUTCOME: clean macros, then
# the stuck node bank from the start and from the last element on. The last
# case is a bad input, the stuck node bank with the bench told that the
# macros are clean, and the bench must fail it. Every run must read done
# within MBIST_CYCLE_LIMIT core_clk cycles, counted from the instruction
# scan (the specification's limit for the final netlist). A copy of the
# engine netlist with revision bit 2 wired to the other cell of its pair,
# as a metal revision would wire it, must read the IDCODE of the RTL's
# version with bit 2 inverted (32'h7504_6001 from 4'h3), which the bench
# refuses: the version comes from the revision cells of the netlist.
REWIRED_VERSION := $(shell sed -n "s/.*IDCODE_VERSION *= *4'h\([0-9a-fA-F]\).*/\1/p" rtl/pfe_engine.sv | head -1)
REWIRED_IDCODE  := $(if $(REWIRED_VERSION),$(shell printf '%x5046001' $$(( 0x$(REWIRED_VERSION) ^ 4 ))))
MBIST_PARTITION_NETLIST ?= build/pfe_partition/6_final.v
MBIST_ENGINE_NETLIST    ?= build/pfe_engine/6_final.v
MBIST_CYCLE_LIMIT       ?= 40000
MBIST_GATE_CASES        ?= none:clean:pass early:stuck:pass late:stuck:pass none:stuck:fail
MBIST_GATE              := $(BENCH_DIR)/mbist_gate

.PHONY: mbist-gate

mbist-gate: $(CELL_MODELS)
	rm -rf $(MBIST_GATE) && mkdir -p $(MBIST_GATE)
	cp $(MBIST_PARTITION_NETLIST) $(MBIST_GATE)/pfe_partition.v
	cp $(MBIST_ENGINE_NETLIST) $(MBIST_GATE)/pfe_engine.v
	@status=0; \
	for case in $(MBIST_GATE_CASES); do \
	  IFS=: read -r fault node_bank outcome <<< "$$case"; \
	  if [ $$node_bank = clean ]; then model=sim/macros/fakeram_256x64.sv; \
	  else model=tests/cases/fakeram_256x64_stuck.sv; fi; \
	  name=$(MBIST_GATE)/$${fault}_$$node_bank; \
	  printf '%s\n' $(CELL_MODELS) $(wildcard sim/cells/*.sv) $$model sim/macros/fakeregfile_128x64.sv \
	    model/pfe_model_pkg.sv $(MBIST_GATE)/pfe_partition.v $(MBIST_GATE)/pfe_engine.v \
	    tb/pfe_mbist_fault_tb.sv > $$name.f; \
	  $(SIM) $(SIM_OPTS) -f $$name.f $(SIM_TOP) pfe_mbist_fault_tb +fault=$$fault \
	    +cycle_limit=$(MBIST_CYCLE_LIMIT) > $$name.log 2>&1; run=$$?; \
	  passed=0; \
	  if [ $$run -eq 0 ] && grep -qx 'BENCH PASS' $$name.log && ! grep -q 'BENCH FAIL' $$name.log; then passed=1; fi; \
	  echo "---- fault=$$fault, $$node_bank node bank model"; \
	  sed -n 's/^\(FIGURE\|BENCH FAIL\) /      /p' $$name.log; \
	  if [ $$outcome = pass ] && [ $$passed = 1 ]; then \
	    echo "PASS  mbist-gate fault=$$fault, $$node_bank node bank model"; \
	  elif [ $$outcome = fail ] && [ $$passed = 0 ] && grep -q '^BENCH FAIL fail bits' $$name.log; then \
	    echo "PASS  mbist-gate bad input (stuck node bank, clean expected) refused"; \
	  else \
	    tail -5 $$name.log; echo "FAIL  mbist-gate fault=$$fault, $$node_bank node bank model (exit $$run)"; status=1; \
	  fi; \
	done; \
	name=$(MBIST_GATE)/revision_bit_2; \
	python3 tests/revision_rewire.py $(MBIST_GATE)/pfe_engine.v $$name.v 2 > $$name.rewire.log 2>&1 \
	  || { cat $$name.rewire.log; echo "FAIL  mbist-gate revision rewire"; exit 1; }; \
	printf '%s\n' $(CELL_MODELS) $(wildcard sim/cells/*.sv) sim/macros/fakeram_256x64.sv \
	  sim/macros/fakeregfile_128x64.sv model/pfe_model_pkg.sv $(MBIST_GATE)/pfe_partition.v $$name.v \
	  tb/pfe_mbist_fault_tb.sv > $$name.f; \
	$(SIM) $(SIM_OPTS) -f $$name.f $(SIM_TOP) pfe_mbist_fault_tb +fault=none \
	  +cycle_limit=$(MBIST_CYCLE_LIMIT) > $$name.log 2>&1; \
	echo "---- revision bit 2 wired to the other cell of its pair"; \
	if [ -z "$(REWIRED_IDCODE)" ]; then \
	  echo "FAIL  mbist-gate no IDCODE_VERSION in rtl/pfe_engine.sv"; status=1; \
	elif grep -q "^BENCH FAIL IDCODE $(REWIRED_IDCODE)" $$name.log; then \
	  echo "PASS  mbist-gate revision rewire read IDCODE 32'h$(REWIRED_IDCODE) and was refused"; \
	else \
	  tail -5 $$name.log; echo "FAIL  mbist-gate revision rewire did not read IDCODE 32'h$(REWIRED_IDCODE)"; status=1; \
	fi; \
	exit $$status

# ---------------------------------------------------------------- error-cause mutants
# Hand-written mutants of the error cause and of the IDCODE version, each a
# patch of one RTL file, applied with -p1 to a copy of the RTL. Every mutant
# must fail a run of the engine bench that the unmutated RTL passes. The
# last step feeds the script a patch that only rewords a comment, which it
# must report as a survivor. The cell models from Liberty give the tie
# cells of the revision field.
CAUSE_MUTANTS       := $(BENCH_DIR)/cause_mutants
CAUSE_MUTANT_RUNS   ?= long_walks fields config tap_reset
CAUSE_MUTANT_CASES  ?= $(wildcard tests/cases/cause_mutants/*.patch)
CAUSE_MUTANT_BAD    := tests/cases/cause_mutants_bad/comment_only.patch
CAUSE_MUTANT_BENCH  := $(SCAN_SIM)/cells/asap7_cells.v sim/cells/ICGx2_ASAP7_75t_L.sv \
                       sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_128x64.sv model/pfe_model_pkg.sv \
                       tb/pfe_stimulus_pkg.sv tb/pfe_stream_check.sv tb/pfe_engine_tb.sv
CAUSE_MUTANT_RUN     = SIM_RUN="$(SIM) $(SIM_OPTS)" SIM_TOP="$(SIM_TOP)" tests/cause_mutants.sh \
                       -rtl "$(RTL_FILES)" -bench "$(CAUSE_MUTANT_BENCH)" -runs "$(CAUSE_MUTANT_RUNS)"

.PHONY: cause-mutants

cause-mutants: $(SCAN_SIM)/cells/asap7_cells.v
	rm -rf $(CAUSE_MUTANTS) && mkdir -p $(CAUSE_MUTANTS)
	$(CAUSE_MUTANT_RUN) -out $(CAUSE_MUTANTS)/cases $(CAUSE_MUTANT_CASES) | tee $(CAUSE_MUTANTS)/result.txt
	@$(CAUSE_MUTANT_RUN) -out $(CAUSE_MUTANTS)/selftest $(CAUSE_MUTANT_BAD) > $(CAUSE_MUTANTS)/selftest.txt; run=$$?; \
	if [ $$run -eq 1 ] && grep -q '^FAIL  mutant comment_only survived' $(CAUSE_MUTANTS)/selftest.txt; then \
	  echo "PASS  bad input comment_only reported as a survivor"; \
	else \
	  cat $(CAUSE_MUTANTS)/selftest.txt; echo "FAIL  bad input comment_only not reported (exit $$run)"; exit 1; \
	fi
