# Workload power of a flow database at TT
# The database's netlist runs the bench's workload on Verilator, and OpenROAD reports power with
# that activity on every pin. The simulation is kept in FLOW_POWER_OUT/sim, so a second report of
# the same database with a routed SPEF reuses it.

FLOW_POWER_DATABASE ?=
FLOW_POWER_OUT ?= build/flow_power
FLOW_POWER_SPEF ?=
FLOW_POWER_CONFIG ?= signoff/kogel_xbr_r2.toml
# FROM=TO when the design file's sources were copied to another folder
FLOW_POWER_SOURCE_MAP ?=
FLOW_POWER_THREADS ?= 4
FLOW_POWER_TIMEOUT ?= 600

.PHONY: flow-power flow-power-inputs flow-power-spef

# The bench's sources come from the design file, which only these targets read.
ifneq ($(filter flow-power%,$(MAKECMDGOALS)),)

FLOW_POWER_SIM := $(FLOW_POWER_OUT)/sim
FLOW_POWER_REPORT := $(FLOW_POWER_OUT)/$(if $(FLOW_POWER_SPEF),spef,placement)
FLOW_POWER_BENCH := python3 scripts/flow_power/bench.py --design $(DESIGN_JSON) --config $(FLOW_POWER_CONFIG) \
	--map "$(FLOW_POWER_SOURCE_MAP)"
FLOW_POWER_SOURCES := $(shell $(FLOW_POWER_BENCH) sources)
FLOW_POWER_RUN = $(shell $(FLOW_POWER_BENCH) plusargs)
FLOW_POWER_FROM = $$(cut -d ' ' -f 1 $(FLOW_POWER_SIM)/window.txt)
FLOW_POWER_TO = $$(cut -d ' ' -f 2 $(FLOW_POWER_SIM)/window.txt)

define flow_power_step
	@echo "$(1): $(2)"
	@/usr/bin/time -f "wall %e s, peak %M kB" -o $(2:.log=.time) $(3) > $(2) 2>&1 \
		|| { tail -n 30 $(2); echo "flow-power: FAIL $(1), see $(2)"; exit 1; }
	@cat $(2:.log=.time)
endef

flow-power-inputs:
	@test -n "$(FLOW_POWER_DATABASE)" || { echo "flow-power: FAIL give FLOW_POWER_DATABASE"; exit 1; }
	@for file in $(FLOW_POWER_DATABASE) $(DESIGN_JSON) $(FLOW_POWER_CONFIG) $(if $(filter flow-power-spef,$(MAKECMDGOALS)),,$(FLOW_POWER_SPEF)); do \
		test -f $$file || { echo "flow-power: FAIL $$file does not exist"; exit 1; }; \
	done
	@test -n "$(FLOW_POWER_SOURCES)" || { $(FLOW_POWER_BENCH) sources; exit 1; }

flow-power: flow-power-inputs $(FLOW_POWER_REPORT)/power.json
	@python3 scripts/flow_power/summary.py --report $(FLOW_POWER_REPORT) --config $(FLOW_POWER_CONFIG) \
		--window $$(cat $(FLOW_POWER_SIM)/window.txt) --period $$($(FLOW_POWER_BENCH) period)

# Netlist and cell models
# Keys hold the content of each stage's inputs, so that another database or design file in the
# same folder redoes the stages that depend on it.
$(FLOW_POWER_SIM)/netlist.key: flow-power-inputs
	$(call stage_key,$(FLOW_POWER_DATABASE),$(FLOW_POWER_DATABASE) scripts/flow_power/netlist.tcl)

$(FLOW_POWER_SIM)/netlist.v: $(FLOW_POWER_SIM)/netlist.key
	$(call flow_power_step,netlist,$(FLOW_POWER_SIM)/netlist.log,env POWER_DATABASE=$(FLOW_POWER_DATABASE) \
		POWER_NETLIST=$@.part openroad -exit -no_init scripts/flow_power/netlist.tcl)
	@mv $@.part $@

