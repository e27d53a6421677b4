def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    return max(bottom, min(top, value))


def shift(value, amount):
    if amount >= 0:
        return value << amount
    return value >> -amount


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(word, low, bits, signed=True):
    value = (word >> low) & ((1 << bits) - 1)
    if signed:
        return wrap(value, bits)
    return value


def seq_diff(a, b):
    return wrap(a - b, 16)
