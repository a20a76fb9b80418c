# Release 1.1: functional ECO on the release 1.0 layout
# The frozen design's RTL, bench and model stay as released. Each patch in eco/ applies to a copy
# in build/eco/src, in the order of its number. The ECO's stages have keys as the flow's do, and
# the start is the database that the release 1.0 stages build.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_DESIGN_JSON := eco/design.json
ECO_SIGNOFF_CONFIG := signoff/kogel_xbr_eco1.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv model/*.sv model/sram/*.sv)
ECO_RTL_FILES = $(shell echo 'package require json; puts [dict get [json::json2dict [read [open $(ECO_DESIGN_JSON)]]] files]' | tclsh)
ECO_ROUTE_THREADS ?= $(ROUTE_THREADS)
# The scratch router comes within a few violations of clean in six to eight passes on the ECO's
# nets, and what it leaves after eight goes to a fresh attempt with the held neighbours freed.
ECO_ROUTE_END_ITERATION ?= 8
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) FIFO_DEPTH=$(FIFO_DEPTH) THREADS=$(THREADS) DESIGN_JSON=$(ECO_DESIGN_JSON)

# A stage's log and time go to its folder, ECO_FLOW unless a third argument names another.
define eco_stage
	@echo "$(1): $(or $(3),$(ECO_FLOW))/$(1).log"
	@$(ECO_ENV) FLOW_BUILD=$(or $(3),$(ECO_FLOW)) /usr/bin/time -f "wall %e s, peak %M kB" -o $(or $(3),$(ECO_FLOW))/$(1).time \
		$(2) > $(or $(3),$(ECO_FLOW))/$(1).log 2>&1 || { tail -n 30 $(or $(3),$(ECO_FLOW))/$(1).log; exit 1; }
	@cat $(or $(3),$(ECO_FLOW))/$(1).time
endef

.PHONY: eco-source eco-synth eco-patch eco-apply eco-route eco-finish eco-views eco-own-signoff eco-views-check

eco-source: $(ECO_SRC)/.applied
eco-synth: $(ECO_FLOW)/1_synth.v
eco-patch: $(ECO_FLOW)/eco_patch.tcl
eco-apply: $(ECO_ROUND1)/eco_patched.odb
eco-route: $(ECO_FLOW)/5_eco.odb
eco-finish: $(ECO_FLOW)/6_final.gds

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_COPIED)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
		echo "eco-source: applied $$patch"; \
	done
	@touch $@

# Start
# A copy of the release 1.0 database, its SPEF (sign-off's extraction, with a fixed date line, so
# that a rewritten SPEF of the same layout starts nothing again) and its scan chains
$(ECO_DIR)/start.key: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/views/kogel_xbr_slow.spef flow-inputs
	$(call stage_key,start,$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/scan_chains.txt)

$(ECO_DIR)/start.odb: $(ECO_DIR)/start.key
	@mkdir -p $(ECO_FLOW)
	cp $(FLOW_BUILD)/6_final.odb $@.part
	sed -e '1,10s/^\*DATE .*/*DATE "release 1.0 layout"/' $(FLOW_BUILD)/views/kogel_xbr_slow.spef > $(ECO_DIR)/start.spef
	cp $(FLOW_BUILD)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt
	@mv $@.part $@

# Synthesis of the patched RTL with the flow's settings
$(ECO_FLOW)/synth.key: $(ECO_SRC)/.applied flow-inputs
	$(call stage_key,$(FIFO_DEPTH) $(ECO_RTL_FILES) $(shell yosys -V),$(ECO_RTL_FILES) flow/setup.tcl flow/synth.tcl)

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/synth.key
	$(call eco_stage,synth,yosys -c flow/synth.tcl)
	@cat $(ECO_FLOW)/synth_counts.txt

# Patch: the changed fan-in cones, cut at nets the start already has, each cut proved by z3
ECO_LIBERTY = $(shell echo 'source flow/setup.tcl; puts [cell_libs $$slow_corner]' | FLOW_BUILD=$(ECO_FLOW) tclsh)

$(ECO_FLOW)/patch.key: $(ECO_FLOW)/1_synth.v $(ECO_DIR)/start.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION),$(filter-out flow-inputs,$^) flow/setup.tcl flow/eco_netlist.tcl scripts/eco_cones.py)

