"""Reference model of the Cuanza-HLC compressor: predictor, context model and range coder."""

NUM_CONTEXTS = 8
NUM_CLASSES = 18
END_CLASS = 17
COUNT_TOTAL = 4096
COUNT_TOP = 4078
WORD_BITS = 24
WORD_MASK = (1 << WORD_BITS) - 1
TABLE_KEYS = 256


def table_key(p):
    return (p >> 8) ^ (p & 0xFF)


def bank_address(z, key):
    return key & 7, (z << 4) | (key >> 4), (key >> 3) & 1


# prediction

class Predictor:
    def __init__(self, nx, nz):
        self.tables = [[[0, 0] for _ in range(TABLE_KEYS)] for _ in range(nz)]
        self.line = [[0] * nx for _ in range(nz)]

    def predict(self, z, x):
        """Return (pred, info); info holds the intermediate values for traces."""
        if z == 0:
            pred = self.line[0][x - 1] if x > 0 else 0
            return pred, None

        current = self.line[z]
        previous = self.line[z - 1]
        p = previous[x]
        key = table_key(p)
        s_cur = sum(current[x - i] for i in range(1, 5) if x - i >= 0)
        s_prev = sum(previous[x - i] for i in range(1, 5) if x - i >= 0)
        v0, v1 = self.tables[z][key]

        if v0 == 0 and v1 == 0:
            pred = p
        else:
            d0 = abs(v0 * s_prev - p * s_cur)
            d1 = abs(v1 * s_prev - p * s_cur)
            pred = v1 if d1 < d0 else v0

        info = {"p": p, "key": key, "s_cur": s_cur, "s_prev": s_prev, "v0": v0, "v1": v1}
        return pred, info

    def update(self, z, x, sample):
        if z > 0:
            entry = self.tables[z][table_key(self.line[z - 1][x])]
            entry[1] = entry[0]
            entry[0] = sample
        self.line[z][x] = sample


# residual class and raw bits

def residual(sample, pred):
    e = (sample - pred) & 0xFFFF
    return e - 0x10000 if e & 0x8000 else e


def classify(e):
    a = abs(e)
    k = a.bit_length()
    if k == 0:
        return 0, 0, 0
    sign = 1 if e < 0 else 0
    raw = (sign << (k - 1)) | (a - (1 << (k - 1)))
    return k, k, raw


def unclassify(k, raw):
    if k == 0:
        return 0
    sign = raw >> (k - 1)
    a = (1 << (k - 1)) | (raw & ((1 << (k - 1)) - 1))
    return -a if sign else a


def raw_bit_count(k):
    return k if 1 <= k <= 16 else 0


def context_of(x, previous_class, num_contexts):
    if x == 0:
        return 0
    return min(previous_class >> 1, num_contexts - 1)


# frequency model

class FrequencyModel:
    def __init__(self, num_contexts=NUM_CONTEXTS):
        self.counts = [[226 * j for j in range(NUM_CLASSES)] + [COUNT_TOP]
                       for _ in range(num_contexts)]

    def cumulative(self, m, k):
        return self.counts[m][k] + k

    def interval(self, m, k):
        low = self.cumulative(m, k)
        return low, self.cumulative(m, k + 1) - low

    def update(self, m, k):
        c = self.counts[m]
        for j in range(1, NUM_CLASSES):
            if j <= k:
                c[j] -= c[j] >> 4
            else:
                c[j] += (COUNT_TOP - c[j]) >> 4


# range coder

class RangeEncoder:
    def __init__(self):
        self.range = WORD_MASK
        self.low = 0
        self.bits = bytearray()
        self.symbols = 0
        self.loss_sum = 0.0
        self.loss_max = 0.0
        self.longest_carry = 0
        self.carries = 0

    def encode(self, cumulative, frequency, n, raw):
        waste = (self.range % COUNT_TOTAL) / self.range
        self.loss_sum += waste
        self.loss_max = max(self.loss_max, waste)
        self.symbols += 1

        r = self.range >> 12
        x_value = (cumulative << n) + raw * frequency
        wide_low = (self.low << n) + r * x_value
        new_range = r * frequency
        t = WORD_BITS - new_range.bit_length()
        chunk = wide_low >> (WORD_BITS - t)

        if chunk >> (n + t):
            self.carry()
        self.append(chunk, n + t)
        self.low = (wide_low << t) & WORD_MASK
        self.range = new_range << t

    def carry(self):
        # the carry clears the trailing ones of the stream and sets the zero above them
        position = len(self.bits) - 1
        while position >= 0 and self.bits[position]:
            self.bits[position] = 0
            position -= 1
        if position < 0:
            raise AssertionError("carry out of the frame")
        self.bits[position] = 1
        self.longest_carry = max(self.longest_carry, len(self.bits) - 1 - position)
        self.carries += 1

    def append(self, value, width):
        self.bits.extend((value >> (width - 1 - i)) & 1 for i in range(width))

    def finish(self):
        self.append(self.low, WORD_BITS)
        self.append(0, -len(self.bits) % WORD_BITS)
        text = "".join("1" if bit else "0" for bit in self.bits)
        return [int(text[i:i + WORD_BITS], 2) for i in range(0, len(text), WORD_BITS)]


class BitReader:
    def __init__(self, words):
        self.text = "".join(f"{word & WORD_MASK:024b}" for word in words)
        self.length = len(self.text)
        self.position = 0

    def read(self, n):
        if n == 0:
            return 0
        if self.position + n > self.length:
            raise ValueError("stream ends early")
        self.position += n
        return int(self.text[self.position - n:self.position], 2)


