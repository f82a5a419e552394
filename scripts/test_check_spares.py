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
    "SDFHx1_ASAP7_75t_R": (["CLK", "D", "SE", "SI"], "QN", 20),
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


def add_group(components, nets, n, x, y):
    tie_net = nets[f"spare_g{n:02d}_lo"] = []
    for k, cell in enumerate(SPARES + ["TIELOx1"]):
        master = cell + "_ASAP7_75t_R"
        name = f"spare_g{n:02d}_tie" if k == len(SPARES) else f"spare_g{n:02d}_c{k:02d}"
        components[name] = [master, "FIXED", x, y, "N"]
        inputs, output, sites = CELLS[master]
        tie_net += [(name, pin) for pin in inputs] if inputs else [(name, output)]
        x += sites * SITE


def layout():
    components, nets = {}, {}
    for name, x, y, orient in BANKS:
        components[name] = ["rcu_bank", "FIXED", x, y, orient]

    for n in range(2 * COLUMNS):
        row, column = divmod(n, COLUMNS)
        y = SPINE[0] + GROUP_ROWS[row] * ROW
        x = round((15000 + 30000 * column - group_width() / 2) / SITE) * SITE
        add_group(components, nets, n, x, y)

    # a register block around group 04, the ingress around group 00, the drain unit around group 02
    for name, x, y in [("u_regs.cfg\\[0\\]", 43000, 35100), ("u_regs.cfg\\[1\\]", 47000, 38070),
                       ("u_ingress.credit\\[0\\]", 10000, 23220), ("\\u_ingress.state", 20000, 28080),
                       ("u_drain.head\\[0\\]", 70000, 23220), ("u_drain.head\\[1\\]", 80000, 28080)]:
        components[name] = ["DFFHQNx1_ASAP7_75t_R", "PLACED", x, y, "N"]
    nets["clk"] = [("PIN", "clk")] + [(n, "CLK") for n, c in components.items() if c[0].startswith("DFF")]
    nets["cfg_q0"] = [("u_regs.cfg\\[0\\]", "QN"), ("u_regs.cfg\\[1\\]", "D")]
    return {"components": components, "nets": nets}


