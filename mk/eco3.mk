# Release 1.3: the release 1.0 flow again, on the release 1.3 sources and in a folder of its own
# The stage rules are release 1.0's, run by a second make with the folder, the design file and a
# tree stage that also places the spare cell groups, so that the layout keeps release 1.2's
# spares for the next metal-only change. The ECO stage also hangs spare flops far from their leaf
# buffer on a nearer leaf (flow/eco_spare_clocks.tcl).

ECO3_DIR ?= build/eco3
ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_DESIGN_JSON := eco/release_1_3/design.json
ECO3_SIGNOFF_CONFIG := signoff/kogel_xbr_eco3.toml

ECO3_SUBMAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO3_FLOW) DESIGN_JSON=$(ECO3_DESIGN_JSON) \
	CTS_SCRIPT=flow/cts_spares.tcl CTS_SOURCED=flow/eco_spares.tcl ECO_EDIT=flow/eco_spare_clocks.tcl

ECO3_STAGES := synth floorplan global-place place scan-stitch cts route eco finish views pictures mode-timing
.PHONY: $(addprefix eco3-,$(ECO3_STAGES)) eco3-check-floorplan eco3-own-signoff eco3-views-check eco3-times

$(addprefix eco3-,$(ECO3_STAGES)): eco3-%: eco3-source
	+$(ECO3_SUBMAKE) $*

eco3-check-floorplan: eco3-source
	+$(ECO3_SUBMAKE) check-floorplan

eco3-own-signoff: eco3-views
	$(ECO3_SUBMAKE) OWN_BUILD=$(ECO3_DIR)/own SCAN_TRACE_ENABLE=stage1_valid_and_not_reset own-signoff

eco3-views-check: eco3-views
	$(ECO3_SUBMAKE) SIGNOFF_RUN=build/signoff/eco3 views-check

# Wall time and peak memory of each stage
ECO3_TIMED_STAGES := synth scan floorplan pdn global_place place scan_stitch cts global_route detailed_route eco \
	eco_splice finish gds

eco3-times:
	@for stage in $(ECO3_TIMED_STAGES); do \
		file=$(ECO3_FLOW)/$$stage.time; \
		test -f $$file || { echo "eco3-times: $$file is missing"; exit 1; }; \
		printf '%-16s %s\n' "$$stage" "$$(cat $$file)"; \
	done

# Sign-off of release 1.3
# One run builds release 1.3 from its sources and signs off its layout. The own checks run beside
# the command, the read-back after it, all of them whatever the verdict, and any failure fails
# the target.
.PHONY: signoff
signoff: eco3-views
	status=0; \
	$(MAKE) --no-print-directory checks DESIGN_JSON=$(ECO3_DESIGN_JSON) > $(ECO3_DIR)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory eco3-own-signoff > $(ECO3_DIR)/own_signoff.log 2>&1 & own=$$!; \
	signoff run $(ECO3_SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/eco3 $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat $(ECO3_DIR)/checks.log; \
	wait $$own || status=1; \
	cat $(ECO3_DIR)/own_signoff.log; \
	$(MAKE) eco3-views-check || status=1; \
	$(MAKE) --no-print-directory eco3-times || status=1; \
	exit $$status
