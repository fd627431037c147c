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

# BAD DESIGNS
# A page store whose pages count as ready as soon as any word of the set is in,
# so reads overtake the writes, and the same page store with a sequencer that
# primes again while it issues beat 0. The proof file reads both from
# build/formal.
mkdir -p build/formal
early_ready=build/formal/llrc_page_store_early_ready.sv
sed 's/assign page_in_final_next = rb_page_ready ? &accept_count : page_in_final;/assign page_in_final_next = 1'"'"'b1;/' \
  rtl/llrc_page_store.sv > "$early_ready"
cmp -s rtl/llrc_page_store.sv "$early_ready" && fail "the early-ready edit no longer applies to rtl/llrc_page_store.sv"
prime_twice=build/formal/llrc_page_store_prime_twice.sv
sed 's/assign prime_issue = beat_first & ~primed & /assign prime_issue = beat_first \& /' "$early_ready" > "$prime_twice"
cmp -s "$early_ready" "$prime_twice" && fail "the prime-twice edit no longer applies to rtl/llrc_page_store.sv"

# TASKS
# Each task and the verdict it must reach: the proofs pass, and each claim
# fails where its condition is taken away.
results=()
for entry in "claims:PASS:" \
             "early_ready:FAIL:late_valid[p] && issue_read" "early_read:FAIL:!issue_read[s][p] || page_full[s][p]" \
             "prime_twice:FAIL:{PAGES{early_prime | prime_issue}}" "any_beat:FAIL:count == 8'd0 || primed" \
             "packet_rule:PASS:" "packet_anywhere:FAIL:assert (u_aligner.beat_first);"; do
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
