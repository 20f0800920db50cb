"""Bit-exact conjugate-gradient solver for one resource element.

Complex values are (i, q) pairs of Python integers. G is an 8x8 list of
pairs, vectors are lists of eight pairs.
"""

import sys

LAYERS = 8
ITERATIONS = 2
FRACTION_BITS = 12


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def sat16(value):
    return sat(value, 16)


def sat24(value):
    return sat(value, 24)


def mv(G, v):
    result = []
    for row in G:
        acc_i = 0
        acc_q = 0
        for (g_i, g_q), (v_i, v_q) in zip(row, v):
            acc_i += g_i * v_i - g_q * v_q
            acc_q += g_i * v_q + g_q * v_i
        half = 1 << (FRACTION_BITS - 1)
        result.append((sat24((acc_i + half) >> FRACTION_BITS),
                       sat24((acc_q + half) >> FRACTION_BITS)))
    return result


def norm(v):
    return sum(c_i * c_i + c_q * c_q for c_i, c_q in v)


def dot(p, q):
    return sum(p_i * q_i + p_q * q_q for (p_i, p_q), (q_i, q_q) in zip(p, q))


def normalize16(value):
    length = value.bit_length()
    if length > 16:
        return value >> (length - 16), length
    return value << (16 - length), length


def fdiv(a, b):
    """Quotient a / b as (m, e) with a 16-bit mantissa, a >= 0, b > 0."""
    if a < 0 or b <= 0:
        raise ValueError(f"fdiv operands out of range: {a}, {b}")
    if a == 0:
        return (0, 0)

    ma, la = normalize16(a)
    mb, lb = normalize16(b)
    recip = ((1 << 32) - 1) // mb
    prod = ma * recip
    if prod >= 1 << 32:
        return (prod >> 17, la - lb - 15)
    return (prod >> 16, la - lb - 16)


def fscale(f, v):
    m, e = f
    t = m * v
    if e >= 0:
        return t << e
    return (t + (1 << (-e - 1))) >> -e


def sinr_code(v, s):
    """SINR code of one active layer from G[k][k].i and the noise scaling."""
    if v <= 0:
        return 0
    power = v * s
    if power == 0:
        return 0
    h = power.bit_length() - 1
    if h >= 3:
        fraction = (power >> (h - 3)) & 7
    else:
        fraction = (power << (3 - h)) & 7
    return 8 * h + fraction


def sinr_codes(G, s, layers):
    return [sinr_code(G[k][k][0], s) if k < layers else 0 for k in range(LAYERS)]


def mask_matrix(G, layers):
    return [[G[i][j] if i < layers and j < layers else (0, 0)
             for j in range(LAYERS)] for i in range(LAYERS)]


def mask_vector(v, layers):
    return [v[k] if k < layers else (0, 0) for k in range(LAYERS)]


def solve_re(G, b, x0, layers):
    """Solve G x = b from x0 with the residual step and two CG iterations.

    Returns the solution and a trace with one dict per step.
    """
    # x0 is masked as well, so inactive layers stay zero whatever the caller passes
    G = mask_matrix(G, layers)
    b = mask_vector(b, layers)
    x = mask_vector(x0, layers)

    # residual from the warm start
    q = mv(G, x)
    r = [(sat16(b_i - q_i), sat16(b_q - q_q)) for (b_i, b_q), (q_i, q_q) in zip(b, q)]
    p = list(r)
    rr = norm(r)
    trace = [{"step": "residual", "q": q, "x": list(x), "r": list(r), "rr": rr, "p": list(p)}]

    for iteration in range(1, ITERATIONS + 1):
        q = mv(G, p)
        d = dot(p, q)
        if d > 0:
            alpha = fdiv(rr, d)
            x = [(sat16(x_i + fscale(alpha, p_i)), sat16(x_q + fscale(alpha, p_q)))
                 for (x_i, x_q), (p_i, p_q) in zip(x, p)]
            r = [(sat16(r_i - fscale(alpha, q_i)), sat16(r_q - fscale(alpha, q_q)))
                 for (r_i, r_q), (q_i, q_q) in zip(r, q)]
            rr_new = norm(r)
            beta = fdiv(rr_new, rr)
            p = [(sat16(r_i + fscale(beta, p_i)), sat16(r_q + fscale(beta, p_q)))
                 for (r_i, r_q), (p_i, p_q) in zip(r, p)]
            rr = rr_new
        else:
            alpha = (0, 0)
            beta = (0, 0)
            p = list(r)
        trace.append({"step": f"iteration{iteration}", "q": q, "d": d, "alpha": alpha,
                      "x": list(x), "r": list(r), "rr": rr, "beta": beta, "p": list(p)})

    return x, trace


def solve_burst(G, layers, symbols, vectors):
    """Solutions of one burst, subcarrier-major, one warm-started chain per symbol."""
    solutions = []
    for index, b in enumerate(vectors):
        if index < symbols:
            x0 = [(0, 0)] * LAYERS
        else:
            x0 = solutions[index - symbols]
        x, _ = solve_re(G, b, x0, layers)
        solutions.append(x)
    return solutions


def pack_vector(v):
    word = 0
    for k, (c_i, c_q) in enumerate(v):
        word |= ((c_i & 0xFFFF) | ((c_q & 0xFFFF) << 16)) << (32 * k)
    return word


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_vector(word, count=LAYERS):
    return [(signed16(word >> (32 * k)), signed16(word >> (32 * k + 16))) for k in range(count)]


