"""Synthetic YCbCr 4:2:2 test pictures."""

import random

WIDTH = 1920


def clamp(value, low, high):
    return max(low, min(high, value))


def triangle(position, period, amplitude):
    phase = position % period
    half = period // 2
    if phase < half:
        return amplitude * phase // half
    return amplitude * (period - phase) // half


def chroma_of(x, cb, cr):
    if x % 2 == 0:
        return cb
    return cr


def make_glyphs(generator, count):
    glyphs = []
    for _ in range(count):
        rows = []
        for _ in range(8):
            rows.append(generator.getrandbits(6))
        glyphs.append(rows)
    return glyphs


def natural_frame(lines, seed):
    """Gradients, objects with hard edges, a line of text and camera noise."""
    generator = random.Random(seed)
    glyphs = make_glyphs(generator, 16)
    text = [generator.randrange(16) for _ in range(60)]

    # Objects as (x0, x1, row0, row1, Y, Cb, Cr)
    objects = []
    for _ in range(6):
        x0 = generator.randrange(0, WIDTH - 200)
        width = generator.randrange(40, 200)
        row0 = generator.randrange(0, max(1, lines - 1))
        height = generator.randrange(2, lines + 2)
        luma = generator.randrange(20, 236)
        cb = generator.randrange(60, 196)
        cr = generator.randrange(60, 196)
        objects.append((x0, x0 + width, row0, row0 + height, luma, cb, cr))

    frame = []
    for row in range(lines):
        line = []
        for x in range(WIDTH):

            # Background gradients
            luma = 50 + triangle(x + 5 * row, 1700, 140) + triangle(x, 97, 12)
            cb = 108 + triangle(x + 300, 1300, 40)
            cr = 150 - triangle(x + 3 * row, 900, 36)

            # Solid objects
            for x0, x1, row0, row1, object_luma, object_cb, object_cr in objects:
                if x0 <= x < x1 and row0 <= row < row1:
                    luma = object_luma
                    cb = object_cb
                    cr = object_cr

            # Text band, light glyphs on dark ground
            if 1040 <= x < 1400:
                cell = (x - 1040) // 6
                column = (x - 1040) % 6
                bits = glyphs[text[cell]][row % 8]
                if (bits >> column) & 1:
                    luma = 225
                else:
                    luma = 30
                cb = 128
                cr = 128

            # Foliage texture and sensor noise
            if 300 <= x < 520:
                luma += generator.randrange(-30, 31)
                cb += generator.randrange(-8, 9)
                cr += generator.randrange(-8, 9)
            luma += generator.randrange(-2, 3)
            cb += generator.randrange(-1, 2)
            cr += generator.randrange(-1, 2)

            luma = clamp(luma, 0, 255)
            chroma = clamp(chroma_of(x, cb, cr), 0, 255)
            line.append((luma, chroma))
        frame.append(line)
    return frame


def flat_segment(generator, x_start, x_end):
    """Runs of a few colors, which the history codes cheaply."""
    palette = [(40, 110, 150), (200, 128, 128), (120, 90, 170)]
    pixels = []
    color = palette[0]
    run = 0
    for x in range(x_start, x_end):
        if run == 0:
            color = palette[generator.randrange(len(palette))]
            run = generator.randrange(6, 31)
        run -= 1
        luma, cb, cr = color
        pixels.append((luma, chroma_of(x, cb, cr)))
    return pixels


def shifted_segment(row, x_start, x_end, shift):
    """Texture that moves by shift pixels a line, for block prediction."""
    pixels = []
    for x in range(x_start, x_end):
        position = x - shift * row
        luma = 40 + triangle(position, 10, 170)
        cb = 128 + triangle(position, 14, 60) - 30
        cr = 100 + triangle(position, 6, 60)
        pixels.append((luma, chroma_of(x, cb, cr)))
    return pixels


def ramp_segment(row, x_start, x_end):
    pixels = []
    for x in range(x_start, x_end):
        luma = clamp(10 + (x - x_start) + 4 * row, 0, 255)
        cb = 60 + (x - x_start) // 3
        cr = 200 - (x - x_start) // 4
        pixels.append((luma, chroma_of(x, clamp(cb, 0, 255), clamp(cr, 0, 255))))
    return pixels


def edge_segment(generator, x_start, x_end):
    """Black and white bars of random width, with saturated chroma."""
    pixels = []
    level = 0
    run = 0
    for x in range(x_start, x_end):
        if run == 0:
            level = 255 - level
            run = generator.randrange(1, 12)
        run -= 1
        chroma = 0 if level == 0 else 255
        pixels.append((level, chroma_of(x, chroma, 255 - chroma)))
    return pixels


def noise_segment(generator, x_start, x_end):
    pixels = []
    for x in range(x_start, x_end):
        pixels.append((generator.randrange(256), generator.randrange(256)))
    return pixels


def content_frame(lines, seed):
    """Each half-line visits flat colors, moving texture, ramps, edges and noise."""
    generator = random.Random(seed)
    shifts = [-2, 0, 2]
    frame = []
    for row in range(lines):
        shift = shifts[row % 3]
        line = []

        # Slice 0 ends in noise, so its guard forces skip near the end
        line += flat_segment(generator, 0, 200)
        line += shifted_segment(row, 200, 400, shift)
        line += ramp_segment(row, 400, 560)
        line += edge_segment(generator, 560, 700)
        line += noise_segment(generator, 700, 960)

        # Slice 1 starts in noise and recovers on flat colors
        line += noise_segment(generator, 960, 1260)
        line += edge_segment(generator, 1260, 1400)
        line += shifted_segment(row, 1400, 1600, -shift)
        line += flat_segment(generator, 1600, 1920)
        frame.append(line)
    return frame
