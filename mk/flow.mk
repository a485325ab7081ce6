FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_MODE ?= flow
FLOW_TIMING_DRIVEN ?= 0
FLOW_MAP_GUIDES ?= 1
FLOW_ECO_REPAIR ?= 1
FLOW_VERILOG ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))

SRAM_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# each stage is named by a hash of its inputs and of the stage before it
hash_of = $(firstword $(shell cat $(1) | sha256sum))
# The previous stage's stamp enters the hash without the build folder's
# path, so that a build folder reached by another path (a link, or
# FLOW_BUILD given) finds its stages done.
stamp_of = $(FLOW_BUILD)/stamps/$(1)-$(shell printf '%s' '$(subst $(FLOW_BUILD)/,,$(2))' | sha256sum | cut -c1-16)

# the stamp names the sources by file name, so that a checkout elsewhere
# finds its stages done
synth_hash := $(call hash_of,$(FLOW_VERILOG) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/canonicalize.tcl) $(notdir $(FLOW_VERILOG))
synth_stamp := $(call stamp_of,synth,$(synth_hash))
floorplan_hash := $(call hash_of,$(addprefix $(FLOW_ROOT)/flow/,load.tcl rc.tcl floorplan.tcl) $(FLOW_ROOT)/constraints/lavalier_hcl.sdc $(FLOW_ROOT)/constraints/lavalier_hcl_scan.sdc) $(FLOW_MODE) $(synth_stamp)
floorplan_stamp := $(call stamp_of,floorplan,$(floorplan_hash))
pdn_stamp := $(call stamp_of,pdn,$(call hash_of,$(FLOW_ROOT)/flow/pdn.tcl) $(floorplan_stamp))
scan_stamp := $(call stamp_of,scan,$(call hash_of,$(FLOW_ROOT)/flow/scan.tcl) $(pdn_stamp))
global_place_stamp := $(call stamp_of,global_place,$(call hash_of,$(FLOW_ROOT)/flow/global_place.tcl) $(FLOW_TIMING_DRIVEN) $(FLOW_MAP_GUIDES) $(scan_stamp))
scan_stitch_stamp := $(call stamp_of,scan_stitch,$(call hash_of,$(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/unspan.tcl $(FLOW_ROOT)/flow/drive.tcl) $(global_place_stamp))
detail_place_stamp := $(call stamp_of,detail_place,$(call hash_of,$(FLOW_ROOT)/flow/detail_place.tcl $(FLOW_ROOT)/flow/unspan.tcl) $(scan_stitch_stamp))
cts_tree_stamp := $(call stamp_of,cts_tree,$(call hash_of,$(FLOW_ROOT)/flow/cts.tcl) $(detail_place_stamp))
test_balance_stamp := $(call stamp_of,test_balance,$(call hash_of,$(FLOW_ROOT)/flow/test_balance.tcl) $(cts_tree_stamp))
cts_stamp := $(call stamp_of,cts,$(call hash_of,$(FLOW_ROOT)/flow/cts_repair.tcl) $(test_balance_stamp))
hold_shift_stamp := $(call stamp_of,hold_shift,$(call hash_of,$(FLOW_ROOT)/flow/hold_mode.tcl) $(cts_stamp))
hold_capture_stamp := $(call stamp_of,hold_capture,$(call hash_of,$(FLOW_ROOT)/flow/hold_mode.tcl) $(hold_shift_stamp))
global_route_stamp := $(call stamp_of,global_route,$(call hash_of,$(FLOW_ROOT)/flow/global_route.tcl) $(hold_capture_stamp))
detail_route_stamp := $(call stamp_of,detail_route,$(call hash_of,$(FLOW_ROOT)/flow/detail_route.tcl $(FLOW_ROOT)/flow/chain_end.tcl) $(global_route_stamp))
antenna_stamp := $(call stamp_of,antenna,$(call hash_of,$(FLOW_ROOT)/flow/antenna.tcl) $(detail_route_stamp))
extract_stamp := $(call stamp_of,extract,$(call hash_of,$(FLOW_ROOT)/flow/extract.tcl $(FLOW_ROOT)/flow/parasitics.tcl) $(antenna_stamp))
eco_hash := $(call hash_of,$(addprefix $(FLOW_ROOT)/flow/,eco_repair.tcl eco_common.tcl parasitics.tcl)) $(FLOW_ECO_REPAIR)
eco_flow_stamp := $(call stamp_of,eco_flow,$(eco_hash) $(extract_stamp))
eco_shift_stamp := $(call stamp_of,eco_shift,$(eco_hash) $(eco_flow_stamp))
eco_capture_stamp := $(call stamp_of,eco_capture,$(eco_hash) $(eco_shift_stamp))
eco_stamp := $(call stamp_of,eco,$(call hash_of,$(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_common.tcl parasitics.tcl)) $(eco_capture_stamp))
final_stamp := $(call stamp_of,final,$(call hash_of,$(FLOW_ROOT)/flow/final.tcl) $(eco_stamp))

FLOW_ENV = FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) HCL_MODE=$(FLOW_MODE) \
  FLOW_TIMING_DRIVEN=$(FLOW_TIMING_DRIVEN) FLOW_MAP_GUIDES=$(FLOW_MAP_GUIDES) FLOW_ECO_REPAIR=$(FLOW_ECO_REPAIR)

# run one openroad stage: name, script, and optionally the mode of its
# constraints
define run_stage
	rm -f $(FLOW_BUILD)/stamps/$(1)-*
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/db $(FLOW_BUILD)/stamps
	$(FLOW_ENV) $(if $(3),HCL_MODE=$(3)) /usr/bin/time -v -o $(FLOW_BUILD)/logs/$(1).time \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/logs/$(1).log $(FLOW_ROOT)/flow/$(2)
	touch $@
