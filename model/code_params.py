Z = 128
GROUPS = 4
RESIDUES = 5
BLOCK_ROWS = GROUPS * RESIDUES
BLOCK_COLUMNS = 150
DATA_COLUMNS = 130


def row_of(group, column):
    return RESIDUES * group + column % RESIDUES
