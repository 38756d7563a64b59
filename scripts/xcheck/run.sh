#!/usr/bin/env bash
# usage: scripts/xcheck/run.sh [-o DIR] rtl [+PLUSARG ...]
#        scripts/xcheck/run.sh [-o DIR] gate [TOP [BANK TRACKER]] [+PLUSARG ...]
#   netlists (.v) or databases (.odb), by default each level's synth.v
#   +skip_reset and +unknown=INPUT make the check fail on purpose
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

out=""
while getopts "o:" option; do
  case $option in
    o) out=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mode=${1:?mode missing}
shift
designs=()
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *) designs+=("$argument") ;;
  esac
done
out=${out:-build/xcheck/$mode}
mkdir -p "$out"
out=$(realpath "$out")
log=$out/run.log
: > "$log"
: > "$out/report.txt"

fail() {
  echo "xcheck $mode: FAIL: $*" | tee -a "$out/report.txt" >&2
  exit 1
}

models=("$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/fakeram_256x128.sv"
  "$root/tb/models/fakeregfile_64x64.sv" "$root/tb/models/fakeregfile_32x46.sv"
  "$root/tb/rdc_tb_sensor_pkg.sv" "$root/tb/models/pm_sensor.sv")

case $mode in
  rtl)
    [ ${#designs[@]} -eq 0 ] || fail "rtl mode takes no netlist"
    # the sensor's RTL is a black box, so its model stands in
    sources=("$root/rtl/rdc_pkg.sv")
    for file in rtl/*.sv; do
      case $file in
        rtl/rdc_pkg.sv | rtl/pm_sensor.sv) ;;
        *) sources+=("$root/$file") ;;
      esac
    done
    ;;
  gate)
    modules=(rdc_top rdc_bank rdc_tracker)
    for index in 0 1 2; do
      design=${designs[$index]:-build/${modules[$index]}/synth.v}
      designs[$index]=$design
      [ -f "$design" ] || fail "$design not found"
    done
    export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
    CELL_MODELS=$out/cells.v yosys -q -c scripts/scan_shift/cells.tcl >> "$log" 2>&1 || fail "cell models failed"
    sources=("$root/rtl/rdc_pkg.sv" "$out/cells.v")
    for index in 0 1 2; do
      design=${designs[$index]}
      case $design in
        *.odb)
          netlist=$out/${modules[$index]}.v
          SCAN_DATABASE=$design SCAN_NETLIST=$netlist openroad -exit -no_init -no_splash \
            scripts/scan_shift/netlist.tcl >> "$log" 2>&1 || fail "write_verilog of $design failed"
          ;;
        *.v) netlist=$design ;;
        *) fail "$design is neither a database nor a netlist" ;;
      esac
      grep -q "^module ${modules[$index]}\b" "$netlist" || fail "$netlist holds no module ${modules[$index]}"
      sources+=("$(realpath "$netlist")")
    done
    ;;
  *) fail "unknown mode $mode" ;;
esac

# simulation
start=$SECONDS
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${sources[@]}" "${models[@]}" \
  "$root/scripts/xcheck/xcheck_tb.sv" >> "$log" 2>&1 || fail "iverilog failed, see $log"
build_time=$((SECONDS - start))

start=$SECONDS
status=0
vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$out/simulation.log" 2>&1 || status=$?
run_time=$((SECONDS - start))

{
  echo "xcheck $mode, rdc_top after reset, four-state"
  if [ "$mode" = gate ]; then
    for index in 0 1 2; do
      echo "${modules[$index]}: ${designs[$index]}"
    done
  fi
  [ ${#plusargs[@]} -eq 0 ] || echo "plusargs: ${plusargs[*]}"
  echo "compile ${build_time} s, simulation ${run_time} s"
  grep -E 'sorry|warning' "$log" || true
  grep '^xcheck:' "$out/simulation.log" || true
} >> "$out/report.txt"

grep -q '^xcheck: PASS' "$out/simulation.log" && [ $status -eq 0 ] \
  || fail "exit status $status, see $out/simulation.log"
echo "xcheck $mode: PASS" | tee -a "$out/report.txt"
