#!/bin/bash
# bench_build.sh RTLDIR OUTDIR: the bench over the given RTL, with the options of sign-off's
# bench build (run r26, runs/r26_release.rst, section 2). MODELS names the kit cell and
# SRAM models that a sign-off bench run writes (bench/models.sv in its folder).
set -e
R=$1; O=$2; mkdir -p $O
cd "$(dirname "$0")/../../.."
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $O --cc --main --exe --prefix Vbench --top-module txdsp_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -I$R -I. $MODELS $R/*.sv tb/txdsp_tb.sv > $O/build.log 2>&1
make -s -C $O -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $O/build.log 2>&1
