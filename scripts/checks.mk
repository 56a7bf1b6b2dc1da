# Project checks beside sign-off (the simulator runs are in tools/checks.mk,
# which is included after this file)

CHECKS_BUILD ?= $(BUILD)/checks
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Macro views for the IR analysis
# One view a macro serves the slow, typical and fast corners, because the
# kit has a single Liberty file for each fakeram.
MACRO_VIEWS_DIR ?= $(BUILD)/macro_views
MACRO_VIEWS = $(MACRO_VIEWS_DIR)/fakeram7_64x256.lib $(MACRO_VIEWS_DIR)/fakeram7_64x28.lib

$(MACRO_VIEWS) &: $(call stamp,macro_views,scripts/macro_views.py)
	$(PYTHON) scripts/macro_views.py --output $(MACRO_VIEWS_DIR)

.PHONY: macro_views
macro_views: $(MACRO_VIEWS)

# SLVT share of cells
SLVT_DESIGN ?= $(FLOW_BUILD)/$(FINAL_STAGE).def

.PHONY: slvt_share slvt_share_bad_case
slvt_share:
	$(PYTHON) scripts/slvt_share.py $(SLVT_DESIGN)

slvt_share_bad_case:
	@if $(PYTHON) scripts/slvt_share.py tests/cases/slvt_over_limit.v; then \
		echo "SLVT share check passed a netlist over the limit"; exit 1; \
	else \
		echo "SLVT share check failed the netlist over the limit, as it must"; \
	fi

# IR maps at 1.25 times the virus power, from the sign-off run's voltages
IR_DIR ?= $(BUILD)/signoff/prs/ir
IR_MAP_DIR ?= $(CHECKS_BUILD)/ir_map

.PHONY: ir_map ir_map_bad_case
ir_map:
	$(PYTHON) scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv --output $(IR_MAP_DIR)

ir_map_bad_case:
	@for case in ir_over_limit ir_bad_header; do \
		if $(PYTHON) scripts/ir_map.py tests/cases/$$case/VDD.voltage.csv --output $(CHECKS_BUILD)/$$case; then \
			echo "IR map passed the bad case $$case"; exit 1; \
		fi; \
	done; \
	echo "IR map failed both bad cases, as it must"

# Kit cell models for gate-level simulation
# The kit models only the RVT cells. The LVT and SLVT copies take the same
# modules under their own names, without the shared primitives.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES = $(addprefix $(CELL_MODEL_DIR)/, \
	asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	empty.v)
CELL_MODELS = $(CHECKS_BUILD)/cells/asap7_cells.v

$(CELL_MODELS): $(CELL_MODEL_FILES)
	mkdir -p $(@D)
	cat $(CELL_MODEL_FILES) > $@.part
	for vt in L SL; do \
		sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODEL_FILES) >> $@.part; \
	done
	mv $@.part $@

# Netlist of the final layout, for the scan shift and power simulations
FINAL_DEF ?= $(FLOW_BUILD)/$(FINAL_STAGE).def
FINAL_NETLIST = $(CHECKS_BUILD)/final/prs.v

$(FINAL_NETLIST): $(FINAL_DEF) $(call stamp,def_netlist,scripts/def_netlist.tcl)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DEF=$(FINAL_DEF) NETLIST_OUT=$@ \
		openroad -no_init -exit scripts/def_netlist.tcl > $(@D)/def_netlist.log 2>&1 \
		|| { tail -n 20 $(@D)/def_netlist.log; exit 1; }

# Scan shift through the chains of the final layout
SCAN_CHAINS ?= $(FLOW_BUILD)/prs_scan_chains_cts.json
SCAN_DIR = $(CHECKS_BUILD)/scan

$(SCAN_DIR)/plusargs.txt: $(SCAN_CHAINS) $(call stamp,scan_chains,scripts/scan_chains.py)
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $(SCAN_CHAINS) > $@.part
	mv $@.part $@

# Virus against workload standard-cell power, on the final netlist at SS
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?= $(FLOW_BUILD)/$(FINAL_STAGE).spef
POWER_SDC ?= constraints/prs_func.sdc
POWER_DIR = $(CHECKS_BUILD)/power

.PHONY: power_ratio
power_ratio: $(POWER_DIR)/virus.vcd $(POWER_DIR)/workload.vcd scripts/power_ratio.py
	$(PYTHON) scripts/power_ratio.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --sdc $(POWER_SDC) \
		--virus $(POWER_DIR)/virus.vcd --workload $(POWER_DIR)/workload.vcd \
		--output $(POWER_DIR)/report --threads $(THREADS)

# Power and area by kind of cell and by unit, in both windows
BREAKDOWN_DIR = $(CHECKS_BUILD)/power_breakdown
BREAKDOWN_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef)

.PHONY: power_breakdown
power_breakdown: $(POWER_DIR)/virus.vcd $(POWER_DIR)/workload.vcd $(MACRO_VIEWS) scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --sdc $(POWER_SDC) \
		--vcd virus=$(POWER_DIR)/virus.vcd workload=$(POWER_DIR)/workload.vcd --lef $(BREAKDOWN_LEFS) \
		--macro-views $(MACRO_VIEWS) --kit $(PLATFORM_DIR)/lib/NLDM --output $(BREAKDOWN_DIR) --threads $(THREADS)

# Hold buffers of the final stage, by the kind of path that they delay
HOLD_REPORT = $(CHECKS_BUILD)/hold_buffers.txt

.PHONY: hold_buffers
hold_buffers: final_files
	@mkdir -p $(CHECKS_BUILD)
	HOLD_DB=$(FLOW_BUILD)/$(FINAL_STAGE).odb HOLD_REPORT=$(HOLD_REPORT) $(PNR) scripts/hold_buffers.tcl \
		> $(CHECKS_BUILD)/hold_buffers.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/hold_buffers.log; exit 1; }
	@cat $(HOLD_REPORT)
