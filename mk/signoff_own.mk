# Own sign-off checks: clock trees, SLVT share, utilization, scan shift, scan enable reach and the legalized floorplan

FLOW_BUILD ?= build/flow
OWN_BUILD ?= build/own
THREADS ?= 8

CLOCK_TREE_DATABASE ?= $(FLOW_BUILD)/6_final.odb
CLOCK_TREE_MODES ?= func shift capture
CLOCK_TREE_CORNERS ?= slow fast typical
# The kit has one set of extraction rules, so the typical corner reads the slow corner's SPEF.
CLOCK_TREE_SPEF ?= slow=$(FLOW_BUILD)/views/kogel_xbr_slow.spef fast=$(FLOW_BUILD)/views/kogel_xbr_fast.spef \
	typical=$(FLOW_BUILD)/views/kogel_xbr_slow.spef
SLVT_DATABASE ?= $(FLOW_BUILD)/6_final.odb
UTILIZATION_DATABASE ?= $(FLOW_BUILD)/6_final.odb
FLOORPLAN_DATABASE ?= $(FLOW_BUILD)/2_floorplan.odb
SCAN_DESIGN ?= $(FLOW_BUILD)/6_final.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
# The trace pipe's stage 2 enable in the capture burst model; release 1.3 sets its own
SCAN_TRACE_ENABLE ?= stage1_valid
SCAN_ENABLE_DATABASE ?= $(FLOW_BUILD)/6_final.odb
SCAN_ENABLE_CORNERS ?= slow fast

# Files that the checks' own make calls take as made, as the caller's -o does: the ECO's final
# database has no rule in its folder.
OWN_OLD_FILES ?=

# CI holds the global placement to the floorplan; the full run holds the legalized placement too.
OWN_CHECKS := check-clock-tree check-slvt check-utilization check-scan-shift check-scan-enable check-floorplan
OWN_ENV = FLOW_BUILD=$(OWN_BUILD) THREADS=$(THREADS)
# OpenROAD's banner and its library warnings stay in the log.
OWN_FILTER = grep -v -e '^\[INFO' -e '^\[WARNING' -e '^OpenROAD ' -e '^Features included' \
	-e '^This program is licensed' -e '^Components of this program'

.PHONY: own-signoff $(OWN_CHECKS)

# Each mode runs in a session of its own, and passes only with its own PASS line.
check-clock-tree:
	@mkdir -p $(OWN_BUILD)
	@failed=""; \
	for mode in $(CLOCK_TREE_MODES); do \
		log=$(OWN_BUILD)/clock_tree_$$mode.log; \
		env $(OWN_ENV) MODE=$$mode DATABASE=$(CLOCK_TREE_DATABASE) CORNERS="$(CLOCK_TREE_CORNERS)" \
			SPEF="$(CLOCK_TREE_SPEF)" openroad -exit -no_init scripts/clock_tree_report.tcl > $$log 2>&1; \
		status=$$?; \
		$(OWN_FILTER) $$log; \
		if [ $$status -ne 0 ] || ! grep -q "^PASS clock tree, $$mode mode" $$log; then failed="$$failed $$mode"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-clock-tree:$$failed"; exit 1; fi; \
	echo "PASS check-clock-tree: $(CLOCK_TREE_MODES)"

check-slvt:
	@mkdir -p $(OWN_BUILD)
	@env $(OWN_ENV) DATABASE=$(SLVT_DATABASE) openroad -exit -no_init scripts/slvt_share.tcl > $(OWN_BUILD)/slvt.log 2>&1; \
	status=$$?; \
	$(OWN_FILTER) $(OWN_BUILD)/slvt.log; \
	[ $$status -eq 0 ] && grep -q '^PASS SLVT share' $(OWN_BUILD)/slvt.log || { echo "FAIL check-slvt"; exit 1; }

check-utilization:
	@mkdir -p $(OWN_BUILD)
	@env $(OWN_ENV) DATABASE=$(UTILIZATION_DATABASE) FLOORPLAN_DATABASE=$(FLOORPLAN_DATABASE) \
		openroad -exit -no_init scripts/utilization.tcl > $(OWN_BUILD)/utilization.log 2>&1; \
	status=$$?; \
	$(OWN_FILTER) $(OWN_BUILD)/utilization.log; \
	[ $$status -eq 0 ] && grep -q '^PASS utilization' $(OWN_BUILD)/utilization.log || { echo "FAIL check-utilization"; exit 1; }

check-scan-shift:
	@env SCAN_BUILD=$(OWN_BUILD)/scan THREADS=$(THREADS) SCAN_TRACE_ENABLE=$(SCAN_TRACE_ENABLE) \
		scripts/scan_shift_sim $(SCAN_DESIGN) $(SCAN_CHAINS)

# Each corner runs in a session of its own, on that corner's SPEF, and passes only with its own PASS line.
check-scan-enable:
	@mkdir -p $(OWN_BUILD)
	@failed=""; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
		log=$(OWN_BUILD)/scan_enable_$$corner.log; \
		env $(OWN_ENV) CORNER=$$corner DATABASE=$(SCAN_ENABLE_DATABASE) \
			SPEF=$(FLOW_BUILD)/views/kogel_xbr_$$corner.spef \
			openroad -exit -no_init scripts/scan_enable_reach.tcl > $$log 2>&1; \
		status=$$?; \
		$(OWN_FILTER) $$log; \
		if [ $$status -ne 0 ] || ! grep -q "^PASS scan enable reach, $$corner corner" $$log; then failed="$$failed $$corner"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-scan-enable:$$failed"; exit 1; fi; \
	echo "PASS check-scan-enable: $(SCAN_ENABLE_CORNERS)"

# Every check runs, whatever the one before it gave.
own-signoff:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $(addprefix -o ,$(OWN_OLD_FILES)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-signoff:$$failed"; exit 1; fi; \
	echo "PASS own-signoff"
