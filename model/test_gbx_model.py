# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gbx_model as model


def sample_value(lane, time):
    return (time * 7919 + lane * 1031 + 77) % 65536


def lane_octet(lane, time):
    sample = sample_value(lane, time - time % 2)
    return sample >> 8 if time % 2 == 0 else sample & 0xFF


def expected_payloads(config, start, delay=None):
    # latency formula of the plan, with the delay taken as programmed
    delay = config.remap_delay if delay is None else delay
    payloads = []
    for lane in range(model.TX_LANES):
        word = 0
        for beat in range(4):
            read = (start - delay - 12 + beat) % 512
            slot_cycle = read % config.frame
            source, sample = config.slots[8 * slot_cycle + lane]
            sample %= config.frame // 2
            time = start - (delay + 12 - beat + slot_cycle - 2 * sample)
            sample = sample_value(source, time)
            word |= (sample >> 8) << (16 * beat)
            word |= (sample & 0xFF) << (16 * beat + 8)
        payloads.append(word)
    return payloads


def receive(config, lane_id, symbols, bit_offset=0):
    return model.receive_lane(config, lane_id, model.pack_words(model.encode_stream(symbols), bit_offset))


def data_octets(entries, config):
    octets = []
    for entry in entries[config.multiframe:]:
        octets.extend(octet if not control else None for octet, control in zip(entry.octets, entry.control))
    return octets


# 8b/10b

def test_comma_codes_follow_the_plan():
    letters = [model.code_to_letters(code) for code in model.COMMA_CODES]
    assert letters == ["0011111010", "1100000101"]


@pytest.mark.parametrize("disparity", [-1, 1])
def test_8b10b_round_trip(disparity):
    characters = [(octet, False) for octet in range(256)] + [(octet, True) for octet in model.CONTROL_OCTETS]
    assert len(characters) == 268
    codes = set()
    for octet, control in characters:
        code, after = model.encode_symbol(octet, control, disparity)
        ones = model.code_to_letters(code).count("1")
        assert after == {4: -1, 5: disparity, 6: 1}[ones]
        assert model.decode_symbol(code, disparity) == (octet, control, False, False, after)
        codes.add(code)
    assert len(codes) == 268


def test_8b10b_known_codes():
    known = {
        (0x00, False, -1): "1001110100",
        (0xB5, False, -1): "1010101010",
        (0xF1, False, -1): "1000110111",
        (0xF1, False, 1): "1000110001",
        (0xEB, False, 1): "1101001000",
        (model.K28_7, True, -1): "0011111000",
        (model.K28_0, True, 1): "1100001011",
        (0xF7, True, -1): "1110101000",
    }
    for (octet, control, disparity), letters in known.items():
        assert model.code_to_letters(model.encode_symbol(octet, control, disparity)[0]) == letters


def test_8b10b_run_length_and_comma():
    generator = random.Random(8)
    symbols = [(generator.randrange(256), False) for _ in range(20000)]
    letters = "".join(model.code_to_letters(code) for code in model.encode_stream(symbols))
    assert "000000" not in letters and "111111" not in letters
    assert "0011111" not in letters and "1100000" not in letters


def test_8b10b_stream_carries_disparity():
    generator = random.Random(5)
    symbols = [(generator.randrange(256), False) for _ in range(2000)]
    symbols += [(octet, True) for octet in model.CONTROL_OCTETS] * 3
    generator.shuffle(symbols)
    disparity = -1
    for code, symbol in zip(model.encode_stream(symbols), symbols):
        octet, control, not_in_table, disparity_error, disparity = model.decode_symbol(code, disparity)
        assert (octet, control, not_in_table, disparity_error) == (*symbol, False, False)


def test_8b10b_errors():
    code, _ = model.encode_symbol(0x00, False, -1)
    assert model.decode_symbol(code, 1)[2:4] == (False, True)
    assert model.decode_symbol(0, -1)[2] is True
    assert model.decode_symbol(0x3FF, 1)[2] is True


# Scramblers and CRC

def serial_scramble(bits, taps, history, descramble=False):
    """Bit-serial s(n) = d(n) xor s(n - a) xor s(n - b); history[-1] is the newest bit."""
    history = list(history)
    out = []
    for bit in bits:
        feedback = history[-taps[0]] ^ history[-taps[1]]
        out.append(bit ^ feedback)
        history.append(bit if descramble else bit ^ feedback)
    return out


