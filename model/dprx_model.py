import dprx_8b10b

DESKEW_DEPTH = 16
LANES = 4
BAD_RUN = 16
MISALIGNED_WORDS = 32
MISALIGNED_FRAMES = 4
VERDICT_FRAMES = 3
DESKEW_TIMEOUT_FRAMES = 4
COUNT_LIMIT = (1 << 32) - 1
CHECKED_LIMIT = (1 << 48) - 1
MAP_LIMIT = 0xFFFF

UHBR = "uhbr"
HBR = "hbr"


class Rate:
    def __init__(self, name, bits, codeword, frame_words):
        self.name = name
        self.bits = bits
        self.codeword = codeword
        self.frame_words = frame_words
        self.frame_bits = bits * frame_words
        self.symbols = bits // 10


RATES = {
    UHBR: Rate(UHBR, 20, 198, 198),
    HBR: Rate(HBR, 10, 254, 508),
}

UHBR_ALIGN = [0x3CC, 0x0F3, 0x0F3, 0x3CC]
UHBR_NO_STUFF = 0x155
UHBR_STUFF = 0x2AA
UHBR_STUFF_SYMBOL = 0x1F0
UHBR_HEADER = [0, 0, 1, 1]
STUFF_FIRST = 32
STUFF_COUNT = 4
PARITY_COUNT = 4

K28_0 = dprx_8b10b.control_byte(28, 0)
K28_1 = dprx_8b10b.control_byte(28, 1)
K28_3 = dprx_8b10b.control_byte(28, 3)
K28_5 = dprx_8b10b.control_byte(28, 5)
K23_7 = dprx_8b10b.control_byte(23, 7)

PRBS_TAPS = {"prbs7": (7, 6), "prbs31": (31, 28)}
SCRAMBLE_TAPS = {UHBR: (23, 21, 16, 8, 5, 2), HBR: (16, 5, 4, 3)}


