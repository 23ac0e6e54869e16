#!/usr/bin/env bash
# Sign-off of both levels in both revisions from a clean checkout: each level built
# to GDS and its views, the sign-off command on each, and our own checks of what it
# does not measure. SIGNOFF_FLAGS goes to every sign-off run (--record, --release).
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
flags=${SIGNOFF_FLAGS:-}
out=build/signoff
eco=build/eco
mkdir -p "$out/steps"
rm -f "$out"/steps/*

# A step's verdict goes to a file, so that steps run beside each other count too
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo passed > "$out/steps/$name"
        echo "== $name: passed in $(( (SECONDS - start) / 60 )) min"
    else
        echo failed > "$out/steps/$name"
        echo "== $name: FAILED in $(( (SECONDS - start) / 60 )) min"
    fi
}

# A group of steps beside the main line, with its output in a log of its own
beside() {
    local name=$1
    shift
    "$@" > "$out/$name.log" 2>&1 &
}

slice_signoff() {
    # shellcheck disable=SC2086
    signoff run signoff/encap_slice.toml -j 4 --out "$out/encap_slice" $flags
}

top_signoff() {
    # shellcheck disable=SC2086
    signoff run signoff/srv6_encap.toml -j "$cores" --out "$out/srv6_encap" $flags
}

late_change_slice() {
    step late-change-slice make -f eco/late_change.mk eco-slice ECO_PD_OUT=$eco ECO_PD_THREADS=4
    step late-change-slice-signoff make -f eco/late_change.mk eco-slice-signoff ECO_PD_OUT=$eco ECO_PD_THREADS=4 \
        ECO_SIGNOFF_FLAGS="$flags"
}

late_change_top() {
    step late-change-top-signoff make -f eco/late_change.mk eco-top-signoff ECO_PD_OUT=$eco ECO_PD_THREADS=6 \
        ECO_SIGNOFF_FLAGS="$flags"
}

# The slice to GDS and views. Its sign-off and the late change's slice run beside
# the top's build, which needs only the slice's views.
step slice-build make all
beside slice-signoff step slice-signoff slice_signoff
beside late-change-slice late_change_slice
step top-build make top
wait

# The top's sign-off in both revisions, beside each other
beside late-change-top late_change_top
step top-signoff top_signoff
wait
cat "$out"/slice-signoff.log "$out"/late-change-slice.log "$out"/late-change-top.log | grep -E '^(==|SIGNOFF)'

# Hand-off views of both revisions
step handoff-base make handoff HANDOFF_REVISION=base
step handoff-late-change make -f eco/late_change.mk eco-handoff ECO_PD_OUT=$eco ECO_PD_THREADS=4

# Own checks
step flat-timing make flat-timing-final
step flat-timing-late-change make -f eco/late_change.mk eco-flat-timing ECO_PD_OUT=$eco ECO_PD_THREADS=4
step liberty-compare make liberty-compare
step liberty-compare-late-change make -f eco/late_change.mk eco-liberty-compare ECO_PD_OUT=$eco ECO_PD_THREADS=4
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
step ir-sum-late-change python3 scripts/check_ir_sum.py "$eco/signoff/report.json" "$eco/signoff_top/report.json"

passed=$(grep -lx passed "$out"/steps/* | wc -l)
failed=$(grep -lx failed "$out"/steps/* | wc -l)
echo "signoff: $passed passed, $failed failed in $(( SECONDS / 60 )) min"
if [ "$failed" -ne 0 ]; then
    echo "signoff: failed steps: $(grep -lx failed "$out"/steps/* | xargs -n1 basename | tr '\n' ' ')"
    exit 1
fi
