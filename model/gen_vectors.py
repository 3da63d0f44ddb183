#!/usr/bin/env python3
"""Writes the testbench vector sets under tests/cases/<set>/.

Every file holds one hex value per line, most significant digit first.

config.hex   THRESH, FLIPS, WEIGHTS and LIMIT register values, 8 digits each
meta.hex     the number of codewords, then one 8-digit word per codeword:
             [31:16] channel bit errors (saturated), [15:8] bits that column 0
             of the iteration after the stop would flip (saturated), [7:0]
             status byte
input.hex    150 lines of 64 digits per codeword, rd_data of beat j with the
             hard bits in 127:0 and the reliability bits in 255:128
expect.hex   131 lines of 32 digits per codeword, the status byte and then the
             out_data of columns 0 to 129
"""
import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from code_params import BLOCK_COLUMNS, Z  # noqa: E402
from codewords import CodewordSource, assert_codeword, error_pattern, receive  # noqa: E402
from pipit_model import CONVERGED, LIMIT, OUTCOME_NAMES, STALLED, Engine, read_defaults  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
WORKLOAD_BER = 0.0046
STUCK_BER = 0.006
SATURATED_PERIOD = 20
SATURATED_FLIP_COLUMNS = 140
WEIGHTS = 1 << np.arange(Z, dtype=object)


def column_value(bits):
    return int(np.dot(bits.astype(object), WEIGHTS))


class Case:
    def __init__(self, source, seed, error_rate=None, errors=None):
        rng = np.random.default_rng(seed)
        self.word = source.draw(rng)
        assert_codeword(source.shifts, self.word)
        if errors is not None:
            flipped = error_pattern(errors, rng)
        else:
            flipped = rng.random(self.word.shape) < error_rate
        self.hard, self.reliable = receive(self.word, flipped, rng)
        self.errors = int(flipped.sum())


def random_bits(source, seed):
    """Uniformly random hard and reliability bits, as a codeword seen through a channel that flips half its bits."""
    case = Case(source, seed, error_rate=0.5)
    case.reliable = np.random.default_rng(seed + [1]).integers(0, 2, case.reliable.shape, dtype=np.uint8)
    return case


class ColumnFlips(Engine):
    """Records which columns flip a bit in every iteration of the last decode."""

    def decode(self, hard, reliable, config):
        self.visits = []
        results = super().decode(hard, reliable, config)
        # the last visit is column 0 after the stop
        visits = np.array(self.visits[:-1])
        self.flip_columns = visits.reshape(-1, BLOCK_COLUMNS, visits.shape[-1]).sum(axis=1).T
        return results

    def visit(self, state, column, threshold, active, config):
        counts, flips = super().visit(state, column, threshold, active, config)
        self.visits.append(flips > 0)
        return counts, flips


def decode(engine, cases, config):
    return engine.decode([case.hard for case in cases], [case.reliable for case in cases], config)


def write_set(name, config, cases, results, root):
    folder = root / "tests" / "cases" / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "config.hex").write_text("".join(f"{value:08x}\n" for value in config.registers()))

    meta = [f"{len(cases):08x}"]
    inputs = []
    expects = []
    for case, result in zip(cases, results):
        meta.append(f"{min(case.errors, 0xFFFF) << 16 | min(result.next_column0_flips, 0xFF) << 8 | result.status:08x}")
        for column in range(BLOCK_COLUMNS):
            value = column_value(case.reliable[column]) << Z | column_value(case.hard[column])
            inputs.append(f"{value:064x}")
        expects.append(f"{result.status:032x}")
        expects.extend(f"{column_value(bits):032x}" for bits in result.data)
    for file_name, lines in (("meta.hex", meta), ("input.hex", inputs), ("expect.hex", expects)):
        (folder / file_name).write_text("\n".join(lines) + "\n")

    outcomes = [result.outcome for result in results]
    counts = " ".join(f"{OUTCOME_NAMES[code]} {outcomes.count(code)}" for code in range(3))
    mean = np.mean([result.iterations for result in results])
    registers = " ".join(f"{value:x}" for value in config.registers())
    print(f"{name:13s} {len(cases):3d} codewords  config {registers}  mean iterations {mean:.2f}  {counts}")
    return mean


def batch(source, base, first, count, **channel):
    base = base if isinstance(base, list) else [base]
    return [Case(source, base + [index], **channel) for index in range(first, first + count)]


def workload(source, engine, defaults, root):
    cases = batch(source, 1, 0, 48, error_rate=WORKLOAD_BER)
    results = decode(engine, cases, defaults)
    mean = write_set("workload", defaults, cases, results, root)
    if mean < 4.2:
        raise SystemExit(f"workload mean iterations {mean:.2f} is below 4.2")


