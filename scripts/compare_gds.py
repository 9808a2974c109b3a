"""Compare two GDS files record by record, apart from the dates.

GDS stamps BGNLIB and BGNSTR records with the time they were written, so two streams of one
layout differ there and nowhere else. This walks the records of both files and fails on any
byte that differs outside those date fields, on a different record structure or length, and
on a file that is missing or cut short.

    python3 scripts/compare_gds.py A.gds B.gds

Prints 'GDS SAME ...' and exits 0, or prints 'GDS DIFFER ...' or 'GDS ERROR ...' and exits 1.
With --self-test A.gds it also writes a copy of A with one coordinate byte changed, and
checks that the comparison fails on it.
"""
import os
import sys
import tempfile

DATE_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def records(data, name):
    """Yield (offset, length, type) of each record; raise on a cut or malformed stream."""
    pos = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"{name}: record header cut at byte {pos}")
        length = int.from_bytes(data[pos:pos + 2], "big")
        kind = int.from_bytes(data[pos + 2:pos + 4], "big")
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{name}: record of length {length} at byte {pos} does not fit")
        yield pos, length, kind
        pos += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            return
    raise ValueError(f"{name}: no ENDLIB record")


def compare(path_a, path_b):
    data = []
    for path in (path_a, path_b):
        if not os.path.isfile(path):
            raise ValueError(f"{path} not found")
        with open(path, "rb") as handle:
            data.append(handle.read())
    a, b = data
    if len(a) != len(b):
        return f"lengths {len(a)} and {len(b)}"
    count = 0
    dates = 0
    for (pos, length, kind), (pos_b, length_b, kind_b) in zip(records(a, path_a), records(b, path_b)):
        count += 1
        if (pos, length, kind) != (pos_b, length_b, kind_b):
            return f"record {count} at byte {pos}: type {kind:#06x} against {kind_b:#06x}"
        if kind in DATE_RECORDS:
            dates += 1
            continue
        if a[pos:pos + length] != b[pos:pos + length]:
            return f"record {count} at byte {pos}, type {kind:#06x}"
    if a[pos + length:] != b[pos + length:]:
        return "padding after ENDLIB"
    return f"SAME {count} records, {dates} date records not compared"


def main(argv):
    if len(argv) == 3 and argv[0] == "--self-test":
        path_a, path_b = argv[1], argv[2]
    elif len(argv) == 2:
        path_a, path_b = argv
    else:
        print(__doc__)
        return 1
    try:
        result = compare(path_a, path_b)
    except ValueError as error:
        print(f"GDS ERROR {error}")
        return 1
    if not result.startswith("SAME"):
        print(f"GDS DIFFER {path_a} and {path_b}: {result}")
        return 1
    print(f"GDS {result}: {path_a} and {path_b}")
    if argv[0] != "--self-test":
        return 0
    # A bad copy: one byte of the first XY record changed.
    with open(path_a, "rb") as handle:
        data = bytearray(handle.read())
    target = next(pos for pos, length, kind in records(bytes(data), path_a) if kind == 0x1003)
    data[target + 7] ^= 1
    with tempfile.NamedTemporaryFile(suffix=".gds", delete=False) as handle:
        handle.write(data)
        bad = handle.name
    try:
        result = compare(path_a, bad)
    finally:
        os.unlink(bad)
    if result.startswith("SAME"):
        print("GDS SELF-TEST FAIL: a copy with a changed XY record compared the same")
        return 1
    print(f"GDS SELF-TEST: a copy with a changed XY record fails ({result})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
