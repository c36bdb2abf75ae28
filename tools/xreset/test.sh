#!/usr/bin/env bash
# usage: bash tools/xreset/test.sh
set -u
cd "$(dirname "$0")/../.."

work=build/xreset/test
failures=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

rm -rf "$work"
mkdir -p "$work/cases"

# the design as it stands
for level in nsh_classifier nsh_pipe; do
    if XRESET_WORK=$work/good tools/xreset/run.sh "$level" > "$work/good_$level.out" 2>&1; then
        pass "$level known after reset"
    else
        fail "$level known after reset (see $work/good_$level.out)"
    fi
done

# bad copies: $1 name, $2 level, $3 RTL file, $4 sed edit that must change it
expect_failure() {
    local name=$1 level=$2 source=$3 edit=$4
    local folder=$work/cases/$name
    mkdir -p "$folder"
    sed "$edit" "$source" > "$folder/$(basename "$source")"
    if cmp -s "$source" "$folder/$(basename "$source")"; then
        fail "$name: the edit changed nothing"
    elif XRESET_WORK=$folder tools/xreset/run.sh "$level" "$folder/$(basename "$source")" > "$folder.out" 2>&1; then
        fail "$name: passed"
    elif ! grep -q ' is x in core cycle' "$folder.out"; then
        fail "$name: failed without an unknown control output (see $folder.out)"
    else
        pass "$name: $(grep "^xreset $level: [0-9]" "$folder.out")"
    fi
}

# lane FIFO state without its reset, so the lane ready stays unknown
expect_failure lane_fifo_reset nsh_classifier rtl/top/nsh_lane_fifo.sv '0,/if (!reset_n) begin/s//if (1'"'"'b0) begin/'

# pipe stage valids that reset to an unknown value
expect_failure pipe_valid_reset nsh_pipe rtl/pipe/nsh_pipe.sv "s/^      valid <= '0;/      valid <= 'x;/"

echo "$failures failed"
[ $failures -eq 0 ]
