import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from dlt_model import (CMD_CLEAR, CMD_CLRCNT, CMD_FLIP, MASKS, OP_CLEAN, OP_DIRTY, OP_RESERVED,
                       REG_EPOCH, REG_ID, Cluster, bloom_index, line_index)


def ready():
    cluster = Cluster()
    cluster.finish_init()
    return cluster


def test_hash_masks():
    # Bits 42:7 of 0x9E3779B97F4A7C15 are 0x1B97F4A7C15 >> 7
    assert MASKS[0] == 0x372FE94F8
    assert MASKS[1] == 0x6E5FD29F0
    assert bloom_index(0, 1 << 3) & 1 == 1
    assert bloom_index(0, 1) & 1 == 0
    a, b = 0x123456789, 0xFEDCBA987
    assert all(bloom_index(k, a ^ b) == bloom_index(k, a) ^ bloom_index(k, b) for k in range(4))


def test_event_rules():
    cluster = ready()
    cluster.event(1, 2, 300, 5, OP_DIRTY, 0xABC)
    index = line_index(1, 2, 300, 5)
    assert cluster.lines[index] == 1
    assert cluster.log[1][0] == [index]
    assert cluster.counters["pages"] == 1
    cluster.event(1, 2, 300, 5, OP_DIRTY, 0xDEF)
    cluster.event(1, 2, 300, 5, OP_RESERVED, 0)
    assert cluster.log[1][0] == [index] and cluster.counters["pages"] == 1
    assert cluster.query(0, 0xABC) and not cluster.query(0, 0xDEF)
    cluster.event(1, 2, 300, 5, OP_CLEAN, 0)
    assert cluster.lines[index] == 0


def test_flip_walk_and_skip():
    cluster = ready()
    for way in range(3):
        cluster.event(0, 0, 10, way, OP_DIRTY, 100 + way)
    assert cluster.command(CMD_FLIP)
    assert not cluster.command(CMD_FLIP)
    cluster.event(0, 0, 10, 1, OP_CLEAN, 0)
    cluster.event(0, 0, 10, 2, OP_DIRTY, 200)
    must, may = cluster.finish_walks()[0]
    assert must == [line_index(0, 0, 10, 0)]
    assert may == [line_index(0, 0, 10, 1), line_index(0, 0, 10, 2)]
    assert cluster.lines[line_index(0, 0, 10, 2)] == 2
    assert cluster.counters["cleans"] == 1


def test_log_overflow_scan():
    cluster = ready()
    for n in range(513):
        cluster.event(3, n % 4, n // 4, 0, OP_DIRTY, 7)
    assert len(cluster.log[3][0]) == 512 and cluster.overflow[3][0]
    assert cluster.counters["pages"] == 1
    cluster.command(CMD_FLIP)
    assert cluster.status() >> 8 & 0xF == 0b1000
    must, _ = cluster.finish_walks()[3]
    assert len(must) == 513


def test_commands_refused():
    cluster = Cluster()
    assert cluster.apb_write(0x004, CMD_FLIP)
    assert not cluster.apb_write(0x004, CMD_CLRCNT)
    cluster.finish_init()
    assert cluster.apb_write(0x004, 3)
    assert cluster.apb_write(REG_ID, CMD_FLIP)
    assert cluster.apb_read(0x020) == (True, 0)
    assert cluster.apb_read(REG_EPOCH | 2) == (False, 0)
    cluster.event(0, 0, 0, 0, OP_DIRTY, 1)
    assert cluster.command(CMD_FLIP)
    cluster.finish_walks()
    assert not cluster.command(CMD_FLIP)
    assert cluster.command(CMD_CLEAR)
    assert not cluster.command(CMD_CLEAR) and not cluster.command(CMD_FLIP)
    assert cluster.query(0, 12345)
    cluster.finish_clear()
    assert not cluster.query(0, 1)
    assert cluster.status() >> 16 & 3 == 0b01


def test_previous_page_forgotten_at_flip():
    cluster = ready()
    x = 0x5A5A5A5A5
    for epoch in range(6):
        if epoch == 4:
            cluster.event(0, 1, 7, 3, OP_DIRTY, x)
        else:
            cluster.event(1, 0, epoch, 0, OP_DIRTY, epoch)
        assert cluster.command(CMD_FLIP)
        cluster.finish_walks()
        assert cluster.command(CMD_CLEAR)
        cluster.finish_clear()
    assert cluster.epoch == 6 and not cluster.query(0, x)
    cluster.event(0, 2, 9, 5, OP_DIRTY, x)
    assert cluster.query(0, x)
