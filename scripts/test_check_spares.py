import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_spares.py"

SPARES = "INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 AND2x2 OR2x2 BUFx2".split()

# master: inputs, output, width in sites
CELLS = {
    "INVx2_ASAP7_75t_R": (["A"], "Y", 3),
    "NAND2x1_ASAP7_75t_R": (["A", "B"], "Y", 4),
    "NAND2x1_ASAP7_75t_L": (["A", "B"], "Y", 4),
    "NOR2x1_ASAP7_75t_R": (["A", "B"], "Y", 4),
    "AOI22x1_ASAP7_75t_R": (["A1", "A2", "B1", "B2"], "Y", 10),
    "OAI22x1_ASAP7_75t_R": (["A1", "A2", "B1", "B2"], "Y", 10),
    "AND2x2_ASAP7_75t_R": (["A", "B"], "Y", 6),
    "OR2x2_ASAP7_75t_R": (["A", "B"], "Y", 6),
    "BUFx2_ASAP7_75t_R": (["A"], "Y", 5),
    "TIELOx1_ASAP7_75t_R": ([], "L", 3),
    "DFFHQNx1_ASAP7_75t_R": (["CLK", "D"], "QN", 20),
}
SITE = 54
ROW = 270

# three groups in each row over a spine 90 um long and 21.6 um high
COLUMNS = 3
SPINE = (20250, 41850)
GROUP_ROWS = [20, 60]
BANKS = [("u_bank0", 0, 41850, "N"), ("u_bank1", 50000, 41850, "N"),
         ("u_bank2", 0, 0, "FS"), ("u_bank3", 50000, 0, "FS")]

SETTINGS = {
    "RCU_SPARE_CELLS": " ".join(SPARES),
    "RCU_SPARE_TIE": "TIELOx1",
    "RCU_SPARE_COLUMNS": str(COLUMNS),
    "RCU_SPARE_ROWS": "0.25 0.75",
    "RCU_SPARE_MAX_GAP": "32",
}


def lef_text():
    lines = ["VERSION 5.8 ;", "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.27 ;", "END asap7sc7p5t"]
    for master, (inputs, output, sites) in CELLS.items():
        kind = "CORE TIELOW" if master.startswith("TIELO") else "CORE"
        lines += [f"MACRO {master}", f"  CLASS {kind} ;", f"  SIZE {sites * SITE / 1000:.3f} BY 0.27 ;"]
        for pin, direction, use in [(p, "INPUT", "SIGNAL") for p in inputs] + [
                (output, "OUTPUT", "SIGNAL"), ("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {pin}"]
        lines.append(f"END {master}")
    return "\n".join(lines + ["END LIBRARY"]) + "\n"


BANK_LEF = """VERSION 5.8 ;
MACRO rcu_bank
  CLASS BLOCK ;
  SIZE 40 BY 20.25 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END rcu_bank
END LIBRARY
"""


def write_config(tmp_path, **changes):
    (tmp_path / "platform" / "lef").mkdir(parents=True, exist_ok=True)
    (tmp_path / "platform" / "lef" / "cells.lef").write_text(lef_text())
    (tmp_path / "rcu_bank.lef").write_text(BANK_LEF)
    settings = dict(SETTINGS, **changes)
    lines = [f"export PLATFORM_DIR = {tmp_path / 'platform'}", f"export ADDITIONAL_LEFS = {tmp_path / 'rcu_bank.lef'}"]
    lines += [f"export {name} = {value}" for name, value in settings.items() if value is not None]
    config = tmp_path / "config.mk"
    config.write_text("\n".join(lines) + "\n")
    return config


def group_width():
    return sum(CELLS[c + "_ASAP7_75t_R"][2] for c in SPARES + ["TIELOx1"]) * SITE


def layout():
    components, nets = {}, {}
    for name, x, y, orient in BANKS:
        components[name] = ["rcu_bank", "FIXED", x, y, orient]

    for n in range(2 * COLUMNS):
        row, column = divmod(n, COLUMNS)
        y = SPINE[0] + GROUP_ROWS[row] * ROW
        x = round((15000 + 30000 * column - group_width() / 2) / SITE) * SITE
        tie_net = nets[f"spare_g{n:02d}_lo"] = []
        for k, cell in enumerate(SPARES + ["TIELOx1"]):
            master = cell + "_ASAP7_75t_R"
            name = f"spare_g{n:02d}_tie" if k == len(SPARES) else f"spare_g{n:02d}_c{k:02d}"
            components[name] = [master, "FIXED", x, y, "N"]
            inputs, output, sites = CELLS[master]
            tie_net += [(name, pin) for pin in inputs] if inputs else [(name, output)]
            x += sites * SITE

    # a register block around group 04, the ingress around group 00, the drain unit around group 02
    for name, x, y in [("u_regs.cfg\\[0\\]", 43000, 35100), ("u_regs.cfg\\[1\\]", 47000, 38070),
                       ("u_ingress.credit\\[0\\]", 10000, 23220), ("\\u_ingress.state", 20000, 28080),
                       ("u_drain.head\\[0\\]", 70000, 23220), ("u_drain.head\\[1\\]", 80000, 28080)]:
        components[name] = ["DFFHQNx1_ASAP7_75t_R", "PLACED", x, y, "N"]
    nets["clk"] = [("PIN", "clk")] + [(n, "CLK") for n, c in components.items() if c[0].startswith("DFF")]
    nets["cfg_q0"] = [("u_regs.cfg\\[0\\]", "QN"), ("u_regs.cfg\\[1\\]", "D")]
    return {"components": components, "nets": nets}


def write_def(path, design):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rcu ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 90000 62100 ) ;"]
    for k in range((SPINE[1] - SPINE[0]) // ROW):
        lines.append(f"ROW ROW_{k} asap7sc7p5t 0 {SPINE[0] + k * ROW} {'FS' if k % 2 else 'N'} "
                     f"DO {90000 // SITE} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(design['components'])} ;")
    for name, (master, status, x, y, orient) in design["components"].items():
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 1 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 0 31000 ) N ;",
              "END PINS", f"NETS {len(design['nets'])} ;"]
    for name, pins in design["nets"].items():
        lines.append(f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(tmp_path, design, *options, config=None):
    def_file = write_def(tmp_path / "place.def", design) if design is not None else tmp_path / "place.def"
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_file),
                             "--config", str(config or write_config(tmp_path)), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def move_group(design, n, dx=0, dy=0):
    for name, component in design["components"].items():
        if name.startswith(f"spare_g{n:02d}_"):
            component[2] += dx
            component[3] += dy


