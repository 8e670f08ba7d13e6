# Feldspar-BF model tests

import math
import os
import sys
import traceback

import numpy as np

import error_budget
import feldspar_model as model
import make_cases


def expect_problems(problems, what):
    if not problems:
        raise AssertionError(f"the check passed {what}")


def expect_clean(problems):
    if problems:
        raise AssertionError("; ".join(problems[:5]))


# Coefficient tables

def check_twiddles(cos_e, sin_e):
    exponent = np.arange(32)
    problems = []
    if np.any(cos_e != np.round(16384 * np.cos(2 * np.pi * exponent / 32))):
        problems.append("twiddle cosines differ from direct rounding")
    if np.any(sin_e != -np.round(16384 * np.sin(2 * np.pi * exponent / 32))):
        problems.append("twiddle sines differ from direct rounding")
    return problems


def test_twiddle_folding():
    cos_e, sin_e = model.twiddle_coefficients(np.arange(32))
    expect_clean(check_twiddles(cos_e, sin_e))
    expect_problems(check_twiddles(cos_e, -sin_e), "on conjugated twiddles")


def check_no_ties(values):
    fraction = np.abs(values - np.floor(values) - 0.5)
    return [f"a table value lies {fraction.min():.2e} from a rounding tie"] if fraction.min() < 1e-6 else []


def test_tables_have_no_ties():
    # Round half up and round half even agree unless a value sits on a tie
    steps = np.arange(129)
    for values in (16384 * np.cos(np.pi * steps / 512), 16384 * np.sin(np.pi * steps / 512),
                   16384 * np.cos(2 * np.pi * np.arange(5) / 32),
                   16384 * np.sin(2 * np.pi * np.arange(5) / 32)):
        expect_clean(check_no_ties(values))
    expect_problems(check_no_ties(np.array([16384 * 0.75 + 0.5])), "on a tie")


# Phase factor

def phase_tolerance():
    residual = 32 * 2 * np.pi / 65536
    curvature = 16384 * residual ** 2 / 2
    slope = 16384 * residual * abs(101 / (2 * np.pi * 16) - 1)
    product = 3232 * 0.5 / 2 ** 20
    return 0.5 + 0.5 + curvature + slope + product


def check_phase_factor(w_r, w_i):
    turns = 2 * np.pi * np.arange(65536) / 65536
    error = max(np.abs(w_r - 16384 * np.cos(turns)).max(), np.abs(w_i + 16384 * np.sin(turns)).max())
    tolerance = phase_tolerance()
    return [f"phase factor error {error:.3f} above {tolerance:.3f}"] if error > tolerance else []


def test_phase_factor():
    w_r, w_i = model.phase_factor(np.arange(65536))
    expect_clean(check_phase_factor(w_r, w_i))
    w_r, w_i = model.phase_factor((np.arange(65536) + 1) % 65536)
    expect_problems(check_phase_factor(w_r, w_i), "with the phase off by one step")


# Transforms

def transform_tolerance():
    # Bound the error of both twiddle steps and let each butterfly double it
    first = 4 * 32768 * math.sqrt(2) * 0.5 * math.sqrt(2) / 16384 + 0.5 * math.sqrt(2)
    second = 16 * 32768 * math.sqrt(2) * 0.5 * math.sqrt(2) / 16384 + 0.5 * math.sqrt(2)
    return 2 * (4 * first + second)


def check_transform(full_r, full_i, expected):
    problems = []
    error = np.abs(full_r + 1j * full_i - expected).max()
    if error > transform_tolerance():
        problems.append(f"transform error {error:.1f} above {transform_tolerance():.1f}")
    output = model.transform_output(full_r, "test") + 1j * model.transform_output(full_i, "test")
    wanted = np.clip(expected.real / 32, -32768, 32767) + 1j * np.clip(expected.imag / 32, -32768, 32767)
    limit = transform_tolerance() / 32 + 0.5
    if np.abs(output.real - wanted.real).max() > limit or np.abs(output.imag - wanted.imag).max() > limit:
        problems.append("16-bit transform output off by more than its rounding")
    return problems


def random_rows(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-32768, 32768, (64, 32)), rng.integers(-32768, 32768, (64, 32))


