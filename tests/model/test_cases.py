import filecmp
import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_cases", ROOT / "model" / "gen_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_committed_cases_match_the_model(tmp_path, monkeypatch):
    generator = load_generator()
    monkeypatch.setattr(generator, "CASES", tmp_path)
    generator.main()
    committed = ROOT / "tests" / "cases"
    names = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*") if p.is_file())
    assert names
    for name in names:
        assert filecmp.cmp(tmp_path / name, committed / name, shallow=False), name


def test_cases_stay_small():
    total = sum(p.stat().st_size for p in (ROOT / "tests" / "cases").rglob("*") if p.is_file())
    assert total < 2 * 1024 * 1024


FILTER_CASES = ("filter_taps1", "filter", "filter_taps3")


def read_meta(folder):
    meta = {}
    for line in (folder / "meta.txt").read_text().splitlines():
        if not line.startswith("#"):
            key, value = line.split(" = ", 1)
            meta[key] = value
    return meta


def data_lines(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


def test_filter_cases_reach_both_limits():
    for name in FILTER_CASES:
        lines = data_lines(ROOT / "tests" / "cases" / name / "filter_out.hex")
        values = {int(line, 16) & 0x3FFF for line in lines}
        assert 0x1FFF in values and 0x2000 in values, name


def test_filter_vectors_are_584_bits_with_weights_at_296():
    for taps, name in enumerate(FILTER_CASES, start=1):
        folder = ROOT / "tests" / "cases" / name
        meta = read_meta(folder)
        assert (meta["TAPS"], meta["in_bits"], meta["weights_at"]) == (str(taps), "584", "296"), name
        lines = data_lines(folder / "filter_in.hex")
        assert {len(line) for line in lines} == {584 // 4}, name
        values = [int(line, 16) for line in lines]
        assert all((value >> 292) & 0xF == 0 for value in values), name
        assert any(value >> (296 + 32 * (3 * taps - 1)) for value in values), name
        assert not any(value >> (296 + 32 * 3 * taps) for value in values), name
