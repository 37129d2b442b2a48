# ----------------------------------------------------------------------------
# test_model.py    Checks of the reference model and throughput hash
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import fdb_model as F  # noqa: E402
import gen_hash_vectors  # noqa: E402
import throughput  # noqa: E402


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

def bucket_by_bits(key, seed):
    """The hash written out bit by bit, as the datasheet states it."""
    x = [((key ^ seed) >> i) & 1 for i in range(60)]
    y = [x[i] ^ ((1 - x[(i + 1) % 60]) & x[(i + 2) % 60]) for i in range(60)]
    z = [y[i] ^ ((1 - y[(i + 7) % 60]) & y[(i + 19) % 60]) for i in range(60)]
    h = 0
    for j in range(10):
        bit = 0
        for m in range(6):
            bit ^= z[j + 10 * m]
        h |= bit << j
    return h ^ (seed >> 54)


def test_reset_seeds():
    assert F.reset_seed(0) == 0x9E3779B97F4A7C15
    assert F.reset_seed(1) == 0x3C6EF372FE94F82A
    assert F.reset_seed(7) == (0x9E3779B97F4A7C15 * 8) % (1 << 64)


def test_hash_against_bitwise():
    rng = random.Random(1)
    for _ in range(300):
        seed, key = rng.getrandbits(64), rng.getrandbits(60)
        assert F.bucket_of(key, seed) == bucket_by_bits(key, seed)


def test_hash_vectors_file_is_current():
    path = gen_hash_vectors.OUTPUT
    with open(path) as handle:
        committed = handle.read()
    assert committed == gen_hash_vectors.text()
    for line in committed.splitlines():
        if line.startswith("#"):
            continue
        seed, key, bucket = (int(field, 16) for field in line.split())
        assert bucket_by_bits(key, seed) == bucket


def test_throughput_hash_matches():
    rng = np.random.default_rng(2)
    keys = rng.integers(0, 1 << 60, size=200, dtype=np.uint64)
    table = throughput.buckets(keys, 2)
    for way in range(F.WAYS):
        seed = F.reset_seed(way)
        for i, key in enumerate(keys):
            assert table[i, way] == F.bucket_of(int(key), seed)


# ----------------------------------------------------------------------------
# SEC-DED code
# ----------------------------------------------------------------------------

def test_ecc_layout():
    assert F.encode(1) == 0b1111
    assert F.DATA_POSITIONS[:5] == [3, 5, 6, 7, 9]
    assert F.DATA_POSITIONS[87] == 95
    assert F.encode(0) == 0
    assert F.decode(0) == (F.CLEAN, 0)


def test_ecc_single_errors_corrected():
    rng = random.Random(3)
    for _ in range(20):
        data = rng.getrandbits(88)
        code = F.encode(data)
        assert F.decode(code) == (F.CLEAN, data)
        for bit in range(96):
            assert F.decode(code ^ (1 << bit)) == (F.CORRECTED, data)


def test_ecc_double_errors_detected():
    rng = random.Random(4)
    for _ in range(400):
        data = rng.getrandbits(88)
        first, second = rng.sample(range(96), 2)
        code = F.encode(data) ^ (1 << first) ^ (1 << second)
        assert F.decode(code)[0] == F.UNCORRECTABLE


def test_ecc_syndrome_beyond_95():
    # three flips with odd parity and syndrome 97
    code = F.encode(0x123456) ^ (1 << 64) ^ (1 << 32) ^ (1 << 1)
    assert F.syndrome_of(code) ^ F.syndrome_of(F.encode(0x123456)) == 97
    assert F.decode(code)[0] == F.UNCORRECTABLE


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

