yosys -import

# cell models from the slow Liberty of every threshold voltage
# read_liberty leaves the clock gates out, since their Liberty gives no function, so the
# testbench adds its own model of ICGx1

set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt { LVT RVT SLVT } {
  foreach group { AO INVBUF OA SIMPLE SEQ } {
    set files [lsort [glob $liberty/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    read_liberty -overwrite -ignore_miss_func [lindex $files 0]
  }
}

write_verilog -noattr $::env(CELL_MODELS)
