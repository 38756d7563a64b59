proc setting { name default } {
  expr { [info exists ::env($name)] ? $::env($name) : $default }
}

# worst static drop on one net in volts, over the supply pins of its cells
proc worst_drop { path supply } {
  if { ![file exists $path] } {
    error "no voltage file $path"
  }
  set source [open $path]
  set header [split [gets $source] ,]
  set instance_column [lsearch -exact $header Instance]
  set voltage_column [lsearch -exact $header Voltage]
  if { $instance_column < 0 || $voltage_column < 0 } {
    close $source
    error "$path has no Instance and Voltage columns"
  }
  set ground [string match VSS* [file rootname [file rootname [file tail $path]]]]
  set worst 0.0
  set pins 0
  while { [gets $source line] >= 0 } {
    set fields [split $line ,]
    set voltage [lindex $fields $voltage_column]
    if { ![string is double -strict $voltage] } {
      close $source
      error "unparsed line in $path: $line"
    }
    if { [lindex $fields $instance_column] eq "" } {
      continue
    }
    set drop [expr { $ground ? $voltage : $supply - $voltage }]
    set worst [expr { max($worst, $drop) }]
    incr pins
  }
  close $source
  if { $pins == 0 } {
    error "$path holds no cell pin"
  }
  return $worst
}

set signoff [setting SIGNOFF_DIR build/signoff]
set figures [setting FIGURES build/figures]
file mkdir $figures
file delete $figures/ir_split.txt

# supply of the corner at which sign-off takes power and drop, the typical one
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set liberty [setting IR_LIBERTY $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]
set source [open $liberty]
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $source] -> supply] } {
  error "no nominal voltage in $liberty"
}
close $source

# the core rail's 3% is shared as 1% in each partition and 2% at the top; the sensor's rail is
# carried by the top alone
set levels {
  rdc_bank {VDD 1.0 VSS 1.0}
  rdc_tracker {VDD 1.0 VSS 1.0}
  rdc_top {VDD 2.0 VSS 2.0 VDD_SENS 2.0 VSS_SENS 2.0}
}
set core_limit 3.0

set lines [list "supply_v $supply"]
set failures {}
set drops {}
dict for {level nets} $levels {
  set dir [setting [string toupper $level]_DIR $signoff/$level]
  dict for {net limit} $nets {
    set share [expr { 100.0 * [worst_drop $dir/ir/$net.voltage.csv $supply] / $supply }]
    dict set drops $level $net $share
    lappend lines "ir_drop_${level}_${net}_pct [format %.3f $share]"
    if { $share > $limit } {
      lappend failures "$net drops [format %.3f $share]% in $level, limit $limit%"
    }
  }
}

# the two levels add on the core rail
foreach net {VDD VSS} {
  set partition [expr { max([dict get $drops rdc_bank $net], [dict get $drops rdc_tracker $net]) }]
  set total [expr { $partition + [dict get $drops rdc_top $net] }]
  lappend lines "ir_drop_core_${net}_pct [format %.3f $total]"
  if { $total > $core_limit } {
    lappend failures "$net drops [format %.3f $total]% over both levels, limit $core_limit%"
  }
}

set output [open $figures/ir_split.txt w]
puts $output [join $lines \n]
foreach failure $failures {
  puts "miss: $failure"
}
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
puts $output $verdict
close $output
puts "ir_split $verdict"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
