# ----------------------------------------------------------------------------
# eqcheck_job.tcl : job file of one equivalence check
# ----------------------------------------------------------------------------
# tclsh eqcheck_job.tcl FOLDER TOP CLOCKS HOLDS LIBRARIES WALL THREADS
# FOLDER/in holds net.v, ref.v.boxes, and either the RTL's reference ref.v
# with the stages of synthesis, or golden.v, a netlist that net.v must equal.

lassign $argv folder top clocks holds libraries wall threads

proc quoted {items} {
    return "\[[join [lmap item $items { format '%s' $item }] {, }]\]"
}

set constants {}
foreach hold $holds {
    lassign [split $hold =] port value
    lappend constants "$port: $value"
}

set netlists [file exists [file join $folder in golden.v]]
set golden [expr {$netlists ? "in/golden.v" : "in/ref.v"}]

set job [list \
    {input_paths:} \
    "  - \['$golden', 'in/ref.v.boxes'\]" \
    {  - ['in/net.v', 'in/ref.v.boxes']} \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: [quoted $libraries]" \
    "mode: replace" \
    "clock: [quoted $clocks]" \
    "constants: {[join $constants {, }]}" \
    "budget_wall_s: $wall" \
    "threads: $threads" \
    {report_json: 'report.json'} \
    {log_file: 'eqcheck.log'}]

# The RTL's reference holds word cells
if {!$netlists} { lappend job "golden_x: free" "coarse_cells: true" }

# Glitches and crossings are left to the crossing check where clocks meet
if {[llength $clocks] > 1} { lappend job "control_rule: off" }
if {[file isdirectory [file join $folder in stages]]} { lappend job {hints: ['in/stages']} }

set channel [open [file join $folder job.yaml] w]
puts $channel [join $job \n]
close $channel
