"""flow/eco_rerouted.py on a DEF pair written for it (tests/cases/eco_rerouted), and on a DEF cut short."""
import pathlib
import subprocess
import sys

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "eco_rerouted"
SCRIPT = pathlib.Path(__file__).resolve().parent / "eco_rerouted.py"


def run(final, tmp_path):
    listing = tmp_path / "rerouted.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--start", str(CASES / "start.def"), "--final",
                             str(CASES / final), "--routed", str(CASES / "routed.txt"), "--list", str(listing)],
                            capture_output=True, text=True)
    return result, listing


def test_counts_each_kind(tmp_path):
    result, listing = run("final.def", tmp_path)
    assert result.returncode == 0, result.stderr
    assert "nets rerouted    3: 1 new, 1 old nets that the stage routed, 1 untouched nets that the router moved; " \
        "1 nets as at the start, 1 removed" in result.stdout
    assert listing.read_text().split("\n")[:3] == ["new added", "touched touched", "moved moved"]


def test_fails_on_a_def_cut_short(tmp_path):
    result, _ = run("truncated.def", tmp_path)
    assert result.returncode != 0
    assert "no complete NETS section" in result.stderr
