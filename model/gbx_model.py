# Quandong-GBX reference model

from bisect import bisect_left
from dataclasses import dataclass, field

LANES = 16
TX_LANES = 8
REMAP_SLOTS = 32
POSITIONS = 512
LEMC_PERIOD = 128
BLOCKS_PER_MULTIBLOCK = 32

# From the start of a TX frm_clk cycle back to the read position of its beat 0
READ_TO_TX_CYCLES = 12


class ModelError(Exception):
    pass


# Configuration

@dataclass
class Config:
    log2_f: int = 1
    k_minus_1: int = 31
    rx_scrambling: int = 1
    tx_scrambling: int = 1
    release_offset: int = 8
    remap_delay: int = 256
    did: int = 0
    bid: int = 0
    m_minus_1: int = 1
    s_minus_1: int = 0
    slots: list = field(default_factory=lambda: [(slot % 16, 0) for slot in range(REMAP_SLOTS)])

    @property
    def frame(self):
        return 1 << self.log2_f

    @property
    def multiframe(self):
        return self.frame * (self.k_minus_1 + 1)


def link_supported(log2_f, k_minus_1):
    frame = 1 << log2_f
    multiframe = frame * (k_minus_1 + 1)
    largest = (REMAP_SLOTS // 8).bit_length() - 1
    return 1 <= log2_f <= largest and multiframe % 4 == 0 and 32 <= multiframe <= 128


def delay_window(config):
    low = 4 * config.release_offset + 24
    high = 4 * config.release_offset + 504
    return low, high


def effective_delay(config):
    # Unwrap the 9-bit register into the delay window, which is narrower than 512
    low, high = delay_window(config)
    delay = config.remap_delay & 0x1FC
    while delay < low:
        delay += POSITIONS
    if delay > high:
        return None
    return delay


# 8b/10b code tables, letters abcdei and fghj, columns RD- and RD+

SIX_BIT = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"), 3: ("110001", "110001"),
    4: ("110101", "001010"), 5: ("101001", "101001"), 6: ("011001", "011001"), 7: ("111000", "000111"),
    8: ("111001", "000110"), 9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"), 15: ("010111", "101000"),
    16: ("011011", "100100"), 17: ("100011", "100011"), 18: ("010011", "010011"), 19: ("110010", "110010"),
    20: ("001011", "001011"), 21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"), 27: ("110110", "001001"),
    28: ("001110", "001110"), 29: ("101110", "010001"), 30: ("011110", "100001"), 31: ("101011", "010100"),
}
SIX_BIT_K28 = ("001111", "110000")

FOUR_BIT_DATA = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"), 6: ("0110", "0110"), 7: ("1110", "0001"),
}
FOUR_BIT_ALTERNATE = ("0111", "1000")
FOUR_BIT_CONTROL = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"), 6: ("1001", "0110"), 7: ("0111", "1000"),
}

K28_0 = 0x1C
K28_3 = 0x7C
K28_4 = 0x9C
K28_5 = 0xBC
K28_7 = 0xFC
CONTROL_OCTETS = tuple((high << 5) | 28 for high in range(8)) + (0xF7, 0xFB, 0xFD, 0xFE)


def subblock_disparity(letters, disparity):
    ones = letters.count("1")
    zeros = len(letters) - ones
    if ones > zeros or letters in ("000111", "0011"):
        return 1
    if zeros > ones or letters in ("111000", "1100"):
        return -1
    return disparity


def _encode_letters(octet, control, disparity):
    low = octet & 0x1F
    high = octet >> 5
    if control and octet not in CONTROL_OCTETS:
        raise ModelError(f"0x{octet:02X} is no control character")

    # pick the 6b sub-block
    column = 0 if disparity < 0 else 1
    six = SIX_BIT_K28[column] if control and low == 28 else SIX_BIT[low][column]
    disparity = subblock_disparity(six, disparity)

    # pick the 4b sub-block
    column = 0 if disparity < 0 else 1
    alternate = (disparity < 0 and low in (17, 18, 20)) or (disparity > 0 and low in (11, 13, 14))
    if control:
        four = FOUR_BIT_CONTROL[high][column]
    elif high == 7 and alternate:
        four = FOUR_BIT_ALTERNATE[column]
    else:
        four = FOUR_BIT_DATA[high][column]
    disparity = subblock_disparity(four, disparity)
    return six + four, disparity


