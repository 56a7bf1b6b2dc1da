# Hand-off of the final stage to the chip, with sign-off's results and a manifest

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES = func shift mbist
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODELS = func_SS func_TT func_FF shift_SS shift_FF
FINAL_BASE = $(FLOW_BUILD)/$(FINAL_STAGE)
HANDOFF_ENV = $(FLOW_ENV) VIEW_STAGE=$(FINAL_STAGE) HANDOFF_DIR=$(HANDOFF_DIR)

# SIGNOFF_OUT is set after the includes, so prerequisites name it with $$
# and are expanded a second time.
.SECONDEXPANSION:

# The final stage's files enter by content stamps and never as prerequisites,
# so that no rule here can start a flow stage. handoff_current stops the
# hand-off where a stage is out of date instead.
HANDOFF_DATABASE = $(call stamp,handoff_database,$(FINAL_BASE).odb)

# Make is asked whether it would run a stage again, on a copy of the stamps
# refreshed in the work folder, so that build/stamps is left as it is.
HANDOFF_STAGES = 1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_scan_stitch 6_place 7_cts \
	8_global_route 9_route 10_finish 11_eco 12_recover
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps

.PHONY: handoff_current
handoff_current:
	@rm -rf $(HANDOFF_STAMPS)
	@mkdir -p $(HANDOFF_WORK)
	@cp -p -r $(STAMP_DIR) $(HANDOFF_STAMPS)
	@$(MAKE) --no-print-directory STAMP_DIR=$(HANDOFF_STAMPS) \
		$(patsubst %,$(HANDOFF_STAMPS)/%.sha256,synth $(HANDOFF_STAGES) stream)
	@for stage in $(HANDOFF_STAGES); do \
		$(MAKE) --no-print-directory -q -o FORCE STAMP_DIR=$(HANDOFF_STAMPS) $(FLOW_BUILD)/$$stage.odb || \
			{ echo "handoff: $$stage is out of date with its scripts, settings or inputs; run the flow and sign-off first"; exit 1; }; \
		[ $$stage = $(FINAL_STAGE) ] && break; \
	done
	@$(MAKE) --no-print-directory -q -o FORCE STAMP_DIR=$(HANDOFF_STAMPS) $(FINAL_BASE).gds || \
		{ echo "handoff: $(FINAL_STAGE).gds is out of date with the stream script or the cell layouts"; exit 1; }
	@echo "handoff: every stage up to $(FINAL_STAGE), and its GDS, is up to date"
	@$(PYTHON) scripts/handoff_reports.py signoff --signoff $(SIGNOFF_OUT)

# Run one session on the final stage and keep its log. A failed session
# leaves none of its files behind.
define handoff_session
	@mkdir -p $(HANDOFF_WORK) $(sort $(dir $(2)))
	@echo "handoff: $(1)"
	@$(HANDOFF_ENV) $(3) $(PNR) flow/$(4).tcl > $(HANDOFF_WORK)/$(1).log 2>&1 || \
		{ rm -f $(2); tail -n 30 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

# Layout, once fill is seen to cover every row site. Layer 100/0 holds the
# ASAP7 cells' outlines.
HANDOFF_FILL = $(KLAYOUT) -zz -r scripts/handoff_fill.py -rd top=prs -rd fill_cells="FILLER.*" -rd outline_layer=100/0

$(HANDOFF_DIR)/prs.gds: $(call stamp,handoff_gds,$(FINAL_BASE).gds $(FINAL_BASE).def scripts/handoff_fill.py) | handoff_current
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: fill of $(FINAL_STAGE).gds"
	@$(HANDOFF_FILL) -rd gds_file=$(FINAL_BASE).gds -rd def_file=$(FINAL_BASE).def > $(HANDOFF_WORK)/fill.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/fill.log; exit 1; }
	@grep -v ' FILLER' $(HANDOFF_WORK)/fill.log
	cp $(FINAL_BASE).gds $@.part
	mv $@.part $@

# Netlist without fill and taps, and the abstract
$(HANDOFF_DIR)/prs.v $(HANDOFF_DIR)/prs.lef &: $(HANDOFF_DATABASE) \
		$(call stamp,handoff_views,flow/handoff_views.tcl $(FLOW_COMMON),$(FLOW_TEXT)) | handoff_current
	$(call handoff_session,views,$(HANDOFF_DIR)/prs.v $(HANDOFF_DIR)/prs.lef,,handoff_views)

# Constraints of each mode, written flat, and the same without driving cells
# for the timing models
$(HANDOFF_DIR)/sdc/prs_%.sdc $(HANDOFF_WORK)/prs_%_model.sdc: $(HANDOFF_DATABASE) \
		$(call stamp,handoff_constraints,flow/handoff_constraints.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc),$(FLOW_TEXT)) \
		| handoff_current
	$(call handoff_session,constraints_$*,$(HANDOFF_DIR)/sdc/prs_$*.sdc $(HANDOFF_WORK)/prs_$*_model.sdc,FLOW_SDC=constraints/prs_$*.sdc \
		HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_DIR)/sdc/prs_$*.sdc HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/prs_$*_model.sdc,handoff_constraints)

# Timing models, one mode and corner a session
HANDOFF_MODEL_STAMP = $(call stamp,handoff_model,flow/handoff_model.tcl $(FLOW_COMMON),$(FLOW_TEXT))
handoff_model = $(call handoff_session,model_$(1)_$(2),$(HANDOFF_DIR)/lib/prs_$(1)_$(2).lib,VIEW_CORNER=$(VIEW_CORNER_$(2)) \
	HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/prs_$(1)_model.sdc HANDOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef \
	HANDOFF_LIBRARY=prs_$(1)_$(2) HANDOFF_LIB=$(HANDOFF_DIR)/lib/prs_$(1)_$(2).lib,handoff_model)

