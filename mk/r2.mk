# Release 2.0: the whole flow again, on the release 2.0 sources and in a folder of its own
# The stage rules are release 1.0's, run by a second make with the folder, the design file and
# the 2.0 scripts and settings. Release 1.0 names none of these, so its stage keys stay as they
# were.

R2_DIR ?= build/r2
R2_FLOW := $(R2_DIR)/flow
R2_DESIGN_JSON := release_2_0/design.json
R2_SIGNOFF_CONFIG := signoff/kogel_xbr_r2.toml

# Clock tree leaves
# The builder chooses its clusters, as in release 1.0. Clusters of 20 sinks within 60 um halved
# the core leaves in the trials, but on the 2.0 netlist they raised core skew by 7 ps at both
# corners (run record Release 2.0 clock tree trials), so they are not set.
R2_CTS_SETTINGS :=

# The flavour swap ends the ECO stage, on the routed database before fill.
R2_SUBMAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(R2_FLOW) DESIGN_JSON=$(R2_DESIGN_JSON) UTILIZATION_BOUND=ceiling \
	CTS_SCRIPT=flow/cts_spares.tcl CTS_SOURCED=flow/eco_spares.tcl CTS_SETTINGS="$(R2_CTS_SETTINGS)" ECO_AFTER=flow/r2/swap.tcl

R2_STAGES := synth floorplan global-place place scan-stitch cts route eco finish views pictures mode-timing
.PHONY: $(addprefix r2-,$(R2_STAGES)) r2-check-floorplan r2-own-signoff r2-views-check r2-times

$(addprefix r2-,$(R2_STAGES)): r2-%: r2-source
	+$(R2_SUBMAKE) $*

# The outline is release 1.0's, a goal of the limits, and the 2.0 netlist is smaller, so the
# floorplan check holds the starting utilization to the plan's as a ceiling.
r2-check-floorplan: r2-source
	+$(R2_SUBMAKE) check-floorplan

r2-own-signoff: r2-views
	$(R2_SUBMAKE) OWN_BUILD=$(R2_DIR)/own own-signoff

r2-views-check: r2-views
	$(R2_SUBMAKE) SIGNOFF_RUN=build/signoff/r2 views-check

# Wall time and peak memory of each stage
R2_TIMED_STAGES := synth scan floorplan pdn global_place place scan_stitch cts global_route detailed_route eco eco_splice \
	eco_after finish gds

r2-times:
	@for stage in $(R2_TIMED_STAGES); do \
		file=$(R2_FLOW)/$$stage.time; \
		test -f $$file || { echo "r2-times: $$file is missing"; exit 1; }; \
		printf '%-16s %s\n' "$$stage" "$$(cat $$file)"; \
	done

# Sign-off of release 2.0
# One run builds release 2.0 from its sources and signs off its layout. The own checks run beside
# the command, the read-back after it, all of them whatever the verdict, and any failure fails
# the target.
.PHONY: signoff-r2
signoff-r2: r2-views
	status=0; \
	$(MAKE) --no-print-directory checks DESIGN_JSON=$(R2_DESIGN_JSON) > $(R2_DIR)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory r2-own-signoff > $(R2_DIR)/own_signoff.log 2>&1 & own=$$!; \
	signoff run $(R2_SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/r2 $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat $(R2_DIR)/checks.log; \
	wait $$own || status=1; \
	cat $(R2_DIR)/own_signoff.log; \
	$(MAKE) r2-views-check || status=1; \
	$(MAKE) --no-print-directory r2-times || status=1; \
	exit $$status
