# nowra-qp

nowra-qp is a single-chip quadratic-program solver for model-predictive
control in IHP SG13G2. Beside a motor-drive or power-converter host, it solves
one dense QP (16 variables, 64 inequality rows, FP32 without subnormals) in
every 50 us control period with an online active-set method, warm-started from
the previous period. The core runs at 140 MHz with three fused multiply-add
lanes, a Givens angle unit and an exact ratio test over eleven SRAM macros.
The host talks to it over two 100 MHz source-synchronous byte links, and a
JTAG port runs memory BIST.

<img src="runs/r38/layout.png" width="320" alt="routed, sealed and filled chip, run r38 (RTL of 8ddc160) after its third ECO round">

The chip is **not signed off**. The present RTL (8ddc160) follows the
numerical specification of edf85f3 ([Degenerate vertices](doc/algorithm.rst)):
ties in the ratio test and in the exchange go to the lowest row number,
for a position the row that it holds; a d(j) outside W that lies 20
exponents or more below the largest product of its own dot is taken as
zero; and the exchange drop moves g_cur by -t times the part of the
exchanged row outside the span of W. The residue floor of 2^-16
max|A(i,:)| max|dx|, the dependence scale of 2^-40 and the re-add with its
dependence test stay as in 816db89. The bench (all ten runs), the model's
cases and the model's search of degenerate vertices
(`model/search_vertices.py --first 1000 --vertices 20000` and
`--first 21000 --vertices 40000` on the model of edf85f3: 60,000 random
vertices and 480,272 held targets, with no miss) pass on it.

Synthesis maps the link's FIFOs, receiver and transmitter, the JTAG port,
MBIST and the result and packet units with the flow's speed script and
the rest with its area script (`flow/synth.tcl`, from 7fcdca3): 94,649
cells, buffers and ties aside, against the size limit of 96,000 and the
96,877 that the area script gives everywhere. The fill stage tiles Metal2
inside the pad ring's cells (from 6bab1e9), which adds 0.292 mm2, 3.70%
of the die, against the 35% minimum of Metal2 density (M2.j).

No layout of the present RTL has finished. Run r38
([r38](runs/r38_size_and_fill.rst)), on the synthesis of 7fcdca3 and the
fill of 6bab1e9, routed with no violation and no antenna marker, and
after three ECO rounds the sign-off extraction of its final views met
setup and hold; clk read 3.326 ns of insertion and 0.624 ns of skew, and
the kit's density rules passed on the GDS of its routed database (Metal2
38.41%). Its sign-off run was stopped before DRC, LVS, levels, faults,
goals and records had ended, and none of its views remains. Run r39
([r39](runs/r39_rebuild_of_r38.rst)) lays out the same RTL, synthesis and
fill again from an empty build folder at 750a7ac, with r38's figures at
every stage so far; it routed with no violation and no antenna marker and
stood in its first ECO round when recorded.