def test_row_transform():
    x_r, x_i = random_rows(1)
    expected = np.fft.fft(x_r + 1j * x_i, axis=1)[:, model.BITREV]
    full_r, full_i = model.row_transform(x_r, x_i)
    expect_clean(check_transform(full_r, full_i, expected))

    stages = list(model.ROW_STAGES)
    stages[2] = ("T1", -model.FIRST_TWIDDLE, None, 19)
    full_r, full_i = model.run_stages(x_r, x_i, stages, "bad row", False)
    expect_problems(check_transform(full_r, full_i, expected), "with conjugated twiddles")


def test_column_transform():
    x_r, x_i = random_rows(2)
    expected = np.fft.fft(x_r + 1j * x_i, axis=1)
    full_r, full_i = model.column_transform(x_r[:, model.BITREV], x_i[:, model.BITREV])
    expect_clean(check_transform(full_r, full_i, expected))

    stages = list(model.COLUMN_STAGES)
    stages[5] = ("B", 8, 16, 21)
    full_r, full_i = model.run_stages(x_r[:, model.BITREV], x_i[:, model.BITREV], stages,
                                      "bad column", False)
    expect_problems(check_transform(full_r, full_i, expected), "with -j before the butterfly")


# Widths

def check_linear_map(response, expected):
    error = np.abs(response - expected).max()
    return [f"linear map differs from the DFT by {error:.2e}"] if error > 1e-9 else []


def test_width_analysis_map():
    dft = np.exp(-2j * np.pi * np.outer(np.arange(32), np.arange(32)) / 32)
    row = list(model.linear_map(model.ROW_STAGES, False))[-1][2]
    column = list(model.linear_map(model.COLUMN_STAGES, True))[-1][2]
    expect_clean(check_linear_map(row, dft[:, model.BITREV]))
    expect_clean(check_linear_map(column, dft[model.BITREV, :]))
    expect_problems(check_linear_map(column, dft), "on the wrong input order")


def check_widths(lines):
    return [f"{name} {label} needs {needed} bits, has {width}"
            for name, label, width, low, high, needed in lines if needed > width]


def test_worst_case_widths():
    lines = model.widths_report()
    expect_clean(check_widths(lines))
    narrow = [(name, label, width - 1, low, high, needed) for name, label, width, low, high, needed in lines]
    expect_problems(check_widths(narrow), "with every width one bit smaller")

    # Run the worst row input against a stage one bit too narrow
    stages = list(model.ROW_STAGES)
    stages[1] = ("B", 8, 16, 17)
    response = list(model.linear_map(model.ROW_STAGES, False))[1][2]
    inputs_r, inputs_i = model.worst_inputs(response)
    try:
        model.run_stages(inputs_r, inputs_i, stages, "narrow row", False)
    except model.WidthError:
        return
    raise AssertionError("a 17-bit stage B passed the worst input")


# Corner turn

def check_headroom(values, wanted):
    got = model.headroom(np.array(values), np.zeros(1, dtype=np.int64))
    return [f"headroom of {values} is {got}, not {wanted}"] if got != wanted else []


def test_headroom():
    for values, wanted in (([0], 10), ([-16384], 1), ([16384], 0), ([-16385], 0), ([15], 10),
                           ([-32], 10), ([32], 9), ([511, -512], 6)):
        expect_clean(check_headroom(values, wanted))
    expect_problems(check_headroom([-16384], 0), "on -16384 with headroom 0")


# Calibration

def scalar_calibration(x_i, x_q, word, revision):
    g_r = (word & 0xFFFF) - ((word & 0x8000) << 1)
    g_q = ((word >> 16) & 0xFFFF) - (((word >> 16) & 0x8000) << 1)
    if revision == "base":
        sums = (x_i * g_r, x_q * g_r)
    else:
        sums = (x_i * g_r - x_q * g_q, x_i * g_q + x_q * g_r)
    return tuple(min(32767, max(-32768, (value + 512) >> 10)) for value in sums)


