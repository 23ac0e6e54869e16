#!/usr/bin/env bash
# Directed cases of the slice and the top in Icarus, on rtl/ or on another RTL folder
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
rtl=${rtl%/}
here=tests/directed
out=${DIRECTED_OUT:-build/directed}
mkdir -p "$out"
export TMPDIR=/tmp

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "DIRECTED FAIL: $tool is not on PATH"; exit 1; }
done
[ -d "$rtl" ] || { echo "DIRECTED FAIL: no RTL folder $rtl"; exit 1; }

# File list of a design, with rtl/ replaced by the folder under test
design_files() {
    python3 -c "
import json, sys
for name in json.load(open(sys.argv[1]))['files']:
    print(sys.argv[2] + name[3:] if name.startswith('rtl/') else name)
" "$1" "$rtl"
}

slice_sources=$(design_files designs/encap_slice.json) || { echo "DIRECTED FAIL: cannot read designs/encap_slice.json"; exit 1; }
top_sources=$(design_files designs/srv6_encap.json) || { echo "DIRECTED FAIL: cannot read designs/srv6_encap.json"; exit 1; }
models="tb/sram/fakeram7_256x32.v tb/sram/fakeram7_64x256.v tb/sram/fakeram_256x64.v
    tests/four_state/ICGx1_ASAP7_75t_R.v tests/four_state/ICGx8DC_ASAP7_75t_L.v tests/four_state/TIELOx1_ASAP7_75t_R.v"
for file in $slice_sources $top_sources $models $here/directed_slice_tb.sv $here/directed_top_tb.sv; do
    [ -f "$file" ] || { echo "DIRECTED FAIL: missing source $file"; exit 1; }
done

# Builds: the slice with four and with two lanes, and the top
declare -A built
build() {
    local name=$1
    shift
    if iverilog -g2012 -o "$out/$name.vvp" "$@" > "$out/$name.build.log" 2>&1; then
        built[$name]=1
    else
        built[$name]=0
        grep -m 10 -i error "$out/$name.build.log" || tail -n 10 "$out/$name.build.log"
        echo "build of $name failed, see $out/$name.build.log"
    fi
}

# shellcheck disable=SC2086
build slice_4 -s directed_slice_tb -P directed_slice_tb.LANES=4 $slice_sources $models $here/directed_slice_tb.sv
# shellcheck disable=SC2086
build slice_2 -s directed_slice_tb -P directed_slice_tb.LANES=2 $slice_sources $models $here/directed_slice_tb.sv
# shellcheck disable=SC2086
build top -s directed_top_tb $top_sources $models $here/directed_top_tb.sv

# Cases, each in its own run
cases=(
    "slice_4 replace_short_block"
    "slice_4 replace_sixteen_usids"
    "slice_2 two_lanes_reset_first_beat"
    "slice_2 two_lanes_reset_second_beat"
    "slice_2 two_lanes_three_containers"
    "slice_4 four_lanes_reset_at_beat"
    "slice_4 ready_at_reset"
    "slice_4 ready_reset_in_clearing"
    "top ready_at_top_reset"
)

failed=0
total=0
for entry in "${cases[@]}"; do
    read -r binary name <<< "$entry"
    total=$((total + 1))
    log=$out/$name.log
    if [ "${built[$binary]}" != 1 ]; then
        echo "FAIL $name: build of $binary failed"
        failed=$((failed + 1))
        continue
    fi
    status=0
    timeout 120 vvp -n "$out/$binary.vvp" "+case=$name" > "$log" 2>&1 || status=$?
    line=$(grep -E "^(PASS|FAIL) $name: " "$log" | tail -n 1)
    if [ -z "$line" ]; then
        line="FAIL $name: no result line, vvp exit status $status (timeout 120 s), see $log"
    elif [ "$status" -ne 0 ] && [ "${line%% *}" = PASS ]; then
        line="FAIL $name: vvp exit status $status after: ${line#PASS $name: }"
    fi
    echo "$line"
    [ "${line%% *}" = PASS ] || failed=$((failed + 1))
done

if [ "$failed" -ne 0 ]; then
    echo "DIRECTED FAIL: $failed of $total cases failed on $rtl"
    exit 1
fi
echo "DIRECTED PASS: $total of $total cases on $rtl"
