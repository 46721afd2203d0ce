#!/bin/sh
# usage: scan_shift.sh OUT TOP NETLIST MODELS PARTIAL [PARTITION_CHAINS PARTITION_NETLIST [TRACE_OPTIONS]]
# Traces the chains of NETLIST, builds a shift testbench around it in Verilator with the cell
# models made from the Liberty, runs it and judges the log. PARTIAL, when not empty, says why the
# netlist is not the final one, and fails the check after the run. TRACE_OPTIONS go to the trace,
# such as the balance of the chains' lengths.
set -u
out=$1
top=$2
netlist=$3
models=$4
partial=$5
partition_chains=${6:-}
partition_netlist=${7:-}
trace_options=${8:-}
limit=${SCAN_TIMEOUT:-3600}
mkdir -p "$out"
rm -f "$out/chains.json" "$out/run.log"

for file in "$netlist" "$models" $partition_chains $partition_netlist; do
  [ -f "$file" ] || { echo "FAIL scan shift of $top: $file is missing"; exit 1; }
done
[ -z "$partial" ] || echo "note: $partial"

set -- --netlist "$netlist" --top "$top" --out "$out/chains.json"
[ -n "$partition_chains" ] && set -- "$@" --partition-chains "$partition_chains"
python3 scripts/scan_shift.py trace "$@" $trace_options || traced=no
[ -f "$out/chains.json" ] || { echo "FAIL scan shift of $top: no chain could be traced"; exit 1; }

set -- --netlist "$netlist" --chains "$out/chains.json" --out "$out/scan_shift_tb.sv" --models "$models" \
  --clock-gate macros/ICGx1_ASAP7_75t_R.v --extra "$out/extra.v" --netlist-copy "$out/netlist.v"
[ -n "$partition_netlist" ] && set -- "$@" --more "$partition_netlist"
python3 scripts/scan_shift.py bench "$@" || exit 1

echo "scan shift of $top: building in $out/obj, log $out/build.log"
rm -rf "$out/obj"
timeout "$limit" verilator --binary --timing -j 2 --top-module scan_shift_tb -Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  "$models" "$out/extra.v" macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v \
  $partition_netlist "$out/netlist.v" "$out/scan_shift_tb.sv" > "$out/build.log" 2>&1 \
  || { echo "FAIL scan shift of $top: the build failed or timed out, see $out/build.log"; tail -5 "$out/build.log"; exit 1; }

timeout "$limit" "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$out/run.log" 2>&1
status=$?
[ $status -eq 0 ] || echo "note: the simulation exited with $status"

set -- --chains "$out/chains.json" --log "$out/run.log"
[ -n "$partial" ] && set -- "$@" --partial "$partial"
[ "${traced:-yes}" = no ] && set -- "$@" --trace-failed
python3 scripts/scan_shift.py judge "$@"
