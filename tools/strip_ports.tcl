# ----------------------------------------------------------------------------
# strip_ports.tcl : copy of a netlist without some top outputs
# ----------------------------------------------------------------------------
# tclsh strip_ports.tcl NETLIST COPY PORT..

lassign $argv source copy
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# The top module comes last in the netlists of synthesis and layout
set start [lindex [regexp -all -inline -indices {(?n)^module\s} $text] end 0]
set open [string first "(" $text $start]
set close [string first ")" $text $open]
set names {}
foreach name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ","] {
    set name [string trim $name]
    if {$name ni $ports} { lappend names $name }
}
set body [string range $text $close end]

# A removed output stays as a wire, so its drivers keep a net
foreach port $ports {
    set pattern [format {(?n)^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)} $port]
    regsub -all $pattern $body {\1wire\2} body
}

set channel [open $copy w]
puts -nonewline $channel [string range $text 0 $open]
puts -nonewline $channel [join $names ",\n    "]
puts -nonewline $channel $body
close $channel
