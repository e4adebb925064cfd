"""Reference model of one Plover-ECU edge-convolution layer.

Sums and the requantizer product are 64-bit integers, which hold the
hardware's 40-bit product exactly.
"""

import numpy as np

CLUSTERS = 4
CLUSTER_POINTS = 128
POINTS = CLUSTERS * CLUSTER_POINTS
CHANNELS = 64
OUTPUTS = 64
NEIGHBORS = 16

FEATURE_BEATS = 2048
WEIGHT_BEATS = 512
NEIGHBOR_WORDS = 2048


def requant(value, mult, shift):
    if not 0 <= mult <= 0xFFFF:
        raise ValueError(f"multiplier {mult} is not 16-bit unsigned")
    if not 1 <= shift <= 31:
        raise ValueError(f"shift {shift} is outside 1 to 31")
    scaled = (value * mult + (1 << (shift - 1))) >> shift
    return min(127, max(0, scaled))


def requant_array(values, mult, shift):
    values = np.asarray(values, dtype=np.int64)
    scaled = (values * np.int64(mult) + np.int64(1 << (shift - 1))) >> np.int64(shift)
    return np.clip(scaled, 0, 127)


def global_point(cluster, local):
    return CLUSTER_POINTS * cluster + local


def computed_points(points):
    return [global_point(k, n) for k in range(CLUSTERS) for n in range(points)]


def layer_sums(features, wc, wd, neighbors, points):
    """Return v = C + max_j D for every computed point, as {point: int64[64]}."""
    x = np.asarray(features, dtype=np.int64)
    wc = np.asarray(wc, dtype=np.int64)
    wd = np.asarray(wd, dtype=np.int64)
    sums = {}
    for g in computed_points(points):
        centroid = wc @ x[g]
        difference = (x[list(neighbors[g])] - x[g]) @ wd.T
        sums[g] = centroid + difference.max(axis=0)
    return sums


def layer(features, wc, wd, neighbors, mult, shift, points):
    """Return the layer's output features, {point: int64[64]} with values 0 to 127."""
    sums = layer_sums(features, wc, wd, neighbors, points)
    return {g: requant_array(v, mult, shift) for g, v in sums.items()}


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * i)
    return word


