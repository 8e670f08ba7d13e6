# Synthesis of feldspar_bf

lassign $argv out_dir threads zones hierarchy
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# Slow corner, the SRAM's view last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Keep clock gates, scan flops, latches, tristates and layout-only cells out of the mapping
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for a count of each, else build flat
if {$hierarchy eq "units"} {
  set_keep_hierarchy {calibration_input phase_generator premultiplier fft32_dif corner_turn fft32_dit beam_output ahb_registers}
}

# Read the design and its functional constraints
set parameters {}
if {$zones ne "rtl"} {
  lappend parameters -parameter ZONES=$zones
}
foreach name [split [string trim $::env(SYNTH_DEFINES)]] {
  lappend parameters -define $name=1
}
read_rtl -top feldspar_bf {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
