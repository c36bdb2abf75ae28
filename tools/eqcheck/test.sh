#!/usr/bin/env bash
# usage: bash tools/eqcheck/test.sh [PIPE_NETLIST] [TOP_NETLIST]
set -u
cd "$(dirname "$0")/../.."

pipe_netlist=${1:-build/nsh_pipe/synth.v}
top_netlist=${2:-build/nsh_classifier/synth.v}
work=build/eqcheck/test
failures=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

rm -rf "$work"
mkdir -p "$work"

# $1 level, $2 netlist: the netlist proves, and a copy with one OR2 turned into an AND2 is
# found not equivalent (exit 1, not a refusal or a time-out)
prove_and_break() {
    local level=$1 netlist=$2
    if [ ! -f "$netlist" ]; then
        fail "$level: no netlist $netlist"
        return
    fi
    if tools/eqcheck/run.sh "$level" "$netlist" "$work/${level}_good" > "$work/${level}_good.log" 2>&1; then
        pass "$level netlist equal to the RTL"
    else
        fail "$level netlist equal to the RTL (exit $?, see $work/${level}_good.log)"
    fi

    awk '!done && /^[ \t]*OR2x2_ASAP7_75t_[LRS]+[ \t]/ { sub(/OR2x2_/, "AND2x2_"); done = 1 } { print }' \
        "$netlist" > "$work/${level}_swapped.v"
    if cmp -s "$netlist" "$work/${level}_swapped.v"; then
        fail "$level: no OR2x2 gate to swap in $netlist"
        return
    fi
    tools/eqcheck/run.sh "$level" "$work/${level}_swapped.v" "$work/${level}_swapped" > "$work/${level}_swapped.log" 2>&1
    local status=$?
    if [ $status -eq 1 ]; then
        pass "$level swapped gate found not equivalent"
    else
        fail "$level swapped gate: exit $status, expected 1 (see $work/${level}_swapped.log)"
    fi
}

prove_and_break nsh_pipe "$pipe_netlist"
prove_and_break nsh_classifier "$top_netlist"

# a missing netlist is an error, never a pass
tools/eqcheck/run.sh nsh_pipe "$work/absent.v" "$work/absent" > "$work/absent.log" 2>&1
status=$?
if [ $status -eq 10 ]; then
    pass "missing netlist refused"
else
    fail "missing netlist: exit $status, expected 10"
fi

echo "$failures failed"
[ $failures -eq 0 ]
