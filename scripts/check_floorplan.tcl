set levels [expr { [info exists ::env(CHECK_LEVELS)] ? $::env(CHECK_LEVELS) : "rdc_bank" }]
set build [expr { [info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build" }]
set database [expr { [info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "" }]
# a database from before the scan stage has no chains to check
set scan [expr { [info exists ::env(CHECK_SCAN)] ? $::env(CHECK_SCAN) : 1 }]
set failures 0
set checked 0
set listed {}

proc fail { message } {
  global failures level
  puts "FAIL $level: $message"
  incr failures
}

# a miss that signoff/pending lists under one of this script's keys is reported, not failed
proc miss { key message } {
  global level listed
  if { [pending $key] } {
    puts "MISS $level: $message, listed in signoff/pending under $key"
    lappend listed $key
  } else {
    fail "$message, not listed in signoff/pending under $key"
  }
}

proc pending { key } {
  set source [open signoff/pending]
  set text [read $source]
  close $source
  return [regexp -line "^$key\\s" $text]
}

proc um { dbu } {
  global block
  return [expr { double($dbu) / [$block getDbUnitsPerMicron] }]
}

proc open_db { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc clock_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set input [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc setting { level name } {
  set source [open flow/$level/config.mk]
  set text [read $source]
  close $source
  regexp -line "^export $name = (.*)$" $text -> value
  return $value
}

# scan inputs and ports that a net reaches, through buffers and inverters
proc scan_sinks { net { pin SI } } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] eq $pin } {
      lappend found [list flop $inst]
    } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      lappend found {*}[scan_sinks [[$inst findITerm Y] getNet] $pin]
    }
  }
  return $found
}

proc package_constant { name } {
  set source [open rtl/rdc_pkg.sv]
  regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" [read $source] -> value
  close $source
  return $value
}

# pin sides, by port pattern
set sides {
  rdc_bank {req_* top rsp_* top cfg_* top stat_* top trk_* bottom clk bottom rst_n bottom
    test_mode bottom scan_* bottom}
  rdc_tracker {trk_* left cpl_* left stat_* left mc_* right clk bottom rst_n bottom
    test_mode bottom scan_* bottom}
  rdc_top {ha_* left mc_* right reg_* top droop_alarm top clk bottom rst_n bottom sens_* bottom
    test_mode bottom scan_* bottom}
}
# macro orientations, by instance pattern in name order
set orients {
  rdc_bank {fakeram_256x128 {MY MY R0}}
  rdc_tracker {fakeregfile_64x64 R0 fakeregfile_32x46 R0}
  rdc_top {rdc_bank {R0 R0 MY MY} rdc_tracker R0 pm_sensor R0}
}
set scan_chains {
  rdc_bank {clk BANK_SCAN_CHAINS}
  rdc_tracker {clk TRACKER_SCAN_CHAINS}
  rdc_top {clk TOP_CLK_SCAN_CHAINS sens_ref_clk TOP_REF_SCAN_CHAINS}
}
set top_layers {rdc_bank M5 rdc_tracker M5 rdc_top M7}

foreach level $levels {
  # placed.odb, else the global placement, unless a database is named
  set db_path $build/$level/$database
  if { $database eq "" } {
    set db_path $build/$level/placed.odb
    if { ![file exists $db_path] } {
      set db_path $build/$level/5_1_global_place.odb
    }
  }
  if { ![file exists $db_path] || ![file exists $build/$level/2_floorplan.odb] } {
    fail "no placed database"
    continue
  }
  incr checked

  # utilization at the floorplan: synthesized cells over the rows
  set db [open_db $build/$level/2_floorplan.odb]
  set block [[$db getChip] getBlock]
  set cells 0
  set rows 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match TAPCELL* [$master getName]] } {
      set cells [expr { $cells + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  foreach row [$block getRows] {
    set rows [expr { $rows + double([[$row getBBox] dx]) * [[$row getBBox] dy] }]
  }
  set utilization [expr { 100.0 * $cells / $rows }]
  if { $level ne "rdc_top" && abs($utilization - [setting $level CORE_UTILIZATION]) > 1.0 } {
    fail [format "floorplan utilization %.1f%%, target %s%%" $utilization [setting $level CORE_UTILIZATION]]
  }
  odb::dbDatabase_destroy $db

  set db [open_db $db_path]
  set tech [$db getTech]
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]

  # routing layers: the flow's limit, and supply pins of a partition on M5
  if { [setting $level MAX_ROUTING_LAYER] ne [dict get $top_layers $level] } {
    fail "routes to [setting $level MAX_ROUTING_LAYER], target [dict get $top_layers $level]"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        set supply [expr { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 }]
        if { $level ne "rdc_top" && $supply && $layer ne "M5" } {
          fail "supply pin [$bterm getName] on $layer"
        }
        if { !$supply && [[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer [dict get $top_layers $level]] getRoutingLevel] } {
          fail "pin [$bterm getName] on $layer"
        }
      }
    }
  }

  # pin sides
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side [expr { [$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom"
      : [$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : "inside" }]
    set expected ""
    foreach { pattern edge } [dict get $sides $level] {
      if { [string match $pattern $name] } {
        set expected $edge
        break
      }
    }
    if { $side ne $expected } {
      fail "port $name on the $side edge, target '$expected'"
    }
  }

  # macros: orientation, and for the top the row, channels and sensor
  set macros {}
  foreach { master wanted } [dict get $orients $level] {
    set found {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq $master } {
        lappend found [list [$inst getName] $inst]
      }
    }
    if { [llength $found] != [llength $wanted] } {
      fail "[llength $found] instances of $master, target [llength $wanted]"
      continue
    }
    foreach pair [lsort -dictionary -index 0 $found] orient $wanted {
      set inst [lindex $pair 1]
      lappend macros $inst
      if { [$inst getOrient] ne $orient } {
        fail "[$inst getName] is [$inst getOrient], target $orient"
      }
    }
  }
  if { $level eq "rdc_top" } {
    set ratio [expr { double([$die dx]) / [$die dy] }]
    set aspect [format "die aspect %.2f (%.2f x %.2f um)" $ratio [um [$die dx]] [um [$die dy]]]
    if { $ratio < 1.8 || $ratio > 2.3 } {
      miss aspect "$aspect, target about 2 (1.8 to 2.3)"
    } elseif { [pending aspect] } {
      fail "$aspect meets its target, but signoff/pending still lists aspect"
    }
    set row [lsort -integer -index 1 [lmap inst $macros { list $inst [[$inst getBBox] xMin] }]]
    set names [lmap item $row { [lindex $item 0] getName }]
    if { $names ne {u_bank0 u_bank1 u_sensor u_bank2 u_bank3 u_tracker} } {
      fail "row order $names"
    }
    foreach { west east } {u_bank0 u_bank1 u_bank2 u_bank3 u_bank3 u_tracker} {
      set gap [um [expr { [[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax] }]]
      if { $gap > 10.0 } {
        fail [format "channel %s to %s is %.2f um, at most 10" $west $east $gap]
      }
    }
    set sensor [[$block findInst u_sensor] getBBox]
    set offset_x [um [expr { ([$sensor xMin] + [$sensor xMax] - [$die xMin] - [$die xMax]) / 2.0 }]]
    set offset_y [um [expr { ([$sensor yMin] + [$sensor yMax] - [$die yMin] - [$die yMax]) / 2.0 }]]
    if { hypot($offset_x, $offset_y) > 1.0 } {
      fail [format "sensor centre %.2f um off the die centre" [expr { hypot($offset_x, $offset_y) }]]
    }

    # keep-out: no cell or row within 5 um, and M1 to M4 blocked over the sensor and its ring
    set keep [expr { round(5.0 * [$block getDbUnitsPerMicron]) }]
    set x1 [expr { [$sensor xMin] - $keep }]
    set y1 [expr { [$sensor yMin] - $keep }]
    set x2 [expr { [$sensor xMax] + $keep }]
    set y2 [expr { [$sensor yMax] + $keep }]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { ![[$inst getMaster] isBlock] && [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
        fail "[$inst getName] inside the sensor's keep-out"
      }
    }
    set rows_inside 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
        incr rows_inside
      }
    }
    if { $rows_inside > 0 } {
      fail "$rows_inside rows inside the sensor's keep-out"
    }
    foreach layer {M1 M2 M3 M4} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if { [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x1 && [$box yMin] <= $y1
             && [$box xMax] >= $x2 && [$box yMax] >= $y2 } {
          set covered 1
        }
      }
      if { !$covered } {
        fail "no $layer routing blockage over the sensor's keep-out"
      }
    }
  }

  if { !$scan } {
    puts [format "%s: %s, floorplan utilization %.1f%%, scan chains not checked" $level [file tail $db_path] \
      $utilization]
    odb::dbDatabase_destroy $db
    continue
  }

  # scan flops and chains
  set enabled [lmap item [scan_sinks [[$block findBTerm scan_en] getNet] SE] { lindex $item 1 }]
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
      fail "[$inst getName] is a $master, not a scan flop"
    }
    if { [regexp {^(SDFH|ICG)} $master] && [lsearch -exact $enabled $inst] < 0 } {
      fail "[$inst getName] has SE off scan_en"
    }
    if { [string match SDFH* $master] } {
      incr flops
    }
  }
  set stitched 0
  set per_clock {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set out ""
    while { $net ne "NULL" } {
      set sinks [scan_sinks $net]
      set next [lsearch -all -inline -index 0 $sinks flop]
      set ports [lsearch -all -inline -index 0 $sinks port]
      if { [llength $next] > 1 } {
        fail "chain $index forks after $last"
        break
      }
      if { [llength $next] == 0 } {
        set out [lindex $ports 0 1]
        break
      }
      set inst [lindex $next 0 1]
      incr length
      set last [$inst getName]
      lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm QN] getNet]
    }
    if { $length == 0 } {
      continue
    }
    incr stitched $length
    if { $out ne "scan_out\[$index\]" } {
      fail "chain $index ends at '$out'"
    }
    if { $length > 500 } {
      fail "chain $index holds $length flops"
    }
    if { [llength [lsort -unique $clocks]] != 1 } {
      fail "chain $index mixes clocks [lsort -unique $clocks]"
    }
    if { [string match *stage1* $last] } {
      fail "chain $index ends on the synchronizer stage $last"
    }
    dict incr per_clock [lindex $clocks 0]
  }
  if { $stitched != $flops } {
    fail "$stitched of $flops scan flops on chains"
  }
  foreach { clock constant } [dict get $scan_chains $level] {
    set count [expr { [dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0 }]
    if { $count != [package_constant $constant] } {
      fail "$count chains on $clock, target [package_constant $constant]"
    }
  }
  puts [format "%s: %s, floorplan utilization %.1f%%, %d scan flops on chains %s" $level \
    [file tail $db_path] $utilization $flops $per_clock]
  odb::dbDatabase_destroy $db
}

set notes [lmap key $listed { string cat "listed miss " $key }]
if { !$scan } {
  lappend notes "scan chains not checked"
}
set notes [expr { $notes eq {} ? "" : ", [join $notes {, }]" }]
if { $failures > 0 || $checked == 0 } {
  puts "check_floorplan: FAIL ($failures$notes)"
  exit 1
}
puts "check_floorplan: PASS ($checked levels$notes)"
