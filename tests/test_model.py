import itertools
import zlib

import pytest

from model import block, code8b10b as code, frame as framing, link


def bits(text):
    return code.bits_to_int(text)


def stream_bits(groups):
    return "".join(code.int_to_bits(g) for g in groups)


# 8b/10b tables

def test_table_size():
    data = [code.encode(b, False, rd)[0] for rd in (code.NEG, code.POS) for b in range(256)]
    control = [code.encode(b, True, rd)[0] for rd in (code.NEG, code.POS) for b in code.K_CODES]
    assert len(set(data) | set(control)) == len(code.DECODE)
    assert not set(data) & set(control)
    for rd in (code.NEG, code.POS):
        assert len({code.encode(b, False, rd)[0] for b in range(256)}) == 256


@pytest.mark.parametrize("byte,k,negative,positive", [
    (0x00, False, "1001110100", "0110001011"),
    (0xB5, False, "1010101010", "1010101010"),
    (0x07, False, "1110001011", "0001110100"),
    (0xF1, False, "1000110111", "1000110001"),
    (0xF4, False, "0010110111", "0010110001"),
    (0xEB, False, "1101001110", "1101001000"),
    (0xBC, True, "0011111010", "1100000101"),
    (0x3C, True, "0011111001", "1100000110"),
    (0xFC, True, "0011111000", "1100000111"),
    (0xF7, True, "1110101000", "0001010111"),
])
def test_known_code_groups(byte, k, negative, positive):
    assert code.int_to_bits(code.encode(byte, k, code.NEG)[0]) == negative
    assert code.int_to_bits(code.encode(byte, k, code.POS)[0]) == positive


def test_disparity_of_every_code_group():
    for rd in (code.NEG, code.POS):
        for k in (False, True):
            for byte in (code.K_CODES if k else range(256)):
                group, after = code.encode(byte, k, rd)
                n = code.int_to_bits(group).count("1")
                assert n in (4, 5, 6)
                if n == 5:
                    assert after == rd
                else:
                    assert after == -rd
                    assert (n == 6) == (rd == code.NEG)
                six = code.int_to_bits(group)[:6].count("1")
                four = code.int_to_bits(group)[6:].count("1")
                assert 2 <= six <= 4 and 1 <= four <= 3


def test_run_length_and_comma_in_streams():
    commas = {code.bits_to_int(c) for c in ("0011111", "1100000")}
    for rd in (code.NEG, code.POS):
        for first in range(256):
            g1, r1 = code.encode(first, False, rd)
            for second in range(0, 256, 7):
                g2, _ = code.encode(second, False, r1)
                text = stream_bits([g1, g2])
                assert "111111" not in text and "000000" not in text
                assert "0011111" not in text and "1100000" not in text


def test_comma_only_in_k28_1_5_7():
    for rd in (code.NEG, code.POS):
        for k in (False, True):
            for byte in (code.K_CODES if k else range(256)):
                text = code.int_to_bits(code.encode(byte, k, rd)[0])
                has = "0011111" in text or "1100000" in text
                assert has == (k and byte in (0x3C, 0xBC, 0xFC))


def test_package_comma_constants():
    negative, positive = code.comma_codes()
    assert negative == 0b0101111100
    assert positive == 0b1010000011


def test_decode_inverts_encode():
    for rd in (code.NEG, code.POS):
        for k in (False, True):
            for byte in (code.K_CODES if k else range(256)):
                group, after = code.encode(byte, k, rd)
                decoded, control, error, rd_after = code.decode(group, rd)
                assert (decoded, control, error, rd_after) == (byte, k, False, after)


def test_disparity_errors():
    for byte in range(256):
        negative, _ = code.encode(byte, False, code.NEG)
        positive, _ = code.encode(byte, False, code.POS)
        if negative != positive:
            assert code.decode(positive, code.NEG)[2]
            assert code.decode(negative, code.POS)[2]
            assert code.decode(positive, code.NEG)[0] == byte


def test_invalid_code_group():
    assert framing.INVALID_CODE not in code.DECODE
    for rd in (code.NEG, code.POS):
        byte, _, error, _ = code.decode(framing.INVALID_CODE, rd)
        assert byte is None and error


