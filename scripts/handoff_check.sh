#!/bin/bash
# ============================================================================
# handoff_check.sh : read-back of the csu hand-off views
# ============================================================================

set -u
cd "$(dirname "$0")/.."
start=$SECONDS

views=""
out=""
fault=""
reuse=""
run="${HANDOFF_RUN:-unnamed run}"
threads=${HANDOFF_THREADS:-3}
timeout=${HANDOFF_TIMEOUT:-3600}

fail() {
  echo "handoff_check.sh: $1"
  echo "HANDOFF-CHECK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

# --fault damages a copy of the views (shift_arc: 30 ps more setup on one
# pin of the late SS view; early_arc: one output of the early SS view
# 30 ps later; drop_pin: one pin less in the abstract), and --reuse takes
# the block's own timing tables of an earlier check, since the netlist and
# SPEF are not damaged.
while [ $# -gt 0 ]; do
  case "$1" in
    --out)   [ $# -ge 2 ] || fail "--out needs a folder"; out="$2"; shift 2 ;;
    --fault) [ $# -ge 2 ] || fail "--fault needs shift_arc, early_arc or drop_pin"; fault="$2"; shift 2 ;;
    --reuse) [ $# -ge 2 ] || fail "--reuse needs a folder"; reuse="$2"; shift 2 ;;
    -*)      fail "unknown option $1" ;;
    *)       views="$1"; shift ;;
  esac
done
[ -n "$views" ] || fail "usage: handoff_check.sh VIEWS [--out DIR] [--fault KIND] [--reuse DIR]"
[ -n "$out" ] || out=build/handoff_check/${fault:-clean}
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

for tool in sta openroad python3; do
  command -v $tool > /dev/null || fail "$tool is missing"
done
python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"

required="csu.gds csu.lef csu.v csu_ss_late.lib csu_ss_early.lib csu_ff_late.lib csu_ff_early.lib
          csu.sdc outline.txt MANIFEST"
for name in $required; do
  [ -r "$views/$name" ] || fail "$views/$name is missing"
done
spef=$(ls "$views"/csu_*.spef 2> /dev/null | head -n 1)
[ -n "$spef" ] || fail "$views holds no SPEF"

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------

