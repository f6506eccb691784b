SLICES = 4
BANKS = 4
SETS = 512
WAYS = 16
LOG_ENTRIES = 512
BLOOM_BITS = 8192
PAGE_MASK = (1 << 36) - 1

CLEAN = 0                              # dirty in parity p is 1 + p
OP_DIRTY, OP_CLEAN, OP_INVALIDATE, OP_RESERVED = range(4)
CMD_FLIP, CMD_CLEAR, CMD_CLRCNT = 1, 2, 4

ID_VALUE = 0x444C5401
REG_ID, REG_CMD, REG_STATUS, REG_EPOCH = 0x000, 0x004, 0x008, 0x00C
REG_PAGES, REG_CLEANS, REG_QUERIES, REG_HITS = 0x010, 0x014, 0x018, 0x01C
COUNTERS = {REG_PAGES: "pages", REG_CLEANS: "cleans", REG_QUERIES: "queries", REG_HITS: "hits"}


# BLOOM HASH

def _hash_masks():
    masks = []
    for i in range(52):
        product = (0x9E3779B97F4A7C15 * (i + 1)) & ((1 << 64) - 1)
        masks.append((product >> 7) & PAGE_MASK)
    return masks


MASKS = _hash_masks()


def bloom_index(k, page):
    index = 0
    for j in range(13):
        index |= (bin(page & MASKS[13 * k + j]).count("1") & 1) << j
    return index


def bloom_indices(page):
    return [bloom_index(k, page) for k in range(4)]


# LINES

def line_index(slice_, bank, set_, way):
    return ((slice_ * BANKS + bank) * SETS + set_) * WAYS + way


def line_fields(index):
    way = index % WAYS
    set_ = index // WAYS % SETS
    bank = index // (WAYS * SETS) % BANKS
    slice_ = index // (WAYS * SETS * BANKS)
    return slice_, bank, set_, way


def clean_request(index):
    _, bank, set_, way = line_fields(index)
    return bank << 13 | set_ << 4 | way


def event_word(set_, way, op, page):
    return set_ << 42 | way << 38 | op << 36 | page


class Walk:
    def __init__(self, parity, candidates):
        self.parity = parity
        self.candidates = candidates   # line indices in probe order
        self.touched = set()           # candidates changed by an event while the walk ran


