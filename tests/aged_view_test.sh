#!/usr/bin/env bash
# usage: bash tests/aged_view_test.sh [SCRIPT]
set -u
cd "$(dirname "$0")/.."

script=${1:-scripts/aged_view.tcl}
cases=tests/cases/aged_view
work=build/aged/test
failures=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

rm -rf "$work"
mkdir -p "$work/plain" "$work/gzip"

# plain and gzipped input give the hand-scaled file byte for byte
if tclsh "$script" "$work/plain" "$cases/tiny.lib" && cmp "$work/plain/tiny.lib" "$cases/tiny_aged.lib"; then
    pass "scales tiny.lib exactly"
else
    fail "scales tiny.lib exactly"
fi
gzip -c "$cases/tiny.lib" >"$work/tiny.lib.gz"
if tclsh "$script" "$work/gzip" "$work/tiny.lib.gz" && cmp "$work/gzip/tiny.lib" "$cases/tiny_aged.lib"; then
    pass "scales gzipped tiny.lib exactly"
else
    fail "scales gzipped tiny.lib exactly"
fi

# broken inputs fail with their reason and leave no output behind
expect_failure() {
    local name=$1 reason=$2 source=$3
    local folder="$work/$name"
    mkdir -p "$folder"
    if tclsh "$script" "$folder" "$source" 2>"$folder.log"; then
        fail "$name: accepted"
    elif ! grep -q -- "$reason" "$folder.log"; then
        fail "$name: message does not say '$reason'"
        cat "$folder.log"
    elif [ -n "$(ls -A "$folder")" ]; then
        fail "$name: left $(ls -A "$folder")"
    else
        pass "$name: $(cat "$folder.log")"
    fi
}
expect_failure bad_row "not a number: '3.25.1'" "$cases/bad_row.lib"
expect_failure no_tables "no delay or transition tables" "$cases/no_tables.lib"
expect_failure unterminated "not closed at the end of the file" "$cases/unterminated.lib"
expect_failure missing "no such file" "$cases/absent.lib"

if [ "$failures" -ne 0 ]; then
    echo "aged view test: $failures failed"
    exit 1
fi
echo "aged view test: all passed"
