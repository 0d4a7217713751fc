#!/usr/bin/env bash
# Counter proof of the top registers
set -u

regs=${1:-}
work=${2:-build/prove_counters}
timeout_s=${PROVE_TIMEOUT_S:-900}
max_length=${PROVE_MAX_LENGTH:-4}
props=${3:-$(realpath -m --relative-to=. "$(dirname "$0")/../tests/formal/tdec_regs_props.sv")}

fail() {
    echo "counter proof: FAIL, $*"
    exit 1
}

[ -n "$regs" ] || fail "usage: scripts/prove_counters.sh TDEC_REGS_SV [WORK_DIR [PROPS_SV]]"
[ -f "$regs" ] || fail "cannot read $regs"
[ -f "$props" ] || fail "cannot read $props"
source "$(dirname "$0")/formal_env.sh"
require_tools yosys

mkdir -p "$work"
rm -f "$work"/{prepare,all,each}.ys "$work"/{all,each}.log "$work"/properties.txt

# List the properties that must be proved
names=(BURSTS_IN BURSTS_OUT CRC_FAILURES DISCARDED)
rows=(event_below_maximum event_at_maximum write_alone write_and_event neither core_reset read_value
      clearing_read_below_maximum clearing_read_at_maximum clearing_read_and_event_below_maximum
      clearing_read_and_event_at_maximum plain_read)
expected=(id_value control_reset control_write control_hold control_read)
for index in 0 1 2 3; do
    for row in "${rows[@]}"; do
        expected+=("counter[$index].$row")
    done
done

# Name a property by its register
label() {
    local property=$1
    if [[ $property =~ ^counter\[([0-3])\]\.(.*)$ ]]; then
        echo "${names[${BASH_REMATCH[1]}]} ${BASH_REMATCH[2]}"
    elif [[ $property == control_* ]]; then
        echo "CONTROL ${property}"
    else
        echo "ID ${property}"
    fi
}

# Run one Yosys script under the time limit
run_yosys() {
    local script=$1 log=$2
    timeout "$timeout_s" yosys -q -l "$log" -s "$script" > /dev/null 2>&1
    local status=$?
    [ $status -eq 124 ] && fail "time-out after ${timeout_s} s in $(basename "$script") on $regs"
    [ $status -eq 0 ] || fail "Yosys exit $status in $(basename "$script") on $regs (see $log)"
}

# Judge one sat run from its part of the log
last_length() {
    sed -n 's/.*Trying induction with length \([0-9]*\).*/\1/p' <<< "$1" | tail -n 1
}

verdict() {
    local text=$1
    if grep -q "Induction step proven: SUCCESS!" <<< "$text"; then
        echo "proved at length $(last_length "$text")"
    elif grep -q "model found for base case: FAIL!" <<< "$text"; then
        echo "counterexample from reset at step $(last_length "$text")"
    elif grep -q "Reached maximum number of time steps" <<< "$text"; then
        echo "induction step fails up to length $max_length"
    else
        echo "no result"
    fi
}

# Read the block with the properties
cat > "$work/prepare.ys" <<YOSYS
read_slang $regs $props --top tdec_regs_props
hierarchy -top tdec_regs_props
proc
flatten
memory
async2sync
chformal -lower
opt_clean
tee -q -o $work/properties.txt select -list t:\$assert
YOSYS

sat_command="sat -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps $max_length"

echo "counter proof: reading $regs with $props"
start=$SECONDS

# Prove all properties together
{
    cat "$work/prepare.ys"
    echo "log PROPERTY all"
    echo "$sat_command"
} > "$work/all.ys"
run_yosys "$work/all.ys" "$work/all.log"

found=$(sed -n 's|^tdec_regs_props/||p' "$work/properties.txt" | sort)
missing=$(comm -23 <(printf '%s\n' "${expected[@]}" | sort) <(echo "$found"))
[ -z "$missing" ] || fail "properties missing from the wrapper: $(echo $missing)"
extra=$(comm -13 <(printf '%s\n' "${expected[@]}" | sort) <(echo "$found"))
[ -z "$extra" ] || fail "unlisted properties in the wrapper: $(echo $extra)"
echo "counter proof: ${#expected[@]} properties, proving them together"

text=$(sed -n '/^PROPERTY all/,$p' "$work/all.log")
[ "$(grep "^Import proof for assert" <<< "$text" | sort -u | wc -l)" -eq ${#expected[@]} ] || fail "the proof did not take all ${#expected[@]} properties (see $work/all.log)"
result=$(verdict "$text")
if [[ $result == proved* ]]; then
    echo "counter proof: PASS, ${#expected[@]} properties $result on $regs in $((SECONDS - start)) s"
    exit 0
fi
echo "counter proof: together $result, proving each alone"

# Prove each property alone to name the ones that fail
{
    cat "$work/prepare.ys"
    echo "design -save base"
    for property in "${expected[@]}"; do
        pattern=${property//[\[\]]/?}
        echo "design -load base"
        echo "log PROPERTY $property"
        echo "delete tdec_regs_props/t:\$assert tdec_regs_props/c:$pattern %d"
        echo "$sat_command"
    done
    echo "log PROPERTY end"
} > "$work/each.ys"
run_yosys "$work/each.ys" "$work/each.log"

unproved=()
for property in "${expected[@]}"; do
    text=$(awk -v mark="PROPERTY $property" '$0 == mark { on = 1; next } /^PROPERTY / { on = 0 } on' "$work/each.log")
    count=$(grep "^Import proof for assert" <<< "$text" | sort -u | wc -l)
    result=$(verdict "$text")
    [ "$count" -eq 1 ] || result="$count assertions selected"
    echo "counter proof: $(label "$property"): $result"
    [[ $result == proved* ]] || unproved+=("$(label "$property") ($result)")
done

[ ${#unproved[@]} -gt 0 ] || fail "each property proved alone but not all together on $regs"
fail "${#unproved[@]} of ${#expected[@]} properties not proved on $regs in $((SECONDS - start)) s: $(IFS=,; echo "${unproved[*]}" | sed 's/,/, /g')"
