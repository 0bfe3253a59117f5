#!/usr/bin/env python3
# ============================================================================
# make_layout_bad.py : writes the placed bad case of the layout checks
# ============================================================================

import sys
from pathlib import Path

UNITS = 1000
ROW_HEIGHT = 3.78
SITE = 0.48
CORE = (5.0, 5.0, 815.0, 115.0)
MACRO = ("u_tag0.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 5.0, 5.0)

# Cell kinds in placement order: name prefix, master, width, count
CELLS = [
    ("flop", "sg13g2_dfrbp_1", 13.92, 347),
    ("hold", "sg13g2_dlygate4sd3_1", 4.32, 240),
    ("FILLER_", "sg13g2_fill_8", 3.84, 60),
]


def dbu(value):
    return int(round(value * UNITS))


def main():
    out = Path(sys.argv[1])
    rule = "# " + "=" * 76
    lines = [
        rule,
        "# l2c_bank.def : layout bad case, written by make_layout_bad.py",
        rule,
        "",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN l2c_bank ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(CORE[2] + 5)} {dbu(CORE[3] + 5)} ) ;",
    ]

    # Rows span the core, so that the core area is the rows' outline
    first_row = CORE[1]
    rows = int((CORE[3] - CORE[1]) / ROW_HEIGHT + 0.5)
    sites = int((CORE[2] - CORE[0]) / SITE + 0.5)
    for row in range(rows):
        y = first_row + row * ROW_HEIGHT
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {dbu(CORE[0])} {dbu(y)} {orient} DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")

    components = []
    name, master, x, y = MACRO
    components.append(f"- {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) N ;")

    # Standard cells fill the rows above the macro's keep-out from west to east
    row = int((64.36 + 10.0) / ROW_HEIGHT) + 1
    x = CORE[0]
    for prefix, master, width, count in CELLS:
        for index in range(1, count + 1):
            if x + width > CORE[2]:
                row += 1
                x = CORE[0]
            y = first_row + row * ROW_HEIGHT
            orient = "FS" if row % 2 else "N"
            components.append(f"- {prefix}{index} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
            x += width
    if first_row + (row + 1) * ROW_HEIGHT > CORE[3]:
        sys.exit("the cells do not fit in the core")

    lines.append(f"COMPONENTS {len(components)} ;")
    lines.extend(components)
    lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