$(HANDOFF_DIR)/lib/prs_func_%.lib: $(HANDOFF_WORK)/prs_func_model.sdc $$(SIGNOFF_OUT)/parasitics/%.spef $(HANDOFF_MODEL_STAMP) \
		| handoff_current
	$(call handoff_model,func,$*)

$(HANDOFF_DIR)/lib/prs_shift_%.lib: $(HANDOFF_WORK)/prs_shift_model.sdc $$(SIGNOFF_OUT)/parasitics/%.spef $(HANDOFF_MODEL_STAMP) \
		| handoff_current
	$(call handoff_model,shift,$*)

# Sign-off's parasitics, one file a corner
$(HANDOFF_DIR)/spef/prs_%.spef: $$(SIGNOFF_OUT)/parasitics/%.spef | handoff_current
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# Virus activity over the bench's steady window, which must belong to the
# hand-off netlist
HANDOFF_POWER = $(addprefix $(HANDOFF_DIR)/power/,prs_virus_activity.tcl prs_virus_window.txt)

$(HANDOFF_POWER) &: $$(SIGNOFF_OUT)/activity/activity.tcl $$(SIGNOFF_OUT)/report.json $(HANDOFF_DIR)/prs.v \
		scripts/handoff_reports.py | handoff_current
	$(PYTHON) scripts/handoff_reports.py activity --signoff $(SIGNOFF_OUT) --netlist $(HANDOFF_DIR)/prs.v \
		--output $(HANDOFF_DIR)/power

# IR maps at 1.25 times the virus power, their own check's report, and the
# worst drop of each square of the maps
HANDOFF_IR = $(addprefix $(HANDOFF_DIR)/ir/,VDD_ir_map.png VSS_ir_map.png VDD_ir_drop.csv VSS_ir_drop.csv ir_map.txt)
HANDOFF_VOLTAGES = $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv

$(HANDOFF_IR) &: $$(HANDOFF_VOLTAGES) scripts/ir_map.py scripts/handoff_reports.py | handoff_current
	@mkdir -p $(HANDOFF_DIR)/ir
	@$(MAKE) --no-print-directory -s ir_map IR_DIR=$(SIGNOFF_OUT)/ir > $(HANDOFF_WORK)/ir_map.log 2>&1 \
		|| { cat $(HANDOFF_WORK)/ir_map.log; exit 1; }
	@cat $(HANDOFF_WORK)/ir_map.log
	cp $(IR_MAP_DIR)/VDD_ir_map.png $(IR_MAP_DIR)/VSS_ir_map.png $(HANDOFF_DIR)/ir
	$(PYTHON) scripts/handoff_reports.py ir --output $(HANDOFF_DIR)/ir $(HANDOFF_VOLTAGES)
	cp $(HANDOFF_WORK)/ir_map.log $(HANDOFF_DIR)/ir/ir_map.txt

# Setup and hold of every mode and corner, from sign-off's own endpoint slacks
HANDOFF_STA = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/timing/$(mode)/$(corner)/sta.tsv))

$(HANDOFF_DIR)/timing_summary.txt: $$(HANDOFF_STA) $$(SIGNOFF_OUT)/report.json scripts/handoff_reports.py | handoff_current
	$(PYTHON) scripts/handoff_reports.py timing --signoff $(SIGNOFF_OUT) --modes "$(HANDOFF_MODES)" \
		--corners "$(HANDOFF_CORNERS)" --output $@

# Scan chains, from the chain list that the layout flow leaves
$(HANDOFF_DIR)/scan_chains.txt: $(SCAN_CHAINS) scripts/handoff_reports.py | handoff_current
	$(PYTHON) scripts/handoff_reports.py chains $(SCAN_CHAINS) --output $@

# Manifest, written anew on every run so that it names the commit at hand
HANDOFF_RELEASE ?= Release 1.2: the release 1.1 function on a new layout, with power and area recovered
HANDOFF_FILES = prs.gds prs.lef prs.v $(HANDOFF_MODELS:%=lib/prs_%.lib) $(HANDOFF_CORNERS:%=spef/prs_%.spef) \
	$(HANDOFF_MODES:%=sdc/prs_%.sdc) $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_POWER) $(HANDOFF_IR)) \
	timing_summary.txt scan_chains.txt

$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --output $@ --release "$(HANDOFF_RELEASE)" \
		$(foreach kind,odb def gds,--source $(FINAL_BASE).$(kind)) --signoff $(SIGNOFF_OUT)/report.json $(HANDOFF_FILES)

.PHONY: handoff handoff_bad_case
handoff: handoff_bad_case $(HANDOFF_DIR)/manifest.txt

# The manifest must refuse an empty file and a missing one
HANDOFF_BAD = $(PYTHON) scripts/handoff_manifest.py --folder tests/cases/handoff_empty \
	--output $(HANDOFF_WORK)/bad_case/manifest.txt

handoff_bad_case:
	@mkdir -p $(HANDOFF_WORK)/bad_case
	@if $(HANDOFF_BAD) timing_summary.txt scan_chains.txt; then \
		echo "hand-off manifest passed an empty file"; exit 1; \
	fi
	@if $(HANDOFF_BAD) timing_summary.txt prs.lef; then \
		echo "hand-off manifest passed a missing file"; exit 1; \
	fi
	@echo "hand-off manifest failed the empty and the missing file, as it must"