def letters_to_code(letters):
    return sum(1 << index for index, letter in enumerate(letters) if letter == "1")


def code_to_letters(code):
    return "".join("1" if (code >> index) & 1 else "0" for index in range(10))


def _build_tables():
    encode = {}
    valid = {}
    characters = [(octet, False) for octet in range(256)] + [(octet, True) for octet in CONTROL_OCTETS]
    for octet, control in characters:
        for disparity in (-1, 1):
            letters, after = _encode_letters(octet, control, disparity)
            code = letters_to_code(letters)
            encode[(octet, control, disparity)] = (code, after)
            known = valid.setdefault(code, (octet, control, set()))
            if known[:2] != (octet, control):
                raise ModelError(f"code {letters} stands for two characters")
            known[2].add(disparity)

    decode = {}
    for code in range(1024):
        letters = code_to_letters(code)
        for disparity in (-1, 1):
            after = subblock_disparity(letters[6:], subblock_disparity(letters[:6], disparity))
            if code in valid:
                octet, control, columns = valid[code]
                decode[(code, disparity)] = (octet, control, False, disparity not in columns, after)
            else:
                decode[(code, disparity)] = (0, False, True, False, after)
    return encode, decode


ENCODE_TABLE, DECODE_TABLE = _build_tables()
COMMA_CODES = (ENCODE_TABLE[(K28_5, True, -1)][0], ENCODE_TABLE[(K28_5, True, 1)][0])


def encode_symbol(octet, control, disparity):
    """Return (code, disparity after), with letter a in bit 0 of the code."""
    if (octet, control, disparity) not in ENCODE_TABLE:
        raise ModelError(f"no code for 0x{octet:02X} control={control}")
    return ENCODE_TABLE[(octet, control, disparity)]


def decode_symbol(code, disparity):
    """Return (octet, control, not_in_table, disparity_error, disparity after)."""
    return DECODE_TABLE[(code, disparity)]


def encode_stream(symbols, disparity=-1):
    codes = []
    for octet, control in symbols:
        code, disparity = encode_symbol(octet, control, disparity)
        codes.append(code)
    return codes


def pack_words(codes, bit_offset=0, fill=0):
    """Cut a code-group stream into 40-bit PHY words, first bit in bit 0.

    bit_offset bits of fill come first, so the code groups sit at that offset in the words.
    """
    words = []
    value = fill & ((1 << bit_offset) - 1)
    count = bit_offset
    for code in codes:
        value |= code << count
        count += 10
        while count >= 40:
            words.append(value & ((1 << 40) - 1))
            value >>= 40
            count -= 40
    return words


# JESD204B scrambler 1 + x^14 + x^15
# Octets go MSB first, and bit 0 of the history is the newest bit.

def scramble_octet(octet, history):
    sent = octet ^ ((history >> 6) & 0xFF) ^ ((history >> 7) & 0xFF)
    return sent, ((history << 8) | sent) & 0x7FFF


def descramble_octet(received, history):
    octet = received ^ ((history >> 6) & 0xFF) ^ ((history >> 7) & 0xFF)
    return octet, ((history << 8) | received) & 0x7FFF


def shift_history(octet, history):
    return ((history << 8) | octet) & 0x7FFF


# JESD204B transmitter (ADC lane)

# Link configuration fields of the ILAS: configuration octet, lowest bit, width
ILAS_FIELDS = {
    "DID": (0, 0, 8), "ADJCNT": (1, 4, 4), "BID": (1, 0, 4), "ADJDIR": (2, 6, 1), "PHADJ": (2, 5, 1),
    "LID": (2, 0, 5), "SCR": (3, 7, 1), "L-1": (3, 0, 5), "F-1": (4, 0, 8), "K-1": (5, 0, 5), "M-1": (6, 0, 8),
    "CS": (7, 6, 2), "N-1": (7, 0, 5), "SUBCLASSV": (8, 5, 3), "N'-1": (8, 0, 5), "JESDV": (9, 5, 3),
    "S-1": (9, 0, 5), "HD": (10, 7, 1), "CF": (10, 0, 5),
}


