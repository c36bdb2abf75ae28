#!/usr/bin/env bash
# usage: checks/clock_slew.sh nsh_pipe|nsh_classifier
# Clock-path slew of one level's routed netlist against the SDC's clock-path limit, in both
# modes at SS_aged, TT and FF. Parasitics are sign-off's extraction of the level, from its
# last sign-off run, unless CLOCK_SLEW_SPEF names one file for every corner. The tests set
# CLOCK_SLEW_NETLIST, CLOCK_SLEW_MODULE and CLOCK_SLEW_SDC (one list for every mode) to
# run it on their own cases.
set -u
root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"

level=${1:-}
if [ "$level" != nsh_classifier ] && [ "$level" != nsh_pipe ]; then
    echo "usage: $0 nsh_pipe|nsh_classifier" >&2
    exit 1
fi
work=${CLOCK_SLEW_WORK:-$root/build/checks/clock_slew}/$level
timer=${CLOCK_SLEW_EXE:-sta}
timeout=${CLOCK_SLEW_TIMEOUT:-1800}
jobs=${CLOCK_SLEW_JOBS:-6}
if ! [[ $jobs =~ ^[1-6]$ ]]; then
    echo "CLOCK_SLEW_JOBS must be 1 to 6" >&2
    exit 1
fi
modes=${CLOCK_SLEW_MODES:-func shift}
corners=${CLOCK_SLEW_CORNERS:-SS_aged TT FF}
netlist=${CLOCK_SLEW_NETLIST:-build/$level/orfs/results/asap7/$level/base/6_final.v}
module=${CLOCK_SLEW_MODULE:-$level}
signoff_parasitics=${CLOCK_SLEW_SIGNOFF:-build/signoff/$level/parasitics}
pipe_views=${CLOCK_SLEW_PIPE_VIEWS:-build/nsh_pipe/views}

# libraries: the aged slow view and the platform's typical and fast ones, with the SRAMs' views
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
aged=build/aged
liberty() {
    local corner=$1 vt family files=""
    for vt in LVT RVT SLVT; do
        if [ "$corner" = SS_aged ]; then
            for family in AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120 \
                INVBUF_${vt}_SS_nldm_220122 SEQ_${vt}_SS_nldm_220123; do
                files="$files $aged/asap7sc7p5t_$family.lib"
            done
        else
            for family in AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                SEQ_${vt}_${corner}_nldm_220123.lib; do
                files="$files $kit/asap7sc7p5t_$family"
            done
        fi
    done
    if [ "$corner" = SS_aged ]; then
        files="$files $aged/fakeram_256x128.lib $aged/fakeram7_128x64.lib"
    else
        files="$files $kit/fakeram_256x128.lib $kit/fakeram7_128x64.lib"
    fi
    if [ "$level" = nsh_classifier ]; then
        files="$files $pipe_views/nsh_pipe.$corner.lib"
    fi
    echo "$files"
}

if ! command -v "$timer" > /dev/null; then
    echo "FAIL run/$level: no timer $timer"
    echo "0 passed, 1 failed"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# one session for each mode and corner; the timer reads its script as it runs, so each takes a copy
run() {
    local mode=$1 corner=$2 folder=$work/$1-$2
    mkdir -p "$folder"
    cp "$root/checks/clock_slew.tcl" "$folder/clock_slew.tcl"
    ROOT=$root LEVEL=$level MODULE=$module MODE=$mode CORNER=$corner LIBERTY="$(liberty "$corner")" \
        NETLIST=$netlist SPEF=${CLOCK_SLEW_SPEF:-$signoff_parasitics/$corner.spef} \
        SDC=${CLOCK_SLEW_SDC:-"constraints/${level}_$mode.sdc constraints/$level.sdc"} \
        WORK=$folder REPORT=$folder/report.txt \
        timeout "$timeout" "$timer" -no_init -no_splash -exit -threads 1 "$folder/clock_slew.tcl" \
        > "$folder/run.log" 2>&1
    echo $? > "$folder/status.txt"
}

names=()
for mode in $modes; do
    for corner in $corners; do
        if ! [[ $mode =~ ^(func|shift)$ && $corner =~ ^(SS_aged|TT|FF)$ ]]; then
            echo "unknown mode or corner: $mode $corner" >&2
            exit 1
        fi
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run "$mode" "$corner" &
        names+=("$mode-$corner")
    done
done
wait

# collect: every line of a report is parsed, and every warning or error of the timer fails
passed=0
failed=0
for name in "${names[@]}"; do
    folder=$work/$name
    label=${name/-//}
    status=$(cat "$folder/status.txt" 2> /dev/null || echo none)
    summary=""
    if [ -f "$folder/report.txt" ]; then
        while IFS= read -r text; do
            if [[ $text =~ ^(PASS|FAIL)\ [a-z]+/[a-z]+/[A-Za-z_]+:\ . ]]; then
                echo "${BASH_REMATCH[1]} $level:electrical:${text#* }"
                case ${BASH_REMATCH[1]} in
                    PASS) passed=$((passed + 1)) ;;
                    FAIL) failed=$((failed + 1)) ;;
                esac
            elif [[ $text =~ ^\ \ [^\ ] ]]; then
                echo "$text"
            elif [[ $text =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]] && [ -z "$summary" ]; then
                summary=$text
            else
                echo "FAIL report/$label: unparsed line '$text' in $folder/report.txt"
                failed=$((failed + 1))
            fi
        done < "$folder/report.txt"
    fi
    if [ -z "$summary" ] || ! [[ $status =~ ^[01]$ ]]; then
        echo "FAIL run/$label: did not finish (exit status $status), see $folder/run.log"
        tail -n 3 "$folder/run.log" 2> /dev/null | sed 's/^/  /'
        failed=$((failed + 1))
    elif [[ $summary =~ \ 0\ failed ]] && [ "$status" != 0 ]; then
        echo "FAIL run/$label: exit status $status after '$summary'"
        failed=$((failed + 1))
    fi
    messages=$(grep -E '^(Warning|Error)|\[(WARNING|ERROR)' "$folder/run.log" 2> /dev/null)
    if [ -n "$messages" ]; then
        echo "FAIL log/$label: $(echo "$messages" | wc -l) timer messages, first: $(echo "$messages" | head -n 1)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
