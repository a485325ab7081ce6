SHELL := /bin/bash
CONFIG := signoff/lavalier_hcl.toml
SIGNOFF_JOBS ?= 12

include mk/model.mk
include mk/flow.mk

.PHONY: bench mutants early reset-check unit ci

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

early: check-floorplan
	signoff run $(CONFIG) --early $(FLOW_BUILD)/db/3_1_global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

reset-check:
	scripts/reset_x_check.sh

ci: mutants reset-check early
