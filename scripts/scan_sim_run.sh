#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
spoil=${2:-}
case $level in
  pipit_engine | pipit_top) ;;
  *) echo "scan sim: unknown level $level"; exit 1 ;;
esac
engine_db=${SCAN_ENGINE_DB:-build/flow/pipit_engine/results/asap7/pipit_engine/base/3_place.odb}
top_db=${SCAN_TOP_DB:-build/flow/pipit_top/results/asap7/pipit_top/base/3_place.odb}
label=${SCAN_LABEL:-3_place}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
work=build/own_checks/scan_$level/$label/$(basename "${spoil:-good}")
rm -rf "$work"
mkdir -p "$work"

# a level's netlist, written again whenever its database is another or newer
database_netlist() {
  local database=$1
  local netlist=build/own_checks/scan_netlists/$label/$2.v
  if [ ! -f "$database" ]; then
    echo "scan sim: no $database" >&2
    return 1
  fi
  local stamp="$(stat -c %Y "$database") $(realpath "$database")"
  if [ ! -f "$netlist" ] || [ "$(cat "$netlist.stamp" 2>/dev/null)" != "$stamp" ]; then
    mkdir -p "$(dirname "$netlist")"
    rm -f "$netlist.stamp"
    SCAN_DB=$database SCAN_NETLIST=$netlist \
      openroad -no_init -exit scripts/scan_sim_netlist.tcl > "$netlist.log" 2>&1 \
      || { cat "$netlist.log" >&2; return 1; }
    echo "$stamp" > "$netlist.stamp"
  fi
  echo "$netlist"
}

# chains of the engine, and of the top through its engines
echo "scan sim: $label engine from $engine_db"
engine=$(database_netlist "$engine_db" pipit_engine)
python3 scripts/scan_sim_chains.py "$engine" --module pipit_engine --table "$work/engine_chains.hex" \
  > "$work/engine_chains.log" || { cat "$work/engine_chains.log"; exit 1; }
netlists=$engine
defines=
if [ "$level" = pipit_top ]; then
  echo "scan sim: $label top from $top_db"
  top=$(database_netlist "$top_db" pipit_top)
  python3 scripts/scan_sim_chains.py "$top" --module pipit_top --table "$work/chains.hex" \
    --macro pipit_engine="$work/engine_chains.hex"
  netlists="$engine $top"
  defines=-DSCAN_TOP
else
  cat "$work/engine_chains.log"
  cp "$work/engine_chains.hex" "$work/chains.hex"
fi
chains=$(wc -l < "$work/chains.hex")

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, and the simulation has no delays, so the
# simulated copy names RVT cells in their place.
cat $netlists | sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(SL|L) /\1R /' > "$work/netlist.v"

if [ -n "$spoil" ]; then
  sed -f "$spoil/case.sed" "$work/netlist.v" > "$work/spoiled.v"
  if cmp -s "$work/netlist.v" "$work/spoiled.v"; then
    echo "scan sim: $spoil/case.sed left the netlist unchanged"
    exit 1
  fi
  mv "$work/spoiled.v" "$work/netlist.v"
fi

# Icarus cannot parse the edge path in the kit's RAM model, whose specify
# block holds only timing, so the block is left out of the simulated copy.
sed '/^\s*specify/,/^\s*endspecify/d' "$kit/fakeram_256x128.v" > "$work/fakeram_256x128.v"

# The kit's models have no delays, so a flop behind more clock buffers than
# its chain neighbour took the neighbour's new value in the same time step:
# six of T75's routed top chains lost bits so. The simulated copy gives each
# flop's output 50 ps, which no clock buffer in the simulation exceeds, and
# a cut chain still loses every bit past the cut.
sed -E 's/^(\s*)buf \((QN?), /\1buf #0.05 (\2, /' "$kit"/stdcell/asap7sc7p5t_SEQ_RVT_*.v > "$work/seq.v"
grep -q 'buf #0.05 (QN,' "$work/seq.v" || { echo "scan sim: no flop output found in the kit's sequential models"; exit 1; }

iverilog -g2012 $defines -s pipit_scan_tb -P pipit_scan_tb.CHAINS=$chains -o "$work/scan.vvp" \
  scripts/scan_sim_tb.sv "$work/netlist.v" \
  "$kit"/stdcell/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_*.v "$work/seq.v" "$kit/stdcell/empty.v" \
  macros/fakeregfile_64x64.sv "$work/fakeram_256x128.v" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; exit 1; }

timeout 3600 vvp -n "$work/scan.vvp" +chains="$work/chains.hex" > "$work/scan.log" 2>&1 \
  || { cat "$work/scan.log"; exit 1; }
grep -v '^warning: ce_in' "$work/scan.log"
grep -q '^scan sim passed' "$work/scan.log"
