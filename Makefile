SHELL := /bin/bash
.DEFAULT_GOAL := all
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include eco/eco.mk
include scripts/xcheck/xcheck.mk

# hand-off views of the tile, the base top and the ECO revision from their routed databases
handoff: handoff-tile handoff-top handoff-top-eco

.PHONY: all handoff handoff-check signoff flat-timing-eco model model-test bench bench-tile ci ci-function-top ci-function-tile ci-early-tile ci-early-top flat-timing clean

all: flow-tile

# reference model and its tests
model-test:
	python3 -m pytest -q model

# murphi models of the table protocol and the bank pipeline, outside ci
model:
	$(MAKE) -C model/murphi

# testbench through sign-off, rtl only
bench:
	signoff run signoff/lkup_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

bench-tile:
	signoff run signoff/lkup_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_tile

# continuous integration, one step at a time so that every failure is listed
CI_STEPS := model-test xcheck ci-function-top ci-function-tile flow-ci ci-early-tile ci-early-top

ci-function-top:
	signoff run signoff/lkup_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

ci-function-tile:
	signoff run signoff/lkup_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_tile

ci-early-tile: flow-tile-check
	signoff run signoff/lkup_tile.toml --early build/flow/lkup_tile/global_place.odb --out $(SIGNOFF_OUT)/early_tile

ci-early-top: flow-top-synth
	signoff run signoff/lkup_top.toml --early build/flow/lkup_top/synth.v --out $(SIGNOFF_OUT)/early_top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# flat timing over the routed tile and top netlists in opensta, the four corner and mode sessions side by side;
# LEVEL=tile times the tile alone
LEVEL ?= top

flat-timing:
	python3 scripts/flat_timing.py --level $(LEVEL)$(if $(EXTRA_SDC), --extra-sdc $(EXTRA_SDC))

# each hand-off SDC against its level's sign-off run at the slow corner: the port budgets on the same register
# clock pins
HANDOFF_CHECK_LEVELS ?= lkup_tile lkup_top lkup_top_eco

handoff-check:
	@failed=0; \
	for level in $(HANDOFF_CHECK_LEVELS); do \
	  for mode in func shift; do \
	    python3 scripts/check_handoff_sdc.py $(HANDOFF)/$$level/$${level}_$$mode.sdc $(SIGNOFF_OUT)/$$level/timing/$$mode/SS/effective.sdc || failed=1; \
	  done; \
	done; \
	[ $$failed = 0 ]

# the same over the ECO revision's routed top, with its functional constraints
flat-timing-eco:
	python3 scripts/flat_timing.py --level top --top-netlist $(ECO_BUILD)/final.v --top-spef $(ECO_BUILD)/final.spef \
	    --func-sdc $(ECO_BUILD)/lkup_top_func.sdc --out build/flat_timing/top_eco

# every level from a clean checkout to GDS with its hand-off views, then the ECO revision on the base top,
# the project's own scripts and sign-off of all three (hours, outside ci), in scripts/make_signoff.sh: each
# level's sign-off runs beside the next build, every step runs even after a failure unless it needs the build
# that failed, and any failure fails the target; SIGNOFF_JOBS cores for each sign-off; SIGNOFF_RECORD=1 for a
# release build, whose sign-off runs write their figures to runs/signoff.csv and whose ECO sign-off then runs
# alone after the base top's, on SIGNOFF_JOBS_ALONE cores; SIGNOFF_RELEASE=1 for a release, under signoff's
# release bars, whose runs compare their figures with runs/signoff.csv (not with SIGNOFF_RECORD=1)
SIGNOFF_JOBS ?= 6
SIGNOFF_JOBS_ALONE ?= 12
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=

signoff:
	MAKE="$(MAKE)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) \
	    SIGNOFF_JOBS_ALONE=$(SIGNOFF_JOBS_ALONE) scripts/make_signoff.sh

clean:
	rm -rf build/*
