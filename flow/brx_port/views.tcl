# ----------------------------------------------------------------------------
# views.tcl : brx_port abstract, or one corner's timing model
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# Without CORNER the abstract is written, with it (slow, typical or fast)
# that corner's timing model
set corner   [env_or CORNER ""]
set db_file  [env_or DB_IN $out_dir/eco.odb]
set view_sdc [env_or VIEW_SDC $out_dir/views.sdc]
dict set corner_suffix typical TT
dict set extra_libs    typical {}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq ""} {
  read_kit_views
  read_db $db_file
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set timing_corners [list $corner]
read_kit_timing
read_db $db_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/views_$corner.spef
read_spef $out_dir/views_$corner.spef

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $out_dir/${design_name}_$corner.lib
