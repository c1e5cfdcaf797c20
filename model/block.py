"""Expected behaviour of lsync_top at its ports, cycle by cycle.

Internal latencies that the specification leaves open are taken at their
nominal point: a frame takes effect at its own samples, and register writes,
lock and error totals take effect at the edge that the caller gives.
"""

from collections import deque

from . import frame as framing
from . import link as linking

LINKS = 48
LINKS_PER_GROUP = 8
CYCLES = 36
BUNCHES = framing.BUNCHES
SLOTS = 32
WORDS = 8
RELEASE_LATENCY = 6
RELEASE_GAP = 28
COUNT_MAX = 255
HISTORY = 8
KINDS = ("code", "crc", "bunch")
RELEASES = ("1.1", "1.2")

TOP_RESET = {
    0x00: 0, 0x01: 8, 0x02: 0, 0x03: 0,
    0x04: 0xFF, 0x05: 0x07, 0x06: 0xFF, 0x07: 0x07, 0x08: 0xFF, 0x09: 0x07,
    0x28: 0, 0x29: 0,
}
TOP_WIDTH = {0x00: 6, 0x01: 5, 0x02: 8, 0x03: 4, 0x04: 8, 0x05: 3, 0x06: 8, 0x07: 3,
             0x08: 8, 0x09: 3, 0x28: 6, 0x29: 2}
for _address in list(range(0x10, 0x16)) + list(range(0x18, 0x1E)):
    TOP_RESET[_address] = 0
    TOP_WIDTH[_address] = 8


class Window:
    def __init__(self, start, slot, bunch, issued):
        self.start = start
        self.slot = slot
        self.bunch = bunch
        self.issued = issued
        self.flags = []
        self.words = []
        self.dont_care = []


class LinkState:
    def __init__(self):
        self.receiver = linking.Receiver()
        self.reset()

    def reset(self):
        self.receiver.reset()
        self.valid = [False] * SLOTS
        self.content = [None] * SLOTS
        self.flight = None
        self.count = [0, 0, 0]
        self.history = [deque([0] * HISTORY) for _ in KINDS]
        self.total = [0, 0, 0]
        self.arrival_phase = 63


