import math
import os
import random
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fde_model as fm  # noqa: E402
import make_cases  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def random_block(rng, top=511):
    return [(rng.randint(-top - 1, top), rng.randint(-top - 1, top)) for _ in range(fm.N)]


def as_complex(values):
    return np.array([re + 1j * im for re, im in values])


def tone_block(amplitude, k0, rotation):
    return [(fm.sat(round(amplitude * math.cos(2 * math.pi * k0 * n / 64 + rotation)), 10),
             fm.sat(round(amplitude * math.sin(2 * math.pi * k0 * n / 64 + rotation)), 10))
            for n in range(fm.N)]


def word0(beats):
    return fm.split_status(beats[0][0])


def messages(beats):
    return [(beats[i][0], beats[i + 1][0]) for i in range(len(beats) - 1) if beats[i][2] and beats[i][1]]


# CHECKS
def check_forward(x, X, max_error=6.0, rms_error=1.6):
    error = as_complex(X) - np.fft.fft(as_complex(x)) / 2
    assert np.max(np.abs(error)) <= max_error
    assert np.sqrt(np.mean(np.abs(error) ** 2)) <= rms_error


def check_twice(x, y, max_error=12.0, rms_error=3.0):
    error = as_complex(y) - 2 * as_complex(x)
    assert np.max(np.abs(error)) <= max_error
    assert np.sqrt(np.mean(np.abs(error) ** 2)) <= rms_error


def check_table(rows):
    for r, decision, soft in rows:
        y = [(0, 0)] * fm.N
        y[16] = (r, 700)
        symbols, q = fm.slice_block(y)
        assert symbols[0] == (decision << 6) | (soft & 0x3F), r
        assert fm.symbol_fields(symbols[0]) == (decision, soft)
        assert q[16] == (fm.sat(r - (512 * decision - 768), 10), 511)


def check_falls(powers, ratio):
    assert powers[-1] < ratio * powers[0]
    assert all(b <= a for a, b in zip(powers[::10], powers[10::10]))


def check_first_change(symbols, first):
    for index, block in enumerate(symbols):
        if index < first:
            assert block == symbols[0], index
        else:
            assert block != symbols[0], index
            break


# FORWARD TRANSFORM
def test_twiddles():
    assert fm.TWIDDLE[0] == (16384, 0)
    assert fm.TWIDDLE[8] == (11585, -11585)
    assert fm.TWIDDLE[16] == (0, -16384)
    assert fm.TWIDDLE[24] == (-11585, -11585)
    assert [fm.r6(i) for i in (1, 2, 3, 32)] == [32, 16, 48, 1]
    assert [fm.r5(m) for m in (1, 3, 16)] == [16, 24, 1]
    assert fm.rnd(-3, 1) == -1 and fm.rnd(3, 1) == 2 and fm.rnd(-5, 2) == -1
    assert fm.sat(40000, 16) == 32767 and fm.sat(-40000, 16) == -32768


def test_forward_within_rounding():
    rng = random.Random(11)
    for _ in range(40):
        x = random_block(rng)
        check_forward(x, fm.fft_forward(x))


def test_forward_check_fails_on_wrong_input():
    rng = random.Random(12)
    x = random_block(rng)
    X = fm.fft_forward(x)
    with pytest.raises(AssertionError):
        check_forward(x, X[1:] + X[:1])
    with pytest.raises(AssertionError):
        check_forward(x, [(2 * re, 2 * im) for re, im in X])


def test_forward_rejects_wide_input():
    with pytest.raises(ValueError):
        fm.fft_forward([(512, 0)] + [(0, 0)] * 63)


# INVERSE TRANSFORM
def test_inverse_of_forward_is_twice():
    rng = random.Random(13)
    for _ in range(40):
        x = random_block(rng)
        y, clipped = fm.fft_inverse(fm.fft_forward(x))
        assert clipped == []
        check_twice(x, y)


