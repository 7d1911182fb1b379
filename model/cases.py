import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lkup_model as model

DONT_CHECK = 0xF
TERMINATOR = "f" * 24
CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def preload_result(key):
    return (key ^ key >> 26) & (model.RESULT_LIMIT - 1)


def hex_line(op, status, key=0, result=0, inject=0):
    word = op << 92 | status << 88 | key << 32 | inject << 26 | result
    return f"{word:024x}"


def solve_key(masks, bits, generator):
    """A random key whose parities under masks equal bits (GF(2) elimination)."""
    reduced = []
    for mask, bit in zip(masks, bits):
        for column, row_mask, row_bit in reduced:
            if mask >> column & 1:
                mask ^= row_mask
                bit ^= row_bit
        if not mask:
            if bit:
                raise ValueError("no key has these locations")
            continue
        column = mask.bit_length() - 1
        rows = []
        for other_column, row_mask, row_bit in reduced:
            if row_mask >> column & 1:
                row_mask ^= mask
                row_bit ^= bit
            rows.append((other_column, row_mask, row_bit))
        reduced = rows + [(column, mask, bit)]

    key = generator.getrandbits(model.KEY_BITS)
    for column, _, _ in reduced:
        key &= ~(1 << column)
    for column, mask, bit in reduced:
        key |= (bit ^ model.parity(mask & key)) << column
    return key


def key_at(generator, north=None, south=None, taken=()):
    """A new random key whose north and south places are the ones given."""
    masks = []
    bits = []
    if north is not None:
        location = north[0] << 8 | north[1]
        masks += model.NORTH_MASKS
        bits += [location >> index & 1 for index in range(11)]
    if south is not None:
        location = (south[0] - 8) << 8 | south[1]
        masks += model.SOUTH_MASKS
        bits += [location >> index & 1 for index in range(11)]
    while True:
        key = solve_key(masks, bits, generator)
        if key not in taken:
            break
    assert north is None or model.north_place(key) == north
    assert south is None or model.south_place(key) == south
    return key


class CaseFile:
    """Commands run on the model as they are written, so every expected status is the model's."""

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.engine = model.LookupEngine()
        self.lines = []
        self.results = {}

    def run(self, op, key=0, result=0, inject=0):
        response = self.engine.command(op, key, result, inject)
        self.engine.run_background()
        line_result = result if op == model.INSERT else 0
        if op == model.SEARCH and response.status == model.FOUND:
            line_result = response.result
        self.lines.append(hex_line(op, response.status, key, line_result, inject))
        if op == model.INSERT and response.status in (model.INSERTED, model.UPDATED, model.STASHED):
            self.results[key] = result
        if op == model.DELETE and response.status == model.FOUND:
            self.results.pop(key, None)
        return response

    def expect(self, response, status):
        if response.status != status:
            raise AssertionError(
                f"{self.name}: expected {model.STATUS_NAMES[status]}, model gave "
                f"{model.STATUS_NAMES[response.status]}")

    def search_all(self, keys):
        for key in keys:
            response = self.run(model.SEARCH, key)
            if key in self.results:
                self.expect(response, model.FOUND)
                assert response.result == self.results[key]

    def write(self, folder):
        text = "\n".join(self.lines + [TERMINATOR]) + "\n"
        (folder / self.name).write_text(text)

    def summary(self):
        snapshot = self.engine.snapshot()
        counts = {}
        for line in self.lines:
            name = model.STATUS_NAMES[int(line[1], 16)]
            counts[name] = counts.get(name, 0) + 1
        codes = ", ".join(f"{counts[name]} {name}" for name in model.STATUS_NAMES if name in counts)
        fills = ", ".join(f"{bank}: {fill}" for bank, fill in enumerate(snapshot.fill) if fill)
        return (codes, f"ERR_COUNT 0x{snapshot.err_count():08x}, STASH_COUNT {snapshot.stash_count}, "
                       f"FILL {fills}")


def preload_case(seed):
    case = CaseFile("preload.hex", "256 INSERTs of distinct random keys, results key[25:0] ^ key[51:26]. "
                                   "The workload run loads it before its traffic.")
    generator = random.Random(seed)
    keys = []
    while len(keys) < 256:
        key = generator.getrandbits(model.KEY_BITS)
        if key not in keys:
            keys.append(key)
    for key in keys:
        case.expect(case.run(model.INSERT, key, preload_result(key)), model.INSERTED)
    return case