class Cluster:
    def __init__(self):
        self.reset()

    def reset(self):
        self.epoch = 0
        self.lines = bytearray(SLICES * BANKS * SETS * WAYS)
        self.log = [[[], []] for _ in range(SLICES)]
        self.overflow = [[False, False] for _ in range(SLICES)]
        self.previous_page = [[None, None] for _ in range(SLICES)]
        self.bloom = [[bytearray(BLOOM_BITS) for _ in range(4)] for _ in range(2)]
        self.filter_clear = [False, True]
        self.clearing = None
        self.init_busy = True
        self.walks = [None] * SLICES
        self.walk_overflow = [False] * SLICES
        self.counters = dict(pages=0, cleans=0, queries=0, hits=0)

    @property
    def parity(self):
        return self.epoch & 1

    # EVENTS

    def event(self, slice_, bank, set_, way, op, page):
        index = line_index(slice_, bank, set_, way)
        before = self.lines[index]
        p = self.parity
        if op == OP_DIRTY and before != 1 + p:
            self.lines[index] = 1 + p
            self._log(slice_, p, index)
            self._send_page(slice_, p, page)
        elif op in (OP_CLEAN, OP_INVALIDATE):
            self.lines[index] = CLEAN
        walk = self.walks[slice_]
        if walk is not None and self.lines[index] != before:
            walk.touched.add(index)

    def _log(self, slice_, parity, index):
        log = self.log[slice_][parity]
        if len(log) < LOG_ENTRIES:
            log.append(index)
        else:
            self.overflow[slice_][parity] = True

    def _send_page(self, slice_, parity, page):
        # A repeat of the previous page of this parity is already in the filter
        if page == self.previous_page[slice_][parity]:
            return
        self.previous_page[slice_][parity] = page
        for k, index in enumerate(bloom_indices(page)):
            self.bloom[parity][k][index] = 1
        self.counters["pages"] += 1

    # COMMANDS

    def busy(self):
        return self.init_busy or self.clearing is not None or any(self.walks)

    def command(self, value):
        """Returns True when the command is accepted."""
        if value == CMD_FLIP:
            return self._flip()
        if value == CMD_CLEAR:
            if self.busy():
                return False
            q = 1 - self.parity
            self.clearing = q
            self.filter_clear[q] = False
            self.bloom[q] = [bytearray(BLOOM_BITS) for _ in range(4)]
            return True
        if value == CMD_CLRCNT:
            self.counters = dict.fromkeys(self.counters, 0)
            return True
        return False

    def _flip(self):
        # The flag reading of FILTER_CLEAR is taken: the cases never flip an epoch without pages
        if self.busy() or not self.filter_clear[1 - self.parity]:
            return False
        q = self.parity
        self.epoch += 1
        p = self.parity
        self.filter_clear[p] = False
        self.previous_page = [[None, None] for _ in range(SLICES)]
        for s in range(SLICES):
            self.walk_overflow[s] = self.overflow[s][q]
            if self.overflow[s][q]:
                first = line_index(s, 0, 0, 0)
                last = line_index(s + 1, 0, 0, 0)
                candidates = [i for i in range(first, last) if self.lines[i] == 1 + q]
            else:
                candidates = list(self.log[s][q])
            self.walks[s] = Walk(q, candidates)
            self.log[s][p] = []
            self.overflow[s][p] = False
        return True

    def finish_walks(self):
        """Ends every walk. Returns per slice the lines that must be requested and those that may be."""
        result = []
        for s, walk in enumerate(self.walks):
            must, may = [], []
            if walk is not None:
                for index in walk.candidates:
                    if index in walk.touched:
                        if index not in may:
                            may.append(index)
                    elif self.lines[index] == 1 + walk.parity:
                        self.lines[index] = CLEAN
                        must.append(index)
            self.counters["cleans"] += len(must)
            self.walks[s] = None
            result.append((must, may))
        return result

    def finish_clear(self):
        self.filter_clear[self.clearing] = True
        self.clearing = None

    def finish_init(self):
        self.init_busy = False

    # QUERIES

    def query(self, parity, page):
        if self.clearing == parity:
            hit = True
        else:
            hit = all(self.bloom[parity][k][index] for k, index in enumerate(bloom_indices(page)))
        self.counters["queries"] += 1
        self.counters["hits"] += hit
        return hit

    # REGISTERS

    def status(self):
        walk_busy = sum(1 << s for s in range(SLICES) if self.walks[s] is not None)
        overflow = sum(1 << s for s in range(SLICES) if self.walk_overflow[s])
        filter_clear = sum(1 << x for x in range(2) if self.filter_clear[x] and x != self.parity)
        return (self.parity | (self.clearing is not None) << 1 | self.init_busy << 2
                | walk_busy << 4 | overflow << 8 | 0xF << 12 | filter_clear << 16 | 1 << 18)

    def apb_read(self, address):
        """Returns (error, data)."""
        offset = address & 0xFFC
        if offset == REG_ID:
            return False, ID_VALUE
        if offset == REG_CMD:
            return False, 0
        if offset == REG_STATUS:
            return False, self.status()
        if offset == REG_EPOCH:
            return False, self.epoch & 0xFFFFFFFF
        if offset in COUNTERS:
            return False, self.counters[COUNTERS[offset]] & 0xFFFFFFFF
        return True, 0

    def apb_write(self, address, data):
        """Returns True for an error response."""
        if address & 0xFFC != REG_CMD:
            return True
        return not self.command(data)