def check_calibration(calibrate, x_i, x_q, words):
    problems = []
    for revision in ("base", "final"):
        c_i, c_q = calibrate(x_i, x_q, words, revision)
        for n in range(len(x_i)):
            wanted = scalar_calibration(int(x_i[n]), int(x_q[n]), int(words[n]), revision)
            if (int(c_i[n]), int(c_q[n])) != wanted:
                problems.append(f"{revision} sample {n}: {int(c_i[n])}, {int(c_q[n])} for {wanted}")
    return problems


def test_calibration():
    rng = np.random.default_rng(3)
    x_i = np.concatenate([rng.integers(-2048, 2048, 2000), [-2048, 2047, -2048, 2047]])
    x_q = np.concatenate([rng.integers(-2048, 2048, 2000), [-2048, -2048, 2047, 2047]])
    words = np.concatenate([rng.integers(0, 1 << 32, 2000), [0x80008000, 0x7FFF8000,
                                                             0x80007FFF, 0x7FFF7FFF]])
    expect_clean(check_calibration(model.calibrate, x_i, x_q, words))

    def swapped(x_i, x_q, words, revision):
        return model.calibrate(x_i, x_q, (words >> 16) | ((words & 0xFFFF) << 16), revision)
    expect_problems(check_calibration(swapped, x_i, x_q, words), "on swapped gain halves")


# Final calibration product

def check_final_product(c_i, c_q, x_i, x_q, gain):
    # Compare with the double complex product, which only the rounding may leave
    exact = (x_i + 1j * x_q) * gain / 1024
    wanted = np.clip(exact.real, -32768, 32767) + 1j * np.clip(exact.imag, -32768, 32767)
    error = max(np.abs(c_i - wanted.real).max(), np.abs(c_q - wanted.imag).max())
    return [f"calibrated value {error:.3f} from the double product"] if error > 0.5 else []


def final_product_inputs():
    rng = np.random.default_rng(5)
    x_i = rng.integers(-2048, 2048, 20000)
    x_q = rng.integers(-2048, 2048, 20000)
    words = np.concatenate([make_cases.complex_gain_words(rng, 10000),
                            rng.integers(0, 1 << 32, 10000)])
    return x_i, x_q, words


def test_final_against_double():
    x_i, x_q, words = final_product_inputs()
    g_r, g_q = model.gains(words)
    model.reset_records()
    c_i, c_q = model.calibrate(x_i, x_q, words, "final")
    print(f"    saturated {model.SATURATIONS}")
    expect_problems(check_final_product(c_i, c_q, x_i, x_q, g_r - 1j * g_q), "on conjugated gains")
    expect_clean(check_final_product(c_i, c_q, x_i, x_q, g_r + 1j * g_q))


def exact_final_sums(x_i, x_q, word):
    g_r = (word & 0xFFFF) - ((word & 0x8000) << 1)
    g_q = ((word >> 16) & 0xFFFF) - (((word >> 16) & 0x8000) << 1)
    return x_i * g_r - x_q * g_q, x_i * g_q + x_q * g_r


def check_final_widths(x_i, x_q, words):
    problems = []
    model.reset_records()
    try:
        model.calibrate(x_i, x_q, words, "final")
    except model.WidthError as error:
        problems.append(str(error))

        # Name the inputs whose exact sums leave the stated width
        low, high = model.width_limits(model.SUM_BITS)
        for n in range(len(x_i)):
            sums = exact_final_sums(int(x_i[n]), int(x_q[n]), int(words[n]))
            if any(not low <= value + offset <= high for value in sums for offset in (0, 512)):
                problems.append(f"x ({x_i[n]}, {x_q[n]}) with word {int(words[n]):#010x}"
                                f" gives sums {sums}")
    return problems


def extreme_grid():
    samples = (-2048, -2047, -1, 0, 1, 2047)
    gains = (-32768, -32767, -256, -255, -1, 0, 1, 255, 256, 32767)
    grid = np.array([(a, b, r, q) for a in samples for b in samples for r in gains for q in gains])
    words = (grid[:, 2] & 0xFFFF) | ((grid[:, 3] & 0xFFFF) << 16)
    return grid[:, 0], grid[:, 1], words


