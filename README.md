# nowra-qp

nowra-qp is a single-chip quadratic-program solver for model-predictive
control in IHP SG13G2. Beside a motor-drive or power-converter host, it solves
one dense QP (16 variables, 64 inequality rows, FP32 without subnormals) in
every 50 us control period with an online active-set method, warm-started from
the previous period. The core runs at 140 MHz with three fused multiply-add
lanes, a Givens angle unit and an exact ratio test over eleven SRAM macros.
The host talks to it over two 100 MHz source-synchronous byte links, and a
JTAG port runs memory BIST.

<img src="runs/r23/layout.png" width="320" alt="routed and filled chip, run r23">

The chip is **not signed off**, and the present RTL has not yet been laid
out to the end. The RTL matches the bit-exact model on every vector, and
every bench run meets the iteration budget (longest 1,354 cycles). Since the
layout of r23 it holds the zero-step marks and the exchange's exponent floor
of the numerical specification (sections Solve, Add and Degenerate
vertices), a configuration frame or MBIST request that meets a solve start
or a result packet is handled as the interface specification says, and
MBIST raises done two clk cycles after its last fail flag. `make handoff`
writes the hand-off views. Run r24 builds this RTL (5e9b21f) from an empty
build folder with `make signoff`. It had passed global route without
overflow (WNS -1.19 ns there, before the ECO rounds) and detailed route
with no violation, and its antenna rounds were running when this was
written ([r24](runs/r24_present_rtl_whole_run.rst)).
The layout figures below come from the RTL of 4d7be9c, which lacks these
changes. Run r20 built the RTL of 4d7be9c from an empty build folder through
every stage to the routed database; run r23 took that database through
`make eco-rounds` of 2b4663c (four ECO rounds, the first of which makes
slack-rich repair buffers smaller), the sealed and filled GDS on its
outline (core 2,100 um, die 2,810 um square, 7,896,100 um2) and the
sign-off in pieces on that one layout. Setup passes in every mode at every
corner (worst 0.080 ns), hold passes (0.081 ns), shift mode included, DRC
passes every rule of the kit's deck and utilization is 51.65% against 52%.
Clock insertion (3.265 ns), skew (0.624 ns) and clock-pin slew, static IR
drop (0.47%), slew and load limits, LVS and the scan, reset and MBIST runs
on the final netlist pass. Two of the project's own checks miss: Via4 on
the banks' supply pins carries up to 1.97 times its current limit (29
arrays), and the stricter antenna deck marks logic nets just over the
ratio limit. The rtl check reports the MBIST read register as different
from the RTL, where the netlist's logic for it matches the RTL's; that row
is held as a fault of the command, and the MBIST simulation of the final
netlist stands in. The figures below come from r23 (RTL 4d7be9c, routed
database of r20, ECO rounds and final stage of 2b4663c) unless the run
column says otherwise.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at 140 MHz, slow corner | WNS >= 0 with 0.20 ns (link 0.30 ns) uncertainty | passes, worst 0.080 ns (u_qeven into read_data[0][1]); shift mode 0.111 ns | r23 |
| hold, slow and fast | >= 0 with 50 ps | passes in every mode at every corner (worst 0.081 ns); shift mode passes without cells of its repair in functional paths | r23 |
| recovery and removal | >= 0 | pass | r23 |
| longest iteration | <= 1,400 cycles | 1,354 (drop at q = 16); every other run 1,331 or 1,349 | bench, 6d669e0 |
| clock insertion from the pad | <= 3.5 ns | 3.265 ns | r23 |
| clock skew, SRAM pins included | <= 0.7 ns | 0.624 ns; clock-pin slew passes | r23 |
| static IR drop at 1.25 x peak power | <= 2% per rail (1.6% at 1.0 x) | 0.47% (5.68 mV) at 1.0 x, 169 mW at typical | r23 |
| current density in straps, vias, pads | < 70% of the LEF DC limit at 125 C | Via4 1.97 times the limit read per square micron of cut on u_bounds' supply pin (29 arrays over); Via2 and Via3 0.99, Via1 0.62; every metal layer passes (Metal1 0.75) | r23 |
| MBIST on every macro, final netlist | passes | passes (11 of 11), and the planted fault is reported | r23 |
| scan shift through every chain, final netlist | passes | passes (eight chains of 1,336 or 1,337 flops); four-state reset check passes | r23 |
| standard-cell utilization outside macros and halos | 52% at RTL freeze | 51.65% (r22 before the smaller repair buffers: 53.90%) | r23 |
| global route | no overflow | 0 | r20 |
| DRC | kit deck clean | passes every rule (Activ 35.06% against its 35% minimum, Metal5 52.07%; r20 failed M5.k at 61.28% before the Metal5 tile fill) | r23 |
| synthesized cells, buffers and ties aside | <= 96,000 (1.5 x 64,000) | passes (size check); 10,775 registers | r17 |
| LVS | clean | passes (26 of 26) | r23 |
| coverage | 90% of lines and branches | 98.1% and 96.9% | bench, 3116056 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 15 of 20 (the check's draw for the RTL of 5e9b21f) | bench, 3116056 |
| bench time | 40 s for all runs together | 48.1 s, measured beside a layout run (50.0 s in the CI rehearsal of 6d669e0) | bench, 3116056 |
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
rounds (4), each on the extraction of the round before
(`flow/eco_rounds.sh`, with `build/flow` as the build). `make grid-eco`
puts the grid stage's present rail vias onto a database routed on the grid
before 5f39ef1 (run r19).
A stage reruns when the content of its scripts or settings changes.

`make handoff` writes the hand-off views from the final database
(`build/flow/final/nowra_qp.odb`, written by `make final`) into the same
folder, beside the GDS and netlists. The step fails when a view is missing
or empty, or when a mode's constraints do not read cleanly on the final
netlist. The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
(1.32 V, -40 C). OpenRCX extracts the parasitics with the platform's rules,
which hold the nominal corner only, so the slow and fast files take its
capacitance times 1.12 and 0.88.

| view | file | target | written by |
|---|---|---|---|
| database and DEF | `nowra_qp.odb`, `nowra_qp.def` | `make final` | `flow/final.tcl` |
| netlist, without and with supplies | `nowra_qp.v`, `nowra_qp_pg.v` | `make final` | `flow/final.tcl` |
| GDS with seal ring and metal fill | `nowra_qp.gds` | `make final` | `flow/gds.sh` |
| abstract LEF | `nowra_qp.lef` | `make handoff` | `flow/handoff.tcl` |
| SPEF of each corner | `nowra_qp_slow.spef`, `_typ`, `_fast` | `make handoff` | `flow/handoff.tcl` |
| SDC of each mode, as read on the final netlist | `nowra_qp_func.sdc`, `_shift`, `_mbist` | `make handoff` | `flow/handoff_sdc.tcl` |
| Liberty timing model of the func mode, each corner | `nowra_qp_slow.lib`, `_typ`, `_fast` | `make handoff` | `flow/timing_model.tcl` |

The timing models are written without the SDC's board driving cells, which
`write_timing_model` would count into every arc. In them `tx_clk` is
reached from `rx_clk` by one positive-unate arc, and a user of a model must
create the generated clock `tx_clk` on that pin again. The views have been written from the final database of r25
(RTL d3e1ba6), not yet from one of the present RTL. There the SPEF holds
every net, but OpenSTA's SPEF reader does not resolve the one cell whose
leaf name holds a slash (`clone_1_u_link_clock_mux/u_cell`, a clone of the
link clock mux), escaped or not, so the timing models take that cell's
nets without parasitics.

`make signoff` builds the chip to the GDS through the ECO rounds, runs `signoff run
signoff/nowra_qp.toml`, writes the hand-off views and runs the project's own checks of what the command does
not measure: `scripts/clock_tree_check.sh` (insertion and skew),
`scripts/utilization_check.py`, `scripts/current_density_check.py` (on the
command's current maps), `scripts/antenna_strict.sh` (the kit's antenna deck
on the GDS with a diffusion counted only from the metal that joins it, first
written for the nets across the bank edges, whose abstracts carry no
antenna values) and
the gate-level runs `make netsim` (scan shift through every chain, the
four-state reset check and MBIST on every macro).
The vectors are regenerated by `python3 model/gen_cases.py`.

Results go to `build/`, which is not part of the repository.

## Open items

Every open item is listed with its figure in `signoff/pending`. The main ones:

- The stricter antenna deck (`scripts/antenna_strict.sh`) marks 6 gates on
  three logic nets (r23; r22: 12 gates on six), each a long Metal2 run
  whose driver joins only above Metal2, at ratios of 200.09 to 201.65
  against 200. The router's check and its repair with a 5% margin do not
  see them; a diode beside each listed gate is not yet in the flow.
- Current density: Via4 carries up to 1.97 times 70% of the LEF limit read
  per square micron of cut where the banks' Metal5 straps land on their
  supply pins, most at the east ends of u_bounds and u_amat3 (29 arrays
  over). The arrays nearest the east VDD pad take the most; the 8 um
  straps leave no room for larger arrays, so the current has to reach the
  banks more evenly. Via1, Via2 and Via3 (0.993) and every metal layer
  pass.
- Activ density was 35.06% against the 35% minimum on r23. The fill's
  FEOL unit now stacks a GatPoly square over an Activ square, which on r25's
  GDS gives Activ 39.89% and GatPoly 19.66% with the kit's density deck
  and FEOL tables clean; the whole sign-off DRC has not run on it.
- The rtl check reports the 64 flops of the MBIST read register (84ee0f2)
  as different from the RTL, with the rest of the engine unmatched. The
  netlist's logic for them matches the RTL's, so the row in
  `signoff/pending` is held as a fault of the command (`tool:`); equiv,
  gatesim and the MBIST simulation of the final netlist pass, and the last
  stands in.
- r23's sign-off ran in pieces (a subset, DRC and LVS in runs of their
  own, then the own checks), not as the single `make signoff`, and r23
  started from r20's routed database, whose stages have the same inputs at
  2b4663c but for a grid-stage rewrite that writes a byte-identical
  database and for ECO settings; bench, coverage and mutants ran in CI on
  the same RTL. `make grid-eco` (`flow/grid_eco.tcl`) ran at 689ba73 in
  r19, on a database routed on the grid before 5f39ef1; it is not part of
  `make signoff` or CI.
