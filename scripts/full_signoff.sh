#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
log_dir=build/signoff-logs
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

# Build every stage to the GDS and the views
step build make final views

# Run the sign-off command and the project's own scripts side by side
# The floorplan check reads the placed database, the others the final one. After a failed build they
# do not run: each make below would start the unfinished build again, side by side (signoff-9, and a
# first start of signoff-12).
if [[ $(cat "$log_dir/build.result") == PASS* ]]; then
    step command signoff run signoff/rxfec.toml --record &
    step clock make clock-report &
    step rules make rules &
    step scan make scan-sim DB="$flow_dir/9_final.odb" &
    step four-state make four-state &
    step floorplan env FLOW_DIR="$flow_dir" CHECK_DB="$flow_dir/5_place.odb" CHECK_STAGE=placed \
        openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl &
    step handoff make handoff HANDOFF_RUN="make signoff at $(git rev-parse --short HEAD)" &
    wait
else
    for name in command clock rules scan four-state floorplan handoff; do
        echo "FAIL  $name: not run, the build failed" > "$log_dir/$name.result"
    done
fi

# Only SIGNOFF PASS counts. OPEN means that every failure stands on the pending list.
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log_dir/command.log" 2>/dev/null | tail -n 1)
if [[ -f "$log_dir/command.log" ]] && ! [[ "$verdict" =~ ^SIGNOFF\ PASS( |$) ]]; then
    echo "FAIL  command: ${verdict:-no verdict line} ($log_dir/command.log)" > "$log_dir/command.result"
fi

echo
echo "signoff summary at commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ', tree modified'):"
failed=0
for name in build command clock rules scan four-state floorplan handoff; do
    result=$(cat "$log_dir/$name.result" 2>/dev/null || echo "FAIL  $name: no result")
    echo "  $result"
    case $result in PASS*) ;; *) failed=1 ;; esac
done
exit $failed