def test_entry_and_record_packing():
    entry = F.Entry(0xABCDEF012345678, 0x2ABC, 2, 1)
    data = F.pack_entry(entry)
    assert data >> 78 == 0 and (data >> 76) & 1
    assert F.unpack_entry(data) == entry
    record = F.pack_record(0x89ABCDEF, F.MOVE, 0, 5, 0x3A5, 1, entry)
    assert record >> 96 == 0x89ABCDEF
    assert F.unpack_record(record) == F.Record(0x89ABCDEF, F.MOVE, 0, 5,
                                               0x3A5, 1, entry)
    assert record & 1 == 0
    stash = F.unpack_record(F.pack_record(7, F.PARK, 1, 3, 0xF, 0, entry))
    assert stash.place == 0xF and stash.stash == 1


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def keys_in_one_bucket(count, seed):
    rng = np.random.default_rng(5)
    keys = rng.integers(0, 1 << 60, size=200000, dtype=np.uint64)
    buckets = throughput.bucket10(keys, seed)
    target = np.bincount(buckets).argmax()
    chosen = [int(k) for k in keys[buckets == target][:count]]
    assert len(chosen) == count
    return chosen


def shadow_matches(model, records):
    table, stash, gaps = F.replay(records)
    assert gaps == []
    assert table == model.table()
    assert stash == model.stash_map()
    assert model.read_register(0x0003) == len(table) + len(stash)


def test_learn_and_command_outcomes():
    model = F.FdbModel()
    key = 0x0123456789ABCDE
    assert model.learn(key, 5, 1) == F.DONE
    assert model.learn(key, 5, 1) == F.NO_CHANGE
    assert model.learn(key, 6, 1) == F.DONE
    assert model.lookup(key) == 1 << 16 | 1 << 14 | 6
    assert model.command(F.OP_INSERT, key, 7, 0, static=1)[0] == F.DONE
    assert model.learn(key, 9, 0) == F.NO_CHANGE
    assert model.command(F.OP_UPDATE, key + 1, 1, 0)[0] == F.NOT_FOUND
    assert model.command(F.OP_DELETE, key)[0] == F.DONE
    assert model.command(F.OP_DELETE, key)[0] == F.NOT_FOUND
    assert model.command(6)[0] == F.BAD_OPERATION
    kinds = [F.unpack_record(r).kind for r in model.drain()]
    assert kinds == [F.INSERT, F.UPDATE, F.UPDATE, F.DELETE]
    assert model.read_register(0x0005) == 4


def test_fill_and_replay():
    model = F.FdbModel()
    rng = random.Random(6)
    records = []
    for i in range(15300):
        model.learn(rng.getrandbits(60), i & 0x3FFF, i & 3)
        if i % 100 == 0:
            records += model.drain()
    records += model.drain()
    assert model.counters["MOVES"] > 0
    assert all(j.drops == 0 for j in model.journals)
    shadow_matches(model, records)


def colliding_model():
    """A model with one seed in every way, so keys of one bucket collide."""
    model = F.FdbModel()
    model.write_register(0x0001, 0)
    for way in range(F.WAYS):
        model.write_register(0x0020 + 2 * way, F.reset_seed(0) & F.MASK32)
        model.write_register(0x0021 + 2 * way, F.reset_seed(0) >> 32)
    assert model.write_register(0x0040, 1) == 0
    model.write_register(0x0001, 1)
    return model


def test_park_overflow_unpark():
    model = colliding_model()
    keys = keys_in_one_bucket(16 + 16 + 1, F.reset_seed(0))

    for key in keys[:32]:
        assert model.learn(key, 1, 0) == F.DONE
    assert model.counters["PARKS"] == 16
    assert model.counters["MOVES"] == 16 * F.MAX_MOVES
    assert model.read_register(0x0002) & 8
    assert model.learn(keys[32], 1, 0) == F.OVERFLOWED

    parked = model.stash[3].key
    assert model.learn(parked, 2, 0) == F.DONE
    resident = next(iter(model.table().values())).key
    assert model.command(F.OP_DELETE, resident)[0] == F.DONE
    assert model.counters["UNPARKS"] == 1
    shadow_matches(model, model.drain())


