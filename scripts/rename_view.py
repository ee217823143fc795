#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path


class RenameError(Exception):
    pass


def replace_lines(path, patterns, old, new):
    """Rewrite the lines that name the old cell, each pattern exactly once."""
    lines = Path(path).read_text().splitlines(keepends=True)
    for pattern in patterns:
        expression = re.compile(pattern.format(name=re.escape(old)))
        hits = [index for index, line in enumerate(lines) if expression.match(line)]
        if len(hits) != 1:
            raise RenameError(f"{path}: {len(hits)} lines match {expression.pattern}, not one")
        line = lines[hits[0]]
        match = expression.match(line)
        lines[hits[0]] = line[:match.start("name")] + new + line[match.end("name"):]
    write(path, "".join(lines))
    return len(patterns)


def write(path, text):
    temporary = Path(f"{path}.renaming")
    temporary.write_text(text)
    os.replace(temporary, path)


def rename_lef(path, old, new):
    return replace_lines(path, [r"^MACRO (?P<name>{name})\s*$", r"^\s*FOREIGN (?P<name>{name})\s",
                                r"^END (?P<name>{name})\s*$"], old, new)


def rename_verilog(path, old, new):
    return replace_lines(path, [r"^module (?P<name>{name})\b"], old, new)


def rename_sdc(path, old, new):
    return replace_lines(path, [r"^current_design (?P<name>{name})\s*$"], old, new)


def rename_spef(path, old, new):
    """The *DESIGN line of the header; the rest of the file is copied as it is."""
    temporary = Path(f"{path}.renaming")
    expected = f'*DESIGN "{old}"'.encode()
    with open(path, "rb") as source, open(temporary, "wb") as target:
        for line in source:
            if line.rstrip() == expected:
                target.write(f'*DESIGN "{new}"\n'.encode())
                shutil.copyfileobj(source, target)
                break
            if line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
                temporary.unlink()
                raise RenameError(f"{path}: no line {expected.decode()} in the header")
            target.write(line)
        else:
            temporary.unlink()
            raise RenameError(f"{path}: no line {expected.decode()}")
    os.replace(temporary, path)
    return 1


def rename_gds(source, target, old, new):
    """A copy of the GDS with its top cell renamed; every other cell, layer and shape is kept."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise RenameError(f"{source}: top cells {tops}, not {old} alone")
    if layout.cell(new) is not None:
        raise RenameError(f"{source}: a cell {new} is there already")
    layout.top_cell().name = new

    # Without time stamps the copy is the same file on every run.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(target), options)
    return 1


RENAMERS = {".lef": rename_lef, ".v": rename_verilog, ".sdc": rename_sdc, ".spef": rename_spef}


def main():
    parser = argparse.ArgumentParser(description="Rename the top cell in the views of a block.")
    parser.add_argument("--top", required=True, help="name of the layout's top cell, which the writers used")
    parser.add_argument("--cell", required=True, help="name of the cell that the views hand off")
    parser.add_argument("--gds", nargs=2, metavar=("SOURCE", "TARGET"), help="layout to copy under the new name")
    parser.add_argument("files", nargs="*", help="LEF, Verilog, SPEF and SDC views, renamed in place")
    args = parser.parse_args()
    try:
        if args.cell == args.top:
            if args.gds:
                shutil.copyfile(*args.gds)
            print(f"rename: the views keep the top's name {args.top}")
            return 0
        for path in args.files:
            renamer = RENAMERS.get(Path(path).suffix)
            if renamer is None:
                raise RenameError(f"{path}: no renaming for files of this kind")
            count = renamer(path, args.top, args.cell)
            print(f"rename: {path}: {count} line{'s' if count > 1 else ''}")
        if args.gds:
            rename_gds(*args.gds, args.top, args.cell)
            print(f"rename: {args.gds[1]}: top cell of {args.gds[0]}")
    except (RenameError, OSError, UnicodeDecodeError) as error:
        print(f"rename: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