def test_final_widths():
    x_i, x_q, words = extreme_grid()

    # Run the grid against a 28-bit sum, which x = (-2048, -2048) with word 0x80008000 must overflow
    stated = model.SUM_BITS
    model.SUM_BITS = 28
    try:
        expect_problems(check_final_widths(x_i, x_q, words), "with 28-bit sums")
    finally:
        model.SUM_BITS = stated

    problems = check_final_widths(x_i, x_q, words)
    for name in sorted(model.PEAKS):
        if name.startswith("calibration"):
            low, high, bits = model.PEAKS[name]
            print(f"    {name:28} {low:11} to {high:11} of {bits} bits")
    expect_clean(problems)


# Framing

def check_framing(words, frames, dropped, filled, error):
    problems = []
    framing = model.frame_samples(words)
    got = [(frame.bin, frame.zone, frame.received) for frame in framing.frames]
    if got != frames:
        problems.append(f"frames {got}, not {frames}")
    if (framing.dropped, framing.filled, framing.frame_error) != (dropped, filled, error):
        problems.append(f"dropped {framing.dropped}, filled {framing.filled},"
                        f" error {framing.frame_error}")
    for frame in framing.frames:
        if np.any(frame.x_i[frame.received:]) or np.any(frame.x_q[frame.received:]):
            problems.append("missing samples are not zero")
    return problems


def framing_words(count, first, bin=3, zone=4, value=5):
    return [model.pack_sample(value, -value, zone, bin, first and n == 0) for n in range(count)]


def test_framing():
    whole = framing_words(1024, True)
    cases = [
        ("stray samples", framing_words(7, False) + whole, [(3, 4, 1024)], 7, 0, True),
        ("early first", framing_words(300, True, 9, 1) + whole, [(9, 1, 300), (3, 4, 1024)], 0,
         724, True),
        ("extra samples", whole + framing_words(5, False), [(3, 4, 1024)], 5, 0, True),
        ("no first", framing_words(1024, False) + whole, [(3, 4, 1024)], 1024, 0, True),
        ("clean", whole + whole, [(3, 4, 1024), (3, 4, 1024)], 0, 0, False),
    ]
    for label, words, frames, dropped, filled, error in cases:
        print(f"    {label}")
        expect_clean(check_framing(words, frames, dropped, filled, error))
    expect_problems(check_framing(whole + framing_words(5, False), [(3, 4, 1024)], 0, 0, False),
                    "when extra samples are called clean")

    # Refuse a stream that ends inside a frame
    try:
        model.frame_samples(framing_words(1000, True))
    except ValueError:
        return
    raise AssertionError("a stream ending inside a frame was accepted")


# Whole chain

def check_chain(beams, reference, limit=-60.0):
    error = 10 * math.log10(np.sum(np.abs(beams - reference) ** 2) / np.sum(np.abs(reference) ** 2))
    return [f"chain error {error:.1f} dBc above {limit} dBc"] if error > limit else []


def test_chain_against_reference():
    rng = np.random.default_rng(4)
    configuration = make_cases.random_configuration(rng)
    for revision in ("base", "final"):
        x_i, x_q = make_cases.scene(rng, configuration, 21, 6, noise=1000.0, targets=2,
                                    amplitude=(100.0, 300.0))
        model.reset_records()
        result = model.process_frame(x_i, x_q, 21, 6, configuration, revision)
        g_r, g_q = model.gains(configuration.calibration)
        gain = (g_r + 1j * g_q * (revision == "final")) / 16384
        coefficient = make_cases.coefficient_of(configuration, 21, 6)
        reference = model.reference_frame(x_i + 1j * x_q, gain, coefficient)
        beams = (result.beam_i + 1j * result.beam_q) * 2.0 ** result.exponent
        print(f"    {revision}: beam_exp {result.exponent}, saturated {dict(model.SATURATIONS)}")
        expect_clean(check_chain(beams, reference))
        transposed = beams.reshape(32, 32).T.reshape(model.FRAME)
        expect_problems(check_chain(transposed, reference), "with beams in row order")


# Error budget

def check_budget(figures):
    margin = figures["input"] - figures["internal"]
    if margin < error_budget.REQUIRED_MARGIN:
        return [f"internal chain noise only {margin:.2f} dB below the input"]
    return []


