# ----------------------------------------------------------------------------
# fdb_model.py    Bit-exact sequential reference of the table
# ----------------------------------------------------------------------------

from collections import namedtuple

WAYS = 8
BUCKETS = 1024
SLOTS = 2
STASH_SIZE = 16
MAX_MOVES = 8
JOURNAL_SIZE = 256
MASK32 = (1 << 32) - 1
MASK60 = (1 << 60) - 1
MASK64 = (1 << 64) - 1

ID_VALUE = 0x46444201

# record types
INSERT, UPDATE, MOVE, PARK, UNPARK, DELETE, OVERFLOW = range(1, 8)
RECORD_NAMES = {INSERT: "insert", UPDATE: "update", MOVE: "move",
                PARK: "park", UNPARK: "unpark", DELETE: "delete",
                OVERFLOW: "overflow"}

# host command operations and outcomes
OP_INSERT, OP_UPDATE, OP_DELETE, OP_READ_SLOT, OP_READ_STASH = range(1, 6)
DONE, NO_CHANGE, NOT_FOUND, OVERFLOWED, BAD_OPERATION = 1, 2, 3, 4, 7

# decode outcomes
CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2

Entry = namedtuple("Entry", "key dest attr static")


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

def reset_seed(way):
    return (0x9E3779B97F4A7C15 * (way + 1)) & MASK64


def _rotate_down(x, i):
    return ((x >> i) | (x << (60 - i))) & MASK60


def bucket_of(key, seed):
    x = (key ^ seed) & MASK60
    y = x ^ (~_rotate_down(x, 1) & _rotate_down(x, 2) & MASK60)
    z = y ^ (~_rotate_down(y, 7) & _rotate_down(y, 19) & MASK60)
    h = 0
    for m in range(6):
        h ^= (z >> (10 * m)) & 0x3FF
    return h ^ (seed >> 54)


# ----------------------------------------------------------------------------
# SEC-DED code
# ----------------------------------------------------------------------------

DATA_POSITIONS = [p for p in range(1, 96) if p & (p - 1)]
assert len(DATA_POSITIONS) == 88


def _tables():
    # per-byte contributions, so a codeword is handled a byte at a time
    encode_table = []
    for byte in range(11):
        rows = []
        for value in range(256):
            spread = 0
            syndrome = 0
            for bit in range(8):
                if (value >> bit) & 1:
                    position = DATA_POSITIONS[8 * byte + bit]
                    spread |= 1 << position
                    syndrome ^= position
            rows.append((spread, syndrome))
        encode_table.append(rows)
    decode_table = []
    for byte in range(12):
        rows = []
        for value in range(256):
            syndrome = 0
            data = 0
            for bit in range(8):
                position = 8 * byte + bit
                if (value >> bit) & 1 and position:
                    syndrome ^= position
                    if position & (position - 1):
                        data |= 1 << DATA_POSITIONS.index(position)
            rows.append((syndrome, data))
        decode_table.append(rows)
    return encode_table, decode_table


ENCODE_TABLE, DECODE_TABLE = _tables()


def encode(data):
    code = 0
    syndrome = 0
    for byte in range(11):
        spread, part = ENCODE_TABLE[byte][(data >> (8 * byte)) & 0xFF]
        code |= spread
        syndrome ^= part
    for i in range(7):
        if (syndrome >> i) & 1:
            code |= 1 << (1 << i)
    if bin(code).count("1") & 1:
        code |= 1
    return code


def _scan(code):
    syndrome = 0
    data = 0
    for byte in range(12):
        part, bits = DECODE_TABLE[byte][(code >> (8 * byte)) & 0xFF]
        syndrome ^= part
        data |= bits
    return syndrome, data


def extract(code):
    return _scan(code)[1]


def syndrome_of(code):
    return _scan(code)[0]


def decode(code):
    """Returns (outcome, data); data is the raw data when uncorrectable."""
    if code == 0:
        return CLEAN, 0
    syndrome, data = _scan(code)
    parity = bin(code).count("1") & 1
    if syndrome == 0 and parity == 0:
        return CLEAN, data
    if parity == 1 and syndrome <= 95:
        return CORRECTED, extract(code ^ (1 << syndrome))
    return UNCORRECTABLE, data


# ----------------------------------------------------------------------------
# Entry and record packing
# ----------------------------------------------------------------------------

