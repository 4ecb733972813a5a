# ----------------------------------------------------------------------------
# short.tcl : the router's wiring check on an ECO layout with a short
# ----------------------------------------------------------------------------

source flow/brx_port/setup.tcl
source flow/common/eco.tcl
set_thread_count $threads
set eco_name eco2-check

read_db [env_or DB_IN build/brx_port_eco2/eco2.odb]
set block [ord::get_db_block]

# An M2 bar of the ECO's new net across the wire of the next M2 track's net
set victim [$block findNet eco2_soft0_d]
set shape [lindex [lsearch -all -inline -index 0 [wire_rects [$victim getWire]] [[ord::get_db_tech] findLayer M2]] 0]
lassign $shape layer x1 y1 x2 y2
set bar [odb::dbNet_create $block eco2_check_bar]
$bar setSpecial
set swire [odb::dbSWire_create $bar ROUTED]
odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 + 200}] [expr {$y2 + 200}] NONE
puts "eco2-check: bar of [expr {$x2 - $x1 + 200}] by [expr {$y2 - $y1 + 200}] nm on M2 over [$victim getName]"

if {[check_wiring $out_dir/check_drc.rpt] > 0} {
  error "eco2-check: the wiring breaks the router's rules, see $out_dir/check_drc.rpt"
}
