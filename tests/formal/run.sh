#!/bin/sh
# Formal proof that the sequencer's scrambler arm for a take of two lanes in
# HPRF changes no output (the held-scrambler mutant is equivalent).
#
#   tests/formal/run.sh [--alt held2|held3|same] [--engine kind|pdr] [--free] [--trace]
#
# First half (take_rake.sby): sequencer and rake; the rake takes only
#   presented lanes, and in HPRF takes two lanes only as the packet's last
#   take. A cover run (depth 40) must also reach an HPRF take of two and one
#   of three, so that the assumptions are seen not to rule them out. Assumes the capture side's guarantee (no chip_first while the core
#   is busy in HPRF); --free drops it (the proof must then fail).
# Second half (seq_take.sby): the sequencer against a copy changed by sed,
#   desc_take free under the first half's properties; every output agrees.
#   --alt held2  copy keeps the scrambler on a take of two (default; the
#                mutant of the sign-off draw)
#   --alt held3  copy keeps the scrambler on a take of three (bad input: the
#                proof must fail)
#   --alt same   unchanged copy
# --engine kind (default): k-induction, smtbmc with yices; pdr: abc pdr.
# --trace: second half only, a bounded trace search (depth 30) with the
#   helper invariants off, to show a difference at the outputs. It proves
#   nothing, so run.sh then never exits 0.
# Runs go to $FORMAL_WORK (default build/formal), pinned to
# $FORMAL_CPUS (default 8-9); each sby run is cut off after $FORMAL_TIMEOUT
# seconds (default 1800). Exit 0 only when both halves report PASS; FAIL,
# UNKNOWN, ERROR, a time-out or a missing tool exits non-zero.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${FORMAL_RTL:-$root/rtl}
alt=held2
engine=kind
free=0
trace=0
while [ $# -gt 0 ]; do
  case "$1" in
    --alt) alt=$2; shift 2 ;;
    --engine) engine=$2; shift 2 ;;
    --free) free=1; shift ;;
    --trace) trace=1; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
work=${FORMAL_WORK:-$root/build/formal}
cpus=${FORMAL_CPUS:-8-9}
limit=${FORMAL_TIMEOUT:-1800}
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout taskset; do
  command -v "$tool" >/dev/null 2>&1 || { echo "run.sh: $tool not found" >&2; exit 3; }
done
case "$engine" in kind|pdr) ;; *) echo "run.sh: unknown --engine $engine" >&2; exit 2 ;; esac

seq=$rtl/stikine_sequencer.sv
arm2="2'd2: scrambler <= scrambler_after(scrambler, 2);"
arm3="2'd3: scrambler <= scrambler_after(scrambler, 3);"
case "$alt" in
  held2) edit="s/$arm2/2'd2: scrambler <= scrambler;/"; arm=$arm2 ;;
  held3) edit="s/$arm3/2'd3: scrambler <= scrambler;/"; arm=$arm3 ;;
  same)  edit=""; arm="" ;;
  *) echo "run.sh: unknown --alt $alt" >&2; exit 2 ;;
esac

# one sby run: name, .sby, task, files...; prints the result lines
run_sby() {
  name=$1; sbyfile=$2; task=$3; shift 3
  dir=$work/$name
  rm -rf "$dir" "$dir.src"
  mkdir -p "$dir.src" || return 3
  cp "$here/$sbyfile" "$@" "$dir.src/" || return 3
  [ -n "${altfile:-}" ] && cp "$altfile" "$dir.src/"
  t0=$(date +%s)
  ( cd "$dir.src" && timeout "$limit" taskset -c "$cpus" sby -f -d "$dir" "$sbyfile" "$task" ) > "$dir.log" 2>&1
  rc=$?
  t1=$(date +%s)
  grep -E 'summary: (engine|successful|counterexample|  failed)|DONE' "$dir.log"
  st=$(awk '{print $1}' "$dir/status" 2>/dev/null)
  echo "run.sh: $name: sby rc=$rc status=${st:-none} time=$((t1 - t0)) s log=$dir.log"
  [ "$rc" = 0 ] && [ "$st" = PASS ]
}

mkdir -p "$work" || exit 3
ok=0

# first half
common="$rtl/stikine_pkg.sv $rtl/cells/sync_bit.sv $rtl/stikine_sequencer.sv"
if [ "$free" = 1 ]; then task1=kind_free; else task1=$engine; fi
if [ "$trace" = 1 ]; then task1=""; fi
altfile=""
[ -n "$task1" ] && { run_sby "take_rake_$task1" take_rake.sby "$task1" $common "$rtl/stikine_rake.sv" \
  "$here/take_rake.sv" "$here/take_rake_check.v" "$here/stubs.sv" || ok=1; }
if [ "$trace" = 0 ] && [ "$free" = 0 ]; then
  run_sby take_rake_cover take_rake.sby cover $common "$rtl/stikine_rake.sv" \
    "$here/take_rake.sv" "$here/take_rake_check.v" "$here/stubs.sv" || ok=1
fi

# second half: the changed copy, with the arm found exactly once
altfile=$work/stikine_sequencer_alt.sv
if [ -n "$arm" ]; then
  n=$(grep -cF "$arm" "$seq")
  [ "$n" = 1 ] || { echo "run.sh: arm '$arm' found $n times in $seq" >&2; exit 3; }
fi
sed -e 's/^module stikine_sequencer$/module stikine_sequencer_alt/' ${edit:+-e "$edit"} "$seq" > "$altfile"
echo "run.sh: copy $alt against $seq:"
diff "$seq" "$altfile"
nd=$(diff "$seq" "$altfile" | grep -c '^>')
want=1; [ -n "$arm" ] && want=2
[ "$nd" = "$want" ] || { echo "run.sh: the copy changes $nd lines, not $want" >&2; exit 3; }
task2=$engine; [ "$trace" = 1 ] && task2=bmc
run_sby "seq_take_${alt}_$task2" seq_take.sby "$task2" $common "$here/seq_take_miter.sv" "$here/seq_take_check.v" || ok=1

[ "$trace" = 1 ] && ok=1
if [ "$ok" = 0 ]; then echo "run.sh: PASS"; else echo "run.sh: FAIL (not proved)"; fi
exit $ok
