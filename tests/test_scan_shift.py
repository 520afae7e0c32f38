"""Scan shift simulation on small netlists"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "scan_shift.py"
FIXTURES = ROOT / "tests" / "fixtures"


def run(netlist):
    return subprocess.run([sys.executable, str(SCRIPT), str(FIXTURES / netlist), "--module", "scan_pair",
                           "--chains", "2"], capture_output=True, text=True)


def test_intact_chains_pass():
    result = run("scan_chains.v")
    assert result.returncode == 0, result.stdout
    assert "chain 0: 3 flip-flops, inverting" in result.stdout
    assert "chain 1: 3 flip-flops, not inverting" in result.stdout


def test_broken_chain_fails():
    result = run("scan_chains_broken.v")
    assert result.returncode == 1, result.stdout
    assert "chain 0: BROKEN" in result.stdout
