#!/bin/bash
# detailed routing of the changed nets on a routed database, the other nets held (flow/route_changed.py),
# then the router's own check around them (flow/route_check.py), in up to ROUTE_ATTEMPTS attempts:
# - an attempt that stops on DRT-1231 (a pin without access point) adds the pins that it names, and the next
#   attempt routes every net of their cells as well;
# - a check that finds a routed net breaking a rule against a held wire adds that held net, which the next
#   attempts keep as an ordinary net;
# - the next attempt after a check starts from the checked attempt's database, in which the routed nets that
#   the check named lose their wires (RUN_DIR/ROUTE_STAGE_resume.odb and .rip), so that it routes only those;
# - an attempt whose router ends with violations that name held nets adds those nets in the same way.
# Needs LEVEL_CONFIG, RUN_DIR, FLOW_THREADS, ROUTE_FROM (the database with the changed nets unrouted),
# ROUTE_TO (the routed database), ROUTE_STAGE (the prefix of its logs and reports) and ROUTE_ATTEMPTS.
#
# A stage that was stopped resumes after its last ended attempt. Each attempt depends only on ROUTE_FROM, the
# retry lists, the last checked attempt's database, these scripts, the level's configuration, the thread count and ROUTE_KEEP, so after each attempt
# that leads to another the key of those inputs, the attempt's number and the retry lists as they then stood go
# to RUN_DIR/ROUTE_STAGE_resume*; a run with the same key takes the lists back and goes on from the next
# attempt, routing what an uninterrupted run would. Any other key starts at attempt 1 with empty lists.
set -u
run_dir=$RUN_DIR
stage=$ROUTE_STAGE
resume=$run_dir/${stage}_resume
for input in "$ROUTE_FROM" "$LEVEL_CONFIG"; do
    [ -f "$input" ] || { echo "route_changed: no $input"; exit 1; }
done
key=$( { cat "$ROUTE_FROM" | md5sum
         cat flow/route_changed.sh flow/route_changed.py flow/route_check.py flow/route_settings.tcl flow/session.py \
             flow/platform.tcl "$LEVEL_CONFIG" | md5sum
         echo "threads $FLOW_THREADS keep ${ROUTE_KEEP:-guides}"; } | md5sum | cut -d' ' -f1 )
[ ${#key} = 32 ] || { echo "route_changed: no key of the stage's inputs"; exit 1; }
rm -f "$run_dir/${stage}_routed.odb"
first=1
if [ -f "$resume" ] && [ "$(sed -n 1p "$resume")" = "$key" ]; then
    first=$(( $(sed -n 2p "$resume") + 1 ))
    for list in nets pins; do
        rm -f "$run_dir/${stage}_retry.$list"
        if [ -f "$resume.$list" ]; then cp "$resume.$list" "$run_dir/${stage}_retry.$list"; fi
    done
    echo "route_changed: $stage resumes at attempt $first with the inputs of the stopped run (key $key)"
else
    rm -f "$run_dir/${stage}_retry.pins" "$run_dir/${stage}_retry.nets" "$resume" "$resume.nets" "$resume.pins" \
        "$resume.odb" "$resume.rip"
fi

# the state after an attempt that leads to another
ended() {
    for list in nets pins; do
        rm -f "$resume.$list"
        if [ -f "$run_dir/${stage}_retry.$list" ]; then cp "$run_dir/${stage}_retry.$list" "$resume.$list"; fi
    done
    printf '%s\n%s\n' "$key" "$1" > "$resume"
}

for attempt in $(seq "$first" "$ROUTE_ATTEMPTS"); do
    echo "route_changed: $stage attempt $attempt"
    previous=()
    if [ -f "$resume.odb" ]; then previous=(ROUTE_PREVIOUS="$resume.odb" ROUTE_RIP="$resume.rip"); fi
    if env "${previous[@]}" /usr/bin/time -f "%e s %M kB" -o "$run_dir/$stage.time" openroad -python -exit \
            flow/route_changed.py > "$run_dir/$stage.log" 2>&1; then
        if /usr/bin/time -f "%e s %M kB" -o "$run_dir/${stage}_check.time" openroad -python -exit flow/route_check.py \
                > "$run_dir/${stage}_check.log" 2>&1; then
            mv "$run_dir/${stage}_routed.odb" "$ROUTE_TO"
            rm -f "$resume" "$resume.nets" "$resume.pins" "$resume.odb" "$resume.rip"
            exit 0
        fi
        cp "$run_dir/${stage}_check.log" "$run_dir/${stage}_check_$attempt.log"
        if ! grep -q 'route_check: .* routed or rewired nets of those violations to route again' "$run_dir/${stage}_check.log" \
                || ! test -s "$run_dir/${stage}_rip.nets"; then
            tail -20 "$run_dir/${stage}_check.log"
            exit 1
        fi
        mv "$run_dir/${stage}_routed.odb" "$resume.odb"
        cp "$run_dir/${stage}_rip.nets" "$resume.rip"
        ended "$attempt"
        continue
    fi
    cp "$run_dir/$stage.log" "$run_dir/${stage}_$attempt.log"
    if grep -q 'route: the router ended with .* held nets that they name added for the next attempt' "$run_dir/$stage.log"; then
        cp "$run_dir/${stage}_drc.rpt" "$run_dir/${stage}_drc_$attempt.rpt"
        ended "$attempt"
        continue
    fi
    if ! grep -q 'ERROR DRT-1231' "$run_dir/$stage.log"; then
        tail -20 "$run_dir/$stage.log"
        exit 1
    fi
    sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$run_dir/$stage.log" \
        >> "$run_dir/${stage}_retry.pins"
    ended "$attempt"
done
echo "route_changed: $stage not clean in all $ROUTE_ATTEMPTS attempts"
exit 1
