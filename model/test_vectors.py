# Vector file checks

import json

import pytest

import gen_vectors
import sct_model
import stimulus


@pytest.mark.parametrize("name, lines", [pytest.param(name, lines, id=name) for name, lines in gen_vectors.outputs()])
def test_committed_vectors_match_generator(name, lines):
    path = gen_vectors.CASES / name
    assert path.read_text() == "\n".join(lines) + "\n", f"run model/gen_vectors.py to refresh {name}"

    # Hold every line to the layout in its header
    layout_line = [text for text in lines if text.startswith("// ") and "[" in text][0]
    widths = [int(token.split("[")[1].rstrip("]")) for token in layout_line[3:].split()]
    vectors = [text for text in lines if not text.startswith("//")]
    print(f"{name}: {len(vectors)} vectors of {len(widths)} fields")
    assert 100 <= len(vectors) <= 400
    for text in vectors:
        assert [len(part) for part in text.split("_")] == [(width + 3) // 4 for width in widths]


def test_coefficient_file_has_24_values():
    assert len(sct_model.read_hex_lines(sct_model.COEFFICIENT_PATH)) == 24


def test_command_line_writes_beats(tmp_path, monkeypatch):
    stream = stimulus.tone_stream(0.07, 1200.0, 0.3, length=900)
    scenario = {
        "settings": {"symbol_length": 128, "middle": 64},
        "streams": [stream, stream],
        "updates": [{"decisions": [list(decision) for decision in stimulus.tone_decisions(-0.2)], "index": 160}],
        "outputs": 384,
    }
    scenario_path = tmp_path / "scenario.json"
    scenario_path.write_text(json.dumps(scenario))
    summary_path = tmp_path / "summary.json"
    beats_path = tmp_path / "beats.hex"
    monkeypatch.setattr("sys.argv", ["sct_model.py", str(scenario_path), "--summary", str(summary_path), "--beats", str(beats_path)])
    sct_model.main()

    summary = json.loads(summary_path.read_text())
    beats = [text for text in beats_path.read_text().splitlines() if not text.startswith("//")]
    assert summary["updates"][0]["outcome"] == "started"
    assert len(beats) == 384 // 2 + 64
    assert sum(1 for text in beats if text.startswith("1_1_")) == 1
