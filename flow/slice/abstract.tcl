# Slice views for chip integration

set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs [list $sram_lef $engine_view_dir/$engine_master.lef]
set macro_libs [list $sram_lib $engine_view_dir/${engine_master}_$corner.lib]
set input_db [file normalize [env_or_default ABSTRACT_SOURCE $build_dir/final.odb]]

# Drive the inputs ideally
# The constraints' driving cells name the slow library, and the clock port's would count in
# every arc of the model. set_drive does not take a driving cell back, so the views are timed
# with a copy of the constraints folder that has every set_driving_cell line left out.
set view_dir $build_dir/views
file mkdir $view_dir
set model_dir $view_dir/model_sdc_$corner
file delete -force $model_dir
file mkdir $model_dir
set dropped 0
foreach source_path [glob -directory [file dirname $sdc_file] *.sdc] {
  set source_sdc [open $source_path r]
  set target_sdc [open [file join $model_dir [file tail $source_path]] w]
  while {[gets $source_sdc line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
    } else {
      puts $target_sdc $line
    }
  }
  close $source_sdc
  close $target_sdc
}
if {$dropped == 0} {
  error "no set_driving_cell line found in [file dirname $sdc_file]"
}
set sdc_file [file join $model_dir [file tail $sdc_file]]
puts "Timing the views with $sdc_file, $dropped driving-cell lines left out"

# Time the routed slice with its built tree
set ::clock_tree_built 1
source $flow_dir/common/load_design.tcl
read_spef [file rootname $input_db].spef

# Write the timing model of this corner and the abstract
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "Wrote $view_dir/${design}_$corner.lib and $view_dir/$design.lef"
