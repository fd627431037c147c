#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
CHECK=flat_timing
source scripts/check_common.sh
OUT=${OUT_DIR:-$BUILD_DIR/own/flat_timing}
MODES=${FLAT_MODES:-func shift}
CORNERS=${FLAT_CORNERS:-SS FF}
BUDGET_DIR=${FLAT_BUDGET_DIR:-constraints}
JOBS=${FLAT_JOBS:-4}
SKEW_LIMIT=30
SLEW_LIMIT=320
VIEW_GAP=10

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

# PARTITION VIEWS
# The top is timed a second time on the partitions' Liberty views, as its own sign-off times it, and each
# view's declared max_transition is the pin limit of flat timing. VIEW_DIR_<level> names another folder of views,
# and LIMITS_<level> a file in Liberty form whose max_transition stands in for the views' at every corner. Until
# both partitions have their views, the top is not timed on them, which the summary and verdict say.
declare -A view_dir
views=1
for level in llrc_slice llrc_aligner; do
  override=VIEW_DIR_$level
  view_dir[$level]=${!override:-$BUILD_DIR/$level/views}
  for corner in $CORNERS; do
    file=${view_dir[$level]}/${level}_${corner,,}.lib
    if [ ! -s "$file" ]; then
      [ "$REQUIRE_FINAL" = 1 ] && fail "$level: no view at $file"
      views=0
    fi
  done
  limits=LIMITS_$level
  if [ -n "${!limits:-}" ]; then
    [ -s "${!limits}" ] || fail "$level: no pin limits at ${!limits}"
    notes+=("$level: pin limits from ${!limits}")
  fi
done
if [ $views = 1 ]; then
  notes+=("views: $(for level in llrc_slice llrc_aligner; do printf '%s ' "${view_dir[$level]}"; done)")
else
  notes+=("views: missing, so the top is not timed on them and no pin limit is read")
fi