def unpack_bytes(word, count=16):
    values = []
    for i in range(count):
        byte = (word >> (8 * i)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


def feature_beats(features):
    beats = []
    for b in range(FEATURE_BEATS):
        g = b >> 2
        w = b & 3
        beats.append(pack_bytes(features[g][16 * w:16 * w + 16]))
    return beats


def weight_beats(wc, wd):
    beats = []
    for b in range(WEIGHT_BEATS):
        q0 = b >> 8
        address = b & 0xFF
        q1 = address >> 7
        term = (address >> 6) & 1
        c = address & 0x3F
        q = 2 * q1 + q0
        half = wd if term else wc
        beats.append(pack_bytes([half[16 * q + i][c] for i in range(16)]))
    return beats


def weights_from_beats(beats):
    wc = [[0] * CHANNELS for _ in range(OUTPUTS)]
    wd = [[0] * CHANNELS for _ in range(OUTPUTS)]
    for b, beat in enumerate(beats):
        address = b & 0xFF
        q = 2 * (address >> 7) + (b >> 8)
        half = wd if (address >> 6) & 1 else wc
        for i, value in enumerate(unpack_bytes(beat)):
            half[16 * q + i][address & 0x3F] = value
    return wc, wd


def neighbor_words(neighbors):
    words = []
    for g in range(POINTS):
        for m in range(4):
            word = 0
            for j in range(4):
                word |= (int(neighbors[g][4 * m + j]) & 0x1FF) << (9 * j)
            words.append(word)
    return words


def output_beats(outputs, points):
    """Result beats in stream order, as (tuser, tlast, tdata)."""
    beats = []
    for n in range(points):
        for k in range(CLUSTERS):
            g = global_point(k, n)
            for w in range(4):
                data = pack_bytes(outputs[g][16 * w:16 * w + 16])
                beats.append((g, w == 3, data))
    return beats


def _check(name, got, expected):
    if got != expected:
        raise AssertionError(f"{name}: got {got}, expected {expected}")
    print(f"pass  {name}")


def _self_test():
    _check("requant(200000, 20800, 25)", requant(200_000, 20_800, 25), 124)
    _check("requant(-200000, 20800, 25)", requant(-200_000, 20_800, 25), 0)
    _check("requant(-1, 1, 1)", requant(-1, 1, 1), 0)
    _check("requant(1, 1, 1)", requant(1, 1, 1), 1)
    _check("requant(2, 1, 1)", requant(2, 1, 1), 1)
    _check("requant(3, 1, 1)", requant(3, 1, 1), 2)
    _check("requant(253, 1, 1)", requant(253, 1, 1), 127)
    _check("requant(254, 1, 1)", requant(254, 1, 1), 127)
    _check("requant(251, 1, 1)", requant(251, 1, 1), 126)
    _check("requant(3121216, 65535, 31)", requant(3_121_216, 0xFFFF, 31), 95)
    _check("requant(-3121216, 65535, 31)", requant(-3_121_216, 0xFFFF, 31), 0)
    _check("requant(3121216, 0, 31)", requant(3_121_216, 0, 31), 0)
    _check("requant(1 << 22, 65535, 1)", requant(1 << 22, 0xFFFF, 1), 127)
    _check("requant(32767, 65535, 31)", requant(32_767, 0xFFFF, 31), 1)
    _check("requant(16383, 65535, 31)", requant(16_383, 0xFFFF, 31), 0)

    # the 32-bit product wraps here, the model must not
    wrapped = ((200_000 * 20_800) + (1 << 24)) & 0xFFFFFFFF
    if wrapped >= 1 << 31:
        wrapped -= 1 << 32
    _check("wrapped 32-bit product is negative", wrapped < 0, True)

    values = np.array([-3_121_216, -1, 0, 1, 2, 3, 253, 3_121_216], dtype=np.int64)
    for mult, shift in ((1, 1), (0xFFFF, 31), (0xFFFF, 1), (20_800, 25), (0, 7)):
        scalar = [requant(int(v), mult, shift) for v in values]
        _check(f"requant_array matches requant at M={mult} S={shift}",
               [int(v) for v in requant_array(values, mult, shift)], scalar)

    for bad in ((0, 1, 0), (0, 1, 32), (0, -1, 1), (0, 0x10000, 1)):
        try:
            requant(*bad)
        except ValueError:
            print(f"pass  requant{bad} is rejected")
        else:
            raise AssertionError(f"requant{bad} was accepted")

    generator = np.random.default_rng(7)
    wc = generator.integers(-128, 128, size=(OUTPUTS, CHANNELS)).tolist()
    wd = generator.integers(-128, 128, size=(OUTPUTS, CHANNELS)).tolist()
    _check("weight beats round trip", weights_from_beats(weight_beats(wc, wd)), (wc, wd))
    _check("weight beat 0x17F holds Wd[16][63] in byte 0",
           unpack_bytes(weight_beats(wc, wd)[0x17F])[0], wd[16][63])
    _check("weight beat 0x081 holds Wc[32][1] in byte 0",
           unpack_bytes(weight_beats(wc, wd)[0x081])[0], wc[32][1])

    neighbors = [[(g * 7 + j * 31) % POINTS for j in range(NEIGHBORS)] for g in range(POINTS)]
    words = neighbor_words(neighbors)
    _check("neighbor 13 of point 5 sits in word 23 bits 17:9",
           (words[4 * 5 + 3] >> 9) & 0x1FF, neighbors[5][13])


if __name__ == "__main__":
    _self_test()