def test_disparity_rule():
    assert code.next_disparity("000111", code.NEG) == code.POS
    assert code.next_disparity("111000", code.POS) == code.NEG
    assert code.next_disparity("0011", code.NEG) == code.POS
    assert code.next_disparity("1100", code.POS) == code.NEG
    assert code.next_disparity("101010", code.POS) == code.POS
    assert code.next_disparity("111100", code.NEG) == code.POS


# CRC

@pytest.mark.parametrize("data", [
    b"", b"123456789", bytes(59), bytes([0xFF] * 59), bytes(range(59)),
    bytes(framing.payload_byte(3, 11, i) for i in range(59)),
])
def test_crc_against_zlib(data):
    assert framing.crc32(data) == zlib.crc32(data)


def test_crc_check_value():
    assert framing.crc32(b"123456789") == 0xCBF43926


def test_crc_preset_takes_the_comma():
    assert framing.crc_update(framing.CRC_PRESET, 0xBC) == 0xFFFFFFFF
    assert framing.crc_unstep(0xFFFFFFFF, 0xBC) == framing.CRC_PRESET


# frames

def make_frame(serial=5, bunch=1234, link_index=2):
    payload = [framing.payload_byte(link_index, serial, i) for i in range(3, 60)]
    return framing.Frame(bunch, payload, spare=serial)


def test_frame_layout():
    frame = make_frame()
    assert len(frame.data) == 64
    assert frame.data[0] == 0xBC
    assert frame.data[1] == 1234 & 0xFF and frame.data[2] & 0xF == 1234 >> 8
    crc = zlib.crc32(bytes(frame.data[1:60]))
    assert frame.data[60:] == [(crc >> (8 * i)) & 0xFF for i in range(4)]
    words = frame.words()
    assert words[0] & 0xFF == 0xBC
    assert words[7] >> 32 == crc
    assert not frame.crc_error()


def test_frame_encoding_decodes_back():
    frame = make_frame()
    codes, _ = frame.encode(code.NEG)
    rd = code.NEG
    for symbol, group in enumerate(codes):
        byte, control, error, rd = code.decode(group, rd)
        assert byte == frame.data[symbol] and control == (symbol == 0) and not error


@pytest.mark.parametrize("kind,count", [
    (framing.CODE_INVALID, 1), (framing.CODE_CONTROL, 1),
    (framing.CODE_DISPARITY, 1), (framing.CODE_DISPARITY, 20),
])
def test_injected_code_errors(kind, count):
    frame = make_frame()
    frame.inject(kind, 10, count)
    codes, _ = frame.encode(code.NEG)
    rd = code.NEG
    errors = 0
    for symbol, group in enumerate(codes):
        byte, control, error, rd = code.decode(group, rd)
        errors += error or (control and symbol != 0)
    assert errors == count
    assert frame.crc_error() == (kind != framing.CODE_DISPARITY)


def test_undefined_byte_never_meets_the_crc():
    frame = make_frame()
    frame.inject(framing.CODE_INVALID, 30)
    for value in range(256):
        trial = list(frame.data)
        trial[30] = value
        assert zlib.crc32(bytes(trial[1:60])) != frame.crc


def test_injections_form_no_comma():
    commas = set(code.comma_codes())
    data_codes = [g for g, (b, k) in code.DECODE.items() if not k]
    filler = [code.encode(framing.FILLER_BYTE, False, rd)[0] for rd in (code.NEG, code.POS)]
    middles = [[framing.INVALID_CODE]]
    middles += [[code.encode(framing.CONTROL_BYTE, True, rd)[0]] for rd in (code.NEG, code.POS)]
    wrong = [code.encode(framing.DISPARITY_BYTE, False, rd)[0] for rd in (code.NEG, code.POS)]
    middles += [list(run) for n in (1, 2, 3) for run in itertools.product(wrong, repeat=n)]
    for middle in middles:
        for before in data_codes:
            for after in (data_codes[0], data_codes[-1], filler[0]):
                groups = [before, filler[0]] + middle + [filler[1], after]
                value = sum(g << (10 * i) for i, g in enumerate(groups))
                for shift in range(10 * len(groups) - 9):
                    if (value >> shift) & 0x3FF in commas:
                        pytest.fail("comma at %d in %s" % (shift, middle))
    for before in data_codes:
        for pad in filler:
            value = before | (pad << 10)
            assert all((value >> s) & 0x3FF not in commas for s in range(11))


# serializer and receiver

