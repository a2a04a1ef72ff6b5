#!/usr/bin/env python3
"""The ECO partition's abstract against release 1.1's, outside and inside OBS.

The top is not edited, so it keeps the LEF that it was placed and routed
with. That LEF may serve the ECO partition only if the outline, the site,
every pin and every pin shape are the same; a change of the obstruction
rectangles is printed, and each one that reaches beyond release 1.1's is
named, since the top's DRC then judges that strip on the merged GDS.
"""

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    match = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"lef_check: no MACRO in {path}")
    body = match.group(2)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    outside = body if not obs else body[:obs.start()] + body[obs.end():]
    rectangles = {}
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rectangles.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            else:
                raise SystemExit(f"lef_check: unread OBS line in {path}: {line.strip()}")
    return [line.rstrip() for line in outside.splitlines() if line.strip()], rectangles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    arguments = parser.parse_args()

    release_lines, release_obs = sections(arguments.release)
    eco_lines, eco_obs = sections(arguments.eco)
    if release_lines != eco_lines:
        for before, after in zip(release_lines, eco_lines):
            if before != after:
                print(f"lef_check: FAIL, outside OBS: {before.strip()!r} against {after.strip()!r}")
                break
        else:
            print(f"lef_check: FAIL, outside OBS: {len(release_lines)} lines against {len(eco_lines)}")
        return 1

    if set(release_obs) != set(eco_obs):
        print(f"lef_check: FAIL, OBS layers {sorted(release_obs)} against {sorted(eco_obs)}")
        return 1
    beyond = 0
    for layer in sorted(release_obs):
        if release_obs[layer] == eco_obs[layer]:
            continue
        x0 = min(rect[0] for rect in release_obs[layer])
        y0 = min(rect[1] for rect in release_obs[layer])
        x1 = max(rect[2] for rect in release_obs[layer])
        y1 = max(rect[3] for rect in release_obs[layer])
        for rect in eco_obs[layer]:
            if rect[0] < x0 or rect[1] < y0 or rect[2] > x1 or rect[3] > y1:
                beyond += 1
                print(f"lef_check: NOTE {layer}: ECO obstruction {rect} reaches beyond release 1.1's "
                      f"({x0}, {y0}, {x1}, {y1})")
    print(f"lef_check: PASS, outline and pins equal; {beyond} obstruction rectangles reach beyond release 1.1's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
