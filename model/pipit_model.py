#!/usr/bin/env python3
"""Bit-exact reference of the Pipit-LDPC engine and of the cluster's framing.

Codewords are decoded as a batch. Arrays are shaped (codeword, column, lane)
for the planes and (codeword, row, lane) for the syndrome, and every codeword
of a batch uses the same configuration.
"""
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from code_params import BLOCK_COLUMNS, DATA_COLUMNS, GROUPS, Z, row_of  # noqa: E402
from codewords import CodewordSource, channel, shift_table, syndrome  # noqa: E402

CONVERGED = 0
STALLED = 1
LIMIT = 2
FRAMING = 3
OUTCOME_NAMES = ("converged", "stalled", "limit", "framing")

LEVELS = 7
WINDOW_END = BLOCK_COLUMNS - 4


@dataclass(frozen=True)
class Config:
    t_init: int
    t_min: int
    flips: int
    w_weak: int
    w_strong: int
    tenure: int
    limit: int

    def registers(self):
        """THRESH, FLIPS, WEIGHTS and LIMIT register values."""
        return (self.t_init | self.t_min << 4,
                self.flips,
                self.w_weak | self.w_strong << 4 | self.tenure << 8,
                self.limit)

    @classmethod
    def from_registers(cls, thresh, flips, weights, limit):
        return cls(thresh & 7, thresh >> 4 & 7, flips & 0xFFFF,
                   weights & 3, weights >> 4 & 3, weights >> 8 & 3, limit & 63)


def read_defaults(path=Path(__file__).resolve().parent.parent / "rtl" / "pipit_pkg.sv"):
    """Register reset values as written in pipit_pkg."""
    values = {name: int(value) for name, value in
              re.findall(r"\b(RESET_\w+)\s*=\s*\d+'d(\d+)", Path(path).read_text())}
    return Config(values["RESET_T_INIT"], values["RESET_T_MIN"], values["RESET_FLIPS"],
                  values["RESET_W_WEAK"], values["RESET_W_STRONG"], values["RESET_TENURE"],
                  values["RESET_LIMIT"])


@dataclass
class Trace:
    """Per-iteration record of one codeword."""
    thresholds: list = field(default_factory=list)
    counts: list = field(default_factory=list)
    flips: list = field(default_factory=list)
    syndrome_weights: list = field(default_factory=list)


@dataclass
class Result:
    outcome: int
    iterations: int
    decisions: np.ndarray
    next_threshold: int
    next_column0_flips: int
    trace: Trace

    @property
    def status(self):
        return (self.iterations & 63) << 2 | self.outcome

    @property
    def data(self):
        return self.decisions[:DATA_COLUMNS]


class Engine:
    def __init__(self, shifts=None):
        self.shifts = shift_table() if shifts is None else np.asarray(shifts)
        lanes = np.arange(Z)
        # forward rotation gathers lane (k - s), inverse rotation lane (i + s)
        self.forward = np.array([[(lanes - self.shifts[g][j]) % Z for j in range(BLOCK_COLUMNS)]
                                 for g in range(GROUPS)])
        self.inverse = np.array([[(lanes + self.shifts[g][j]) % Z for j in range(BLOCK_COLUMNS)]
                                 for g in range(GROUPS)])
        self.rows = np.array([[row_of(g, j) for j in range(BLOCK_COLUMNS)] for g in range(GROUPS)])

    def visit(self, state, column, threshold, active, config):
        """One column visit of every active codeword. Returns candidate counts and flip counts."""
        hard, reliable, decisions, stamps, checks = state
        unsatisfied = np.zeros((hard.shape[0], Z), dtype=np.int8)
        for group in range(GROUPS):
            unsatisfied += checks[:, self.rows[group][column], self.forward[group][column]]
        weights = np.where(reliable[:, column] == 1, config.w_strong, config.w_weak).astype(np.int8)
        energy = unsatisfied + weights * (decisions[:, column] ^ hard[:, column])
        candidate = (unsatisfied >= 1) & (stamps[:, column] == 0)
        flip = candidate & (energy >= threshold[:, None]) & active[:, None]

        levels = np.arange(1, LEVELS + 1, dtype=np.int8)
        counts = ((energy[:, :, None] >= levels) & candidate[:, :, None]).sum(axis=1)

        stamps_now = stamps[:, column]
        stamped = np.where(flip, config.tenure, np.where(stamps_now > 0, stamps_now - 1, 0))
        stamps[:, column] = np.where(active[:, None], stamped, stamps_now)
        decisions[:, column] ^= flip.astype(np.uint8)
        for group in range(GROUPS):
            row = self.rows[group][column]
            checks[:, row] ^= flip[:, self.inverse[group][column]].astype(np.uint8)
        return counts, flip.sum(axis=1)

    @staticmethod
    def threshold_from(counts, config):
        reached = counts >= config.flips
        highest = np.where(reached.any(axis=1), LEVELS - np.argmax(reached[:, ::-1], axis=1), 0)
        return np.maximum(highest, config.t_min)

    def decode(self, hard, reliable, config):
        """Decodes codewords shaped (batch, 150, 128). Returns one Result per codeword."""
        hard = np.array(hard, dtype=np.uint8).reshape(-1, BLOCK_COLUMNS, Z)
        reliable = np.array(reliable, dtype=np.uint8).reshape(-1, BLOCK_COLUMNS, Z)
        batch = hard.shape[0]

        # syndrome pass
        decisions = hard.copy()
        stamps = np.zeros_like(hard, dtype=np.int8)
        checks = syndrome(self.shifts, hard)
        state = (hard, reliable, decisions, stamps, checks)

        traces = [Trace() for _ in range(batch)]
        outcome = np.full(batch, -1)
        iterations = np.zeros(batch, dtype=np.int64)
        threshold = np.full(batch, config.t_init, dtype=np.int8)
        window = np.zeros((batch, LEVELS), dtype=np.int64)
        window_next = np.zeros((batch, LEVELS), dtype=np.int64)
        flipped = np.zeros(batch, dtype=np.int64)
        for index in range(batch):
            traces[index].syndrome_weights.append(int(checks[index].sum()))

        n = 0
        while True:
            # stop decision with n complete iterations
            running = outcome < 0
            zero = ~checks.reshape(batch, -1).any(axis=1)
            stalled = (n >= 1) & (flipped == 0)
            for code, condition in ((CONVERGED, zero), (STALLED, stalled), (LIMIT, np.full(batch, n == config.limit))):
                stop = running & condition
                outcome[stop] = code
                iterations[stop] = n
                running &= ~condition
            if not running.any():
                break

            # iteration n
            for index in np.flatnonzero(running):
                traces[index].thresholds.append(int(threshold[index]))
            flipped = np.zeros(batch, dtype=np.int64)
            for column in range(BLOCK_COLUMNS):
                counts, flips = self.visit(state, column, threshold, running, config)
                if column < WINDOW_END:
                    window += counts
                else:
                    window_next += counts
                flipped += flips
            for index in np.flatnonzero(running):
                traces[index].counts.append([int(value) for value in window[index]])
                traces[index].flips.append(int(flipped[index]))
                traces[index].syndrome_weights.append(int(checks[index].sum()))
            threshold = np.where(running, self.threshold_from(window, config), threshold).astype(np.int8)
            window = np.where(running[:, None], window_next, window)
            window_next = np.where(running[:, None], 0, window_next)
            n += 1

        # column 0 of the iteration that would follow the stop
        probe = (hard, reliable, decisions.copy(), stamps.copy(), checks.copy())
        _, next_flips = self.visit(probe, 0, threshold, np.ones(batch, dtype=bool), config)

        results = []
        for index in range(batch):
            results.append(Result(int(outcome[index]), int(iterations[index]), decisions[index].copy(),
                                  int(threshold[index]), int(next_flips[index]), traces[index]))
            if outcome[index] == CONVERGED and syndrome(self.shifts, decisions[index]).any():
                raise AssertionError("converged with a nonzero syndrome")
        return results


