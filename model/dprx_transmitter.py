import dprx_8b10b

FRAME_WORDS = {"uhbr": 198, "hbr": 508}
WORD_BITS = {"uhbr": 20, "hbr": 10}
CODEWORD = {"uhbr": 198, "hbr": 254}


def field_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x400:
            a ^= 0x409
    return product


def generator_polynomial():
    # coefficients from x^0 upwards
    polynomial = [1]
    root = 1
    for _ in range(4):
        shifted = [0] + polynomial
        scaled = [field_multiply(root, c) for c in polynomial] + [0]
        polynomial = [a ^ b for a, b in zip(shifted, scaled)]
        root = field_multiply(root, 2)
    return polynomial


GENERATOR = generator_polynomial()


def rs_parity(message):
    # remainder of x^4 m(x) by g(x), highest coefficient first
    remainder = [0, 0, 0, 0]
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for i in range(4):
            remainder[i] ^= field_multiply(feedback, GENERATOR[3 - i])
    return remainder


def shift_register(taps, count):
    # fibonacci register loaded with ones, each output is the feedback bit
    state = (1 << taps[0]) - 1
    bits = []
    for _ in range(count):
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (tap - 1)) & 1
        bits.append(feedback)
        state = ((state << 1) | feedback) & ((1 << taps[0]) - 1)
    return bits


class Source:
    def __init__(self, rate, pattern, scramble, table=()):
        self.rate = rate
        self.pattern = pattern
        self.scramble = scramble
        self.table = list(table)

    def payload(self, count):
        if self.pattern == "prbs7":
            return shift_register((7, 6), count)
        if self.pattern == "prbs31":
            return shift_register((31, 28), count)
        return [(self.table[(k >> 7) % len(self.table)] >> (k & 127)) & 1 for k in range(count)]

    def keystream(self, count):
        if not self.scramble:
            return [0] * count
        if self.rate == "uhbr":
            return shift_register((23, 21, 16, 8, 5, 2), count)
        return shift_register((16, 5, 4, 3), count)


def uhbr_frame(source, stuff):
    frame_bits = 3960
    fixed = {}

    def put(symbol, value):
        for i in range(10):
            fixed[10 * symbol + i] = (value >> i) & 1

    for symbol, value in enumerate((0x3CC, 0x0F3, 0x0F3, 0x3CC)):
        put(symbol, value)
    put(4, 0x2AA if stuff else 0x155)
    put(5, 0x2AA if stuff else 0x155)
    if stuff:
        for symbol in range(32, 36):
            put(symbol, 0x1F0)
    for block in range(1, 30):
        for i, bit in enumerate((0, 0, 1, 1)):
            fixed[132 * block + i] = bit

    data_bits = frame_bits - 80
    count = sum(1 for bit in range(data_bits) if bit not in fixed)
    payload = source.payload(count)
    keystream = source.keystream(count)
    bits = []
    k = 0
    for bit in range(data_bits):
        if bit in fixed:
            bits.append(fixed[bit])
        else:
            bits.append(payload[k] ^ keystream[k])
            k += 1
    symbols = [sum(bits[10 * s + i] << i for i in range(10)) for s in range(data_bits // 10)]
    return with_parity(symbols, 198)


def hbr_frame(source, stuff):
    controls = {0: (28, 5), 1: (28, 5), 2: (28, 1), 3: (28, 1)}
    controls[4] = controls[5] = (28, 3) if stuff else (28, 0)
    if stuff:
        for symbol in range(32, 36):
            controls[symbol] = (23, 7)

    data_symbols = 500
    count = 8 * (data_symbols - len(controls))
    payload = source.payload(count)
    keystream = source.keystream(count)
    negative = True
    symbols = []
    k = 0
    for symbol in range(data_symbols):
        if symbol in controls:
            x, y = controls[symbol]
            group, negative = dprx_8b10b.encode(dprx_8b10b.control_byte(x, y), negative, True)
        else:
            byte = 0
            for i in range(8):
                byte |= (payload[k] ^ keystream[k]) << i
                k += 1
            group, negative = dprx_8b10b.encode(byte, negative)
        symbols.append(group)
    return with_parity(symbols, 254)


def with_parity(symbols, length):
    # parity of each interleave goes out raw in the last eight symbols
    frame = list(symbols) + [0] * 8
    for interleave in range(2):
        message = [symbols[2 * p + interleave] for p in range(length - 4)]
        for i, value in enumerate(rs_parity(message)):
            frame[2 * (length - 4 + i) + interleave] = value
    return frame


class Lane:
    def __init__(self, delay_words=0, offset_bits=0):
        self.delay_words = delay_words
        self.offset_bits = offset_bits


class Stream:
    def __init__(self, rate, source, lanes, stuffing):
        self.rate = rate
        self.source = source
        self.lanes = lanes
        self.stuffing = list(stuffing)
        self.errors = []
        self.idle_lines = []
        self.noise_lanes = {}
        self.cache = {}

    def frame_symbols(self, stuff):
        if stuff not in self.cache:
            build = uhbr_frame if self.rate == "uhbr" else hbr_frame
            self.cache[stuff] = build(self.source, stuff)
        return self.cache[stuff]

    def flip(self, frame, lane, symbol, mask):
        self.errors.append((frame, lane, symbol, mask))

    def idle(self, first_line, end_line):
        self.idle_lines.append((first_line, end_line))

    def noise(self, lane, seed):
        self.noise_lanes[lane] = seed

    def lines(self):
        rate = self.rate
        width = WORD_BITS[rate]
        frame_words = FRAME_WORDS[rate]
        frame_bits = width * frame_words
        count = len(self.stuffing) * frame_words
        lane_streams = []
        for lane_index, lane in enumerate(self.lanes):
            symbols = []
            for stuff in self.stuffing:
                symbols.extend(self.frame_symbols(stuff))
            for frame, error_lane, symbol, mask in self.errors:
                if error_lane == lane_index:
                    symbols[frame * 2 * CODEWORD[rate] + symbol] ^= mask
            bits = 0
            for s, value in enumerate(symbols):
                bits |= value << (10 * s)

            # a clean frame ahead of frame 0 fills the delay
            delay = lane.delay_words * width + lane.offset_bits
            assert delay < frame_bits
            before = 0
            for s, value in enumerate(self.frame_symbols(self.stuffing[-1])):
                before |= value << (10 * s)
            bits = (bits << delay) | (before >> (frame_bits - delay))
            lane_streams.append(bits)

        lines = []
        generator = {lane: _noise_source(seed) for lane, seed in self.noise_lanes.items()}
        for t in range(count):
            line = 0
            for lane_index in range(len(self.lanes)):
                if lane_index in generator:
                    value = next(generator[lane_index]) & 0xFFFFF
                else:
                    value = (lane_streams[lane_index] >> (width * t)) & ((1 << width) - 1)
                    if rate == "hbr":
                        value |= (_filler(t, lane_index) & 0x3FF) << 10
                line |= value << (20 * lane_index)
            lines.append(line)
        for first, end in self.idle_lines:
            for t in range(first, end):
                lines[t] = 0
        return lines


def _filler(t, lane):
    # upper bits of an hbr lane are not used and carry a fixed scramble
    value = (t * 2654435761 + lane * 40503) & 0xFFFFFFFF
    return (value >> 7) ^ (value >> 17)


def _noise_source(seed):
    state = seed & 0xFFFFFFFF or 1
    while True:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        yield state