$(ECO_FLOW)/eco_patch.tcl: $(ECO_FLOW)/patch.key
	$(call eco_stage,netlist_start,env ECO_NETLIST_SOURCE=$(ECO_DIR)/start.odb ECO_NETLIST_DUMP=$(ECO_FLOW)/start.tsv \
		openroad -exit -no_init flow/eco_netlist.tcl)
	$(call eco_stage,netlist_patched,env ECO_NETLIST_SOURCE=$(ECO_FLOW)/1_synth.v ECO_NETLIST_DUMP=$(ECO_FLOW)/patched.tsv \
		openroad -exit -no_init flow/eco_netlist.tcl)
	@mkdir -p $(ECO_FLOW)/patch_proofs
	$(call eco_stage,patch,python3 scripts/eco_cones.py --start $(ECO_FLOW)/start.tsv --patched $(ECO_FLOW)/patched.tsv \
		--liberty $(ECO_LIBERTY) --hold scan_en=0 --tcl $@.part --report $(ECO_FLOW)/eco_patch.txt \
		--work $(ECO_FLOW)/patch_proofs)
	@mv $@.part $@
	@grep -vE '^(added|removed|changed) ' $(ECO_FLOW)/eco_patch.txt

# First round: patch, spares and repair on the start's extraction, then the changed nets routed
# with every other wire held and their wires spliced back, in a folder of its own
ECO_ROUND1 := $(ECO_DIR)/round1
ECO_ROUTE_ENV = $(ECO_ENV) THREADS=$(ECO_ROUTE_THREADS) ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION)
ECO_ROUTE_SCRIPTS = flow/setup.tcl flow/eco_route.tcl flow/eco.tcl scripts/eco_def.py $(BACKEND_SDC)

$(ECO_ROUND1)/apply.key: $(ECO_FLOW)/eco_patch.tcl $(ECO_DIR)/start.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION),$(filter-out flow-inputs,$^) $(ECO_DIR)/start.spef flow/setup.tcl \
		flow/eco_apply.tcl flow/eco_spares.tcl flow/hold_margins.tcl $(BACKEND_SDC))

$(ECO_ROUND1)/eco_patched.odb: $(ECO_ROUND1)/apply.key
	$(call eco_stage,apply,env ECO_START=$(ECO_DIR)/start.odb ECO_START_SPEF=$(ECO_DIR)/start.spef \
		ECO_PATCH=$(ECO_FLOW)/eco_patch.tcl openroad -exit -no_init flow/eco_apply.tcl,$(ECO_ROUND1))
	@grep -hE '^(start|patched|repaired|eco|spares)' $(ECO_ROUND1)/apply.log

$(ECO_ROUND1)/route.key: $(ECO_ROUND1)/eco_patched.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION) $(ECO_ROUTE_END_ITERATION),$< $(ECO_ROUND1)/eco_patched.def \
		$(ECO_ROUND1)/eco_nets.txt $(ECO_ROUTE_SCRIPTS))

$(ECO_ROUND1)/5_eco.odb: $(ECO_ROUND1)/route.key
	$(call eco_route_attempts,$(ECO_ROUND1),$(ECO_ROUTE_ENV) FLOW_BUILD=$(ECO_ROUND1))
	$(call eco_stage,eco_splice,env ECO_STEP=splice openroad -exit -no_init flow/eco.tcl,$(ECO_ROUND1))
	@grep -hE '^(after eco|eco)' $(ECO_ROUND1)/eco_route.log $(ECO_ROUND1)/eco_splice.log

# Second round: the first round's routed result repaired on its own extraction, with only the nets
# that the first round routed open to repair, and routed again the same way. A result without
# violations is passed on as it is.
ECO_OPEN_NETS = $(ECO_ROUND1)/eco_nets.txt $(ECO_ROUND1)/eco_freed.txt $(ECO_ROUND1)/eco_crossing.txt

$(ECO_FLOW)/apply.key: $(ECO_ROUND1)/5_eco.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION),$< $(ECO_ROUND1)/eco.spef $(ECO_ROUND1)/eco_nets.txt flow/setup.tcl \
		flow/eco_apply.tcl flow/hold_margins.tcl $(BACKEND_SDC))

$(ECO_FLOW)/eco_patched.odb: $(ECO_FLOW)/apply.key
	@touch $(ECO_ROUND1)/eco_freed.txt
	$(call eco_stage,timing,env ECO_ROUND=timing ECO_START=$(ECO_ROUND1)/5_eco.odb ECO_START_SPEF=$(ECO_ROUND1)/eco.spef \
		ECO_OPEN_NETS="$(ECO_OPEN_NETS)" openroad -exit -no_init flow/eco_apply.tcl)
	@grep -hE '^(start|patched|repaired|eco)' $(ECO_FLOW)/timing.log
	@test -f $@ || cp $(ECO_ROUND1)/5_eco.odb $@

$(ECO_FLOW)/route.key: $(ECO_FLOW)/eco_patched.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION) $(ECO_ROUTE_END_ITERATION),$< $(ECO_FLOW)/eco_nets.txt $(ECO_ROUTE_SCRIPTS))

