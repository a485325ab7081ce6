SHELL := /bin/bash
CONFIG := signoff/lavalier_hcl.toml
SIGNOFF_JOBS ?= 12

include mk/model.mk
include mk/flow.mk

.PHONY: bench mutants early reset-check unit ci signoff own-checks handoff

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

early: check-floorplan
	signoff run $(CONFIG) --early $(FLOW_BUILD)/db/3_1_global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

reset-check:
	scripts/reset_x_check.sh

# the bench and the flow through global placement run side by side
ci:
	$(MAKE) -j3 mutants reset-check early

# sign-off of the whole block, from a clean checkout to GDS: the command
# first, then the project's own checks, each of which runs even when an
# earlier one fails
SIGNOFF_OUT = build/signoff/full
OWN_OUT = build/signoff/own

signoff: final
	mkdir -p build/signoff
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > build/signoff/full.out 2>&1 || status=1; \
	tail -n 3 build/signoff/full.out; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	rm -rf $(OWN_OUT) && mkdir -p $(OWN_OUT)
	status=0; \
	scripts/scan_chains.sh $(FLOW_BUILD)/db/6_final.odb > $(OWN_OUT)/scan_chains.txt 2>&1 || status=1; \
	scripts/utilization.sh $(FLOW_BUILD)/db/6_final.odb > $(OWN_OUT)/utilization.txt 2>&1 || status=1; \
	scripts/clock_tree.sh $(FLOW_BUILD)/db/6_final.odb $(SIGNOFF_OUT)/parasitics $(OWN_OUT)/clock_tree > $(OWN_OUT)/clock_tree.txt 2>&1 || status=1; \
	scripts/scan_shift_sim.sh $(FLOW_BUILD)/6_final.v $(OWN_OUT)/scan_shift > $(OWN_OUT)/scan_shift.txt 2>&1 || status=1; \
	{ scripts/pulse_sdf.sh $(FLOW_BUILD)/db/6_final.odb $(SIGNOFF_OUT)/parasitics $(OWN_OUT)/sdf && \
	  scripts/pulse_test.sh $(FLOW_BUILD)/6_final.v $(OWN_OUT)/sdf $(OWN_OUT)/pulse_test; } > $(OWN_OUT)/pulse_test.txt 2>&1 || status=1; \
	tail -n 1 $(OWN_OUT)/*.txt; \
	exit $$status

# hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF, the
# constraints of all three modes and the pulse test's result
HANDOFF = build/handoff
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for corner in $(CORNERS); do \
	  test -f $(SIGNOFF_OUT)/parasitics/$$corner.spef || exit 1; \
	  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) VIEW_CORNER=$$corner \
	    HANDOFF_DIR=$(CURDIR)/$(HANDOFF) SPEF_DIR=$(CURDIR)/$(SIGNOFF_OUT)/parasitics \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(HANDOFF)/views_$$corner.log flow/views.tcl || exit 1; \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/lavalier_hcl_$$corner.spef; \
	done
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF)/lavalier_hcl.gds
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF)/lavalier_hcl.v
	cp constraints/lavalier_hcl.sdc constraints/lavalier_hcl_scan.sdc $(HANDOFF)/
	cp $(OWN_OUT)/pulse_test/pulse_test.txt $(HANDOFF)/