def basic_case(seed):
    case = CaseFile("basic.hex", "Every command on one key: INSERT, SEARCH, INSERT of the same key "
                                 "(UPDATED), SEARCH, DELETE, SEARCH and DELETE of the missing key, "
                                 "STATUS.")
    generator = random.Random(seed)
    key = generator.getrandbits(model.KEY_BITS)
    other = generator.getrandbits(model.KEY_BITS)
    case.expect(case.run(model.SEARCH, key), model.NOT_FOUND)
    case.expect(case.run(model.INSERT, key, 0x1234567), model.INSERTED)
    case.expect(case.run(model.SEARCH, key), model.FOUND)
    case.expect(case.run(model.INSERT, key, 0x2ABCDEF), model.UPDATED)
    case.expect(case.run(model.SEARCH, key), model.FOUND)
    case.expect(case.run(model.INSERT, other, 0x3FFFFFF), model.INSERTED)
    case.expect(case.run(model.DELETE, key), model.FOUND)
    case.expect(case.run(model.SEARCH, key), model.NOT_FOUND)
    case.expect(case.run(model.DELETE, key), model.NOT_FOUND)
    case.expect(case.run(model.SEARCH, other), model.FOUND)
    case.expect(case.run(model.STATUS), model.OK)
    return case


def fill_pair(case, generator, north, south, taken, count=8):
    """INSERT keys that share both places; they alternate between the two buckets."""
    keys = []
    for _ in range(count):
        key = key_at(generator, north, south, taken)
        taken.add(key)
        keys.append(key)
        case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS))
    return keys


def delete_from(case, keys, place):
    """DELETE those of keys that are stored in the bucket at place."""
    stored = case.engine.entries()
    for key in keys:
        if stored[key][:2] == place:
            case.expect(case.run(model.DELETE, key), model.FOUND)


def displace_case(seed):
    case = CaseFile("displace.hex", "Two displacements from reset. The first starts in the north bucket "
                                    "and moves one entry to its empty south bucket (depth 0). The second "
                                    "starts in the south bucket and moves two entries (depth 1). Then a "
                                    "SEARCH of every key.")
    generator = random.Random(seed)
    taken = set()

    # north bucket full of entries whose south buckets are empty
    north = (0, 10)
    south = (9, 40)
    spare_south = (8, 20)
    spare_north = (1, 30)
    first = fill_pair(case, generator, north, spare_south, taken)
    second = fill_pair(case, generator, spare_north, south, taken)
    delete_from(case, first, spare_south)
    delete_from(case, second, spare_north)
    key = key_at(generator, north, south, taken)
    taken.add(key)
    case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS)), model.INSERTED)
    walk = case.engine.last_displacement
    assert walk is not None and len(walk.path) == 1 and walk.path[0][0] == north[0]

    # south bucket whose entries go north into a full bucket, whose entries have room
    north = (2, 50)
    south = (10, 60)
    middle = (3, 70)
    room = (11, 80)
    spare_south = (12, 90)
    third = fill_pair(case, generator, middle, south, taken)
    delete_from(case, third, middle)
    fourth = fill_pair(case, generator, middle, room, taken)
    delete_from(case, fourth, room)
    fifth = fill_pair(case, generator, north, spare_south, taken)
    key = key_at(generator, north, south, taken)
    taken.add(key)
    case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS)), model.INSERTED)
    walk = case.engine.last_displacement
    assert walk is not None and len(walk.path) == 2 and walk.path[0][0] == south[0]
    assert walk.target[:2] == room

    case.engine.check_placement()
    case.search_all(sorted(taken))
    return case


def stash_case(seed):
    depth = model.STASH_DEPTH
    case = CaseFile("stash.hex", f"{depth + 9} INSERTs of keys that share both places: 8 INSERTED, "
                                 f"{depth} STASHED, 1 FULL. SEARCH of all, DELETE of a table key, STATUS, "
                                 "and SEARCH of all again. The stash return after the DELETE moves "
                                 f"stash entry 0 into the freed slot, so STASH_COUNT ends at {depth - 1}.")
    generator = random.Random(seed)
    north = (4, 100)
    south = (13, 200)
    taken = set()
    keys = []
    for index in range(depth + 9):
        key = key_at(generator, north, south, taken)
        taken.add(key)
        keys.append(key)
        status = model.INSERTED if index < 8 else model.STASHED if index < depth + 8 else model.FULL
        case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS)), status)
    case.search_all(keys)
    case.expect(case.run(model.DELETE, keys[0]), model.FOUND)
    case.expect(case.run(model.STATUS), model.OK)
    case.search_all(keys)
    assert case.engine.stash_count() == depth - 1
    return case