def test_twice_check_fails_on_wrong_input():
    rng = random.Random(14)
    x = random_block(rng)
    y, _ = fm.fft_inverse(fm.fft_forward(x))
    with pytest.raises(AssertionError):
        check_twice(x, y[1:] + y[:1])
    with pytest.raises(AssertionError):
        check_twice(x, x)


def test_inverse_matches_numpy():
    rng = random.Random(15)
    for _ in range(20):
        z = [(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(fm.N)]
        y, clipped = fm.fft_inverse(z)
        expected = np.fft.ifft(as_complex(z)) * fm.N / 16
        keep = (np.abs(expected.real) < 8000) & (np.abs(expected.imag) < 8000)
        assert np.max(np.abs(as_complex(y) - expected)[keep]) <= 10


def test_inverse_reports_clipped_pairs():
    y, clipped = fm.fft_inverse([(6000, 0)] * fm.N)
    assert y[0] == (8191, 0) and clipped == [0]
    assert all(sample == (0, 0) for sample in y[1:])
    y, clipped = fm.fft_inverse([(1000 * (-1) ** k, -6000 * (-1) ** k) for k in range(fm.N)])
    assert y[32] == (4000, -8192) and clipped == [0]


# PER-BIN STAGE
def test_bin_stage_units_and_mask():
    rng = random.Random(16)
    X = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(fm.N)]
    unit_phase = [(fm.PHASE_ONE, 0)] * fm.N
    unit_taps = [(fm.TAP_ONE, 0)] * fm.N
    U, Z = fm.bin_stage(X, unit_phase, fm.MASK_ALL ^ (1 << 5), unit_taps)
    assert U[5] == (0, 0) and Z[5] == (0, 0)
    assert all(U[k] == X[k] and Z[k] == X[k] for k in range(fm.N) if k != 5)
    quarter_turn = [(0, fm.PHASE_ONE)] * fm.N
    U, _ = fm.bin_stage(X, quarter_turn, fm.MASK_ALL, unit_taps)
    assert all(U[k] == fm.sat_c((-X[k][1], X[k][0]), 16) for k in range(fm.N))


# DECISION AND ERROR
SLICER_ROWS = [
    (-2000, 0, -32), (-513, 0, 31), (-768, 0, 0), (-765, 0, 0), (-764, 0, 1), (-512, 1, -32),
    (-257, 1, 0), (-1, 1, 31), (0, 2, -32), (256, 2, 0), (259, 2, 0), (260, 2, 1),
    (511, 2, 31), (512, 3, -32), (768, 3, 0), (771, 3, 0), (772, 3, 1), (1016, 3, 31), (1020, 3, 31),
]


def test_slicer_levels():
    check_table(SLICER_ROWS)


def test_slicer_check_fails_on_wrong_table():
    with pytest.raises(AssertionError):
        check_table([(0, 1, 32)])
    with pytest.raises(AssertionError):
        check_table([(-764, 0, 0)])


def test_slicer_error_block():
    y = [(n * 37 - 1000, 600 - n * 20) for n in range(fm.N)]
    symbols, q = fm.slice_block(y)
    assert len(symbols) == 24
    for n in range(fm.N):
        if n >= 16 and n % 2 == 0:
            d = fm.decide(y[n][0])
            assert q[n] == (fm.sat(y[n][0] - 512 * d + 768, 10), fm.sat(y[n][1], 10))
        else:
            assert q[n] == (0, 0)


