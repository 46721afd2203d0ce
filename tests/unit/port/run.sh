#!/bin/bash
# lint the port partition and run its unit testbench in the simulator
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/port/unit
mkdir -p "$build"
cd "$root"

verilator --lint-only -Wall --top-module chp_port tests/unit/port/lint.vlt macros/*.v -f tests/unit/port/rtl.f

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port -Mdir "$build/obj" \
  macros/*.v -f tests/unit/port/rtl.f tests/unit/port/tb_port.sv > "$build/build.log"

status=0
for test in reset requests store scoreboard ingress egress; do
  "$build/obj/Vtb_port" +test=$test | tee "$build/$test.log"
  grep -q "^PASS" "$build/$test.log" || status=1
done
exit $status
