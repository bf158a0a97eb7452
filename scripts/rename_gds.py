import os
import struct
import sys
import tempfile

import pya

ENDLIB = 0x04
STRNAME = 0x06
ASCII = 0x06


class RenameError(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path):
        raise RenameError(f"{path}: no such file")
    layout = pya.Layout()
    layout.read(path)
    return layout


def name_record(name):
    body = name.encode("ascii")
    if len(body) % 2:
        body += b"\0"
    return struct.pack(">HBB", 4 + len(body), STRNAME, ASCII) + body


def rename(in_path, out_path, old, new):
    layout = read_layout(in_path)
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [old]:
        raise RenameError(f"{in_path}: top structures {tops[:5]}, expected {old} alone")
    if layout.has_cell(new):
        raise RenameError(f"{in_path} already holds a structure {new}")
    cells = layout.cells()

    # RECORDS
    # The records are copied as read and only the STRNAME of the top changes, so the file keeps
    # its timestamps, library name and record order. A write by KLayout would renew all three.
    data = open(in_path, "rb").read()
    pieces = []
    copied = position = renamed = 0
    while True:
        if position + 4 > len(data):
            raise RenameError(f"{in_path} ends without ENDLIB")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise RenameError(f"{in_path}: broken record at byte {position}")
        if record == STRNAME and data[position + 4:position + length].rstrip(b"\0") == old.encode("ascii"):
            pieces += [data[copied:position], name_record(new)]
            copied = position + length
            renamed += 1
        position += length
        if record == ENDLIB:
            break
    pieces.append(data[copied:])
    if renamed != 1:
        raise RenameError(f"{in_path}: {renamed} structures named {old}, expected one")

    folder = os.path.dirname(os.path.abspath(out_path))
    handle, scratch = tempfile.mkstemp(dir=folder, prefix=".rename_", suffix=".gds")
    try:
        with os.fdopen(handle, "wb") as out:
            out.write(b"".join(pieces))

        # WRITTEN LAYOUT
        written = read_layout(scratch)
        tops = [cell.name for cell in written.top_cells()]
        if tops != [new] or written.cells() != cells or written.has_cell(old):
            raise RenameError(f"written layout has top structures {tops[:5]} and {written.cells()} cells, "
                              f"expected {new} alone and {cells} cells")
        os.chmod(scratch, 0o644)
        os.replace(scratch, out_path)
    except BaseException:
        os.unlink(scratch)
        raise
    print(f"rename gds: {out_path} holds {new}, {cells} cells")


# SELF-TEST
def self_test_layout(path, tops, child="INVx1_ASAP7_75t_R"):
    layout = pya.Layout()
    layout.dbu = 0.001
    metal = layout.layer(19, 0)
    leaf = layout.create_cell(child)
    leaf.shapes(metal).insert(pya.Box(0, 0, 216, 270))
    for name in tops:
        top = layout.create_cell(name)
        top.shapes(metal).insert(pya.Box(0, 0, 20000, 10000))
        top.insert(pya.CellInstArray(leaf.cell_index(), pya.Trans(1000, 2000)))
    layout.write(path)


def run_self_test():
    old, new = "porphyry_fac", "porphyry_fac_compact"
    cases = [("one top", [old], "INVx1_ASAP7_75t_R", True),
             ("two tops", [old, "spare_block"], "INVx1_ASAP7_75t_R", False),
             ("top of another name", ["porphyry_fac_top"], "INVx1_ASAP7_75t_R", False),
             ("new name taken by a child", [old], new, False),
             ("missing file", None, None, False),
             ("cut short", [old], "INVx1_ASAP7_75t_R", False)]
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        for name, tops, child, good in cases:
            in_path = os.path.join(folder, "in.gds")
            out_path = os.path.join(folder, "out.gds")
            for path in (in_path, out_path):
                if os.path.exists(path):
                    os.unlink(path)
            if tops:
                self_test_layout(in_path, tops, child)
            if name == "cut short":
                data = open(in_path, "rb").read()
                open(in_path, "wb").write(data[:len(data) - 4])
            try:
                rename(in_path, out_path, old, new)
                before = open(in_path, "rb").read()
                after = open(out_path, "rb").read()
                if after.replace(name_record(new), name_record(old)) != before:
                    raise RenameError("the written file differs from its source beyond the top's name")
                outcome = "passes"
            except (RenameError, RuntimeError) as error:
                outcome = f"fails: {error}"
            if outcome.startswith("passes") != good:
                failed.append(name)
            print(f"self-test {name}: {outcome}")
    print(f"self-test: {len(cases) - len(failed)} of {len(cases)} passed {failed if failed else ''}")
    return 1 if failed else 0


# RUN
# KLayout hands the -rd settings over as globals, and "from" can be read only through globals().
if globals().get("self_test"):
    sys.exit(run_self_test())
settings = {key: globals().get(key) for key in ("from", "to", "in_path", "out")}
missing = [key for key, value in settings.items() if not value]
if missing:
    print(f"rename gds: FAIL, no setting {' '.join(missing)}, give each with -rd")
    sys.exit(1)
try:
    rename(settings["in_path"], settings["out"], settings["from"], settings["to"])
except (RenameError, RuntimeError) as error:
    print(f"rename gds: FAIL, {error}")
    sys.exit(1)
