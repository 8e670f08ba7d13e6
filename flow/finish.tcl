# Final database, netlist and parasitics

source flow/common.tcl
open_stage eco 1
set final_dir $build_dir/final
file mkdir $final_dir

# Write the database and the DEF before extraction, which drops the router's patches
puts "Writing $final_dir/$top.odb"
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
write_verilog $final_dir/$top.v

# Extract with the kit's rules, then time each corner on its own spread of capacitance
# The rules are nominal; the kit's other rule sets lie 12% above and below, so the corners scale the capacitance unit by that.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$top.spef
set source [open $final_dir/$top.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set path $final_dir/${top}_$corner.spef
  set sink [open $path w]
  puts -nonewline $sink [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $sink
  read_spef -corner $corner $path
}
report_stage final
