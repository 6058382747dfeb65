# ============================================================================
# Makefile  Build, test and sign-off targets of txdsp
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
TAPS    ?= 6
SIGNOFF ?= signoff
CONFIG  := signoff/txdsp.toml

.PHONY: test model-test cases floorplan-bad-input drt-pins-test bench mutants link-reset-gates signoff own-checks clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: model-test xcheck bench mutants link-reset-gates flow-ci floorplan-bad-input drt-pins-test

# ----------------------------------------------------------------------------
# Reference model and generated test cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/make_cases.py --taps $(TAPS) --out tests/cases


# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

# A link_rst_n fall swept over the 100 ps before a link_clk edge, on the
# synthesized gates with three sets of gate and flop delays, since the RTL
# bench has no delays to show a race.
link-reset-gates:
	bash tests/link_reset_gates/run.sh rtl build/link_reset_gates

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include checks/checks.mk

# The floorplan check must reject a broken copy of the placed design.
floorplan-bad-input: flow-ci
	bash tests/floorplan_bad_input.sh

# The ECO route names the nets of the pins that the router reports without
# access (DRT-1231), and must refuse text that it cannot read.
drt-pins-test: flow-ci
	env FLOW_SCRIPTS=$(FLOW_DIR)/scripts STAGE_IN=$(FLOW_RUN)/3_2_scan_stitch.odb \
	    openroad -no_init -threads 1 -exit tests/drt_pins_test.tcl

include flow/views.mk
include flow/picture.mk
include flow/lists.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

FINAL_ODB := build/flow/taps$(TAPS)/6_final.odb

# Skew budgets and the leaf diameter of the specification's section 8.3
CLOCK_BUDGETS := CLOCK_SKEW_BUDGET_TX=55 CLOCK_SKEW_BUDGET_LINK=55 LEAF_DIAMETER=40

# The command's verdict and the project's own checks are both reported, and
# either failing fails the target.
signoff: gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views tech-lists picture || status=1; \
	exit $$status

own-checks:
	status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory slvt-utilization LAYOUT_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory layer-rc || status=1; \
	$(MAKE) --no-print-directory slack-correlation || status=1; \
	$(MAKE) --no-print-directory margin-table || status=1; \
	$(MAKE) --no-print-directory final-clock-report || status=1; \
	$(MAKE) --no-print-directory clock-budget $(CLOCK_BUDGETS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# DRC windows
# ----------------------------------------------------------------------------
# Sign-off's drc check judges a draw of the die's 10 um windows; each
# `signoff run ... --only drc --seed N --out build/signoff/drc_seedN` draws
# others. This lists which windows the draws judged together, and writes
# those that none judged.
DRC_FOLDERS ?= $(wildcard build/signoff/full/drc) $(shell ls -dv build/signoff/drc_seed*/drc 2>/dev/null)

.PHONY: drc-windows drc-windows-test drc-unjudged drc-unjudged-bad-input
drc-windows:
	$(PYTHON) flow/scripts/drc_windows.py $(DRC_FOLDERS) --out build/signoff/drc_windows_missing.txt

drc-windows-test:
	$(PYTHON) tests/drc_windows_test.py

# The flow's deck on each window that none of those draws judged, with the
# rules that the draws reported as stock counted and every other one failing
# the check. It stands in for RV-04 while sign-off's draw cannot reach every
# window. Both targets need the final GDS and the drc folders of a full run,
# so CI runs neither.
DRC_GDS    ?= build/flow/taps$(TAPS)/6_final.gds
PYTHON_EXE ?= $(PYTHON)

drc-unjudged:
	$(PYTHON_EXE) flow/scripts/drc_unjudged.py $(DRC_GDS) $(DRC_FOLDERS) \
	    --out build/signoff/drc_unjudged.txt --work build/signoff/drc_unjudged

drc-unjudged-bad-input:
	env PYTHON_EXE=$(PYTHON_EXE) DRC_GDS=$(DRC_GDS) DRC_FOLDERS="$(DRC_FOLDERS)" bash tests/drc_unjudged_bad_input.sh

clean:
	rm -rf build/flow build/signoff build/cases
