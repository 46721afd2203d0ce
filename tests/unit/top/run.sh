#!/bin/sh
# unit testbenches of the crossbar, the register path and the whole plane
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/top
status=0
mkdir -p "$build"

run_case() {
  name=$1
  shift
  log="$build/$name.$(echo "$*" | tr ' +=' '_..').log"
  "$build/$name/Vtb_$name" "$@" > "$log" 2>&1
  if grep -q "^PASS" "$log"; then
    echo "PASS tb_$name $* $(grep -h "line_cycles\|^grant register\|^first line" "$log" | tr '\n' ' ')"
  else
    echo "FAIL tb_$name $*"
    grep -v "^- " "$log" | tail -20
    status=1
  fi
}

build_tb() {
  name=$1
  shift
  verilator --binary --timing -j 2 --Mdir "$build/$name" --top-module "tb_$name" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    "$root/rtl/chp_pkg.sv" "$@" "$root/tests/unit/top/tb_$name.sv" \
    > "$build/$name.build.log" 2>&1 || { echo "FAIL build tb_$name"; status=1; return 1; }
}

# scheduler and datapath
if build_tb xbar "$root/rtl/chp_xbar_sched.sv" "$root/rtl/chp_xbar.sv"; then
  for pattern in shift identity all; do
    run_case xbar +pattern=$pattern
    run_case xbar +pattern=$pattern +req_delay=3 +credit_delay=40
  done
  for seed in 1 2 3; do
    run_case xbar +pattern=random_perm +seed=$seed
    run_case xbar +pattern=random +seed=$seed
    run_case xbar +pattern=random +seed=$seed +req_delay=3 +credit_delay=30 +credit_spacing=3
  done
  run_case xbar +pattern=hotspot
  run_case xbar +pattern=shift +credit_spacing=12
fi

# AHB-Lite slave, register file and reset synchronizers
if build_tb regs "$root/rtl/chp_sync2.sv" "$root/rtl/chp_reset_sync.sv" \
    "$root/rtl/chp_ahb_slave.sv" "$root/rtl/chp_csr.sv"; then
  run_case regs
fi

# whole plane: reset, registers and a line from every port to the next
plane_files=""
for file in clock_gate sync2 reset_sync sram_128x64 sram_64x64 port_rx port_reqq port_pend \
    port_sb port_ibuf port_ebuf port_earb port_tx port req_arb serializer bcast merge xbar_sched \
    xbar ahb_slave csr plane; do
  plane_files="$plane_files $root/rtl/chp_$file.sv"
done
if build_tb plane $plane_files "$root/macros/fakeregfile_128x64.v" "$root/macros/fakeregfile_64x64.v" \
    "$root/macros/ICGx1_ASAP7_75t_R.v"; then
  run_case plane
fi

exit $status
