proc setting { name default } {
  expr { [info exists ::env($name)] ? $::env($name) : $default }
}

# standard-cell area and free core of a database, in um2
# taps, fill and decap have no signal pin and are left out, as the netlist holds none of them
proc areas { path } {
  if { ![file exists $path] } {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set scale [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr { [$term getSigType] ni {POWER GROUND} }]
    }
    if { $signals } {
      set cells [expr { $cells + double([$master getWidth]) * [$master getHeight] / $scale }]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr { $rows + double([$box dx]) * [$box dy] / $scale }]
  }
  odb::dbDatabase_destroy $db
  if { $rows <= 0 || $cells <= 0 } {
    error "$path has no rows or no standard cells"
  }
  return [list $cells $rows]
}

set signoff [setting SIGNOFF_DIR build/signoff]
set build [setting BUILD_DIR build]
set figures [setting FIGURES build/figures]
file mkdir $figures
file delete $figures/utilization.txt

set target 53.0
set tolerance 0.6

set lines {}
set failures {}
foreach partition {rdc_bank rdc_tracker} {
  set upper [string toupper $partition]
  set floorplan [setting ${upper}_FLOORPLAN $build/$partition/2_floorplan.odb]
  set final [setting ${upper}_DIR $signoff/$partition]/layout/final.odb

  # at the floorplan: the synthesized netlist's cells
  lassign [areas $floorplan] cells free
  set utilization [expr { 100.0 * $cells / $free }]
  lappend lines "utilization_floorplan_${partition}_pct [format %.2f $utilization]"
  lappend lines "free_core_${partition}_um2 [format %.1f $free]"

  # the width is rounded to a whole step of eight sites, which moves the figure by up to 0.56
  # points on the bank, and tie cells are split per load after the outline is sized
  if { abs($utilization - $target) > $tolerance } {
    lappend failures "$partition starts at [format %.2f $utilization]%, not $target% within $tolerance points"
  }

  # placed and routed, in the same outline
  lassign [areas $final] placed final_free
  if { abs($final_free - $free) > 0.01 } {
    lappend failures "$partition has [format %.1f $final_free] um2 of rows at the end,\
      [format %.1f $free] at the floorplan"
  }
  lappend lines "utilization_placed_${partition}_pct [format %.2f [expr { 100.0 * $placed / $final_free }]]"
}

set output [open $figures/utilization.txt w]
puts $output [join $lines \n]
foreach failure $failures {
  puts "miss: $failure"
}
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
puts $output $verdict
close $output
puts "utilization $verdict"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
