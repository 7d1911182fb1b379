#!/usr/bin/env bash
# make signoff: every level from a clean checkout to GDS with its hand-off views, the ECO revision on the base
# top, the project's own scripts, and signoff run of all three.
#
# The builds and the project's scripts run one after another in this shell. The sign-off of a level runs in the
# background beside the build of the next one: the tile's beside the top's flow, the base top's beside the ECO
# revision. signoff only reads the build folder, so the two never write the same file. The top's sign-off starts
# once the tile's has ended, since its levels check reads the tile's report; the builds do not wait for it.
#
# SIGNOFF_RECORD=1 passes --record to each signoff run, so that a release build writes its own figures to
# runs/signoff.csv; the ECO revision's sign-off then starts only once the base top's has ended, so that no two
# runs write that file at once. SIGNOFF_RELEASE=1 passes --release, signoff's release bars, which compare
# each run's figures with runs/signoff.csv instead.
#
# Every step runs even after a failure, except a step that needs a build that failed; a step that did not run
# counts as failed, and any failure fails the target. Each step's verdict goes to build/signoff_steps/summary.
set -u
cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
jobs=${SIGNOFF_JOBS:-6}
record=()
[ "${SIGNOFF_RECORD:-}" = 1 ] && record=(--record)
# SIGNOFF_RELEASE=1 applies signoff's release bars, under which an open item fails and the figures are
# compared with runs/signoff.csv; signoff refuses --record with --release ("CI and releases compare figures
# with the record; write it in a run of your own"), so the two options are not taken together
if [ "${SIGNOFF_RELEASE:-}" = 1 ]; then
    if [ ${#record[@]} -gt 0 ]; then
        echo "make signoff: SIGNOFF_RECORD=1 and SIGNOFF_RELEASE=1 together; a release compares with the record" >&2
        exit 2
    fi
    record=(--release)
fi
steps_dir=build/signoff_steps
mkdir -p "$steps_dir"
rm -f "$steps_dir"/*.log "$steps_dir"/*.rc "$steps_dir"/summary

declare -A verdict
order=()
background=()

stamp() { date -u +%H:%M:%S; }

# a step in the foreground: name, then the command
step() {
    local name=$1
    shift
    order+=("$name")
    echo "== $name started $(stamp)"
    if "$@"; then
        verdict[$name]=pass
    else
        verdict[$name]=FAIL
        echo "== $name failed"
    fi
    echo "== $name ended $(stamp): ${verdict[$name]}"
}

# a step that cannot run because a build that it needs failed
not_run() {
    order+=("$1")
    verdict[$1]="FAIL (not run: $2 failed)"
    echo "== $1 not run: $2 failed"
}

# signoff run of a level in the background: name, configuration, and the background step whose end it waits
# for first, if any
signoff_background() {
    local name=$1 config=$2 after=${3:-}
    order+=("$name")
    background+=("$name")
    echo "== $name started $(stamp) in the background${after:+, once $after has ended}, log $steps_dir/$name.log"
    (
        if [ -n "$after" ]; then
            while [ ! -f "$steps_dir/$after.rc" ]; do sleep 20; done
        fi
        signoff run "$config" -j "$jobs" "${record[@]}" > "$steps_dir/$name.log" 2>&1
        echo $? > "$steps_dir/$name.rc"
    ) &
    eval "pid_${name//-/_}=$!"
}

signoff_wait() {
    local name=$1 pid_name="pid_${1//-/_}"
    wait "${!pid_name}"
    local code
    code=$(cat "$steps_dir/$name.rc" 2>/dev/null || echo missing)
    if [ "$code" = 0 ]; then verdict[$name]=pass; else verdict[$name]="FAIL (exit $code)"; fi
    echo "== $name ended $(stamp): ${verdict[$name]}; $(tail -1 "$steps_dir/$name.log" 2>/dev/null)"
}

run_make() { $make_command --no-print-directory "$@"; }

# the tile to GDS with its views, its sign-off beside the top's flow
step build-tile run_make flow-tile flow-tile-scan handoff-tile
if [ "${verdict[build-tile]}" = pass ]; then
    signoff_background signoff-tile signoff/lkup_tile.toml
    step flow-tile-check run_make flow-tile-check
    step flow-tile-check-routed run_make flow-tile-check-routed
else
    for name in signoff-tile flow-tile-check flow-tile-check-routed; do not_run $name build-tile; done
fi

# the base top to GDS with its views
if [ "${verdict[build-tile]}" = pass ]; then
    step build-top run_make flow-top flow-top-scan handoff-top
else
    not_run build-top build-tile
fi

# the base top's sign-off beside the ECO revision's build, once the tile's has ended; the ECO build does not
# wait for the tile's sign-off, which matters where a run resumes on built stages
if [ "${verdict[build-top]}" = pass ]; then
    signoff_background signoff-top signoff/lkup_top.toml signoff-tile
    for name in flow-top-check flow-top-check-routed xcheck flat-timing; do
        step $name run_make $name
    done
    step build-top-eco run_make flow-top-eco handoff-top-eco flow-top-eco-scan
else
    for name in signoff-top flow-top-check flow-top-check-routed xcheck flat-timing build-top-eco; do
        not_run $name build-top
    done
fi

# the ECO revision's own checks and sign-off
if [ "${verdict[build-top-eco]}" = pass ]; then
    for name in flow-top-eco-check flow-top-eco-check-test flat-timing-eco; do
        step $name run_make $name
    done
    # after the base top's sign-off it runs alone, on SIGNOFF_JOBS_ALONE cores
    eco_jobs=$jobs
    if [ "${SIGNOFF_RECORD:-}" = 1 ]; then
        signoff_wait signoff-top
        top_waited=1
        eco_jobs=${SIGNOFF_JOBS_ALONE:-12}
    fi
    order+=(signoff-top-eco)
    echo "== signoff-top-eco started $(stamp) on $eco_jobs cores, log $steps_dir/signoff-top-eco.log"
    if signoff run signoff/lkup_top_eco.toml -j "$eco_jobs" "${record[@]}" > "$steps_dir/signoff-top-eco.log" 2>&1; then
        verdict[signoff-top-eco]=pass
    else
        verdict[signoff-top-eco]=FAIL
    fi
    echo "== signoff-top-eco ended $(stamp): ${verdict[signoff-top-eco]}; $(tail -1 "$steps_dir/signoff-top-eco.log")"
else
    for name in flow-top-eco-check flow-top-eco-check-test flat-timing-eco signoff-top-eco; do
        not_run $name build-top-eco
    done
fi
if [ "${verdict[build-tile]}" = pass ]; then
    signoff_wait signoff-tile
fi
if [ "${verdict[build-top]}" = pass ] && [ -z "${top_waited:-}" ]; then
    signoff_wait signoff-top
fi

# the hand-off constraints of every level against its sign-off run
step handoff-check run_make handoff-check

# each step's verdict, and each sign-off's last lines
for name in "${order[@]}"; do
    printf '%-24s %s\n' "$name" "${verdict[$name]}"
done | tee "$steps_dir/summary"
failed=0
grep -q -v ' pass$' "$steps_dir/summary" && failed=1
for name in signoff-tile signoff-top signoff-top-eco; do
    [ -f "$steps_dir/$name.log" ] && { echo "== $name:"; tail -3 "$steps_dir/$name.log"; }
done
echo "make signoff: $( [ $failed = 0 ] && echo pass || echo FAIL ) ($(stamp))"
exit $failed
