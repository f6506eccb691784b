#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from dlt_model import (BANKS, CMD_CLEAR, CMD_CLRCNT, CMD_FLIP, COUNTERS, LOG_ENTRIES, MASKS, Cluster, OP_CLEAN,
                       OP_DIRTY, OP_INVALIDATE, OP_RESERVED, PAGE_MASK, REG_CLEANS, REG_CMD, REG_EPOCH, REG_HITS,
                       REG_ID, REG_STATUS, SLICES, bloom_index, bloom_indices, clean_request, event_word, line_index)

# Program words, opcode in bits 63:60
EV, POLL, WRITE, READ, MASK, QUERY, QWAIT, CRREADY = range(1, 9)
RESET, CREXP, CRMAY, CRCHECK, WAIT, CNTCHK, HASH = range(9, 16)

ST_CLEAR_BUSY = 1 << 1
ST_INIT_BUSY = 1 << 2
ST_CORE_RESET = 1 << 3
ST_WALK_BUSY = 0xF << 4
ST_WALK_OVERFLOW = 0xF << 8
ST_EVENTS_IDLE = 0xF << 12
ST_FILTER_CLEAR = 3 << 16
ST_PAGES_IDLE = 1 << 18

# A stalled walk has cleaned at most the 32 queue entries and the output register
STALLED_REQUESTS = 33

# Query word flags of the row collision trials
TRIAL = 1 << 57
NEW_PAGE = 1 << 56
TRIAL_START = 1 << 55
COLLISION_TRIALS = 12

# Rows of a followed scan; the bench answers a clean request from row r below it with an event to row r + 1
FOLLOW_ROWS = 32

# Sets whose counts are churned before the two scans of the walk case
COUNT_SETS = (300, 302)
REDIRTY_SET = 310

# Size of the bench's program memory; the last word must stay zero
PROGRAM_WORDS = 32768

HERE = os.path.dirname(os.path.abspath(__file__))