def budget_test(revision):
    figures = error_budget.budget(revision)
    print(f"    {revision}: internal {figures['internal']:.2f} dBc, input {figures['input']:.2f} dBc")
    expect_problems(check_budget(dict(figures, internal=figures["output"])),
                    "on the 16-bit output figure")
    expect_clean(check_budget(figures))


def test_error_budget():
    budget_test("base")


def test_final_error_budget():
    budget_test("final")


# Committed vectors

GENERATED = {}


def generated_cases():
    # Generate the cases once for all tests
    if not GENERATED:
        GENERATED["files"], GENERATED["saturations"] = make_cases.generate()
    return GENERATED["files"], GENERATED["saturations"]


def check_vectors(generated, folder):
    problems = []
    for path, _, file_names in os.walk(folder):
        name = os.path.relpath(path, folder).replace(os.sep, "/")
        if file_names and name not in generated:
            problems.append(f"{name} is not a generated case")
    for name, files in generated.items():
        for file_name, lines in files.items():
            path = os.path.join(folder, name, file_name)
            if not os.path.exists(path):
                problems.append(f"{name}/{file_name} is missing")
                continue
            with open(path) as handle:
                if handle.read() != "\n".join(lines) + "\n":
                    problems.append(f"{name}/{file_name} differs from the generator")
    return problems


def test_committed_vectors():
    generated, _ = generated_cases()

    # The low-power bench's own case has a generator of its own
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "lp"))
    import make_stopped_case
    generated = dict(generated)
    for name, (files, _) in make_stopped_case.generated().items():
        generated[f"lp/{name}"] = files

    # So have the framing bench's cases
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "framing"))
    import make_framing_cases
    for name, (files, _) in make_framing_cases.generated().items():
        generated[name] = files
    expect_clean(check_vectors(generated, make_cases.CASES_FOLDER))
    for name in ("point", "final/point"):
        changed = {case: dict(files) for case, files in generated.items()}
        changed[name]["beams.hex"] = list(generated[name]["beams.hex"])
        changed[name]["beams.hex"][5] = "0000000000"
        expect_problems(check_vectors(changed, make_cases.CASES_FOLDER), f"on a changed {name} beam")
    expect_problems(check_vectors({"point": generated["point"]}, make_cases.CASES_FOLDER),
                    "with the other cases left out")


def check_coverage(totals):
    problems = []
    for stage in make_cases.CALIBRATION_PARTS:
        low, high = totals.get(stage, (0, 0))
        if not low or not high:
            problems.append(f"{stage} saturated {low} low and {high} high")
    return problems


def test_final_saturation_coverage():
    _, saturations = generated_cases()
    totals = make_cases.calibration_totals(saturations, "final")
    for stage, (low, high) in totals.items():
        print(f"    {stage}: {low} low, {high} high")
    expect_clean(check_coverage(totals))
    expect_problems(check_coverage(dict(totals, **{"calibration q": (totals["calibration q"][0], 0)})),
                    "with no c_q high")
    expect_problems(check_coverage(make_cases.calibration_totals(saturations, "none")),
                    "on no cases")


# Tests that fail on a known miss of the design, with the reason; each still runs and must still fail
LISTED_MISSES = {
    "test_final_error_budget": "the final's chain noise at full precision is 5.93 dB below the input's "
                               "at a gain phase of 0.7 rad, 0.07 dB short of the 6 dB budget (model/README.rst)",
}


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    missed = 0
    for name, test in tests:
        print(f"  {name}")
        try:
            test()
        except Exception:
            if name in LISTED_MISSES:
                missed += 1
                print(f"  {name} FAILED as listed: {LISTED_MISSES[name]}")
                continue
            failed += 1
            print(f"  {name} FAILED")
            traceback.print_exc()
        else:
            if name in LISTED_MISSES:
                failed += 1
                print(f"  {name} passed but is listed as a miss: take it off LISTED_MISSES")
                continue
            passed += 1
            print(f"  {name} passed")
    for name in LISTED_MISSES:
        if name not in globals():
            failed += 1
            print(f"  listed miss {name} is not a test")
    print(f"{passed} passed, {failed} failed, {missed} listed misses")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
