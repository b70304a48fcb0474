# =============================================================================
# test_stage.py
# Checks of scripts/stage.py, which keeps a flow stage's result while the
# content of its inputs is unchanged
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

STAGE = Path(__file__).resolve().parents[1] / "scripts" / "stage.py"


def run_stage(folder, *extra, command=None):
    """Run a stage that appends a line to run.log and copies in.txt to out.txt."""
    if command is None:
        command = ["sh", "-c", "echo ran >> run.log && cp in.txt out.txt"]
    return subprocess.run(
        [sys.executable, str(STAGE), "--out", "out.txt", "--in", "in.txt", *extra, "--", *command],
        cwd=folder, capture_output=True, text=True)


def runs(folder):
    log = folder / "run.log"
    return len(log.read_text().splitlines()) if log.exists() else 0


def test_runs_once_and_keeps_result(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    assert run_stage(tmp_path).returncode == 0
    assert runs(tmp_path) == 1
    assert (tmp_path / "out.txt.key").exists()
    result = run_stage(tmp_path)
    assert result.returncode == 0
    assert "kept" in result.stdout
    assert runs(tmp_path) == 1


def test_newer_input_with_same_content_is_kept(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    assert run_stage(tmp_path).returncode == 0
    later = os.stat(tmp_path / "out.txt").st_mtime + 100
    os.utime(tmp_path / "in.txt", (later, later))
    assert run_stage(tmp_path).returncode == 0
    assert runs(tmp_path) == 1


def test_changed_input_with_older_date_runs_again(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    assert run_stage(tmp_path).returncode == 0
    (tmp_path / "in.txt").write_text("b\n")
    os.utime(tmp_path / "in.txt", (1, 1))
    assert run_stage(tmp_path).returncode == 0
    assert runs(tmp_path) == 2
    assert (tmp_path / "out.txt").read_text() == "b\n"


def test_changed_command_runs_again(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    assert run_stage(tmp_path).returncode == 0
    other = ["sh", "-c", "echo ran >> run.log && cp in.txt out.txt && true"]
    assert run_stage(tmp_path, command=other).returncode == 0
    assert runs(tmp_path) == 2


def test_result_without_key_runs_again(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    (tmp_path / "out.txt").write_text("from elsewhere\n")
    assert run_stage(tmp_path).returncode == 0
    assert runs(tmp_path) == 1
    assert (tmp_path / "out.txt").read_text() == "a\n"


def test_failed_command_fails_and_leaves_no_key(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    assert run_stage(tmp_path).returncode == 0
    (tmp_path / "in.txt").write_text("b\n")
    result = run_stage(tmp_path, command=["sh", "-c", "echo ran >> run.log; exit 3"])
    assert result.returncode == 3
    assert not (tmp_path / "out.txt.key").exists()
    assert run_stage(tmp_path).returncode == 0
    assert runs(tmp_path) == 3


def test_missing_result_fails(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    result = run_stage(tmp_path, command=["sh", "-c", "echo ran >> run.log"])
    assert result.returncode != 0
    assert "wrote no" in result.stderr
    assert not (tmp_path / "out.txt.key").exists()


def test_missing_input_fails_without_running(tmp_path):
    result = run_stage(tmp_path)
    assert result.returncode != 0
    assert "does not exist" in result.stderr
    assert runs(tmp_path) == 0


def test_tool_without_version_fails(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    result = run_stage(tmp_path, "--tool", "no-such-tool-here -version")
    assert result.returncode != 0
    assert runs(tmp_path) == 0


def test_same_key_in_two_checkouts(tmp_path):
    for name in ("one", "two"):
        folder = tmp_path / name
        folder.mkdir()
        (folder / "in.txt").write_text("a\n")
        command = ["sh", "-c", f"echo ran >> run.log && cp {folder}/in.txt out.txt"]
        assert run_stage(folder, command=command).returncode == 0
    keys = [(tmp_path / name / "out.txt.key").read_text().splitlines()[0] for name in ("one", "two")]
    assert keys[0] == keys[1]


def test_note_enters_key_only_when_not_empty(tmp_path):
    (tmp_path / "in.txt").write_text("a\n")
    assert run_stage(tmp_path).returncode == 0
    assert run_stage(tmp_path, "--note", "").returncode == 0
    assert runs(tmp_path) == 1
    assert run_stage(tmp_path, "--note", "ZGW_STEM_MERGE_UM=300").returncode == 0
    assert runs(tmp_path) == 2
    assert run_stage(tmp_path, "--note", "ZGW_STEM_MERGE_UM=300").returncode == 0
    assert runs(tmp_path) == 2
