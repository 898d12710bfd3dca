#!/bin/sh
# Two-state run of the bench that dumps the design over the run's power window
# usage: tools/bank_vcd.sh OUT COMMIT PLUSARGS...
set -eu
cd "$(dirname "$0")/.."
out=$1
commit=$2
shift 2
mkdir -p "$out"

# Sources of the commit, so that the working tree can change meanwhile
rm -rf "$out/src"
mkdir -p "$out/src"
git archive "$commit" rtl tb design.json | tar -x -C "$out/src"
git rev-parse "$commit" > "$out/commit.txt"

# Files: kit cell models, SRAM models, the design, the bench and its wrapper
kit=${PDK_ROOT:?}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
src=$(cd "$out/src" && pwd)
{
    echo -DFUNCTIONAL
    echo -DUNIT_DELAY=
    echo "$kit/primitives.v"
    echo "$kit/sky130_fd_sc_hd.v"
    ls "$src"/tb/models/*.sv
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/design.json")); print("\n".join(sys.argv[1] + "/" + f for f in d["files"] + d["bench"]["files"]))' "$src"
    echo "$(pwd)/tb/bank_dump.sv"
} > "$out/files.f"

rm -rf "$out/obj"
poppy verilate --binary --timing --trace --trace-max-array 4096 --trace-max-width 4096 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "${THREADS:-4}" --Mdir "$out/obj" -f "$out/files.f" \
    --top-module bank_dump -o bank_dump > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# The first run prints the window, the second dumps it
"$out/obj/bank_dump" +verilator+rand+reset+2 "$@" > "$out/run.log"
grep -q '^BENCH PASS' "$out/run.log" || { echo "bank_vcd.sh: the run did not pass, see $out/run.log"; exit 1; }
from=$(awk '$1 == "FIGURE" && $2 == "power_from_ns" { print $3 }' "$out/run.log")
to=$(awk '$1 == "FIGURE" && $2 == "power_to_ns" { print $3 }' "$out/run.log")
[ -n "$from" ] && [ -n "$to" ] || { echo "bank_vcd.sh: no power window in $out/run.log"; exit 1; }

# One clock period past the window, so that its last edge is dumped
end=$(python3 -c "print($to + 12.019)")
"$out/obj/bank_dump" +verilator+rand+reset+2 "$@" +dump_file="$out/window.vcd" +dump_from_ns="$from" \
    +dump_to_ns="$end" > "$out/dump.log"
grep -q '^DUMP ' "$out/dump.log" || { echo "bank_vcd.sh: no dump, see $out/dump.log"; exit 1; }
echo "window $from $to" > "$out/window.txt"
echo "bank_vcd.sh: $out/window.vcd, window $from to $to ns, sources of $(cat "$out/commit.txt")"
