source flow/chp_plane/setup.tcl

# the routed plane is the final one; this stage times it with the extracted wires at both corners
# and writes the final database, DEF and netlist
set ::clock_tree_built 1
load_stage route {extract_parasitics -for_timing -ext_model_file $extraction_rules}
extract_parasitics -for_timing -ext_model_file $extraction_rules
file mkdir $build/final

foreach kind {odb def v} {
  file copy -force $build/route.$kind $build/eco.$kind
  file mtime $build/eco.$kind [clock seconds]
}
report_taps $build/reports/eco.taps.rpt
report_stage eco
foreach kind {odb def v} {
  file copy -force $build/eco.$kind $build/final/$design.$kind
}