The last finished layout is r32 ([r32](runs/r32_present_rtl.rst)), the
flow of b31c223 on the RTL of 0440257. It holds none of the mends of the
solve that 816db89 and edf85f3 made: ties of the ratio test and of the
exchange to the lowest row number, the residue floor and residue cut, the
dependence scale of 2^-40, the re-add with its dependence test and further
exchanges, and the exchange's correction of g_cur (it readmits marked
rows, re-adds without a dependence test and keys positions after every
row). Its third ECO round reads SIGNOFF OPEN (only the rtl and routing
rows held open in `signoff/pending` fail), and its clock tree misses skew
(0.749 ns after a fourth round, against 0.7 ns) and insertion (3.505 ns
after the third, against 3.5 ns). Rows of the table below that name r32
are its figures; rows that name r38 are those of r38's third ECO round at
the sign-off extraction, or of its own checks, with no finished sign-off.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at 140 MHz, slow corner | WNS >= 0 with 0.20 ns (link 0.30 ns) uncertainty | passes, worst 0.054 ns (u_sequencer/read_enable[15] into working_row[66]); shift mode 0.222 ns | r38 (third ECO round) |
| hold, slow and fast | >= 0 with 50 ps | passes in every mode at every corner (worst 0.077 ns, fast corner, u_addr_gen/port_din[79] into u_amat2) | r38 (third ECO round) |
| recovery and removal | >= 0 | pass (the second round missed recovery by 0.032 ns into u_addr_gen/port_wen[4]) | r38 (third ECO round) |
| longest iteration | <= 1,400 cycles | 1,354 (drop at q = 16); every other run 1,331 or 1,349; the exchange drop at q = 16, with its correction of g_cur, 912 cycles in the dependent case | bench, 8ddc160 |
| clock insertion from the pad | <= 3.5 ns | passes, clk 3.326 ns (operand_a[0] registers behind the ECO's clock delays); rx_clk 2.370 ns; tck 1.432 ns | r38 |
| clock skew, SRAM pins included | <= 0.7 ns | passes, clk 0.624 ns (earliest pin 2.702 ns); rx_clk 0.353 ns; clock-pin slew passes (typical corner, 150 ps) | r38 |
| static IR drop at 1.25 x peak power | <= 2% per rail (1.6% at 1.0 x) | 0.38% at 1.0 x on VDD (4.61 mV), 0.32% on VSS; 150.6 mW at typical | r32 |
| current density in straps, vias, pads | < 70% of the LEF DC limit at 125 C | passes, worst 0.738 of the limit on a nine-cut TopVia1 VSS array; Via2 to Via4 0.730 on one five-cut VSS stack, Via1 0.463, every metal layer 0.510 or less | r32 |
| MBIST on every macro, final netlist | passes | passes (11 of 11), and the planted fault is reported | r32 |
| scan shift through every chain, final netlist | passes | passes (eight chains of 1,363 or 1,364 flops); four-state reset check passes | r32 |
| standard-cell utilization outside macros and halos | 52% at RTL freeze | 51.96%, passes (1,821,574 um2 of logic and antenna cells in 3,505,446 um2 free) | r38 |
| global route | no overflow | 0 (Metal2 58.79%, Metal3 55.65%) | r38 |
| DRC | kit deck clean | passes (863 rules, density included; 656 Pad.fR markers where bond pads meet their I/O cells, inside the kit's cells, are not counted); the sign-off DRC of a layout of the present RTL has not finished; on the GDS of r38's routed database the kit's density deck passes every density rule (Metal2 38.41%, against 35% to 60%), and the two M2.c1 markers of the full deck on a GDS of the floorplan lie in the kit's SRAM row decoder cell, none at a pad-ring fill tile | r32; r38 (routed database) |
| synthesized cells, buffers and ties aside | <= 96,000 (1.5 x 64,000) | passes (size check), 94,649; synth_cells 108,775 with buffers and ties | synthesis of 7fcdca3 (r38) |
| LVS | clean | passes (26 of 26) | r32 |
| coverage | 90% of lines and branches | 98.1% and 96.9% | CI rehearsal of 8ddc160 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 (the check's draw for the RTL of 8ddc160); two of the five survivors are proved to change nothing that is read by `scripts/mutant_proofs.sh` | CI rehearsal of 8ddc160 |
| bench time | 40 s for all runs together | fails: the command's rtl_simulation_s 75.1 s in the CI rehearsal of 8ddc160, four runs at a time beside a layout run; `scripts/run_bench.sh` 80.1 s on 8ddc160 beside a layout run and other builds | CI rehearsal and bench, 8ddc160 |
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

It runs the model's self-checks and its degenerate-vertex search, the unit
benches, the mutant proofs (`scripts/mutant_proofs.sh`), `signoff run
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
before 5f39ef1 (run r19), and `make grid-eco-em` puts the bank taps,
half-pitch TopMetal2 straps and strap end stacks of af5a79e onto the ECO
rounds' result of a database routed before them.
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
create the generated clock `tx_clk` on that pin again. r32 wrote the views from its final database (third ECO round). The SPEF holds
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

- No layout of the present RTL has finished a whole sign-off (r38 stopped
  in it; r39 lays it out again). Until one does, the recorded sign-off
  figures `cell_area_um2` and `excepted_endpoints` are r32's and stay open
  in `signoff/pending`, and so does the clock tree: r32 reads clk 3.505 ns
  of insertion and 0.904 ns of skew against 3.5 ns and 0.7 ns, where r38
  read 3.326 ns and 0.624 ns after its third ECO round.
- The rtl check reported the 64 flops of the MBIST read register as
  different from the RTL on every final netlist from r15 to r32, though
  their logic matches, and the row in `signoff/pending` is held as a fault
  of the command (`tool:`), with the MBIST simulation of the final netlist
  standing in. On r38's final netlist (RTL of 8ddc160) the check passed and
  noted that nothing fails under the row; it goes with the first whole
  sign-off of that RTL's layout.
- A run of zero steps at a degenerate vertex ends under the least-index
  rule when the rows through x are independent; when they depend on each
  other, exchanges enter the run and no proof bounds it. The model's search
  found no target that was never reached, but it found none under the
  method of 816db89 either, so beyond vertices 7 and 8 of the degenerate
  case (which fail under that method and pass under this one) it is a weak
  test of the rule. The residue floor lets a row whose true ds lies below
  it move past its bound by up to tau 2^-16 max|A(i,:)| max|dx| in one
  pass. The residue cut of d takes as zero a d(j) 20 exponents below its
  largest product; a residue of a 16-term sum can reach 2^-16 of that
  product in the worst case and then passes the cut, and a true d(j) below
  2^-19 of it is lost. The bench takes longer than its 40 s budget: 80.1 s
  for all runs of `scripts/run_bench.sh` on 8ddc160 beside a layout run and
  other builds; it has not been timed on an idle machine.
- A capture of MBIST_STATUS within two tck cycles of `rst_n` can show done
  1 with the fail flags already cleared, because `rst_n` clears both on one
  edge (found by reasoning; the tester's procedure reads the status after
  a run, not across a reset).
- The workload loads 71% of the lane slots and leaves the R banks idle, so
  power, IR drop and current density are not yet scaled to a full load.
- Five mutants survive in the draw for 8ddc160 (29 of 30 and 16 of 20
  caught). Two change terms that are never read with a value that matters,
  which `scripts/mutant_proofs.sh` proves: bit 1 of `drop_state` inverted
  in the logic of `next_vb_loaded`, and `lane_tau == 71` stuck at 0 in the
  logic of `lane_tail`. Three are known: `late_choice` without reset, the
  receiver's `~push` stuck at 0 in `slot_free` and the dx chain's
  first-row test inverted in `chain_y_read`. The plan's verification
  section gives the reason for each. Those for `late_choice` and
  `chain_y_read` are arguments that no proof tool has checked. `~push`
  acts only when the receive FIFO is full with its output slot empty,
  where the overrun case rejects the frame with and without it. The
  address generator's `any_enable`, which survived the draw for 5e9b21f,
  breaks the two idle cycles ahead of BIST_EN only at the macro pins,
  which the bench does not see.
- The locked `top_layer` limit counts the 31 signal ports, whose bond pads
  lie on TopMetal2, as signal routing above Metal5.
- The periodic rebuild of the factors (design review S2) is not built.
