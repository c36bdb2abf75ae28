#!/usr/bin/env bash
# usage: bash tests/handoff_test.sh
# Runs the hand-off's manifest and SDC checks on good and broken inputs made from the pipe's
# final netlist and its slow view. Needs build/nsh_pipe and build/aged.
set -u
cd "$(dirname "$0")/.."
root=$(pwd -P)

work=${HANDOFF_TEST_WORK:-build/checks/handoff_test}
folder=$work/handoff
failures=0
passes=0

pass() { echo "PASS $1"; passes=$((passes + 1)); }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

rm -rf "$work"
mkdir -p "$work/handoff/nsh_pipe" "$work/logs"
work=$(cd "$work" && pwd -P)
folder=$work/handoff

# SDC check: the make rule's reader, on one corner's Liberty and the pipe's netlist
netlist=build/nsh_pipe/orfs/results/asap7/nsh_pipe/base/6_final.v
for file in "$netlist" build/aged/.done; do
    if [ ! -f "$file" ]; then
        fail "inputs: $file is missing"
        echo "$passes passed, $failures failed"
        exit 1
    fi
done
cp "$netlist" "$folder/nsh_pipe/nsh_pipe.v"

# a constraint file that reads alone, and two that do not
cat > "$work/alone.sdc" <<'EOF'
create_clock -name core_clk -period 689.6 [get_ports core_clk]
set_input_delay -clock core_clk 100 [get_ports in_valid]
EOF
cat > "$work/helper.sdc" <<'EOF'
source /nonexistent/sdc.tcl
create_clock -name core_clk -period 689.6 [get_ports core_clk]
set_input_delay {*}[at_mean_arrival core_clk] 100 [get_ports in_valid]
EOF
cat > "$work/unmatched.sdc" <<'EOF'
create_clock -name core_clk -period 689.6 [get_ports core_clk]
set_input_delay -clock core_clk 100 [get_ports no_such_port]
EOF

# $1 case, $2 SDC; runs the rule's check of that SDC at the slow corner through make
sdc_check() {
    make --no-print-directory -f - HANDOFF_DIR="$folder" HANDOFF_TEST_SDC="$2" CASE="$1" > "$work/$1.out" 2>&1 <<'EOF'
include Makefile
.PHONY: sdc-case
sdc-case:
	$(call handoff-sdc-check,nsh_pipe,$(PIPE_ORFS_MAKE),$(HANDOFF_PIPE),$(CASE),SS_aged,$(HANDOFF_TEST_SDC))
.DEFAULT_GOAL := sdc-case
EOF
}

if sdc_check alone "$work/alone.sdc"; then
    pass "sdc_alone: reads"
else
    fail "sdc_alone: $(tail -n 1 "$work/alone.out") (see $work/alone.out)"
fi
for case in helper unmatched; do
    if sdc_check "$case" "$work/$case.sdc"; then
        fail "sdc_$case: passed"
    elif grep -q "does not read\|was not read" "$work/$case.out"; then
        pass "sdc_$case: $(grep -m 1 'does not read\|was not read' "$work/$case.out" | sed "s|$root/||")"
    else
        fail "sdc_$case: failed without the check's message (see $work/$case.out)"
    fi
done

# manifest: every view present, then one removed and one emptied
views=""
for level in nsh_pipe nsh_classifier; do
    mkdir -p "$folder/$level"
    for suffix in gds lef v SS_aged.lib TT.lib FF.lib SS_aged.spef TT.spef FF.spef func.sdc shift.sdc; do
        echo "$level $suffix" > "$folder/$level/$level.$suffix"
        views="$views $level/$level.$suffix"
    done
done
manifest() {
    HANDOFF_DIR=$folder HANDOFF_VIEWS="$views" HANDOFF_FINAL="" \
        HANDOFF_SIGNOFF="nsh_pipe $work/no_run nsh_classifier $work/no_report" \
        HANDOFF_CHECKS="scan-shift-pipe nsh_pipe $work/no_check/results.txt check-ir-top nsh_classifier $work/logs/VDD.log" \
        tclsh flow/common/handoff_manifest.tcl > "$work/$1.out" 2>&1
}
mkdir -p "$work/no_report"

if manifest complete && grep -q '^  not run  nsh_pipe$' "$folder/MANIFEST.txt" &&
    grep -q '^  missing  nsh_classifier: ' "$folder/MANIFEST.txt" &&
    grep -q '^  not run  scan-shift-pipe ' "$folder/MANIFEST.txt" &&
    grep -q '^  missing  check-ir-top ' "$folder/MANIFEST.txt"; then
    pass "manifest_complete: passes and lists the absent reports as not run or missing"
else
    fail "manifest_complete: (see $work/complete.out and $folder/MANIFEST.txt)"
fi

rm "$folder/nsh_classifier/nsh_classifier.TT.lib"
: > "$folder/nsh_pipe/nsh_pipe.func.sdc"
if manifest broken; then
    fail "manifest_broken: passed with a missing and an empty view"
elif grep -q '^  missing  nsh_classifier/nsh_classifier.TT.lib$' "$folder/MANIFEST.txt" &&
    grep -q '^  empty    nsh_pipe/nsh_pipe.func.sdc$' "$folder/MANIFEST.txt"; then
    pass "manifest_broken: $(cat "$work/broken.out" | sed "s|$root/||")"
else
    fail "manifest_broken: failed without listing both views (see $folder/MANIFEST.txt)"
fi

echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
