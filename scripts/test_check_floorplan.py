import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run(level, def_file, config):
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", level, "--def", str(CASES / def_file),
                             "--config", str(CASES / config)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("level, def_file, config", [
    ("rcu_bank", "bank_good.def", "rcu_bank.mk"),
    ("rcu", "top_good.def", "rcu.mk"),
])
def test_good_floorplan_passes(level, def_file, config):
    status, output = run(level, def_file, config)
    assert status == 0, output
    assert f"PASS: {level} floorplan" in output


@pytest.mark.parametrize("level, def_file, config, message", [
    ("rcu_bank", "bank_pin_west.def", "rcu_bank.mk", "pin scan_en is on the west edge, not south"),
    ("rcu_bank", "bank_pin_lane.def", "rcu_bank.mk", "pin in_data[64] of lane pair 1 lies under SRAM 0"),
    ("rcu_bank", "bank_sram_turned.def", "rcu_bank.mk", "SRAMs differ in orientation: FN, N"),
    ("rcu_bank", "bank_chain_open.def", "rcu_bank.mk", "chain 3: tied to a constant by scan_tie (TIELOx1_ASAP7_75t_R), not stitched"),
    ("rcu_bank", "bank_halo.def", "rcu_bank.mk", "cell stray_buffer lies in the halo"),
    ("rcu_bank", "bank_full.def", "rcu_bank.mk", "utilization 74.000% is over 54%"),
    ("rcu_bank", "bank_good.def", "rcu_bank_m7.mk", "routing M2 to M7, allowed up to M6"),
    ("rcu", "top_bank_orient.def", "rcu.mk", "south bank u_bank2 is placed N, not FS (MX)"),
    ("rcu", "top_pin_east.def", "rcu.mk", "pin drain_valid is on the west edge, not east"),
    ("rcu", "top_channel_open.def", "rcu.mk", "channel between u_bank0 and u_bank1 is not covered"),
    ("rcu", "top_chain_skip.def", "rcu.mk", "chain 2 runs through u_bank0, u_bank2, u_bank3, not"),
    ("rcu", "top_chain_clocks.def", "rcu.mk", "chain 8 is clocked by aclk, clk, not aclk alone"),
    ("rcu", "top_chain_gate.def", "rcu.mk", "chain 0: chain_0_gate (AND2x2_ASAP7_75t_R) pin Y is on the chain"),
    ("rcu", "top_supply.def", "rcu.mk", "the top's supply uses M8, not M8 and M9"),
])
def test_bad_floorplan_fails(level, def_file, config, message):
    status, output = run(level, def_file, config)
    assert status == 1, output
    assert message in output


def test_unreadable_def_fails(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text("VERSION 5.8 ;\nDESIGN rcu_bank ;\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "rcu_bank", "--def", str(broken),
                             "--config", str(CASES / "rcu_bank.mk")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL: " in result.stdout


@pytest.mark.parametrize("level, def_file, config, rows", [
    ("rcu_bank", "bank_good.def", "rcu_bank.mk", ["0 2 1"] + ["%d 1 1" % k for k in range(1, 8)]),
    ("rcu", "top_good.def", "rcu.mk", ["%d 1 1" % k for k in range(8)] + ["8 2 0"]),
])
def test_chain_table(tmp_path, level, def_file, config, rows):
    table = tmp_path / "chains.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", level, "--def", str(CASES / def_file),
                             "--config", str(CASES / config), "--chains", str(table)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert table.read_text().splitlines() == rows


def test_no_chain_table_for_an_open_chain(tmp_path):
    table = tmp_path / "chains.txt"
    subprocess.run([sys.executable, str(SCRIPT), "--level", "rcu", "--def", str(CASES / "top_chain_gate.def"),
                    "--config", str(CASES / "rcu.mk"), "--chains", str(table)], capture_output=True, text=True)
    assert not table.exists()


def trace(tmp_path, def_file, *options):
    table = tmp_path / "chains.txt"
    table.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "rcu_bank", "--def", str(def_file),
                             "--config", str(CASES / "rcu_bank.mk"), "--chains", str(table), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, table


def test_utilization_limit_left_out_only_on_request(tmp_path):
    status, output, table = trace(tmp_path, CASES / "bank_full.def")
    assert status == 1, output
    assert "MISS: utilization 74.000% is over 54%" in output

    status, output, table = trace(tmp_path, CASES / "bank_full.def", "--no-utilization-limit")
    assert status == 0, output
    assert "utilization: 74.000% (4.316 of 5.832 um2)" in output and "MISS" not in output
    assert table.read_text().splitlines() == ["0 2 1"] + ["%d 1 1" % k for k in range(1, 8)]


def test_open_chain_fails_without_the_utilization_limit(tmp_path):
    # the tied chain of bank_chain_open.def in the crowded rows of bank_full.def
    rows = re.search(r"^ROW .*$", (CASES / "bank_full.def").read_text(), re.M).group(0)
    crowded = tmp_path / "bank_chain_open_full.def"
    crowded.write_text(re.sub(r"^ROW .*$", rows, (CASES / "bank_chain_open.def").read_text(), flags=re.M))

    status, output, table = trace(tmp_path, crowded, "--no-utilization-limit")
    assert status == 1, output
    assert "utilization: 74.000% (4.316 of 5.832 um2)" in output and "is over 54%" not in output
    assert "MISS: chain 3: tied to a constant by scan_tie (TIELOx1_ASAP7_75t_R), not stitched" in output
    assert "MISS: 1 scan flops are on no chain (flop_3)" in output
    assert "FAIL: rcu_bank floorplan, 2 misses" in output
    assert not table.exists()
