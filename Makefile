# Quarteira-ACQ build and checks

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

.PHONY: all ci signoff-1.0 own-checks-eco1 floorplan-check-final formal path-excerpt-bad model-test taps taps-check signoff-quick signoff-early floorplan-check floorplan-check-bad signoff own-checks release clean

all: place-acq_top

include flow/flow.mk
include scripts/checks.mk
include scripts/flat_timing.mk
include scripts/handoff.mk
include scripts/handoff_sdc.mk
include flow/acq_top_eco1/eco.mk

# Reference model and generated constants
model-test:
	$(PYTHON) -m unittest model.test_model

taps:
	$(PYTHON) model/gen_taps.py

taps-check:
	$(PYTHON) model/gen_taps.py --check

# Sign-off groups that need only the sources
signoff-quick:
	signoff run signoff/acq_bank.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/acq_bank.quick
	signoff run signoff/acq_top.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/acq_top.quick
	$(MAKE) eco1-source
	signoff run signoff/acq_top_eco1.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/acq_top_eco1.quick

# Constraints and taps before routing
signoff-early: place-acq_bank place-acq_top synth-acq_top_eco1
	signoff run signoff/acq_bank.toml -j $(JOBS) --early build/acq_bank/3_place.odb
	signoff run signoff/acq_top.toml -j $(JOBS) --early build/acq_top/3_place.odb
	signoff run signoff/acq_top_eco1.toml -j $(JOBS) --early build/acq_top_eco1/1_synth.v --out build/signoff/acq_top_eco1.early

floorplan-check: place-acq_bank place-acq_top
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The same targets on the final layouts, which decide utilization
floorplan-check-final: final-acq_bank final-acq_top
	FLOORPLAN_STAGE=6_final openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Each bad input must fail the floorplan check on its own item
floorplan-check-bad: place-acq_top
	@for edit in tests/cases/floorplan_bad/*.tcl; do \
	  item=$$(basename $$edit .tcl); \
	  log=build/acq_top/reports/floorplan_bad_$$item.log; \
	  if FLOORPLAN_LEVEL=acq_top FLOORPLAN_EDIT=$$edit openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$edit: check passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL  *acq_top  *$$item " $$log || { echo "$$edit: $$item did not fail"; exit 1; }; \
	  echo "$$edit: $$item fails"; \
	done

# The worst-path excerpt must stop on a report it can't read
path-excerpt-bad:
	@if $(PYTHON) scripts/path_excerpt.py flat tests/cases/path_excerpt_bad/flat_timing > /dev/null 2>&1; then \
	  echo "path excerpt passed a bad input"; exit 1; \
	fi
	@echo "path excerpt fails on its bad input"

# Equivalence proofs of surviving mutants (doc/mutants.rst)
formal:
	for proof in tb/formal/*.sby; do \
	  sby -f -d build/formal/$$(basename $$proof .sby) $$proof > /dev/null || exit 1; \
	  echo "$$proof: $$(cat build/formal/$$(basename $$proof .sby)/status)"; \
	done

ci: model-test taps-check path-excerpt-bad formal signoff-quick eco1-bench-slots46 place-acq_bank signoff-early floorplan-check floorplan-check-bad

# Whole sign-off from a clean checkout: both levels to GDS, the command on each, then the project's own checks.
# SIGNOFF_FLAGS=--release applies the release bars (the release-only fault runs, nothing may be open).
SIGNOFF_FLAGS ?=
signoff: signoff-1.0
	$(MAKE) final-acq_top_eco1 views-acq_top_eco1
	signoff run signoff/acq_top_eco1.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/acq_top_eco1
	$(MAKE) own-checks-eco1

# Release 1.0's two levels alone, which the ECO's top starts from
signoff-1.0: final-acq_bank views-acq_bank final-acq_top views-acq_top
	signoff run signoff/acq_bank.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/acq_bank
	signoff run signoff/acq_top.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/acq_top
	$(MAKE) own-checks SCAN_STAGE=6_final

own-checks:
	$(MAKE) scan-map-acq_bank scan-map-acq_top scan-sim-acq_bank scan-sim-acq_top
	$(MAKE) fourstate flat-timing floorplan-check floorplan-check-final
	$(MAKE) handoff-sdc-check-acq_bank handoff-sdc-check-acq_top handoff-sdc-bad
	sh scripts/bank_port_skew.tcl

# The same checks on the ECO's top (release 1.1), with the banks of 1.0
own-checks-eco1: final-acq_top_eco1
	SCAN_DB=build/acq_top_eco1/6_final.odb SCAN_MAP=doc/scan_map_acq_top_eco1.txt \
	  openroad -no_init -no_splash -exit scripts/scan_map.tcl
	scripts/scan_shift_sim.sh acq_top --db build/acq_top_eco1/6_final.odb --bank-db build/acq_bank/6_final.odb \
	  --map doc/scan_map_acq_top_eco1.txt
	FOURSTATE_DESIGN=designs/acq_top_eco1.json FOURSTATE_WORK=build/fourstate_eco1 scripts/fourstate_sim.sh
	scripts/long_bench.sh designs/acq_top_eco1.json +test=saturation
	@if scripts/long_bench.sh designs/acq_top_eco1.json +test=no_such_test > /dev/null; then \
	  echo "long bench passed a run with no test"; exit 1; \
	fi
	@mkdir -p build/flat_timing_eco1
	set -o pipefail; FLAT_TIMING_TOP=build/signoff/acq_top_eco1 FLAT_TIMING_OUT=build/flat_timing_eco1 \
	  FLAT_TIMING_JOBS=$(FLAT_TIMING_JOBS) sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	  2>&1 | tee build/flat_timing_eco1/flat_timing.log
	FLOORPLAN_LEVEL=acq_top FLOORPLAN_STAGE=6_final FLOORPLAN_TOP_DB=build/acq_top_eco1/6_final.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Hand-off views of a release: GDS, abstract, Liberty, netlist, parasitics, stand-alone constraints
# and the chain maps, written from the final databases (a map in doc/ is only as new as the last own-checks).
# Release 1.0 is the bank and the top of run 042; release 1.1 is the same bank and the ECO's top.
RELEASE_1.0_LEVELS := acq_bank acq_top
RELEASE_1.1_LEVELS := acq_bank acq_top_eco1
RELEASE_LEVELS := $(RELEASE_1.1_LEVELS)

define release_rules
.PHONY: release-$(1)
release-$(1): $$(foreach level,$$(RELEASE_$(1)_LEVELS),views-$$(level) handoff-sdc-check-$$(level))
	for level in $$(RELEASE_$(1)_LEVELS); do \
	  mkdir -p build/release-$(1)/$$$$level; \
	  cp build/$$$$level/6_final.gds build/$$$$level/6_final.v build/$$$$level/6_final_*.spef build/$$$$level/views/* \
	    build/release-$(1)/$$$$level/; \
	  SCAN_DB=build/$$$$level/6_final.odb SCAN_MAP=build/release-$(1)/$$$$level/scan_map_$$$$level.txt \
	    openroad -no_init -no_splash -exit scripts/scan_map.tcl || exit 1; \
	done
endef
$(foreach release,1.0 1.1,$(eval $(call release_rules,$(release))))

.PHONY: release
release: release-1.1

clean:
	rm -rf build/*