$(FLOW_POWER_SIM)/simulation.v: $(FLOW_POWER_SIM)/netlist.v scripts/flow_power/activity.py scripts/flow_power/cell_models.py
	$(call flow_power_step,models,$(FLOW_POWER_SIM)/models.log,python3 scripts/flow_power/activity.py netlist \
		--netlist $< --out $@.part --pins $(FLOW_POWER_SIM)/pins.tsv --models $(FLOW_POWER_SIM)/cells.sv \
		--liberty $$(echo 'source flow/setup.tcl; puts [cell_libs TT]' | FLOW_BUILD=$(FLOW_POWER_OUT) tclsh) \
		--macros $$($(FLOW_POWER_BENCH) macros))
	@cat $(FLOW_POWER_SIM)/models.log
	@mv $@.part $@

# Gate-level simulation
# GCC takes minutes over the bench's coroutines at -Os and seconds at -O0, so the files that hold
# them are compiled without optimization. The design's own code keeps Verilator's default.
$(FLOW_POWER_SIM)/bench.key: flow-power-inputs
	$(call stage_key,$(FLOW_POWER_RUN) $$($(FLOW_POWER_BENCH) window) $(shell verilator --version),$(FLOW_POWER_SOURCES) scripts/flow_power/power_top.sv scripts/flow_power/trace.vlt)

$(FLOW_POWER_SIM)/obj/Vpower_top: $(FLOW_POWER_SIM)/simulation.v $(FLOW_POWER_SIM)/bench.key
	@rm -rf $(FLOW_POWER_SIM)/obj
	$(call flow_power_step,verilate,$(FLOW_POWER_SIM)/verilate.log,verilator --cc --exe --main --timing \
		--trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale $$($(FLOW_POWER_BENCH) timescale) \
		--top power_top $$($(FLOW_POWER_BENCH) includes) -Mdir $(FLOW_POWER_SIM)/obj scripts/flow_power/trace.vlt \
		$(FLOW_POWER_SIM)/cells.sv $(FLOW_POWER_SIM)/simulation.v $(FLOW_POWER_SOURCES) scripts/flow_power/power_top.sv)
	@printf '%s\n' 'include Vpower_top.mk' \
		'COROUTINES := $$(patsubst %.cpp,%.o,$$(shell grep -l VlCoroutine Vpower_top___024root__*.cpp))' \
		'$$(COROUTINES): OPT_FAST = -O0' \
		'$$(COROUTINES): VK_PCH_I_FAST = -include Vpower_top__pch.h' > $(FLOW_POWER_SIM)/obj/coroutines.mk
	$(call flow_power_step,compile,$(FLOW_POWER_SIM)/compile.log,$(MAKE) --no-print-directory \
		-C $(FLOW_POWER_SIM)/obj -j $(FLOW_POWER_THREADS) -f coroutines.mk)

# The first run must pass and prints the window, which the second run traces, stopping at its end.
$(FLOW_POWER_SIM)/window.txt: $(FLOW_POWER_SIM)/obj/Vpower_top
	$(call flow_power_step,workload,$(FLOW_POWER_SIM)/workload.log,timeout $(FLOW_POWER_TIMEOUT) $< $(FLOW_POWER_RUN))
	@grep -q '^BENCH PASS$$' $(FLOW_POWER_SIM)/workload.log && ! grep -q -E '^(BENCH FAIL|POWER FAIL|ERROR)' \
		$(FLOW_POWER_SIM)/workload.log || { echo "flow-power: FAIL the gate-level workload run, see $(FLOW_POWER_SIM)/workload.log"; exit 1; }
	@for edge in $$($(FLOW_POWER_BENCH) window); do \
		if [[ $$edge =~ ^[0-9.]+$$ ]]; then echo $$edge; else \
			grep -E "^FIGURE $$edge [0-9.]+$$" $(FLOW_POWER_SIM)/workload.log | awk '{print $$3}' | grep . \
				|| echo "flow-power: FAIL the run prints no FIGURE $$edge" >&2; \
		fi; \
	done | paste -s -d ' ' > $@.part
	@test "$$(wc -w < $@.part)" = 2 || { echo "flow-power: FAIL no window in $(FLOW_POWER_SIM)/workload.log"; exit 1; }
	@echo "window $$(cat $@.part) ns"
	@mv $@.part $@

