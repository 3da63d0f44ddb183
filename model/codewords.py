"""Test codewords from the null space of H, and the channel that corrupts them.

The channel flips every bit independently with probability p (the raw bit
error rate) and then sets its reliability bit. A flipped bit is weak (q = 0)
with probability WEAK_IF_FLIPPED = 0.7, a correct bit with probability
WEAK_IF_CORRECT = 0.05. Everything is drawn from numpy generators seeded by
the caller, so a seed always gives the same codeword and channel.
"""
import hashlib
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from code_params import BLOCK_COLUMNS, BLOCK_ROWS, GROUPS, Z, row_of  # noqa: E402
from check_girth import read_table  # noqa: E402

MODEL_DIR = Path(__file__).resolve().parent
TABLE_PATH = MODEL_DIR / "shift_table.txt"
CACHE_DIR = MODEL_DIR.parent / "build" / "model"

BITS = BLOCK_COLUMNS * Z
CHECKS = BLOCK_ROWS * Z
WEAK_IF_FLIPPED = 0.7
WEAK_IF_CORRECT = 0.05


def shift_table():
    return np.array(read_table(TABLE_PATH), dtype=np.int64)


def parity_matrix(shifts):
    matrix = np.zeros((CHECKS, BITS), dtype=np.uint8)
    lanes = np.arange(Z)
    for group in range(GROUPS):
        for column in range(BLOCK_COLUMNS):
            rows = Z * row_of(group, column) + lanes
            bits = Z * column + (lanes + shifts[group][column]) % Z
            matrix[rows, bits] = 1
    return matrix


def syndrome(shifts, words):
    """Syndrome of codewords shaped (..., 150, 128), shaped (..., 20, 128)."""
    words = np.asarray(words, dtype=np.uint8)
    result = np.zeros(words.shape[:-2] + (BLOCK_ROWS, Z), dtype=np.uint8)
    lanes = np.arange(Z)
    for group in range(GROUPS):
        for column in range(BLOCK_COLUMNS):
            row = row_of(group, column)
            result[..., row, :] ^= words[..., column, (lanes + shifts[group][column]) % Z]
    return result


def reduce_rows(matrix):
    """Reduced row echelon form over GF(2) on packed rows. Returns rows and pivot columns."""
    packed = np.packbits(matrix, axis=1)
    packed = np.ascontiguousarray(packed)
    words = packed.view(np.uint64)
    rank = 0
    pivots = []
    for column in range(matrix.shape[1]):
        if rank == matrix.shape[0]:
            break
        byte = column // 8
        mask = np.uint8(0x80 >> (column % 8))
        hits = np.flatnonzero(packed[rank:, byte] & mask) + rank
        if hits.size == 0:
            continue
        pivot = hits[0]
        if pivot != rank:
            words[[rank, pivot]] = words[[pivot, rank]]
        others = np.flatnonzero(packed[:, byte] & mask)
        others = others[others != rank]
        if others.size:
            words[others] ^= words[rank]
        pivots.append(column)
        rank += 1
    return words[:rank].copy(), np.array(pivots, dtype=np.int64)


def basis(shifts):
    key = hashlib.sha1(shifts.tobytes()).hexdigest()[:12]
    path = CACHE_DIR / f"rref_{key}.npz"
    if path.exists():
        stored = np.load(path)
        return stored["rows"], stored["pivots"]
    rows, pivots = reduce_rows(parity_matrix(shifts))
    CACHE_DIR.mkdir(parents=True, exist_ok=True)
    np.savez(path, rows=rows, pivots=pivots)
    return rows, pivots


class CodewordSource:
    def __init__(self):
        self.shifts = shift_table()
        self.rows, self.pivots = basis(self.shifts)

    @property
    def rank(self):
        return len(self.pivots)

    def draw(self, rng):
        """One codeword from the null space, shaped (150, 128)."""
        bits = rng.integers(0, 2, BITS, dtype=np.uint8)
        bits[self.pivots] = 0
        packed = np.packbits(bits).view(np.uint64)
        bits[self.pivots] = np.bitwise_count(self.rows & packed).sum(axis=1) & 1
        word = bits.reshape(BLOCK_COLUMNS, Z)
        assert_codeword(self.shifts, word)
        return word


def assert_codeword(shifts, word):
    if syndrome(shifts, word).any():
        raise AssertionError("codeword has a nonzero syndrome")


def channel(word, error_rate, rng):
    """Hard and reliability bits of a codeword after the channel."""
    flipped = rng.random(word.shape) < error_rate
    return receive(word, flipped, rng)


def receive(word, flipped, rng, weak_if_flipped=WEAK_IF_FLIPPED, weak_if_correct=WEAK_IF_CORRECT):
    """Hard and reliability bits of a codeword with the given bits flipped."""
    draw = rng.random(word.shape)
    weak = np.where(flipped, draw < weak_if_flipped, draw < weak_if_correct)
    hard = (word ^ flipped).astype(np.uint8)
    reliable = (~weak).astype(np.uint8)
    return hard, reliable


def error_pattern(errors, rng):
    """A mask of exactly the given number of flipped bits, at random places."""
    flipped = np.zeros(BITS, dtype=bool)
    flipped[rng.choice(BITS, size=errors, replace=False)] = True
    return flipped.reshape(BLOCK_COLUMNS, Z)


if __name__ == "__main__":
    source = CodewordSource()
    generator = np.random.default_rng(1)
    codeword = source.draw(generator)
    print(f"rank {source.rank}, codeword weight {int(codeword.sum())}")
