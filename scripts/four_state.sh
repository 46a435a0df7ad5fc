#!/bin/bash
# ============================================================================
# four_state.sh : four-state reset simulation of csu in Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/.."

out=${FOUR_STATE_DIR:-build/tb/four_state}
period_ns=0.889
x_input=""

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

# --x-input NAME leaves that input unknown from the end of the reset on
# (rst_n, rst_reg_n, atom_valid, mesh_ready, s_axil_awvalid, s_axil_wvalid
# or s_axil_arvalid), to show the check failing on a bad input.
while [ $# -gt 0 ]; do
  case "$1" in
    --x-input) x_input="$2"; shift 2 ;;
    *) echo "four_state.sh: unknown option $1"; echo "FOUR-STATE FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "four_state.sh: $1"
  echo "FOUR-STATE FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed, so nothing was simulated"
done

kit_model="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$kit_model" ] || fail "the kit's sequential cell model $kit_model is missing"
[ -f rtl/models/fakeregfile_128x64.sv ] || fail "the bank model rtl/models/fakeregfile_128x64.sv is missing"
[ -f tb/csu_four_state_tb.sv ] || fail "tb/csu_four_state_tb.sv is missing"

# FOUR_STATE_DESIGN names another design description (a derivative's).
design=${FOUR_STATE_DESIGN:-design.json}
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") \
  || fail "$design could not be read"
for file in $rtl_files; do
  [ -f "$file" ] || fail "$file, listed in $design, is missing"
done

# The RTL uses the LVT clock gate, which the kit models only in its RVT
# file, so a run-time copy renames the cells.
mkdir -p "$out"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_model" > "$out/seq_cells_l.v" \
  || fail "the copy of the kit model could not be written"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/four_state.vvp" -s csu_four_state_tb \
  "$out/seq_cells_l.v" rtl/models/fakeregfile_128x64.sv $rtl_files tb/csu_four_state_tb.sv \
  > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "Icarus could not compile the design (log in $out/compile.log)"; }

plusargs="+period_ns=$period_ns"
[ -n "$x_input" ] && plusargs="$plusargs +x_input=$x_input"

timeout 900 vvp -n "$out/four_state.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran past 900 seconds (log in $out/run.log)"

grep -E "^(four-state|FOUR-STATE)" "$out/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

last=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$out/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "FOUR-STATE PASS" ] || grep -q "^FOUR-STATE FAIL" "$out/run.log"; then
  fail "control outputs were unknown or the run did not finish (exit $status, log in $out/run.log)"
fi
exit 0
