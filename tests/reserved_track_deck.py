# ============================================================================
# reserved_track_deck.py
# Deck sections and reserved-track wires on a small layout and a bad deck
# ============================================================================

import sys
from pathlib import Path

import klayout.db as db
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import reserved_track_drc  # noqa: E402

DECK = """<?xml version="1.0" encoding="utf-8"?>
<klayout-macro>
 <text>
if $in_gds
  source($in_gds)
end
threads(8)
m6 = input(60, 0)
m7 = input(70, 0)
v6 = input(65, 0)
v7 = input(75, 0)
###   M5
m5.width(1.nm).output("M5.W.1", "x")
###   M6
m6.width(32.nm).output("M6.W.1", "x &gt; y")
###   M7
m7.width(32.nm).output("M7.W.1", "x")
###   V6
v6.width(32.nm).output("V6.W.1", "x")
###   V7
v7.width(32.nm).output("V7.W.1", "x")
##########################################################
if OFFGRID
end
</text>
</klayout-macro>
"""


def test_sections_and_layers(tmp_path):
    path = tmp_path / "deck.lydrc"
    path.write_text(DECK)
    setup, sections, layers = reserved_track_drc.deck_text(str(path))
    assert layers["m6"] == (60, 0) and layers["m7"] == (70, 0)
    assert sections["M6"][1] == 'm6.width(32.nm).output("M6.W.1", "x > y")'
    assert not any("OFFGRID" in line for line in sections["V7"])
    deck = tmp_path / "sections.drc"
    reserved_track_drc.write_deck(str(deck), setup, sections, 4)
    text = deck.read_text()
    assert "threads(4)" in text and "threads(8)" not in text
    assert "M5.W.1" not in text and "V7.W.1" in text


def test_missing_section_fails(tmp_path):
    path = tmp_path / "deck.lydrc"
    path.write_text(DECK.replace("###   V7", "###   V8"))
    with pytest.raises(reserved_track_drc.DeckError, match="V7"):
        reserved_track_drc.deck_text(str(path))


def test_wires_on_reserved_tracks(tmp_path):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("block")
    top.shapes(layout.layer(60, 0)).insert(db.Box(0, 0, 4000, 128))
    source = tmp_path / "block.gds"
    layout.write(str(source))
    reserved = {
        "M6": {"direction": "horizontal", "offset": 0.016, "step": 0.256, "half_band": 0.048},
        "M7": {"direction": "vertical", "offset": 0.016, "step": 0.256, "half_band": 0.048},
    }
    target = tmp_path / "wired.gds"
    counts = reserved_track_drc.add_wires(str(source), str(target), (1.0, 0.5), reserved,
                                          {"M6": 0.032, "M7": 0.032}, {"m6": (60, 0), "m7": (70, 0)})
    # M6 centres 0.016 and 0.272 below 0.5 um, M7 centres 0.016 to 0.784 below 1 um
    assert counts == {"M6": 2, "M7": 4}
    wired = db.Layout()
    wired.read(str(target))
    boxes = sorted((shape.box.left, shape.box.bottom, shape.box.right, shape.box.top)
                   for shape in wired.top_cell().shapes(wired.layer(60, 0)).each())
    assert (0, 0, 4000, 128) in boxes and (0, 1024, 4000, 1152) in boxes


def test_missing_deck_layer_fails(tmp_path):
    layout = db.Layout()
    layout.create_cell("block")
    source = tmp_path / "block.gds"
    layout.write(str(source))
    reserved = {"M6": {"direction": "horizontal", "offset": 0.016, "step": 0.256, "half_band": 0.048}}
    with pytest.raises(reserved_track_drc.DeckError, match="M6"):
        reserved_track_drc.add_wires(str(source), str(tmp_path / "wired.gds"), (1.0, 0.5), reserved,
                                     {"M6": 0.032}, {"m7": (70, 0)})


def test_paths_given_in_full(tmp_path, monkeypatch):
    # KLayout reads a relative report path from the layout's folder
    monkeypatch.chdir(tmp_path)
    (tmp_path / "out").mkdir()
    given = {}

    def call(command, stdout, stderr):
        for word in command:
            if "=" in word:
                key, value = word.split("=", 1)
                given[key] = value
        open(given["report_file"], "w").close()
        return 0

    monkeypatch.setattr(reserved_track_drc.subprocess, "call", call)
    reserved_track_drc.run_deck("out/deck.drc", "block.gds", "out/block.lyrdb", "out/block.log")
    assert given["report_file"] == str(tmp_path / "out" / "block.lyrdb")
    assert given["in_gds"] == str(tmp_path / "block.gds")
