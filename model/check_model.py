#!/usr/bin/env python3
import argparse
import filecmp
import os
import subprocess
import sys
import tempfile

import numpy as np

import gen_cases
from nowra_model import packets, reference64
from nowra_model.packets import (ABORTED, CONFIGURATION_INVALID, CONVERGED, INFEASIBLE, ITERATION_LIMIT,
                                 ROWS, VARIABLES)
from nowra_model.solver import Chip

HERE = os.path.dirname(os.path.abspath(__file__))


class Failure(Exception):
    pass


def expect(condition, text):
    if not condition:
        raise Failure(text)


def word(value):
    return gen_cases.word(value)


# PACKETS

def check_crc():
    value = packets.crc16(b'123456789')
    expect(value == 0x29B1, f'CRC-16/CCITT-FALSE check value is {value:#06x}, not 0x29b1')
    frame = packets.frame(0x02, bytes(320))
    expect(packets.crc16(frame) == 0, 'a frame with its CRC appended does not leave a zero remainder')


def check_round_trips():
    rng = np.random.default_rng(7)
    inverse_factor = [[word(v) if j <= i else 0 for j, v in enumerate(row)]
                      for i, row in enumerate(rng.standard_normal((VARIABLES, VARIABLES)))]
    constraints = gen_cases.matrix_words(rng.standard_normal((ROWS, VARIABLES)))
    frame = packets.configuration_frame(17, inverse_factor, constraints)
    expect(len(frame) == 5127 and packets.accepted(frame), 'configuration frame is not accepted')
    expect(packets.parse_configuration(frame) == (17, inverse_factor, constraints),
           'configuration frame does not parse back')

    linear = gen_cases.words(rng.standard_normal(VARIABLES))
    bounds = gen_cases.words(rng.standard_normal(ROWS))
    frame = packets.period_frame(linear, bounds)
    expect(len(frame) == 323 and packets.accepted(frame), 'period frame is not accepted')
    expect(packets.parse_period(frame) == (linear, bounds), 'period frame does not parse back')
    expect(frame[1:5] == bytes([linear[0] & 0xFF, (linear[0] >> 8) & 0xFF,
                                (linear[0] >> 16) & 0xFF, linear[0] >> 24]),
           'words are not little-endian')

    expect(not packets.accepted(frame[:-1] + bytes([frame[-1] ^ 1])), 'bad CRC accepted')
    expect(not packets.accepted(frame[:100]), 'cut frame accepted')
    expect(not packets.accepted(packets.frame(0x02, bytes(321))), 'long period frame accepted')
    expect(not packets.accepted(packets.frame(0x03, bytes(320))), 'unknown type accepted')
    expect(not packets.accepted(packets.frame(0x81, bytes(79))), 'result type accepted from the host')

    payload = packets.result_payload(linear, 0x8000000000000001, 200, 1, True, 70000, 1234, 9)
    fields = packets.parse_result(bytes(packets.result_frame(payload)))
    expect(fields == {'x': linear, 'active': 0x8000000000000001, 'iterations': 200, 'status': 1,
                      'rejected': True, 'solve_cycles': 65535, 'iteration_cycles': 1234,
                      'sequence': 9}, 'result frame does not parse back')
    free = packets.result_frame(packets.result_payload(linear, 0, 3, 0, False))
    text = packets.to_hex(free)
    expect(text.count('..') == 7 and packets.from_hex(text) == free,
           'free bytes of a result frame do not survive the vector text')


# REFERENCE

def check_reference():
    # a box problem with H = diag(h) has the clipped unconstrained optimum
    h = np.array([1.0, 2.0, 4.0, 0.5] * 4)
    linear = np.linspace(-3.0, 3.0, VARIABLES)
    rows = gen_cases.box_rows()
    bounds = np.full(32, 1.0)
    x, active, multipliers = reference64.solve_qp(np.diag(h), linear, rows, bounds)
    expect(np.allclose(x, np.clip(-linear / h, -1.0, 1.0), atol=1e-12),
           'reference misses the clipped optimum of a box problem')
    expect(np.all(multipliers >= 0) and len(active) == np.sum(np.abs(linear / h) > 1.0),
           'reference has the wrong active set for a box problem')
    try:
        reference64.solve_qp(np.eye(VARIABLES), np.zeros(VARIABLES),
                             np.vstack([np.eye(VARIABLES)[:1], -np.eye(VARIABLES)[:1]]),
                             np.array([1.0, -2.0]))
    except reference64.Infeasible:
        pass
    else:
        raise Failure('reference solves x0 <= 1 with x0 >= 2')


