#!/bin/bash
# lint the port partition and run its unit testbench in the simulator, at the package's table depth
# and again at the two ends of the accepted range
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/port/unit
mkdir -p "$build"
cd "$root"

verilator --lint-only -Wall --top-module chp_port tests/unit/port/lint.vlt macros/*.v -f tests/unit/port/rtl.f

status=0

run() {
  local name=$1
  local package=$2
  shift 2
  grep -v chp_pkg.sv tests/unit/port/rtl.f > "$build/$name.f"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port -Mdir "$build/$name" \
    "$package" macros/*.v -f "$build/$name.f" tests/unit/port/tb_port.sv > "$build/$name.build.log"
  for test in "$@"; do
    "$build/$name/Vtb_port" +test=$test > "$build/$name.$test.log"
    grep -E "^(PASS|FAIL)|^  " "$build/$name.$test.log" | sed "s/^/$name: /"
    grep -q "^PASS" "$build/$name.$test.log" || status=1
  done
}

run depth32 rtl/chp_pkg.sv reset requests store scoreboard ingress egress

for depth in 24 48; do
  mkdir -p "$build/package$depth"
  sed "s/TABLE_DEPTH = [0-9]*;/TABLE_DEPTH = $depth;/" rtl/chp_pkg.sv > "$build/package$depth/chp_pkg.sv"
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module chp_port tests/unit/port/lint.vlt macros/*.v \
    "$build/package$depth/chp_pkg.sv" $(grep -v chp_pkg.sv tests/unit/port/rtl.f)
  run depth$depth "$build/package$depth/chp_pkg.sv" scoreboard
done

exit $status
