import csv
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "stage.py"

TOOL = """\
import pathlib, sys
out = pathlib.Path(sys.argv[1])
with open("runs.log", "a") as log:
    log.write("run\\n")
if len(sys.argv) > 2 and sys.argv[2] == "fail":
    sys.exit(3)
if len(sys.argv) > 2 and sys.argv[2] == "silent":
    sys.exit(0)
if len(sys.argv) > 2 and sys.argv[2] == "edit":
    with open("flow/setup.tcl", "a") as setup:
        setup.write("set edited 1\\n")
out.parent.mkdir(exist_ok=True)
text = pathlib.Path("rtl/core.sv").read_text() + pathlib.Path("flow/setup.tcl").read_text()
out.write_text(text)
"""


@pytest.fixture
def project(tmp_path):
    root = tmp_path / "project"
    (root / "rtl").mkdir(parents=True)
    (root / "flow" / "hooks").mkdir(parents=True)
    (root / "rtl" / "core.sv").write_text("module core;\nendmodule\n")
    (root / "flow" / "setup.tcl").write_text("set threads 1\n")
    (root / "flow" / "hooks" / "pdn.tcl").write_text("pdngen\n")
    (root / "tool.py").write_text(TOOL)

    # old dates, so that the hash cache takes these files
    past = time.time() - 3600
    for path in root.rglob("*"):
        os.utime(path, (past, past))
    return root


def stage(root, *options, action="run", mode=None, threads=1, environment=None):
    command = [sys.executable, "tool.py", "out/result.txt"] + ([mode] if mode else [])
    arguments = [sys.executable, str(SCRIPT), action, "synth", "--stamps", "stamps", "--threads", str(threads),
                 "--input", "rtl", "flow/setup.tcl", "flow/hooks", "--output", "out/result.txt",
                 *options, "--", *command]
    env = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "CORNER")}
    env.update(environment or {})
    return subprocess.run(arguments, cwd=root, env=env, capture_output=True, text=True)


def runs(root):
    log = root / "runs.log"
    return len(log.read_text().splitlines()) if log.exists() else 0


def times(root):
    with open(root / "stamps" / "times.csv") as handle:
        return list(csv.DictReader(handle))


def touch_later(path):
    later = time.time() + 600
    os.utime(path, (later, later))


def flip_byte(path):
    data = bytearray(path.read_bytes())
    data[0] ^= 0x20
    path.write_bytes(bytes(data))


def test_first_run_runs(project):
    result = stage(project)
    assert result.returncode == 0, result.stderr
    assert runs(project) == 1
    assert (project / "out" / "result.txt").exists()
    assert (project / "stamps" / "synth.key").exists()
    assert "running" in result.stdout
    [line] = times(project)
    assert line["stage"] == "synth"
    assert line["threads"] == "1"
    assert line["status"] == "ok"
    assert float(line["wall_seconds"]) >= 0.0


def test_same_content_skips(project):
    stage(project)
    result = stage(project)
    assert result.returncode == 0
    assert "stage synth: unchanged, skipped" in result.stdout
    assert runs(project) == 1
    assert len(times(project)) == 1


def test_new_dates_same_content_skip(project):
    stage(project)
    for path in (project / "rtl" / "core.sv", project / "flow" / "hooks" / "pdn.tcl", project / "out" / "result.txt"):
        touch_later(path)
    result = stage(project)
    assert "unchanged, skipped" in result.stdout
    assert runs(project) == 1


@pytest.mark.parametrize("name", ["rtl/core.sv", "flow/setup.tcl", "flow/hooks/pdn.tcl"])
def test_one_byte_reruns(project, name):
    stage(project)
    flip_byte(project / name)
    result = stage(project)
    assert result.returncode == 0
    assert "running" in result.stdout
    assert runs(project) == 2


def test_new_file_in_folder_reruns(project):
    stage(project)
    (project / "flow" / "hooks" / "cts.tcl").write_text("clock_tree_synthesis\n")
    assert "running" in stage(project).stdout
    assert runs(project) == 2


def test_changed_output_reruns(project):
    stage(project)
    flip_byte(project / "out" / "result.txt")
    assert "differs from the stamp" in stage(project).stdout
    assert runs(project) == 2