# one period of the sustained workload, nineteen random words at the limit and a clean codeword
def saturated(source, engine, defaults, root, name="saturated", limit=7):
    config = dataclasses.replace(defaults, t_init=1, t_min=1, flips=0xFFFF, limit=limit)
    cases = [random_bits(source, [6, index]) for index in range(SATURATED_PERIOD - 1)]
    cases.append(Case(source, [6, SATURATED_PERIOD - 1], errors=0))
    counter = ColumnFlips(engine.shifts)
    results = decode(counter, cases, config)
    for index, result in enumerate(results[:-1]):
        fewest = counter.flip_columns[index][:result.iterations].min()
        if result.outcome != LIMIT or result.iterations != config.limit or fewest < SATURATED_FLIP_COLUMNS:
            raise SystemExit(f"{name} word {index} ends {OUTCOME_NAMES[result.outcome]} after "
                             f"{result.iterations} iterations, flipping in as few as {fewest} columns")
    if results[-1].status != 0:
        raise SystemExit(f"clean codeword of the {name} set did not converge at once")
    write_set(name, config, cases, results, root)


# the same words at a limit of 5, for a cluster of six engines
def saturated_six(source, engine, defaults, root):
    saturated(source, engine, defaults, root, name="saturated_six", limit=5)


def clean(source, engine, defaults, root):
    cases = [Case(source, [2, index], errors=errors) for index, errors in enumerate((0, 1, 2, 3, 5, 8))]
    results = decode(engine, cases, defaults)
    if results[0].status != 0:
        raise SystemExit("error-free codeword did not converge at once")
    write_set("clean", defaults, cases, results, root)


def pick(source, engine, config, base, error_rate, wanted, probe=False):
    """Codewords in seed order whose outcome is still wanted, until every count is met.

    With probe set, only codewords whose next column 0 would flip bits are taken.
    """
    wanted = dict(wanted)
    chosen = []
    first = 0
    while any(wanted.values()):
        if first >= 4096:
            raise SystemExit(f"no codewords found for {wanted}")
        cases = batch(source, base, first, 64, error_rate=error_rate)
        for case, result in zip(cases, decode(engine, cases, config)):
            if wanted.get(result.outcome) and (result.next_column0_flips > 0 or not probe):
                wanted[result.outcome] -= 1
                chosen.append(case)
        first += 64
    return chosen


def stop(source, engine, defaults, root):
    config = dataclasses.replace(defaults, t_init=3, t_min=2, flips=24, tenure=1, limit=4)
    cases = pick(source, engine, config, 3, 0.004, {STALLED: 4, LIMIT: 4}, probe=True)
    write_set("stop", config, cases, decode(engine, cases, config), root)


def stuck(source, engine, defaults, root):
    config = dataclasses.replace(defaults, limit=4)
    cases = pick(source, engine, config, 4, STUCK_BER, {STALLED: 2, LIMIT: 4})
    write_set("stuck", config, cases, decode(engine, cases, config), root)


def extremes(source, engine, defaults, root):
    sets = (
        (dataclasses.replace(defaults, t_init=7, t_min=0, flips=0), [(0.0, {CONVERGED: 1}), (0.003, {STALLED: 4})]),
        (dataclasses.replace(defaults, t_init=2, t_min=2, flips=65535, tenure=0), [(0.0, {CONVERGED: 1}), (0.002, {LIMIT: 4})]),
        (dataclasses.replace(defaults, tenure=3, w_weak=3, w_strong=3), [(0.004, {CONVERGED: 3, STALLED: 2})]),
        (dataclasses.replace(defaults, limit=0), [(0.0, {CONVERGED: 1}), (0.003, {LIMIT: 4})]),
        (dataclasses.replace(defaults, limit=63, flips=65535), [(0.007, {CONVERGED: 3, STALLED: 1, LIMIT: 2})]),
        (dataclasses.replace(defaults, w_weak=0, w_strong=0), [(0.005, {CONVERGED: 3, STALLED: 2})]),
    )
    for index, (config, parts) in enumerate(sets):
        cases = []
        for part, (error_rate, wanted) in enumerate(parts):
            cases += pick(source, engine, config, [10 + index, part], error_rate, wanted)
        write_set(f"extremes_{chr(ord('a') + index)}", config, cases, decode(engine, cases, config), root)


SETS = {"workload": workload, "saturated": saturated, "saturated_six": saturated_six, "clean": clean,
        "stop": stop, "stuck": stuck, "extremes": extremes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sets", nargs="*", default=list(SETS))
    parser.add_argument("--root", default=str(ROOT))
    args = parser.parse_args()

    source = CodewordSource()
    engine = Engine(source.shifts)
    defaults = read_defaults()
    for name in args.sets:
        SETS[name](source, engine, defaults, Path(args.root))


if __name__ == "__main__":
    main()
