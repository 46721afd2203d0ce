#!/bin/sh
# usage: flat_timing.sh OUT PORT_SIGNOFF PLANE_SIGNOFF PLANE_BUILD LIBERTY_DIR [MODE]
# Runs the flat session of one mode (func by default) at SS and FF side by side, one thread each. The
# top is the signed-off final layout with its parasitics where it exists. Until then the newest top
# netlist stands in without parasitics, and the session's partial note says so, which fails the judges.
# The func session writes OUT/CORNER.* and OUT/partial, any other mode OUT/MODE.CORNER.* and
# OUT/MODE.partial.
set -u
out=$1
port=$2
plane=$3
plane_build=$4
liberty=$5
mode=${6:-func}
platform_libs=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
limit=${FLAT_TIMEOUT:-2400}
sdc=constraints/chp_plane.$mode.sdc
[ -f "$sdc" ] || { echo "FAIL flat session $mode: $sdc is missing"; exit 1; }
stem=$out/
[ "$mode" = func ] || stem=$out/$mode.
mkdir -p "$out"
rm -f "$stem"SS.* "$stem"FF.* "${stem}partial"

for file in "$port/layout/final.v" "$port/parasitics/SS.spef" "$port/parasitics/FF.spef"; do
  [ -f "$file" ] || { echo "FAIL flat session: $file is missing (run the partition's sign-off)"; exit 1; }
done

partial=""
if [ -f "$plane/layout/final.v" ] && [ -f "$plane/parasitics/SS.spef" ] && [ -f "$plane/parasitics/FF.spef" ]; then
  top=$plane/layout/final.v
else
  top=""
  for stage in final/chp_plane route grt cts place_dp place_gp; do
    if [ -f "$plane_build/$stage.v" ]; then
      top=$plane_build/$stage.v
      break
    fi
  done
  [ -n "$top" ] || { echo "FAIL flat session: the top has no netlist in $plane_build"; exit 1; }
  partial="the top's sign-off layout and parasitics are missing, so $top stands in with ideal wires"
  echo "note: $partial"
fi
printf '%s\n' "$partial" > "${stem}partial"

status=0
for corner in SS FF; do
  libs=""
  for flavor in RVT LVT SLVT; do
    libs="$libs $platform_libs/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz"
    libs="$libs $platform_libs/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz"
    libs="$libs $platform_libs/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz"
    libs="$libs $platform_libs/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz"
    libs="$libs $liberty/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib"
  done
  libs="$libs $platform_libs/fakeregfile_128x64.lib $platform_libs/fakeregfile_64x64.lib"
  top_spef=""
  eval "job_$corner=''"
  if [ -z "$partial" ]; then
    # each SPEF holds its own side of a net that crosses a partition's edge, and the timer finds
    # neither network whole from the driver: join them at the pins first
    top_spef=$stem$corner.top.spef
    if ! python3 scripts/stitch_spef.py --top "$plane/parasitics/$corner.spef" --partition "$port/parasitics/$corner.spef" \
        --instances u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7 --out "$top_spef" \
        > "$stem$corner.stitch.log" 2>&1; then
      cat "$stem$corner.stitch.log"
      echo "FAIL flat session $mode $corner: the parasitics of the two levels could not be joined"
      status=1
      continue
    fi
    cat "$stem$corner.stitch.log"
  fi
  echo "flat session $mode $corner: $stem$corner.log"
  CORNER=$corner MODE=$mode STEM=$stem$corner LIBS="$libs" PORT_NETLIST=$port/layout/final.v \
    PORT_SPEF=$port/parasitics/$corner.spef TOP_NETLIST=$top TOP_SPEF=$top_spef SDC=$sdc \
    timeout "$limit" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$stem$corner.log" 2>&1 &
  eval "job_$corner=\$!"
done
for corner in SS FF; do
  eval "job=\$job_$corner"
  [ -n "$job" ] || continue
  if ! wait "$job"; then
    echo "FAIL flat session $mode $corner: the timer stopped or timed out after at most $limit s, see $stem$corner.log"
    grep -v '^Warning' "$stem$corner.log" | tail -5
    status=1
  fi
done
exit $status
