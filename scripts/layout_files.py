"""Readers and writers that the layout scripts share: master sizes and classes from LEFs, and RGB pictures."""
import struct
import zlib


def read_lef_masters(paths):
    """Size (width, height) in um and CLASS of every MACRO in the LEFs; none at all is an error."""
    sizes, classes = {}, {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS" and master not in classes:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[:2] == ["END", master]:
                    master = None
    if not sizes:
        raise ValueError("no LEF sizes read")
    return sizes, classes


def write_rgb_png(path, image):
    """An array of rows, north first, of RGB values 0 to 255, as an 8-bit PNG."""
    raw = b"".join(b"\x00" + bytes(row.astype("uint8").tobytes()) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = image.shape[:2]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