# TAP UPDATE
def test_tap_update_rule_and_clip():
    rng = random.Random(17)
    W = [(fm.TAP_ONE, 0)] * fm.N
    U = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(fm.N)]
    E = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(fm.N)]
    same, clipped = fm.tap_update(W, U, E, 0)
    assert same == W and clipped == []
    W_new, clipped = fm.tap_update(W, U, E, 9)
    for k in range(fm.N):
        q = complex(*U[k]).conjugate() * complex(*E[k])
        assert W_new[k] == (fm.TAP_ONE - math.floor(q.real / 2 ** 11 + 0.5), -math.floor(q.imag / 2 ** 11 + 0.5))
    assert clipped == []
    W_edge = list(W)
    W_edge[37] = (fm.TAP_ONE, -(1 << 22))
    U_edge = [(0, 0)] * fm.N
    E_edge = [(0, 0)] * fm.N
    U_edge[37] = (30000, 0)
    E_edge[37] = (0, 30000)
    W_new, clipped = fm.tap_update(W_edge, U_edge, E_edge, 15)
    assert W_new[37] == (fm.TAP_ONE, -(1 << 22))
    assert W_new[:37] == W[:37] and W_new[38:] == W[38:]
    assert clipped == [fm.r5(37 - 32)]


# ENGINE ADAPTATION
def test_adaptation_reduces_error():
    block = tone_block(500, 0, 0.5)
    engine = fm.Engine()
    engine.run([("packet", fm.settings_packet(8))] + [("block", block)] * 120)
    check_falls([t["error_power"] for t in engine.trace], 0.75)


def test_adaptation_check_fails_without_step():
    block = tone_block(500, 0, 0.5)
    engine = fm.Engine()
    engine.run([("packet", fm.settings_packet(0))] + [("block", block)] * 30)
    with pytest.raises(AssertionError):
        check_falls([t["error_power"] for t in engine.trace], 0.75)


def check_turns_back(taps, adapted, still):
    assert adapted < still
    assert sum(w[1] for w in taps) < -1000 * fm.N


