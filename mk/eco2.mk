# Release 1.2: metal-only ECO on the release 1.1 layout
# The patches of eco/release_1_2 apply after release 1.1's to a second copy in build/eco2/src. The
# start is the database that the release 1.1 stages build, and the change uses only the spare
# cells that release 1.1 placed. Every script here serves these stages alone, so that the keys of
# the release 1.0 and 1.1 stages stay as released.

ECO2_DIR ?= build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_START := $(ECO2_DIR)/start
ECO2_DESIGN_JSON := eco/release_1_2/design.json
ECO2_SIGNOFF_CONFIG := signoff/kogel_xbr_eco2.toml
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/release_1_2/*.patch))
ECO2_RTL_FILES = $(shell echo 'package require json; puts [dict get [json::json2dict [read [open $(ECO2_DESIGN_JSON)]]] files]' | tclsh)
ECO2_ENV = FLOW_BUILD=$(ECO2_FLOW) FIFO_DEPTH=$(FIFO_DEPTH) THREADS=$(THREADS) DESIGN_JSON=$(ECO2_DESIGN_JSON)
# The router sessions read a small window, so a few threads serve them.
ECO2_ROUTE_THREADS ?= 4
ECO2_ROUTE_ATTEMPTS ?= 1 2 3 4 5 6
# Held wires within this many microns of a net to route are kept in the window.
ECO2_WINDOW_MARGIN ?= 6

define eco2_stage
	@echo "$(1): $(or $(3),$(ECO2_FLOW))/$(1).log"
	@$(ECO2_ENV) FLOW_BUILD=$(or $(3),$(ECO2_FLOW)) /usr/bin/time -f "wall %e s, peak %M kB" -o $(or $(3),$(ECO2_FLOW))/$(1).time \
		$(2) > $(or $(3),$(ECO2_FLOW))/$(1).log 2>&1 || { tail -n 30 $(or $(3),$(ECO2_FLOW))/$(1).log; exit 1; }
	@cat $(or $(3),$(ECO2_FLOW))/$(1).time
endef

.PHONY: eco2-source eco2-synth eco2-decode eco2-rewire eco2-route eco2-finish eco2-views eco2-own-signoff \
	eco2-views-check eco2-picture eco2-times

eco2-source: $(ECO2_SRC)/.applied
eco2-synth: $(ECO2_FLOW)/1_synth.v
eco2-decode: $(ECO2_FLOW)/eco_decode.tcl
eco2-rewire: $(ECO2_FLOW)/eco_patched.odb
eco2-route: $(ECO2_FLOW)/5_eco.odb
eco2-finish: $(ECO2_FLOW)/6_final.gds

$(ECO2_SRC)/.applied: $(ECO2_PATCHES) $(ECO_COPIED)
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO2_SRC) < $$patch || { echo "eco2-source: $$patch does not apply"; exit 1; }; \
		echo "eco2-source: applied $$patch"; \
	done
	@touch $@

# Synthesis of the release 1.2 RTL with the flow's settings, the netlist that sign-off proves
# the layout against
$(ECO2_FLOW)/synth.key: $(ECO2_SRC)/.applied flow-inputs
	$(call stage_key,$(FIFO_DEPTH) $(ECO2_RTL_FILES) $(shell yosys -V),$(ECO2_RTL_FILES) flow/setup.tcl flow/synth.tcl)

$(ECO2_FLOW)/1_synth.v: $(ECO2_FLOW)/synth.key
	$(call eco2_stage,synth,yosys -c flow/synth.tcl)
	@cat $(ECO2_FLOW)/synth_counts.txt

# Start
# A copy of the release 1.1 database with its own extraction, the same as sign-off's, and its
# scan chains
$(ECO2_DIR)/start.key: $(ECO_FLOW)/6_final.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION),$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/scan_chains.txt flow/setup.tcl flow/finish.tcl)

$(ECO2_DIR)/start.odb: $(ECO2_DIR)/start.key
	@mkdir -p $(ECO2_START) $(ECO2_FLOW)
	cp $(ECO_FLOW)/6_final.odb $(ECO2_START)/6_final.odb
	$(call eco2_stage,start_parasitics,env FINISH_STEP=parasitics openroad -exit -no_init flow/finish.tcl,$(ECO2_START))
	sed -e '1,10s/^\*DATE .*/*DATE "release 1.1 layout"/' $(ECO2_START)/views/kogel_xbr_slow.spef > $(ECO2_DIR)/start.spef
	cp $(ECO_FLOW)/scan_chains.txt $(ECO2_FLOW)/scan_chains.txt
	cp $(ECO2_START)/6_final.odb $@.part
	@mv $@.part $@

