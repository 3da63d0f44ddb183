#!/usr/bin/env python3
"""Compares the batched model with a plain per-bit decoder and checks the framing rules."""
import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from code_params import BLOCK_COLUMNS, BLOCK_ROWS, GROUPS, Z, row_of  # noqa: E402
from codewords import CodewordSource, channel  # noqa: E402
from pipit_model import FRAMING, Engine, decode_stream, read_defaults  # noqa: E402


def plain_decode(shifts, hard, reliable, config):
    """Status byte, decisions and window counts, computed one bit at a time."""
    hard = [[int(bit) for bit in column] for column in hard]
    reliable = [[int(bit) for bit in column] for column in reliable]
    decisions = [list(column) for column in hard]
    stamps = [[0] * Z for _ in range(BLOCK_COLUMNS)]
    checks = [[0] * Z for _ in range(BLOCK_ROWS)]
    weight = (config.w_weak, config.w_strong)

    for j in range(BLOCK_COLUMNS):
        for g in range(GROUPS):
            for i in range(Z):
                checks[row_of(g, j)][i] ^= hard[j][(i + shifts[g][j]) % Z]

    threshold = config.t_init
    history = []
    windows = []
    n = 0
    flipped = 0
    while True:
        if not any(any(row) for row in checks):
            code = 0
        elif n >= 1 and flipped == 0:
            code = 1
        elif n == config.limit:
            code = 2
        else:
            code = None
        if code is not None:
            return n << 2 | code, decisions, windows

        flipped = 0
        counts = []
        for j in range(BLOCK_COLUMNS):
            column_counts = [0] * 8
            flips = [0] * Z
            for k in range(Z):
                unsatisfied = sum(checks[row_of(g, j)][(k - shifts[g][j]) % Z] for g in range(GROUPS))
                energy = unsatisfied + weight[reliable[j][k]] * (decisions[j][k] ^ hard[j][k])
                candidate = unsatisfied >= 1 and stamps[j][k] == 0
                if candidate:
                    for level in range(1, energy + 1):
                        column_counts[level] += 1
                if candidate and energy >= threshold:
                    flips[k] = 1
                    decisions[j][k] ^= 1
                    stamps[j][k] = config.tenure
                elif stamps[j][k]:
                    stamps[j][k] -= 1
            for g in range(GROUPS):
                for i in range(Z):
                    checks[row_of(g, j)][i] ^= flips[(i + shifts[g][j]) % Z]
            flipped += sum(flips)
            counts.append(column_counts)
        history.append(counts)

        window = [0] * 8
        for column_counts in history[-1][:146] + (history[-2][146:] if len(history) >= 2 else []):
            window = [a + b for a, b in zip(window, column_counts)]
        windows.append(window[1:])
        reached = [level for level in range(1, 8) if window[level] >= config.flips]
        threshold = max(max(reached, default=0), config.t_min)
        n += 1


def check_framing(engine, source, config, rng):
    words = [source.draw(rng) for _ in range(3)]
    received = [channel(word, 0.001, rng) for word in words]
    columns = [list(zip(hard, reliable)) for hard, reliable in received]

    def beats(cw, count, last_at):
        return [(columns[cw][j % BLOCK_COLUMNS], j == last_at) for j in range(count)]

    cases = {
        "good": (beats(0, 150, 149), [0]),
        "short": (beats(0, 80, 79) + beats(1, 150, 149), [FRAMING, 0]),
        "long": (beats(0, 153, 152) + beats(1, 150, 149), [FRAMING, 0]),
        "no last": (beats(0, 150, -1) + beats(1, 150, 149) + beats(2, 150, 149), [FRAMING, 0]),
        "last at 150 only": (beats(0, 150, -1) + [(columns[1][0], True)] + beats(2, 150, 149), [FRAMING, 0]),
    }
    failures = 0
    for name, (stream, outcomes) in cases.items():
        results = decode_stream(stream, config, engine)
        seen = [result.outcome if result.outcome == FRAMING else 0 for result in results]
        framed_clean = all(result.status == 3 and not result.data.any() for result in results
                           if result.outcome == FRAMING)
        if seen != outcomes or not framed_clean:
            print(f"framing {name}: expected {outcomes}, got {seen}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    source = CodewordSource()
    engine = Engine(source.shifts)
    defaults = read_defaults()
    configs = [
        (defaults, 0.0046),
        (dataclasses.replace(defaults, t_min=2, flips=24, tenure=1), 0.003),
        (dataclasses.replace(defaults, tenure=3, w_weak=3, w_strong=3, limit=6), 0.004),
        (dataclasses.replace(defaults, t_init=7, t_min=0, flips=0, limit=5), 0.002),
        (dataclasses.replace(defaults, t_min=2, flips=300, limit=4), 0.004),
        (dataclasses.replace(defaults, limit=0), 0.002),
        (dataclasses.replace(defaults, t_init=3, flips=40, w_weak=0, w_strong=3, tenure=2, limit=8), 0.005),
    ]
    rng = np.random.default_rng(args.seed)
    failures = 0
    for config, error_rate in configs:
        words = [source.draw(rng) for _ in range(args.count)]
        received = [channel(word, error_rate, rng) for word in words]
        results = engine.decode([r[0] for r in received], [r[1] for r in received], config)
        for index, result in enumerate(results):
            status, decisions, windows = plain_decode(source.shifts, *received[index], config)
            same = (status == result.status and windows == result.trace.counts
                    and np.array_equal(np.array(decisions), result.decisions))
            registers = " ".join(f"{value:x}" for value in config.registers())
            print(f"config {registers} codeword {index}: status 0x{result.status:02x} "
                  f"plain 0x{status:02x} {'match' if same else 'MISMATCH'}")
            failures += not same

    failures += check_framing(engine, source, defaults, rng)
    print(f"model check: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