def ecc_case(seed):
    case = CaseFile("ecc.hex", "Error injection from reset. Single-bit errors are corrected. A "
                               "double-bit key error makes the key miss and the key is inserted "
                               "again elsewhere. A double-bit result error gives ERROR until an "
                               "INSERT replaces it (UPDATED). An update of slot 0 leaves the "
                               "double-bit error of slot 1 in the same word in place. A "
                               "displacement whose victim has an uncorrectable result ends, so the "
                               "new key is STASHED and the victim still reports ERROR.")
    generator = random.Random(seed)
    taken = set()

    def new_key():
        key = generator.getrandbits(model.KEY_BITS)
        taken.add(key)
        return key

    # single-bit errors
    for inject in (0b0001, 0b0010, 0b0100, 0b1000, 0b0101):
        key = new_key()
        case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS), inject),
                    model.INSERTED)
        case.expect(case.run(model.SEARCH, key), model.FOUND)

    # double-bit key error
    key = new_key()
    case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS), 0b0011),
                model.INSERTED)
    case.results.pop(key)
    case.expect(case.run(model.SEARCH, key), model.NOT_FOUND)
    case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS)), model.INSERTED)
    case.expect(case.run(model.SEARCH, key), model.FOUND)

    # double-bit result error
    key = new_key()
    case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS), 0b1100),
                model.INSERTED)
    case.expect(case.run(model.SEARCH, key), model.ERROR)
    case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS)), model.UPDATED)
    case.expect(case.run(model.SEARCH, key), model.FOUND)

    # update beside a double-bit error in the same word
    north = (5, 11)
    south = (14, 22)
    pair = []
    for inject in (0, 0, 0b0011):
        key = key_at(generator, north, south, taken)
        taken.add(key)
        pair.append(key)
        case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS), inject),
                    model.INSERTED)
    case.results.pop(pair[2])
    stored = case.engine.entries()
    assert stored[pair[0]] == (north[0], north[1], 0)
    case.expect(case.run(model.INSERT, pair[0], generator.getrandbits(model.RESULT_BITS)), model.UPDATED)
    case.expect(case.run(model.SEARCH, pair[2]), model.NOT_FOUND)
    case.expect(case.run(model.SEARCH, pair[0]), model.FOUND)
    bad = case.engine.access(north[0], north[1], model.OP_READ_SLOT, slot=1, count=False)
    assert bad.bad

    # displacement victim with an uncorrectable result, whose other bucket has room
    north = (6, 33)
    south = (15, 44)
    spare_south = (13, 55)
    spare_north = (7, 66)
    probe = model.LookupEngine()
    probe.lfsr = case.engine.lfsr
    victim = probe.next_victim()
    assert case.engine.start_north
    first = []
    for index in range(8):
        key = key_at(generator, north, spare_south, taken)
        taken.add(key)
        first.append(key)
        inject = 0b1100 if index == 2 * victim else 0
        case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS), inject)
    damaged = first[2 * victim]
    case.results.pop(damaged)
    assert case.engine.entries()[damaged] == (north[0], north[1], victim)
    second = fill_pair(case, generator, spare_north, south, taken)
    delete_from(case, first, spare_south)
    delete_from(case, second, spare_north)
    key = key_at(generator, north, south, taken)
    taken.add(key)
    case.expect(case.run(model.INSERT, key, generator.getrandbits(model.RESULT_BITS)), model.STASHED)
    walk = case.engine.last_displacement
    assert walk.path == [] and walk.target is None
    case.expect(case.run(model.SEARCH, damaged), model.ERROR)
    case.expect(case.run(model.SEARCH, key), model.FOUND)
    case.expect(case.run(model.INSERT, damaged, generator.getrandbits(model.RESULT_BITS)), model.UPDATED)
    case.expect(case.run(model.SEARCH, damaged), model.FOUND)
    case.expect(case.run(model.STATUS), model.OK)
    return case


CASES = (
    (preload_case, 1),
    (basic_case, 2),
    (displace_case, 3),
    (stash_case, 4),
    (ecc_case, 5),
)

README_HEAD = """\
.. generated by model/cases.py, do not edit

Test cases
==========

These files are generated by model/cases.py from the reference model in
model/lkup_model.py, and are read by the testbench with $readmemh. Each line is one
APB command of 96 bits in 24 hex digits. The file ends with a line of all f.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [95:92]
     - op (0 INSERT, 1 DELETE, 2 SEARCH, 3 READ_SLOT, 4 STATUS)
   * - [91:88]
     - expected status code, or f when it is not checked
   * - [87:32]
     - key
   * - [31:30]
     - 0
   * - [29:26]
     - inject field of the INSERT, else 0
   * - [25:0]
     - result to store (INSERT) or expected result (SEARCH that expects FOUND), else 0

Each file is run from reset, in order, with nothing else writing the table and with
THRESHOLD at its reset value. The expected codes follow from the mover's exact
choices. The snapshot column gives the values that a STATUS command reads once the
file has run and the mover has gone idle. ERR_COUNT includes the reads of the
scrubs that follow each corrected error.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - file
     - seed
     - content
     - expected codes and final snapshot
"""


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test case files")
    parser.add_argument("--folder", type=Path, default=CASES_FOLDER)
    arguments = parser.parse_args(argv)
    arguments.folder.mkdir(parents=True, exist_ok=True)

    rows = []
    for build, seed in CASES:
        case = build(seed)
        case.write(arguments.folder)
        codes, snapshot = case.summary()
        rows.append(f"   * - {case.name}\n     - {seed}\n     - {case.description}\n"
                    f"     - {codes}. {snapshot}.\n")
        print(f"{case.name}: {len(case.lines)} commands, {codes}")
    (arguments.folder / "README.rst").write_text(README_HEAD + "".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
