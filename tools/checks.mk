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
