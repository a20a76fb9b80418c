# Flow through global placement

FIFO_DEPTH ?= 6
THREADS ?= 8
FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json

FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) FIFO_DEPTH=$(FIFO_DEPTH) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON)
RTL_FILES = $(shell echo 'package require json; puts [dict get [json::json2dict [read [open $(DESIGN_JSON)]]] files]' | tclsh)
TIMED = /usr/bin/time -f "wall %e s, peak %M kB" -o $(FLOW_BUILD)/$(1).time

# A stage reruns when the content of its inputs changes. Each key is remade on every run but
# rewritten only when the hash of those inputs moves, so fresh file dates never rebuild a stage.
define stage_key
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1): $(FLOW_BUILD)/$(1).log"
	@$(FLOW_ENV) $(call TIMED,$(1)) $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1).log; exit 1; }
	@cat $(FLOW_BUILD)/$(1).time
endef

.PHONY: synth floorplan global-place place place-timing check-floorplan flow-inputs

synth: $(FLOW_BUILD)/1_scan.odb
floorplan: $(FLOW_BUILD)/2_pdn.odb
global-place: $(FLOW_BUILD)/3_gpl.odb
place: $(FLOW_BUILD)/3_place.odb

# Synthesis and scan flops
# A later release may name a synthesis script of its own.
SYNTH_SCRIPT ?= flow/synth.tcl

$(FLOW_BUILD)/synth.key: flow-inputs
	$(call stage_key,$(FIFO_DEPTH) $(RTL_FILES) $(shell yosys -V),$(RTL_FILES) flow/setup.tcl $(SYNTH_SCRIPT))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.key
	$(call run_stage,synth,yosys -c $(SYNTH_SCRIPT))
	@cat $(FLOW_BUILD)/synth_counts.txt

$(FLOW_BUILD)/scan.key: $(FLOW_BUILD)/1_synth.v flow-inputs
	$(call stage_key,$(shell openroad -version),$< flow/setup.tcl flow/scan.tcl)

$(FLOW_BUILD)/1_scan.odb: $(FLOW_BUILD)/scan.key
	$(call run_stage,scan,openroad -exit -no_init flow/scan.tcl)
	@head -n 2 $(FLOW_BUILD)/scan_report.txt

# Floorplan and power grid
$(FLOW_BUILD)/floorplan.key: $(FLOW_BUILD)/1_scan.odb flow-inputs
	$(call stage_key,$(shell openroad -version),$< flow/setup.tcl flow/floorplan.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.key
	$(call run_stage,floorplan,openroad -exit -no_init flow/floorplan.tcl)
	@cat $(FLOW_BUILD)/floorplan_report.txt

$(FLOW_BUILD)/pdn.key: $(FLOW_BUILD)/2_floorplan.odb flow-inputs
	$(call stage_key,$(shell openroad -version),$< flow/setup.tcl flow/pdn.tcl)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/pdn.key
	$(call run_stage,pdn,openroad -exit -no_init flow/pdn.tcl)

# Placement
$(FLOW_BUILD)/global_place.key: $(FLOW_BUILD)/2_pdn.odb flow-inputs
	$(call stage_key,$(shell openroad -version),$< flow/setup.tcl flow/place.tcl constraints/flow.sdc constraints/common.sdc)

$(FLOW_BUILD)/3_gpl.odb: $(FLOW_BUILD)/global_place.key
	$(call run_stage,global_place,env PLACE_STEP=global openroad -exit -no_init flow/place.tcl)

$(FLOW_BUILD)/place.key: $(FLOW_BUILD)/3_gpl.odb flow-inputs
	$(call stage_key,$(shell openroad -version),$< flow/setup.tcl flow/place.tcl constraints/flow.sdc constraints/common.sdc)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.key
	$(call run_stage,place,env PLACE_STEP=detailed openroad -exit -no_init flow/place.tcl)

# Reports and checks on the placed database
place-timing: $(FLOW_BUILD)/3_place.odb
	$(call run_stage,timing_func,env MODE=func openroad -exit -no_init flow/report.tcl)
	$(call run_stage,timing_capture,env MODE=capture openroad -exit -no_init flow/report.tcl)

# CI checks the globally placed database, and a full run checks the legalized one as well.
PLACED_DATABASE ?= 3_place

# The ECO's folder has no floorplan of its own, and names release 1.0's.
FLOORPLAN_DATABASE ?= $(FLOW_BUILD)/2_floorplan.odb

check-floorplan: $(FLOW_BUILD)/$(PLACED_DATABASE).odb
	$(FLOW_ENV) PLACED_DATABASE=$(PLACED_DATABASE) FLOORPLAN_DATABASE=$(FLOORPLAN_DATABASE) openroad -exit -no_init scripts/check_floorplan.tcl

flow-inputs:
