# Feldspar-BF reference model

import dataclasses
import sys

import numpy as np

SIDE = 32
FRAME = SIDE * SIDE
ZONES_LIMIT = 96

ROWS = np.arange(FRAME) // SIDE
COLUMNS = np.arange(FRAME) % SIDE
DISTANCE = (2 * COLUMNS - 31) ** 2 + (2 * ROWS - 31) ** 2
BITREV = np.array([int(f"{p:05b}"[::-1], 2) for p in range(SIDE)])
POSITIONS = np.arange(SIDE)


class WidthError(AssertionError):
    pass


# Width and saturation records
PEAKS = {}
SATURATIONS = {}


def reset_records():
    PEAKS.clear()
    SATURATIONS.clear()


def width_limits(bits, signed=True):
    if signed:
        return -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return 0, (1 << bits) - 1


def check_width(name, value, bits, signed=True):
    value = np.asarray(value)
    low, high = width_limits(bits, signed)
    smallest = int(value.min())
    largest = int(value.max())
    seen = PEAKS.get(name, (smallest, largest, bits))
    PEAKS[name] = (min(seen[0], smallest), max(seen[1], largest), bits)
    if smallest < low or largest > high:
        raise WidthError(f"{name} needs more than {bits} bits: {smallest} to {largest}")


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value, name):
    low = int(np.count_nonzero(value < -32768))
    high = int(np.count_nonzero(value > 32767))
    seen = SATURATIONS.get(name, (0, 0))
    SATURATIONS[name] = (seen[0] + low, seen[1] + high)
    return np.clip(value, -32768, 32767)


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


@dataclasses.dataclass
class Configuration:
    bin_base: int
    bin_step: int
    zones: list
    calibration: np.ndarray
    zone_count: int = None

    def zone_word(self, zone):
        if zone < len(self.zones):
            return int(self.zones[zone])
        limit = ZONES_LIMIT if self.zone_count is None else self.zone_count
        if zone >= limit:
            return 0

        # Refuse zones whose table word no one wrote
        raise ValueError(f"zone {zone} has no known coefficient")


# Calibration

def gains(words):
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    return to_signed(words, 16), to_signed(words >> 16, 16)


# Final product widths
# The c_q sum reaches 2^27 at x_i = x_q = -2048 and g_r = g_q = -32768, so both sums take 29 bits.
PARTIAL_BITS = 20
SUM_BITS = 29
SHIFTED_BITS = 19


def partial_products(x, gain):
    # Split the gain into an unsigned low byte and a signed high byte
    low = x * (gain & 0xFF)
    high = x * (gain >> 8)
    return low, high


def final_sums(x_i, x_q, g_r, g_q):
    terms = {"i real": partial_products(x_i, g_r), "q real": partial_products(x_q, g_r),
             "i quad": partial_products(x_i, g_q), "q quad": partial_products(x_q, g_q)}
    joined = {name: low + 256 * high for name, (low, high) in terms.items()}
    sum_i = joined["i real"] - joined["q quad"]
    sum_q = joined["i quad"] + joined["q real"]
    return terms, sum_i, sum_q


def fits_final_widths(x_i, x_q, words):
    g_r, g_q = gains(words)
    _, sum_i, sum_q = final_sums(np.asarray(x_i, dtype=np.int64), np.asarray(x_q, dtype=np.int64),
                                 g_r, g_q)
    low, high = width_limits(SUM_BITS)
    fits = np.ones(np.broadcast(sum_i, sum_q).shape, dtype=bool)
    for value in (sum_i, sum_i + 512, sum_q, sum_q + 512):
        fits &= (value >= low) & (value <= high)
    return fits


