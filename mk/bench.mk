# Testbench runs on the RTL with Verilator

DESIGN_JSON ?= design.json
BENCH_DIR := build/bench
BENCH_JOBS ?= 3
BENCH_BINARY := $(BENCH_DIR)/obj/kogel_xbr_tb

# Design file reading
# The design files of releases 1.1, 1.2, 1.3 and 2.0 name their source copies in build/eco, build/eco2,
# build/eco3 and build/r2. Those paths are moved to ECO_DIR, ECO2_DIR, ECO3_DIR and R2_DIR, so that a copy built
# elsewhere can be run.
DESIGN_PATH_MAP = build/eco/=$(or $(ECO_DIR),build/eco)/ build/eco2/=$(or $(ECO2_DIR),build/eco2)/ \
                  build/r2/=$(or $(R2_DIR),build/r2)/ build/eco3/=$(or $(ECO3_DIR),build/eco3)/

define design_script
import json, sys
query = sys.argv[1]
def stop(message):
    sys.exit(f"make: {message}")
def plusargs(entry, where):
    keys = [token.split("=", 1)[0] for token in entry.split()]
    for token, key in zip(entry.split(), keys):
        if not token.startswith("+") or "=" not in token or key == "+":
            stop(f"{where}: '{token}' is not a plusarg of the form +name=value")
        if keys.count(key) > 1:
            stop(f"{where} sets {key[1:]} more than once, so the bench would see only the first")
    return entry
if query == "entries":
    for entry in sys.argv[2:]:
        tokens = entry.split(",")
        bare = [token for token in tokens if "=" not in token or token.startswith("=")]
        if bare:
            stop(f"run entry '{entry}': '{bare[0]}' has no name=value, and a comma list inside one plusarg "
                 "can't be written in this form; leave BENCH_RUNS unset to run the design file's plusargs")
        print(plusargs(" ".join("+" + token for token in tokens), f"run entry '{entry}'"))
    sys.exit(0)
try:
    design = json.load(open(sys.argv[2]))
    pairs = [entry.split("=", 1) for entry in sys.argv[3:]]
    local = lambda path: next((new + path[len(old):] for old, new in pairs if path.startswith(old)), path)
    if query == "files":
        print(" ".join(local(path) for path in design["files"]))
    elif query == "bench":
        print(" ".join(local(path) for path in design["bench"]["files"]))
    elif query == "period":
        print(design["clocks"][0]["period_ns"])
    elif query == "runs":
        if not design["bench"]["plusargs"]:
            stop(f"{sys.argv[2]} has no bench plusargs")
        for entry in design["bench"]["plusargs"]:
            print(plusargs(entry, f"{sys.argv[2]} bench entry '{entry}'"))
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    stop(f"cannot read {query} from {sys.argv[2]}: {error!r}")
endef
export design_script

design_query = $(shell python3 -c "$$design_script" $(1) $(DESIGN_JSON) $(DESIGN_PATH_MAP) 2> /dev/null)

# Runs
# By default the bench runs every plusargs entry of the design file as written, as sign-off does.
# BENCH_RUNS replaces them with entries of plusargs without their plus signs, joined by commas
# (test=mixed,seed=3). An entry that names a setting twice or holds a bare word is refused.
BENCH_RUNS ?=
ifeq ($(origin BENCH_PERIOD_NS),undefined)
BENCH_PERIOD_NS := $(call design_query,period)
endif

