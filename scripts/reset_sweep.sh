#!/bin/bash
# Timed simulation of rf_rst_n alone falling across pclk while the payload stream drains, at the slow and fast corners
# usage: scripts/reset_sweep.sh --netlist FILE --release 1.3|2.0|3.0 --spef-slow FILE --spef-fast FILE [--step PS] [--out DIR]
set -u
cd "$(dirname "$0")/.."
root=$PWD

netlist=""
release=""
spef_slow=""
spef_fast=""
step=50
out=build/checks/reset_sweep
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --release) release=$2; shift 2 ;;
        --spef-slow) spef_slow=$2; shift 2 ;;
        --spef-fast) spef_fast=$2; shift 2 ;;
        --step) step=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "RESET_SWEEP FAIL: unknown option $1"; exit 1 ;;
    esac
done

fail() {
    echo "RESET_SWEEP FAIL (${netlist:-no netlist}${release:+, release $release}): $*"
    exit 1
}

simulate=${SIMULATE:-tools/simulate.sh}
kit=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
export DESIGN=${DESIGN:-stikine_demod}
export MACRO_DIR=${MACRO_DIR:-build/macros}
for file in "$netlist" "$spef_slow" "$spef_fast"; do
    [ -n "$file" ] && [ -s "$file" ] || fail "missing input ${file:-(netlist or SPEF not given)}"
done
case $release in
    1.3|2.0|3.0) ;;
    *) fail "release must be 1.3, 2.0 or 3.0, not '$release'" ;;
esac
[ "$step" -gt 0 ] && [ "$step" -le 50 ] 2>/dev/null || fail "step must be 1 to 50 ps"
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

# The pclk side cut from the netlist, with the delays of its cells and nets
python3 scripts/reset_sweep.py cut --release "$release" --netlist "$netlist" --liberty "$slow_lib" --out "$out/pclk_side.v" \
    --probes "$out/probes.svh" --watch "$out/watch.txt" \
    --unannotated "$out/slow.sdf.unannotated" "$out/fast.sdf.unannotated" \
    --sdf "$out/slow.sdf" "$out/pclk_side.slow.sdf" "$out/fast.sdf" "$out/pclk_side.fast.sdf" --corners slow fast \
    > "$out/cut.log" 2>&1 || fail "$(tail -1 "$out/cut.log" | sed 's/^RESET_SWEEP FAIL: //')"
cat "$out/cut.log"
{
    echo "-DUNIT_DELAY="
    echo "+incdir+$out"
    echo "$kit/primitives.v"
    echo "$kit/sky130_fd_sc_hd.v"
    echo "$out/pclk_side.v"
    echo "$root/tests/reset_sweep/reset_sweep_tb.sv"
} > "$out/files.f"

# Four states of the stream and later RATE writes at both corners, the slow corner on its late and the fast on its early
# delays, one simulation per core
jobs=$(nproc)
runs=""
checked=""
for corner in slow fast; do
    label=ss
    delays=max
    [ $corner = fast ] && label=ff && delays=min
    # stream, held, empty and closed with the RATE write ending at the reference edge, each again
    # with it ending two edges later (STATE_late2, the stream's as late2), and the stream with it
    # one edge later (late1)
    for variant in stream held empty closed late1 late2 held_late2 empty_late2 closed_late2; do
        run=${label}_$variant
        case $variant in
            late*) arguments="+variant=stream +write_late=${variant#late}" ;;
            *_late*) arguments="+variant=${variant%_late*} +write_late=${variant##*_late}" ;;
            *) arguments="+variant=$variant" ;;
        esac
        runs="$runs $run"
        checked="$checked $run:$corner=$out/$run.events"
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        {
            THREADS=1 timeout 1200 "$simulate" timed "$out/sim_$run" "$out/files.f" reset_sweep_tb \
                "$delays:reset_sweep_tb.dut=$out/pclk_side.$corner.sdf" \
                $arguments +step=$step +events="$out/$run.events" > "$out/$run.log" 2>&1
            echo $? > "$out/$run.status"
        } &
    done
done
wait
problem=""
for run in $runs; do
    if [ "$(cat "$out/$run.status" 2>/dev/null)" != 0 ]; then
        problem=${problem:-"simulation $run failed: $(tail -1 "$out/$run.log")"}
    elif ! grep -q '^RESET SWEEP TB DONE' "$out/$run.log"; then
        problem=${problem:-"simulation $run did not finish, see $out/$run.log"}
    fi
done
[ -z "$problem" ] || fail "$problem"

echo "corners: ss on $(basename "$slow_lib" .lib) with its late delays, ff on $(basename "$fast_lib" .lib) with its early delays"
python3 scripts/reset_sweep.py check --release "$release" --watch "$out/watch.txt" --table "$out/trials.txt" --run $checked \
    > "$out/summary.txt" 2>&1
status=$?
cat "$out/summary.txt"
took=$(( $(date +%s) - began ))
if [ $status -ne 0 ] || ! grep -q '^ss_stream: [0-9]* trials' "$out/summary.txt"; then
    fail "see $out/summary.txt (${took} s)"
fi
echo "RESET_SWEEP PASS ($netlist, release $release, steps of $step ps, ${took} s)"
