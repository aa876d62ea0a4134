# Helicon-GRF build

SHELL := /bin/bash
CONFIG := signoff/helicon_grf.toml
JOBS ?= 8

.PHONY: all ci check signoff signoff-function lint

all: place

# Stage targets of the physical flow
-include flow/flow.mk

# Hand-off views and the abstract checks
-include flow/views.mk

# Protocol models, outside CI
-include model/model.mk

# Reference model cases
-include tests/cases.mk

# Formal proofs, outside CI
-include tests/formal/formal.mk

# Scan shift and four-state reset simulations
-include scripts/scan_sim/scan_sim.mk
-include tb/reset/reset.mk

# Flow tables: layer RC, stage guard bands, global-route correlation
-include flow/tables/tables.mk

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module helicon_grf $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/models/*.sv tb/cells/*.sv

# Bench, coverage and mutants through the sign-off command
signoff-function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

# The checks that every landing runs
ci:
	bash .ci/run

# Flow to GDS, the whole sign-off command and the project's own checks
signoff:
	bash scripts/signoff.sh

# Landing checks, as CI runs them
check:
	bash scripts/check.sh
