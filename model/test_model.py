import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cases
import fill
import lkup_model as model

# vectors read off the rtl hash and encoders in simulation
HASH_VECTORS = (
    (0x8A63AFA107C0D1, 0x579, 0x79E),
    (0x996AAEA9701CB0, 0x261, 0x4CB),
    (0x85BD618EB9F065, 0x470, 0x467),
)
KEY_CHECK_VECTORS = (
    (0x02864C7AADB0C9A, 0x36),
    (0x18A981465E15797, 0x0B),
    (0x06D96B222B9B54A, 0x47),
)
RESULT_CHECK_VECTORS = (
    (0x13E3743, 0x09),
    (0x10A9105, 0x3F),
    (0x07D17C9, 0x17),
)


def rank(rows):
    basis = []
    for row in rows:
        for vector in basis:
            row = min(row, row ^ vector)
        if row:
            basis.append(row)
    return len(basis)


def test_hash_vectors():
    for key, north, south in HASH_VECTORS:
        assert model.north_location(key) == north
        assert model.south_location(key) == south


def test_hash_masks_independent():
    assert rank(model.NORTH_MASKS + model.SOUTH_MASKS) == 22


def test_check_vectors():
    for data, check in KEY_CHECK_VECTORS:
        assert model.KEY_CODE.encode(data) >> 57 == check
    for data, check in RESULT_CHECK_VECTORS:
        assert model.RESULT_CODE.encode(data) >> 26 == check


@pytest.mark.parametrize("code", [model.KEY_CODE, model.RESULT_CODE])
def test_single_errors_corrected(code):
    generator = random.Random(7)
    for _ in range(20):
        codeword = code.encode(generator.getrandbits(code.data_bits))
        assert code.decode(codeword) == (codeword, model.CLEAN)
        for bit in range(code.code_bits):
            assert code.decode(codeword ^ 1 << bit) == (codeword, model.CORRECTED)


@pytest.mark.parametrize("code", [model.KEY_CODE, model.RESULT_CODE])
def test_double_errors_detected(code):
    generator = random.Random(8)
    codeword = code.encode(generator.getrandbits(code.data_bits))
    for first in range(code.code_bits):
        for second in range(first + 1, code.code_bits):
            corrupted = codeword ^ 1 << first ^ 1 << second
            assert code.decode(corrupted) == (corrupted, model.UNCORRECTABLE)


def test_empty_slot_is_a_codeword():
    assert model.key_codeword(0, valid=0) == 0
    assert model.result_codeword(0) == 0


def test_corrupted_codeword_is_reported():
    engine = model.LookupEngine()
    key = 0x123456789ABCDE
    engine.insert(key, 0x155)
    bank, bucket, slot = engine.entries()[key]
    engine.key_words[bank * model.BUCKETS + bucket][slot] ^= 1 << 20
    assert engine.search(key).status == model.FOUND
    assert engine.snapshot().correctable == 1
    assert engine.scrub == (bank, bucket)
    engine.key_words[bank * model.BUCKETS + bucket][slot] ^= 1 << 30
    assert engine.search(key).status == model.NOT_FOUND
    assert engine.snapshot().uncorrectable == 1


def test_misplaced_entry_is_reported():
    engine = model.LookupEngine()
    key = 0x0F0F0F0F0F0F0F
    engine.insert(key, 1)
    bank, bucket, slot = engine.entries()[key]
    words = engine.key_words[bank * model.BUCKETS + (bucket + 1) % model.BUCKETS]
    words[slot] = engine.key_words[bank * model.BUCKETS + bucket][slot]
    with pytest.raises(AssertionError):
        engine.check_placement()


def test_lfsr_is_maximal():
    engine = model.LookupEngine()
    for step in range(1, 65536):
        engine.next_victim()
        if engine.lfsr == model.LFSR_SEED:
            break
    assert step == 65535


def test_commands():
    engine = model.LookupEngine()
    key = 0x00C0FFEE123456
    assert engine.search(key).status == model.NOT_FOUND
    inserted = engine.insert(key, 0x2000001)
    assert inserted.status == model.INSERTED
    assert (inserted.bank, inserted.bucket) == model.north_place(key)
    assert engine.lookup(key) == (True, 0x2000001)
    updated = engine.insert(key, 0x0000002)
    assert updated.status == model.UPDATED and not updated.hit and updated.key == key
    found = engine.search(key)
    assert found.status == model.FOUND and found.result == 2 and found.key == key
    assert found.rd_result() == 2 | 1 << 31
    assert found.cmd_status() == model.FOUND | inserted.bank << 4 | inserted.bucket << 8
    slot = engine.read_slot(inserted.bank, inserted.bucket, inserted.slot)
    assert slot.status == model.OK and slot.slot_valid and slot.key == key and slot.result == 2
    assert engine.delete(key).status == model.FOUND
    assert engine.delete(key).status == model.NOT_FOUND
    assert engine.lookup(key) == (False, 0)
    assert engine.status().status == model.OK
    assert engine.command(5).status == model.ERROR
    assert engine.fill == [0] * model.BANKS


