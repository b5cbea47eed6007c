# Bagnoli-VENC build: model cases, benches, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bagnoli_venc.toml
JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all cases cases-check test bench skew ci early signoff clean

all: test

# Test inputs and expected packets from the reference model
cases:
	$(PYTHON) model/generate_cases.py tests/cases

# Function checks on the RTL: lock, design description, testbench, mutants and coverage
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j 4

# Lane skew acceptance run: random lane phases, three words of skew
skew:
	mkdir -p build/skew
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lane_skew_tb -Mdir build/skew/obj \
		rtl/sync_2ff.sv rtl/reset_sync.sv rtl/gray_fifo.sv rtl/lane_rx.sv rtl/lane_aligner.sv tb/lane_skew_tb.sv \
		-o lane_skew_tb > build/skew/build.log 2>&1 || (tail -30 build/skew/build.log; false)
	set -e; for seed in 1 2 3 4; do build/skew/obj/lane_skew_tb +seed=$$seed > build/skew/seed$$seed.log; \
		grep FIGURE build/skew/seed$$seed.log; grep -qx "BENCH PASS" build/skew/seed$$seed.log; ! grep -q "BENCH FAIL" build/skew/seed$$seed.log; done

test: bench skew

include flow/flow.mk
include flow/handoff.mk
include checks/checks.mk
include checks/skew_netlist.mk
include tests/formal/formal.mk
include tests/formal/crossing.mk


# Constraints and taps on the globally placed database
early: build/flow/gpl.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/gpl.odb --out build/signoff/early -j $(JOBS)

ci: test flow-gpl early check-floorplan

# Whole sign-off: layout to GDS, the sign-off command, then our own checks
# The own checks run even when the command fails, so that every miss is known.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff: gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/bagnoli_venc -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-bad sram-paths sram-paths-bad || status=1; \
	exit $$status

clean:
	rm -rf build/*

# Generated cases must match their generator
cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	$(PYTHON) model/generate_cases.py build/cases-check
	diff -r -q tests/cases build/cases-check
