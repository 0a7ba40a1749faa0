import struct
import sys
import zlib

boxes_file, image_file = sys.argv[1], sys.argv[2]
width = 1600

colors = {"die": (255, 255, 255), "block": (215, 215, 215), "sram": (200, 60, 60), "cell": (40, 100, 170)}
boxes = [(line.split()[0], *map(float, line.split()[1:])) for line in open(boxes_file)]
_, left, bottom, right, top = next(box for box in boxes if box[0] == "die")
scale = (width - 20) / (right - left)
height = int((top - bottom) * scale) + 20
pixels = [bytearray(b"\x30\x30\x30" * width) for _ in range(height)]


def fill(kind, x0, y0, x1, y1):
    column0 = 10 + int((x0 - left) * scale)
    column1 = max(column0 + 1, 10 + int((x1 - left) * scale))
    row0 = height - 10 - max(int((y1 - bottom) * scale), 1)
    row1 = height - 10 - int((y0 - bottom) * scale)
    color = bytes(colors[kind])
    for row in range(max(row0, 0), min(row1, height)):
        pixels[row][3 * column0:3 * column1] = color * (column1 - column0)


# die first, then blocks and SRAMs, cells on top
for kind in ("die", "block", "sram", "cell"):
    for box in boxes:
        if box[0] == kind:
            fill(*box)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunk = lambda tag, data: struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
with open(image_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
