# ============================================================================
# picture.mk  Placement picture of txdsp by unit
# ============================================================================

PICTURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PICTURE_RUN  := $(PICTURE_ROOT)/build/flow/taps$(or $(TAPS),6)
PICTURE_ODB  ?= $(PICTURE_RUN)/6_final.odb
PICTURE_PNG  ?= $(PICTURE_RUN)/unit_picture.png

.PHONY: picture

# The database is not a prerequisite, so that asking for the picture never
# starts the flow stages that make it.
picture:
	@test -f $(PICTURE_ODB) || { echo "picture: no database $(PICTURE_ODB)"; exit 1; }
	@mkdir -p $(dir $(PICTURE_PNG))
	@openroad -python -no_init -threads 1 $(PICTURE_ROOT)/flow/scripts/unit_picture.py \
	    $(PICTURE_ODB) $(PICTURE_PNG) > $(PICTURE_PNG:.png=.log) 2>&1; status=$$?; \
	    grep '^unit_picture' $(PICTURE_PNG:.png=.log); \
	    test $$status -eq 0 || { tail -n 20 $(PICTURE_PNG:.png=.log); exit 1; }
