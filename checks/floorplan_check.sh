#!/usr/bin/env bash
# usage: checks/floorplan_check.sh nsh_pipe|nsh_classifier DEF
# The top needs the pipe's LEF (PIPE_LEF, by default build/nsh_pipe/views/nsh_pipe.lef) and
# the pipe's chain lengths, which the pipe's run writes to build/checks/nsh_pipe/chains.txt.
set -u
root=$(cd "$(dirname "$0")/.." && pwd -P)

if [ $# -ne 2 ]; then
    echo "usage: $0 nsh_pipe|nsh_classifier DEF" >&2
    exit 1
fi
level=$1
def=$2
work=${CHECK_WORK:-$root/build/checks/$level}
mkdir -p "$work"

export LEVEL=$level
export DEF=$def
export CHAIN_REPORT=$work/chains.txt
if [ "$level" = nsh_classifier ]; then
    export PIPE_LEF=${PIPE_LEF:-$root/build/nsh_pipe/views/nsh_pipe.lef}
    export PIPE_CHAINS=${PIPE_CHAINS:-$root/build/checks/nsh_pipe/chains.txt}
fi

rm -f "$CHAIN_REPORT"
log=$work/floorplan_check.log
openroad -exit -no_init -no_splash -threads 1 "$root/checks/floorplan_check.tcl" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$' "$log"

# only a run that reached its summary with no failure passes
summary=$(tail -n 1 "$log")
if [ $status -ne 0 ] || ! [[ $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    if ! [[ $summary =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]]; then
        echo "floorplan check of $level did not finish, see $log"
        tail -n 5 "$log"
    fi
    exit 1
fi
