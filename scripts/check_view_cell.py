#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

import rename_view

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture")


class CellError(Exception):
    pass


def view_files(cell, corners):
    """Every view file by kind, with the library name that each Liberty view must carry."""
    libraries = {}
    for corner in corners:
        for mode in MODES:
            suffix = "" if mode == "func" else f".{mode}"
            libraries[f"{cell}.{corner}{suffix}.lib"] = f"{cell}_{corner}" + ("" if mode == "func" else f"_{mode}")
    return {
        "lef": [f"{cell}.lef"],
        "netlist": [f"{cell}.v"],
        "liberty": list(libraries),
        "spef": [f"{cell}.{corner}.spef" for corner in corners],
        "sdc": [f"{cell}.{mode}{kind}.sdc" for mode in MODES for kind in ("", ".resolved")],
        "gds": [f"{cell}.gds"],
    }, libraries


def lines_matching(path, pattern):
    expression = re.compile(pattern)
    with open(path, errors="replace") as text:
        return [match.group(1) for match in map(expression.match, text) if match]


def names_lef(path):
    macros = lines_matching(path, r"^MACRO\s+(\S+)")
    foreign = lines_matching(path, r"^\s+FOREIGN\s+(\S+)")
    ends = [name for name in lines_matching(path, r"^END\s+(\S+)") if name not in ("LIBRARY", "UNITS")]
    return {"MACRO": macros, "FOREIGN": foreign, "END": ends}


def names_liberty(path):
    return {"library": lines_matching(path, r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)'),
            "cell": lines_matching(path, r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')}


def names_netlist(path):
    return {"module": lines_matching(path, r"^\s*module\s+([A-Za-z_][\w$]*)")}


def names_spef(path):
    design = []
    with open(path, errors="replace") as text:
        for line in text:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
            match = re.match(r'^\*DESIGN\s+"([^"]*)"', line)
            if match:
                design.append(match.group(1))
    return {"*DESIGN": design}


def names_sdc(path):
    return {"current_design": lines_matching(path, r"^current_design\s+(\S+)")}


def names_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    return {"top cell": [cell.name for cell in layout.top_cells()]}


READERS = {"lef": names_lef, "netlist": names_netlist, "liberty": names_liberty, "spef": names_spef,
           "sdc": names_sdc, "gds": names_gds}


def check(views, cell, top, corners):
    """Misses: a view missing, or one that names any cell other than the one handed off. That cell
    is the configuration's name, which is the layout's top for fde_engine and a new name for the
    compact derivative."""
    misses = []
    files, libraries = view_files(cell, corners)
    counted = 0
    for kind, names in files.items():
        for name in names:
            path = Path(views) / name
            if not path.is_file():
                misses.append(f"{name}: missing")
                continue
            found = READERS[kind](path)
            want = {key: [cell] for key in found}
            if kind == "liberty":
                want["library"] = [libraries[name]]
            if kind == "sdc":
                want["current_design"] = [cell] * max(1, len(found["current_design"]))
            for key, values in found.items():
                if values != want[key]:
                    misses.append(f"{name}: {key} {' '.join(values) or 'none'}, not {' '.join(want[key])}")
            counted += 1
    print(f"FIGURE views named: {counted} of {sum(len(names) for names in files.values())} files read in {views}")
    return misses


def report(misses, label):
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{'FAIL' if misses else 'PASS'} {label}")


def damage(kind, source, target, cell, top):
    """A copy of one view that still names the signed-off top."""
    if kind == "gds":
        rename_view.rename_gds(source, target, cell, top)
        return
    shutil.copyfile(source, target)
    if kind == "liberty":
        text = target.read_text()
        damaged = re.sub(r'^(\s*cell\s*\(\s*"?)' + re.escape(cell) + r'("?\s*\))', rf"\g<1>{top}\g<2>", text,
                         count=1, flags=re.M)
        if damaged == text:
            raise CellError(f"{source}: no cell group to damage")
        target.write_text(damaged)
        return
    renamers = {"lef": rename_view.rename_lef, "netlist": rename_view.rename_verilog, "spef": rename_view.rename_spef,
                "sdc": rename_view.rename_sdc}
    renamers[kind](target, cell, top)


def self_test(args):
    """A copy of the views in which one file of each kind names another cell must fail on that file,
    and so must one without the typical SPEF."""
    files, _ = view_files(args.cell, args.corners)
    good = check(args.views, args.cell, args.top, args.corners)
    # A damaged file names the signed-off top, or, where the views keep that name, another one.
    other = args.top if args.cell != args.top else f"{args.cell}_other"
    missed = 0
    work = Path(tempfile.mkdtemp(prefix="cell-self-test.", dir=args.work))
    try:
        cases = [(kind, names[0]) for kind, names in files.items()]
        cases.append(("missing", files["spef"][1 if len(files["spef"]) > 1 else 0]))
        for kind, victim in cases:
            folder = work / kind
            folder.mkdir()
            for names in files.values():
                for name in names:
                    if name != victim:
                        (folder / name).symlink_to(Path(args.views).resolve() / name)
            if kind != "missing":
                damage(kind, Path(args.views) / victim, folder / victim, args.cell, other)
            label = f"{victim} removed" if kind == "missing" else f"{victim} naming {other}"
            new = [miss for miss in check(folder, args.cell, args.top, args.corners) if miss not in good]
            hit = [miss for miss in new if miss.startswith(f"{victim}: ")]
            if hit:
                print(f"self-test: '{label}' fails as it should: {hit[0]}")
            else:
                print(f"self-test: '{label}' was not found (new misses: {new[:3]})")
                missed += 1
            shutil.rmtree(folder)
    finally:
        shutil.rmtree(work, ignore_errors=True)
    print(f"{'FAIL' if missed else 'PASS'} cell names self-test: {len(cases) - missed} of {len(cases)} "
          "damaged views fail")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Check that every view names the derivative's cell.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--cell", required=True, help="cell that the views hand off")
    parser.add_argument("--top", required=True, help="top cell of the signed-off layout, which a damaged copy names in the self-test where the views do not")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--work", default=tempfile.gettempdir())
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        misses = check(args.views, args.cell, args.top, args.corners)
    except (CellError, rename_view.RenameError, OSError, RuntimeError) as error:
        print(f"MISS {error}")
        print("FAIL cell names")
        return 1
    report(misses, "cell names")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