def test_adaptation_on_rotated_pam4():
    # At PAM4 levels the step is small, so the check is the direction of the taps and a lower error.
    rng = random.Random(18)
    symbols = [rng.choice((-384, -128, 128, 384)) for _ in range(48 * 21)]
    samples = []
    for i, s in enumerate(symbols):
        samples += [s, (s + symbols[(i + 1) % len(symbols)]) // 2]
    turn = complex(math.cos(0.6), math.sin(0.6))
    stream = [(fm.sat(round((v * turn).real), 10), fm.sat(round((v * turn).imag), 10)) for v in samples]
    blocks = [stream[48 * b:48 * b + 64] for b in range(40)]
    runs = []
    for code in (0, 15):
        engine = fm.Engine()
        engine.run([("packet", fm.settings_packet(code))] + [("block", b) for b in blocks] * 8)
        runs.append((engine.taps[-1][2], sum(t["error_power"] for t in engine.trace[-40:])))
    check_turns_back(runs[1][0], runs[1][1], runs[0][1])
    with pytest.raises(AssertionError):
        check_turns_back(runs[0][0], runs[0][1], runs[0][1])


# TAP LOOP
def test_update_first_seen_six_slots_later():
    block = tone_block(500, 4, 0.3)
    engine = fm.Engine()
    engine.run([("packet", fm.settings_packet(15))] + [("block", block)] * 9)
    trace = engine.trace
    assert [t["taps_from"] for t in trace] == [None] * 6 + [1, 2, 3]
    check_first_change([t["symbols"] for t in trace], fm.DELAY_SLOTS)
    with pytest.raises(AssertionError):
        check_first_change([t["symbols"] for t in trace], fm.DELAY_SLOTS - 1)
    with pytest.raises(AssertionError):
        check_first_change([t["symbols"] for t in trace], fm.DELAY_SLOTS + 1)


def test_delay_counts_bubbles_and_packets():
    block = tone_block(500, 4, 0.3)
    engine = fm.Engine()
    slots = [("packet", fm.settings_packet(15)), ("block", block), ("bubble",), ("packet", fm.status_packet()),
             ("bubble",), ("bubble",), ("bubble",), ("block", block), ("block", block)]
    engine.run(slots)
    assert [t["slot"] for t in engine.trace] == [1, 7, 8]
    assert [t["taps_from"] for t in engine.trace] == [None, 1, 1]
    assert engine.trace[1]["symbols"] != engine.trace[0]["symbols"]


def test_updates_chain_block_to_block():
    rng = random.Random(19)
    blocks = [random_block(rng, 400) for _ in range(3)]
    engine = fm.Engine()
    engine.run([("packet", fm.settings_packet(13))] + [("block", b) for b in blocks])
    W = [(fm.TAP_ONE, 0)] * fm.N
    for b in blocks:
        X = fm.fft_forward(b)
        U, Z = fm.bin_stage(X, [(fm.PHASE_ONE, 0)] * fm.N, fm.MASK_ALL, [(fm.TAP_ONE, 0)] * fm.N)
        y, _ = fm.fft_inverse(Z)
        _, q = fm.slice_block(y)
        W, _ = fm.tap_update(W, U, fm.fft_forward(q), 13)
    assert engine.taps[-1][2] == W


# PACKETS
def test_packets_apply_in_stream_order():
    rng = random.Random(20)
    block = random_block(rng, 400)

    def symbols_of(slots):
        engine = fm.Engine()
        engine.run(slots)
        return [t["symbols"] for t in engine.trace]

    plain = symbols_of([("block", block)])[0]
    masked = symbols_of([("block", block), ("packet", fm.settings_packet(0, fm.MASK_ALL ^ 0xF0)), ("block", block)])
    assert masked[0] == plain and masked[1] != plain

    turned = [(0, fm.PHASE_ONE)] * 32
    staged = symbols_of([("block", block), ("packet", fm.phase_packet(0, 0, turned)), ("block", block),
                         ("packet", fm.phase_packet(1, 1, turned)), ("block", block)])
    assert staged[0] == plain and staged[1] == plain and staged[2] != plain
    turned_x = [fm.sat_c((-X[1], X[0]), 16) for X in fm.fft_forward(block)]
    assert staged[2] == fm.slice_block(fm.fft_inverse(turned_x)[0])[0]

    taps = [(fm.TAP_ONE // 2, 0)] * 16
    tapped = symbols_of(fm.schedule([("block", block), ("packet", fm.taps_packet(1, taps)), ("block", block)]))
    assert tapped[0] == plain and tapped[1] != plain


def test_phase_pages_swap_on_commit():
    engine = fm.Engine()
    first = [(4000 + k, -k) for k in range(32)]
    second = [(3000 - k, k) for k in range(32)]
    engine.run([("packet", fm.phase_packet(0, 0, first)), ("packet", fm.phase_packet(1, 1, second))])
    assert engine.active_page == 1
    assert engine.pages[1][:32] == first and engine.pages[1][32:] == second
    assert engine.pages[0] == [(fm.PHASE_ONE, 0)] * 64
    engine.run([("packet", fm.phase_packet(1, 1, first))])
    assert engine.active_page == 0 and engine.pages[0][32:] == first and engine.pages[0][:32] == [(fm.PHASE_ONE, 0)] * 32


def test_settings_and_taps_fields():
    engine = fm.Engine()
    engine.run([("packet", fm.settings_packet(11, 0x0123456789ABCDEF))])
    assert engine.step == 11 and engine.mask == 0x0123456789ABCDEF
    taps = [(k * 1000 - 8000, -(1 << 22) + k) for k in range(16)]
    engine.run([("packet", fm.taps_packet(2, taps))])
    assert engine.taps[-1][2][32:48] == taps
    assert engine.taps[-1][2][:32] == [(fm.TAP_ONE, 0)] * 32


def test_taps_packet_waits_for_updates():
    block = tone_block(300, 2, 0.0)
    taps = fm.taps_packet(0, [(fm.TAP_ONE, 0)] * 16)
    engine = fm.Engine()
    with pytest.raises(ValueError):
        engine.run([("block", block)] + [("bubble",)] * 6 + [("packet", taps)])
    engine = fm.Engine()
    engine.run([("block", block)] + [("bubble",)] * 7 + [("packet", taps)])
    slots = fm.schedule([("block", block), ("packet", taps)], first_slot=3)
    assert [s[0] for s in slots] == ["bubble"] * 3 + ["block"] + ["bubble"] * 7 + ["packet"]


# STATUS MESSAGE
def test_status_counts_and_latency():
    block = tone_block(300, 2, 0.2)
    slots = [("packet", fm.status_packet()), ("packet", fm.settings_packet(3)), ("block", block),
             ("packet", fm.status_packet()), ("packet", fm.status_packet()), ("packet", fm.status_packet()),
             ("bubble",), ("packet", fm.status_packet())]
    beats = fm.Engine().run(slots)
    assert len(beats) == 2 * 6 + 6
    words = messages(beats)
    assert [fm.split_status(w0)["packets"] for w0, _ in words] == [1, 2, 3, 4, 5, 6]
    assert [w1 for _, w1 in words] == [0, 1, 3, 4, 5, 7]
    assert [fm.split_status(w0)["type"] for w0, _ in words] == [4, 1, 4, 4, 4, 4]
    # The block of slot 2 writes its last tap at 316, after the message of slot 4 (292) and before that of slot 5 (324).
    assert [fm.split_status(w0)["latency"] for w0, _ in words] == [0, 0, 0, 0, 252, 252]
    assert beats[0][1:] == (1, 1) and beats[1][1:] == (0, 1)
    assert beats[4] == (beats[4][0], 1, 0) and all(b[1:] == (0, 0) for b in beats[5:10])


def test_status_word_layout():
    beats = fm.Engine().run([("packet", [fm.packet_header(9)] + [0] * 15)])
    assert beats == [((9 << 28) | (1 << 27) | (1 << 24) | (1 << 16), 1, 1), (0, 0, 1)]


def test_bad_packet_flag_is_cleared_by_status_only():
    bad = [fm.packet_header(0)] + [0] * 15
    slots = [("packet", bad), ("packet", fm.settings_packet(0)), ("packet", fm.status_packet()),
             ("packet", fm.status_packet())]
    words = [fm.split_status(w0) for w0, _ in messages(fm.Engine().run(slots))]
    assert [w["bad"] for w in words] == [1, 0, 0, 0]
    assert [w[fm.FLAG_BAD] for w in words] == [1, 1, 1, 0]
    assert [w["type"] for w in words] == [0, 1, 4, 4]


def test_bad_packet_event_against_earlier_messages():
    # The event falls at S + 8. A status message five slots earlier is cut at S + 4 and leaves it to the bad
    # packet's own message; one four slots earlier is cut at S + 36, reports it and clears it.
    bad = [fm.packet_header(6)] + [0] * 15
    for lead, flags in ((5, [0, 1]), (4, [1, 0])):
        engine = fm.Engine()
        slots = [("packet", fm.status_packet())] + [("block", [(0, 0)] * fm.N)] * (lead - 1) + [("packet", bad)]
        words = [fm.split_status(w0) for w0, _ in messages(engine.run(slots))]
        assert engine.events == [(32 * lead + fm.OFS_BAD_PACKET, fm.FLAG_BAD)]
        assert [w[fm.FLAG_BAD] for w in words] == flags, lead
        assert [w["bad"] for w in words] == [0, 1]


def test_clip_flag_timing_against_status():
    rng = random.Random(23)
    block = [(rng.randint(-400, 400), rng.randint(-400, 400)) for _ in range(fm.N)]
    table = make_cases.focus_phase(block, 0, 1.9)
    head = [("packet", fm.phase_packet(0, 0, table[:32])), ("packet", fm.phase_packet(1, 1, table[32:]))]

    # y[n] of the block after a status packet clips at S + 142 + (n mod 32), so the message sees it for n mod 32 < 22
    for shift, reported in ((0, 1), (21, 1), (22, 0), (31, 0), (32, 1), (53, 1), (54, 0)):
        turned = block[-shift:] + block[:-shift] if shift else block
        engine = fm.Engine()
        beats = engine.run(head + [("packet", fm.status_packet()), ("block", turned), ("packet", fm.status_packet())])
        assert engine.trace[0]["ifft_clips"] == [shift % 32]
        first, second = [fm.split_status(w0) for w0, _ in messages(beats)][2:]
        assert (first[fm.FLAG_SAT], second[fm.FLAG_SAT]) == (reported, 1 - reported), shift


def test_tap_clip_flag_timing():
    # The tap of bin 5 starts at the top and the small cosine asks for more gain, so the update clips at m = 20.
    taps = [(fm.TAP_ONE, 0)] * 16
    taps[5] = ((1 << 22) - 1, 0)
    block = [(round(20 * math.cos(2 * math.pi * 5 * n / 64)), 0) for n in range(fm.N)]
    engine = fm.Engine()
    slots = [("packet", fm.taps_packet(0, taps)), ("packet", fm.settings_packet(15)), ("block", block),
             ("packet", fm.status_packet()), ("packet", fm.status_packet()), ("packet", fm.status_packet())]
    beats = engine.run(slots)
    assert engine.trace[0]["ifft_clips"] == []
    assert engine.taps[-1][2][5][0] == (1 << 22) - 1
    assert engine.events == [(2 * 32 + fm.OFS_TAP_WRITE + fm.r5(5), fm.FLAG_SAT)]
    # the event falls at 305, between the messages of slot 4 (292) and slot 5 (324)
    assert [fm.split_status(w0)[fm.FLAG_SAT] for w0, _ in messages(beats)] == [0, 0, 0, 0, 1]


def flag_bits(beats):
    return [(w["bad"], w[fm.FLAG_SAT], w[fm.FLAG_FIFO], w[fm.FLAG_BAD])
            for w in (fm.split_status(w0) for w0, _ in messages(beats))]


def test_status_keep_bit():
    assert fm.field(fm.status_packet()[0], 72, 8) == 0x40
    assert fm.field(fm.status_packet(1)[0], 72, 8) == 0x48
    assert fm.field(fm.status_packet(0, 7)[0], 72, 8) == 0x47
    assert fm.status_keeps(fm.status_packet(1, 5)) and not fm.status_keeps(fm.status_packet(0, 7))
    assert not fm.status_keeps(fm.phase_packet(1, 0, [(0, 0)] * 32))
    assert not fm.status_keeps(fm.settings_packet(8))
    assert not fm.status_keeps([fm.packet_header(12, 1 << 19)] + [0] * 15)


def test_keeping_status_leaves_each_flag():
    # keep, clear, then a third packet: the flag is reported twice and then clear
    bad = [fm.packet_header(5)] + [0] * 15
    reads = [("packet", fm.status_packet(1)), ("packet", fm.status_packet()), ("packet", fm.status_packet())]
    for flag in (fm.FLAG_SAT, fm.FLAG_FIFO):
        engine = fm.Engine()
        engine.add_event(40, flag)
        words = [fm.split_status(w0) for w0, _ in messages(engine.run([("bubble",)] * 2 + reads))]
        assert [w[flag] for w in words] == [1, 1, 0], flag
        assert [w["packets"] for w in words] == [1, 2, 3]
    beats = fm.Engine().run([("packet", bad)] + reads)
    assert flag_bits(beats) == [(1, 0, 0, 1), (0, 0, 0, 1), (0, 0, 0, 1), (0, 0, 0, 0)]


def test_keeping_status_against_events_at_its_cut():
    # S + 163 is in the message, S + 164 in the next; keep decides whether S + 163 is reported again
    slot = 3
    start = fm.SLOT_CYCLES * slot
    for keep, second in ((1, (0, 1, 1, 0)), (0, (0, 0, 1, 0))):
        engine = fm.Engine()
        engine.add_event(start + fm.OFS_STATUS - 1, fm.FLAG_SAT)
        engine.add_event(start + fm.OFS_STATUS, fm.FLAG_FIFO)
        slots = [("bubble",)] * slot + [("packet", fm.status_packet(keep))] + [("packet", fm.status_packet())] * 2
        assert flag_bits(engine.run(slots)) == [(0, 1, 0, 0), second, (0, 0, 0, 0)], keep


def test_bad_packet_after_keeping_status():
    # in one of the four slots after a keeping packet the event is reported by it and again by its own message
    bad = [fm.packet_header(11)] + [0] * 15
    for lead in range(1, 6):
        slots = [("packet", fm.status_packet(1))] + [("block", [(0, 0)] * fm.N)] * (lead - 1)
        slots += [("packet", bad), ("packet", fm.status_packet()), ("packet", fm.status_packet())]
        seen = int(lead <= 4)
        assert flag_bits(fm.Engine().run(slots)) == [(0, 0, 0, seen), (1, 0, 0, 1), (0, 0, 0, 1), (0, 0, 0, 0)], lead


def test_reserved_status_bits_change_nothing():
    bad = [fm.packet_header(7)] + [0] * 15
    for keep in (0, 1):
        plain = fm.Engine().run([("packet", bad), ("packet", fm.status_packet(keep)), ("packet", fm.status_packet())])
        for reserved in range(1, 8):
            slots = [("packet", bad), ("packet", fm.status_packet(keep, reserved)), ("packet", fm.status_packet())]
            assert fm.Engine().run(slots) == plain, (keep, reserved)
        assert [bits[3] for bits in flag_bits(plain)] == [1, 1, keep]


# PORTS
def test_beat_packing():
    samples = [(n - 32, 100 - 3 * n) for n in range(fm.N)]
    beats = fm.pack_samples(samples)
    assert fm.unpack_samples(beats) == samples
    b, j = 5, 2
    re, im = samples[4 * b + j]
    assert fm.field(beats[b], 20 * j, 10) == re & 0x3FF
    assert fm.field(beats[b], 20 * j + 10, 10) == im & 0x3FF
    assert fm.field(fm.settings_packet(7, 5)[0], 56, 24) == (1 << 20) | (7 << 16)
    assert fm.field(fm.phase_packet(1, 1, [(0, 0)] * 32)[0], 72, 8) == 0x2C
    assert fm.field(fm.taps_packet(3, [(0, 0)] * 16)[0], 72, 8) == 0x3C
    out = fm.symbol_beats(list(range(24)))
    assert out[1] == (0x07060504, 0, 0) and out[0][1] == 1


def test_units_from_beats_and_framing():
    rng = random.Random(21)
    units = [("block", random_block(rng)), ("packet", fm.settings_packet(2)), ("block", random_block(rng))]
    beats = fm.beats_from_units(units)
    assert len(beats) == 48
    assert fm.units_from_beats(beats) == (units, [])
    broken = beats[:5] + beats[16:] + [(0, 0, 1)]
    framed, errors = fm.units_from_beats(broken)
    assert framed == units[1:] and errors == [5, 37]


def test_expect_masks():
    rng = random.Random(22)
    slots = [("block", random_block(rng)), ("packet", fm.status_packet()), ("block", random_block(rng))]
    expected = fm.Engine().expect(slots, {0: "decisions", 1: "noslot", 2: "skip"})
    assert [m for *_, m in expected] == [fm.MASK_DECISIONS] * 6 + [fm.MASK_EXACT, 0] + [0] * 6
    observed = [(d ^ (~m & 0xFFFFFFFF), s, st) for d, s, st, m in expected]
    assert fm.compare(expected, observed) == []
    observed[0] = (expected[0][0] ^ 0x40, 1, 0)
    assert len(fm.compare(expected, observed)) == 1


# GENERATED CASES
def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(REPO, "model", "make_cases.py"), "--out", str(tmp_path)], check=True)
    names = sorted(os.listdir(tmp_path))
    assert "golden_in.hex" in names and "golden_out.hex" in names
    for name in names:
        with open(tmp_path / name) as fresh, open(os.path.join(REPO, "tests", "cases", name)) as kept:
            assert fresh.read() == kept.read(), name