def framing_result():
    return Result(FRAMING, 0, np.zeros((BLOCK_COLUMNS, Z), dtype=np.uint8), 0, 0, Trace())


def frame(beats):
    """Splits (data, last) beats into codewords as the read port does.

    Returns a list of column lists, with None for a codeword of wrong length.
    """
    codewords = []
    columns = []
    dropping = False
    for data, last in beats:
        if dropping:
            dropping = not last
            continue
        columns.append(data)
        if last:
            codewords.append(columns if len(columns) == BLOCK_COLUMNS else None)
            columns = []
        elif len(columns) == BLOCK_COLUMNS:
            codewords.append(None)
            columns = []
            dropping = True
    return codewords


def decode_stream(beats, config, engine=None):
    """Expected results of a read stream, in input order. A data beat is (hard, reliable) of one column."""
    engine = engine or Engine()
    framed = frame(beats)
    good = [columns for columns in framed if columns is not None]
    decoded = []
    if good:
        hard = np.array([[column[0] for column in columns] for columns in good])
        reliable = np.array([[column[1] for column in columns] for columns in good])
        decoded = engine.decode(hard, reliable, config)
    results = []
    for columns in framed:
        results.append(framing_result() if columns is None else decoded.pop(0))
    return results


def print_trace(result, out=sys.stdout):
    trace = result.trace
    print(f"syndrome weight after pass {trace.syndrome_weights[0]}", file=out)
    for n, threshold in enumerate(trace.thresholds):
        print(f"iteration {n:2d} T {threshold} flips {trace.flips[n]:5d} "
              f"syndrome {trace.syndrome_weights[n + 1]:5d} C[1..7] {trace.counts[n]}", file=out)
    print(f"stop {OUTCOME_NAMES[result.outcome]} n {result.iterations} status 0x{result.status:02x} "
          f"next T {result.next_threshold} next column 0 flips {result.next_column0_flips}", file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ber", type=float, default=0.004)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--registers", nargs=4, type=lambda text: int(text, 16),
                        metavar=("THRESH", "FLIPS", "WEIGHTS", "LIMIT"))
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()

    config = Config.from_registers(*args.registers) if args.registers else read_defaults()
    source = CodewordSource()
    rng = np.random.default_rng(args.seed)
    words = [source.draw(rng) for _ in range(args.count)]
    received = [channel(word, args.ber, rng) for word in words]
    results = Engine(source.shifts).decode([r[0] for r in received], [r[1] for r in received], config)
    for index, result in enumerate(results):
        errors = int((received[index][0] != words[index]).sum())
        residual = int((result.decisions != words[index]).sum())
        print(f"codeword {index} channel errors {errors} residual {residual} "
              f"{OUTCOME_NAMES[result.outcome]} n {result.iterations}")
        if args.trace:
            print_trace(result)


if __name__ == "__main__":
    main()
