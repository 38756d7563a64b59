source scripts/libraries.tcl
source scripts/port_registers.tcl
source scripts/flat_parasitics.tcl

proc setting { name default } {
  expr { [info exists ::env($name)] ? $::env($name) : $default }
}

# sign-off folders of the three levels
set signoff [setting SIGNOFF_DIR build/signoff]
set top_dir [setting RDC_TOP_DIR $signoff/rdc_top]
set bank_dir [setting RDC_BANK_DIR $signoff/rdc_bank]
set tracker_dir [setting RDC_TRACKER_DIR $signoff/rdc_tracker]
set figures [setting FIGURES build/figures]
set reports $figures/flat_timing
file mkdir $reports

set port_skew_limit 30.0
set levels_limit 30.0

if { [info exists ::env(FLAT_SESSION)] } {
  lassign $::env(FLAT_SESSION) mode corner
  set results [open $reports/${mode}_$corner.txt w]

  # design
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  foreach dir [list $top_dir $bank_dir $tracker_dir] {
    if { ![file exists $dir/layout/final.v] } {
      error "no netlist $dir/layout/final.v"
    }
    read_verilog $dir/layout/final.v
  }
  link_design rdc_top

  # parasitics, the partitions' once for each copy, joined at their pins into the top's nets
  set copies {}
  foreach {partition dir count} [list rdc_bank $bank_dir 4 rdc_tracker $tracker_dir 1] {
    set instances [get_cells -filter "ref_name == $partition" *]
    if { [llength $instances] != $count } {
      error "the top holds [llength $instances] instances of $partition, not $count"
    }
    foreach instance $instances {
      lappend copies [get_full_name $instance] $dir/parasitics/$corner.spef
    }
  }
  set flat_spef $reports/${mode}_$corner.spef
  set port_spef $reports/${mode}_${corner}_ports.spef
  lassign [write_flat_spef $top_dir/parasitics/$corner.spef $copies $flat_spef $port_spef] \
    joined empty
  puts $results "joined_partition_pins_${mode}_$corner $joined"
  read_spef $flat_spef

  # a partition pin without a net in its partition's parasitics must lead nowhere inside
  foreach name $empty {
    set inside [get_fanout -from [get_pins $name] -flat -pin_levels 1]
    if { [llength [lsearch -all -inline -not -exact [lmap pin $inside { get_full_name $pin }] $name]] } {
      error "$name has loads inside its partition but no parasitics there"
    }
  }

  # constraints
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  read_sdc constraints/rdc_top.sdc
  set_propagated_clock [all_clocks]

  # the memories take twice the derate, as in the partitions' constraints, because they have
  # typical views only
  set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_32x46}]
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories

  # in shift the constant goes on the scan flops' SE pins rather than on scan_en, because
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1 and would leave every
  # gated register untimed
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }

  # the port nets' parasitics are read again, because set_load in the constraints is timed
  # wrongly until then
  read_spef $port_spef
  file delete $flat_spef $port_spef

  # drivers without parasitics count only when they have loads
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated ""
  set partial ""
  set names {}
  foreach line [split [string trim $annotation] \n] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
      set unannotated $count
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
      set partial $count
    } else {
      lappend names [string trim $line]
    }
  }
  if { $unannotated eq "" || $partial eq "" || [llength $names] != $unannotated + $partial } {
    error "unparsed parasitic annotation report"
  }
  set loaded $partial
  foreach name [lrange $names 0 [expr { $unannotated - 1 }]] {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      set pin [get_ports -quiet $name]
    }
    if { [llength $pin] != 1 } {
      error "unannotated driver $name not found"
    }
    if { [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1 } {
      puts "unannotated driver with loads: $name"
      incr loaded
    }
  }
  puts $results "unannotated_drivers_${mode}_$corner $unannotated"
  puts $results "unannotated_loaded_drivers_${mode}_$corner $loaded"

  # slack
  report_checks -path_delay max -format full_clock_expanded > $reports/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -format full_clock_expanded > $reports/${mode}_${corner}_hold.rpt
  foreach {name side} {setup_slack max hold_slack min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts $results "${name}_${mode}_${corner}_ps [format %.1f $slack]"
  }

  # registers that the clock does not reach, and endpoints without a check
  set untimed 0
  set clock_pins [all_registers -edge_triggered -clock_pins]
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || [string match *INF $arrival] } {
      incr untimed
    }
  }
  puts $results "untimed_registers_${mode}_$corner $untimed"
  check_setup -verbose -unconstrained_endpoints > $reports/${mode}_${corner}_unconstrained.rpt
  set source [open $reports/${mode}_${corner}_unconstrained.rpt]
  set unconstrained [llength [regexp -all -inline -line {^  \S+} [read $source]]]
  close $source
  puts $results "unconstrained_endpoints_${mode}_$corner $unconstrained"

  # port registers of the west, east and north interfaces
  set arrivals {}
  foreach pin [port_registers] {
    lappend arrivals [clock_arrival $pin]
  }
  if { [llength $arrivals] == 0 } {
    error "no port register found"
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set skew 0.0
  foreach arrival $arrivals {
    set skew [expr { max($skew, abs($arrival - $mean)) }]
  }
  puts $results "port_registers_${mode}_$corner [llength $arrivals]"
  puts $results "port_mean_arrival_${mode}_${corner}_ps [format %.1f $mean]"
  puts $results "port_skew_${mode}_${corner}_ps [format %.1f $skew]"

  # each partition's registers against the top's port registers
  set partition_arrivals {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if { [regexp {^(u_bank\d|u_tracker)/} $name -> instance]
         && [string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      dict lappend partition_arrivals $instance [clock_arrival $pin]
    }
  }
  dict for {instance values} $partition_arrivals {
    set offset [expr { [tcl::mathop::+ {*}$values] / [llength $values] - $mean }]
    puts $results "partition_offset_${instance}_${mode}_${corner}_ps [format %.1f $offset]"
  }

  # each partition's port registers against the top's, counted as in its views for the top
  set excluded {clk rst_n scan_en test_mode scan_in scan_out}
  dict for {instance values} $partition_arrivals {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
      if { [lsearch -exact $excluded [regsub {\[.*} [get_property $pin lib_pin_name] {}]] >= 0 } {
        continue
      }
      if { [get_property $pin direction] eq "input" } {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set registers {}
    foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                    [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
      if { [string match $instance/* [get_full_name $cell]]
           && [string match *_ASAP7_75t_* [get_property $cell ref_name]] } {
        dict set registers [get_full_name $cell] 1
      }
    }
    if { [dict size $registers] == 0 } {
      error "no port register found in $instance"
    }
    set values {}
    foreach name [dict keys $registers] {
      lappend values [clock_arrival [get_pins -of_objects [get_cells $name] -filter "is_clock"]]
    }
    set offset [expr { [tcl::mathop::+ {*}$values] / [llength $values] - $mean }]
    puts $results "partition_port_registers_${instance}_${mode}_$corner [llength $values]"
    puts $results "partition_port_offset_${instance}_${mode}_${corner}_ps [format %.1f $offset]"
  }
  puts $results "session_done_${mode}_$corner 1"
  close $results
  exit 0
}

# one child session for each mode and corner, a few at a time
file delete $figures/flat_timing.txt
set script [file normalize [info script]]
set sessions {func SS func TT func FF shift SS shift TT shift FF}
set jobs [setting FLAT_JOBS 2]
set failures {}
set running {}
foreach {mode corner} $sessions {
  file delete $reports/${mode}_$corner.txt
  set ::env(FLAT_SESSION) "$mode $corner"
  set command "exec [setting STA sta] -no_init -exit $script > $reports/${mode}_$corner.log 2>&1"
  lappend running [open [list | sh -c $command] r] "$mode $corner"
  if { [llength $running] / 2 >= $jobs || "$mode $corner" eq [lrange $sessions end-1 end] } {
    foreach {pipe session} $running {
      if { [catch { close $pipe }] } {
        lappend failures "the session $session failed, see $reports/[join $session _].log"
      }
    }
    set running {}
  }
}
unset ::env(FLAT_SESSION)

# figures and verdict
set lines {}
foreach {mode corner} $sessions {
  set found {}
  if { [file exists $reports/${mode}_$corner.txt] } {
    set source [open $reports/${mode}_$corner.txt]
    foreach line [split [string trim [read $source]] \n] {
      if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
        lappend failures "unparsed line in $reports/${mode}_$corner.txt: $line"
        continue
      }
      dict set found {*}$line
    }
    close $source
  }
  if { ![dict exists $found session_done_${mode}_$corner] } {
    lappend failures "no figures from the session $mode $corner"
    continue
  }
  dict unset found session_done_${mode}_$corner
  dict for {name value} $found {
    lappend lines "$name $value"
  }
  foreach {name limit} [list setup_slack 0 hold_slack 0] {
    set value [dict get $found ${name}_${mode}_${corner}_ps]
    if { $value < $limit } {
      lappend failures "$name $value ps in $mode at $corner"
    }
  }
  foreach name {unannotated_loaded_drivers untimed_registers unconstrained_endpoints} {
    if { [dict get $found ${name}_${mode}_$corner] != 0 } {
      lappend failures "$name [dict get $found ${name}_${mode}_$corner] in $mode at $corner"
    }
  }
  set skew [dict get $found port_skew_${mode}_${corner}_ps]
  if { $skew > $port_skew_limit } {
    lappend failures "port registers $skew ps from their mean in $mode at $corner, limit $port_skew_limit"
  }
  set partitions 0
  dict for {name value} $found {
    if { [regexp {^partition_port_offset_(.+)_[a-z]+_[A-Z]+_ps$} $name -> instance] } {
      incr partitions
      if { abs($value) > $levels_limit } {
        lappend failures "the port registers of $instance arrive $value ps from the top's in $mode\
          at $corner, limit $levels_limit"
      }
    }
  }
  if { $partitions != 5 } {
    lappend failures "$partitions partitions' port registers timed in $mode at $corner, not 5"
  }
}

set output [open $figures/flat_timing.txt w]
puts $output [join $lines \n]
foreach failure $failures {
  puts "miss: $failure"
}
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
puts $output $verdict
close $output
puts "flat_timing $verdict"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
