"""Frames of 64 symbols: comma, bunch count, payload and CRC-32."""

from . import code8b10b as code

SYMBOLS = 64
PAYLOAD_FIRST = 3
PAYLOAD_LAST = 59
CRC_FIRST = 60
BUNCHES = 3564

CRC_POLY = 0xEDB88320
CRC_PRESET = 0xF0958F65

# error kinds
CODE_INVALID = "invalid"
CODE_CONTROL = "control"
CODE_DISPARITY = "disparity"
CRC_WRONG = "crc"
BUNCH_WRONG = "bunch"

# a code group that is in no table (wire order 1111000010) and a control
# character that is no comma; between two filler symbols neither can form
# K28.5 with its neighbours (see the tests)
INVALID_CODE = 0x10F
CONTROL_BYTE = 0x1C
FILLER_BYTE = 0xB5
DISPARITY_BYTE = 0x00


def crc_update(crc, byte):
    crc ^= byte
    for _ in range(8):
        crc = (crc >> 1) ^ (CRC_POLY if crc & 1 else 0)
    return crc


def crc32(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = crc_update(crc, byte)
    return crc ^ 0xFFFFFFFF


def crc_unstep(crc, byte):
    """Inverse of crc_update, to find the preset that one byte leads into."""
    for _ in range(8):
        if crc & 0x80000000:
            crc = ((crc ^ CRC_POLY) << 1) | 1
        else:
            crc = crc << 1
    return (crc ^ byte) & 0xFFFFFFFF


def mix(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def payload_byte(link, serial, index):
    """Payload of the bench's frames, the same function as in the testbench."""
    return mix(link * 0x01000193 + serial * 0x9E3779B9 + index * 0x85EBCA6B) & 0xFF


class Frame:
    """Decoded bytes, injected errors, and the code groups once encoded."""

    def __init__(self, bunch, payload, spare=0):
        self.data = [code.K28_5, bunch & 0xFF, ((spare & 0xF) << 4) | ((bunch >> 8) & 0xF)]
        self.data += list(payload)
        if len(self.data) != CRC_FIRST:
            raise ValueError("payload must have 57 bytes")
        self.errors = {}
        self.crc_mask = 0
        self.seal()

    def inject(self, kind, first, count=1):
        """Errors in symbols first to first+count-1, with filler on both sides."""
        if first - 1 < PAYLOAD_FIRST or first + count > PAYLOAD_LAST:
            raise ValueError("errors go into the payload, inside filler")
        if kind != CODE_DISPARITY and (count != 1 or self.undefined()):
            raise ValueError("one undefined byte a frame")
        self.data[first - 1] = FILLER_BYTE
        self.data[first + count] = FILLER_BYTE
        for symbol in range(first, first + count):
            self.errors[symbol] = kind
            if kind == CODE_DISPARITY:
                self.data[symbol] = DISPARITY_BYTE
        self.seal()

    def corrupt_crc(self, mask=1):
        self.crc_mask = mask
        self.seal()

    def undefined(self):
        return sorted(s for s, kind in self.errors.items() if kind in (CODE_INVALID, CODE_CONTROL))

    def seal(self):
        """CRC field; a frame with an undefined byte gets one that no value of it matches."""
        self.crc = crc32(self.data[1:CRC_FIRST]) ^ self.crc_mask
        undefined = self.undefined()
        if undefined:
            reachable = set()
            trial = list(self.data[1:CRC_FIRST])
            for value in range(256):
                trial[undefined[0] - 1] = value
                reachable.add(crc32(trial))
            while self.crc in reachable:
                self.crc = (self.crc + 0x01000001) & 0xFFFFFFFF
        self.data[CRC_FIRST:] = [(self.crc >> (8 * i)) & 0xFF for i in range(4)]

    def crc_error(self):
        return bool(self.undefined()) or self.crc != crc32(self.data[1:CRC_FIRST])

    def encode(self, rd):
        """Code groups of the frame and the running disparity after it."""
        codes = []
        for symbol, byte in enumerate(self.data):
            kind = self.errors.get(symbol)
            if symbol == 0:
                group, rd = code.encode(byte, True, rd)
            elif kind == CODE_INVALID:
                group = INVALID_CODE
                rd = code.disparity_after(group, rd)
            elif kind == CODE_CONTROL:
                group, rd = code.encode(CONTROL_BYTE, True, rd)
            elif kind == CODE_DISPARITY:
                group, _ = code.encode(byte, False, -rd)
                rd = code.disparity_after(group, rd)
            else:
                group, rd = code.encode(byte, False, rd)
            codes.append(group)
        return codes, rd

    def words(self):
        """The eight 64-bit words of the decoded frame."""
        return [sum(self.data[8 * w + b] << (8 * b) for b in range(8)) for w in range(8)]

    def dont_care(self):
        """Per word, a mask of the bits that an undefined byte leaves open."""
        masks = [0] * 8
        for symbol in self.undefined():
            masks[symbol // 8] |= 0xFF << (8 * (symbol % 8))
        return masks

    def code_errors(self):
        return len(self.errors)


def idle_codes(rd, count):
    """Data characters that stand in for a missing frame."""
    codes = []
    for _ in range(count):
        group, rd = code.encode(FILLER_BYTE, False, rd)
        codes.append(group)
    return codes, rd
