"""Bit-exact model of one slice coding a half-line."""

import argparse
import sys
from dataclasses import dataclass, field

import picture

HALF_WIDTH = 960
GROUPS = 320
HISTORY_SIZE = 32
SUBSTREAMS = 4
SUBSTREAM_BITS = 1920
SUBSTREAM_WORDS = 60
CHUNK_WORDS = 240
QP_MAX = 14
BITS_PER_GROUP = 24
VECTORS = (-2, 0, 2)
MODE_P = "P"
MODE_ICH = "ICH"
MODE_SKIP = "skip"
LUMA = 0
CHROMA = 1


@dataclass
class Unit:
    substream: int
    predicted_size: int
    residual_size: int
    coded_size: int
    bits: str


@dataclass
class GroupTrace:
    group: int
    mode: str
    qp: int
    next_qp: int
    buffer_before: int
    buffer_after: int
    vector: object
    predictions: list
    residuals: list
    recon: list
    original: list
    history_index: list
    units: list
    p_bits: int
    bits: int
    substream_bits: list
    choice_sads: dict = field(default_factory=dict)


@dataclass
class HalfLineResult:
    chunk: list
    word_counts: list
    substream_bits: list
    recon: list
    groups: list


def clamp(value, low, high):
    return max(low, min(high, value))


def quantize(error, level):
    rounding = (1 << level) >> 1
    if error >= 0:
        return (error + rounding) >> level
    return -((rounding - error) >> level)


def residual_size(value):
    if value == 0:
        return 0
    size = 1
    while not -(1 << (size - 1)) <= value <= (1 << (size - 1)) - 1:
        size += 1
    return size


def twos_complement(value, width):
    if width == 0:
        return ""
    return format(value & ((1 << width) - 1), "0{}b".format(width))


