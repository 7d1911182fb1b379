from dataclasses import dataclass, field
from functools import lru_cache

KEY_BITS = 56
RESULT_BITS = 26
KEY_LIMIT = 1 << KEY_BITS
RESULT_LIMIT = 1 << RESULT_BITS

BANKS = 16
BUCKETS = 256
SLOTS = 4
BANK_SLOTS = BUCKETS * SLOTS
TABLE_SLOTS = BANKS * BANK_SLOTS
STASH_DEPTH = 16
DEPTH_MAX = 32
THRESHOLD_RESET = 1024
LFSR_SEED = 0xACE1
COUNT_LIMIT = 0xFFFF

NORTH_MASKS = (
    0x19419760C76AB5, 0x7CF1FE189F50DE, 0x28DA45136C67BC, 0x4AC879F1236834,
    0x64E5CCE6D80BA8, 0xF2DD6CF8D18D6B, 0x1379AF2EAFC525, 0x48B6471D4791F6,
    0xB8696635CA84B9, 0xAFB909B50FCED0, 0xF01D5454F0AF2D,
)
SOUTH_MASKS = (
    0xE5CF3DDB0F6B83, 0xF84C3F267CF4E3, 0x2AE87F72044B71, 0x05CD64D7CBF30D,
    0x53605A6C234839, 0x016D458E187B09, 0x0990BC7A4DA884, 0x35F1EE6C92DBBD,
    0x465A0636B8F0CD, 0x855F7E16091FDB, 0xA67201A721BD70,
)

# apb command ops
INSERT = 0
DELETE = 1
SEARCH = 2
READ_SLOT = 3
STATUS = 4

# command status codes
INSERTED = 0
UPDATED = 1
STASHED = 2
FULL = 3
FOUND = 4
NOT_FOUND = 5
OK = 6
ERROR = 7

STATUS_NAMES = ("INSERTED", "UPDATED", "STASHED", "FULL", "FOUND", "NOT_FOUND", "OK", "ERROR")

# tile ops
OP_LOOKUP = 0
OP_READ_SLOT = 1
OP_WRITE = 2
OP_CLEAR = 3
OP_SCRUB = 4

# decode outcomes
CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

# codeword bits flipped by the inject field
INJECT_KEY_BITS = (10, 40)
INJECT_RESULT_BITS = (3, 17)


def parity(value):
    return value.bit_count() & 1


def hash_location(key, masks):
    location = 0
    for index, mask in enumerate(masks):
        location |= parity(key & mask) << index
    return location


def north_location(key):
    return hash_location(key, NORTH_MASKS)


def south_location(key):
    return hash_location(key, SOUTH_MASKS)


def north_place(key):
    location = north_location(key)
    return location >> 8, location & 0xFF


def south_place(key):
    location = south_location(key)
    return 8 + (location >> 8), location & 0xFF


def other_place(bank, key):
    if bank < 8:
        return south_place(key)
    return north_place(key)