if [ -n "$fault" ]; then
  copy=$out/views
  mkdir -p "$copy"
  cp "$views"/* "$copy"/ 2> /dev/null
  case "$fault" in
    shift_arc)
      # The first setup constraint of mesh_ready grows by 30 ps.
      damaged=csu_ss_late.lib
      python3 - "$copy/$damaged" << 'EOF' || fail "could not shift an arc"
import re, sys
path = sys.argv[1]
text = open(path).read()
pin = re.search(r'pin\s*\(\s*"?mesh_ready"?\s*\)', text)
setup = re.compile(r'(timing_type\s*:\s*setup_rising\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")([-0-9.eE+]+)')
match = setup.search(text, pin.end()) if pin else None
if not match:
    sys.exit("no setup arc of mesh_ready")
value = float(match.group(2)) + 30.0
text = text[:match.start(2)] + f"{value:.5f}" + text[match.end(2):]
open(path, "w").write(text)
print(f"mesh_ready setup at SS moved to {value:.1f} ps")
EOF
      ;;
    early_arc)
      # Both delay tables of the early s_axil_wready arc grow by 30 ps.
      damaged=csu_ss_early.lib
      python3 - "$copy/$damaged" << 'EOF' || fail "could not shift an early arc"
import re, sys
path = sys.argv[1]
text = open(path).read()
pin = re.search(r'pin\s*\(\s*"?s_axil_wready"?\s*\)\s*\{', text)
end = text.find("\n    pin(", pin.end()) if pin else -1
if end < 0:
    sys.exit("no pin s_axil_wready")
table = re.compile(r'((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*index_1\s*\([^)]*\)\s*;\s*values\s*\(\s*")([^"]+)')
body, count = table.subn(lambda match: match.group(1) + ",".join(
    f"{float(value) + 30.0:.5f}" for value in match.group(2).split(",")), text[pin.end():end])
if count != 2:
    sys.exit(f"s_axil_wready has {count} delay tables, expected 2")
open(path, "w").write(text[:pin.end()] + body + text[end:])
print("s_axil_wready early clock to output at SS moved 30 ps later")
EOF
      ;;
    drop_pin)
      damaged=csu.lef
      python3 - "$copy/$damaged" << 'EOF' || fail "could not drop a pin"
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"\n\s*PIN atom_valid\n.*?\n\s*END atom_valid\n", "\n", text, flags=re.S)
if count != 1:
    sys.exit("no pin atom_valid")
open(path, "w").write(text)
print("pin atom_valid removed from the abstract")
EOF
      ;;
    *) fail "unknown fault $fault" ;;
  esac

  # The manifest of the copy is made to agree, as if the damaged view had
  # been written so, and the damage must be found by the view's own check.
  for name in $damaged; do
    size=$(stat -c %s "$copy/$name")
    sum=$(sha256sum "$copy/$name" | cut -d' ' -f1)
    awk -v name="$name" -v size="$size" -v sum="$sum" \
      '$1 == name { printf "%-24s %12s  %s\n", name, size, sum; next } { print }' \
      "$copy/MANIFEST" > "$copy/MANIFEST.new" && mv "$copy/MANIFEST.new" "$copy/MANIFEST"
  done
  views=$copy
fi

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

declare -A verdict
order=""

step() {
  local name=$1
  shift
  order="$order $name"
  echo "---- $name"
  local runner="timeout $timeout"
  declare -F "$1" > /dev/null && runner=""
  if $runner "$@" > "$out/$name.log" 2>&1 && grep -q '^PASS ' "$out/$name.log"; then
    verdict[$name]=PASS
  else
    verdict[$name]=FAIL
  fi
  grep -E '^(PASS|FAIL) |^  ' "$out/$name.log" | head -n 12
  [ "${verdict[$name]}" = PASS ] || echo "(log: $out/$name.log)"
}

export HANDOFF_NETLIST=$views/csu.v
export HANDOFF_OUTLINE=$views/outline.txt
export HANDOFF_SPEF=$spef

netlist_check() {
  local modules banks
  modules=$(grep -cE '^\s*module ' "$HANDOFF_NETLIST")
  banks=$(grep -cE '^\s*fakeregfile_128x64\s' "$HANDOFF_NETLIST")
  echo "modules $modules, bank instances $banks"
  [ "$modules" -eq 1 ] || { echo "FAIL  netlist: $modules modules, expected csu alone with the banks as black boxes"; return 1; }
  [ "$banks" -eq 8 ] || { echo "FAIL  netlist: $banks bank instances, expected 8"; return 1; }
  echo "PASS  netlist: one module csu and 8 black-box banks"
}

step manifest scripts/handoff_manifest.sh --check "$views"
step netlist netlist_check

# Liberty with the netlist, as a top links it, then the block's own timing
for corner in SS FF; do
  lower=$(echo $corner | tr A-Z a-z)
  step model_$lower env HANDOFF_SIDE=model HANDOFF_CORNER=$corner \
    HANDOFF_LIB_LATE=$views/csu_${lower}_late.lib HANDOFF_LIB_EARLY=$views/csu_${lower}_early.lib \
    HANDOFF_TABLE=$out/model_$lower.txt sta -no_splash -threads "$threads" -exit scripts/handoff_timing.tcl
  if [ -n "$reuse" ] && [ -r "$reuse/block_$lower.txt" ]; then
    cp "$reuse/block_$lower.txt" "$out/block_$lower.txt"
    echo "---- block_$lower: taken from $reuse"
  else
    step block_$lower env HANDOFF_SIDE=block HANDOFF_CORNER=$corner \
      HANDOFF_TABLE=$out/block_$lower.txt sta -no_splash -threads "$threads" -exit scripts/handoff_timing.tcl
  fi
done
step timing python3 scripts/handoff_compare.py --run "$run" --out "$out/comparison.rst" \
  "SS:$out/block_ss.txt:$out/model_ss.txt:$views/csu_ss_late.lib:$views/csu_ss_early.lib" \
  "FF:$out/block_ff.txt:$out/model_ff.txt:$views/csu_ff_late.lib:$views/csu_ff_early.lib"

# Abstract in OpenROAD, layout in KLayout
step lef env HANDOFF_LEF=$views/csu.lef openroad -no_splash -threads "$threads" -exit scripts/handoff_lef.tcl
step gds "$python" scripts/handoff_gds.py "$views/csu.gds" "$views/csu.lef"

# The hand-off SDC on the netlist, in both modes
for mode in func shift; do
  step sdc_$mode env SIGNOFF_MODE=$mode HANDOFF_SDC=$views/csu.sdc \
    sta -no_splash -threads "$threads" -exit scripts/handoff_sdc_check.tcl
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed=0
for name in $order; do
  printf "handoff-check %-10s %s\n" "$name" "${verdict[$name]}"
  [ "${verdict[$name]}" = PASS ] || failed=$((failed + 1))
done
echo "time $((SECONDS - start)) s"
if [ "$failed" -gt 0 ]; then
  echo "HANDOFF-CHECK FAIL ($failed steps)"
  exit 1
fi
echo "HANDOFF-CHECK PASS"
