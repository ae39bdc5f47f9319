import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from mfc_model import (  # noqa: E402
    GET,
    PERM_READ,
    PUT,
    Command,
    PageEntry,
    SlbEntry,
    order_is_legal,
    run,
)

ALL_COMPLETE = 0xFFFFFFFF

# Segment 1 (EA 0x1000_0000 to 0x1FFF_FFFF) maps to VSID 0x55.
SLB = [SlbEntry(esid=0x1, vsid=0x55)]
PAGES = {
    (0x55, 0x0002): PageEntry(rpn=0x80),
    (0x55, 0x0003): PageEntry(rpn=0x91),
    (0x55, 0x0004): PageEntry(rpn=0x100),
    (0x55, 0x0005): PageEntry(rpn=0x37),
    (0x55, 0x0006): PageEntry(rpn=0x44),
    (0x55, 0x0007): PageEntry(rpn=0x12, perm=PERM_READ),
}


def expect_bytes(memory, address, expected):
    actual = bytes(memory[address + i] for i in range(len(expected)))
    assert actual == bytes(expected), f"at {address:#x}: {actual.hex()} != {bytes(expected).hex()}"


def element(ea, size):
    return (size << 32 | ea & 0xFFFFFFFF).to_bytes(8, "little")


def test_one_byte_get():
    local = {0x402: b"\x77", 0x404: b"\x88"}
    fabric = {0x80002: 0x11, 0x80003: 0xA5, 0x80004: 0x22}
    command = Command(direction=GET, tag=5, size=1, lsa=0x403, ea=0x1000_2003)

    result = run([command], SLB, PAGES, local, fabric)

    expect_bytes(result.local_store, 0x402, [0x77, 0xA5, 0x88])
    assert result.error == 0
    assert result.complete == ALL_COMPLETE
    assert [(t.real, t.length) for t in result.transfers] == [(0x80003, 1)]


def test_aligned_16_byte_put():
    local = {0x1230: bytes(0x10 + i for i in range(16))}
    command = Command(direction=PUT, tag=7, size=16, lsa=0x1230, ea=0x1000_3040)

    result = run([command.encode()], SLB, PAGES, local, {})

    for i in range(16):
        assert result.fabric[0x91040 + i] == 0x10 + i
    assert 0x9103F not in result.fabric
    assert 0x91050 not in result.fabric
    assert result.error == 0


def test_page_crossing_get():
    fabric = {}
    for i in range(16):
        fabric[0x100FF0 + i] = 0xC0 + i
        fabric[0x37000 + i] = 0xD0 + i
    command = Command(direction=GET, tag=1, size=32, lsa=0x2000, ea=0x1000_4FF0)

    result = run([command], SLB, PAGES, None, fabric)

    expect_bytes(result.local_store, 0x2000, [0xC0 + i for i in range(16)])
    expect_bytes(result.local_store, 0x2010, [0xD0 + i for i in range(16)])
    assert [(t.ea, t.real, t.length) for t in result.transfers] == [
        (0x1000_4FF0, 0x100FF0, 16),
        (0x1000_5000, 0x37000, 16),
    ]
    assert result.error == 0


def test_list_get_follows_the_element_lsa_rule():
    # LSA_0 = 0x100 | 0xE = 0x10E, R_1 = 0x110, LSA_1 = 0x115, R_2 = 0x120, LSA_2 = 0x120
    elements = element(0x1000_600E, 2) + element(0x1000_6105, 1) + element(0x1000_6200, 16)
    local = {0x3000: elements}
    fabric = {0x4400E: 0x01, 0x4400F: 0x02, 0x44105: 0x03}
    for i in range(16):
        fabric[0x44200 + i] = 0x40 + i
    command = Command(direction=GET, tag=9, size=24, lsa=0x100, ea=0, is_list=True, list_lsa=0x3000)

    result = run([command], SLB, PAGES, local, fabric)

    expect_bytes(result.local_store, 0x10E, [0x01, 0x02])
    expect_bytes(result.local_store, 0x110, [0] * 5 + [0x03] + [0] * 10)
    expect_bytes(result.local_store, 0x120, [0x40 + i for i in range(16)])
    assert result.error == 0