$(ECO_FLOW)/5_eco.odb: $(ECO_FLOW)/route.key
	$(call eco_route_attempts,$(ECO_FLOW),$(ECO_ROUTE_ENV))
	$(call eco_stage,eco_splice,env ECO_STEP=splice openroad -exit -no_init flow/eco.tcl)
	@grep -hE '^(after eco|eco)' $(ECO_FLOW)/eco_route.log $(ECO_FLOW)/eco_splice.log
	@rm -rf $(ECO_FLOW)/views

# Fill, final database, DEF, netlist and GDS, as for release 1.0
$(ECO_FLOW)/finish.key: $(ECO_FLOW)/5_eco.odb flow-inputs
	$(call stage_key,$(OPENROAD_VERSION) $(KLAYOUT_VERSION),$< flow/setup.tcl flow/finish.tcl)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/finish.key
	$(call eco_stage,finish,openroad -exit -no_init flow/finish.tcl)
	@rm -rf $(ECO_FLOW)/views

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(ECO_FLOW)/klayout.lyt --reference-dir $(ECO_FLOW) --lef-files $(GDS_LEFS)
	$(call eco_stage,gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kogel_xbr \
		-rd in_def=$(ECO_FLOW)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
		-rd out_file=$(ECO_FLOW)/6_final.part.gds -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)
	@mv $(ECO_FLOW)/6_final.part.gds $@

# Frozen table
# Written from the start and final DEF, and compared with the committed one, which sign-off reads.
ECO_FROZEN := signoff/kogel_xbr_eco1.frozen.toml

.PHONY: eco-frozen
eco-frozen: $(ECO_FLOW)/6_final.odb
	python3 scripts/eco_frozen.py $(FLOW_BUILD)/6_final.def $(ECO_FLOW)/6_final.def $(ECO_FLOW)/frozen.toml
	@cmp -s $(ECO_FLOW)/frozen.toml $(ECO_FROZEN) || { diff $(ECO_FROZEN) $(ECO_FLOW)/frozen.toml | head -n 20; \
		echo "eco-frozen: $(ECO_FROZEN) differs from this layout's, see $(ECO_FLOW)/frozen.toml"; exit 1; }
	@echo "eco-frozen: $(ECO_FROZEN) matches this layout"

# Pictures of the patch and the spare cells
.PHONY: eco-pictures
eco-pictures: $(ECO_FLOW)/6_final.odb
	$(call eco_stage,picture_eco_die,env PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_CELLS="$(ECO_ROUND1)/eco_cells.txt $(ECO_FLOW)/eco_cells.txt" \
		PICTURE_PNG=$(ECO_FLOW)/eco_die.png PICTURE_REGION=die QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py)
	$(call eco_stage,picture_eco_patch,env PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_CELLS="$(ECO_ROUND1)/eco_cells.txt $(ECO_FLOW)/eco_cells.txt" \
		PICTURE_PNG=$(ECO_FLOW)/eco_patch.png PICTURE_REGION=patch QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py)

# Views, own checks and read-back on the ECO layout
# The release 1.0 rules run again on the ECO's folder. Its final database and GDS are taken as
# made, so that make does not look for the 1.0 stages there; the ECO rules above remove the views
# whenever they renew the database.
ECO_SUBMAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb -o $(ECO_FLOW)/6_final.gds

# The mode and corner sessions are independent, so four run side by side.
eco-views: $(ECO_FLOW)/6_final.gds
	$(ECO_SUBMAKE) -j 4 views

eco-own-signoff: eco-views
	$(ECO_SUBMAKE) OWN_BUILD=$(ECO_DIR)/own FLOORPLAN_DATABASE=$(FLOW_BUILD)/2_floorplan.odb \
		PLACED_DATABASE=6_final OWN_OLD_FILES="$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds" own-signoff

eco-views-check: eco-views
	$(ECO_SUBMAKE) SIGNOFF_RUN=build/signoff/eco1 views-check

# Sign-off of release 1.1
# One run rebuilds the release 1.0 stages where their inputs changed, applies the ECO and signs
# off the ECO layout. The own checks run beside the command, the read-back after it, all of them
# whatever the verdict, and any failure fails the target.
.PHONY: signoff-release-1.1
signoff-release-1.1: eco-views eco-frozen
	status=0; \
	$(MAKE) --no-print-directory checks DESIGN_JSON=$(ECO_DESIGN_JSON) > $(ECO_DIR)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory eco-own-signoff > $(ECO_DIR)/own_signoff.log 2>&1 & own=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/eco1 $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat $(ECO_DIR)/checks.log; \
	wait $$own || status=1; \
	cat $(ECO_DIR)/own_signoff.log; \
	$(MAKE) eco-views-check || status=1; \
	exit $$status
