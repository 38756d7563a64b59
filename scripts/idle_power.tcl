source scripts/libraries.tcl

proc setting { name default } {
  expr { [info exists ::env($name)] ? $::env($name) : $default }
}

# activity of a window, the difference of two traces of one run from time 0 to each end
# only the testbench's own tree is kept, because the timer reads one top instance and the
# packages' variables follow it as others
proc saif_difference { later earlier output } {
  set long [open $later]
  set short [open $earlier]
  set result [open $output w]
  set duration {}
  set depth 0
  set skipping 0
  while { [gets $long line] >= 0 } {
    if { [gets $short before] < 0 } {
      error "$earlier ends before $later"
    }
    regsub -all {\\.} $line {} plain
    set opened [regexp -all {\(} $plain]
    set closed [regexp -all {\)} $plain]
    if { $depth == 1 && [regexp {^\s*\(INSTANCE (\S+)$} $line -> instance] && $instance ne "rdc_tb" } {
      set skipping 1
    }
    set depth [expr { $depth + $opened - $closed }]
    if { $skipping } {
      set skipping [expr { $depth > 1 }]
      continue
    }
    if { [regexp {^\(DURATION (\d+)\)$} $line -> end] } {
      if { ![regexp {^\(DURATION (\d+)\)$} $before -> start] } {
        error "$earlier and $later differ at $line"
      }
      set duration [expr { $end - $start }]
      puts $result "(DURATION $duration)"
      continue
    }
    if { ![regexp {^(\s*\(\S+ )(\(T0 .*)$} $line -> name counts] } {
      if { $line ne $before } {
        error "$earlier and $later differ at $line"
      }
      puts $result $line
      continue
    }
    if { ![string equal -length [string length $name] $name $before] } {
      error "$earlier and $later differ at $line"
    }
    set fields {}
    foreach {all key value} [regexp -all -inline {\((\w+) (\d+)\)} $counts] {
      regexp "\\($key (\\d+)\\)" $before -> old
      lappend fields "($key [expr { $value - $old }])"
    }
    puts $result "$name[join $fields { }])"
  }
  close $long
  close $short
  close $result
  if { $duration eq "" || $duration <= 0 } {
    error "$later holds no duration after that of $earlier"
  }
}

# sign-off folders of the three levels
set signoff [setting SIGNOFF_DIR build/signoff]
set figures [setting FIGURES build/figures]
set work [setting POWER_WORK build/idle_power]
set jobs [setting POWER_JOBS 3]
file mkdir $figures $work
file delete $figures/idle_power.txt

set limit 15.0
set annotated_limit 95.0
set idle_cycles 2000
set period_ns 0.943

set netlists {}
foreach level {rdc_top rdc_bank rdc_tracker} {
  set dir [setting [string toupper $level]_DIR $signoff/$level]
  dict set netlists $level $dir/layout/final.v
  dict set parasitics $level $dir/parasitics/TT.spef
  foreach file [list $dir/layout/final.v $dir/parasitics/TT.spef] {
    if { ![file exists $file] } {
      error "no file $file"
    }
  }
}

# cell models from the typical Liberty files
# yosys leaves out the clock gate, whose latch is a state table, so the testbench's own model of
# it stands in
set libraries [lsearch -all -inline [corner_libraries TT] *asap7sc7p5t_*]
set commands [lmap lib $libraries { list read_liberty -ignore_miss_func $lib }]
lappend commands "write_verilog -noattr $work/cells.v"
exec yosys -q -p [join $commands "; "] > $work/cells.log 2>@1

# the testbench on the final netlists, rebuilt when a source is newer than the program
set sources [list tb/rdc_tb_sensor_pkg.sv tb/rdc_tb_pkg.sv tb/rdc_tb_ref_pkg.sv $work/cells.v \
  tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv \
  tb/models/fakeregfile_32x46.sv tb/models/pm_sensor.sv {*}[dict values $netlists] \
  tb/rdc_tb_memory.sv tb/rdc_tb.sv scripts/power_trace.sv]
set program $work/obj/rdc_power
set stale [expr { ![file exists $program] }]
foreach source [list [info script] {*}$sources] {
  if { $source ne "$work/cells.v" && !$stale && [file mtime $source] > [file mtime $program] } {
    set stale 1
  }
}
# optimization is cut, which halves the compile time of the 110,000-cell model, and
# --trace-underscore keeps the cells that synthesis names with a leading underscore
if { $stale } {
  file delete -force $work/obj
  exec verilator --binary --timing --trace-saif --trace-underscore -j $jobs --build-jobs $jobs \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps --top-module rdc_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $work/obj -o rdc_power \
    {*}$sources > $work/build.log 2>@1
}

# a plain run for the window times, then runs traced up to each end of both windows
set plusargs [list +test=workload +period_ns=$period_ns]
exec $program {*}$plusargs > $work/workload.log 2>@1
set source [open $work/workload.log]
set log [read $source]
close $source
if { ![regexp -line {^BENCH PASS$} $log] || [regexp -line {^BENCH FAIL} $log] } {
  error "the workload fails on the final netlists, see $work/workload.log"
}
set times {}
foreach name {load_start_ns load_end_ns idle_start_ns idle_end_ns} {
  if { ![regexp -line "^FIGURE $name (\[0-9.\]+)$" $log -> value] } {
    error "the workload printed no $name"
  }
  dict set times $name $value
}
set windows [dict create \
  load [list [dict get $times load_start_ns] [dict get $times load_end_ns]] \
  idle [list [dict get $times idle_start_ns] [dict get $times idle_end_ns]]]
set queue [dict keys $times]
set running 0
set failed {}
proc finish_run { pipe name } {
  global running failed
  if { ![eof $pipe] } {
    read $pipe
    return
  }
  fconfigure $pipe -blocking 1
  if { [catch { close $pipe }] } {
    lappend failed $name
  }
  incr running -1
}
while { [llength $queue] || $running } {
  while { [llength $queue] && $running < $jobs } {
    set queue [lassign $queue name]
    set command "$program $plusargs +saif_end_ns=[dict get $times $name]\
      +saif_file=$work/$name.saif > $work/$name.log 2>&1"
    set pipe [open [list | sh -c $command] r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list finish_run $pipe $name]
    incr running
  }
  vwait running
}
foreach name $failed {
  error "the run traced to $name failed, see $work/$name.log"
}
set lines {}
set failures {}
dict for {window span} $windows {
  lassign $span from to
  lappend lines "${window}_window_cycles [expr { round(($to - $from) / $period_ns) }]"
  saif_difference $work/${window}_end_ns.saif $work/${window}_start_ns.saif $work/$window.saif
}
lassign [dict get $windows idle] from to
if { ($to - $from) / $period_ns < $idle_cycles } {
  lappend failures "the idle window is shorter than $idle_cycles cycles"
}

# power at the typical corner with extracted parasitics
# no constraints are read, because a clock from them would run at full rate even where the root
# gates stop it
foreach lib [corner_libraries TT] {
  read_liberty $lib
}
foreach level {rdc_top rdc_bank rdc_tracker} {
  read_verilog [dict get $netlists $level]
}
link_design rdc_top
read_spef [dict get $parasitics rdc_top]
foreach {partition count} {rdc_bank 4 rdc_tracker 1} {
  set instances [get_cells -filter "ref_name == $partition" *]
  if { [llength $instances] != $count } {
    error "the top holds [llength $instances] instances of $partition, not $count"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] [dict get $parasitics $partition]
  }
}
set macros {}
set pins {}
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if { [string match *_ASAP7_75t_* $reference] } {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input || direction == output"]
  } elseif { [get_property $cell is_hierarchical] == 0 } {
    lappend macros $cell
  }
}

set power {}
dict for {window span} $windows {
  read_saif -scope rdc_tb/dut $work/$window.saif
  set annotated 0
  foreach pin $pins {
    if { [lindex [get_property $pin activity] 2] eq "saif" } {
      incr annotated
    }
  }
  set share [expr { 100.0 * $annotated / [llength $pins] }]
  lappend lines "${window}_annotated_pins_pct [format %.1f $share]"
  if { $share < $annotated_limit } {
    lappend failures "the $window window annotates [format %.1f $share]% of the cells' pins"
  }

  # standard cells alone: the design's total less the memories and the sensor
  report_power -format json > $work/${window}_power.json
  report_power -instances $macros -format json > $work/${window}_macros.json
  set source [open $work/${window}_power.json]
  set report [read $source]
  close $source
  if { ![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.e+]+)} $report -> total] } {
    error "unparsed power report $work/${window}_power.json"
  }
  set source [open $work/${window}_macros.json]
  set report [read $source]
  close $source
  set macro_power 0.0
  foreach {all value} [regexp -all -inline {"total":\s*([-0-9.e+]+)} $report] {
    set macro_power [expr { $macro_power + $value }]
  }
  dict set power $window [expr { 1e3 * ($total - $macro_power) }]
  lappend lines "standard_cell_power_${window}_mw [format %.3f [dict get $power $window]]"
}

set share [expr { 100.0 * [dict get $power idle] / [dict get $power load] }]
lappend lines "idle_share_pct [format %.2f $share]"
if { $share > $limit } {
  lappend failures "idle standard-cell power is [format %.2f $share]% of full load, limit $limit%"
}

set output [open $figures/idle_power.txt w]
puts $output [join $lines \n]
foreach failure $failures {
  puts "miss: $failure"
}
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
puts $output $verdict
close $output
puts "idle_power $verdict"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