def pack_entry(entry):
    if entry is None:
        return 0
    return (entry.key & MASK60) | (entry.dest & 0x3FFF) << 60 \
        | (entry.attr & 3) << 74 | 1 << 76 | (entry.static & 1) << 77


def unpack_entry(data):
    if not (data >> 76) & 1:
        return None
    return Entry(data & MASK60, (data >> 60) & 0x3FFF, (data >> 74) & 3,
                 (data >> 77) & 1)


def pack_record(seq, kind, stash, way, place, slot, entry):
    """place is the bucket, or the stash index for a stash record."""
    entry = entry or Entry(0, 0, 0, 0)
    return (seq & MASK32) << 96 | kind << 93 | stash << 92 | way << 89 \
        | (place & 0x3FF) << 79 | slot << 78 | (entry.key & MASK60) << 18 \
        | entry.dest << 4 | entry.attr << 2 | entry.static << 1


Record = namedtuple("Record", "seq kind stash way place slot entry")


def unpack_record(value):
    entry = Entry((value >> 18) & MASK60, (value >> 4) & 0x3FFF,
                  (value >> 2) & 3, (value >> 1) & 1)
    stash = (value >> 92) & 1
    place = (value >> 79) & (0xF if stash else 0x3FF)
    return Record((value >> 96) & MASK32, (value >> 93) & 7, stash,
                  (value >> 89) & 7, place, (value >> 78) & 1, entry)


# ----------------------------------------------------------------------------
# Shadow replay
# ----------------------------------------------------------------------------

def replay(records, table=None, stash=None):
    """Applies records in sequence order to a shadow copy.

    Returns (table, stash, gaps): table maps (way, bucket, slot) to Entry,
    stash maps index to Entry, gaps lists the missing sequence numbers.
    """
    table = {} if table is None else table
    stash = {} if stash is None else stash
    decoded = sorted((unpack_record(r) for r in records), key=lambda r: r.seq)
    gaps = []
    for before, after in zip(decoded, decoded[1:]):
        gaps.extend(range(before.seq + 1, after.seq))

    def stash_index(key):
        for index, entry in stash.items():
            if entry.key == key:
                return index
        return None

    for record in decoded:
        where = (record.way, record.place, record.slot)
        if record.kind in (INSERT, MOVE, UNPARK) or \
                (record.kind == UPDATE and not record.stash):
            table[where] = record.entry
            if record.kind == UNPARK:
                index = stash_index(record.entry.key)
                if index is not None:
                    del stash[index]
        elif record.kind == UPDATE:
            index = stash_index(record.entry.key)
            if index is not None:
                stash[index] = record.entry
        elif record.kind == DELETE:
            if record.stash:
                index = stash_index(record.entry.key)
                if index is not None:
                    del stash[index]
            else:
                table.pop(where, None)
        elif record.kind == PARK:
            stash[record.place] = record.entry
    return table, stash, gaps


# ----------------------------------------------------------------------------
# Journal
# ----------------------------------------------------------------------------

class Journal:
    def __init__(self):
        self.slots = [0] * JOURNAL_SIZE
        self.head = 0
        self.tail = 0
        self.drops = 0
        self.flag = 0

    def full(self):
        return (self.head - self.tail) % 65536 == JOURNAL_SIZE

    def write(self, record):
        if self.full():
            self.drops = (self.drops + 1) & MASK32
            self.flag = 1
            return False
        self.slots[self.head % JOURNAL_SIZE] = record
        self.head = (self.head + 1) % 65536
        return True

    def pending(self):
        count = (self.head - self.tail) % 65536
        return [self.slots[(self.tail + i) % JOURNAL_SIZE] for i in range(count)]


# ----------------------------------------------------------------------------
# Table and engine
# ----------------------------------------------------------------------------

Read = namedtuple("Read", "hit free unc stored")
COUNTERS = ("INSERTS", "UPDATES", "MOVES", "PARKS", "UNPARKS", "DELETES",
            "OVERFLOWS", "ECC_CORRECTED", "ECC_UNCORRECTABLE",
            "LEARN_DISCARDED", "SLOT_STARVED")
COUNTER_ADDRESS = dict(zip(COUNTERS, range(0x08, 0x13)))
KIND_COUNTER = {INSERT: "INSERTS", UPDATE: "UPDATES", MOVE: "MOVES",
                PARK: "PARKS", UNPARK: "UNPARKS", DELETE: "DELETES",
                OVERFLOW: "OVERFLOWS"}


