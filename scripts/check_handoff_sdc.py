#!/usr/bin/env python3
"""The port budgets of a hand-off SDC refer to the register clock pins of the level's sign-off run."""

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\b(.*)$")
CLOCK = re.compile(r"-clock \[get_clocks (?:\{([^}]*)\}|([^\]\s]+))\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins (?:\{([^}]*)\}|([^\]\s]+))\]")


def references(path):
    """Every clock's reference pins over the file's port delays, and the number of delays read."""
    found = {}
    delays = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = DELAY.match(line.strip())
        if not match:
            continue
        delays += 1
        clock = CLOCK.search(match.group(2))
        if clock is None:
            raise SystemExit(f"check_handoff_sdc: {path}:{number}: a port delay without a clock: {line.strip()}")
        pin = REFERENCE.search(match.group(2))
        found.setdefault(clock.group(1) or clock.group(2), set()).add((pin.group(1) or pin.group(2)) if pin else None)
    return found, delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path, help="hand-off SDC of one mode")
    parser.add_argument("signoff", type=Path, help="effective.sdc of the same mode at SS in the sign-off run")
    arguments = parser.parse_args()

    for path in (arguments.handoff, arguments.signoff):
        if not path.is_file():
            raise SystemExit(f"check_handoff_sdc: {path} is missing")
    handoff, handoff_delays = references(arguments.handoff)
    signoff, signoff_delays = references(arguments.signoff)
    if not handoff_delays or not signoff_delays:
        raise SystemExit(f"check_handoff_sdc: no port delay in {arguments.handoff if not handoff_delays else arguments.signoff}")

    failed = False
    for clock in sorted(set(handoff) | set(signoff)):
        ours = handoff.get(clock, set())
        theirs = signoff.get(clock, set())
        if None in ours or None in theirs:
            print(f"check_handoff_sdc: {clock}: a port delay without a reference pin")
            failed = True
        if ours != theirs:
            print(f"check_handoff_sdc: {clock}: hand-off {sorted(map(str, ours))}, sign-off {sorted(map(str, theirs))}")
            failed = True
        else:
            print(f"check_handoff_sdc: {clock}: {', '.join(sorted(map(str, ours)))} in both")
    print(f"check_handoff_sdc: {arguments.handoff.name}: {handoff_delays} port delays, {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
