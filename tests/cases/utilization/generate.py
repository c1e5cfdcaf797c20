#!/usr/bin/env python3
# writes the DEF cases of this folder: ten rows of ten unit sites (a core of
# 100 um2), so that every figure is a round share of the core
from pathlib import Path

FOLDER = Path(__file__).resolve().parent
ROWS = "".join(f"ROW ROW_{index} unit 2000 {2000 + 1000 * index} {'N' if index % 2 == 0 else 'FS'} "
               f"DO 10 BY 1 STEP 1000 0 ;\n" for index in range(10))


def write(name, components):
    text = ("# written by generate.py in this folder\n"
            "VERSION 5.8 ;\nDESIGN util ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 14000 14000 ) ;\n"
            + ROWS + f"COMPONENTS {len(components)} ;\n"
            + "".join(f"    - {name} {master} + PLACED ( 2000 2000 ) N ;\n" for name, master in components)
            + "END COMPONENTS\nEND DESIGN\n")
    (FOLDER / name).write_text(text)


# 62% at the floorplan: a 20 um2 macro, ten taps of 0.5 um2 and 37 um2 of cells
base = ([("ram", "RAM")] + [(f"tap_{index}", "TAPCELL_TEST") for index in range(10)]
        + [(f"wide_{index}", "WIDE") for index in range(3)] + [("seven", "SEVEN")])
write("floorplan.def", base)
write("floorplan_over.def", base + [("extra", "HALF")])
write("placed.def", base + [(f"buf_{index}", "BUF") for index in range(3)])
write("placed_spares.def", base + [(f"buf_{index}", "BUF") for index in range(3)]
      + [("spare_0_tie", "HALF"), ("spare_0_0", "BUF"), ("spare_1_0_A_tie", "HALF")])
write("routed.def", base + [(f"buf_{index}", "BUF") for index in range(4)]
      + [(f"fill_{index}", "FILLER_TEST") for index in range(5)])
write("unknown.def", base + [("odd", "NOSUCHCELL")])
