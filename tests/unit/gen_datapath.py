import argparse
import math
import pathlib
import random

import ref

FIRST_BLOCK_SLOT = 8       # slots 0 to 7 carry the tap and phase writes
UNIT_TAP = (1 << 20, 0)
UNIT_PHASE = (4096, 0)
NEVER = 0xFFFFFFFF


def block_samples(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(64)]


def tone_samples(bin_index, amplitude, phase):
    out = []
    for n in range(64):
        angle = 2 * math.pi * bin_index * n / 64 + phase
        out.append((max(-512, min(511, round(amplitude * math.cos(angle)))),
                    max(-512, min(511, round(amplitude * math.sin(angle))))))
    return out


def scenario_unit(rng):
    # full-scale tones make each update visible in the next blocks' soft values
    phase = [[UNIT_PHASE] * 64, [UNIT_PHASE] * 64]
    taps = [UNIT_TAP] * 64
    slots = []
    for index in range(14):
        slots.append(dict(blk=1, x=tone_samples(3, 500, 0.3 * index), step=15, cancel_at=NEVER))
    # step code 0, cancelled early, cancelled by the last flush that reaches a block, a bubble
    slots[4]["step"] = 0
    slots[6]["cancel_at"] = "early"
    slots[9]["flush"] = 34
    slots[11] = dict(blk=0, x=None, step=0, cancel_at=NEVER)
    return dict(phase=phase, taps=taps, mask=(1 << 64) - 1, page=0, gate=0, slots=slots)


def scenario_mixed(rng):
    phase = []
    for page in range(2):
        entries = []
        for k in range(64):
            angle = 2 * math.pi * rng.random()
            radius = rng.choice((0.5, 1.0, 1.99, 1.99))
            entries.append((max(-8192, min(8191, round(radius * 4096 * math.cos(angle)))),
                            max(-8192, min(8191, round(radius * 4096 * math.sin(angle))))))
        phase.append(entries)
    taps = []
    for k in range(64):
        if k % 9 == 4:
            # close to the clamp so that updates clip
            taps.append((rng.choice((-(1 << 22), (1 << 22) - 1)), rng.choice((-(1 << 22), (1 << 22) - 1))))
        elif k % 3 == 0:
            # high gain, so that full-scale blocks clip at the inverse transform output
            taps.append((rng.choice((-1, 1)) * rng.randint(3 << 20, (1 << 22) - 1), rng.randint(-(1 << 21), 1 << 21)))
        else:
            taps.append((rng.randint(-(1 << 22), (1 << 22) - 1), rng.randint(-(1 << 21), 1 << 21)))
    mask = rng.getrandbits(64) | 0x0204_0810_2040_8010 | 0xF0F0_0000_0000_00FF
    slots = []
    for index in range(26):
        kind = rng.random()
        if kind < 0.15:
            slots.append(dict(blk=0, x=None, step=0, cancel_at=NEVER))
            continue
        amplitude = rng.choice((64, 256, 512, 512))
        step = rng.choice((0, 1, 8, 12, 15, 15, 14))
        slots.append(dict(blk=1, x=block_samples(rng, amplitude), step=step, cancel_at=NEVER))
    # a stretch without adapting blocks lets the error-path clock stop
    for index in range(12, 19):
        slots[index]["step"] = 0
    slots[3]["cancel_at"] = "early"
    return dict(phase=phase, taps=taps, mask=mask, page=1, gate=1, slots=slots)


def scenario_cancel_restart(rng):
    # An adapting block cancelled by a flush, and the next adapting block exactly seven slots
    # later, so that the error-path clock stops before the cancelled update and starts again
    # in its middle. The first case runs on the default taps.
    bubble = dict(blk=0, x=None, step=0, cancel_at=NEVER)

    def block(step, flush=None):
        slot = dict(blk=1, x=block_samples(rng, 256), step=step, cancel_at=NEVER)
        if flush is not None:
            slot["flush"] = flush
        return slot

    slots = [dict(bubble)] + [block(0) for _ in range(4)] + [dict(bubble)]
    for step, flush in ((11, 24), (14, 2), (14, 30), (14, 34)):
        slots += [block(step, flush)] + [dict(bubble) for _ in range(6)] + [block(step)]
        slots += [block(0) for _ in range(7)] + [dict(bubble)]
    return dict(phase=[[UNIT_PHASE] * 64, [UNIT_PHASE] * 64], taps=[UNIT_TAP] * 64, mask=(1 << 64) - 1,
                page=0, gate=1, slots=slots)


