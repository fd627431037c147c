#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
CHECK=flat_timing
source scripts/check_common.sh
OUT=${OUT_DIR:-$BUILD_DIR/own/flat_timing}
MODES=${FLAT_MODES:-func shift}
CORNERS=${FLAT_CORNERS:-SS FF}
BUDGET_DIR=${FLAT_BUDGET_DIR:-constraints}
SKEW_LIMIT=30

need_tools sta openroad timeout flock

# NETLISTS AND PARASITICS
# Final netlists of the sign-off runs come with their SPEF and are timed with propagated clocks. Any other
# netlist is timed without parasitics and, unless FLAT_CLOCKS=propagated says that it has a tree, with ideal
# clocks, which leave the skew unmeasured.
# SPEF_DIR_<level> names a folder with <corner>.spef for a level whose netlist is given (NETLIST_<level>), such
# as a top timed on its global-route estimate; it is named in the summary.
declare -A netlist
declare -A spef_dir
notes=()
final=1
for level in $LEVELS; do
  level_netlist "$level"
  netlist[$level]=$NETLIST
  notes+=("$level: $(describe_kind "$NETLIST_KIND") $NETLIST")
  override=SPEF_DIR_$level
  if [ -n "${!override:-}" ]; then
    spef_dir[$level]=${!override}
    notes+=("$level: parasitics from ${!override}")
  elif [ "$NETLIST_KIND" = signoff ]; then
    spef_dir[$level]=$BUILD_DIR/signoff/$level/parasitics
  else
    final=0
  fi
done
if [ $final = 1 ]; then
  for level in $LEVELS; do
    for corner in $CORNERS; do
      file=${spef_dir[$level]}/$corner.spef
      [ -s "$file" ] || fail "$level: no SPEF at $file"
    done
  done
  notes+=("parasitics: a SPEF for every level")
else
  [ "$REQUIRE_FINAL" = 1 ] && fail "not every level has a final netlist of its sign-off run"
  notes+=("parasitics: none, since not every level has its sign-off run")
fi
case ${FLAT_CLOCKS:-auto} in
  auto) propagated=$final ;;
  propagated) propagated=1 ;;
  ideal) propagated=0 ;;
  *) fail "FLAT_CLOCKS is auto, propagated or ideal, not $FLAT_CLOCKS" ;;
esac
notes+=("clocks: $([ $propagated = 1 ] && echo propagated || echo "ideal, so the skew is not measured")")
for mode in $MODES; do
  for level in llrc llrc_slice llrc_aligner; do
    [ -s constraints/${level}_$mode.sdc ] || fail "no constraints/${level}_$mode.sdc"
  done
done

