# Ibanda-ADM

Ibanda-ADM is the shared-buffer admission controller of a 12.8 Tb/s switch. Each of the switch's
eight pipelines has its own `adm_slice`, which takes one enqueue request and one release per cycle
at 800 MHz and returns a 16-bit admit decision exactly nine cycles later. The policy is
minimum-allocation sharing with a dynamic threshold, tested at the ingress counter and again at
the egress queue's owner slice. The eight slices sit around `adm_top`, which carries egress halves
between slices through an 8x8 crossbar, keeps the service-pool counters and decodes configuration
from an asynchronous management channel. The target is ASAP7, with 80 SRAM macros.

<img src="runs/adm_top_routed.png" alt="routed adm_top" width="600">

## Targets

**The design is not signed off.** Each figure below names its run and the commit that made it;
runs/runs.rst lists the runs and runs/ holds their records. The slice figures come from
`slice-eco-4657c1b` (RTL of f847ea0, flow of 4657c1b: the route and repair of 5626008, then the
ECO with its flop swaps and two rounds of useful skew and hold), whose whole sign-off run reads
SIGNOFF PASS with 28 checks passing. The top and flat figures come from `top-backend-41f9d1c` (RTL of e94d0a2, flow of
41f9d1c), the first top routed on the routed slice's own views; its whole sign-off run was killed
by the kernel for memory, beside the slice's run, so its checks were run again with `--only`
(without drc, lvs, gatesim, mutants, bench and coverage), and flat timing was run over both final
netlists with the slice of 4657c1b.

