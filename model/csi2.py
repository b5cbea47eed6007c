"""CSI-2 packet header ECC, payload CRC and line framing."""

from dataclasses import dataclass

LINE_WORDS = 960
HALF_WORDS = 480
PAD_WORD = 0x10801080
FRAME_START = 0x00
FRAME_END = 0x01
YUV422_8BIT = 0x1E

# Header bits covered by each ECC parity bit
PARITY_BITS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)

HEADER_OK = "ok"
HEADER_CORRECTED = "corrected"
HEADER_UNCORRECTABLE = "uncorrectable"


def header_ecc(header):
    ecc = 0
    for parity, bits in enumerate(PARITY_BITS):
        value = 0
        for bit in bits:
            value ^= (header >> bit) & 1
        ecc |= value << parity
    return ecc


def syndrome_columns():
    columns = {}
    for bit in range(24):
        columns[header_ecc(1 << bit)] = bit
    return columns


SYNDROME_TO_BIT = syndrome_columns()


def check_header(header_bytes):
    """Return the header status and the corrected 24 header bits.

    Bits 7:6 of the ECC byte are not checked. An error in a parity bit alone
    leaves the header bits intact and counts as corrected.
    """
    header = header_bytes[0] | (header_bytes[1] << 8) | (header_bytes[2] << 16)
    syndrome = header_ecc(header) ^ (header_bytes[3] & 0x3F)
    if syndrome == 0:
        return HEADER_OK, header
    if syndrome in SYNDROME_TO_BIT:
        return HEADER_CORRECTED, header ^ (1 << SYNDROME_TO_BIT[syndrome])
    if syndrome & (syndrome - 1) == 0:
        return HEADER_CORRECTED, header
    return HEADER_UNCORRECTABLE, header


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0x8408
            else:
                crc >>= 1
    return crc


def header_bytes(virtual_channel, data_type, word_count):
    identifier = (virtual_channel << 6) | data_type
    header = identifier | (word_count << 8)
    return [identifier, word_count & 0xFF, word_count >> 8, header_ecc(header)]


def short_packet(virtual_channel, data_type, value=0):
    return header_bytes(virtual_channel, data_type, value)


def long_packet(virtual_channel, data_type, payload):
    crc = crc16(payload)
    return header_bytes(virtual_channel, data_type, len(payload)) + list(payload) + [crc & 0xFF, crc >> 8]


@dataclass
class Line:
    number: int
    first: bool
    header_error: bool
    crc_error: bool
    words: list


class Receiver:
    """Packet checks and line framing over a sequence of bursts."""

    def __init__(self, virtual_channel, data_type):
        self.virtual_channel = virtual_channel
        self.data_type = data_type
        self.line_number = 0
        self.first_pending = False
        self.ecc_corrected = 0
        self.header_errors = 0
        self.crc_errors = 0

    def receive(self, burst):
        """Take one burst; return a Line or None."""
        if len(burst) < 4:
            return None
        status, header = check_header(burst[0:4])
        if status == HEADER_CORRECTED:
            self.ecc_corrected += 1
        if status == HEADER_UNCORRECTABLE:
            self.header_errors += 1
        identifier = header & 0xFF
        word_count = header >> 8
        virtual_channel = identifier >> 6
        data_type = identifier & 0x3F
        ours = status != HEADER_UNCORRECTABLE and virtual_channel == self.virtual_channel

        # Short packets
        if len(burst) == 4:
            if ours and data_type == FRAME_START:
                self.line_number = 0
                self.first_pending = True
            return None

        # Long packets other than lines are ignored
        header_error = status == HEADER_UNCORRECTABLE
        if not header_error and not (ours and data_type == self.data_type):
            return None
        if header_error:
            word_count = max(len(burst) - 6, 0)

        payload = burst[4:4 + word_count]
        received_crc = burst[4 + word_count:4 + word_count + 2]
        crc_error = len(received_crc) < 2 or crc16(payload) != received_crc[0] | (received_crc[1] << 8)
        if crc_error:
            self.crc_errors += 1

        words = []
        for start in range(0, min(len(payload) // 4, LINE_WORDS) * 4, 4):
            words.append(payload[start] | (payload[start + 1] << 8) | (payload[start + 2] << 16) | (payload[start + 3] << 24))

        line = Line(self.line_number, self.first_pending, header_error, crc_error, words)
        self.line_number = (self.line_number + 1) % 2048
        self.first_pending = False
        return line


def split_line(words):
    """Two half-lines of 480 words, short halves padded with (16, 128) pixels."""
    halves = []
    for half in range(2):
        part = words[half * HALF_WORDS:(half + 1) * HALF_WORDS]
        halves.append(part + [PAD_WORD] * (HALF_WORDS - len(part)))
    return halves
