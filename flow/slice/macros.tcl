# Macro and engine placement

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_centre_x [expr {($core_left + $core_right) / 2}]

# Find the macros and engines by master, indexed by their generate loop
proc instances_by_index {block master_name loop_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp "${loop_name}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
      error "[$inst getName] is not inside $loop_name"
    }
    dict set found $index $inst
  }
  return $found
}
set srams [instances_by_index $block $sram_master g_sram]
set engines [instances_by_index $block $engine_master g_engine]
if {[dict size $srams] != $sram_columns * $sram_rows} {
  error "found [dict size $srams] SRAM macros, expected [expr {$sram_columns * $sram_rows}]"
}

# Place the SRAM array at the top of the core in back-to-back pairs; server table in the lowest row
set sram_width [ord::dbu_to_microns [[[dict get $srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[dict get $srams 0] getMaster] getHeight]]
set pair_count [expr {$sram_columns / 2}]
set array_width [expr {$sram_columns * $sram_width + ($pair_count - 1) * $sram_channel}]
set array_height [expr {($sram_rows - 1) * $sram_row_pitch + $sram_height}]
set array_left [expr {$core_centre_x - $array_width / 2}]
set array_bottom [expr {$core_top - $sram_array_top_margin - $array_height}]
set array_bottom [expr {$core_bottom + floor(($array_bottom - $core_bottom) / (8 * $row_height)) * 8 * $row_height}]
dict for {index inst} $srams {
  set row [expr {$index / $sram_columns}]
  set column [expr {$index % $sram_columns}]
  set x [expr {$array_left + $column * $sram_width + ($column / 2) * $sram_channel}]
  set y [expr {$array_bottom + $row * $sram_row_pitch}]
  # Mirror every second macro about the Y axis so that its pins face the channel on its right
  set orientation [expr {$column % 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
puts [format "SRAM array %.2f x %.2f um at (%.2f, %.2f)" $array_width $array_height $array_left $array_bottom]

# Place the engines in two rows, centred under the array
set engine_count [dict size $engines]
if {$engine_count > 0} {
  set engine_width [ord::dbu_to_microns [[[dict get $engines 0] getMaster] getWidth]]
  set engine_height [ord::dbu_to_microns [[[dict get $engines 0] getMaster] getHeight]]
  set engine_columns [expr {($engine_count + 1) / 2}]
  set engines_width [expr {$engine_columns * $engine_width + ($engine_columns - 1) * $engine_gap_x}]
  set engines_left [expr {$core_centre_x - $engines_width / 2 + $engine_offset_x}]
  set engines_bottom [expr {$core_bottom + $engine_array_bottom}]
  dict for {index inst} $engines {
    set row [expr {$index / $engine_columns}]
    set column [expr {$index % $engine_columns}]
    set x [expr {$engines_left + $column * ($engine_width + $engine_gap_x)}]
    set y [expr {$engines_bottom + $row * ($engine_height + $engine_gap_y)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
  puts [format "Engines %d of %.2f x %.2f um from (%.2f, %.2f)" \
    $engine_count $engine_width $engine_height $engines_left $engines_bottom]
}
