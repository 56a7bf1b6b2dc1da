# Layout flow, one saved database a stage

FLOW_BUILD ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/prs.v
FLOW_SDC ?= constraints/flow.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) ECO_PARASITICS=$(ECO_PARASITICS) PNR_HOOKS=$(PNR_HOOKS)
FLOW_COMMON = flow/setup.tcl flow/settings/kit.tcl $(PNR_HOOKS)
FLOW_TEXT = threads=$(THREADS) sdc=$(FLOW_SDC) platform=$(PLATFORM_DIR)

# Run one stage, keep its log and wall time
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(PNR) flow/$(2).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
		{ tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/logs/$(1).time
endef

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_NETLIST) $(call stamp,1_floorplan,flow/floorplan.tcl flow/settings/floorplan.tcl \
		$(FLOW_COMMON) $(wildcard $(dir $(FLOW_SDC))*.sdc),$(FLOW_TEXT))
	$(call flow_stage,1_floorplan,floorplan)

$(FLOW_BUILD)/2_power_grid.odb: $(FLOW_BUILD)/1_floorplan.odb $(call stamp,2_power_grid,flow/power_grid.tcl flow/settings/power_grid.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,2_power_grid,power_grid)

$(FLOW_BUILD)/3_scan_swap.odb: $(FLOW_BUILD)/2_power_grid.odb $(call stamp,3_scan_swap,flow/scan_swap.tcl flow/settings/scan.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,3_scan_swap,scan_swap)

$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/3_scan_swap.odb $(call stamp,4_global_place,flow/global_place.tcl flow/settings/place.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,4_global_place,global_place)

$(FLOW_BUILD)/5_scan_stitch.odb: $(FLOW_BUILD)/4_global_place.odb $(call stamp,5_scan_stitch,flow/scan_stitch.tcl flow/scan_chains.tcl flow/settings/scan.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,5_scan_stitch,scan_stitch)

$(FLOW_BUILD)/6_place.odb: $(FLOW_BUILD)/5_scan_stitch.odb $(call stamp,6_place,flow/place.tcl flow/settings/place.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,6_place,place)

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/6_place.odb $(call stamp,7_cts,flow/cts.tcl flow/clock_report.tcl flow/scan_chains.tcl flow/settings/cts.tcl flow/settings/scan.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,7_cts,cts)

$(FLOW_BUILD)/8_global_route.odb: $(FLOW_BUILD)/7_cts.odb $(call stamp,8_global_route,flow/global_route.tcl flow/settings/route.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,8_global_route,global_route)

$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/8_global_route.odb $(call stamp,9_route,flow/route.tcl flow/settings/route.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,9_route,route)

$(FLOW_BUILD)/10_finish.odb: $(FLOW_BUILD)/9_route.odb $(call stamp,10_finish,flow/finish.tcl flow/final_report.tcl flow/settings/finish.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,10_finish,finish)

# The ECO reads sign-off's parasitics of the last full run, where they are
# newer than the finished database
ECO_PARASITICS ?= $(BUILD)/signoff/prs/parasitics

$(FLOW_BUILD)/11_eco.odb: $(FLOW_BUILD)/10_finish.odb $(call stamp,11_eco,flow/eco.tcl flow/final_report.tcl flow/settings/finish.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,11_eco,eco)

# Power recovery on the routed block: cells with slack go to a slower and
# less leaky threshold voltage, with no change to the wires
$(FLOW_BUILD)/12_recover.odb: $(FLOW_BUILD)/11_eco.odb $(call stamp,12_recover,flow/recover.tcl flow/settings/recover.tcl \
		flow/final_report.tcl flow/clock_report.tcl $(FLOW_COMMON),$(FLOW_TEXT))
	$(call flow_stage,12_recover,recover)

# GDS of a routed stage: its DEF merged with the cells' layouts
KLAYOUT ?= klayout
STREAM_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_64x28.lef)
STREAM_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)

$(FLOW_BUILD)/%.gds: $(FLOW_BUILD)/%.odb $(call stamp,stream,flow/stream.py $(STREAM_LEFS) $(STREAM_GDS))
	@echo "flow: $*.gds"
	@$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(FLOW_BUILD)/$*.def -rd gds_file=$@.part \
		-rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
		-rd cell_gds="$(STREAM_GDS)" -rd abstract_cells="fakeram7_.*" -rd top=prs \
		> $(FLOW_BUILD)/logs/$*_stream.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/$*_stream.log; exit 1; }
	@mv $@.part $@

# Hand-off views of the final stage, with the functional constraints
FINAL_STAGE ?= 12_recover
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEW_SDC ?= constraints/prs_func.sdc
VIEW_ENV = $(FLOW_ENV) FLOW_SDC=$(VIEW_SDC) VIEWS_DIR=$(VIEWS_DIR) VIEW_STAGE=$(FINAL_STAGE)

