# Slice floorplan

set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs [list $sram_lef $engine_view_dir/$engine_master.lef]
set macro_libs [list $sram_lib $engine_view_dir/${engine_master}_$corner.lib]
source $flow_dir/common/load_design.tcl
source $flow_dir/common/reports.tcl
set block [ord::get_db_block]

# Report the area that the outline must hold
set cell_area 0.0
set macro_area 0.0
set engine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $engine_master} {
    set engine_area [expr {$engine_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Standard cells %.0f um2, macros %.0f um2, engines %.0f um2" \
  $cell_area $macro_area $engine_area]

# Lay out rows and tracks
set core_width [expr {round([env_or_default CORE_WIDTH $slice_core_width] / $site_width) * $site_width}]
set core_height [expr {round([env_or_default CORE_HEIGHT $slice_core_height] / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $slice_core_margin}]
set die_height [expr {$core_height + 2 * $slice_core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $slice_core_margin $slice_core_margin \
                [expr {$slice_core_margin + $core_width}] \
                [expr {$slice_core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $slice_signal_layers -clock $clock_layers_slice

source $flow_dir/slice/macros.tcl
source $flow_dir/slice/pins.tcl

# Keep the placer off a strip along each engine's west edge
# The engine bus turns onto M4 there into 256 pins on every engine, and cells in the strip
# took the M2 and M4 tracks that the turns need.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  set box [$inst getBBox]
  set right [expr {[$box xMin] - [ord::microns_to_dbu $macro_halo]}]
  set left [expr {$right - [ord::microns_to_dbu $engine_pin_keepout]}]
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}

# Reserve vertical M7 bands for the chip's port buses, centred between the mesh straps
set m7_pitch 0.064
set band_count [expr {int(floor(($die_width - $m7_band_pitch / 2) / $m7_band_pitch)) + 1}]
set band_tracks [expr {int(ceil($m7_reserved_share * $die_width / $m7_pitch / $band_count))}]
set band_width [expr {$band_tracks * $m7_pitch}]
for {set band 0} {$band < $band_count} {incr band} {
  set centre [expr {$band * $m7_band_pitch + $m7_band_pitch / 2}]
  set left [expr {max(0.0, $centre - $band_width / 2)}]
  set right [expr {min($die_width, $centre + $band_width / 2)}]
  create_obstruction -region [list $left 0 $right $die_height] -layer M7
}
puts [format "Reserved %d M7 bands of %.3f um (%d tracks) at a pitch of %.1f um" \
  $band_count $band_width $band_tracks $m7_band_pitch]

# Insert well taps, cutting the rows around the macros
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/slice/pdn.tcl

# Save the floorplan
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
write_stage_reports floorplan