def run_solve(chip, linear, bounds):
    expect(chip.receive(packets.period_frame(gen_cases.words(linear), gen_cases.words(bounds))) == [],
           'a period frame was answered at once')
    [packet] = chip.finish()
    return packet.solve


def check_problems():
    # the exchange example of the numerical specification
    rows = np.zeros((ROWS, VARIABLES))
    rows[0, 0] = rows[1, 1] = rows[2, 0] = rows[2, 1] = 1.0
    chip = Chip()
    chip.configure(50, gen_cases.matrix_words(np.eye(VARIABLES)), gen_cases.matrix_words(rows))
    linear = np.zeros(VARIABLES)
    linear[:2] = -3.0
    bounds = np.ones(ROWS)
    bounds[2] = 3.0
    solve = run_solve(chip, linear, bounds)
    expect(solve.status == CONVERGED and solve.active == 0b11, 'x <= (1, 1) is not found')
    bounds[2] = 1.5
    solve = run_solve(chip, linear, bounds)
    x = reference64.from_bits(solve.x)
    expect(solve.status == CONVERGED and solve.active == 0b100 and np.allclose(x[:2], 0.75, atol=1e-6),
           f'the exchange gives {x[:2]} and active {solve.active:#x}, not (0.75, 0.75) on row 2')
    expect(solve.iterations == 5 and [step[0] for step in solve.steps] == ['exchange', 'add', 'drop', 'end'],
           f'the exchange solve takes {solve.iterations} iterations, not 5 with its drop and re-add counted')
    expect([counts['givens'] for counts in solve.iteration_operations[:3]] == [0, 1, 14]
           and [counts['candidate'] for counts in solve.iteration_operations[:3]] == [1, 2, 0],
           'the first three iterations of the exchange are not the dependence, the drop and the re-add')
    converged_x = solve.x

    # limits of one and two fall inside the exchange, which still ends with its re-add
    for limit in (1, 2):
        chip.configure(limit, gen_cases.matrix_words(np.eye(VARIABLES)), gen_cases.matrix_words(rows))
        bounds[2] = 3.0
        while run_solve(chip, linear, bounds).status != CONVERGED:
            pass
        bounds[2] = 1.5
        solve = run_solve(chip, linear, bounds)
        expect(solve.status == ITERATION_LIMIT and solve.iterations == 3 and solve.active == 0b110,
               f'a limit of {limit} stops the exchange with {solve.iterations} iterations, status {solve.status} '
               f'and active {solve.active:#x}, not 3, iteration limit and rows 1 and 2')
        solves = [run_solve(chip, linear, bounds) for _ in range(3 - limit)]
        expect([s.status for s in solves][-1] == CONVERGED and solves[-1].x == converged_x,
               f'the path after an exchange limited to {limit} does not reach the bits of the unlimited solve')

    # random problems, cold and warm, against float64
    worst = 0.0
    for seed in range(4):
        rng = np.random.default_rng(100 + seed)
        hessian = gen_cases.random_hessian(rng, 100.0)
        inverse_factor = gen_cases.inverse_factor_words(hessian)
        hessian = gen_cases.effective_hessian(inverse_factor)
        constraints = gen_cases.matrix_words(gen_cases.random_rows(rng, ROWS))
        bounds = 0.5 + rng.random(ROWS)
        chip = Chip()
        chip.configure(255, inverse_factor, constraints)
        target = gen_cases.direction(rng, 4.0)
        for _ in range(3):
            solve = run_solve(chip, gen_cases.push(hessian, target), bounds)
            expect(solve.status == CONVERGED, f'random problem {seed} ends with status {solve.status}')
            condition, error = reference64.check(inverse_factor, constraints, solve.linear,
                                                 solve.bounds, solve.x)
            expect(error is not None and error <= reference64.TOLERANCE,
                   f'random problem {seed} is off the float64 optimum by {error}')
            worst = max(worst, error)
            target = 0.7 * target + gen_cases.direction(rng, 2.0)
    print(f'      worst relative error {worst:.3g}')


