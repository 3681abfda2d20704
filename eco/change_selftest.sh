#!/bin/sh
# The changed netlist's comparison with the patched synthesis on a bad input:
# the first spare flop's D joined to its own QN must fail
set -u
folder=$1
kit=$2
here=$(dirname "$0")
work=$folder/selftest
mkdir -p "$work"
sed '0,/\.D(eco_\([A-Za-z0-9_]*\)_d)/s//.D(eco_\1_qn)/' "$folder/patched.v" > "$work/patched_looped.v"
if cmp -s "$folder/patched.v" "$work/patched_looped.v"; then
    echo "change_selftest: no spare flop's D found in $folder/patched.v"
    exit 1
fi
if python3 "$here/cone.py" "$work/patched_looped.v" "$folder/synth.v" --liberty "$kit"/*SS*.lib \
        --json "$work/looped.json" --work "$(cd "$work" && pwd)/looped" --expect-equal > "$work/looped.log" 2>&1; then
    echo "change_selftest: a spare flop fed from its own output passed, expected a failure"
    exit 1
fi
echo "change_selftest: a spare flop fed from its own output fails as expected: $(grep FAIL "$work/looped.log")"