def test_list_element_error_keeps_earlier_elements():
    elements = element(0x1000_6200, 16) + element(0x1000_6303, 2) + element(0x1000_6400, 16)
    local = {0x3000: elements}
    fabric = {0x44200 + i: 0x60 + i for i in range(16)}
    fabric.update({0x44400 + i: 0x70 + i for i in range(16)})
    command = Command(direction=GET, tag=4, size=24, lsa=0x500, ea=0, is_list=True, list_lsa=0x3000)

    result = run([command], SLB, PAGES, local, fabric)

    expect_bytes(result.local_store, 0x500, [0x60 + i for i in range(16)])
    expect_bytes(result.local_store, 0x510, [0] * 32)
    assert result.error == 1 << 4


def test_illegal_size_moves_nothing():
    fabric = {0x80000 + i: 0xEE for i in range(16)}
    command = Command(direction=GET, tag=2, size=3, lsa=0x800, ea=0x1000_2000)

    result = run([command], SLB, PAGES, None, fabric)

    expect_bytes(result.local_store, 0x800, [0] * 16)
    assert result.error == 1 << 2
    assert result.complete == ALL_COMPLETE
    assert result.transfers == []


def test_slb_miss_moves_nothing():
    local = {0x900: bytes(range(16))}
    command = Command(direction=PUT, tag=3, size=16, lsa=0x900, ea=0x2000_2000)

    result = run([command], SLB, PAGES, local, {})

    assert result.fabric == {}
    assert result.error == 1 << 3
    assert result.transfers == []


def test_put_without_write_permission():
    local = {0xA00: bytes(range(16))}
    fabric = {0x12000 + i: 0x99 for i in range(16)}
    command = Command(direction=PUT, tag=6, size=16, lsa=0xA00, ea=0x1000_7000)

    result = run([command], SLB, PAGES, local, fabric)

    assert all(result.fabric[0x12000 + i] == 0x99 for i in range(16))
    assert result.error == 1 << 6
    assert result.transfers == []


def test_fenced_get_may_not_pass_older_put():
    put = Command(direction=PUT, tag=0, size=16, lsa=0x0, ea=0x1000_2000)
    fenced_get = Command(direction=GET, tag=0, size=16, lsa=0x100, ea=0x1000_2000, fence=True)
    other_group = Command(direction=GET, tag=1, size=16, lsa=0x200, ea=0x1000_2000)
    commands = [put, fenced_get, other_group]

    assert order_is_legal(commands, [0, 1, 2])
    assert not order_is_legal(commands, [1, 0, 2])
    assert not order_is_legal(commands, [0, 2, 1])


def test_fenced_get_reads_older_put_data():
    local = {0x0: bytes(0x30 + i for i in range(16))}
    put = Command(direction=PUT, tag=0, size=16, lsa=0x0, ea=0x1000_2000)
    fenced_get = Command(direction=GET, tag=0, size=16, lsa=0x100, ea=0x1000_2000, fence=True)

    result = run([put, fenced_get], SLB, PAGES, local, {})

    expect_bytes(result.local_store, 0x100, [0x30 + i for i in range(16)])
    with pytest.raises(ValueError):
        run([put, fenced_get], SLB, PAGES, local, {}, order=[1, 0])


def test_command_word_round_trip():
    command = Command(direction=PUT, tag=31, size=16384, lsa=0x3FFF0, ea=0x1234_5678_9ABC_DEF0, fence=True)
    word = command.encode()

    assert word & 0xF == 0b0101
    assert word >> 4 & 0x1F == 31
    assert Command.decode(word) == command


def test_wrong_expectation_is_caught():
    local = {0x402: b"\x77", 0x404: b"\x88"}
    fabric = {0x80003: 0xA5}
    command = Command(direction=GET, tag=5, size=1, lsa=0x403, ea=0x1000_2003)

    result = run([command], SLB, PAGES, local, fabric)

    with pytest.raises(AssertionError):
        expect_bytes(result.local_store, 0x402, [0x77, 0x5A, 0x88])


def test_get_beat_with_fabric_error_is_not_written():
    fabric = {0x80000 + i: 0x10 + i for i in range(32)}
    command = Command(direction=GET, tag=8, size=32, lsa=0xC00, ea=0x1000_2000)

    result = run([command], SLB, PAGES, None, fabric, fabric_errors=[0x80010])

    expect_bytes(result.local_store, 0xC00, [0x10 + i for i in range(16)])
    expect_bytes(result.local_store, 0xC10, [0] * 16)
    assert result.error == 1 << 8
