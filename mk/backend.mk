# Back end from the placed design to GDS and the hand-off views
# Keys, timing and logs work as in the placement stages.

OPENROAD_VERSION = $(shell openroad -version)
KLAYOUT_VERSION = $(shell klayout -zz -v)
BACKEND_SDC = constraints/flow.sdc constraints/common.sdc

.PHONY: scan-stitch cts route finish views eco pictures

scan-stitch: $(FLOW_BUILD)/3_stitch.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/6_final.gds
views: $(FLOW_BUILD)/views/kogel_xbr.lef

# Scan chains
$(FLOW_BUILD)/stitch.key: $(FLOW_BUILD)/3_place.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION),$< flow/setup.tcl flow/scan_stitch.tcl $(BACKEND_SDC))

$(FLOW_BUILD)/3_stitch.odb: $(FLOW_BUILD)/stitch.key
	$(call run_stage,scan_stitch,openroad -exit -no_init flow/scan_stitch.tcl)
	@grep -E '^(chain|domain) ' $(FLOW_BUILD)/scan_stitch.log

# Clock trees and timing repair
# A later release may name a script of its own, the scripts it sources and its settings, all of
# which enter the key. Release 1.0 names none.
CTS_SCRIPT ?= flow/cts.tcl
CTS_SOURCED ?=
CTS_SETTINGS ?=

$(FLOW_BUILD)/cts.key: $(FLOW_BUILD)/3_stitch.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION)$(if $(CTS_SETTINGS), $(CTS_SETTINGS)),$< flow/setup.tcl $(CTS_SCRIPT) flow/hold_margins.tcl $(CTS_SOURCED) $(BACKEND_SDC))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.key
	$(call run_stage,cts,env $(CTS_SETTINGS) openroad -exit -no_init $(CTS_SCRIPT))
	@cat $(FLOW_BUILD)/cts_clocks.txt
	@grep -E '^after (tree|repair)' $(FLOW_BUILD)/cts.log

# Global and detailed routing, one database each
$(FLOW_BUILD)/global_route.key: $(FLOW_BUILD)/4_cts.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION),$< flow/setup.tcl flow/route.tcl flow/hold_margins.tcl $(BACKEND_SDC))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/global_route.key
	$(call run_stage,global_route,env ROUTE_STEP=global openroad -exit -no_init flow/route.tcl)
	@grep -E '^(global route|overflow|after)' $(FLOW_BUILD)/global_route.log

# A trial run can cap the router's passes with ROUTE_END_ITERATION (64 by default), and the cap is
# part of the stage keys, so a capped database is never taken for a finished one.
ROUTE_END_ITERATION ?= 64
ROUTE_THREADS ?= $(THREADS)
ECO_REPAIR ?= 1
ROUTE_ENV = ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) THREADS=$(ROUTE_THREADS) ECO_REPAIR=$(ECO_REPAIR)

$(FLOW_BUILD)/detailed_route.key: $(FLOW_BUILD)/5_1_grt.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION) $(ROUTE_END_ITERATION),$< flow/setup.tcl flow/route.tcl)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/detailed_route.key
	$(call run_stage,detailed_route,env ROUTE_STEP=detailed $(ROUTE_ENV) openroad -exit -no_init flow/route.tcl)
	@grep -E '^(detailed route|after)' $(FLOW_BUILD)/detailed_route.log

# ECO on the routed database
# The ECO script decides from the routed timing whether anything is left to mend, and passes the
# database on unchanged when nothing is.
# A later release may end the stage with a script of its own on the ECO's database, or edit the
# database in the repair step by one (flow/eco.tcl, ECO_EDIT); either then enters the key. Release
# 1.0 names neither.
ECO_AFTER ?=
ECO_EDIT ?=

$(FLOW_BUILD)/eco.key: $(FLOW_BUILD)/5_route.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION) $(ROUTE_END_ITERATION) $(ECO_REPAIR),$< flow/setup.tcl flow/eco.tcl flow/eco_route.tcl scripts/eco_def.py $(ECO_AFTER) $(ECO_EDIT) $(BACKEND_SDC))

