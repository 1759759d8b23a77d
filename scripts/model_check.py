#!/usr/bin/env python3
import math

import numpy as np

SIZE = 1024
BANDS = 256


def steering(n):
    def rnd(v):
        return int(math.copysign(math.floor(abs(v) + 0.5), v))
    cos = [rnd(1024 * math.cos(2 * k * math.pi / n)) for k in range(n)]
    sin = [rnd(1024 * math.sin(2 * k * math.pi / n)) for k in range(n)]
    return cos, sin


def wrap(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def tdiv(a, b):
    q = abs(a) // abs(b)
    return q if (a < 0) == (b < 0) else -q


# SYNTHETIC FRAMES

def wire_frame():
    r = np.arange(SIZE, dtype=np.int64)[:, None]
    x = np.arange(SIZE, dtype=np.int64)[None, :]
    texture = 12000 + r + 2 * x + ((r * r * 7 + x * x * 13 + r * x) % 61) * 6
    centre = 300 + (r * r) // 2048
    dist = np.abs(x - centre)
    dark = np.where(dist == 0, 2400, np.where(dist == 1, 1600, np.where(dist == 2, 600, 0)))
    dark = dark * (r <= 700)
    return (texture - dark).astype(np.int64)


def synthetic_candidates():
    cand = [0] * BANDS
    for b in range(200):
        if b % 3 == 2:
            continue
        r = 4 * b + b % 4
        x = 300 + (r * 3) // 8 + (b * 7) % 5 - 2
        w = 100 + (b * 13) % 300
        spread = (b % 5) * 3
        cand[b] = pack(x, r, w, b % 8, b % 2, spread)
    return cand


def straight_candidates(first, last, wide_band=-1, holes=()):
    cand = [0] * BANDS
    for b in range(first, last + 1):
        if b not in holes:
            cand[b] = pack(500, 4 * b, 500, 0, 0, 40 if b == wide_band else 2)
    return cand


def pack(x, r, w, index, scale, spread):
    return (1 << 47) | (x << 37) | (r << 27) | (w << 16) | (index << 12) | (scale << 11) | spread


class Lcg:
    def __init__(self, seed):
        self.state = seed

    def next(self, n):
        self.state = (self.state * 1103515245 + 12345) & 0x7fffffff
        return (self.state >> 8) % n


def stress_case(i):
    g = Lcg(i * 7919 + 1)
    lam = [0, 0, 1, 5, 12, 20, 31][g.next(7)]
    mu = [0, 0, 3, 8, 15][g.next(5)]
    lo = g.next(256)
    hi = min(255, lo + [1, 2, 4, 16, 64, 255][g.next(6)])
    wmax = [1, 5, 2047][g.next(3)]
    cand = [0] * BANDS
    for b in range(lo, hi + 1):
        if g.next(10) < 7:
            r = 4 * b + g.next(4)
            x = g.next(1024)
            w = 1 + g.next(wmax)
            cand[b] = pack(x, r, w, g.next(8), g.next(2), g.next(24))
    cfg = config(lambda_=lam, mu=mu, close=g.next(64), min_bands=g.next(8), gap=g.next(8),
                 rmax=g.next(256), spread_max=g.next(24))
    return cand, cfg


# RESPONSES

def taps(a, axis, kernel):
    half = len(kernel) // 2
    pad = [(0, 0), (0, 0)]
    pad[axis] = (half, half)
    p = np.pad(a, pad, mode='edge')
    out = np.zeros_like(a)
    n = a.shape[axis]
    for i, g in enumerate(kernel):
        sl = [slice(None), slice(None)]
        sl[axis] = slice(i, i + n)
        out = out + g * p[tuple(sl)]
    return out


def best(sm, df, xy, n):
    cos, sin = steering(n)
    r = np.stack([(1024 * sm + c * df + s * xy) >> 10 for c, s in zip(cos, sin)])
    index = np.argmax(r, axis=0)
    m = np.take_along_axis(r, index[None], axis=0)[0]
    return np.clip(m >> 3, 0, 4095), index


def full_best(p, n):
    g = [1, 6, 15, 20, 15, 6, 1]
    g1 = [-1, -4, -5, 0, 5, 4, 1]
    g2 = [1, 2, -1, -4, -1, 2, 1]
    w0 = taps(p, 0, g) >> 4
    w1 = taps(p, 0, g1) >> 4
    w2 = taps(p, 0, g2) >> 4
    hxx = taps(w0, 1, g2)
    hyy = taps(w2, 1, g)
    hxy = taps(w1, 1, g1)
    return best((hxx + hyy) >> 3, (hxx - hyy) >> 3, hxy >> 2, n)


def half_best(p, n):
    d = (p[0::2, 0::2] + p[0::2, 1::2] + p[1::2, 0::2] + p[1::2, 1::2] + 2) >> 2
    h = [1, 4, 6, 4, 1]
    h1 = [-1, -2, 0, 2, 1]
    h2 = [1, 0, -2, 0, 1]
    u0 = taps(d, 0, h)
    u1 = taps(d, 0, h1)
    u2 = taps(d, 0, h2)
    jxx = taps(u0, 1, h2)
    jyy = taps(u2, 1, h)
    jxy = taps(u1, 1, h1)
    return best((jxx + jyy) >> 3, (jxx - jyy) >> 3, jxy >> 2, n)


def combine(p, n):
    mf, index_f = full_best(p, n)
    mh_half, index_h_half = half_best(p, n)
    rows = np.maximum((np.arange(SIZE) - 1) >> 1, 0)
    cols = np.arange(SIZE) >> 1
    mh = mh_half[rows][:, cols]
    index_h = index_h_half[rows][:, cols]
    mh[0, :] = 0
    use_half = mh > mf
    m12 = np.where(use_half, mh, mf)
    index = np.where(use_half, index_h, index_f)
    mc = m12 >> 1
    aligned = (index_f << 12) | mf
    combined = (use_half.astype(np.int64) << 15) | (index << 11) | mc
    return aligned, combined, mc, index


# SUPPRESSION

def ridge_map(mc, index, n, threshold):
    padded = np.pad(mc, 1)
    sector = ((8 * index + n) // (2 * n)) % 4
    offsets = {0: (-1, 0), 1: (-1, -1), 2: (0, -1), 3: (1, -1)}
    ma = np.zeros_like(mc)
    mb = np.zeros_like(mc)
    for q, (dx, dr) in offsets.items():
        a = padded[1 + dr:1 + dr + SIZE, 1 + dx:1 + dx + SIZE]
        b = padded[1 - dr:1 - dr + SIZE, 1 - dx:1 - dx + SIZE]
        ma = np.where(sector == q, a, ma)
        mb = np.where(sector == q, b, mb)
    return (mc >= threshold) & (mc > ma) & (mc >= mb)


def curve(coef, r):
    s, t = r >> 8, r & 255
    beta = [(256 - t) ** 3, 3 * t ** 3 - 1536 * t ** 2 + 2 ** 26,
            -3 * t ** 3 + 768 * t ** 2 + 196608 * t + 2 ** 24, t ** 3]
    total = sum(coef[s + i] * beta[i] for i in range(4))
    return min(max(total >> 32, -1024), 2047)


def corridor(cfg, coef):
    w = cfg['half_width']
    lo, hi = [], []
    for r in range(SIZE):
        if coef is not None:
            c = curve(coef, r)
            lo.append(max(0, c - w))
            hi.append(min(1023, c + w))
        else:
            centre = cfg['acq_top'] + (((cfg['acq_bottom'] - cfg['acq_top']) * r) >> 10)
            lo.append(max(0, centre - cfg['acq_half']))
            hi.append(min(1023, centre + cfg['acq_half']))
    return np.array(lo), np.array(hi)


def frame(p, background, restart, underflow_from, cfg, coef, n):
    aligned, combined, mc, index = combine(p, n)
    ridge = ridge_map(mc, index, n, cfg['threshold'])
    lo, hi = corridor(cfg, coef)
    x = np.arange(SIZE)[None, :]
    inside = (x >= lo[:, None]) & (x <= hi[:, None])
    wide = (x >= lo[:, None] - cfg['half_width']) & (x <= hi[:, None] + cfg['half_width']) & (lo <= hi)[:, None]

    cand = []
    for b in range(BANDS):
        rows = slice(4 * b, 4 * b + 4)
        score = np.where(ridge[rows] & inside[rows], mc[rows], -1)
        flat = int(np.argmax(score))
        rr, xx = divmod(flat, SIZE)
        if score[rr, xx] < 0:
            cand.append(0)
            continue
        cols = np.nonzero((ridge[rows] & wide[rows]).any(axis=0))[0]
        spread = min(int(cols.max() - cols.min()), 2047)
        r = 4 * b + rr
        cand.append(pack(xx, r, int(mc[r, xx]), int(index[r, xx]), int(combined[r, xx] >> 15), spread))

    back = background.copy()
    if restart:
        back = p.copy()
    elif underflow_from >= 0:
        flat = back.reshape(-1)
        flat[underflow_from:] = p.reshape(-1)[underflow_from:]
    alpha = min(cfg['alpha'], 8)
    f = back + (((p - back) * alpha) >> 3)
    e = np.where(ridge & inside, mc, 0)
    d = np.maximum(0, f - ((e * cfg['gain']) >> 2))
    return dict(aligned=aligned, combined=combined, cand=cand, lo=lo, hi=hi, display=d, bgo=f)


# TRACKER

def fit(cand, cfg):
    a = [[0] * 7 for _ in range(7)]
    rhs = [0] * 7
    for i in range(7):
        a[i][i] = [1, 5, 6, 6, 6, 5, 1][i]
        if i < 6:
            a[i][i + 1] = [-2, -4, -4, -4, -4, -2][i]
        if i < 5:
            a[i][i + 2] = 1
    a = [[v << cfg['lambda'] for v in row] for row in a]
    for c in cand:
        if not c >> 47:
            continue
        x, r, w = (c >> 37) & 1023, (c >> 27) & 1023, (c >> 16) & 2047
        s, t = r >> 8, r & 255
        beta = [(256 - t) ** 3, 3 * t ** 3 - 1536 * t ** 2 + 2 ** 26,
                -3 * t ** 3 + 768 * t ** 2 + 196608 * t + 2 ** 24, t ** 3]
        bi = [v >> 16 for v in beta]
        for i in range(4):
            for j in range(i, 4):
                a[s + i][s + j] = wrap(a[s + i][s + j] + w * bi[i] * bi[j], 40)
            rhs[s + i] = wrap(rhs[s + i] + w * bi[i] * x, 40)

    d = max(a[j][j] for j in range(7))
    sh = max(0, d.bit_length() - 24)
    u = [[wrap(a[i][j] >> sh, 34) for j in range(7)] for i in range(7)]
    h = [wrap(v >> sh, 48) for v in rhs]
    for j in range(7):
        u[j][j] = wrap(u[j][j] + (1 << cfg['mu']), 34)

    singular = False
    for k in range(7):
        if u[k][k] <= 0:
            singular = True
            break
        for i in range(k + 1, min(k + 3, 6) + 1):
            f = wrap(tdiv(u[k][i] << 16, u[k][k]), 34)
            for j in range(i, min(k + 3, 6) + 1):
                u[i][j] = wrap(u[i][j] - ((f * u[k][j]) >> 16), 34)
            h[i] = wrap(h[i] - ((f * h[k]) >> 16), 48)

    coef = [0] * 7
    if not singular:
        for k in range(6, -1, -1):
            num = h[k] << 16
            for j in range(k + 1, min(k + 3, 6) + 1):
                num -= u[k][j] * coef[j]
            num = wrap(num, 64)
            coef[k] = min(max(tdiv(num, u[k][k]), -2 ** 25), 2 ** 25 - 1)

    close = {}
    near = {}
    res = wsum = 0
    for b, c in enumerate(cand):
        if not c >> 47:
            continue
        x, r, w = (c >> 37) & 1023, (c >> 27) & 1023, (c >> 16) & 2047
        e = abs(x - curve(coef, r))
        close[b] = e <= cfg['close']
        near[b] = e < 64
        res += w * min(e, 64)
        wsum += w
    closes = [b for b in close if close[b]]
    result = dict(singular=singular, coef=coef, nclose=len(closes), res=res, wsum=wsum,
                  tip_band=-1, tip=(0, 0), valid=False)
    if not closes:
        return result
    first, last = closes[0], closes[-1]
    top = first <= 255 - last
    step = 1 if top else -1
    tip = first if top else last
    run = 0
    stopped = False
    b = tip + step
    while 0 <= b < BANDS:
        if close.get(b, False):
            tip, run = b, 0
        else:
            run += 1
            if run > cfg['gap']:
                stopped = True
                break
        b += step
    stopped_near = stopped and all(near.get(tip + k * step, False) for k in range(1, cfg['gap'] + 2))
    spread_ok = True
    for k in range(8):
        b = tip - k * step
        if (b < first) if top else (b > last):
            break
        if close.get(b, False) and (cand[b] & 2047) > cfg['spread_max']:
            spread_ok = False
    valid = (not singular and len(closes) >= cfg['min_bands']
             and 16 * res <= cfg['rmax'] * wsum and spread_ok and not stopped_near)
    result.update(tip_band=tip, tip=((cand[tip] >> 37) & 1023, (cand[tip] >> 27) & 1023),
                  valid=valid, top=top)
    return result


# REPORT

DEFAULTS = dict(threshold=64, half_width=16, alpha=2, gain=4, lambda_=20, mu=8, close=8,
                min_bands=32, gap=3, rmax=64, spread_max=16, acq_top=512, acq_bottom=512,
                acq_half=1023)


def config(**changes):
    cfg = dict(DEFAULTS)
    cfg.update(changes)
    cfg['lambda'] = cfg.pop('lambda_')
    return cfg


def weighted(a):
    r = np.arange(SIZE, dtype=np.int64)[:, None]
    x = np.arange(SIZE, dtype=np.int64)[None, :]
    return int((a.astype(np.int64) * (((r * 1031 + x * 17) & 4095) + 1)).sum())


def cand_sum(cand):
    return sum((c & 0xffffffff) * (b + 1) + (c >> 32) * (b + 7) for b, c in enumerate(cand))


def report(name, out, fitted, rows, pixels):
    print(f'== {name}')
    for r, x in pixels:
        print(f'  pixel ({r}, {x}): aligned 0x{int(out["aligned"][r, x]):04x}'
              f' combined 0x{int(out["combined"][r, x]):04x}'
              f' display {int(out["display"][r, x])} background {int(out["bgo"][r, x])}')
    for b in (0, 25, 50, 100, 150, 175, 200, 255):
        print(f'  candidate {b}: 0x{out["cand"][b]:012x}')
    print(f'  sums: aligned {weighted(out["aligned"])} combined {weighted(out["combined"])}'
          f' display {weighted(out["display"])} background {weighted(out["bgo"])}'
          f' candidates {cand_sum(out["cand"])}')
    for r in rows:
        print(f'  corridor {r}: {out["lo"][r]} {out["hi"][r]}')
    print_fit(fitted)


def print_fit(fitted):
    print(f'  fit: valid {int(fitted["valid"])} singular {int(fitted["singular"])}'
          f' nclose {fitted["nclose"]} res {fitted["res"]} wsum {fitted["wsum"]}'
          f' tip band {fitted["tip_band"]} tip {fitted["tip"]}')
    print(f'  coef: {fitted["coef"]}')


def main():
    for n in range(6, 11):
        cos, sin = steering(n)
        print(f'N {n}: cos {cos} sin {sin}')

    n = 8
    p = wire_frame()
    pixels = [(0, 0), (1, 5), (200, 319), (200, 320), (200, 321), (513, 1022), (700, 539), (1023, 1023)]
    rows = (0, 100, 255, 256, 511, 700, 1023)

    cfg1 = config()
    out1 = frame(p, np.zeros_like(p), True, -1, cfg1, None, n)
    fit1 = fit(out1['cand'], cfg1)
    report('wire frame 0, restart, acquisition corridor', out1, fit1, rows, pixels)

    cfg2 = config(threshold=40, alpha=3, gain=7)
    # Frame 0's walk stops on near bands, so its curve is given to frame 1 as a fitted corridor.
    coef = fit1['coef']
    out2 = frame(p, out1['bgo'] ^ 0x0155, False, 500 * SIZE + 17, cfg2, coef, n)
    fit2 = fit(out2['cand'], cfg2)
    report('wire frame 1, background of frame 0 xor 0x155, underflow at (500, 17)', out2, fit2, rows,
           pixels + [(500, 16), (500, 17)])

    cfg3 = config()
    cand = synthetic_candidates()
    fit3 = fit(cand, cfg3)
    print('== synthetic candidates')
    print_fit(fit3)
    lo, hi = corridor(cfg3, fit3['coef'])
    for r in (0, 1, 128, 255, 256, 600, 799, 800, 1023):
        print(f'  corridor {r}: {lo[r]} {hi[r]}')

    total = 0
    for i in range(64):
        cand, cfg = stress_case(i)
        f = fit(cand, cfg)
        digest = (int(f['singular']) * 1000003 + int(f['valid']) * 7919 + (f['tip_band'] + 1) * 131
                  + f['nclose'] * 17 + f['res'] * 3 + f['wsum'] * 5 + f['tip'][0] * 11 + f['tip'][1] * 13
                  + sum((k + 1) * c for k, c in enumerate(f['coef'])))
        total += (i + 1) * digest
        if i in (6, 20, 29):
            print(f'== stress case {i}')
            print_fit(f)
    print(f'== stress digest {total}')

    clamp_set = {125: 0x800fa7ff0000, 223: 0xfffbe8010000, 126: 0xffefc7ff0000, 47: 0x8005f7ff0000,
                 146: 0x80125fff0000}
    cand = [clamp_set.get(b, 0) for b in range(BANDS)]
    print('== clamped coefficient, lambda 0, mu 0')
    print_fit(fit(cand, config(lambda_=0, mu=0)))

    print('== straight wire at column 500: first, last, wide band, holes')
    for args in [(10, 245), (10, 245, 238), (10, 245, 237), (60, 250), (60, 250, 67), (60, 250, 68),
                 (10, 245, -1, range(200, 203)), (10, 245, -1, range(200, 204))]:
        f = fit(straight_candidates(*args), config())
        print(f'  {args}: valid {int(f["valid"])} nclose {f["nclose"]} tip band {f["tip_band"]} tip {f["tip"]}')

    cfg4 = config(acq_top=900, acq_bottom=100, acq_half=50)
    lo, hi = corridor(cfg4, None)
    print('== acquisition 900 to 100, half 50')
    for r in (0, 1, 2, 511, 1023):
        print(f'  corridor {r}: {lo[r]} {hi[r]}')


if __name__ == '__main__':
    main()
