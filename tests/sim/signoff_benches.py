"""Extra benches of the sign-off configuration, with those of the files it includes."""

import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def extra_benches(path=ROOT / "signoff" / "sct.toml"):
    config = tomllib.loads(Path(path).read_text())
    benches = list(config.get("extra_bench", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        benches += extra_benches(ROOT / name)
    return benches
