# ============================================================================
# flow.mk  Make rules for the txdsp implementation flow
# ============================================================================

TXDSP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR      := $(TXDSP_ROOT)/flow
FLOW_BUILD    := $(TXDSP_ROOT)/build/flow
FLOW_PLATFORM := $(TXDSP_ROOT)/build/platform/asap7
FLOW_HOME     ?= /opt/orfs/flow

TAPS          ?= 6
FLOW_THREADS  := 8
FLOW_RUN      := $(FLOW_BUILD)/taps$(TAPS)
FLOW_STAMPS   := $(FLOW_RUN)/stamps
FLOW_LOGS     := $(FLOW_RUN)/logs
FLOW_REPORTS  := $(FLOW_BUILD)/reports/taps$(TAPS)
ORFS_RESULTS   = $(FLOW_BUILD)/results/asap7/txdsp/taps$(TAPS)

RUN_STAGE     := python3 $(FLOW_DIR)/run_stage.py
OPENROAD_RUN  := openroad -no_init -threads $(FLOW_THREADS) -exit

# Detailed routing and its ECO run alone at the end of a run, so they take
# twelve threads. The router needed 22 to 25 GB on eight in run r10.
ROUTE_THREADS := 12
OPENROAD_ROUTE := openroad -no_init -threads $(ROUTE_THREADS) -exit
SIGNOFF_CONFIG ?= $(TXDSP_ROOT)/signoff/txdsp.toml

