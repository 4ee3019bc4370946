#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import gen_cases
from nowra_model import fp32, reference64
from nowra_model.packets import CONVERGED, INFEASIBLE, ROWS, VARIABLES

VIOLATION = 1e-5


def vertex_rows(rng, count, dims):
    """Rows with small integer coefficients through (1, ..., 1), with x = 0 strictly inside."""
    rows = np.zeros((ROWS, VARIABLES))
    bounds = np.full(ROWS, 10.0)
    vertex = np.ones(dims)
    row = 0
    while row < count:
        coefficients = rng.integers(-2, 3, dims).astype(float)
        if coefficients @ vertex <= 0:
            continue
        rows[row, :dims] = coefficients
        bounds[row] = coefficients @ vertex
        row += 1
    return rows, bounds


def moved_bounds(rng, rows, count, dims):
    """Bounds of the same rows through a vertex moved by up to 1/4 on each axis, so
    that the path between two targets moves a degenerate vertex (db not zero)."""
    vertex = np.ones(dims) + rng.integers(-2, 3, dims) / 8.0
    bounds = np.full(ROWS, 10.0)
    for row in range(count):
        bounds[row] = max(rows[row, :dims] @ vertex, 0.125)
    return bounds


def run_targets(rows, bounds, targets, frames, tally):
    """Each target is a linear term, or a dict of a linear term and bounds of its own."""
    case = gen_cases.Case('search', 'search')
    case.configure(gen_cases.DEGENERATE_LIMIT, gen_cases.matrix_words(np.eye(VARIABLES)),
                   gen_cases.matrix_words(rows))
    for target in targets:
        if isinstance(target, dict):
            target, bounds = target['linear'], target['bounds']
        linear = np.zeros(VARIABLES)
        linear[:len(target)] = target
        for _ in range(frames):
            case.period(linear, bounds)
            case.wait_idle()
            solve = case.solves[-1]
            tally['frames'] += 1
            chip = case.chip
            working = set(chip.W)
            crossed = max((-fp32.to_float(chip.s[i]) for i in range(ROWS) if i not in working), default=0.0)
            if crossed > VIOLATION:
                tally['crossed'] += 1
            if solve.status == INFEASIBLE:
                tally['infeasible'] += 1
                break
            if solve.status == CONVERGED:
                x = reference64.from_bits(solve.x)
                if float(np.max(rows @ x - bounds)) > VIOLATION:
                    tally['violated'] += 1
                break
        else:
            tally['open'] += 1
    tally['off_optimum'] += len(case.misses)


def main():
    parser = argparse.ArgumentParser(description='Degenerate vertices against the model: rows crossed, '
                                     'infeasible results, solves that do not converge, and accuracy.')
    parser.add_argument('--vertices', type=int, default=300)
    parser.add_argument('--first', type=int, default=0)
    parser.add_argument('--frames', type=int, default=40)
    arguments = parser.parse_args()

    tally = dict(frames=0, crossed=0, violated=0, infeasible=0, open=0, off_optimum=0)

    # the vertex of the degenerate case that crosses a marked row, with its own targets first
    rows = np.zeros((ROWS, VARIABLES))
    bounds = np.full(ROWS, 10.0)
    for row, (coefficients, bound) in enumerate(gen_cases.CROSSING_ROWS):
        rows[row, :3] = coefficients
        bounds[row] = bound
    run_targets(rows, bounds, gen_cases.CROSSING_TARGETS, arguments.frames, tally)

    for seed in range(arguments.first, arguments.first + arguments.vertices):
        rng = np.random.default_rng(seed)
        dims = int(rng.integers(3, 5))
        count = int(rng.integers(6, 48))
        rows, bounds = vertex_rows(rng, count, dims)
        targets = [rng.integers(-16, 5, dims) / 2.0 for _ in range(8)]
        run_targets(rows, bounds, targets, arguments.frames, tally)
        # the same rows, with each target moving the vertex
        targets = [{'linear': rng.integers(-16, 5, dims) / 2.0, 'bounds': moved_bounds(rng, rows, count, dims)}
                   for _ in range(8)]
        run_targets(rows, bounds, targets, arguments.frames, tally)

    print(f'{arguments.vertices + 1} vertices (each also with moving bounds), {tally["frames"]} frames: '
          f'{tally["crossed"]} frames end with a row crossed, {tally["violated"]} converged results '
          f'violate a row, {tally["infeasible"]} infeasible results, {tally["open"]} targets not '
          f'converged in {arguments.frames} frames, {tally["off_optimum"]} results off the float64 optimum')
    misses = sum(tally[key] for key in ('crossed', 'violated', 'infeasible', 'open', 'off_optimum'))
    print('PASS' if misses == 0 else 'FAIL')
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