class FdbModel:
    """One job at a time, applied in order, with no timing.

    The results equal the hardware's when every event finds the engine idle,
    up to the first displacement, whose candidate the hardware chooses by
    its own pointer. Job reads use the source replica.
    """

    def __init__(self):
        self.reset()

    # ------------------------------------------------------------------
    # reset and configuration
    # ------------------------------------------------------------------

    def reset(self):
        # ram[replica][way][bucket] = [codeword of slot 0, slot 1]
        self.ram = [[[[0, 0] for _ in range(BUCKETS)] for _ in range(WAYS)]
                    for _ in range(2)]
        self.seeds = [reset_seed(w) for w in range(WAYS)]
        self.staged = list(self.seeds)
        self.stash = [None] * STASH_SIZE
        self.stash_from = [0] * STASH_SIZE
        self.journals = [Journal() for _ in range(WAYS)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.sequence = 0
        self.entry_count = 0
        self.way_counts = [0] * WAYS
        self.learn_enable = 1
        self.inject = 0
        self.pointer = 0
        self.retry_pending = False
        self.cmd = {"key": 0, "data": 0, "where": 0, "status": 0,
                    "result_lo": 0, "result_hi": 0, "result_data": 0}

    def bucket(self, way, key):
        return bucket_of(key, self.seeds[way])

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    # ------------------------------------------------------------------
    # records
    # ------------------------------------------------------------------

    def record(self, kind, way, place, slot, entry, stash=0, journal=None):
        value = pack_record(self.sequence, kind, stash, way, place, slot, entry)
        self.sequence = (self.sequence + 1) & MASK32
        self.count(KIND_COUNTER[kind])
        self.journals[way if journal is None else journal].write(value)
        return value

    # ------------------------------------------------------------------
    # reads and writes of rows
    # ------------------------------------------------------------------

    def read_bucket(self, way, bucket, replica=0):
        """Decodes one row and counts its ECC events once per read."""
        outcomes = []
        for code in self.ram[replica][way][bucket]:
            outcomes.append(decode(code))
        if any(o == CORRECTED for o, _ in outcomes):
            self.count("ECC_CORRECTED")
        if any(o == UNCORRECTABLE for o, _ in outcomes):
            self.count("ECC_UNCORRECTABLE")
        return outcomes

    def stored_row(self, way, bucket):
        """Codewords kept by a job that read this row on the source lane."""
        stored = []
        for code in self.ram[0][way][bucket]:
            outcome, data = decode(code)
            stored.append(encode(data) if outcome == CORRECTED else code)
        return stored

    def injection(self):
        flips = self.inject & 3
        if not flips:
            return None, 0
        mask = 1 << ((self.inject >> 8) & 0x7F)
        if flips == 2:
            mask ^= 1 << ((self.inject >> 16) & 0x7F)
        replica = (self.inject >> 2) & 1
        self.inject &= ~3
        return replica, mask

    def write_row(self, way, bucket, row, slot):
        replica, mask = self.injection()
        for r in range(2):
            codes = list(row)
            if r == replica:
                codes[slot] ^= mask
            self.ram[r][way][bucket] = codes

    def write_slot(self, way, bucket, slot, entry):
        # The way counts a slot that changes between empty and held, judged
        # by the valid bit of the job's stored copy (corrected where it was
        # correctable); a scrub's rewrite is not counted.
        row = self.stored_row(way, bucket)
        was = (row[slot] >> DATA_POSITIONS[76]) & 1
        self.way_counts[way] += int(entry is not None) - was
        row[slot] = encode(pack_entry(entry))
        self.write_row(way, bucket, row, slot)

    def job_read(self, key, exclude=-1):
        """Reads the key's eight buckets, scrubbing any uncorrectable row.

        Returns Read(hit, free, unc, stored): hit is (way, bucket, slot,
        entry) or None, free maps way to (bucket, free slots).
        """
        while True:
            hit = None
            free = {}
            scrub = []
            for way in range(WAYS):
                bucket = self.bucket(way, key)
                outcomes = self.read_bucket(way, bucket)
                slots = []
                for slot, (outcome, data) in enumerate(outcomes):
                    if outcome == UNCORRECTABLE:
                        scrub.append((way, bucket))
                        continue
                    entry = unpack_entry(data)
                    if entry is None:
                        slots.append(slot)
                    elif entry.key == key:
                        hit = (way, bucket, slot, entry)
                free[way] = (bucket, slots)
            if not scrub:
                return Read(hit, free, False, None)
            for way, bucket in dict.fromkeys(scrub):
                self.scrub(way, bucket)

    def scrub(self, way, bucket):
        stored = []
        cleared = []
        bad_slot = None
        for slot in range(SLOTS):
            chosen = None
            for replica in range(2):
                outcome, data = decode(self.ram[replica][way][bucket][slot])
                if outcome == UNCORRECTABLE:
                    if bad_slot is None:
                        bad_slot = slot
                    continue
                chosen = encode(data) if outcome == CORRECTED else \
                    self.ram[replica][way][bucket][slot]
                break
            if chosen is None:
                chosen = 0
                cleared.append(slot)
            stored.append(chosen)
        for replica in range(2):
            outcomes = [decode(c)[0] for c in self.ram[replica][way][bucket]]
            if CORRECTED in outcomes:
                self.count("ECC_CORRECTED")
            if UNCORRECTABLE in outcomes:
                self.count("ECC_UNCORRECTABLE")
        for slot in cleared:
            # The count follows the raw valid bit of the source copy,
            # because the entry that was there cannot be read.
            if (self.ram[0][way][bucket][slot] >> DATA_POSITIONS[76]) & 1:
                self.entry_count -= 1
        self.write_row(way, bucket, stored, bad_slot or 0)
        for slot in cleared:
            self.record(DELETE, way, bucket, slot, None)
        if cleared:
            self.retry_pending = True

    # ------------------------------------------------------------------
    # placement
    # ------------------------------------------------------------------

    def choose(self, read, exclude=-1):
        best = None
        best_free = 0
        for way in range(WAYS):
            if way == exclude:
                continue
            bucket, slots = read.free[way]
            if len(slots) > best_free:
                best_free = len(slots)
                best = (way, bucket, slots[0])
        return best

    def candidate(self, exclude=-1):
        way = self.pointer % WAYS
        slot = (self.pointer // WAYS) % SLOTS
        if way == exclude:
            way = (way + 1) % WAYS
        return way, slot

    def stash_find(self, key):
        for index, entry in enumerate(self.stash):
            if entry is not None and entry.key == key:
                return index
        return None

    # ------------------------------------------------------------------
    # learn and host insert
    # ------------------------------------------------------------------

    def apply(self, key, dest, attr, static=None, host=False, must_exist=False):
        """Learn event (host False) or host INSERT/UPDATE; returns outcome."""
        index = self.stash_find(key)
        if index is not None:
            entry = self.stash[index]
            new = Entry(key, dest, attr, entry.static if static is None else static)
            if entry.static and not host or new == entry:
                return NO_CHANGE
            self.stash[index] = new
            self.record(UPDATE, self.stash_from[index], index, 0, new, stash=1)
            return DONE

        read = self.job_read(key)
        if read.hit is not None:
            way, bucket, slot, entry = read.hit
            new = Entry(key, dest, attr, entry.static if static is None else static)
            if entry.static and not host or new == entry:
                return NO_CHANGE
            self.write_slot(way, bucket, slot, new)
            self.record(UPDATE, way, bucket, slot, new)
            return DONE

        if must_exist:
            return NOT_FOUND
        new = Entry(key, dest, attr, static or 0)
        spot = self.choose(read)
        if spot is not None:
            self.write_slot(*spot, new)
            self.record(INSERT, *spot, new)
            self.entry_count += 1
            return DONE
        if None not in self.stash:
            self.record(OVERFLOW, 0, 0, 0, new)
            return OVERFLOWED
        self.displace(key, new)
        return DONE

    def displace(self, key, new):
        way, slot = self.candidate()
        bucket = self.bucket(way, key)
        victim = unpack_entry(decode(self.ram[0][way][bucket][slot])[1])
        self.write_slot(way, bucket, slot, new)
        self.record(INSERT, way, bucket, slot, new)
        self.pointer = (self.pointer + 1) % (WAYS * SLOTS)
        self.entry_count += 1
        left = way
        moves = 0
        while True:
            read = self.job_read(victim.key)
            spot = self.choose(read, exclude=left)
            if spot is not None:
                self.write_slot(*spot, victim)
                self.record(MOVE, *spot, victim)
                return
            way, slot = self.candidate(exclude=left)
            bucket = read.free[way][0]
            displaced = unpack_entry(decode(self.ram[0][way][bucket][slot])[1])
            self.write_slot(way, bucket, slot, victim)
            self.record(MOVE, way, bucket, slot, victim)
            self.pointer = (self.pointer + 1) % (WAYS * SLOTS)
            moves += 1
            if moves == MAX_MOVES:
                index = self.stash.index(None)
                self.stash[index] = displaced
                self.stash_from[index] = way
                self.record(PARK, way, index, 0, displaced, stash=1)
                return
            victim, left = displaced, way

    def learn(self, key, dest, attr):
        if not self.learn_enable:
            self.count("LEARN_DISCARDED")
            return None
        outcome = self.apply(key, dest, attr)
        self.retry()
        return outcome

    # ------------------------------------------------------------------
    # delete and stash retry
    # ------------------------------------------------------------------

    def delete(self, key):
        index = self.stash_find(key)
        if index is not None:
            entry = self.stash[index]
            self.stash[index] = None
            self.entry_count -= 1
            self.record(DELETE, self.stash_from[index], index, 0, entry, stash=1)
            return DONE
        read = self.job_read(key)
        if read.hit is None:
            return NOT_FOUND
        way, bucket, slot, entry = read.hit
        self.write_slot(way, bucket, slot, None)
        self.entry_count -= 1
        self.record(DELETE, way, bucket, slot, entry)
        self.retry_pending = True
        return DONE

    def retry(self):
        while self.retry_pending:
            self.retry_pending = False
            for index in range(STASH_SIZE):
                entry = self.stash[index]
                if entry is None:
                    continue
                read = self.job_read(entry.key)
                spot = self.choose(read)
                if spot is None:
                    continue
                self.write_slot(*spot, entry)
                self.stash[index] = None
                self.record(UNPARK, *spot, entry)

    # ------------------------------------------------------------------
    # host commands
    # ------------------------------------------------------------------

    def command(self, op, key=0, dest=0, attr=0, static=0, way=0, bucket=0,
                slot=0, index=0):
        """Host command; returns (outcome, result) with result an Entry-like
        dict for the reads."""
        result = None
        if op == OP_INSERT:
            outcome = self.apply(key, dest, attr, static, host=True)
        elif op == OP_UPDATE:
            outcome = self.apply(key, dest, attr, static, host=True,
                                 must_exist=True)
        elif op == OP_DELETE:
            outcome = self.delete(key)
        elif op == OP_READ_SLOT:
            outcome_ecc, data = self.read_bucket(way, bucket)[slot]
            result = self.result(way, data, outcome_ecc)
            outcome = DONE
        elif op == OP_READ_STASH:
            entry = self.stash[index & 0xF]
            result = self.result(self.stash_from[index & 0xF],
                                 pack_entry(entry), CLEAN)
            outcome = DONE
        else:
            outcome = BAD_OPERATION
        self.retry()
        return outcome, result

    def result(self, way, data, outcome):
        return {"key": data & MASK60, "dest": (data >> 60) & 0x3FFF,
                "attr": (data >> 74) & 3, "static": (data >> 77) & 1,
                "valid": (data >> 76) & 1, "cor": int(outcome == CORRECTED),
                "unc": int(outcome == UNCORRECTABLE), "way": way}

    # ------------------------------------------------------------------
    # lookups
    # ------------------------------------------------------------------

    def lookup(self, key, lane="s"):
        """17-bit result {hit, attr, dest} of a lookup on one lane."""
        replica = 0 if lane == "s" else 1
        found = None
        for way in range(WAYS):
            outcomes = self.read_bucket(way, self.bucket(way, key), replica)
            for outcome, data in outcomes:
                entry = unpack_entry(data)
                if outcome != UNCORRECTABLE and entry and entry.key == key:
                    found = entry
        index = self.stash_find(key)
        if index is not None:
            found = self.stash[index]
        if found is None:
            return 0
        return 1 << 16 | found.attr << 14 | found.dest

    # ------------------------------------------------------------------
    # snapshots
    # ------------------------------------------------------------------

    def table(self):
        """(way, bucket, slot) -> Entry of every valid, readable slot."""
        out = {}
        for way in range(WAYS):
            for bucket in range(BUCKETS):
                for slot in range(SLOTS):
                    outcome, data = decode(self.ram[0][way][bucket][slot])
                    entry = unpack_entry(data)
                    if outcome != UNCORRECTABLE and entry is not None:
                        out[(way, bucket, slot)] = entry
        return out

    def stash_map(self):
        return {i: e for i, e in enumerate(self.stash) if e is not None}

    def drain(self):
        """Every unconsumed record of every way, advancing the tails."""
        records = []
        for journal in self.journals:
            records.extend(journal.pending())
            journal.tail = journal.head
        return records

    # ------------------------------------------------------------------
    # register port
    # ------------------------------------------------------------------

    def status(self):
        value = 1 | (self.engine_idle() << 1) | (int(self.entry_count == 0) << 2)
        value |= int(None not in self.stash) << 3
        for way, journal in enumerate(self.journals):
            value |= journal.flag << (8 + way)
        return value

    def engine_idle(self):
        return 1

    def read_register(self, address):
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0001:
            return self.learn_enable
        if address == 0x0002:
            return self.status()
        if address == 0x0003:
            return self.entry_count
        if address == 0x0004:
            return sum(e is not None for e in self.stash)
        if address == 0x0005:
            return self.sequence
        for name, counter_address in COUNTER_ADDRESS.items():
            if address == counter_address:
                return self.counters[name]
        if 0x0020 <= address < 0x0040:
            seeds = self.staged if address < 0x0030 else self.seeds
            way, high = divmod(address & 0xF, 2)
            return (seeds[way] >> (32 * high)) & MASK32
        if address == 0x0041:
            return self.inject
        if 0x0050 <= address <= 0x0053:
            return [self.cmd["key"] & MASK32, self.cmd["key"] >> 32,
                    self.cmd["data"], self.cmd["where"]][address - 0x50]
        if address == 0x0055:
            return self.cmd["status"]
        if address == 0x0056:
            return self.cmd["result_lo"]
        if address == 0x0057:
            return self.cmd["result_hi"]
        if address == 0x0058:
            return self.cmd["result_data"]
        if 0x0080 <= address < 0x00A0:
            journal = self.journals[(address - 0x80) >> 2]
            return [journal.head, journal.tail, journal.drops,
                    journal.flag][address & 3]
        if 0x00A0 <= address < 0x00A0 + WAYS:
            return self.way_counts[address - 0x00A0]
        if 0x8000 <= address < 0x8000 + WAYS * 1024:
            offset = address - 0x8000
            way, rest = divmod(offset, 1024)
            slot, word = divmod(rest, 4)
            return (self.journals[way].slots[slot] >> (32 * word)) & MASK32
        return 0

    def write_register(self, address, value):
        """Returns rp_err."""
        value &= MASK32
        if address == 0x0001:
            self.learn_enable = value & 1
        elif 0x0020 <= address < 0x0030:
            way, high = divmod(address & 0xF, 2)
            shift = 32 * high
            self.staged[way] = (self.staged[way] & ~(MASK32 << shift)) | value << shift
        elif address == 0x0040:
            if self.learn_enable or not self.engine_idle() or self.entry_count:
                return 1
            self.seeds = list(self.staged)
        elif address == 0x0041:
            self.inject = value & 0x7F7F07
        elif address == 0x0050:
            self.cmd["key"] = (self.cmd["key"] & ~MASK32) | value
        elif address == 0x0051:
            self.cmd["key"] = (self.cmd["key"] & MASK32) | (value & 0xFFFFFFF) << 32
        elif address == 0x0052:
            self.cmd["data"] = value & 0x1FFFF
        elif address == 0x0053:
            self.cmd["where"] = value & 0x3FFF
        elif address == 0x0054:
            self.go(value & 7)
        elif 0x0080 <= address < 0x00A0:
            journal = self.journals[(address - 0x80) >> 2]
            if address & 3 == 1:
                journal.tail = value & 0xFFFF
            elif address & 3 == 3 and value & 1:
                journal.flag = 0
        return 0

    def go(self, op):
        data = self.cmd["data"]
        where = self.cmd["where"]
        outcome, result = self.command(
            op, self.cmd["key"], data & 0x3FFF, (data >> 14) & 3,
            (data >> 16) & 1, (where >> 11) & 7, where & 0x3FF,
            (where >> 10) & 1, where & 0xF)
        self.cmd["status"] = outcome
        if result is not None:
            self.cmd["result_lo"] = result["key"] & MASK32
            self.cmd["result_hi"] = result["key"] >> 32
            self.cmd["result_data"] = result["dest"] | result["attr"] << 14 \
                | result["static"] << 16 | result["valid"] << 17 \
                | result["cor"] << 18 | result["unc"] << 19 | result["way"] << 20
