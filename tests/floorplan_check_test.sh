#!/usr/bin/env bash
# usage: bash tests/floorplan_check_test.sh [PIPE_DEF] [TOP_DEF]
set -u
cd "$(dirname "$0")/.."

pipe_def=${1:-build/nsh_pipe/placed.def}
top_def=${2:-build/nsh_classifier/placed.def}
work=build/checks/test
failures=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

rm -rf "$work"
mkdir -p "$work"

# $1 case, $2 level, $3 DEF; the check has to pass
expect_pass() {
    local name=$1 level=$2 def=$3
    if CHECK_WORK=$work/$name checks/floorplan_check.sh "$level" "$def" > "$work/$name.out" 2>&1; then
        pass "$name: $(tail -n 1 "$work/$name.out")"
    else
        fail "$name: $(tail -n 1 "$work/$name.out") (see $work/$name.out)"
    fi
}

# $1 case, $2 level, $3 DEF, $4 item that has to fail
expect_failure() {
    local name=$1 level=$2 def=$3 item=$4
    if CHECK_WORK=$work/$name checks/floorplan_check.sh "$level" "$def" > "$work/$name.out" 2>&1; then
        fail "$name: passed"
    elif ! grep -q "^FAIL $item:" "$work/$name.out"; then
        fail "$name: no failure of $item (see $work/$name.out)"
    else
        pass "$name: $(grep "^FAIL $item:" "$work/$name.out" | cut -c1-150)"
    fi
}

# DEF edits, each on a copy

# move_pin PORT X Y ORIENT: place PORT's pin elsewhere
move_pin() {
    awk -v port="$1" -v x="$2" -v y="$3" -v orient="$4" '
        /^PINS / { pins = 1 }
        /^END PINS/ { pins = 0 }
        pins && $1 == "-" && $2 == port { moving = 1 }
        moving && /\+ (PLACED|FIXED) \(/ { sub(/\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "+ PLACED ( " x " " y " ) " orient); moving = 0 }
        { print }'
}

# break_chain: take the first SI connection out of its net
break_chain() {
    awk '
        /^NETS / { nets = 1 }
        nets && !done && / SI \)/ { sub(/ \( [^ ]+ SI \)/, ""); done = 1 }
        { print }'
}

# drop_scan_enable: take the first SE connection off scan_en
drop_scan_enable() {
    awk '
        /^NETS / { nets = 1 }
        nets && !done && / SE \)/ { sub(/ \( [^ ]+ SE \)/, ""); done = 1 }
        { print }'
}

# swap_scan_inputs FIRST SECOND: exchange the SI nets of the first scan flops whose names
# start with FIRST and SECOND, so that two chains cross
swap_scan_inputs() {
    awk -v first="$1" -v second="$2" '
        function replace(line, from, to,    at) {
            at = index(line, from)
            return substr(line, 1, at - 1) to substr(line, at + length(from))
        }
        /^NETS / { nets = 1 }
        { lines[NR] = $0 }
        nets && !a && match($0, "\\( " first "[^ ]+ SI \\)") { a = NR; group_a = substr($0, RSTART, RLENGTH) }
        nets && !b && match($0, "\\( " second "[^ ]+ SI \\)") { b = NR; group_b = substr($0, RSTART, RLENGTH) }
        END {
            if (a && b) {
                lines[a] = replace(lines[a], group_a, group_b)
                lines[b] = replace(lines[b], group_b, group_a)
            }
            for (i = 1; i <= NR; i++) {
                print lines[i]
            }
        }'
}

# turn_macro MASTER: mirror the first instance of MASTER about its vertical axis
turn_macro() {
    awk -v master="$1" '
        BEGIN { mirror["N"] = "FN"; mirror["FN"] = "N"; mirror["S"] = "FS"; mirror["FS"] = "S" }
        !done && $1 == "-" && $3 == master && match($0, /\) [A-Z]+ ;/) {
            orient = substr($0, RSTART + 2, RLENGTH - 4)
            $0 = substr($0, 1, RSTART + 1) mirror[orient] " ;"
            done = 1
        }
        { print }'
}

