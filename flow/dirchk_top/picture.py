# ============================================================================
# picture.py               Placement picture of the top level
# ============================================================================

import os
import struct
import zlib

import numpy as np
import openroad

SCALE = 2.0  # pixels per um

COLOURS = {
    "die": (255, 255, 255),
    "halo": (225, 225, 225),
    "partition": (120, 150, 210),
    "sram": (110, 180, 120),
    "cell": (90, 90, 90),
    "tap": (200, 170, 60),
    "pin": (200, 40, 40),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(odb_path, png_path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu * SCALE) + 1
    height = int(die.yMax() / dbu * SCALE) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["die"]

    def paint(box, colour, grow=0.0):
        x0 = max(int((box.xMin() / dbu - grow) * SCALE), 0)
        x1 = min(int((box.xMax() / dbu + grow) * SCALE) + 1, width)
        y0 = max(int((box.yMin() / dbu - grow) * SCALE), 0)
        y1 = min(int((box.yMax() / dbu + grow) * SCALE) + 1, height)
        image[height - y1:height - y0, x0:x1] = colour

    # Halos first, then macros, then cells on top
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        if inst.getHalo() is not None:
            paint(inst.getBBox(), COLOURS["halo"], 2.0)
    for inst in macros:
        kind = "partition" if inst.getMaster().getName() == "dirchk_port" else "sram"
        paint(inst.getBBox(), COLOURS[kind])
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        kind = "tap" if master.getType() in ("CORE_WELLTAP", "ENDCAP") else "cell"
        paint(inst.getBBox(), COLOURS[kind])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                paint(shape, COLOURS["pin"], 0.5)

    write_png(png_path, image)
    print(f"Wrote {png_path}, {width} x {height} pixels")


if __name__ == "__main__":
    main(os.environ["PICTURE_ODB"], os.environ["PICTURE_PNG"])