# Decode
# The difference of the changed read-data inputs, built from nets that the start has, each tap
# found by its function on random patterns and the whole decode proved by z3
ECO2_LIBERTY = $(shell echo 'source flow/setup.tcl; puts [cell_libs $$slow_corner]' | FLOW_BUILD=$(ECO2_FLOW) tclsh)

$(ECO2_FLOW)/decode.key: $(ECO2_FLOW)/1_synth.v $(ECO2_DIR)/start.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION),$(filter-out flow-inputs,$^) flow/setup.tcl flow/eco_netlist.tcl \
		scripts/eco_cones.py scripts/eco_decode.py)

$(ECO2_FLOW)/eco_decode.tcl: $(ECO2_FLOW)/decode.key
	$(call eco2_stage,netlist_start,env ECO_NETLIST_SOURCE=$(ECO2_DIR)/start.odb ECO_NETLIST_DUMP=$(ECO2_FLOW)/start.tsv \
		openroad -exit -no_init flow/eco_netlist.tcl)
	$(call eco2_stage,netlist_patched,env ECO_NETLIST_SOURCE=$(ECO2_FLOW)/1_synth.v ECO_NETLIST_DUMP=$(ECO2_FLOW)/patched.tsv \
		openroad -exit -no_init flow/eco_netlist.tcl)
	@mkdir -p $(ECO2_FLOW)/decode_proofs
	$(call eco2_stage,decode,python3 scripts/eco_decode.py find --start $(ECO2_FLOW)/start.tsv \
		--patched $(ECO2_FLOW)/patched.tsv --liberty $(ECO2_LIBERTY) --hold scan_en=0 \
		--tcl $@.part --report $(ECO2_FLOW)/eco_decode.txt --work $(ECO2_FLOW)/decode_proofs)
	@mv $@.part $@
	@grep -E '^(endpoints|changed|difference|term|cover)' $(ECO2_FLOW)/eco_decode.txt

# Rewiring
# Spares chosen by name and place, each tap timed before it is taken, and the rewired netlist
# compared with the release 1.2 netlist, every endpoint by pattern and the changed ones by z3
$(ECO2_FLOW)/rewire.key: $(ECO2_FLOW)/eco_decode.tcl $(ECO2_DIR)/start.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION),$(filter-out flow-inputs,$^) $(ECO2_DIR)/start.spef flow/setup.tcl \
		flow/eco_rewire.tcl flow/eco_netlist.tcl scripts/eco_cones.py scripts/eco_decode.py $(BACKEND_SDC))

$(ECO2_FLOW)/eco_patched.odb: $(ECO2_FLOW)/rewire.key
	$(call eco2_stage,rewire,env ECO_START=$(ECO2_DIR)/start.odb ECO_START_SPEF=$(ECO2_DIR)/start.spef \
		ECO_DECODE=$(ECO2_FLOW)/eco_decode.tcl openroad -exit -no_init flow/eco_rewire.tcl)
	@grep -hE '^(start|rewired|tap|spare|eco)' $(ECO2_FLOW)/rewire.log
	$(call eco2_stage,netlist_rewired,env ECO_NETLIST_SOURCE=$(ECO2_FLOW)/eco_rewired.odb \
		ECO_NETLIST_DUMP=$(ECO2_FLOW)/rewired.tsv openroad -exit -no_init flow/eco_netlist.tcl)
	$(call eco2_stage,decode_proof,python3 scripts/eco_decode.py prove --start $(ECO2_FLOW)/rewired.tsv \
		--patched $(ECO2_FLOW)/patched.tsv --liberty $(ECO2_LIBERTY) --hold scan_en=0 \
		--endpoints $(ECO2_FLOW)/eco_endpoints.txt --report $(ECO2_FLOW)/eco_proof.txt --work $(ECO2_FLOW)/decode_proofs)
	@cat $(ECO2_FLOW)/eco_proof.txt
	cp $(ECO2_FLOW)/eco_rewired.odb $@.part
	@mv $@.part $@

