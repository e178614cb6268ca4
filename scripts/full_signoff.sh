#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
log_dir=build/signoff-logs

# Releases to run: the base (release 1.3) and metal revision 1 on its archive, both by default
run_base=0
run_m1=0
for part in ${*:-base m1}; do
    case $part in
        base) run_base=1 ;;
        m1) run_m1=1 ;;
        *) echo "usage: $0 [base] [m1]" >&2; exit 2 ;;
    esac
done

rm -rf "$log_dir"
mkdir -p "$log_dir"

# Run one step with its log, and write its result beside the log
step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "signoff: $name started at $(date -u +%H:%M:%S)"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS  $name ($(( $(date +%s) - start )) s)" > "$log_dir/$name.result"
    else
        echo "FAIL  $name ($(( $(date +%s) - start )) s, $log_dir/$name.log)" > "$log_dir/$name.result"
    fi
    echo "signoff: $(cat "$log_dir/$name.result")"
}

passed() {
    [[ $(cat "$log_dir/$1.result" 2>/dev/null) == PASS* ]]
}

# Metal revision 1
# It starts from release 1.3's archived database and the patched RTL, never from the base just built,
# so it runs beside the base's checks. M1_BASE is exported, so that every make below reads one rule for
# the revision's final database.
export M1_BASE=${M1_BASE:-archive/release-1.3/9_final.odb.xz}
m1_flow_dir=${M1_FLOW_DIR:-build/m1/flow}
m1_steps="m1-synth m1-eco m1-gds"
m1_checks="m1-command m1-clock m1-rules m1-scan m1-four-state m1-floorplan m1-handoff"

# Measure the archive's clock figures, then judge the revision against them
m1_command() {
    make m1-base-clocks || return 1
    signoff run signoff/rxfec_m1.toml --record -j 4 --out "${M1_SIGNOFF_OUT:-build/signoff/rxfec_m1}" \
        -D m1_flow="$m1_flow_dir" $(cat "$m1_flow_dir/base_clocks.txt")
}

revision() {
    local name
    step m1-synth make m1-synth
    passed m1-synth && step m1-eco make m1-eco M1_ECO_THREADS=4
    passed m1-eco && step m1-gds make m1-gds m1-views
    if passed m1-gds; then
        step m1-command m1_command &
        step m1-clock make m1-clock-report &
        step m1-rules make m1-rules &
        step m1-scan make m1-scan-sim &
        step m1-four-state make m1-four-state &
        step m1-floorplan make m1-floorplan &
        step m1-handoff make m1-handoff \
            HANDOFF_RUN="make signoff at $(git rev-parse --short HEAD), metal revision 1 on $M1_BASE" &
        wait
    fi
    for name in $m1_steps $m1_checks; do
        [[ -f $log_dir/$name.result ]] || echo "FAIL  $name: not run, an earlier step of the revision failed" > "$log_dir/$name.result"
    done
}

# Build every stage to the GDS and the views
if (( run_base )); then
    step build make final views
fi

# Run the sign-off command and the project's own scripts side by side
# The floorplan check reads the placed database, the others the final one. After a failed build they
# do not run: each make below would start the unfinished build again, side by side (signoff-9, and a
# first start of signoff-12).
if (( run_m1 )); then
    revision &
fi
if (( run_base )) && passed build; then
    step command signoff run signoff/rxfec.toml --record &
    step clock make clock-report &
    step rules make rules &
    step scan make scan-sim DB="$flow_dir/9_final.odb" &
    step four-state make four-state &
    step floorplan env FLOW_DIR="$flow_dir" CHECK_DB="$flow_dir/5_place.odb" CHECK_STAGE=placed \
        openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl &
    step handoff make handoff HANDOFF_RUN="make signoff at $(git rev-parse --short HEAD)" &
elif (( run_base )); then
    for name in command clock rules scan four-state floorplan handoff; do
        echo "FAIL  $name: not run, the build failed" > "$log_dir/$name.result"
    done
fi
wait

# Only SIGNOFF PASS counts. OPEN means that every failure stands on the pending list.
for name in command m1-command; do
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log_dir/$name.log" 2>/dev/null | tail -n 1)
    if [[ -f "$log_dir/$name.log" ]] && ! [[ "$verdict" =~ ^SIGNOFF\ PASS( |$) ]]; then
        echo "FAIL  $name: ${verdict:-no verdict line} ($log_dir/$name.log)" > "$log_dir/$name.result"
    fi
done

echo
echo "signoff summary at commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ', tree modified'):"
names=
(( run_base )) && names="build command clock rules scan four-state floorplan handoff"
(( run_m1 )) && names="$names $m1_steps $m1_checks"
failed=0
for name in $names; do
    result=$(cat "$log_dir/$name.result" 2>/dev/null || echo "FAIL  $name: no result")
    echo "  $result"
    case $result in PASS*) ;; *) failed=1 ;; esac
done
exit $failed
