import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import klayout.db as db  # noqa: E402

import mask_report  # noqa: E402
import spare_plan  # noqa: E402

HEADER = "instance,pin,from_net,to_net,function"


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")
    return path


# PATCH
def test_rows_are_read_with_plain_names(tmp_path):
    patch = write(tmp_path / "patch.csv", [
        "# a comment", HEADER,
        "spare_core_57_sdff,D,spare_core_57_tie_low,eco_keep3_d,keep flag of age 3",
        "spare_core_57_sdff,QN,-,eco_keep3_n,keep flag, age 3",
        r"u_cfg.stage_q\[3\]$_DFF_P_,D,net4345,eco_keep3_n,moved",
    ])
    rows = spare_plan.read_patch(patch)
    assert [(r.line, r.instance, r.pin, r.from_net, r.to_net) for r in rows] == [
        (3, "spare_core_57_sdff", "D", "spare_core_57_tie_low", "eco_keep3_d"),
        (4, "spare_core_57_sdff", "QN", "-", "eco_keep3_n"),
        (5, "u_cfg.stage_q[3]$_DFF_P_", "D", "net4345", "eco_keep3_n"),
    ]
    assert rows[1].function == "keep flag, age 3"
    assert spare_plan.used_spares(rows) == ["spare_core_57_sdff"]


@pytest.mark.parametrize("lines, reason", [
    (["spare_core_57_sdff,D,a,b,f"], "is not the header"),
    ([HEADER, "spare_core_57_sdff,D,a"], "not parsed"),
    ([HEADER, "spare_core_57_sdff,D,a b,c,f"], "not parsed"),
    ([HEADER, "spare_core_57_sdff,1D,a,b,f"], "not parsed"),
    ([HEADER, "-,D,a,b,f"], "not parsed"),
    ([HEADER, "spare_core_57_sdff,D,a,a,f"], "moves nothing"),
    ([HEADER, "spare_core_57_sdff,D,a,b,f", "spare_core_57_sdff,D,b,c,f"], "again"),
    (["# only a comment"], "has no header"),
])
def test_bad_patches_fail(tmp_path, lines, reason):
    with pytest.raises(spare_plan.PatchError, match=reason):
        spare_plan.read_patch(write(tmp_path / "patch.csv", lines))


# INVENTORY AFTER THE PATCH
def test_used_spares_leave_the_inventory(tmp_path):
    patch = write(tmp_path / "patch.csv", [
        HEADER,
        "spare_core_00_inv_1,A,spare_core_00_tie_low,n1,f",
        "spare_core_00_nand2,Y,-,n1,f",
        "spare_core_01_inv_0,Y,-,n2,f",
        "_000123_,A,n3,n2,f",
    ])
    inventory = ROOT / "flow" / "spares.csv"
    first, second = tmp_path / "first.csv", tmp_path / "second.csv"
    spare_plan.drop_used(inventory, patch, first)
    spare_plan.drop_used(inventory, patch, second)
    assert first.read_bytes() == second.read_bytes()

    before = inventory.read_text().splitlines()
    after = first.read_text().splitlines()
    note = f"# The metal-only patch {patch} uses 3 spares (2 inv, 1 nand2), which left the inventory."
    assert after[after.index(spare_plan.HEADER) - 1] == note
    gone = [line for line in before if line not in after]
    assert sorted(line.split(",")[3] for line in gone) == ["spare_core_00_inv_1", "spare_core_00_nand2",
                                                          "spare_core_01_inv_0"]
    assert len(after) == len(before) - 3 + 1


def test_a_spare_missing_from_the_inventory_fails(tmp_path):
    patch = write(tmp_path / "patch.csv", [HEADER, "spare_core_00_inv_1,A,spare_core_00_tie_low,n1,f"])
    kept = tmp_path / "kept.csv"
    spare_plan.drop_used(ROOT / "flow" / "spares.csv", patch, kept)
    with pytest.raises(SystemExit, match="does not list: spare_core_00_inv_1"):
        spare_plan.drop_used(kept, patch, tmp_path / "again.csv")


