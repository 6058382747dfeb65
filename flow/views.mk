# ============================================================================
# views.mk  Hand-off views of the signed-off txdsp layout
# ============================================================================

VIEWS_DIR     := $(TXDSP_ROOT)/build/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_LOGS    := $(VIEWS_WORK)/logs
VIEWS_ODB     := $(FLOW_RUN)/6_final.odb
VIEWS_GDS     := $(FLOW_RUN)/6_final.gds
VIEWS_SIGNOFF := $(TXDSP_ROOT)/build/signoff/full
VIEWS_MODES   := func shift
VIEWS_CORNERS := SS TT FF

VIEWS_SPEF    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef)
VIEWS_TIMING  = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv))
VIEWS_SCRIPTS := $(FLOW_DIR)/scripts
VIEWS_RUN     := openroad -no_init -threads 2 -exit
VIEWS_ENV      = env VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
                 VIEWS_LIBRARIES=$(VIEWS_WORK)/libraries.tcl VIEWS_SPEF_DIR=$(VIEWS_SIGNOFF)/parasitics

# $(1) log name, $(2) script, $(3) further variables
define views_session
$(VIEWS_ENV) $(3) $(VIEWS_RUN) -log $(VIEWS_LOGS)/$(1).log $(VIEWS_SCRIPTS)/$(2) > /dev/null 2>&1 \
    || { echo "views: $(1) failed, see $(VIEWS_LOGS)/$(1).log"; tail -n 5 $(VIEWS_LOGS)/$(1).log; exit 1; }
endef

.PHONY: views views-bad-input

# ------------------------------------------------------------------ views
# The views are written from the layout as signed off, so the target runs no
# flow stage. It fails when the database, the GDS or sign-off's extraction
# and timing are missing, or when the GDS or an extraction is older than the
# database.
#
# write_timing_model counts the clock port's driving cell into every arc, so
# each Liberty model is written from a run-time copy of the mode's SDC that
# leaves only that driving cell out.
views:
	@for file in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SPEF) $(VIEWS_TIMING); do \
	    test -f $$file || { echo "views: $$file is missing, run make signoff first"; exit 1; }; \
	done
	@for file in $(VIEWS_GDS) $(VIEWS_SPEF); do \
	    test ! $$file -ot $(VIEWS_ODB) || { echo "views: $$file is older than $(VIEWS_ODB), run make signoff again"; exit 1; }; \
	done
	@rm -rf $(VIEWS_WORK) $(VIEWS_DIR)/txdsp* $(VIEWS_DIR)/port_timing.txt
	@mkdir -p $(VIEWS_LOGS)
	@cp $(VIEWS_GDS) $(VIEWS_DIR)/txdsp.gds
	@python3 $(VIEWS_SCRIPTS)/views_libraries.py --platform $(FLOW_PLATFORM_TCL) \
	    --out $(VIEWS_WORK)/libraries.tcl --copies $(VIEWS_WORK)/liberty
	@$(call views_session,physical,write_views.tcl)
	@echo "views: txdsp.lef txdsp.v txdsp_physical.v txdsp_pins.csv"
	@for mode in $(VIEWS_MODES); do \
	    $(call views_session,sdc_$$mode,write_views.tcl,VIEWS_MODE=$$mode); \
	    echo "views: txdsp_$$mode.sdc"; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	    cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS_DIR)/txdsp_$$corner.spef; \
	done
	@for mode in $(VIEWS_MODES); do \
	    python3 $(VIEWS_SCRIPTS)/views_sdc.py $(TXDSP_ROOT)/constraints/$$mode.sdc $(VIEWS_WORK)/$${mode}_model.sdc || exit 1; \
	    for corner in $(VIEWS_CORNERS); do \
	        $(call views_session,liberty_$${mode}_$$corner,write_liberty.tcl,VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	            VIEWS_SDC=$(VIEWS_WORK)/$${mode}_model.sdc VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$$corner.spef \
	            VIEWS_LIB=$(VIEWS_DIR)/txdsp_$${mode}_$$corner.lib); \
	        echo "views: txdsp_$${mode}_$$corner.lib"; \
	    done; \
	done
	@python3 $(VIEWS_SCRIPTS)/views_read_back.py --views $(VIEWS_DIR) --work $(VIEWS_WORK)
	@python3 $(VIEWS_SCRIPTS)/views_port_table.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) --signoff $(VIEWS_SIGNOFF) \
	    --out $(VIEWS_DIR)/port_timing.txt

# ------------------------------------------------------------------ read-back
# The read-back must reject broken copies of the views.
views-bad-input:
	env VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) bash $(TXDSP_ROOT)/tests/views_bad_input.sh