| target | specification | measured | run (commit) | status |
|---|---|---|---|---|
| decision latency, port to port | at most 9 cycles | exactly 9 for each of 12,008 decisions, on the RTL and on the top's synthesized netlist (48 runs); the final netlists not yet run | `mutants-fc09d71` (bench of 1cb0b91, RTL of 71d5986) | met on RTL |
| decisions per cycle, 8 pipelines | at least 8.0 | 8.000, with eight decisions in every cycle of the 1,200-cycle window | `mutants-fc09d71` (1cb0b91) | met on RTL |
| egress busy denials, uniform load | reported | 625 ppm (6 of 9,600 in the window) | `mutants-fc09d71` (1cb0b91) | reported |
| core clock, slice placed | WNS at least -62 ps at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | -35.3 ps, TNS -0.37 ns on the RC fitted to extraction (-2.5 ps on the platform's RC values) | `slice-backend-5626008` (5626008), `slice-place-f847ea0` (f847ea0) | met |
| core clock, slice routed | 800 MHz, setup and hold at SS and FF | met in the whole sign-off run: slack 36 of 36 items (setup worst +0.2 ps at SS in the flow's extraction, hold +6.1 ps at FF); before the ECO rounds -21.0 ps on 5 endpoints, outputs -20.3 ps on 12 ports and hold -9.9 ps (5626008) | `slice-eco-4657c1b` whole run (4657c1b) | met |
| core clock, top | same | met: sign-off's slack check passes every setup and hold item with the slice's views (setup +20.6 ps at SS in the pool unit, hold +2.9 ps at FF); it fails only on the two pending rows that this run made stale (-97.2 ps and -27.9 ps in d09cc34) | `top-backend-41f9d1c` sign-off with `--only` (41f9d1c) | met |
| core clock, flat over both levels | same | func at SS: setup +0.2 ps, hold +14.6 ps over both final netlists (setup -174.9 ps and hold -129.0 ps in d09cc34); func at FF: setup +228.7 ps, hold +2.9 ps; shift at SS: hold +21.4 ps, over the sinks that have an arrival there (10,960 slice sinks behind clock gates whose test enable is held high have none); shift at FF: hold +2.9 ps; no session reports a miss | `top-backend-41f9d1c` flat (41f9d1c with the slice of 4657c1b) | met in both modes at SS and FF |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, among them slack (36 of 36 items; setup +0.15 ps, hold +5.3 ps), electrical, clocks, IR, drc, lvs, 24 netlist simulations and mutants (28 of 30, 19 of 20) | `slice-eco-4657c1b` whole run (4657c1b) | met |
| top sign-off | SIGNOFF PASS | not signed off. The whole run was killed for memory after 12 checks; the run with `--only` reads: electrical open on slew; slack, clocks, constrained and IR pass every item and fail only on the pending rows that this top made stale; routing, power, macros, sdc, exceptions, corners and parasitics pass; levels failed there, since the slice's own run was not where the top looked for it, and passes once the configuration names it (94e2cd8) | `top-backend-41f9d1c` (41f9d1c) | open |
| slew | at most 320 ps | slice: none over at any corner; top 118 pins over at SS (24 at TT, 20 at FF), worst 588.1 ps at the input of the `mgmt_clk` root buffer and 408.5 ps in the pool unit (927 pins in d09cc34) | `slice-eco-4657c1b`, `top-backend-41f9d1c` | met at the slice, open at the top |
| clock insertion | at most 595 ps through the hierarchy; 270 ps slice, 245 ps top trunk (doc/plan.rst) | flat over the chip: 507.5 ps at SS at a pool-unit register (680.8 ps in d09cc34) and 354.1 ps at FF at an SRAM write clock, the same in shift mode; slice alone 267.0 ps at SS | `top-backend-41f9d1c` flat, `slice-eco-4657c1b` | met at SS and FF |
| skew | at most 100 ps over the chip | flat over the chip: 90.9 ps at SS over 54,682 sinks (231.4 ps in d09cc34), 72.8 ps at FF; slice alone 79.0 ps at SS and 58.2 ps at FF | `top-backend-41f9d1c` flat, `slice-eco-4657c1b` | met at SS and FF |
| static IR drop | 3% a rail, shared as 1% slice and 2% top | slice 0.86% on VDD and 0.79% on VSS (whole run); top 1.64% on VDD and 1.81% on VSS with each slice drawing its own run's 68.04 mW (8.45% and 7.84% in d09cc34); 2.50% and 2.60% for both levels together | `slice-eco-4657c1b`, `top-backend-41f9d1c` (sign-off with `--only ir,power,levels`) | met |
| slice cells | planned 24,000, limit 48,000 (synthesis may hold 1.5 times) | 67,928 synthesized and 73,885 routed with the RTL of f847ea0 (64,679 and 71,610 in f4f227e) | `slice-eco-4657c1b` | open (planned size corrected in doc/plan.rst) |
| top cells | planned 16,000, limit 32,000 | 28,053 routed | `top-backend-41f9d1c` (41f9d1c) | met |
| slice outline | 220.32 x 110.16 um (23,790 to 24,760 um2) at 52% utilization | 24,270.5 um2, 56.1% routed with macros | `slice-backend-5626008` (5626008) | met |
| top outline | at most 296,000 um2, two rows of four slices, channels at most 12 um | 931.8 x 313.2 um (291,847 um2), 9.94 um channels | `top-backend-d09cc34` (d09cc34) | met (larger than the planned 700 x 250 um) |
| SLVT share | at most 25% of cells | slice 20.6%, top 13.1% | `slice-eco-4657c1b`, `top-backend-41f9d1c` | met |
| routing layers | slice M1-M6, top M1-M7 | slice M1 to M6 (`make check-layers`), top M1 to M7 (wire on M7, none on M8 and M9 but the grid) | `slice-eco-4657c1b`, `top-backend-41f9d1c` | met |
| mutants caught | 85% of 30 (26), 70% of 20 in control (14) | top 26 of 30 and 17 of 20; slice 28 of 30 and 19 of 20 again in the whole run of 5626008 (survivors 18 and 20 of the whole draw, 105 of the control draw). The top passes because the owner's rework took old survivor 23 out of the draw, not through a better test; survivors 9 and 18 are reached by no test within the specification | `mutants-fc09d71` (71d5986) | met, with survivors listed |
| coverage | 90% of lines and branches | top 99.3% and 97.5% (bench before 1cb0b91); slice 99.5% and 97.6% | `slice-place-f847ea0` (f847ea0), `slice-backend-5626008` (5626008) | met |
| withdrawn macro fakeregfile_128x64 | in no netlist or DEF | 0 in every netlist and DEF of the slice and its hand-off, and in the top's synthesized netlist; the top's placed, final and hand-off files not yet read | `handoff-b15ef98` (b15ef98, slice rebuilt at 28cd5a7) | open until the top's files are read |

## What is closed and what is open

RTL freeze is declared at commit e94d0a2. The RTL of both levels and the specification are frozen
there, and a change asked for after the release goes in as an ECO. A closure change goes into rtl/
with the report that calls for it, and the bench passes unchanged:

- the owner's counter update (fc2a443) and the ingress pool change (f847ea0) were shortened for
  the slice's setup misses on them after placement (-36.4 ps, then -6.0 ps, now -2.5 ps,
  `slice-place-f847ea0`),
- `adm_top` drives the reserved bit 5 of each pipeline's `dec_data` as a constant instead of from
  the slice pin (6577ad2), because the slice's timing view has no arc to that tied bit and the
  top's whole run found the eight ports unconstrained (`top-backend-d09cc34`, check constrained).

The bench has gained tests since: every decision is checked at exactly nine cycles, every cycle
of the workload window at eight decisions, and pairs of core resets at the shortest width.

Closed: the specification (doc/interface.rst), the plan and review tables (three reviews), the bank
map, three Murphi models (the counter protocol and the release bound), the RTL of both levels at
full size, the reference model and the self-checking testbench (twelve runs, bit for bit), the
four-state check, coverage at both levels, the constraints by mode, the kit setup without the
withdrawn macro, the slice flow from synthesis to GDS with its own checks (floorplan, supply, scan
shift through all eight chains, insertion and skew, SLVT share, layers), the top flow from
synthesis to GDS with the top's own flops in scan, a shift through all nine top chains and the
eight slices on the final netlists, the top's own checks (channels, layers, SLVT share, the 80
SRAMs) and flat timing of both levels with the chip's insertion and skew.