def test_good_layout_passes(tmp_path):
    status, output = run(tmp_path, layout())
    assert status == 0, output
    assert "groups: 6 (2 rows of 3 planned)" in output
    assert "cells: 66 spare cells and 6 ties" in output
    assert "area: %.2f um2" % (6 * group_width() / 1000 * 0.27) in output
    assert "other cells: 6 logic, 0 physical, 4 macros" in output
    assert "register block (u_regs.*, x 43.00 to 48.08, y 35.10 to 38.34 um): groups 04" in output
    assert "MISS" not in output
    assert output.splitlines()[-1] == "PASS: rcu spares"


def missing_cell(design):
    del design["components"]["spare_g01_c03"]
    design["nets"]["spare_g01_lo"] = [p for p in design["nets"]["spare_g01_lo"] if p[0] != "spare_g01_c03"]


def wrong_master(design):
    design["components"]["spare_g02_c03"][0] = "NOR2x1_ASAP7_75t_R"


def wrong_threshold(design):
    design["components"]["spare_g02_c02"][0] = "NAND2x1_ASAP7_75t_L"


def placed_spare(design):
    design["components"]["spare_g04_c05"][1] = "PLACED"


def untied_input(design):
    design["nets"]["spare_g03_lo"].remove(("spare_g03_c04", "B"))


def driving_output(design):
    design["nets"]["stray"] = [("spare_g05_c01", "Y"), ("u_regs.cfg\\[0\\]", "D")]


def far_group(design):
    move_group(design, 1, dx=15000)


def empty_register_block(design):
    for name in ("u_regs.cfg\\[0\\]", "u_regs.cfg\\[1\\]"):
        design["components"][name][2] += 15000
        design["components"][name][3] -= 4000


def missing_group(design):
    for name in [n for n in design["components"] if n.startswith("spare_g05_")]:
        del design["components"][name]
    del design["nets"]["spare_g05_lo"]


def stray_spare(design):
    design["components"]["spare_g06_c00"] = ["INVx2_ASAP7_75t_R", "FIXED", 30000, 30510, "N"]


def crowded_tie_net(design):
    design["nets"]["spare_g00_lo"].append(("u_regs.cfg\\[0\\]", "D"))


def loose_tie(design):
    design["components"]["spare_g02_tie"][2] += SITE


def group_in_bank(design):
    move_group(design, 3, dy=10 * ROW * 2)


