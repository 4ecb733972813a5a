# ----------------------------------------------------------------------------
# eqcheck_verdict.tcl : verdict of one equivalence job
# ----------------------------------------------------------------------------
# tclsh eqcheck_verdict.tcl FOLDER WANTED
# WANTED is equal, unequal or undecided. Exits 0 only when the job's report
# gives that verdict.

package require json

lassign $argv folder wanted

# Checker exit codes
set verdicts {0 equal 1 unequal 2 undecided 3 refused 4 refused 5 failed}

set path [file join $folder report.json]
if {![file exists $path]} {
    puts "verdict: none, $path missing, so the checker gave no answer"
    exit 1
}
set channel [open $path]
set report [::json::json2dict [read $channel]]
close $channel

set code [dict get $report exit_code]
set verdict [expr {[dict exists $verdicts $code] ? [dict get $verdicts $code] : "failed"}]
puts "verdict: $verdict (exit $code, [dict get $report verdict]) [dict get $report why]"

# First difference, where the checker found one
set comparison [dict get $report comparison]
puts "differences: [dict get $comparison differences_found]"
foreach difference [lrange [dict get $comparison differences] 0 0] {
    puts "first: [dict get $difference golden] in frame [dict get $difference frames]"
}

exit [expr {$verdict eq $wanted ? 0 : 1}]
