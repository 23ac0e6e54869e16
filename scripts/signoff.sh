#!/usr/bin/env bash
# Sign-off of both levels from a clean checkout: each level built to GDS and its
# views, the sign-off command on each, and our own checks of what it does not measure.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
out=build/signoff
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "== $name: FAILED"
    fi
}

# Both levels to GDS and views; the top needs the slice's views
step slice-build make all
step top-build make top

# The sign-off command on each level, every check
step slice-signoff signoff run signoff/encap_slice.toml -j "$cores" --out "$out/encap_slice"
step top-signoff signoff run signoff/srv6_encap.toml -j "$cores" --out "$out/srv6_encap"

# Own checks
step flat-timing make flat-timing-final
step liberty-compare make liberty-compare
step four-state-rtl tests/four_state/run.sh rtl
step four-state-netlist tests/four_state/run.sh netlist build/srv6_encap/views/srv6_encap.v
step scan-shift python3 tests/scan_shift/run.py --top srv6_encap --name final \
    build/srv6_encap/final.odb build/encap_slice/final.odb
step slice-slvt openroad -no_init -exit -db build/encap_slice/final.odb scripts/check_slvt.tcl
step top-slvt openroad -no_init -exit -db build/srv6_encap/final.odb scripts/check_slvt.tcl
step slice-floorplan make check-floorplan
step counter-bench make counter-bench
step counter-proof sby -f -d build/own_checks/event_counter tests/formal/event_counter.sby
step ir-sum python3 scripts/check_ir_sum.py "$out/encap_slice/report.json" "$out/srv6_encap/report.json"

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "signoff: failed steps:$failures"
    exit 1
fi
