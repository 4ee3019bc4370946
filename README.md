# nowra-qp

nowra-qp is a single-chip quadratic-program solver for model-predictive
control in IHP SG13G2. Beside a motor-drive or power-converter host, it solves
one dense QP (16 variables, 64 inequality rows, FP32 without subnormals) in
every 50 us control period with an online active-set method, warm-started from
the previous period. The core runs at 140 MHz with three fused multiply-add
lanes, a Givens angle unit and an exact ratio test over eleven SRAM macros.
The host talks to it over two 100 MHz source-synchronous byte links, and a
JTAG port runs memory BIST.

<img src="runs/r13/layout.png" width="320" alt="routed and filled chip, run r13">

The chip is **not signed off**. The RTL matches the bit-exact model on every
vector, and since b3cfd83 and 4c0af12 every bench run meets the iteration
budget (longest 1,354 cycles). That RTL has been taken through every stage
to the sealed and filled GDS on its outline (core 2,100 um, die 2,810 um
square, 7,896,100 um2), with an ECO and sign-off (run r13). Setup at the
slow corner misses by 0.73 ns on the MBIST data paths to the banks, static
IR drop on VDD is 2.11%, the via stacks where the rails meet the ring carry
up to 11.6 times their current limit, and Metal2 density is under its
minimum. The figures below come from r13 (RTL 4c0af12, flow of 8b1dad9)
unless the run column says otherwise.

Since r13 the RTL gives each bank its own MBIST write-value flop, synthesis
removes the logic behind tied and unread ports (93,394 cells, inside the
size limit), and the supply ring is five times wider with the rails no
longer tied into it (7c1cdf6). Run r14 has routed and filled this chip and run
part of the sign-off before any ECO: setup -0.367 ns (all on the MBIST read
compare), IR drop 1.48%, and one VDD-VSS short where the new ring ran
over the pad cells, now narrowed in the grid script but not yet rerun. Figures that r14 has not measured
are r13's.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at 140 MHz, slow corner | WNS >= 0 with 0.20 ns (link 0.30 ns) uncertainty | -0.367 ns before any ECO (42 endpoints, MBIST read compare); typical +2.46 ns, fast passes. r13: -0.727 ns after its ECO | r14 |
| hold, slow and fast | >= 0 with 50 ps | passes at every corner after the ECO, link outputs and shift mode included | r13 |
| recovery and removal | >= 0 | pass | r13 |
| longest iteration | <= 1,400 cycles | 1,354 (drop at q = 16); every other run 1,331 or 1,349 | bench, 4c0af12 |
| clock insertion from the pad | <= 3.5 ns | 3.488 ns (`u_qeven` clock pins) | r13 |
| clock skew, SRAM pins included | <= 0.7 ns | 0.916 ns (`u_reven` 2.572 ns to `u_qeven` 3.488 ns) | r13 |
| static IR drop at 1.25 x peak power | <= 2% per rail (1.6% at 1.0 x) | 1.48% (17.8 mV) at 1.0 x, 164 mW at typical, before any ECO; r13: VDD 2.11% | r14 |
| current density in straps, vias, pads | < 70% of the LEF DC limit at 125 C | worst via array 11.6 times the allowed value, at the rails' via stacks into the ring on the east side; straps under 0.3 | r13 |
| MBIST on every macro, final netlist | passes | passes (11 of 11), and the planted fault is reported | r13 |
| scan shift through every chain, final netlist | passes | passes (eight chains of 1,367 or 1,368 flops); four-state reset check passes | r13 |
| standard-cell utilization outside macros and halos | 52% at RTL freeze | 55.23% after the ECO | r13 |
| global route | no overflow | 0 | r13 |
| DRC | kit deck clean | only Metal2 density fails: 33.04% against 35% over the die, and five 800 um windows in the core centre at 21.2% to 22.8% against 25%; every other rule clean (GDS after the ECO) | r13 |
| synthesized cells, buffers and ties aside | <= 96,000 (1.5 x 64,000) | 93,394 (r13: 96,094) | r14 |
| LVS | clean | passes, before and after the ECO | r13 |
| coverage | 90% of lines and branches | 97.9% and 96.5% | r13 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 (7c1cdf6); 27 of 30, 15 of 20 in r13 | r14 |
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
A stage reruns when the content of its scripts or settings changes.

`make signoff` builds the chip to the GDS and runs `signoff run
signoff/nowra_qp.toml` and the project's own checks of what the command does
not measure: `scripts/clock_tree_check.sh` (insertion and skew),
`scripts/utilization_check.py`, `scripts/current_density_check.py` (on the
command's current maps) and the gate-level runs `make netsim` (scan shift
through every chain, the four-state reset check and MBIST on every macro).
The vectors are regenerated by `python3 model/gen_cases.py`.

Results go to `build/`, which is not part of the repository.

## Open items

Every open item is listed with its figure in `signoff/pending`. The main ones:

- Setup at the slow corner misses by 0.727 ns (113 endpoints) in r13. One
  MBIST register drove the BIST_DIN pins of all eleven banks through a
  buffer tree about twenty stages deep. Since 7c1cdf6 each bank has its own
  flop, which is placed (r14) but not yet routed or signed off.
- Static IR drop on VDD was 2.11% against 1.6% in r13, most of it along
  the ring between the five supply pads; with the 25 um ring r14 reads
  1.48% and passes. At 1.25 times the workload's
  currents the via stacks from the core rails into the ring on the east
  side carry up to 11.6 times 70% of the LEF limit
  (`scripts/current_density_check.py`). Since 7c1cdf6 the rails end at
  the rows; the current density of r14 has not been read yet.
- The 25 um ring of r14 ran over the pad cells, and the sign-off routing
  check found a VDD-VSS short there. The grid script now draws 11.5 um
  rings that clear the pad cells, which no routed run has checked yet, and
  the 1.48% drop of r14 belongs to the wider ring.
- The workload loads 71% of the lane slots and leaves the R banks idle, so
  power, IR drop and current density are not yet scaled to a full load.
- Sign-off DRC finds Metal2 density at 33.04% against 35%, and under 25% in
  five windows of the core centre, where the routed Metal2 leaves gaps too
  narrow for fill.
- Utilization after the ECO is 55.23% against 52% (r13).
- Clock skew with the SRAM clock pins is 0.916 ns, set by the banks' clock
  gates; one bank output drives 66.47 fF against its 64 fF limit.
- The rtl check passes with the registers that synthesis merged or recoded
  listed under `[[retimed]]`; 1,312 of its points rest on random cycles
  (1,538 on the netlist of 7c1cdf6, r14).
- Seven mutants survive on 7c1cdf6 (28 of 30 and 15 of 20 caught, r14).
  Six are of kinds analysed in the plan's verification section; the
  seventh (the tau-71 test in a lane's tail update) guards a case that the
  deal schedule rules out, by an argument in the plan that no proof tool
  has checked. On 57b9b03 eight survived, each with its reason in that section.
  One of them (the address generator's bank enable stuck at 0) is caught
  in RTL simulation by the bank wrappers' assertions, which the mutation
  check does not run.
- The locked `top_layer` limit counts the 31 signal ports, whose bond pads
  lie on TopMetal2, as signal routing above Metal5.
- The periodic rebuild of the factors (design review S2) is not built.
