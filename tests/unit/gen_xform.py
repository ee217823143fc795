import argparse
import math
import pathlib
import random

import ref


def tone(bin_index, amplitude, bits):
    limit = (1 << (bits - 1)) - 1
    out = []
    for n in range(64):
        angle = 2 * math.pi * bin_index * n / 64
        out.append((max(-limit - 1, min(limit, round(amplitude * math.cos(angle)))),
                    max(-limit - 1, min(limit, round(amplitude * math.sin(angle))))))
    return out


def edge_blocks(bits, rng):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    blocks = [
        [(high, high)] * 64,
        [(low, low)] * 64,
        [(low, high)] * 64,
        [(high, low) if n % 2 == 0 else (low, high) for n in range(64)],
        [(low, low) if n % 2 == 0 else (high, high) for n in range(64)],
        [(high if n < 32 else low, low if n < 32 else high) for n in range(64)],
        [(high, 0) if n == 0 else (0, 0) for n in range(64)],
        [(low, low) if n == 63 else (0, 0) for n in range(64)],
        [(0, 0)] * 64,
        [(rng.choice((low, high)), rng.choice((low, high))) for _ in range(64)],
    ]
    for k in (0, 1, 5, 16, 31, 32, 33, 47, 63):
        blocks.append(tone(k, high + 0.4, bits))
    for k in (3, 40):
        blocks.append(tone(k, (high + 1) * 1.5, bits))
    return blocks


def random_block(bits, rng):
    top = rng.choice((1, 8, 1 << (bits - 4), 1 << (bits - 1)))
    return [(rng.randint(-top, top - 1), rng.randint(-top, top - 1)) for _ in range(64)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("fft", "ifft"))
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40)
    parser.add_argument("--flip", type=int, default=-1, help="corrupt this expected word")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    bits = 10 if args.kind == "fft" else 16
    blocks = edge_blocks(bits, rng) + [random_block(bits, rng) for _ in range(args.random)]
    if args.kind == "ifft":
        # spectra as the per-bin stage makes them from full-scale time blocks
        for _ in range(8):
            x = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(64)]
            blocks.append(ref.fwd(x))

    # schedule: back to back runs with gaps of whole slots
    schedule = []
    for index in range(len(blocks)):
        schedule.append(1)
        if index % 7 == 3:
            schedule += [0] * rng.choice((1, 2, 3))
    schedule += [0] * 3

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    words_in = []
    words_out = []
    for x in blocks:
        if args.kind == "fft":
            result = ref.fwd(x)
            clip = [False] * 64
            # output pair m: X[r5(m)], X[r5(m)+32]
            for n in range(32):
                words_in.append(ref.pack(x[n + 32], bits) << (2 * bits) | ref.pack(x[n], bits))
            for m in range(32):
                k = ref.r5(m)
                words_out.append(ref.pack(result[k + 32], 16) << 32 | ref.pack(result[k], 16))
        else:
            y, clip = ref.inv(x)
            for m in range(32):
                k = ref.r5(m)
                words_in.append(ref.pack(x[k + 32], 16) << 32 | ref.pack(x[k], 16))
            for n in range(32):
                flag = 1 if clip[n] or clip[n + 32] else 0
                words_out.append(flag << 56 | ref.pack(y[n + 32], 14) << 28 | ref.pack(y[n], 14))
    if args.flip >= 0:
        words_out[args.flip] ^= 1 << 5
    (out / "sched.hex").write_text("".join(f"{v:x}\n" for v in schedule))
    (out / "in.hex").write_text("".join(f"{v:x}\n" for v in words_in))
    (out / "exp.hex").write_text("".join(f"{v:x}\n" for v in words_out))
    (out / "sizes.txt").write_text(f"{len(schedule)} {len(blocks)}\n")
    print(f"{args.kind}: {len(blocks)} blocks in {len(schedule)} slots written to {out}")


if __name__ == "__main__":
    main()
