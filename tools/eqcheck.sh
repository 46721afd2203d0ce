#!/bin/sh
# usage: eqcheck.sh DESIGN NETLIST STAGES WORK
# SYNTH_SOURCES, SYNTH_LIBS, SYNTH_MACRO_LIBS, EQ_CLOCKS, EQ_CONSTANTS (name:value ..), EQ_REMOVE_PORTS, THREADS
set -eu
design=$1
netlist=$2
stages=$3
mkdir -p "$4"
work=$(realpath "$4")

# the checker refuses links and inputs in its own folder: inputs go one folder below the real path
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

remove=""
for port in ${EQ_REMOVE_PORTS:-}; do
  remove="$remove --remove-port $port"
done
python3 tools/remove_ports.py "$netlist" "$work/in/net.v" ${EQ_REMOVE_PORTS:-}

libs=""
for lib in $SYNTH_LIBS $SYNTH_MACRO_LIBS; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$design" $libs $remove --threads "$THREADS" \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $SYNTH_SOURCES

quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
constants=""
for pair in ${EQ_CONSTANTS:-}; do
  constants="$constants${constants:+, }${pair%%:*}: ${pair#*:}"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  echo "liberty_files: [$(quoted $SYNTH_LIBS $SYNTH_MACRO_LIBS)]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted $EQ_CLOCKS)]"
  [ -n "$constants" ] && echo "constants: {$constants}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQ_WALL:-1200}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
exec eqcheck --config job.yaml
