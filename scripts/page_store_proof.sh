#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
CHECK=page_store_proof
source scripts/check_common.sh
OUT=${OUT_DIR:-$BUILD_DIR/own/page_store_proof}
LIMIT=${PAGE_STORE_PROOF_SECONDS:-900}

need_tools sby yosys yices-smt2 timeout
mkdir -p "$OUT"
start=$(date +%s)

# BAD DESIGN
# A page store whose pages count as ready as soon as any word of the set is in,
# so reads overtake the writes. The write-path claim must fail on it.
# The proof file reads it from build/formal.
bad=build/formal/llrc_page_store_early_ready.sv
mkdir -p build/formal
sed 's/assign page_in_final_next = rb_page_ready ? &accept_count : page_in_final;/assign page_in_final_next = 1'"'"'b1;/' \
  rtl/llrc_page_store.sv > "$bad"
cmp -s rtl/llrc_page_store.sv "$bad" && fail "the early-ready edit no longer applies to rtl/llrc_page_store.sv"

# TASKS
# Each task and the verdict it must reach: the proofs pass, and each claim
# fails where its condition is taken away.
results=()
for entry in "write_path:PASS:" "between_codewords:PASS:" \
             "early_ready:FAIL:late_valid[p] && issue_read" "any_beat:FAIL:count == 8'd0 || primed" \
             "all_ready:FAIL:stuck_beat_ready == beat_ready" "packet_rule:PASS:" \
             "packet_anywhere:FAIL:assert (u_aligner.beat_first);"; do
  IFS=: read -r task expected claim <<< "$entry"
  rm -rf "$OUT/$task"
  run_limited "$LIMIT" "$OUT/$task.log" sby -f -d "$OUT/$task" tests/formal/page_store.sby "$task"
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$OUT/$task.log" | tail -n 1)
  [ -n "$verdict" ] || fail "$task gave no verdict (see $OUT/$task.log)"
  [ "$verdict" = "$expected" ] || fail "$task: $verdict, expected $expected (see $OUT/$task.log)"
  if [ "$expected" = FAIL ]; then
    place=$(sed -n 's/.*failed assertion .* at \([a-z_]*_env\.sv\):\([0-9]*\)\..*/\1 \2/p' "$OUT/$task.log" | head -n 1)
    [ -n "$place" ] || fail "$task failed without a failed assertion (see $OUT/$task.log)"
    read -r harness line <<< "$place"
    sed -n "${line}p" "tests/formal/$harness" | grep -qF "$claim" \
      || fail "$task failed at line $line of the harness, not at its claim (see $OUT/$task.log)"
  fi
  results+=("$task $verdict")
done

echo "$CHECK: PASS $(IFS=,; echo "${results[*]}"), $(( $(date +%s) - start )) s"