$(FLOW_POWER_SIM)/activity.saif: $(FLOW_POWER_SIM)/window.txt scripts/flow_power/activity.py
	$(call flow_power_step,trace,$(FLOW_POWER_SIM)/trace.log,timeout $(FLOW_POWER_TIMEOUT) $(FLOW_POWER_SIM)/obj/Vpower_top \
		$(FLOW_POWER_RUN) +power_from_ns=$(FLOW_POWER_FROM) +power_to_ns=$(FLOW_POWER_TO) +power_dump=$(FLOW_POWER_SIM)/trace.saif)
	@grep -q '^POWER trace to ' $(FLOW_POWER_SIM)/trace.log && ! grep -q -E '^(BENCH FAIL|POWER FAIL|ERROR)' \
		$(FLOW_POWER_SIM)/trace.log || { echo "flow-power: FAIL the traced run, see $(FLOW_POWER_SIM)/trace.log"; exit 1; }
	$(call flow_power_step,activity,$(FLOW_POWER_SIM)/activity.log,python3 scripts/flow_power/activity.py saif \
		--pins $(FLOW_POWER_SIM)/pins.tsv --trace $(FLOW_POWER_SIM)/trace.saif --trace-scope power_top/bench/dut \
		--top $$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])') \
		--from-ns $(FLOW_POWER_FROM) --to-ns $(FLOW_POWER_TO) --out $@.part)
	@cat $(FLOW_POWER_SIM)/activity.log
	@mv $@.part $@

# Power at TT
$(FLOW_POWER_REPORT)/report.key: flow-power-inputs
	$(call stage_key,$(FLOW_POWER_SPEF) $(shell openroad -version),$(FLOW_POWER_DATABASE) $(FLOW_POWER_SPEF) $(DESIGN_JSON) $(wildcard constraints/*.sdc) flow/setup.tcl scripts/flow_power/power.tcl)

$(FLOW_POWER_REPORT)/power.json: $(FLOW_POWER_SIM)/activity.saif $(FLOW_POWER_REPORT)/report.key
	@rm -f $@
	$(call flow_power_step,power,$(FLOW_POWER_REPORT)/power.log,env FLOW_BUILD=$(FLOW_POWER_OUT) \
		THREADS=$(FLOW_POWER_THREADS) DESIGN_JSON=$(DESIGN_JSON) POWER_DATABASE=$(FLOW_POWER_DATABASE) \
		POWER_SPEF=$(FLOW_POWER_SPEF) POWER_ACTIVITY=$(FLOW_POWER_SIM)/activity.saif POWER_REPORT=$(FLOW_POWER_REPORT) \
		openroad -exit -no_init scripts/flow_power/power.tcl)
	@test -s $@ || { echo "flow-power: FAIL no power report, see $(FLOW_POWER_REPORT)/power.log"; exit 1; }

# Routed parasitics of a database, extracted as the flow does for its views
flow-power-spef: flow-power-inputs
	@test -n "$(FLOW_POWER_SPEF)" || { echo "flow-power-spef: FAIL give FLOW_POWER_SPEF, the file to write"; exit 1; }
	@mkdir -p $(dir $(FLOW_POWER_SPEF))
	$(call flow_power_step,extract,$(FLOW_POWER_SPEF).log,env FLOW_BUILD=$(FLOW_POWER_OUT) THREADS=$(FLOW_POWER_THREADS) \
		POWER_DATABASE=$(FLOW_POWER_DATABASE) POWER_SPEF=$(FLOW_POWER_SPEF).part \
		openroad -exit -no_init scripts/flow_power/extract.tcl)
	@mv $(FLOW_POWER_SPEF).part $(FLOW_POWER_SPEF)

endif
