# nowra-qp

nowra-qp is a single-chip quadratic-program solver for model-predictive
control in IHP SG13G2. Beside a motor-drive or power-converter host, it solves
one dense QP (16 variables, 64 inequality rows, FP32 without subnormals) in
every 50 us control period with an online active-set method, warm-started from
the previous period. The core runs at 140 MHz with three fused multiply-add
lanes, a Givens angle unit and an exact ratio test over eleven SRAM macros.
The host talks to it over two 100 MHz source-synchronous byte links, and a
JTAG port runs memory BIST.

<img src="runs/r29/layout.png" width="320" alt="routed and filled chip, run r29">

The chip is **not signed off**. Run r26 laid out the present RTL
(5e9b21f), which holds the zero-step marks and the exchange's exponent
floor of the numerical specification, the request handling at a solve start
and at a result packet, and MBIST's done two clk cycles after its last fail
flag. It took r24's routed database through four ECO rounds to the sealed
and filled GDS on its outline (core 2,100 um, die 2,810 um square,
7,896,100 um2), ran `signoff run`, wrote the hand-off views and ran the own
checks ([r26](runs/r26_present_rtl_signoff.rst)). Setup passes in every
mode at every corner with 0.0003 ns to spare, hold passes (0.070 ns), LVS
passes, and every DRC rule but one passes. The command fails three checks.
Metal5 and its fill cover 22.7 to 24.2% of three 800 um windows over the
logic near the core's centre, against the 25% of M5Fil.h. One link-domain
clock pin sees 166 ps of slew at typical against 150 ps. The record check
fails because the run's figures moved from those in `runs/signoff.csv`,
which this run did not rewrite. The rtl check stays open as a fault of the
command, and routing under the locked top_layer row. Of the own checks, clk
skew (0.777 ns against 0.7 ns), utilization (52.81% against 52%) and
current density (Via4 2.05, Via2 and Via3 1.12 times the limit) miss, while
insertion, the stricter antenna deck and the scan, reset and MBIST runs on
the final netlist pass. The ECO mends for the clock-pin slew and the skew are in
2e41692 and 8da947b. Run r28 applied them to r26's layout as a fifth ECO
round and read setup -0.0001 ns at one sequencer register, so 9979c9e adds
a setup margin to the ECO's late clocks, and run r29 applied it as a sixth
round with the small Metal5 tiles of d5de02a
([r29](runs/r29_sixth_eco_round.rst)). Its second sign-off run ends SIGNOFF OPEN: 26 checks pass,
DRC and LVS among them, setup 0.0171 ns and hold 0.081 ns, and only rtl
and routing stay open under their `signoff/pending` rows. Its own clock
tree check passes (skew 0.522 ns) and utilization still misses (52.82%).
Current density, the stricter antenna deck and the netlist runs have not
run on r29, so the own-check figures below are r26's. The Metal5
fill of d5de02a, which adds 2 um tiles where the 4 um ones do not fit, has been
tried on r26's GDS only, where the three windows then hold 28.8 to 32.0%
and the kit's density deck passes (Metal5 54.58%). The figures below
come from r26 unless the run column says otherwise.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at 140 MHz, slow corner | WNS >= 0 with 0.20 ns (link 0.30 ns) uncertainty | passes, worst 0.0171 ns (u_sequencer/read_enable[2] into working[82]); shift mode 0.204 ns | r29 |
| hold, slow and fast | >= 0 with 50 ps | passes in every mode at every corner (worst 0.081 ns) | r29 |
| recovery and removal | >= 0 | pass | r29 |
| longest iteration | <= 1,400 cycles | 1,354 (drop at q = 16); every other run 1,331 or 1,349 | bench, 3116056 |
| clock insertion from the pad | <= 3.5 ns | 3.188 ns | r29 |
| clock skew, SRAM pins included | <= 0.7 ns | 0.522 ns; clock-pin slew passes | r29 |
| static IR drop at 1.25 x peak power | <= 2% per rail (1.6% at 1.0 x) | 0.46% at 1.0 x, 173.3 mW at typical | r29 |
| current density in straps, vias, pads | < 70% of the LEF DC limit at 125 C | Via4 2.05 times the limit read per square micron of cut on u_bounds' supply pin (37 arrays over), Via2 and Via3 1.12 on one VSS array; every metal layer passes (Metal1 0.69) | r26 |
| MBIST on every macro, final netlist | passes | passes (11 of 11), and the planted fault is reported | r26 |
| scan shift through every chain, final netlist | passes | passes (eight chains of 1,346 or 1,347 flops); four-state reset check passes | r26 |
| standard-cell utilization outside macros and halos | 52% at RTL freeze | 52.82%, fails (r23 51.65%) | r29 |
| global route | no overflow | 0 | r24 |
| DRC | kit deck clean | passes every rule (Metal5 54.58% with the small tiles, Metal2 35.05%, Activ 39.71%) | r29 |
| synthesized cells, buffers and ties aside | <= 96,000 (1.5 x 64,000) | passes (size check); 10,858 registers | r26 |
| LVS | clean | passes (26 of 26) | r29 |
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
create the generated clock `tx_clk` on that pin again. r26 wrote the views from its final database (present RTL). The SPEF holds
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

