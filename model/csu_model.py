# ==============================================================================
#  csu_model.py
#  Bit-exact reference model of the charge spreader
# ==============================================================================

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
ONE    = 1 << 16
WORDS  = 128
BANKS  = 8
LANES  = 8

GRID_RANGE = ((8, 16), (8, 16), (4, 8))


# ------------------------------------------------------------------------------
#  Rounding and words
# ------------------------------------------------------------------------------

def rnd16(value):
    return (value + (1 << 15)) >> 16


def div6(value):
    return (value + 3) // 6


def signed32(word):
    word &= MASK32
    return word - (1 << 32) if word >> 31 else word


# ------------------------------------------------------------------------------
#  Transform and index
# ------------------------------------------------------------------------------

def transform(box, x, y, z):
    h00, h01, h02, h11, h12, h22 = box
    sums = (h00 * x + h01 * y + h02 * z,
            h11 * y + h12 * z,
            h22 * z)
    return tuple((total >> 18) & MASK32 for total in sums)


def grid_index(fraction, size):
    product = fraction * size
    return (product >> 32) & 0xF, (product >> 16) & MASK16


# ------------------------------------------------------------------------------
#  B-spline weights
# ------------------------------------------------------------------------------

def weights(w):
    v = ONE - w
    w2 = rnd16(w * w)
    w3 = rnd16(w2 * w)
    v2 = rnd16(v * v)
    v3 = rnd16(v2 * v)

    weight0 = div6(v3)
    weight3 = div6(w3)
    weight2 = div6(ONE + 3 * w + 3 * w2 - 3 * w3)

    # W1 never falls below 1/6, so it takes the rounding of the other three
    weight1 = ONE - weight0 - weight2 - weight3
    return weight0, weight1, weight2, weight3


def stencil_indices(m, size):
    return tuple((m - 3 + i) % size for i in range(4))


def stencil(grid, box, atom):
    x, y, z, _ = atom
    indices = []
    spline = []
    for fraction, size in zip(transform(box, x, y, z), grid):
        m, w = grid_index(fraction, size)
        indices.append(stencil_indices(m, size))
        spline.append(weights(w))
    return indices, spline


# ------------------------------------------------------------------------------
#  Point values
# ------------------------------------------------------------------------------

def point_values(q, weights_x, weights_y, weights_z):
    values = {}
    for k in range(4):
        qz = rnd16(q * weights_z[k])
        for j in range(4):
            for i in range(4):
                wxy = rnd16(weights_x[i] * weights_y[j])
                values[i, j, k] = rnd16(qz * wxy)
    return values


# ------------------------------------------------------------------------------
#  Banks and groups
# ------------------------------------------------------------------------------

def locate(gx, gy, gz):
    bank = 4 * (gz & 1) + 2 * (gy & 1) + (gx & 1)
    word = ((gx >> 1) << 4) | ((gy >> 1) << 1) | ((gz >> 2) & 1)
    half = (gz >> 1) & 1
    return bank, word, half


def group_cycles(indices, lanes=LANES):
    if lanes not in (4, 8):
        raise ValueError(f"LANES must be 4 or 8, not {lanes}")
    minimum = BANKS // lanes
    indices_x, indices_y, indices_z = indices

    cycles = []
    for group in range(8):
        ax, ay, az = group & 1, (group >> 1) & 1, group >> 2
        load = [0] * BANKS
        for lane in range(8):
            bx, by, bz = lane & 1, (lane >> 1) & 1, lane >> 2
            bank, _, _ = locate(indices_x[2 * ax + bx],
                                indices_y[2 * ay + by],
                                indices_z[2 * az + bz])
            load[bank] += 1
        cycles.append(max(minimum, max(load)))
    return cycles


def atom_cycles(indices, lanes=LANES):
    cycles = sum(group_cycles(indices, lanes))
    return cycles, cycles - 8 * (BANKS // lanes)


# ------------------------------------------------------------------------------
#  Mesh storage
# ------------------------------------------------------------------------------

def clear_mesh():
    return [[0] * WORDS for _ in range(BANKS)]


def read_point(mesh, gx, gy, gz):
    bank, word, half = locate(gx, gy, gz)
    return (mesh[bank][word] >> (32 * half)) & MASK32


def add_point(mesh, gx, gy, gz, value):
    bank, word, half = locate(gx, gy, gz)
    shift = 32 * half
    total = (((mesh[bank][word] >> shift) + value) & MASK32) << shift
    kept = mesh[bank][word] & ~(MASK32 << shift) & MASK64
    mesh[bank][word] = kept | total


# ------------------------------------------------------------------------------
#  Readout
# ------------------------------------------------------------------------------

def beat_shape(grid):
    return tuple((size + 1) // 2 for size in grid)


def beat_count(grid):
    beats_x, beats_y, beats_z = beat_shape(grid)
    return beats_x * beats_y * beats_z


def readout(mesh, grid):
    beats_x, beats_y, beats_z = beat_shape(grid)
    beats = []
    for bx in range(beats_x):
        for by in range(beats_y):
            for bz in range(beats_z):
                word = (bx << 4) | (by << 1) | (bz >> 1)
                half = bz & 1
                data = []
                for k in range(8):
                    dx, dy, dz = k & 1, (k >> 1) & 1, k >> 2
                    point = (2 * bx + dx, 2 * by + dy, 2 * bz + dz)
                    inside = all(g < size for g, size in zip(point, grid))
                    value = (mesh[k][word] >> (32 * half)) & MASK32
                    data.append(value if inside else 0)
                beats.append(data)

                # one read gives both halves, and the word is cleared after it
                if half == 1 or bz == beats_z - 1:
                    for bank in range(BANKS):
                        mesh[bank][word] = 0

    count = len(beats)
    return [(data, n == count - 1) for n, data in enumerate(beats)]


# ------------------------------------------------------------------------------
#  Timestep sequence
# ------------------------------------------------------------------------------

def reset(lanes=LANES):
    return {"lanes": lanes, "grid": None, "box": None, "mesh": clear_mesh(),
            "ATOMS": 0, "CONFLICTS": 0, "TIMESTEPS": 0}


def apply(state, grid, box):
    for size, (low, high) in zip(grid, GRID_RANGE):
        if not low <= size <= high:
            raise ValueError(f"grid {grid} is outside the register's range")
    state["grid"] = tuple(grid)
    state["box"] = tuple(signed32(h) for h in box)


def spread(state, atom):
    x, y, z, q = (signed32(field) for field in atom)
    indices, spline = stencil(state["grid"], state["box"], (x, y, z, q))
    values = point_values(q, *spline)
    for (i, j, k), value in values.items():
        add_point(state["mesh"], indices[0][i], indices[1][j], indices[2][k], value)

    _, conflicts = atom_cycles(indices, state["lanes"])
    state["ATOMS"] = (state["ATOMS"] + 1) & MASK32
    state["CONFLICTS"] = (state["CONFLICTS"] + conflicts) & MASK32
    return conflicts


def finish_timestep(state):
    beats = readout(state["mesh"], state["grid"])
    state["TIMESTEPS"] = (state["TIMESTEPS"] + 1) & MASK32
    return beats


def run_timestep(state, atoms):
    conflicts = sum(spread(state, atom) for atom in atoms)
    return conflicts, finish_timestep(state)