def test_row_write_keeps_other_slot():
    model = colliding_model()
    keys = keys_in_one_bucket(9, F.reset_seed(0))
    bucket = model.bucket(0, keys[0])
    ram = model.ram

    # a corrected neighbour is written back clean in both replicas
    model.learn(keys[0], 1, 0)
    ram[0][0][bucket][0] ^= 1 << 50
    for key in keys[1:]:
        model.learn(key, 2, 0)
    assert model.table()[(0, bucket, 1)].key == keys[8]
    for replica in range(2):
        assert F.decode(ram[replica][0][bucket][0]) == \
            (F.CLEAN, F.pack_entry(F.Entry(keys[0], 1, 0, 0)))

    # a scrub takes each slot from the source copy when it is readable
    good = ram[0][0][bucket][0]
    ram[1][0][bucket][0] ^= (1 << 3) | (1 << 5) | (1 << 9)
    assert F.decode(ram[1][0][bucket][0])[0] == F.CORRECTED
    ram[0][0][bucket][1] ^= (1 << 20) | (1 << 21)
    assert model.learn(keys[8], 3, 0) == F.DONE
    for replica in range(2):
        assert ram[replica][0][bucket][0] == good
    assert model.table()[(0, bucket, 1)] == F.Entry(keys[8], 3, 0, 0)


def test_journal_full():
    model = F.FdbModel()
    rng = random.Random(7)
    for i in range(600):
        model.learn(rng.getrandbits(60), i, 0)
    journal = model.journals[0]
    assert model.read_register(0x0080) - model.read_register(0x0081) == 256
    assert model.read_register(0x0082) > 0
    assert model.read_register(0x0083) == 1
    assert model.read_register(0x0002) & 0xFF00 == 0x0100
    assert model.read_register(0x0005) == 600
    assert model.read_register(0x8000 + 3) == 0
    assert model.read_register(0x0008) == 600
    records = model.drain()
    assert len(records) == 600 - journal.drops
    seen = {F.unpack_record(r).seq for r in records}
    assert len(seen) + journal.drops == 600
    assert F.replay(records)[2]
    model.write_register(0x0083, 1)
    assert model.read_register(0x0002) & 0xFF00 == 0


def test_seed_commit_refused():
    model = F.FdbModel()
    assert model.write_register(0x0040, 1) == 1
    model.write_register(0x0001, 0)
    model.learn(5, 1, 1)
    assert model.read_register(0x0011) == 1
    assert model.write_register(0x0040, 1) == 0


def test_injected_errors():
    model = F.FdbModel()
    key = 0x00000000BADCAFE
    model.learn(key, 3, 0)
    (way, bucket, slot), _ = next(iter(model.table().items()))

    # single flip on the source copy is corrected on lookup
    model.write_register(0x0041, 1 | 40 << 8)
    model.learn(key, 4, 0)
    assert model.lookup(key) == 1 << 16 | 4
    assert model.counters["ECC_CORRECTED"] == 1

    # two flips on the source copy: the learn scrubs from the other replica
    model.write_register(0x0041, 2 | 10 << 8 | 77 << 16)
    model.learn(key, 5, 0)
    assert model.lookup(key) == 0
    assert model.lookup(key, "d") == 1 << 16 | 5
    assert model.learn(key, 6, 0) == F.DONE
    assert len([e for e in model.table().values() if e.key == key]) == 1
    assert model.lookup(key) == 1 << 16 | 6

    # both copies lost: the slot is cleared with an empty delete record
    for replica in range(2):
        model.ram[replica][way][bucket][slot] ^= 0b110000
    model.drain()
    assert model.learn(key, 7, 0) == F.DONE
    kinds = [F.unpack_record(r) for r in model.drain()]
    assert [r.kind for r in kinds] == [F.DELETE, F.INSERT]
    assert kinds[0].entry == F.Entry(0, 0, 0, 0)
    assert model.read_register(0x0003) == 1


# ----------------------------------------------------------------------------
# Way counts
# ----------------------------------------------------------------------------

WAY_COUNT = 0x00A0


def way_counts(model):
    return [model.read_register(WAY_COUNT + way) for way in range(F.WAYS)]


def table_counts(model):
    counts = [0] * F.WAYS
    for way, _, _ in model.table():
        counts[way] += 1
    return counts


def assert_way_census(model):
    counts = way_counts(model)
    assert counts == table_counts(model)
    assert sum(counts) + model.read_register(0x0004) == \
        model.read_register(0x0003)


