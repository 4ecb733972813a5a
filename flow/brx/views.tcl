# ----------------------------------------------------------------------------
# views.tcl : brx abstract, or one corner's timing model
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# Without CORNER the abstract is written, with it (slow, typical or fast)
# that corner's timing model
set corner   [env_or CORNER ""]
set db_file  [env_or DB_IN    $out_dir/patch.odb]
set view_dir [env_or VIEW_DIR $out_dir]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq ""} {
  read_kit_views
  read_db $db_file
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set view_sdc  [env_or VIEW_SDC  $out_dir/views.sdc]
set view_spef [env_or VIEW_SPEF $out_dir/patch.spef]

# The partitions are timed by their own model of the same corner
dict set corner_suffix typical TT
set corner_names   [list $corner]
set timing_corners [list $corner]
set extra_libs     [dict create $corner {}]
use_partition_views

read_kit_timing
read_db $db_file
read_spef $view_spef

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $view_dir/${design_name}_$corner.lib
