# nowra-qp

nowra-qp is a single-chip quadratic-program solver for model-predictive
control in IHP SG13G2. Beside a motor-drive or power-converter host, it solves
one dense QP (16 variables, 64 inequality rows, FP32 without subnormals) in
every 50 us control period with an online active-set method, warm-started from
the previous period. The core runs at 140 MHz with three fused multiply-add
lanes, a Givens angle unit and an exact ratio test over eleven SRAM macros.
The host talks to it over two 100 MHz source-synchronous byte links, and a
JTAG port runs memory BIST.

<img src="runs/r16/layout.png" width="320" alt="routed and filled chip, run r16">

The chip is **not signed off**. The RTL matches the bit-exact model on every
vector, and every bench run meets the iteration budget (longest 1,354
cycles). The RTL of 4d7be9c has been taken through every stage to the sealed
and filled GDS on its outline (core 2,100 um, die 2,810 um square,
7,896,100 um2), with an ECO, LVS, DRC and a sign-off without bench and
mutants (run r16). Setup at the slow corner misses by 0.330 ns on 48
endpoints after the ECO, the new pad-ring plates break the top-metal slit
rules (the only DRC failure), one antenna net, one clock pin and one bank
pin miss their limits, the current-density check ran out of memory, utilization is 53.65% against 52%, and the rtl check
reports the MBIST read register as different from the RTL (cause not found;
the MBIST simulation of the final netlist passes). Static IR drop now passes
on both nets (0.48% and 0.43%) with the pad-ring plates, 8 um top straps and
rail vias of r16, as do clock skew and insertion, hold in func and mbist and
hold on every scan input. The figures below come from r16 after its ECO (RTL
4d7be9c, flow of b8f45f6, ECO of dcb2d55, final stage of 96abf34) unless the
run column says otherwise.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at 140 MHz, slow corner | WNS >= 0 with 0.20 ns (link 0.30 ns) uncertainty | -0.330 ns after the ECO (48 endpoints, 7.67 ns in all; bank read data across the core); -0.681 ns before it | r16 |
| hold, slow and fast | >= 0 with 50 ps | passes in func and mbist at every corner after the ECO; shift mode -0.018 ns at fast on five chain hops inside the receive FIFO, every scan input passes | r16 |
| recovery and removal | >= 0 | pass | r16 |
| longest iteration | <= 1,400 cycles | 1,354 (drop at q = 16); every other run 1,331 or 1,349 | bench, 4c0af12 |
| clock insertion from the pad | <= 3.5 ns | 3.190 ns | r16 |
| clock skew, SRAM pins included | <= 0.7 ns | 0.692 ns (earliest u_reven at 2.498 ns); one clock pin at 191 ps of slew against 150 ps at typical | r16 |
| static IR drop at 1.25 x peak power | <= 2% per rail (1.6% at 1.0 x) | VDD 0.48% (5.75 mV), VSS 0.43% (5.13 mV) at 1.0 x, 170 mW at typical (r15: 7.35% on VDD) | r16 |
| current density in straps, vias, pads | < 70% of the LEF DC limit at 125 C | not measured on r16 (the check ran out of the machine's memory); r15: worst Via1 array 7.94 times the allowed value, on the rail that r16's rail vias now join | r16, r15 |
| MBIST on every macro, final netlist | passes | passes (11 of 11), and the planted fault is reported | r16 |
| scan shift through every chain, final netlist | passes | passes (eight chains of 1,336 or 1,337 flops); four-state reset check passes | r16 |
| standard-cell utilization outside macros and halos | 52% at RTL freeze | 53.65% after the ECO | r16 |
| global route | no overflow | 0 | r16 |
| DRC | kit deck clean | fails the top-metal slit rules only: 56 Slt.c.TM1 and 114 Slt.c.TM2 markers at the new pad-ring plates, over 30 um wide; every other rule passes (r15 passed every rule) | r16, r15 |
| synthesized cells, buffers and ties aside | <= 96,000 (1.5 x 64,000) | passes (size check); 10,775 registers | r16 |
| LVS | clean | passes after the ECO (26 of 26) | r16 |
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

- Setup at the slow corner misses by 0.330 ns after r16's ECO (48
  endpoints), the worst on bank read data that crosses the core through
  buf_8 repeaters into small gates. In shift mode five chain hops inside the
  receive FIFO miss hold by up to 0.018 ns at the fast corner.
- After the ECO one net breaks the antenna ratio (204 against 200 on
  Metal4), one register clock pin sees 191 ps of slew at typical against
  150 ps, and the BIST_WEN pin of u_amat2 sees 0.635 ns against 0.595 ns.
- The rtl check reports the 64 flops of the MBIST read register (84ee0f2)
  as different from the RTL, with the rest of the engine unmatched; equiv,
  gatesim and the MBIST simulation of the final netlist pass. The cause is
  not found.
- The sign-off DRC fails only the slit rules of TopMetal1 and TopMetal2
  (170 markers), all at the pad-ring plates of r16, which are over 30 um
  across. ccd986c draws them as fingers at most 26 um across; that grid
  passes the kit's top-metal tables before placement but has not been
  routed.
- The current-density check was stopped for want of memory on r16's final
  database (49 GB); r15's worst was 7.94 times the limit on the rail that
  r16's rail vias now join to the straps.
- Utilization after the ECO is 53.65% against 52%.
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
