# The top's global placement: the common stage, with every port register moved beside its pins.
# The placer pulled some of them far inside (the response valid register 263 um from its pin,
# the reset synchronizers 120 um), so that no tree could clock them all near one arrival and the
# input paths carried the wire. Each is set beside its pins with the buffers and inverters
# between them, and legalized.
source $::env(FLOW_DIR)/rdc_top/port_sides.tcl

rename global_placement global_placement_common
proc global_placement { args } {
  global_placement_common {*}$args

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [expr { round($::env(PORT_REGISTER_INSET) * [$block getDbUnitsPerMicron]) }]
  set moved 0
  dict for {name data} [port_register_sides path] {
    lassign $data inst side x y ports
    set cells [list $inst]
    foreach port $ports {
      if { [dict exists $path $port] } {
        foreach cell [dict get $path $port] {
          lappend cells [sta::sta_to_db_inst [get_cells $cell]]
        }
      }
    }
    foreach cell $cells {
      set master [$cell getMaster]
      set place_x $x
      set place_y $y
      switch $side {
        west { set place_x [expr { [$core xMin] + $inset }] }
        east { set place_x [expr { [$core xMax] - $inset - [$master getWidth] }] }
        south { set place_y [expr { [$core yMin] + $inset }] }
        north { set place_y [expr { [$core yMax] - $inset - [$master getHeight] }] }
      }
      $cell setLocation $place_x $place_y
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
  detailed_placement
  utl::info FLW 110 "$moved port registers, buffers and inverters beside their pins."
}
source $::env(FLOW_DIR)/common/global_place.tcl