def calibrate(x_i, x_q, words, revision):
    check_width("sample", x_i, 12)
    check_width("sample", x_q, 12)
    g_r, g_q = gains(words)
    if revision == "base":
        c_i = sat16(rnd(x_i * g_r, 10), "calibration i")
        c_q = sat16(rnd(x_q * g_r, 10), "calibration q")
        return c_i, c_q
    if revision != "final":
        raise ValueError(f"unknown revision {revision}")

    # Check the final's partial products, sums and shifted sums
    terms, sum_i, sum_q = final_sums(x_i, x_q, g_r, g_q)
    for low, high in terms.values():
        check_width("calibration partial product", low, PARTIAL_BITS)
        check_width("calibration partial product", high, PARTIAL_BITS)
    results = []
    for name, value in (("calibration i", sum_i), ("calibration q", sum_q)):
        check_width(f"{name} sum", value, SUM_BITS)
        check_width(f"{name} sum", value + 512, SUM_BITS)
        shifted = rnd(value, 10)
        check_width(f"{name} shifted", shifted, SHIFTED_BITS)
        results.append(sat16(shifted, name))
    return tuple(results)


# Focusing phase

def frame_coefficient(bin_base, bin_step, bin, zone_word):
    check_width("bin", bin, 8, signed=False)
    check_width("zone word", zone_word, 24, signed=False)
    frequency = (bin_base + bin * bin_step) % (1 << 16)
    return (frequency * zone_word) % (1 << 28)


def element_phase(coefficient, bits=16):
    check_width("coefficient", coefficient, 28, signed=False)
    check_width("distance", DISTANCE, 11, signed=False)
    turns = (coefficient * DISTANCE) % (1 << 28)
    return rnd(turns, 28 - bits) % (1 << bits)


OCTANT_COS_FROM_SINE = np.array([0, 1, 1, 0, 0, 1, 1, 0], dtype=bool)
OCTANT_COS_SIGN = np.array([1, 1, -1, -1, -1, -1, 1, 1])
OCTANT_SIN_SIGN = np.array([1, 1, 1, 1, -1, -1, -1, -1])


def unfold_octant(octant, cb, sb):
    from_sine = OCTANT_COS_FROM_SINE[octant]
    cos_t = OCTANT_COS_SIGN[octant] * np.where(from_sine, sb, cb)
    sin_t = OCTANT_SIN_SIGN[octant] * np.where(from_sine, cb, sb)
    return cos_t, sin_t


TABLE_STEPS = np.arange(129)
TABLE_COS = np.round(16384 * np.cos(np.pi * TABLE_STEPS / 512)).astype(np.int64)
TABLE_SIN = np.round(16384 * np.sin(np.pi * TABLE_STEPS / 512)).astype(np.int64)


def phase_factor(phase):
    phase = np.asarray(phase, dtype=np.int64)
    check_width("phase", phase, 16, signed=False)

    # Fold into the first octant
    octant = phase >> 13
    offset = phase & 8191
    folded = np.where(octant & 1, 8192 - offset, offset)
    index = (folded + 32) >> 6
    residual = folded - 64 * index
    check_width("table index", index, 8, signed=False)
    check_width("residual", residual, 6)

    # Rotate the table entry by the residual
    angle = 101 * residual
    cb = TABLE_COS[index] - rnd(angle * TABLE_SIN[index], 20)
    sb = TABLE_SIN[index] + rnd(angle * TABLE_COS[index], 20)

    cos_t, sin_t = unfold_octant(octant, cb, sb)
    w_r = cos_t
    w_i = -sin_t
    check_width("phase factor", w_r, 16)
    check_width("phase factor", w_i, 16)
    return w_r, w_i


# Premultiplier

def premultiply(c_i, c_q, w_r, w_i):
    p_i = sat16(rnd(c_i * w_r - c_q * w_i, 14), "premultiplier")
    p_q = sat16(rnd(c_i * w_i + c_q * w_r, 14), "premultiplier")
    return p_i, p_q


# Transform coefficients

TWIDDLE_BASE_COS = np.round(16384 * np.cos(2 * np.pi * np.arange(5) / 32)).astype(np.int64)
TWIDDLE_BASE_SIN = np.round(16384 * np.sin(2 * np.pi * np.arange(5) / 32)).astype(np.int64)


