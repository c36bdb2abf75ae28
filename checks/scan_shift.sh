#!/usr/bin/env bash
# usage: checks/scan_shift.sh nsh_pipe|nsh_classifier [NETLIST]
# The top also reads the pipe's netlist and chain file (PIPE_NETLIST, PIPE_CHAINS).
set -u
root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"

level=${1:-}
pipe_results=build/nsh_pipe/orfs/results/asap7/nsh_pipe/base
top_results=build/nsh_classifier/orfs/results/asap7/nsh_classifier/base
pipe_netlist=${PIPE_NETLIST:-$pipe_results/6_final.v}
pipe_chains=${PIPE_CHAINS:-$pipe_results/scan_chains.txt}
case $level in
    nsh_pipe)
        netlist=${2:-$pipe_netlist}
        chains=${SCAN_CHAIN_FILE:-$pipe_chains}
        blocks=()
        clocks=(--clock core_clk)
        ;;
    nsh_classifier)
        netlist=${2:-$top_results/6_final.v}
        chains=${SCAN_CHAIN_FILE:-$top_results/scan_chains.txt}
        blocks=(--block nsh_pipe "$pipe_netlist" "$pipe_chains")
        clocks=(--clock core_clk --clock buf_clk)
        ;;
    *)
        echo "usage: $0 nsh_pipe|nsh_classifier [NETLIST]" >&2
        exit 2
        ;;
esac
work=${SCAN_SHIFT_WORK:-build/checks/scan_shift/$level}
simulate=${SCAN_SHIFT_SIMULATE:-tools/scanshift/simulate.sh}
time_limit=${SCAN_SHIFT_TIME_LIMIT:-900}

finish() {
    local passed failed
    passed=$(grep -c '^PASS ' "$work/results.txt")
    failed=$(grep -c '^FAIL ' "$work/results.txt")
    cat "$work/results.txt"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
}

rm -rf "$work"
mkdir -p "$work"
: > "$work/results.txt"

for file in "$netlist" "$chains" "${blocks[@]:2}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $level/inputs: $file is missing" >> "$work/results.txt"
    fi
done
if grep -q '^FAIL ' "$work/results.txt"; then
    finish
fi

# cell models from the Liberty functions, which leave out the clock gate (its model is in tb/cells)
libraries=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
if [ ! -d "$libraries" ]; then
    echo "FAIL $level/cells: no Liberty files in '$libraries'" >> "$work/results.txt"
    finish
fi
commands=""
for group in AO OA INVBUF SIMPLE SEQ; do
    for threshold in LVT RVT SLVT; do
        for library in "$libraries"/asap7sc7p5t_${group}_${threshold}_TT_*.lib*; do
            commands+="read_liberty -ignore_miss_func $library; "
        done
    done
done
if ! yosys -q -p "$commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1; then
    echo "FAIL $level/cells: cell models not written, see $work/cells.log" >> "$work/results.txt"
    finish
fi

# chain trace and the testbench's design files
models=(tb/cells/*.sv tb/macros/*.sv)
if ! python3 tb/scan/scan_bench.py --top "$level" --netlist "$netlist" --chains "$chains" "${blocks[@]}" \
        --cells "$work/cells.v" --models "${models[@]}" "${clocks[@]}" \
        --keep-off '*reset_sync*=reset synchroniser, kept plain by the scan swap' \
        --keep-off 'config_hold*=configuration hold, kept plain by the scan swap for its one-cycle path across the south strip' \
        --out "$work" > "$work/structure.log" 2>&1; then
    tail -n 5 "$work/structure.log"
    echo "FAIL $level/structure: the chain trace stopped, see $work/structure.log" >> "$work/results.txt"
    finish
fi
grep -E '^(PASS|FAIL) ' "$work/structure.log" >> "$work/results.txt"

# shift simulation
{
    echo "-I $work"
    echo "$work/cells.v"
    printf '%s\n' "${models[@]}"
    [ "$level" = nsh_classifier ] && echo "$pipe_netlist"
    echo "$netlist"
    echo "$work/scan_shift_dut.sv"
    echo "tb/scan/scan_shift_tb.sv"
} > "$work/files.f"
measure=()
if [ -x /usr/bin/time ]; then
    measure=(/usr/bin/time -f '%e s, %M kB' -o "$work/simulation.time")
fi
start=$(date +%s)
timeout --kill-after=30 "$time_limit" "${measure[@]}" "$simulate" "$work/files.f" scan_shift_tb "$work/simulation.log"
status=$?
elapsed=$(( $(date +%s) - start ))
memory=$(sed -n 's/^.* s, \([0-9]*\) kB$/\1/p' "$work/simulation.time" 2>/dev/null)

chain_count=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);$/\1/p' "$work/scan_shift_chains.svh")
summary=$(grep -E "^scan shift $level: [0-9]+ chains" "$work/simulation.log" 2>/dev/null)
reported=$(grep -cE "^(PASS|FAIL) $level/chain[0-9]+: " "$work/simulation.log" 2>/dev/null)
reported=${reported:-0}
grep -E "^(PASS|FAIL) $level/chain[0-9]+: " "$work/simulation.log" >> "$work/results.txt" 2>/dev/null
cycles=$(sed -n 's/^.*, \([0-9]*\) cycles$/\1/p' <<< "$summary")
if [ $status -ne 0 ] || [ -z "$summary" ] || [ "$reported" != "$chain_count" ]; then
    echo "FAIL $level/simulation: exit $status after $elapsed s, $reported of $chain_count chains reported," \
        "${summary:-no summary line}; see $work/simulation.log" >> "$work/results.txt"
else
    echo "PASS $level/simulation: $reported chains, $cycles shift cycles, $elapsed s, ${memory:-unmeasured} kB peak" \
        >> "$work/results.txt"
fi
finish
