source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/2_floorplan.odb

set folder $::env(FLOORPLAN_VIEW_DIR)
file mkdir $folder
write_abstract_lef -bloat_occupied_layers $folder/$::env(LEVEL).lef

# ports only: the model is written without constraints, so it holds no timing arc. The top's
# floorplan stage times nothing, and its flow reads one copy a corner under its own library name.
set model $folder/$::env(LEVEL)_model.lib
write_timing_model -library_name $::env(LEVEL) -cell_name $::env(LEVEL) $model
set source [open $model]
set text [read $source]
close $source
file delete $model
foreach corner {slow fast typical} {
  set output [open $folder/$::env(LEVEL)_${corner}_cts.lib w]
  puts -nonewline $output [regsub {library\s*\(\s*[^)\s]+\s*\)} $text "library ($::env(LEVEL)_$corner)"]
  close $output
}
