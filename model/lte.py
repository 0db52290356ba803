# LTE sequences and frame layout

import numpy as np

FFT_SIZE = 256
SLOT_SAMPLES = 1920
SUBFRAME_SAMPLES = 3840
FRAME_SAMPLES = 38400
CENTRE_RES = 72
GOLD_OFFSET = 1600
PSS_ROOTS = (25, 29, 34)


def m_sequence(taps):
    x = [0, 0, 0, 0, 1]
    for i in range(26):
        x.append(sum(x[i + t] for t in taps) % 2)
    return np.array([1 - 2 * bit for bit in x], dtype=np.int64)


# Build the three length-31 sequences once
S_TILDE = m_sequence((2, 0))
C_TILDE = m_sequence((3, 0))
Z_TILDE = m_sequence((4, 2, 1, 0))


def sss_indices(group):
    q_prime = group // 30
    q = (group + q_prime * (q_prime + 1) // 2) // 30
    m_prime = group + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1


def sss_sequence(group, nid2, subframe):
    m0, m1 = sss_indices(group)
    n = np.arange(31)
    s0 = S_TILDE[(n + m0) % 31]
    s1 = S_TILDE[(n + m1) % 31]
    c0 = C_TILDE[(n + nid2) % 31]
    c1 = C_TILDE[(n + nid2 + 3) % 31]
    z_m0 = Z_TILDE[(n + m0 % 8) % 31]
    z_m1 = Z_TILDE[(n + m1 % 8) % 31]
    d = np.zeros(62, dtype=np.int64)
    if subframe == 0:
        d[0::2] = s0 * c0
        d[1::2] = s1 * c1 * z_m0
    else:
        d[0::2] = s1 * c0
        d[1::2] = s0 * c1 * z_m1
    return d


def pss_sequence(nid2):
    u = PSS_ROOTS[nid2]
    n = np.arange(62)
    shifted = np.where(n < 31, n * (n + 1), (n + 1) * (n + 2))
    return np.exp(-1j * np.pi * u * shifted / 63)


def gold_sequence(c_init, length):
    total = GOLD_OFFSET + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return np.array([x1[n] ^ x2[n] for n in range(GOLD_OFFSET, total)], dtype=np.int64)


def crs_c_init(pci, ns, symbol, normal_cp):
    value = (1 << 10) * (7 * (ns + 1) + symbol + 1) * (2 * pci + 1) + 2 * pci + (1 if normal_cp else 0)
    return value % (1 << 31)


def crs_values(pci, ns, symbol, normal_cp, first=0, count=220):
    c = gold_sequence(crs_c_init(pci, ns, symbol, normal_cp), 2 * (first + count))
    m = np.arange(first, first + count)
    return (1 - 2 * c[2 * m]) + 1j * (1 - 2 * c[2 * m + 1])


def crs_shift(pci, symbol):
    v = 0 if symbol == 0 else 3
    return (v + pci % 6) % 6


def centre_bin(k):
    return (k - 36) if k < 36 else (k - 35)


# Symbol timing within a slot
def cp_lengths(extended):
    if extended:
        return [64] * 6
    return [20] + [18] * 6


def symbol_starts(extended):
    starts = []
    position = 0
    for cp in cp_lengths(extended):
        starts.append(position + cp)
        position += cp + FFT_SIZE
    return starts


def useful_start(slot, symbol, extended):
    return slot * SLOT_SAMPLES + symbol_starts(extended)[symbol]


def sync_symbols(tdd, extended):
    symbols = 6 if extended else 7
    if tdd:
        return {"sss": (1, symbols - 1), "pss": (2, 2)}
    return {"sss": (0, symbols - 2), "pss": (0, symbols - 1)}


def pss_useful_offset(tdd, extended):
    slot, symbol = sync_symbols(tdd, extended)["pss"]
    return useful_start(slot, symbol, extended)


def sss_useful_offset(tdd, extended):
    slot, symbol = sync_symbols(tdd, extended)["sss"]
    return useful_start(slot, symbol, extended)
