#!/usr/bin/env python3
"""Checks a shift table for 4-cycles. Exits 1 and lists them if there are any."""
import itertools
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from code_params import BLOCK_COLUMNS, GROUPS, RESIDUES, Z  # noqa: E402


def read_table(path):
    table = [[None] * BLOCK_COLUMNS for _ in range(GROUPS)]
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [int(word) for word in line.split()]
        if len(fields) != GROUPS + 1:
            raise ValueError(f"bad line: {line!r}")
        column = fields[0]
        for group in range(GROUPS):
            table[group][column] = fields[1 + group]
    missing = [column for column in range(BLOCK_COLUMNS) if table[0][column] is None]
    if missing:
        raise ValueError(f"columns missing: {missing[:10]}")
    for group in range(GROUPS):
        for column in range(BLOCK_COLUMNS):
            if not 0 <= table[group][column] < Z:
                raise ValueError(f"shift out of range at group {group} column {column}")
    return table


def four_cycles(table):
    # two columns share rows only within one residue class, one row per group
    found = []
    for residue in range(RESIDUES):
        columns = range(residue, BLOCK_COLUMNS, RESIDUES)
        for g1, g2 in itertools.combinations(range(GROUPS), 2):
            seen = {}
            for column in columns:
                difference = (table[g1][column] - table[g2][column]) % Z
                if difference in seen:
                    found.append((seen[difference], column, g1, g2))
                seen[difference] = column
    return found


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else Path(__file__).resolve().parent / "shift_table.txt"
    cycles = four_cycles(read_table(path))
    for first, second, g1, g2 in cycles:
        print(f"4-cycle: columns {first} and {second} through groups {g1} and {g2}")
    print(f"girth check: {len(cycles)} 4-cycles in {path}")
    sys.exit(1 if cycles else 0)


if __name__ == "__main__":
    main()
