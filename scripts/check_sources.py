#!/usr/bin/env python3
"""The supply feed points in a sign-off configuration equal those written for the layout.

The [power] sources of signoff/dibr_common.toml are pasted from the file that
flow/dibr/bumps.py writes for the final layout, and those of signoff/view_engine_common.toml
from the one that flow/dibr/engine_sources.py writes from the same layout. This
compares a configuration with its file, point by point, and fails on any difference,
a missing file or a source list it cannot read.

    python3 scripts/check_sources.py CONFIGURATION.toml BUMPS.toml
"""

import sys
import tomllib
from pathlib import Path


def sources(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"check_sources: FAIL, cannot read {path}: {error}")
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        sys.exit(f"check_sources: FAIL, {path} is not TOML: {error}")
    found = data.get("power", data).get("sources")
    if not isinstance(found, dict) or not found:
        sys.exit(f"check_sources: FAIL, no sources in {path}")
    return {net: [tuple(point) for point in points] for net, points in found.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    committed, written = sources(sys.argv[1]), sources(sys.argv[2])
    faults = []
    for net in sorted(set(committed) | set(written)):
        have, want = committed.get(net, []), written.get(net, [])
        if have != want:
            extra = sorted(set(have) - set(want))
            missing = sorted(set(want) - set(have))
            faults.append(f"{net}: {len(have)} points against {len(want)} written; "
                          f"first extra {extra[:1]}, first missing {missing[:1]}")
    for fault in faults:
        print(f"check_sources: {fault}")
    if faults:
        sys.exit(f"check_sources: FAIL, {sys.argv[1]} differs from {sys.argv[2]}")
    print(f"check_sources: PASS, {sum(map(len, committed.values()))} points in {len(committed)} nets")


if __name__ == "__main__":
    main()