# SESSIONS
# One sta session for each mode and corner, four at a time.
mkdir -p "$OUT"
rm -f "$OUT/summary.txt"
start=$(date +%s)
sessions=()
for mode in $MODES; do
  for corner in $CORNERS; do
    folder=$OUT/${mode}_$corner
    mkdir -p "$folder"
    rm -f "$folder"/*
    top_spef="" slice_spef="" aligner_spef=""
    if [ $final = 1 ]; then
      top_spef=${spef_dir[llrc]}/$corner.spef
      slice_spef=${spef_dir[llrc_slice]}/$corner.spef
      aligner_spef=${spef_dir[llrc_aligner]}/$corner.spef
    fi
    (
      env SDC_DIR=constraints BUDGET_DIR="$BUDGET_DIR" FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT="$folder" \
        FLAT_TOP_NETLIST="${netlist[llrc]}" FLAT_SLICE_NETLIST="${netlist[llrc_slice]}" \
        FLAT_ALIGNER_NETLIST="${netlist[llrc_aligner]}" FLAT_TOP_SPEF="$top_spef" FLAT_SLICE_SPEF="$slice_spef" \
        FLAT_ALIGNER_SPEF="$aligner_spef" FLAT_PROPAGATED=$propagated \
        timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > "$folder/sta.log" 2>&1
      echo $? > "$folder/status"
    ) &
    sessions+=("$mode $corner")
    while [ "$(jobs -r | wc -l)" -ge 4 ]; do
      sleep 2
    done
  done
done
wait
seconds=$(( $(date +%s) - start ))

# RESULTS
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  folder=$OUT/${mode}_$corner
  status=$(cat "$folder/status" 2>/dev/null)
  [ "$status" = 124 ] && fail "$mode $corner: sta timed out (see $folder/sta.log)"
  [ "$status" = 0 ] || fail "$mode $corner: sta stopped (see $folder/sta.log: $(grep -m1 -E '^Error' "$folder/sta.log"))"
  [ "$(tail -n 1 "$folder/results.txt" 2>/dev/null)" = end ] || fail "$mode $corner: results incomplete in $folder/results.txt"
  # Liberty's arcs on output pins and the black boxes of cells without logic are the only warnings allowed.
  allowed='^Warning 1212: |^Warning 198: .* module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found'
  warning=$(grep -E '^(Warning|Error)' "$folder/sta.log" | grep -v -E "$allowed" | head -n 1)
  [ -z "$warning" ] || fail "$mode $corner: $warning"
done

# Every line of every results file is one of the known kinds, with numbers where numbers belong.
number='-?[0-9]+\.[0-9]'
slack="(setup|hold)_(wns|tns) $number"
arrival="arrival [a-z_0-9]+ [0-9]+ $number $number $number"
boundary="boundary u_[a-z0-9]+( [a-z_]+ ($number|-) (\\{[^}]*\\}|[^ ]+))+"
port="port u_[a-z0-9]+ [a-z_0-9]+ ($number|-) ($number|-) ($number|-) ($number|-)"
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  file=$OUT/${mode}_$corner/results.txt
  bad=$(grep -v -E "^(# .*|end|$slack|$arrival|$boundary|$port)\$" "$file" | head -n 1)
  [ -z "$bad" ] || fail "$mode $corner: unparsed line in $file: $bad"
  for key in setup_wns setup_tns hold_wns hold_tns; do
    grep -q "^$key " "$file" || fail "$mode $corner: no $key in $file"
  done
  [ "$(grep -c '^arrival ' "$file")" -eq 6 ] || fail "$mode $corner: clock arrivals missing in $file"
  [ "$(grep -c '^boundary ' "$file")" -eq 5 ] || fail "$mode $corner: partition contexts missing in $file"
  for context in u_slice0 u_slice1 u_slice2 u_slice3 u_aligner; do
    grep -q "^port $context " "$file" || fail "$mode $corner: no port slack of $context in $file"
  done
done

value() {
  awk -v key="$1" '$1 == key {print $2}' "$file"
}

# SUMMARY
# Budget columns are the outside's slack against each partition's SDC, in at the inputs and out at the outputs.
misses=()
budget_misses=()
table=()
contexts=()
crossings=()
ports=()
skews=()
below_zero() {
  awk -v value="$1" 'BEGIN {exit !(value < 0)}'
}
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  file=$OUT/${mode}_$corner/results.txt
  setup=$(value setup_wns)
  hold=$(value hold_wns)
  spread=$(awk '$1 == "arrival" {if (min == "" || $5 < min) min = $5; if (max == "" || $5 > max) max = $5} END {printf "%.1f", max - min}' "$file")
  table+=("$(printf '%-6s %-6s %9s %10s %9s %10s %9s' "$mode" "$corner" "$setup" "$(value setup_tns)" "$hold" "$(value hold_tns)" \
    "$([ $propagated = 1 ] && echo "$spread" || echo ideal)")")
  below_zero "$setup" && misses+=("setup $setup ps in $mode $corner")
  below_zero "$hold" && misses+=("hold $hold ps in $mode $corner")
  if [ $propagated = 1 ] && [ "$corner" = SS ]; then
    skews+=("$spread ps in $mode")
    awk -v spread="$spread" -v limit=$SKEW_LIMIT 'BEGIN {exit !(spread > limit)}' &&
      misses+=("skew $spread ps over $SKEW_LIMIT in $mode SS")
  fi
  while read -r _ instance fields; do
    set -- $(echo "$fields" | tr -d '{}')
    declare -A field=()
    while [ $# -ge 3 ]; do
      field[$1]="$2 $3"
      shift 3
    done
    contexts+=("$(printf '%-6s %-6s %-10s %-26s %-26s %-26s %-26s' "$mode" "$corner" "$instance" "${field[setup_in]}" \
      "${field[setup_out]}" "${field[hold_in]}" "${field[hold_out]}")")
    crossings+=("$(printf '%-6s %-6s %-10s %-26s %-26s' "$mode" "$corner" "$instance" "${field[flat_setup]}" "${field[flat_hold]}")")
    for key in setup_in setup_out hold_in hold_out; do
      read -r slack port <<< "${field[$key]}"
      [ "$slack" = - ] && continue
      below_zero "$slack" && budget_misses+=("$slack $instance ${key/_/ } at $port in $mode $corner")
    done
    unset field
  done < <(grep '^boundary ' "$file")
  while read -r _ instance base port_setup port_hold budget_setup budget_hold; do
    ports+=("$(printf '%-6s %-6s %-10s %-18s %9s %9s %9s %9s' "$mode" "$corner" "$instance" "$base" "$port_setup" \
      "$port_hold" "$budget_setup" "$budget_hold")")
  done < <(grep '^port ' "$file")
done

{
  echo "flat timing of llrc with its partitions, written by scripts/flat_timing.sh"
  printf '%s\n' "${notes[@]}"
  echo
  printf '%-6s %-6s %9s %10s %9s %10s %9s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "skew ps"
  printf '%s\n' "${table[@]}"
  echo
  echo "worst flat slack of the paths through each partition's ports (ps, port)"
  printf '%-6s %-6s %-10s %-26s %-26s\n' mode corner context setup hold
  printf '%s\n' "${crossings[@]}"
  echo
  echo "worst slack through every port of each context (ps): flat, and the outside's against the budget"
  printf '%-6s %-6s %-10s %-18s %9s %9s %9s %9s\n' mode corner context port "setup" "hold" "budget su" "budget ho"
  printf '%s\n' "${ports[@]}"
  echo
  echo "worst port slack against each partition's budget (ps, port)"
  printf '%-6s %-6s %-10s %-26s %-26s %-26s %-26s\n' mode corner context "setup in" "setup out" "hold in" "hold out"
  printf '%s\n' "${contexts[@]}"
  echo
  echo "budget misses (ps, context, check, port, mode and corner)"
  if [ ${#budget_misses[@]} -gt 0 ]; then
    printf '%s\n' "${budget_misses[@]}" | sort -g
  else
    echo none
  fi
  echo
  echo "sta: $seconds s for ${#sessions[@]} sessions; paths in <mode>_<corner>/*_paths.rpt"
} > "$OUT/summary.txt"
cat "$OUT/summary.txt"

# VERDICT
# Flat slack and skew come first, then the count of budget misses with the worst of them.
[ $propagated = 1 ] || misses+=("skew not measured with ideal clocks")
if [ ${#budget_misses[@]} -gt 0 ]; then
  read -r slack worst <<< "$(printf '%s\n' "${budget_misses[@]}" | sort -g | head -n 1)"
  misses+=("${#budget_misses[@]} budget misses, worst $slack ps for $worst")
fi
results=$(for session in "${sessions[@]}"; do echo "$OUT/${session/ /_}/results.txt"; done)
worst_setup=$(cat $results | awk '$1 == "setup_wns" {print $2}' | sort -g | head -n 1)
worst_hold=$(cat $results | awk '$1 == "hold_wns" {print $2}' | sort -g | head -n 1)
figures="setup $worst_setup ps, hold $worst_hold ps$([ ${#skews[@]} -gt 0 ] && printf ', skew %s' "${skews[*]}")"
if [ ${#misses[@]} -gt 0 ]; then
  fail "$figures; $(printf '%s; ' "${misses[@]}" | sed 's/; $//')"
fi
echo "$CHECK: PASS $figures, every partition budget met ($MODES at $CORNERS)$([ $final = 1 ] || echo ", without SPEF")"