class SecDed:
    """Extended Hamming code, data in the low bits, Hamming bits above, overall parity on top."""

    def __init__(self, data_bits, hamming_bits):
        self.data_bits = data_bits
        self.hamming_bits = hamming_bits
        self.code_bits = data_bits + hamming_bits + 1
        self.data_mask = (1 << data_bits) - 1
        positions = []
        position = 1
        while len(positions) < data_bits:
            if position & (position - 1):
                positions.append(position)
            position += 1
        if positions[-1] >= 1 << hamming_bits:
            raise ValueError("too few check bits")
        self.positions = tuple(positions)
        self.check_masks = tuple(
            sum(1 << index for index, place in enumerate(positions) if place >> check & 1)
            for check in range(hamming_bits)
        )
        # stored bit index of each hamming position
        self.bit_of_position = {place: index for index, place in enumerate(positions)}
        for check in range(hamming_bits):
            self.bit_of_position[1 << check] = data_bits + check
        self.decode = lru_cache(maxsize=1 << 18)(self._decode)

    def hamming(self, data):
        bits = 0
        for check, mask in enumerate(self.check_masks):
            bits |= parity(data & mask) << check
        return bits

    def encode(self, data):
        data &= self.data_mask
        hamming = self.hamming(data)
        overall = parity(data) ^ parity(hamming)
        return data | hamming << self.data_bits | overall << (self.code_bits - 1)

    def _decode(self, codeword):
        """Return (corrected codeword, outcome). An uncorrectable codeword is returned as stored."""
        data = codeword & self.data_mask
        stored_hamming = codeword >> self.data_bits & ((1 << self.hamming_bits) - 1)
        syndrome = self.hamming(data) ^ stored_hamming
        odd = parity(codeword)
        if not odd and not syndrome:
            return codeword, CLEAN
        if not odd:
            return codeword, UNCORRECTABLE
        if not syndrome:
            return codeword ^ 1 << (self.code_bits - 1), CORRECTED
        bit = self.bit_of_position.get(syndrome)
        if bit is None:
            return codeword, UNCORRECTABLE
        return codeword ^ 1 << bit, CORRECTED


KEY_CODE = SecDed(KEY_BITS + 1, 6)
RESULT_CODE = SecDed(RESULT_BITS, 5)
VALID_BIT = 1 << KEY_BITS


def key_codeword(key, valid=1):
    return KEY_CODE.encode(valid << KEY_BITS | key)


def result_codeword(result):
    return RESULT_CODE.encode(result)


def inject_codewords(key_word, result_word, inject):
    for index, bit in enumerate(INJECT_KEY_BITS):
        if inject >> index & 1:
            key_word ^= 1 << bit
    for index, bit in enumerate(INJECT_RESULT_BITS):
        if inject >> (index + 2) & 1:
            result_word ^= 1 << bit
    return key_word, result_word


@dataclass
class BankResponse:
    hit: bool
    slot: int
    result: int
    key: int
    valid: int
    bad: bool
    correctable: bool
    uncorrectable: bool

    def free_slot(self):
        for slot in range(SLOTS):
            if not self.valid >> slot & 1:
                return slot
        return None

    def free_count(self):
        return SLOTS - self.valid.bit_count()


@dataclass
class CommandResponse:
    status: int
    in_stash: bool = False
    bank: int = 0
    bucket: int = 0
    slot: int = 0
    stash_index: int = 0
    slot_valid: bool = False
    key: int = 0
    result: int = 0
    hit: bool = False

    def cmd_status(self):
        return (self.status
                | int(self.in_stash) << 3
                | self.bank << 4
                | self.bucket << 8
                | self.slot << 16
                | self.stash_index << 20
                | int(self.slot_valid) << 24)

    def rd_result(self):
        return self.result | int(self.hit) << 31


@dataclass
class Snapshot:
    fill: tuple
    correctable: int
    uncorrectable: int
    stash_count: int
    mover_active: bool

    def err_count(self):
        return self.correctable | self.uncorrectable << 16


@dataclass
class RelocationScan:
    bank: int = -1
    stage: int = 1
    bucket: int = 0
    slot: int = 0
    clean: bool = True


@dataclass
class Displacement:
    path: list = field(default_factory=list)
    target: tuple = None