def fchk(octets):
    """The sum of the configuration fields, each taken as a number, modulo 256."""
    total = sum((octets[index] >> low) & ((1 << width) - 1) for index, low, width in ILAS_FIELDS.values())
    return total & 0xFF


def ilas_configuration(config, lane_id, scrambling=None):
    scrambling = config.rx_scrambling if scrambling is None else scrambling
    octets = [
        config.did & 0xFF,
        config.bid & 0x0F,
        lane_id & 0x1F,
        (scrambling << 7) | 1,
        config.frame - 1,
        config.k_minus_1 & 0x1F,
        config.m_minus_1 & 0xFF,
        15,
        (1 << 5) | 15,
        (1 << 5) | (config.s_minus_1 & 0x1F),
        0,
        0,
        0,
    ]
    octets.append(fchk(octets))
    return octets


def ilas_symbol(config, position, configuration):
    multiframe = config.multiframe
    number = position // multiframe
    index = position % multiframe
    if index == 0:
        return K28_0, True
    if index == multiframe - 1:
        return K28_3, True
    if number == 1 and index == 1:
        return K28_4, True
    if number == 1 and 2 <= index <= 15:
        return configuration[index - 2], False
    return index & 0xFF, False


def transmit(config, lane_id, data, ilas_start, start, stop, configuration=None):
    """Symbols (octet, control) that one ADC lane sends from time start to stop.

    K28.5 until ilas_start, four ILAS multiframes, then data(t) as frames.
    """
    frame = config.frame
    multiframe = config.multiframe
    scrambling = config.rx_scrambling
    configuration = ilas_configuration(config, lane_id) if configuration is None else configuration
    history = 0
    previous_last = 0
    previous_replaced = False
    symbols = []
    for time in range(start, stop):
        position = time - ilas_start

        # send CGS and ILAS as they are
        if position < 0:
            symbols.append((K28_5, True))
            history = shift_history(K28_5, history)
            continue
        if position < 4 * multiframe:
            octet, control = ilas_symbol(config, position, configuration)
            symbols.append((octet, control))
            history = shift_history(octet, history)
            if position % frame == frame - 1:
                previous_last = octet
                previous_replaced = control
            continue

        octet = data(time)
        frame_end = position % frame == frame - 1
        multiframe_end = position % multiframe == multiframe - 1

        # scramble, then mark frame ends that happen to carry 0xFC or 0x7C
        if scrambling:
            octet, history = scramble_octet(octet, history)
            control = (multiframe_end and octet == K28_3) or (frame_end and not multiframe_end and octet == K28_7)
            symbols.append((octet, control))
            continue

        # Replace a repeated last octet without scrambling. As in the JESD204B transmitter,
        # /F/ is not sent after a frame that ended in a control character, while /A/ always is.
        control = False
        sent = octet
        if multiframe_end and octet == previous_last:
            sent = K28_3
            control = True
        elif frame_end and not multiframe_end and octet == previous_last and not previous_replaced:
            sent = K28_7
            control = True
        symbols.append((sent, control))
        if frame_end:
            previous_last = octet
            previous_replaced = control
    return symbols


# RX lane path

@dataclass
class Entry:
    octets: tuple
    control: tuple
    ilas: bool
    not_in_table: tuple
    disparity: tuple

    def bits(self):
        value = 0
        for index in range(4):
            value |= self.octets[index] << (8 * index)
            value |= int(self.control[index]) << (32 + index)
            value |= int(self.not_in_table[index]) << (37 + index)
            value |= int(self.disparity[index]) << (41 + index)
        value |= int(self.ilas) << 36
        return value


