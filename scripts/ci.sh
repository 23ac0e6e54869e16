#!/usr/bin/env bash
# Landing checks, each a step that passes or fails on its own exit code.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${CI_CORES:-4}
mkdir -p build/ci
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

# Locked limits
step lock signoff lock

# Function of both levels: design files, benches, coverage and mutants
step slice-function signoff run signoff/encap_slice.toml --only lock,design,bench,coverage,mutants \
    -j "$cores" --out build/ci/encap_slice.function
step top-function signoff run signoff/srv6_encap.toml --only lock,design,bench,coverage,mutants \
    -j "$cores" --out build/ci/srv6_encap.function

# Unit bench of the port counter, with counts deposited below each carry
step counter-bench make counter-bench

# The late change's patches: its benches pass on the patched RTL, the base's on the
# base RTL, and its directed cases fail on the base RTL
step late-change-rtl make eco-rtl ECO_OUT=build/ci/eco

# Directed cases of the container order and the core reset's edges, with two and
# four lanes
step directed tests/directed/run.sh

# No control output unknown after reset, in a four-state simulation
step four-state tests/four_state/run.sh rtl

# The slice through placement, with its gates on constraints, macros and supplies
step slice-place make place
step slice-floorplan make check-floorplan
step slice-early signoff run signoff/encap_slice.toml --early build/encap_slice/3_place.odb \
    -j "$cores" --out build/ci/encap_slice.early

# The top's constraints on its synthesized netlist
step top-synth env DESIGN=srv6_encap OUT=build/srv6_encap yosys -q -l build/ci/srv6_encap.synth.log -c flow/scripts/synth.tcl
step top-early signoff run signoff/srv6_encap.toml --early build/srv6_encap/synth.v \
    -j "$cores" --out build/ci/srv6_encap.early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps:$failures"
    exit 1
fi