$(VIEWS_DIR)/prs.spef: $(FLOW_BUILD)/$(FINAL_STAGE).odb $(call stamp,views,flow/views.tcl $(FLOW_COMMON) $(VIEW_SDC),$(FLOW_TEXT))
	@mkdir -p $(VIEWS_DIR)
	@echo "flow: views of $(FINAL_STAGE)"
	@$(VIEW_ENV) $(PNR) flow/views.tcl > $(FLOW_BUILD)/logs/views.log 2>&1 || \
		{ tail -n 30 $(FLOW_BUILD)/logs/views.log; exit 1; }

# One session a corner
$(VIEWS_DIR)/prs_%.lib: $(VIEWS_DIR)/prs.spef $(call stamp,timing_model,flow/timing_model.tcl)
	@echo "flow: timing model $*"
	@$(VIEW_ENV) VIEW_NAME=$* VIEW_CORNER=$(VIEW_CORNER_$*) $(PNR) flow/timing_model.tcl \
		> $(FLOW_BUILD)/logs/timing_model_$*.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/timing_model_$*.log; exit 1; }
VIEW_CORNER_SS = slow
VIEW_CORNER_TT = typical
VIEW_CORNER_FF = fast

$(VIEWS_DIR)/prs.gds: $(FLOW_BUILD)/$(FINAL_STAGE).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

.PHONY: views
views: $(VIEWS_DIR)/prs.gds $(VIEWS_DIR)/prs.spef $(VIEWS_DIR)/prs_SS.lib $(VIEWS_DIR)/prs_TT.lib $(VIEWS_DIR)/prs_FF.lib

# The final stage's files, which the checks beside sign-off read. A routed
# stage writes its DEF with its database, and its SPEF in the report. Make
# must not delete them as intermediate files.
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;
$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb ;
.PRECIOUS: $(FLOW_BUILD)/%.def $(FLOW_BUILD)/%.spef

.PHONY: final_files
final_files: $(addprefix $(FLOW_BUILD)/$(FINAL_STAGE).,def gds spef)

.PHONY: floorplan power_grid scan_swap global_place scan_stitch place cts global_route route finish eco recover
floorplan: $(FLOW_BUILD)/1_floorplan.odb
power_grid: $(FLOW_BUILD)/2_power_grid.odb
scan_swap: $(FLOW_BUILD)/3_scan_swap.odb
global_place: $(FLOW_BUILD)/4_global_place.odb
scan_stitch: $(FLOW_BUILD)/5_scan_stitch.odb
place: $(FLOW_BUILD)/6_place.odb
cts: $(FLOW_BUILD)/7_cts.odb
global_route: $(FLOW_BUILD)/8_global_route.odb
route: $(FLOW_BUILD)/9_route.odb
finish: $(FLOW_BUILD)/10_finish.odb $(FLOW_BUILD)/10_finish.gds
eco: $(FLOW_BUILD)/11_eco.odb $(FLOW_BUILD)/11_eco.gds
recover: $(FLOW_BUILD)/12_recover.odb $(FLOW_BUILD)/12_recover.gds

# Supply feed points under the bumps, for the IR drop analysis
signoff/prs.sources.toml: scripts/power_sources.py flow/settings/power_grid.tcl $(FLOW_BUILD)/2_power_grid.odb
	$(PYTHON) scripts/power_sources.py --def $(FLOW_BUILD)/2_power_grid.def \
		--settings flow/settings/power_grid.tcl --output $@

.PHONY: power_sources
power_sources: signoff/prs.sources.toml

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings --platform $(PLATFORM_DIR)

.PHONY: floorplan_check floorplan_check_bad_case
floorplan_check: $(FLOW_BUILD)/6_place.odb
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/6_place.def --chains $(FLOW_BUILD)/prs_scan_chains.json \
		--floorplan-report $(FLOW_BUILD)/1_floorplan.rpt

# The chains of the final layout, as the clock tree stage cut them again
.PHONY: floorplan_check_final
floorplan_check_final: final_files
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/$(FINAL_STAGE).def --chains $(SCAN_CHAINS) \
		--floorplan-report $(FLOW_BUILD)/1_floorplan.rpt

# The check must fail on a known bad layout
floorplan_check_bad_case:
	@if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad.def --chains tests/cases/scan_chains_bad.json; then \
		echo "floorplan check passed a bad layout"; exit 1; \
	else \
		echo "floorplan check failed the bad layout, as it must"; \
	fi

# Picture of the placed design
runs/prs_placed.png: flow/picture.tcl $(FLOW_BUILD)/6_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(FLOW_BUILD)/6_place.def) PICTURE_PNG=$(abspath $@) \
		PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

.PHONY: placed_picture
placed_picture: runs/prs_placed.png

# Picture of the routed design
runs/prs_routed.png: flow/picture.tcl $(FLOW_BUILD)/$(FINAL_STAGE).odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(FLOW_BUILD)/$(FINAL_STAGE).def) PICTURE_PNG=$(abspath $@) \
		PICTURE_WIDTH=480 PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FLOW_BUILD)/logs/picture_routed.log 2>&1

.PHONY: routed_picture
routed_picture: runs/prs_routed.png
