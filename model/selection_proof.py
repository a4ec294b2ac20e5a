#!/usr/bin/env python3
"""Proof of the engine's radix-4 digit selection (digits -2..2, rho = 2/3).

Estimate yhat: 4w from both carry-save words truncated to 4 fractional bits,
so y is in [yhat, yhat + 1/8).  Interval i of a 2^-4 grid on [1/2, 1).
Division: w[0] = x/8, D = d/2 in [1/2, 1), all four constants from D.
Square root: X = m/16 in [1/16, 1/4); step 0 forces digit 2 if yhat >= 9/16
else 1.  From step 1 on, m1 and m2 come from row pos(S), m-1 and m0 from row
neg(S):
  pos = idx(S)
  neg = idx(S - 2^-5) at steps 1, 2 and idx(QM) = idx(S - 4^-j) after
  idx(v) = clamp(floor((2v - 1/2) * 16), 0, 7)
Each region is checked cell by cell: every y that can occur in a cell must
lie in [L_s, U_s] of the digit that the cell selects.
Step 1 follows a step whose carry word was zero and whose addend was the
complement of one bit, so its carry-save split has an estimate error in
[1/32, 3/32) rather than [0, 1/8): below 2^-4 the sum word holds ~a and the
carry word 2a + 1 (a the bits of 4X), which leaves 1/16 - a5/16 + a_low.
Exit 0 only if all regions pass.
"""
from fractions import Fraction as F
import sys

RHO = F(2, 3)
ULP = F(1, 16)
ERR = F(1, 8)
EXACT = 7
THRESHOLD = F(9, 64)

# (m-1, m0, m1, m2) in units of 1/16
TABLE = [
    (-13, -4, 4, 12),
    (-15, -6, 4, 14),
    (-16, -6, 4, 15),
    (-18, -6, 4, 16),
    (-20, -6, 6, 18),
    (-20, -8, 6, 20),
    (-22, -8, 8, 20),
    (-23, -8, 8, 24),
]

def constants(pos, neg):
    return (TABLE[neg][0], TABLE[neg][1], TABLE[pos][2], TABLE[pos][3])

def select(yh, m):
    for s, k in ((2, 3), (1, 2), (0, 1), (-1, 0)):
        if yh >= F(m[k], 16):
            return s
    return -2

def check(m, ylo, yhi, bound, window=(0, ERR)):
    k = (ylo - ERR) // ULP
    while k * ULP <= yhi:
        yh = k * ULP
        k += 1
        lo, hi = max(yh + window[0], ylo), min(yh + window[1], yhi)
        if lo > hi:
            continue
        s = select(yh, m)
        L, U = bound(s)
        # U of digit 2 and L of digit -2 equal the residual bound itself
        if (s != -2 and lo < L) or (s != 2 and hi > U):
            return (float(yh), s, float(lo), float(hi), float(L), float(U))
    return None

def idx(v):
    return max(0, min(7, int((2 * v - F(1, 2)) * 16) if v >= F(1, 4) else -1))

def prove_divide(i, lo, hi, depth=0):
    def bound(s):
        return (max((s - RHO) * lo, (s - RHO) * hi), min((s + RHO) * lo, (s + RHO) * hi))
    if check(TABLE[i], -4 * RHO * hi, 4 * RHO * hi, bound) is None:
        return True
    if depth == 16:
        return False
    mid = (lo + hi) / 2
    return prove_divide(i, lo, mid, depth + 1) and prove_divide(i, mid, hi, depth + 1)

def prove_sqrt_first():
    a = RHO**2 / 4
    for s, xlo, xhi in ((1, F(1, 16), THRESHOLD), (2, THRESHOLD, F(1, 4))):
        S = F(s, 4)
        for X in (xlo, xhi):
            w = 4 * X - F(s * s, 4)
            if not (-2 * RHO * S + a <= w <= 2 * RHO * S + a):
                return False
    return True

