from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1

# page sizes as coded in responses and invalidations
SIZE_SHIFT = {0: 12, 1: 16, 2: 21, 3: 30}
SHIFT_SIZE = {shift: code for code, shift in SIZE_SHIFT.items()}

ACC_LOAD = 0
ACC_STORE = 1
ACC_FETCH = 2

ST_OK = 0
ST_NOXLATE = 1
ST_PERM = 2
ST_MCHECK = 3

PERM_X = 1
PERM_W = 2
PERM_R = 4
PERM_P = 8

PTE_VALID = 1 << 63
PTE_LEAF = 1 << 62
PTE_REF = 1 << 8
PTE_CHG = 1 << 7

INV_ADDR = 0
INV_PROCESS = 1
INV_PARTITION = 2
INV_ALL = 3

# error injection modes of the L2 model
ERR_READ = 1
ERR_CAS = 2


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class Memory:
    def __init__(self):
        self.words = {}

    def read(self, addr):
        return self.words.get(addr & ~7, 0)

    def write(self, addr, data):
        self.words[addr & ~7] = data & MASK64

    def copy(self):
        other = Memory()
        other.words = dict(self.words)
        return other


@dataclass
class Result:
    status: int
    rpn: int = 0
    size: int = 0
    perm: int = 0
    ref: int = 0
    chg: int = 0
    att: int = 0
    reads: list = field(default_factory=list)
    leaf: int = None
    cas: bool = False


def allowed(perm, acc, priv):
    if perm & PERM_P and not priv:
        return False
    if acc == ACC_STORE:
        return bool(perm & PERM_W)
    if acc == ACC_FETCH:
        return bool(perm & PERM_X)
    return bool(perm & PERM_R)


def translate(mem, ptcr, epn, pid, lpid, acc, priv, errors=None, apply=True):
    """Walk the tables for one lookup as the block does, and apply the
    compare-and-swap of R and C when apply is set."""
    errors = errors or {}
    reads = []

    def done(status, **kw):
        return Result(status, reads=reads, **kw)

    patb = bits(ptcr, 12, 44)
    pats = bits(ptcr, 0, 5)
    if lpid >> pats:
        return done(ST_NOXLATE)
    addr = patb << 12 | lpid << 3
    reads.append(addr)
    if errors.get(addr, 0) & ERR_READ:
        return done(ST_MCHECK)
    pate = mem.read(addr)
    if not pate & PTE_VALID:
        return done(ST_NOXLATE)

    prtb = bits(pate, 12, 44)
    prts = bits(pate, 0, 5)
    if pid >> prts:
        return done(ST_NOXLATE)
    addr = prtb << 12 | pid << 3
    reads.append(addr)
    if errors.get(addr, 0) & ERR_READ:
        return done(ST_MCHECK)
    prte = mem.read(addr)
    if not prte & PTE_VALID:
        return done(ST_NOXLATE)

    base = bits(prte, 8, 48)
    size = bits(prte, 0, 5)
    left = 52
    ea = epn << 12
    for _ in range(4):
        if size == 0 or left - size < 12:
            return done(ST_NOXLATE)
        index = bits(ea, left - size, size)
        addr = base << 8 | index << 3
        reads.append(addr)
        if errors.get(addr, 0) & ERR_READ:
            return done(ST_MCHECK)
        entry = mem.read(addr)
        left -= size
        if not entry & PTE_VALID:
            return done(ST_NOXLATE)
        if entry & PTE_LEAF:
            return _leaf(mem, addr, entry, left, epn, acc, priv, errors, apply, reads)
        base = bits(entry, 8, 48)
        size = bits(entry, 0, 5)
    return done(ST_NOXLATE)


def _leaf(mem, addr, entry, left, epn, acc, priv, errors, apply, reads):
    if left not in SHIFT_SIZE:
        return Result(ST_NOXLATE, reads=reads, leaf=addr)
    perm = bits(entry, 0, 4)
    if not allowed(perm, acc, priv):
        return Result(ST_PERM, reads=reads, leaf=addr)

    store = acc == ACC_STORE
    cas = not entry & PTE_REF or (store and not entry & PTE_CHG)
    if cas:
        if errors.get(addr, 0) & ERR_CAS:
            return Result(ST_MCHECK, reads=reads, leaf=addr, cas=True)
        entry |= PTE_REF | (PTE_CHG if store else 0)
        if apply:
            mem.write(addr, entry)

    piece = (1 << (left - 12)) - 1
    rpn = bits(entry, 12, 44) & ~piece | epn & piece
    return Result(ST_OK, rpn=rpn, size=SHIFT_SIZE[left], perm=perm,
                  ref=bits(entry, 8, 1), chg=bits(entry, 7, 1),
                  att=bits(entry, 56, 6), reads=reads, leaf=addr, cas=cas)


