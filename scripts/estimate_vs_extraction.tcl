# ----------------------------------------------------------------------------
# estimate_vs_extraction.tcl : route estimate against extraction, worst paths
# ----------------------------------------------------------------------------

# The top's routed stage is read once with the global-route estimate and once
# extracted, and the worst endpoints of the estimate are timed both ways.

source [file join [file dirname [file normalize [info script]]] .. flow brx setup.tcl]
set_thread_count $threads

set stage    [env_or STAGE route]
set count    [env_or PATHS 20]
set out_file [env_or REPORT $out_dir/estimate_vs_extraction.rpt]

set timing_corners {slow}
use_partition_views
read_kit_timing
read_db $out_dir/$stage.odb
set_kit_wire_values
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc endpoint_slacks {count} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -sort_by_slack] {
    lappend slacks [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return [lrange [lsort -real -index 1 $slacks] 0 [expr {$count - 1}]]
}

# Estimate
estimate_parasitics -global_routing
set estimated [endpoint_slacks 5000]
set estimate_of [dict create]
foreach item $estimated {
  dict set estimate_of {*}$item
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_file.spef
read_spef $out_file.spef
set extracted [endpoint_slacks 5000]
set extraction_of [dict create]
foreach item $extracted {
  dict set extraction_of {*}$item
}

proc slack_text {table pin} {
  if {[dict exists $table $pin]} {
    return [format %.1f [dict get $table $pin]]
  }
  return "> last"
}

set report [open $out_file w]
foreach {title list} [list "worst by the estimate" [lrange $estimated 0 [expr {$count - 1}]] \
                           "worst by extraction" [lrange $extracted 0 [expr {$count - 1}]]] {
  puts $report "$title"
  puts $report [format "  %-64s %10s %10s" endpoint estimate extracted]
  foreach item $list {
    set pin [lindex $item 0]
    puts $report [format "  %-64s %10s %10s" $pin [slack_text $estimate_of $pin] [slack_text $extraction_of $pin]]
  }
}
close $report
file delete $out_file.spef
puts "estimate_vs_extraction: $out_file"