# Routing in a window
# Only the nets whose pins changed are routed, in scratch sessions that read the part of the die
# around them and the held neighbours that an earlier session had to free; every other wire is
# held. The routed wires are spliced into the rewired database.
define eco2_route_attempts
	@rm -f $(1)/eco_freed.txt $(1)/eco_partial.def $(1)/eco_redo.txt $(1)/eco_routed_nets.txt $(1)/eco_partners.txt \
		$(1)/eco_moved.txt $(1)/eco_session_nets.txt $(1)/eco_corners_*.txt $(1)/eco_route_*.log $(1)/eco_route_*.time \
		$(1)/eco_windows.txt
	@for attempt in $(ECO2_ROUTE_ATTEMPTS); do \
		log=$(1)/eco_route_$$attempt.log; \
		echo "eco_route, session $$attempt: $$log"; \
		$(2) /usr/bin/time -f "wall %e s, peak %M kB" -o $(1)/eco_route_$$attempt.time \
			openroad -exit -no_init flow/eco_window_route.tcl > $$log 2>&1; \
		status=$$?; \
		cat $(1)/eco_route_$$attempt.time; \
		grep -hE '^eco_(window: window|route: [0-9]+ (nets|held|violations))' $$log; \
		if [ $$status -eq 0 ]; then cp $$log $(1)/eco_route.log; break; fi; \
		if [ $$status -ne 3 ] || [ $$attempt -eq $(lastword $(ECO2_ROUTE_ATTEMPTS)) ]; then tail -n 30 $$log; exit 1; fi; \
	done
endef

ECO2_ROUTE_SCRIPTS = flow/setup.tcl flow/eco_window_route.tcl flow/eco.tcl scripts/eco_def.py scripts/eco_window.py $(BACKEND_SDC)

$(ECO2_FLOW)/route.key: $(ECO2_FLOW)/eco_patched.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION) $(ECO_ROUTE_END_ITERATION) $(ECO2_WINDOW_MARGIN),$< $(ECO2_FLOW)/eco_patched.def \
		$(ECO2_FLOW)/eco_nets.txt $(ECO2_ROUTE_SCRIPTS))

$(ECO2_FLOW)/5_eco.odb: $(ECO2_FLOW)/route.key
	$(call eco2_route_attempts,$(ECO2_FLOW),$(ECO2_ENV) THREADS=$(ECO2_ROUTE_THREADS) ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
		ECO_WINDOW_MARGIN=$(ECO2_WINDOW_MARGIN))
	$(call eco2_stage,eco_splice,env ECO_STEP=splice openroad -exit -no_init flow/eco.tcl)
	@grep -hE '^(after eco|eco)' $(ECO2_FLOW)/eco_route.log $(ECO2_FLOW)/eco_splice.log
	@rm -rf $(ECO2_FLOW)/views

# Final database, DEF, netlist and GDS, as for release 1.0. Fill is kept from the start, so
# the fill step finds no gap.
$(ECO2_FLOW)/finish.key: $(ECO2_FLOW)/5_eco.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION) $(KLAYOUT_VERSION),$< flow/setup.tcl flow/finish.tcl)

$(ECO2_FLOW)/6_final.odb: $(ECO2_FLOW)/finish.key
	$(call eco2_stage,finish,openroad -exit -no_init flow/finish.tcl)
	@rm -rf $(ECO2_FLOW)/views

