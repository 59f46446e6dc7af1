#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : build and check the Murphi protocol models
# ---------------------------------------------------------------------------

set -u

cd "$(dirname "$0")/../.." || exit 2

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
source_dir=model/murphi
output_dir=build/murphi
threads=4
time_limit=300
fault_errors=100

mkdir -p "$output_dir" || exit 2

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL: $tool not found (Debian package rumur, a C compiler, coreutils)"
        exit 2
    fi
done

summary=$output_dir/summary.txt
: > "$summary"
failures=0

report() {
    echo "$1" | tee -a "$summary"
}

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
# build NAME SOURCE [RUMUR OPTION ...]
build() {
    local name=$1 source=$2
    shift 2
    if ! rumur --threads "$threads" "$@" --output "$output_dir/$name.c" "$source" \
            > "$output_dir/$name.rumur.log" 2>&1; then
        report "FAIL  $name: rumur rejected $source, see $output_dir/$name.rumur.log"
        return 1
    fi
    if ! cc -O2 -mcx16 -o "$output_dir/$name" "$output_dir/$name.c" -lpthread \
            > "$output_dir/$name.cc.log" 2>&1; then
        report "FAIL  $name: C compile failed, see $output_dir/$name.cc.log"
        return 1
    fi
}

# verify NAME: sets rc, seconds, states and rules
verify() {
    local name=$1 start
    start=$(date +%s)
    timeout "$time_limit" "./$output_dir/$name" > "$output_dir/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1/p' \
             "$output_dir/$name.log" | tail -1)
    rules=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\2/p' \
            "$output_dir/$name.log" | tail -1)
    [ -n "$states" ] || states=none
    [ -n "$rules" ] || rules=none
}

# first_error NAME: the message of the first error trace in the log
first_error() {
    awk '/error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }
         /liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit }' \
        "$output_dir/$1.log"
}

