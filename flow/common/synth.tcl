source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# coarse and fine passes, flat
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]

chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# SE is tied low here and moved to scan_en by the scan stage
clockgate -pos {*}$::env(CLOCKGATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCKGATE_MIN_FLOPS)

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

techmap -map $::env(LATCH_MAP_FILE)

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# no later reader of the netlist takes the black boxes' local parameters
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$module]
  foreach { line name } [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
