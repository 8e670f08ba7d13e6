#!/usr/bin/env python3
# Transform reference and stimulus for the unit test

import argparse
import pathlib

import numpy as np

POSITIONS = np.arange(32)
BIT_REVERSE = np.array([int(f"{p:05b}"[::-1], 2) for p in range(32)])


def bit(values, k):
    return (values >> k) & 1


def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def check_width(label, width, *parts):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for part in parts:
        if part.min() < low or part.max() > high:
            raise SystemExit(f"reference: {label} leaves {width} bits")


def twiddle(r, i, exponent, width):
    # W^e = (C + j S') / 16384
    c = np.round(16384 * np.cos(2 * np.pi * exponent / 32)).astype(np.int64)
    s = -np.round(16384 * np.sin(2 * np.pi * exponent / 32)).astype(np.int64)
    out_r = rnd(r * c - i * s, 14)
    out_i = rnd(r * s + i * c, 14)
    check_width("twiddle", width, out_r, out_i)
    return out_r, out_i


def butterfly(r, i, span, width, rotate_bit=None, transposed=False):
    # Pair position p with p + span, p having bit span clear
    r = r.copy()
    i = i.copy()
    low = POSITIONS[(POSITIONS & span) == 0]
    high = low + span
    ur, ui = r[:, low], i[:, low]
    vr, vi = r[:, high], i[:, high]
    turn = np.zeros(low.shape, bool) if rotate_bit is None else bit(low, rotate_bit) == 1
    if not transposed:
        vr, vi = np.where(turn, vi, vr), np.where(turn, -vr, vi)
    sr, si = ur + vr, ui + vi
    dr, di = ur - vr, ui - vi
    if transposed:
        dr, di = np.where(turn, di, dr), np.where(turn, -dr, di)
    r[:, low], i[:, low], r[:, high], i[:, high] = sr, si, dr, di
    check_width(f"span {span}", width, r, i)
    return r, i


EXPONENT_T1 = (POSITIONS & 7) * (bit(POSITIONS, 4) + 2 * bit(POSITIONS, 3))
EXPONENT_T2 = 4 * bit(POSITIONS, 0) * (bit(POSITIONS, 2) + 2 * bit(POSITIONS, 1))


def saturate_output(r, i):
    r, i = rnd(r, 5), rnd(i, 5)
    clipped = int(np.sum((r < -32768) | (r > 32767)) + np.sum((i < -32768) | (i > 32767)))
    return np.clip(r, -32768, 32767), np.clip(i, -32768, 32767), clipped


def check_dft(label, inputs, outputs, order):
    # Compare with the float transform, away from saturation
    spectrum = np.fft.fft(inputs, axis=1)[:, order] / 32
    result = outputs[0] + 1j * outputs[1]
    unclipped = (np.abs(spectrum.real) < 32000) & (np.abs(spectrum.imag) < 32000)
    error = np.abs(result - spectrum)[unclipped].max()
    print(f"reference: {label} within {error:.2f} of the float transform, {outputs[2]} parts saturated")
    if error > 2.0 or outputs[2] == 0:
        raise SystemExit(f"reference: {label} disagrees with the float transform")


def row_transform(r, i):
    # Decimation in frequency, natural input, output p = X[bitrev p]
    r, i = butterfly(r, i, 16, 17)
    r, i = butterfly(r, i, 8, 18, rotate_bit=4)
    r, i = twiddle(r, i, EXPONENT_T1, 19)
    r, i = butterfly(r, i, 4, 20)
    r, i = butterfly(r, i, 2, 21, rotate_bit=2)
    r, i = twiddle(r, i, EXPONENT_T2, 21)
    r, i = butterfly(r, i, 1, 22)
    return saturate_output(r, i)


def column_transform(r, i):
    # Decimation in time, input p = x[bitrev p], natural output
    r, i = butterfly(r, i, 1, 17, transposed=True)
    r, i = twiddle(r, i, EXPONENT_T2, 18)
    r, i = butterfly(r, i, 2, 19, rotate_bit=2, transposed=True)
    r, i = butterfly(r, i, 4, 20, transposed=True)
    r, i = twiddle(r, i, EXPONENT_T1, 20)
    r, i = butterfly(r, i, 8, 21, rotate_bit=4, transposed=True)
    r, i = butterfly(r, i, 16, 22, transposed=True)
    return saturate_output(r, i)


