import math

# SIZES AND OFFSETS
N = 64
HALF = N // 2
SLOT_CYCLES = N // 2
DELAY_SLOTS = 6

OFS_BAD_PACKET = 8
OFS_TAP_READ = 53
OFS_IFFT_OUT = 110
OFS_STATUS = 164
OFS_UPDATE_READ = 213
OFS_TAP_WRITE = 221
OFS_LAST_WRITE = 252
LOOP_LATENCY = OFS_LAST_WRITE

# A taps packet is admitted only when every earlier block has written its last tap.
TAPS_PACKET_GAP = (OFS_LAST_WRITE + SLOT_CYCLES) // SLOT_CYCLES

# Waits that the interface gives only as upper bounds; used by schedule() alone.
PHASE_PACKET_GAP = 3
SETTINGS_PACKET_GAP = 4

# WIDTHS AND CONSTANTS
IN_BITS = 10
X_BITS = 16
PHASE_BITS = 14
TAP_BITS = 23
Y_BITS = 14
ERR_BITS = 10
SOFT_BITS = 6

TAP_ONE = 1 << 20
PHASE_ONE = 1 << 12
MASK_ALL = (1 << N) - 1

PKT_SETTINGS = 1
PKT_PHASE = 2
PKT_TAPS = 3
PKT_STATUS = 4
PACKET_TYPES = (PKT_SETTINGS, PKT_PHASE, PKT_TAPS, PKT_STATUS)

FLAG_SAT = "saturation"
FLAG_FIFO = "fifo_error"
FLAG_BAD = "bad_packet"
FLAGS = (FLAG_SAT, FLAG_FIFO, FLAG_BAD)

MASK_EXACT = 0xFFFFFFFF
MASK_DECISIONS = 0xC0C0C0C0


# INTEGER HELPERS
def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def sat(v, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, v))


def clips(v, width):
    return sat(v, width) != v


