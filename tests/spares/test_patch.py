import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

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