# SESSIONS
# One sta session for each mode and corner, flat and on the views, FLAT_JOBS at a time.
mkdir -p "$OUT"
rm -f "$OUT/summary.txt"
start=$(date +%s)
sessions=()
view_sessions=()
for mode in $MODES; do
  for corner in $CORNERS; do
    top_spef="" slice_spef="" aligner_spef=""
    if [ $final = 1 ]; then
      top_spef=${spef_dir[llrc]}/$corner.spef
      slice_spef=${spef_dir[llrc_slice]}/$corner.spef
      aligner_spef=${spef_dir[llrc_aligner]}/$corner.spef
    fi
    slice_view="" aligner_view="" slice_limits=${LIMITS_llrc_slice:-} aligner_limits=${LIMITS_llrc_aligner:-}
    if [ $views = 1 ]; then
      slice_view=${view_dir[llrc_slice]}/llrc_slice_${corner,,}.lib
      aligner_view=${view_dir[llrc_aligner]}/llrc_aligner_${corner,,}.lib
      slice_limits=${slice_limits:-$slice_view}
      aligner_limits=${aligner_limits:-$aligner_view}
    fi
    for design in flat views; do
      [ $design = views ] && [ $views = 0 ] && continue
      folder=$OUT/${mode}_$corner$([ $design = views ] && echo _views)
      mkdir -p "$folder"
      rm -f "$folder"/*
      (
        env SDC_DIR=constraints BUDGET_DIR="$BUDGET_DIR" FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT="$folder" \
          FLAT_DESIGN=$design FLAT_TOP_NETLIST="${netlist[llrc]}" FLAT_SLICE_NETLIST="${netlist[llrc_slice]}" \
          FLAT_ALIGNER_NETLIST="${netlist[llrc_aligner]}" FLAT_TOP_SPEF="$top_spef" FLAT_SLICE_SPEF="$slice_spef" \
          FLAT_ALIGNER_SPEF="$aligner_spef" FLAT_PROPAGATED=$propagated FLAT_SLICE_VIEW="$slice_view" \
          FLAT_ALIGNER_VIEW="$aligner_view" FLAT_SLICE_LIMITS="$slice_limits" FLAT_ALIGNER_LIMITS="$aligner_limits" \
          timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > "$folder/sta.log" 2>&1
        echo $? > "$folder/status"
      ) &
      if [ $design = flat ]; then
        sessions+=("$mode $corner")
      else
        view_sessions+=("$mode $corner")
      fi
      while [ "$(jobs -r | wc -l)" -ge "$JOBS" ]; do
        sleep 2
      done
    done
  done
done
wait
seconds=$(( $(date +%s) - start ))

# RESULTS
for folder in $(for session in "${sessions[@]}"; do echo "$OUT/${session/ /_}"; done) \
  $(for session in "${view_sessions[@]}"; do echo "$OUT/${session/ /_}_views"; done); do
  read -r mode corner design <<< "$(basename "$folder" | tr _ ' ')"
  corner="$corner${design:+ on the views}"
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
slew="slew u_[a-z0-9]+ [a-z_0-9]+ $number [0-9]+ ([0-9.]+|-) [^ ]+"
view="view u_[a-z0-9]+ [a-z_0-9]+ ($number|-) ($number|-) ($number|-)"
for session in "${view_sessions[@]}"; do
  read -r mode corner <<< "$session"
  file=$OUT/${mode}_${corner}_views/results.txt
  bad=$(grep -v -E "^(# .*|end|$view)\$" "$file" | head -n 1)
  [ -z "$bad" ] || fail "$mode $corner: unparsed line in $file: $bad"
  for context in u_slice0 u_slice1 u_slice2 u_slice3 u_aligner; do
    grep -q "^view $context " "$file" || fail "$mode $corner: no slack of $context on its view in $file"
  done
done
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  file=$OUT/${mode}_$corner/results.txt
  bad=$(grep -v -E "^(# .*|end|$slack|$arrival|$boundary|$port|$slew)\$" "$file" | head -n 1)
  [ -z "$bad" ] || fail "$mode $corner: unparsed line in $file: $bad"
  for key in setup_wns setup_tns hold_wns hold_tns; do
    grep -q "^$key " "$file" || fail "$mode $corner: no $key in $file"
  done
  [ "$(grep -c '^arrival ' "$file")" -eq 6 ] || fail "$mode $corner: clock arrivals missing in $file"
  [ "$(grep -c '^boundary ' "$file")" -eq 5 ] || fail "$mode $corner: partition contexts missing in $file"
  for context in u_slice0 u_slice1 u_slice2 u_slice3 u_aligner; do
    grep -q "^port $context " "$file" || fail "$mode $corner: no port slack of $context in $file"
    grep -q "^slew $context " "$file" || fail "$mode $corner: no pin slew of $context in $file"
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
slews=()
slew_misses=()
view_table=()
setup_gaps=()
hold_gaps=()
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
  while read -r _ instance base worst limit declared pin; do
    slews+=("$(printf '%-6s %-6s %-10s %-18s %9s %9s %9s  %s' "$mode" "$corner" "$instance" "$base" "$worst" "$limit" \
      "$declared" "$pin")")
    bound=$(awk -v limit="$limit" -v declared="$declared" 'BEGIN {print (declared != "-" && declared < limit) ? declared : limit}')
    awk -v worst="$worst" -v bound="$bound" 'BEGIN {exit !(worst > bound)}' &&
      slew_misses+=("$worst $instance $base over $bound at $pin in $mode $corner")
  done < <(grep '^slew ' "$file")
done

# The top's own slack on each partition's view beside the flat slack through the same pin group.
for session in "${view_sessions[@]}"; do
  read -r mode corner <<< "$session"
  while read -r line; do
    view_table+=("$line")
    case $line in
      *" su"*) setup_gaps+=("$line") ;;&
      *" ho") hold_gaps+=("$line") ;;
    esac
  done < <(awk -v mode="$mode" -v corner="$corner" -v gap=$VIEW_GAP '
    function difference(flat, view) {
      return (flat == "-" || view == "-") ? "-" : sprintf("%.1f", view - flat)
    }
    function apart(value) {
      return value != "-" && (value > gap || value < -gap)
    }
    FNR == 1 { file++ }
    file == 1 && $1 == "view" { setup[$2, $3] = $4; hold[$2, $3] = $5; slew[$2, $3] = $6 }
    file == 2 && $1 == "port" {
      key = $2 SUBSEP $3
      view_setup = (key in setup) ? setup[key] : "-"
      view_hold = (key in hold) ? hold[key] : "-"
      setup_gap = difference($4, view_setup)
      hold_gap = difference($5, view_hold)
      printf "%-6s %-6s %-10s %-18s %9s %9s %9s %9s %9s %9s %9s%s%s\n", mode, corner, $2, $3, $4, view_setup, setup_gap,
        $5, view_hold, hold_gap, (key in slew) ? slew[key] : "-", apart(setup_gap) ? " su" : "", apart(hold_gap) ? " ho" : ""
    }' "$OUT/${mode}_${corner}_views/results.txt" "$OUT/${mode}_$corner/results.txt")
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
  echo "worst slew at each partition pin group (ps), over the leaf pins of its nets, against the specification's limit"
  echo "and the max_transition that the view declares"
  printf '%-6s %-6s %-10s %-18s %9s %9s %9s  %s\n' mode corner context port slew limit declared "worst pin"
  printf '%s\n' "${slews[@]}"
  echo
  echo "slew misses (ps, context, port, limit, mode and corner)"
  if [ ${#slew_misses[@]} -gt 0 ]; then
    printf '%s\n' "${slew_misses[@]}" | sort -g -r
  else
    echo none
  fi
  echo
  if [ $views = 1 ]; then
    echo "worst slack through each pin group (ps): flat, the top on the partition's view, and view less flat; the"
    echo "slew at the view's pin; su and ho where setup or hold slack differ by more than $VIEW_GAP ps"
    printf '%-6s %-6s %-10s %-18s %9s %9s %9s %9s %9s %9s %9s\n' mode corner context port "flat su" "view su" "gap su" \
      "flat ho" "view ho" "gap ho" "slew"
    printf '%s\n' "${view_table[@]}"
    echo
    echo "flat and view slack more than $VIEW_GAP ps apart: setup in ${#setup_gaps[@]}, hold in ${#hold_gaps[@]} of ${#view_table[@]} pin groups"
    echo "worst setup gaps (ps, view less flat):"
    printf '%s\n' "${setup_gaps[@]}" | awk '{gap = $7 < 0 ? -$7 : $7; print gap "\t" $0}' | sort -g -r | head -n 10 | cut -f 2-
  else
    echo "the top on the partitions' views: not run, since not every partition has its views"
  fi
  echo
  echo "sta: $seconds s for $(( ${#sessions[@]} + ${#view_sessions[@]} )) sessions; paths in <mode>_<corner>/*_paths.rpt"
} > "$OUT/summary.txt"
cat "$OUT/summary.txt"

# VERDICT
# Flat slack and skew come first, then the counts of budget and slew misses with the worst of each. The gap between
# flat and view slack is a figure, not a miss.
[ $propagated = 1 ] || misses+=("skew not measured with ideal clocks")
if [ ${#budget_misses[@]} -gt 0 ]; then
  read -r slack worst <<< "$(printf '%s\n' "${budget_misses[@]}" | sort -g | head -n 1)"
  misses+=("${#budget_misses[@]} budget misses, worst $slack ps for $worst")
fi
if [ ${#slew_misses[@]} -gt 0 ]; then
  read -r slew worst <<< "$(printf '%s\n' "${slew_misses[@]}" | sort -g -r | head -n 1)"
  misses+=("${#slew_misses[@]} slew misses at partition pins, worst $slew ps at $worst")
fi
results=$(for session in "${sessions[@]}"; do echo "$OUT/${session/ /_}/results.txt"; done)
worst_setup=$(cat $results | awk '$1 == "setup_wns" {print $2}' | sort -g | head -n 1)
worst_hold=$(cat $results | awk '$1 == "hold_wns" {print $2}' | sort -g | head -n 1)
worst_slew=$(cat $results | awk '$1 == "slew" {print $4}' | sort -g -r | head -n 1)
figures="setup $worst_setup ps, hold $worst_hold ps$([ ${#skews[@]} -gt 0 ] && printf ', skew %s' "${skews[*]}"), pin slew $worst_slew ps"
if [ $views = 1 ]; then
  figures="$figures, flat and view slack over $VIEW_GAP ps apart in ${#setup_gaps[@]} (setup) and ${#hold_gaps[@]} (hold) of ${#view_table[@]} pin groups"
fi
if [ ${#misses[@]} -gt 0 ]; then
  fail "$figures; $(printf '%s; ' "${misses[@]}" | sed 's/; $//')"
fi
echo "$CHECK: PASS $figures, every partition budget and pin slew met ($MODES at $CORNERS)$([ $final = 1 ] || echo ", without SPEF")$([ $views = 1 ] || echo ", without views")"