- The zero-step marks bound every run of zero steps, but later in such a
  run a mark can hide a row that truly blocks. The step with tau > 0 that
  ends the run then crosses that row's bound, and the row blocks once the
  marks are cleared. The exponent floor of the exchange holds rounding
  residue out only while R is well conditioned, and a z(p) between 2^-20
  and about 2^-10 of the largest can still end a feasible solve as
  infeasible at the re-add (the last problem of `dependent.vec` does). In
  a model search of 240 degenerate-vertex problems (2,160 targets held for
  up to 14 frames) every infeasible result is gone and the largest error
  is 1.14e-5, and five targets are still at the iteration limit after 14
  frames. Each of them converges within 20 frames, and none repeats a
  state.
- The ten bench runs take 48.1 s together on 3116056, measured beside a
  layout run (50.0 s in the CI rehearsal of 6d669e0), over the 40 s the
  bench is held to, which slows the mutation and gate-level checks. The degenerate-vertex case (37 frames at an iteration
  limit of 4) takes `+test=dependent` to about 2 ms of simulated time.
- A capture of MBIST_STATUS within two tck cycles of `rst_n` can show done
  1 with the fail flags already cleared, because `rst_n` clears both on one
  edge (found by reasoning; the tester's procedure reads the status after
  a run, not across a reset).
- The workload loads 71% of the lane slots and leaves the R banks idle, so
  power, IR drop and current density are not yet scaled to a full load.
- Five mutants survive in the draw for 5e9b21f with the bench of 3116056
  (30 of 30 and 15 of 20 caught): `late_choice` without reset, the
  receiver's `~push` stuck at 0 in `slot_free`, the dx chain's first-row
  test inverted in `chain_y_read`, the drop's completion test inverted in
  the logic of `readd_pending` and the address generator's `any_enable`
  stuck at 0. The plan's verification section gives the reason for each.
  Those for `late_choice`, `chain_y_read` and `readd_pending` are arguments
  that no proof tool has checked. `~push` acts only when the receive FIFO
  is full with its output slot empty, where the overrun case rejects the
  frame with and without it, and `any_enable` breaks the two idle cycles ahead of BIST_EN only at the
  macro pins, which the bench does not see. The cut result and overrun
  checks that catch two earlier survivors run `clk` far below its rated
  frequency, where the interface specification states the outcome.
- The locked `top_layer` limit counts the 31 signal ports, whose bond pads
  lie on TopMetal2, as signal routing above Metal5.
- The periodic rebuild of the factors (design review S2) is not built.
