#!/usr/bin/env bash
# usage: scripts/scan_shift/run.sh [-o DIR] [-t TABLE] LEVEL [DESIGN [BANK TRACKER]]
#   databases (.odb) or netlists (.v), by default final.odb, else the latest stage
#   TABLE holds "index flops inversion" lines, by default from reports/4_scan.txt
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

out=""
table=""
while getopts "o:t:" option; do
  case $option in
    o) out=$OPTARG ;;
    t) table=$(realpath "$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
level=${1:?level missing}
shift
out=${out:-build/scan_shift/$level}
mkdir -p "$out"
out=$(realpath "$out")
log=$out/run.log
rm -f "$out/chains_result.txt"
: > "$log"
: > "$out/report.txt"

fail() {
  echo "scan shift $level: FAIL: $*" | tee -a "$out/report.txt" >&2
  exit 1
}

latest() {
  local folder=build/$1
  if [ -f "$folder/final.odb" ]; then
    echo "$folder/final.odb"
    return
  fi
  local stage
  stage=$(ls "$folder" 2>/dev/null | grep -E '^[0-9]+(_[0-9]+)?_[a-z_]+\.odb$' | sort -V | tail -n 1)
  [ -n "$stage" ] && [[ ! $stage < 4_scan.odb ]] || fail "no database with scan chains in $folder"
  echo "$folder/$stage"
}

package() {
  sed -n "s/^ *localparam int $1 = \([0-9]*\);.*/\1/p" rtl/rdc_pkg.sv | grep . || fail "rdc_pkg gives no $1"
}

case $level in
  rdc_bank | rdc_tracker) designs=("${1:-$(latest "$level")}") ; modules=("$level") ;;
  rdc_top)
    designs=("${1:-$(latest rdc_top)}" "${2:-$(latest rdc_bank)}" "${3:-$(latest rdc_tracker)}")
    modules=(rdc_top rdc_bank rdc_tracker)
    ;;
  *) fail "unknown level $level" ;;
esac

# chains and their bits at this level's ports
banks=$(package BANKS)
bank_chains=$(package BANK_SCAN_CHAINS)
tracker_chains=$(package TRACKER_SCAN_CHAINS)
case $level in
  rdc_bank) chains=$bank_chains ;;
  rdc_tracker) chains=$tracker_chains ;;
  rdc_top) chains=$((banks * bank_chains + tracker_chains + $(package TOP_CLK_SCAN_CHAINS) + $(package TOP_REF_SCAN_CHAINS))) ;;
esac

# gate netlists
netlists=()
for index in "${!designs[@]}"; do
  design=${designs[$index]}
  [ -f "$design" ] || fail "$design not found"
  case $design in
    *.v) netlist=$design ;;
    *.odb)
      netlist=$out/${modules[$index]}.v
      SCAN_DATABASE=$design SCAN_NETLIST=$netlist openroad -exit -no_init -no_splash \
        scripts/scan_shift/netlist.tcl >> "$log" 2>&1 || fail "write_verilog of $design failed"
      ;;
    *) fail "$design is neither a database nor a netlist" ;;
  esac
  grep -q "^module ${modules[$index]}\b" "$netlist" || fail "$netlist holds no module ${modules[$index]}"
  netlists+=("$(realpath "$netlist")")
done

# expected chains from the stitching reports
# every chain shifts without inversion, because stitching puts an inverter on the scan_out of
# each odd chain
if [ -z "$table" ]; then
  table=$out/chains.txt
  : > "$table"
  scan_report() {
    local report
    report=$(dirname "$1")/reports/4_scan.txt
    [ -f "$report" ] || fail "no stitching report $report"
    echo "$report"
  }
  case $level in
    rdc_bank | rdc_tracker)
      awk '/^chain /{ print $2, $6, 0 }' "$(scan_report "${designs[0]}")" >> "$table"
      ;;
    rdc_top)
      for bank in $(seq 0 $((banks - 1))); do
        awk -v offset=$((bank * bank_chains)) '/^chain /{ print $2 + offset, $6, 0 }' \
          "$(scan_report "${designs[1]}")" >> "$table"
      done
      awk -v offset=$((banks * bank_chains)) '/^chain /{ print $2 + offset, $6, 0 }' \
        "$(scan_report "${designs[2]}")" >> "$table"
      awk '/^chain /{ print $2, $6, 0 }' "$(scan_report "${designs[0]}")" >> "$table"
      ;;
  esac
fi
[ "$(wc -l < "$table")" -eq "$chains" ] || fail "$table lists $(wc -l < "$table") chains, the level has $chains"

# cell models
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELL_MODELS=$out/cells.v yosys -q -c scripts/scan_shift/cells.tcl >> "$log" 2>&1 || fail "cell models failed"

models=("$out/cells.v" "$root/tb/models/ICGx1_ASAP7_75t_R.sv")
defines=(-DSCAN_DUT="$level" -DSCAN_CHAINS="$chains")
case $level in
  rdc_bank) models+=("$root/tb/models/fakeram_256x128.sv") ;;
  rdc_tracker) models+=("$root/tb/models/fakeregfile_64x64.sv" "$root/tb/models/fakeregfile_32x46.sv") ;;
  rdc_top)
    models+=("$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeregfile_64x64.sv"
      "$root/tb/models/fakeregfile_32x46.sv" "$root/tb/rdc_tb_sensor_pkg.sv" "$root/tb/models/pm_sensor.sv")
    defines+=(-DSCAN_REFERENCE_CLOCK)
    ;;
esac

# simulation
start=$SECONDS
verilator --binary -j 3 --threads 1 --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING --x-initial unique \
  "${defines[@]}" "${models[@]}" "${netlists[@]}" "$root/scripts/scan_shift/scan_shift_tb.sv" \
  >> "$log" 2>&1 || fail "verilator build failed, see $log"
build_time=$((SECONDS - start))

start=$SECONDS
status=0
"$out/obj/scan_shift" +chains="$table" +report="$out/chains_result.txt" \
  +verilator+rand+reset+2 +verilator+seed+1 >> "$log" 2>&1 || status=$?
run_time=$((SECONDS - start))

{
  echo "scan shift $level at 200 MHz, test_mode 1, scan_en 1"
  for index in "${!designs[@]}"; do
    echo "${modules[$index]}: ${designs[$index]} ($(grep -c 'SDFH' "${netlists[$index]}") scan flops in the netlist)"
  done
  echo "build ${build_time} s, shift ${run_time} s"
} >> "$out/report.txt"

[ -f "$out/chains_result.txt" ] || fail "the simulation wrote no result, see $log"
cat "$out/chains_result.txt" >> "$out/report.txt"
failed=$(awk '/^chains /{ print $4 }' "$out/chains_result.txt")
[ "$status" -eq 0 ] && [ "$failed" = 0 ] || fail "$failed of $chains chains failed, exit status $status"
echo "scan shift $level: PASS, $chains chains" | tee -a "$out/report.txt"
