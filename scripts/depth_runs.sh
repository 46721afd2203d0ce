#!/bin/bash
# runs the testbench at other table depths, from copies of the sources,
# since the sign-off testbench cannot override a parameter
set -u
build=${BUILD:-build}/depth_runs
depths=${DEPTHS:-"24 32 48"}
tests=${TESTS:-"errors moesi"}
sources="rtl/chp_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/chp_pkg.sv$')"
models="macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v macros/ICGx1_ASAP7_75t_R.v"
bench="tb/chp_ref_pkg.sv tb/chp_tb.sv"
failed=0

for depth in $depths; do
  dir=$build/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  for file in $sources; do
    cp "$file" "$dir/rtl/"
  done
  sed -i "s/localparam int TABLE_DEPTH = [0-9]*;/localparam int TABLE_DEPTH = $depth;/" "$dir/rtl/chp_pkg.sv"
  if ! grep -q "TABLE_DEPTH = $depth;" "$dir/rtl/chp_pkg.sv"; then
    echo "FAIL depth $depth: the package copy does not set the depth"
    failed=1
    continue
  fi

  copies="$dir/rtl/chp_pkg.sv"
  for file in $sources; do
    name=$(basename "$file")
    [ "$name" = chp_pkg.sv ] || copies="$copies $dir/rtl/$name"
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -j 2 --top-module chp_tb -Mdir "$dir/obj" $copies $models $bench > "$dir/build.log" 2>&1; then
    echo "FAIL depth $depth: the testbench does not build ($dir/build.log)"
    failed=1
    continue
  fi

  for test in $tests; do
    log=$dir/$test.log
    timeout 300 "$dir/obj/Vchp_tb" +test=$test +period_ns=1.176 > "$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS depth $depth $test"
    else
      echo "FAIL depth $depth $test ($log)"
      failed=1
    fi
  done
done

exit $failed
