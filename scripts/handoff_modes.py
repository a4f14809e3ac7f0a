import sys
import tomllib
from pathlib import Path


def modes(path, seen):
    path = Path(path)
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = []
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found += modes(name, seen)
    return found + config.get("mode", [])


found = modes(sys.argv[1], set())
if not found:
    sys.exit(f"{sys.argv[1]} names no mode")
for mode in found:
    variables = " ".join(f"{name} {value}" for name, value in mode.get("vars", {}).items())
    files = mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]
    print("\t".join([mode["name"], " ".join(files), variables]))
