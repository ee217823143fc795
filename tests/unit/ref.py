import math

# HELPERS


def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def sat(v, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(v, low), high)


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cm(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crnd(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def csat(a, w):
    return (sat(a[0], w), sat(a[1], w))


def clipped(a, w):
    return csat(a, w) != a


def rev(value, bits):
    out = 0
    for i in range(bits):
        if value >> i & 1:
            out |= 1 << (bits - 1 - i)
    return out


def r5(m):
    return rev(m, 5)


def r6(i):
    return rev(i, 6)


# TWIDDLES

TW = [(math.floor(math.cos(2 * math.pi * e / 64) * 16384 + 0.5),
       math.floor(-math.sin(2 * math.pi * e / 64) * 16384 + 0.5)) for e in range(32)]


def tw(e):
    return TW[e]


def twc(e):
    return conj(TW[e])


# FORWARD TRANSFORM F


def fwd(x):
    v = list(x)
    for s in range(1, 7):
        span = 64 >> s
        for g in range(0, 64, 2 * span):
            for j in range(span):
                a = v[g + j]
                b = v[g + j + span]
                if s < 6:
                    v[g + j] = csat(cadd(a, b), 16)
                    v[g + j + span] = csat(crnd(cm(csub(a, b), tw(j << (s - 1))), 14), 16)
                else:
                    v[g + j] = csat(crnd(cadd(a, b), 1), 16)
                    v[g + j + span] = csat(crnd(csub(a, b), 1), 16)
    return [v[r6(k)] for k in range(64)]


# INVERSE TRANSFORM G, returns the samples and the clip flag per n


def inv(z):
    v = [z[r6(i)] for i in range(64)]
    for s in range(1, 7):
        span = 1 << (s - 1)
        for g in range(0, 64, 2 * span):
            for j in range(span):
                a = v[g + j]
                b = v[g + j + span]
                p = crnd(cm(b, twc(j * 32 // span)), 14)
                if s <= 4:
                    v[g + j] = csat(crnd(cadd(a, p), 1), 16)
                    v[g + j + span] = csat(crnd(csub(a, p), 1), 16)
                else:
                    v[g + j] = csat(cadd(a, p), 16)
                    v[g + j + span] = csat(csub(a, p), 16)
    y = [csat(v[n], 14) for n in range(64)]
    clip = [clipped(v[n], 14) for n in range(64)]
    return y, clip


# PER-BIN STAGE


def per_bin(spectrum, phase, mask, taps):
    u = []
    z = []
    for k in range(64):
        if mask >> k & 1:
            uk = csat(crnd(cm(spectrum[k], phase[k]), 12), 16)
        else:
            uk = (0, 0)
        wk = (taps[k][0] >> 7, taps[k][1] >> 7)
        u.append(uk)
        z.append(csat(crnd(cm(uk, wk), 13), 16))
    return u, z


# DECISION AND ERROR, returns symbol bytes and the error block q


def slicer(y):
    symbols = []
    q = [(0, 0)] * 64
    for i in range(24):
        n = 16 + 2 * i
        r = y[n][0]
        if r < -512:
            d = 0
        elif r < 0:
            d = 1
        elif r < 512:
            d = 2
        else:
            d = 3
        level = 512 * d - 768
        err = (r - level, y[n][1])
        soft = sat(rnd(err[0], 3), 6)
        symbols.append((d << 6) | (soft & 63))
        q[n] = csat(err, 10)
    return symbols, q


# TAP UPDATE, returns the new taps and the clip flag per bin


def update(taps, u, e, code):
    out = []
    clip = []
    for k in range(64):
        product = cm(conj(u[k]), e[k])
        raw = csub(taps[k], crnd(product, 20 - code))
        out.append(csat(raw, 23))
        clip.append(clipped(raw, 23))
    return out, clip


# WORD PACKING


def pack(c, w):
    m = (1 << w) - 1
    return ((c[1] & m) << w) | (c[0] & m)


def unpack(word, w):
    m = (1 << w) - 1

    def signed(v):
        return v - (1 << w) if v >> (w - 1) & 1 else v

    return (signed(word & m), signed(word >> w & m))


# BLOCK SEQUENCE THROUGH THE DATAPATH


def run_blocks(slots, phase_pages, taps, delay=6):
    """slots: list of dicts with blk, x, step, cancel, page, mask; returns per slot results."""
    snapshots = {}
    current = list(taps)
    results = []
    for s, slot in enumerate(slots):
        read = snapshots[s - delay] if s - delay >= 0 else list(taps)
        result = {"blk": slot["blk"]}
        if slot["blk"]:
            spectrum = fwd(slot["x"])
            u, z = per_bin(spectrum, phase_pages[slot["page"]], slot["mask"], read)
            y, clip = inv(z)
            symbols, q = slicer(y)
            e = fwd(q)
            result.update(spectrum=spectrum, u=u, z=z, y=y, yclip=clip, symbols=symbols, q=q, e=e)
            if slot["step"] != 0 and not slot["cancel"]:
                current, tclip = update(current, u, e, slot["step"])
                result["tclip"] = tclip
                result["taps"] = list(current)
        snapshots[s] = list(current)
        results.append(result)
    return results

