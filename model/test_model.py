#!/usr/bin/env python3
# Self-test of the reference model

import copy
import random
import sys
import traceback

import aes128
import formats
import gen_vectors
import gf64
import host
import visalia_model as vm

AES_KEY = 0x2B7E151628AED2A6ABF7158809CF4F3C
HASH_KEY = 0x9E3779B97F4A7C15
# the MAC base sits 8 bytes into a beat so that MAC lanes other than 0 are used
BASES = {"ctx_base": 0x1_0000_0000, "mac_base": 0x2_0000_0008, "tree_base": 0x3_0000_0000}

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def started_model(memory=None):
    model = vm.VisaliaModel(memory)
    assert model.load(aes_key=AES_KEY, hash_key=HASH_KEY, **BASES) == vm.OKAY
    assert model.write_ctrl(vm.CTRL_ENABLE) == vm.OKAY
    return model


def context_in_set(set_index, number):
    return number * vm.SETS + set_index


def flush_and_disable(model):
    assert model.write_ctrl(vm.CTRL_ENABLE | vm.CTRL_FLUSH) == vm.OKAY
    assert model.flush_done
    assert model.write_ctrl(0) == vm.OKAY
    assert not model.enabled


def lookup_fresh(model, context):
    """Re-enable with the same keys and root, so that the lookup reads host memory."""
    assert model.write_ctrl(vm.CTRL_ENABLE) == vm.OKAY
    return model.request(vm.LOOKUP, context)


# AES-128

@test
def aes_fips197_c1():
    key, plaintext, ciphertext = gen_vectors.FIPS197_C1
    trace = aes128.encrypt_rounds(key, plaintext)
    assert trace[-1] == ciphertext, f"{trace[-1]:032x}"
    # FIPS 197, Appendix C.1, round[1].start, round[2].start and round[10].k_sch
    assert trace[0] == 0x00102030405060708090A0B0C0D0E0F0
    assert trace[1] == 0x89D810E8855ACE682D1843D8CB128FE4
    assert aes128.expand_key(key)[10] == 0x13111D7FE3944A17F307A78B4D2B30C5


@test
def aes_fips197_appendix_b():
    assert aes128.encrypt(AES_KEY, 0x3243F6A8885A308D313198A2E0370734) == 0x3925841D02DC09FBDC118597196A0B32


@test
def aes_sbox_values():
    # FIPS 197, section 5.1.1 and Figure 7
    assert aes128.SBOX[0x00] == 0x63 and aes128.SBOX[0x01] == 0x7C and aes128.SBOX[0x53] == 0xED
    assert sorted(aes128.SBOX) == list(range(256))


# GF(2^64)

@test
def gf64_hand_checked():
    # x^63 * x = x^64 = x^4 + x^3 + x + 1
    assert gf64.multiply(1 << 63, 2) == 0x1B
    # (x + 1)^2 = x^2 + 1
    assert gf64.multiply(3, 3) == 5
    # x^126 = x^63 + x^62 + x^6 + x^4 + x^3 + x
    assert gf64.multiply(1 << 63, 1 << 63) == 0xC00000000000005A
    assert gf64.multiply(0x1234, 1) == 0x1234 and gf64.multiply(0x1234, 0) == 0


@test
def gf64_field_laws():
    generator = random.Random(1)
    for _ in range(50):
        a, b, c = (generator.getrandbits(64) for _ in range(3))
        assert gf64.multiply(a, b) == gf64.multiply(b, a)
        assert gf64.multiply(a, b ^ c) == gf64.multiply(a, b) ^ gf64.multiply(a, c)
        assert gf64.multiply(gf64.multiply(a, b), c) == gf64.multiply(a, gf64.multiply(b, c))


@test
def horner_form():
    h, w1, w2 = 0x87, 0xFFFF0000FFFF0000, 0x0123456789ABCDEF
    assert gf64.horner(h, [w1]) == gf64.multiply(w1, h)
    assert gf64.horner(h, [w1, w2]) == gf64.multiply(gf64.multiply(w1, h) ^ w2, h)
    # with H = 1 the hash is the XOR of the words
    assert gf64.horner(1, [w1, w2, 5]) == w1 ^ w2 ^ 5


# formats and layout

@test
def nonce_fields():
    # type 1 at bits 127:126, address 0x40 puts 1 at bit 68, counter 1 at bit 12
    assert formats.nonce(1, 0x40, 1, 0) == 0x40000000000000100000000000001000
    assert formats.nonce(0, 0, 0, 3) == 0xC00
    assert formats.nonce(2, ((1 << 58) - 1) << 6, formats.MASK56, 3) == ((1 << 128) - 1) ^ (1 << 126) ^ 0x3FF


