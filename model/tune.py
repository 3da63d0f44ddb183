#!/usr/bin/env python3
"""Mean iterations and failure rate of the reference model against the raw bit error rate."""
import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from codewords import WEAK_IF_CORRECT, WEAK_IF_FLIPPED, CodewordSource, receive  # noqa: E402
from pipit_model import CONVERGED, LIMIT, STALLED, Engine, read_defaults  # noqa: E402


def measure(source, engine, config, error_rate, count, seed,
            weak_if_flipped=WEAK_IF_FLIPPED, weak_if_correct=WEAK_IF_CORRECT):
    rng = np.random.default_rng(seed)
    words = [source.draw(rng) for _ in range(count)]
    received = [receive(word, rng.random(word.shape) < error_rate, rng, weak_if_flipped, weak_if_correct)
                for word in words]
    results = engine.decode([r[0] for r in received], [r[1] for r in received], config)
    outcomes = np.array([result.outcome for result in results])
    iterations = np.array([result.iterations for result in results])
    wrong = sum(int((result.decisions != word).any()) for result, word in zip(results, words))
    return {
        "mean": iterations.mean(),
        "converged": (outcomes == CONVERGED).mean(),
        "stalled": (outcomes == STALLED).mean(),
        "limit": (outcomes == LIMIT).mean(),
        "miscorrected": wrong - int((outcomes != CONVERGED).sum()),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ber", type=float, nargs="+", default=[0.002, 0.003, 0.004, 0.005])
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=7)
    for name in ("t_init", "t_min", "flips", "w_weak", "w_strong", "tenure", "limit"):
        parser.add_argument(f"--{name.replace('_', '-')}", type=int)
    parser.add_argument("--weak-if-flipped", type=float, default=WEAK_IF_FLIPPED)
    parser.add_argument("--weak-if-correct", type=float, default=WEAK_IF_CORRECT)
    args = parser.parse_args()

    overrides = {name: value for name, value in vars(args).items()
                 if name in {f.name for f in dataclasses.fields(read_defaults())} and value is not None}
    config = dataclasses.replace(read_defaults(), **overrides)
    source = CodewordSource()
    engine = Engine(source.shifts)
    print(config)
    print("raw BER  mean iterations  converged  stalled  limit  miscorrected")
    for error_rate in args.ber:
        row = measure(source, engine, config, error_rate, args.count, args.seed,
                      args.weak_if_flipped, args.weak_if_correct)
        print(f"{error_rate:<8g} {row['mean']:15.2f} {row['converged']:10.3f} {row['stalled']:8.3f} "
              f"{row['limit']:6.3f} {row['miscorrected']:13d}")


if __name__ == "__main__":
    main()
