#!/usr/bin/env python3
"""Write the testbench vectors of Cuanza-HLC from the reference model."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cuanza_model as model  # noqa: E402


class Xorshift32:
    def __init__(self, seed):
        if seed & 0xFFFFFFFF == 0:
            raise ValueError("xorshift seed must not be zero")
        self.state = seed & 0xFFFFFFFF

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def sample(self):
        return self.next() >> 16

    def below(self, limit):
        return self.next() % limit


def value_with_key(key, high):
    high &= 0xFF
    return (high << 8) | (high ^ key)


def image_from_key_plan(nx, nz, ny, plan, rng):
    """Build an image whose band z holds the keys plan(y, z + 1, x) of band z + 1.

    The last band carries noise, because no band reads its keys.
    """
    samples = []
    for y in range(ny):
        for z in range(nz):
            for x in range(nx):
                if z + 1 < nz:
                    samples.append(value_with_key(plan(y, z + 1, x), rng.next() >> 24))
                else:
                    samples.append(rng.sample())
    return samples


# cases

def noise(nx, nz, ny, seed):
    rng = Xorshift32(seed)
    return [rng.sample() for _ in range(nx * nz * ny)]


def scene(nx, nz, ny, seed):
    # smooth spectra with a column profile, a band gain and a little noise
    rng = Xorshift32(seed)
    samples = []
    for y in range(ny):
        for z in range(nz):
            gain = 256 + 37 * z - (z * z) // 3
            for x in range(nx):
                profile = 40 + ((x * 7 + y * 3) % 23) + (x * x) % 11
                samples.append((profile * gain + rng.below(64)) & 0xFFFF)
    return samples


def conflict_free(nx, nz, ny, seed):
    # bank key[2:0] follows the column, so consecutive table reads step the bank by one
    rng = Xorshift32(seed)
    return image_from_key_plan(nx, nz, ny, lambda y, z, x: ((rng.next() >> 24) & 0xF8) | (x & 7), rng)


def repeat_keys(nx, nz, ny, seed):
    # band 2d - 1 repeats d keys of one bank, band 2d repeats one key among fillers of other banks
    rng = Xorshift32(seed)

    def plan(y, z, x):
        distance = (z + 1) // 2
        bank = (z + y) & 7
        if z % 2 == 1:
            return (((x % distance) * 3 + y) & 0x1F) << 3 | bank
        if x % distance == 0:
            return (0x15 << 3) | bank
        return ((x * 5) & 0xF8) | ((bank + x % distance) & 7)

    return image_from_key_plan(nx, nz, ny, plan, rng)


def flat_band(nx, nz, ny, seed):
    rng = Xorshift32(seed)
    levels = {0: 0x0000, 2: 0x1234, 3: 0x1234, 5: 0x8000}
    samples = []
    for y in range(ny):
        for z in range(nz):
            for x in range(nx):
                samples.append(levels[z] if z in levels else rng.sample())
    return samples


def bank_cycle(nx, nz, ny, seed):
    # band z cycles z + 1 keys that share bank z
    rng = Xorshift32(seed)
    return image_from_key_plan(nx, nz, ny, lambda y, z, x: (((x % (z + 1)) * 7 + 1) & 0x1F) << 3 | (z & 7), rng)


def extremes(nx, nz, ny, seed):
    rng = Xorshift32(seed)
    pattern = [0x0000, 0x8000, 0x0000, 0x7FFF, 0xFFFF, 0x7FFF, 0x8000, 0x8001, 0x0001, 0xFFFF]
    samples = []
    for y in range(ny):
        for z in range(nz):
            for x in range(nx):
                if z % 2 == 0:
                    samples.append(pattern[(x + y) % len(pattern)])
                else:
                    samples.append(rng.sample())
    return samples


def trailing_ones(bits):
    count = 0
    while count < len(bits) and bits[len(bits) - 1 - count]:
        count += 1
    return count


def steer(encoder, counts, m, k, want_carry):
    """Pick the raw value of class k that extends the run of ones, or ends it with a carry.

    The choice also leaves the boundary above low inside class k of the next
    interval, so that the following symbol can continue. Returns None if no raw
    value qualifies.
    """
    n = model.raw_bit_count(k)
    r = encoder.range >> 12
    cumulative, frequency = counts.interval(m, k)
    new_range = r * frequency
    t = model.WORD_BITS - new_range.bit_length()
    base = (encoder.low << n) + r * (cumulative << n)
    top = 1 << (model.WORD_BITS + n)
    if want_carry:
        low_target, high_target = top, top + (1 << (model.WORD_BITS - t))
    else:
        low_target, high_target = top - (1 << (model.WORD_BITS - t)), top

    first = max(0, -(-(low_target - base) // new_range))
    last = min((1 << n) - 1, (high_target - 1 - base) // new_range)
    next_counts = model.FrequencyModel(1)
    next_counts.counts[0] = list(counts.counts[m])
    next_counts.update(0, k)
    best = None
    for raw in range(first, last + 1):
        wide_low = base + new_range * raw
        low = (wide_low << t) & model.WORD_MASK
        next_r = (new_range << t) >> 12
        gap = (1 << model.WORD_BITS) - low
        lower = next_r * next_counts.cumulative(0, k)
        upper = next_r * next_counts.cumulative(0, k + 1)
        if lower < gap < upper:
            margin = min(gap - lower, upper - gap)
            if best is None or margin > best[0]:
                best = (margin, raw)
    return None if best is None else best[1]


def carry_runs(nx, nz, ny, seed):
    # residuals of class 15 steer the coder into long runs of ones, each ended by a carry
    rng = Xorshift32(seed)
    predictor = model.Predictor(nx, nz)
    counts = model.FrequencyModel(model.NUM_CONTEXTS)
    encoder = model.RangeEncoder()
    targets = [24, 47, 48, 49, 71, 72, 96, 120, 150, 200]
    target = 0
    previous_class = 0
    samples = []
    for y, z, x in model.sample_order(nx, nz, ny):
        pred, _ = predictor.predict(z, x)
        m = model.context_of(x, previous_class, model.NUM_CONTEXTS)
        k = 15
        raw = None
        if len(samples) >= 64:
            run = trailing_ones(encoder.bits)
            goal = targets[target % len(targets)] + 8 * (target // len(targets))
            raw = steer(encoder, counts, m, k, run >= goal)
            if raw is not None and run >= goal:
                target += 1
        if raw is None:
            raw = rng.next() & 0x7FFF
        sample = (pred + model.unclassify(k, raw)) & 0xFFFF
        cumulative, frequency = counts.interval(m, k)
        encoder.encode(cumulative, frequency, model.raw_bit_count(k), raw)
        counts.update(m, k)
        predictor.update(z, x, sample)
        previous_class = k
        samples.append(sample)
    return samples


CASES = {
    "workload": (noise, 1024, 32, 4, 0x2545F491),
    "small": (scene, 16, 4, 3, 0x0000C4A5),
    "conflict_free": (conflict_free, 1024, 8, 2, 0x6A09E667),
    "repeat_keys": (repeat_keys, 64, 11, 2, 0xBB67AE85),
    "flat_band": (flat_band, 1024, 6, 2, 0x3C6EF372),
    "bank_cycle": (bank_cycle, 256, 4, 2, 0xA54FF53A),
    "extremes": (extremes, 40, 4, 2, 0x510E527F),
    "single": (noise, 1, 1, 1, 0x9B05688C),
    "narrow": (noise, 1, 8, 4, 0x1F83D9AB),
    "one_band": (scene, 64, 1, 3, 0x5BE0CD19),
    "all_bands": (scene, 8, 128, 2, 0xCBBB9D5D),
    "carry": (carry_runs, 256, 4, 2, 0x428A2F98),
}

TRACE_LIMIT = 40000


# files

def write_hex(path, header, rows, digits):
    with open(path, "w") as handle:
        handle.write(header)
        for row in rows:
            handle.write(f"{row:0{digits}X}\n")


def write_case(name, generator, nx, nz, ny, seed, num_contexts, directory, with_trace):
    samples = generator(nx, nz, ny, seed)
    trace = [] if with_trace else None
    statistics = {}
    words = model.encode_frame(samples, nx, nz, ny, num_contexts, trace=trace, statistics=statistics)
    if model.decode_frame(words, nx, nz, ny, num_contexts) != samples:
        raise RuntimeError(f"{name}: decoded samples differ from the input")

    options = f"--case {name} --nx {nx} --nz {nz} --ny {ny} --seed 0x{seed:08X}"
    if num_contexts != model.NUM_CONTEXTS:
        options += f" --contexts {num_contexts}"
    header = f"// generated by scripts/make_vectors.py {options}\n"
    base = os.path.join(directory, name)

    config = [nx, nz, ny, num_contexts, len(samples), len(words)]
    write_hex(base + "_config.hex",
              header + "// NX, NZ, NY, NUM_CONTEXTS, samples, words\n", config, 8)

    firsts = [1 if z == 0 and x == 0 else 0 for _, z, x in model.sample_order(nx, nz, ny)]
    write_hex(base + "_input.hex",
              header + "// {in_first, in_data[15:0]} per sample, in input order\n",
              [(first << 16) | sample for first, sample in zip(firsts, samples)], 5)

    write_hex(base + "_output.hex", header + "// out_data[23:0] per word\n", words, 6)

    if trace is not None:
        rows = [(entry["pred"] << 16) | (entry["class"] << 8) | entry["context"] for entry in trace]
        write_hex(base + "_trace.hex",
                  header + "// {pred[15:0], class[7:0], context[7:0]} per symbol, end symbol last\n",
                  rows, 8)

    return len(samples), len(words), statistics


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="case to write (repeatable, default all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="output folder")
    parser.add_argument("--nx", type=int)
    parser.add_argument("--nz", type=int)
    parser.add_argument("--ny", type=int)
    parser.add_argument("--seed", type=lambda text: int(text, 0))
    parser.add_argument("--contexts", type=int, default=model.NUM_CONTEXTS)
    parser.add_argument("--trace", action="store_true", help="write the trace of large cases too")
    arguments = parser.parse_args()

    if not 4 <= arguments.contexts <= 8:
        parser.error("--contexts must be 4 to 8")
    os.makedirs(arguments.out, exist_ok=True)

    for name in arguments.case or CASES:
        generator, nx, nz, ny, seed = CASES[name]
        nx = arguments.nx or nx
        nz = arguments.nz or nz
        ny = arguments.ny or ny
        seed = arguments.seed or seed
        if not (1 <= nx <= 1024 and 1 <= nz <= 128 and 1 <= ny <= 65536):
            parser.error(f"{name}: frame size out of range")
        with_trace = arguments.trace or nx * nz * ny <= TRACE_LIMIT
        count, words, statistics = write_case(name, generator, nx, nz, ny, seed,
                                              arguments.contexts, arguments.out, with_trace)
        print(f"{name:14s} {nx:5d} x {nz:3d} x {ny:3d}  samples {count:7d}  words {words:6d}  "
              f"bits/sample {24 * words / count:7.3f}  loss max {100 * statistics['loss_max']:.3f}%  "
              f"longest carry {statistics['longest_carry']}")


if __name__ == "__main__":
    main()
