import math

PORTS = 8
LAYERS = 4
LOAD = 2
LOAD_FLOOR = 10
GAIN = 20066
SQRT3 = 113512
MU_MIN = 1 << 16
RSQRT_FIRST = 16
RSQRT_ENTRIES = 48


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n if n > 0 else x


def shift(x, n):
    """rnd(x, n) for n > 0, otherwise an exact left shift by -n."""
    return rnd(x, n) if n > 0 else x << -n


def sat(x, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, x))


def csat(z, width):
    return (sat(z[0], width), sat(z[1], width))


def cshift(z, n):
    return (shift(z[0], n), shift(z[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(z):
    return (z[0], -z[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def rsqrt_table():
    """Seed r0 (12 fraction bits) and its cube (20 fraction bits) for index i = 16 .. 63."""
    seeds = []
    for i in range(RSQRT_FIRST, RSQRT_FIRST + RSQRT_ENTRIES):
        r0 = round(4096 * 16 / (math.sqrt(i) + math.sqrt(i + 1)))
        seeds.append((r0, rnd(r0 ** 3, 16)))
    return seeds


TABLE = rsqrt_table()


def rsqrt(x):
    """x: positive value with 32 fraction bits, below 2^32. Returns (r, q) with 1/sqrt(x) = r 2^(q - 15)."""
    x = max(1, min(x, (1 << 32) - 1))
    q = (32 - x.bit_length()) >> 1
    m = x << (2 * q - 16) if 2 * q >= 16 else x >> (16 - 2 * q)
    r0, cube = TABLE[(m >> 10) - RSQRT_FIRST]
    r = rnd(3 * r0 * (1 << 24) - m * cube, 22)
    return min(r, (1 << 16) - 1), q


def nv_code(value):
    """value: noise variance with 16 fraction bits (floor)."""
    if value < 16:
        return 0
    if value >= 31 << 15:
        return 0xFF
    e = value.bit_length() - 5
    return (e << 4) | ((value >> e) - 16)


def get(r_st, i, j):
    return tuple(int(v) for v in r_st[i][j])


def weight_engine(r_st, h16, beta, layers, load=LOAD):
    """Weights (12-bit I, Q per layer and beam port), exponents and noise codes of one PRB."""
    rows = range(PORTS)
    gain = rnd(beta * GAIN, 15)

    # scaled channel
    g = [[(0, 0)] * LAYERS for _ in rows]
    for p in rows:
        for l in range(layers):
            h = tuple(int(v) for v in h16[p][l])
            g[p][l] = (sat(rnd(h[0] * gain, 13), 18), sat(rnd(h[1] * gain, 13), 18))

    # diagonal and loading
    diag = []
    for i in rows:
        r = get(r_st, i, i)[0] << 6
        diag.append(r + sum(g[i][l][0] ** 2 + g[i][l][1] ** 2 for l in range(layers)))
    least = min(get(r_st, i, i)[0] for i in rows)
    loading = max((load * least) << 6, max(diag) >> LOAD_FLOOR)
    diag = [d + loading for d in diag]

    # normalization shift 2t
    size = max(diag).bit_length()
    s2 = size - 16 + ((size - 16) & 1)
    t = s2 >> 1

    # lower triangle of A as Q16
    a = [[(0, 0)] * PORTS for _ in rows]
    for i in rows:
        a[i][i] = (shift(diag[i], s2), 0)
        for j in range(i):
            acc = conj(get(r_st, j, i))
            acc = (acc[0] << 6, acc[1] << 6)
            for l in range(layers):
                p = cmul(g[i][l], conj(g[j][l]))
                acc = (acc[0] + p[0], acc[1] + p[1])
            a[i][j] = csat(cshift(acc, s2), 18)

    # cholesky with the forward substitution folded in
    lower = [[(0, 0)] * PORTS for _ in rows]
    z = [[(0, 0)] * LAYERS for _ in rows]
    pivot = []
    for j in rows:
        d = a[j][j][0] << 16
        for k in range(j):
            d -= cmul(lower[j][k], conj(lower[j][k]))[0]
        r, q = rsqrt(d)
        pivot.append((r, q))
        for i in range(j + 1, PORTS):
            n = (a[i][j][0] << 16, a[i][j][1] << 16)
            for k in range(j):
                n = csub(n, cmul(lower[i][k], conj(lower[j][k])))
            n = csat(cshift(n, 16 - q), 18)
            lower[i][j] = csat(cshift(cmul(n, (r, 0)), 15), 18)
        for l in range(layers):
            m = (g[j][l][0] << (24 - t), g[j][l][1] << (24 - t))
            for k in range(j):
                m = csub(m, cmul(lower[j][k], z[k][l]))
            m = csat(cshift(m, 16 - q), 18)
            z[j][l] = csat(cshift(cmul(m, (r, 0)), 15), 18)

    # back substitution, final scaling and noise variance
    weights = [[(0, 0)] * PORTS for _ in range(LAYERS)]
    exponents = [0] * LAYERS
    codes = [0] * LAYERS
    for l in range(layers):
        mu = sum(z[j][l][0] ** 2 + z[j][l][1] ** 2 for j in rows)
        mu = max(MU_MIN, min(mu, (1 << 32) - 1))

        v = [(0, 0)] * PORTS
        for p in reversed(rows):
            r, q = pivot[p]
            acc = (z[p][l][0] << 16, z[p][l][1] << 16)
            for k in range(p + 1, PORTS):
                acc = csub(acc, cmul(conj(lower[k][p]), v[k]))
            acc = csat(cshift(acc, 16 - q), 24)
            v[p] = csat(cshift(cmul(acc, (r, 0)), 15), 24)

        r, q = rsqrt(mu)
        square = rnd(r * r, 16)
        factor = rnd(square * SQRT3, 16)
        largest = max(max(abs(c[0]), abs(c[1])) for c in v)
        e = min(15, max(0, 37 + t - 2 * q - (largest * factor).bit_length()))
        right = 26 + t - 2 * q - e
        weights[l] = [csat(cshift(cmul(conj(c), (factor, 0)), right), 12) for c in v]
        exponents[l] = e

        codes[l] = nv_code((((1 << 32) - mu) >> 9) * square >> (21 - 2 * q))
    return weights, exponents, codes


def ram_words(weights, exponents, nv_codes):
    """The 3 weight words of each layer RAM (word 3j first) and the side word of the PRB."""
    words = []
    for l in range(LAYERS):
        vector = 0
        for p in range(PORTS):
            i, q = weights[l][p]
            vector |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * p)
        words.append([(vector >> (64 * n)) & ((1 << 64) - 1) for n in range(3)])
    side = 0
    for l in range(LAYERS):
        side |= ((exponents[l] << 8) | nv_codes[l]) << (16 * l)
    return words, side


WRITE_DELAY = 6
RAW_DELAY = 5
SHIFT_DELAY = 2
PEAK_DELAY = 8
PIVOT_DELAY = 9
ROOT_DELAY = 5
POST_DELAY = 4


def operations(layers):
    """Operations of one PRB in each unit's issue order.

    An operation is (unit, name, needs, makes, delay): it issues when every token in needs is ready,
    and its token makes is ready for operations issued delay cycles later. Unit 'ram' is the
    covariance RAM read port, 'x' and 'y' the two complex multiply-accumulate units, 'post' the
    per-layer multiplier and 'out' the weight RAM write port.
    """
    ops = []
    words = (layers + 1) >> 1
    units = ("x", "y")

    # words pass through a three-word buffer; a read waits until the word three reads back has
    # been taken by every unit that uses it
    history = [[]] * 3

    def read(word, users):
        ops.append(("ram", f"read {word}", list(history[0]), f"word {word}", 2))
        history[:] = history[1:] + [[f"taken {word}.{unit}" for unit in users]]

    def take(unit, word):
        ops.append((unit, f"take {word}", [], f"taken {word}.{unit}", 1))

    # channel words and diagonal of R, scaling of G, diagonal of A one port behind
    for p in range(PORTS + 1):
        if p < PORTS:
            read(f"r{p}.{p}", [])
            for h in range(words):
                mine = [l for l in (2 * h, 2 * h + 1) if l < layers]
                read(f"h{p}.{h}", [units[l & 1] for l in mine])
                for l in mine:
                    unit = units[l & 1]
                    ops.append((unit, f"scale g{p}.{l}", [f"word h{p}.{h}"], f"g{p}.{l}", WRITE_DELAY))
                    take(unit, f"h{p}.{h}")
        if p > 0:
            i = p - 1
            for l in range(layers):
                last = l == layers - 1
                needs = [f"g{i}.{l}"] + ([f"word r{i}.{i}"] if l == 0 else [])
                ops.append((units[i & 1], f"sum a{i}.{i}", needs, f"a{i}.{i}" if last else None, RAW_DELAY if last else 0))
    ops.append(("x", "loading", [f"a{i}.{i}" for i in range(PORTS)], "shift", 2))

    # lower triangle of A, alternating between the units
    count = 0
    for j in range(PORTS):
        for i in range(j + 1, PORTS):
            unit = units[count & 1]
            count += 1
            read(f"r{j}.{i}", [unit])
            for l in range(layers):
                last = l == layers - 1
                needs = [f"g{i}.{l}", f"g{j}.{l}"] + ([f"word r{j}.{i}"] if l == 0 else []) + (["shift"] if last else [])
                ops.append((unit, f"sum a{i}.{j}", needs, f"a{i}.{j}" if last else None, WRITE_DELAY if last else 0))
                if l == 0:
                    take(unit, f"r{j}.{i}")
    ops.append(("ram", "release", sum(history, []), "released", 1))

    # cholesky, rows 0 .. 7 of L and row 8 + l for Z(., l), row i on unit i mod 2
    rows = list(range(PORTS)) + [PORTS + l for l in range(layers)]

    def product(i, j, k):
        if i < PORTS:
            return [f"l{i}.{k}", f"l{j}.{k}"]
        return [f"z{k}.{i - PORTS}", f"l{j}.{k}"]

    def entry(i, j):
        return f"l{i}.{j}" if i < PORTS else f"z{j}.{i - PORTS}"

    start = [f"a{i}.{j}" for i in range(PORTS) for j in range(i + 1)]
    for j in range(PORTS + 1):
        for unit in units:
            mine = [i for i in rows if i & 1 == units.index(unit)]
            if j < PORTS and j in mine:
                for k in range(j - 1):
                    ops.append((unit, f"sum d{j}", product(j, j, k), None, 0))
            if j > 0:
                for i in mine:
                    if i >= j:
                        ops.append((unit, f"scale {entry(i, j - 1)}", [f"n{i}.{j - 1}", f"r{j - 1}"], entry(i, j - 1), WRITE_DELAY))
            if j < PORTS and j in mine:
                needs = product(j, j, j - 1) if j > 0 else []
                ops.append((unit, f"sum d{j}", needs + (start if j == 0 else []), f"r{j}", PIVOT_DELAY))
                ops.append((unit, f"pivot {j}", [], f"q{j}", SHIFT_DELAY))
            for i in mine:
                if j < PORTS and i > j:
                    for k in range(j):
                        last = k == j - 1
                        needs = product(i, j, k) + ([f"q{j}"] if last else [])
                        ops.append((unit, f"sum n{i}.{j}", needs, f"n{i}.{j}" if last else None, WRITE_DELAY if last else 0))
                    if j == 0:
                        ops.append((unit, f"sum n{i}.0", ["q0"] + start, f"n{i}.0", WRITE_DELAY))
                if j == PORTS and i >= PORTS:
                    for k in range(PORTS):
                        last = k == PORTS - 1
                        ops.append((unit, f"sum mu{i - PORTS}", [f"z{k}.{i - PORTS}"], f"mu{i - PORTS}" if last else None, RAW_DELAY if last else 0))

    # back substitution, layer l on unit l mod 2; each scale is followed by the next row's
    # ready products, so the multiplier works while the scaled value is written
    def term(unit, p, l, k):
        last = k == p + 1
        needs = [f"l{k}.{p}", f"v{k}.{l}"] + ([f"z{p}.{l}"] if k == PORTS - 1 else [])
        ops.append((unit, f"sum v{p}.{l}", needs, f"u{p}.{l}" if last else None, WRITE_DELAY if last else 0))

    for unit in units:
        mine = [l for l in range(layers) if l & 1 == units.index(unit)]
        for l in mine:
            ops.append((unit, f"sum v7.{l}", [f"z7.{l}"] + [f"z{k}.{l}" for k in range(PORTS)], f"u7.{l}", WRITE_DELAY))
        for p in reversed(range(PORTS)):
            for n, l in enumerate(mine):
                ops.append((unit, f"scale v{p}.{l}", [f"u{p}.{l}", f"r{p}"], f"v{p}.{l}", WRITE_DELAY))
                if p == 0:
                    ops.append((unit, f"peak {l}", [], f"peak{l}", PEAK_DELAY))
                if p > 0 and n == 0:
                    for k in reversed(range(p + 1, PORTS)):
                        term(unit, p - 1, l, k)
            if p > 0:
                for n, l in enumerate(mine):
                    for k in (reversed(range(p, PORTS)) if n else [p]):
                        term(unit, p - 1, l, k)

    # per-layer factors on the post multiplier, then the final scaling and the writes
    for l in range(layers):
        ops.append(("post", f"root {l}", [f"mu{l}"], f"root{l}", ROOT_DELAY))
        ops.append(("post", f"square {l}", [f"root{l}"], f"square{l}", POST_DELAY))
        ops.append(("post", f"factor {l}", [f"square{l}"], f"factor{l}", POST_DELAY))
        ops.append(("post", f"noise {l}", [f"square{l}"], f"noise{l}", POST_DELAY + 1))
    for l in range(layers):
        ops.append(("post", f"exponent {l}", [f"factor{l}", f"peak{l}"], f"exponent{l}", POST_DELAY + 1))
    for unit in units:
        for l in range(layers):
            if l & 1 == units.index(unit):
                for p in range(PORTS):
                    ops.append((unit, f"scale w{p}.{l}", [f"v{p}.{l}", f"exponent{l}"], f"w{p}.{l}", WRITE_DELAY))
    done = [f"w{p}.{l}" for p in range(PORTS) for l in range(layers)]
    for n in range(3):
        ops.append(("out", f"write {n}", done, None, 1))
    ops.append(("out", "write side", done + [f"noise{l}" for l in range(layers)], "end", 1))
    return ops


def schedule(layers, table=False):
    """Cycles per PRB of the engine, and optionally the issue cycle of every operation."""
    ops = operations(layers)
    queues = {}
    for op in ops:
        queues.setdefault(op[0], []).append(op)
    heads = dict.fromkeys(queues, 0)
    ready = {}
    issued = []
    cycle = 0
    while any(heads[unit] < len(queues[unit]) for unit in queues):
        assert cycle < 4000, "schedule deadlock"
        for unit, queue in queues.items():
            if heads[unit] == len(queue):
                continue
            _, name, needs, makes, delay = queue[heads[unit]]
            if any(ready.get(token, cycle + 1) > cycle for token in needs):
                continue
            heads[unit] += 1
            issued.append((cycle, unit, name))
            if makes:
                ready[makes] = cycle + delay

            # markers belong to the operation before them
            while heads[unit] < len(queue) and queue[heads[unit]][1].startswith(("pivot", "take", "peak")):
                _, _, _, makes, delay = queue[heads[unit]]
                heads[unit] += 1
                ready[makes] = cycle + delay
        cycle += 1
    return (ready["end"], issued) if table else ready["end"]