def twiddle_coefficients(exponent):
    exponent = np.asarray(exponent, dtype=np.int64) % 32
    octant = exponent >> 2
    step = exponent & 3
    folded = np.where(octant & 1, 4 - step, step)
    cos_t, sin_t = unfold_octant(octant, TWIDDLE_BASE_COS[folded], TWIDDLE_BASE_SIN[folded])
    return cos_t, -sin_t


P0 = POSITIONS & 1
P1 = (POSITIONS >> 1) & 1
P2 = (POSITIONS >> 2) & 1
P3 = (POSITIONS >> 3) & 1
P4 = (POSITIONS >> 4) & 1
FIRST_TWIDDLE = (POSITIONS & 7) * (P4 + 2 * P3)
SECOND_TWIDDLE = 4 * P0 * (P2 + 2 * P1)


# Transform stages

def butterfly(re, im, span, turn_bit=0, turn_difference=False):
    low = POSITIONS[(POSITIONS & span) == 0]
    high = low + span
    u_r, u_i = re[..., low], im[..., low]
    v_r, v_i = re[..., high], im[..., high]
    turn = (low & turn_bit) != 0

    # Multiply by -j where the stage asks for it
    if not turn_difference:
        v_r, v_i = np.where(turn, v_i, v_r), np.where(turn, -v_r, v_i)
    d_r = u_r - v_r
    d_i = u_i - v_i
    if turn_difference:
        d_r, d_i = np.where(turn, d_i, d_r), np.where(turn, -d_r, d_i)

    out_r = np.empty_like(re)
    out_i = np.empty_like(im)
    out_r[..., low] = u_r + v_r
    out_i[..., low] = u_i + v_i
    out_r[..., high] = d_r
    out_i[..., high] = d_i
    return out_r, out_i


def twiddle(re, im, exponents):
    cos_e, sin_e = twiddle_coefficients(exponents)
    return rnd(re * cos_e - im * sin_e, 14), rnd(re * sin_e + im * cos_e, 14)


ROW_STAGES = [
    ("A", 16, 0, 17),
    ("B", 8, 16, 18),
    ("T1", FIRST_TWIDDLE, None, 19),
    ("C", 4, 0, 20),
    ("D", 2, 4, 21),
    ("T2", SECOND_TWIDDLE, None, 21),
    ("E", 1, 0, 22),
]

COLUMN_STAGES = [
    ("E", 1, 0, 17),
    ("T2", SECOND_TWIDDLE, None, 18),
    ("D", 2, 4, 19),
    ("C", 4, 0, 20),
    ("T1", FIRST_TWIDDLE, None, 20),
    ("B", 8, 16, 21),
    ("A", 16, 0, 22),
]


def run_stages(re, im, stages, name, turn_difference):
    check_width(f"{name} input", re, 16)
    check_width(f"{name} input", im, 16)
    for label, span, turn_bit, width in stages:
        if turn_bit is None:
            re, im = twiddle(re, im, span)
        else:
            re, im = butterfly(re, im, span, turn_bit, turn_difference)
        check_width(f"{name} {label}", re, width)
        check_width(f"{name} {label}", im, width)
    return re, im


def row_transform(re, im):
    return run_stages(np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64),
                      ROW_STAGES, "row", False)


def column_transform(re, im):
    return run_stages(np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64),
                      COLUMN_STAGES, "column", True)


def transform_output(value, name):
    return sat16(rnd(value, 5), name)


# Corner turn

def headroom(words_i, words_q):
    values = np.concatenate([np.ravel(words_i), np.ravel(words_q)]).astype(np.int64)
    magnitude = np.where(values >= 0, values, -values - 1)
    combined = int(np.bitwise_or.reduce(magnitude)) if magnitude.size else 0
    return min(10, 15 - combined.bit_length())


# Whole frame

@dataclasses.dataclass
class FrameResult:
    coefficient: int
    phase: np.ndarray
    c_i: np.ndarray
    c_q: np.ndarray
    w_r: np.ndarray
    w_i: np.ndarray
    p_i: np.ndarray
    p_q: np.ndarray
    rows_i: np.ndarray
    rows_q: np.ndarray
    headroom: int
    full_i: np.ndarray
    full_q: np.ndarray
    beam_i: np.ndarray
    beam_q: np.ndarray
    exponent: int


