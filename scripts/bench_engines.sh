#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

engines=${ENGINES:-6}
source_root=$(realpath "${SOURCE:-.}")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
work=$(realpath -m "build/bench_engines/${NAME:-engines$engines}")
rm -rf "$work"
mkdir -p "$work"

# the design's files in sign-off's order
rtl=$source_root/rtl
sources="$rtl/pipit_pkg.sv $rtl/pipit_shift_pkg.sv $(ls "$rtl"/common/*.sv "$rtl"/engine/*.sv "$rtl"/top/*.sv | tr '\n' ' ')"

# The kit's RAM model ORs every write into the word it replaces, so the
# simulated copy writes the word as given, as the memory does.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/fakeram_256x128.v" > "$work/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v"

# Sign-off's bench may not override the design's parameters, so the bench
# instantiates the top at its default and a copy of it sets the count.
sed 's/^  pipit_top dut (/  pipit_top #(.NUM_ENGINES(ENGINES)) dut (/' tb/pipit_tb.sv > "$work/pipit_tb.sv"
grep -q '^  pipit_top #(.NUM_ENGINES(ENGINES)) dut (' "$work/pipit_tb.sv"

# build
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench --top-module pipit_tb -GENGINES="$engines" -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 \
  -I"$PWD/tb" -I"$rtl" -I"$rtl/common" -I"$rtl/engine" -I"$rtl/top" -I"$PWD" \
  "$work/fakeram_256x128.v" "$source_root/macros/fakeregfile_64x64.sv" scripts/bench_cells.sv \
  $sources "$work/pipit_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; exit 1; }

# run
status=0
prlimit --fsize=50000000 --core=0 --stack=1000000000 "$work/obj/bench" +verilator+seed+1 +test=workload \
  +period_ns=1.25 > "$work/workload.log" 2>&1 || status=$?
cat "$work/workload.log"
[ "$status" -eq 0 ] || { echo "bench exited with $status"; exit 1; }

# a passing run whose steady state takes at most one codeword per 150 cycles
limit=150
cycles=$(sed -n 's/^FIGURE cycles_per_codeword //p' "$work/workload.log")
[ -n "$cycles" ] || { echo "$engines engines: no cycles per codeword figure"; exit 1; }
grep -q '^BENCH PASS' "$work/workload.log" || { echo "$engines engines: $cycles cycles per codeword, the workload run failed"; exit 1; }
awk -v cycles="$cycles" -v limit="$limit" 'BEGIN { exit !(cycles <= limit) }' \
  || { echo "$engines engines: $cycles cycles per codeword, above $limit"; exit 1; }
echo "$engines engines: $cycles cycles per codeword, within $limit"
