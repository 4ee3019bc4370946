import numpy as np

TOLERANCE = 1e-3
CONDITION_LIMIT = 1e4


class Infeasible(Exception):
    pass


def from_bits(words):
    return np.array(words, dtype=np.uint32).view(np.float32).astype(np.float64)


def hessian(inverse_factor):
    factor = np.linalg.inv(np.asarray(inverse_factor, dtype=np.float64))
    return factor @ factor.T


def _null_space(rows, n):
    if rows.shape[0] == 0:
        return np.eye(n)
    _, singular, vt = np.linalg.svd(rows)
    rank = int(np.sum(singular > 1e-12 * singular[0]))
    return vt[rank:].T


def solve_qp(H, g, A, b, max_steps=2000):
    """Dense dual active-set solve (Goldfarb-Idnani) of min 1/2 x'Hx + g'x, A x <= b.

    Returns (x, active rows, multipliers of those rows). Every step recomputes its
    directions from scratch, because speed does not matter here and robustness does."""
    H = np.asarray(H, dtype=np.float64)
    g = np.asarray(g, dtype=np.float64)
    A = np.asarray(A, dtype=np.float64)
    b = np.asarray(b, dtype=np.float64)
    n = len(g)

    # Rows are normalized, so that rows scaled by 2^60 or 2^-60 meet the same tolerances.
    norms = np.linalg.norm(A, axis=1)
    if np.any((norms == 0) & (b < 0)):
        raise Infeasible('zero row with a negative bound')
    used = norms > 0
    rows = np.where(used)[0]
    An = A[used] / norms[used, None]
    bn = b[used] / norms[used]

    x = -np.linalg.solve(H, g)
    active = []
    u = np.zeros(0)
    steps = 0
    while bn.size:
        violation = (bn - An @ x) / _row_scale(bn, x)
        violation[active] = 0.0
        p = int(np.argmin(violation))
        if violation[p] >= -1e-12:
            break
        multiplier = 0.0
        while True:
            steps += 1
            if steps > max_steps:
                raise RuntimeError('reference solve did not finish')
            a = An[p]
            working = An[active]
            Z = _null_space(working, n)
            projected = Z.T @ a
            if Z.shape[1] > 0 and np.linalg.norm(projected) > 1e-10:
                dx = -Z @ np.linalg.solve(Z.T @ H @ Z, projected)
            else:
                dx = np.zeros(n)
            if active:
                du = np.linalg.lstsq(working.T, -a - H @ dx, rcond=None)[0]
            else:
                du = np.zeros(0)

            primal_step = np.inf
            if np.any(dx):
                primal_step = (a @ x - bn[p]) / -(a @ dx)
            dual_step = np.inf
            blocking = None
            for j in range(len(active)):
                if du[j] < 0:
                    ratio = u[j] / -du[j]
                    if ratio < dual_step:
                        dual_step = ratio
                        blocking = j
            if primal_step == np.inf and blocking is None:
                raise Infeasible(f'row {rows[p]} depends on the working set')

            step = min(primal_step, dual_step)
            x = x + step * dx
            u = u + step * du
            multiplier += step
            if primal_step <= dual_step:
                active.append(p)
                u = np.append(u, multiplier)
                break
            del active[blocking]
            u = np.delete(u, blocking)

    _verify(H, g, An, bn, x, active, u)
    return x, [int(rows[i]) for i in active], u / norms[rows[active]]


def _row_scale(bounds, x):
    return np.abs(bounds) + np.max(np.abs(x)) + 1e-300


def _verify(H, g, An, bn, x, active, u):
    residual = H @ x + g + An[active].T @ u
    size = np.abs(H) @ np.abs(x) + np.abs(g) + np.abs(An[active]).T @ np.abs(u) + 1e-300
    # A component whose terms are all near zero is measured against the largest
    # one, because there the rounding of the solve is all that is left.
    size = np.maximum(size, 1e-6 * np.max(size))
    if np.max(np.abs(residual) / size) > 1e-9:
        raise RuntimeError('reference optimum fails stationarity')
    if u.size and np.min(u) < -1e-9 * (1 + np.max(np.abs(u))):
        raise RuntimeError('reference optimum has a negative multiplier')
    violation = (bn - An @ x) / _row_scale(bn, x)
    if violation.size and np.min(violation) < -1e-9:
        raise RuntimeError('reference optimum is not feasible')


def relative_error(x_chip, x_optimum):
    """Largest |x_chip - x| / (1 + |x|) over the components."""
    x_chip = np.asarray(x_chip, dtype=np.float64)
    return float(np.max(np.abs(x_chip - x_optimum) / (1.0 + np.abs(x_optimum))))


def check(inverse_factor, constraints, linear, bounds, x_chip):
    """Compare a converged chip result (binary32 words) with the float64 optimum.

    Returns (condition of H, relative error), with the error None when the
    condition number is at or above the limit of the accuracy check."""
    H = hessian([from_bits(row) for row in inverse_factor])
    condition = float(np.linalg.cond(H))
    if not condition < CONDITION_LIMIT:
        return condition, None
    A = np.array([from_bits(row) for row in constraints])
    x, _, _ = solve_qp(H, from_bits(linear), A, from_bits(bounds))
    return condition, relative_error(from_bits(x_chip), x)