def pack_gram_beats(G):
    """The 16 matrix beats of a Gram packet, row-major, two beats a row."""
    beats = []
    for row in G:
        beats.append(pack_vector(row[0:4]))
        beats.append(pack_vector(row[4:8]))
    return beats


def unpack_gram_beats(beats):
    G = []
    for row in range(LAYERS):
        G.append(unpack_vector(beats[2 * row], 4) + unpack_vector(beats[2 * row + 1], 4))
    return G


def selftest():
    failures = []
    passed = []

    def check(name, got, expected):
        if got == expected:
            passed.append(name)
        else:
            failures.append(f"{name}: got {got}, expected {expected}")

    # saturation
    check("sat16 high", sat16(40000), 32767)
    check("sat16 low", sat16(-40000), -32768)
    check("sat24 high", sat24(1 << 30), (1 << 23) - 1)

    # division
    check("fdiv 1/1", fdiv(1, 1), (65535, -16))
    check("fdiv 3/2", fdiv(3, 2), (49151, -15))
    check("fdiv 1/3", fdiv(1, 3), (43690, -17))
    check("fdiv 0/5", fdiv(0, 5), (0, 0))
    check("fdiv 2^24/2^25", fdiv(1 << 24, 1 << 25), (65535, -17))

    # scaling, rounded half up
    check("fscale -1.5", fscale((3, -1), -1), -1)
    check("fscale 1.5", fscale((3, -1), 1), 2)
    check("fscale e > 0", fscale((5, 3), -7), -280)
    check("fscale alpha 1", fscale((65535, -16), 4096), 4096)

    # matrix-vector rounding and saturation
    identity = [[(4096, 0) if i == j else (0, 0) for j in range(LAYERS)] for i in range(LAYERS)]
    rotate = [[(0, 4096) if i == j else (0, 0) for j in range(LAYERS)] for i in range(LAYERS)]
    vector = [(k * 100 - 300, 7 - k) for k in range(LAYERS)]
    check("mv identity", mv(identity, vector), vector)
    check("mv j", mv(rotate, vector)[0], (-7, -300))
    check("mv round", mv([[(1, 0)] * 8] * 8, [(2048, 0)] + [(0, 0)] * 7)[0], (1, 0))
    check("mv round negative", mv([[(1, 0)] * 8] * 8, [(-2049, 0)] + [(0, 0)] * 7)[0], (-1, 0))
    full = [[(-32768, -32768)] * 8] * 8
    check("mv half", mv([[(1, 0)] * 8] * 8, [(-2048, 0)] + [(0, 0)] * 7)[0], (0, 0))
    check("mv full scale", mv(full, [(-32768, 32767)] * 8)[0], (4194240, 64))

    # sinr codes
    check("sinr 1.0", sinr_code(4096, 256), 160)
    check("sinr 1.5", sinr_code(6144, 256), 164)
    check("sinr small", sinr_code(3, 1), 12)
    check("sinr negative", sinr_code(-5, 256), 0)

    # diagonal system, one layer
    G = [[(8192, 0) if i == j else (0, 0) for j in range(LAYERS)] for i in range(LAYERS)]
    b = [(4096, 0)] + [(1000, 1000)] * 7
    x, trace = solve_re(G, b, [(0, 0)] * 8, 1)
    check("2x = 1, x", x, [(2048, 0)] + [(0, 0)] * 7)
    check("2x = 1, d", trace[1]["d"], 1 << 25)
    check("2x = 1, alpha", trace[1]["alpha"], (65535, -17))
    check("2x = 1, second step", trace[2]["d"], 0)

    # two layers, two iterations
    G = [[(0, 0)] * 8 for _ in range(LAYERS)]
    G[0][0] = (8192, 0)
    G[1][1] = (4096, 0)
    b = [(4096, 0), (4096, 0)] + [(0, 0)] * 6
    x, trace = solve_re(G, b, [(0, 0)] * 8, 2)
    check("diag 2 1, alpha1", trace[1]["alpha"], (43690, -16))
    check("diag 2 1, x1", trace[1]["x"][:2], [(2731, 0), (2731, 0)])
    check("diag 2 1, r1", trace[1]["r"][:2], [(-1365, 0), (1365, 0)])
    check("diag 2 1, beta1", trace[1]["beta"], (58224, -19))
    check("diag 2 1, p1", trace[1]["p"][:2], [(-910, 0), (1820, 0)])
    check("diag 2 1, d2", trace[2]["d"], 4968600)
    check("diag 2 1, alpha2", trace[2]["alpha"], (49151, -16))
    check("diag 2 1, x", x[:2], [(2049, 0), (4096, 0)])

    # not positive definite
    negative = [[(-4096, 0) if i == j else (0, 0) for j in range(LAYERS)] for i in range(LAYERS)]
    b = [(100, -200)] * 8
    x, trace = solve_re(negative, b, [(0, 0)] * 8, 8)
    check("d < 0, x", x, [(0, 0)] * 8)
    check("d < 0, p", trace[2]["p"], b)

    # packing
    check("pack", unpack_vector(pack_vector(vector)), vector)
    check("gram beats", unpack_gram_beats(pack_gram_beats(full)), full)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"cg selftest: {len(passed)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: python3 model/cg.py --selftest", file=sys.stderr)
    sys.exit(2)
