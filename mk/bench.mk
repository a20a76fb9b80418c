# Testbench runs on the RTL with Verilator

BENCH_DIR := build/bench
BENCH_JOBS ?= 3
BENCH_PERIOD_NS ?= 1.25
BENCH_BINARY := $(BENCH_DIR)/obj/kogel_xbr_tb

# One entry per run, the plusargs without their plus signs, joined by commas
BENCH_RUNS ?= test=workload test=latency test=classes test=barrier test=overrun test=table \
              test=reset_core test=reset_port test=reset_fabric test=reset_all test=abort test=mixed,seed=3

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(wildcard rtl/*.sv)
endif
BENCH_SOURCES := $(BENCH_RTL) tb/kit_cells.sv $(wildcard model/sram/*.sv) model/kogel_xbr_model.sv tb/kogel_xbr_tb.sv

# Capture bench: its own top, with the burst length load bound into the controllers
CAPTURE_BINARY := $(BENCH_DIR)/capture/kogel_xbr_capture_tb
CAPTURE_RUNS ?= seed=1
CAPTURE_SOURCES := $(BENCH_RTL) tb/kit_cells.sv $(wildcard model/sram/*.sv) model/kogel_xbr_model.sv \
                   tb/kogel_xbr_capture_tb.sv tb/burst_length_load.sv

BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -Itb -Irtl \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0"

# A run passes when its last line is BENCH PASS and nothing failed or crashed.
# Verilator's own closing lines start with a dash and are skipped.
define bench_run_script
name=$$1; binary=$${2:-$(BENCH_BINARY)}; args="+$${name//,/ +}"; \
bench=$${2:+$$(basename $$2 _tb | sed 's/^kogel_xbr_//')}; \
log=$(BENCH_DIR)/run.$${bench:+$$bench.}$${name//[^a-zA-Z0-9_=.-]/_}.log; \
start=$$(date +%s.%N); \
$$binary +verilator+seed+1 +verilator+rand+reset+2 $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
code=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
figures=$$(grep '^FIGURE ' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' $$log; then \
  printf 'PASS %-24s %6.1f s  %s\n' "$${bench:+$$bench }$$name" "$$seconds" "$$figures"; \
else \
  printf 'FAIL %-24s %6.1f s  %s (see %s)\n' "$${bench:+$$bench }$$name" "$$seconds" "$$last" "$$log"; exit 1; \
fi
endef
export bench_run_script

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BINARY) $(CAPTURE_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) tb/ahb_driver.sv mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --top-module kogel_xbr_tb --Mdir $(BENCH_DIR)/obj -o kogel_xbr_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

$(CAPTURE_BINARY): $(CAPTURE_SOURCES) tb/ahb_driver.sv mk/bench.mk
	@mkdir -p $(BENCH_DIR)/capture
	verilator $(BENCH_VERILATOR_FLAGS) --top-module kogel_xbr_capture_tb --Mdir $(BENCH_DIR)/capture -o kogel_xbr_capture_tb \
	  $(CAPTURE_SOURCES) > $(BENCH_DIR)/capture/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/capture/build.log; exit 1; }

bench: $(BENCH_BINARY) $(CAPTURE_BINARY)
	@status=0; \
	printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I{} bash -c "$$bench_run_script" run {} || status=1; \
	printf '%s\n' $(CAPTURE_RUNS) | xargs -P $(BENCH_JOBS) -I{} bash -c "$$bench_run_script" run {} $(CAPTURE_BINARY) || status=1; \
	exit $$status

# make bench-one TEST=reset_port [SEED=2]
bench-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "bench-one needs TEST=name"; exit 1; }
	@bash -c "$$bench_run_script" run "test=$(TEST)$(if $(SEED),$(comma)seed=$(SEED))"

comma := ,