class LaneReceiver:
    def __init__(self, config, lane_id):
        self.config = config
        self.lane_id = lane_id
        self.offset = 0
        self.previous_word = 0
        self.disparity = -1
        self.cgs_done = False
        self.code_error = False
        self.ilas_error = False
        self.error_words = 0
        self.entries = []
        self.ilas_starts = 0
        self._restart_write()

    def _restart_write(self):
        self.started = False
        self.previous_comma = False
        self.position = 0
        self.pending = []
        self.history = 0
        self.previous_last = 0
        self.configuration = [0] * 13

    def sync_fall(self):
        # a falling sync_n sends the lane back to CGS and the write pointer to 0
        self.cgs_done = False
        self.error_words = 0
        self.entries = []
        self._restart_write()

    def receive(self, word):
        window = self.previous_word | (word << 40)
        self.previous_word = word

        # search for K28.5 while not synchronized
        if not self.cgs_done:
            for offset in range(40):
                if (window >> offset) & 0x3FF in COMMA_CODES:
                    self.offset = offset % 10
                    break
        aligned = (window >> self.offset) & ((1 << 40) - 1)

        # decode four code groups
        symbols = []
        for index in range(4):
            code = (aligned >> (10 * index)) & 0x3FF
            octet, control, not_in_table, disparity_error, self.disparity = decode_symbol(code, self.disparity)
            symbols.append((octet, control, not_in_table, disparity_error))

        # code-group synchronization
        if not self.cgs_done:
            if all(symbol == (K28_5, True, False, False) for symbol in symbols):
                self.cgs_done = True
                self.error_words = 0
                self.previous_comma = True
            return
        if any(symbol[2] or symbol[3] for symbol in symbols):
            self.code_error = True
            self.error_words += 1
            if self.error_words == 4:
                self.sync_fall()
                return
        else:
            self.error_words = 0

        for symbol in symbols:
            self._octet(*symbol)

    def _octet(self, octet, control, not_in_table, disparity_error):
        # find the ILAS start, /R/ after K28.5
        if not self.started:
            if control and octet == K28_0 and self.previous_comma:
                self.started = True
                self.position = 0
                self.code_error = not_in_table or disparity_error
                self.ilas_error = False
                self.ilas_starts += 1
            else:
                self.previous_comma = control and octet == K28_5
                return

        config = self.config
        frame = config.frame
        multiframe = config.multiframe
        position = self.position
        ilas = position < 4 * multiframe
        frame_end = position % frame == frame - 1
        multiframe_end = position % multiframe == multiframe - 1
        received = octet

        if ilas:
            self._check_ilas(position, octet, control)
        elif config.rx_scrambling:
            # /F/ and /A/ at their positions are data when scrambled
            if control and ((frame_end and octet == K28_7) or (multiframe_end and octet == K28_3)):
                control = False
            octet, self.history = descramble_octet(received, self.history)
        else:
            if control and ((frame_end and octet == K28_7) or (multiframe_end and octet == K28_3)):
                octet = self.previous_last
                control = False
        if ilas:
            self.history = shift_history(received, self.history)
        if frame_end:
            self.previous_last = octet

        self.pending.append((octet, control, not_in_table, disparity_error))
        self.position += 1
        if len(self.pending) == 4:
            octets, controls, tables, disparities = zip(*self.pending)
            self.entries.append(Entry(octets, controls, position < 4 * multiframe, tables, disparities))
            self.pending = []

    def _check_ilas(self, position, octet, control):
        multiframe = self.config.multiframe
        number = position // multiframe
        index = position % multiframe
        expected = None
        if index == 0:
            expected = (K28_0, True)
        elif index == multiframe - 1:
            expected = (K28_3, True)
        elif number == 1 and index == 1:
            expected = (K28_4, True)
        elif number == 1 and 2 <= index <= 15:
            if control:
                self.ilas_error = True
            self._check_field(index - 2, octet)
        if expected is not None and (octet, control) != expected:
            self.ilas_error = True

    def _check_field(self, number, octet):
        config = self.config
        checks = {
            0: (0xFF, config.did),
            1: (0x0F, config.bid),
            2: (0x1F, self.lane_id),
            3: (0x9F, (config.rx_scrambling << 7) | 1),
            4: (0xFF, config.frame - 1),
            5: (0x1F, config.k_minus_1),
            6: (0xFF, config.m_minus_1),
            7: (0x1F, 15),
            8: (0xFF, (1 << 5) | 15),
            9: (0xFF, (1 << 5) | config.s_minus_1),
        }
        if number < 13:
            self.configuration[number] = octet
        if number in checks:
            mask, value = checks[number]
            if octet & mask != value:
                self.ilas_error = True
        if number == 13 and octet != fchk(self.configuration):
            self.ilas_error = True

    def status(self):
        return {"cgs_done": self.cgs_done, "code_error": self.code_error, "ilas_error": self.ilas_error}