def test_case_files_build():
    for build, seed in cases.CASES:
        build(seed)


def test_case_files_current(tmp_path):
    assert cases.main(["--folder", str(tmp_path)]) == 0
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in cases.CASES_FOLDER.iterdir())
    for name in names:
        assert (tmp_path / name).read_text() == (cases.CASES_FOLDER / name).read_text(), name


def test_case_line_format():
    line = cases.hex_line(model.SEARCH, model.FOUND, 0xABCDEF01234567, 0x3FFFFFF, 0)
    assert line == "24abcdef0123456703ffffff"
    for path in cases.CASES_FOLDER.glob("*.hex"):
        lines = path.read_text().split()
        assert lines[-1] == cases.TERMINATOR
        assert all(len(entry) == 24 for entry in lines)


def test_bad_result_slot():
    engine = model.LookupEngine()
    key = 0x11223344556677
    engine.insert(key, 0x1000, inject=0b1100)
    assert engine.lookup(key) == (False, 0)
    error = engine.search(key)
    assert error.status == model.ERROR and not error.hit
    assert error.result == 0x1000 ^ 1 << 3 ^ 1 << 17 and error.key == key
    assert engine.insert(key, 0x2000).status == model.UPDATED
    assert engine.lookup(key) == (True, 0x2000)


def test_bad_key_slot_stays_counted():
    engine = model.LookupEngine()
    key = 0x11223344556677
    first = engine.insert(key, 0x1000, inject=0b0011)
    assert engine.search(key).status == model.NOT_FOUND
    second = engine.insert(key, 0x1000)
    assert second.status == model.INSERTED
    assert (second.bank, second.bucket, second.slot) != (first.bank, first.bucket, first.slot)
    assert engine.read_slot(first.bank, first.bucket, first.slot).status == model.ERROR
    assert sum(engine.fill) == 2


def test_relocation_skips_bad_result():
    engine = model.LookupEngine()
    generator = random.Random(11)
    keys = [generator.getrandbits(model.KEY_BITS) for _ in range(200)]
    damaged = keys[0]
    engine.insert(damaged, 0x3AAAAAA, inject=0b1100)
    for key in keys[1:]:
        engine.insert(key, key & 0xFFFF)
    place = engine.entries()[damaged]
    assert place[0] < 8
    engine.status(threshold=(2, 1))
    engine.run_background()
    assert engine.entries()[damaged] == place
    assert engine.search(damaged).status == model.ERROR
    for key in keys[1:]:
        assert engine.lookup(key, count=False) == (True, key & 0xFFFF)


def test_relocation_converges():
    engine = model.LookupEngine()
    generator = random.Random(12)
    keys = [generator.getrandbits(model.KEY_BITS) for _ in range(2000)]
    for key in keys:
        engine.insert(key, key & 0x3FFFFFF)
    assert min(engine.fill[:8]) > 150 and max(engine.fill[8:]) < 100
    engine.status(threshold=(130, 125))
    assert engine.mover_active()
    steps = engine.run_background(limit=200_000)
    assert steps > 0 and not engine.mover_active()
    assert max(engine.fill) <= 130
    engine.check_placement()
    for key in keys:
        assert engine.lookup(key, count=False) == (True, key & 0x3FFFFFF)


def test_stash_return():
    engine = cases.stash_case(4).engine
    assert engine.stash_count() == model.STASH_DEPTH - 1 and engine.stash[0] is None
    assert not engine.stash_retry
    engine.check_placement()


def test_fill_run_above_ninety_percent():
    first_stash, first_failure, _, longest = fill.fill(1)
    assert first_failure > 0.90
    assert first_stash <= first_failure
    assert longest <= model.DEPTH_MAX


def test_relocation_disarms_without_room():
    engine = model.LookupEngine()
    generator = random.Random(13)
    for _ in range(400):
        key = generator.getrandbits(model.KEY_BITS)
        engine.insert(key, 0)
    engine.status(threshold=(10, 5))
    assert engine.mover_active()
    engine.run_background(limit=100_000)
    assert not engine.relocation_armed and not engine.mover_active()


def stuck_bank_engine():
    engine = model.LookupEngine()
    generator = random.Random(14)
    taken = set()

    def insert_at(north, south):
        key = cases.key_at(generator, north, south, taken)
        taken.add(key)
        response = engine.insert(key, key & 0xFFFF)
        assert response.status == model.INSERTED
        return response

    # bank 10 at 10 entries behind a full north bucket
    for _ in range(8):
        insert_at((3, 0), (10, 0))
    for bucket in range(1, 7):
        assert insert_at((3, 0), (10, bucket)).bank == 10

    # bank 2 can move nothing into bank 10, bank 5 can move into the empty bank 15
    for bucket in range(20):
        assert insert_at((2, bucket), (10, 100 + bucket)).bank == 2
        assert insert_at((5, bucket), (15, bucket)).bank == 5
    assert (engine.fill[2], engine.fill[5], engine.fill[10], engine.fill[15]) == (20, 20, 10, 0)
    return engine


