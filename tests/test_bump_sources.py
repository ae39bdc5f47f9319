import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from bump_sources import bumps, sources  # noqa: E402
from def_reader import Layout  # noqa: E402


def mesh(die, pitch, pad):
    """M9 straps of each bump's net at 2.5 um and 7.5 um either side of every bump column."""
    wires = []
    columns = sorted({(net, x) for net, x, _ in bumps(die, pitch, pad)})
    for net, x in columns:
        for offset in (-7.5, -2.5, 2.5, 7.5):
            strap = round((x + offset) * 1000)
            wires.append((net, "M9", 1600, strap, 0, strap, round(die[3] * 1000)))
    return wires


def test_array_fills_the_frozen_die():
    die = (0.0, 0.0, 183.276, 238.14)
    sites = list(bumps(die, 50.0, 16.0))
    assert len(sites) == 20
    xs = sorted({x for _, x, _ in sites})
    ys = sorted({y for _, _, y in sites})
    assert xs[0] == pytest.approx(16.638) and xs[-1] == pytest.approx(166.638)
    assert ys[0] == pytest.approx(19.07) and ys[-1] == pytest.approx(219.07)
    assert sum(net == "VDD" for net, _, _ in sites) == 10


def test_each_strap_under_a_pad_is_fed_along_it():
    die = (0.0, 0.0, 183.276, 238.14)
    layout = Layout(units=1000, die=tuple(round(value * 1000) for value in die),
                    special_wires=mesh(die, 50.0, 16.0))
    found = sources(layout, 50.0, 16.0)
    assert len(found["VDD"]) == 10 * 4 * 8
    first = [point for point in found["VDD"] if point[1] == pytest.approx(16.638 - 7.5)]
    assert [point[2] for point in first[:8]] == pytest.approx([12.07 + 2 * index for index in range(8)])


def test_bump_without_a_strap_fails():
    die = (0.0, 0.0, 183.276, 238.14)
    wires = [wire for wire in mesh(die, 50.0, 16.0) if wire[0] != "VSS"]
    layout = Layout(units=1000, die=tuple(round(value * 1000) for value in die), special_wires=wires)
    with pytest.raises(SystemExit, match="no M9 strap of VSS"):
        sources(layout, 50.0, 16.0)