# port encodings

def encode_request(epn, pid, lpid, tag=0, acc=ACC_LOAD, priv=0):
    return epn | pid << 40 | lpid << 60 | tag << 72 | acc << 78 | priv << 80


def decode_request(value):
    return dict(epn=bits(value, 0, 40), pid=bits(value, 40, 20), lpid=bits(value, 60, 12),
                tag=bits(value, 72, 6), acc=bits(value, 78, 2), priv=bits(value, 80, 1))


def encode_response(tag, result):
    value = tag | result.status << 64
    if result.status == ST_OK:
        value |= (result.rpn << 6 | result.size << 50 | result.perm << 52
                  | result.ref << 56 | result.chg << 57 | result.att << 58)
    return value


def decode_response(value):
    return dict(tag=bits(value, 0, 6), rpn=bits(value, 6, 44), size=bits(value, 50, 2),
                perm=bits(value, 52, 4), ref=bits(value, 56, 1), chg=bits(value, 57, 1),
                att=bits(value, 58, 6), status=bits(value, 64, 2))


def encode_invalidation(kind, size=0, epn=0, pid=0, lpid=0):
    return kind | size << 2 | epn << 4 | pid << 44 | lpid << 64


# table entries

def ptcr_value(patb_addr, pats):
    return patb_addr | pats


def pate_value(prtb_addr, prts, valid=True):
    return (PTE_VALID if valid else 0) | prtb_addr | prts


def prte_value(root_addr, rpds, valid=True):
    return (PTE_VALID if valid else 0) | root_addr | rpds


def dir_value(next_addr, nls, valid=True):
    return (PTE_VALID if valid else 0) | next_addr | nls


def leaf_value(rpn, perm, att=0, ref=0, chg=0, valid=True):
    return ((PTE_VALID if valid else 0) | PTE_LEAF | att << 56 | rpn << 12
            | ref << 8 | chg << 7 | perm)


class Allocator:
    """Hands out real memory for tables, each aligned to its own size and to 256 bytes."""

    def __init__(self, start):
        self.next = start

    def alloc(self, nbytes):
        align = max(nbytes, 256)
        base = (self.next + align - 1) // align * align
        self.next = base + nbytes
        return base


class Tree:
    """One radix tree. A mapping gives the level sizes along its path, so
    subtrees of one tree can have different shapes."""

    def __init__(self, mem, alloc, root_bits):
        self.mem = mem
        self.alloc = alloc
        self.root_bits = root_bits
        self.root = alloc.alloc(8 << root_bits)

    def prte(self):
        return prte_value(self.root, self.root_bits)

    def entry_addr(self, epn, shape, level):
        """Address of the entry at level (0 is the root) on the path of epn,
        creating the directories above it."""
        assert shape[0] == self.root_bits
        base = self.root
        left = 52
        ea = epn << 12
        for depth, size in enumerate(shape[:level + 1]):
            index = bits(ea, left - size, size)
            addr = base | index << 3
            left -= size
            if depth == level:
                return addr
            entry = self.mem.read(addr)
            if entry & PTE_VALID:
                assert not entry & PTE_LEAF and bits(entry, 0, 5) == shape[depth + 1]
                base = bits(entry, 8, 48) << 8
            else:
                base = self.alloc.alloc(8 << shape[depth + 1])
                self.mem.write(addr, dir_value(base, shape[depth + 1]))
        raise AssertionError("level beyond shape")

    def map(self, epn, shape, rpn, perm, att=0, ref=0, chg=0):
        addr = self.entry_addr(epn, shape, len(shape) - 1)
        self.mem.write(addr, leaf_value(rpn, perm, att, ref, chg))
        return addr

    def table_of(self, epn, shape, level):
        """Base address of the table at level on the path of epn."""
        return self.entry_addr(epn, shape, level) & ~((8 << shape[level]) - 1)


# common tree shapes: the last level is the leaf level
SHAPE_4K = [13, 9, 9, 9]
SHAPE_2M = [13, 9, 9]
SHAPE_1G = [13, 9]
SHAPE_64K = [13, 9, 9, 5]


def page_shift(shape):
    return 52 - sum(shape)
