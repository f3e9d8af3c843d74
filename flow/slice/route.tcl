# Slice routing

set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs [list $sram_lef $engine_view_dir/$engine_master.lef]
set macro_libs [list $sram_lib $engine_view_dir/${engine_master}_<corner>.lib]
set input_db $build_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/common/cts_common.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/route_common.tcl

# Route signals on M2 to M7, under the M7 bands that the floorplan keeps for the chip
set_routing_layers -signal $slice_signal_layers -clock $clock_layers_slice

# Pull the M5 straps back from the engines' south pins
# Where a core strap on M5 ends just under an engine pin on the same track, with its via to
# the M6 strap along the engine's edge, the pin cannot be reached (a short to VDD at the
# scan_en pin of g_engine[4]). Such a strap end is cut back below the pin, together with
# the vias and via pads in the cut part. The strap keeps its rail vias and its other M6
# vias, the rails keep their M1 to M2 vias, which run along a whole row, and the mesh
# keeps its stacks.
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer M5]
set pin_clearance [ord::microns_to_dbu 0.6]
set cut_straps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  set edge [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] != $edge} {
      continue
    }
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        set vias {}
        set straps {}
        foreach box [$swire getWires] {
          if {[$box xMax] <= [$pin xMin] || [$box xMin] >= [$pin xMax]} {
            continue
          }
          if {[$box yMax] <= $edge - $pin_clearance || [$box yMin] >= $edge} {
            continue
          }
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
              set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] in {M2 M3 M4 M5}} {
              lappend vias $box
            }
          } elseif {[$box getTechLayer] eq $strap_layer} {
            lappend straps $box
          } elseif {[[$box getTechLayer] getName] in {M3 M4}} {
            lappend vias $box
          }
        }
        foreach strap $straps {
          set bottom [$strap yMin]
          set top [expr {$edge - $pin_clearance}]
          set type [$strap getWireShapeType]
          set x0 [$strap xMin]
          set x1 [$strap xMax]
          odb::dbSBox_destroy $strap
          odb::dbSBox_create $swire $strap_layer $x0 $bottom $x1 $top $type
          foreach via $vias {
            if {[$via yMax] > $top} {
              odb::dbSBox_destroy $via
            }
          }
          puts [format "Cut the %s strap at x %.3f back to y %.3f under %s/%s" $net_name \
            [ord::dbu_to_microns $x0] [ord::dbu_to_microns $top] [$inst getName] [[$iterm getMTerm] getName]]
          incr cut_straps
        }
      }
    }
  }
}
puts "Cut $cut_straps M5 straps back from engine pins"

# Reserve pin access on the lower layers
# M2 carries the rails and reaches every cell pin, and M4 and M5 hold the engines' and the
# SRAMs' pins. M6 and M7 keep their whole capacity, because the engines block M1 to M5 and
# the first routes overflow horizontally over them, where M6 is the only layer left.
foreach {layer adjustment} {M2 0.30 M3 0.20 M4 0.20 M5 0.15 M6 0.0 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# The constraints are read again on the routes' wires, so that the port delays count from
# the register nearest the mean clock arrival as routed.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $sdc_file
estimate_parasitics -global_routing
write_stage_reports global_route
set clock_report_file $report_dir/global_route.clock
source $project_dir/scripts/clock_report.tcl

# Repair on global routes, then update the touched routes
set setup_margin 10
set hold_margin 15
global_route -start_incremental
# Assign SLVT by slack, where the settings ask for it
vt_step slice

repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
write_stage_reports global_route_repaired

# Route in detail only with setup nearly met
# A miss of more than 2% of the period at this point has not closed in detailed routing,
# so the run stops here for its cause to be found.
set setup_floor -15.0
set global_wns [sta::worst_slack -max]
if {$global_wns < $setup_floor} {
  error [format "setup misses by %.1f ps on global routes, beyond %.1f ps: not routing in detail" $global_wns $setup_floor]
}

# Check antennas on global routes
repair_antennas
check_antennas

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_routed_design $report_dir/route_drc.rpt

# Save the routed design before extraction, which drops the router's patches
write_db $build_dir/routed.odb

# Time on extracted parasitics
read_extracted_parasitics $build_dir/routed.spef
read_sdc $sdc_file
foreach timing_corner [dict keys $timing_corners] {
  read_spef -corner $timing_corner $build_dir/routed.spef
}
write_stage_reports routed
set clock_report_file $report_dir/routed.clock
source $project_dir/scripts/clock_report.tcl
