# Slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Return the offset from the core edge of the first strap centred on centre + k * pitch
proc first_offset {edge centre pitch width} {
  set first [expr {ceil(($edge - $centre + $width / 2) / $pitch) * $pitch + $centre}]
  return [expr {$first - $edge}]
}

# Centre each M6 pair on a multiple of its pitch, VDD below and VSS above
set m6_shift [expr {$slice_m6_pitch / 4}]
set m6_offset [first_offset $core_bottom [expr {-$m6_shift}] $slice_m6_pitch $slice_m8_width]
set m6_spacing [expr {$slice_m6_pitch / 2 - $slice_m6_width}]
set m8_spacing [expr {$slice_m6_pitch / 2 - $slice_m8_width}]

# Centre each M9 pair on a multiple of its pitch, VDD to the west
# Every other pair then lies inside an M7 band and gets no stack, and the rest stand under the bump columns.
set m9_offset [first_offset $core_left [expr {-($slice_m9_width + $slice_m9_spacing) / 2}] \
  $slice_m9_pitch $slice_m9_width]

# Build the core grid from the rails to the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $slice_m5_width -spacing $slice_m5_spacing \
  -pitch $slice_m5_pitch -offset [expr {$slice_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $slice_m6_width -spacing $m6_spacing \
  -pitch $slice_m6_pitch -offset $m6_offset -starts_with POWER

# Lay each M9 strap of this pass as narrow columns
# A stack's M7 pad is as wide as the M9 strap above it, and the deck allows M7 no wider
# than 0.64 um, so each crossing gets one narrow stack a column. The grid builder drops
# a column that comes within 1.0 um of another, even of its own net.
foreach net {VDD VSS} strap_offset [list $m9_offset [expr {$m9_offset + $slice_m9_width + $slice_m9_spacing}]] {
  for {set column 0} {$column < $slice_m9_columns} {incr column} {
    set column_offset [expr {$strap_offset + ($column - ($slice_m9_columns - 1) / 2.0) * $slice_m9_column_pitch}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $slice_m9_column_width \
      -pitch $slice_m9_pitch -offset $column_offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_m6_m9

# Join the SRAM supply pins on M4 to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Join the engines' M5 supply pins to the M6 straps that cross them
define_pdn_grid -name engine -macro -cells $engine_master -voltage_domains CORE
add_pdn_connect -grid engine -layers {M5 M6}

pdngen

# Widen each group of M9 columns into the whole strap
# The grid builder lays no strap over another one's vias, so the whole straps are drawn
# here, and the second pass finds them in place.
set block [ord::get_db_block]
set m9_layer [[ord::get_db_tech] findLayer M9]
set strap_dbu [ord::microns_to_dbu $slice_m9_width]
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set columns {}
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $m9_layer} {
      lappend columns [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $wire]
    }
  }
  set groups {}
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column left bottom right top
    if {[llength $groups] > 0 && $left - [lindex $groups end 0] < $strap_dbu} {
      lset groups end 2 $right
      lset groups end 4 [expr {[lindex $groups end 4] + 1}]
    } else {
      lappend groups [list $left $bottom $right $top 1]
    }
  }
  foreach column $columns {
    odb::dbSBox_destroy [lindex $column 4]
  }
  foreach group $groups {
    lassign $group left bottom right top count
    if {$count != $slice_m9_columns} {
      error "pdn: $count M9 columns of $net_name at x = [ord::dbu_to_microns $left], not $slice_m9_columns"
    }
    set centre [expr {($left + $right) / 2}]
    odb::dbSBox_create $swire $m9_layer [expr {$centre - $strap_dbu / 2}] $bottom \
      [expr {$centre + $strap_dbu / 2}] $top STRIPE
  }
  puts "pdn: [llength $columns] M9 columns of $net_name widened into [llength $groups] straps"
}

# Lay the M8 straps on the M6 straps of their net and join them to M9
# The grid builder makes no M6 to M9 stack under an M8 strap, so M8 is added in a
# second pass, once the stacks stand. Its straps then cover the stacks' own M8 pads.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M8 -width $slice_m8_width -spacing $m8_spacing \
  -pitch $slice_m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid mesh -layer M9 -width $slice_m9_width -spacing $slice_m9_spacing \
  -pitch $slice_m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Write the bumps as sign-off feed points
# Each pad feeds every M9 strap of its net that lies under it, at the bump centre and
# three eighths of the pad above and below it.
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$bump_offset + $column * $bump_pitch < $core_right} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch < $core_top} {incr row} {
    set bump_x [expr {$bump_offset + $column * $bump_pitch}]
    set bump_y [expr {$bump_offset + $row * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set pad_left [expr {$bump_x - $bump_pad / 2}]
    set pad_bottom [expr {$bump_y - $bump_pad / 2}]
    set pad_right [expr {$bump_x + $bump_pad / 2}]
    set pad_top [expr {$bump_y + $bump_pad / 2}]

    # Find the straps of the net that lie wholly under the pad
    set columns {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        set left [ord::dbu_to_microns [$wire xMin]]
        set bottom [ord::dbu_to_microns [$wire yMin]]
        set right [ord::dbu_to_microns [$wire xMax]]
        set top [ord::dbu_to_microns [$wire yMax]]
        if {$layer eq "M9" && $left >= $pad_left && $right <= $pad_right} {
          lappend columns [expr {($left + $right) / 2}]
        }
      }
    }
    if {[llength $columns] == 0} {
      error "pdn: no $net_name straps lie under the bump at ($bump_x, $bump_y)"
    }

    foreach x [lsort -real -unique $columns] {
      foreach step {-1 0 1} {
        set y [expr {$bump_y + $step * $bump_pad * 3 / 8}]
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    dict incr bumps $net_name
  }
}
set sources_file [open $build_dir/power_sources.toml w]
dict for {net_name list} $points {
  puts $sources_file "sources.$net_name = \[[join $list {, }]\]"
}
close $sources_file
puts "Wrote [llength [dict get $points VDD]] VDD points under [dict get $bumps VDD] bumps and\
  [llength [dict get $points VSS]] VSS points under [dict get $bumps VSS] bumps to $build_dir/power_sources.toml"
