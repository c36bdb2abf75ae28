#!/usr/bin/env bash
# usage: bash tests/clock_slew_test.sh
# Runs the clock-path slew check (checks/clock_slew.sh) on the cases in tests/cases/clock_slew:
# a clock tree whose wires are within the limit, one whose wire between the buffers is over
# it at SS_aged alone and under the design's general limit of 100 ps, one whose wire is over
# it at both corners, one without parasitics for that wire, one without a clock-path limit in its SDC and one
# whose parasitics file is missing.
set -u
cd "$(dirname "$0")/.."

work=build/checks/clock_slew_test
cases=tests/cases/clock_slew
failures=0
passes=0

pass() { echo "PASS $1"; passes=$((passes + 1)); }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

rm -rf "$work"
mkdir -p "$work"

# $1 case, $2 SDC, $3 parasitics; the check's output goes to $work/CASE.out
check() {
    env CLOCK_SLEW_WORK="$work/$1" CLOCK_SLEW_NETLIST=$cases/clock_tree.v CLOCK_SLEW_MODULE=clock_tree \
        CLOCK_SLEW_SDC="$2" CLOCK_SLEW_SPEF="$3" CLOCK_SLEW_MODES=func CLOCK_SLEW_CORNERS="SS_aged FF" \
        bash checks/clock_slew.sh nsh_pipe > "$work/$1.out" 2>&1
}

# $1 case, $2 SDC, $3 parasitics: both corners pass
expect_pass() {
    if ! check "$1" "$2" "$3"; then
        fail "$1: $(tail -n 1 "$work/$1.out") (see $work/$1.out)"
    elif [ "$(grep -c '^PASS nsh_pipe:electrical:slew/func/' "$work/$1.out")" != 2 ]; then
        fail "$1: not two passed items (see $work/$1.out)"
    else
        pass "$1: $(tail -n 1 "$work/$1.out")"
    fi
}

# $1 case, $2 SDC, $3 parasitics, $4 item that has to fail at both corners
expect_failure() {
    if check "$1" "$2" "$3"; then
        fail "$1: passed"
    elif [ "$(grep -c "^FAIL nsh_pipe:electrical:$4/func/" "$work/$1.out")" != 2 ]; then
        fail "$1: no failure of $4 at both corners (see $work/$1.out)"
    else
        pass "$1: $(grep -m 1 "^FAIL nsh_pipe:electrical:$4/" "$work/$1.out" | cut -c1-160)"
    fi
}

expect_pass short_wire $cases/clock_tree.sdc $cases/short_wire.spef
# over the clock-path limit at SS_aged, within it at FF
check mid_wire $cases/clock_tree.sdc $cases/mid_wire.spef
if grep -q '^FAIL nsh_pipe:electrical:slew/func/SS_aged: 2 of 6 clock-path pins' "$work/mid_wire.out" &&
    grep -q '^PASS nsh_pipe:electrical:slew/func/FF:' "$work/mid_wire.out" &&
    [ "$(tail -n 1 "$work/mid_wire.out")" = "1 passed, 1 failed" ]; then
    pass "mid_wire: $(grep -m 1 '^FAIL' "$work/mid_wire.out" | cut -c1-160)"
else
    fail "mid_wire: not a failure at SS_aged and a pass at FF (see $work/mid_wire.out)"
fi
expect_failure long_wire $cases/clock_tree.sdc $cases/long_wire.spef slew
expect_failure unannotated $cases/clock_tree.sdc $cases/unannotated.spef input
expect_failure no_limit $cases/no_limit.sdc $cases/short_wire.spef input
expect_failure no_parasitics $cases/clock_tree.sdc $cases/absent.spef input

echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
