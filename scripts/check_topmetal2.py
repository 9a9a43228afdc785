import sys

import klayout.db as db

USAGE = "usage: $PYTHON_EXE scripts/check_topmetal2.py GDS [TOPCELL]"

# TopMetal2 belongs to the chip. Should a shape appear, the kit's TM2.bR is
# measured too: lines wider than 5 um side by side over 50 um need 5 um.
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
PARALLEL_UM = 50.0
SPACE_UM = 5.0


def main():
    if len(sys.argv) < 2:
        print(USAGE)
        return 2
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.cell(sys.argv[2]) if len(sys.argv) > 2 else layout.top_cell()
    if top is None:
        print("TOPMETAL2 FAIL: no top cell")
        return 1

    layer = layout.find_layer(*TOPMETAL2)
    region = db.Region() if layer is None else db.Region(top.begin_shapes_rec(layer))
    region.merge()
    shapes = region.count()
    print(f"TopMetal2 shapes in {top.name}: {shapes}")

    dbu = layout.dbu
    wide = region.sized(-round(WIDE_UM / 2 / dbu)).sized(round(WIDE_UM / 2 / dbu)) & region
    pairs = wide.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                             round(PARALLEL_UM / dbu))
    print(f"TopMetal2 spacing markers (wide lines, {PARALLEL_UM:g} um parallel, "
          f"{SPACE_UM:g} um): {pairs.count()}")

    if shapes or pairs.count():
        print("TOPMETAL2 FAIL")
        return 1
    print("TOPMETAL2 PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
