# Layout settings

set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]

# Locate inputs and outputs
proc env_or_default {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [env_or_default PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set build_dir [file normalize [env_or_default BUILD_DIR $project_dir/build/$level_name]]
set netlist [file normalize [env_or_default NETLIST $project_dir/build/$level_name/synth.v]]
set sdc_file [file normalize [env_or_default SDC $project_dir/constraints/$level_name/flow.sdc]]
set report_dir $build_dir/reports

# Technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_master fakeram_256x64
set sram_lef $platform_dir/lef/$sram_master.lef

# Liberty by corner, standard cells first because the first file sets the units
set corner [env_or_default CORNER SS]
set lib_dir $platform_dir/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set sram_lib $lib_dir/$sram_master.lib

# Cells that repair must not add; scan flops and clock gates come only from the netlist
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DHLx* DLLx*}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set engine_utilization 0.62
set engine_core_margin 1.080
set slice_core_width 240.1
set slice_core_height 236.4
set slice_core_margin 2.160

# Macro array of the slice
set macro_halo 0.54
set sram_columns 8
set sram_rows 3
# The channels hold the wrappers' registers and the server-table address logic, which
# overflowed global routing at 6.0 um.
set sram_channel 7.08
set sram_row_pitch 43.2
# The array stands at the top of the core, so that its old 4.32 um margin widens the engine channels.
set sram_array_top_margin 0.0

# Engines in the slice
set engine_gap_x 8.64
set engine_gap_y 10.8
set engine_array_bottom 10.8
# Shift the engines east, so that the logic that feeds them from the west edge gets room.
set engine_offset_x 17.28
# Keep cells out of a strip along each engine's west edge, where the engine bus enters.
set engine_pin_keepout 3.24

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set engine_pin_layer_horizontal M4
set engine_pin_layer_vertical M5

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set engine_m5_width 0.12
set engine_m5_spacing 0.072
set engine_m5_pitch 2.976
set slice_m5_width 0.12
set slice_m5_spacing 0.072
set slice_m5_pitch 2.25
set slice_m6_width 0.544
set slice_m6_pitch 6.25
set slice_m8_width 2.0
set slice_m9_width 3.6
set slice_m9_spacing 1.0
set slice_m9_pitch 12.5
set slice_m9_columns 3
set slice_m9_column_width 0.50
set slice_m9_column_pitch 1.52
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0
set cut_pitch_m6_m9 {0.114 0.114}
set cut_pitch_m8_m9 0.114

# M7 reservation for the chip's port buses
set m7_band_pitch 25.0
set m7_reserved_share 0.3334

# Routing layers
set engine_signal_layers M2-M5
set slice_signal_layers M2-M7
set clock_layers_engine M4-M5
set clock_layers_slice M4-M7
set route_adjustment 0.25

# Placement
set engine_place_density 0.68
set engine_output_buffer BUFx4_ASAP7_75t_L
# The slice's cells fill about a quarter of the area left by the macros, so they are spread thinner
# than the engine's.
set slice_place_density 0.56
set scan_chains_engine 4
set scan_chains_slice 24

# Mesh resistance per um, which the platform leaves out
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Views of the hardened engine for the slice
set engine_master qlb_engine
set engine_view_dir [file normalize [env_or_default ENGINE_VIEWS $project_dir/build/engine/views]]

# Inputs that the design leaves unread
# The reserved byte of the migration word has no load, so the timer lists these ports as path ends without a constraint.
set unread_inputs_engine {}
set unread_inputs_slice {mig_data[288] mig_data[289] mig_data[290] mig_data[291] mig_data[292] mig_data[293] mig_data[294] mig_data[295]}

# Pin table of a released outline, unused unless a grade names it
set pin_table ""

# Threshold voltage by slack, off unless a grade names it
set slvt_by_slack {}

# Memory clocks, each on the register tree unless a revision gates them
set memory_clock_gates 0

# Settings of a speed grade
set flow_grade [env_or_default FLOW_GRADE ""]
if {$flow_grade ne ""} {
  source $flow_dir/grade_$flow_grade.tcl
}

# Settings of a revision
set flow_revision [env_or_default FLOW_REVISION ""]
if {$flow_revision ne ""} {
  source $flow_dir/revision_$flow_revision.tcl
}
