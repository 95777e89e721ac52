#!/bin/bash
# ============================================================================
# check_flat_timing.sh  Flat timing across the levels, every mode and corner
# ============================================================================

# Usage: check_flat_timing.sh LEVEL OUT_DIR
# TIMER holds the command that runs a timing script. FLAT_NETLISTS names the
# level's netlist first, then the bank's for the top. FLAT_SPEF_SS and
# FLAT_SPEF_FF give the level's parasitics, FLAT_BANK_SPEF_SS and
# FLAT_BANK_SPEF_FF the bank's for the top. FLAT_SDC_func and
# FLAT_SDC_shift default to the committed constraints.

set -o pipefail

level=$1
out=$2

fail() {
  echo "FLAT TIMING FAIL $level: $*"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
case $level in
  hwb_bank|hwb_top) ;;
  *) fail "level must be hwb_bank or hwb_top" ;;
esac
if [ -z "$out" ] || [ -z "$TIMER" ] || [ -z "$FLAT_NETLISTS" ]; then
  fail "OUT_DIR, TIMER and FLAT_NETLISTS must be given"
fi

read -r -a netlists <<< "$FLAT_NETLISTS"
for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    fail "$netlist is missing"
  fi
done

# Each corner's parasitics are the first candidate that is no older than
# its netlist, since older ones belong to an earlier layout.
pick_spef() {
  local netlist=$1
  shift
  for spef in "$@"; do
    if [ -s "$spef" ] && [ ! "$spef" -ot "$netlist" ]; then
      echo "$spef"
      return
    fi
  done
}

for corner in SS FF; do
  spef_name=FLAT_SPEF_$corner
  spef=$(pick_spef "${netlists[0]}" ${!spef_name})
  if [ -z "$spef" ]; then
    fail "none of '${!spef_name}' is as new as ${netlists[0]}"
  fi
  printf -v "$spef_name" '%s' "$spef"
  if [ "$level" = hwb_top ]; then
    if [ ${#netlists[@]} -lt 2 ]; then
      fail "the top needs the bank's netlist after its own"
    fi
    bank_name=FLAT_BANK_SPEF_$corner
    spef=$(pick_spef "${netlists[1]}" ${!bank_name})
    if [ -z "$spef" ]; then
      fail "none of '${!bank_name}' is as new as ${netlists[1]}"
    fi
    printf -v "$bank_name" '%s' "$spef"
  fi
done

# ============================================================================
# Sessions
# ============================================================================
# One session a mode and corner, so no corner's clock or library leaks into
# another's.
mkdir -p "$out"
: > "$out/verdicts.txt"
failed=0
for mode in func shift; do
  sdc_name=FLAT_SDC_$mode
  sdc=${!sdc_name:-constraints/$level.$mode.sdc}
  for corner in SS FF; do
    spef_name=FLAT_SPEF_$corner
    bank_name=FLAT_BANK_SPEF_$corner
    session=$out/$mode/$corner
    mkdir -p "$session"
    FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc \
    FLAT_NETLISTS="${netlists[*]}" FLAT_SPEF=${!spef_name} FLAT_BANK_SPEF=${!bank_name} \
    FLAT_WORK=$session FLAT_REPORT=$session/verdicts.txt \
      $TIMER scripts/flat_timing.tcl > "$session/timing.log" 2>&1
    status=$?
    grep -E '^(read|flat): ' "$session/timing.log" | grep -v '/lib/' | sed "s|^|$mode $corner |"
    if [ -s "$session/verdicts.txt" ]; then
      cat "$session/verdicts.txt" | tee -a "$out/verdicts.txt"
    fi
    if [ $status -ne 0 ] || ! grep -q 'skew' "$session/verdicts.txt" 2>/dev/null; then
      failed=$((failed + 1))
      if ! grep -q FAIL "$session/verdicts.txt" 2>/dev/null; then
        tail -n 5 "$session/timing.log"
        echo "$mode $corner: timing session ended with $status before its verdicts, log $session/timing.log"
      fi
    fi
  done
done

# ============================================================================
# Verdict
# ============================================================================
items=$(wc -l < "$out/verdicts.txt")
misses=$(grep -c '  FAIL  ' "$out/verdicts.txt")
if [ $failed -ne 0 ] || [ "$misses" -ne 0 ] || [ "$items" -ne 16 ]; then
  fail "$misses of $items items missed, $failed of 4 sessions failed; reports in $out"
fi
echo "FLAT TIMING PASS $level: setup, hold, insertion and skew met in func and shift at SS and FF"