class Program:
    def __init__(self, name, seed):
        self.name = name
        self.model = Cluster()
        self.random = random.Random(seed)
        self.words = []
        self.page_count = 0
        self.quiet = True
        self.hits_known = True
        self.cleans_known = True
        self.pending = [[] for _ in range(SLICES)]
        self.previous = [{None} for _ in range(SLICES)]

    def emit(self, opcode, value):
        self.words.append(opcode << 60 | value)

    def new_page(self):
        self.page_count += 1
        return (self.page_count * 0x9E3779B1 + 0x2F0A5C3) & PAGE_MASK

    # EVENTS

    def event(self, slice_, bank, set_, way, op, page=None):
        if page is None:
            page = self.new_page()
        index = line_index(slice_, bank, set_, way)
        before = self.model.lines[index]
        self.model.event(slice_, bank, set_, way, op, page)
        if self.model.lines[index] != before and op == OP_DIRTY:
            self.pending[slice_].append((bank, page))
        self.emit(EV, slice_ << 58 | bank << 56 | event_word(set_, way, op, page))
        self.quiet = False
        return page

    def idle(self):
        self._check_order_free()
        self.poll(ST_EVENTS_IDLE | ST_PAGES_IDLE, ST_EVENTS_IDLE | ST_PAGES_IDLE, drain=True)
        self.quiet = True

    def _check_order_free(self):
        # Page repeats are merged per slice in commit order, which the banks set; the
        # cases must give the same inserts in any interleaving of the banks.
        for slice_, pending in enumerate(self.pending):
            inserts, lasts = set(), set()
            for order in (pending, sorted(pending, key=lambda e: e[0]), sorted(pending, key=lambda e: -e[0])):
                for previous in self.previous[slice_]:
                    count = 0
                    for _, page in order:
                        count += page != previous
                        previous = page
                    inserts.add(count)
                    lasts.add(previous)
            assert len(inserts) == 1, f"{self.name}: slice {slice_} page inserts depend on bank order"
            self.previous[slice_] = lasts
            pending.clear()

    # REGISTERS

    def poll(self, mask, value, drain=False):
        self.emit(POLL, drain << 59 | value << 32 | mask)

    def write(self, address, data):
        error = self.model.apb_write(address, data)
        self.emit(WRITE, error << 59 | address << 32 | data)
        return not error

    def command(self, value, address=REG_CMD):
        accepted = self.write(address, value)
        if accepted and value == CMD_CLRCNT:
            self.hits_known = True
            self.cleans_known = True
        return accepted

    def read(self, address, mask=0xFFFFFFFF):
        if address & 0xFFC == REG_HITS and not self.hits_known:
            mask = 0
        if address & 0xFFC == REG_CLEANS and not self.cleans_known:
            mask = 0
        error, data = self.model.apb_read(address)
        if mask != 0xFFFFFFFF:
            self.emit(MASK, mask)
        self.emit(READ, error << 59 | address << 32 | data)

    def status(self):
        mask = 0xFFFFFFFF
        if any(self.model.walks):
            mask &= ~(ST_WALK_BUSY | ST_WALK_OVERFLOW)
        if self.model.clearing is not None:
            mask &= ~(ST_CLEAR_BUSY | ST_FILTER_CLEAR)
        if not self.quiet:
            mask &= ~(ST_EVENTS_IDLE | ST_PAGES_IDLE)
        self.read(REG_STATUS, mask)

    def counters(self):
        for address in sorted(COUNTERS):
            self.read(address)
        self.read(REG_EPOCH)

    def count_check(self):
        self.emit(CNTCHK, 0)

    # FLIPS, WALKS AND CLEARS

    def hold_clean_requests(self, slices, follow=False, limited=0, limit=0):
        # Slices in limited take limit more requests and then hold cr_ready low
        self.emit(CRREADY, follow << 59 | (limited != 0) << 58 | limit << 16 | limited << 4 | slices)

    def flip(self, accepted=True):
        assert self.command(CMD_FLIP) == accepted, f"{self.name}: flip at epoch {self.model.epoch}"
        if accepted:
            self.previous = [{None} for _ in range(SLICES)]

    def walk_end(self, max_may=0, follow=False):
        self.hold_clean_requests(0, follow)
        self.poll(ST_WALK_BUSY, 0)
        for slice_, (must, may) in enumerate(self.model.finish_walks()):
            assert max_may or not may, f"{self.name}: events met a walk"
            # Lines met after the flip may be requested or not, so the count is the bench's
            self.cleans_known &= not may
            for index in must:
                self.emit(CREXP, slice_ << 58 | clean_request(index))
            for index in may:
                self.emit(CRMAY, slice_ << 58 | clean_request(index))
        self.emit(CRCHECK, max_may)
        self.status()

    def clear(self):
        assert self.command(CMD_CLEAR), f"{self.name}: clear at epoch {self.model.epoch}"

    def clear_end(self):
        self.poll(ST_CLEAR_BUSY, 0)
        self.model.finish_clear()
        self.status()

    def init_end(self):
        self.poll(ST_CORE_RESET | ST_INIT_BUSY, 0)
        self.model.finish_init()
        self.status()

    def core_reset(self, length_ns):
        self.emit(RESET, 1 << 59 | length_ns)
        self.model.reset()
        self.hits_known = True
        self.cleans_known = True
        for pending in self.pending:
            pending.clear()
        self.previous = [{None} for _ in range(SLICES)]

    def next_epoch(self):
        """Flip and walk, clearing the filter that the flip needs."""
        self.idle()
        if not self.model.filter_clear[1 - self.model.parity]:
            self.clear()
            self.clear_end()
        self.flip()
        self.walk_end()

    # QUERIES

    def query(self, parity, page, any_result=False, flags=0):
        hit = self.model.query(parity, page)
        if any_result:
            self.hits_known = False
        self.emit(QUERY, hit << 59 | any_result << 58 | flags | parity << 36 | page)
        return hit

    def query_wait(self):
        self.emit(QWAIT, 0)

    def wait(self, cycles):
        self.emit(WAIT, cycles)

    def hash_vector(self, page):
        for k in range(4):
            self.emit(HASH, k << 58 | bloom_index(k, page) << 36 | page)

    # OUTPUT

    def finish(self):
        self.idle()
        self.count_check()
        self.counters()
        self.status()
        assert len(self.words) < PROGRAM_WORDS, f"{self.name}: {len(self.words)} words"
        path = os.path.join(HERE, self.name + ".mem")
        with open(path, "w") as out:
            out.write(f"// Generated by tests/cases/gen_cases.py from model/dlt_model.py; do not edit\n")
            for word in self.words:
                out.write(f"{word:016x}\n")
        return path


def dirty_lines(program, lines, page=None):
    for slice_, bank, set_, way in lines:
        program.event(slice_, bank, set_, way, OP_DIRTY, page)


def lines_of(program, count, slices=range(SLICES), sets=range(384)):
    """Distinct random lines, count per bank."""
    chosen = []
    for slice_ in slices:
        for bank in range(BANKS):
            pairs = program.random.sample([(s, w) for s in sets for w in range(16)], count)
            chosen += [(slice_, bank, s, w) for s, w in pairs]
    return chosen


# RUNS

