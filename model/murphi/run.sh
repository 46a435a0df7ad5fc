#!/usr/bin/env bash
# =============================================================================
# run.sh
# Build and check the Murphi models with rumur
# =============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
cc=${CC:-cc}

# -----------------------------------------------------------------------------
# Runs: name, model, constant override, expected failure
# -----------------------------------------------------------------------------

# A faulty variant passes only if the checker reports the expected property.
runs=(
  "slice          acc_slice.m  -                       -"
  "timestep       timestep.m   -                       -"
  "slice_half     acc_slice.m  MATCH_HALF=false        stored plus in flight equals sum of updates"
  "slice_depth2   acc_slice.m  FORWARD_STAGES=2        stored plus in flight equals sum of updates"
  "slice_drain    acc_slice.m  DRAIN_WAITS_A3=false    readout returned a wrong point"
  "slice_resume   acc_slice.m  RESUME_LEAD=1           stored plus in flight equals sum of updates"
  "slice_history  acc_slice.m  HISTORY_SHIFTS=false    A4 copy equals the stored point"
  "timestep_flush timestep.m   FLUSH_SKIPS_LAST=false  ACCUMULATE ended without atom_last or FLUSH"
)

usage() {
  echo "usage: run.sh [--trace] [--broken] [NAME ...]"
  echo "names:"
  for entry in "${runs[@]}"; do
    echo "  ${entry%% *}"
  done
}

trace=0
selected=()
while [ $# -gt 0 ]; do
  case $1 in
    --trace)  trace=1 ;;
    --broken) for entry in "${runs[@]}"; do
                read -r name _ override _ <<<"$entry"
                [ "$override" != - ] && selected+=("$name")
              done ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *)  selected+=("$1") ;;
  esac
  shift
done

if [ ${#selected[@]} -eq 0 ]; then
  for entry in "${runs[@]}"; do
    selected+=("${entry%% *}")
  done
fi

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL  rumur not found: install the Debian package rumur, then run again"
  exit 2
fi
if ! command -v "$cc" >/dev/null 2>&1; then
  echo "FAIL  C compiler $cc not found"
  exit 2
fi
mkdir -p "$build"

# -----------------------------------------------------------------------------
# Check one run
# -----------------------------------------------------------------------------

failures=0

check() {
  local name=$1 model=$2 override=$3 expected=$4
  local source=$build/$name.m
  local log=$build/$name.log

  if [ "$override" = - ]; then
    cp "$here/$model" "$source"
  else
    local constant=${override%%=*}
    local value=${override#*=}
    sed "s/^\( *$constant *: *\)[^;]*;/\1$value;/" "$here/$model" >"$source"
    if ! grep -q "^ *$constant *: *$value;" "$source"; then
      echo "FAIL  $name: constant $constant not found in $model"
      return 1
    fi
  fi

  if ! rumur --colour off --threads "$threads" --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1; then
    echo "FAIL  $name: rumur could not translate $model (see $build/$name.rumur.log)"
    return 1
  fi
  if ! "$cc" -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1; then
    echo "FAIL  $name: verifier did not compile (see $build/$name.cc.log)"
    return 1
  fi

  local start=$SECONDS
  timeout "$limit" "$build/$name" >"$log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))

  local summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 \
             | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
  local reason
  reason=$(grep -E 'failed|deadlock|not hit|undefined|liveness' "$log" \
             | grep -v -E 'liveness constraints|trying to prove' | head -1 \
             | sed -e 's/^[[:space:]]*//' -e "s#$build/##")

  if [ $status -eq 124 ]; then
    echo "FAIL  $name: time limit of $limit s reached ($log)"
    return 1
  fi
  if [ -z "$summary" ]; then
    echo "FAIL  $name: verifier exited with status $status and no summary ($log)"
    return 1
  fi

  if [ "$expected" = - ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS  $name: no error, $summary (${elapsed} s wall)"
      return 0
    fi
    echo "FAIL  $name: ${reason:-status $status}, $summary ($log)"
    return 1
  fi

  if [ $status -ne 0 ] && grep -qF "$expected" <<<"$reason"; then
    echo "PASS  $name: fault found as expected, $reason, $summary"
    if [ $trace -eq 1 ]; then
      sed -n '/error trace/,/End of the error trace/p' "$log"
    fi
    return 0
  fi
  echo "FAIL  $name: expected \"$expected\", got ${reason:-status $status} ($log)"
  return 1
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

for name in "${selected[@]}"; do
  found=0
  for entry in "${runs[@]}"; do
    if [ "${entry%% *}" = "$name" ]; then
      found=1
      read -r _ model override expected <<<"$entry"
      check "$name" "$model" "$override" "$expected" || failures=$((failures + 1))
    fi
  done
  if [ $found -eq 0 ]; then
    echo "FAIL  $name: no such run"
    failures=$((failures + 1))
  fi
done

echo "$(( ${#selected[@]} - failures )) passed, $failures failed"
[ $failures -eq 0 ]