def process_frame(x_i, x_q, bin, zone, configuration, revision="base"):
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    c_i, c_q = calibrate(x_i, x_q, configuration.calibration, revision)

    coefficient = frame_coefficient(configuration.bin_base, configuration.bin_step, bin,
                                    configuration.zone_word(zone))
    phase = element_phase(coefficient)
    w_r, w_i = phase_factor(phase)
    p_i, p_q = premultiply(c_i, c_q, w_r, w_i)

    # Transform the rows into words (r, k)
    full_r, full_q = row_transform(p_i.reshape(SIDE, SIDE), p_q.reshape(SIDE, SIDE))
    rows_i = transform_output(full_r, "row output")[:, BITREV]
    rows_q = transform_output(full_q, "row output")[:, BITREV]

    # Scale by the frame's headroom
    shift = headroom(rows_i, rows_q)
    column_i = rows_i[BITREV, :].T << shift
    column_q = rows_q[BITREV, :].T << shift

    # Transform the columns into beams j = 32 k + m
    full_i, full_q = column_transform(column_i, column_q)
    beam_i = transform_output(full_i, "column output").reshape(FRAME)
    beam_q = transform_output(full_q, "column output").reshape(FRAME)
    exponent = 10 - shift
    check_width("beam exponent", exponent, 5, signed=False)

    return FrameResult(coefficient, phase, c_i, c_q, w_r, w_i, p_i, p_q, rows_i, rows_q,
                       shift, full_i.reshape(FRAME), full_q.reshape(FRAME), beam_i, beam_q,
                       exponent)


# Framing

@dataclasses.dataclass
class Frame:
    bin: int
    zone: int
    x_i: np.ndarray
    x_q: np.ndarray
    received: int = 0


@dataclasses.dataclass
class Framing:
    frames: list
    frame_error: bool
    dropped: int
    filled: int


def pack_sample(x_i, x_q, zone, bin, first):
    return ((int(x_i) & 0xFFF) | ((int(x_q) & 0xFFF) << 12) | ((int(zone) & 0x7F) << 24)
            | ((int(bin) & 0xFF) << 31) | (int(bool(first)) << 39))


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    x_i = to_signed(words, 12)
    x_q = to_signed(words >> 12, 12)
    zone = (words >> 24) & 0x7F
    bin = (words >> 31) & 0xFF
    first = ((words >> 39) & 1).astype(bool)
    return x_i, x_q, zone, bin, first


def frame_samples(words):
    x_i, x_q, zone, bin, first = unpack_samples(words)
    frames = []
    error = False
    dropped = 0
    filled = 0
    current = None
    for n in range(len(x_i)):
        if first[n]:
            # Close an open frame early with zero samples
            if current is not None:
                error = True
                filled += FRAME - current.received
                frames.append(current)
            current = Frame(int(bin[n]), int(zone[n]), np.zeros(FRAME, dtype=np.int64),
                            np.zeros(FRAME, dtype=np.int64))
        elif current is None:
            error = True
            dropped += 1
            continue

        current.x_i[current.received] = x_i[n]
        current.x_q[current.received] = x_q[n]
        current.received += 1
        if current.received == FRAME:
            frames.append(current)
            current = None

    if current is not None:
        raise ValueError(f"the stream ends inside a frame after {current.received} samples")
    return Framing(frames, error, dropped, filled)


@dataclasses.dataclass
class StreamResult:
    framing: Framing
    results: list


def process_stream(words, configurations, second_from=None, revision="base"):
    framing = frame_samples(words)
    results = []
    for index, frame in enumerate(framing.frames):
        use_second = second_from is not None and index >= second_from
        configuration = configurations[1] if use_second else configurations[0]
        results.append(process_frame(frame.x_i, frame.x_q, frame.bin, frame.zone,
                                     configuration, revision))
    return StreamResult(framing, results)