def prove_sqrt_step(j):
    step = F(1, 4**j)
    c = F(1, 4**(j + 1))
    S = F(1, 4)
    while S <= F(1, 2):
        xlo = max(F(1, 16), (S - RHO * step) ** 2)
        xhi = min(F(1, 4), (S + RHO * step) ** 2)
        if j == 1:
            if S == F(1, 4):
                xhi = min(xhi, THRESHOLD)
            else:
                xlo = max(xlo, THRESHOLD)
        if xlo <= xhi:
            pos = idx(S)
            window = (F(1, 32), F(3, 32)) if j == 1 else (0, ERR)
            neg = idx(S - F(1, 32)) if j <= 2 else idx(S - step)
            bound = lambda s: (2 * S * (s - RHO) + (s - RHO) ** 2 * c,
                               2 * S * (s + RHO) + (s + RHO) ** 2 * c)
            r = check(constants(pos, neg), 4**(j + 1) * (xlo - S * S),
                      4**(j + 1) * (xhi - S * S), bound, window)
            if r:
                return (S, r)
        S += step
    return None

def prove_sqrt_tail(ks, m, lo, hi, open_low, edge, cmax, depth=0):
    """Steps j >= EXACT with S in [lo, hi]; the open end 'edge' of the
    interval is at least 4^-j = 4c away from S.  Each constant m_k alone:
      m_k >= L_k or ylo >= L_k, and m_k + 1/16 <= U_(k-1) or yhi <= U_(k-1),
    which covers the cells on both sides of it."""
    def cap(S):
        d = (S - edge) if open_low else (edge - S)
        return max(F(0), min(cmax, d / 4))
    pts = [lo, hi]
    kink = edge + 4 * cmax if open_low else edge - 4 * cmax
    if lo < kink < hi:
        pts.append(kink)
    ylo = -8 * RHO * hi
    yhi = 8 * RHO * hi + 16 * RHO**2 * cmax
    good = True
    for k in ks:
        v = F(m[k], 16)
        L = max(2 * S * (k - RHO) + (k - RHO) ** 2 * cap(S) for S in pts)
        U = min(2 * S * (k - 1 + RHO) for S in pts)
        good &= (v >= L or ylo >= L) and (v + ULP <= U or yhi <= U)
    if good:
        return True
    if depth == 16:
        return False
    mid = (lo + hi) / 2
    return (prove_sqrt_tail(ks, m, lo, mid, open_low, edge, cmax, depth + 1) and
            prove_sqrt_tail(ks, m, mid, hi, open_low, edge, cmax, depth + 1))

def main():
    ok = True
    def report(name, good):
        nonlocal ok
        ok &= bool(good)
        print('%-44s %s' % (name, 'proven' if good else 'FAILED'))

    for i in range(8):
        report('divide, interval %d' % i, prove_divide(i, F(8 + i, 16), F(9 + i, 16)))
    report('square root, step 0 (forced digit)', prove_sqrt_first())
    for j in range(1, EXACT):
        r = prove_sqrt_step(j)
        report('square root, step %d (every S on the grid)' % j, r is None)
        if r:
            print('   ', r)
    cmax = F(1, 4**(EXACT + 1))
    grid = F(1, 4**EXACT)
    for i in range(8):
        lo, hi = F(8 + i, 32), F(9 + i, 32)
        m = dict(zip((-1, 0, 1, 2), TABLE[i]))
        # m1 and m2 by S: [lo, hi), and S = 1/2 in interval 7
        top = hi if i < 7 else F(1, 2) + grid
        good = prove_sqrt_tail((1, 2), m, lo, min(top, F(1, 2)), False, top, cmax)
        # m-1 and m0 by QM: S in (lo, hi], and S = 1/4 in interval 0
        bottom = lo if i > 0 else F(1, 4) - grid
        good &= prove_sqrt_tail((-1, 0), m, max(bottom, F(1, 4)), hi, True, bottom, cmax)
        report('square root, steps >= %d, interval %d' % (EXACT, i), good)
    print('ALL PROVEN' if ok else 'NOT PROVEN')
    return 0 if ok else 1

if __name__ == '__main__':
    sys.exit(main())
