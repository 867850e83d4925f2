"""Beat and result formats, and how the block cuts a beat stream into candidates."""

PARAM_RESERVED = 0x800
CHI2_OVERFLOW = 0xFFF
CHI2_MAX = 0xFFE
SLOT_HITS = 24


def pack_beat(x, y, z, weight_rphi, weight_z, number, layer, end):
    value = x & 0xFFFF
    value |= (y & 0xFFFF) << 16
    value |= (z & 0xFFFF) << 32
    value |= (weight_rphi & 0xFFFF) << 48
    value |= (weight_z & 0xFFFF) << 64
    value |= (number & 0xFFFF) << 80
    value |= (layer & 0x1F) << 96
    value |= (1 if end else 0) << 101
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_beat(value):
    return dict(x=signed(value, 16), y=signed(value >> 16, 16), z=signed(value >> 32, 16),
                w=(value >> 48) & 0xFFFF, wz=(value >> 64) & 0xFFFF,
                number=(value >> 80) & 0xFFFF, layer=(value >> 96) & 0x1F,
                end=(value >> 101) & 1)


def pack_result(fit, number):
    """fit: dict with the 12-bit fields and the 24-bit mask."""
    value = fit["curvature"] & 0xFFF
    value |= (fit["phi0"] & 0xFFF) << 12
    value |= (fit["d0"] & 0xFFF) << 24
    value |= (fit["tanl"] & 0xFFF) << 36
    value |= (fit["z0"] & 0xFFF) << 48
    value |= (fit["chi2"] & 0xFFF) << 60
    value |= (fit["mask"] & 0xFFFFFF) << 72
    value |= (number & 0xFFFF) << 96
    return value


def split_candidates(beats):
    """Candidates in arrival order: (number, hits of the first 24 beats, overflow).

    A beat whose candidate number differs from the previous beat's closes the open
    candidate. A stream must end on a beat with the end flag.
    """
    candidates = []
    current = None
    for value in beats:
        beat = unpack_beat(value)
        if current is not None and beat["number"] != current["number"]:
            candidates.append(current)
            current = None
        if current is None:
            current = dict(number=beat["number"], hits=[], overflow=False)
        if len(current["hits"]) < SLOT_HITS:
            current["hits"].append(beat)
        else:
            current["overflow"] = True
        if beat["end"]:
            candidates.append(current)
            current = None
    if current is not None:
        raise ValueError("beat stream ends inside a candidate")
    return candidates


def hex_line(value, digits=28):
    return "%0*x" % (digits, value)


def residual_pool(start, count):
    """Pool cycles of a residual pass started in cycle start.

    Four hits a period of six cycles from start + 3: the plane products and the weighted
    residuals of the group before in phases 0 to 3, the chi-square terms in phase 4 of the
    next two periods, and phase 5 left to the scalar unit. The last group's slots 2 and 3
    take phase 0 of the period after the weighted residuals of that group.
    """
    groups = (count + 3) // 4
    first = start + 3
    busy = {first + 6 * period + phase for period in range(groups + 1) for phase in range(4)}
    busy |= {first + 6 * period + 4 for period in range(1, groups + 1)}
    return busy | {first + 6 * (groups + 1)}