def octet_bits(octets):
    return [(octet >> (7 - index)) & 1 for octet in octets for index in range(8)]


def test_jesd204b_scrambler_matches_the_polynomial():
    generator = random.Random(14)
    octets = [generator.randrange(256) for _ in range(300)]
    start = [generator.randrange(2) for _ in range(15)]
    history = sum(bit << (14 - index) for index, bit in enumerate(start))
    scrambled = []
    state = history
    for octet in octets:
        sent, state = model.scramble_octet(octet, state)
        scrambled.append(sent)
    assert octet_bits(scrambled) == serial_scramble(octet_bits(octets), (14, 15), start)

    recovered = []
    state = history
    for sent in scrambled:
        octet, state = model.descramble_octet(sent, state)
        recovered.append(octet)
    assert recovered == octets


def test_64b66b_scrambler_matches_the_polynomial():
    generator = random.Random(58)
    bits = [generator.randrange(2) for _ in range(64 * 40)]
    scrambled = []
    history = 0
    for block in range(40):
        sent, history = model.scramble_bits(bits[64 * block:64 * block + 64], history)
        scrambled += sent
    assert scrambled == serial_scramble(bits, (39, 58), [0] * 58)

    history = 0
    recovered = []
    for block in range(40):
        data, history = model.descramble_bits(scrambled[64 * block:64 * block + 64], history)
        recovered += data
    assert recovered == bits


def test_payload_goes_out_octet_0_first_and_msb_first():
    # A sample 0xD500 in beat 0 fills octets 0 and 1
    beats = [[0xD500] + [0] * 7] + [[0] * 8] * 3
    payload = model.tx_payload(beats)[0]
    assert payload & 0xFFFF == 0x00D5
    bits = model.payload_bits(payload)
    assert bits[:16] == [1, 1, 0, 1, 0, 1, 0, 1] + [0] * 8
    assert model.bits_payload(bits) == payload
    block = model.frame_lane([payload], scrambling=False)[0]
    assert [(block >> (2 + index)) & 1 for index in range(8)] == [1, 1, 0, 1, 0, 1, 0, 1]

    # The scrambler and the CRC take the same order
    generator = random.Random(66)
    payloads = [generator.getrandbits(64) for _ in range(8)]
    blocks = model.frame_lane(payloads, scrambling=True)
    sent = [((block >> 2) >> index) & 1 for block in blocks for index in range(64)]
    data = serial_scramble(sent, (39, 58), [0] * 58, descramble=True)
    assert [model.bits_payload(data[64 * block:64 * block + 64]) for block in range(8)] == payloads


def long_division_crc(bits):
    # remainder of M(x) x^12 divided by x^12 + x^9 + x^8 + x^3 + x^2 + x + 1
    dividend = 0
    for bit in bits:
        dividend = (dividend << 1) | bit
    dividend <<= 12
    generator = 0x130F
    for power in range(dividend.bit_length() - 1, 11, -1):
        if (dividend >> power) & 1:
            dividend ^= generator << (power - 12)
    return dividend


def test_crc12_by_hand():
    # x^12 = x^9 + x^8 + x^3 + x^2 + x + 1, and x^13 + x^12 = 0x61E xor 0x30F
    assert model.crc12([1]) == 0x30F
    assert model.crc12([1, 1]) == 0x511
    assert model.crc12([0, 0, 0]) == 0
    generator = random.Random(12)
    bits = [generator.randrange(2) for _ in range(2048)]
    assert model.crc12(bits) == long_division_crc(bits)


def test_sync_header_stream():
    crc = 0xA5C
    word = [model.sync_bit(block, crc) for block in range(32)]
    crc_blocks = [0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14]
    assert [word[block] for block in crc_blocks] == [(crc >> (11 - index)) & 1 for index in range(12)]
    assert all(word[block] == 1 for block in (3, 7, 11, 15, 19, 21, 23))
    assert word[22] == 1, "EoEMB"
    assert all(word[block] == 0 for block in (16, 17, 18, 20, 24, 25, 26))
    assert word[27:] == [0, 0, 0, 0, 1]

    # Command bits 6 to 0 sit in blocks 16 to 18, 20 and 24 to 26
    command_blocks = [16, 17, 18, 20, 24, 25, 26]
    for command in (0x01, 0x40, 0x5A):
        word = model.sync_word(0, command)
        assert [word[block] for block in command_blocks] == [(command >> bit) & 1 for bit in range(6, -1, -1)]
    assert model.sync_word(0, 0, end_of_extended=0)[22] == 0


