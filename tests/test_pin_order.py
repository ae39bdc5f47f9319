import io
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from pin_order import pin_order, write_table  # noqa: E402

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
"""

# A vertical M5 pin 24 x 84 nm and a horizontal M4 pin 84 x 24 nm, as the placer draws them
PINS = {
    "north_b": """    - north_b + NET north_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 7958 ) N ;""",
    "north_a": """    - north_a + NET north_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -41 ) ( 12 42 )
        + PLACED ( 3000 7958 ) N ;""",
    "west[0]": """    - west[0] + NET west[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2000 ) N ;""",
    "east": """    - east + NET east + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9958 5000 ) E ;""",
    "south": """    - south + NET south + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) S ;""",
    "VDD": """    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -980 -3999 ) ( 980 4000 )
        + FIXED ( 5000 4000 ) N ;""",
}


def design(pins):
    pins = list(pins)
    body = "\n".join(pins)
    return f"{HEADER}PINS {len(pins)} ;\n{body}\nEND PINS\nEND DESIGN\n"


def csv_text(table):
    handle = io.StringIO()
    write_table(table, handle)
    return handle.getvalue()


def test_each_port_is_on_its_edge_in_order():
    table = pin_order(design(PINS.values()))
    rows = {row["port"]: row for row in table}
    assert [row["port"] for row in table] == ["north_b", "north_a", "east", "south", "west[0]"]
    assert [(rows[name]["edge"], rows[name]["order"]) for name in ("north_b", "north_a", "east", "south", "west[0]")] == [
        ("N", 1), ("N", 2), ("E", 1), ("S", 1), ("W", 1)]
    assert (rows["west[0]"]["layer"], rows["west[0]"]["x_um"], rows["west[0]"]["y_um"]) == ("M4", "0.042", "2.000")


def test_rotated_pin_keeps_its_shape():
    rows = {row["port"]: row for row in pin_order(design(PINS.values()))}
    assert (rows["east"]["width_um"], rows["east"]["height_um"]) == ("0.084", "0.024")
    assert (rows["east"]["x_um"], rows["east"]["y_um"]) == ("9.958", "5.000")
    assert (rows["south"]["x_um"], rows["south"]["y_um"]) == ("5.000", "0.042")


def test_half_unit_centre_is_exact():
    rows = {row["port"]: row for row in pin_order(design(PINS.values()))}
    assert rows["north_a"]["y_um"] == "7.9585"
    assert rows["north_a"]["height_um"] == "0.083"


def test_supply_pins_are_left_out():
    ports = [row["port"] for row in pin_order(design(PINS.values()))]
    assert "VDD" not in ports
    assert len(ports) == 5


def test_order_does_not_depend_on_the_def():
    forward = csv_text(pin_order(design(PINS.values())))
    backward = csv_text(pin_order(design(reversed(PINS.values()))))
    assert forward == backward
    assert forward.splitlines()[0] == "port,direction,edge,order,layer,x_um,y_um,width_um,height_um"


def test_port_inside_the_die_fails():
    moved = dict(PINS)
    moved["south"] = PINS["south"].replace("( 5000 42 )", "( 5000 400 )")
    with pytest.raises(SystemExit, match="port south touches no die edge"):
        pin_order(design(moved.values()))


def test_def_without_signal_ports_fails():
    with pytest.raises(SystemExit, match="no signal ports"):
        pin_order(design([PINS["VDD"]]))
