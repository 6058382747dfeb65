# env.sh  The variables that flow/flow.mk exports to a stage, for a session outside make.
# R is the root of a built clone (run r26: its clean clone); set it before sourcing.
export FLOW_PLATFORM_TCL=$R/build/platform/asap7/txdsp/platform.tcl FLOW_SCRIPTS=$R/flow/scripts
export FLOW_SETTINGS="$R/flow/settings/floorplan.tcl $R/flow/settings/place.tcl $R/flow/settings/cts.tcl $R/flow/settings/clock_route.tcl $R/flow/settings/route.tcl $R/flow/settings/repair.tcl $R/flow/settings/eco.tcl"
export FLOW_LAYER_RC=$R/flow/platform/layer_rc.tcl FLOW_SDC_FUNC=$R/constraints/func.sdc FLOW_SDC_SHIFT=$R/constraints/shift.sdc FLOW_PIN_DIR=$R/flow/pins
