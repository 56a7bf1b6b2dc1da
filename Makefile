# Ilion-PRS block build

BUILD ?= build
THREADS ?= 4
ENGINES ?= 4

.PHONY: all
all: place

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content or settings change. A checkout laid anew over an old build
# folder then redoes only the stages whose inputs differ, not all of them.
STAMP_DIR = $(BUILD)/stamps
stamp = $(eval STAMP_FILES_$(1) := $(2))$(eval STAMP_TEXT_$(1) := $(3))$(STAMP_DIR)/$(1).sha256

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo '$(STAMP_TEXT_$*)'; sha256sum $(STAMP_FILES_$*); } > $@.part
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tools/checks.mk
include flow/handoff.mk

# Continuous integration (the README's test command)
# The flow stops after placement. The placed netlist is proved equal to the
# RTL, the sign-off command's early run judges the constraints on that layout,
# and the floorplan and scan targets are checked.
CI_BUILD = $(BUILD)/ci
CI_DEF = $(FLOW_BUILD)/6_place.def
CI_NETLIST = $(CI_BUILD)/prs_placed.v

.PHONY: ci ci_model ci_function ci_flow ci_equivalence ci_early ci_floorplan
ci: ci_model ci_function ci_flow ci_equivalence ci_early ci_floorplan

ci_model:
	python3 -m unittest model/test_model.py

ci_function:
	signoff run signoff/prs.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function
	$(MAKE) --no-print-directory reset_sim_short_rtl bench_random_start
	$(MAKE) --no-print-directory bench_engines ENGINES=3

ci_flow: place

$(CI_NETLIST): $(CI_DEF) $(call stamp,def_netlist,scripts/def_netlist.tcl)
	mkdir -p $(CI_BUILD)
	NETLIST_DEF=$(abspath $(CI_DEF)) NETLIST_OUT=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -exit scripts/def_netlist.tcl > $(CI_BUILD)/def_netlist.log 2>&1 \
		|| { tail -n 20 $(CI_BUILD)/def_netlist.log; exit 1; }

ci_equivalence: $(CI_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CI_NETLIST)

ci_early: $(CI_DEF) macro_views
	signoff run signoff/prs.toml --early $(CI_DEF) --out $(CI_BUILD)/early

ci_floorplan: $(CI_DEF) floorplan_check_bad_case
	$(FLOORPLAN_CHECK) --def $(CI_DEF) --chains $(FLOW_BUILD)/prs_scan_chains.json \
		--floorplan-report $(FLOW_BUILD)/1_floorplan.rpt

# Sign-off and the project's own checks
# A failure anywhere fails the target, but every check still runs, so one
# run shows all that is open.
SIGNOFF_CONFIG ?= signoff/prs.toml
SIGNOFF_OUT ?= $(BUILD)/signoff/prs
SIGNOFF_ARGS ?=

.PHONY: signoff own_checks
signoff: final_files views macro_views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own_checks || status=1; \
	exit $$status

own_checks: final_files
	$(MAKE) --no-print-directory scan_sim scan_sim_bad_case
	$(MAKE) --no-print-directory reset_sim_netlist RESET_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory reset_sim_bad_case
	$(MAKE) --no-print-directory reset_sim_short_netlist RESET_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory bench_random_start
	$(MAKE) --no-print-directory bench_engines ENGINES=3
	$(MAKE) --no-print-directory slvt_share
	$(MAKE) --no-print-directory slvt_share_bad_case
	$(MAKE) --no-print-directory power_ratio
	$(MAKE) --no-print-directory ir_map IR_DIR=$(SIGNOFF_OUT)/ir
	$(MAKE) --no-print-directory ir_map_bad_case
	$(MAKE) --no-print-directory floorplan_check floorplan_check_final floorplan_check_bad_case
	$(MAKE) --no-print-directory hold_buffers

# IR drop of the memory BIST run, which accesses every macro in every cycle
# where the virus leaves some port cycles free: sign-off's power and IR
# checks on the window of that run, and the IR map at 1.25 times its power.
# It runs on its own, beside make signoff.
MBIST_IR_OUT = $(SIGNOFF_OUT)_mbist

.PHONY: ir_mbist
ir_mbist: final_files macro_views
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_run=test=mbist -D power_from=bist_window_start_ns \
		-D power_to=bist_window_end_ns --out $(MBIST_IR_OUT)
	$(MAKE) --no-print-directory ir_map IR_DIR=$(MBIST_IR_OUT)/ir IR_MAP_DIR=$(CHECKS_BUILD)/ir_map_mbist