class Field:
    def __init__(self):
        self.exp = [0] * 2046
        self.log = [0] * 1024
        value = 1
        for i in range(1023):
            self.exp[i] = value
            self.exp[i + 1023] = value
            self.log[value] = i
            value <<= 1
            if value & 0x400:
                value ^= 0x409
        assert value == 1

    def multiply(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def divide(self, a, b):
        if b == 0:
            raise ZeroDivisionError
        if a == 0:
            return 0
        return self.exp[self.log[a] - self.log[b] + 1023]

    def alpha(self, power):
        return self.exp[power % 1023]


FIELD = Field()


class DecoderResult:
    def __init__(self, verdict, located=(), degree=0, roots=()):
        self.verdict = verdict
        self.located = list(located)
        self.degree = degree
        self.roots = list(roots)


CLEAN = "clean"
CORRECTED = "corrected"
FAILED = "failed"


def syndromes(received):
    length = len(received)
    result = []
    for i in range(PARITY_COUNT):
        total = 0
        for position, symbol in enumerate(received):
            if symbol:
                total ^= FIELD.multiply(symbol, FIELD.alpha(i * (length - 1 - position)))
        result.append(total)
    return result


def decode(received):
    field = FIELD
    length = len(received)
    s0, s1, s2, s3 = syndromes(received)
    if not (s0 or s1 or s2 or s3):
        return DecoderResult(CLEAN)

    # locator by the decoder result table
    determinant = field.multiply(s1, s1) ^ field.multiply(s0, s2)
    if determinant:
        l1 = field.divide(field.multiply(s0, s3) ^ field.multiply(s1, s2), determinant)
        l2 = field.divide(field.multiply(s1, s3) ^ field.multiply(s2, s2), determinant)
        degree = 2
        if l1 == 0:
            return DecoderResult(FAILED, degree=degree)
    elif s0 and s1 and field.multiply(s1, s2) == field.multiply(s0, s3):
        l1 = field.divide(s1, s0)
        l2 = 0
        degree = 1
    else:
        return DecoderResult(FAILED)

    # roots among the positions in range, with their values
    located = []
    for position in range(length):
        x = field.alpha(length - 1 - position)
        inverse = field.divide(1, x)
        if 1 ^ field.multiply(l1, inverse) ^ field.multiply(l2, field.multiply(inverse, inverse)) == 0:
            value = field.divide(field.multiply(x, s0) ^ s1 ^ field.multiply(s0, l1), l1)
            located.append((position, value))
    roots = [position for position, _ in located]
    if len(located) != degree:
        return DecoderResult(FAILED, degree=degree, roots=roots)
    return DecoderResult(CORRECTED, located, degree, roots)


def lfsr_bits(taps, count):
    length = taps[0]
    history = [1] * length
    bits = []
    for _ in range(count):
        bit = 0
        for tap in taps:
            bit ^= history[-tap]
        bits.append(bit)
        history.append(bit)
        del history[0]
    return bits


class Configuration:
    def __init__(self, rate, lanes=4, pattern="prbs31", scramble=False, table=None,
                 trigger_mask=0, map_enable=False):
        assert lanes in (1, 2, 4)
        assert pattern in ("table", "prbs7", "prbs31")
        self.rate = RATES[rate]
        self.lanes = lanes
        self.pattern = pattern
        self.scramble = scramble
        self.table = list(table or [])
        self.trigger_mask = trigger_mask
        self.map_enable = map_enable
        if pattern == "table":
            assert 1 <= len(self.table) <= 256

    def payload(self, count):
        if self.pattern == "table":
            return [(self.table[(k // 128) % len(self.table)] >> (k % 128)) & 1 for k in range(count)]
        return lfsr_bits(PRBS_TAPS[self.pattern], count)

    def keystream(self, count):
        if not self.scramble:
            return [0] * count
        return lfsr_bits(SCRAMBLE_TAPS[self.rate.name], count)


class ExpectedFrame:
    def __init__(self, config, stuff):
        self.rate = config.rate
        if self.rate.name == UHBR:
            self._build_uhbr(config, stuff)
        else:
            self._build_hbr(config, stuff)
        self._add_parity()

    def _build_uhbr(self, config, stuff):
        rate = self.rate
        fixed = [None] * rate.frame_bits

        def place(symbol_index, value):
            for i in range(10):
                fixed[symbol_index * 10 + i] = (value >> i) & 1

        for i, value in enumerate(UHBR_ALIGN):
            place(i, value)
        place(4, UHBR_STUFF if stuff else UHBR_NO_STUFF)
        place(5, UHBR_STUFF if stuff else UHBR_NO_STUFF)
        if stuff:
            for i in range(STUFF_COUNT):
                place(STUFF_FIRST + i, UHBR_STUFF_SYMBOL)
        for block in range(1, 30):
            for i, bit in enumerate(UHBR_HEADER):
                fixed[132 * block + i] = bit
        parity_start = (2 * rate.codeword - 2 * PARITY_COUNT) * 10
        for bit in range(parity_start, rate.frame_bits):
            fixed[bit] = 0

        payload_positions = [bit for bit in range(parity_start) if fixed[bit] is None]
        count = len(payload_positions)
        assert count == (3664 if stuff else 3704)
        payload = config.payload(count)
        keystream = config.keystream(count)

        bits = list(fixed)
        self.payload_mask = [0] * rate.frame_bits
        for k, bit in enumerate(payload_positions):
            bits[bit] = payload[k] ^ keystream[k]
            self.payload_mask[bit] = 1
        self.symbols = [sum(bits[10 * s + i] << i for i in range(10)) for s in range(2 * rate.codeword)]
        self.data_symbol = None

    def _build_hbr(self, config, stuff):
        rate = self.rate
        total = 2 * rate.codeword
        kinds = ["data"] * total
        for s in range(4):
            kinds[s] = "control"
        kinds[4] = kinds[5] = "control"
        if stuff:
            for s in range(STUFF_FIRST, STUFF_FIRST + STUFF_COUNT):
                kinds[s] = "control"
        for s in range(total - 2 * PARITY_COUNT, total):
            kinds[s] = "parity"
        data_count = kinds.count("data")
        assert data_count == (490 if stuff else 494)
        payload = config.payload(8 * data_count)
        keystream = config.keystream(8 * data_count)

        controls = [K28_5, K28_5, K28_1, K28_1, K28_3 if stuff else K28_0, K28_3 if stuff else K28_0]
        if stuff:
            controls += [K23_7] * STUFF_COUNT
        negative = True
        self.symbols = [0] * total
        self.data_symbol = [False] * total
        self.expected_byte = [0] * total
        self.keystream_byte = [0] * total
        data_index = 0
        for s in range(total - 2 * PARITY_COUNT):
            if kinds[s] == "control":
                group, negative = dprx_8b10b.encode(controls.pop(0), negative, True)
            else:
                byte = sum(payload[8 * data_index + i] << i for i in range(8))
                key = sum(keystream[8 * data_index + i] << i for i in range(8))
                group, negative = dprx_8b10b.encode(byte ^ key, negative)
                self.data_symbol[s] = True
                self.expected_byte[s] = byte
                self.keystream_byte[s] = key
                data_index += 1
            self.symbols[s] = group
        assert not controls

    def _add_parity(self):
        length = self.rate.codeword
        for interleave in range(2):
            message = [self.symbols[2 * p + interleave] for p in range(length - PARITY_COUNT)]
            parity = parity_symbols(message + [0] * PARITY_COUNT)
            for i in range(PARITY_COUNT):
                self.symbols[2 * (length - PARITY_COUNT + i) + interleave] = parity[i]

    def payload_word_mask(self, k):
        return sum(self.payload_mask[k * 20 + i] << i for i in range(20))

    def word(self, k):
        symbols = self.rate.symbols
        value = 0
        for i in range(symbols):
            value |= self.symbols[k * symbols + i] << (10 * i)
        return value


def parity_symbols(codeword):
    # parity that zeroes every syndrome, solved as four equations over positions N-4 to N-1
    length = len(codeword)
    field = FIELD
    base = syndromes(codeword[:length - PARITY_COUNT] + [0] * PARITY_COUNT)
    matrix = [[field.alpha(i * (PARITY_COUNT - 1 - j)) for j in range(PARITY_COUNT)] + [base[i]]
              for i in range(PARITY_COUNT)]
    for column in range(PARITY_COUNT):
        pivot = next(r for r in range(column, PARITY_COUNT) if matrix[r][column])
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        scale = matrix[column][column]
        matrix[column] = [field.divide(value, scale) for value in matrix[column]]
        for r in range(PARITY_COUNT):
            if r != column and matrix[r][column]:
                factor = matrix[r][column]
                matrix[r] = [value ^ field.multiply(factor, lead) for value, lead in zip(matrix[r], matrix[column])]
    return [matrix[i][PARITY_COUNT] for i in range(PARITY_COUNT)]


def _stuff_votes(config):
    rate = config.rate
    if rate.name == UHBR:
        return {UHBR_STUFF}, {UHBR_NO_STUFF}
    stuffing = {dprx_8b10b.encode(K28_3, negative, True)[0] for negative in (True, False)}
    plain = {dprx_8b10b.encode(K28_0, negative, True)[0] for negative in (True, False)}
    return stuffing, plain


def alignment_pattern(rate):
    if rate.name == UHBR:
        return UHBR_ALIGN[0] | (UHBR_ALIGN[1] << 10)
    first, negative = dprx_8b10b.encode(K28_5, True, True)
    second, _ = dprx_8b10b.encode(K28_5, negative, True)
    return first | (second << 10)


def lane_bits(lines, lane, rate):
    mask = (1 << rate.bits) - 1
    value = 0
    for t, line in enumerate(lines):
        value |= ((line >> (20 * lane)) & mask) << (rate.bits * t)
    return value


def pattern_positions(bits, length, rate):
    # bit strings with the earliest bit first
    text = format(bits & ((1 << length) - 1), "0%db" % length)[::-1]
    pattern = format(alignment_pattern(rate), "020b")[::-1]
    found = []
    position = text.find(pattern)
    while position >= 0:
        found.append(position)
        position = text.find(pattern, position + 1)
    return found


def search_alignment(lines, lane, rate, start_bit):
    # the first pattern at or after start_bit that recurs one frame period later, looked for one
    # frame at a time, because the bit string of a whole long stream is slow to build
    first_line = start_bit // rate.bits
    while first_line < len(lines):
        window = lines[first_line:first_line + 2 * rate.frame_words + 2]
        offset = first_line * rate.bits
        found = set(pattern_positions(lane_bits(window, lane, rate), len(window) * rate.bits, rate))
        for position in sorted(found):
            if position < rate.frame_bits and position + offset >= start_bit and position + rate.frame_bits in found:
                return position + offset
        first_line += rate.frame_words
    return None


def frame_starts(starts, rate):
    # each lane's frame start within one frame period, the lanes put as close together as they go
    period = rate.frame_bits
    base = starts[min(starts)] % period
    placed = {}
    for lane, start in starts.items():
        offset = (start - base) % period
        placed[lane] = base + (offset - period if offset > period // 2 else offset)
    low = min(placed.values())
    if low < 0:
        placed = {lane: start + period for lane, start in placed.items()}
    return placed


def deskewable(starts, rate):
    arrival = [(start + rate.bits - 1) // rate.bits for start in frame_starts(starts, rate).values()]
    return max(arrival) - min(arrival) <= DESKEW_DEPTH


def settle(config, lines, search_line, rounds=32):
    # Alignment from a search that every active lane starts at search_line, and the searches that
    # follow it, until a lock keeps every lane. A lane takes the first pattern from its search on
    # that recurs a frame later. Lanes whose frame starts lie beyond the deskew depth are never
    # deskewed, so at the DESKEW_TIMEOUT_FRAMES-th frame start of lane 0 after the last lane aligns
    # every lane searches again from the next word. A lane told to realign in a lock (after
    # MISALIGNED_FRAMES misaligned frames) searches again from the word after its next pattern word,
    # and the others keep theirs. Returns the steps, each ("split",
    # starts), ("lock", starts, leaving lanes, reception, counters) or ("kept", starts) for the final
    # lock, where the reception and the counters are those of the lock to its end, taken from the
    # frame of the alignment on. The times of the searches that follow the first, and the frames
    # that a lock compares, are those of the rule, not of the pipeline, which holds for a stream that
    # repeats one frame.
    rate = config.rate
    width = rate.bits
    period = rate.frame_bits
    lanes = list(range(config.lanes))
    lines = list(lines)

    # a lock is judged up to the frame in which a lane with misaligned frames from lock frame 0 drops
    judged = MISALIGNED_FRAMES + 2
    while len(lines) < search_line + (rounds * (DESKEW_TIMEOUT_FRAMES + judged + 4) + 4) * rate.frame_words:
        lines.extend(lines[-rate.frame_words:])
    starts = {lane: search_alignment(lines, lane, rate, search_line * width) for lane in lanes}
    steps = []
    for _ in range(rounds):
        assert all(start is not None for start in starts.values()), "no alignment in reach"
        if not deskewable(starts, rate):
            steps.append(("split", dict(starts)))
            aligned = max(starts.values()) + period
            first = starts[0] + -(-(aligned - starts[0]) // period) * period
            restart = first + (DESKEW_TIMEOUT_FRAMES - 1) * period + width
            starts = {lane: search_alignment(lines, lane, rate, restart) for lane in lanes}
            continue
        placed = frame_starts(starts, rate)
        first = (starts[0] - placed[0]) // period * rate.frame_words
        block = Block()
        check = block.receive(config, lines[first:first + (judged + 4) * rate.frame_words], 0,
                              judged * rate.frame_words, alignment=placed)
        leaving = sorted(check.realign_frames)
        if not leaving:
            steps.append(("kept", dict(starts)))
            return steps
        steps.append(("lock", dict(starts), leaving, check, block.counters))
        for lane in leaving:
            after = starts[lane] + check.realign_frames[lane] * period + width
            starts[lane] = search_alignment(lines, lane, rate, after)
    raise RuntimeError("no lock that keeps every lane after %d rounds: %r" % (rounds, steps))


def _decode_map():
    columns = dprx_8b10b.code_columns()
    data = {}
    for column in columns.values():
        for group, (byte, control) in column.items():
            if not control:
                assert data.get(group, byte) == byte
                data[group] = byte
    return columns, data


CODE_COLUMNS, DATA_GROUPS = _decode_map()


class Counters:
    NAMES = ("corrected", "miscorrected", "uncorrectable", "oos_words", "checked", "triggers")

    def __init__(self):
        self.bit_errors = [0] * LANES
        self.symbol_errors = [0] * LANES
        self.code_errors = [0] * LANES
        self.payload_errors = [0] * LANES
        self.corrected = 0
        self.miscorrected = 0
        self.uncorrectable = 0
        self.oos_words = 0
        self.checked = 0
        self.triggers = 0

    def copy(self):
        other = Counters()
        other.__dict__.update({key: list(value) if isinstance(value, list) else value
                               for key, value in self.__dict__.items()})
        return other

    def add(self, name, amount, lane=None):
        limit = CHECKED_LIMIT if name == "checked" else COUNT_LIMIT
        if lane is None:
            setattr(self, name, min(limit, getattr(self, name) + amount))
        else:
            values = getattr(self, name)
            values[lane] = min(limit, values[lane] + amount)

    def error_fields(self):
        fields = {}
        for name in ("bit_errors", "symbol_errors", "code_errors", "payload_errors"):
            for lane, value in enumerate(getattr(self, name)):
                fields["%s%d" % (name, lane)] = value
        for name in self.NAMES:
            if name != "checked":
                fields[name] = getattr(self, name)
        return fields


class Maps:
    def __init__(self):
        self.counts = [[None] * 256 for _ in range(8)]

    def clear(self, index):
        self.counts[index] = [(0, 0) for _ in range(256)]

    def word(self, index, address):
        low = self.counts[index][address]
        high = self.counts[index][address + 128]
        if low is None or high is None:
            return None
        return low[0] | (low[1] << 16) | (high[0] << 32) | (high[1] << 48)

    def add(self, index, position, actual, correction):
        counts = self.counts[index][position]
        assert counts is not None, "map %d updated before it was cleared" % index
        self.counts[index][position] = (min(MAP_LIMIT, counts[0] + actual), min(MAP_LIMIT, counts[1] + correction))


class CodewordRecord:
    def __init__(self, length):
        self.wrong = 0
        self.first = []
        self.symbols = [0] * length
        self.whole = False


class Reception:
    def __init__(self):
        self.lane_starts = {}
        self.trigger_words = []
        self.trigger_lines = []
        self.map_reads = {}
        self.stuffing = {}
        self.out_of_sync = {}
        self.verdicts = []
        self.wrong_symbols = set()
        self.uncompared_verdicts = 0
        self.bad_words = {}
        self.lost_bad_words = {}
        self.misaligned = {}
        self.misaligned_end = {}
        self.no_control = {}
        self.realign_frames = {}
        self.realign_word = None


class Block:
    def __init__(self):
        self.counters = Counters()
        self.snapshot_counters = Counters()
        self.maps = Maps()

    def link_reset(self):
        self.counters = Counters()
        self.snapshot_counters = Counters()

    def snapshot(self):
        self.snapshot_counters = self.counters.copy()

    def clear_counters(self):
        self.counters = Counters()

    def clear_maps(self, indexes=range(8)):
        for index in indexes:
            self.maps.clear(index)

    def receive(self, config, lines, first_word, end_word, clear_frames=(), map_reads=(), clear_word=None,
                early=-1, alignment=None):
        # compares deskewed words first_word to end_word - 1, counted from frame 0 of the stream;
        # clear_frames holds (frame, maps) for a map clear over that frame's codeword, map_reads are
        # (map, address, word of the request) served by the first update after that word,
        # clear_word is the word in which CLEAR_COUNTERS takes effect, and early is how many words
        # before word 0 of a frame the comparison may end and still count the verdict that the word
        # takes (2 for a datapath hold with RUN set, 0 when RUN is cleared, -1 for a lost deskew).
        # alignment gives each lane's first frame bit where the lanes did not align on their first
        # pattern. first_word starts the lock, whose frames are counted from it. bad_words holds each
        # lane's count of its own bad words in every whole frame, compared or lost to sync,
        # lost_bad_words those of them lost to sync, no_control the lanes of each frame neither of
        # whose frame control copies holds a frame control code, and misaligned the lanes of each
        # whole frame with MISALIGNED_WORDS bad words or more or without a control code. The frame
        # that completes MISALIGNED_FRAMES misaligned frames in a row is kept in misaligned_end under
        # the lane, which is then told to realign, and realign_frames gives the frame of the pattern
        # word at which it drops. The earliest such word ends the compare as a lock lost through the
        # deskew and is kept in realign_word.
        rate = config.rate
        width = rate.bits
        frame_words = rate.frame_words
        active = list(range(config.lanes))
        result = Reception()
        assert first_word % frame_words == 0

        # the player repeats the last frame after the last line
        lines = list(lines)
        loop = lines[-frame_words:]
        while len(lines) < end_word + DESKEW_DEPTH + 2 * frame_words:
            lines.extend(loop)

        # alignment on the first pattern of each lane
        streams = {}
        for lane in active:
            streams[lane] = lane_bits(lines, lane, rate)
            if alignment is not None:
                result.lane_starts[lane] = alignment[lane]
                continue
            found = pattern_positions(streams[lane], 2 * rate.frame_bits, rate)
            assert found, "lane %d shows no alignment pattern" % lane
            result.lane_starts[lane] = found[0]
        starts = result.lane_starts
        arrival = {lane: (starts[lane] + width - 1) // width for lane in active}
        latest = max(arrival.values())
        assert latest - min(arrival.values()) <= DESKEW_DEPTH, "skew beyond the deskew depth"

        # cut the words from a bit string, because a shift of the whole stream for every word is slow
        lane_words = {}
        for lane in active:
            text = format(streams[lane], "b")[::-1].ljust(len(lines) * width, "0")
            count = (len(text) - starts[lane]) // width
            lane_words[lane] = [int(text[starts[lane] + j * width:starts[lane] + (j + 1) * width][::-1], 2)
                                for j in range(count)]

        def received(lane, j):
            return lane_words[lane][j]

        def last_line(j):
            return max((starts[lane] + (j + 1) * width - 1) // width for lane in active)

        frames = {}
        stuffing_codes, plain_codes = _stuff_votes(config)

        # the vote of the frame and the lanes whose copies hold no frame control code
        def expected_frame(f):
            votes_for = 0
            votes_against = 0
            no_control = []
            for lane in active:
                if rate.name == UHBR:
                    word = received(lane, f * frame_words + 2)
                    copies = [word & 0x3FF, word >> 10]
                else:
                    copies = [received(lane, f * frame_words + 4), received(lane, f * frame_words + 5)]
                votes_for += sum(copy in stuffing_codes for copy in copies)
                votes_against += sum(copy in plain_codes for copy in copies)
                if not any(copy in stuffing_codes or copy in plain_codes for copy in copies):
                    no_control.append(lane)
            stuff = votes_for > votes_against
            if stuff not in frames:
                frames[stuff] = ExpectedFrame(config, stuff)
            return stuff, frames[stuff], no_control

        records = {}
        pending = {}
        requests = list(map_reads)
        if clear_word is not None:
            clear_word = max(clear_word, first_word)
        cleared = set()
        parity_words = 2 * PARITY_COUNT // rate.symbols
        misaligned_run = {lane: 0 for lane in active}

        # a lane told at a frame start drops at its pattern word in the next frame, word 1 (UHBR) or
        # 2 (HBR) of the latest lane, one word earlier for each word of lead
        def realign(lane, frame):
            nonlocal end_word, early
            drop = frame * frame_words + (1 if rate.name == UHBR else 2) - (latest - arrival[lane])
            result.realign_frames[lane] = frame
            if result.realign_word is None or drop < result.realign_word:
                result.realign_word = drop
            if drop < end_word:
                end_word = drop
                early = -1

        for f in range(first_word // frame_words, (end_word - 1) // frame_words + 1):
            if f * frame_words >= end_word:
                break
            stuff, frame, no_control = expected_frame(f)
            result.stuffing[f] = stuff
            result.no_control[f] = no_control
            for lane in active:
                for interleave in range(2):
                    records[(f, lane, interleave)] = CodewordRecord(rate.codeword)

            # verdicts of frame f - 3 come with its word 0
            miscorrections = 0
            if (f - VERDICT_FRAMES) * frame_words >= first_word:
                miscorrections = self._verdicts(config, f - VERDICT_FRAMES, records, pending, result)

            in_sync = True
            bad_run = 0
            bad_words = {lane: 0 for lane in active}
            lost_bad_words = {lane: 0 for lane in active}
            negative = {lane: True for lane in active}
            for k in range(frame_words):
                j = f * frame_words + k
                if j >= end_word:
                    break
                words = {lane: received(lane, j) for lane in active}
                if j == clear_word:
                    self.counters = Counters()

                # receive disparity follows every symbol but parity, compared or not
                code_error = {lane: 0 for lane in active}
                if rate.name == HBR and k < frame_words - parity_words:
                    for lane in active:
                        code_error[lane] = 0 if words[lane] in CODE_COLUMNS[negative[lane]] else 1
                        negative[lane] = dprx_8b10b.received_disparity(words[lane], negative[lane])

                # words lost to sync still count toward each lane's bad words
                expected = frame.word(k)
                if not in_sync:
                    self.counters.add("oos_words", 1)
                    for lane in active:
                        bad = 2 * bin(words[lane] ^ expected).count("1") > width
                        bad_words[lane] += bad
                        lost_bad_words[lane] += bad
                    continue

                # compare
                self.counters.add("checked", 1)
                wrong_total = 0
                fire_bit = False
                fire_codeword = False
                for lane in active:
                    difference = words[lane] ^ expected
                    wrong = bin(difference).count("1")
                    wrong_total += wrong
                    bad_words[lane] += 2 * wrong > width
                    fire_bit = fire_bit or wrong > 0
                    self.counters.add("bit_errors", wrong, lane)
                    self.counters.add("code_errors", code_error[lane], lane)
                    self.counters.add("payload_errors", self._payload_errors(rate, frame, k, words[lane], difference), lane)
                    for i in range(rate.symbols):
                        symbol = k * rate.symbols + i
                        interleave = symbol % 2
                        position = symbol // 2
                        symbol_difference = (difference >> (10 * i)) & 0x3FF
                        self.counters.add("symbol_errors", 1 if symbol_difference else 0, lane)
                        record = records[(f, lane, interleave)]
                        record.symbols[position] = (words[lane] >> (10 * i)) & 0x3FF
                        if symbol_difference:
                            result.wrong_symbols.add((f, lane, symbol))
                            record.wrong += 1
                            if len(record.first) < 2:
                                record.first.append((position, symbol_difference))
                            fire_codeword = fire_codeword or record.wrong == 3
                        if config.map_enable:
                            self._map_update(2 * lane + interleave, f, position, symbol_difference != 0,
                                             pending, clear_frames, cleared, requests, j, result)

                # trigger
                fire_verdict = k == 0 and miscorrections > 0
                if (config.trigger_mask & 1 and fire_bit) or (config.trigger_mask & 2 and fire_codeword) \
                        or (config.trigger_mask & 4 and fire_verdict):
                    self.counters.add("triggers", 1)
                    result.trigger_words.append(j)
                    result.trigger_lines.append(last_line(j))

                # sync
                # a run that ends in the last word loses no word, so the frame keeps sync and verdicts
                bad = 2 * wrong_total > width * len(active)
                bad_run = bad_run + 1 if bad else 0
                if bad_run == BAD_RUN and k + 1 < frame_words:
                    in_sync = False
                    result.out_of_sync[f] = k + 1

            whole = in_sync and (f + 1) * frame_words <= end_word
            if (f + 1) * frame_words <= end_word:
                result.bad_words[f] = bad_words
                result.lost_bad_words[f] = lost_bad_words
                result.misaligned[f] = [lane for lane in active
                                        if bad_words[lane] >= MISALIGNED_WORDS or lane in no_control]
                for lane in active:
                    misaligned_run[lane] = misaligned_run[lane] + 1 if lane in result.misaligned[f] else 0
                    if misaligned_run[lane] == MISALIGNED_FRAMES and lane not in result.misaligned_end:
                        result.misaligned_end[lane] = f

                        # told at the next frame start if word 0 is compared
                        if end_word > (f + 1) * frame_words:
                            realign(lane, f + 2)
            for lane in active:
                for interleave in range(2):
                    records[(f, lane, interleave)].whole = whole

        # the verdict is counted when word 0 leaves deskew in lock, two words before it is compared,
        # so an end shortly before word 0 still counts it, with no trigger
        after = (end_word - 1) // frame_words + 1
        if (after - VERDICT_FRAMES) * frame_words >= first_word and end_word >= after * frame_words - early:
            result.uncompared_verdicts = self._verdicts(config, after - VERDICT_FRAMES, records, {}, result)
        result.end_word = end_word

        assert not requests, "map reads never served: %r" % requests
        return result

    def _payload_errors(self, rate, frame, k, word, difference):
        if rate.name == UHBR:
            mask = frame.payload_word_mask(k)
            return bin(difference & mask).count("1")
        if not frame.data_symbol[k]:
            return 0
        byte = DATA_GROUPS.get(word)
        if byte is None:
            return 1
        return 1 if byte ^ frame.keystream_byte[k] != frame.expected_byte[k] else 0

    def _map_update(self, index, f, position, wrong, pending, clear_frames, cleared, requests, j, result):
        address = position % 128

        # a clear starts the first update of each word from zero, so the update of
        # position w + 128 keeps what position w added in the same codeword
        clearing = any(frame == f and index in indexes for frame, indexes in clear_frames)
        if clearing and (index, address) not in cleared:
            cleared.add((index, address))
            self.maps.counts[index][address] = (0, 0)
            self.maps.counts[index][address + 128] = (0, 0)

        correction = 1 if position in pending.get((f, index), ()) else 0
        self.maps.add(index, position, 1 if wrong else 0, correction)
        for request in list(requests):
            if request[0] == index and request[1] == address and j > request[2]:
                result.map_reads[request] = self.maps.word(index, address)
                requests.remove(request)

    def _verdicts(self, config, c, records, pending, result):
        miscorrections = 0
        for lane in range(config.lanes):
            for interleave in range(2):
                record = records.get((c, lane, interleave))
                if record is None or not record.whole:
                    continue
                decoded = decode(record.symbols)
                if decoded.verdict == FAILED:
                    outcome = "uncorrectable"
                elif decoded.verdict == CORRECTED:
                    exact = record.wrong <= 2 and decoded.located == record.first
                    outcome = "corrected" if exact else "miscorrected"
                    pending[(c + 3, 2 * lane + interleave)] = [position for position, _ in decoded.located]
                else:
                    outcome = "miscorrected" if record.wrong else None
                if outcome:
                    self.counters.add(outcome, 1)
                miscorrections += outcome == "miscorrected"
                result.verdicts.append((c, lane, interleave, decoded.verdict, record.wrong, outcome))
        return miscorrections
