SHELL := /bin/bash
CONFIG := signoff/lavalier_hcl.toml
SIGNOFF_JOBS ?= 12

include mk/model.mk
include mk/flow.mk

.PHONY: bench mutants early reset-check unit ci signoff own-checks handoff check-views integration-figures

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

# hand-off views, from the final database and the sign-off's parasitics
HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
PARASITICS = $(SIGNOFF_OUT)/parasitics
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES = func shift capture
VIEW_ENV = FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
  HANDOFF_DIR=$(abspath $(HANDOFF)) VIEW_WORK=$(abspath $(HANDOFF_WORK))

# one openroad run for each mode and corner
handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_WORK)
	for corner in $(CORNERS); do \
	  test -s $(PARASITICS)/$$corner.spef || { echo "handoff: no $(PARASITICS)/$$corner.spef"; exit 1; }; \
	done
	for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    log=$(HANDOFF_WORK)/views_$${mode}_$$corner.log; \
	    $(VIEW_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SPEF=$(abspath $(PARASITICS))/$$corner.spef \
	      openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/views.tcl > $$log 2>&1 \
	      || { tail -n 5 $$log; exit 1; }; \
	  done; \
	  $(VIEW_ENV) VIEW_MODE=$$mode openroad -no_init -no_splash -exit $(CURDIR)/flow/view_sdc.tcl \
	    > $(HANDOFF_WORK)/view_sdc_$$mode.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/view_sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(CORNERS); do \
	  cp $(PARASITICS)/$$corner.spef $(HANDOFF)/lavalier_hcl_$$corner.spef || exit 1; \
	done
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF)/lavalier_hcl.gds
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF)/lavalier_hcl.v
	FLOW_BUILD=$(FLOW_BUILD) scripts/pulse_sdf.sh $(FLOW_BUILD)/db/6_final.odb $(PARASITICS) $(HANDOFF_WORK)/sdf
	scripts/pulse_test.sh $(HANDOFF)/lavalier_hcl.v $(HANDOFF_WORK)/sdf $(HANDOFF_WORK)/pulse_test
	cp $(HANDOFF_WORK)/pulse_test/pulse_test.txt $(HANDOFF)/lavalier_hcl_pulse_test.txt
	$(MAKE) check-views

check-views:
	scripts/check_views.sh $(HANDOFF) $(SIGNOFF_OUT) $(HANDOFF_WORK)/check

# the figures of doc/integration.rst, from the views, the sign-off and the
# own checks of one run
integration-figures:
	$(PYTHON_EXE) scripts/integration_figures.py $(HANDOFF) $(SIGNOFF_OUT) $(OWN_OUT)
