SHELL := /bin/bash
.DEFAULT_GOAL := all
SIGNOFF_OUT := build/signoff

include flow/flow.mk

.PHONY: all model model-test bench bench-tile ci ci-function ci-flow ci-early clean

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

# continuous integration
ci-function:
	signoff run signoff/lkup_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_top
	signoff run signoff/lkup_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_tile

ci-flow: flow-ci

ci-early: flow-ci
	signoff run signoff/lkup_tile.toml --early build/flow/lkup_tile/global_place.odb --out $(SIGNOFF_OUT)/early_tile

ci: model-test ci-function ci-flow ci-early

clean:
	rm -rf build/*
