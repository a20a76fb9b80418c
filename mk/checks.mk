# Own checks: clock controller simulation, four-state reset, FIFO pointer code, mutant proofs

CHECKS_DIR := build/checks
CHECKS_TIMEOUT ?= 600

CONTROLLER_PERIODS_PS := 1250 1280
CONTROLLER_BURSTS := 1 2
CONTROLLER_SEEDS := 1 2 3
CONTROLLER_SOURCES := rtl/clock_controller.sv rtl/sync_2ff.sv tb/kit_cells.sv tests/controller/clock_controller_tb.sv

POINTER_TASKS := prove_depth5 prove_depth6 prove_depth7 prove_depth8 \
                 cover_depth5 cover_depth6 cover_depth7 cover_depth8

# Mutant proofs: a prove task must pass, a reach task must fail on the assertion named after it.
# Tasks ending in _1_3 read release 1.3's input stage, the others release 1.0's.
MUTANT_PROVE_TASKS := prove_bundle_output prove_item_class prove_bundle_output_1_3
MUTANT_REACH_TASKS := reach_bundle_output:output_used reach_item_class:class_used \
                      reach_bundle_output_1_3:output_used
MUTANT_JOBS ?= 3

# Icarus reports every constant bit select in an always_comb as a sensitivity "sorry". That
# message is about simulation speed only, so it is the one line dropped from the compile log.
define checks_compile
  mkdir -p $(CHECKS_DIR); \
  iverilog -g2012 -o $(1) -s $(2) $(3) > $(1).log 2>&1; code=$$?; \
  grep -v 'sorry: constant selects in always_\* processes' $(1).log | grep -i -E 'error|sorry' && code=1; \
  if [ $$code -ne 0 ]; then echo "FAIL compile of $(2) (see $(1).log)"; exit 1; fi
endef

.PHONY: checks checks-tools check-controller check-four-state check-pointer-code check-mutant-proofs

checks-tools:
	@for tool in iverilog vvp sby yosys timeout python3; do \
	  command -v $$tool > /dev/null || { echo "checks: $$tool is not installed"; exit 1; }; \
	done

check-controller: checks-tools
	@$(call checks_compile,$(CHECKS_DIR)/controller.vvp,clock_controller_tb,$(CONTROLLER_SOURCES))
	@passed=0; failed=0; \
	for period in $(CONTROLLER_PERIODS_PS); do for burst in $(CONTROLLER_BURSTS); do for seed in $(CONTROLLER_SEEDS); do \
	  log=$(CHECKS_DIR)/controller.$$period.$$burst.$$seed.log; \
	  timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_DIR)/controller.vvp +period_ps=$$period +burst=$$burst +seed=$$seed > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^CONTROLLER PASS$$' $$log && ! grep -q '^ERROR' $$log; then \
	    passed=$$((passed + 1)); result=PASS; else failed=$$((failed + 1)); result=FAIL; fi; \
	  printf '%s period %s ps, burst %s, seed %s: %s\n' $$result $$period $$burst $$seed \
	    "$$(grep -c '^capture' $$log) captures, pulses $$(grep '^capture' $$log | sed 's/.*pulses \([0-9]*\).*/\1/' | sort -u | tr '\n' ' ')"; \
	  grep -E '^(functional|scan|switch-over) phases' $$log | sed 's/^/    /'; \
	  if [ $$result = FAIL ]; then grep -m 5 -E '^ERROR|CONTROLLER FAIL' $$log | sed 's/^/    /'; echo "    see $$log"; fi; \
	done; done; done; \
	echo "check-controller: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-four-state: checks-tools
	@rtl=$$(python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))') \
	  || { echo "check-four-state: cannot read the RTL file list from $(DESIGN_JSON)"; exit 1; }; \
	$(call checks_compile,$(CHECKS_DIR)/four_state.vvp,four_state_tb,$$rtl tb/kit_cells.sv $(wildcard model/sram/*.sv) tests/reset/four_state_tb.sv); \
	log=$(CHECKS_DIR)/four_state.log; \
	timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_DIR)/four_state.vvp > $$log 2>&1; code=$$?; \
	grep -v '\$$finish called' $$log; \
	if [ $$code -eq 0 ] && grep -q '^FOUR-STATE PASS$$' $$log; then \
	  echo "check-four-state: 1 passed, 0 failed"; \
	else \
	  echo "check-four-state: 0 passed, 1 failed (see $$log)"; exit 1; \
	fi