def back_to_back():
    program = Program("backtoback", 1)
    program.init_end()
    rng = program.random
    for epoch in range(3):
        first_page = program.page_count + 1
        # Fixed sequences on one row, then random operations confined to two rows
        for slice_ in range(SLICES):
            for bank in range(BANKS):
                row = rng.randrange(192)
                even, odd = 2 * row, 2 * row + 1
                w0, w1 = rng.sample(range(16), 2)
                sequence = [(even, w0, OP_DIRTY), (even, w0, OP_DIRTY), (odd, w0, OP_DIRTY),
                            (even, w1, OP_DIRTY), (even, w0, OP_CLEAN), (even, w0, OP_DIRTY),
                            (odd, w0, OP_INVALIDATE), (even, w1, OP_RESERVED), (odd, w0, OP_DIRTY)]
                sequence += [(odd, way, OP_DIRTY) for way in range(16)]
                sequence += [(even, w1, OP_CLEAN), (even, w1, OP_DIRTY)] * 4
                rows = [row, rng.randrange(192)]
                for _ in range(32):
                    set_ = 2 * rng.choice(rows) + rng.randrange(2)
                    op = rng.choice([OP_DIRTY, OP_DIRTY, OP_DIRTY, OP_CLEAN, OP_INVALIDATE, OP_RESERVED])
                    sequence.append((set_, rng.randrange(16), op))
                for set_, way, op in sequence:
                    program.event(slice_, bank, set_, way, op)
        program.idle()
        program.status()
        program.counters()

        # One bank of each slice alone repeats pages: a repeat of the previous page is not
        # inserted again. Banks 0 and 2 fill the first place of a page pair, 1 and 3 the second.
        for bank in (2 * (epoch % 2), 2 * (epoch % 2) + 1):
            for slice_ in range(SLICES):
                repeat = program.new_page()
                for way in range(3):
                    program.event(slice_, bank, 400 + epoch, way, OP_DIRTY, repeat)
                program.event(slice_, bank, 400 + epoch, 3, OP_DIRTY)
                program.event(slice_, bank, 400 + epoch, 4, OP_DIRTY, repeat)
            program.idle()
            program.read(0x010)

        for page in range(first_page, program.page_count + 1):
            program.query(program.model.parity, (page * 0x9E3779B1 + 0x2F0A5C3) & PAGE_MASK)
        program.query_wait()
        program.next_epoch()
    return program


def full_slots():
    program = Program("fullslots", 2)
    program.init_end()
    # Bank-interleaved order, one page per slice so that no event waits for the page stream
    pages = [program.new_page() for _ in range(SLICES)]
    for i in range(128):
        for slice_ in range(SLICES):
            for bank in range(BANKS):
                program.event(slice_, bank, 4 * i, i % 16, OP_DIRTY, pages[slice_])
    program.idle()
    program.status()
    program.counters()
    program.flip()
    program.walk_end()

    # Slice 0 fills its log exactly, the others overflow it
    pages = [program.new_page() for _ in range(SLICES)]
    for i in range(129):
        for slice_ in range(SLICES):
            for bank in range(BANKS):
                count = 129 if slice_ == 2 or (slice_ in (1, 3) and bank == 3) else 128
                if i < count:
                    program.event(slice_, bank, 2 * i + 1, (i + bank) % 16, OP_DIRTY, pages[slice_])
    program.idle()
    program.clear()
    program.clear_end()
    program.flip()
    program.walk_end()
    for page in pages:
        program.query(1, page)
    program.query_wait()

    # The flag follows the last walk only
    dirty_lines(program, lines_of(program, 2))
    program.next_epoch()

    # Traffic stops with every ingress queue full of first-dirtying events and the page path
    # backed up. Once STATUS reports idle, every one of them belongs to the closing epoch.
    program.clear()
    program.clear_end()
    lines = lines_of(program, 24, sets=range(384, 512))
    pages = [program.event(*line, OP_DIRTY) for line in lines]
    program.idle()
    closing = program.model.parity
    program.flip()
    program.walk_end()
    for page in pages:
        assert program.query(closing, page)
    program.query_wait()

    full_set_scan(program)
    return program


def full_set_scan(program):
    """An overflowed epoch of parity 1 whose scan finds every line of set 0 of each bank dirty."""
    # The counts restart from zero at the core reset. Every line of set 0 follows an event to
    # another row, so each count update reads the memory, and the 16th is the bank's last event.
    # The scan starts at row 0 and so takes that row from the write-data register. A count of 16,
    # or the 8 of set 3, that reads as zero would hide its set from the scan.
    program.core_reset(200)
    program.init_end()
    program.flip()
    program.walk_end()
    pages = [program.new_page() for _ in range(SLICES)]
    fillers = [(4 + n, n % 16) for n in range(120)]
    order = fillers[:96]
    for way in range(8):
        order += [(3, way), fillers[96 + way]]
    for way in range(16):
        order += [fillers[104 + way], (0, way)]
    for set_, way in order:
        for slice_ in range(SLICES):
            for bank in range(BANKS):
                program.event(slice_, bank, set_, way, OP_DIRTY, pages[slice_])
    program.idle()
    assert program.model.parity == 1 and program.model.overflow[0][1], "full-set scan without an overflowed epoch 1"
    if not program.model.filter_clear[0]:
        program.clear()
        program.clear_end()
    program.flip()
    program.walk_end()


