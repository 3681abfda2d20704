#!/bin/sh
# eco/cone.py on three bad inputs, each of which must fail, and on the real pair
set -u
base=$1
patched=$2
kit=$3
work=$4
here=$(dirname "$0")
mkdir -p "$work"
status=0

cone() {
    first=$1
    second=$2
    name=$3
    shift 3
    python3 "$here/cone.py" "$first" "$second" --liberty "$kit"/*SS*.lib --json "$work/$name.json" --work "$work/$name" \
        --expect-new u_control.u_regs.offered_saturated_reg,u_control.u_regs.force_saturated_reg,u_jobs.command_started_reg \
        --expect-changed 'u_control.response_rdata[5]_reg,u_control.response_rdata[8]_reg,u_control.response_rdata[9]_reg' \
        "$@" > "$work/$name.log" 2>&1
}

# One bad input, which must fail
must_fail() {
    name=$1
    what=$2
    shift 2
    if cone "$@" "$name"; then
        echo "cone_selftest: $what passed, expected a failure"
        status=1
    else
        echo "cone_selftest: $what fails as expected: $(grep FAIL "$work/$name.log")"
    fi
}

# base without a register that the cone reads
awk '/^ *[A-Za-z0-9_]+ \\force_data\[31\]_reg /{skip=1} !skip{print} skip && /\);/{skip=0}' \
    "$base" > "$work/base_missing.v"
if cmp -s "$base" "$work/base_missing.v"; then
    echo "cone_selftest: force_data[31]_reg not found in the base netlist"
    status=1
else
    must_fail missing "base missing force_data[31]_reg" "$work/base_missing.v" "$patched"
fi

# patched netlist with one gate outside the change turned from NAND2 into NOR2
sed 's/^  NAND2x1_ASAP7_75t_R _25899_ (/  NOR2x1_ASAP7_75t_R _25899_ (/' "$patched" > "$work/patched_altered.v"
if cmp -s "$patched" "$work/patched_altered.v"; then
    echo "cone_selftest: gate _25899_ not found in the patched netlist"
    status=1
else
    must_fail altered "patched netlist with _25899_ altered" "$base" "$work/patched_altered.v"
fi

# base whose force_ready port has another name, so the force drain's taken register has no counterpart
sed 's/\bforce_ready\b/force_hold/g' "$base" > "$work/base_renamed.v"
if python3 "$here/cone.py" "$work/base_renamed.v" "$patched" --liberty "$kit"/*SS*.lib \
        --json "$work/renamed.json" --work "$work/renamed" > "$work/renamed.log" 2>&1; then
    echo "cone_selftest: base without force_ready passed, expected a failure"
    status=1
else
    echo "cone_selftest: base without force_ready fails as expected: $(grep FAIL "$work/renamed.log")"
fi

# the real pair, with the force output stage's and the control's shares
if cone "$base" "$patched" real --share force='offered_saturated' --share control='u_control|u_jobs'; then
    echo "cone_selftest: real pair passes"
    sed -n '/^remaining cone/,$p' "$work/real.log"
else
    echo "cone_selftest: real pair fails: $(grep FAIL "$work/real.log")"
    status=1
fi
exit $status
