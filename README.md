# nowra-qp

nowra-qp is a single-chip quadratic-program solver for model-predictive
control in IHP SG13G2. Beside a motor-drive or power-converter host, it solves
one dense QP (16 variables, 64 inequality rows, FP32 without subnormals) in
every 50 us control period with an online active-set method, warm-started from
the previous period. The core runs at 140 MHz with three fused multiply-add
lanes, a Givens angle unit and an exact ratio test over eleven SRAM macros.
The host talks to it over two 100 MHz source-synchronous byte links, and a
JTAG port runs memory BIST.

<img src="runs/r11/layout.png" width="320" alt="routed and filled chip, run r11">

The chip is **not signed off**. The RTL matches the bit-exact model on every
vector, and since b3cfd83 and 4c0af12 every bench run meets the iteration
budget (longest 1,354 cycles). That change came after the RTL freeze of
a950166 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)) and grows the outline
to a core of 2,100 um and a die of 2,810 um square (7,896,100 um2). The new
RTL has been placed (r12) but not yet routed. Every stage from synthesis to
the sealed and filled GDS, an ECO and sign-off have run on the full chip at
the RTL of a950166 (runs r08 to r11); the figures below marked r11 come
from that RTL on the core of 2,010 um.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at 140 MHz, slow corner | WNS >= 0 with 0.20 ns (link 0.30 ns) uncertainty | -4.18 ns at sign-off after the ECO (1,391 endpoints; typical and fast pass); placement of 4c0af12 -1.89 ns | r11, r12 |
| hold, slow and fast | >= 0 with 50 ps | -0.10 ns on seven bank data inputs at slow after the ECO; link outputs and shift mode pass | r11 |
| recovery and removal | >= 0 | pass | r11 |
| longest iteration | <= 1,400 cycles | 1,354 (drop at q = 16); every other run 1,331 or 1,349 | bench, 4c0af12 |
| clock insertion from the pad | <= 3.5 ns | 3.882 ns (`u_amat0` A_CLK, after the ECO's bank clock buffers) | r11 |
| clock skew, SRAM pins included | <= 0.7 ns | 1.309 ns, as above | r11 |
| static IR drop at 1.25 x peak power | <= 2% per rail (1.6% at 1.0 x) | not measured: no layout yet of an RTL whose workload run passes | r11 |
| current density in straps, vias, pads | < 70% of the LEF DC limit at 125 C | not measured, as above | r11 |
| MBIST on every macro, final netlist | passes | passes (11 of 11), and the planted fault is reported | r11 |
| scan shift through every chain, final netlist | passes | passes (eight chains of 1,204 or 1,205 flops); four-state reset check passes | r11 |
| standard-cell utilization outside macros and halos | 52% at RTL freeze | 55.28% after the ECO on the core of 2,010 um; the core of 2,100 um is sized for 52% with the new RTL | r11, r12 |
| global route | no overflow | 0 | r11 |
| DRC | kit deck clean | density rules only with the kit's filler (r08); on the GDS of the own fill the run had not ended | r08, r11 |
| LVS | clean | passes | r11 |
| coverage | 90% of lines and branches | 97.7% and 96.3% | bench, 57b9b03 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 15 of 20 | bench, 57b9b03 |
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

- Setup at the slow corner misses by 4.18 ns after the ECO (r11). Routed
  nets run far longer than the placement estimate's trees, so small gates
  stay on them. The flow now scales the placement estimate too, mends long
  wires before routing and repairs by sizing on the global routes within a
  time bound (e5c1142), not yet used for a full run.
- The new RTL (4c0af12) is placed on its outline (r12, WNS -1.89 ns) and
  has not been routed, so power, IR drop, current density and gate-level
  simulation of its final netlist are not measured.
- Clock insertion 3.882 ns and skew 1.309 ns after the ECO, which buffered
  the bank clock gates after the taps were chosen; the tree stage now does
  it before. Clock-pin slew on seven leaves at typical (177 ps).
- Sign-off DRC on a GDS filled by `flow/fill.py` had not ended at this
  landing.
- The rtl check passes with the registers that synthesis merged or recoded
  listed under `[[retimed]]`; 1,209 of its points rest on random cycles.
- Eight mutants survive, each with its reason in the plan's verification
  section. One of them (the address generator's bank enable stuck at 0) is
  caught in RTL simulation by the bank wrappers' assertions, which the
  mutation check does not run.
- The locked `top_layer` limit counts the 31 signal ports, whose bond pads
  lie on TopMetal2, as signal routing above Metal5.
- The periodic rebuild of the factors (design review S2) is not built.