# Scratch routing in up to sixteen sessions: a session that must free held neighbours, or that
# left violations or corner-spacing conflicts on its nets, ends with status 3, and the next one
# routes those nets again from its result.
ECO_ROUTE_ATTEMPTS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
define eco_route_attempts
	@rm -f $(1)/eco_freed.txt $(1)/eco_partial.def $(1)/eco_redo.txt $(1)/eco_routed_nets.txt $(1)/eco_partners.txt \
		$(1)/eco_moved.txt $(1)/eco_session_nets.txt $(1)/eco_corners_*.txt $(1)/eco_route_*.log $(1)/eco_route_*.time
	@for attempt in $(ECO_ROUTE_ATTEMPTS); do \
		log=$(1)/eco_route_$$attempt.log; \
		echo "eco_route, attempt $$attempt: $$log"; \
		$(2) /usr/bin/time -f "wall %e s, peak %M kB" -o $(1)/eco_route_$$attempt.time \
			openroad -exit -no_init flow/eco_route.tcl > $$log 2>&1; \
		status=$$?; \
		cat $(1)/eco_route_$$attempt.time; \
		if [ $$status -eq 0 ]; then cp $$log $(1)/eco_route.log; break; fi; \
		if [ $$status -ne 3 ] || [ $$attempt -eq $(lastword $(ECO_ROUTE_ATTEMPTS)) ]; then tail -n 30 $$log; exit 1; fi; \
	done
endef

# Repair, routing of the changed nets alone in a scratch session, and their wires spliced back
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/eco.key
	$(call run_stage,eco,env $(ROUTE_ENV) ECO_STEP=repair ECO_EDIT=$(ECO_EDIT) openroad -exit -no_init flow/eco.tcl)
	$(call eco_route_attempts,$(FLOW_BUILD),$(FLOW_ENV) env $(ROUTE_ENV))
	$(call run_stage,eco_splice,env $(ROUTE_ENV) ECO_STEP=splice openroad -exit -no_init flow/eco.tcl)
	@grep -hE '^(routed|repaired|after eco|eco)' $(FLOW_BUILD)/eco.log $(FLOW_BUILD)/eco_route.log $(FLOW_BUILD)/eco_splice.log
	$(if $(ECO_AFTER),$(call run_stage,eco_after,openroad -exit -no_init $(ECO_AFTER)))

eco: $(FLOW_BUILD)/5_eco.odb

# Fill, final database, DEF, netlist and GDS
$(FLOW_BUILD)/finish.key: $(FLOW_BUILD)/5_eco.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION) $(KLAYOUT_VERSION),$< flow/setup.tcl flow/finish.tcl)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/finish.key
	$(call run_stage,finish,openroad -exit -no_init flow/finish.tcl)

# GDS
# The platform's layer map puts pin shapes on datatype 251 and their labels on 2. KLayout finds the
# LEFs relative to the DEF, so the technology file is written next to it. The SRAMs have no
# layout and stay empty cells.
ASAP7 = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_64x64.lef
GDS_CELLS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) --lef-files $(GDS_LEFS)
	$(call run_stage,gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kogel_xbr \
		-rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
		-rd out_file=$(FLOW_BUILD)/6_final.part.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)
	@mv $(FLOW_BUILD)/6_final.part.gds $@

# Hand-off views
# The SDC and Liberty model of each mode and corner are written in a session of their own: with
# both corners loaded the fast model gets the slow clock-to-output, and the port budgets count
# from a register that sign-off picks at each corner.
VIEW_DIR = $(FLOW_BUILD)/views
VIEW_MODES = func shift capture
VIEW_CORNERS = slow fast
VIEW_PAIRS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SCRIPTS = flow/setup.tcl flow/finish.tcl
VIEW_CONSTRAINTS = constraints/common.sdc $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)

views: $(foreach pair,$(VIEW_PAIRS),$(VIEW_DIR)/kogel_xbr_$(pair).sdc $(VIEW_DIR)/kogel_xbr_$(pair).lib) $(VIEW_DIR)/kogel_xbr.gds

$(VIEW_DIR)/kogel_xbr_slow.spef: $(FLOW_BUILD)/6_final.odb $(VIEW_SCRIPTS)
	$(call run_stage,views_parasitics,env FINISH_STEP=parasitics openroad -exit -no_init flow/finish.tcl)

VIEW_STEP = VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) openroad -exit -no_init flow/finish.tcl

$(VIEW_DIR)/kogel_xbr_%.sdc: $(VIEW_DIR)/kogel_xbr_slow.spef $(VIEW_CONSTRAINTS) $(VIEW_SCRIPTS)
	$(call run_stage,views_$*_sdc,env FINISH_STEP=constraints $(VIEW_STEP))

