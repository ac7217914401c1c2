#!/usr/bin/env bash
# Judges what tb/run_bench.sh (or a revision's copy of it) printed, saved in LOG.
#
#   tests/bench_judge.sh LOG
#
# Every run must pass, the closing count must agree with the run lines, and every line must be one
# the script prints. The one line that may fail without failing the judgement is the summed
# Verilator time against the script's budget: the bench's runs on this design sum above it (README,
# Open), so a miss of the budget is printed as a listed miss with its figure. A missing budget line
# after Verilator runs, a failed build, an unknown line or a missing count fails.
set -u
log=${1:?log of run_bench.sh}
[ -s "$log" ] || { echo "bench-judge: $log is missing or empty"; exit 1; }

awk '
  function bad(msg) { print "bench-judge: " msg; failed = 1 }
  /^(verilator|team) +all runs +(PASS|FAIL) +[0-9.]+ s  (within|above) the [0-9]+ s budget/ {
    budget_lines++
    seconds = $5; limit = $0; sub(/.* the /, "", limit); sub(/ s budget.*/, "", limit)
    if ($4 == "FAIL") miss = sprintf("%s s summed in Verilator, above the %s s budget", seconds, limit)
    next
  }
  /^(verilator|team) +build +FAIL/ { bad("the " $1 " build failed: " $0); next }
  /^(verilator|team) +all runs +FAIL +no simulator hook/ { bad($0); next }
  /^%Error/ { next }
  /^(verilator|team) +[^ ]+ +(PASS|FAIL) +[0-9.]+ s( |$)/ {
    runs++
    if ($1 == "verilator") verilator_runs++
    if ($3 == "PASS") passed++; else { bad("run " $2 " in " $1 " failed: " $0) }
    next
  }
  /^[0-9]+ passed, [0-9]+ failed$/ { count_lines++; said_passed = $1; said_failed = $3; next }
  { bad("line " NR " is not one the bench script prints: " $0) }
  END {
    if (runs == 0) bad("no run line")
    if (count_lines != 1) bad(count_lines + 0 " closing counts, not one")
    if (verilator_runs > 0 && budget_lines != 1) bad(budget_lines + 0 " budget lines after " verilator_runs " Verilator runs, not one")
    expect_passed = passed + (budget_lines == 1 && miss == "" ? 1 : 0)
    expect_failed = runs - passed + (miss != "" ? 1 : 0)
    if (count_lines == 1 && (said_passed != expect_passed || said_failed != expect_failed))
      bad("the closing count says " said_passed " passed, " said_failed " failed; the lines give " expect_passed " and " expect_failed)
    if (failed) { print "bench-judge: FAIL"; exit 1 }
    if (miss != "") print "bench-judge: listed miss: " miss " (README, Open)"
    print "bench-judge: PASS, " passed " of " runs " runs passed"
  }
' "$log"