- The sign-off command failed on r26 in three checks, which pass on r29. M5Fil.h: over the
  logic near the core's centre the Metal5 wires leave few openings for the
  fill's 4 um tiles (in a 200 um square at (900, 900) um, 14% drawn and 10%
  fill). Letting Metal5 fill cover the SRAM macros (3c58b7a) added only
  0.005 mm2, since the banks' straps already cover 79% of them, and was
  taken back in 66288bb. d5de02a adds 2 um Metal5 tiles where the 4 um ones
  do not fit. Clock-pin slew:
  `u_rx_fifo/storage[9][29]` hangs on an upper net of the link clock tree,
  which the ECO's move to a leaf net skipped because it knew only the roots
  that begin with `pad_` (2e41692). Record: `runs/signoff.csv` still holds
  r20's figures.
- Clock skew missed on r26 (0.777 ns; r29 0.522 ns) because the ECO's largest delay cell put
  `read_data[7][17]`'s clock 0.78 ns after the earliest clk pin. 2e41692
  bounds every such delay by 0.65 ns from the earliest pin and takes that
  cell down to dlygate4sd2, which on r26's extraction leaves the register
  about 0.07 ns short of setup. 8da947b takes the clock gates of the late
  banks (u_linv, u_qodd, u_rodd) up one level of the tree, which on the
  same extraction, without parasitics for the new branches, leaves every
  setup path met.
- Utilization is 52.82% against 52% on r29 (r26 52.81%, r23 51.65%). The ECO rounds made 6,746
  repair buffers smaller in the first round, as in r23, and the present RTL
  adds about 5,100 um2 of logic.
- Current density: Via4 carries up to 2.05 times 70% of the LEF limit read
  per square micron of cut where the banks' Metal5 straps land on their
  supply pins, most at the east ends of u_bounds and u_amat3 (37 arrays
  over), and one VSS array of Via2 and Via3 at (1956.40, 2451.18) um
  carries 1.12 times. The 8 um straps leave no room for larger Via4 arrays,
  so the current has to reach the banks more evenly.
- The stricter antenna deck (`scripts/antenna_strict.sh`) marks nothing on
  r26 (r23: 6 gates at ratios of 200.09 to 201.65 against 200).
- The rtl check reports the 64 flops of the MBIST read register (84ee0f2)
  as different from the RTL, with the rest of the engine unmatched, and on
  r26 it lists `u_mbist/macro_third` among the 1,213 too. The netlist's
  logic for them matches the RTL's, so the row in `signoff/pending` is held
  as a fault of the command (`tool:`); equiv, gatesim and the MBIST
  simulation of the final netlist pass, and the last stands in.
- r26 is `make signoff` in a tree of a06b4d0 on r24's build folder, whose
  stages up to detailed routing kept their results because their inputs
  had the same content. `flow/eco.tcl` and `flow/stages.mk` of 4ee4931
  replaced those of a06b4d0 before the fourth round, the hand-off views,
  the stricter antenna deck and the netlist runs ran beside the command,
  and the own-checks step was stopped after the current-density check. The
  command's bench, coverage and mutants ran on the bench of a06b4d0 (28 of
  30 and 15 of 20 mutants); the figures of the present bench come from
  3116056. `make grid-eco` (`flow/grid_eco.tcl`) ran at 689ba73 in r19, on
  a database routed on the grid before 5f39ef1; it is not part of `make
  signoff` or CI.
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
