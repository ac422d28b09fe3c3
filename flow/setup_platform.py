#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform, with our own don't-use list and scan map."""

import argparse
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

    barred = []
    twins = []
    for name, pins in sorted(cells.items()):
        base = re.match(r"(\w+?)_ASAP7_75t_(\w+)$", name)
        if not base:
            continue
        stem, flavour = base.groups()

        # Flops: keep only those with a scan twin of the same edge, drive and output
        if "DFF" in stem:
            flop = re.match(r"DFF([HL])QN?x(\d+)$", stem)
            twin = f"SDF{flop.group(1)}x{flop.group(2)}_ASAP7_75t_{flavour}" if flop else ""
            outputs = pins & {"Q", "QN"}
            if twin in cells and "CLK" in pins and outputs == (cells[twin] & {"Q", "QN"}) \
                    and not pins & {"RESETN", "SETN"}:
                twins.append((name, twin))
            else:
                barred.append(name)
            continue

        # Weakest complex gates (xp33, xp25, xp2): the platform bars them for pin access,
        # and we keep that bar. Stronger xp cells stay free.
        if re.search(r"xp(33|25|2)$", stem):
            barred.append(name)

        # The resizer takes the HB delay cells for plain buffers, so they stay barred
        # until hold repair frees them.
        elif stem.startswith("HB"):
            barred.append(name)

    if not twins:
        sys.exit("no flop with a scan twin found")

    (target / "dont_use.txt").write_text("\n".join(barred) + "\n")
    (target / "scan_twins.txt").write_text("".join(f"{flop} {scan}\n" for flop, scan in twins))

    # Our list replaces the platform's, which bars the SDF and ICG cells that we need
    config = target / "config.mk"
    lines = config.read_text().splitlines()
    kept = [line for line in lines if not re.match(r"\s*export\s+DONT_USE_CELLS\s", line)]
    if len(lines) - len(kept) != 2:
        sys.exit("platform config.mk no longer sets DONT_USE_CELLS on two lines")
    kept.append("export DONT_USE_CELLS = $(shell cat $(PLATFORM_DIR)/dont_use.txt)")
    config.write_text("\n".join(kept) + "\n")

    print(f"platform copy: {target}")
    print(f"barred cells: {len(barred)}, scan twins: {len(twins)}")


if __name__ == "__main__":
    main()