@test
def level_offsets():
    offset = 0
    for level in range(1, host.LEVELS + 1):
        assert host.LEVEL_OFFSET[level] == offset, f"level {level}"
        offset += 64 * host.nodes_at_level(level)
    assert host.nodes_at_level(1) == 131072 and host.nodes_at_level(6) == 4


@test
def counter_owners():
    assert host.context_counter_owner(0x12345) == ((1, 0x2468), 5)
    assert host.node_counter_owner(2, 100) == ((3, 12), 4)
    assert host.node_counter_owner(5, 31) == ((6, 3), 7)
    assert host.node_counter_owner(6, 3) == (None, 3)


@test
def node_packing():
    counters = [formats.MASK56, 1, 2, 3, 4, 5, 6, 7]
    bits = formats.pack_node(counters, 0xABCD)
    assert bits & formats.MASK56 == formats.MASK56 and (bits >> 56) & 0xFF == 1
    assert formats.unpack_node(bits) == (counters, 0xABCD)


@test
def encrypt_round_trip():
    generator = random.Random(2)
    plaintext = generator.getrandbits(512)
    ciphertext = formats.encrypt_context(AES_KEY, 0x1000, 7, plaintext)
    assert ciphertext != plaintext
    assert formats.encrypt_context(AES_KEY, 0x1000, 7, ciphertext) == plaintext
    assert formats.encrypt_context(AES_KEY, 0x1040, 7, ciphertext) != plaintext
    assert formats.encrypt_context(AES_KEY, 0x1000, 8, ciphertext) != plaintext
    mac = formats.context_mac(AES_KEY, HASH_KEY, 0x1000, 7, ciphertext)
    assert mac != formats.context_mac(AES_KEY, HASH_KEY, 0x1000, 7, ciphertext ^ (1 << 300))


@test
def vector_files_current():
    for path, text in ((gen_vectors.AES_FILE, gen_vectors.aes_text()), (gen_vectors.HASH_FILE, gen_vectors.hash_text())):
        with open(path) as handle:
            assert handle.read() == text, f"{path} differs from model/gen_vectors.py output"
    words = [line for line in gen_vectors.aes_text().splitlines() if not line.startswith("//")]
    assert len(words) == 48 and int(words[2], 16) == gen_vectors.FIPS197_C1[2]
    words = [line for line in gen_vectors.hash_text().splitlines() if not line.startswith("//")]
    assert len(words) == 176 and sorted(int(words[11 * g + 1], 16) for g in range(16)) == sorted(list(range(1, 9)) * 2)


# cache

@test
def plru_victims():
    model = started_model()
    ids = [context_in_set(5, n) for n in range(6)]
    for n in range(4):
        assert model.request(vm.LOOKUP, ids[n]) == (vm.STATUS_SERVED, 0)
        assert model.contexts.find(ids[n]) == n, "lowest invalid way first"
    # installs 0 to 3 leave every bit 0, so a hit on way 0 points to way 2
    assert model.request(vm.LOOKUP, ids[0]) == (vm.STATUS_HIT, 0)
    model.request(vm.LOOKUP, ids[4])
    assert model.contexts.find(ids[4]) == 2 and model.contexts.find(ids[2]) is None
    # the install of way 2 points to pair 0, where bit 1 still points away from way 0
    model.request(vm.LOOKUP, ids[5])
    assert model.contexts.find(ids[5]) == 1 and model.contexts.find(ids[1]) is None


@test
def never_written_reads_zero():
    model = started_model()
    mark = len(model.memory.log)
    assert model.request(vm.LOOKUP, 0x54321) == (vm.STATUS_SERVED, 0)
    assert model.memory.log[mark:] == [], "no host read for a zero counter"
    way = model.contexts.find(0x54321)
    assert way is not None and not model.contexts.lines[0x54321 % vm.SETS][way].dirty
    assert model.request(vm.LOOKUP, 0x54321) == (vm.STATUS_HIT, 0)


@test
def update_then_lookup():
    model = started_model()
    data = random.Random(3).getrandbits(512)
    assert model.request(vm.UPDATE, 77, data) == (vm.STATUS_SERVED, 0)
    assert model.request(vm.LOOKUP, 77) == (vm.STATUS_HIT, data)
    assert model.request(vm.UPDATE, 77, data ^ 1) == (vm.STATUS_HIT, 0)
    assert model.request(vm.LOOKUP, 77) == (vm.STATUS_HIT, data ^ 1)