class RangeDecoder:
    def __init__(self, words):
        self.bits = BitReader(words)
        self.range = WORD_MASK
        self.value = self.bits.read(WORD_BITS)

    def decode(self, model, m):
        r = self.range >> 12
        k = 0
        while k < NUM_CLASSES and r * model.cumulative(m, k + 1) <= self.value:
            k += 1
        if k == NUM_CLASSES:
            raise ValueError("code value outside the coded interval")
        cumulative, frequency = model.interval(m, k)
        self.value -= r * cumulative

        n = raw_bit_count(k)
        self.value = (self.value << n) | self.bits.read(n)
        new_range = r * frequency
        raw = self.value // new_range
        self.value -= raw * new_range

        t = WORD_BITS - new_range.bit_length()
        self.value = (self.value << t) | self.bits.read(t)
        self.range = new_range << t
        return k, raw

    def at_end(self):
        # after the end symbol the flushed low has been read, so nothing but padding may remain
        padding = self.bits.length - self.bits.position
        return self.value == 0 and padding < WORD_BITS and self.bits.read(padding) == 0


# frames

def sample_order(nx, nz, ny):
    for y in range(ny):
        for z in range(nz):
            for x in range(nx):
                yield y, z, x


def encode_frame(samples, nx, nz, ny, num_contexts=NUM_CONTEXTS, trace=None, statistics=None):
    """Code one frame of nx * nz * ny samples given in input order; return the 24-bit words.

    A list passed as trace receives one dict per symbol, the end symbol last, and a dict
    passed as statistics receives the coder's figures.
    """
    if len(samples) != nx * nz * ny:
        raise ValueError("sample count does not match the frame size")
    predictor = Predictor(nx, nz)
    model = FrequencyModel(num_contexts)
    encoder = RangeEncoder()
    previous_class = 0

    for (y, z, x), sample in zip(sample_order(nx, nz, ny), samples):
        pred, info = predictor.predict(z, x)
        e = residual(sample, pred)
        k, n, raw = classify(e)
        m = context_of(x, previous_class, num_contexts)
        cumulative, frequency = model.interval(m, k)
        encoder.encode(cumulative, frequency, n, raw)
        model.update(m, k)
        predictor.update(z, x, sample)
        previous_class = k
        if trace is not None:
            trace.append({"y": y, "z": z, "x": x, "sample": sample, "pred": pred,
                          "residual": e, "class": k, "raw": raw, "context": m, "table": info})

    # end symbol, in the context of a column after the last
    m = context_of(nx, previous_class, num_contexts)
    cumulative, frequency = model.interval(m, END_CLASS)
    encoder.encode(cumulative, frequency, 0, 0)
    if trace is not None:
        trace.append({"y": ny, "z": 0, "x": nx, "sample": 0, "pred": 0, "residual": 0,
                      "class": END_CLASS, "raw": 0, "context": m, "table": None})

    words = encoder.finish()
    if statistics is not None:
        statistics.update({
            "symbols": encoder.symbols,
            "loss_mean": encoder.loss_sum / encoder.symbols,
            "loss_max": encoder.loss_max,
            "longest_carry": encoder.longest_carry,
            "carries": encoder.carries,
        })
    return words


def decode_frame(words, nx, nz, ny, num_contexts=NUM_CONTEXTS):
    """Recover the samples of one frame from its words."""
    predictor = Predictor(nx, nz)
    model = FrequencyModel(num_contexts)
    decoder = RangeDecoder(words)
    previous_class = 0
    samples = []

    for y, z, x in sample_order(nx, nz, ny):
        pred, _ = predictor.predict(z, x)
        m = context_of(x, previous_class, num_contexts)
        k, raw = decoder.decode(model, m)
        if k == END_CLASS:
            raise ValueError("end symbol before the last sample")
        model.update(m, k)
        sample = (pred + unclassify(k, raw)) & 0xFFFF
        predictor.update(z, x, sample)
        samples.append(sample)
        previous_class = k

    m = context_of(nx, previous_class, num_contexts)
    k, _ = decoder.decode(model, m)
    if k != END_CLASS:
        raise ValueError("no end symbol after the last sample")
    if not decoder.at_end():
        raise ValueError("stream does not end with the flushed low and zero padding")
    return samples


# write buffer occupancy

def write_buffer_stalls(samples, nx, nz, ny, depth=4):
    """Count the cycles that a full write buffer stalls the table unit.

    The samples enter one a cycle with no back-end stall. Returns the stall count
    and the highest occupancy.
    """
    addresses = []
    line = [[0] * nx for _ in range(nz)]
    for (_, z, x), sample in zip(sample_order(nx, nz, ny), samples):
        addresses.append(bank_address(z, table_key(line[z - 1][x])) if z > 0 else None)
        line[z][x] = sample

    addresses += [None] * 3
    buffer = []
    stalls = 0
    highest = 0
    stage5 = 0
    while stage5 < len(addresses):
        update = addresses[stage5]
        stalled = update is not None and update not in buffer and len(buffer) == depth
        read = None if stalled or stage5 + 2 >= len(addresses) else addresses[stage5 + 2]

        for bank in range(8):
            if read is not None and read[0] == bank:
                continue
            for entry in buffer:
                if entry[0] == bank:
                    buffer.remove(entry)
                    break

        if stalled:
            stalls += 1
            continue
        if update is not None and update not in buffer:
            buffer.append(update)
        highest = max(highest, len(buffer))
        stage5 += 1
    return stalls, highest
