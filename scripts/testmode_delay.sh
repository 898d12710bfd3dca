#!/bin/bash
# Timed simulation of test-mode entry and exit on the routed clock network, at the slow and fast corners
# usage: scripts/testmode_delay.sh --netlist FILE --spef-slow FILE --spef-fast FILE [--step PS] [--out DIR]
set -u
cd "$(dirname "$0")/.."
root=$PWD

netlist=""
spef_slow=""
spef_fast=""
step=50
out=build/checks/testmode_delay
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --spef-slow) spef_slow=$2; shift 2 ;;
        --spef-fast) spef_fast=$2; shift 2 ;;
        --step) step=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "TESTMODE_DELAY FAIL: unknown option $1"; exit 1 ;;
    esac
done

fail() {
    echo "TESTMODE_DELAY FAIL (${netlist:-no netlist}): $*"
    exit 1
}

simulate=${SIMULATE:-tools/simulate.sh}
kit=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
export DESIGN=${DESIGN:-stikine_demod}
export MACRO_DIR=${MACRO_DIR:-build/macros}
for file in "$netlist" "$spef_slow" "$spef_fast"; do
    [ -n "$file" ] && [ -s "$file" ] || fail "missing input ${file:-(netlist or SPEF not given)}"
done
[ "$step" -gt 0 ] 2>/dev/null || fail "step must be a positive number of ps"
[ -x "$simulate" ] || fail "no simulator hook at $simulate"
[ -f "$kit/sky130_fd_sc_hd.v" ] || fail "no cell models under $kit"
[ -n "${LAYOUT:-}" ] || fail "no layout tool command in LAYOUT"
read -r slow_lib fast_lib < <(echo 'source flow/settings.tcl; puts "$slow_lib $fast_lib"' | tclsh)
[ -f "${slow_lib:-}" ] && [ -f "${fast_lib:-}" ] || fail "no Liberty files in flow/settings.tcl"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
began=$(date +%s)

# SDF of each corner from the whole netlist, so that every net keeps its loads
for corner in slow fast; do
    spef=$spef_slow
    [ $corner = fast ] && spef=$spef_fast
    CORNER=$corner NETLIST=$netlist SPEF=$spef SDF=$out/$corner.sdf \
        timeout 900 $LAYOUT scripts/testmode_delay.tcl > "$out/sdf_$corner.log" 2>&1 \
        || fail "no SDF for $corner, see $out/sdf_$corner.log"
    [ -s "$out/$corner.sdf" ] && [ -f "$out/$corner.sdf.unannotated" ] || fail "no SDF for $corner, see $out/sdf_$corner.log"
done

# The clock network cut from the netlist, with the delays of its cells and nets
python3 scripts/testmode_delay.py cut --netlist "$netlist" --liberty "$slow_lib" --out "$out/clock_network.v" \
    --unannotated "$out/slow.sdf.unannotated" "$out/fast.sdf.unannotated" \
    --sdf "$out/slow.sdf" "$out/clock_network.slow.sdf" "$out/fast.sdf" "$out/clock_network.fast.sdf" \
    > "$out/cut.log" 2>&1 || fail "$(tail -1 "$out/cut.log" | sed 's/^TESTMODE_DELAY FAIL: //')"
{
    echo "-DUNIT_DELAY="
    echo "$kit/primitives.v"
    echo "$kit/sky130_fd_sc_hd.v"
    echo "$out/clock_network.v"
    echo "$root/tests/testmode/testmode_tb.sv"
} > "$out/files.f"

# Both modes at both corners, the slow corner on its late and the fast on its early delays
runs=""
pids=""
for corner in slow fast; do
    label=ss
    delays=max
    [ $corner = fast ] && label=ff && delays=min
    for mode in hprf bprf; do
        run=${label}_$mode
        runs="$runs $run"
        THREADS=1 timeout 600 "$simulate" timed "$out/sim_$run" "$out/files.f" testmode_tb \
            "$delays:testmode_tb.dut=$out/clock_network.$corner.sdf" \
            +mode=$mode +step=$step +events="$out/$run.events" > "$out/$run.log" 2>&1 &
        pids="$pids $!"
    done
done
problem=""
set -- $runs
for pid in $pids; do
    if ! wait "$pid"; then
        problem=${problem:-"simulation $1 failed: $(tail -1 "$out/$1.log")"}
    elif ! grep -q '^TESTMODE TB DONE' "$out/$1.log"; then
        problem=${problem:-"simulation $1 did not finish, see $out/$1.log"}
    fi
    shift
done
[ -z "$problem" ] || fail "$problem"

echo "corners: ss on $(basename "$slow_lib" .lib) with its late delays, ff on $(basename "$fast_lib" .lib) with its early delays"
python3 scripts/testmode_delay.py check --run $(for run in $runs; do echo "$run=$out/$run.events"; done) \
    > "$out/summary.txt" 2>&1
status=$?
cat "$out/summary.txt"
took=$(( $(date +%s) - began ))
if [ $status -ne 0 ] || ! grep -q '^ss_hprf entry' "$out/summary.txt"; then
    fail "see $out/summary.txt (${took} s)"
fi
echo "TESTMODE_DELAY PASS ($netlist, steps of $step ps, ${took} s)"