def make_rows(rng, count, reverse):
    # Mix uniform, full-scale, saturating and extreme rows
    r = np.zeros((count, 32), np.int64)
    i = np.zeros((count, 32), np.int64)
    for n in range(count):
        kind = n % 6
        if kind == 0:
            r[n] = rng.integers(-32768, 32768, 32)
            i[n] = rng.integers(-32768, 32768, 32)
        elif kind == 1:
            r[n] = rng.choice([-32768, 32767], 32)
            i[n] = rng.choice([-32768, 32767], 32)
        elif kind == 2:
            k = rng.integers(32)
            phase = 2 * np.pi * (POSITIONS * k / 32 + rng.random())
            tone = 32767 * np.sqrt(2) * np.exp(1j * phase)
            r[n] = np.clip(np.round(tone.real), -32768, 32767)
            i[n] = np.clip(np.round(tone.imag), -32768, 32767)
            if reverse:
                r[n], i[n] = r[n][BIT_REVERSE], i[n][BIT_REVERSE]
        elif kind == 3:
            r[n] = -32768
            i[n] = rng.choice([-32768, 32767])
        elif kind == 4:
            r[n] = rng.integers(-64, 64, 32)
            i[n] = rng.integers(-64, 64, 32)
        else:
            r[n, rng.integers(32)] = rng.choice([-32768, 32767])
            i[n, rng.integers(32)] = rng.choice([-32768, 32767])
    return r, i


def make_schedule(rng, rows):
    # One entry per cycle: (hold, valid, word index or -1)
    cycles = []
    word = 0

    def idle(count, hold_rate=0.0):
        for _ in range(count):
            cycles.append((int(rng.random() < hold_rate), 0, -1))

    def send(row_count, valid_rate, hold_rate):
        nonlocal word
        left = 32 * row_count
        while left:
            hold = int(rng.random() < hold_rate)
            valid = int(rng.random() < valid_rate)
            if valid and not hold:
                cycles.append((0, 1, word))
                word += 1
                left -= 1
            else:
                # A held cycle may still show a word, which must be ignored
                cycles.append((hold, valid, -1))

    segments = []

    # Isolated row followed by silence
    segments.append(("isolated", word // 32, 1))
    send(1, 1.0, 0.0)
    idle(100)

    # Back-to-back rows
    segments.append(("back-to-back", word // 32, 8))
    send(8, 1.0, 0.0)
    idle(100)

    # Random gaps and holds
    start = word // 32
    random_rows = rows - word // 32
    for _ in range(random_rows):
        send(1, rng.choice([1.0, 0.9, 0.6, 0.3]), rng.choice([0.0, 0.05, 0.2, 0.5]))
        if rng.random() < 0.3:
            idle(int(rng.integers(1, 60)), rng.choice([0.0, 0.3, 0.8]))
    segments.append(("random", start, random_rows))
    idle(60, 0.5)
    idle(120)
    return cycles, segments


def to_hex16(values):
    return [f"{v & 0xffff:04x}" for v in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=70)
    args = parser.parse_args()
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    row_r, row_i = make_rows(rng, args.rows, reverse=False)
    col_r, col_i = make_rows(rng, args.rows, reverse=True)
    expected = {
        "dif": row_transform(row_r, row_i),
        "dit": column_transform(col_r, col_i),
    }
    check_dft("row transform", row_r + 1j * row_i, expected["dif"], BIT_REVERSE)
    check_dft("column transform", (col_r + 1j * col_i)[:, BIT_REVERSE], expected["dit"], POSITIONS)
    cycles, segments = make_schedule(rng, args.rows)

    # Words of a held or empty cycle carry noise
    flat = [a.reshape(-1) for a in (row_r, row_i, col_r, col_i)]
    with open(out / "stimulus.txt", "w") as f:
        for hold, valid, index in cycles:
            if index >= 0:
                words = [v[index] for v in flat]
            else:
                words = list(rng.integers(-32768, 32768, 4))
            f.write(f"{hold} {valid} " + " ".join(to_hex16(words)) + "\n")

    for name, (r, i, _) in expected.items():
        with open(out / f"expected_{name}.txt", "w") as f:
            for a, b in zip(to_hex16(r.reshape(-1)), to_hex16(i.reshape(-1))):
                f.write(f"{a} {b}\n")

    with open(out / "segments.txt", "w") as f:
        for name, first, count in segments:
            f.write(f"{name} {first} {count}\n")
    print(f"reference: {args.rows} rows, {len(cycles)} cycles")


if __name__ == "__main__":
    main()
