import filecmp
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

from mmu_model import (  # noqa: E402
    ACC_FETCH, ACC_LOAD, ACC_STORE, ERR_CAS, ERR_READ, PTE_CHG, PTE_LEAF, PTE_REF,
    PTE_VALID, ST_MCHECK, ST_NOXLATE, ST_OK, ST_PERM, Memory, decode_response,
    encode_invalidation, encode_request, encode_response, translate)

VALID = PTE_VALID
LEAF = PTE_LEAF

# partition table at 0x10000 with four entries; lpid 1 has eight processes
PTCR = 0x10000 | 2
PATE_ADDR = 0x10000 | 1 << 3
PRTB = 0x20000
PRTE_ADDR = PRTB | 5 << 3


def tables():
    """lpid 1, pid 5: root of 13 bits at 0x100000, then levels of 9 bits."""
    mem = Memory()
    mem.write(PATE_ADDR, VALID | PRTB | 3)
    mem.write(PRTE_ADDR, VALID | 0x100000 | 13)
    mem.write(0x100018, VALID | 0x200000 | 9)
    mem.write(0x200028, VALID | 0x300000 | 9)
    mem.write(0x300038, VALID | 0x400000 | 9)
    return mem


# root index 3, level-1 index 5, level-2 index 7, level-3 index 9
EPN_4K = 3 << 27 | 5 << 18 | 7 << 9 | 9
LEAF_4K = 0x400000 | 9 << 3


def test_4k_load_sets_ref():
    mem = tables()
    mem.write(LEAF_4K, VALID | LEAF | 0x15 << 56 | 0xABCDE << 12 | 0x7)
    r = translate(mem, PTCR, EPN_4K, 5, 1, ACC_LOAD, 0)
    assert r.status == ST_OK
    assert (r.rpn, r.size, r.perm, r.ref, r.chg, r.att) == (0xABCDE, 0, 7, 1, 0, 0x15)
    assert r.reads == [PATE_ADDR, PRTE_ADDR, 0x100018, 0x200028, 0x300038, LEAF_4K]
    assert r.cas
    assert mem.read(LEAF_4K) == VALID | LEAF | 0x15 << 56 | 0xABCDE << 12 | PTE_REF | 0x7


def test_store_after_load_sets_chg():
    mem = tables()
    mem.write(LEAF_4K, VALID | LEAF | 0xABCDE << 12 | PTE_REF | 0x6)
    r = translate(mem, PTCR, EPN_4K, 5, 1, ACC_STORE, 0)
    assert (r.status, r.ref, r.chg, r.cas) == (ST_OK, 1, 1, True)
    assert mem.read(LEAF_4K) & PTE_CHG
    again = translate(mem, PTCR, EPN_4K, 5, 1, ACC_STORE, 0)
    assert not again.cas


def test_2m_leaf_ignores_low_rpn_bits():
    mem = tables()
    # the level-2 entry is a leaf: 21 bits left, a 2 MB page
    mem.write(0x300038, VALID | LEAF | 0x2468A1FF << 12 | PTE_REF | 0x4)
    epn = 3 << 27 | 5 << 18 | 7 << 9 | 0x0A5
    r = translate(mem, PTCR, epn, 5, 1, ACC_LOAD, 1)
    assert (r.status, r.size) == (ST_OK, 2)
    assert r.rpn == 0x2468A000 | 0x0A5
    assert len(r.reads) == 5
    assert not r.cas


def test_64k_leaf():
    mem = tables()
    mem.write(0x300038, VALID | 0x500000 | 5)
    # level 4 of 5 bits leaves 16: epn bits 8:4 index it, bits 3:0 pick the piece
    epn = 3 << 27 | 5 << 18 | 7 << 9 | 0x13 << 4 | 0xB
    mem.write(0x500000 | 0x13 << 3, VALID | LEAF | 0x777F << 12 | PTE_REF | 0x1)
    r = translate(mem, PTCR, epn, 5, 1, ACC_FETCH, 0)
    assert (r.status, r.size, r.rpn, r.perm) == (ST_OK, 1, 0x777B, 1)


def test_1g_leaf_in_root_of_22_bits():
    mem = tables()
    mem.write(PRTE_ADDR, VALID | 0x4000000 | 22)
    epn = 0x2A5 << 18 | 0x12345
    mem.write(0x4000000 | 0x2A5 << 3, VALID | LEAF | 0x9C0000 << 12 | PTE_REF | 0x4)
    r = translate(mem, PTCR, epn, 5, 1, ACC_LOAD, 0)
    assert (r.status, r.size, r.rpn) == (ST_OK, 3, 0x9C0000 | 0x12345)