def check_protocol():
    chip = Chip()
    period = packets.period_frame([0] * VARIABLES, [word(1.0)] * ROWS)
    [packet] = chip.receive(period)
    expect(packet.status == CONFIGURATION_INVALID and packet.payload[72] == 0,
           'period frame without a configuration is not answered with status 4')

    chip.receive(period[:50])
    [packet] = chip.receive(period)
    expect(packet.payload[73] == 0x84, 'rejected flag is not set after a cut frame')
    [packet] = chip.receive(period)
    expect(packet.payload[73] == 0x04, 'rejected flag is not cleared once reported')
    expect(packet.payload[78] == 2, 'sequence number does not count from 0 after reset')

    rows = gen_cases.matrix_words(np.eye(ROWS, VARIABLES))
    chip.configure(255, gen_cases.matrix_words(np.eye(VARIABLES)), rows)
    linear = gen_cases.words(-2.0 * np.ones(VARIABLES))
    first = packets.period_frame(linear, [word(1.0)] * ROWS)
    second = packets.period_frame(linear, [word(0.5)] * ROWS)
    third = packets.period_frame(linear, [word(0.25)] * ROWS)
    expect(chip.receive(first) == [] and chip.receive(second) == [] and chip.receive(third) == [],
           'frames behind a running solve are answered at once')
    results = chip.settle()
    expect([p.payload[73] for p in results] == [0x80, 0x00],
           'a frame behind a waiting one is not rejected')
    expect(reference64.from_bits(results[1].solve.x)[0] == 0.5, 'the waiting frame is not solved')

    chip.receive(first)
    chip.receive(second)
    emitted = chip.receive(packets.configuration_frame(255, [[0] * VARIABLES] * VARIABLES,
                                                       [[0] * VARIABLES] * ROWS)[:10])
    expect([p.status for p in emitted] == [ABORTED] and chip.settle() == [],
           'configuration in mid-solve does not abort and discard')
    [packet] = chip.receive(first)
    expect(packet.status == CONFIGURATION_INVALID and packet.payload[73] & 0x80,
           'cut configuration leaves a valid configuration')

    chip.configure(255, gen_cases.matrix_words(np.eye(VARIABLES)), rows)
    chip.receive(first)
    [packet] = chip.mbist()
    expect(packet.status == ABORTED and packet.payload[:72] == [0] * 72,
           'MBIST does not abort with x and the active set 0')
    [packet] = chip.receive(first)
    expect(packet.status == CONFIGURATION_INVALID, 'MBIST leaves the configuration valid')

    bounds = [word(1.0)] * ROWS
    bounds[16] = word(-2.0)
    rows_with_opposite = [list(r) for r in rows]
    rows_with_opposite[16] = [word(-1.0)] + [0] * (VARIABLES - 1)
    chip.configure(255, gen_cases.matrix_words(np.eye(VARIABLES)), rows_with_opposite)
    chip.receive(packets.period_frame(linear, bounds))
    [packet] = chip.finish()
    expect(packet.status == INFEASIBLE and chip.cold, 'x0 <= 1 with x0 >= 2 is not infeasible and cold')


# VECTORS

def generate(directory, hash_seed):
    environment = dict(os.environ, PYTHONHASHSEED=str(hash_seed))
    subprocess.run([sys.executable, os.path.join(HERE, 'gen_cases.py'), '--out', directory, '--quiet'],
                   check=True, env=environment, stdout=subprocess.DEVNULL)


def check_vectors(committed):
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        generate(first, 1)
        generate(second, 2)
        names = sorted(os.listdir(first))
        expect(len(names) == 9, f'gen_cases.py wrote {len(names)} files, not 9')
        _, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
        expect(not mismatch and not errors, f'two runs of gen_cases.py differ in {mismatch + errors}')
        _, mismatch, errors = filecmp.cmpfiles(first, committed, names, shallow=False)
        expect(not mismatch and not errors,
               f'{committed} is not what gen_cases.py writes now: {mismatch + errors}')
        for name in names:
            with open(os.path.join(first, name)) as handle:
                expect(handle.readline().rstrip() == gen_cases.HEADER, f'{name} lacks its first line')


def main():
    parser = argparse.ArgumentParser(description='Self-checks of the reference model.')
    parser.add_argument('--cases', default=gen_cases.CASES_DIRECTORY,
                        help='directory of the committed vectors')
    arguments = parser.parse_args()

    checks = [
        ('CRC-16/CCITT-FALSE', check_crc),
        ('frame round trips', check_round_trips),
        ('float64 reference', check_reference),
        ('model against float64', check_problems),
        ('link protocol', check_protocol),
        ('vector generation', lambda: check_vectors(arguments.cases)),
    ]
    passed = failed = 0
    for name, check in checks:
        try:
            check()
        except Exception as error:  # a crash counts as a failure
            failed += 1
            print(f'FAIL  {name}: {error}')
        else:
            passed += 1
            print(f'PASS  {name}')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
