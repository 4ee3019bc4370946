# nowra-qp

nowra-qp is a single-chip quadratic-program solver for model-predictive
control in IHP SG13G2. Beside a motor-drive or power-converter host, it solves
one dense QP (16 variables, 64 inequality rows, FP32 without subnormals) in
every 50 us control period with an online active-set method, warm-started from
the previous period. The core runs at 140 MHz with three fused multiply-add
lanes, a Givens angle unit and an exact ratio test over eleven SRAM macros.
The host talks to it over two 100 MHz source-synchronous byte links, and a
JTAG port runs memory BIST.

<img src="runs/r19/layout.png" width="320" alt="routed and filled chip, run r19">

The chip is **not signed off**. The RTL matches the bit-exact model on every
vector, and every bench run meets the iteration budget (longest 1,354
cycles). The RTL of 4d7be9c has been taken through every stage to the sealed
and filled GDS on its outline (core 2,100 um, die 2,810 um square,
7,896,100 um2), with five ECO rounds and a grid ECO, LVS, DRC and a sign-off
without bench and mutants (run r19). Setup and hold pass in every mode at
every corner (worst setup slack 0.036 ns at the slow corner), as do clock
insertion (3.183 ns) and skew (0.592 ns), static IR drop (0.47% and 0.39%),
antennas (the stricter deck for the nets across the bank edges too), slew
and load limits, clock-pin slew, and the scan, reset and MBIST runs on the
final netlist. LVS passes, and DRC passes every rule.
Current density
still breaks the limit on Via4 where the banks' Metal5 straps land on their
supply pins (1.83 times) and on Via2 to Via4 at some Metal2 strap ends
(1.31 times); Via1, 5.71 times in r17, passes. Utilization is 53.83%
against 52%. The rtl check reports the MBIST read register as different
from the RTL, where the netlist's logic for it matches the RTL's; that row
is held as a fault of the command, and the MBIST simulation of the final
netlist stands in. The figures below come from r19 (RTL 4d7be9c, grid of
ccd986c with the grid ECO of 689ba73, ECO rounds of d02ae51, 42db6dc and
b5eb1a6, final stage of 2c984c7) unless the run column says otherwise.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at 140 MHz, slow corner | WNS >= 0 with 0.20 ns (link 0.30 ns) uncertainty | passes, worst 0.036 ns (bank read data across the core into a lane operand); -0.290 ns on 24 endpoints after r17's third round | r19 |
| hold, slow and fast | >= 0 with 50 ps | passes in every mode at every corner (worst 0.012 ns) | r19 |
| recovery and removal | >= 0 | pass | r19 |
| longest iteration | <= 1,400 cycles | 1,354 (drop at q = 16); every other run 1,331 or 1,349 | bench, 4c0af12 |
| clock insertion from the pad | <= 3.5 ns | 3.183 ns | r19 |
| clock skew, SRAM pins included | <= 0.7 ns | 0.592 ns (u_reven's clock pins delayed by one buffer; r17: 0.707 ns); clock-pin slew passes at typical | r19 |
| static IR drop at 1.25 x peak power | <= 2% per rail (1.6% at 1.0 x) | VDD 0.47% (5.64 mV), VSS 0.39% (4.71 mV) at 1.0 x, 170 mW at typical | r19 |
| current density in straps, vias, pads | < 70% of the LEF DC limit at 125 C | Via4 1.83 times the limit read per square micron of cut on the banks' supply pins, Via2 to Via4 up to 1.31 times at Metal2 strap ends (90 Via2, 90 Via3 and 117 Via4 arrays over); Via1 0.68 (r17: 5.71); every metal layer passes (Metal1 0.75) | r19 |
| MBIST on every macro, final netlist | passes | passes (11 of 11), and the planted fault is reported | r19 |
| scan shift through every chain, final netlist | passes | passes (eight chains of 1,336 or 1,337 flops); four-state reset check passes | r19 |
| standard-cell utilization outside macros and halos | 52% at RTL freeze | 53.83% | r19 |
| global route | no overflow | 0 | r17 |
| DRC | kit deck clean | passes every rule (two earlier versions of the grid ECO drew four and one Metal2 spacing markers) | r19 |
| synthesized cells, buffers and ties aside | <= 96,000 (1.5 x 64,000) | passes (size check); 10,775 registers | r17 |
| LVS | clean | passes (26 of 26) | r19 |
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
`make final` (final views, GDS with seal ring and metal fill). `make eco`
repairs the routed database from the sign-off extraction of its final views
(`ECO_INPUT`, `ECO_SPEF_DIR`), and `make eco-rounds` runs `ECO_ROUNDS`
rounds (3), each on the extraction of the round before
(`flow/eco_rounds.sh`, with `build/flow` as the build). `make grid-eco`
puts the grid stage's present rail vias onto a database routed on the grid
before 5f39ef1 (run r19).
A stage reruns when the content of its scripts or settings changes.

`make signoff` builds the chip to the GDS through the ECO rounds and runs `signoff run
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

- Current density: Via4 carries 1.83 times 70% of the LEF limit read per
  square micron of cut where the banks' Metal5 straps land on their supply
  pins, and Via2 to Via4 up to 1.31 times at some Metal2 strap ends (90,
  90 and 117 arrays over). Via1 and every metal layer pass. The grid ECO
  could place the other net's stack at 7,290 of 12,360 rails; the rest of
  the places held routing.
- Utilization is 53.83% against 52%. A step that made cells with setup
  slack to spare one size smaller was tried and not kept (r19).
- The shift-mode hold repair of the tree stage can lock delay cells into
  functional paths: r18, the first run on the grid of 5f39ef1, was stopped
  at global route with the receive FIFO's read_empty 3.57 ns late. Until
  that repair is mended, the signed-off figures come from r17's database
  with the grid ECO.
- The rtl check reports the 64 flops of the MBIST read register (84ee0f2)
  as different from the RTL, with the rest of the engine unmatched. The
  netlist's logic for them matches the RTL's, so the row in
  `signoff/pending` is held as a fault of the command (`tool:`); equiv,
  gatesim and the MBIST simulation of the final netlist pass, and the last
  stands in.
- r19's ECO rounds 4 and 5 and its grid ECO were run by hand on r17's
  database; `make signoff` runs the rounds (`make eco-rounds`) but not the
  grid ECO, which a database of the present grid does not need.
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
