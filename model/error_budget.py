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


def decibels(error, signal):
    return 10 * math.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(signal) ** 2))


def point_configuration():
    words = np.full(model.FRAME, 16384, dtype=np.int64)
    return model.Configuration(BIN_BASE, BIN_STEP, [ZONE_WORD], words)


def budget():
    configuration = point_configuration()
    coefficient = model.frame_coefficient(BIN_BASE, BIN_STEP, BIN, ZONE_WORD)
    exact, x_i, x_q = model.focused_point_target(coefficient, COLUMN_FREQUENCY, ROW_FREQUENCY)
    quantized = x_i + 1j * x_q

    # Run the fixed-point chain
    result = model.process_frame(x_i, x_q, BIN, 0, configuration)
    scale = 2.0 ** result.exponent
    internal = (result.full_i + 1j * result.full_q) * scale / 32
    beams = (result.beam_i + 1j * result.beam_q) * scale

    # Run the double reference on both inputs
    reference = model.reference_frame(quantized, 1.0, coefficient)
    unquantized = model.reference_frame(exact, 1.0, coefficient)

    figures = {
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
    premultiplied = result.p_i + 1j * result.p_q
    rows = result.rows_i + 1j * result.rows_q
    rows_exact = np.fft.fft(premultiplied.reshape(model.SIDE, model.SIDE), axis=1) / 32
    columns = result.full_i + 1j * result.full_q
    columns_exact = np.fft.fft(rows.T * 2.0 ** result.headroom, axis=1).reshape(model.FRAME)
    figures["stages"] = [
        ("phase factor", decibels(factor - exact_factor, exact_factor)),
        ("premultiplier rounding", decibels(premultiplied - quantized * 16 * factor,
                                            quantized * 16 * factor)),
        ("row transform output", decibels(rows - rows_exact, rows_exact)),
        ("column transform", decibels(columns - columns_exact, columns_exact)),
    ]

    # Measure the phase rounding alone
    for bits in (14, 15, 16):
        rounded = model.reference_frame(quantized, 1.0, coefficient, phase_bits=bits)
        figures[f"phase {bits}"] = decibels(rounded - reference, reference)
    return figures


def line(label, value, margin=None, verdict=""):
    below = "" if margin is None else f"{margin:8.2f}"
    print(f"  {label:38} {value:8.2f} {below:>8}  {verdict}".rstrip())


def main():
    print("Running the full-scale focused point target")
    figures = budget()
    requirement = figures["input"] - REQUIRED_MARGIN
    saturated = sum(low + high for low, high in figures["saturations"].values())
    print(f"  beam {figures['beam']} (k {COLUMN_FREQUENCY}, m {ROW_FREQUENCY}),"
          f" beam_exp {figures['exponent']}, {saturated} saturated values")
    print()
    print(f"  {'figure':38} {'dBc':>8} {'margin':>8}  (margin: dB below the input noise)")
    line("12-bit input quantization noise", figures["input"])
    line("requirement for the chain noise", requirement, REQUIRED_MARGIN)

    results = []
    for label, key in (("(a) column output, full precision", "internal"),
                       ("(b) 16-bit beam output", "output")):
        margin = figures["input"] - figures[key]
        meets = margin >= REQUIRED_MARGIN
        results.append(meets)
        verdict = "meets" if meets else "misses"
        line(label, figures[key], margin,
             f"{verdict} the requirement by {abs(margin - REQUIRED_MARGIN):.2f} dB")
    line("16-bit beam floor, this target", figures["floor"])
    line("16-bit beam floor, uniform rounding", figures["uniform"])
    print()

    print("  Contributions to (a), each stage given its own input")
    for label, value in figures["stages"]:
        line(label, value)
    print()

    print("  Phase rounding alone")
    for bits in (14, 15, 16):
        formula = 5.17 - 6.02 * bits
        measured = figures[f"phase {bits}"]
        verdict = "meets" if measured <= requirement else "misses"
        line(f"P = {bits} (formula {formula:.2f})", measured, figures["input"] - measured,
             f"{verdict} the requirement")
    return 0 if results[0] else 1


if __name__ == "__main__":
    sys.exit(main())
