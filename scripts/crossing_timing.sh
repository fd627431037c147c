#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
CHECK=crossing_timing
source scripts/check_common.sh
TOP_PREFIX=${CROSSING_TOP:-$BUILD_DIR/llrc/global_route}
SLICE_VIEWS=${SLICE_VIEWS:-$BUILD_DIR/llrc_slice/views}
ALIGNER_VIEWS=${ALIGNER_VIEWS:-$BUILD_DIR/llrc_aligner/views}
OUT=${OUT_DIR:-$BUILD_DIR/own/crossing_timing}

need_tools sta timeout

# INPUTS
inputs=("$TOP_PREFIX.v" "$SLICE_VIEWS/llrc_slice.v" "$ALIGNER_VIEWS/llrc_aligner.v")
for corner in SS FF; do
  lower=$(echo $corner | tr A-Z a-z)
  inputs+=("${TOP_PREFIX}_$corner.spef" "$SLICE_VIEWS/llrc_slice_$lower.spef" "$ALIGNER_VIEWS/llrc_aligner_$lower.spef")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "no $file"
done

# SESSIONS
# The functional mode at SS and FF, with the top's netlist and router estimate from its global-route stage.
mkdir -p "$OUT"
rm -f "$OUT/summary.txt"
for corner in SS FF; do
  lower=$(echo $corner | tr A-Z a-z)
  folder=$OUT/$corner
  mkdir -p "$folder"
  rm -f "$folder"/*
  (
    env SDC_DIR=constraints BUDGET_DIR=constraints FLAT_MODE=func FLAT_CORNER=$corner FLAT_OUT="$folder" \
      FLAT_DESIGN=flat FLAT_SLICE_LIMITS= FLAT_ALIGNER_LIMITS= FLAT_TOP_NETLIST="$TOP_PREFIX.v" FLAT_SLICE_NETLIST="$SLICE_VIEWS/llrc_slice.v" \
      FLAT_ALIGNER_NETLIST="$ALIGNER_VIEWS/llrc_aligner.v" FLAT_TOP_SPEF="${TOP_PREFIX}_$corner.spef" \
      FLAT_SLICE_SPEF="$SLICE_VIEWS/llrc_slice_$lower.spef" FLAT_ALIGNER_SPEF="$ALIGNER_VIEWS/llrc_aligner_$lower.spef" \
      FLAT_PROPAGATED=1 timeout 3600 sta -no_init -exit scripts/crossing_timing.tcl > "$folder/sta.log" 2>&1
    echo $? > "$folder/status"
  ) &
done
wait

# RESULTS
for corner in SS FF; do
  folder=$OUT/$corner
  status=$(cat "$folder/status" 2>/dev/null)
  [ "$status" = 124 ] && fail "$corner: sta timed out (see $folder/sta.log)"
  [ "$status" = 0 ] || fail "$corner: sta stopped (see $folder/sta.log: $(grep -m1 -E '^Error' "$folder/sta.log"))"
  for file in results.txt groups.txt pins.tsv worst.txt; do
    [ -s "$folder/$file" ] || fail "$corner: no $folder/$file"
  done
  allowed='^Warning 1212: |^Warning 198: .* module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found'
  warning=$(grep -E '^(Warning|Error)' "$folder/sta.log" | grep -v -E "$allowed" | head -n 1)
  [ -z "$warning" ] || fail "$corner: $warning"
  [ "$(grep -c . "$folder/groups.txt")" -eq 10 ] || fail "$corner: port groups missing in $folder/groups.txt"
done

value() {
  awk -v key="$1" '$1 == key {print $2}' "$2"
}

{
  echo "read-buffer crossing in flat timing, written by scripts/crossing_timing.sh"
  echo "top: $TOP_PREFIX.v with ${TOP_PREFIX}_<corner>.spef"
  echo "partitions: $SLICE_VIEWS, $ALIGNER_VIEWS"
  for corner in SS FF; do
    file=$OUT/$corner/results.txt
    echo
    echo "func $corner: setup WNS $(value setup_wns "$file") ps, hold WNS $(value hold_wns "$file") ps;" \
      "worst slew at an aligner pin $(value worst_slew "$OUT/$corner/worst.txt") ps" \
      "($(awk '$1 == "worst_slew" {print $3}' "$OUT/$corner/worst.txt")), $(value over_limit "$OUT/$corner/worst.txt") over 320 ps"
    cat "$OUT/$corner/groups.txt"
  done
} > "$OUT/summary.txt"
cat "$OUT/summary.txt"
