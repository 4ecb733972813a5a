# ----------------------------------------------------------------------------
# synth.tcl : synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set sdc      [setting SYNTH_SDC]
set rtl      [setting SYNTH_RTL]
set boxes    [setting SYNTH_BLACKBOX]
file mkdir $out

# ------------------------------------------------------------- Libraries -----

# The first library sets the units (ps, fF), so the macros' come last
read_liberty [setting SYNTH_LIBS]
read_liberty [setting SYNTH_MACRO_LIBS]
read_lef [setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]

# ------------------------------------------------------------------- RTL -----

set box_options {}
foreach box $boxes { lappend box_options -blackbox $box }
read_rtl -top $top -ignore_assertions {*}$box_options $rtl

# ------------------------------------------------------------- Registers -----

# Registers keep their names, polarity and constant or equal copies, so that
# the sign-off comparison with the RTL pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are kept for the cell counts, with logic optimized across them
set_keep_hierarchy -all -across

# ------------------------------------------------------------ Synthesize -----

set_thread_count [setting SYNTH_THREADS 4]
read_sdc -read_dir /opt/signoff $sdc
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# --------------------------------------------------------------- Reports -----

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_usage.txt
write_register_record -flat $out/synth_registers.tsv

# Cells and area by unit: the top's own, then each module below it with all
# that it holds
set own [dict create]
set children [dict create]
set module ""
set channel [open $out/synth_usage.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^=== (.+) ===} $line -> name]} {
        set module [expr {[string match "* *" $name] ? "" : $name}]
        if {$module ne ""} { dict set children $module {} }
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> count area]} {
        dict set own $module [list $count $area]
    } elseif {[regexp {^\s+(\d+)\s+-\s{3}(\S+)$} $line -> count child]} {
        dict set children $module $child $count
    }
}
close $channel

proc holds {module} {
    if {![dict exists $::own $module]} { return {0 0.0} }
    lassign [dict get $::own $module] cells area
    dict for {child count} [dict get $::children $module] {
        lassign [holds $child] child_cells child_area
        incr cells [expr {$count * $child_cells}]
        set area [expr {$area + $count * $child_area}]
    }
    return [list $cells $area]
}

set rows [dict create "$top (own)" [list 1 {*}[dict get $own $top]]]
dict for {child count} [dict get $children $top] {
    regsub {\$\d+$} $child "" unit
    lassign [holds $child] cells area
    lassign [expr {[dict exists $rows $unit] ? [dict get $rows $unit] : {0 0 0.0}}] copies sum sum_area
    dict set rows $unit [list [expr {$copies + $count}] [expr {$sum + $count * $cells}] \
                             [expr {$sum_area + $count * $area}]]
}

set threshold [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
        dict incr threshold $tag
    } else {
        dict incr threshold other
    }
}

set channel [open $out/cells.txt w]
puts $channel [format "%-24s %6s %8s %12s" unit copies cells area_um2]
dict for {unit row} $rows {
    lassign $row count cells area
    puts $channel [format "%-24s %6d %8d %12.1f" $unit $count $cells $area]
}
puts $channel ""
puts $channel [format "%-24s %8d" total $total]
foreach tag {L R SL other} {
    set share [expr {$total ? 100.0 * [dict get $threshold $tag] / $total : 0.0}]
    puts $channel [format "%-24s %8d %11.1f%%" "vt $tag" [dict get $threshold $tag] $share]
}
puts $channel [format "%-24s %12.1f" "worst slack ps, ideal" [worst_slack -max]]
close $channel

# --------------------------------------------------------------- Netlist -----

write_netlist -flat -paths $out/synth.v
