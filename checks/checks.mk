# ============================================================================
# checks.mk  Project checks that the signoff command does not cover
# ============================================================================

LAYOUT_ODB ?= build/flow/taps$(or $(TAPS),6)/3_3_detail_place.odb

.PHONY: xcheck slvt-utilization checks-bad-inputs

xcheck:
	bash checks/xcheck.sh

slvt-utilization:
	bash checks/slvt_utilization.sh $(LAYOUT_ODB)

checks-bad-inputs:
	bash checks/bad_inputs.sh $(LAYOUT_ODB)

# The scan flush reads the last stage from scan stitching on that exists.
SCAN_STAGES := 3_2_scan_stitch 3_3_resize 3_4_detail_place 3_5_tree_offsets 4_1_cts 5_1_global_route
SCAN_ODB    ?= $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),build/flow/taps$(or $(TAPS),6)/$(stage).odb)))

.PHONY: scan-shift scan-shift-bad

# The tree stage orders the chains again, beside its database.
SCAN_CHAIN_DIR ?= $(if $(filter 4_% 5_% 6_%,$(notdir $(SCAN_ODB))),$(dir $(SCAN_ODB))cts_chains)

scan-shift:
	bash checks/scan_shift.sh $(SCAN_ODB) $(SCAN_CHAIN_DIR)

scan-shift-bad:
	bash checks/scan_shift_bad.sh $(SCAN_ODB)

# ----------------------------------------------------------------------------
# Correlation of pre-route estimates with the sign-off extraction
# ----------------------------------------------------------------------------

FINAL_RUN     ?= build/flow/taps$(or $(TAPS),6)
FINAL_REPORTS ?= build/flow/reports/taps$(or $(TAPS),6)
SIGNOFF_OUT   ?= build/signoff/full
SIGNOFF_SPEF  ?= $(SIGNOFF_OUT)/parasitics/SS.spef
TECH_LEF      := build/platform/asap7/lef/asap7_tech_1x_201209.lef
CHECK_ENV     := FLOW_PLATFORM_TCL=$(abspath build/platform/asap7/txdsp/platform.tcl) \
                 FLOW_SDC_FUNC=$(abspath constraints/func.sdc)

.PHONY: layer-rc slack-correlation margin-table

layer-rc:
	python3 checks/layer_rc.py --def $(FINAL_RUN)/6_final.def --spef "$(SIGNOFF_SPEF)" \
	    --lef $(TECH_LEF) --rc build/platform/asap7/setRC.tcl flow/platform/layer_rc.tcl

slack-correlation:
	mkdir -p build/checks
	env $(CHECK_ENV) CORRELATION_ODB=$(FINAL_RUN)/6_final.odb CORRELATION_SPEF="$(SIGNOFF_SPEF)" \
	    CORRELATION_ENDPOINTS=$(FINAL_REPORTS)/5_1_repair_endpoints.txt \
	    CORRELATION_OUT=build/checks/slack_correlation.txt \
	    openroad -no_init -threads 4 -exit checks/slack_correlation.tcl 2>&1 | tee build/checks/slack_correlation.log; \
	    exit $${PIPESTATUS[0]}

margin-table:
	python3 checks/margin_table.py --reports $(FINAL_REPORTS) --settings flow/settings \
	    --extracted build/checks/slack_correlation.log --signoff $(SIGNOFF_OUT) --top-hold 6 \
	    --out build/checks/margin_table.txt

# Each correlation check against inputs with a known fault
.PHONY: correlation-bad-inputs
correlation-bad-inputs:
	env FINAL_RUN=$(FINAL_RUN) FINAL_REPORTS=$(FINAL_REPORTS) SIGNOFF_SPEF="$(SIGNOFF_SPEF)" \
	    bash checks/correlation_bad_inputs.sh

# ----------------------------------------------------------------------------
# Clock skew and leaf spans against their budgets
# ----------------------------------------------------------------------------

# The budgets have no defaults. The target fails until the skew budgets
# CLOCK_SKEW_BUDGET_TX and CLOCK_SKEW_BUDGET_LINK (ps) and the leaf diameter
# LEAF_DIAMETER (um) are all given.
CLOCK_REPORT ?= build/flow/reports/taps$(or $(TAPS),6)/6_final_clocks.txt

# The final clock report reads the routed database and sign-off's SS
# extraction.
.PHONY: final-clock-report
final-clock-report:
	@test -f "$(SIGNOFF_SPEF)" || { echo "final-clock-report: no sign-off extraction ($(SIGNOFF_SPEF))"; exit 1; }
	env STAGE_IN=$(FINAL_RUN)/6_final.odb STAGE_OUT=$(FINAL_RUN)/6_final.odb STAGE_REPORTS=$(FINAL_REPORTS) \
	    CLOCK_PARASITICS=$(SIGNOFF_SPEF) $(OPENROAD_RUN) -log $(FINAL_RUN)/logs/final_clock_report.log \
	    flow/scripts/clock_report_stage.tcl > /dev/null
	@echo "final-clock-report: $(FINAL_REPORTS)/6_final_clocks.txt"

.PHONY: clock-budget clock-budget-bad-input

# The budget check against broken copies of a real report
clock-budget-bad-input:
	bash tests/clock_budget_bad_input.sh $(CLOCK_REPORT)

clock-budget:
	@test -n "$(CLOCK_SKEW_BUDGET_TX)" -a -n "$(CLOCK_SKEW_BUDGET_LINK)" -a -n "$(LEAF_DIAMETER)" || \
	    { echo "clock-budget: CLOCK_SKEW_BUDGET_TX, CLOCK_SKEW_BUDGET_LINK and LEAF_DIAMETER must be set"; exit 1; }
	python3 checks/clock_budget.py $(CLOCK_REPORT) --skew-tx $(CLOCK_SKEW_BUDGET_TX) \
	    --skew-link $(CLOCK_SKEW_BUDGET_LINK) --leaf-diameter $(LEAF_DIAMETER)
