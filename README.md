# nowra-qp

nowra-qp is a single-chip quadratic-program solver for model-predictive
control in IHP SG13G2. Beside a motor-drive or power-converter host, it solves
one dense QP (16 variables, 64 inequality rows, FP32 without subnormals) in
every 50 us control period with an online active-set method, warm-started from
the previous period. The core runs at 140 MHz with three fused multiply-add
lanes, a Givens angle unit and an exact ratio test over eleven SRAM macros.
The host talks to it over two 100 MHz source-synchronous byte links, and a
JTAG port runs memory BIST.

<img src="runs/r17/layout.png" width="320" alt="routed and filled chip, run r17">

The chip is **not signed off**. The RTL matches the bit-exact model on every
vector, and every bench run meets the iteration budget (longest 1,354
cycles). The RTL of 4d7be9c has been taken through every stage to the sealed
and filled GDS on its outline (core 2,100 um, die 2,810 um square,
7,896,100 um2), with three ECO rounds, LVS, DRC and a sign-off without bench
and mutants (run r17). Setup at the slow corner misses by 0.290 ns on 24
endpoints after the third round (0.157 ns on 16 after the second), clock
skew is 0.707 ns against 0.7 ns, the Via1 arrays between the rails and the
straps carry up to 5.7 times the allowed current density, and utilization
is 53.81% against 52%. The rtl check reports the MBIST read register as
different from the RTL, where the netlist's logic for it matches the RTL's;
that row is held as a fault of the command, and the MBIST simulation of the
final netlist stands in. Hold passes in every mode, and DRC passes every rule, as do
LVS, static IR drop (0.52% and 0.43%), antennas, slew and load limits,
clock-pin slew and insertion. The figures below come from r17 after its
third ECO round (RTL 4d7be9c, grid of ccd986c, ECO of 42db6dc, final stage
of d02ae51) unless the run column says otherwise.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at 140 MHz, slow corner | WNS >= 0 with 0.20 ns (link 0.30 ns) uncertainty | -0.290 ns after the third ECO round (24 endpoints, 3.47 ns in all; bank read data across the core into an o21ai_1); -0.157 ns after the second; -0.545 ns before the ECO | r17 |
| hold, slow and fast | >= 0 with 50 ps | passes in every mode at every corner after the third ECO round (shift mode -0.016 ns after the second) | r17 |
| recovery and removal | >= 0 | pass | r17 |
| longest iteration | <= 1,400 cycles | 1,354 (drop at q = 16); every other run 1,331 or 1,349 | bench, 4c0af12 |
| clock insertion from the pad | <= 3.5 ns | 3.184 ns | r17 |
| clock skew, SRAM pins included | <= 0.7 ns | 0.707 ns (earliest u_reven at 2.477 ns; r16: 0.692 ns); clock-pin slew passes at typical | r17 |
| static IR drop at 1.25 x peak power | <= 2% per rail (1.6% at 1.0 x) | VDD 0.52% (6.23 mV), VSS 0.43% (5.14 mV) at 1.0 x, 170 mW at typical | r17 |
| current density in straps, vias, pads | < 70% of the LEF DC limit at 125 C | Via1 5.71 times the limit read per square micron of cut (1,207 Via1 arrays over, and Via2 to Via4 up to 1.84 times); every metal layer passes (Metal1 0.62); read per cut, every layer passes | r17 |
| MBIST on every macro, final netlist | passes | passes (11 of 11), and the planted fault is reported | r17 |
| scan shift through every chain, final netlist | passes | passes (eight chains of 1,336 or 1,337 flops); four-state reset check passes | r17 |
| standard-cell utilization outside macros and halos | 52% at RTL freeze | 53.81% after the third ECO round | r17 |
| global route | no overflow | 0 | r17 |
| DRC | kit deck clean | passes every rule after the second and third ECO rounds; the finger plates clear r16's 170 slit markers | r17 |
| synthesized cells, buffers and ties aside | <= 96,000 (1.5 x 64,000) | passes (size check); 10,775 registers | r17 |
| LVS | clean | passes after the second and third ECO rounds (26 of 26) | r17 |
| coverage | 90% of lines and branches | 97.9% and 96.5% | r13 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 15 of 20 (4d7be9c); 28 of 30, 15 of 20 on 7c1cdf6 | bench, 4d7be9c |
| macro area | >= 779,000 um2 | 779,265 um2 (eleven macros) | r02 |