def test_framer_sends_the_previous_crc():
    generator = random.Random(3)
    payloads = [generator.getrandbits(64) for _ in range(96)]
    blocks = model.frame_lane(payloads, scrambling=True)
    headers = [(block >> 1) & 1 for block in blocks]
    assert all((block & 1) == 1 - header for block, header in zip(blocks, headers))
    crc_blocks = [0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14]
    for multiblock in range(3):
        received = headers[32 * multiblock:32 * multiblock + 32]
        sent = sum(received[block] << (11 - index) for index, block in enumerate(crc_blocks))
        if multiblock == 0:
            assert sent == 0
            continue
        previous = blocks[32 * (multiblock - 1):32 * multiblock]
        bits = [((block >> 2) >> index) & 1 for block in previous for index in range(64)]
        assert sent == long_division_crc(bits)


# RX lane path

def test_octet_alignment_over_positions_and_offsets():
    config = model.Config(log2_f=2, k_minus_1=15, rx_scrambling=1)
    reference = None
    for lead in range(4):
        for bit_offset in (0, 3, 17, 39):
            symbols = model.transmit(config, 0, lambda time: lane_octet(0, time), 256, 96 - lead, 1024)
            receiver = receive(config, 0, symbols, bit_offset)
            assert receiver.status() == {"cgs_done": True, "code_error": False, "ilas_error": False}
            entries = [entry.bits() for entry in receiver.entries[:180]]
            assert len(entries) == 180
            reference = reference or entries
            assert entries == reference
    first_data = receiver.entries[config.multiframe]
    assert not first_data.ilas
    assert receiver.entries[config.multiframe - 1].ilas
    assert first_data.octets == tuple(lane_octet(0, 256 + 4 * config.multiframe + index) for index in range(4))