Closed in `slice-eco-4657c1b` and `top-backend-41f9d1c`: the slice is signed off (its whole run
reads SIGNOFF PASS), after the ECO moved the last failing flops to SLVT and two rounds of useful
skew and hold repair ran on the routed slice. The top was routed for the first time on the routed
slice's own views: its own setup and hold, the clocks, the reserved `dec_data` ports, levels and
the IR drop pass in sign-off, and the slices' reset runs on a repeated trunk. Flat over both final
netlists, the chip meets setup, hold, insertion and skew in both modes at SS and FF.

Open, each listed in signoff/pending with its figure and cause: the top's slew (118 pins at SS,
worst at the `mgmt_clk` root buffer's input), a whole sign-off run of the top that finishes (the
kernel killed this top's for memory beside the slice's run; its checks on the routed top were run
again with `--only`, and drc, lvs, gatesim, mutants, bench and coverage were not run on it), and
the slice size against the plan. The top has no repair stage after detailed routing in its chain
yet, and its estimates are not fitted to its extraction (the slice's are,
`slice-rc-correlation`). doc/plan.rst, doc/design_review.rst and runs/ record the causes;
doc/integration.rst still gives the figures of `slice-backend-f4f227e` and `top-backend-d09cc34`
and is not yet brought up to these runs.

## Use

The sign-off command `signoff` (installed on the machine, version 1.6d) is the project's sign-off;
only its SIGNOFF PASS counts as signed off. The flow also needs OpenROAD with OpenROAD-flow-scripts
and the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog 13 and tclsh, all as
installed on the machine. The protocol models need rumur (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command, in three lanes side by side on `NUM_CORES` threads: lock, design, bench, mutants and coverage at the top; the slice through global placement with its early sign-off, and beside it the legalized placement (without repair) with the floorplan and scan check and the supply and grid check; the top synthesis with its early sign-off, then the slice's coverage. A clean clone of dd11237 passed in 1,448 s (24 minutes) at the default `NUM_CORES` of 14 on a machine that was also routing the top, most of it the top's mutant check (runs/ci-b15ef98.rst). The lanes of 0087175 were estimated at about 1,130 s (19 minutes) at 14 on an idle machine, from their parts timed on 3 cores; the CI run of the landing of 98fac5f on a clean checkout passed in 1,185 s (19.75 minutes). The sign-off's own steps ahead of the first mutant then set the time (runs/ci-0087175.rst) |
| `make xcheck`, `make bank-map`, `make test-checks` | the four-state check, the bank map against doc/bank_map.rst, and the placed slice's own checks on their bad inputs; part of `make signoff`, outside CI |
| `make place picture` | the slice through detailed placement and its picture |
| `make backend` | the slice's clock tree, routing, routed repair, ECO (flop and logic VT swaps), two rounds of useful skew and hold repair (`make eco-rounds`), final database, GDS, abstract and timing views |
| `make repair` | the slice's slew and hold repair on the extracted routed database (sizing before buffering, no setup moves or gate clones), with only the changed nets routed again and a retry where the router stops with DRT-1231; in `make backend` since its route held after extraction (`ECO_INPUT` defaults to it; runs/slice-repair-extracted.rst, runs/slice-eco-4657c1b.rst) |
| `make rc-correlation` | the slice's placement and global-route estimates against the extraction of its routed database, per layer, net and path (runs/slice-rc-correlation.rst) |
| `make views` | the hand-off views of both levels from their final databases, one folder a level under build/handoff (doc/integration.rst lists the files) |
| `make check-withdrawn` | counts `fakeregfile_128x64` in every netlist and DEF that the flows and `make views` write, and fails on a file that is missing |
| `make top-global-route`, `make top-finish`, `make top-gds` | the top's power grid, clock tree, routing and GDS |
| `make top-repair` | the top's slew and hold repair on its extracted routed database, with the changed nets routed again; outside the chain to the final database until a run has judged it |
| `make top-flat-estimate` | flat timing of the top's tree stage (placement parasitics) beside the routed slice's netlist and SPEF, with the chip's insertion and skew |
| `make top-rc-correlation` | the top's global-route and placement estimates against its extraction, per layer, net and path |
| `make top-ir` | static drop of each top rail on the pdn database, with sign-off's resistances and bump points, worst node by layer from M9 to the slice pins |
| `make top-check`, `make top-flat-timing` | the top's own checks on its latest database; both levels' final netlists and SPEF in sta, each mode and corner, with the chip's insertion and skew |
| `make top-routed-picture` | the routed top drawn from its GDS |
| `make top-check-scan-shift` | a random stream through the nine top chains, top netlist and eight slice netlists in Verilator (`top-check-scan-shift-cut` must fail) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, the own checks and each own check on its bad input (hours, outside CI) |
| `make model` | the three Murphi models (outside CI) |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |

`build/` holds every result and is not committed; one `make` target rebuilds each from the
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | the project's own behavioural models of the two kit SRAMs |
| tb/ | reference model, testbench, four-state bench |
| tests/cases/ | directed cases and the bad inputs of the own checks |
| model/ | Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the OpenROAD stages |
| scripts/ | kit setup, own checks, bank map generator, CI |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification, plan, review, integration notes, bank map |
| runs/ | run table, run records, layout pictures |
