import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lkup_model as model


def fill(seed, stash_depth=model.STASH_DEPTH, depth_max=model.DEPTH_MAX):
    engine = model.LookupEngine(stash_depth, depth_max)
    generator = random.Random(seed)
    stored = set()
    first_stash = None
    first_failure = None
    displacements = 0
    longest = 0

    while first_failure is None:
        key = generator.getrandbits(model.KEY_BITS)
        if key in stored:
            continue
        table_load = (len(stored) - engine.stash_count()) / model.TABLE_SLOTS
        response = engine.insert(key, generator.getrandbits(model.RESULT_BITS))
        if engine.last_displacement is not None:
            displacements += 1
            longest = max(longest, len(engine.last_displacement.path))
        if response.status in (model.INSERTED, model.STASHED):
            stored.add(key)
        if response.status == model.STASHED and first_stash is None:
            first_stash = table_load
        if response.status == model.FULL:
            first_failure = table_load

    engine.check_placement()
    for key in generator.sample(sorted(stored), 2000):
        if not engine.lookup(key, count=False)[0]:
            raise AssertionError(f"key {key:014x} lost")
    return first_stash, first_failure, displacements, longest


def main():
    parser = argparse.ArgumentParser(description="fill a full-size table with random keys")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--stash-depth", type=int, default=model.STASH_DEPTH)
    parser.add_argument("--depth", type=int, default=model.DEPTH_MAX, help="longest displacement walk")
    arguments = parser.parse_args()

    print("seed  first stash use  first failure  displacements  longest walk")
    failures = []
    for seed in arguments.seeds:
        first_stash, first_failure, displacements, longest = fill(seed, arguments.stash_depth, arguments.depth)
        failures.append(first_failure)
        print(f"{seed:4d}  {first_stash:15.2%}  {first_failure:13.2%}  {displacements:13d}  {longest:12d}")

    # the specification's bar for random inserts
    if min(failures) <= 0.90:
        print("FAIL first failed insert at or below 90% load")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