@test
def evict_then_refetch():
    model = started_model()
    generator = random.Random(4)
    ids = [context_in_set(9, n) for n in range(5)]
    data = {i: generator.getrandbits(512) for i in ids}
    for i in ids[:4]:
        model.request(vm.UPDATE, i, data[i])
    mark = len(model.memory.log)
    model.request(vm.UPDATE, ids[4], data[ids[4]])
    writes = [entry for entry in model.memory.log[mark:] if entry[0] == "write"]
    context_write = ("write", host.context_address(model.bases, ids[0]), 2, [0xFFFFFFFF] * 2)
    mac_beat, lane, strobe = host.mac_transaction(model.bases, ids[0])
    assert lane == (BASES["mac_base"] + 8 * ids[0]) % 32 and strobe == 0xFF << lane
    assert context_write in writes and ("write", mac_beat, 1, [strobe]) in writes
    assert model.contexts.find(ids[0]) is None
    assert model.request(vm.LOOKUP, ids[0]) == (vm.STATUS_SERVED, data[ids[0]])
    assert model.error_count == 0


@test
def moved_ciphertext_fails():
    model = started_model()
    generator = random.Random(5)
    source, target = 8 * 100 + 1, 8 * 100 + 2
    model.request(vm.UPDATE, source, generator.getrandbits(512))
    model.request(vm.UPDATE, target, generator.getrandbits(512))
    flush_and_disable(model)
    leaf = host.node_address(model.bases, 1, 100)
    counters, _ = formats.unpack_node(model.memory.peek(leaf, 64))
    assert counters[1] == counters[2] == 1, "same counter, so only the address differs"
    memory = model.memory
    memory.poke(host.context_address(model.bases, target), 64, memory.peek(host.context_address(model.bases, source), 64))
    memory.poke(host.mac_address(model.bases, target), 8, memory.peek(host.mac_address(model.bases, source), 8))
    assert lookup_fresh(model, target) == (vm.STATUS_INTEGRITY, 0)
    assert (model.error_kind, model.error_address) == (vm.ERROR_CONTEXT_MAC, host.context_address(model.bases, target))
    assert model.contexts.find(target) is None, "nothing installed"


@test
def replayed_version_fails():
    model = started_model()
    context = 4242
    model.request(vm.UPDATE, context, 0x1111)
    flush_and_disable(model)
    address = host.context_address(model.bases, context)
    old_image = copy.deepcopy(model.memory.beats)
    old_context = model.memory.peek(address, 64)
    old_mac = model.memory.peek(host.mac_address(model.bases, context), 8)
    model.write_ctrl(vm.CTRL_ENABLE)
    model.request(vm.UPDATE, context, 0x2222)
    flush_and_disable(model)

    # the old context and MAC under the new leaf
    model.memory.poke(address, 64, old_context)
    model.memory.poke(host.mac_address(model.bases, context), 8, old_mac)
    assert lookup_fresh(model, context) == (vm.STATUS_INTEGRITY, 0)
    assert model.error_kind == vm.ERROR_CONTEXT_MAC
    flush_and_disable(model)

    # the whole old image, tree included, under the current root
    model.memory.beats = old_image
    assert lookup_fresh(model, context) == (vm.STATUS_INTEGRITY, 0)
    assert model.error_kind == vm.ERROR_NODE_MAC
    assert model.error_address == host.node_address(model.bases, 6, 0)


@test
def flush_image_verifies():
    model = started_model()
    generator = random.Random(6)
    # few sets and leaves spread over the tree, so that both caches evict
    ids = [generator.randrange(1 << 20) & ~0x7C for _ in range(300)]
    expected = {}
    for step in range(1500):
        context = generator.choice(ids)
        if generator.random() < 0.5:
            data = generator.getrandbits(512)
            status, _ = model.request(vm.UPDATE, context, data)
            expected[context] = data
        else:
            status, data = model.request(vm.LOOKUP, context)
            assert data == expected.get(context, 0), f"step {step}"
        assert status in (vm.STATUS_HIT, vm.STATUS_SERVED)
        model.counters.check_invariant()
    assert len(model.counters.nodes()) == vm.NODE_SLOTS, "counter cache was filled"
    assert model.write_ctrl(vm.CTRL_ENABLE | vm.CTRL_FLUSH) == vm.OKAY and model.flush_done
    assert model.contexts.dirty_slots() == [] and model.dirty_nodes() == []
    assert model.verify() == expected
    assert model.error_count == 0


