import os
import sys
import time


def fail(message):
    print(f"TOPMETAL2 FAIL: {message}")
    sys.exit(1)


def topmetal2_layers(map_path):
    layers = set()
    with open(map_path) as map_file:
        for line in map_file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            name = fields[1] if fields[0] == "NAME" and len(fields) > 1 else fields[0]
            if name.split("/")[0] != "TopMetal2":
                continue
            if len(fields) < 4 or not fields[-2].isdigit() or not fields[-1].isdigit():
                fail(f"cannot read map line: {line.strip()}")
            layers.add((int(fields[-2]), int(fields[-1])))
    return layers


def main():
    start = time.time()
    if len(sys.argv) not in (2, 3):
        fail("usage: check_topmetal2.py GDS [LAYER_MAP]")
    gds_path = sys.argv[1]
    if len(sys.argv) == 3:
        map_path = sys.argv[2]
    elif os.environ.get("FLOW_HOME"):
        map_path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
    else:
        fail("FLOW_HOME is not set and no layer map was given")

    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"klayout module not found in {sys.executable} ({error})")
    if not os.path.isfile(gds_path):
        fail(f"missing GDS {gds_path}")
    if not os.path.isfile(map_path):
        fail(f"missing layer map {map_path}")

    # LAYERS FROM THE KIT
    layers = topmetal2_layers(map_path)
    if not layers:
        fail(f"no TopMetal2 entry in {map_path}")
    layer_numbers = sorted({number for number, _ in layers})
    print("TOPMETAL2 layers from map: " + ", ".join(f"{n}/{d}" for n, d in sorted(layers)))

    # SHAPES
    # Every datatype of the TopMetal2 layer number is counted, so a datatype missing from the map
    # cannot hide a shape.
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except Exception as error:
        fail(f"cannot read {gds_path}: {error}")
    if layout.cells() == 0:
        fail(f"{gds_path} holds no cell")

    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layer_numbers:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                total += count
                print(f"TOPMETAL2 {count} shapes on {info.layer}/{info.datatype} in cell {cell.name}")

    tops = ", ".join(cell.name for cell in layout.top_cells())
    elapsed = time.time() - start
    if total:
        fail(f"{total} TopMetal2 shapes in {gds_path} (top {tops}), {elapsed:.1f} s")
    print(f"TOPMETAL2 {layout.cells()} cells read, top {tops}")
    print("TOPMETAL2 no shape, so the TM2.bR spacing rule (5 um beside lines over 5 um wide "
          "that run side by side for over 50 um) has nothing to apply to")
    print(f"TOPMETAL2 PASS: {gds_path}, {elapsed:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"crashed: {error!r}")