def receive_lane(config, lane_id, words):
    receiver = LaneReceiver(config, lane_id)
    for word in words:
        receiver.receive(word)
    return receiver


# Release

def sync_rise(config, request_low_from):
    """First LMFC edge at which sync_n can rise, sync_req low from cycle request_low_from."""
    multiframe = config.multiframe
    earliest = request_low_from + 2 * multiframe
    return -(-earliest // multiframe) * multiframe


def judging_edge(config, rise):
    # The strobe of the rise edge is counted and skipped, the next one judges.
    return rise + config.multiframe


def judge(config, lmfc_edge, written_at):
    """Outcome at the judging strobe for an ILAS start written into the buffer at written_at.

    The pointer synchronizer leaves a window of about two frm_clk cycles in which either
    outcome is possible, and that window is returned as 'either'.
    """
    strobe = lmfc_edge + 4 * config.release_offset
    if written_at <= strobe - 8:
        return "run"
    if written_at > strobe:
        return "late"
    return "either"


def released_word(entry):
    if entry.ilas or any(entry.not_in_table) or any(entry.disparity):
        return 0
    word = 0
    for index in range(4):
        if not entry.control[index]:
            word |= entry.octets[index] << (8 * index)
    return word


def lane_schedule(config, entries, lmfc_edge):
    """lane_data words by the start time of their frm_clk cycle, for a lane released at lmfc_edge."""
    first = lmfc_edge + 4 * (config.release_offset + 3)
    return {first + 4 * index: released_word(entry) for index, entry in enumerate(entries)}


# Remap banks and reads

class Bank:
    """64x64 bank, halves written at dev_clk edges and read at later edges."""

    def __init__(self):
        self.writes = {}

        # The plan never reads an entry at the edge that writes it, so such reads are recorded.
        self.same_edge = []

    def write(self, edge, position, word):
        key = (position >> 3, (position >> 2) & 1)
        history = self.writes.setdefault(key, ([], []))
        history[0].append(edge)
        history[1].append(word)

    def read(self, edge, entry):
        value = 0
        for half in (0, 1):
            history = self.writes.get((entry, half))
            if history is None:
                continue
            index = bisect_left(history[0], edge)
            if index < len(history[0]) and history[0][index] == edge:
                self.same_edge.append((edge, entry, half))
            if index > 0:
                value |= history[1][index - 1] << (32 * half)
        return value


def bank_sample(entry_value, index):
    high = (entry_value >> (16 * index)) & 0xFF
    low = (entry_value >> (16 * index + 8)) & 0xFF
    return (high << 8) | low


def tx_payload(beats):
    """gearbox_out: beats[b][j] is sample j of beat b, TX lane j takes sample j of every beat."""
    payloads = []
    for lane in range(TX_LANES):
        word = 0
        for beat in range(4):
            sample = beats[beat][lane]
            word |= (sample >> 8) << (16 * beat)
            word |= (sample & 0xFF) << (16 * beat + 8)
        payloads.append(word)
    return payloads


class Remap:
    def __init__(self, config, schedules):
        self.config = config
        self.schedules = schedules
        self.banks = [Bank() for _ in range(LANES)]
        self.written_until = 0

    def _write_until(self, time):
        # write every lane word whose frm_clk cycle starts before time
        shift = 4 * (self.config.release_offset + 3)
        while self.written_until < time:
            start = self.written_until
            position = (start - shift) % POSITIONS
            for lane in range(LANES):
                word = self.schedules[lane].get(start, 0)
                self.banks[lane].write(start + lane // 4 + 1, position, word)
            self.written_until += 4

    def read(self, load):
        """The eight samples of the read whose address register loads in cycle load."""
        config = self.config
        frame = config.frame
        self._write_until(load + 1)
        position = (load + 1 - (config.remap_delay & 0x1FC)) % POSITIONS
        slot_cycle = position % frame
        base = position - slot_cycle
        samples = []
        for lane in range(TX_LANES):
            source, sample = config.slots[8 * slot_cycle + lane]
            entry_value = self.banks[source].read(load + 1, base >> 3)
            index = ((base >> 1) & 3) + sample % (frame // 2)
            samples.append(bank_sample(entry_value, index))
        return samples

    def block(self, start):
        """Pre-scrambling payload of the eight TX lanes in the frm_clk cycle starting at start."""
        if start % 4:
            raise ModelError("a TX block starts at a frm_clk edge")
        beats = [self.read(start - READ_TO_TX_CYCLES - 1 + beat) for beat in range(4)]
        return tx_payload(beats)

    def same_edge(self):
        return [event for bank in self.banks for event in bank.same_edge]


# 64b/66b framer
# tx_data[2 + i] is the i-th payload bit sent. Octet 0 goes first and each octet from bit 7, and the
# scrambler and the CRC run over that order.

SCRAMBLER_MASK = (1 << 58) - 1


def payload_bits(payload):
    """Payload bits in transmission order, octet k of the payload being bits [8k+7:8k]."""
    return [(payload >> (8 * (index // 8) + 7 - index % 8)) & 1 for index in range(64)]


def bits_payload(bits):
    return sum(bit << (8 * (index // 8) + 7 - index % 8) for index, bit in enumerate(bits))


def bits_word(bits):
    """tx_data[65:2] for bits in transmission order."""
    return sum(bit << index for index, bit in enumerate(bits))


def scramble_bits(bits, history):
    """x^58 + x^39 + 1, with the newest sent bit in bit 0 of history."""
    sent = []
    for bit in bits:
        out = bit ^ ((history >> 38) & 1) ^ ((history >> 57) & 1)
        sent.append(out)
        history = ((history << 1) | out) & SCRAMBLER_MASK
    return sent, history


def descramble_bits(bits, history):
    data = []
    for bit in bits:
        data.append(bit ^ ((history >> 38) & 1) ^ ((history >> 57) & 1))
        history = ((history << 1) | bit) & SCRAMBLER_MASK
    return data, history


CRC12_POLYNOMIAL = 0x30F


def crc12(bits, crc=0):
    for bit in bits:
        feedback = ((crc >> 11) & 1) ^ bit
        crc = (crc << 1) & 0xFFF
        if feedback:
            crc ^= CRC12_POLYNOMIAL
    return crc


def sync_word(crc, command=0, end_of_extended=1):
    """The JESD204C CRC-12 sync header stream of one multiblock, block 0 first."""
    crc_bits = [(crc >> bit) & 1 for bit in range(11, -1, -1)]
    command_bits = [(command >> bit) & 1 for bit in range(6, -1, -1)]
    word = []
    for group in range(4):
        word += crc_bits[3 * group:3 * group + 3] + [1]
    word += command_bits[0:3] + [1] + command_bits[3:4] + [1, end_of_extended, 1]
    word += command_bits[4:7] + [0, 0, 0, 0, 1]
    return word


def sync_bit(block, crc):
    # One multiblock to an extended multiblock, so EoEMB is set in every multiblock
    return sync_word(crc)[block]


def frame_lane(payloads, scrambling):
    """66-bit blocks of one TX lane, payloads[0] being block 0 after the start."""
    history = 0
    crc = 0
    sent_crc = 0
    blocks = []
    for index, payload in enumerate(payloads):
        number = index % BLOCKS_PER_MULTIBLOCK
        if number == 0 and index:
            sent_crc = crc
            crc = 0
        bits = payload_bits(payload)
        if scrambling:
            bits, history = scramble_bits(bits, history)
        crc = crc12(bits, crc)
        header = sync_bit(number, sent_crc)
        blocks.append((bits_word(bits) << 2) | (header << 1) | (header ^ 1))
    return blocks


def block_number(start, lemc_edge):
    """Multiblock position of the frm_clk cycle starting at start, LEMC 0 at lemc_edge."""
    first = -(-lemc_edge // 4) * 4
    return ((start - first) // 4) % BLOCKS_PER_MULTIBLOCK


# Frame timing (dev_clk)

class FrameTiming:
    def __init__(self, config):
        self.multiframe = config.multiframe
        self.lmfc = 0
        self.position = 0
        self.lemc = 0
        self.count = 0
        self.armed = True
        self.aligned_rx = False
        self.aligned_tx = False
        self.rx_moved = False
        self.tx_moved = False
        self.previous_rx = 0
        self.previous_tx = 0

    def arm(self):
        self.armed = True
        self.aligned_rx = False
        self.aligned_tx = False

    def step(self, sysref_rx, sysref_tx):
        """Advance one dev_clk cycle with the SYSREF values sampled in it."""
        capture_rx = sysref_rx and not self.previous_rx
        capture_tx = sysref_tx and not self.previous_tx
        self.previous_rx = sysref_rx
        self.previous_tx = sysref_tx

        lmfc = (self.lmfc + 1) % self.multiframe
        position = (self.position + 1) % POSITIONS
        lemc = (self.lemc + 1) % LEMC_PERIOD
        count = (self.count + 1) % 4 if self.count == self.lmfc % 4 else self.count

        # use a capture while armed, compare it once aligned
        if capture_rx and self.aligned_rx:
            self.rx_moved |= self.lmfc != self.multiframe - 1
        elif capture_rx and self.armed:
            lmfc = 0
            position = 0
            self.aligned_rx = True
        if capture_tx and self.aligned_tx:
            self.tx_moved |= self.lemc != LEMC_PERIOD - 1
        elif capture_tx and self.armed:
            lemc = 0
            self.aligned_tx = True
        if self.aligned_rx and self.aligned_tx:
            self.armed = False

        self.lmfc = lmfc
        self.position = position
        self.lemc = lemc
        self.count = count


# Whole link

def link_blocks(config, data, ilas_start, first, count, bit_offsets=None, symbol_hook=None):
    """TX payloads from T = first on, count frm_clk cycles, with every lane released at ilas_start.

    data(lane, t) is the octet that RX lane sends at time t in its data phase.
    Returns (payloads by cycle, receivers, remap).
    """
    if ilas_start % config.multiframe:
        raise ModelError("the ILAS starts at an LMFC edge")
    if effective_delay(config) is None:
        raise ModelError("remap_delay lies outside the delay window")
    stop = first + 4 * count + 16
    start = ilas_start - 2 * config.multiframe
    receivers = []
    schedules = []
    for lane in range(LANES):
        symbols = transmit(config, lane % 2, lambda time, lane=lane: data(lane, time), ilas_start, start, stop)
        if symbol_hook is not None:
            symbols = symbol_hook(lane, start, symbols)
        offset = 0 if bit_offsets is None else bit_offsets[lane]
        receiver = receive_lane(config, lane % 2, pack_words(encode_stream(symbols), offset))
        receivers.append(receiver)
        schedules.append(lane_schedule(config, receiver.entries, ilas_start))
    remap = Remap(config, schedules)
    payloads = [remap.block(first + 4 * cycle) for cycle in range(count)]
    return payloads, receivers, remap


def latency_source(config, start, beat, lane, delay=None):
    """(RX lane, sample index, send time) of beat b of TX lane j by the latency formula."""
    delay = effective_delay(config) if delay is None else delay
    read = (start - delay - READ_TO_TX_CYCLES + beat) % POSITIONS
    slot_cycle = read % config.frame
    source, sample = config.slots[8 * slot_cycle + lane]
    sample %= config.frame // 2
    time = start - (delay + READ_TO_TX_CYCLES - beat + slot_cycle - 2 * sample)
    return source, sample, time
