import sys

import numpy as np

import cg
from gen_cases import Channel, vector_pairs

SYMBOLS = 4
SUBCARRIERS = 12
PRBS = 24

SCENARIOS = [
    ("4 layers, -6 dB", 4, -6.0, 0.0),
    ("4 layers, 15 dB", 4, 15.0, 0.0),
    ("8 layers, -6 dB", 8, -6.0, 0.0),
    ("8 layers, 15 dB", 8, 15.0, 0.0),
    ("8 layers, correlated, -6 dB", 8, -6.0, 0.7),
    ("8 layers, correlated, 15 dB", 8, 15.0, 0.7),
]


def to_complex(pairs):
    return np.array([complex(i_part, q_part) for i_part, q_part in pairs]) / (1 << 12)


def evm_db(estimates, references):
    error = np.sum(np.abs(estimates - references) ** 2)
    return 10.0 * np.log10(error / np.sum(np.abs(references) ** 2))


def float_cg(gram, b, x0):
    """The same recursion in double precision."""
    x = x0.copy()
    r = b - gram @ x
    p = r.copy()
    rr = np.vdot(r, r).real
    for _ in range(cg.ITERATIONS):
        q = gram @ p
        d = np.vdot(p, q).real
        if d <= 0:
            p = r.copy()
            continue
        alpha = rr / d
        x = x + alpha * p
        r = r - alpha * q
        rr_new = np.vdot(r, r).real
        p = r + (rr_new / rr) * p
        rr = rr_new
    return x


def scenario(layers, snr_db, correlation, seed):
    rng = np.random.default_rng(seed)
    exact = []
    floating = []
    warm = []
    cold = []
    sent = []
    for _ in range(PRBS):
        channel = Channel(rng, snr_db, correlation=correlation, layers=layers)
        vectors, symbols = channel.receive(SUBCARRIERS * SYMBOLS)
        pairs = [vector_pairs(v) for v in vectors]
        active = slice(0, layers)
        gram = channel.gram[active, active]

        solutions = cg.solve_burst(channel.matrix, layers, SYMBOLS, pairs)
        for index, (b, x) in enumerate(zip(vectors, solutions)):
            if index < SYMBOLS:
                x0 = np.zeros(layers, dtype=complex)
            else:
                x0 = floating[-SYMBOLS]
            floating.append(float_cg(gram, b[active], x0))
            exact.append(np.linalg.solve(gram, b[active]))
            warm.append(to_complex(x)[active])
        for b, s in zip(pairs, symbols):
            x, _ = cg.solve_re(channel.matrix, b, [(0, 0)] * cg.LAYERS, layers)
            cold.append(to_complex(x)[active])
            sent.append(s[active])

    exact, floating, warm, cold, sent = (np.concatenate(v)
                                         for v in (exact, floating, warm, cold, sent))
    return (evm_db(warm, floating), evm_db(warm, exact), evm_db(cold, exact),
            evm_db(exact, sent), evm_db(warm, sent), evm_db(cold, sent))


def main():
    columns = ["case", "fixed vs float CG", "fixed vs exact", "x0 = 0 vs exact",
               "exact vs sent", "fixed vs sent", "x0 = 0 vs sent"]
    rows = []
    for seed, (name, layers, snr_db, correlation) in enumerate(SCENARIOS, start=10):
        figures = scenario(layers, snr_db, correlation, seed)
        rows.append([name] + [f"{value:.1f}" for value in figures])

    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
