#!/bin/sh
# unit testbenches of the coherence units at table depths 24, 32 and 48
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/coh
units=${UNITS:-"serializer merge req_arb path"}
depths=${DEPTHS:-"24 32 48"}
status=0

for depth in $depths; do
  mkdir -p "$build/pkg$depth"
  sed "s/localparam int TABLE_DEPTH = [0-9]*;/localparam int TABLE_DEPTH = $depth;/" \
    "$root/rtl/chp_pkg.sv" > "$build/pkg$depth/chp_pkg.sv"
  for unit in $units; do
    out="$build/$unit.d$depth"
    verilator --binary --timing -j 2 --Mdir "$out" --top-module tb_$unit \
      -Wno-fatal -Wno-lint -Wno-style \
      "$build/pkg$depth/chp_pkg.sv" \
      "$root/macros/ICGx1_ASAP7_75t_R.v" \
      "$root/rtl/chp_clock_gate.sv" \
      "$root/rtl/chp_req_arb.sv" \
      "$root/rtl/chp_serializer.sv" \
      "$root/rtl/chp_bcast.sv" \
      "$root/rtl/chp_merge.sv" \
      "$root/tests/unit/coh/tb_$unit.sv" > "$out.build.log" 2>&1 || { echo "FAIL build tb_$unit depth $depth"; status=1; continue; }
    "$out/Vtb_$unit" +verilator+seed+1 > "$out.log" 2>&1 || true
    if grep -q "^PASS" "$out.log"; then
      grep -v "^- " "$out.log" | sed "s/^/[d$depth] /"
    else
      sed "s/^/[d$depth] /" "$out.log" | tail -20
      echo "FAIL tb_$unit depth $depth"
      status=1
    fi
  done
done
exit $status