def test_way_counts_fill():
    # Ways 1 to 7 share one seed; a key whose bits repeat after 30 then lands
    # in bucket seed[63:54] of each of them, and way 0 spreads such keys
    model = F.FdbModel()
    common = F.reset_seed(1)
    model.write_register(0x0001, 0)
    for way in range(1, F.WAYS):
        model.write_register(0x0020 + 2 * way, common & F.MASK32)
        model.write_register(0x0021 + 2 * way, common >> 32)
    assert model.write_register(0x0040, 1) == 0
    model.write_register(0x0001, 1)
    rng = random.Random(8)
    first, second, blockers = {}, {}, []
    while len(second) < F.BUCKETS or len(blockers) < F.WAYS - 1:
        half = rng.getrandbits(30)
        key = (half << 30 | half) ^ (common & F.MASK60)
        assert all(model.bucket(w, key) == common >> 54 for w in range(1, F.WAYS))
        bucket = model.bucket(0, key)
        if key in first.values() or key in second.values() or key in blockers:
            continue
        if bucket not in first:
            first[bucket] = key
        elif bucket not in second:
            second[bucket] = key
        elif len(blockers) < F.WAYS - 1:
            blockers.append(key)

    for key in first.values():
        model.learn(key, 1, 0)
    assert way_counts(model) == [1024] + [0] * 7
    for key in blockers:
        model.learn(key, 2, 0)
    for key in second.values():
        model.learn(key, 3, 0)
    assert way_counts(model) == [2048] + [1] * 7
    assert model.read_register(0x0003) == 2055
    assert_way_census(model)

    assert model.command(F.OP_DELETE, second[17])[0] == F.DONE
    assert way_counts(model)[0] == 2047
    assert model.write_register(WAY_COUNT, 0) == 0
    assert model.read_register(WAY_COUNT) == 2047
    assert all(model.read_register(a) == 0 for a in range(0x00A8, 0x00C0))


def test_way_counts_workload():
    # learns, updates, chains, parks, unparks and deletes
    model = colliding_model()
    keys = keys_in_one_bucket(40, F.reset_seed(0))
    rng = random.Random(9)
    for key in keys[:30]:
        model.learn(key, rng.getrandbits(14), 0)
    assert model.counters["MOVES"] > 0 and model.counters["PARKS"] > 0
    assert_way_census(model)
    for key in keys[:20:3]:
        model.learn(key, rng.getrandbits(14), 1)
    resident = [e.key for e in model.table().values()]
    for key in resident[:3]:
        assert model.command(F.OP_DELETE, key)[0] == F.DONE
    assert model.counters["UNPARKS"] > 0
    for i in range(600):
        model.learn(rng.getrandbits(60), i & 0x3FFF, i & 3)
    for key in list(model.table().values())[::5]:
        model.command(F.OP_DELETE, key.key)
    assert model.counters["DELETES"] > 100
    assert_way_census(model)
    model.reset()
    assert way_counts(model) == [0] * F.WAYS


def test_way_counts_valid_bit_flip():
    # the valid bit of the corrected copy decides, as the writing job holds it
    model = F.FdbModel()
    key = 0x00000000C0FFEE5
    flip = 1 | F.DATA_POSITIONS[76] << 8
    model.write_register(0x0041, flip)
    assert model.command(F.OP_INSERT, key, 9, 1)[0] == F.DONE
    assert way_counts(model)[0] == 1
    model.write_register(0x0041, flip)
    assert model.command(F.OP_DELETE, key)[0] == F.DONE
    assert way_counts(model)[0] == 0 and model.read_register(0x0003) == 0
    assert model.command(F.OP_INSERT, key, 9, 2)[0] == F.DONE
    assert way_counts(model)[0] == 1 and model.read_register(0x0003) == 1
    assert model.command(F.OP_DELETE, key)[0] == F.DONE
    assert way_counts(model) == [0] * F.WAYS


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except Exception as error:  # report every failure, then exit 1
                failed += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failed else 0)