BENCH_RTL := $(call design_query,files)
BENCH_FILES := $(call design_query,bench)
BENCH_TOP_FILE := $(filter %/kogel_xbr_tb.sv,$(BENCH_FILES))
BENCH_TB_DIR := $(patsubst %/,%,$(dir $(BENCH_TOP_FILE)))
BENCH_KIT := tb/kit_cells.sv $(wildcard model/sram/*.sv)
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_KIT) $(BENCH_FILES)
BENCH_INCLUDES := $(addprefix -I,$(sort $(patsubst %/,%,$(dir $(BENCH_RTL) $(BENCH_FILES)))))

# Capture bench: its own top, with the burst length load bound into the controllers
CAPTURE_BINARY := $(BENCH_DIR)/capture/kogel_xbr_capture_tb
CAPTURE_RUNS ?= seed=1
CAPTURE_SOURCES := $(BENCH_RTL) $(BENCH_KIT) $(filter-out $(BENCH_TOP_FILE),$(BENCH_FILES)) \
                   $(BENCH_TB_DIR)/kogel_xbr_capture_tb.sv $(BENCH_TB_DIR)/burst_length_load.sv

BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique $(BENCH_INCLUDES) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0"

# A run is given its plusargs as one argument and is named after them as sign-off names it
# (test=mixed,seed=3). It passes when its last line is BENCH PASS and nothing failed or crashed.
# Verilator's own closing lines start with a dash and are skipped.
define bench_run_script
args=$$1; binary=$${2:-$(BENCH_BINARY)}; name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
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

# The run lists are made before anything is built, so that a refused entry stops the target at once.
bench_plusargs = $(if $(strip $(BENCH_RUNS)),python3 -c "$$design_script" entries $(BENCH_RUNS),\
  python3 -c "$$design_script" runs $(DESIGN_JSON))

.PHONY: bench bench-one bench-build bench-sources bench-entries

bench-entries:
	@$(bench_plusargs) > /dev/null
	@python3 -c "$$design_script" entries $(CAPTURE_RUNS) > /dev/null

# The design file and every source it names must be there. The source copies of releases 1.1, 1.2
# and 2.0 are made by make eco-source, eco2-source and r2-source.
bench-sources:
	@for query in files bench period runs; do \
	  python3 -c "$$design_script" $$query $(DESIGN_JSON) > /dev/null || exit 1; \
	done
	@missing=$$(for file in $(BENCH_SOURCES) $(CAPTURE_SOURCES); do [ -f $$file ] || echo $$file; done | sort -u); \
	if [ -n "$$missing" ]; then \
	  echo "make: $(DESIGN_JSON) names sources that are not there (make eco-source, eco2-source or r2-source builds a copy):"; \
	  echo "$$missing" | head -n 5 | sed 's/^/    /'; exit 1; \
	fi

# The binaries are built again when the design file or its sources change.
$(BENCH_DIR)/sources.txt: bench-sources
	@mkdir -p $(@D)
	@echo '$(DESIGN_JSON): $(sort $(BENCH_SOURCES) $(CAPTURE_SOURCES))' | cmp -s - $@ \
	  || echo '$(DESIGN_JSON): $(sort $(BENCH_SOURCES) $(CAPTURE_SOURCES))' > $@

bench-build: $(BENCH_BINARY) $(CAPTURE_BINARY)

$(BENCH_BINARY): $(BENCH_DIR)/sources.txt $(wildcard $(BENCH_SOURCES) $(BENCH_TB_DIR)/ahb_driver.sv) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --top-module kogel_xbr_tb --Mdir $(BENCH_DIR)/obj -o kogel_xbr_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }
	@touch $@

$(CAPTURE_BINARY): $(BENCH_DIR)/sources.txt $(wildcard $(CAPTURE_SOURCES) $(BENCH_TB_DIR)/ahb_driver.sv) mk/bench.mk
	@mkdir -p $(BENCH_DIR)/capture
	verilator $(BENCH_VERILATOR_FLAGS) --top-module kogel_xbr_capture_tb --Mdir $(BENCH_DIR)/capture -o kogel_xbr_capture_tb \
	  $(CAPTURE_SOURCES) > $(BENCH_DIR)/capture/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/capture/build.log; exit 1; }
	@touch $@

bench: bench-entries
	@$(MAKE) --no-print-directory bench-build
	@echo "bench: $(DESIGN_JSON), $(if $(strip $(BENCH_RUNS)),BENCH_RUNS,its bench plusargs), period $(BENCH_PERIOD_NS) ns"
	@set -o pipefail; status=0; \
	$(bench_plusargs) | xargs -d '\n' -P $(BENCH_JOBS) -I{} bash -c "$$bench_run_script" run {} || status=1; \
	python3 -c "$$design_script" entries $(CAPTURE_RUNS) \
	  | xargs -d '\n' -P $(BENCH_JOBS) -I{} bash -c "$$bench_run_script" run {} $(CAPTURE_BINARY) || status=1; \
	exit $$status

# make bench-one TEST=reset_port [SEED=2]; TEST may be a comma list (TEST=mixed,barrier_status)
bench-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "bench-one needs TEST=name"; exit 1; }
	@bash -c "$$bench_run_script" run "+test=$(TEST)$(if $(SEED), +seed=$(SEED))"