# MASK REPORT
LAYER_MAP = """<?xml version="1.0" encoding="utf-8"?>
<layer-properties>
 <properties><name>19 / 0 M1 drawing</name><source>19/0@1</source></properties>
 <properties><name>20 / 0 M2 drawing</name><source>20/0@1</source></properties>
 <properties><name>20 / 2 M2 label</name><source>20/2@1</source></properties>
 <properties><name>30 / 0 M3 drawing</name><source>30/0@1</source></properties>
 <properties><name/><source>235/0@1</source></properties>
</layer-properties>
"""


def small_gds(path, extra_box=False, drop_wire=False, label="A"):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("CELL")
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 50))
    top = layout.create_cell("TOP")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(0, 0)), db.Vector(200, 0), db.Vector(0, 100),
                                3, 2))
    if not drop_wire:
        top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 1000, 20))
    top.shapes(layout.layer(20, 2)).insert(db.Text(label, db.Trans(db.Vector(10, 10))))
    if extra_box:
        top.shapes(layout.layer(30, 0)).insert(db.Box(0, 0, 40, 40))
    layout.write(str(path))
    return path


def test_mask_report_counts_shapes_by_layer(tmp_path):
    layer_map = tmp_path / "map.lyp"
    layer_map.write_text(LAYER_MAP)
    base = small_gds(tmp_path / "base.gds")
    new = small_gds(tmp_path / "new.gds", extra_box=True, drop_wire=True, label="B")

    names, results = mask_report.compare(base, new, layer_map)
    found = {r["key"]: (r["base"], r["new"], r["added"], r["removed"]) for r in results}
    assert found == {(19, 0): (6, 6, 0, 0), (20, 0): (1, 0, 0, 1), (20, 2): (1, 1, 1, 1), (30, 0): (0, 1, 1, 0)}
    area = {r["key"]: (round(r["added_um2"], 6), round(r["removed_um2"], 6)) for r in results}
    assert area[(30, 0)] == (0.0016, 0.0) and area[(20, 0)] == (0.0, 0.02)
    changed = mask_report.report(base, new, names, results, tmp_path / "report.txt")
    # A moved text changes the label layer's shapes, not a mask.
    assert changed == ["M2 drawing (20/0)", "M3 drawing (30/0)"]
    assert "Same mask, other shapes: M2 label (20/2)" in (tmp_path / "report.txt").read_text()

    _, same = mask_report.compare(base, small_gds(tmp_path / "copy.gds"), layer_map, jobs=2)
    assert [r for r in same if r["added"] or r["removed"]] == []


@pytest.mark.parametrize("case, reason", [
    ("missing", "^no GDS"),
    ("truncated", "not read"),
    ("empty", "has no top cell"),
    ("two tops", "has 2 top cells"),
])
def test_mask_report_refuses_unreadable_input(tmp_path, case, reason):
    layer_map = tmp_path / "map.lyp"
    layer_map.write_text(LAYER_MAP)
    base = small_gds(tmp_path / "base.gds")
    bad = tmp_path / "bad.gds"
    if case == "truncated":
        bad.write_bytes(base.read_bytes()[:base.stat().st_size // 2])
    elif case == "empty":
        db.Layout().write(str(bad))
    elif case == "two tops":
        layout = db.Layout()
        layout.create_cell("ONE")
        layout.create_cell("TWO")
        layout.write(str(bad))
    with pytest.raises(mask_report.MaskError, match=reason):
        mask_report.compare(base, bad, layer_map)


def test_mask_report_refuses_a_bad_layer_request(tmp_path):
    layer_map = tmp_path / "map.lyp"
    layer_map.write_text(LAYER_MAP)
    base = small_gds(tmp_path / "base.gds")
    with pytest.raises(mask_report.MaskError, match="not named by the layer map"):
        mask_report.compare(base, base, layer_map, ["M9 drawing"])
    with pytest.raises(mask_report.MaskError, match="in neither GDS"):
        mask_report.compare(base, base, layer_map, ["M3 drawing"])
    broken = tmp_path / "broken.lyp"
    broken.write_text(LAYER_MAP.replace("20/2@1", "20/3@1"))
    with pytest.raises(mask_report.MaskError, match="entry not parsed"):
        mask_report.compare(base, base, broken)
