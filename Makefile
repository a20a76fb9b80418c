# Kogel-XBR block build
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
FIFO_DEPTH ?= 6
FLOW_BUILD ?= build/flow
SIGNOFF_CONFIG := signoff/kogel_xbr.toml

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci signoff-quick signoff-early

help:
	@echo "make ci             lock, design and bench sign-off, flow to global placement, early sign-off, floorplan check"
	@echo "make bench          testbench runs on the RTL"
	@echo "make checks         own checks (controller, four-state, pointer code, mutant proofs, wait states, counters, reset overlap)"
	@echo "make model          Murphi models of the barrier protocol"
	@echo "make synth | floorplan | place | scan-stitch | cts | route | finish | views"
	@echo "make eco3-synth | eco3-place | eco3-cts | eco3-route | eco3-finish | eco3-views   the release 1.3 flow in build/eco3"
	@echo "make r2-synth | r2-place | r2-cts | r2-route | r2-finish | r2-views   the release 2.0 flow in build/r2"
	@echo "make flow-power     the flow's power of a database on the workload (FLOW_POWER_DATABASE=...)"
	@echo "make power-breakdown  power of the release 1.2 layout by group, unit, cell class and clock gate"
	@echo "make signoff        release 1.3 to GDS, sign-off and the own checks (hours, outside CI)"
	@echo "make signoff-r2     release 2.0 to GDS, sign-off and the own checks"

ci:
	THREADS=$(THREADS) scripts/ci.sh

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/quick -j $(THREADS)

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb --out build/signoff/early -j $(THREADS)