def pack_beams(result):
    return ((result.beam_i.astype(np.int64) & 0xFFFF) | ((result.beam_q.astype(np.int64) & 0xFFFF) << 16)
            | (result.exponent << 32))


# Double precision reference

def exact_turns(coefficient):
    return ((coefficient * DISTANCE) % (1 << 28)) / float(1 << 28)


def reference_frame(x, gain, coefficient, phase_bits=None):
    calibrated = np.asarray(x, dtype=complex) * gain * 16
    if phase_bits is None:
        turns = exact_turns(coefficient)
    else:
        turns = element_phase(coefficient, phase_bits) / float(1 << phase_bits)
    premultiplied = calibrated * np.exp(-2j * np.pi * turns)

    # Index the spectrum as [k, m] for beam j = 32 k + m
    spectrum = np.fft.fft2(premultiplied.reshape(SIDE, SIDE))
    return spectrum.T.reshape(FRAME)


def focused_point_target(coefficient, column_frequency, row_frequency, amplitude=2047.0,
                         offset=0.0):
    turns = (exact_turns(coefficient) + (column_frequency * COLUMNS + row_frequency * ROWS) / SIDE
             + offset)
    exact = amplitude * np.exp(2j * np.pi * turns)
    x_i = np.clip(np.round(exact.real), -2048, 2047).astype(np.int64)
    x_q = np.clip(np.round(exact.imag), -2048, 2047).astype(np.int64)
    return exact, x_i, x_q


# Worst-case widths

def linear_map(stages, turn_difference):
    response = np.eye(SIDE, dtype=complex)
    for label, span, turn_bit, width in stages:
        out = response.copy()
        if turn_bit is None:
            out = response * np.exp(-2j * np.pi * np.asarray(span) / 32)[None, :]
        else:
            low = POSITIONS[(POSITIONS & span) == 0]
            high = low + span
            turn = np.where((low & turn_bit) != 0, -1j, 1)
            u = response[:, low]
            v = response[:, high]
            if turn_difference:
                out[:, low] = u + v
                out[:, high] = (u - v) * turn
            else:
                out[:, low] = u + v * turn
                out[:, high] = u - v * turn
        response = out
        yield label, width, response


def worst_inputs(response):
    inputs_r = []
    inputs_i = []
    for position in range(SIDE):
        # Weights of the input parts in the real and imaginary result
        for weight_r, weight_i in ((response[:, position].real, -response[:, position].imag),
                                   (response[:, position].imag, response[:, position].real)):
            for sign in (1, -1):
                inputs_r.append(np.where(sign * weight_r >= 0, 32767, -32768))
                inputs_i.append(np.where(sign * weight_i >= 0, 32767, -32768))
    return np.array(inputs_r), np.array(inputs_i)


def widths_report():
    lines = []
    for name, stages, turn_difference, transform in (
            ("row", ROW_STAGES, False, row_transform),
            ("column", COLUMN_STAGES, True, column_transform)):
        for label, width, response in linear_map(stages, turn_difference):
            inputs_r, inputs_i = worst_inputs(response)
            # Keep the peak that an overflowing stage recorded before it raised
            reset_records()
            try:
                transform(inputs_r, inputs_i)
            except WidthError:
                pass
            if f"{name} {label}" not in PEAKS:
                raise WidthError(f"{name} {label} was not reached, an earlier stage overflowed")
            low, high, _ = PEAKS[f"{name} {label}"]
            worst = max(high, -low - 1)
            lines.append((name, label, width, low, high, int(worst).bit_length() + 1))
    reset_records()
    return lines


if __name__ == "__main__":
    print("Worst-case transform values (16-bit inputs)")
    failed = False
    for name, label, width, low, high, needed in widths_report():
        verdict = "holds" if needed <= width else "violated"
        failed = failed or needed > width
        print(f"  {name:6} {label:3}  width {width:2}  reached {low:9} to {high:9}"
              f"  needs {needed:2}  {verdict}")
    sys.exit(1 if failed else 0)
