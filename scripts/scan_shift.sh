#!/bin/bash
# ============================================================================
# scan_shift.sh : scan shift simulation of every csu chain in Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/.."
start=$SECONDS

out=${SCAN_SHIFT_DIR:-build/scan_shift}
design=build/flow/results/asap7/csu/main/6_final.v
break_chain=""
fault=se
full=""
groups=4
sim_limit=900

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

# --break-chain N damages a copy of the netlist on chain N (--fault se, cut
# or swap), to show the check failing. --full simulates every instance in
# one run instead of the shift cone in four.
fail() {
  echo "scan_shift.sh: $1"
  echo "SCAN-SHIFT FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --break-chain) [ $# -ge 2 ] || fail "--break-chain needs a chain"; break_chain="$2"; shift 2 ;;
    --fault)       [ $# -ge 2 ] || fail "--fault needs se, cut or swap"; fault="$2"; shift 2 ;;
    --full)        full="--full"; groups=1; sim_limit=1800; shift ;;
    -*)            fail "unknown option $1" ;;
    *)             design="$1"; shift ;;
  esac
done

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed, so nothing was simulated"
done

kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
macro_model=rtl/models/fakeregfile_128x64.sv
[ -d "$kit" ] || fail "the kit's cell models in $kit are missing"
[ -f "$macro_model" ] || fail "the bank model $macro_model is missing"
[ -f tb/csu_scan_shift_tb.sv ] || fail "tb/csu_scan_shift_tb.sv is missing"
[ -f scripts/scan_chains.py ] || fail "scripts/scan_chains.py is missing"
[ -f "$design" ] || fail "the netlist or database $design is missing"

name=$(basename "${design%.*}")
[ -n "$break_chain" ] && name="${name}_${fault}_chain${break_chain}"
[ -n "$full" ] && name="${name}_full"
run="$out/$name"
rm -rf "$run"
mkdir -p "$run" || fail "$run could not be made"
echo "scan-shift: $design, work folder $run, $(iverilog -V 2>&1 | head -1)"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

netlist="$design"
case "$design" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad is not installed, so $design cannot be read"
    netlist="$run/netlist.v"
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$run/write_netlist.tcl"
    timeout 600 openroad -no_splash -exit -threads 4 "$run/write_netlist.tcl" > "$run/openroad.log" 2>&1
    status=$?
    [ $status -eq 0 ] && [ -s "$netlist" ] || fail "openroad did not write the netlist (exit $status, log in $run/openroad.log)"
    ;;
  *.v) ;;
  *) fail "$design is neither a Verilog netlist (.v) nor a database (.odb)" ;;
esac

if [ -n "$break_chain" ]; then
  timeout 600 python3 scripts/scan_chains.py "$netlist" --kit "$kit" --macro-model "$macro_model" \
    --break-chain "$break_chain" --fault "$fault" --damaged "$run/damaged.v" \
    || fail "the damaged copy could not be written"
  netlist="$run/damaged.v"
fi

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

timeout 600 python3 scripts/scan_chains.py "$netlist" --kit "$kit" --macro-model "$macro_model" \
  --out "$run" --groups "$groups" $full > "$run/trace.log" 2>&1
trace_status=$?
grep -v -E "^trace chain .* flops " "$run/trace.log"
[ $trace_status -eq 0 ] || [ $trace_status -eq 2 ] || fail "the netlist could not be traced (exit $trace_status)"
for group in $(seq 0 $((groups - 1))); do
  [ -s "$run/group$group/chains.svh" ] || fail "the tracer wrote no chains for group $group"
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# The groups hold disjoint chains and run side by side, one thread each.
for group in $(seq 0 $((groups - 1))); do
  folder="$run/group$group"
  (
    timeout 600 iverilog -g2012 -o "$folder/shift.vvp" -s csu_scan_shift_tb -I "$folder" \
      "$run/cells.v" "$macro_model" "$folder/netlist.v" tb/csu_scan_shift_tb.sv \
      > "$folder/compile.log" 2>&1 || { echo "compile failed" > "$folder/status"; exit 1; }
    timeout $sim_limit vvp -n "$folder/shift.vvp" > "$folder/run.log" 2>&1
    echo "exit $?" > "$folder/status"
  ) &
done
wait

sim_failed=0
for group in $(seq 0 $((groups - 1))); do
  folder="$run/group$group"
  status=$(cat "$folder/status" 2>/dev/null || echo "no status")
  case "$status" in
    "exit 0") ;;
    "exit 124") echo "scan_shift.sh: group $group ran past $sim_limit seconds"; sim_failed=1 ;;
    "compile failed") tail -5 "$folder/compile.log"; echo "scan_shift.sh: group $group did not compile"; sim_failed=1 ;;
    *) echo "scan_shift.sh: group $group ended with $status (log in $folder/run.log)"; sim_failed=1 ;;
  esac

  # The kit's models clock their flops through the delayed signals of
  # $setuphold, which Icarus before version 13 leaves undriven.
  if grep -q "delayed signal .* will not be driven" "$folder/compile.log"; then
    echo "scan_shift.sh: $(command -v iverilog) leaves the delayed signals of timing checks undriven"
    sim_failed=1
  fi
  last=$(grep -E "^SCAN-SHIFT (PASS|FAIL)" "$folder/run.log" 2>/dev/null | tail -1)
  [ "$last" = "SCAN-SHIFT PASS" ] || { sim_failed=1; [ -n "$last" ] && echo "scan_shift.sh: group $group: $last"; }
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

cat "$run"/group*/run.log 2>/dev/null | grep -E "^scan-shift chain" | sort -k3,3n > "$run/chains.log"
cat "$run/chains.log"
passed=$(grep -c ": PASS," "$run/chains.log")
echo "scan-shift: $passed of 16 chains returned their patterns, run time $((SECONDS - start)) s"
[ $trace_status -eq 0 ] || echo "scan_shift.sh: the trace left chains or flops unaccounted for"

# what caught a fault that --break-chain put in
if [ -n "$break_chain" ]; then
  caught=""
  grep -qE "^scan-shift chain +$break_chain: .*FAIL" "$run/chains.log" && caught="$caught simulation"
  grep -qE "^trace chain +$break_chain: NOT TRACED" "$run/trace.log" && caught="$caught trace"
  grep -q "^trace: flop on no chain" "$run/trace.log" && caught="$caught flop-count"
  echo "scan-shift: fault $fault on chain $break_chain caught by:${caught:- NOT CAUGHT}"
fi

if [ $trace_status -ne 0 ] || [ $sim_failed -ne 0 ] || [ "$passed" -ne 16 ]; then
  echo "SCAN-SHIFT FAIL"
  exit 1
fi
echo "SCAN-SHIFT PASS"
exit 0