def run_link(bit_offset, frames, valid_phase=0, cycles=None, stop=None):
    serializer = link.Serializer(bit_offset, valid_phase)
    for item in frames:
        if item is None:
            serializer.add_missing()
        else:
            serializer.add_frame(item)
    receiver = link.Receiver()
    events = []
    valid_cycles = 0
    for cycle in range(cycles or 36 * (len(frames) + 1)):
        valid, word = serializer.step(stopped=stop is not None and cycle >= stop)
        valid_cycles += valid
        for event in receiver.step(valid, word):
            events.append((cycle, event))
    return events, valid_cycles


@pytest.mark.parametrize("bit_offset", range(20))
def test_lock_at_every_bit_offset(bit_offset):
    frames = [None] + [make_frame(serial=k, bunch=k) for k in range(6)] + [None]
    events, _ = run_link(bit_offset, frames, valid_phase=bit_offset % 9)
    names = [e[1][0] for e in events]
    assert names.count("lock") == 1
    ends = [e for e in events if e[1][0] == "end"]
    # frames 0 and 1 give the first two commas, frame 2 is the first stored
    assert [e[1][4] for e in ends] == [2, 3, 4, 5]
    assert all(e[1][3] for e in ends)
    arrivals = [e[0] for e in events if e[1][0] == "arrival"]
    assert [b - a for a, b in zip(arrivals, arrivals[1:])] == [36] * (len(arrivals) - 1)


def test_valid_pattern():
    serializer = link.Serializer(0, 4)
    serializer.add_missing()
    serializer.add_missing()
    pattern = [serializer.step()[0] for _ in range(36)]
    assert sum(pattern) == 32
    assert all(sum(pattern[i:i + 9]) == 8 for i in range(0, 36, 9))


def test_three_misses_lose_lock():
    frames = [make_frame(serial=k, bunch=k) for k in range(4)] + [None, None] + [make_frame(serial=6)]
    events, _ = run_link(5, frames)
    assert "unlock" not in [e[1][0] for e in events]
    frames = [make_frame(serial=k, bunch=k) for k in range(4)] + [None, None, None] + [make_frame(serial=7)]
    events, _ = run_link(5, frames)
    assert [e[1][0] for e in events].count("unlock") == 1


def test_valid_low_loses_lock():
    frames = [make_frame(serial=k, bunch=k) for k in range(8)]
    stop = 36 * 5
    events, _ = run_link(3, frames, stop=stop)
    unlock = [e[0] for e in events if e[1][0] == "unlock"]
    first_low = stop - 1 if (stop - 1) % 9 == 8 else stop
    assert unlock == [first_low + 71]


def test_control_character_in_data_counts():
    frame = make_frame()
    frame.inject(framing.CODE_CONTROL, 12)
    frames = [make_frame(serial=k, bunch=k) for k in range(3)] + [frame, None]
    events, _ = run_link(9, frames)
    codes = [e[1][1] for e in events if e[1][0] == "code"]
    assert codes == [1]
    ends = [e[1] for e in events if e[1][0] == "end"]
    assert not ends[-1][3] and ends[-1][2] == [12]


# block

def block_run(frames_per_link, bit_offsets, phases, cycles, orb_resets=(), writes=None, release="1.2",
              pauses=None):
    """pauses: per link, edges at which its serializer holds back its word."""
    model = block.Block(links=len(frames_per_link), release=release)
    serializers = []
    for index, frames in enumerate(frames_per_link):
        serializer = link.Serializer(bit_offsets[index], phases[index])
        for item in frames:
            serializer.add_frame(item) if item is not None else serializer.add_missing()
        serializers.append(serializer)
    out = []
    flights = [None] * len(frames_per_link)
    model.expected = [[] for _ in frames_per_link]
    model.ends = [[] for _ in frames_per_link]
    model.phases = [[] for _ in frames_per_link]
    for edge in range(cycles):
        if writes and edge in writes:
            for node, address, value in writes[edge]:
                model.write(node, address, value)
        samples = [s.step(stopped=bool(pauses) and edge in pauses[i]) for i, s in enumerate(serializers)]
        out.append(model.step(samples, orb_reset=edge in orb_resets))

        # arrivals, frame ends and ARRIVAL_PHASE of each link
        for index, state in enumerate(model.links):
            if state.flight is not flights[index]:
                if flights[index] is not None:
                    model.ends[index].append(edge)
                if state.flight is not None:
                    model.expected[index].append(state.flight["expected"])
                flights[index] = state.flight
            model.phases[index].append(model.read(1, 0x10 + index))
    return model, out


