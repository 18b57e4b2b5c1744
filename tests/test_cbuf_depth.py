"""Tests of the client buffer depth search."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import cbuf_depth as depth  # noqa: E402

SMALL = [0, 2, 5, 9, 17]


def tampered(result, rule, figure, change):
    copy = dict(result)
    value, slots = copy[rule, figure]
    copy[rule, figure] = (value + change, slots)
    return copy


# Known calendars

def test_one_slot_fills_a_bank_every_eighth_round():
    assert depth.simulate([6], "slot0") == (32, 193)
    assert depth.simulate([39], "word") == (32, 193)
    assert depth.simulate([0], "slot0") == (32, 193)


def test_held_slot_reaches_its_bank_twice_in_eight_rounds():
    assert depth.simulate([0], "word") == (64, 97)
    assert depth.simulate([5], "word") == (64, 97)


def test_all_slots():
    for rule in depth.RULES:
        assert depth.simulate(range(depth.SLOTS), rule) == (33, 188)


def test_four_in_eight():
    four_in_eight = [s for s in range(depth.SLOTS) if s % 8 < 4]
    assert depth.simulate(four_in_eight, "slot0") == (40, 176)


def test_word_rotation_matches_held_slots():
    assert depth.check_rotation(random.Random(3), rounds=50) == []


# Search against brute force

def test_search_matches_every_calendar_of_a_small_set():
    result = depth.search(SMALL)
    assert depth.compare(result, depth.brute_force(SMALL), "small") == []
    assert depth.check_worst(result) == []


def test_compare_fails_on_a_wrong_figure():
    result = depth.search(SMALL)
    wrong = tampered(result, "word", "most", -1)
    failures = depth.compare(wrong, depth.brute_force(SMALL), "small")
    assert len(failures) == 1
    assert "word most is 64, block by block 65" in failures[0]


def test_samples_beat_a_search_that_missed_slots():
    result = depth.search([6, 14])
    failures = depth.check_samples(result, [[0], [0, 1, 2, 3, 8, 9, 10, 11]])
    assert any("word on slots [0]" in failure for failure in failures)


def test_worst_calendar_check_fails_on_a_wrong_figure():
    result = depth.search([6, 14])
    assert depth.check_worst(result) == []
    failures = depth.check_worst(tampered(result, "slot0", "first", -1))
    assert failures == ["slot0 first: slots %s give 193 block by block, not 192" % result["slot0", "first"][1]]


def test_main_fails_when_the_search_disagrees(monkeypatch, capsys):
    partial = depth.search([6, 14])
    monkeypatch.setattr(depth, "search", lambda *args, **kwargs: partial)
    monkeypatch.setattr(depth, "CHECK_UNIVERSES", [])
    assert depth.main(["--random", "20"]) == 1
    output = capsys.readouterr().out
    assert "beyond the search" in output
    assert "failed in" in output
