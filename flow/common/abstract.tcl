# one corner a session, because with several loaded the fast view gets the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_SOURCE)

# the SDC copy has no set_driving_cell, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# views written before routing, for a top that starts early, use estimated wires
if { $::env(ABSTRACT_SPEF) ne "" } {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set view $::env(BUILD)/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $view

# input pins take the cells' slew limit (default_max_transition, 320 ps at every corner), which
# the model leaves out, so that the top repairs and checks the edges that reach a partition
set source [open $view]
set text [read $source]
close $source
if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
  utl::error FLW 64 "$view is not in ps."
}
set count [regsub -all {\n(\s*)direction : input;} $text "&\n\\1max_transition : 320;" text]
if { $count == 0 } {
  utl::error FLW 65 "$view has no input pin."
}
set output [open $view w]
puts -nonewline $output $text
close $output

# the view's clock pin carries the earliest and latest insertion delay, and the top's tree
# builder balances against the latest, well after the port registers that face the top. the
# top's flow therefore reads a copy whose clock-tree path is the port registers' mean arrival,
# and sign-off reads the view itself.

source $::env(FLOW_DIR)/common/partition_ports.tcl
set port_registers [partition_port_registers]

# mean clock arrival
set arrivals {}
foreach name $port_registers {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      utl::error FLW 60 "no clock arrival at [get_full_name $pin]."
    }
    lappend arrivals [expr { ($early + $late) / 2 }]
  }
}
if { [llength $arrivals] == 0 } {
  utl::error FLW 61 "no port register found."
}
set mean [format %.3f [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]
utl::info FLW 62 "[llength $arrivals] port registers, mean clock arrival $mean at $corner."

# write_timing_model leaves the timing derates out, and the top derates the view's delays but not
# its checks, so each input's setup and hold checks take what the derates cost its worst slack
source $::env(FLOW_DIR)/common/view_derate.tcl
set source [open $view]
set text [read $source]
close $source
set text [derate_view_checks $text]
if { $corner eq "fast" } {
  set text [earliest_output_arcs $text]
}
set output [open $view w]
puts -nonewline $output $text
close $output

# copy for the top's flow
set source [open $view]
set text [read $source]
close $source
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
# only clk's paths: the top also carries sens_ref_clk's
set start [string first {pin("clk")} $text]
set end [string first {pin(} $text [expr { $start + 1 }]]
if { $start < 0 } {
  utl::error FLW 66 "$view has no clk pin group."
}
if { $end < 0 } {
  set end [string length $text]
}
set group [string range $text $start [expr { $end - 1 }]]
set count [regsub -all $pattern $group "\\1$mean\\2$mean\\3" group]
if { $count != 2 } {
  utl::error FLW 63 "$view holds $count clock-tree paths on clk, not 2."
}
set text [string replace $text $start [expr { $end - 1 }] $group]
set output [open $::env(BUILD)/$::env(LEVEL)_${corner}_cts.lib w]
puts -nonewline $output $text
close $output

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(LEVEL).lef
}