class Block:
    """A frame that fails its CRC or bunch-count check is written to its slot but sets no
    valid bit, so its window is flagged. release "1.1" takes the rule of that release, under
    which such a frame sets the bit and is released.
    """

    def __init__(self, links=LINKS, input_latency=0, release="1.2"):
        if release not in RELEASES:
            raise ValueError("release must be one of %s" % ", ".join(RELEASES))
        self.link_count = links
        self.input_latency = input_latency
        self.release_rules = release
        self.links = [LinkState() for _ in range(links)]
        self.windows = []
        self.reset()

    # reset and registers

    def reset(self):
        self.top = dict(TOP_RESET)
        self.offsets = [0] * self.link_count
        for state in self.links:
            state.reset()
        self.cycle = None
        self.bunch = 0
        self.seq = 0
        self.aligned = False
        self.orb_pending = False
        self.active = (0, 8)
        self.last_start = None
        self.schedule = {}
        self.edge = 0
        self.snapshot = (0, 0)

    def write(self, node, address, value):
        if node == 0:
            if address in TOP_WIDTH:
                self.top[address] = value & ((1 << TOP_WIDTH[address]) - 1)
        elif address < LINKS_PER_GROUP:
            link = (node - 1) * LINKS_PER_GROUP + address
            if link < self.link_count:
                self.offsets[link] = value & 0x3F

    def offset(self, link):
        value = self.offsets[link]
        return value - 64 if value & 0x20 else value

    def threshold(self, kind):
        return self.top[0x04 + 2 * kind] | (self.top[0x05 + 2 * kind] << 8)

    def mask_bit(self, address_base, link):
        return (self.top[address_base + link // 8] >> (link % 8)) & 1

    def mask(self, link):
        state = self.links[link]
        over = any(state.total[kind] > self.threshold(kind) for kind in range(3))
        return bool(self.mask_bit(0x10, link)
                    or (over and not self.mask_bit(0x18, link))
                    or not state.receiver.locked
                    or not self.aligned)

    def read(self, node, address):
        if node == 0:
            if address in TOP_WIDTH:
                return self.top[address]
            if 0x20 <= address <= 0x25:
                base = (address - 0x20) * 8
                return sum(self.mask(base + k) << k for k in range(8) if base + k < self.link_count)
            if address == 0x26:
                return int(self.aligned)
            if address == 0x2A:
                link = self.top[0x28]
                kind = self.top[0x29]
                if link < self.link_count and kind < 3:
                    state = self.links[link]
                    self.snapshot = (state.total[kind], state.count[kind])
                else:
                    self.snapshot = (0, 0)
                return self.snapshot[0] & 0xFF
            if address == 0x2B:
                return self.snapshot[0] >> 8
            if address == 0x2C:
                return self.snapshot[1]
            return 0
        base = (node - 1) * LINKS_PER_GROUP
        if address < 8:
            return self.offsets[base + address] if base + address < self.link_count else 0
        if address == 0x08:
            return sum(self.links[base + k].receiver.locked << k for k in range(8) if base + k < self.link_count)
        if 0x10 <= address <= 0x17 and base + address - 0x10 < self.link_count:
            return self.links[base + address - 0x10].arrival_phase
        return 0

    # time base

    def advance_time(self, orb_reset):
        """Time base of this edge from the last one; returns (orbit boundary, phase change)."""
        if self.cycle is None:
            self.cycle, self.bunch, self.seq = 0, 0, 0
            self.orb_pending = orb_reset
            return False, False
        boundary = phase = False
        if self.orb_pending:
            phase = self.cycle != CYCLES - 1
            self.cycle = 0
            self.bunch = self.top[0x02] | (self.top[0x03] << 8)
            self.seq = (self.seq + 1) % SLOTS
            self.aligned = True
            boundary = True
        else:
            self.cycle += 1
            if self.cycle == CYCLES:
                self.cycle = 0
                self.seq = (self.seq + 1) % SLOTS
                top = BUNCHES - 1 if self.bunch < BUNCHES else 4095
                if self.bunch == top:
                    self.bunch = 0
                    boundary = True
                else:
                    self.bunch += 1
        self.orb_pending = orb_reset
        return boundary, phase

    # per-edge step

    def step(self, samples, orb_reset=False, in_reset=False):
        """samples: per link (valid, word) captured at this edge. Returns the outputs after it."""
        self.edge += 1
        if in_reset:
            self.reset()
            return self.outputs(None)
        boundary, phase = self.advance_time(orb_reset)
        if phase:
            for state in self.links:
                state.valid = [False] * SLOTS
                if state.flight:
                    state.flight["spoiled"] = True
        if boundary:
            for state in self.links:
                for kind in range(3):
                    history = state.history[kind]
                    leaving = history.popleft()
                    history.append(state.count[kind])
                    state.total[kind] += state.count[kind] - leaving
                    state.count[kind] = 0
        for link, (valid, word) in enumerate(samples):
            self.link_step(link, valid, word)
        self.release()
        return self.outputs(self.schedule.pop(self.edge, None))

    def count_error(self, state, kind, amount=1):
        state.count[kind] = min(COUNT_MAX, state.count[kind] + amount)

    def link_step(self, link, valid, word):
        state = self.links[link]
        for event in state.receiver.step(valid, word):
            name = event[0]
            if name == "code":
                self.count_error(state, 0, event[1])
            elif name == "unlock":
                state.valid = [False] * SLOTS
                state.flight = None
            elif name == "arrival":
                offset = self.offset(link)
                state.flight = {
                    "slot": (self.seq + offset) % SLOTS,
                    "expected": (self.bunch + offset) % BUNCHES,
                    "spoiled": False,
                }
            elif name == "first_word" and state.flight:
                state.valid[state.flight["slot"]] = False
            elif name == "end" and state.flight:
                data, undefined, crc_ok, bunch = event[1:]
                flight = state.flight
                state.flight = None
                if not crc_ok:
                    self.count_error(state, 1)
                if self.aligned and bunch != flight["expected"]:
                    self.count_error(state, 2)

                if not flight["spoiled"]:
                    state.arrival_phase = (self.cycle + self.input_latency) % CYCLES

                # the bunch count fails a frame whether or not the time base is aligned
                failed = not crc_ok or bunch != flight["expected"]
                if not flight["spoiled"] and (not failed or self.release_rules == "1.1"):
                    slot = flight["slot"]
                    state.valid[slot] = True
                    words = [sum(data[8 * w + b] << (8 * b) for b in range(8)) for w in range(WORDS)]
                    masks = [0] * WORDS
                    for symbol in undefined:
                        masks[symbol // 8] |= 0xFF << (8 * (symbol % 8))
                    state.content[slot] = (words, masks)

    def release(self):
        if self.cycle == 0:
            self.active = (self.top[0x00], self.top[0x01])
        release_cycle, depth = self.active
        if self.cycle != release_cycle:
            return
        slot = (self.seq - depth) % SLOTS
        bunch = (self.bunch - depth) % (BUNCHES if self.bunch < BUNCHES else 4096)
        issued = self.last_start is None or self.edge - self.last_start >= RELEASE_GAP
        window = Window(self.edge, slot, bunch, issued)
        for link, state in enumerate(self.links):
            flag = self.mask(link) or not state.valid[slot]
            words, masks = state.content[slot] if not flag else ([0] * WORDS, [0] * WORDS)
            window.flags.append(flag)
            window.words.append(words)
            window.dont_care.append(masks)
            state.valid[slot] = False
        self.windows.append(window)
        if issued:
            self.last_start = self.edge
            for w in range(WORDS):
                self.schedule[self.edge + RELEASE_LATENCY + w] = (window, w)

    def outputs(self, entry):
        if entry is None:
            return {"valid": 0, "bunch": 0, "flag": [0] * self.link_count,
                    "data": [0] * self.link_count, "dont_care": [0] * self.link_count}
        window, w = entry
        return {"valid": 1, "bunch": window.bunch, "flag": [int(f) for f in window.flags],
                "data": [words[w] for words in window.words],
                "dont_care": [masks[w] for masks in window.dont_care]}