# The formal script names its files relative to its own folder, so sby runs from there.
check-pointer-code: checks-tools
	@mkdir -p $(CHECKS_DIR)/pointer
	@passed=0; failed=0; \
	for task in $(POINTER_TASKS); do \
	  log=$(CURDIR)/$(CHECKS_DIR)/pointer/$$task.log; \
	  (cd tests/pointer && timeout $(CHECKS_TIMEOUT) sby -f rx_fifo_pointer.sby -d $(CURDIR)/$(CHECKS_DIR)/pointer/$$task $$task) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$task"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$task: $$(grep -m 1 -E 'failed assertion|unreached cover|ERROR|Error|Traceback|DONE' $$log) (see $$log)"; \
	  fi; \
	done; \
	echo "check-pointer-code: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The formal script finds the release 1.3 copy through RELEASE_1_3_SOURCE. Every task leaves its
# exit code beside its log, and a task without one fails.
check-mutant-proofs: checks-tools eco3-source
	@rm -rf $(CHECKS_DIR)/mutants
	@mkdir -p $(CHECKS_DIR)/mutants
	@export RELEASE_1_3_SOURCE=$(abspath $(ECO3_SRC)); \
	for entry in $(MUTANT_PROVE_TASKS) $(MUTANT_REACH_TASKS); do echo $${entry%%:*}; done \
	  | xargs -P $(MUTANT_JOBS) -I TASK sh -c 'cd formal && timeout $(CHECKS_TIMEOUT) sby -f input_stage_mutants.sby \
	      -d $(CURDIR)/$(CHECKS_DIR)/mutants/TASK TASK > $(CURDIR)/$(CHECKS_DIR)/mutants/TASK.log 2>&1; \
	      echo $$? > $(CURDIR)/$(CHECKS_DIR)/mutants/TASK.code'
	@passed=0; failed=0; \
	for entry in $(MUTANT_PROVE_TASKS) $(MUTANT_REACH_TASKS); do \
	  task=$${entry%%:*}; assertion=$${entry#*:}; \
	  log=$(CHECKS_DIR)/mutants/$$task.log; \
	  code=$$(cat $(CHECKS_DIR)/mutants/$$task.code 2> /dev/null); \
	  if [ $$task = $$assertion ]; then \
	    [ "$$code" = 0 ] && grep -q 'DONE (PASS, rc=0)' $$log; \
	  else \
	    [ "$$code" = 2 ] && grep -q 'DONE (FAIL, rc=2)' $$log \
	      && grep -q "failed assertion input_stage_mutant_check\.$$assertion " $$log; \
	  fi; \
	  if [ $$? -eq 0 ]; then \
	    passed=$$((passed + 1)); \
	    if [ $$task = $$assertion ]; then echo "PASS $$task: proved"; \
	    else echo "PASS $$task: fails as it must, $$(grep -m 1 -o 'failed assertion .* step [0-9]*' $$log)"; fi; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$task: exit $${code:-none}, $$(grep -m 1 -E 'failed assertion|ERROR|Error|Traceback|DONE' $$log) (see $$log)"; \
	  fi; \
	done; \
	echo "check-mutant-proofs: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

checks: check-controller check-four-state check-pointer-code check-mutant-proofs check-wait-states \
        check-counters check-reset-overlap

# Register wait states
# The harness sweeps the core clock against the fabric clock in 1 ps steps over one core period,
# on the release 1.3 RTL. It runs at the specified fabric period, at the testbench's 5.014 ns and
# at 4.986 ns, as much faster. The counts are compared with the wait-state table of the
# interface. Each sweep is split into jobs of consecutive phases.
WAIT_STATES_DIR := $(CHECKS_DIR)/wait_states
WAIT_STATES_DESIGN_JSON ?= eco/release_1_3/design.json
WAIT_STATES_SPEC ?= doc/interface.rst
WAIT_STATES_JOBS ?= 4
WAIT_STATES_PHASES := 1250
WAIT_STATES_SPECIFIED_PS := 5000
WAIT_STATES_PERIODS_PS := 4986 5000 5014

WAIT_STATES_VERILATOR_FLAGS := --binary --timing --timescale 1ps/100fs -j $(WAIT_STATES_JOBS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0"

.PHONY: check-wait-states

check-wait-states: checks-tools eco3-source
	@command -v verilator > /dev/null || { echo "check-wait-states: verilator is not installed"; exit 1; }
	@rm -rf $(WAIT_STATES_DIR)
	@mkdir -p $(WAIT_STATES_DIR)
	@rtl=$$(python3 -c "$$design_script" files $(WAIT_STATES_DESIGN_JSON) $(DESIGN_PATH_MAP)) || exit 1; \
	verilator $(WAIT_STATES_VERILATOR_FLAGS) --top-module wait_states_tb --Mdir $(WAIT_STATES_DIR)/obj -o wait_states_tb \
	  $$rtl tb/kit_cells.sv $(wildcard model/sram/*.sv) tests/wait_states/wait_states_tb.sv \
	  > $(WAIT_STATES_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(WAIT_STATES_DIR)/build.log; echo "FAIL compile of wait_states_tb (see $(WAIT_STATES_DIR)/build.log)"; exit 1; }
	@for period in $(WAIT_STATES_PERIODS_PS); do \
	  for job in $$(seq 0 $$(($(WAIT_STATES_JOBS) - 1))); do \
	    first=$$((job * $(WAIT_STATES_PHASES) / $(WAIT_STATES_JOBS))); \
	    next=$$(((job + 1) * $(WAIT_STATES_PHASES) / $(WAIT_STATES_JOBS))); \
	    echo "$$period $$first $$((next - first))"; \
	  done; \
	done > $(WAIT_STATES_DIR)/jobs.txt
	@xargs -P $(WAIT_STATES_JOBS) -L 1 bash -c 'timeout $(CHECKS_TIMEOUT) $(WAIT_STATES_DIR)/obj/wait_states_tb \
	  +fabric_period_ps=$$0 +first_phase=$$1 +phases=$$2 > $(WAIT_STATES_DIR)/sweep.$$0.$$1.log 2>&1 \
	  || echo "FAIL sweep at $$0 ps from phase $$1 (see $(WAIT_STATES_DIR)/sweep.$$0.$$1.log)"' < $(WAIT_STATES_DIR)/jobs.txt
	@python3 tests/wait_states/compare_bounds.py $(WAIT_STATES_SPEC) --specified-ps $(WAIT_STATES_SPECIFIED_PS) \
	  $$(awk '{ print "$(WAIT_STATES_DIR)/sweep." $$1 "." $$2 ".log" }' $(WAIT_STATES_DIR)/jobs.txt)

# Event counters
# The harness counts events into every counter of the release 2.0 status registers and reads each
# one back against its own count, with core resets in mid-traffic. It holds counters idle with
# their low four bits all ones, the one state in which the carry gate's enable needs its event
# term, and which no run of the locked testbench reaches on the invalid entry counters.
COUNTERS_SEEDS := 1 2 3
COUNTERS_SOURCES = $(R2_SRC)/rtl/clock_gate.sv $(R2_SRC)/rtl/status_registers.sv \
  $(R2_SRC)/tb/kit_cells.sv tests/counters/counters_tb.sv

.PHONY: check-counters

check-counters: checks-tools r2-source
	@$(call checks_compile,$(CHECKS_DIR)/counters.vvp,counters_tb,$(COUNTERS_SOURCES))
	@passed=0; failed=0; \
	for seed in $(COUNTERS_SEEDS); do \
	  log=$(CHECKS_DIR)/counters.$$seed.log; \
	  timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_DIR)/counters.vvp +seed=$$seed > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^COUNTERS PASS$$' $$log && ! grep -q '^ERROR' $$log; then \
	    passed=$$((passed + 1)); result=PASS; else failed=$$((failed + 1)); result=FAIL; fi; \
	  echo "$$result seed $$seed: $$(grep -m 1 'reads compared' $$log)"; \
	  grep -E '^(phase|[0-9]+-cycle core reset)' $$log | sed 's/^/    /'; \
	  if [ $$result = FAIL ]; then grep -m 5 -E '^ERROR|COUNTERS FAIL' $$log | sed 's/^/    /'; echo "    see $$log"; fi; \
	done; \
	echo "check-counters: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Overlapping resets
# The harness runs release 1.3 through core and fabric resets that overlap a write to CTRL, and
# through a core reset alone, at its minimum length, while a write waits. It sweeps the core clock
# against the fabric clock and makes chosen first-stage samples of the bridge and reset
# synchronizers late. A write must end with ERROR and leave CTRL alone, or with OKAY and be
# carried out. CTRL is read back on the exit edge, and a refused read there is an exit miss.
# The exit edges and the minimum core reset for each fabric period are those of the Kogel-XBR
# interface, section Resets. Exit misses are judged at the specified fabric period only.
RESET_OVERLAP_DIR := $(CHECKS_DIR)/reset_overlap
RESET_OVERLAP_DESIGN_JSON ?= eco/release_1_3/design.json
RESET_OVERLAP_JOBS ?= 4
RESET_OVERLAP_CORE_EXIT_EDGE := 6
RESET_OVERLAP_FABRIC_EXIT_EDGE := 6
RESET_OVERLAP_SPECIFIED_PS := 5000
RESET_OVERLAP_CORE_RESETS := 4600:20000 5000:20000 5300:25000 6000:25000 6250:25000

.PHONY: check-reset-overlap

check-reset-overlap: checks-tools eco3-source
	@command -v verilator > /dev/null || { echo "check-reset-overlap: verilator is not installed"; exit 1; }
	@rm -rf $(RESET_OVERLAP_DIR)
	@mkdir -p $(RESET_OVERLAP_DIR)
	@rtl=$$(python3 -c "$$design_script" files $(RESET_OVERLAP_DESIGN_JSON) $(DESIGN_PATH_MAP)) || exit 1; \
	verilator $(WAIT_STATES_VERILATOR_FLAGS) --top-module reset_overlap_tb --Mdir $(RESET_OVERLAP_DIR)/obj -o reset_overlap_tb \
	  $$rtl tb/kit_cells.sv $(wildcard model/sram/*.sv) tests/reset_overlap/reset_overlap_tb.sv \
	  > $(RESET_OVERLAP_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(RESET_OVERLAP_DIR)/build.log; echo "FAIL compile of reset_overlap_tb (see $(RESET_OVERLAP_DIR)/build.log)"; exit 1; }
	@python3 tests/reset_overlap/sweep.py --binary $(RESET_OVERLAP_DIR)/obj/reset_overlap_tb --logs $(RESET_OVERLAP_DIR) \
	  --jobs $(RESET_OVERLAP_JOBS) --timeout $(CHECKS_TIMEOUT) --core-exit-edge $(RESET_OVERLAP_CORE_EXIT_EDGE) \
	  --fabric-exit-edge $(RESET_OVERLAP_FABRIC_EXIT_EDGE) --specified-ps $(RESET_OVERLAP_SPECIFIED_PS) \
	  --core-resets $(RESET_OVERLAP_CORE_RESETS)
