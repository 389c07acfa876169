"""Small GDS cases for scripts/check_gds.py, on the masters of tests/cases/cell_usage_bad.def."""

import struct
import sys
from pathlib import Path

MASTERS = ["INVx1_ASAP7_75t_SL", "NAND2xp5_ASAP7_75t_SL", "INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R",
           "INVx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "INVx2_ASAP7_75t_L"]


def record(kind, data_type, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", len(payload) + 4, kind, data_type) + payload


def text(kind, value):
    return record(kind, 0x06, value.encode())


def library(date, defined):
    dates = struct.pack(">12h", *(date * 2))
    out = record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, dates) + text(0x02, "cases")
    out += record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a54"))
    for name in defined:
        out += record(0x05, 0x02, dates) + text(0x06, name)
        box = struct.pack(">10i", 0, 0, 54, 0, 54, 270, 0, 270, 0, 0)
        out += record(0x08, 0x00) + record(0x0D, 0x02, struct.pack(">h", 1)) + record(0x0E, 0x02, struct.pack(">h", 0))
        out += record(0x10, 0x03, box) + record(0x11, 0x00) + record(0x07, 0x00)
    out += record(0x05, 0x02, dates) + text(0x06, "afu")
    for index, name in enumerate(MASTERS):
        out += record(0x0A, 0x00) + text(0x12, name) + record(0x10, 0x03, struct.pack(">2i", 100 * index, 0)) + record(0x11, 0x00)
    return out + record(0x07, 0x00) + record(0x04, 0x00)


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    # Every master laid out and no dates, then the same with a date, then one master left undefined
    (folder / "good.gds").write_bytes(library([0] * 6, MASTERS))
    (folder / "dated.gds").write_bytes(library([2026, 1, 1, 0, 0, 0], MASTERS))
    (folder / "missing_cell.gds").write_bytes(library([0] * 6, MASTERS[:-1]))


if __name__ == "__main__":
    main()
