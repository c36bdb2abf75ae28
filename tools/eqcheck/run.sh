#!/usr/bin/env bash
# usage: tools/eqcheck/run.sh LEVEL NETLIST [WORK]
# Exit: eqcheck's own code (0 equivalent, 1 not, 2 no answer, 3 to 5 refused or not run),
# or 10 when the job could not be prepared or its report does not add up.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd -P)
cd "$root"

if [ $# -lt 2 ]; then
    echo "usage: $0 nsh_pipe|nsh_classifier NETLIST [WORK]" >&2
    exit 10
fi
level=$1
netlist=$2
work=${3:-build/eqcheck/$level}
threads=${EQCHECK_THREADS:-4}
wall=${EQCHECK_WALL_S:-1800}

stop() {
    echo "eqcheck $level: $1" >&2
    exit 10
}

[ -f "$netlist" ] || stop "no netlist $netlist"
netlist=$(realpath "$netlist")

# sources and clocks by level
pipe_files=(rtl/pkg/nsh_pkg.sv rtl/common/*.sv rtl/pipe/*.sv)
case $level in
    nsh_pipe)
        files=("${pipe_files[@]}")
        boxes=()
        clocks="['core_clk']"
        guards=""
        ;;
    nsh_classifier)
        files=("${pipe_files[@]}" rtl/top/*.sv)
        boxes=(--blackbox nsh_pipe)
        clocks="['core_clk', 'buf_clk']"
        # two asynchronous clocks; their crossings are for the sign-off crossing check
        guards="control_rule: off"
        ;;
    *)
        stop "unknown level"
        ;;
esac
files=("${files[@]/#/$root/}")

# Cell functions only, so the kit's typical libraries serve every view of the flow.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for family in SIMPLE_%_TT_nldm_211120.lib.gz AO_%_TT_nldm_211120.lib.gz OA_%_TT_nldm_211120.lib.gz \
    INVBUF_%_TT_nldm_220122.lib.gz SEQ_%_TT_nldm_220123.lib; do
    for vt in LVT RVT SLVT; do
        libraries+=("$kit/asap7sc7p5t_${family/\%/$vt}")
    done
done
libraries+=("$kit/fakeram_256x128.lib" "$kit/fakeram7_128x64.lib")
for library in "${libraries[@]}"; do
    [ -f "$library" ] || stop "no library $library"
done

# eqcheck refuses links in its paths and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# reference
start=$(date +%s)
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done
gatesyn ref --top "$level" "${library_flags[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1 \
    || stop "the reference was not written, see $work/ref.log"
if grep -E -q '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/findings.txt"; then
    grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/findings.txt" >&2
    stop "the reference holds unknowns or latches, which this job does not allow for"
fi

# netlist copy without scan_out, pipes' scan_in tied at the top
box_file=""
[ "$level" = nsh_classifier ] && box_file="$work/in/ref.v.boxes"
tclsh "$root/tools/eqcheck/netlist_copy.tcl" "$level" "$netlist" "$work/in/net.v" $box_file \
    > "$work/copy.log" 2>&1 || { cat "$work/copy.log" >&2; stop "no netlist copy"; }

# job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files:"
    for library in "${libraries[@]}"; do
        echo "  - '$library'"
    done
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $clocks"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'FILLER*', 'DECAP*']"
    [ -n "$guards" ] && echo "$guards"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
grep -h 'Verdict:' "$work/eqcheck.out" | sed 's/^.*Verdict: //'
echo "eqcheck $level: exit $status after $(( $(date +%s) - start )) s, work in $work"
[ $status -eq 0 ] || exit $status

# Ignored cells are dropped by name. Anything else dropped means the copy lost logic.
ignored=$(grep -E -c '^\s*(TAPCELL_ASAP7_75t_L|FILLER[A-Za-z0-9_]*|DECAP[A-Za-z0-9_]*)\s' "$work/in/net.v")
dropped=$(tclsh <<EOF
package require json
set channel [open {$work/report.json} r]
set report [json::json2dict [read \$channel]]
close \$channel
puts [join [dict get \$report counted instances_dropped]]
EOF
) || stop "report.json has no count of dropped instances"
if [ "$dropped" != "0 $ignored" ]; then
    stop "instances dropped (golden, candidate): $dropped, but the netlist holds $ignored tap, fill and decap cells"
fi
echo "eqcheck $level: EQUIVALENT, $ignored tap, fill and decap cells ignored"