# variant MODEL SETTINGS: write the model with SETTINGS (CONSTANT=value, comma
# separated) into the output folder, named after the model, the first
# constant and its value unless that is true, and leave the name in
# variant_name. The setting deadlock=off turns off the deadlock check.
variant() {
    local model=$1 settings=$2 setting constant value
    constant=${settings%%=*}
    value=${settings%%,*}
    value=${value#*=}
    variant_name=${model}_$(echo "$constant" | tr 'A-Z' 'a-z')
    [ "$value" = true ] || variant_name=${variant_name}_$value
    [[ ",$settings," == *",deadlock=off,"* ]] && variant_name=${variant_name}_no_deadlock_check
    variant_options=()
    cp "$source_dir/$model.m" "$output_dir/$variant_name.m"
    for setting in ${settings//,/ }; do
        if [ "$setting" = deadlock=off ]; then
            variant_options=(--deadlock-detection off)
            continue
        fi
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant *: [a-z0-9]*;" "$output_dir/$variant_name.m"; then
            report "FAIL  $variant_name: constant $constant not found in $model.m"
            return 1
        fi
        sed -i "s/^  $constant\( *\): [a-z0-9]*;/  $constant\1: $value;/" "$output_dir/$variant_name.m"
    done
}

# check NAME SOURCE: a model that must pass, with no error and every cover hit
check() {
    local name=$1 source=$2 result
    if ! build "$name" "$source"; then
        failures=$((failures + 1))
        return
    fi
    verify "$name"
    if [ "$rc" -eq 124 ]; then
        result="FAIL (time limit of $time_limit s)"
    elif [ "$rc" -ne 0 ]; then
        result="FAIL (verifier exit $rc: $(first_error "$name"))"
    elif ! grep -q "No error found" "$output_dir/$name.log"; then
        result="FAIL (no pass line in the log)"
    else
        result=PASS
    fi
    [ "$result" = PASS ] || failures=$((failures + 1))
    report "$(printf '%-36s %-6s %9s states %9s rules %4s s' \
              "$name" "$result" "$states" "$rules" "$seconds")"
}

# fault MODEL SETTINGS TEXT ...: a variant that must report every TEXT.
# A verifier built with --max-errors above 1 exits 0 when it finds fewer
# errors than that, so the error count is taken from its log.
fault() {
    local model=$1 settings=$2 result text first errors name
    shift 2
    if ! variant "$model" "$settings"; then
        failures=$((failures + 1))
        return
    fi
    name=$variant_name
    if ! build "$name" "$output_dir/$name.m" --max-errors "$fault_errors" \
            "${variant_options[@]}"; then
        failures=$((failures + 1))
        return
    fi
    verify "$name"
    first=$(first_error "$name")
    errors=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) error(s) found.*/\1/p' "$output_dir/$name.log" | tail -1)
    [ -n "$errors" ] || errors=0
    for text in "$@"; do
        if [ "$rc" -eq 124 ]; then
            result="FAIL (time limit of $time_limit s)"
        elif [ "$errors" -eq 0 ]; then
            result="FAIL (no error reported)"
        elif ! grep -q -F -- "$text" "$output_dir/$name.log"; then
            result="FAIL (not reported)"
        else
            result=FAILS
        fi
        [ "$result" = FAILS ] || failures=$((failures + 1))
        report "$(printf '%-36s %-6s %9s states %4s s  expected: %s' \
                  "$name" "$result" "$states" "$seconds" "$text")"
    done
    report "$(printf '%-36s %-6s %s error(s), first: %s' "$name" "" "$errors" "$first")"
}

# ---------------------------------------------------------------------------
# Models and fault variants
# ---------------------------------------------------------------------------
# Arguments name the runs to make. Without arguments every run is made.
selection=" $* "

want() {
    [ "$selection" = "  " ] || [[ "$selection" == *" $1 "* ]]
}

if want ufd_messages; then
    check ufd_messages "$source_dir/ufd_messages.m"
fi

if want ufd_find_pipeline; then
    check ufd_find_pipeline "$source_dir/ufd_find_pipeline.m"
fi

# One request class for every message: kept as a run because the model finds
# no deadlock without the second class.
if want ufd_messages_single_class; then
    if variant ufd_messages SINGLE_CLASS=true; then
        check "$variant_name" "$output_dir/$variant_name.m"
    else
        failures=$((failures + 1))
    fi
fi

if want faults || want ufd_messages_faults; then
    fault ufd_messages NO_ROOT_CHECK=true \
        'invariant "a root loses at most one link in a step" failed'
    fault ufd_messages ADD_AT_LINK=true \
        'invariant "parent pointers form no cycle" failed' \
        'invariant "root data is the sum over its cluster after add" failed'
    fault ufd_messages ADD_TO_WINNER=true \
        'add lands on a vertex that is not a root'
    fault ufd_messages BARRIER_TILES_ONLY=true \
        'invariant "no message or notice outlives a step" failed' \
        'notice outside union and add'
    fault ufd_messages NO_LINK_NOTICE=true \
        'invariant "refresh leaves every tag on the current root" failed'
    fault ufd_messages NO_ADD_NOTICE=true \
        'invariant "refresh sets every grow flag from its cluster" failed'
    fault ufd_messages FORWARD_READS=true \
        'PTR names another vertex than the read'
    fault ufd_messages NO_REFUSAL_ANSWER=true \
        'deadlock'
    fault ufd_messages RETRY_OLD_ROOTS=true,RING_WINDOWS=false,COVERS=false \
        'liveness property "every step ends" violated'
    # With three tiles and one request each, a response buffer of depth 2 is
    # never full when a LINK arrives, so this fault shows only at depth 1.
    fault ufd_messages ANSWER_NO_CREDIT=true,DEPTH=1 \
        'message sent without a credit'
    fault ufd_messages NOTICE_NO_CREDIT=true \
        'notice sent without a credit'
    fault ufd_messages STRAY=1,RING_WINDOWS=false,COVERS=false \
        'LINK outside a union round' \
        'PTR without a read outstanding'
    fault ufd_messages STRAY=2,RING_WINDOWS=false,COVERS=false \
        'LACK without a link outstanding' \
        'ADD outside the add phase'
    fault ufd_messages STRAY=3,RING_WINDOWS=false,COVERS=false \
        'RD reached a tile that does not hold the vertex'
    fault ufd_messages STRAY=4,RING_WINDOWS=false,COVERS=false \
        'LINK reached a tile that does not hold the loser'
    fault ufd_messages STRAY=5,RING_WINDOWS=false,COVERS=false \
        'ADD reached a tile that does not hold the root'
fi

if want faults || want ufd_find_pipeline_faults; then
    fault ufd_find_pipeline COMPRESS_ROOT=true \
        'invariant "a vertex that lost a link is not a root" failed'
    fault ufd_find_pipeline NO_ROOT_CHECK=true \
        'invariant "a root loses at most one link in a step" failed'
    fault ufd_find_pipeline ARBITER_BOTH=true \
        'invariant "a root loses at most one link in a step" failed' \
        'invariant "root data is the sum over its cluster after add" failed'
    fault ufd_find_pipeline LINK_IN_FIND=true \
        'write-back in find or add stores a vertex that is not a root'
    fault ufd_find_pipeline LOSER_BY_ID=true \
        'invariant "parent pointers form no cycle" failed'
    fault ufd_find_pipeline WRITEBACK_ROOT0=true \
        'write-back moves a vertex to another cluster'
    fault ufd_find_pipeline ADD_TO_WINNER=true \
        'add lands on a vertex that is not a root'
    fault ufd_find_pipeline NO_REFUSAL_ANSWER=true \
        'deadlock'
    fault ufd_find_pipeline NO_REFUSAL_ANSWER=true,deadlock=off \
        'liveness property "every step ends" violated'
    for stray in 1 2 3 4 5 6 7 8 9; do
        case $stray in
            1) text='PTR without a read outstanding' ;;
            2) text='LACK without a link outstanding' ;;
            3) text='ADD outside the add phase' ;;
            4) text='request in the response input' ;;
            5) text='LINK outside a union round' ;;
            6) text='response in the request input' ;;
            7) text='PTR reaches a remote tile that has no such read outstanding' ;;
            8) text='LACK reaches a remote tile that has no link outstanding' ;;
            9) text='request in the response output' ;;
        esac
        fault ufd_find_pipeline STRAY=$stray "$text"
    done
fi

if [ "$failures" -ne 0 ]; then
    report "model: $failures failure(s)"
    exit 1
fi
report "model: every run as expected"
exit 0
