"""IEEE 1722 compressed-video packets as the talker sends them."""

from dataclasses import dataclass

PACKET_BYTES = 1004
STREAM_DATA_LENGTH = 962


@dataclass
class TalkerConfig:
    dest_mac: int
    src_mac: int
    vlan_tci: int
    stream_id: int
    subtype: int
    pt_offset: int


def field_bytes(value, size):
    return list(value.to_bytes(size, "big"))


def line_field(slice_number, header_error, crc_error, first_line, line_number):
    value = line_number & 0x7FF
    value |= int(first_line) << 12
    value |= int(crc_error) << 13
    value |= int(header_error) << 14
    value |= slice_number << 15
    return value


def packet_bytes(config, sequence, timestamp, line_value, chunk):
    data = []
    data += field_bytes(config.dest_mac, 6)
    data += field_bytes(config.src_mac, 6)
    data += field_bytes(0x8100, 2)
    data += field_bytes(config.vlan_tci, 2)
    data += field_bytes(0x22F0, 2)
    data += [0x03, 0x81, sequence & 0xFF, 0x00]
    data += field_bytes(config.stream_id, 8)
    data += field_bytes(timestamp, 4)
    data += [0x02, config.subtype]
    data += field_bytes(0, 2)
    data += field_bytes(STREAM_DATA_LENGTH, 2)
    data += field_bytes(0, 2)
    data += field_bytes(line_value, 2)
    for word in chunk:
        data += field_bytes(word, 4)
    assert len(data) == PACKET_BYTES
    return data


def stream_words(data):
    """MAC stream words, byte 4i in bits 7:0 of word i."""
    words = []
    for start in range(0, len(data), 4):
        words.append(int.from_bytes(bytes(data[start:start + 4]), "little"))
    return words


def presentation_time(ptp_sample, config):
    return (ptp_sample + config.pt_offset) & 0xFFFFFFFF