def substream_of(unit, group):
    return (unit + group + group // 4) % SUBSTREAMS


def left_position(group, x, component):
    if component == LUMA:
        return 3 * group - 1
    if (3 * group - 1) % 2 == x % 2:
        return 3 * group - 1
    return 3 * group - 2


def block_sample(previous, component, x, vector):
    if 0 <= x + vector < HALF_WIDTH:
        return previous[x + vector][component]
    return previous[x][component]


def code_unit(residuals, predicted_size):
    size = 0
    for value in residuals:
        size = max(size, residual_size(value))
    coded = max(size, predicted_size)
    bits = "1" * (coded - predicted_size) + "0"
    for value in residuals:
        bits += twos_complement(value, coded)
    return size, coded, bits


def pack_substream(bits):
    words = []
    padded = bits + "0" * (-len(bits) % 32)
    for start in range(0, len(padded), 32):
        words.append(int(padded[start:start + 32], 2))
    return words


def code_half_line(pixels, previous, qp_init):
    """Code 960 (Y, C) pixels against the previous reconstructed half-line.

    previous is None for the first line of a frame or after reset. Returns the
    240-word chunk, the words each substream reached, the reconstruction and a
    trace of every group.
    """
    if previous is None:
        previous = [(128, 128)] * HALF_WIDTH
    assert len(pixels) == HALF_WIDTH
    assert len(previous) == HALF_WIDTH

    qp = min(qp_init, QP_MAX)
    buffer_model = 0
    size_predictions = [0, 0, 0, 0]
    history = []
    substreams = ["", "", "", ""]
    choices = [None] * (GROUPS + 2)
    recon = [None] * HALF_WIDTH
    traces = []

    for group in range(GROUPS):
        vector = choices[group]
        levels = (qp // 2, (qp + 1) // 2)
        positions = [3 * group, 3 * group + 1, 3 * group + 2]

        # Prediction and quantization
        mmap = []
        predictions = []
        residuals = []
        p_recon = []
        for x in positions:
            mmap_pixel = []
            prediction_pixel = []
            residual_pixel = []
            recon_pixel = []
            for component in (LUMA, CHROMA):
                above = previous[x][component]
                if group == 0:
                    left = above
                    above_left = above
                else:
                    position = left_position(group, x, component)
                    left = recon[position][component]
                    above_left = previous[position][component]
                median = clamp(left + above - above_left, min(left, above), max(left, above))
                if vector is None:
                    prediction = median
                else:
                    prediction = block_sample(previous, component, x, vector)
                level = levels[component]
                residual = quantize(pixels[x][component] - prediction, level)
                value = clamp(prediction + residual * (1 << level), 0, 255)
                mmap_pixel.append(median)
                prediction_pixel.append(prediction)
                residual_pixel.append(residual)
                recon_pixel.append(value)
            mmap.append(tuple(mmap_pixel))
            predictions.append(tuple(prediction_pixel))
            residuals.append(tuple(residual_pixel))
            p_recon.append(tuple(recon_pixel))

        # History match on the original pixels
        threshold = (1 << (qp // 2)) >> 1
        history_index = []
        for x in positions:
            luma, chroma = pixels[x]
            match = None
            for index, (entry_luma, entry_chroma) in enumerate(history):
                if abs(luma - entry_luma) <= threshold and abs(chroma - entry_chroma) <= threshold:
                    match = index
                    break
            history_index.append(match)

        # P-mode units
        cb_residuals = []
        cr_residuals = []
        for offset, x in enumerate(positions):
            if x % 2 == 0:
                cb_residuals.append(residuals[offset][CHROMA])
            else:
                cr_residuals.append(residuals[offset][CHROMA])
        unit_residuals = [
            [residuals[0][LUMA]],
            [residuals[1][LUMA], residuals[2][LUMA]],
            cb_residuals,
            cr_residuals,
        ]
        p_units = []
        for unit in range(4):
            size, coded, bits = code_unit(unit_residuals[unit], size_predictions[unit])
            if unit == 0:
                bits = "0" + bits
            substream = substream_of(unit, group)
            p_units.append(Unit(substream, size_predictions[unit], size, coded, bits))
        p_bits = sum(len(unit.bits) for unit in p_units)

        # Mode choice and substream guard
        mode = MODE_P
        units = p_units
        if None not in history_index and 18 <= p_bits:
            mode = MODE_ICH
            index_bits = [twos_complement(index, 5) for index in history_index]
            unit_bits = ["10" + index_bits[0], index_bits[1], index_bits[2], "0"]
            units = []
            for unit in range(4):
                substream = substream_of(unit, group)
                units.append(Unit(substream, size_predictions[unit], 0, 0, unit_bits[unit]))
        limit = SUBSTREAM_BITS - 2 * (GROUPS - 1 - group)
        for unit in units:
            if len(substreams[unit.substream]) + len(unit.bits) > limit:
                mode = MODE_SKIP
        if mode == MODE_SKIP:
            unit_bits = ["11", "0", "0", "0"]
            units = []
            for unit in range(4):
                substream = substream_of(unit, group)
                units.append(Unit(substream, size_predictions[unit], 0, 0, unit_bits[unit]))

        # Reconstruction by mode
        if mode == MODE_P:
            group_recon = p_recon
        elif mode == MODE_ICH:
            group_recon = [history[index] for index in history_index]
        else:
            group_recon = predictions
        for offset, x in enumerate(positions):
            recon[x] = group_recon[offset]

        # Substreams and size predictions
        for unit in units:
            substreams[unit.substream] += unit.bits
        if mode == MODE_P:
            size_predictions = [unit.residual_size for unit in p_units]

        # History push, pixel 2 first
        history = [group_recon[2], group_recon[1], group_recon[0]] + history
        history = history[:HISTORY_SIZE]

        # Buffer model and next quantizer
        bits = sum(len(unit.bits) for unit in units)
        buffer_before = buffer_model
        buffer_model += bits - BITS_PER_GROUP
        if buffer_model >= 256:
            step = 2
        elif buffer_model >= 96:
            step = 1
        elif buffer_model < -96:
            step = -1
        else:
            step = 0
        next_qp = clamp(qp + step, 0, QP_MAX)

        # Predictor choice for group + 2
        sad_median = 0
        sad_vector = {vector_value: 0 for vector_value in VECTORS}
        for offset, x in enumerate(positions):
            for component in (LUMA, CHROMA):
                value = group_recon[offset][component]
                sad_median += abs(value - mmap[offset][component])
                for vector_value in VECTORS:
                    sad_vector[vector_value] += abs(value - block_sample(previous, component, x, vector_value))
        best = VECTORS[0]
        for vector_value in VECTORS:
            if sad_vector[vector_value] < sad_vector[best]:
                best = vector_value
        if sad_vector[best] < sad_median:
            choices[group + 2] = best
        else:
            choices[group + 2] = None
        choice_sads = {"M": sad_median}
        for vector_value in VECTORS:
            choice_sads[vector_value] = sad_vector[vector_value]

        traces.append(GroupTrace(
            group=group,
            mode=mode,
            qp=qp,
            next_qp=next_qp,
            buffer_before=buffer_before,
            buffer_after=buffer_model,
            vector=vector,
            predictions=predictions,
            residuals=residuals,
            recon=list(group_recon),
            original=[pixels[x] for x in positions],
            history_index=history_index,
            units=units,
            p_bits=p_bits,
            bits=bits,
            substream_bits=[len(bits_so_far) for bits_so_far in substreams],
            choice_sads=choice_sads,
        ))
        qp = next_qp

    # Chunk assembly
    chunk = []
    word_counts = []
    for substream in range(SUBSTREAMS):
        assert len(substreams[substream]) <= SUBSTREAM_BITS
        words = pack_substream(substreams[substream])
        word_counts.append(len(words))
        chunk += words + [0] * (SUBSTREAM_WORDS - len(words))
    return HalfLineResult(
        chunk=chunk,
        word_counts=word_counts,
        substream_bits=[len(bits) for bits in substreams],
        recon=recon,
        groups=traces,
    )


def pixels_to_words(pixels):
    """Pack pixel pairs as the input store holds them: Cb, Y0, Cr, Y1 from bit 0."""
    words = []
    for pair in range(len(pixels) // 2):
        luma0, cb = pixels[2 * pair]
        luma1, cr = pixels[2 * pair + 1]
        words.append(cb | (luma0 << 8) | (cr << 16) | (luma1 << 24))
    return words


def words_to_pixels(words):
    pixels = []
    for word in words:
        pixels.append(((word >> 8) & 0xFF, word & 0xFF))
        pixels.append(((word >> 24) & 0xFF, (word >> 16) & 0xFF))
    return pixels


TRACE_NOTE = """\
# generated by model/slice_coder.py
# One section per half-line. Per group:
#   group G mode M qp QP->NEXT D BEFORE->AFTER pred PRED bits B pbits PB
#     PRED is mmap or the block vector (-2, 0, +2); pbits is the P-mode size
#     sad M S_M -2 S_-2 0 S_0 +2 S_+2: sums over this group's recon that
#     choose the predictor of group G+2 (block if min vector < M, first on tie)
#   then per pixel: x, original Y C, prediction Y C, residual q Y C,
#     recon Y C, history index (- for no match)
#   then per unit k: substream (k+G) mod 4, ps rs cs, the unit's bits in
#     coding order, and the substream bit counts after the group
# Input words and chunk words are 32-bit hex, eight a row, lowest address first.
"""


def format_vector(vector):
    if vector is None:
        return "mmap"
    return "{:+d}".format(vector)


def write_trace(stream, sections):
    stream.write(TRACE_NOTE)
    for title, words, result in sections:
        stream.write("\n== {}\n".format(title))
        stream.write("input words\n")
        for start in range(0, len(words), 8):
            stream.write(" ".join("{:08x}".format(word) for word in words[start:start + 8]) + "\n")

        for trace in result.groups:
            stream.write("group {} mode {} qp {}->{} D {}->{} pred {} bits {} pbits {}\n".format(
                trace.group, trace.mode, trace.qp, trace.next_qp, trace.buffer_before,
                trace.buffer_after, format_vector(trace.vector), trace.bits, trace.p_bits))
            sads = trace.choice_sads
            stream.write("  sad M {} -2 {} 0 {} +2 {}\n".format(sads["M"], sads[-2], sads[0], sads[2]))
            for offset in range(3):
                x = 3 * trace.group + offset
                index = trace.history_index[offset]
                stream.write("  x {:3d} orig {:3d} {:3d} pred {:3d} {:3d} q {:4d} {:4d} recon {:3d} {:3d} ich {}\n".format(
                    x, *trace.original[offset], *trace.predictions[offset], *trace.residuals[offset],
                    *trace.recon[offset], "-" if index is None else index))
            for number, unit in enumerate(trace.units):
                stream.write("  unit {} ss {} ps {} rs {} cs {} bits {}\n".format(
                    number, unit.substream, unit.predicted_size, unit.residual_size,
                    unit.coded_size, unit.bits))
            stream.write("  substream bits {}\n".format(" ".join(str(count) for count in trace.substream_bits)))

        stream.write("word counts {}\n".format(" ".join(str(count) for count in result.word_counts)))
        stream.write("chunk words\n")
        for start in range(0, CHUNK_WORDS, 8):
            stream.write(" ".join("{:08x}".format(word) for word in result.chunk[start:start + 8]) + "\n")


def case_sections(name, slice_number):
    # Imported here because the block model imports this module
    import bagnoli_venc
    import generate_cases

    registers, events = generate_cases.CASES[name]()
    result = bagnoli_venc.run(dict(registers), events)
    qp_init = min(dict(registers)[bagnoli_venc.CONFIG] & 0xF, QP_MAX)
    sections = []
    for packet, (line, number, coded) in enumerate(result.half_lines):
        if number != slice_number:
            continue
        words = pixels_to_words(coded_input(coded))
        title = "{} packet {} line {} slice {} first {} qp_init {}".format(
            name, packet, line.number, number, int(line.first), qp_init)
        sections.append((title, words, coded))
    return sections


def coded_input(result):
    return [pixel for trace in result.groups for pixel in trace.original]


def synthetic_sections(lines, slice_number, qp_init, seed):
    frame = picture.content_frame(lines, seed)
    first = slice_number * HALF_WIDTH
    previous = None
    sections = []
    for row in range(lines):
        pixels = frame[row][first:first + HALF_WIDTH]
        result = code_half_line(pixels, previous, qp_init)
        title = "synthetic line {} slice {} first {} qp_init {}".format(
            row, slice_number, int(previous is None), qp_init)
        sections.append((title, pixels_to_words(pixels), result))
        previous = result.recon
    return sections


def main():
    parser = argparse.ArgumentParser(description="Trace the slice coder group by group.")
    parser.add_argument("--trace", required=True, help="output file, - for stdout")
    parser.add_argument("--case", help="trace a testbench case instead of the synthetic frame")
    parser.add_argument("--slice", type=int, default=0, choices=(0, 1))
    parser.add_argument("--lines", type=int, default=3, help="synthetic half-lines")
    parser.add_argument("--qp-init", type=int, default=4, help="synthetic QP_INIT")
    parser.add_argument("--seed", type=int, default=1, help="synthetic picture seed")
    arguments = parser.parse_args()

    if arguments.case:
        sections = case_sections(arguments.case, arguments.slice)
    else:
        sections = synthetic_sections(arguments.lines, arguments.slice, arguments.qp_init, arguments.seed)

    if arguments.trace == "-":
        write_trace(sys.stdout, sections)
    else:
        with open(arguments.trace, "w") as stream:
            write_trace(stream, sections)


if __name__ == "__main__":
    main()
