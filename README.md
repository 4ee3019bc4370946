# nowra-qp

nowra-qp is a single-chip quadratic-program solver for model-predictive
control in IHP SG13G2. Beside a motor-drive or power-converter host, it solves
one dense QP (16 variables, 64 inequality rows, FP32 without subnormals) in
every 50 us control period with an online active-set method, warm-started from
the previous period. The core runs at 140 MHz with three fused multiply-add
lanes, a Givens angle unit and an exact ratio test over eleven SRAM macros.
The host talks to it over two 100 MHz source-synchronous byte links, and a
JTAG port runs memory BIST.

<img src="runs/r09/layout.png" width="320" alt="routed and filled chip, run r09">

The chip is **not signed off**. The RTL matches the bit-exact model on every
vector and is frozen at commit a950166 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)):
the core is 2,010 um and the die 2,720 um square (7,398,400 um2). Every
stage from synthesis to the sealed and filled GDS has run on the full chip
(runs r08 and r09), with detailed routing and antenna repair clean. The full
sign-off run (r08) failed on setup, electrical limits, clocks, the RTL
comparison, density and IR; r09 fixed the port budgets and the link outputs
and traced the remaining setup miss to the flow's wire capacitance, which is
corrected for the next run.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at 140 MHz, slow corner | WNS >= 0 with 0.20 ns (link 0.30 ns) uncertainty | -5.57 ns at sign-off (ratio test; typical -0.20 ns); link outputs pass | r09 |
| hold, slow and fast | >= 0 with 50 ps | -0.21 ns on the link outputs at fast, -0.06 ns on four bank inputs, -1.63 ns on six scan inputs in shift | r09 |
| longest iteration | <= 1,400 cycles | 1,509 (drop at q = 16); every add 1,333 or less, exchanges in three iterations of 1,098, 813 and 251 | bench, a950166 |
| clock insertion from the pad | <= 3.5 ns | 3.465 ns, sign-off extraction | r09 |
| clock skew, SRAM pins included | <= 0.7 ns | 0.904 ns (`u_amat0` clock pins 0.3 ns after the latest register) | r09 |
| static IR drop at 1.25 x peak power | <= 2% per rail (1.6% at 1.0 x) | not measured: the workload run fails on the iteration budget | r09 |
| current density in straps, vias, pads | < 70% of the LEF DC limit at 125 C | not measured, as above | r09 |
| MBIST on every macro, final netlist | passes | passes (11 of 11), and the planted fault is reported | r09 |
| scan shift through every chain, final netlist | passes | passes (eight chains of 1,184 or 1,185 flops); four-state reset check passes | r09 |
| standard-cell utilization outside macros and halos | 52% at RTL freeze | 51.36% (core 2,010 um) | r09 |
| global route | no overflow | 0 | r09 |
| DRC | kit deck clean | density rules only (Activ, GatPoly, Metal2 to Metal5 fill) with the kit's filler; the own fill passes the density rules on the same GDS, full deck not yet run on it | r08 |
| LVS | clean | passes | r08 |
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

- Setup at the slow corner misses by 5.57 ns at sign-off (r09). The
  extraction holds 1.30 times the wire capacitance that the flow's layer
  values give, so repair left small gates on long nets. The flow now scales
  them and cuts wires at 400 um; the first such run (r10) stopped in
  legalization at the `u_amat0` channel, which needs more room.
- Drops at q = 16 take 1,504 to 1,509 cycles against 1,400. The triangular
  solves keep their accumulators in the J banks that D and dx read, so the
  remaining overlap needs a new memory map. Coverage and mutants cannot
  pass until every bench run does.
- The RTL comparison of sign-off (check `rtl`) finds 458 registers and 16
  macro inputs that differ; the cause is not found. The final netlist is
  proved equal to the synthesized one, and both match every bench frame in
  gate-level simulation.
- The kit's filler script left the density rules short (r08). The own fill
  (`flow/fill.py`) passes them on the same GDS in 2 minutes; sign-off DRC has
  not yet run on a GDS that it filled.
- Hold on the link outputs at fast (the planned 0.2 ns of delay) and on six
  scan inputs in shift mode, recovery from the core reset into the link
  FIFOs (-1.31 ns), clock skew 0.904 ns and clock-pin slew on three leaves.
- The locked `top_layer` limit counts the 31 signal ports, whose bond pads
  lie on TopMetal2, as signal routing above Metal5.
- The bank antenna cells do not fit beside the bank pins and are dropped.
- The periodic rebuild of the factors (design review S2) is not built.