def test_permission_fault_has_no_update():
    mem = tables()
    word = VALID | LEAF | 0xABCDE << 12 | 0x4
    mem.write(LEAF_4K, word)
    r = translate(mem, PTCR, EPN_4K, 5, 1, ACC_STORE, 0)
    assert r.status == ST_PERM and not r.cas
    assert mem.read(LEAF_4K) == word
    encoded = encode_response(9, r)
    assert encoded == 9 | ST_PERM << 64


def test_supervisor_only_page():
    mem = tables()
    mem.write(LEAF_4K, VALID | LEAF | 0xABCDE << 12 | PTE_REF | 0xF)
    assert translate(mem, PTCR, EPN_4K, 5, 1, ACC_LOAD, 0).status == ST_PERM
    assert translate(mem, PTCR, EPN_4K, 5, 1, ACC_LOAD, 1).status == ST_OK


def test_out_of_range_ids_read_nothing():
    mem = tables()
    r = translate(mem, PTCR, EPN_4K, 5, 4, ACC_LOAD, 0)
    assert r.status == ST_NOXLATE and r.reads == []
    r = translate(mem, PTCR, EPN_4K, 8, 1, ACC_LOAD, 0)
    assert r.status == ST_NOXLATE and r.reads == [PATE_ADDR]


def test_malformed_levels():
    mem = tables()
    # 52 - 13 - 9 - 9 leaves 21 bits, and a level of 10 would leave 11
    mem.write(0x300038, VALID | 0x500000 | 10)
    r = translate(mem, PTCR, EPN_4K, 5, 1, ACC_LOAD, 0)
    assert r.status == ST_NOXLATE and len(r.reads) == 5
    mem.write(0x300038, VALID | 0x500000 | 0)
    assert translate(mem, PTCR, EPN_4K, 5, 1, ACC_LOAD, 0).status == ST_NOXLATE
    # a directory at the fourth level
    mem.write(0x300038, VALID | 0x400000 | 9)
    mem.write(LEAF_4K, VALID | 0x600000 | 9)
    assert translate(mem, PTCR, EPN_4K, 5, 1, ACC_LOAD, 0).status == ST_NOXLATE
    # a leaf at level 3 of a 13-9-8 tree is 4 MB
    mem.write(0x200028, VALID | 0x700000 | 8)
    mem.write(0x700000 | 7 << 3, VALID | LEAF | 0x1000 << 12 | 0x7)
    epn = 3 << 27 | 5 << 18 | 7 << 10
    r = translate(mem, PTCR, epn, 5, 1, ACC_LOAD, 0)
    assert r.status == ST_NOXLATE and r.leaf == 0x700000 | 7 << 3


def test_l2_errors():
    mem = tables()
    word = VALID | LEAF | 0xABCDE << 12 | 0x7
    mem.write(LEAF_4K, word)
    r = translate(mem, PTCR, EPN_4K, 5, 1, ACC_LOAD, 0, errors={0x200028: ERR_READ})
    assert r.status == ST_MCHECK and r.reads[-1] == 0x200028
    r = translate(mem, PTCR, EPN_4K, 5, 1, ACC_LOAD, 0, errors={LEAF_4K: ERR_CAS})
    assert r.status == ST_MCHECK and r.cas
    assert mem.read(LEAF_4K) == word


def test_port_layouts():
    req = encode_request(epn=0xF_FFFF_FFFF, pid=0x12345, lpid=0xABC, tag=0x2A, acc=ACC_FETCH, priv=1)
    assert req == 0xF_FFFF_FFFF | 0x12345 << 40 | 0xABC << 60 | 0x2A << 72 | 2 << 78 | 1 << 80
    mem = tables()
    mem.write(LEAF_4K, VALID | LEAF | 0x3F << 56 | 0xABCDE << 12 | PTE_REF | PTE_CHG | 0x7)
    rsp = encode_response(0x11, translate(mem, PTCR, EPN_4K, 5, 1, ACC_LOAD, 0))
    fields = decode_response(rsp)
    assert fields == dict(tag=0x11, rpn=0xABCDE, size=0, perm=7, ref=1, chg=1, att=0x3F, status=0)
    assert rsp >> 66 == 0
    inv = encode_invalidation(kind=0, size=3, epn=0x1234, pid=0x55, lpid=0x7)
    assert inv == 0 | 3 << 2 | 0x1234 << 4 | 0x55 << 44 | 0x7 << 64


def test_committed_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", str(tmp_path)],
                   check=True)
    for name in ("memory.hex", "pages.hex", "params.hex", "directed.hex"):
        assert filecmp.cmp(tmp_path / name, os.path.join(ROOT, "tests", "cases", name), shallow=False), name
