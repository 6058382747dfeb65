# ============================================================================
# synth.tcl  Synthesis of txdsp to two-input gates and flops
# ============================================================================

yosys -import

set rtl_dir   $::env(RTL_DIR)
set model_dir $::env(MODEL_DIR)
set icg_model $::env(ICG_MODEL)
set netlist   $::env(NETLIST)
set taps      $::env(TAPS)

# ----------------------------------------------------------------------------
# Black boxes
# ----------------------------------------------------------------------------

read_verilog -sv -lib {*}[glob $model_dir/*.sv]
read_verilog -lib $icg_model

# ----------------------------------------------------------------------------
# Elaboration and mapping
# ----------------------------------------------------------------------------

read_slang --top txdsp -G TAPS=$taps {*}[lsort [glob $rtl_dir/*.sv]]
hierarchy -top txdsp
synth -flatten -top txdsp -noabc

# Every flop becomes a plain rising-edge flop, with its enable and reset in
# gates, so that the gate delays apply to them as well.
dfflegalize -cell {$_DFF_P_} 01
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT
opt_clean

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

stat
tee -o $netlist.depth ltp -noff
check -assert
write_verilog -noattr -noexpr $netlist
