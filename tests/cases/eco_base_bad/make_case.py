#!/usr/bin/env python3
import pathlib
import struct
import subprocess
import sys

DEF_TEXT = """VERSION 5.8 ;
DESIGN gnss_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_regs.ack_error sg13g2_sdfrbpq_1 + PLACED ( {x} 3780 ) N ;
    - spare_m19_inv_0 sg13g2_inv_2 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
END DESIGN
"""


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def gds(year):
    date = struct.pack(">6H", year, 1, 2, 3, 4, 5) * 2
    name = b"gnss_engine\0"
    return b"".join([
        record(0x0002, struct.pack(">H", 600)),
        record(0x0102, date),
        record(0x0206, b"base\0\0"),
        record(0x0305, struct.pack(">2d", 1e-3, 1e-9)),
        record(0x0502, date),
        record(0x0606, name),
        record(0x0700),
        record(0x0400),
    ])


# The recorded base and the checked one differ by one cell moved one site in the DEF. The GDS is written at two
# dates, one for each, since the dates in its headers must not count.
def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    script = pathlib.Path(__file__).resolve().parents[3] / "scripts" / "layout_hash.py"

    (folder / "recorded.def").write_text(DEF_TEXT.format(x=4800))
    (folder / "recorded.gds").write_bytes(gds(2026))
    hashes = subprocess.run([sys.executable, str(script), f"A/final.def={folder / 'recorded.def'}",
                             f"A/final.gds={folder / 'recorded.gds'}"], check=True, capture_output=True, text=True)
    (folder / "base.sha256").write_text(hashes.stdout)

    (folder / "final.def").write_text(DEF_TEXT.format(x=5280))
    (folder / "final.gds").write_bytes(gds(2027))


if __name__ == "__main__":
    main()
