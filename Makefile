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
	@echo "make checks         own checks (controller, four-state, pointer code)"
	@echo "make model          Murphi models of the barrier protocol"
	@echo "make synth | floorplan | place | scan-stitch | cts | route | finish | views"
	@echo "make signoff        the whole run to GDS, sign-off and the own checks (hours, outside CI)"

ci:
	THREADS=$(THREADS) scripts/ci.sh

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/quick -j $(THREADS)

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb --out build/signoff/early -j $(THREADS)
