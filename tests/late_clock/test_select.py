import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "late_clock_select.py"
SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]


def write_tables(work, registers, links=()):
    """registers: name -> (setup at slow, launch setup at slow, hold at fast)."""
    for mode, corner in SESSIONS:
        lines = ["register\tcell\tend_setup\tend_hold\tlaunch_setup\tlaunch_hold"]
        for name, (setup, launch, hold) in registers.items():
            if corner == "slow":
                lines.append(f"{name}\tsg13g2_dfrbpq_1\t{setup}\t0.5\t{launch}\t0.5")
            else:
                lines.append(f"{name}\tsg13g2_dfrbpq_1\t2.0\t{hold}\t2.0\t{hold}")
        (work / f"{mode}.{corner}.tsv").write_text("\n".join(lines) + "\n")
    for mode in ("func", "shift"):
        rows = ["register\tendpoint"] + [f"{start}\t{end}" for start, end in links]
        (work / f"{mode}.slow.tsv.links").write_text("\n".join(rows) + "\n")


def select(work):
    """Exit status and chosen list; a selection that does not settle in 60 s fails."""
    out = work / "registers.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--reuse", "--work", str(work), "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    chosen = out.read_text().split() if out.exists() else None
    return result.returncode, chosen


def test_failing_register_with_margins_is_chosen(tmp_path):
    write_tables(tmp_path, {"u_a.count[0]$_DFF_PN0_": (-0.1, 3.0, 0.3), "u_b.flag": (0.5, 3.0, 0.3)})
    assert select(tmp_path) == (0, ["u_a.count?0??_DFF_PN0_"])


def test_no_failing_register_gives_an_empty_list(tmp_path):
    write_tables(tmp_path, {"u_a.flag": (0.01, 3.0, 0.3)})
    assert select(tmp_path) == (0, [])


def test_register_without_hold_margin_stops_the_round(tmp_path):
    write_tables(tmp_path, {"u_a.flag": (-0.1, 3.0, 0.09)})
    assert select(tmp_path) == (3, [])


def test_loop_moves_with_its_endpoints(tmp_path):
    registers = {"u_a.ready": (-0.2, 0.1, 0.3), "u_b.grant": (0.3, 3.0, 0.3), "u_c.other": (-0.05, 3.0, 0.3)}
    write_tables(tmp_path, registers, links=[("u_a.ready", "u_b.grant")])
    assert select(tmp_path) == (0, ["u_a.ready", "u_b.grant", "u_c.other"])


def test_launch_to_a_port_refuses_the_register(tmp_path):
    write_tables(tmp_path, {"u_a.ready": (-0.2, 0.1, 0.3)}, links=[("u_a.ready", "scan_out[3]")])
    assert select(tmp_path) == (3, [])


def test_refusal_passes_back_along_the_chain(tmp_path):
    registers = {"u_a.ready": (-0.2, 0.1, 0.3), "u_b.grant": (0.3, 0.05, 0.3), "u_c.count": (0.4, 3.0, 0.02),
                 "u_d.flag": (-0.1, 3.0, 0.3)}
    links = [("u_a.ready", "u_b.grant"), ("u_b.grant", "u_c.count")]
    write_tables(tmp_path, registers, links)
    assert select(tmp_path) == (0, ["u_d.flag"])


def test_missing_table_fails(tmp_path):
    write_tables(tmp_path, {"u_a.flag": (-0.1, 3.0, 0.3)})
    (tmp_path / "shift.fast.tsv").unlink()
    code, chosen = select(tmp_path)
    assert code != 0 and chosen is None


@pytest.mark.parametrize("drop", ["u_b.flag"])
def test_tables_that_disagree_fail(tmp_path, drop):
    write_tables(tmp_path, {"u_a.flag": (-0.1, 3.0, 0.3), "u_b.flag": (0.2, 3.0, 0.3)})
    path = tmp_path / "func.fast.tsv"
    path.write_text("".join(line + "\n" for line in path.read_text().splitlines() if not line.startswith(drop)))
    code, chosen = select(tmp_path)
    assert code != 0 and chosen is None
