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

**The design is not signed off.** Both levels have been routed to GDS, and the whole sign-off runs
of both ended SIGNOFF OPEN or FAIL. Each figure below names its run and the commit that made it;
runs/runs.rst lists the runs and runs/ holds their records. The routed slice figures come from
`slice-backend-5626008` (RTL of f847ea0, flow of 5626008, whole sign-off run on its final
database), which carries the shorter owner logic, the fitted RC, the slice's new clock tree and
the routed repair stage. The routed top and flat figures still come from `top-backend-d09cc34`
(RTL of e94d0a2, flow of d09cc34, flat checks of faf33f6). The top's closure changes (grid, tree,
lane trunks, constant reserved bits) have been measured at placement, the tree stage or global
route only, and each row says so.

| target | specification | measured | run (commit) | status |
|---|---|---|---|---|
| decision latency, port to port | at most 9 cycles | exactly 9 for each of 12,008 decisions, on the RTL and on the top's synthesized netlist (48 runs); the final netlists not yet run | `mutants-fc09d71` (bench of 1cb0b91, RTL of 71d5986) | met on RTL |
| decisions per cycle, 8 pipelines | at least 8.0 | 8.000, with eight decisions in every cycle of the 1,200-cycle window | `mutants-fc09d71` (1cb0b91) | met on RTL |
| egress busy denials, uniform load | reported | 625 ppm (6 of 9,600 in the window) | `mutants-fc09d71` (1cb0b91) | reported |
| core clock, slice placed | WNS at least -62 ps at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | -35.3 ps, TNS -0.37 ns on the RC fitted to extraction (-2.5 ps on the platform's RC values) | `slice-backend-5626008` (5626008), `slice-place-f847ea0` (f847ea0) | met |
| core clock, slice routed | 800 MHz, setup and hold at SS and FF | setup -21.0 ps at SS on 5 endpoints (TNS -0.036 ns), outputs -20.3 ps on 12 ports, hold -9.9 ps at FF on one SRAM write-data pin (-37.9 ps on 152 endpoints and outputs -4.1 ps in f4f227e) | `slice-backend-5626008` whole run (5626008) | open |
| core clock, top | same | setup -97.2 ps at SS on 129 endpoints (TNS -3.99 ns), hold -27.9 ps on one scan input. Lane trunks at global route: every lane met, worst -24.8 ps on `enq_data` ports, on stand-in slice views | `top-backend-d09cc34` whole run (d09cc34), `top-lanes-46ab066` (46ab066) | open |
| core clock, flat over both levels | same | setup -174.9 ps and hold -129.0 ps at SS (func), hold -125.7 ps at SS (shift). The top of `top-route-standin-5626008` (routed on stand-in views) with the routed slice of 5626008 reads setup -29.4 ps and hold +15.4 ps at SS (func); shift and FF not finished | `top-backend-d09cc34`, `make top-flat-timing` (faf33f6), `top-route-standin-5626008` (5626008) | open |
| slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; slack fails, and electrical fails only on its slew row, which signoff/pending no longer holds since no pin breaks the limit | `slice-backend-5626008` whole run (5626008) | open |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; mutants, IR, slack, clocks, electrical, constrained and levels open | `top-backend-d09cc34` whole run (d09cc34) | open |
| slew | at most 320 ps | slice: none over at any corner, with the routed repair in the chain; top 927 pins over at SS (worst 610 ps) | `slice-backend-5626008` (5626008), `top-backend-d09cc34` | met at the slice, open at the top |
| clock insertion | at most 595 ps through the hierarchy; 270 ps slice, 245 ps top trunk (doc/plan.rst) | 680.8 ps at SS (440.0 ps at FF) at a top register; slice alone 266.9 ps at SS routed (5626008, 289.5 ps in f4f227e); chip 552.0 ps at SS and 379.4 ps at FF at the top's tree stage with the rebuilt register tree; the stand-in-built top of 5626008 flat with the routed slice of 5626008: 533.5 ps at SS | `top-backend-d09cc34` flat (faf33f6), `slice-backend-5626008`, `top-clock-62732d7` (62732d7), `top-route-standin-5626008` (5626008) | open |
| skew | at most 100 ps over the chip | 231.4 ps at SS, 136.9 ps at FF; slice alone 78.9 ps at SS and 58.1 ps at FF (5626008). Not yet routed: 57.4 ps at SS and 70.8 ps at FF at the top's tree stage. The stand-in-built top of 5626008 flat with the routed slice of 5626008: 115.8 ps at SS. | `top-backend-d09cc34` flat (faf33f6), `slice-backend-5626008`, `top-clock-62732d7` (62732d7), `top-route-standin-5626008` (5626008) | open |
| static IR drop | 3% a rail, shared as 1% slice and 2% top | slice 0.86% on VDD and 0.79% on VSS (5626008); top 8.45% on VSS, 7.84% on VDD (sign-off). The new grid traced on the placed top: 1.64% on VDD, 1.80% on VSS; sign-off's analysis of the routed top of `top-route-standin-5626008`: 0.38% on VSS, VDD not finished | `slice-backend-5626008`, `top-backend-d09cc34`, `top-ir-56a1119` (56a1119) | open at the top |
| slice cells | planned 24,000, limit 48,000 (synthesis may hold 1.5 times) | 67,928 synthesized and 73,840 routed with the RTL of f847ea0 (64,679 and 71,610 in f4f227e) | `slice-backend-5626008` | open (planned size corrected in doc/plan.rst) |
| top cells | planned 16,000, limit 32,000 | 28,253 routed | `top-backend-d09cc34` (d09cc34) | met |
| slice outline | 220.32 x 110.16 um (23,790 to 24,760 um2) at 52% utilization | 24,270.5 um2, 56.1% routed with macros | `slice-backend-5626008` (5626008) | met |
| top outline | at most 296,000 um2, two rows of four slices, channels at most 12 um | 931.8 x 313.2 um (291,847 um2), 9.94 um channels | `top-backend-d09cc34` (d09cc34) | met (larger than the planned 700 x 250 um) |
| SLVT share | at most 25% of cells | slice 20.4%, top 13.1% | `slice-backend-5626008`, `top-backend-d09cc34` | met |
| routing layers | slice M1-M6, top M1-M7 | slice M1 to M6, top M1 to M7 | `slice-backend-5626008`, `top-backend-d09cc34` | met |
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

Open, each listed in signoff/pending with its figure and cause: the slice's last setup, output and
hold misses after routing (all within 21 ps, on 18 endpoints), the top's setup on the crossbar
lanes and one hold miss after extraction, the top's slew and IR drop, the top's reserved
`dec_data` bits (driven as constants since 6577ad2, not yet judged by a whole run), the chip's
clock insertion and skew, and the slice size against the plan. The slice's fixes have been routed
together and judged by a whole sign-off run (`slice-backend-5626008`): the owner's logic, the
fitted RC, the clock tree with every balancer delay buffer taken out and an 8 ps hold margin, and
the routed repair, which took the slice's slew misses from 438 pins to none. The top's fixes were
measured before routing on the routed slice: its grid at placement, its register tree at the tree
stage and its lane trunks at global route. A top with all of them was routed to no violation on
stand-in slice views (`top-route-standin-5626008`), but no top has yet been routed on the slice
of 5626008. The top has no repair stage after detailed routing in its chain yet. The estimates of
the slice's placement and global route were fitted to its extraction (`slice-rc-correlation`);
the top's are not yet. doc/plan.rst, doc/design_review.rst and runs/ record the causes.
doc/integration.rst gives what chip integration
needs, with every open item and its figure.

## Use

The sign-off command `signoff` (installed on the machine, version 1.6d) is the project's sign-off;
only its SIGNOFF PASS counts as signed off. The flow also needs OpenROAD with OpenROAD-flow-scripts
and the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog 13 and tclsh, all as
installed on the machine. The protocol models need rumur (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command, in three lanes side by side on `NUM_CORES` threads: lock, design, bench, mutants and coverage at the top; the slice through global placement with its early sign-off, and beside it the legalized placement (without repair) with the floorplan and scan check and the supply and grid check; the top synthesis with its early sign-off, then the slice's coverage. A clean clone of dd11237 passed in 1,448 s (24 minutes) at the default `NUM_CORES` of 14 on a machine that was also routing the top, most of it the top's mutant check (runs/ci-b15ef98.rst). The lanes of 0087175 are estimated at about 1,130 s (19 minutes) at 14 on an idle machine, from their parts timed on 3 cores. The sign-off's own steps ahead of the first mutant then set the time (runs/ci-0087175.rst) |
| `make xcheck`, `make bank-map`, `make test-checks` | the four-state check, the bank map against doc/bank_map.rst, and the placed slice's own checks on their bad inputs; part of `make signoff`, outside CI |
| `make place picture` | the slice through detailed placement and its picture |
| `make backend` | the slice's clock tree, routing, ECO, final database, GDS, abstract and timing views |
| `make repair` | the slice's slew and hold repair on the extracted routed database (sizing before buffering, no setup moves or gate clones), with only the changed nets routed again and a retry where the router stops with DRT-1231; outside `make backend` until its route holds after extraction, and `make eco ECO_INPUT=build/adm_slice/route/5_3_repair.odb` takes it in (runs/slice-repair-extracted.rst) |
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
