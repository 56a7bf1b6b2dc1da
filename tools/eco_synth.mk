# Synthesis of the release 1.1 ECO's patched RTL copy, with the 1.0 settings.
# Kept as it ran at commit 66077c7, where tools/tools.mk held it; the current
# Makefile includes neither this file nor tools/pnr_eco_hooks.tcl.
PNR_ECO_HOOKS = tools/pnr_eco_hooks.tcl
ECO_SYNTH_DIR = $(BUILD)/eco/synth
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_SYNTH_DIR)/prs.v: SYNTH_RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/prs.v: $(call stamp,eco_synth,$(RTL_FILES) $(wildcard eco/rtl*.patch) $(wildcard constraints/*.sdc) \
		tools/synth.tcl,$(SYNTH_SETTINGS)) | $(ECO_DESIGN_JSON)
	$(call synthesize,$(ECO_SYNTH_DIR))

.PHONY: eco_synth
eco_synth: $(ECO_SYNTH_DIR)/prs.v