def test_hidden_comma_does_not_move_the_alignment():
    config = model.Config(log2_f=2, k_minus_1=15, rx_scrambling=0)

    def data(time):
        frame = (time // 4) % 8
        return (0x14 | (frame << 5), 0x5A, 0x33, 0x6E)[time % 4]

    symbols = model.transmit(config, 0, data, 256, 128, 1600)
    codes = model.encode_stream(symbols)
    stream = sum(code << (10 * index) for index, code in enumerate(codes))
    hidden = [offset for offset in range(10 * 256, 10 * len(codes) - 10)
              if offset % 10 and (stream >> offset) & 0x3FF in model.COMMA_CODES]
    assert hidden, "no K28.5 at another offset"

    receiver = receive(config, 0, symbols, 21)
    assert receiver.status() == {"cgs_done": True, "code_error": False, "ilas_error": False}
    start = 256 + 4 * config.multiframe
    assert data_octets(receiver.entries, config)[:1000] == [data(start + index) for index in range(1000)]


@pytest.mark.parametrize("log2_f", [1, 2])
def test_character_replacement_is_restored(log2_f):
    config = model.Config(log2_f=log2_f, k_minus_1=31 if log2_f == 1 else 15, rx_scrambling=0)

    def data(time):
        return 0x01 if time % 2 == 0 else 0x23

    symbols = model.transmit(config, 1, data, 512, 256, 2048)
    replaced = {octet for octet, control in symbols[256 + 4 * config.multiframe:] if control}
    assert replaced == {model.K28_7, model.K28_3}
    receiver = receive(config, 1, symbols, 9)
    start = 512 + 4 * config.multiframe
    assert data_octets(receiver.entries, config)[:1000] == [data(start + index) for index in range(1000)]


def test_ilas_parameters_are_checked():
    config = model.Config(log2_f=2, k_minus_1=31, did=0x5A, bid=3)
    symbols = model.transmit(config, 0, lambda time: 0, 256, 128, 1024)
    assert receive(config, 0, symbols).status()["ilas_error"] is False

    wrong_did = model.Config(log2_f=2, k_minus_1=31, did=0x5B, bid=3)
    assert receive(wrong_did, 0, symbols).status()["ilas_error"] is True
    assert receive(config, 1, symbols).status()["ilas_error"] is True

    configuration = model.ilas_configuration(config, 0)
    configuration[13] ^= 1
    symbols = model.transmit(config, 0, lambda time: 0, 256, 128, 1024, configuration)
    assert receive(config, 0, symbols).status()["ilas_error"] is True

def test_fchk_is_the_sum_of_the_fields():
    config = model.Config(log2_f=2, k_minus_1=31, rx_scrambling=1, did=0x5A, bid=3)
    configuration = model.ilas_configuration(config, 0)

    # DID + BID + LID + SCR + L-1 + F-1 + K-1 + M-1 + N-1 + SUBCLASSV + N'-1 + JESDV + S-1
    assert configuration[13] == (0x5A + 3 + 0 + 1 + 1 + 3 + 31 + 1 + 15 + 1 + 15 + 1 + 0) & 0xFF == 0xA2
    assert sum(configuration[:11]) & 0xFF == 0x5F
    symbols = model.transmit(config, 0, lambda time: 0, 256, 128, 1024)
    assert receive(config, 0, symbols).status()["ilas_error"] is False

    # An octet sum is refused, and ADJCNT counts as a number of its own
    octet_sum = configuration[:13] + [sum(configuration[:11]) & 0xFF]
    symbols = model.transmit(config, 0, lambda time: 0, 256, 128, 1024, octet_sum)
    assert receive(config, 0, symbols).status()["ilas_error"] is True
    adjusted = configuration[:13]
    adjusted[1] |= 0x20
    adjusted.append(model.fchk(adjusted))
    assert adjusted[13] == (configuration[13] + 2) & 0xFF
    symbols = model.transmit(config, 0, lambda time: 0, 256, 128, 1024, adjusted)
    assert receive(config, 0, symbols).status()["ilas_error"] is False


def corrupted_run(config, words, first, count):
    # Fill the bad words with all zeros or all ones, whichever leaves the running disparity
    # where the stream expects it, so that only these words hold errors.
    clean = model.LaneReceiver(config, 0)
    for word in words[:first + count + 1]:
        clean.receive(word)
    fill = 0 if clean.disparity < 0 else (1 << 40) - 1
    receiver = model.LaneReceiver(config, 0)
    for index, word in enumerate(words):
        receiver.receive(fill if first <= index < first + count else word)
    return receiver.status()


def test_code_errors_and_loss_of_cgs():
    config = model.Config(log2_f=2, k_minus_1=31)
    symbols = model.transmit(config, 0, lambda time: lane_octet(0, time), 256, 128, 2048)
    words = model.pack_words(model.encode_stream(symbols))
    assert corrupted_run(config, words, 300, 0) == {"cgs_done": True, "code_error": False, "ilas_error": False}
    assert corrupted_run(config, words, 300, 3) == {"cgs_done": True, "code_error": True, "ilas_error": False}
    assert corrupted_run(config, words, 300, 4)["cgs_done"] is False


# Release, remap and gearbox

def test_link_parameters():
    assert model.link_supported(2, 31)
    assert not model.link_supported(3, 15)
    assert model.link_supported(1, 15)
    assert not model.link_supported(0, 31)
    assert not model.link_supported(3, 16)
    assert not model.link_supported(1, 14)
    assert not model.link_supported(1, 13)
    assert not model.link_supported(2, 6)


def test_multiblock_numbering():
    assert model.block_number(104, 102) == 0
    assert model.block_number(104 + 4 * 31, 102) == 31
    assert model.block_number(104 + 128, 102) == 0
    assert model.block_number(108, 106) == 0


def test_release_and_judging():
    config = model.Config(log2_f=2, k_minus_1=31, release_offset=10)
    rise = model.sync_rise(config, 1000)
    assert rise % 128 == 0 and 1256 <= rise < 1384
    edge = model.judging_edge(config, rise)
    assert edge == rise + 128
    assert model.judge(config, edge, edge + 30) == "run"
    assert model.judge(config, edge, edge + 36) == "either"
    assert model.judge(config, edge, edge + 41) == "late"


@pytest.mark.parametrize("log2_f, k_minus_1, scrambling", [(1, 31, 0), (2, 31, 1), (2, 15, 1), (1, 15, 0)])
def test_end_to_end_latency(log2_f, k_minus_1, scrambling):
    generator = random.Random(log2_f * 100 + k_minus_1)
    slots = [(generator.randrange(16), generator.randrange(4)) for _ in range(model.REMAP_SLOTS)]
    config = model.Config(log2_f=log2_f, k_minus_1=k_minus_1, rx_scrambling=scrambling,
                          release_offset=6, remap_delay=200, slots=slots)
    offsets = [generator.randrange(40) for _ in range(model.LANES)]
    ilas_start = 4 * 128
    payloads, receivers, remap = model.link_blocks(config, lane_octet, ilas_start, 2048, 64, offsets)
    assert all(receiver.status()["cgs_done"] for receiver in receivers)
    assert not any(receiver.status()["ilas_error"] or receiver.status()["code_error"] for receiver in receivers)
    for cycle, words in enumerate(payloads):
        assert words == expected_payloads(config, 2048 + 4 * cycle), f"cycle {cycle}"
    assert not remap.same_edge()

    # no ILAS octet reaches the TX lanes
    ilas_end = ilas_start + 4 * config.multiframe
    reads = range(ilas_start + 224, ilas_end + 200, 4)
    assert all(remap.block(start) == [0] * 8 for start in reads)


def test_delay_window_edges():
    # Lanes 12 to 15 are written last and their last sample is read first, lanes 0 to 3 the other way.
    slots = [(slot % 8, 0) if slot % 8 < 4 else (8 + slot % 8, 3) for slot in range(model.REMAP_SLOTS)]
    config = model.Config(log2_f=2, k_minus_1=31, release_offset=5, slots=slots)
    _, _, reference = model.link_blocks(config, lane_octet, 1024, 3072, 80)
    low = 4 * 5 + 24
    high = 4 * 5 + 504
    assert model.delay_window(config) == (low, high)
    starts = range(3072, 3072 + 4 * 48, 4)
    for delay in (low, low + 100, high):
        config.remap_delay = delay % model.POSITIONS
        remap = model.Remap(config, reference.schedules)
        assert all(remap.block(start) == expected_payloads(config, start, delay) for start in starts), f"delay {delay}"

    # read two steps early and find some frame not yet written
    config.remap_delay = low - 8
    remap = model.Remap(config, reference.schedules)
    assert any(remap.block(start) != expected_payloads(config, start, delay=low - 8) for start in starts)


# Frame timing

@pytest.mark.parametrize("seed", range(6))
def test_frame_timing_alignment(seed):
    generator = random.Random(seed)
    config = model.Config(log2_f=2, k_minus_1=generator.choice([7, 15, 31]))
    timing = model.FrameTiming(config)
    for _ in range(generator.randrange(50)):
        timing.step(0, 0)
    rx_at = generator.randrange(5, 300)
    tx_at = generator.randrange(5, 300)
    history = []
    for cycle in range(1200):
        rx = 1 if cycle >= rx_at and (cycle - rx_at) % (4 * config.multiframe) < 3 else 0
        tx = 1 if cycle >= tx_at and (cycle - tx_at) % 256 < 2 else 0
        history.append((timing.position, timing.lmfc, timing.lemc, timing.count))
        timing.step(rx, tx)
    history.append((timing.position, timing.lmfc, timing.lemc, timing.count))

    assert history[rx_at + 1][:2] == (0, 0)
    assert history[tx_at + 1][2] == 0
    assert not timing.armed and timing.aligned_rx and timing.aligned_tx
    assert not timing.rx_moved and not timing.tx_moved
    counts = [state[3] for state in history]
    assert all(not (first == 0 and second == 0) for first, second in zip(counts, counts[1:]))
    beat_zero = [cycle for cycle in range(rx_at + 5, 1200) if counts[cycle] == 0]
    assert all(history[cycle][0] % 4 == 0 and history[cycle][1] % 4 == 0 for cycle in beat_zero)
    assert all(second - first == 4 for first, second in zip(beat_zero, beat_zero[1:]))


def test_moved_sysref_moves_nothing():
    config = model.Config(log2_f=2, k_minus_1=31)
    timing = model.FrameTiming(config)
    timing.step(0, 0)
    timing.step(1, 1)
    for _ in range(200):
        timing.step(0, 0)
    before = (timing.position, timing.lmfc, timing.lemc)
    timing.step(1, 1)
    assert timing.rx_moved and timing.tx_moved
    assert (timing.position, timing.lmfc, timing.lemc) == tuple((value + 1) % period for value, period in
                                                                zip(before, (512, 128, 128)))