$(ECO2_FLOW)/6_final.gds: $(ECO2_FLOW)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(ECO2_FLOW)/klayout.lyt --reference-dir $(ECO2_FLOW) --lef-files $(GDS_LEFS)
	$(call eco2_stage,gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kogel_xbr \
		-rd in_def=$(ECO2_FLOW)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
		-rd out_file=$(ECO2_FLOW)/6_final.part.gds -rd tech_file=$(ECO2_FLOW)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)
	@mv $(ECO2_FLOW)/6_final.part.gds $@

# Wall time and peak memory of each of the ECO's stages
eco2-times:
	@for file in $(ECO2_START)/start_parasitics.time $(addprefix $(ECO2_FLOW)/,netlist_start.time netlist_patched.time \
		decode.time rewire.time netlist_rewired.time decode_proof.time) $(sort $(wildcard $(ECO2_FLOW)/eco_route_*.time)) \
		$(addprefix $(ECO2_FLOW)/,eco_splice.time finish.time gds.time); do \
		test -f $$file || { echo "eco2-times: $$file is missing"; exit 1; }; \
		printf '%-28s %s\n' "$$(basename $$file .time)" "$$(cat $$file)"; \
	done

# Picture of the change, with the used and free spares marked
eco2-picture: $(ECO2_FLOW)/6_final.odb
	$(call eco2_stage,picture_eco2,env PICTURE_DEF=$(ECO2_FLOW)/6_final.def PICTURE_USED=$(ECO2_FLOW)/eco_spares_used.txt \
		PICTURE_PNG=$(ECO2_FLOW)/eco_change.png QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_spare_picture.py)

# Views, own checks and read-back on the release 1.2 layout, by the release 1.0 rules run on
# the ECO's folder
ECO2_SUBMAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO2_FLOW) -o $(ECO2_FLOW)/6_final.odb -o $(ECO2_FLOW)/6_final.gds

eco2-views: $(ECO2_FLOW)/6_final.gds
	$(ECO2_SUBMAKE) -j 4 views

eco2-own-signoff: eco2-views
	$(ECO2_SUBMAKE) OWN_BUILD=$(ECO2_DIR)/own FLOORPLAN_DATABASE=$(FLOW_BUILD)/2_floorplan.odb \
		PLACED_DATABASE=6_final OWN_OLD_FILES="$(ECO2_FLOW)/6_final.odb $(ECO2_FLOW)/6_final.gds" own-signoff

eco2-views-check: eco2-views
	$(ECO2_SUBMAKE) SIGNOFF_RUN=build/signoff/eco2 views-check

# Sign-off of release 1.2
# One run rebuilds the release 1.0 and 1.1 stages where their inputs changed, makes the metal
# change and signs off its layout. The own checks run beside the command, the read-back after
# it, all of them whatever the verdict, and any failure fails the target.
.PHONY: signoff-release-1.2
signoff-release-1.2: eco2-views
	status=0; \
	$(MAKE) --no-print-directory checks DESIGN_JSON=$(ECO2_DESIGN_JSON) > $(ECO2_DIR)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory eco2-own-signoff > $(ECO2_DIR)/own_signoff.log 2>&1 & own=$$!; \
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/eco2 $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat $(ECO2_DIR)/checks.log; \
	wait $$own || status=1; \
	cat $(ECO2_DIR)/own_signoff.log; \
	$(MAKE) eco2-views-check || status=1; \
	$(MAKE) --no-print-directory eco2-times || status=1; \
	exit $$status

# Stages that make would reuse, from the key commands of a dry run up to the release 1.2 and
# 2.0 GDS. The sign-off targets are not dry-run, because make runs their recipe lines that call
# make even with -n.
.PHONY: stage-plan
stage-plan:
	$(MAKE) --no-print-directory -n eco2-finish | python3 scripts/stage_plan.py
	$(MAKE) --no-print-directory -n r2-finish | python3 scripts/stage_plan.py