# RTL from design.json, whose entries may be globs, else every file in rtl/
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TXDSP_ROOT)/design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(FLOW_RTL)),)
FLOW_RTL := $(sort $(wildcard $(TXDSP_ROOT)/rtl/*.sv))
endif
FLOW_RTL_PATHS = $(sort $(foreach file,$(FLOW_RTL),$(wildcard $(abspath $(if $(filter /%,$(file)),$(file),$(TXDSP_ROOT)/$(file))))))

FLOW_SDC      := $(TXDSP_ROOT)/constraints/func.sdc $(TXDSP_ROOT)/constraints/shift.sdc
FLOW_PINS     := $(FLOW_DIR)/pins/pcs_order.txt $(FLOW_DIR)/pins/dac_order.txt
FLOW_LAYER_RC := $(FLOW_DIR)/platform/layer_rc.tcl
FLOW_SHIFT    := $(FLOW_DIR)/scripts/shift_hold.tcl $(FLOW_DIR)/scripts/shift_liberty.tcl $(FLOW_DIR)/scripts/route_resources.tcl
FLOW_COMMON   := $(FLOW_DIR)/scripts/common.tcl $(FLOW_PLATFORM)/txdsp/platform.tcl $(FLOW_SDC) $(FLOW_LAYER_RC)

# Every stage reads all settings, but its digest covers only the settings of
# its own and earlier stages, so a later stage's change reruns no earlier one.
SETTINGS_FLOORPLAN := $(FLOW_DIR)/settings/floorplan.tcl
SETTINGS_PLACE     := $(SETTINGS_FLOORPLAN) $(FLOW_DIR)/settings/place.tcl
SETTINGS_CTS       := $(SETTINGS_PLACE) $(FLOW_DIR)/settings/cts.tcl
SETTINGS_CLOCKS    := $(SETTINGS_CTS) $(FLOW_DIR)/settings/clock_route.tcl
SETTINGS_ROUTE     := $(SETTINGS_CLOCKS) $(FLOW_DIR)/settings/route.tcl
SETTINGS_REPAIR    := $(SETTINGS_ROUTE) $(FLOW_DIR)/settings/repair.tcl
SETTINGS_ECO       := $(SETTINGS_REPAIR) $(FLOW_DIR)/settings/eco.tcl

export FLOW_PLATFORM_TCL = $(FLOW_PLATFORM)/txdsp/platform.tcl
export FLOW_SCRIPTS      = $(FLOW_DIR)/scripts
export FLOW_SETTINGS     = $(SETTINGS_ECO)
export FLOW_LAYER_RC
export FLOW_SDC_FUNC     = $(TXDSP_ROOT)/constraints/func.sdc
export FLOW_SDC_SHIFT    = $(TXDSP_ROOT)/constraints/shift.sdc
export FLOW_PIN_DIR      = $(FLOW_DIR)/pins

.PHONY: flow-platform synth floorplan place cts clock-route grt route eco gds flow-ci check-floorplan cell-count flow-reports flow-run-dir flow-force
flow-force:

flow-run-dir:
	@echo $(FLOW_RUN)

# ------------------------------------------------------------------ platform
flow-platform: $(FLOW_PLATFORM)/txdsp/platform.tcl

$(FLOW_PLATFORM)/txdsp/platform.tcl: flow-force
	@$(RUN_STAGE) platform --stamp $(FLOW_BUILD)/stamps/platform \
	    --in $(FLOW_DIR)/platform/setup_platform.py $(FLOW_HOME)/platforms/asap7/config.mk \
	    --out $@ --log $(FLOW_BUILD)/logs/platform.log -- \
	    python3 $(FLOW_DIR)/platform/setup_platform.py --kit $(FLOW_HOME)/platforms/asap7 --out $(FLOW_PLATFORM)

# ------------------------------------------------------------------ synthesis
# DONT_USE_CELLS goes on the command line, because the platform's config.mk
# assigns it after the design's. The SDC is not an input here, because the
# netlist depends only on ABC_CLOCK_PERIOD_IN_PS. ORFS runs as a separate
# make, so that its own rules and variables stay out of this one.
synth: $(FLOW_RUN)/1_synth.odb
	@env STAGE_IN=$(FLOW_RUN)/1_synth.odb TAPS=$(TAPS) $(OPENROAD_RUN) -log $(FLOW_LOGS)/count_cells.log \
	    $(FLOW_DIR)/scripts/count_cells.tcl | grep '^TAPS' | tee -a $(FLOW_BUILD)/cell_counts.txt

$(FLOW_RUN)/1_synth.odb: $(FLOW_PLATFORM)/txdsp/platform.tcl flow-force
	@test -n "$(strip $(FLOW_RTL_PATHS))" || { echo "synth: no RTL (design.json or rtl/*.sv)"; exit 1; }
	@$(RUN_STAGE) 1_synth --stamp $(FLOW_STAMPS)/1_synth \
	    --in $(FLOW_RTL_PATHS) $(FLOW_DIR)/config.mk $(FLOW_BUILD)/stamps/platform \
	    --out $@ --log $(FLOW_LOGS)/1_synth.log -- \
	    sh -c 'env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f $(FLOW_HOME)/Makefile \
	        DESIGN_CONFIG=$(FLOW_DIR)/config.mk TXDSP_ROOT=$(TXDSP_ROOT) TAPS=$(TAPS) \
	        RTL_FILES="$(FLOW_RTL_PATHS)" NUM_CORES=$(FLOW_THREADS) \
	        DONT_USE_CELLS="$$(tr "\n" " " < $(FLOW_PLATFORM)/txdsp/dont_use.txt)" \
	        clean_synth synth && mkdir -p $(FLOW_RUN) && cp $(ORFS_RESULTS)/1_synth.odb $@ \
	        && cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_RUN)/1_synth.v'

# Cell count for each TAPS setting, one synthesis each
TAPS_SWEEP ?= 6 8 10
cell-count:
	@for taps in $(TAPS_SWEEP); do $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk synth TAPS=$$taps || exit 1; done
	@cat $(FLOW_BUILD)/cell_counts.txt

# ------------------------------------------------------------------ own stages
# $(1) stage, $(2) previous database, $(3) script, $(4) further inputs
define flow_stage
$(FLOW_RUN)/$(1).odb: $(2) flow-force
	@$(RUN_STAGE) $(1) --stamp $(FLOW_STAMPS)/$(1) --in $(2) $(FLOW_DIR)/scripts/$(3) $(FLOW_COMMON) $(4) \
	    --out $$@ --log $(FLOW_LOGS)/$(1).log -- \
	    env STAGE_IN=$(2) STAGE_OUT=$$@ STAGE_REPORTS=$(FLOW_REPORTS) \
	    $(OPENROAD_RUN) $(FLOW_DIR)/scripts/$(3)
endef

# The same with the stage's clock report from a session of its own
define flow_stage_clocks
$(FLOW_RUN)/$(1).odb: $(2) flow-force
	@$(RUN_STAGE) $(1) --stamp $(FLOW_STAMPS)/$(1) --in $(2) $(FLOW_DIR)/scripts/$(3) $(FLOW_COMMON) $(4) \
	        $(FLOW_DIR)/scripts/clock_report_stage.tcl \
	    --out $$@ --log $(FLOW_LOGS)/$(1).log -- \
	    sh -c 'env STAGE_IN=$(2) STAGE_OUT=$$@ STAGE_REPORTS=$(FLOW_REPORTS) \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/$(3) \
	        && env STAGE_IN=$$@ STAGE_OUT=$$@ STAGE_REPORTS=$(FLOW_REPORTS) CLOCK_PARASITICS=global_routing \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/clock_report_stage.tcl'
endef

$(eval $(call flow_stage,2_1_floorplan,$(FLOW_RUN)/1_synth.odb,floorplan.tcl,$(FLOW_PINS) $(SETTINGS_FLOORPLAN)))
$(eval $(call flow_stage,2_2_scan,$(FLOW_RUN)/2_1_floorplan.odb,scan.tcl,$(SETTINGS_FLOORPLAN)))
$(eval $(call flow_stage,2_3_tapcell,$(FLOW_RUN)/2_2_scan.odb,tapcell.tcl,$(SETTINGS_FLOORPLAN)))
$(eval $(call flow_stage,2_4_pdn,$(FLOW_RUN)/2_3_tapcell.odb,pdn.tcl,$(SETTINGS_FLOORPLAN)))
$(eval $(call flow_stage,2_5_guides,$(FLOW_RUN)/2_4_pdn.odb,guides.tcl,$(FLOW_PINS) $(SETTINGS_FLOORPLAN)))
$(eval $(call flow_stage,3_1_global_place,$(FLOW_RUN)/2_5_guides.odb,global_place.tcl,$(SETTINGS_PLACE)))

# Stitching also writes the chain list and each chain's inversion parity.
$(FLOW_RUN)/3_2_scan_stitch.odb: $(FLOW_RUN)/3_1_global_place.odb flow-force
	@$(RUN_STAGE) 3_2_scan_stitch --stamp $(FLOW_STAMPS)/3_2_scan_stitch \
	    --in $< $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_COMMON) $(SETTINGS_PLACE) \
	    --out $@ $(FLOW_RUN)/scan_chains.txt $(FLOW_RUN)/scan_parity.txt --log $(FLOW_LOGS)/3_2_scan_stitch.log -- \
	    env STAGE_IN=$< STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) \
	    $(OPENROAD_RUN) $(FLOW_DIR)/scripts/scan_stitch.tcl

$(eval $(call flow_stage,3_3_resize,$(FLOW_RUN)/3_2_scan_stitch.odb,resize.tcl,$(SETTINGS_PLACE)))
$(eval $(call flow_stage,3_4_detail_place,$(FLOW_RUN)/3_3_resize.odb,detail_place.tcl,$(SETTINGS_PLACE)))

# Placement's last repairs time the registers on trial trees. A trial tree
# is built on a copy of the placement by the tree stage's first three
# steps, its offsets are read, and the placement is repaired with them as
# ideal latencies. A second trial tree is built on a copy of that repaired
# placement, setup is repaired on it by sizing alone, and the new sizes go
# to the placement. The copies are dropped (kept under trial_tree/ and
# trial_tree/sized/ for inspection, reports there too).
TRIAL_TREE := $(FLOW_RUN)/trial_tree
$(FLOW_RUN)/3_5_tree_offsets.odb: $(FLOW_RUN)/3_4_detail_place.odb flow-force
	@$(RUN_STAGE) 3_5_tree_offsets --stamp $(FLOW_STAMPS)/3_5_tree_offsets \
	    --in $< $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/cts_leaf_balance.tcl $(FLOW_DIR)/scripts/cts_balance.tcl \
	        $(FLOW_DIR)/scripts/tree_offsets.tcl $(FLOW_DIR)/scripts/place_offsets.tcl \
	        $(FLOW_DIR)/scripts/tree_sizes.tcl $(FLOW_DIR)/scripts/apply_sizes.tcl $(FLOW_COMMON) \
	        $(FLOW_DIR)/scripts/clock_balance.tcl $(FLOW_DIR)/scripts/scan_reorder.tcl $(FLOW_DIR)/scripts/route_resources.tcl \
	        $(FLOW_RUN)/scan_chains.txt $(FLOW_RUN)/scan_parity.txt $(SETTINGS_CTS) $(FLOW_DIR)/settings/route.tcl \
	    --out $@ $(FLOW_RUN)/tree_offsets.txt $(FLOW_RUN)/tree_sizes.txt --log $(FLOW_LOGS)/3_5_tree_offsets.log -- \
	    sh -c 'rm -rf $(TRIAL_TREE) && mkdir -p $(TRIAL_TREE)/sized \
	        && env STAGE_IN=$< STAGE_TREE=$(TRIAL_TREE)/tree.odb STAGE_OUT=$(TRIAL_TREE)/cts.odb \
	            STAGE_REPORTS=$(TRIAL_TREE)/reports $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts.tcl \
	        && env STAGE_IN=$(TRIAL_TREE)/tree.odb STAGE_OUT=$(TRIAL_TREE)/leaves.odb \
	            STAGE_REPORTS=$(TRIAL_TREE)/reports $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts_leaf_balance.tcl \
	        && env STAGE_IN=$(TRIAL_TREE)/leaves.odb STAGE_OUT=$(TRIAL_TREE)/balanced.odb \
	            STAGE_REPORTS=$(TRIAL_TREE)/reports $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts_balance.tcl \
	        && env STAGE_IN=$(TRIAL_TREE)/balanced.odb OFFSETS=$(FLOW_RUN)/tree_offsets.txt \
	            STAGE_REPORTS=$(TRIAL_TREE)/reports $(OPENROAD_RUN) $(FLOW_DIR)/scripts/tree_offsets.tcl \
	        && env STAGE_IN=$< STAGE_OUT=$@ OFFSETS=$(FLOW_RUN)/tree_offsets.txt STAGE_REPORTS=$(FLOW_REPORTS) \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/place_offsets.tcl \
	        && env STAGE_IN=$@ STAGE_TREE=$(TRIAL_TREE)/sized/tree.odb STAGE_OUT=$(TRIAL_TREE)/sized/cts.odb \
	            STAGE_REPORTS=$(TRIAL_TREE)/sized/reports $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts.tcl \
	        && env STAGE_IN=$(TRIAL_TREE)/sized/tree.odb STAGE_OUT=$(TRIAL_TREE)/sized/leaves.odb \
	            STAGE_REPORTS=$(TRIAL_TREE)/sized/reports $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts_leaf_balance.tcl \
	        && env STAGE_IN=$(TRIAL_TREE)/sized/leaves.odb STAGE_OUT=$(TRIAL_TREE)/sized/balanced.odb \
	            STAGE_REPORTS=$(TRIAL_TREE)/sized/reports $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts_balance.tcl \
	        && env STAGE_IN=$(TRIAL_TREE)/sized/balanced.odb PLACEMENT=$@ SIZES=$(FLOW_RUN)/tree_sizes.txt \
	            STAGE_REPORTS=$(FLOW_REPORTS) $(OPENROAD_RUN) $(FLOW_DIR)/scripts/tree_sizes.tcl \
	        && env STAGE_IN=$@ STAGE_OUT=$@ SIZES=$(FLOW_RUN)/tree_sizes.txt STAGE_REPORTS=$(FLOW_REPORTS) \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/apply_sizes.tcl'

# The tree, its leaf balance, its branch balance and its repair run in
# sessions of their own, so that the later three read the SDC with the tree
# already in the database. The scan chain lists ordered by leaf are outputs
# too: the scan-shift check reads them beside the routed database.
$(FLOW_RUN)/4_1_cts.odb: $(FLOW_RUN)/3_5_tree_offsets.odb flow-force
	@$(RUN_STAGE) 4_1_cts --stamp $(FLOW_STAMPS)/4_1_cts \
	    --in $< $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/cts_leaf_balance.tcl $(FLOW_DIR)/scripts/cts_balance.tcl \
	        $(FLOW_DIR)/scripts/cts_repair.tcl $(FLOW_COMMON) $(FLOW_SHIFT) \
	        $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/clock_balance.tcl \
	        $(FLOW_DIR)/scripts/scan_reorder.tcl $(FLOW_DIR)/scripts/hold_classes.tcl \
	        $(FLOW_DIR)/scripts/route_resources.tcl \
	        $(FLOW_DIR)/scripts/clock_report_stage.tcl $(SETTINGS_CTS) $(FLOW_DIR)/settings/route.tcl \
	    --out $@ $(FLOW_RUN)/cts_chains/scan_chains.txt $(FLOW_RUN)/cts_chains/scan_parity.txt \
	    --log $(FLOW_LOGS)/4_1_cts.log -- \
	    sh -c 'env STAGE_IN=$< STAGE_TREE=$(FLOW_RUN)/4_1_cts_tree.odb STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts.tcl \
	        && env STAGE_IN=$(FLOW_RUN)/4_1_cts_tree.odb STAGE_OUT=$(FLOW_RUN)/4_1_cts_leaves.odb \
	            STAGE_REPORTS=$(FLOW_REPORTS) $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts_leaf_balance.tcl \
	        && env STAGE_IN=$(FLOW_RUN)/4_1_cts_leaves.odb STAGE_OUT=$(FLOW_RUN)/4_1_cts_balanced.odb \
	            STAGE_REPORTS=$(FLOW_REPORTS) $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts_balance.tcl \
	        && env STAGE_IN=$(FLOW_RUN)/4_1_cts_balanced.odb STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/cts_repair.tcl \
	        && env STAGE_IN=$@ STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) CLOCK_PARASITICS=placement \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/shift_hold.tcl \
	        && env STAGE_IN=$@ STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) CLOCK_PARASITICS=placement \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/clock_report_stage.tcl'

# The clock nets alone, routed globally and in detail before any signal net
# (flow/scripts/clock_route.tcl), then balanced in rounds, each on an
# extraction of the clock wires in a session of its own; the last
# extraction goes on to the global-route stage.
CLOCK_ROUTE_ROUNDS := $(shell sed -n 's/^set clock_route_rounds *//p' $(FLOW_DIR)/settings/clock_route.tcl)
CLOCK_SPEF := $(FLOW_RUN)/4_2_clock_route.spef
$(FLOW_RUN)/4_2_clock_route.odb: $(FLOW_RUN)/4_1_cts.odb flow-force
	@$(RUN_STAGE) 4_2_clock_route --stamp $(FLOW_STAMPS)/4_2_clock_route \
	    --in $< $(FLOW_DIR)/scripts/clock_route.tcl $(FLOW_DIR)/scripts/clock_balance.tcl \
	        $(FLOW_DIR)/scripts/route_resources.tcl $(FLOW_DIR)/platform/extract_routed.tcl \
	        $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/clock_report_stage.tcl \
	        $(FLOW_COMMON) $(SETTINGS_ROUTE) \
	    --out $@ $(CLOCK_SPEF) --log $(FLOW_LOGS)/4_2_clock_route.log -- \
	    sh -c 'set -e; \
	        env STAGE_IN=$< STAGE_OUT=$(FLOW_RUN)/4_2_clock_round0.odb STAGE_REPORTS=$(FLOW_REPORTS) PART=route \
	            $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/clock_route.tcl; \
	        for round in $$(seq 1 $(CLOCK_ROUTE_ROUNDS)); do \
	            last=$(FLOW_RUN)/4_2_clock_round$$((round - 1)); \
	            env EXTRACT_ODB=$$last.odb EXTRACT_DEF=$$last.def EXTRACT_SPEF=$$last.spef \
	                $(OPENROAD_RUN) $(FLOW_DIR)/platform/extract_routed.tcl; \
	            env STAGE_IN=$$last.odb STAGE_OUT=$(FLOW_RUN)/4_2_clock_round$$round.odb STAGE_REPORTS=$(FLOW_REPORTS) \
	                CLOCK_SPEF=$$last.spef PART=balance ROUND=$$round \
	                $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/clock_route.tcl; \
	        done; \
	        cp $(FLOW_RUN)/4_2_clock_round$(CLOCK_ROUTE_ROUNDS).odb $@; \
	        env EXTRACT_ODB=$@ EXTRACT_DEF=$(FLOW_RUN)/4_2_clock_route.def EXTRACT_SPEF=$(CLOCK_SPEF) \
	            $(OPENROAD_RUN) $(FLOW_DIR)/platform/extract_routed.tcl; \
	        env STAGE_IN=$@ STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) CLOCK_PARASITICS=$(CLOCK_SPEF) \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/clock_report_stage.tcl'

# The global route, then its estimate and repair in a session of their own
# (flow/scripts/global_route.tcl). The sessions that legalize run through
# flow/scripts/clock_wires.tcl, which keeps the cells under clock wires.
CLOCK_WIRES := $(OPENROAD_RUN) $(FLOW_DIR)/scripts/clock_wires.tcl
$(FLOW_RUN)/5_1_global_route.odb: $(FLOW_RUN)/4_2_clock_route.odb flow-force
	@$(RUN_STAGE) 5_1_global_route --stamp $(FLOW_STAMPS)/5_1_global_route \
	    --in $< $(FLOW_DIR)/scripts/global_route.tcl $(FLOW_DIR)/scripts/clock_wires.tcl $(FLOW_COMMON) \
	        $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/route_resources.tcl $(SETTINGS_ROUTE) \
	        $(FLOW_DIR)/scripts/clock_report_stage.tcl \
	    --out $@ --log $(FLOW_LOGS)/5_1_global_route.log -- \
	    sh -c 'env STAGE_IN=$< STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) PART=route \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/global_route.tcl \
	        && env STAGE_IN=$@ STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) PART=repair \
	            STAGE_SCRIPT=$(FLOW_DIR)/scripts/global_route.tcl $(CLOCK_WIRES) \
	        && env STAGE_IN=$@ STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) CLOCK_PARASITICS=global_routing \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/clock_report_stage.tcl'

# The repair rounds, hold repair in shift mode, and the clock report
$(FLOW_RUN)/5_1_repair.odb: $(FLOW_RUN)/5_1_global_route.odb flow-force
	@$(RUN_STAGE) 5_1_repair --stamp $(FLOW_STAMPS)/5_1_repair \
	    --in $< $(FLOW_DIR)/scripts/route_repair.tcl $(FLOW_DIR)/scripts/clock_wires.tcl $(FLOW_SHIFT) \
	        $(FLOW_DIR)/scripts/clock_report_stage.tcl $(FLOW_DIR)/scripts/route_endpoints.tcl \
	        $(FLOW_DIR)/scripts/merge_clock_spef.py $(CLOCK_SPEF) \
	        $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/hold_classes.tcl $(FLOW_COMMON) $(SETTINGS_REPAIR) \
	    --out $@ --log $(FLOW_LOGS)/5_1_repair.log -- \
	    sh -c 'env STAGE_IN=$< STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) \
	            STAGE_SCRIPT=$(FLOW_DIR)/scripts/route_repair.tcl $(CLOCK_WIRES) \
	        && env STAGE_IN=$@ STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) CLOCK_PARASITICS=global_routing \
	            STAGE_SCRIPT=$(FLOW_DIR)/scripts/shift_hold.tcl $(CLOCK_WIRES) \
	        && env STAGE_IN=$@ STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) PART=estimate \
	            ESTIMATE_SPEF=$(FLOW_RUN)/5_1_repair_estimate.spef \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/route_endpoints.tcl \
	        && python3 $(FLOW_DIR)/scripts/merge_clock_spef.py $(FLOW_RUN)/5_1_repair_estimate.spef \
	            $(CLOCK_SPEF) $(FLOW_RUN)/5_1_repair.spef \
	        && env STAGE_IN=$@ STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) PART=time \
	            SPEF=$(FLOW_RUN)/5_1_repair.spef \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/route_endpoints.tcl \
	        && env STAGE_IN=$@ STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) CLOCK_PARASITICS=global_routing \
	            $(OPENROAD_RUN) $(FLOW_DIR)/scripts/clock_report_stage.tcl'

$(FLOW_RUN)/5_2_route.odb: $(FLOW_RUN)/5_1_repair.odb flow-force
	@$(RUN_STAGE) 5_2_route --stamp $(FLOW_STAMPS)/5_2_route --in $< $(FLOW_DIR)/scripts/detail_route.tcl \
	        $(FLOW_COMMON) $(SETTINGS_REPAIR) \
	    --out $@ --log $(FLOW_LOGS)/5_2_route.log -- \
	    env STAGE_IN=$< STAGE_OUT=$@ STAGE_REPORTS=$(FLOW_REPORTS) \
	    $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/detail_route.tcl

# Each ECO round reads an extraction of the database before it, made in a
# session of its own because extraction drops the router's patches. The
# second round repairs and routes again only where it finds a miss, and then
# repairs hold in shift mode on the extraction of its result.
# $(1) stage, $(2) database in (without .odb), $(3) round, $(4) "shift" or empty
define eco_stage
$(FLOW_RUN)/$(1).odb: $(FLOW_RUN)/$(2).odb flow-force
	@$(RUN_STAGE) $(1) --stamp $(FLOW_STAMPS)/$(1) \
	    --in $$< $(FLOW_DIR)/scripts/eco_stage.sh $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_route.tcl \
	        $(FLOW_DIR)/scripts/eco_edit.tcl $(FLOW_DIR)/scripts/eco_shift.tcl $(FLOW_DIR)/scripts/shift_liberty.tcl \
	        $(FLOW_DIR)/scripts/drt_pins.tcl $(FLOW_DIR)/scripts/clock_slew.tcl $(FLOW_DIR)/scripts/route_resources.tcl \
	        $(FLOW_DIR)/scripts/clock_balance.tcl $(FLOW_DIR)/scripts/clock_vt.tcl \
	        $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/hold_classes.tcl $(FLOW_DIR)/platform/extract_routed.tcl \
	        $(FLOW_COMMON) $(SETTINGS_ECO) \
	    --out $$@ --log $(FLOW_LOGS)/$(1).log -- \
	    env STAGE_REPORTS=$(FLOW_REPORTS) OPENROAD_ROUTE='$(OPENROAD_ROUTE)' \
	        sh $(FLOW_DIR)/scripts/eco_stage.sh $$< $$@ $(3) $(4)
endef

$(eval $(call eco_stage,5_3_eco,5_2_route,1))
$(eval $(call eco_stage,5_4_eco,5_3_eco,2,shift))

$(eval $(call flow_stage,6_final,$(FLOW_RUN)/5_4_eco.odb,final.tcl,$(SETTINGS_REPAIR)))

# ------------------------------------------------------------------ stream out
# KLayout reads the DEF with the platform's technology file, whose LEF paths
# are rewritten for this run. The fakeram views have no layout, so only
# they may stay empty.
FLOW_KLAYOUT_LYT := $(FLOW_RUN)/klayout.lyt
FLOW_CELL_GDS     = $(wildcard $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)

$(FLOW_RUN)/6_final.gds: $(FLOW_RUN)/6_final.odb flow-force
	@$(RUN_STAGE) 6_gds --stamp $(FLOW_STAMPS)/6_gds --in $< $(FLOW_RUN)/6_final.def $(FLOW_CELL_GDS) \
	    --out $@ --log $(FLOW_LOGS)/6_gds.log -- \
	    sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	        --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $(FLOW_KLAYOUT_LYT) \
	        --lef-files $$(sed -n "s/^set tech_lef *//p" $(FLOW_PLATFORM)/txdsp/platform.tcl) \
	            $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef) \
	            $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef \
	        --reference-dir $(FLOW_RUN) \
	    && env GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=txdsp -rd in_def=$(FLOW_RUN)/6_final.def \
	        -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	        -rd tech_file=$(FLOW_KLAYOUT_LYT) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'

floorplan: $(FLOW_RUN)/2_5_guides.odb

place: $(FLOW_RUN)/3_5_tree_offsets.odb flow-reports

cts: $(FLOW_RUN)/4_1_cts.odb
clock-route: $(FLOW_RUN)/4_2_clock_route.odb

grt: $(FLOW_RUN)/5_1_repair.odb

route: $(FLOW_RUN)/5_2_route.odb

eco: $(FLOW_RUN)/5_4_eco.odb

gds: $(FLOW_RUN)/6_final.gds

flow-reports: $(FLOW_RUN)/3_5_tree_offsets.odb
	@$(RUN_STAGE) reports --stamp $(FLOW_STAMPS)/reports --in $< $(FLOW_DIR)/scripts/report_place.tcl $(FLOW_COMMON) \
	    --out $(FLOW_REPORTS)/place_timing.txt --log $(FLOW_LOGS)/reports.log -- \
	    env STAGE_IN=$< STAGE_REPORTS=$(FLOW_REPORTS) $(OPENROAD_RUN) $(FLOW_DIR)/scripts/report_place.tcl

# ------------------------------------------------------------------ checks
# The floorplan check reads the stitched global placement unless told otherwise.
FLOORPLAN_ODB ?= $(wildcard $(FLOW_RUN)/3_2_scan_stitch.odb)

check-floorplan:
	@test -n "$(FLOORPLAN_ODB)" || { echo "check-floorplan: no placed database under $(FLOW_RUN)"; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	@env STAGE_IN=$(FLOORPLAN_ODB) $(OPENROAD_RUN) -log $(FLOW_LOGS)/check_floorplan.log $(FLOW_DIR)/check_floorplan.tcl \
	    > /dev/null 2>&1; status=$$?; grep -E '^(floorplan |\[ERROR|Error)' $(FLOW_LOGS)/check_floorplan.log; \
	    test $$status -eq 0

flow-ci: $(FLOW_RUN)/3_2_scan_stitch.odb
	@for mode in func shift; do \
	    env STAGE_IN=$< STAGE_REPORTS=$(FLOW_REPORTS) CHECK_MODE=$$mode $(OPENROAD_RUN) -log $(FLOW_LOGS)/ci_$$mode.log \
	        $(FLOW_DIR)/scripts/ci_checks.tcl > /dev/null 2>&1; status=$$?; \
	    grep -E '^(check |\[ERROR|Error)' $(FLOW_LOGS)/ci_$$mode.log; \
	    warnings=$$(sed -n "/^ci: sdc $$mode begin/,/^ci: sdc $$mode end/p" $(FLOW_LOGS)/ci_$$mode.log | grep -ciE 'warning'); \
	    if [ "$$warnings" -ne 0 ]; then \
	        echo "check sdc $$mode: FAIL ($$warnings warnings while reading, see $(FLOW_LOGS)/ci_$$mode.log)"; exit 1; \
	    else echo "check sdc $$mode: PASS (read without warnings)"; fi; \
	    test $$status -eq 0 || exit 1; \
	done
	@env STAGE_IN=$< $(OPENROAD_RUN) -log $(FLOW_LOGS)/check_floorplan.log $(FLOW_DIR)/check_floorplan.tcl \
	    > /dev/null 2>&1; status=$$?; grep -E '^(floorplan |\[ERROR|Error)' $(FLOW_LOGS)/check_floorplan.log; \
	    test $$status -eq 0
	@test -f $(SIGNOFF_CONFIG) || { echo "flow-ci: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	cd $(TXDSP_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $< --out $(TXDSP_ROOT)/build/signoff-early
