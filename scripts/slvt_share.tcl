proc setting { name default } {
  expr { [info exists ::env($name)] ? $::env($name) : $default }
}

# standard cells of one netlist by threshold flavour, and the instances of other modules
# the final netlist holds no tap, fill or decap cell
proc count_cells { path } {
  if { ![file exists $path] } {
    error "no netlist $path"
  }
  set source [open $path]
  set text [read $source]
  close $source
  set counts {L 0 R 0 SL 0 SRAM 0}
  set modules {}
  foreach {line cell} [regexp -all -inline -line {^\s*(\S+)\s+\S+\s*\(} $text] {
    if { [regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> flavour] } {
      dict incr counts $flavour
    } else {
      dict incr modules $cell
    }
  }
  if { [tcl::mathop::+ {*}[dict values $counts]] == 0 } {
    error "$path holds no standard cell"
  }
  return [list $counts $modules]
}

proc share { counts } {
  format %.2f [expr { 100.0 * [dict get $counts SL] / [tcl::mathop::+ {*}[dict values $counts]] }]
}

set signoff [setting SIGNOFF_DIR build/signoff]
set figures [setting FIGURES build/figures]
file mkdir $figures
file delete $figures/slvt_share.txt
set limit 35.0

lassign [count_cells [setting RDC_TOP_DIR $signoff/rdc_top]/layout/final.v] top instances
set lines {}
set total {L 0 R 0 SL 0 SRAM 0}
dict for {flavour count} $top {
  dict incr total $flavour $count
}
foreach partition {rdc_bank rdc_tracker} {
  set upper [string toupper $partition]
  lassign [count_cells [setting ${upper}_DIR $signoff/$partition]/layout/final.v] counts
  if { ![dict exists $instances $partition] } {
    error "the top holds no instance of $partition"
  }
  set copies [dict get $instances $partition]
  lappend lines "${partition}_instances $copies"
  dict for {flavour count} $counts {
    dict incr total $flavour [expr { $copies * $count }]
  }
  lappend lines "slvt_share_${partition}_pct [share $counts]"
}
lappend lines "slvt_share_rdc_top_own_pct [share $top]"

set share [share $total]
lappend lines "all_levels_cells [tcl::mathop::+ {*}[dict values $total]]"
lappend lines "all_levels_slvt_cells [dict get $total SL]"
lappend lines "slvt_share_pct $share"

set output [open $figures/slvt_share.txt w]
puts $output [join $lines \n]
set verdict [expr { $share <= $limit ? "PASS" : "FAIL" }]
if { $verdict eq "FAIL" } {
  puts "miss: SLVT cells are $share% of all placed cells, limit $limit%"
}
puts $output $verdict
close $output
puts "slvt_share $verdict"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
