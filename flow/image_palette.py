import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, 'rb').read()
    position = 8
    compressed = b''
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IHDR':
            width, height, depth, colour = struct.unpack('>IIBB', body[:10])
            if depth != 8 or colour not in (2, 6):
                sys.exit(f'{path}: {depth}-bit PNG of colour type {colour} is not read here')
        elif kind == b'IDAT':
            compressed += body
        position += 12 + length
    channels = 3 if colour == 2 else 4
    stride = width * channels
    raw = np.frombuffer(zlib.decompress(compressed), np.uint8).reshape(height, 1 + stride)
    image = np.zeros((height, stride), np.int32)
    previous = np.zeros(stride, np.int32)

    # undo the PNG row filters
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = np.zeros_like(line)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + predictor) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def chunk(kind, body):
    return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)


def write_palette_png(path, image, levels):
    step = 256 // levels
    quantized = (image // step) * step + step // 2
    colours, index = np.unique(quantized.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        sys.exit(f'{path}: {len(colours)} colours at {levels} levels, more than a palette holds')
    height, width = image.shape[:2]
    index = index.reshape(height, width).astype(np.uint8)
    raw = b''.join(b'\x00' + index[row].tobytes() for row in range(height))
    header = struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)
    with open(path, 'wb') as output:
        output.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'PLTE', colours.astype(np.uint8).tobytes())
                     + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


# usage: image_palette.py FULL.png SMALL.png LEVELS
# The cells of a whole layout are finer than a pixel, and their noise keeps a
# full-colour picture large, so each channel is cut to LEVELS steps and the
# picture written with one palette.
if __name__ == '__main__':
    write_palette_png(sys.argv[2], read_png(sys.argv[1]), int(sys.argv[3]))