def test_relocation_passes_a_bank_that_cannot_move():
    engine = stuck_bank_engine()
    engine.status(threshold=(10, 5))
    engine.run_background(limit=100_000)
    assert (engine.fill[2], engine.fill[5], engine.fill[10], engine.fill[15]) == (20, 10, 10, 10)
    assert not engine.relocation_armed
    engine.status()
    assert engine.snapshot().mover_active
    engine.check_placement()


def test_relocation_under_polling():
    engine = stuck_bank_engine()
    engine.status(threshold=(10, 5))

    # a scan of bank 2 takes about 1,300 steps, so every scan sees several commands
    for step in range(20_000):
        if step % 200 == 99:
            engine.status()
        elif step % 200 == 199:
            engine.search(step)
        if not engine.background_step():
            break
    assert (engine.fill[2], engine.fill[5], engine.fill[10], engine.fill[15]) == (20, 10, 10, 10)
    assert engine.relocation_tried == {2}
    engine.check_placement()


def test_relocation_under_writes():
    engine = stuck_bank_engine()
    generator = random.Random(17)
    key = cases.key_at(generator, (3, 40), (11, 40))
    assert engine.insert(key, 1).status == model.INSERTED
    engine.status(threshold=(10, 5))

    # an update every 200 to 800 steps, so no scan of bank 2 (about 1,300 steps) ends clean
    next_write = generator.randrange(200, 800)
    for step in range(6_000):
        if step == next_write:
            assert engine.insert(key, step).status == model.UPDATED
            next_write += generator.randrange(200, 800)
        engine.background_step()
    assert (engine.fill[2], engine.fill[5], engine.fill[10], engine.fill[15]) == (20, 10, 10, 10)
    engine.check_placement()


def test_relocation_choice_is_circular():
    engine = stuck_bank_engine()
    engine.status(threshold=(10, 5))
    assert engine.background_step() and engine.scan.bank == 2
    engine.scan.bank = -1
    assert engine.background_step() and engine.scan.bank == 5
    engine.scan.bank = -1
    assert engine.background_step() and engine.scan.bank == 2

    # after the core reset the choice starts at bank 0
    assert model.LookupEngine().relocation_last == model.BANKS - 1


def test_relocation_tried_set_across_commands():
    engine = stuck_bank_engine()
    engine.status(threshold=(10, 5))
    engine.run_background(limit=100_000)
    assert engine.relocation_tried == {2}

    # read-only commands and unchanged thresholds keep bank 2 tried
    engine.status(threshold=(10, 5))
    engine.search(0)
    engine.read_slot(2, 0, 0)
    engine.command(6)
    assert engine.run_background(limit=100_000) == 0
    assert engine.relocation_tried == {2}

    # a higher start threshold puts bank 10 below it, so bank 2 is scanned again
    engine.status(threshold=(11, 5))
    assert not engine.relocation_tried
    engine.run_background(limit=100_000)
    assert (engine.fill[2], engine.fill[5], engine.fill[10], engine.fill[15]) == (19, 10, 11, 10)
    engine.check_placement()


def test_relocation_tried_set_after_stash_return():
    engine = stuck_bank_engine()
    generator = random.Random(16)
    key = cases.key_at(generator, (2, 200), (10, 200))
    engine.stash[0] = (key, 0x1234)
    engine.relocation_tried = {2}
    engine.scan = model.RelocationScan(2, stage=2, bucket=255)
    engine.stash_retry = True
    assert engine.background_step()
    assert engine.stash[0] is None and engine.fill[2] == 21
    assert not engine.relocation_tried and not engine.scan.clean


def test_relocation_scan_across_a_command():
    engine = model.LookupEngine()
    generator = random.Random(15)
    taken = set()
    south_keys = []
    for _ in range(8):
        key = cases.key_at(generator, (1, 0), (8, 10), taken)
        taken.add(key)
        if engine.insert(key, 0).bank == 8:
            south_keys.append(key)
    for bucket in range(5):
        key = cases.key_at(generator, (0, bucket), (8, bucket), taken)
        taken.add(key)
        assert engine.insert(key, 0).bank == 0
    assert (engine.fill[0], engine.fill[1], engine.fill[8]) == (5, 4, 4)

    # the delete makes room behind the scan, so the bank is scanned again
    engine.status(threshold=(4, 0))
    while not (engine.scan.stage == 2 and engine.scan.bucket == 100):
        assert engine.background_step()
    assert engine.delete(south_keys[0]).status == model.FOUND
    engine.run_background(limit=100_000)
    assert (engine.fill[0], engine.fill[8]) == (4, 4)
    assert not engine.mover_active()


def test_workload_relocation_outlasts_traffic():
    engine = cases.preload_case(1).engine
    assert max(engine.fill[:8]) > 15 and max(engine.fill[8:]) < 15
    engine.status(threshold=(15, 13))
    before = engine.bank_accesses
    engine.run_background()
    assert engine.bank_accesses - before > 4000 // 8