$(VIEW_DIR)/kogel_xbr_%.lib: $(VIEW_DIR)/kogel_xbr_%.sdc
	$(call run_stage,views_$*,env FINISH_STEP=model $(VIEW_STEP))

$(VIEW_DIR)/kogel_xbr.lef: $(FLOW_BUILD)/6_final.odb $(VIEW_SCRIPTS)
	$(call run_stage,views_abstract,env FINISH_STEP=abstract openroad -exit -no_init flow/finish.tcl)

$(VIEW_DIR)/kogel_xbr.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Read-back of the views
# The LEF is read by OpenROAD against the layout, and the netlist, SPEF, SDC and models by OpenSTA
# against the full sign-off run, which must have run on the same layout. Every session runs even
# after a failure, and the summary fails on any failed or missing result.
SIGNOFF_RUN ?= build/signoff/full
VIEWS_CHECK = $(FLOW_BUILD)/views_check
VIEWS_CHECK_ENV = $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) VIEWS_CHECK=$(VIEWS_CHECK) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	VIEW_MODES="$(VIEW_MODES)" VIEW_CORNERS="$(VIEW_CORNERS)"

.PHONY: views-check
views-check: views
	@rm -rf $(VIEWS_CHECK)
	@mkdir -p $(VIEWS_CHECK)
	@echo "views-check: logs in $(VIEWS_CHECK)"
	@$(VIEWS_CHECK_ENV) CHECK_STEP=abstract openroad -exit -no_init scripts/views_readback.tcl \
		> $(VIEWS_CHECK)/abstract.log 2>&1; \
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			for step in timing model; do \
				$(VIEWS_CHECK_ENV) CHECK_STEP=$$step VIEW_MODE=$$mode VIEW_CORNER=$$corner \
					sta -no_init -exit -threads $(THREADS) scripts/views_readback.tcl \
					> $(VIEWS_CHECK)/$${step}_$${mode}_$$corner.log 2>&1; \
			done; \
		done; \
	done; \
	$(VIEWS_CHECK_ENV) CHECK_STEP=summary tclsh scripts/views_readback.tcl

# Pictures of the placed and routed layouts and of the global route's congestion
PICTURE = env FINISH_STEP=pictures QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/finish.tcl

pictures: $(FLOW_BUILD)/6_final.odb
	$(call run_stage,picture_placed,env PICTURE_DATABASE=3_stitch PICTURE_NAME=placed $(PICTURE))
	$(call run_stage,picture_congestion,env PICTURE_DATABASE=4_cts PICTURE_NAME=clock_tree PICTURE_CONGESTION=1 $(PICTURE))
	$(call run_stage,picture_routed,env PICTURE_DATABASE=6_final PICTURE_NAME=routed $(PICTURE))

# Timing of each mode on the flow's own extraction, one session a mode
MODE_TIMING_SPEF ?= $(FLOW_BUILD)/5_route.spef
MODE_TIMING = MODE_TIMING_SPEF_SLOW=$(MODE_TIMING_SPEF) openroad -exit -no_init scripts/mode_timing.tcl
.PHONY: mode-timing
mode-timing: $(FLOW_BUILD)/6_final.odb
	$(call run_stage,mode_timing_func,env MODE=func $(MODE_TIMING))
	$(call run_stage,mode_timing_shift,env MODE=shift $(MODE_TIMING))
	$(call run_stage,mode_timing_capture,env MODE=capture $(MODE_TIMING))
	@cat $(FLOW_BUILD)/mode_timing_func.txt $(FLOW_BUILD)/mode_timing_shift.txt $(FLOW_BUILD)/mode_timing_capture.txt

# Sign-off of the final layout
# SIGNOFF_FLAGS=--record rewrites runs/signoff.csv with the run's figures, for a run whose layout
# is to be committed as the reference.
SIGNOFF_FLAGS ?=
.PHONY: signoff-release-1.0
# Release 1.0 on its own. The own checks and the views' read-back run even when the command's
# verdict fails, and any failure fails the target. The read-back compares the views with this
# run's report.
signoff-release-1.0: $(FLOW_BUILD)/6_final.gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks own-signoff || status=1; \
	$(MAKE) views-check SIGNOFF_RUN=build/signoff/full || status=1; \
	exit $$status