@pytest.mark.parametrize("change, message", [
    (missing_cell, "group 01 has no spare_g01_c03 (NAND2x1_ASAP7_75t_R)"),
    (wrong_master, "spare_g02_c03 is NOR2x1_ASAP7_75t_R, not NAND2x1_ASAP7_75t_R"),
    (wrong_threshold, "spare_g02_c02 is NAND2x1_ASAP7_75t_L, not NAND2x1_ASAP7_75t_R"),
    (placed_spare, "spare_g04_c05 is PLACED, not FIXED"),
    (untied_input, "spare_g03_c04 pin B is on no net, not spare_g03_lo"),
    (driving_output, "spare_g05_c01 output Y drives net stray"),
    (far_group, "row 0: groups 00 and 01 are 44.97 um apart, over 32"),
    (empty_register_block, "no group centre lies in the register block"),
    (missing_group, "1 of 6 groups are missing (05)"),
    (missing_group, "row 1: group 04 is 45.02 um from the spine's east end, over 32"),
    (stray_spare, "spare_g06_c00 is no part of the plan's 6 groups"),
    (crowded_tie_net, "tie net spare_g00_lo also holds u_regs.cfg\\[0\\]/D"),
    (loose_tie, "group 02 does not abut at spare_g02_tie"),
    (group_in_bank, "group 03 has 12 cells outside the spine (spare_g03_c00)"),
])
def test_bad_layout_fails(tmp_path, change, message):
    design = layout()
    change(design)
    status, output = run(tmp_path, design)
    assert status == 1, output
    assert f"MISS: {message}" in output
    assert output.splitlines()[-1] == "FAIL: rcu spares"


def use_spare(design):
    design["nets"]["spare_g03_lo"] = [p for p in design["nets"]["spare_g03_lo"] if p[0] != "spare_g03_c02"]
    design["nets"]["eco_a"] = [("u_regs.cfg\\[1\\]", "QN"), ("spare_g03_c02", "A")]
    design["nets"]["eco_b"] = [("u_regs.cfg\\[0\\]", "D"), ("spare_g03_c02", "Y")]
    design["nets"]["cfg_q0"].append(("spare_g03_c02", "B"))


def test_used_spare_passes_when_named(tmp_path):
    design = layout()
    use_spare(design)
    status, output = run(tmp_path, design)
    assert status == 1, output
    assert "MISS: spare_g03_c02 output Y drives net eco_b" in output
    assert "MISS: spare_g03_c02 pin A is on eco_a, not spare_g03_lo" in output

    status, output = run(tmp_path, design, "--used", "spare_g03_c02")
    assert status == 0, output
    assert "used: spare_g03_c02 (NAND2x1_ASAP7_75t_R) drives eco_b, A on eco_a, B on cfg_q0" in output
    assert output.splitlines()[-1] == "PASS: rcu spares"


@pytest.mark.parametrize("name", ["spare_g03_c02", "spare_g03"])
def test_used_spare_still_tied_fails(tmp_path, name):
    status, output = run(tmp_path, layout(), "--used", name)
    assert status == 1, output
    assert "MISS: used spare spare_g03_c02 still has pin A on spare_g03_lo" in output
    assert "MISS: used spare spare_g03_c02 drives no net" in output


def test_used_names_a_spare(tmp_path):
    status, output = run(tmp_path, layout(), "--used", "spare_g03_tie")
    assert status == 1, output
    assert "MISS: --used spare_g03_tie names no spare cell or group of this layout" in output


@pytest.mark.parametrize("name", sorted(SETTINGS))
def test_missing_setting_fails(tmp_path, name):
    status, output = run(tmp_path, layout(), config=write_config(tmp_path, **{name: None}))
    assert status == 1, output
    assert f"setting {name} is not set" in output
    assert output.splitlines()[-1] == "FAIL: rcu spares"


def test_missing_def_fails(tmp_path):
    status, output = run(tmp_path, None)
    assert status == 1, output
    assert "cannot read DEF" in output
    assert output.splitlines()[-1] == "FAIL: rcu spares"


def test_def_without_nets_fails(tmp_path):
    path = write_def(tmp_path / "place.def", layout())
    path.write_text(re.sub(r"^NETS .*?^END NETS\n", "", path.read_text(), flags=re.S | re.M))
    status, output = run(tmp_path, None)
    assert status == 1, output
    assert "has no NETS section" in output
    assert output.splitlines()[-1] == "FAIL: rcu spares"


def test_unread_component_fails(tmp_path):
    path = write_def(tmp_path / "place.def", layout())
    path.write_text(path.read_text().replace("    - spare_g00_c03 ", "    spare_g00_c03 "))
    status, output = run(tmp_path, None)
    assert status == 1, output
    assert "declares 82 COMPONENTS but 81 could be read" in output
    assert output.splitlines()[-1] == "FAIL: rcu spares"
