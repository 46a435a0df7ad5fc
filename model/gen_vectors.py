#!/usr/bin/env python3
# ==============================================================================
#  gen_vectors.py
#  Writes the testbench vector files from the model
# ==============================================================================

import argparse
import random
from fractions import Fraction
from pathlib import Path

import csu_model as model

END_MARKER = 0xE0F0E0F0
LANES      = 4
LINE_LIMIT = 20000
UNIT       = 1 << 30
UNIT_BOX   = (UNIT, 0, 0, UNIT, 0, UNIT)
MOST       = (1 << 31) - 1
LEAST      = -(1 << 31)


# ------------------------------------------------------------------------------
#  Boxes and atoms
# ------------------------------------------------------------------------------

def random_box(rng, sheared=True):
    h00, h11, h22 = (rng.randrange(UNIT // 64, UNIT // 8) for _ in range(3))
    if not sheared:
        return (h00, 0, 0, h11, 0, h22)
    h01 = rng.randrange(-h00 // 2, h00 // 2)
    h02 = rng.randrange(-h00 // 2, h00 // 2)
    h12 = rng.randrange(-h11 // 2, h11 // 2)
    return (h00, h01, h02, h11, h12, h22)


def place(box, fractions):
    h00, h01, h02, h11, h12, h22 = box
    scale = 1 << 50
    z = round(fractions[2] * scale / h22)
    y = round((fractions[1] * scale - h12 * z) / h11)
    x = round((fractions[0] * scale - h01 * y - h02 * z) / h00)
    if not all(LEAST <= c <= MOST for c in (x, y, z)):
        raise ValueError(f"no 32-bit coordinate for {fractions} in box {box}")
    return x, y, z


def charge(rng):
    return rng.randrange(-(1 << 29), 1 << 29)


def random_atom(rng, box):
    fractions = [Fraction(rng.randrange(1 << 24), 1 << 24) + rng.randrange(-2, 3) for _ in range(3)]
    return (*place(box, fractions), charge(rng))


def cell_atom(rng, box, grid, cell):
    fractions = [Fraction(m) / size + Fraction(rng.randrange(1, 15), 16 * size)
                 for m, size in zip(cell, grid)]
    atom = (*place(box, fractions), charge(rng))
    if indices_and_weights(grid, box, atom)[0] != tuple(cell):
        raise ValueError(f"atom {atom} misses cell {cell}")
    return atom


def indices_and_weights(grid, box, atom):
    fractions = model.transform(box, *atom[:3])
    pairs = [model.grid_index(f, size) for f, size in zip(fractions, grid)]
    return tuple(m for m, _ in pairs), tuple(w for _, w in pairs)


# Coordinates on a unit box for power-of-two grids, where one cell is an exact
# number of coordinate steps
def edge_coordinate(m, size, top):
    cell = (1 << 20) // size
    return (m + 1) * cell - 1 if top else m * cell


# ------------------------------------------------------------------------------
#  Vector files
# ------------------------------------------------------------------------------

def timestep_words(state, grid, box, atoms):
    model.apply(state, grid, box)
    words = [*grid, *box, len(atoms)]
    for n, atom in enumerate(atoms):
        words += [*atom, int(n == len(atoms) - 1)]

    conflicts, beats = model.run_timestep(state, atoms)
    words += [conflicts, len(beats)]
    for data, _ in beats:
        words += data
    return words, conflicts, len(beats)


def write_vectors(path, seed, holds, timesteps):
    state = model.reset(lanes=LANES)
    words = [len(timesteps)]
    notes = []
    for number, (grid, box, atoms, note) in enumerate(timesteps, 1):
        step_words, conflicts, beats = timestep_words(state, grid, box, atoms)
        words += step_words
        size = "x".join(str(k) for k in grid)
        notes.append(f"// timestep {number}: {size}, {len(atoms)} atoms, "
                     f"{conflicts} conflict cycles, {beats} beats, {note}")
    words.append(END_MARKER)

    header = [f"// {path.name} was written by model/gen_vectors.py (seed {seed}), do not edit",
              f"// {holds}",
              f"// Conflict cycles are counted at LANES = {LANES}.",
              *notes]
    lines = header + [f"{word & model.MASK32:08x}" for word in words]
    if len(lines) > LINE_LIMIT:
        raise ValueError(f"{path.name} has {len(lines)} lines, more than {LINE_LIMIT}")
    path.write_text("\n".join(lines) + "\n")
    return len(lines), state


# ------------------------------------------------------------------------------
#  Even grids
# ------------------------------------------------------------------------------

def even_timesteps(rng):
    timesteps = []
    for grid, sheared in (((16, 16, 8), True), ((8, 8, 4), True), ((10, 12, 6), True),
                          ((16, 16, 8), False), ((8, 8, 4), False)):
        box = random_box(rng, sheared)
        atoms = [random_atom(rng, box) for _ in range(40)]

        # same atom back to back, and again two atoms later, to hit points in flight
        atoms[10:10] = [atoms[9], atoms[9]]
        atoms[14:14] = [atoms[12]]
        kind = "sheared" if sheared else "diagonal"
        timesteps.append((grid, box, atoms, f"random {kind} box, repeated atoms"))
    return timesteps


# ------------------------------------------------------------------------------
#  Odd grids
# ------------------------------------------------------------------------------

def odd_timesteps(rng):
    timesteps = []

    box = random_box(rng)
    grid = (9, 9, 5)
    worst = cell_atom(rng, box, grid, (2, 2, 2))
    atoms = [worst, worst] + [random_atom(rng, box) for _ in range(36)]
    atoms += [cell_atom(rng, box, grid, (rng.randrange(3), rng.randrange(3), rng.randrange(3)))
              for _ in range(8)]
    timesteps.append((grid, box, atoms, "atom at m = (2, 2, 2) twice, then random and wrapping atoms"))

    for grid in ((11, 13, 7), (15, 9, 5)):
        box = random_box(rng)
        atoms = [random_atom(rng, box) for _ in range(40)]
        atoms += [cell_atom(rng, box, grid, (0, 1, 2)), cell_atom(rng, box, grid, (2, 0, 1))]
        timesteps.append((grid, box, atoms, "random box and atoms, wrapping atoms"))
    return timesteps


# ------------------------------------------------------------------------------
#  Consecutive timesteps at Kz = 5 and 6
# ------------------------------------------------------------------------------

# The second timestep of each pair keeps its stencils to gz 0 to 3 and gx, gy
# below 8, so charge carried over from the first one shows in the upper words
def kz56_timesteps(rng):
    timesteps = []
    for grid in ((15, 9, 5), (9, 11, 6)):
        box = random_box(rng)
        dense = [random_atom(rng, box) for _ in range(60)]
        dense += [cell_atom(rng, box, grid, (rng.randrange(grid[0]), rng.randrange(grid[1]), m))
                  for m in (4, 0, 1, 2, 3) for _ in range(4)]
        sparse = [cell_atom(rng, box, grid, (4, 5, 3)), cell_atom(rng, box, grid, (6, 3, 3))]
        timesteps.append((grid, box, dense, "dense, every z plane charged"))
        timesteps.append((grid, box, sparse, "sparse, stencils within gz 0 to 3"))
    return timesteps


# ------------------------------------------------------------------------------
#  Extreme values
# ------------------------------------------------------------------------------

def edge_atoms(rng, grid, charges):
    atoms = []
    for top in range(8):
        cell = [rng.randrange(size) for size in grid]
        coordinates = [edge_coordinate(m, size, (top >> d) & 1)
                       for d, (m, size) in enumerate(zip(cell, grid))]
        atoms.append((*coordinates, charges[top % len(charges)]))
    atoms.append((LEAST, LEAST, LEAST, MOST))
    atoms.append((MOST, MOST, MOST, LEAST))
    atoms.append((LEAST, MOST, LEAST, -MOST))

    for atom in atoms:
        _, spread = indices_and_weights(grid, UNIT_BOX, atom)
        if any(w not in (0, 0xFFFF) for w in spread):
            raise ValueError(f"edge atom {atom} has weights {spread}")
    return atoms


def extreme_timesteps(rng):
    charges = (MOST, LEAST, -MOST)
    timesteps = []

    grid = (8, 8, 4)
    atoms = edge_atoms(rng, grid, charges) + [(0, 0, 0, MOST)] * 8
    timesteps.append((grid, UNIT_BOX, atoms, "unit box, w = 0 and 65535, full-scale charges, wrapping sums"))

    grid = (16, 16, 8)
    box = (MOST, LEAST, -1, -UNIT, MOST, LEAST)
    atoms = [(rng.randrange(LEAST, MOST + 1), rng.randrange(LEAST, MOST + 1),
              rng.randrange(LEAST, MOST + 1), rng.choice(charges)) for _ in range(24)]
    atoms += [(LEAST, LEAST, LEAST, LEAST)] * 6 + [(MOST, MOST, MOST, MOST), (LEAST, MOST, MOST, -MOST)]
    timesteps.append((grid, box, atoms, "full-scale coefficients and coordinates, wrapping sums"))

    grid = (16, 16, 8)
    box = (round(0.1 * UNIT), -round(0.04 * UNIT), -round(0.03 * UNIT),
           round(0.1 * UNIT), -round(0.05 * UNIT), round(0.1 * UNIT))
    atoms = [(-(5 << 18), 0, 0, MOST)] + [random_atom(rng, box) for _ in range(20)]
    timesteps.append((grid, box, atoms, "sheared box with negative coefficients, x = -1.25 gives w = 0"))

    grid = (16, 16, 8)
    atoms = edge_atoms(rng, grid, charges)
    timesteps.append((grid, UNIT_BOX, atoms, "unit box, w = 0 and 65535 in each dimension"))

    grid = (8, 8, 4)
    box = random_box(rng)
    box = (box[0], -abs(box[1]), -abs(box[2]), box[3], -abs(box[4]), box[5])
    atoms = [random_atom(rng, box)[:3] + (rng.choice(charges),) for _ in range(24)]
    timesteps.append((grid, box, atoms, "sheared box with negative coefficients, full-scale charges"))
    return timesteps


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

FILES = (
    ("vectors_even.hex", 1, even_timesteps,
     "Even grids 16x16x8, 8x8x4 and 10x12x6 with random boxes and atoms."),
    ("vectors_odd.hex", 2, odd_timesteps,
     "Odd grids 9x9x5, 11x13x7 and 15x9x5, with stencils that wrap into one bank."),
    ("vectors_kz56.hex", 3, kz56_timesteps,
     "Pairs of timesteps at Kz = 5 and 6 with odd Kx, the second mesh of each pair nearly empty."),
    ("vectors_extreme.hex", 4, extreme_timesteps,
     "Smallest and largest grids with extreme coordinates, charges, weights and coefficients."),
)


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of the charge spreader.")
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", type=Path, default=cases)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    for name, seed, build, holds in FILES:
        timesteps = build(random.Random(seed))
        path = arguments.out / name
        lines, state = write_vectors(path, seed, holds, timesteps)
        print(f"{path}: {lines} lines, {len(timesteps)} timesteps, ATOMS {state['ATOMS']}, "
              f"CONFLICTS {state['CONFLICTS']}, TIMESTEPS {state['TIMESTEPS']}")


if __name__ == "__main__":
    main()