@test
def write_error_keeps_victim():
    model = started_model()
    ids = [context_in_set(3, n) for n in range(6)]
    for i in ids[:4]:
        model.request(vm.UPDATE, i, i + 1)
    model.memory.fail_write(host.context_address(model.bases, ids[0]))
    assert model.request(vm.LOOKUP, ids[4]) == (vm.STATUS_BUS, 0)
    assert (model.error_kind, model.error_address) == (vm.ERROR_WRITE, host.context_address(model.bases, ids[0]))
    line = model.contexts.lines[3][model.contexts.find(ids[0])]
    assert line.valid and line.dirty and model.contexts.find(ids[4]) is None
    assert model.counters.get(1, ids[0] >> 3).counters[ids[0] & 7] == 1, "counter moved, never back"

    # the retry writes with a fresh counter
    assert model.request(vm.LOOKUP, ids[4]) == (vm.STATUS_SERVED, 0)
    assert model.counters.get(1, ids[0] >> 3).counters[ids[0] & 7] == 2
    model.flush()
    assert model.verify()[ids[0]] == ids[0] + 1


@test
def read_error_installs_nothing():
    model = started_model()
    model.request(vm.UPDATE, 500, 0xABC)
    flush_and_disable(model)
    model.memory.fail_read(host.context_address(model.bases, 500))
    assert lookup_fresh(model, 500) == (vm.STATUS_BUS, 0)
    assert (model.error_kind, model.error_count) == (vm.ERROR_READ, 1)
    assert model.contexts.find(500) is None
    assert model.request(vm.LOOKUP, 500) == (vm.STATUS_SERVED, 0xABC)


@test
def failed_fill_keeps_dirty_victim():
    model = started_model()
    ids = [context_in_set(7, n) for n in range(5)]
    model.request(vm.UPDATE, ids[4], 0x55)
    flush_and_disable(model)
    model.write_ctrl(vm.CTRL_ENABLE)
    for i in ids[:4]:
        model.request(vm.UPDATE, i, i)
    # the fill of ids[4] reads host memory, and that read fails after the victim's write-back
    model.memory.fail_read(host.context_address(model.bases, ids[4]))
    assert model.request(vm.LOOKUP, ids[4]) == (vm.STATUS_BUS, 0)
    line = model.contexts.lines[7][0]
    assert line.valid and line.dirty and line.tag == ids[0] // vm.SETS, "nothing installed, victim unchanged"
    assert model.request(vm.LOOKUP, ids[0]) == (vm.STATUS_HIT, ids[0])
    model.flush()
    assert model.counters.get(1, ids[0] >> 3).counters[ids[0] & 7] == 2, "written again with a fresh counter"
    assert model.verify()[ids[0]] == ids[0]


@test
def failed_flush_holds():
    model = started_model()
    for context in (10, 20, 30):
        model.request(vm.UPDATE, context, context)
    model.memory.fail_write(host.context_address(model.bases, 20))
    assert model.write_ctrl(vm.CTRL_ENABLE | vm.CTRL_FLUSH) == vm.OKAY
    assert model.flush_failed and not model.flush_done and model.hold
    assert len(model.contexts.dirty_slots()) == 2, "the failed line and the one after it stay dirty"
    assert model.write_ctrl(0) == vm.SLVERR, "disable needs FLUSH_DONE or DISCARD"
    assert model.write_ctrl(vm.CTRL_ENABLE | vm.CTRL_FLUSH) == vm.OKAY and model.flush_done
    assert model.verify() == {10: 10, 20: 20, 30: 30}
    assert model.write_ctrl(vm.CTRL_ENABLE | vm.CTRL_RESUME) == vm.OKAY and not model.hold


@test
def control_rules():
    model = vm.VisaliaModel()
    assert model.write_ctrl(vm.CTRL_ENABLE) == vm.SLVERR, "zero hash key"
    model.load(hash_key=1)
    assert model.write_ctrl(vm.CTRL_ENABLE) == vm.OKAY
    assert model.load(aes_key=5) == vm.SLVERR and model.aes_key == 0
    assert model.write_ctrl(vm.CTRL_ENABLE | vm.CTRL_FLUSH | vm.CTRL_RESUME) == vm.SLVERR
    assert model.write_ctrl(0) == vm.SLVERR
    assert model.write_ctrl(vm.CTRL_ENABLE | vm.CTRL_RESUME) == vm.OKAY and not model.hold
    model.request(vm.UPDATE, 1, 1)
    assert model.write_ctrl(vm.CTRL_DISCARD) == vm.OKAY and not model.enabled
    assert model.contexts.dirty_slots() == []
    assert (model.aes_key, model.hash_key, model.root) == (0, 0, [0] * 4), "discard clears keys and root"
    assert model.write_ctrl(vm.CTRL_ENABLE) == vm.SLVERR, "a new hash key is needed"


@test
def core_reset_clears():
    model = started_model()
    model.request(vm.UPDATE, 1, 1)
    model.flush()
    assert model.root != [0, 0, 0, 0]
    model.core_reset()
    assert model.root == [0, 0, 0, 0] and model.aes_key == 0 and model.hash_key == 0
    assert not model.enabled and model.contexts.find(1) is None and model.counters.nodes() == []


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {function.__name__}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
