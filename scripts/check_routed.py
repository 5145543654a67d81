#!/usr/bin/env python3
# Routed layout check for CI

import re
import sys
from pathlib import Path

SCENES = [f"{mode}_{corner}" for mode in ("func", "mbist", "shift", "capture") for corner in ("slow", "fast")]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, key):
    for pattern in keys:
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        if re.match(regex, key) or key.startswith(pattern + ":"):
            return True
    return False


def main():
    log_path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/clock/eco.log")
    keys = pending_keys(Path("signoff/pending"))
    failures = 0

    # Read the last routed stage's summary
    if not log_path.exists():
        print(f"check_routed: FAIL {log_path} is missing")
        return 1
    text = log_path.read_text()
    stage = r"\w+"
    print(f"check_routed: reading {log_path}")

    # Judge the router's violations
    match = re.search(rf"^{stage}: (\d+) router violations$", text, re.M)
    if not match:
        print("check_routed: FAIL no router violation count in the log")
        failures += 1
    elif int(match.group(1)) > 0 and not listed(keys, "bfs_tile:routing"):
        print(f"check_routed: FAIL {match.group(1)} router violations")
        failures += 1
    else:
        print(f"check_routed: ok   {match.group(1)} router violations")

    # Judge setup and hold in every scene
    for scene in SCENES:
        match = re.search(rf"^{stage}: {scene}, setup wns (-?[\d.]+) tns (-?[\d.]+) \(\d+\), hold wns (-?[\d.]+) tns (-?[\d.]+) \(\d+\)$", text, re.M)
        if not match:
            print(f"check_routed: FAIL no timing line for {scene}")
            failures += 1
            continue
        mode, corner = scene.split("_")
        for kind, wns in (("setup", float(match.group(1))), ("hold", float(match.group(3)))):
            key = f"bfs_tile:slack:{kind}/{mode}/{CORNER_NAMES[corner]}"
            if wns < 0 and not listed(keys, key):
                print(f"check_routed: FAIL {scene} {kind} wns {wns} ps")
                failures += 1
            else:
                print(f"check_routed: ok   {scene} {kind} wns {wns} ps")

    print(f"check_routed: {'all checks passed' if failures == 0 else f'{failures} failures'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
