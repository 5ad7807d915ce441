#!/usr/bin/env python3
# Sources of the four-state reset check on a level's gate-level netlist
#
# Reads a level's final netlist (at the top also the tile's, which every tile
# instance takes) and the kit's TT Liberty. Copies each netlist into the
# output folder, so that the simulation compiles the file that was parsed,
# builds the cell models with the scan flush's own model builder, and checks
# that every connected cell has a model. Writes the models, the copies and
# sources.f, the Icarus command file that scripts/scan.mk compiles the bench
# with, and prints the cell counts. Exits 1 on a missing netlist, a netlist
# that can't be parsed, a cell without a model or a missing Liberty file.

import argparse
import hashlib
import os
import shutil
import sys
import time
from pathlib import Path

from scan_flush import LIBERTY_CORNER, PACKAGE, SRAM_MODEL, TILE, TOP, model_netlists


def fail_exit(level, message):
    print(f"xprop netlist {level}: {message}")
    print(f"xprop netlist {level}: FAIL")
    sys.exit(1)


def logic_cells(module, stubs):
    return sum(1 for cell, _, _ in module.instances if cell not in stubs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=[TILE, TOP])
    parser.add_argument("--netlist", required=True, help="the level's final .v netlist")
    parser.add_argument("--tile-netlist", help="the tile's final .v netlist, for the top")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    level = args.level
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sources.f").unlink(missing_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail_exit(level, "FLOW_HOME is not set, so the kit's Liberty can't be found")
    if level == TOP and not args.tile_netlist:
        fail_exit(level, "the top needs the tile's netlist (--tile-netlist)")

    # Copy each netlist, the tile's first at the top
    given = {level: Path(args.netlist)}
    if level == TOP:
        given = {TILE: Path(args.tile_netlist), TOP: Path(args.netlist)}
    netlists = {}
    for name, source in given.items():
        if not source.is_file():
            fail_exit(level, f"{source} does not exist")
        copy = out / f"{name}.v"
        shutil.copyfile(source, copy)
        digest = hashlib.sha1(copy.read_bytes()).hexdigest()[:12]
        written = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(source.stat().st_mtime))
        print(f"xprop netlist {level}: {name} from {source}, written {written}, sha1 {digest}")
        netlists[name] = copy

    # Model every connected cell
    try:
        model_files, _, modules, stubs, seconds = model_netlists(flow_home, netlists, out / "models", level == TOP)
    except (RuntimeError, ValueError) as error:
        fail_exit(level, str(error))
    print(f"xprop netlist {level}: cell models from the kit's {LIBERTY_CORNER} Liberty in {seconds:.1f} s")

    # Cell counts; physical cells without logic are left out
    stubs = set(stubs)
    counts = {name: logic_cells(module, stubs) for name, module in modules.items()}
    for name, module in modules.items():
        blocks = [cell for cell, _, _ in module.instances if cell in modules]
        print(f"xprop netlist {level}: {name} holds {counts[name]} cells"
              + (f", {len(blocks)} of them instances of {', '.join(sorted(set(blocks)))}" if blocks else ""))
    if stubs:
        print(f"xprop netlist {level}: cells without logic, left empty: {', '.join(sorted(stubs))}")
    if level == TOP:
        tiles = sum(1 for cell, _, _ in modules[TOP].instances if cell == TILE)
        if tiles == 0:
            fail_exit(level, f"{netlists[TOP]} holds no instance of {TILE}")
        flat = counts[TOP] - tiles + tiles * counts[TILE]
        print(f"xprop netlist {level}: {flat} cells flat, {tiles} tiles of {counts[TILE]}")

    # Icarus command file: the package that the bench imports, the models, the netlists
    sources = [PACKAGE] + model_files
    if level == TOP:
        sources.append(SRAM_MODEL)
    sources += list(netlists.values())
    (out / "sources.f").write_text("".join(f"{Path(file).resolve()}\n" for file in sources))
    print(f"xprop netlist {level}: wrote {out / 'sources.f'}")


if __name__ == "__main__":
    main()
