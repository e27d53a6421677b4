from model.fixed import from_field, saturate, to_field


def correction(phis, weights, taps):
    total_re = 0
    total_im = 0
    for b in range(3):
        for t in range(taps):
            wr, wi = weights[b * taps + t]
            pr, pi = phis[t][b]
            total_re += wr * pr - wi * pi
            total_im += wr * pi + wi * pr
    return (total_re + (1 << 15)) >> 16, (total_im + (1 << 15)) >> 16


def cancel(rx_i, rx_q, phis, weights, taps):
    yi, yq = correction(phis, weights, taps)
    return saturate(rx_i - yi, 14), saturate(rx_q - yq, 14)


def pack_weight_word(weights):
    real = 0
    imag = 0
    for k, (wr, wi) in enumerate(weights):
        real |= to_field(wr, 16) << (16 * k)
        imag |= to_field(wi, 16) << (16 * k)
    return real, imag


def unpack_weight_word(real, imag, taps):
    return [
        (from_field(real, 16 * k, 16), from_field(imag, 16 * k, 16))
        for k in range(3 * taps)
    ]


def weight_address(chan, occ):
    return (chan << 3) | occ


def ring_weight_buffer(weight):
    wr, wi = weight
    return to_field(wi, 16) << 16 | to_field(wr, 16)
