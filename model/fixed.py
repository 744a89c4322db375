# Fixed-point helpers

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def signed(word, bits):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        return word - (1 << bits)
    return word


def pack(value):
    real, imag = value
    return ((imag & MASK16) << 16) | (real & MASK16)


def unpack(word):
    return (signed(word, 16), signed(word >> 16, 16))


def complex_multiply(first, second):
    return (first[0] * second[0] - first[1] * second[1],
            first[0] * second[1] + first[1] * second[0])


def round_saturate(value, shift):
    return (sat16(rnd(value[0], shift)), sat16(rnd(value[1], shift)))
