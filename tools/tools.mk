# Tools and their rules: synthesis and equivalence

SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS = tools/pnr_hooks.tcl
SIM = poppy sim
EQ = eqcheck

# Design sources, from design.json
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d.get("$(1)") or []))')
RTL_FILES = $(call design_field,files)
RTL_INCLUDES = $(call design_field,inc)

# Slow-corner Liberty: three thresholds, macros last because the first file
# sets the units
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
		$(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
		$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
		$(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
		$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(NLDM)/fakeram7_64x256.lib $(NLDM)/fakeram7_64x28.lib

# Synthesis
# SLVT_LEAK_PRICE is the share by which an SLVT cell counts larger than its
# RVT twin. LOOP_MARGIN (ps) is the time that the transition loop is built to
# keep in hand. With that margin, the tool's own price (0.04) put 6.4% of the
# cells in SLVT and 0.3 put 1.5%, for the same estimated slack.
# runs/synthesis.rst has the sweep behind both.
SYNTH_SDC ?= constraints/prs_func.sdc
SYNTH_RTL_FILES = $(RTL_FILES)
SYNTH_EFFORT ?= high
SLVT_LEAK_PRICE ?= 0.3
LOOP_MARGIN ?= 100
SYNTH_SETTINGS = SYNTH_TOP=prs \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_FILES="$(SYNTH_RTL_FILES)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_ENGINES=$(ENGINES) \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SLVT_LEAK_PRICE) \
	SYNTH_LOOP_MARGIN=$(LOOP_MARGIN)

# One rule for the netlist and for the trial builds: $(BUILD)/synth/prs.v at
# the chosen ENGINES, and $(BUILD)/synth/engines3 and engines4 for the trial.
define synthesize
	@rm -rf $(1)/stages
	@mkdir -p $(1)
	@echo "synthesis: ENGINES=$(ENGINES) into $(1)"
	@$(SYNTH_SETTINGS) SYNTH_OUT=$(1) $(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
		|| { tail -20 $(1)/synth.log; exit 1; }
	@grep FLOW-040 $(1)/synth.log
	@cat $(1)/summary.txt
endef

$(BUILD)/synth/prs.v: $(call stamp,synth,$(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl,$(SYNTH_SETTINGS))
	$(call synthesize,$(BUILD)/synth)

.PHONY: synth synth-trial
synth: $(BUILD)/synth/prs.v

synth-trial:
	$(MAKE) --no-print-directory synth-engines ENGINES=4 TRIAL_DIR=$(BUILD)/synth/engines4
	$(MAKE) --no-print-directory synth-engines ENGINES=3 TRIAL_DIR=$(BUILD)/synth/engines3

.PHONY: synth-engines
synth-engines:
	$(call synthesize,$(TRIAL_DIR))

# Equivalence
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so the job runs in the real build folder with its inputs one level
# below. The scan outputs are taken off both sides, because scan is stitched
# after synthesis. The netlist must agree whatever value an x of the RTL
# takes (golden_x free). EQ_GOLDEN_X=dont_care relaxes that to any value that
# serves, for RTL whose reference findings name x, undriven nets or full_case
# and which fails only there.
EQ_NETLIST ?= $(BUILD)/synth/prs.v
EQ_STAGES ?= $(BUILD)/synth/stages
EQ_WALL ?= 3600
EQ_GOLDEN_X ?= free
EQ_DIR = $(abspath $(realpath $(BUILD)))/eq
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIB_LIST = [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "equivalence: $(EQ_NETLIST) against the RTL in $(EQ_DIR)"
	@$(SYNTH) ref --top prs -G ENGINES=$(ENGINES) $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix --lib ,$(SS_LIBS)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@python3 tools/drop_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	@if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages; else mkdir $(EQ_DIR)/in/stages; fi
	@sed -e 's|@LIBS@|$(EQ_LIB_LIST)|' -e 's|@GOLDEN_X@|$(EQ_GOLDEN_X)|' -e 's|@WALL@|$(EQ_WALL)|' \
		-e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && $(EQ) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep Verdict eqcheck.log; exit $$status