endef

.PHONY: synth floorplan place cts global-route route final flow-ci check-floorplan

synth: $(synth_stamp)
floorplan: $(scan_stamp)
place: $(detail_place_stamp)
	$(FLOW_ENV) $(FLOW_ROOT)/scripts/check_floorplan.sh $(FLOW_BUILD)/db/3_3_detail_place.odb legal
cts: $(hold_capture_stamp)
global-route: $(global_route_stamp)
route: $(detail_route_stamp)
final: $(final_stamp)
flow-ci: check-floorplan
check-floorplan: $(global_place_stamp)
	$(FLOW_ENV) $(FLOW_ROOT)/scripts/check_floorplan.sh $(FLOW_BUILD)/db/3_1_global_place.odb

# the sram views lose their 0.04 ns pin slew limit, which no cell meets
$(synth_stamp):
	rm -f $(FLOW_BUILD)/stamps/synth-*
	rm -rf $(FLOW_BUILD)/synth
	mkdir -p $(FLOW_BUILD)/macros $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/stamps
	for name in $(SRAM_NAMES); do \
	  sed '/max_transition *: *0.04 *;/d' $(SRAM_LIB_DIR)/$${name}_TT_1p8V_25C.lib \
	    > $(FLOW_BUILD)/macros/$${name}_TT_1p8V_25C.lib || exit 1; \
	  sed 's/^\( *library *(.*\)_lib)/\1_ff_lib)/' $(FLOW_BUILD)/macros/$${name}_TT_1p8V_25C.lib \
	    > $(FLOW_BUILD)/macros/$${name}_TT_1p8V_25C_ff.lib || exit 1; \
	done
	cd $(FLOW_BUILD)/synth && /usr/bin/time -v -o $(FLOW_BUILD)/logs/1_synth.time \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/synth MACRO_DIR=$(FLOW_BUILD)/macros NUM_CORES=$(FLOW_THREADS) \
	  HCL_VERILOG_FILES="$(FLOW_VERILOG)" \
	  LIB_FILES="$(SLOW_LIB) $(foreach name,$(SRAM_NAMES),$(FLOW_BUILD)/macros/$(name)_TT_1p8V_25C.lib)" \
	  $(FLOW_BUILD)/synth/results/sky130hd/lavalier_hcl/base/1_2_yosys.v
	cp $(FLOW_BUILD)/synth/results/sky130hd/lavalier_hcl/base/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_BUILD)/synth/reports/sky130hd/lavalier_hcl/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	touch $@

$(floorplan_stamp): $(synth_stamp)
	$(call run_stage,floorplan,floorplan.tcl)

$(pdn_stamp): $(floorplan_stamp)
	$(call run_stage,pdn,pdn.tcl)

$(scan_stamp): $(pdn_stamp)
	$(call run_stage,scan,scan.tcl)

$(global_place_stamp): $(scan_stamp)
	$(call run_stage,global_place,global_place.tcl)

$(scan_stitch_stamp): $(global_place_stamp)
	$(call run_stage,scan_stitch,scan_stitch.tcl)

$(detail_place_stamp): $(scan_stitch_stamp)
	$(call run_stage,detail_place,detail_place.tcl)

$(cts_tree_stamp): $(detail_place_stamp)
	$(call run_stage,cts_tree,cts.tcl)

# the delays that balance the trees in test mode are set with the shift
# mode's constraints
$(test_balance_stamp): $(cts_tree_stamp)
	$(call run_stage,test_balance,test_balance.tcl,shift)

$(cts_stamp): $(test_balance_stamp)
	$(call run_stage,cts,cts_repair.tcl)

# hold repaired under each test mode's constraints in turn
$(hold_shift_stamp): $(cts_stamp)
	$(call run_stage,hold_shift,hold_mode.tcl,shift)

$(hold_capture_stamp): $(hold_shift_stamp)
	$(call run_stage,hold_capture,hold_mode.tcl,capture)

$(global_route_stamp): $(hold_capture_stamp)
	$(call run_stage,global_route,global_route.tcl)

$(detail_route_stamp): $(global_route_stamp)
	$(call run_stage,detail_route,detail_route.tcl)

$(antenna_stamp): $(detail_route_stamp)
	$(call run_stage,antenna,antenna.tcl)

# extraction saves no database: it rewrites the stored wires
$(extract_stamp): $(antenna_stamp)
	$(call run_stage,extract,extract.tcl)

# ECO repair on the routed design, one mode a session, then the routing of
# the changed nets
$(eco_flow_stamp): $(extract_stamp)
	$(call run_stage,eco_flow,eco_repair.tcl,flow)

$(eco_shift_stamp): $(eco_flow_stamp)
	$(call run_stage,eco_shift,eco_repair.tcl,shift)

$(eco_capture_stamp): $(eco_shift_stamp)
	$(call run_stage,eco_capture,eco_repair.tcl,capture)

$(eco_stamp): $(eco_capture_stamp)
	$(call run_stage,eco,eco.tcl)

# The layout is streamed from the final DEF with the kit's cell and sram
# layouts. The tech file is made beside the DEF, because KLayout finds the
# LEFs that it names relative to the DEF's folder.
$(final_stamp): $(eco_stamp)
	$(call run_stage,final,final.tcl)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(FLOW_BUILD)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(name).lef) \
	  --reference-dir $(FLOW_BUILD)
	cd $(FLOW_BUILD) && klayout -zz -rd design_name=lavalier_hcl -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)" \
	  -rd seal_file="" -rd out_file=$(FLOW_BUILD)/6_final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/stream.log 2>&1 || { tail $(FLOW_BUILD)/logs/stream.log; exit 1; }
	grep -i "error" $(FLOW_BUILD)/logs/stream.log && exit 1 || true
	touch $@
