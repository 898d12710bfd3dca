#!/bin/sh
# Simulator hook of the check scripts: simulate.sh four-state|two-state|two-state-zero WORK FILELIST TOP [PLUSARGS]
# or simulate.sh timed WORK FILELIST TOP min|max:SCOPE=SDF [PLUSARGS]
kind=$1
work=$2
list=$3
top=$4
shift 4
mkdir -p "$work"
case $kind in
    four-state)
        exec poppy sim -f "$list" --top "$top" --seed 1 -nospecify --threads "${THREADS:-2}" --cache "$work/cache" "$@"
        ;;
    timed)
        # Timing checks stay off, because the synchronizers sample their inputs at any time by design
        sdf=$1
        shift
        poppy sim -f "$list" --top "$top" --seed 1 --threads "${THREADS:-2}" --cache "$work/cache" \
            -sdf "$sdf" +notimingchecks "$@" > "$work/sim.log" 2>&1
        status=$?
        cat "$work/sim.log"
        [ $status -eq 0 ] || exit $status

        # every cell, path and wire of the SDF must be annotated
        grep -Eq '^\[sdf\] .*: cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\);.* skipped constructs 0; parse errors 0' \
            "$work/sim.log" || { echo "simulate.sh: SDF $sdf not fully annotated"; exit 1; }
        exit 0
        ;;
    two-state|two-state-zero)
        # one build serves every run of a work folder; two-state-zero starts from zeros
        start=+verilator+rand+reset+2
        [ "$kind" = two-state-zero ] && start=+verilator+rand+reset+0
        [ -x "$work/obj/$top" ] && [ "$work/obj/$top" -nt "$list" ] && exec "$work/obj/$top" $start "$@"
        poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
            -j "${THREADS:-2}" --Mdir "$work/obj" -f "$list" --top-module "$top" -o "$top" > "$work/build.log" 2>&1 \
            || { tail -30 "$work/build.log"; exit 1; }
        exec "$work/obj/$top" $start "$@"
        ;;
esac
echo "simulate.sh: unknown kind $kind" >&2
exit 2
