"""Block-level reference model: bursts and register settings in, MAC packets and counters out."""

from dataclasses import dataclass, field

import csi2
import slice_coder
import talker

QP_MAX = 14
NUM_SLICES = 2

# Register addresses
CONTROL = 0x01
CONFIG = 0x02
DEST_MAC_HI = 0x03
DEST_MAC_LO = 0x04
SRC_MAC_HI = 0x05
SRC_MAC_LO = 0x06
VLAN_TCI = 0x07
STREAM_ID_HI = 0x08
STREAM_ID_LO = 0x09
PT_OFFSET_HI = 0x0A
PT_OFFSET_LO = 0x0B

REGISTER_RESET = {
    CONTROL: 0x00000000,
    CONFIG: 0x1E000004,
    DEST_MAC_HI: 0,
    DEST_MAC_LO: 0,
    SRC_MAC_HI: 0,
    SRC_MAC_LO: 0,
    VLAN_TCI: 0x00006000,
    STREAM_ID_HI: 0,
    STREAM_ID_LO: 0,
    PT_OFFSET_HI: 0,
    PT_OFFSET_LO: 0,
}


@dataclass
class Counters:
    ecc_corrected: int = 0
    header_errors: int = 0
    crc_errors: int = 0
    lines_dropped: int = 0
    packets_sent: int = 0

    def values(self):
        return [
            self.ecc_corrected & 0xFFFF,
            self.header_errors & 0xFFFF,
            self.crc_errors & 0xFFFF,
            self.lines_dropped & 0xFFFF,
            self.packets_sent & 0xFFFF,
        ]


@dataclass
class BlockResult:
    packets: list = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)
    half_lines: list = field(default_factory=list)


def run(registers, events):
    """Run the block over events: ("burst", bytes) or ("ptp", time).

    registers maps address to the value written before traffic.
    """
    values = dict(REGISTER_RESET)
    values.update(registers)
    config = values[CONFIG]
    qp_init = min(config & 0xF, QP_MAX)
    receiver = csi2.Receiver((config >> 16) & 0x3, (config >> 24) & 0x3F)
    talker_config = talker.TalkerConfig(
        dest_mac=((values[DEST_MAC_HI] & 0xFFFF) << 32) | values[DEST_MAC_LO],
        src_mac=((values[SRC_MAC_HI] & 0xFFFF) << 32) | values[SRC_MAC_LO],
        vlan_tci=values[VLAN_TCI] & 0xFFFF,
        stream_id=(values[STREAM_ID_HI] << 32) | values[STREAM_ID_LO],
        subtype=(config >> 8) & 0xFF,
        pt_offset=(values[PT_OFFSET_HI] << 32) | values[PT_OFFSET_LO],
    )
    enabled = values[CONTROL] & 1

    result = BlockResult()
    ptp_time = 0
    frame_time = 0
    previous = [None] * NUM_SLICES
    sequence = 0

    for kind, value in events:
        if kind == "ptp":
            ptp_time = value
            continue

        line = receiver.receive(value)
        if line is None or not enabled:
            continue

        # Presentation time of the frame, sampled at its first payload word
        if line.first and line.words:
            frame_time = ptp_time & 0xFFFFFFFF
        timestamp = talker.presentation_time(frame_time, talker_config)

        for slice_number, words in enumerate(csi2.split_line(line.words)):
            if line.first:
                previous[slice_number] = None
            pixels = slice_coder.words_to_pixels(words)
            coded = slice_coder.code_half_line(pixels, previous[slice_number], qp_init)
            previous[slice_number] = coded.recon
            result.half_lines.append((line, slice_number, coded))

            line_value = talker.line_field(slice_number, line.header_error, line.crc_error, line.first, line.number)
            data = talker.packet_bytes(talker_config, sequence, timestamp, line_value, coded.chunk)
            result.packets.append(talker.stream_words(data))
            sequence = (sequence + 1) % 256

    result.counters.ecc_corrected = receiver.ecc_corrected
    result.counters.header_errors = receiver.header_errors
    result.counters.crc_errors = receiver.crc_errors
    result.counters.packets_sent = len(result.packets)
    return result