def write_def(path, design):
    name, (width, height) = design.get("name", "rcu"), design.get("die", (90000, 62100))
    x, y, rows, sites = design.get("rows", (0, SPINE[0], (SPINE[1] - SPINE[0]) // ROW, 90000 // SITE))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for k in range(rows):
        lines.append(f"ROW ROW_{k} asap7sc7p5t {x} {y + k * ROW} {'FS' if k % 2 else 'N'} "
                     f"DO {sites} BY 1 STEP {SITE} 0 ;")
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


# bank: four SRAMs along a core of 2200 sites and 100 rows, north row at 22 um and south row at 8 um
CORE_EDGE = 540
CORE_SITES = 2200
CORE_ROWS = 100
SRAMS = [20000, 50000, 80000, 110000]
SRAM_Y = 15000
REGISTER = 20 * SITE

BANK_SETTINGS = {
    "RCU_SPARE_CELLS": " ".join(SPARES),
    "RCU_SPARE_TIE": "TIELOx1",
    "RCU_SPARE_COLUMNS": "8",
    "RCU_SPARE_NORTH_Y": "22",
    "RCU_SPARE_SRAM_WEST": "5 16",
    "RCU_SPARE_SOUTH_Y": "8",
    "RCU_SPARE_MAX_GAP": "20",
    "RCU_SPARE_MAX_DISTANCE": "12",
}

SRAM_LEF = """VERSION 5.8 ;
MACRO regfile_32x16
  CLASS BLOCK ;
  SIZE 8 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END regfile_32x16
END LIBRARY
"""

# register offsets from a group centre, in dbu
LANE_REGISTERS = [("s1_exponent\\[0\\]", 1620, 1350), ("s1_sign", -540, -270)]
OTHER_REGISTERS = [
    ("u_tags.entry_tag\\[0\\]\\[1\\]", "DFFHQNx1", 9, 2700, -1080),
    ("\\u_tags.fifo_count\\[2\\]", "SDFHx1", 10, 0, 2160),
    ("u_pipe.out_valid", "SDFHx1", 15, -3240, 1350),
    ("u_pipe.out_data\\[3\\]", "DFFHQNx1", 14, 540, 270),
]


def write_bank_config(tmp_path, **changes):
    (tmp_path / "platform" / "lef").mkdir(parents=True, exist_ok=True)
    (tmp_path / "platform" / "lef" / "cells.lef").write_text(lef_text())
    (tmp_path / "regfile.lef").write_text(SRAM_LEF)
    settings = dict(BANK_SETTINGS, **changes)
    lines = [f"export PLATFORM_DIR = {tmp_path / 'platform'}", f"export ADDITIONAL_LEFS = {tmp_path / 'regfile.lef'}"]
    lines += [f"export {name} = {value}" for name, value in settings.items() if value is not None]
    config = tmp_path / "bank.mk"
    config.write_text("\n".join(lines) + "\n")
    return config


def row_at(height):
    return CORE_EDGE + round((height - CORE_EDGE - ROW / 2) / ROW) * ROW


def site_at(centre_x):
    return CORE_EDGE + round((centre_x - group_width() / 2 - CORE_EDGE) / SITE) * SITE


def bank_layout():
    components, nets, centres = {}, {}, {}
    for k, x in enumerate(SRAMS):
        components[f"u_pipe.memories\\[{k}\\].u_sram.u_macro"] = ["regfile_32x16", "FIXED", x, SRAM_Y, "N"]

    pitch = CORE_SITES * SITE / 8
    for n in range(16):
        if n < 8:
            x, y = site_at(SRAMS[n // 2] - (5000, 16000)[n % 2]), row_at(22000)
        else:
            x, y = site_at(CORE_EDGE + (n - 8 + 0.5) * pitch), row_at(8000)
        add_group(components, nets, n, x, y)
        centres[n] = (x + group_width() // 2, y + ROW // 2)

    def register(name, master, n, dx, dy):
        x, y = centres[n]
        components[name] = [master + "_ASAP7_75t_R", "PLACED", x + dx - REGISTER // 2, y + dy - ROW // 2, "N"]

    # lane K beside group K, lane 2 with escaped dots
    for lane in range(8):
        prefix = "u_pipe\\.lanes\\[2\\]\\.u_add\\." if lane == 2 else f"u_pipe.lanes\\[{lane}\\].u_add."
        for name, dx, dy in LANE_REGISTERS:
            register(prefix + name, "DFFHQNx1", lane, dx, dy)
    for name, master, n, dx, dy in OTHER_REGISTERS:
        register(name, master, n, dx, dy)

    # far from every group, but in no unit
    for name, master in [("u_pipe.lanes\\[0\\].u_add.s2_sum\\[0\\]", "DFFHQNx1_ASAP7_75t_R"),
                         ("u_tags_shadow.q", "DFFHQNx1_ASAP7_75t_R"), ("u_tags.fanout", "BUFx2_ASAP7_75t_R")]:
        components[name] = [master, "PLACED", 118000, 26730, "N"]
    nets["clk"] = [("PIN", "clk")] + [(n, "CLK") for n, c in components.items() if c[0][:3] in ("DFF", "SDF")]

    rows = (CORE_EDGE, CORE_EDGE, CORE_ROWS, CORE_SITES)
    die = (CORE_SITES * SITE + 2 * CORE_EDGE, CORE_ROWS * ROW + 2 * CORE_EDGE)
    return {"name": "rcu_bank", "die": die, "rows": rows, "components": components, "nets": nets}


def run_bank(tmp_path, design, *options, config=None):
    return run(tmp_path, design, "--level", "rcu_bank", *options, config=config or write_bank_config(tmp_path))


def test_good_bank_passes(tmp_path):
    status, output = run_bank(tmp_path, bank_layout())
    assert status == 0, output
    assert "groups: 16 (2 rows of 8 planned)" in output
    assert "cells: 176 spare cells and 16 ties" in output
    assert "area: %.2f um2" % (16 * group_width() / 1000 * 0.27) in output
    assert "other cells: 23 logic, 0 physical, 4 macros" in output
    assert "SRAM 1 u_pipe.memories\\[1\\].u_sram.u_macro, x 50.00 to 58.00 um: " \
           "group 02 at x 44.98 um (planned 45.00), group 03 at x 34.02 um (planned 34.00)" in output
    assert "south row at 8.00 um: 8 groups, ends 7.40 and 7.40 um, largest gap 14.90 um" in output
    for lane in range(8):
        assert f"distance: lane {lane} stage 1, 2 registers, largest 2.97 um (group {lane:02d}), mean 1.89 um" in output
    assert "distance: tag unit, 2 registers, largest 3.78 um (group 09), mean 2.97 um" in output
    assert "distance: drain logic, 2 registers, largest 4.59 um (group 15), mean 2.70 um" in output
    assert "MISS" not in output
    assert output.splitlines()[-1] == "PASS: rcu_bank spares"


def bank_missing_group(design):
    for name in [n for n in design["components"] if n.startswith("spare_g05_")]:
        del design["components"][name]
    del design["nets"]["spare_g05_lo"]


def bank_placed_spare(design):
    design["components"]["spare_g09_c05"][1] = "PLACED"


def north_group_over_sram(design):
    move_group(design, 2, dx=112 * SITE)


def group_off_row(design):
    move_group(design, 12, dy=10 * ROW)


def group_on_other_row(design):
    move_group(design, 11, dy=52 * ROW)


def south_gap(design):
    move_group(design, 10, dx=150 * SITE)


def bank_driving_output(design):
    design["nets"]["stray"] = [("spare_g05_c01", "Y"), ("u_pipe.out_valid", "D")]


def far_register(design):
    design["components"]["u_pipe.out_valid"][2:4] = [118000, 26730]


def empty_tag_unit(design):
    for name in [n for n in design["components"] if n.replace("\\", "").startswith("u_tags.")]:
        if design["components"][name][0][:3] in ("DFF", "SDF"):
            del design["components"][name]
    design["nets"]["clk"] = [p for p in design["nets"]["clk"] if p[0] in design["components"] or p[0] == "PIN"]


def unplaced_register(design):
    design["components"]["u_pipe.lanes\\[3\\].u_add.s1_sign"][1] = "UNPLACED"


@pytest.mark.parametrize("change, message", [
    (bank_missing_group, "1 of 16 groups are missing (05)"),
    (bank_placed_spare, "spare_g09_c05 is PLACED, not FIXED"),
    (north_group_over_sram, "group 02 centre x 51.03 um is not west of SRAM 1's west edge (50.00 um)"),
    (north_group_over_sram, "group 02 centre x 51.03 um is 6.03 um from its planned 45.00 um, over 3"),
    (group_off_row, "group 12 centre is at y 10.66 um, 2.66 um from the south row at 8.00 um, over 2"),
    (group_on_other_row, "group 11 lies nearer the north row (22.00 um) than its own south row (8.00 um)"),
    (south_gap, "south row: groups 09 and 10 are 22.90 um apart, over 20"),
    (bank_driving_output, "spare_g05_c01 output Y drives net stray"),
    (far_register, "drain logic: 1 of 2 registers lie over 12 um from every group; "
                   "u_pipe.out_valid is 18.42 um from group 06"),
    (empty_tag_unit, "tag unit has no placed register"),
    (unplaced_register, "lane 3 stage 1 has 1 unplaced register (u_pipe.lanes\\[3\\].u_add.s1_sign)"),
])
def test_bad_bank_fails(tmp_path, change, message):
    design = bank_layout()
    change(design)
    status, output = run_bank(tmp_path, design)
    assert status == 1, output
    assert f"MISS: {message}" in output
    assert output.splitlines()[-1] == "FAIL: rcu_bank spares"


def test_bank_without_def_fails(tmp_path):
    status, output = run_bank(tmp_path, None)
    assert status == 1, output
    assert "cannot read DEF" in output
    assert output.splitlines()[-1] == "FAIL: rcu_bank spares"


def test_bank_without_sram_fails(tmp_path):
    design = bank_layout()
    del design["components"]["u_pipe.memories\\[3\\].u_sram.u_macro"]
    status, output = run_bank(tmp_path, design)
    assert status == 1, output
    assert "cannot find the SRAMs: 3 placed CLASS BLOCK instances of 3, where the plan needs 4" in output
    assert output.splitlines()[-1] == "FAIL: rcu_bank spares"


@pytest.mark.parametrize("name", sorted(BANK_SETTINGS))
def test_missing_bank_setting_fails(tmp_path, name):
    status, output = run_bank(tmp_path, bank_layout(), config=write_bank_config(tmp_path, **{name: None}))
    assert status == 1, output
    assert f"setting {name} is not set" in output
    assert output.splitlines()[-1] == "FAIL: rcu_bank spares"


def test_top_level_is_the_default(tmp_path):
    assert run(tmp_path, layout(), "--level", "rcu") == run(tmp_path, layout())