def rnd_c(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def sat_c(a, width):
    return (sat(a[0], width), sat(a[1], width))


def cm(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def bit_reverse(v, bits):
    out = 0
    for _ in range(bits):
        out = (out << 1) | (v & 1)
        v >>= 1
    return out


def r5(m):
    return bit_reverse(m, 5)


def r6(i):
    return bit_reverse(i, 6)


def to_signed(v, width):
    v &= (1 << width) - 1
    return v - (1 << width) if v >> (width - 1) else v


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def check_parts(values, width, what):
    top = (1 << (width - 1)) - 1
    for value in values:
        for part in value:
            if not -top - 1 <= part <= top:
                raise ValueError(f"{what} part {part} does not fit {width} bits")


# TWIDDLES
def tw(e):
    angle = 2 * math.pi * e / N
    return (math.floor(math.cos(angle) * 16384 + 0.5), math.floor(-math.sin(angle) * 16384 + 0.5))


TWIDDLE = [tw(e) for e in range(HALF)]
TWIDDLE_CONJ = [conj(t) for t in TWIDDLE]


# FORWARD TRANSFORM F
def fft_forward(x):
    if len(x) != N:
        raise ValueError("a block holds 64 samples")
    check_parts(x, IN_BITS, "transform input")
    v = [tuple(s) for s in x]
    for stage in range(1, 7):
        span = N >> stage
        for base in range(0, N, 2 * span):
            for j in range(span):
                a = v[base + j]
                b = v[base + j + span]
                if stage < 6:
                    diff = (a[0] - b[0], a[1] - b[1])
                    v[base + j] = sat_c((a[0] + b[0], a[1] + b[1]), X_BITS)
                    turned = cm(diff, TWIDDLE[j << (stage - 1)])
                    v[base + j + span] = sat_c(rnd_c(turned, 14), X_BITS)
                else:
                    v[base + j] = sat_c(rnd_c((a[0] + b[0], a[1] + b[1]), 1), X_BITS)
                    v[base + j + 1] = sat_c(rnd_c((a[0] - b[0], a[1] - b[1]), 1), X_BITS)
    return [v[r6(k)] for k in range(N)]


# INVERSE TRANSFORM G
def fft_inverse(z):
    """Return the 14-bit samples and the sorted pair indices n whose y[n] or y[n+32] clipped."""
    if len(z) != N:
        raise ValueError("a spectrum holds 64 bins")
    check_parts(z, X_BITS, "inverse input")
    v = [tuple(z[r6(i)]) for i in range(N)]
    for stage in range(1, 7):
        span = 1 << (stage - 1)
        for base in range(0, N, 2 * span):
            for j in range(span):
                a = v[base + j]
                p = rnd_c(cm(v[base + j + span], TWIDDLE_CONJ[j * HALF // span]), 14)
                top = (a[0] + p[0], a[1] + p[1])
                bottom = (a[0] - p[0], a[1] - p[1])
                if stage <= 4:
                    top = rnd_c(top, 1)
                    bottom = rnd_c(bottom, 1)
                v[base + j] = sat_c(top, X_BITS)
                v[base + j + span] = sat_c(bottom, X_BITS)
    y = [sat_c(s, Y_BITS) for s in v]
    clipped = sorted({n % HALF for n in range(N) if y[n] != v[n]})
    return y, clipped


# PER-BIN STAGE
def bin_stage(X, P, mask, W):
    U = []
    Z = []
    for k in range(N):
        if (mask >> k) & 1:
            u = sat_c(rnd_c(cm(X[k], P[k]), 12), X_BITS)
        else:
            u = (0, 0)
        U.append(u)
        w = (W[k][0] >> 7, W[k][1] >> 7)
        Z.append(sat_c(rnd_c(cm(u, w), 13), X_BITS))
    return U, Z


# DECISION AND ERROR
def decide(r):
    if r < -512:
        return 0
    if r < 0:
        return 1
    if r < 512:
        return 2
    return 3


def slice_block(y):
    symbols = []
    q = [(0, 0)] * N
    for i in range(24):
        n = 16 + 2 * i
        r, imag = y[n]
        d = decide(r)
        level = 512 * d - 768
        soft = sat(rnd(r - level, 3), SOFT_BITS)
        symbols.append((d << 6) | (soft & 0x3F))
        q[n] = (sat(r - level, ERR_BITS), sat(imag, ERR_BITS))
    return symbols, q


def symbol_fields(byte):
    return byte >> 6, to_signed(byte, SOFT_BITS)


# TAP UPDATE
def tap_update(W, U, E, code):
    """Return the new taps and the sorted bin positions m (bins r5(m), r5(m)+32) that clipped."""
    if not 0 <= code <= 15:
        raise ValueError("step code is 4 bits")
    if code == 0:
        return [tuple(w) for w in W], []
    shift = 20 - code
    W_new = []
    clipped = set()
    for k in range(N):
        step = rnd_c(cm(conj(U[k]), E[k]), shift)
        raw = (W[k][0] - step[0], W[k][1] - step[1])
        w = sat_c(raw, TAP_BITS)
        if w != raw:
            clipped.add(r5(k % HALF))
        W_new.append(w)
    return W_new, sorted(clipped)


# INPUT BEATS
def pack_samples(samples):
    check_parts(samples, IN_BITS, "input sample")
    beats = []
    for b in range(16):
        word = 0
        for j in range(4):
            re, im = samples[4 * b + j]
            word |= ((re & 0x3FF) | ((im & 0x3FF) << 10)) << (20 * j)
        beats.append(word)
    return beats


def unpack_samples(beats):
    samples = []
    for word in beats:
        for j in range(4):
            part = field(word, 20 * j, 20)
            samples.append((to_signed(part, 10), to_signed(part >> 10, 10)))
    return samples


def packet_header(ptype, bits=0):
    return ((ptype & 0xF) << 76) | (bits << 56)


def packet_type(beats):
    return field(beats[0], 76, 4)


def settings_packet(step, mask=MASK_ALL):
    beats = [0] * 16
    beats[0] = packet_header(PKT_SETTINGS, (step & 0xF) << 16)
    beats[1] = mask & MASK_ALL
    return beats


def phase_packet(half, commit, entries):
    if len(entries) != HALF:
        raise ValueError("a phase packet holds 32 entries")
    check_parts(entries, PHASE_BITS, "phase entry")
    beats = []
    for b in range(16):
        word = 0
        for j in range(2):
            re, im = entries[2 * b + j]
            word |= ((re & 0x3FFF) | ((im & 0x3FFF) << 14)) << (28 * j)
        beats.append(word)
    beats[0] |= packet_header(PKT_PHASE, ((half & 1) << 19) | ((commit & 1) << 18))
    return beats


def taps_packet(quarter, taps):
    if len(taps) != 16:
        raise ValueError("a taps packet holds 16 taps")
    check_parts(taps, TAP_BITS, "tap")
    beats = [(re & 0x7FFFFF) | ((im & 0x7FFFFF) << 23) for re, im in taps]
    beats[0] |= packet_header(PKT_TAPS, (quarter & 3) << 18)
    return beats


def status_packet(keep=0, reserved=0):
    """Status packet; keep sets header bit 75, reserved fills the ignored bits 74:72."""
    return [packet_header(PKT_STATUS, ((keep & 1) << 19) | ((reserved & 7) << 16))] + [0] * 15


def status_keeps(beats):
    return packet_type(beats) == PKT_STATUS and field(beats[0], 75, 1) == 1


# INPUT PORT
def beats_from_units(units):
    """Turn units into port beats (in_pkt, in_sob, in_data); in_pkt is held for a whole packet."""
    beats = []
    for unit in units:
        if unit[0] == "block":
            words, pkt = pack_samples(unit[1]), 0
        elif unit[0] == "packet":
            words, pkt = list(unit[1]), 1
        else:
            raise ValueError(f"no port beats for a {unit[0]} unit")
        if len(words) != 16:
            raise ValueError("a unit holds 16 beats")
        beats.extend((pkt, int(b == 0), word) for b, word in enumerate(words))
    return beats


def units_from_beats(beats):
    """Frame transferred beats into units, with the beat indices that raised a framing error."""
    units = []
    errors = []
    current = None
    for index, (pkt, sob, word) in enumerate(beats):
        if sob:
            if current is not None:
                errors.append(index)
            current = (pkt, [word])
        elif current is None:
            errors.append(index)
            continue
        else:
            current[1].append(word)
        if len(current[1]) == 16:
            if current[0]:
                units.append(("packet", current[1]))
            else:
                units.append(("block", unpack_samples(current[1])))
            current = None
    return units, errors


# OUTPUT BEATS
def symbol_beats(symbols):
    beats = []
    for b in range(6):
        word = 0
        for j in range(4):
            word |= symbols[4 * b + j] << (8 * j)
        beats.append((word, int(b == 0), 0))
    return beats


def split_status(word0):
    return {
        "type": field(word0, 28, 4),
        "bad": field(word0, 27, 1),
        FLAG_SAT: field(word0, 26, 1),
        FLAG_FIFO: field(word0, 25, 1),
        FLAG_BAD: field(word0, 24, 1),
        "packets": field(word0, 16, 8),
        "latency": field(word0, 0, 16),
    }


# SLOT PLACEMENT
def schedule(units, first_slot=0):
    """Place units in slots as the engine admits them with the input FIFO never empty."""
    slots = [("bubble",)] * first_slot
    last_block = None
    last_phase = None
    last_settings = None
    for unit in units:
        earliest = len(slots)
        if unit[0] == "packet":
            ptype = packet_type(unit[1])
            if last_phase is not None:
                earliest = max(earliest, last_phase + PHASE_PACKET_GAP)
            if ptype == PKT_SETTINGS and last_settings is not None:
                earliest = max(earliest, last_settings + SETTINGS_PACKET_GAP)
            if ptype == PKT_TAPS and last_block is not None:
                earliest = max(earliest, last_block + TAPS_PACKET_GAP)
            if ptype == PKT_PHASE:
                last_phase = earliest
            if ptype == PKT_SETTINGS:
                last_settings = earliest
        elif unit[0] == "block":
            last_block = earliest
        else:
            raise ValueError(f"unknown unit {unit[0]}")
        slots.extend([("bubble",)] * (earliest - len(slots)))
        slots.append(unit)
    return slots


# ENGINE
class Engine:
    """The engine slot by slot, from the state after a core reset; slot 0 is the first slot after it."""

    def __init__(self):
        self.slot = 0
        self.taps = [(0, None, [(TAP_ONE, 0)] * N)]
        self.pages = [[(PHASE_ONE, 0)] * N, [(PHASE_ONE, 0)] * N]
        self.active_page = 0
        self.mask = MASK_ALL
        self.step = 0
        self.packets = 0
        self.last_block = None
        self.events = []
        self.adapted = []
        self.cleared = {flag: 0 for flag in FLAGS}
        self.trace = []

    # state at a cycle
    def taps_for_read(self, cycle):
        for visible, source, taps in reversed(self.taps):
            if visible < cycle:
                return source, taps
        raise AssertionError("tap history lost")

    def add_event(self, cycle, flag):
        self.events.append((cycle, flag))

    def flags_before(self, cycle):
        return {f: any(f == g and self.cleared[f] <= c < cycle for c, g in self.events) for f in FLAGS}

    def latency_before(self, cycle):
        return LOOP_LATENCY if any(done < cycle for done in self.adapted) else 0

    # one block
    def block(self, slot, samples):
        start = SLOT_CYCLES * slot
        X = fft_forward(samples)
        source, W_read = self.taps_for_read(start + OFS_TAP_READ)
        U, Z = bin_stage(X, self.pages[self.active_page], self.mask, W_read)
        y, clipped = fft_inverse(Z)
        for n in clipped:
            self.add_event(start + OFS_IFFT_OUT + n, FLAG_SAT)
        symbols, q = slice_block(y)
        code = self.step
        if code:
            E = fft_forward(q)
            head_visible, _, W_head = self.taps[-1]
            assert head_visible < start + OFS_UPDATE_READ
            W_new, tap_clips = tap_update(W_head, U, E, code)
            self.taps.append((start + OFS_TAP_WRITE, slot, W_new))
            del self.taps[:-DELAY_SLOTS - 2]
            for m in tap_clips:
                self.add_event(start + OFS_TAP_WRITE + m, FLAG_SAT)
            self.adapted.append(start + OFS_LAST_WRITE)
        self.last_block = slot
        self.trace.append({
            "slot": slot,
            "taps_from": source,
            "step": code,
            "error_power": sum(e[0] * e[0] + e[1] * e[1] for e in q),
            "ifft_clips": clipped,
            "symbols": symbols,
        })
        return symbol_beats(symbols)

    # one packet
    def packet(self, slot, beats):
        if len(beats) != 16:
            raise ValueError("a packet holds 16 beats")
        start = SLOT_CYCLES * slot
        ptype = packet_type(beats)
        head = beats[0]
        self.packets += 1
        if ptype == PKT_SETTINGS:
            self.step = field(head, 72, 4)
            self.mask = beats[1] & MASK_ALL
        elif ptype == PKT_PHASE:
            half = field(head, 75, 1)
            shadow = 1 - self.active_page
            page = list(self.pages[shadow])
            for b, word in enumerate(beats):
                for j in range(2):
                    entry = field(word, 28 * j, 28)
                    page[HALF * half + 2 * b + j] = (to_signed(entry, 14), to_signed(entry >> 14, 14))
            self.pages[shadow] = page
            if field(head, 74, 1):
                self.active_page = shadow
        elif ptype == PKT_TAPS:
            if self.last_block is not None and slot < self.last_block + TAPS_PACKET_GAP:
                raise ValueError(f"taps packet in slot {slot} meets the update of the block in slot {self.last_block}")
            quarter = field(head, 74, 2)
            taps = list(self.taps[-1][2])
            for b, word in enumerate(beats):
                taps[16 * quarter + b] = (to_signed(word, 23), to_signed(word >> 23, 23))
            self.taps.append((start + OFS_TAP_READ, slot, taps))
        elif ptype != PKT_STATUS:
            self.add_event(start + OFS_BAD_PACKET, FLAG_BAD)
        return ("message", slot, ptype, self.packets, status_keeps(beats))

    def message(self, slot, ptype, count, keep=False):
        written = SLOT_CYCLES * slot + OFS_STATUS
        flags = self.flags_before(written)
        bad = ptype not in PACKET_TYPES
        word0 = (ptype << 28) | (int(bad) << 27) | (int(flags[FLAG_SAT]) << 26)
        word0 |= (int(flags[FLAG_FIFO]) << 25) | (int(flags[FLAG_BAD]) << 24)
        word0 |= ((count & 0xFF) << 16) | (self.latency_before(written) & 0xFFFF)
        if ptype == PKT_STATUS and not keep:
            for flag in FLAGS:
                self.cleared[flag] = written
        return [(word0, 1, 1), (slot & 0xFFFFFFFF, 0, 1)]

    # whole runs
    def run_units(self, slots):
        """Return, per slot, the slot index and the beats (None for a bubble)."""
        pending = []
        for content in slots:
            slot = self.slot
            kind = content[0]
            if kind == "block":
                pending.append((slot, self.block(slot, content[1])))
            elif kind == "packet":
                pending.append((slot, self.packet(slot, content[1])))
            elif kind == "bubble":
                pending.append((slot, None))
            else:
                raise ValueError(f"unknown slot content {kind}")
            self.slot += 1

        # A message reports events of blocks and packets up to five slots after its own, so messages are
        # built once the whole call has run. A workload must therefore be given to one call.
        result = []
        for slot, out in pending:
            if isinstance(out, tuple):
                out = self.message(*out[1:])
            result.append((slot, out))
        return result

    def run(self, slots):
        return [beat for _, out in self.run_units(slots) if out for beat in out]

    def expect(self, slots, modes=None):
        """Output beats with a compare mask, from a mode per slot index.

        Block modes are exact, decisions and skip; packet modes are exact, noslot and skip.
        """
        modes = modes or {}
        beats = []
        for slot, out in self.run_units(slots):
            if not out:
                continue
            mode = modes.get(slot, "exact")
            status = out[0][2]
            if mode == "exact":
                masks = [MASK_EXACT] * len(out)
            elif mode == "skip":
                masks = [0] * len(out)
            elif mode == "decisions" and not status:
                masks = [MASK_DECISIONS] * len(out)
            elif mode == "noslot" and status:
                masks = [MASK_EXACT, 0]
            else:
                raise ValueError(f"mode {mode} does not apply to slot {slot}")
            beats.extend((data, sob, st, mask) for (data, sob, st), mask in zip(out, masks))
        return beats


def compare(expected, observed):
    """List the mismatches of observed (data, sob, status) beats against expect() output."""
    misses = []
    for index, (want, got) in enumerate(zip(expected, observed)):
        data, sob, status, mask = want
        if (data ^ got[0]) & mask or sob != got[1] or status != got[2]:
            misses.append((index, want, got))
    if len(expected) != len(observed):
        misses.append((min(len(expected), len(observed)), len(expected), len(observed)))
    return misses
