set design $::env(DESIGN)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries, standard cells first since the first sets the units
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
read_rtl -top $design {*}$::env(SYNTH_SOURCES)
set_memory_limit 65536

# registers pair by name with the source for the equivalence and reset checks, and store the
# source's value, never its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $::env(SYNTH_NETLIST)
write_register_record $out/registers.txt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