# intrude: move the first placed standard cell onto the first instance of MASTER
intrude() {
    awk -v master="$1" '
        /^COMPONENTS / { components = 1 }
        /^END COMPONENTS/ { components = 0 }
        components && $1 == "-" && $3 == master && !x { x = $(NF - 4) + 2000; y = $(NF - 3) + 2000 }
        { lines[NR] = $0 }
        END {
            for (i = 1; i <= NR; i++) {
                line = lines[i]
                if (!done && line ~ /\+ PLACED \(/) {
                    sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/, "+ PLACED ( " x " " y " )", line)
                    done = 1
                }
                print line
            }
        }'
}

# add_macro MASTER X Y: one more macro, which raises the utilization
add_macro() {
    awk -v master="$1" -v x="$2" -v y="$3" '
        /^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " ($2 + 1) " ;"; print "    - extra_macro " master " + FIXED ( " x " " y " ) N ;"; next }
        { print }'
}

# pipe
if [ ! -f "$pipe_def" ]; then
    fail "no pipe DEF $pipe_def"
else
    expect_pass pipe_good nsh_pipe "$pipe_def"

    move_pin res_valid 137580 42 S < "$pipe_def" > "$work/pipe_pin.def"
    expect_failure pipe_pin_south nsh_pipe "$work/pipe_pin.def" pins

    break_chain < "$pipe_def" > "$work/pipe_chain.def"
    expect_failure pipe_chain_broken nsh_pipe "$work/pipe_chain.def" chains
    expect_failure pipe_chain_uncovered nsh_pipe "$work/pipe_chain.def" chain_cover

    drop_scan_enable < "$pipe_def" > "$work/pipe_scan_enable.def"
    expect_failure pipe_scan_enable nsh_pipe "$work/pipe_scan_enable.def" scan_enable

    turn_macro fakeram_256x128 < "$pipe_def" > "$work/pipe_macro.def"
    expect_failure pipe_sram_turned nsh_pipe "$work/pipe_macro.def" macros

    intrude fakeram_256x128 < "$pipe_def" > "$work/pipe_halo.def"
    expect_failure pipe_cell_in_halo nsh_pipe "$work/pipe_halo.def" halo

    add_macro fakeram_256x128 100000 30000 < "$pipe_def" > "$work/pipe_full.def"
    expect_failure pipe_utilization nsh_pipe "$work/pipe_full.def" utilization

    sed 's/^\(export MAX_ROUTING_LAYER *=\).*/\1 M7/' flow/nsh_pipe/config.mk > "$work/pipe_config.mk"
    FLOW_CONFIG=$work/pipe_config.mk expect_failure pipe_routing_layer nsh_pipe "$pipe_def" routing_layers

    expect_failure pipe_missing_def nsh_pipe "$work/absent.def" input
fi

# top, after the pipe so that its chain lengths are at hand
if [ ! -f "$top_def" ]; then
    fail "no top DEF $top_def"
else
    export PIPE_CHAINS=$work/pipe_good/chains.txt
    expect_pass top_good nsh_classifier "$top_def"

    move_pin hdr0_valid 550000 485958 N < "$top_def" > "$work/top_pin.def"
    expect_failure top_pin_north nsh_classifier "$work/top_pin.def" pins

    break_chain < "$top_def" > "$work/top_chain.def"
    expect_failure top_chain_broken nsh_classifier "$work/top_chain.def" chains

    swap_scan_inputs u_bus_ u_merge < "$top_def" > "$work/top_domains.def"
    expect_failure top_chain_two_clocks nsh_classifier "$work/top_domains.def" chain_clock

    turn_macro nsh_pipe < "$top_def" > "$work/top_macro.def"
    expect_failure top_pipe_turned nsh_classifier "$work/top_macro.def" macros
fi

echo "$failures failed"
[ $failures -eq 0 ]
