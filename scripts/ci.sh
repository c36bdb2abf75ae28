#!/usr/bin/env bash
# the integration run: function checks, both levels to GDS, routed and early sign-off, own checks
#
# The function checks run beside the layout chain. In that chain, each level's sign-off runs
# on its layout go on in the background while the next step builds; the steps that call make
# run one at a time, since they share the stage keys. Each step writes its verdict to
# build/ci/NAME.result, and the run ends with every verdict in a fixed order.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

record() {
    local name=$1 verdict=$2
    echo "$verdict" > "$out/$name.result"
    echo "$verdict"
}

fail_lines() {
    local verdict=$1 log=$2
    printf '%s, last lines of %s:\n' "$verdict" "$log"
    tail -n 25 "$log" | sed 's/^/    /'
}

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        record "$name" "PASS $name ($((SECONDS - start)) s)"
    else
        record "$name" "$(fail_lines "FAIL $name ($((SECONDS - start)) s)" "$log")"
        return 1
    fi
}

# an own check passes when every item that it fails stands in signoff/pending as CHECK/LEVEL/ITEM
listed_step() {
    local name=$1 check=$2 level=$3
    shift 3
    local log="$out/$name.log"
    "$@" > "$log" 2>&1
    local unlisted=()
    local item
    for item in $(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$log"); do
        grep -q "^$check/$level/$item " signoff/pending || unlisted+=("$item")
    done
    local count
    count=$(grep '^[0-9]* passed, [0-9]* failed$' "$log" | tail -n 1)
    if [ -n "$count" ] && ((${#unlisted[@]} == 0)); then
        record "$name" "PASS $name ($count; failures listed in signoff/pending)"
    else
        record "$name" "$(fail_lines "FAIL $name, not listed: ${unlisted[*]:-the check did not finish}" "$log")"
        return 1
    fi
}

# A clock-path slew check passes when every item that it fails is a slew item named, in
# backquotes, among the README's open items; any other failure (a run, log or input item) fails.
known_step() {
    local name=$1
    shift
    local log="$out/$name.log"
    "$@" > "$log" 2>&1
    local failures listed=0 unlisted=()
    failures=$(grep -c '^FAIL ' "$log")
    local item
    for item in $(sed -n 's/^FAIL \([a-z_]*:electrical:slew\/[a-z]*\/[A-Za-z_]*\):.*/\1/p' "$log"); do
        if grep -qF "\`$item\`" README.md; then
            listed=$((listed + 1))
        else
            unlisted+=("$item")
        fi
    done
    local count
    count=$(grep '^[0-9]* passed, [0-9]* failed$' "$log" | tail -n 1)
    if [ -n "$count" ] && ((listed == failures)); then
        record "$name" "PASS $name ($count; failures named in the README's open items)"
    else
        record "$name" "$(fail_lines "FAIL $name, not named in the README: ${unlisted[*]:-a failure that is no slew item, or the check did not finish}" "$log")"
        return 1
    fi
}

# a step that cannot start because the step it needs failed
skipped() {
    local name=$1 cause=$2
    record "$name" "FAIL $name (not run: $cause failed)"
}

step aged make aged
step aged_test make test-aged
step reset_simulation make reset-simulation

checks_function=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
function_chain() {
    local level
    for level in nsh_pipe nsh_classifier; do
        step "${level}_function" signoff run "signoff/$level.toml" --only "$checks_function" \
            --out "$out/${level}_function"
    done
}

pipe_make_checks() {
    listed_step nsh_pipe_floorplan floorplan nsh_pipe make --no-print-directory check-floorplan-pipe
    listed_step nsh_pipe_layout_figures layout nsh_pipe make --no-print-directory check-layout-pipe
    step nsh_pipe_scan_shift make scan-shift-pipe
    step nsh_pipe_equivalence make equivalence-pipe
}

pipe_signoff() {
    step nsh_pipe_routed signoff run signoff/nsh_pipe.toml --only slack,routing --out "$out/nsh_pipe_routed"
    known_step nsh_pipe_clock_slew env CLOCK_SLEW_SIGNOFF="$out/nsh_pipe_routed/parasitics" \
        make --no-print-directory check-clock-slew-pipe
    step nsh_pipe_early signoff run signoff/nsh_pipe.toml --early build/nsh_pipe/placed.def --out "$out/nsh_pipe_early"
}

# the top's routing check takes about an hour, its slack about a quarter of one: two runs
top_routed() {
    step nsh_classifier_routing signoff run signoff/nsh_classifier.toml --only routing \
        --out "$out/nsh_classifier_routing" &
    local routing=$!
    step nsh_classifier_slack signoff run signoff/nsh_classifier.toml --only slack \
        --out "$out/nsh_classifier_slack"
    known_step nsh_classifier_clock_slew env CLOCK_SLEW_SIGNOFF="$out/nsh_classifier_slack/parasitics" \
        make --no-print-directory check-clock-slew-top
    wait "$routing"
}

top_checks() {
    listed_step nsh_classifier_floorplan floorplan nsh_classifier make --no-print-directory check-floorplan-top
    listed_step nsh_classifier_layout_figures layout nsh_classifier make --no-print-directory check-layout-top
    step nsh_classifier_scan_shift make scan-shift-top
    step nsh_classifier_equivalence make equivalence-top
    step nsh_classifier_early signoff run signoff/nsh_classifier.toml --early build/nsh_classifier/placed.def \
        --out "$out/nsh_classifier_early"
}

layout_chain() {
    local pids=()
    if step nsh_pipe_layout make nsh_pipe_ci; then
        pipe_make_checks
        pipe_signoff &
        pids+=($!)
        if step nsh_classifier_layout make nsh_classifier_ci; then
            top_routed &
            pids+=($!)
            top_checks
        else
            skipped nsh_classifier_routing nsh_classifier_layout
            skipped nsh_classifier_slack nsh_classifier_layout
            skipped nsh_classifier_clock_slew nsh_classifier_layout
        fi
    else
        skipped nsh_classifier_layout nsh_pipe_layout
    fi
    wait "${pids[@]}"
}

function_chain &
function_pid=$!
layout_chain &
layout_pid=$!
wait "$function_pid" "$layout_pid"

# the own checks' tests, each on a bad input
step layout_figures_test make test-layout
step scan_shift_test make test-scan-shift
step clock_slew_test make test-clock-slew

# every verdict, in the order of the steps
names=(aged aged_test reset_simulation nsh_pipe_function nsh_classifier_function
    nsh_pipe_layout nsh_pipe_routed nsh_pipe_clock_slew nsh_pipe_early nsh_pipe_floorplan nsh_pipe_layout_figures
    nsh_pipe_scan_shift nsh_pipe_equivalence nsh_classifier_layout nsh_classifier_routing nsh_classifier_slack
    nsh_classifier_clock_slew nsh_classifier_early nsh_classifier_floorplan nsh_classifier_layout_figures
    nsh_classifier_scan_shift nsh_classifier_equivalence layout_figures_test scan_shift_test clock_slew_test)
passed=0
failures=()
echo "verdicts:"
for name in "${names[@]}"; do
    if [ -f "$out/$name.result" ]; then
        verdict=$(head -n 1 "$out/$name.result")
    else
        verdict="FAIL $name (not run)"
    fi
    echo "$verdict"
    case $verdict in
        PASS*) passed=$((passed + 1)) ;;
        *) failures+=("$name") ;;
    esac
done
# a step that wrote a verdict but is missing from the list above fails, so that it is not left uncounted
for result in "$out"/*.result; do
    name=$(basename "$result" .result)
    if [[ " ${names[*]} " != *" $name "* ]]; then
        echo "FAIL $name (its verdict is not in the verdict list of scripts/ci.sh)"
        failures+=("$name")
    fi
done
if ((${#failures[@]} > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, ${#failures[@]} failed"
((${#failures[@]} == 0))
