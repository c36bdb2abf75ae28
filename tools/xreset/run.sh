#!/usr/bin/env bash
# usage: tools/xreset/run.sh nsh_classifier|nsh_pipe [FILE...]
# A FILE given after the level takes the place of the RTL file of the same name.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd -P)
cd "$root"

level=${1:-}
shift || true
work=${XRESET_WORK:-build/xreset}
threads=${XRESET_THREADS:-4}

case $level in
    nsh_classifier)
        bench=xreset_tb
        design=(rtl/pkg/nsh_pkg.sv rtl/common/*.sv rtl/pipe/*.sv rtl/top/*.sv)
        ;;
    nsh_pipe)
        bench=xreset_pipe_tb
        design=(rtl/pkg/nsh_pkg.sv rtl/common/*.sv rtl/pipe/*.sv)
        ;;
    *)
        echo "usage: $0 nsh_classifier|nsh_pipe [FILE...]" >&2
        exit 2
        ;;
esac

# stand-ins for RTL files
for replacement in "$@"; do
    found=0
    for index in "${!design[@]}"; do
        if [ "$(basename "${design[$index]}")" = "$(basename "$replacement")" ]; then
            design[$index]=$replacement
            found=1
        fi
    done
    if [ $found -eq 0 ] || [ ! -f "$replacement" ]; then
        echo "xreset $level: $replacement replaces no RTL file" >&2
        exit 2
    fi
done

mkdir -p "$work"
log=$work/$level.log
start=$(date +%s)
poppy sim "${design[@]}" tb/macros/*.sv tb/cells/*.sv tests/xreset_tb.sv \
    --timescale 1ps/100fs --top "$bench" --seed 1 --threads "$threads" > "$log" 2>&1
status=$?

# a run that ends without its summary line is a failure, whatever the exit code
summary=$(grep "^xreset $level: " "$log")
grep -E '^(ERROR|FATAL|Error|Fatal)' "$log" | head -20
echo "${summary:-xreset $level: no summary line}"
echo "xreset $level: exit $status after $(( $(date +%s) - start )) s, log in $log"
[ $status -eq 0 ] && [ -n "$summary" ] && [[ $summary == *": 0 unknown "* ]]