def test_failure_leaves_no_stamp(project):
    stage(project)
    flip_byte(project / "rtl" / "core.sv")
    result = stage(project, mode="fail")
    assert result.returncode == 3
    assert not (project / "stamps" / "synth.key").exists()
    assert times(project)[-1]["status"] == "exit 3"

    # the same content runs again after a failure
    result = stage(project, mode="fail")
    assert result.returncode == 3
    assert runs(project) == 3


def test_missing_output_leaves_no_stamp(project):
    result = stage(project, mode="silent")
    assert result.returncode == 1
    assert not (project / "stamps" / "synth.key").exists()
    assert times(project)[-1]["status"] == "missing output"


def test_output_left_alone_leaves_no_stamp(project):
    stage(project)
    past = time.time() - 600
    os.utime(project / "out" / "result.txt", (past, past))
    flip_byte(project / "rtl" / "core.sv")
    result = stage(project, mode="silent")
    assert result.returncode == 1
    assert not (project / "stamps" / "synth.key").exists()
    assert times(project)[-1]["status"] == "stale output"


def test_input_edited_during_run(project):
    result = stage(project, mode="edit")
    assert result.returncode == 0
    assert "inputs changed during the run" in result.stderr
    assert "running" in stage(project, mode="edit").stdout
    assert runs(project) == 2


def test_missing_input_fails(project):
    stage(project)
    (project / "flow" / "setup.tcl").unlink()
    result = stage(project)
    assert result.returncode == 2
    assert "missing" in result.stderr
    assert runs(project) == 1


def test_changed_environment_reruns(project):
    stage(project, "--env", "CORNER", environment={"CORNER": "slow"})
    assert "skipped" in stage(project, "--env", "CORNER", environment={"CORNER": "slow"}).stdout
    assert "running" in stage(project, "--env", "CORNER", environment={"CORNER": "fast"}).stdout
    assert "running" in stage(project, "--env", "CORNER", environment={"CORNER": ""}).stdout
    assert "running" in stage(project, "--env", "CORNER").stdout
    assert runs(project) == 4


def test_thread_count_reruns(project):
    stage(project)
    assert "running" in stage(project, threads=4).stdout
    assert times(project)[-1]["threads"] == "4"


def test_adopt(project):
    refused = stage(project, action="adopt")
    assert refused.returncode == 1
    assert not (project / "stamps" / "synth.key").exists()

    (project / "out").mkdir()
    (project / "out" / "result.txt").write_text("built before\n")
    adopted = stage(project, action="adopt")
    assert adopted.returncode == 0
    assert "ADOPTED" in adopted.stdout
    assert "skipped" in stage(project).stdout
    assert runs(project) == 0


def test_make_dry_run_runs_nothing(project):
    result = stage(project, environment={"MAKEFLAGS": "n -j4"})
    assert result.returncode == 0
    assert "would run" in result.stdout
    assert runs(project) == 0
    assert not (project / "stamps").exists()


def test_key_ignores_project_place(project, tmp_path):
    stage(project)
    moved = tmp_path / "clone"
    shutil.copytree(project, moved)
    for root in (project, moved):
        shutil.rmtree(root / "stamps")
    first = stage(project, action="key")
    second = stage(moved, action="key")
    assert first.returncode == 0
    assert first.stdout.strip() == second.stdout.strip()


def test_spef_date_alone_skips(project):
    spef = project / "rtl" / "block.spef"
    spef.write_text('*SPEF "ieee 1481-1999"\n*DATE "10:00:00 Thursday December 24, 2026"\n*D_NET n1 0.5\n')
    stage(project)
    spef.write_text('*SPEF "ieee 1481-1999"\n*DATE "11:30:00 Thursday December 24, 2026"\n*D_NET n1 0.5\n')
    assert "unchanged, skipped" in stage(project).stdout
    spef.write_text('*SPEF "ieee 1481-1999"\n*DATE "11:30:00 Thursday December 24, 2026"\n*D_NET n1 0.6\n')
    stage(project)
    assert runs(project) == 2
