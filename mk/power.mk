# Power breakdown of a signed-off layout from its sign-off run's per-instance figures

POWER_DATABASE ?= build/eco2/flow/6_final.odb
POWER_TREE_DATABASE ?= build/flow/4_cts.odb
POWER_SIGNOFF ?= build/signoff/eco2
POWER_CONFIG ?= signoff/kogel_xbr_eco2.toml
POWER_OUT ?= build/power
POWER_THREADS ?= 2
POWER_ACTIVITY = $(POWER_SIGNOFF)/activity/activity.tcl

define power_step
	@echo "$(1): $(POWER_OUT)/$(1).log"
	@FLOW_BUILD=$(POWER_OUT) $(2) > $(POWER_OUT)/$(1).log 2>&1 || { tail -n 20 $(POWER_OUT)/$(1).log; exit 1; }
endef

.PHONY: power-breakdown

power-breakdown: $(POWER_OUT)/power_breakdown.txt

$(POWER_OUT)/cells.tsv: $(POWER_DATABASE) scripts/power_cells.tcl
	@mkdir -p $(POWER_OUT)
	$(call power_step,cells,env POWER_DATABASE=$< POWER_CELLS=$@ openroad -exit -no_init -threads $(POWER_THREADS) scripts/power_cells.tcl)

$(POWER_OUT)/cells_tree.tsv: $(POWER_TREE_DATABASE) scripts/power_cells.tcl
	@mkdir -p $(POWER_OUT)
	$(call power_step,cells_tree,env POWER_DATABASE=$< POWER_CELLS=$@ openroad -exit -no_init -threads $(POWER_THREADS) scripts/power_cells.tcl)

# Leakage at TT is read again to check the script against sign-off's table.
$(POWER_OUT)/leakage_%.tsv: $(POWER_DATABASE) $(POWER_ACTIVITY) scripts/leakage_corner.tcl flow/setup.tcl
	@mkdir -p $(POWER_OUT)
	$(call power_step,leakage_$*,env LEAKAGE_DATABASE=$(POWER_DATABASE) LEAKAGE_CORNER=$* LEAKAGE_ACTIVITY=$(POWER_ACTIVITY) \
		LEAKAGE_OUT=$@ openroad -exit -no_init -threads $(POWER_THREADS) scripts/leakage_corner.tcl)

$(POWER_OUT)/power_breakdown.txt: $(POWER_OUT)/cells.tsv $(POWER_OUT)/cells_tree.tsv $(POWER_OUT)/leakage_TT.tsv \
		$(POWER_OUT)/leakage_SS.tsv $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/power/instances.tsv $(POWER_ACTIVITY) \
		$(POWER_CONFIG) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --cells $(POWER_OUT)/cells.tsv --tree-cells $(POWER_OUT)/cells_tree.tsv \
		--signoff $(POWER_SIGNOFF) --config $(POWER_CONFIG) --leakage TT=$(POWER_OUT)/leakage_TT.tsv \
		--leakage SS=$(POWER_OUT)/leakage_SS.tsv --out $(POWER_OUT) > $(POWER_OUT)/breakdown.log \
		|| { cat $(POWER_OUT)/breakdown.log; exit 1; }
	@tail -n 1 $(POWER_OUT)/breakdown.log