def walk_skip():
    program = Program("walkskip", 3)
    program.init_end()
    rng = program.random

    def skip_epoch(lines, page=None):
        dirty_lines(program, lines, page)
        program.idle()
        if not program.model.filter_clear[1 - program.model.parity]:
            program.clear()
            program.clear_end()
        program.hold_clean_requests(0xF)
        program.flip()
        # The held walks stall, so most touched lines are met after the event
        touched = rng.sample(lines, len(lines) * 5 // 6)
        for n, (slice_, bank, set_, way) in enumerate(touched):
            if n % 4 == 0:
                program.event(slice_, bank, set_, way, OP_CLEAN)
            elif n % 4 == 1:
                program.event(slice_, bank, set_, way, OP_INVALIDATE)
            elif n % 8 == 2:
                program.event(slice_, bank, set_, way, OP_CLEAN)
                program.event(slice_, bank, set_, way, OP_DIRTY)
            else:
                program.event(slice_, bank, set_, way, OP_DIRTY)
                program.event(slice_, bank, set_, way, OP_DIRTY)
        program.idle()
        program.status()
        program.walk_end(STALLED_REQUESTS)

    skip_epoch(lines_of(program, 30))
    # Lines dirtied again in epoch 1 are walked by the next flip
    program.next_epoch()

    # The same in an overflowed epoch, walked by the row scan
    lines = [(1, b, s, (s + b) % 16) for b in range(BANKS) for s in range(130)]
    lines += lines_of(program, 8, slices=[0, 2, 3])
    skip_epoch(lines, program.new_page())
    program.next_epoch()

    # Every line of a set of each bank is dirtied, half of them are dirtied again in the next epoch
    # before the walk reaches them, and all are dirtied once more two epochs later. The set's
    # parity-0 count must then be 16; a count that moved the wrong way in between reaches 32 and
    # hides the set from the scan.
    redirty_during_walk(program, REDIRTY_SET)
    count_churn(program, COUNT_SETS[0])
    program.next_epoch()

    # Scans that read rows from the forward path, closing parity 0 and then 1, and the lines that
    # they cleaned dirtied again two epochs later: those must be first-dirtying events again. Each
    # scan also meets a set whose other parity's lines were churned in the epoch before.
    scanned = []
    for n, flip_position in enumerate((0, 16)):
        lines = [(slice_, bank, COUNT_SETS[n], 1) for slice_ in range(SLICES) for bank in range(BANKS)]
        if n == 0:
            lines += [(slice_, bank, REDIRTY_SET, way) for slice_ in range(SLICES) for bank in range(BANKS)
                      for way in range(16)]
        dirty_lines(program, lines, program.new_page())
        program.idle()
        if n == 0:
            count_churn(program, COUNT_SETS[1])
        scanned.append(forward_scan(program, flip_position))
    for lines in scanned:
        dirty_lines(program, lines, program.new_page())
        program.next_epoch()
    return program


def redirty_during_walk(program, set_):
    """Every line of the set in every bank is dirtied last in this epoch, and half of them again during the walk."""
    # Other lines are logged first and clean requests are held, so the stalled walk has not
    # reached the set when its lines are dirtied again.
    lines = lines_of(program, 12, sets=range(320, 384))
    dirty_lines(program, lines, program.new_page())
    program.idle()
    dirty_lines(program, [(slice_, bank, set_, way) for slice_ in range(SLICES) for bank in range(BANKS)
                          for way in range(16)], program.new_page())
    program.idle()
    again = [(slice_, bank, set_, way) for slice_ in range(SLICES) for bank in range(BANKS) for way in range(8)]
    if not program.model.filter_clear[1 - program.model.parity]:
        program.clear()
        program.clear_end()
    program.hold_clean_requests(0xF)
    program.flip()
    dirty_lines(program, again, program.new_page())
    program.idle()
    program.walk_end(len(again) // SLICES)


def count_churn(program, set_):
    """One line of the set in every bank is dirtied and cleaned 31 times in the current epoch."""
    # Only the current parity's count of the set may move. With one line dirty in the next epoch,
    # a stray count of the other parity would reach 32 and could hide that line from a scan.
    page = program.new_page()
    for _ in range(31):
        for slice_ in range(SLICES):
            for bank in range(BANKS):
                program.event(slice_, bank, set_, 0, OP_DIRTY, page)
                program.event(slice_, bank, set_, 0, OP_CLEAN)
    program.idle()


def forward_scan(program, flip_position):
    """An overflowed epoch in every partition whose scan reads rows 1 to 32 from the forward path."""
    # Row r of every bank holds one closing-dirty line, at line position r - 1 of the row (way and
    # low set bit), so the 32 rows cover every position. The bench answers the clean request of
    # row r with an event to row r + 1 of the same bank, which reaches the bank before the scan
    # does. Row 0 only starts this, and lines from row 100 on overflow the log.
    lines = []
    for slice_ in range(SLICES):
        for bank in range(BANKS):
            for row in range(FOLLOW_ROWS + 1):
                position = (row - 1) % 32 ^ flip_position
                lines.append((slice_, bank, 2 * row + (position >> 4), position & 15))
            for n in range(LOG_ENTRIES // BANKS + 1 - FOLLOW_ROWS - 1):
                lines.append((slice_, bank, 200 + n, n % 16))
    pages = [program.new_page() for _ in range(SLICES)]
    for line in lines:
        program.event(*line, OP_DIRTY, pages[line[0]])
    program.idle()
    if not program.model.filter_clear[1 - program.model.parity]:
        program.clear()
        program.clear_end()
    program.hold_clean_requests(0, follow=True)
    program.flip()
    program.walk_end(follow=True)
    program.hold_clean_requests(0)
    return [line for line in lines if line[2] < 2 * (FOLLOW_ROWS + 1)]


def walk_close():
    program = Program("walkclose", 7)
    # The run follows the walk-skip program, so it starts from a core reset
    program.core_reset(200)
    program.init_end()
    rng = program.random
    dirty_lines(program, lines_of(program, 1))
    program.next_epoch()

    # Epoch 1 closes parity 1 with its walk held. Every line of bank 2 and half of the others are
    # then cleaned or invalidated in epoch 2, so the held walk meets most of them clean.
    assert program.model.parity == 1
    lines = []
    for slice_ in range(SLICES):
        for bank in range(BANKS):
            count = 96 if bank == 2 else 8
            pairs = rng.sample([(s, w) for s in range(512) for w in range(16)], count)
            lines += [(slice_, bank, s, w) for s, w in pairs]
    dirty_lines(program, lines)
    program.idle()
    program.clear()
    program.clear_end()
    program.hold_clean_requests(0xF)
    program.flip()
    for n, line in enumerate(lines):
        if line[1] == 2 or n % 2 == 0:
            program.event(*line, OP_CLEAN if n % 3 else OP_INVALIDATE)
    program.idle()
    program.status()
    program.walk_end(STALLED_REQUESTS)

    # In the next two epochs of parity 1, cleans queued just before the flip commit on either
    # side of it. A pclk cycle is 11 clk cycles, so the second flip, one pclk cycle later, meets
    # the other pair of banks in the cycle in which the new parity takes effect. Parity 1 then
    # overflows its log, and the row scan must find every line of those epochs again.
    for delay in (0, 11):
        program.next_epoch()
        lines += straddle_flip(program, delay)
    program.next_epoch()
    overflow_over(program, lines)

    # The last request of each walk is held, so WALK_BUSY stays high
    for count in (1, 2, 3, 6):
        last_request_held(program, count)

    # Core reset in the middle of a held walk, then a new epoch and its walk
    lines = lines_of(program, 12)
    dirty_lines(program, lines)
    program.idle()
    if not program.model.filter_clear[1 - program.model.parity]:
        program.clear()
        program.clear_end()
    program.hold_clean_requests(0xF)
    program.flip()
    program.wait(150)
    program.core_reset(200)
    program.hold_clean_requests(0)
    program.init_end()
    program.status()
    dirty_lines(program, lines + lines_of(program, 2))
    program.next_epoch()
    dirty_lines(program, lines_of(program, 3))
    program.next_epoch()
    program.counters()
    return program


def straddle_flip(program, delay):
    """Cleans of closing lines queued ahead of a held flip; each commits before or after it."""
    rng = program.random
    lines = []
    for slice_ in range(SLICES):
        for bank in range(BANKS):
            pairs = rng.sample([(s, w) for s in range(512) for w in range(16)], 24)
            lines += [(slice_, bank, s, w) for s, w in pairs
                      if program.model.lines[line_index(slice_, bank, s, w)] == 0]
    dirty_lines(program, lines)
    program.idle()
    if not program.model.filter_clear[1 - program.model.parity]:
        program.clear()
        program.clear_end()
    # The events wait in the ingress queues behind reserved events and reach the banks around
    # the flip. The model takes them after it, so every cleaned line may or may not be requested.
    cleaned = lines[::2]
    for slice_ in range(SLICES):
        for bank in range(BANKS):
            for n in range(4):
                program.emit(EV, slice_ << 58 | bank << 56 | event_word(n, 0, OP_RESERVED, 0))
    for line in cleaned:
        program.emit(EV, line[0] << 58 | line[1] << 56 | event_word(line[2], line[3], OP_CLEAN, 0))
    program.quiet = False
    program.hold_clean_requests(0xF)
    if delay:
        program.wait(delay)
    program.flip()
    for line in cleaned:
        program.model.event(*line, OP_CLEAN, 0)
    program.idle()
    program.walk_end(STALLED_REQUESTS)
    return lines


def overflow_over(program, lines):
    """An epoch that dirties lines again and overflows every log, walked by the row scan."""
    rng = program.random
    lines = list(dict.fromkeys(lines))
    chosen = {line_index(*line) for line in lines}
    fillers = []
    for slice_ in range(SLICES):
        for bank in range(BANKS):
            while sum(1 for line in fillers if line[:2] == (slice_, bank)) < 80:
                line = (slice_, bank, rng.randrange(512), rng.randrange(16))
                if line_index(*line) not in chosen:
                    chosen.add(line_index(*line))
                    fillers.append(line)
    pages = [program.new_page() for _ in range(SLICES)]
    for line in lines + fillers:
        program.event(*line, OP_DIRTY, pages[line[0]])
    program.idle()
    assert all(program.model.overflow[s][program.model.parity] for s in range(SLICES)), "no overflow"
    if not program.model.filter_clear[1 - program.model.parity]:
        program.clear()
        program.clear_end()
    program.flip()
    program.walk_end()


def last_request_held(program, count):
    """A walk of count lines in bank 0 of each slice, whose slice holds the last request."""
    # Reserved events keep bank 0 busy, so each probe waits for its slot in four. The walk
    # has not ended while its last request waits at the port.
    rng = program.random
    sets = rng.sample(range(512), count)
    lines = [(slice_, 0, set_, rng.randrange(16)) for slice_ in range(SLICES) for set_ in sets]
    dirty_lines(program, lines)
    program.idle()
    if not program.model.filter_clear[1 - program.model.parity]:
        program.clear()
        program.clear_end()
    for slice_ in range(SLICES):
        for n in range(160):
            program.event(slice_, 0, n % 512, n % 16, OP_RESERVED)
    program.hold_clean_requests(0, limited=0xF, limit=count - 1)
    program.flip()
    program.wait(400)
    program.read(REG_STATUS, ST_WALK_BUSY)
    program.walk_end()


def previous_page():
    program = Program("prevpage", 4)
    program.init_end()
    xs = [program.new_page() for _ in range(SLICES)]
    for epoch in range(4):
        dirty_lines(program, lines_of(program, 2))
        program.next_epoch()
    # Page X of each slice is its last page of parity 0 at the end of epoch 4
    dirty_lines(program, lines_of(program, 2))
    program.idle()
    for slice_, x in enumerate(xs):
        program.event(slice_, 1, 407, 3, OP_DIRTY, x)
    program.idle()
    for x in xs:
        program.query(0, x)
    program.next_epoch()
    program.clear()
    program.clear_end()
    for x in xs:
        program.query(0, x)
    dirty_lines(program, lines_of(program, 2, slices=[1, 2, 3]))
    program.next_epoch()
    # Epoch 6: X again, on another line
    for slice_, x in enumerate(xs):
        program.event(slice_, 2, 409, 5, OP_DIRTY, x)
    program.idle()
    for x in xs:
        program.query(0, x)
    program.query_wait()
    program.counters()

    # The previous page is forgotten at reset as well
    ys = [program.new_page() for _ in range(SLICES)]
    for slice_, y in enumerate(ys):
        program.event(slice_, 0, 411, 1, OP_DIRTY, y)
    program.idle()
    program.core_reset(200)
    program.init_end()
    for slice_, y in enumerate(ys):
        program.event(slice_, 3, 412, 2, OP_DIRTY, y)
    program.idle()
    for y in ys:
        program.query(0, y)
    program.query_wait()

    # Within one epoch a repeat is inserted once
    z = program.new_page()
    for way in range(4):
        program.event(3, 2, 440, way, OP_DIRTY, z)
    program.idle()
    program.read(0x010)
    program.query(0, z)
    program.next_epoch()
    return program


def row_partner(page):
    """A page whose four indices share the rows of page but not the bits."""
    # The hash is linear over GF(2), so page ^ delta has indices h(page) ^ h(delta)
    basis = []
    for bit in range(36):
        vector = 1 << bit
        rows = sum((bloom_index(k, vector) >> 6) << (7 * k) for k in range(4))
        basis.append((rows, vector))
    kernel = []
    pivots = {}
    for rows, vector in basis:
        for pivot_bit in sorted(pivots, reverse=True):
            if rows >> pivot_bit & 1:
                rows ^= pivots[pivot_bit][0]
                vector ^= pivots[pivot_bit][1]
        if rows:
            pivots[rows.bit_length() - 1] = (rows, vector)
        else:
            kernel.append(vector)
    for a in kernel:
        for b in kernel + [0]:
            delta = a ^ b
            if all(bloom_index(k, delta) & 0x3F for k in range(4)):
                return page ^ delta
    raise AssertionError("no row partner")


def solve_page(rng, constraints):
    """A random page whose index h_k has the given value in the bits of mask, for each (k, value, mask)."""
    # The hash is linear over GF(2): each index bit is the parity of the page under one mask
    echelon = []
    for k, value, mask in constraints:
        for j in range(13):
            if not mask >> j & 1:
                continue
            row, rhs = MASKS[13 * k + j], value >> j & 1
            for pivot, other, other_rhs in echelon:
                if row >> pivot & 1:
                    row ^= other
                    rhs ^= other_rhs
            if row == 0:
                assert rhs == 0, "no page meets the constraints"
                continue
            pivot = row.bit_length() - 1
            echelon = [(p, o ^ row, r ^ rhs) if o >> pivot & 1 else (p, o, r) for p, o, r in echelon]
            echelon.append((pivot, row, rhs))
    page = rng.getrandbits(36)
    for pivot, _, _ in echelon:
        page &= ~(1 << pivot)
    for pivot, row, rhs in echelon:
        if bin(page & row).count("1") & 1 != rhs:
            page |= 1 << pivot
    assert all(bloom_index(k, page) & mask == value & mask for k, value, mask in constraints)
    return page


def fresh_lines(program, count):
    """Distinct clean lines, spread over every bank port."""
    chosen = set()
    lines = []
    while len(lines) < count:
        port = len(lines) % (SLICES * BANKS)
        line = (port // BANKS, port % BANKS, program.random.randrange(512), program.random.randrange(16))
        index = line_index(*line)
        if index not in chosen and program.model.lines[index] == 0:
            chosen.add(index)
            lines.append(line)
    return lines


def in_filter(model, parity, page):
    return all(model.bloom[parity][k][index] for k, index in enumerate(bloom_indices(page)))


def false_positive_set(program, target):
    """Pages that together set every bit of target."""
    pages = []
    for k in range(4):
        want = bloom_index(k, target)
        while True:
            page = program.random.getrandbits(36)
            if bloom_index(k, page) == want and page != target:
                pages.append(page)
                break
    return pages


def query_case():
    program = Program("query", 5)
    program.init_end()
    rng = program.random
    for page in [0, PAGE_MASK, 1, 1 << 35, 0x123456789, 0xFEDCBA987]:
        program.hash_vector(page)

    lines = lines_of(program, 3)
    pages = [program.event(*line, OP_DIRTY) for line in lines]
    target = rng.getrandbits(36)
    helpers = false_positive_set(program, target)
    for n, page in enumerate(helpers):
        program.event(n, 3, 450, n, OP_DIRTY, page)
    program.idle()
    for page in pages + helpers:
        program.query(0, page)
    assert program.query(0, target), "false positive expected"
    for _ in range(200):
        program.query(rng.randrange(2), rng.getrandbits(36))
    program.query_wait()
    program.counters()

    # Inserts that meet queries on their rows. Each X shares its four rows with a Y that is already
    # in the filter. The queries start in the cycle in which X's event is offered and go on in every
    # cycle for 64 cycles, longer than the path from an event to its insert, so one of them reads the
    # rows in the cycle of X's write whatever that latency is. The bench finds the cycle from the
    # first hit of X. In every third trial only X is queried, so that read is X's own; in the others
    # X and Y alternate, in both phases, so it is X's or Y's.
    pairs = []
    while len(pairs) < COLLISION_TRIALS:
        x = rng.getrandbits(36)
        y = row_partner(x)
        if not in_filter(program.model, 0, x) and not in_filter(program.model, 0, y):
            pairs.append((x, y))
    for n, (_, y) in enumerate(pairs):
        program.event(n % SLICES, n // SLICES % BANKS, 470, n, OP_DIRTY, y)
    program.idle()
    for n, (x, y) in enumerate(pairs):
        assert not in_filter(program.model, 0, x), "X set by another page"
        program.event((n + 1) % SLICES, n % BANKS, 480 + n, n, OP_DIRTY, x)
        for i in range(64):
            own = n % 3 == 0 or (i + n) % 2 == 0
            flags = TRIAL | (NEW_PAGE if own else 0) | (TRIAL_START if i == 0 else 0)
            program.query(0, x if own else y, any_result=own, flags=flags)
        program.query_wait()
    program.idle()
    for x, y in pairs:
        program.query(0, x)
        program.query(0, y)
    program.query_wait()

    # Queries of the filter being cleared hit until the clear ends, then every query misses
    program.flip()
    program.walk_end()
    dirty_lines(program, lines_of(program, 1))
    program.idle()
    probes = [rng.getrandbits(36) for _ in range(32)]
    program.status()
    program.clear()
    for page in probes:
        program.query(0, page)
    program.query_wait()
    program.clear_end()
    for page in probes + pages:
        assert not program.query(0, page)
    for page in pages:
        program.query(1, page)
    program.query_wait()
    program.status()
    program.counters()

    filter_bit_sweep(program)
    return program


def filter_bit_sweep(program):
    """Queries that miss in exactly one bit, for every bit position of all eight filter memories."""
    # Target T of parity x with suspect hash k has its other three bits set by helper pages and
    # its bit of hash k clear. That bit was set in x before x's last clear (stale page) and is
    # set in the other parity after that clear (leak page), so a bit that is never cleared,
    # leaks between parities or reads as one makes T hit.
    rng = program.random
    first = program.model.parity
    targets = {0: [], 1: []}
    suspect = {0: set(), 1: set()}
    needed = {0: set(), 1: set()}
    for x in (first, 1 - first):
        for k in range(4):
            for position in range(64):
                while True:
                    page = solve_page(rng, [(k, position, 0x3F)])
                    own = (k, bloom_index(k, page))
                    others = {(j, bloom_index(j, page)) for j in range(4) if j != k}
                    if own not in suspect[x] and own not in needed[x] and not others & suspect[x]:
                        break
                targets[x].append((page, k))
                suspect[x].add(own)
                needed[x] |= others

    def avoiding(x, constraints):
        while True:
            page = solve_page(rng, constraints)
            if not {(j, bloom_index(j, page)) for j in range(4)} & suspect[x]:
                return page

    def same_bit(page, k):
        return solve_page(rng, [(k, bloom_index(k, page), 0x1FFF)])

    helpers = {0: [], 1: []}
    for x in (0, 1):
        for page, k in targets[x]:
            others = [j for j in range(4) if j != k]
            helpers[x].append(avoiding(x, [(j, bloom_index(j, page), 0x1FFF) for j in others[:2]]))
            helpers[x].append(avoiding(x, [(others[2], bloom_index(others[2], page), 0x1FFF)]))

    def insert(pages):
        for line, page in zip(fresh_lines(program, len(pages)), pages):
            program.event(*line, OP_DIRTY, page)
        program.idle()

    def flip_and_clear():
        if not program.model.filter_clear[1 - program.model.parity]:
            program.clear()
            program.clear_end()
        program.flip()
        program.walk_end()
        program.clear()
        program.clear_end()

    def check(x):
        for page, _ in targets[x]:
            assert not program.query(x, page), "target set by another page"
        for page in helpers[x]:
            program.query(x, page)
        program.query_wait()

    second = 1 - first
    insert([same_bit(page, k) for page, k in targets[first]])
    flip_and_clear()
    insert([same_bit(page, k) for page, k in targets[first]] + [same_bit(page, k) for page, k in targets[second]])
    flip_and_clear()
    insert(helpers[first] + [avoiding(first, [(k, bloom_index(k, page), 0x1FFF)]) for page, k in targets[second]])
    check(first)
    program.flip()
    program.walk_end()
    insert(helpers[second])
    check(second)


def apb_errors():
    program = Program("apberr", 6)
    # Commands before the memories are initialised
    program.flip(accepted=False)
    assert not program.command(CMD_CLEAR)
    program.wait(100)
    assert program.command(CMD_CLRCNT)
    program.init_end()

    program.read(REG_ID)
    program.read(REG_CMD)
    program.read(REG_ID | 2)
    program.read(REG_EPOCH | 1)
    for address in [0x020, 0x024, 0x03C, 0x100, 0x800, 0xFFC]:
        program.read(address)
        program.write(address, 0xFFFFFFFF)
    for address in [REG_ID, REG_STATUS, REG_EPOCH] + sorted(COUNTERS):
        program.write(address, CMD_FLIP)
    for value in [0, 3, 5, 6, 7, 8, 0x11, 0x101, 0x80000001, 0xFFFFFFFF]:
        assert not program.command(value)
    program.status()
    program.counters()

    lines = lines_of(program, 3)
    dirty_lines(program, lines)
    program.idle()
    for page in range(1, 6):
        program.query(0, (page * 0x9E3779B1 + 0x2F0A5C3) & PAGE_MASK)
    program.query_wait()
    program.counters()
    assert program.command(CMD_CLRCNT, REG_CMD | 3)
    program.counters()

    # Refusals while a held walk runs, while the filter is not clear and while it is cleared
    program.hold_clean_requests(0x5)
    program.flip()
    program.wait(100)
    program.flip(accepted=False)
    assert not program.command(CMD_CLEAR)
    program.read(REG_EPOCH)
    program.walk_end()
    program.flip(accepted=False)
    # A clear lasts 128 cycles, long enough for one more access to reach the core
    program.clear()
    program.flip(accepted=False)
    program.clear_end()
    dirty_lines(program, lines_of(program, 1))
    program.idle()
    program.flip()
    program.walk_end()
    program.clear()
    assert not program.command(CMD_CLEAR)
    program.clear_end()
    program.counters()

    # Accesses during a long core reset
    program.core_reset(1500)
    program.init_end()
    program.counters()
    return program


RUNS = [back_to_back, full_slots, walk_skip, previous_page, query_case, apb_errors, walk_close]


def main():
    for run in RUNS:
        program = run()
        path = program.finish()
        print(f"{os.path.relpath(path)}: {len(program.words)} words")


if __name__ == "__main__":
    main()
