#!/usr/bin/env bash
# The bench judgement (tests/bench_judge.sh) on made-up outputs of the bench script: the two good
# ones (budget met, budget missed) must pass, and each bad one must fail.
set -u
cd "$(dirname "$0")/.."
work=${1:-build/bench_judge_fault}
rm -rf "$work" && mkdir -p "$work"

runs() {
  printf 'verilator  %-28s PASS   %6.1f s  FIGURE pass_cycles 268 \n' test=workload 3.0 test=apb 2.8
}
budget() {  # status seconds word
  printf 'verilator  %-28s %-6s %6.1f s  %s the 40 s budget of all runs\n' "all runs" "$1" "$2" "$3"
}
team() {
  printf 'team       %-28s PASS   %6.1f s  FIGURE pass_cycles 268 \n' test=workload 1.1 test=apb 1.0
}

{ runs; budget PASS 38.0 within; team; echo "5 passed, 0 failed"; } > "$work/good_met.txt"
{ runs; budget FAIL 47.1 above; team; echo "4 passed, 1 failed"; } > "$work/good_missed.txt"
{ runs; printf 'verilator  %-28s FAIL   %6.1f s  last line: none (x.log)\n' test=merge 2.0
  budget PASS 38.0 within; team; echo "5 passed, 1 failed"; } > "$work/bad_run_failed.txt"
{ runs; team; echo "4 passed, 0 failed"; } > "$work/bad_no_budget.txt"
{ runs; budget PASS 38.0 within; team; } > "$work/bad_no_count.txt"
{ runs; budget PASS 38.0 within; team; echo "6 passed, 0 failed"; } > "$work/bad_count.txt"
{ runs; budget PASS 38.0 within; echo "Segmentation fault"; team; echo "5 passed, 0 failed"; } > "$work/bad_unknown_line.txt"
{ echo "verilator  build                        FAIL   see build/tb/verilator/build.log"
  echo "%Error: x.sv:1: syntax error"; team; echo "2 passed, 2 failed"; } > "$work/bad_build.txt"
: > "$work/bad_empty.txt"

status=0
for log in "$work"/good_*.txt "$work"/bad_*.txt; do
  name=$(basename "$log" .txt)
  if bash tests/bench_judge.sh "$log" > "$log.out" 2>&1; then got=pass; else got=fail; fi
  case $name in good_*) want=pass ;; *) want=fail ;; esac
  if [ "$got" = "$want" ]; then
    echo "$name: $got, as it must ($(grep -v '^bench-judge: FAIL$' "$log.out" | head -n 1))"
  else
    echo "$name: $got, but it must $want"; sed 's/^/  /' "$log.out"; status=1
  fi
done
grep -q 'listed miss: 47.1 s' "$work/good_missed.txt.out" || { echo "good_missed: no listed miss printed"; status=1; }
[ $status -eq 0 ] && echo "bench-judge-fault: PASS" || echo "bench-judge-fault: FAIL"
exit $status
