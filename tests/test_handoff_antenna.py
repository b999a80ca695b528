# ============================================================
# test_handoff_antenna.py
# Antenna figures written into a block's hand-off LEF
# ============================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = os.environ.get("HANDOFF_ANTENNA",
                        str(Path(__file__).resolve().parents[1] / "scripts" / "handoff_antenna.py"))

# ------------------------------------------------------------
# Library and block views
# ------------------------------------------------------------


def diff(area, layers):
    return "".join(f"    ANTENNADIFFAREA {area} LAYER {layer} ;\n" for layer in layers)


def gate(area, layers):
    return "    ANTENNAMODEL OXIDE1 ;\n" + "".join(f"      ANTENNAGATEAREA {area} LAYER {layer} ;\n" for layer in layers)


def library(macros):
    return "VERSION 5.8 ;\n" + "".join(
        f"MACRO {macro}\n" + "".join(f"  PIN {pin}\n{antenna}  END {pin}\n" for pin, antenna in pins.items())
        + f"END {macro}\n" for macro, pins in macros.items()) + "END LIBRARY\n"


# The flop's D repeats one gate area on two layers, which counts once.
CELLS = library({"buf": {"A": gate("0.1807", ["Metal1"]), "X": diff("0.7086", ["Metal1"])},
                 "dff": {"D": gate("0.1378", ["Metal1", "Metal2"])}})
BLOCK_LEF = library({"blk": {"si": gate("0.3276", ["Metal3"]),
                             "so": diff("1.4172", ["Metal3"]) + gate("0.1807", ["Metal3"]),
                             "spare": "", "dead": ""}})

BLOCK_NETLIST = """\
module blk (si, so, spare, dead);
  input si;
  output so;
  input spare;
  input dead;
  wire n1;
  buf u1 (.A(si), .X(n1));
  and2 u2 (.A(n1), .B(dead), .X(so));
endmodule
"""

NETS = """\
pin in_a INPUT
  u_buf buf A
  u_dff dff D
pin out_x OUTPUT
  u_buf2 buf X
pin scan_in[0] INPUT
  u_blk blk si
pin scan_out[0] OUTPUT
  u_blk blk so
pin floating INPUT
  u_blk blk spare
"""

PINS = {"in_a": ("INPUT", ["Metal2", "Metal3"]), "out_x": ("OUTPUT", ["Metal3", "Metal4"]),
        "scan_in[0]": ("INPUT", ["Metal2"]), "scan_out[0]": ("OUTPUT", ["Metal2"]),
        "floating": ("INPUT", ["Metal2"])}

GATE_IN_A = gate("0.3185", ["Metal2", "Metal3"])


def lef_pin(name, antenna="", use="SIGNAL"):
    direction, layers = PINS.get(name, ("INOUT", ["TopMetal2"]))
    shapes = "".join(f"      LAYER {layer} ;\n        RECT 0 0 1 1 ;\n" for layer in layers)
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n{antenna}"
            f"    PORT\n{shapes}    END\n  END {name}\n")


def top_lef(antenna=None):
    return ('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nMACRO top\n  CLASS BLOCK ;\n  SIZE 200 BY 200 ;\n'
            + "".join(lef_pin(name, (antenna or {}).get(name, "")) for name in PINS)
            + lef_pin("VDD", use="POWER") + "END top\nEND LIBRARY\n")


def run(tmp_path, nets=NETS, lef=None):
    texts = {"cells.lef": CELLS, "blk.lef": BLOCK_LEF, "blk.v": BLOCK_NETLIST,
             "pin_nets.txt": nets, "top.lef": lef or top_lef()}
    for name, text in texts.items():
        (tmp_path / name).write_text(text)
    command = [sys.executable, SCRIPT, tmp_path / "top.lef", tmp_path / "pin_nets.txt",
               "--cells", tmp_path / "cells.lef", "--block", tmp_path / "blk.lef", tmp_path / "blk.v"]
    return subprocess.run(command, capture_output=True, text=True)


def pin_text(tmp_path, name):
    text = (tmp_path / "top.lef").read_text()
    return re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S).group(0)


# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

@pytest.fixture
def annotated(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    return result


def test_input_pin_sums_gate_areas(tmp_path, annotated):
    assert pin_text(tmp_path, "in_a") == lef_pin("in_a", GATE_IN_A)


def test_output_pin_takes_driver_diff_area(tmp_path, annotated):
    assert pin_text(tmp_path, "out_x") == lef_pin("out_x", diff("0.7086", ["Metal3", "Metal4"]))


def test_scan_pins_take_block_pin_figures(tmp_path, annotated):
    assert pin_text(tmp_path, "scan_in[0]") == lef_pin("scan_in[0]", gate("0.3276", ["Metal2"]))
    assert pin_text(tmp_path, "scan_out[0]") == lef_pin(
        "scan_out[0]", diff("1.4172", ["Metal2"]) + gate("0.1807", ["Metal2"]))
    assert annotated.stdout == (
        f"handoff_antenna: {tmp_path / 'top.lef'}: 4 of 5 signal pins with antenna data "
        "(3 ANTENNAGATEAREA, 2 ANTENNADIFFAREA), 2 of them straight from a block pin, "
        "without: floating (no antenna area on the net)\n")


def test_unconnected_block_pin_without_data_is_accepted(tmp_path, annotated):
    assert pin_text(tmp_path, "floating") == lef_pin("floating")


# ------------------------------------------------------------
# Failures
# ------------------------------------------------------------

@pytest.mark.parametrize("nets, lef, message", [
    (NETS.replace("blk spare", "blk dead"), None,
     "floating: blk/dead (u_blk) has no antenna data in {blk.lef}"),
    (NETS.replace("dff D", "dffx D"), None, "in_a: dffx/D (u_dff) is in none of the LEFs"),
    (NETS, top_lef({"in_a": GATE_IN_A}), "LEF pin in_a has antenna data already"),
    (NETS.replace("pin floating INPUT\n  u_blk blk spare\n", ""), None,
     "LEF pin floating is not a pin of {pin_nets.txt}"),
], ids=["used_block_pin_without_data", "unknown_master", "already_annotated", "pin_missing_from_nets"])
def test_failure_leaves_lef_unchanged(tmp_path, nets, lef, message):
    before = (lef or top_lef()).encode()
    result = run(tmp_path, nets, lef)
    message = re.sub(r"\{(.+?)\}", lambda name: str(tmp_path / name.group(1)), message)
    assert result.returncode == 1
    assert result.stdout == f"handoff_antenna: {message}\n"
    assert result.stderr == f"handoff_antenna: 1 errors, {tmp_path / 'top.lef'} left as it was\n"
    assert (tmp_path / "top.lef").read_bytes() == before