SCENARIOS = {"unit": scenario_unit, "mixed": scenario_mixed, "cancel-restart": scenario_cancel_restart}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=SCENARIOS)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--delay", type=int, default=6, help="tap loop delay of the reference, in slots")
    parser.add_argument("--flip", type=int, default=-1, help="corrupt this expected beat")
    parser.add_argument("--mutate", choices=("cancel-ignored", "last-flush-missed", "step0-adapts", "upd-late", "sat-dropped"),
                        help="make the expectation wrong in one way, for negative checks")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    config = SCENARIOS[args.scenario](rng)
    slots = [dict(blk=0, x=None, step=0, cancel_at=NEVER) for _ in range(FIRST_BLOCK_SLOT)] + config["slots"]
    slots += [dict(blk=0, x=None, step=0, cancel_at=NEVER) for _ in range(10)]

    # The token's cancel bit is set in the cycle after the flush, and the update reads it from S + 213.
    for index, slot in enumerate(slots):
        start = 32 * index
        if "flush" in slot:
            slot["cancel_at"] = start + slot["flush"] + 1
        elif slot["cancel_at"] == "early":
            slot["cancel_at"] = start + 100
        slot["cancel"] = slot["cancel_at"] != NEVER and slot["cancel_at"] <= start + 213
        if args.mutate == "cancel-ignored":
            slot["cancel"] = False
        elif args.mutate == "last-flush-missed" and slot.get("flush") == 34:
            slot["cancel"] = False
        slot["page"] = config["page"]
        slot["mask"] = config["mask"]

    expect_slots = slots
    if args.mutate == "step0-adapts":
        expect_slots = [dict(slot, step=slot["step"] or 15) for slot in slots]
    results = ref.run_blocks(expect_slots, config["phase"], config["taps"], delay=args.delay)

    beats = []
    upd = []
    sat_cycles = set()
    snapshots = []
    words_in = []
    final_taps = list(config["taps"])
    for index, (slot, result) in enumerate(zip(slots, results)):
        start = 32 * index
        if not slot["blk"]:
            continue
        for n in range(32):
            words_in.append(ref.pack(slot["x"][n + 32], 10) << 20 | ref.pack(slot["x"][n], 10))
        symbols = result["symbols"]
        for b in range(6):
            data = 0
            for j in range(4):
                data |= symbols[4 * b + j] << (8 * j)
            beats.append(index << 40 | b << 36 | (1 if b == 0 else 0) << 32 | data)
        for n in range(32):
            if result["yclip"][n] or result["yclip"][n + 32]:
                sat_cycles.add(start + 110 + n)
        if "taps" in result:
            upd.append(start + 252 + (1 if args.mutate == "upd-late" else 0) << 8 | index % 16)
            snapshots += result["taps"]
            final_taps = result["taps"]
            for m in range(32):
                k = ref.r5(m)
                if result["tclip"][k] or result["tclip"][k + 32]:
                    sat_cycles.add(start + 221 + m)
    if args.flip >= 0:
        beats[args.flip] ^= 1 << 9
    if args.mutate == "sat-dropped":
        sat_cycles.discard(max(sat_cycles))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tokens = [(slot["cancel_at"] & NEVER) << 8 | slot["blk"] << 4 | slot["step"] for slot in slots]
    phase_words = [ref.pack(config["phase"][page][k], 14) for page in range(2) for k in range(64)]
    (out / "tok.hex").write_text("".join(f"{v:x}\n" for v in tokens))
    (out / "in.hex").write_text("".join(f"{v:x}\n" for v in words_in))
    (out / "taps.hex").write_text("".join(f"{ref.pack(t, 23):x}\n" for t in config["taps"]))
    (out / "phase.hex").write_text("".join(f"{v:x}\n" for v in phase_words))
    (out / "beats.hex").write_text("".join(f"{v:x}\n" for v in beats))
    (out / "upd.hex").write_text("".join(f"{v:x}\n" for v in upd))
    (out / "sat.hex").write_text("".join(f"{v:x}\n" for v in sorted(sat_cycles)))
    (out / "snap.hex").write_text("".join(f"{ref.pack(t, 23):x}\n" for t in snapshots))
    (out / "final_taps.hex").write_text("".join(f"{ref.pack(t, 23):x}\n" for t in final_taps))
    (out / "config.txt").write_text(
        f"{config['mask']:x} {config['page']} {config['gate']} {len(slots)} {len(beats)} {len(upd)} {len(sat_cycles)}\n")
    adapting = sum(1 for slot in slots if slot["blk"] and slot["step"] and not slot["cancel"])
    blocks = sum(1 for slot in slots if slot["blk"])
    print(f"{args.scenario}: {blocks} blocks, {adapting} updates, {len(beats)} beats, "
          f"{len(sat_cycles)} saturation cycles, delay {args.delay}, written to {out}")


if __name__ == "__main__":
    main()
