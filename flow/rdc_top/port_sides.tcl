source $::env(PROJECT_ROOT)/scripts/port_registers.tcl

# each port register's database instance, the die edge of its pins (west, east, north, south)
# and the mean place of those pins, and those ports. A register at the end of a scan chain that
# also serves a functional port goes with the functional port. With path_name, the buffers and
# inverters between each port and its registers are kept in that variable, by port.
proc port_register_sides { {path_name ""} } {
  if { $path_name ne "" } {
    upvar $path_name path
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set sides {}
  dict for {register ports} [port_register_ports path] {
    set inst [sta::sta_to_db_inst [get_cells $register]]
    set functional [lsearch -all -inline -regexp $ports {^(ha|mc|reg)_}]
    if { [llength $functional] } {
      set ports $functional
    }
    set xs {}
    set ys {}
    foreach port $ports {
      set box [[$block findBTerm $port] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    set gaps [list west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
      south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict set sides $register [list $inst $side $x $y $ports]
  }
  return $sides
}
