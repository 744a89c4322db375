# NCO sine and cosine table

import math

NCO_SIZE = 1024
NCO_AMPLITUDE = 32767


def round_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return -magnitude if value < 0 else magnitude


def nco_entry(index):
    angle = 2.0 * math.pi * (index + 0.5) / NCO_SIZE
    return (round_away(NCO_AMPLITUDE * math.cos(angle)),
            round_away(NCO_AMPLITUDE * math.sin(angle)))


NCO_TABLE = tuple(nco_entry(index) for index in range(NCO_SIZE))


def quarter_table():
    return tuple(NCO_TABLE[index][0] for index in range(NCO_SIZE // 4))


def quarter_lookup(quarter, index):
    # Rebuild an entry from the cosine quarter wave
    quadrant = index >> 8
    offset = index & 0xFF
    near = quarter[offset]
    far = quarter[255 - offset]
    if quadrant == 0:
        return (near, far)
    if quadrant == 1:
        return (-far, near)
    if quadrant == 2:
        return (-near, -far)
    return (far, -near)


def nco_value(phase):
    return NCO_TABLE[(phase >> 22) & 0x3FF]
