# ============================================================
# test_eco_fanout.py
# The ECO's stop on a touched net over the fanout limit
# ============================================================

# Runs eco/beam_last/fanout.tcl in OpenROAD on a small netlist of the
# kit's cells: a net at the limit (an antenna diode beside it does not
# count) passes, a net one load over it stops the script with error 11,
# and a clock net over it is left to the clock tree's own limit.

import os
import shutil
import subprocess
from pathlib import Path

import pytest

FANOUT_TCL = Path(__file__).resolve().parents[1] / "eco" / "beam_last" / "fanout.tcl"
LEF_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef"


def netlist(loads, diodes=0):
    """One buffer whose output net n drives loads inverters and diodes antenna cells."""
    lines = ["module fan (input a, output [%d:0] y);" % (loads - 1),
             "  wire n;",
             "  sg13g2_buf_1 drv (.A(a), .X(n));"]
    lines += ["  sg13g2_inv_1 load%d (.A(n), .Y(y[%d]));" % (i, i) for i in range(loads)]
    lines += ["  sg13g2_antennanp diode%d (.A(n));" % i for i in range(diodes)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, loads, diodes=0, net="n", rename=None):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef"):
        if not (LEF_DIR / lef).is_file():
            pytest.fail(f"missing {LEF_DIR / lef}")
    (tmp_path / "fan.v").write_text(netlist(loads, diodes))
    rename_line = f"[$block findNet n] rename {rename}\n" if rename else ""
    script = tmp_path / "check.tcl"
    script.write_text(
        f"read_lef {LEF_DIR / 'sg13g2_tech.lef'}\n"
        f"read_lef {LEF_DIR / 'sg13g2_stdcell.lef'}\n"
        f"read_verilog {tmp_path / 'fan.v'}\n"
        "link_design fan\n"
        "set block [ord::get_db_block]\n"
        + rename_line +
        f"source {FANOUT_TCL}\n"
        f"check_fanout [list [$block findNet {rename or net}]]\n"
        "puts FANOUT_CHECK_DONE\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_at_limit_passes(tmp_path):
    status, log = run_check(tmp_path, loads=8)
    assert status == 0, log
    assert "FANOUT_CHECK_DONE" in log
    assert "-0011]" not in log


def test_antenna_diodes_do_not_count(tmp_path):
    status, log = run_check(tmp_path, loads=8, diodes=2)
    assert status == 0, log
    assert "FANOUT_CHECK_DONE" in log


def test_over_limit_stops(tmp_path):
    status, log = run_check(tmp_path, loads=9)
    assert status != 0, log
    # utl::error gives an unregistered tool the prefix UKN
    assert "-0011] n has 9 loads, more than 8" in log, log
    assert "FANOUT_CHECK_DONE" not in log


def test_clock_net_left_to_the_tree(tmp_path):
    status, log = run_check(tmp_path, loads=12, rename="clknet_0_test")
    assert status == 0, log
    assert "FANOUT_CHECK_DONE" in log
