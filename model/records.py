import numpy as np

from wavelet import HH, HL, LEVELS, LH, LL

REGION = 85


def bit_length(values):
    return np.frexp(np.abs(values).astype(np.float64))[1].astype(np.int64)


def mqd_maps(bands):
    # per band and level: member MQD of every coefficient, m_half of every
    # half-group and m_P of every sibling group, built from level 1 up
    maps = {}
    for level in range(1, LEVELS + 1):
        for band in (HL, LH, HH):
            coefficients = bands[(level, band)]
            if level == 1:
                member = np.zeros(coefficients.shape, dtype=np.int64)
            else:
                member = maps[(level - 1, band)]["parent"]
            size = np.maximum(bit_length(coefficients), member)
            m_half = np.maximum(size[:, 0::2], size[:, 1::2])
            parent = np.maximum(m_half[0::2], m_half[1::2])
            maps[(level, band)] = {"member": member, "half": m_half, "parent": parent}
    coefficients = bands[(LEVELS, LL)]
    member = np.zeros(coefficients.shape, dtype=np.int64)
    m_half = np.maximum(bit_length(coefficients[:, 0::2]), bit_length(coefficients[:, 1::2]))
    maps[(LEVELS, LL)] = {"member": member, "half": m_half, "parent": np.maximum(m_half[0::2], m_half[1::2])}
    return maps


def sign_magnitude(values):
    return ((values < 0).astype(np.int64) << 15) | np.abs(values)


def record_words(bands, order, revision=0):
    # reversal buffer words of one component in production order
    maps = mqd_maps(bands)
    words = np.zeros(len(order), dtype=np.uint64)
    levels = order[:, 0]
    band_column = order[:, 1]
    for (level, band), fields in maps.items():
        index = np.nonzero((levels == level) & (band_column == band))[0]
        rows = order[index, 2]
        groups = order[index, 3]
        bottom = rows & 1
        coefficients = bands[(level, band)]
        m_half = fields["half"][rows, groups]
        m_top = fields["half"][rows & ~1, groups] * bottom
        m_parent = fields["parent"][rows >> 1, groups]
        member0 = fields["member"][rows, 2 * groups]
        member1 = fields["member"][rows, 2 * groups + 1]
        value = (
            (np.int64(level) << 57)
            | (np.int64(band == LL) << 56)
            | (bottom << 55)
            | (m_half << 51)
            | (m_top << 47)
            | ((m_parent * bottom) << 43)
            | (member0 << 39)
            | (member1 << 35)
            | (np.int64(band) << 32)
            | (sign_magnitude(coefficients[rows, 2 * groups]) << 16)
            | sign_magnitude(coefficients[rows, 2 * groups + 1])
        ).astype(np.uint64)
        if revision == 1 and level < LEVELS:
            # revision 1 marks a top half with m_top = 0 and a bottom half with
            # m_P = 0 in a non-root group; neither has bins
            marked = np.where(bottom == 1, m_parent, m_half) == 0
            value |= marked.astype(np.uint64) << np.uint64(63)
        words[index] = value
    assert max(int(f["half"].max()) for f in maps.values()) <= 15
    return words

