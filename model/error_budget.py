# Feldspar-BF error budget

import math
import sys

import numpy as np

import feldspar_model as model

BIN_BASE = 0x1234
BIN_STEP = 0x0321
BIN = 77
ZONE_WORD = 0x5A3C9B
COLUMN_FREQUENCY = 7
ROW_FREQUENCY = 21
REQUIRED_MARGIN = 6.0
REVISIONS = ("base", "final")

# Unit gain at 0.7 rad for the final revision
FINAL_GAIN = np.round(16384 * np.exp(0.7j))
FINAL_GAIN_WORD = (int(FINAL_GAIN.real) & 0xFFFF) | ((int(FINAL_GAIN.imag) & 0xFFFF) << 16)


def decibels(error, signal):
    power = np.sum(np.abs(error) ** 2)
    if power == 0:
        return -math.inf
    return 10 * math.log10(power / np.sum(np.abs(signal) ** 2))


def gain_word(revision):
    return 0x00004000 if revision == "base" else FINAL_GAIN_WORD


def point_configuration(revision):
    words = np.full(model.FRAME, gain_word(revision), dtype=np.int64)
    return model.Configuration(BIN_BASE, BIN_STEP, [ZONE_WORD], words)


def budget(revision="base"):
    configuration = point_configuration(revision)
    g_r, g_q = model.gains(gain_word(revision))
    gain = complex(int(g_r), int(g_q)) / 16384
    coefficient = model.frame_coefficient(BIN_BASE, BIN_STEP, BIN, ZONE_WORD)
    exact, x_i, x_q = model.focused_point_target(coefficient, COLUMN_FREQUENCY, ROW_FREQUENCY)
    quantized = x_i + 1j * x_q

    # Run the fixed-point chain
    model.reset_records()
    result = model.process_frame(x_i, x_q, BIN, 0, configuration, revision)
    scale = 2.0 ** result.exponent
    internal = (result.full_i + 1j * result.full_q) * scale / 32
    beams = (result.beam_i + 1j * result.beam_q) * scale

    # Run the double reference on both inputs
    reference = model.reference_frame(quantized, gain, coefficient)
    unquantized = model.reference_frame(exact, gain, coefficient)

    figures = {
        "revision": revision,
        "gain": gain,
        "exponent": result.exponent,
        "beam": int(np.argmax(np.abs(beams))),
        "input": decibels(unquantized - reference, unquantized),
        "internal": decibels(internal - reference, reference),
        "output": decibels(beams - reference, reference),
        "floor": decibels(np.round(reference / scale) * scale - reference, reference),
        "uniform": 10 * math.log10(2 * model.FRAME * scale ** 2 / 12 / np.sum(np.abs(reference) ** 2)),
        "saturations": dict(model.SATURATIONS),
    }

    # Split the internal noise by stage
    exact_factor = np.exp(-2j * np.pi * model.exact_turns(coefficient))
    factor = (result.w_r + 1j * result.w_i) / 16384
    calibrated = result.c_i + 1j * result.c_q
    premultiplied = result.p_i + 1j * result.p_q
    rows = result.rows_i + 1j * result.rows_q
    rows_exact = np.fft.fft(premultiplied.reshape(model.SIDE, model.SIDE), axis=1) / 32
    columns = result.full_i + 1j * result.full_q
    columns_exact = np.fft.fft(rows.T * 2.0 ** result.headroom, axis=1).reshape(model.FRAME)
    figures["stages"] = [
        ("calibration product", decibels(calibrated - quantized * gain * 16, quantized * gain * 16)),
        ("phase factor", decibels(factor - exact_factor, exact_factor)),
        ("premultiplier rounding", decibels(premultiplied - calibrated * factor,
                                            calibrated * factor)),
        ("row transform output", decibels(rows - rows_exact, rows_exact)),
        ("column transform", decibels(columns - columns_exact, columns_exact)),
    ]
    return figures


def phase_rounding():
    coefficient = model.frame_coefficient(BIN_BASE, BIN_STEP, BIN, ZONE_WORD)
    _, x_i, x_q = model.focused_point_target(coefficient, COLUMN_FREQUENCY, ROW_FREQUENCY)
    reference = model.reference_frame(x_i + 1j * x_q, 1.0, coefficient)
    figures = {}
    for bits in (14, 15, 16):
        rounded = model.reference_frame(x_i + 1j * x_q, 1.0, coefficient, phase_bits=bits)
        figures[bits] = decibels(rounded - reference, reference)
    return figures


def line(label, value, margin=None, verdict=""):
    shown = "exact" if value == -math.inf else f"{value:.2f}"
    below = "" if margin is None else f"{margin:8.2f}"
    print(f"  {label:38} {shown:>8} {below:>8}  {verdict}".rstrip())


def report(figures):
    gain = figures["gain"]
    requirement = figures["input"] - REQUIRED_MARGIN
    saturated = sum(low + high for low, high in figures["saturations"].values())
    print(f"Running the {figures['revision']} revision, gain {gain.real:.5f}{gain.imag:+.5f}j"
          f" (|g| {abs(gain):.5f}, {math.degrees(math.atan2(gain.imag, gain.real)):.2f} deg)")
    print(f"  beam {figures['beam']} (k {COLUMN_FREQUENCY}, m {ROW_FREQUENCY}),"
          f" beam_exp {figures['exponent']}, {saturated} saturated values")
    print(f"  {'figure':38} {'dBc':>8} {'margin':>8}  (margin: dB below the input noise)")
    line("12-bit input quantization noise", figures["input"])
    line("requirement for the chain noise", requirement, REQUIRED_MARGIN)

    # Judge the full-precision figure only
    margin = figures["input"] - figures["internal"]
    meets = margin >= REQUIRED_MARGIN
    verdict = "meets" if meets else "misses"
    line("(a) column output, full precision", figures["internal"], margin,
         f"{verdict} the requirement by {abs(margin - REQUIRED_MARGIN):.2f} dB")
    line("(b) 16-bit beam port", figures["output"], figures["input"] - figures["output"],
         "set by the beam format")
    line("16-bit beam floor, this target", figures["floor"])
    line("16-bit beam floor, uniform rounding", figures["uniform"])
    print("  Contributions to (a), each stage given its own input")
    for label, value in figures["stages"]:
        line(label, value)
    print()
    return meets


def main():
    print("Full-scale focused point target, every element at the same gain")
    print()
    failed = False
    for revision in REVISIONS:
        figures = budget(revision)
        numbers = [figures[key] for key in ("input", "internal", "output", "floor")]
        if not all(math.isfinite(value) for value in numbers):
            print(f"  {revision}: a figure could not be computed: {numbers}")
            failed = True
            continue
        failed = not report(figures) or failed

    print("Phase rounding alone")
    input_noise = budget("base")["input"]
    for bits, measured in phase_rounding().items():
        formula = 5.17 - 6.02 * bits
        verdict = "meets" if measured <= input_noise - REQUIRED_MARGIN else "misses"
        line(f"P = {bits} (formula {formula:.2f})", measured, input_noise - measured,
             f"{verdict} the requirement")
    print()
    print("error budget:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
