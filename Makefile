# Shad-RROI build and check targets
SHELL := /bin/bash
NAME := shad_rroi
CONFIG := signoff/$(NAME).toml
JOBS ?= 8

.PHONY: all cases unit bench function ci ci-function ci-flow signoff clean

all: ci

include flow/flow.mk

# MODEL AND CASES
cases:
	python3 model/gen_iou_tables.py
	python3 model/gen_decoder_tables.py
	python3 model/gen_iou_vectors.py
	python3 model/gen_cases.py

# UNIT AND TOP BENCHES
unit:
	bash tests/unit/run_iou.sh
	bash tests/unit/run_sampler.sh

bench:
	bash tests/run_bench.sh

# SIGN-OFF GROUPS
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# CONTINUOUS INTEGRATION
ci-function: function

ci-flow: flow-ci

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow JOBS=6 NUM_CORES=8

signoff:
	signoff run $(CONFIG) -j 15

clean:
	rm -rf build/*
