#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform, with its don't-use list made explicit and our scan map."""

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_cells(path):
    """Cell name -> pin names, from one Liberty file."""
    text = read_text(path)
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = set(re.findall(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', text[start:end], re.M))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="folder of the copy, e.g. build/flow/platform")
    args = parser.parse_args()

    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    target = Path(args.target)
    if not (source / "config.mk").is_file():
        sys.exit(f"no ASAP7 platform under {source}")
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=True)

    # Cells of every flavour at the slow corner
    cells = {}
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted((target / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"expected one {group} {flavour} SS Liberty file, found {len(found)}")
            cells.update(read_cells(found[0]))

    # The platform's own list, as its config.mk sets it
    config = target / "config.mk"
    lines = config.read_text().splitlines()
    settings = [line for line in lines if re.match(r"\s*export\s+DONT_USE_CELLS\s", line)]
    if len(settings) != 2:
        sys.exit(f"platform config.mk sets DONT_USE_CELLS on {len(settings)} lines, expected 2")
    patterns = []
    for line in settings:
        patterns += re.sub(r"^\s*export\s+DONT_USE_CELLS\s*\+?=", "", line).split()
    if not patterns:
        sys.exit("platform config.mk sets an empty DONT_USE_CELLS")
    platform_barred = {name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}

    # Flops: a flop stays only with a scan twin of the same edge, drive and output
    twins = []
    own_barred = set()
    for name, pins in sorted(cells.items()):
        base = re.match(r"(\w+?)_ASAP7_75t_(\w+)$", name)
        if not base:
            continue
        stem, flavour = base.groups()
        if "DFF" in stem:
            flop = re.match(r"DFF([HL])QN?x(\d+)$", stem)
            twin = f"SDF{flop.group(1)}x{flop.group(2)}_ASAP7_75t_{flavour}" if flop else ""
            outputs = pins & {"Q", "QN"}
            if twin in cells and "CLK" in pins and outputs == (cells[twin] & {"Q", "QN"}) \
                    and not pins & {"RESETN", "SETN"}:
                twins.append((name, twin))
            else:
                own_barred.add(name)

        # The resizer takes the HB delay cells for plain buffers
        elif stem.startswith("HB"):
            own_barred.add(name)

    if not twins:
        sys.exit("no flop with a scan twin found")

    # Full scan needs the scan twins, and the lane and bank clock gates need the ICG cells
    # that the flow sizes to their load (x1 to x5). The platform bars both with SDF* and ICG*.
    lifted = {twin for _, twin in twins}
    lifted |= {name for name in cells if re.match(r"ICGx[1-5]_ASAP7_75t_\w+$", name)}
    missing = lifted - platform_barred
    if missing:
        sys.exit(f"cells to lift that the platform does not bar: {sorted(missing)}")
    barred = sorted((platform_barred - lifted) | own_barred)

    (target / "dont_use.txt").write_text("\n".join(barred) + "\n")
    (target / "scan_twins.txt").write_text("".join(f"{flop} {scan}\n" for flop, scan in twins))

    # The explicit list replaces the platform's two lines
    kept = [line for line in lines if line not in settings]
    kept.append("export DONT_USE_CELLS = $(shell cat $(PLATFORM_DIR)/dont_use.txt)")
    config.write_text("\n".join(kept) + "\n")

    print(f"platform copy: {target}")
    print(f"barred cells: {len(barred)} ({len(platform_barred)} by the platform, {len(lifted)} of them lifted, "
          f"{len(own_barred - platform_barred)} added), scan twins: {len(twins)}")


if __name__ == "__main__":
    main()