def first_stored(bit_offset, phase, count, cycles, orb_resets=(), pauses=None):
    """Index of the first frame that the link stores, and the expected bunch counts from there on."""
    trial = [make_frame(serial=k, bunch=k) for k in range(count)]
    model, _ = block_run([trial], [bit_offset], [phase], cycles, orb_resets=orb_resets, release="1.1",
                         pauses=pauses)
    events, _ = run_link(bit_offset, trial, valid_phase=phase)
    first = [event[4] for _, event in events if event[0] == "end"][0]
    return first, model.expected[0]


def passing_frames(link_index, count, bit_offset, phase, cycles, orb_resets=(), failing=None, pauses=None):
    """Frames whose bunch counts match the link's expected counts; failing maps a frame to its error."""
    first, expected = first_stored(bit_offset, phase, count, cycles, orb_resets, pauses)
    bunches = [0] * first + expected
    frames = []
    for k in range(count):
        bunch = bunches[k] if k < len(bunches) else 0
        kind = (failing or {}).get(k)
        if kind == framing.BUNCH_WRONG:
            bunch = (bunch + 1000) % framing.BUNCHES
        frame = make_frame(serial=k, bunch=bunch, link_index=link_index)
        if kind == framing.CRC_WRONG:
            frame.corrupt_crc(0x00010000)
        frames.append(frame)
    return frames


def window_of(model, link_index, frame):
    """Index of the window that releases frame on the link, by its payload."""
    hits = [i for i, w in enumerate(model.windows) if not w.flags[link_index]
            and w.words[link_index] == frame.words()]
    assert len(hits) == 1
    return hits[0]


def test_release_window_timing_and_flags():
    frames = [passing_frames(i, 20, offset, phase, 36 * 20, orb_resets=(35,))
              for i, (offset, phase) in enumerate([(0, 0), (13, 5)])]
    model, out = block_run(frames, [0, 13], [0, 5], 36 * 18, orb_resets=(35,))
    starts = [w.start for w in model.windows]
    assert [b - a for a, b in zip(starts, starts[1:])] == [36] * (len(starts) - 1)
    valid_edges = [e for e, o in enumerate(out) if o["valid"]]
    first = model.windows[0].start
    assert valid_edges[:8] == list(range(first - 1 + 6, first - 1 + 14))
    # never-written slots are flagged and zero
    assert all(o["flag"] == [1, 1] and o["data"] == [0, 0] for o in out[:36 * 6] if o["valid"])
    released = [o for o in out if o["valid"] and o["flag"] == [0, 0]]
    assert released
    for o in released:
        assert all(word & 0xFF == 0xBC for word in o["data"]) or o["data"][0] >> 8 != 0


def test_out_bunch_is_count_minus_depth():
    frames = [[make_frame(serial=k, bunch=k) for k in range(8)]]
    model, out = block_run(frames, [1], [0], 36 * 8, orb_resets=(70,), writes={0: [(0, 0x02, 0x05)]})
    after = [w for w in model.windows if w.start > 71]
    assert after[0].bunch == (5 - 8) % 3564


def test_error_accounting():
    model = block.Block(links=1)
    state = model.links[0]
    for orbit in range(10):
        model.count_error(state, 0, 300 if orbit < 9 else 3)
        model.aligned = True
        model.cycle = 35
        model.orb_pending = True
        boundary, _ = model.advance_time(False)
        assert boundary
        for kind in range(3):
            history = state.history[kind]
            leaving = history.popleft()
            history.append(state.count[kind])
            state.total[kind] += state.count[kind] - leaving
            state.count[kind] = 0
    assert state.total[0] == 255 * 7 + 3
    assert state.total[1] == 0


def test_orb_reset_at_cycle_35_keeps_phase():
    model = block.Block(links=1)
    model.step([(False, 0)])
    for _ in range(34):
        model.step([(False, 0)])
    assert model.cycle == 34
    model.step([(False, 0)], orb_reset=True)
    boundary, phase = model.advance_time(False)
    assert boundary and not phase


# failing frames

def test_failing_frame_rule_is_the_default():
    assert block.Block(links=1).release_rules == "1.2"


