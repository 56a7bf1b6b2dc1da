# Simulator runs of the project's own checks (after scripts/checks.mk)

CHECK_SIM = poppy sim -nospecify --threads $(THREADS)
MACRO_MODELS = -v sim/fakeram7_64x256.sv -v sim/fakeram7_64x28.sv
BENCH_JSON ?= design.json
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["files"]))' 2>/dev/null)

# Run a simulation, keep its log and fail with the simulator
define check_sim
	@mkdir -p $(dir $(1))
	$(CHECK_SIM) $(2) > $(1) 2>&1; status=$$?; grep -v 'warning' $(1) | tail -n 12; exit $$status
endef

# Four-state reset
RESET_NETLIST ?= $(BUILD)/synth/prs.v
RESET_DIR = $(CHECKS_BUILD)/reset

.PHONY: reset_sim_rtl reset_sim_netlist reset_sim_bad_case
reset_sim_rtl: $(CELL_MODELS)
	$(call check_sim,$(RESET_DIR)/rtl.log,$(RTL_FILES) -v $(CELL_MODELS) $(MACRO_MODELS) tb/prs_reset_tb.sv --top prs_reset_tb)

reset_sim_netlist: $(RESET_NETLIST) $(CELL_MODELS)
	$(call check_sim,$(RESET_DIR)/netlist.log,$(RESET_NETLIST) -v $(CELL_MODELS) $(MACRO_MODELS) tb/prs_reset_tb.sv --top prs_reset_tb)

reset_sim_bad_case:
	@mkdir -p $(RESET_DIR)
	@if $(CHECK_SIM) tests/cases/reset_unreset_prs.sv tb/prs_reset_tb.sv --top prs_reset_tb > $(RESET_DIR)/bad_case.log 2>&1; then \
		echo "reset check passed a design with an unreset output"; exit 1; \
	else \
		grep 'RESET FAIL' $(RESET_DIR)/bad_case.log; echo "reset check failed the bad case, as it must"; \
	fi

# Scan shift through every chain of the final netlist
.PHONY: scan_sim scan_sim_bad_case
scan_sim: $(FINAL_NETLIST) $(CELL_MODELS) $(SCAN_DIR)/plusargs.txt
	$(call check_sim,$(SCAN_DIR)/scan.log,$(FINAL_NETLIST) -v $(CELL_MODELS) $(MACRO_MODELS) tb/prs_scan_tb.sv --top prs_scan_tb $$(cat $(SCAN_DIR)/plusargs.txt))

scan_sim_bad_case: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@if $(CHECK_SIM) tests/cases/scan_broken_prs.v -v $(CELL_MODELS) tb/prs_scan_tb.sv --top prs_scan_tb \
			$$($(PYTHON) scripts/scan_chains.py tests/cases/scan_broken_chains.json) > $(SCAN_DIR)/bad_case.log 2>&1; then \
		echo "scan check passed a broken chain"; exit 1; \
	else \
		grep 'SCAN FAIL' $(SCAN_DIR)/bad_case.log; echo "scan check failed the broken chain, as it must"; \
	fi

# Activity of the virus and workload runs on the final netlist. The dump
# module ends each run when its window closes.
$(POWER_DIR)/%.vcd: $(POWER_NETLIST) $(CELL_MODELS) $(call stamp,activity,tb/prs_dump.sv $(BENCH_FILES) sim/fakeram7_64x256.sv sim/fakeram7_64x28.sv)
	$(call check_sim,$(POWER_DIR)/$*.log,$(POWER_NETLIST) -v $(CELL_MODELS) $(MACRO_MODELS) -y tb +libext+.sv -Itb \
		$(BENCH_FILES) tb/prs_dump.sv --top prs_tb --top prs_dump +test=$* +dump_vcd=$@.part)
	mv $@.part $@

# Four-state reset with one-cycle resets from power-up (+short_reset), then
# the same from random power-up values, where a flop without reset can
# start a memory BIST run. The RTL takes random values from the simulator's
# two-state mode and a netlist from its cells' initial state.
RESET_SEEDS ?= 1 2 3 4 5 6 7 8

define short_reset_runs
	@mkdir -p $(RESET_DIR)
	@status=0; \
	$(CHECK_SIM) $(2) +short_reset > $(RESET_DIR)/$(1).log 2>&1 || status=1; \
	echo "four-state: $$(grep -h 'RESET' $(RESET_DIR)/$(1).log | head -n 2)"; \
	for seed in $(RESET_SEEDS); do \
		$(CHECK_SIM) $(3)$$seed $(2) +short_reset > $(RESET_DIR)/$(1)_$$seed.log 2>&1 || status=1; \
		echo "random start $$seed: $$(grep -h 'RESET' $(RESET_DIR)/$(1)_$$seed.log | head -n 2)"; \
	done; \
	exit $$status
endef

.PHONY: reset_sim_short_rtl reset_sim_short_netlist
reset_sim_short_rtl: $(CELL_MODELS)
	$(call short_reset_runs,short_rtl,$(RTL_FILES) -v $(CELL_MODELS) $(MACRO_MODELS) tb/prs_reset_tb.sv --top prs_reset_tb,--two-state-module prs --two-state=random:)

reset_sim_short_netlist: $(RESET_NETLIST) $(CELL_MODELS)
	$(call short_reset_runs,short_netlist,$(RESET_NETLIST) -v $(CELL_MODELS) $(MACRO_MODELS) tb/prs_reset_tb.sv --top prs_reset_tb,-initreg random:)

# Bench runs that design.json cannot give: the one-cycle resets from random
# power-up values, and the throughput runs with ENGINES engines built
# (make bench_engines ENGINES=3)
BENCH_DIR = $(CHECKS_BUILD)/bench
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_SIM_FILES = $(RTL_FILES) -v $(CELL_MODELS) $(MACRO_MODELS) -Itb $(BENCH_FILES) --top prs_tb

.PHONY: bench_random_start bench_engines
bench_random_start: $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)
	@status=0; \
	for seed in $(BENCH_SEEDS); do \
		$(CHECK_SIM) --two-state-module prs --two-state=random:$$seed $(BENCH_SIM_FILES) +test=core_reset_short \
			> $(BENCH_DIR)/random_start_$$seed.log 2>&1 || status=1; \
		grep -q '^BENCH PASS' $(BENCH_DIR)/random_start_$$seed.log || status=1; \
		echo "random start $$seed: $$(grep -h -m 1 '^BENCH FAIL t=\|^BENCH PASS' $(BENCH_DIR)/random_start_$$seed.log)"; \
	done; \
	exit $$status

bench_engines: $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)
	@status=0; \
	for test in full_depth depth_mix; do \
		$(CHECK_SIM) +define+PRS_ENGINES=$(ENGINES) $(BENCH_SIM_FILES) +test=$$test \
			> $(BENCH_DIR)/engines$(ENGINES)_$$test.log 2>&1 || status=1; \
		grep -q '^BENCH PASS' $(BENCH_DIR)/engines$(ENGINES)_$$test.log || status=1; \
		echo "$(ENGINES) engines, $$test:"; \
		grep -h 'heads per cycle\|^BENCH' $(BENCH_DIR)/engines$(ENGINES)_$$test.log | grep -v '^BENCH FAIL t=' | head -n 12; \
	done; \
	exit $$status
