# Flow settings

# Kit views, the cells' as the open flow's platform holds them, which is what sign-off reads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lef $kit/sg13g2_sram/lef/$macro_master.lef
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${macro_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]
set typical_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib]
set cell_gds $platform/gds/sg13g2_stdcell.gds
set macro_gds $kit/sg13g2_sram/gds/$macro_master.gds
set klayout_tech $platform/sg13g2.lyt
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set site CoreSite

# Run
set top feldspar_bf
set build_dir $::env(FLOW_BUILD)
set netlist $::env(SYNTH_NETLIST)
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set threads $::env(FLOW_THREADS)

# Floorplan sizes in um
# The outline was frozen with the base netlist at 49.5% utilization and a 3:2 core, and both revisions keep it
set die_width 1884.96
set die_height 1258.74
set core_margin_x 9.60
set core_margin_y 7.56
set halo 20.0
set column_gap 20.0
set corridor 80.0
set back_gap 20.0
set least_middle_gap 60.0
set west_share 0.65
# Cut rows within 2.5 um of an SRAM's pin edge: its NWell reaches 0.225 um past the edge and a row's 0.39 um, and PWell between them needs 1.8 um (NW.b1)
set row_gap 2.5

# Macro slots as block, row from the south, column from the west, orientation and instance path
set macro_slots {
  south 0 0 MX u_corner_turn.u_bank_b2.u_macro
  south 0 1 MX u_corner_turn.u_bank_b3.u_macro
  south 1 0 R0 u_corner_turn.u_bank_b0.u_macro
  south 1 1 R0 u_corner_turn.u_bank_b1.u_macro
  south 2 0 MX u_corner_turn.u_bank_a2.u_macro
  south 2 1 MX u_corner_turn.u_bank_a3.u_macro
  south 3 0 R0 u_corner_turn.u_bank_a0.u_macro
  south 3 1 R0 u_corner_turn.u_bank_a1.u_macro
  north 0 0 MX u_cal.u_bank2.u_macro
  north 0 1 MX u_cal.u_bank3.u_macro
  north 1 0 R0 u_cal.u_bank0.u_macro
  north 1 1 R0 u_cal.u_bank1.u_macro
}

# Pins by edge and part of the edge, in order along it
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch_vertical 4.80
set pin_pitch_horizontal 3.36
set pin_groups {
  west middle {smp_valid smp_ready smp_first smp_bin smp_zone smp_i smp_q}
  east middle {beam_valid beam_ready beam_first beam_last beam_exp beam_i beam_q}
  north west {hclk hresetn hsel hready hreadyout hresp htrans hwrite hsize hburst hprot hmastlock haddr hwdata hrdata}
  south column {clk rst_n test_mode scan_en scan_in scan_out}
}

# Routing
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width 0.44
set topmetal_track_pitch 2.28
set topmetal_width 2.2
set topmetal_pitch 75.6
set topmetal_offset 13.6
# Keep the Metal5 straps over standard cells midway between two rails, 28 rows apart for each net and 13 rows between the nets,
# because a strap over a rail blocks that rail's vias up to TopMetal1. This leaves 97% of Metal5 free there.
set core_strap_width 1.6
set core_strap_pitch 105.84
set core_strap_offset 1.89
set core_strap_spacing 47.54
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set macro_strap_offset 19.0

# Scan
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable scan_en
set scan_chains {
  0 clk
  1 clk
  2 clk
  3 clk
  4 clk
  5 clk
  6 clk
  7 hclk
}
set synchronizer_first_stage stage1
set synchronizer_last_stage q

# Placement
set place_density 0.60
set place_start pdn
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set setup_margin 0.0

# Clock tree: the library's fanout limit of 8 holds on clock nets too
# Buffers of drive 8 and up without inverters, up to 600 um apart, take the tree from 36 levels to 9 and its latency from 3.3 to 1.7 ns.
# A stage costs about 0.15 ns and 500 um of Metal4 or Metal5 under 10 ps, so long spans between buffers pay.
set cts_cluster_size 8
set cts_buffer_distance 600.0
set cts_max_skew 0.15
set cts_max_slew 0.2
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set sram_clock_pin A_CLK
set sram_search_radius 200.0
set sram_clock_lead {0.0 0.4}
set sram_clock_buffer sg13g2_buf_8
set sram_buffer_delay 0.15
set hold_margin 0.1
set cts_setup_margin 0.05

# Routing
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 5400
set eco_setup_margin 0.15

# Keep slew and load under their limits by 15%: a net that runs round the SRAM column gains 12% at the slow corner's capacitance
set slew_margin 15

# The repair after routing mends slew only where a limit is broken, and times nominal capacitance. A weak gate on a
# long net grows its slew faster than the 12% of extra capacitance at the slow corner: an a22oi_1 on a corner turn
# net that crosses an SRAM row kept 2.4 ns of slew and reached 2.73 ns at sign-off, against the cells' limit of
# 2.51 ns. The flow therefore limits every net to 70% of that limit.
set flow_max_transition 1.76

# A speed grade's own settings, where its period or pipeline needs them, replace some of the above
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/grade_$::env(FLOW_GRADE).tcl
}