@pytest.mark.parametrize("release", ["1.1", "1.2"])
@pytest.mark.parametrize("kind", [framing.CRC_WRONG, framing.BUNCH_WRONG])
def test_failing_frame_sets_no_valid_bit(kind, release):
    cycles = 36 * 52
    # frame 8 of link 0 fails and frame 9 passes into the next slot; frame 8 of
    # link 1 passes and frame 40 fails into its slot a buffer turn later
    frames = [passing_frames(0, 54, 3, 2, cycles, orb_resets=(35,), failing={8: kind}),
              passing_frames(1, 54, 17, 7, cycles, orb_resets=(35,), failing={40: kind})]
    model, _ = block_run(frames, [3, 17], [2, 7], cycles, orb_resets=(35,), release=release)
    before = window_of(model, 0, frames[0][7])
    after = window_of(model, 0, frames[0][9])
    assert after == before + 2
    window = model.windows[before + 1]
    assert window.words[1] == frames[1][8].words() and not window.flags[1]
    if release == "1.1":
        assert window_of(model, 0, frames[0][8]) == before + 1
        assert window_of(model, 1, frames[1][40]) == window_of(model, 1, frames[1][39]) + 1
    else:
        assert window.flags[0] and window.words[0] == [0] * 8
        turn = window_of(model, 1, frames[1][39]) + 1
        assert model.windows[turn].flags[1] and model.windows[turn].words[1] == [0] * 8
        assert window_of(model, 1, frames[1][41]) == turn + 1
        assert window_of(model, 1, frames[1][8]) == turn - 32
    # the errors are counted as before, the bunch count's with the time base aligned
    counted = [state.count[1 if kind == framing.CRC_WRONG else 2] for state in model.links]
    assert counted == [1, 1]


@pytest.mark.parametrize("release", ["1.1", "1.2"])
def test_bunch_mismatch_before_alignment(release):
    # frame 3 arrives and ends on the unaligned time base, and the orb_reset at
    # cycle 35 keeps the phase, so its slot is released after the alignment
    orb = 36 * 6 - 1
    cycles = 36 * 16
    frames = [passing_frames(0, 16, 9, 4, cycles, orb_resets=(orb,), failing={3: framing.BUNCH_WRONG})]
    model, _ = block_run(frames, [9], [4], cycles, orb_resets=(orb,), release=release)
    assert model.ends[0][1] < orb
    assert model.windows[window_of(model, 0, frames[0][2])].start > orb
    before = window_of(model, 0, frames[0][2])
    assert window_of(model, 0, frames[0][4]) == before + 2
    if release == "1.1":
        assert window_of(model, 0, frames[0][3]) == before + 1
    else:
        assert model.windows[before + 1].flags[0] and model.windows[before + 1].words[0] == [0] * 8
    assert model.links[0].count[2] == 0 and model.links[0].total[2] == 0


@pytest.mark.parametrize("release", ["1.1", "1.2"])
def test_arrival_phase_follows_failing_frames(release):
    # a pause of 20 edges after frame 5 moves the later frames, of which 6 and 7 fail
    cycles = 36 * 14
    first, _ = first_stored(5, 3, 14, cycles, (35,))
    trial, _ = block_run([passing_frames(0, 14, 5, 3, cycles, (35,))], [5], [3], cycles, orb_resets=(35,))
    end = trial.ends[0][5 - first]
    pauses = [set(range(end + 1, end + 21))]
    frames = passing_frames(0, 14, 5, 3, cycles, (35,), {6: framing.CRC_WRONG, 7: framing.BUNCH_WRONG}, pauses)
    model, _ = block_run([frames], [5], [3], cycles, orb_resets=(35,), release=release, pauses=pauses)
    phases = model.phases[0]
    ends = model.ends[0]
    changes = [edge for edge in range(1, cycles) if phases[edge] != phases[edge - 1]]
    assert changes == [ends[0], ends[6 - first]]
    assert (phases[-1] - phases[ends[0]]) % 36 in (19, 20, 21)


# known-answer files

def test_case_files_are_current(tmp_path):
    from model import cases
    cases.main(str(tmp_path))
    for name in ("enc8b10b.hex", "frames.hex"):
        assert (tmp_path / name).read_text() == open("tests/cases/" + name).read()


def test_encoder_table_entries():
    from model import cases
    table = cases.encoder_table()
    assert table[0xBC | 0x100] == "%03x" % ((1 << 10) | code.comma_codes()[0])
    assert table[0x200 | 0x1BC] == "%03x" % code.comma_codes()[1]
