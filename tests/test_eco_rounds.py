"""The top ECO's round decision on good and bad reports"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "bbfb_core" / "eco_rounds.py"


def decide(report, tmp_path, done=1, rounds=3, aim=0.05):
    path = tmp_path / "eco.rpt"
    if report is not None:
        path.write_text(report)
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), str(done), str(rounds), str(aim)],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result.returncode


def test_further_round_below_the_aim(tmp_path):
    assert decide("worst slack max -0.126\ntns max -0.179\nworst slack min 0.102\n", tmp_path) == 0


def test_further_round_on_a_hold_miss(tmp_path):
    assert decide("worst slack max 0.300\nworst slack min -0.004\n", tmp_path) == 0


def test_stops_at_the_aim(tmp_path):
    assert decide("worst slack max 0.071\nworst slack min 0.102\n", tmp_path) == 1


def test_stops_after_the_last_round(tmp_path):
    assert decide("worst slack max -0.126\nworst slack min 0.102\n", tmp_path, done=3) == 1


def test_fails_without_a_hold_line(tmp_path):
    assert decide("worst slack max 0.071\n", tmp_path) == 2


def test_fails_on_an_unread_figure(tmp_path):
    assert decide("worst slack max INF\nworst slack min 0.102\n", tmp_path) == 2


def test_fails_without_a_report(tmp_path):
    assert decide(None, tmp_path) == 2