class LookupEngine:

    def __init__(self, stash_depth=STASH_DEPTH, depth_max=DEPTH_MAX):
        if not 4 <= stash_depth <= 16:
            raise ValueError("stash depth must be 4 to 16")
        self.stash_depth = stash_depth
        self.depth_max = depth_max
        self.reset()

    def reset(self):
        self.key_words = [[0] * SLOTS for _ in range(BANKS * BUCKETS)]
        self.result_words = [[0] * SLOTS for _ in range(BANKS * BUCKETS)]
        self.stash = [None] * self.stash_depth
        self.fill = [0] * BANKS
        self.threshold_start = THRESHOLD_RESET
        self.threshold_stop = THRESHOLD_RESET
        self.lfsr = LFSR_SEED
        self.start_north = True
        self.stash_retry = False
        self.relocation_armed = True
        self.relocation_tried = set()
        self.relocation_last = BANKS - 1
        self.scan = RelocationScan()
        self.scrub = None
        self.correctable_count = 0
        self.uncorrectable_count = 0
        self.bank_accesses = 0
        self.last_displacement = None

    # bank access, as one tile request

    def access(self, bank, bucket, op, key=0, slot=0, result=0, inject=0, count=True):
        words = self.key_words[bank * BUCKETS + bucket]
        results = self.result_words[bank * BUCKETS + bucket]
        key_fixed = []
        key_bad = []
        result_fixed = []
        result_bad = []
        correctable = False
        uncorrectable = False
        for index in range(SLOTS):
            fixed, outcome = KEY_CODE.decode(words[index])
            key_fixed.append(fixed)
            key_bad.append(outcome == UNCORRECTABLE)
            correctable |= outcome == CORRECTED
            uncorrectable |= outcome == UNCORRECTABLE
            fixed, outcome = RESULT_CODE.decode(results[index])
            result_fixed.append(fixed)
            result_bad.append(outcome == UNCORRECTABLE)
            correctable |= outcome == CORRECTED
            uncorrectable |= outcome == UNCORRECTABLE

        match = [
            bool(key_fixed[index] & VALID_BIT) and not key_bad[index]
            and key_fixed[index] & (KEY_LIMIT - 1) == key
            for index in range(SLOTS)
        ]
        hit = any(match)
        if hit and op != OP_READ_SLOT:
            select = match.index(True)
        else:
            select = slot
        valid = 0
        for index in range(SLOTS):
            if key_fixed[index] & VALID_BIT or key_bad[index]:
                valid |= 1 << index
        response = BankResponse(
            hit=hit,
            slot=select,
            result=result_fixed[select] & (RESULT_LIMIT - 1),
            key=key_fixed[slot] & (KEY_LIMIT - 1),
            valid=valid,
            bad=key_bad[select] or result_bad[select],
            correctable=correctable,
            uncorrectable=uncorrectable,
        )

        # error counters and the scrub slot
        if count:
            self._count(bank, bucket, correctable, uncorrectable)

        # read-modify-write, the other slots keep their stored bits
        if op == OP_WRITE:
            new_key, new_result = inject_codewords(
                key_codeword(key), result_codeword(result), inject)
            words[slot] = new_key
            results[slot] = new_result
        elif op == OP_CLEAR:
            if match[slot]:
                words[slot] = 0
                results[slot] = 0
        elif op == OP_SCRUB:
            for index in range(SLOTS):
                words[index] = key_fixed[index]
                results[index] = result_fixed[index]
        return response

    def _count(self, bank, bucket, correctable, uncorrectable):
        self.bank_accesses += 1
        if correctable:
            self.correctable_count = min(self.correctable_count + 1, COUNT_LIMIT)
            if self.scrub is None:
                self.scrub = (bank, bucket)
        if uncorrectable:
            self.uncorrectable_count = min(self.uncorrectable_count + 1, COUNT_LIMIT)

    # data path

    def lookup(self, key, count=True):
        """Lookup of one key as the lanes see it: (hit, result)."""
        north_response = self.access(*north_place(key), OP_LOOKUP, key, count=count)
        south_response = self.access(*south_place(key), OP_LOOKUP, key, count=count)
        stash_index = self.stash_search(key)
        if north_response.hit and not north_response.bad:
            return True, north_response.result
        if south_response.hit and not south_response.bad:
            return True, south_response.result
        if stash_index is not None:
            return True, self.stash[stash_index][1]
        return False, 0

    # stash

    def stash_search(self, key):
        for index, entry in enumerate(self.stash):
            if entry is not None and entry[0] == key:
                return index
        return None

    def stash_free(self):
        for index, entry in enumerate(self.stash):
            if entry is None:
                return index
        return None

    def stash_count(self):
        return sum(entry is not None for entry in self.stash)

    # victim choice

    def next_victim(self):
        state = self.lfsr
        feedback = (state >> 15 ^ state >> 13 ^ state >> 12 ^ state >> 10) & 1
        self.lfsr = (state << 1 & 0xFFFF) | feedback
        return self.lfsr & 3

    # commands

    def command(self, op, key=0, result=0, inject=0, location=(0, 0, 0), threshold=None):
        """Run one APB command from start to end and return its response."""
        held = (self.threshold_start, self.threshold_stop)
        if threshold is not None:
            self.threshold_start, self.threshold_stop = threshold
        key &= KEY_LIMIT - 1
        result &= RESULT_LIMIT - 1
        if op == INSERT:
            response = self._insert(key, result, inject & 0xF)
        elif op == DELETE:
            response = self._delete(key)
        elif op == SEARCH:
            response = self._search(key)
        elif op == READ_SLOT:
            response = self._read_slot(*location)
        elif op == STATUS:
            response = CommandResponse(OK)
        else:
            response = CommandResponse(ERROR)

        # every command but READ_SLOT returns its own key
        if op != READ_SLOT:
            response.key = key
        self.relocation_armed = True

        # only a table write or new thresholds can make an entry movable
        if op in (INSERT, DELETE) or (self.threshold_start, self.threshold_stop) != held:
            self.relocation_tried.clear()
            self.scan.clean = False
        return response

    def insert(self, key, result, inject=0):
        return self.command(INSERT, key, result, inject)

    def delete(self, key):
        return self.command(DELETE, key)

    def search(self, key):
        return self.command(SEARCH, key)

    def read_slot(self, bank, bucket, slot):
        return self.command(READ_SLOT, location=(bank, bucket, slot))

    def status(self, threshold=None):
        return self.command(STATUS, threshold=threshold)

    def snapshot(self):
        return Snapshot(
            fill=tuple(self.fill),
            correctable=self.correctable_count,
            uncorrectable=self.uncorrectable_count,
            stash_count=self.stash_count(),
            mover_active=self.mover_active(),
        )

    def _insert(self, key, result, inject):
        self.last_displacement = None
        north = north_place(key)
        south = south_place(key)
        stash_index = self.stash_search(key)
        north_response = self.access(*north, OP_LOOKUP, key)
        south_response = self.access(*south, OP_LOOKUP, key)

        # existing key
        for place, response in ((north, north_response), (south, south_response)):
            if response.hit:
                self.access(*place, OP_WRITE, key, response.slot, result, inject)
                return CommandResponse(UPDATED, bank=place[0], bucket=place[1], slot=response.slot)
        if stash_index is not None:
            self.stash[stash_index] = (key, result)
            return CommandResponse(UPDATED, in_stash=True, stash_index=stash_index)

        # free slot, emptier bucket, north on a tie
        north_free = north_response.free_count()
        south_free = south_response.free_count()
        if north_free + south_free > 0:
            if north_free >= south_free:
                place, response = north, north_response
            else:
                place, response = south, south_response
            slot = response.free_slot()
            self.access(*place, OP_WRITE, key, slot, result, inject)
            self.fill[place[0]] += 1
            return CommandResponse(INSERTED, bank=place[0], bucket=place[1], slot=slot)

        # both buckets full
        walk = self._displacement_walk(north if self.start_north else south)
        self.start_north = not self.start_north
        self.last_displacement = walk
        if walk.target is not None:
            self._displacement_execute(walk, key, result, inject)
            first = walk.path[0]
            return CommandResponse(INSERTED, bank=first[0], bucket=first[1], slot=first[2])
        free = self.stash_free()
        if free is not None:
            self.stash[free] = (key, result)
            return CommandResponse(STASHED, in_stash=True, stash_index=free)
        return CommandResponse(FULL)

    def _displacement_walk(self, place):
        walk = Displacement()
        visited = set()
        for _ in range(self.depth_max):
            victim = self.next_victim()
            step = (place[0], place[1], victim)
            if step in visited:
                break
            response = self.access(place[0], place[1], OP_READ_SLOT, slot=victim)
            if response.bad:
                break
            visited.add(step)
            walk.path.append(step)
            alternate = other_place(place[0], response.key)
            alternate_response = self.access(*alternate, OP_LOOKUP, response.key)
            free = alternate_response.free_slot()
            if free is not None:
                walk.target = (alternate[0], alternate[1], free, response.key, response.result)
                break
            place = alternate
        return walk

    def _displacement_execute(self, walk, key, result, inject):
        bank, bucket, free, last_key, last_result = walk.target
        self.access(bank, bucket, OP_WRITE, last_key, free, last_result)
        for index in range(len(walk.path) - 1, 0, -1):
            source = walk.path[index - 1]
            response = self.access(source[0], source[1], OP_READ_SLOT, slot=source[2])
            target = walk.path[index]
            self.access(target[0], target[1], OP_WRITE, response.key, target[2], response.result)
        first = walk.path[0]
        self.access(first[0], first[1], OP_WRITE, key, first[2], result, inject)
        self.fill[bank] += 1

    def _delete(self, key):
        north = north_place(key)
        south = south_place(key)
        stash_index = self.stash_search(key)
        north_response = self.access(*north, OP_LOOKUP, key)
        south_response = self.access(*south, OP_LOOKUP, key)
        response = CommandResponse(NOT_FOUND)
        for place, bank_response in ((north, north_response), (south, south_response)):
            if bank_response.hit:
                self.access(*place, OP_CLEAR, key, bank_response.slot)
                self.fill[place[0]] -= 1
                response = CommandResponse(FOUND, bank=place[0], bucket=place[1],
                                           slot=bank_response.slot)
                break
        else:
            if stash_index is not None:
                self.stash[stash_index] = None
                response = CommandResponse(FOUND, in_stash=True, stash_index=stash_index)
        if response.status == FOUND and self.stash_count():
            self.stash_retry = True
        return response

    def _search(self, key):
        north = north_place(key)
        south = south_place(key)
        stash_index = self.stash_search(key)
        north_response = self.access(*north, OP_LOOKUP, key)
        south_response = self.access(*south, OP_LOOKUP, key)
        for place, response in ((north, north_response), (south, south_response)):
            if response.hit:
                if response.bad:
                    return CommandResponse(ERROR, bank=place[0], bucket=place[1],
                                           slot=response.slot, result=response.result)
                return CommandResponse(FOUND, bank=place[0], bucket=place[1], slot=response.slot,
                                       result=response.result, hit=True)
        if stash_index is not None:
            return CommandResponse(FOUND, in_stash=True, stash_index=stash_index,
                                   result=self.stash[stash_index][1], hit=True)
        return CommandResponse(NOT_FOUND)

    def _read_slot(self, bank, bucket, slot):
        response = self.access(bank, bucket, OP_READ_SLOT, slot=slot)
        return CommandResponse(
            ERROR if response.bad else OK,
            bank=bank,
            bucket=bucket,
            slot=slot,
            slot_valid=bool(response.valid >> slot & 1),
            key=response.key,
            result=response.result,
        )

    # work between commands: scrub, stash return, relocation, in that priority

    def mover_active(self):
        return self.relocation_armed and self._bank_over_start() is not None

    def _bank_over_start(self):
        for bank in range(BANKS):
            if self.fill[bank] > self.threshold_start:
                return bank
        return None

    def _bank_to_scan(self):
        for step in range(1, BANKS + 1):
            bank = (self.relocation_last + step) % BANKS
            if self.fill[bank] > self.threshold_start and bank not in self.relocation_tried:
                return bank
        return None

    def background_step(self):
        """Run one mover operation between commands. Return False when there is nothing to do."""
        if self.scrub is not None:
            bank, bucket = self.scrub
            self.scrub = None
            self.access(bank, bucket, OP_SCRUB)
            return True
        if self.stash_retry:
            self._stash_return()
            return True
        if not self.relocation_armed:
            return False
        if self.scan.bank < 0:
            if self._bank_over_start() is None:
                return False
            bank = self._bank_to_scan()
            if bank is None:
                self.relocation_armed = False
                return False
            self.relocation_last = bank
            self.scan = RelocationScan(bank)
        self._relocation_step()
        return True

    def run_background(self, limit=1_000_000):
        steps = 0
        while self.background_step():
            steps += 1
            if steps >= limit:
                raise RuntimeError("mover did not go idle")
        return steps

    def _stash_return(self):
        for index in range(self.stash_depth):
            entry = self.stash[index]
            if entry is None:
                continue
            key, result = entry
            north = north_place(key)
            south = south_place(key)
            north_response = self.access(*north, OP_LOOKUP, key)
            south_response = self.access(*south, OP_LOOKUP, key)
            north_free = north_response.free_count()
            south_free = south_response.free_count()
            if north_free + south_free == 0:
                continue
            if north_free >= south_free:
                place, response = north, north_response
            else:
                place, response = south, south_response
            self.access(*place, OP_WRITE, key, response.free_slot(), result)
            self.stash[index] = None
            self.fill[place[0]] += 1
            self.relocation_tried.clear()
            self.scan.clean = False
        self.stash_retry = False

    def _relocation_step(self):
        scan = self.scan
        bank = scan.bank
        bucket = scan.bucket
        slot = scan.slot
        response = self.access(bank, bucket, OP_READ_SLOT, slot=slot)
        skip_bucket = scan.stage == 1 and slot == 0 and response.valid != 0b1111
        done = False
        if not skip_bucket and response.valid >> slot & 1 and not response.bad:
            key = response.key
            alternate = other_place(bank, key)
            if self.fill[alternate[0]] < self.threshold_start:
                alternate_response = self.access(*alternate, OP_LOOKUP, key)
                free = alternate_response.free_slot()
                if free is not None:
                    self.access(*alternate, OP_WRITE, key, free, response.result)
                    self.access(bank, bucket, OP_CLEAR, key, slot)
                    self.fill[alternate[0]] += 1
                    self.fill[bank] -= 1
                    self.relocation_tried.clear()
                    scan.clean = False
                    done = self.fill[bank] <= self.threshold_stop
        if done:
            scan.bank = -1
            return
        if skip_bucket or slot == SLOTS - 1:
            scan.slot = 0
            scan.bucket += 1
        else:
            scan.slot = slot + 1
        if scan.bucket == BUCKETS:
            scan.bucket = 0
            if scan.stage == 1:
                scan.stage = 2
            else:
                if scan.clean:
                    self.relocation_tried.add(bank)
                scan.bank = -1

    # checks

    def entries(self):
        """Every valid table entry with a readable key: {key: (bank, bucket, slot)}."""
        found = {}
        for index, words in enumerate(self.key_words):
            for slot, word in enumerate(words):
                fixed, outcome = KEY_CODE.decode(word)
                if outcome != UNCORRECTABLE and fixed & VALID_BIT:
                    found[fixed & (KEY_LIMIT - 1)] = (index // BUCKETS, index % BUCKETS, slot)
        return found

    def check_placement(self):
        """Every entry sits at one of its own two places, and the fill counts agree."""
        counts = [0] * BANKS
        for key, (bank, bucket, _) in self.entries().items():
            if (bank, bucket) not in (north_place(key), south_place(key)):
                raise AssertionError(f"key {key:014x} in bank {bank} bucket {bucket}")
            counts[bank] += 1
        if counts != self.fill:
            raise AssertionError(f"fill {self.fill} against {counts}")
