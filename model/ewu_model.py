# Prinia-EWU bit-exact reference model

from collections import namedtuple

from sincos_data import COSINE, SINE

Particle = namedtuple("Particle", "x y z q tag")
Force = namedtuple("Force", "fx fy fz tag")


# Rounding, saturation and wrapping

def rne_shift(x, n):
    if n == 0:
        return x
    quotient = x >> n
    remainder = x - (quotient << n)
    half = 1 << (n - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, x))


def wrap(x, bits):
    x &= (1 << bits) - 1
    if x >> (bits - 1):
        x -= 1 << bits
    return x


def particle(record):
    if isinstance(record, dict):
        return Particle(record["x"], record["y"], record["z"], record["q"], record["tag"])
    return Particle(*record)


def displacement(home, neighbour):
    wide = wrap(home - neighbour, 24)
    if not -(1 << 21) <= wide < (1 << 21):
        return None
    return wrap(rne_shift(wide, 4), 18)


def charge_product(qi, qj):
    return sat(rne_shift(wrap(qi, 16) * wrap(qj, 16), 13), 18)


def polynomial(row, u):
    c0, c1, c2 = (wrap(c, 18) for c in row)
    a = sat(rne_shift(c2 * u + (c1 << 17), 17), 18)
    return sat(rne_shift(a * u + (c0 << 17), 17), 18)


# Real-space pair

def pair_contribution(home, neighbour, cutoff, coefficients):
    home = particle(home)
    neighbour = particle(neighbour)

    # displacement and range
    d = [displacement(home.x, neighbour.x), displacement(home.y, neighbour.y), displacement(home.z, neighbour.z)]
    if None in d:
        return None

    # cutoff
    r2 = sum(value * value for value in d)
    if r2 >= (cutoff & 0x3FFFFF) << 12:
        return None

    # segment and offset
    s = rne_shift(r2, 12)
    segment = (s >> 18) & 0xF
    u = (s & 0x3FFFF) - (1 << 17)

    # kernel and scaling
    qq = charge_product(home.q, neighbour.q)
    k = polynomial(coefficients[segment], u)
    f = sat(rne_shift(k * qq, 17), 18)

    return tuple(rne_shift(f * value, 6) for value in d)


def real_space_job(home_records, neighbour_records, cutoff, coefficients):
    forces = []
    for home in home_records:
        home = particle(home)
        total = [0, 0, 0]
        for neighbour in neighbour_records:
            g = pair_contribution(home, neighbour, cutoff, coefficients)
            if g is None:
                continue
            total = [sat(total[axis] + g[axis], 32) for axis in range(3)]
        forces.append(Force(total[0], total[1], total[2], home.tag & 0xFFFF))
    return forces


# Wave-space term

def wave_term(record, h, k, l):
    record = particle(record)
    h, k, l = (wrap(index, 6) for index in (h, k, l))

    phase = (h * record.x + k * record.y + l * record.z) & 0xFFFFFF
    segment = phase >> 18
    u = (phase & 0x3FFFF) - (1 << 17)

    sine = sat(rne_shift(polynomial(SINE[segment], u), 2), 16)
    cosine = sat(rne_shift(polynomial(COSINE[segment], u), 2), 16)

    q = wrap(record.q, 16)
    return cosine * q, sine * q


def enumerate_vectors(h_min, h_max, k_min, k_max, l_min, l_max):
    vectors = []
    for h in range(h_min, h_max + 1):
        for k in range(k_min, k_max + 1):
            for l in range(l_min, l_max + 1):
                vectors.append((h, k, l))
    return vectors


def wave_pass(records, bounds):
    records = [particle(record) for record in records]
    sums = []
    for h, k, l in enumerate_vectors(*bounds):
        real = 0
        imag = 0
        for record in records:
            re, im = wave_term(record, h, k, l)
            real = wrap(real + re, 64)
            imag = wrap(imag + im, 64)
        sums.append((real, imag))
    return sums


# Records

def pack_particle(record):
    record = particle(record)
    return ((record.x & 0xFFFFFF)
            | (record.y & 0xFFFFFF) << 24
            | (record.z & 0xFFFFFF) << 48
            | (record.q & 0xFFFF) << 72
            | (record.tag & 0xFFFF) << 88)


def unpack_particle(word):
    return Particle(word & 0xFFFFFF,
                    (word >> 24) & 0xFFFFFF,
                    (word >> 48) & 0xFFFFFF,
                    wrap(word >> 72, 16),
                    (word >> 88) & 0xFFFF)


def pack_force(record):
    fx, fy, fz, tag = record
    mask = 0xFFFFFFFF
    return (fx & mask) | (fy & mask) << 32 | (fz & mask) << 64 | (tag & 0xFFFF) << 96


def unpack_force(word):
    return Force(wrap(word, 32), wrap(word >> 32, 32), wrap(word >> 64, 32), (word >> 96) & 0xFFFF)


def pack_structure_factor(record):
    real, imag = record
    mask = (1 << 64) - 1
    return (real & mask) | (imag & mask) << 64


def unpack_structure_factor(word):
    return wrap(word, 64), wrap(word >> 64, 64)
