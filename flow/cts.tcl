# Clock tree

source flow/common.tcl
source flow/regions.tcl
source flow/clocks.tcl
open_stage place
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock, so that the tree builder puts no macro tree under them
set sram_pins {}
foreach inst [macro_insts $block $macro_master] {
  set iterm [$inst findITerm $sram_clock_pin]
  dict set sram_pins [$inst getName] $iterm
  $iterm disconnect
}
puts "Took [dict size $sram_pins] SRAM clock pins off the clock"

# Build the trees of clk and hclk
estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  {*}[tree_options]
report_cts -out_file $build_dir/reports/cts.rpt

# Hang each SRAM clock pin on a register tree net near it that leads the registers by the allowed time
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
dict for {name iterm} $sram_pins {
  set net [clock_net_for_macro $block $iterm [expr {round($sram_search_radius * $dbu)}] $cts_cluster_size $mean $sram_clock_lead \
    $sram_clock_buffer $sram_buffer_delay]
  $iterm connect $net
  puts "Clocked $name from [$net getName]"
}
if {[info exists sram_clock_lead_margin]} {
  settle_sram_clocks $block $sram_pins [expr {round($sram_search_radius * $dbu)}] $cts_cluster_size $sram_clock_lead \
    $sram_clock_lead_margin
}

# Time the ports against the built tree
read_sdc $func_sdc
limit_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $block $macro_master $sram_clock_pin

# Repair setup and hold at both corners; SRAM inputs need the wider hold margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals $block $macro_master $sram_clock_pin
if {[info exists sram_clock_lead_margin]} {
  lassign $sram_clock_lead least most
  check_sram_leads $block $macro_master $sram_clock_pin \
    [list [expr {$least + $sram_clock_lead_margin}] [expr {$most - $sram_clock_lead_margin}]]
}
report_stage cts
save_stage cts
