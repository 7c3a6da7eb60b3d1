"""Golden model of peak search and the estimator record."""


def signed16(field):
    return field - 0x10000 if field & 0x8000 else field


def magnitude(value):
    real = signed16(value & 0xFFFF)
    imag = signed16(value >> 16)
    return real * real + imag * imag


def top_eight(entries):
    """entries: (lag, value) pairs of one window; returns (m, lag, value), rank 0 first."""
    ranked = sorted(((magnitude(value), lag, value) for lag, value in entries),
                    key=lambda entry: (-entry[0], entry[1]))
    return ranked[:8]


def store_word(entry):
    m, lag, value = entry
    return (m & 0x7FFFFF) << 41 | lag << 32 | value


def level_code(m):
    """Position of the leading one in bits [7:3], the three bits below it in [2:0]."""
    if m == 0:
        return 0
    leading = m.bit_length() - 1
    return leading << 3 | (m << 3 >> leading) & 7


# windows of each lane, earlier first
LANE_WINDOWS = ((0, 2), (1, 3), (4, 6), (5, 7))


def record(tops, sequence):
    """tops: (lag, m) of rank 0 for windows 0 to 7; sequence: this record's count."""
    lags = []
    magnitudes = []
    agree = 0
    for lane, (earlier, later) in enumerate(LANE_WINDOWS):
        lag, m = tops[later] if tops[later][1] > tops[earlier][1] else tops[earlier]
        lags.append(lag)
        magnitudes.append(m)
        if tops[earlier][0] == tops[later][0]:
            agree |= 1 << lane
    xy_skew = (lags[2] - lags[0]) % 512
    iq_skew_x = (lags[1] - lags[0]) % 512
    iq_skew_y = (lags[3] - lags[2]) % 512
    return (lags[0] | xy_skew << 9 | iq_skew_x << 18 | iq_skew_y << 27 | agree << 36
            | level_code(min(magnitudes)) << 40 | (sequence % 65536) << 48)
