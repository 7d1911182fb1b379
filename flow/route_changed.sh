#!/bin/bash
# detailed routing of the changed nets on a routed database, the other nets held (flow/route_changed.py),
# then the router's own check around them (flow/route_check.py), in up to ROUTE_ATTEMPTS attempts:
# - an attempt that stops on DRT-1231 (a pin without access point) adds the pins that it names, and the next
#   attempt routes every net of their cells as well;
# - a check that finds a routed net breaking a rule against a held wire adds that held net, and the next
#   attempt routes it again;
# - an attempt whose router ends with violations that name held nets adds those nets in the same way.
# Needs LEVEL_CONFIG, RUN_DIR, FLOW_THREADS, ROUTE_FROM (the database with the changed nets unrouted),
# ROUTE_TO (the routed database), ROUTE_STAGE (the prefix of its logs and reports) and ROUTE_ATTEMPTS.
set -u
run_dir=$RUN_DIR
stage=$ROUTE_STAGE
rm -f "$run_dir/${stage}_retry.pins" "$run_dir/${stage}_retry.nets" "$run_dir/${stage}_routed.odb"
for attempt in $(seq "$ROUTE_ATTEMPTS"); do
    echo "route_changed: $stage attempt $attempt"
    if /usr/bin/time -f "%e s %M kB" -o "$run_dir/$stage.time" openroad -python -exit flow/route_changed.py \
            > "$run_dir/$stage.log" 2>&1; then
        if /usr/bin/time -f "%e s %M kB" -o "$run_dir/${stage}_check.time" openroad -python -exit flow/route_check.py \
                > "$run_dir/${stage}_check.log" 2>&1; then
            mv "$run_dir/${stage}_routed.odb" "$ROUTE_TO"
            exit 0
        fi
        cp "$run_dir/${stage}_check.log" "$run_dir/${stage}_check_$attempt.log"
        if ! grep -q 'route_check: .* violations between routed' "$run_dir/${stage}_check.log" \
                || ! test -s "$run_dir/${stage}_retry.nets"; then
            tail -20 "$run_dir/${stage}_check.log"
            exit 1
        fi
        continue
    fi
    cp "$run_dir/$stage.log" "$run_dir/${stage}_$attempt.log"
    if grep -q 'route: the router ended with .* held nets that they name added for the next attempt' "$run_dir/$stage.log"; then
        cp "$run_dir/${stage}_drc.rpt" "$run_dir/${stage}_drc_$attempt.rpt"
        continue
    fi
    if ! grep -q 'ERROR DRT-1231' "$run_dir/$stage.log"; then
        tail -20 "$run_dir/$stage.log"
        exit 1
    fi
    sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$run_dir/$stage.log" \
        >> "$run_dir/${stage}_retry.pins"
done
echo "route_changed: $stage not clean in all $ROUTE_ATTEMPTS attempts"
exit 1
