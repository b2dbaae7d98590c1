"""Systematic encoder for the base matrices of matrices.py.

The free columns (matrices.Matrix.free_columns) carry data and the parity
columns are solved from the checks.  The parity part is inverted once per
matrix over GF(2), so any matrix whose parity part is full rank encodes,
including the dual-diagonal ones and the one whose first layer holds all
parity columns but one.
"""

import functools

import numpy as np

Z = 256
COLUMNS = 69


def syndrome(m, word):
    """Check results, shape (layers, 256), for a 69 x 256 bit array word."""
    word = np.asarray(word, dtype=np.uint8).reshape(COLUMNS, Z)
    out = np.zeros((len(m.layers), Z), dtype=np.uint8)
    for l, layer in enumerate(m.layers):
        for column, shift in layer:
            out[l] ^= np.roll(word[column], -shift)
    return out


def _pack(bits):
    """Rows of bits to rows of little-endian uint64 words."""
    rows, width = bits.shape
    padded = np.zeros((rows, (width + 63) // 64 * 64), dtype=np.uint8)
    padded[:, :width] = bits
    return np.packbits(padded, axis=1, bitorder="little").view("<u8").copy()


def _unpack(words, width):
    bits = np.unpackbits(words.view(np.uint8), axis=1, bitorder="little")
    return bits[:, :width]


@functools.lru_cache(maxsize=8)
def _inverse(key):
    layers, parity = key
    size = len(parity) * Z
    if len(layers) * Z != size:
        raise ValueError("parity part is not square")
    slot = {c: i for i, c in enumerate(parity)}
    h = np.zeros((size, size), dtype=np.uint8)
    rows = np.arange(Z)
    for l, layer in enumerate(layers):
        for column, shift in layer:
            if column in slot:
                h[l * Z + rows, slot[column] * Z + (rows + shift) % Z] ^= 1
    work = _pack(np.concatenate([h, np.eye(size, dtype=np.uint8)], axis=1))

    # gauss-jordan on packed rows
    for col in range(size):
        word = col >> 6
        bit = np.uint64(1) << np.uint64(col & 63)
        hits = np.nonzero(work[col:, word] & bit)[0]
        if len(hits) == 0:
            raise ValueError("parity part is singular")
        pivot = col + hits[0]
        if pivot != col:
            work[[col, pivot]] = work[[pivot, col]]
        others = np.nonzero(work[:, word] & bit)[0]
        others = others[others != col]
        work[others] ^= work[col]
    return _unpack(work, 2 * size)[:, size:].copy()


def _key(m):
    layers = tuple(tuple(layer) for layer in m.layers)
    return (layers, tuple(m.parity))


def encode(m, free_bits):
    """Codeword (69 x 256 bits, uint8) whose free columns hold free_bits.

    free_bits: 256 * len(m.free_columns()) bits, free columns in increasing
    column order, row 0 first.
    """
    free = m.free_columns()
    free_bits = np.asarray(free_bits, dtype=np.uint8).reshape(len(free), Z)
    word = np.zeros((COLUMNS, Z), dtype=np.uint8)
    for i, column in enumerate(free):
        word[column] = free_bits[i]
    target = syndrome(m, word).reshape(-1)
    inverse = _inverse(_key(m))
    parity_bits = (inverse.astype(np.int32) @ target.astype(np.int32)) & 1
    for i, column in enumerate(m.parity):
        word[column] = parity_bits[i * Z:(i + 1) * Z]
    return word


def random_codeword(m, rng):
    """Codeword from uniform free bits drawn from numpy Generator rng."""
    free = m.free_columns()
    return encode(m, rng.integers(0, 2, size=len(free) * Z, dtype=np.uint8))
