#!/bin/bash
# Every bench run of the RTL with other seeds than its own
# usage: scripts/bench_seeds.sh [--seeds FIRST-LAST] [--design FILE] [--runs FILE] [--bench FILE] [--out DIR]
set -u
cd "$(dirname "$0")/.."

seeds=1-30
design=design.json
runs=""
bench=""
out=build/checks/bench_seeds
while [ $# -gt 0 ]; do
    case $1 in
        --seeds) seeds=$2; shift 2 ;;
        --runs) runs=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --bench) bench=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "BENCH_SEEDS FAIL: unknown option $1"; exit 1 ;;
    esac
done

fail() {
    echo "BENCH_SEEDS FAIL: $*"
    exit 1
}

simulate=${SIMULATE:-tools/simulate.sh}
kit=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -x "$simulate" ] || fail "no simulator hook at $simulate"
[ -f "$kit/sky130_fd_sc_hd.v" ] || fail "no cell models under $kit"
[ -s "$design" ] || fail "no design file $design"
[ -n "$runs" ] || runs=$(dirname "$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][-1])' "$design")")/runs.txt
[ -s "$runs" ] || fail "no run list $runs"
first=${seeds%-*}
last=${seeds#*-}
[[ $first =~ ^[0-9]+$ && $last =~ ^[0-9]+$ && $first -le $last ]] || fail "seeds $seeds is not FIRST-LAST"
rm -rf "$out"
mkdir -p "$out/logs"

# Sources as sign-off builds the bench, with a changed bench file if given
{
    echo "--timescale 1ns/1ps"
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "$kit/primitives.v"
    echo "$kit/sky130_fd_sc_hd.v"
    ls tb/models/*.sv
    python3 -c 'import json; d = json.load(open("'"$design"'")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$out/files.f" || fail "no file list"
if [ -n "$bench" ]; then
    [ -s "$bench" ] || fail "no bench $bench"
    sed -i "s|^\(.*/\)\{0,1\}tb/stikine_tb.sv$|$bench|" "$out/files.f"
    grep -qx "$bench" "$out/files.f" || fail "the file list has no tb/stikine_tb.sv to replace"
fi

# One line a job: run name, seed, plusargs with the seed replaced
period=+period_ns=12.019
while read -r line; do
    [ -z "$line" ] && continue
    name=$(echo "$line" | sed 's/ *+seed=[0-9]*//; s/^+//; s/ +/,/g')
    for seed in $(seq "$first" "$last"); do
        echo "$name $seed $(echo "$line" | sed "s/+seed=[0-9]*/+seed=$seed/") $period"
    done
done < "$runs" > "$out/jobs.txt"
[ -s "$out/jobs.txt" ] || fail "no runs in $runs"

# Build once, with the first job as its run
read -r name seed args < "$out/jobs.txt"
# shellcheck disable=SC2086
timeout 900 "$simulate" two-state-zero "$out/sim" "$out/files.f" stikine_tb $args > "$out/logs/build_run.log" 2>&1
[ -x "$out/sim/obj/stikine_tb" ] || { tail -20 "$out/logs/build_run.log"; fail "the bench did not build"; }

# Every job, a verdict line each; a run passes on BENCH PASS with no BENCH FAIL, error or assertion
job() {
    local name=$1 seed=$2
    shift 2
    local log="$out/logs/$(echo "$name" | tr ',=' '_-').$seed.log"
    timeout 120 "$simulate" two-state-zero "$out/sim" "$out/files.f" stikine_tb "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "$name $seed pass"
    else
        echo "$name $seed FAIL exit $status: $(grep -m1 -E '^ERROR|BENCH FAIL|%Error|Assertion' "$log" | cut -c1-160)"
    fi
}
export -f job
export out simulate
xargs -P "${THREADS:-4}" -L 1 bash -c 'job "$@"' _ < "$out/jobs.txt" | sort -k1,1 -k2,2n > "$out/results.txt"

# Each run's count, then the verdict
count=$(wc -l < "$out/jobs.txt")
[ "$(wc -l < "$out/results.txt")" -eq "$count" ] || fail "$(wc -l < "$out/results.txt") verdicts for $count jobs"
awk '{total[$1]++; if ($3 == "pass") passed[$1]++; else failed[$1] = failed[$1] " " $2}
     END {for (run in total) printf "bench_seeds: %-44s %3d of %3d pass%s\n", run, passed[run], total[run],
          (run in failed) ? ", fail at seeds" failed[run] : ""}' "$out/results.txt" | sort
grep ' FAIL ' "$out/results.txt" | sed 's/^/bench_seeds: /'
misses=$(grep -c ' FAIL ' "$out/results.txt")
if [ "$misses" -eq 0 ]; then
    echo "BENCH_SEEDS PASS: $count runs, seeds $seeds"
else
    echo "BENCH_SEEDS FAIL: $misses of $count runs, seeds $seeds"
    exit 1
fi
