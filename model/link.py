"""Serializer to 20-bit words and the receiving side of one link."""

from . import code8b10b as code
from . import frame as framing

WORD_BITS = 20
FRAME_WORDS = 32
VALID_PERIOD = 9
LOCK_COMMAS = 3
LOCK_MISSES = 3
LOW_CYCLES = 72

COMMAS = set(code.comma_codes())


class Serializer:
    """Symbol stream to words, the comma at a bit offset, one invalid cycle in nine."""

    def __init__(self, bit_offset, valid_phase=0, junk_seed=1):
        self.bits = []
        filler = code.int_to_bits(code.encode(framing.FILLER_BYTE, False, code.NEG)[0])
        self.bits += [int(b) for b in filler[10 - bit_offset:]] if bit_offset else []
        self.bit_offset = bit_offset
        self.valid_phase = valid_phase
        self.cycle = 0
        self.junk = junk_seed or 1
        self.rd = code.NEG
        self.frames = 0

    def add_codes(self, codes):
        for group in codes:
            self.bits += [(group >> i) & 1 for i in range(10)]

    def add_frame(self, frame):
        codes, self.rd = frame.encode(self.rd)
        self.add_codes(codes)
        self.frames += 1

    def add_missing(self):
        codes, self.rd = framing.idle_codes(self.rd, framing.SYMBOLS)
        self.add_codes(codes)
        self.frames += 1

    def valid_now(self):
        return (self.cycle + self.valid_phase) % VALID_PERIOD != VALID_PERIOD - 1

    def step(self, stopped=False):
        """One core cycle: (valid, word)."""
        valid = self.valid_now() and not stopped and len(self.bits) >= WORD_BITS
        self.cycle += 1
        if not valid:
            self.junk = framing.mix(self.junk + 0x3C6EF372)
            return False, self.junk & 0xFFFFF
        word = sum(b << i for i, b in enumerate(self.bits[:WORD_BITS]))
        del self.bits[:WORD_BITS]
        return True, word


class Receiver:
    """Comma aligner, lock and decoder of one link by the rules of the specification."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.previous = None
        self.valid_count = 0
        self.locked = False
        self.candidate = None
        self.misses = 0
        self.low = 0
        self.offset = None
        self.position = None
        self.stream = []
        self.stream_base = 0
        self.next_symbol = None
        self.rd = code.NEG
        self.frame = None

    def unlock(self):
        self.locked = False
        self.candidate = None
        self.frame = None
        self.next_symbol = None

    def step(self, valid, word):
        """One core cycle; returns a list of events for this sample."""
        events = []
        if not valid:
            self.low += 1
            if self.low == LOW_CYCLES and self.locked:
                self.unlock()
                events.append(("unlock",))
            return events
        self.low = 0
        index = self.valid_count
        self.valid_count += 1
        hit = None
        if self.previous is not None:
            window = self.previous | (word << WORD_BITS)
            hits = [s for s in range(1, WORD_BITS + 1) if (window >> s) & 0x3FF in COMMAS]
            # the comma at the counted offset and position wins, else the earliest
            counted = self.offset if self.locked else (self.candidate[0][0] if self.candidate else None)
            position = self.position if self.locked else (self.candidate[0][1] if self.candidate else None)
            preferred = [s for s in hits if s % WORD_BITS == counted and index % FRAME_WORDS == position]
            if preferred:
                hit = preferred[0]
            elif hits:
                hit = hits[0]
        self.previous = word
        self.stream.append(word)
        if len(self.stream) > 4:
            del self.stream[0]
            self.stream_base += 1

        if hit is not None:
            offset = hit % WORD_BITS
            position = index % FRAME_WORDS
            start = WORD_BITS * (index - 1) + hit
        if not self.locked:
            if hit is not None:
                key = (offset, position)
                if self.candidate and self.candidate[0] == key and index - self.candidate[2] == FRAME_WORDS:
                    count = self.candidate[1] + 1
                else:
                    count = 1
                self.candidate = (key, count, index)
                if count == LOCK_COMMAS:
                    self.locked = True
                    self.offset, self.position = key
                    self.misses = 0
                    events.append(("lock",))
                    comma = (window >> hit) & 0x3FF
                    self.rd = code.NEG if comma == code.comma_codes()[0] else code.POS
                    self.next_symbol = start
                    self.symbol_index = 0
        elif index % FRAME_WORDS == self.position:
            if hit is not None and offset == self.offset:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == LOCK_MISSES:
                    self.unlock()
                    events.append(("unlock",))
                    return events
        if self.locked:
            events += self.decode(index)
        return events

    def bit(self, position):
        word = position // WORD_BITS - self.stream_base
        return (self.stream[word] >> (position % WORD_BITS)) & 1

    def decode(self, index):
        events = []
        errors = 0
        end = WORD_BITS * (index + 1)
        while self.next_symbol + 10 <= end:
            group = sum(self.bit(self.next_symbol + i) << i for i in range(10))
            symbol = self.symbol_index
            if symbol == 0:
                is_frame = group in COMMAS
                self.frame = {"bytes": [], "undefined": [], "frame": is_frame}
            byte, control, error, self.rd = code.decode(group, self.rd)
            if control and symbol != 0:
                error = True
                byte = None
            if byte is None:
                self.frame["undefined"].append(symbol)
                byte = 0
            errors += error
            self.frame["bytes"].append(byte)
            if symbol == 1 and self.frame["frame"]:
                events.append(("arrival",))
            if symbol == 7 and self.frame["frame"]:
                events.append(("first_word",))
            if symbol == framing.SYMBOLS - 1 and self.frame["frame"]:
                data = self.frame["bytes"]
                crc = sum(data[framing.CRC_FIRST + i] << (8 * i) for i in range(4))
                crc_ok = not self.frame["undefined"] and crc == framing.crc32(data[1:framing.CRC_FIRST])
                bunch = data[1] | ((data[2] & 0xF) << 8)
                events.append(("end", list(data), list(self.frame["undefined"]), crc_ok, bunch))
            self.symbol_index = (symbol + 1) % framing.SYMBOLS
            self.next_symbol += 10
        if errors:
            events.append(("code", errors))
        return events
