#!/usr/bin/env bash
# Runs stepping C metal's bench in Verilator with tb/overflow_monitor.sv bound into the path list,
# and checks the premises on which two surviving faults of the OVERFLOW register rest: in no cycle
# of any run does a full list with no candidate and no near path meet a flag at 0 (idle_full), or
# the list's clear meet a set (set_clear). The runs must also reach the states in question: at least
# one set of the flag and one cycle of a full list with no candidate, summed over the runs.
#
#   tests/overflow_premises.sh WORK            the bench on stepping C metal's RTL
#   tests/overflow_premises.sh WORK --faults   two planted RTL faults, each of which must make the
#                                              monitor report its own kind of cycle
#
# Run from the project's root after make revc-metal-sources.
set -u
work=${1:?work folder}
mode=${2:-}
design=designs/srch_revc_metal.json
src=${REVCM_SRC:-build/revc_metal/src}
jobs=${TB_JOBS:-4}

for file in "$src/tb/run_bench.sh" "$src/tb/srch_tb.sv" "$src/rtl/srch_pathlist.sv" tb/overflow_monitor.sv "$design"; do
  [ -s "$file" ] || { echo "overflow-premises: $file is missing"; exit 1; }
done

bench_files="$src/tb/srch_tb_pkg.sv $src/tb/srch_tb.sv tb/overflow_monitor.sv"

# One bench pass in Verilator on the RTL files given; prints the summed counts as
# "sets full_no_candidate idle_full set_clear runs passed".
run() {
  local dir=$1 rtl=$2
  rm -rf "$dir" && mkdir -p "$dir"
  TB_ROOT=$PWD TB_DESIGN=$design TB_JOBS=$jobs TB_WORK=$dir TB_RTL="$rtl" TB_BENCH="$bench_files" \
    bash "$src/tb/run_bench.sh" verilator > "$dir/bench.txt" 2>&1
  local logs
  logs=$(ls "$dir"/verilator/*.log 2>/dev/null | grep -v '/build.log$')
  [ -n "$logs" ] || { echo "overflow-premises: no run logs in $dir/verilator" >&2; return 1; }
  local lines runs
  runs=$(echo "$logs" | wc -l)
  lines=$(grep -h '^- MONITOR overflow ' $logs)
  if [ "$(echo "$lines" | grep -c .)" -ne "$runs" ]; then
    echo "overflow-premises: $runs runs but $(echo "$lines" | grep -c .) monitor lines in $dir" >&2
    return 1
  fi
  echo "$lines" | awk -v runs="$runs" -v passed="$(grep -c ' PASS ' "$dir/bench.txt")" '
    {
      for (i = 4; i <= NF; i++) {
        split($i, kv, "=")
        if (kv[2] !~ /^[0-9]+$/) { print "unparsed: " $0 > "/dev/stderr"; bad = 1 }
        sum[kv[1]] += kv[2]
      }
    }
    END {
      if (bad) exit 1
      print sum["sets"] + 0, sum["full_no_candidate"] + 0, sum["idle_full"] + 0, sum["set_clear"] + 0, runs, passed
    }'
}

rtl_files() {
  local root=$1
  python3 -c 'import json,sys
for f in json.load(open(sys.argv[1]))["files"]:
    print(f.replace("build/revc_metal/src", sys.argv[2], 1))' "$design" "$root"
}

if [ "$mode" != --faults ]; then
  counts=$(run "$work/bench" "$(rtl_files "$src")") || exit 1
  read -r sets full idle setclear runs passed <<< "$counts"
  cat "$work/bench/bench.txt"
  echo "monitor over $runs runs: sets=$sets full_no_candidate=$full idle_full=$idle set_clear=$setclear"
  status=0
  bash tests/bench_judge.sh "$work/bench/bench.txt" || { echo "overflow-premises: the bench's judgement failed"; status=1; }
  [ "$idle" -eq 0 ] || { echo "overflow-premises: $idle idle_full cycles"; status=1; }
  [ "$setclear" -eq 0 ] || { echo "overflow-premises: $setclear set_clear cycles"; status=1; }
  [ "$sets" -gt 0 ] || { echo "overflow-premises: no run sets the flag"; status=1; }
  [ "$full" -gt 0 ] || { echo "overflow-premises: no run holds a full list without a candidate"; status=1; }
  [ $status -eq 0 ] && echo "overflow-premises: PASS"
  exit $status
fi

# FAULTS
# 1. cand_delay follows the divider in every cycle, not only when a candidate is done: with a full
#    list and no candidate, cand_delay then leaves the listed paths (idle_full).
# 2. The list's clear also takes every candidate that meets a full list with no near path, so that
#    the clear meets a set (set_clear).
status=0
for fault in 1 2; do
  root=$work/fault$fault/src
  rm -rf "$work/fault$fault" && mkdir -p "$root" && cp -r "$src/rtl" "$root/rtl"
  case $fault in
    1) before='      if (div_done) begin'; after='      if (1'"'"'b1) begin'; file=$root/rtl/srch_peak.sv; want=3 ;;
    2) before='    .clear       (scan_start),'
       after='    .clear       (scan_start | (u_pathlist.cand_valid & u_pathlist.list_full & ~u_pathlist.any_near)),'
       file=$root/rtl/srch.sv; want=4 ;;
  esac
  [ "$(grep -cF -- "$before" "$file")" -eq 1 ] || { echo "fault $fault: the line to change is not in $file once"; status=1; continue; }
  python3 -c 'import sys
p, before, after = sys.argv[1:]
s = open(p).read()
open(p, "w").write(s.replace(before, after, 1))' "$file" "$before" "$after"
  grep -qF -- "$after" "$file" || { echo "fault $fault: not planted"; status=1; continue; }
  counts=$(run "$work/fault$fault/bench" "$(rtl_files "$root")") || { echo "fault $fault: the monitor gave no counts"; status=1; continue; }
  set -- $counts
  got=${!want}
  name=$([ $want -eq 3 ] && echo idle_full || echo set_clear)
  if [ "$got" -gt 0 ]; then
    echo "fault $fault: the monitor reports $got $name cycles (failed, as it must)"
  else
    echo "fault $fault: the monitor reports no $name cycle"; status=1
  fi
done
[ $status -eq 0 ] && echo "overflow-premises-fault: PASS"
exit $status