The run records in [runs/](runs/runs.rst) give the reports behind each figure
and the commit it comes from.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification: plan, interface, numerical specification, units, integration notes, design review |
| `rtl/` | SystemVerilog of the chip, one module per file, with the wrappers that hold kit cells and macros |
| `model/` | the bit-exact reference model, its float64 check and the vector generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches (`tests/units/`) and generated vectors (`tests/cases/`) |
| `flow/` | constraints by mode and the Tcl stages of the flow |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, KLayout,
Python 3 and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-checks, the unit benches, `signoff run
signoff/nowra_qp.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement with its own checks, `scripts/check_floorplan.py` and the early
sign-off run on the placed database. Single stages are `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route` and
`make final` (final views, GDS with seal ring and metal fill), and `make eco`
repairs the routed database from the sign-off extraction before `make final`.
A further ECO round reads the last round's database
(`ECO_INPUT=9_route_eco.odb`) with the extraction of its sign-off run
(`ECO_SPEF_DIR`); r17 took three rounds.
A stage reruns when the content of its scripts or settings changes.

`make signoff` builds the chip to the GDS and runs `signoff run
signoff/nowra_qp.toml` and the project's own checks of what the command does
not measure: `scripts/clock_tree_check.sh` (insertion and skew),
`scripts/utilization_check.py`, `scripts/current_density_check.py` (on the
command's current maps), `scripts/antenna_strict.sh` (the kit's antenna deck
on the GDS with a diffusion counted only from the metal that joins it, for
the nets across the bank edges, whose abstracts carry no antenna values) and
the gate-level runs `make netsim` (scan shift through every chain, the
four-state reset check and MBIST on every macro).
The vectors are regenerated by `python3 model/gen_cases.py`.

Results go to `build/`, which is not part of the repository.

## Open items

Every open item is listed with its figure in `signoff/pending`. The main ones:

- Setup at the slow corner misses by 0.290 ns after r17's third ECO round
  (24 endpoints; 0.157 ns on 16 after the second), on bank read data that
  crosses the core through buf_16 repeaters into an o21ai_1 driving 88.5 fF,
  for which the kit has no stronger size.
- Clock skew is 0.707 ns against 0.7 ns, from u_reven's clock pins to the
  sequencer's latest registers.
- The Via1 arrays between the rails and the Metal2 straps carry up to 5.71
  times 70% of the LEF limit read per square micron of cut (1,207 arrays
  over), the worst where the Metal2 straps end along u_vec's halo. Read per
  cut, every layer passes.
- The rtl check reports the 64 flops of the MBIST read register (84ee0f2)
  as different from the RTL, with the rest of the engine unmatched. The
  netlist's logic for them matches the RTL's, so the row in
  `signoff/pending` is held as a fault of the command (`tool:`); equiv,
  gatesim and the MBIST simulation of the final netlist pass, and the last
  stands in.
- Utilization after the ECO rounds is 53.81% against 52%.
- `make signoff` runs no ECO round: each needs the sign-off extraction of
  the database before it, and r17's three rounds were run by hand with
  `make eco ECO_INPUT=... ECO_SPEF_DIR=...` and `make final`.
- The stricter antenna deck (`scripts/antenna_strict.sh`) marks three nets
  on r16's GDS at ratios up to 200.19 against 200, none at a bank edge.
- The workload loads 71% of the lane slots and leaves the R banks idle, so
  power, IR drop and current density are not yet scaled to a full load.
- Eight mutants survive on 4d7be9c (27 of 30 and 15 of 20 caught, the
  mutation check's own draw for that RTL). Seven are of the kinds analysed
  in the plan's verification section, among them the tau-71 test in a
  lane's tail update, which guards a case that the deal schedule rules out
  by an argument in the plan that no proof tool has checked. The eighth,
  new in this draw (`drop_state[1]` inverted in the condition that loads
  `next_vb_loaded`, sequencer line 2446), has no better test yet. On 57b9b03 eight survived, each with its reason in that section.
  One of them (the address generator's bank enable stuck at 0) is caught
  in RTL simulation by the bank wrappers' assertions, which the mutation
  check does not run.
- The locked `top_layer` limit counts the 31 signal ports, whose bond pads
  lie on TopMetal2, as signal routing above Metal5.
- The periodic rebuild of the factors (design review S2) is not built.
