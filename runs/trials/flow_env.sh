# ============================================================================
# flow_env.sh  The flow's settings for a trial script run outside make
# ============================================================================
# Trial code, not part of the flow. Sourced with the repository's root in
# $repo; exports what flow/scripts/common.tcl reads and sets $openroad
# (THREADS threads, 2 unless set).

settings=""
for stage in floorplan place cts clock_route route repair eco; do
    settings="$settings $repo/flow/settings/$stage.tcl"
done
export FLOW_PLATFORM_TCL=$repo/build/platform/asap7/txdsp/platform.tcl FLOW_SCRIPTS=$repo/flow/scripts
export FLOW_SETTINGS="$settings" FLOW_LAYER_RC=$repo/flow/platform/layer_rc.tcl FLOW_PIN_DIR=$repo/flow/pins
export FLOW_SDC_FUNC=$repo/constraints/func.sdc FLOW_SDC_SHIFT=$repo/constraints/shift.sdc
openroad="openroad -no_init -threads ${THREADS:-2} -exit"
