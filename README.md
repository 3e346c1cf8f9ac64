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

**The design is not signed off.** The slice is: its whole sign-off run and its release run read
SIGNOFF PASS. The top is not: its first whole sign-off run passes every check but electrical,
where slew is still over the limit on 6 pins at SS. Each figure below names its
run and the commit that made it; runs/runs.rst lists the runs and runs/ holds their records. The
slice figures come from `slice-eco-4657c1b` (RTL of f847ea0, flow of 4657c1b), whose whole run and
release run (`release-slice-28eb8c2`, checkout of 28eb8c2) read SIGNOFF PASS with 28 and 29 checks
passing. The top figures come from `top-repair2-ed2e843` (RTL of e94d0a2, flow of 41f9d1c to
detailed route, of 68a78b5 for the first routed repair round and of ed2e843 for the second),
checked by a whole sign-off run (SIGNOFF OPEN: 28 checks pass, electrical is open), and flat timing ran over both final netlists of that
pair.

| target | specification | measured | run (commit) | status |
|---|---|---|---|---|
| decision latency, port to port | at most 9 cycles | exactly 9 for each of 12,008 decisions of the workload, on the RTL and in sign-off's gate-level runs of both final netlists (four starts each: the slice's inside the RTL top, the top's with the slices' RTL) | `release-slice-28eb8c2` (28eb8c2), `top-repair-68a78b5` (7f03ecb), bench of 1cb0b91 | met |
| decisions per cycle, 8 pipelines | at least 8.0 | 8.000, with eight decisions in every cycle of the 1,200-cycle window, on the RTL and on both final netlists | as above | met |
| egress busy denials, uniform load | reported | 625 ppm (6 of 9,600 in the window), the same on the RTL and both final netlists | as above | reported |
| core clock, slice placed | WNS at least -62 ps at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | -35.3 ps, TNS -0.37 ns on the RC fitted to extraction (-2.5 ps on the platform's RC values) | `slice-backend-5626008` (5626008), `slice-place-f847ea0` (f847ea0) | met |
| core clock, slice routed | 800 MHz, setup and hold at SS and FF | met in the whole sign-off run: slack 36 of 36 items (setup worst +0.2 ps at SS in the flow's extraction, hold +6.1 ps at FF); before the ECO rounds -21.0 ps on 5 endpoints, outputs -20.3 ps on 12 ports and hold -9.9 ps (5626008) | `slice-eco-4657c1b` whole run (4657c1b) | met |
| core clock, top | same | met: sign-off's slack check passes all 36 items (setup +20.2 ps at SS and hold +10.1 ps in the flow's extraction) | `top-repair2-ed2e843` whole run (checkout of ded977b) | met |
| core clock, flat over both levels | same | func at SS: setup +0.2 ps, hold +14.6 ps over both final netlists; func at FF: setup +228.0 ps, hold +5.0 ps; shift at SS: hold +21.4 ps and at FF +6.2 ps, over the sinks that have an arrival there (10,960 slice sinks behind clock gates whose test enable is held high have none); no session reports a miss | `top-repair2-ed2e843` flat (ed2e843 with the slice of 4657c1b) | met in both modes at SS and FF |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS in the whole run (28 checks) and in the release run (29 checks, with the record check): slack 36 of 36 items (setup +0.15 ps, hold +5.3 ps), electrical, clocks, IR, drc, lvs, 24 netlist simulations and mutants (28 of 30, 19 of 20) | `slice-eco-4657c1b` (4657c1b), `release-slice-28eb8c2` (28eb8c2) | met |
| top sign-off | SIGNOFF PASS | not signed off. The first whole run of the routed top: every check passes but electrical, slew on 6 pins at SS (SIGNOFF OPEN, 28 checks passing: drc on 602 of 3,008 windows, lvs, routing, slack, clocks, bench, coverage, mutants, 24 netlist simulations, IR). drc passed on the first round's GDS as well (`--only drc`, 602 of 3,008 windows) | `top-repair2-ed2e843` (checkout of ded977b) | open |
| slew | at most 320 ps | slice: none over at any corner; top 6 pins over at SS (2 at TT, 2 at FF), worst 367.9 ps, the loads of three pool-unit nets. 118 pins at SS before the routed repair, 54 after its first round, 6 after its second; the `mgmt_clk` root buffer's input (588.1 ps in 41f9d1c) is on repeaters | `slice-eco-4657c1b`, `top-repair2-ed2e843` | met at the slice, open at the top |
| clock insertion | at most 595 ps through the hierarchy; 270 ps slice, 245 ps top trunk (doc/plan.rst) | flat over the chip: 507.6 ps at SS at a pool-unit register and 353.9 ps at FF at an SRAM write clock; slice alone 267.0 ps at SS | `top-repair2-ed2e843` flat, `slice-eco-4657c1b` | met at SS and FF |
| skew | at most 100 ps over the chip | flat over the chip: 90.4 ps at SS over 54,682 sinks, 72.6 ps at FF; slice alone 79.0 ps at SS and 58.2 ps at FF | `top-repair2-ed2e843` flat, `slice-eco-4657c1b` | met at SS and FF |
| static IR drop | 3% a rail, shared as 1% slice and 2% top | slice 0.86% on VDD and 0.79% on VSS; top 1.64% on VDD and 1.81% on VSS with each slice drawing its own run's 68.04 mW; 2.50% and 2.60% for both levels together | `slice-eco-4657c1b`, `top-repair2-ed2e843` whole run | met |
| slice cells | planned 24,000, limit 48,000 (synthesis may hold 1.5 times) | 67,928 synthesized and 73,885 routed with the RTL of f847ea0 (64,679 and 71,610 in f4f227e) | `slice-eco-4657c1b` | open (planned size corrected in doc/plan.rst) |
| top cells | planned 16,000, limit 32,000 | 28,321 routed | `top-repair2-ed2e843` | met |
| slice outline | 220.32 x 110.16 um (23,790 to 24,760 um2) at 52% utilization | 24,270.5 um2, 56.1% routed with macros | `slice-backend-5626008` (5626008) | met |
| top outline | at most 296,000 um2, two rows of four slices, channels at most 12 um | 931.8 x 313.2 um (291,847 um2), 9.94 um channels | `top-backend-d09cc34` (d09cc34) | met (larger than the planned 700 x 250 um) |
| SLVT share | at most 25% of cells | slice 20.6%, top 13.0% | `slice-eco-4657c1b`, `top-repair2-ed2e843` | met |
| routing layers | slice M1-M6, top M1-M7 | slice M1 to M6 (`make check-layers`), top M1 to M7 (wire on M7, none on M8 and M9 but the grid) | `slice-eco-4657c1b`, `top-backend-41f9d1c` | met |
| mutants caught | 85% of 30 (26), 70% of 20 in control (14) | top 26 of 30 and 17 of 20 (again in the whole run of `top-repair2-ed2e843`: survivors 7, 9, 12, 18 and 91, 92, 108); slice 28 of 30 and 19 of 20 again in the whole run of 5626008 (survivors 18 and 20 of the whole draw, 105 of the control draw). The top passes because the owner's rework took old survivor 23 out of the draw, not through a better test; survivors 9 and 18 are reached by no test within the specification | `mutants-fc09d71` (71d5986) | met, with survivors listed |
| coverage | 90% of lines and branches | top 99.3% and 97.5% (bench before 1cb0b91, and again in the whole run of `top-repair2-ed2e843`); slice 99.5% and 97.6% | `slice-place-f847ea0` (f847ea0), `slice-backend-5626008` (5626008) | met |
| withdrawn macro fakeregfile_128x64 | in no netlist or DEF | 0 in each of the twelve files: synthesized, placed, final and hand-off netlists and DEFs of both levels (output below) | `handoff-7f03ecb` (7f03ecb), again on the top of `top-repair2-ed2e843` | met |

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

Closed in `slice-eco-4657c1b` and its release run: the slice is signed off (whole run and
release run SIGNOFF PASS), after the ECO moved the last failing flops to SLVT and two rounds of
useful skew and hold repair ran on the routed slice. Closed in `top-backend-41f9d1c` and
`top-repair-68a78b5` and `top-repair2-ed2e843`: the top, routed on the routed slice's own views,
meets its own setup and hold, the clocks, the reserved `dec_data` ports, levels and the IR drop,
and its first whole sign-off run passes every check but electrical, drc and lvs included; its
repair on the extracted routed database is in the chain, puts the `mgmt_clk` port on repeaters and
took the slew misses from 118 to 54 in its first round and to 6 in its second. Flat over both final netlists, the chip meets setup, hold,
insertion and skew in both modes at SS and FF. Both final netlists run the workload in sign-off's
gate-level simulation with exactly nine cycles of latency and 8.0 decisions a cycle. `make views`
wrote both hand-off folders (`handoff-7f03ecb`), the top's again from the final database of
`top-repair2-ed2e843` (`make handoff-top`), and the withdrawn macro is in none of the twelve
netlists and DEFs. The check's output on that pair, with the slice's files read from the slice's
own build folder and shown here under build/:

```
ok   build/adm_slice/synth/orfs/results/asap7/adm_slice/base/1_2_yosys.v: 0 x fakeregfile_128x64 (68 modules)
ok   build/adm_slice/synth/1_synth.v: 0 x fakeregfile_128x64 (68 modules)
ok   build/adm_slice/place/3_place.def: 0 x fakeregfile_128x64 (71305 components)
ok   build/adm_slice/final/6_final.v: 0 x fakeregfile_128x64 (1 modules)
ok   build/adm_slice/final/6_final.def: 0 x fakeregfile_128x64 (395012 components)
ok   build/handoff/adm_slice/adm_slice.v: 0 x fakeregfile_128x64 (1 modules)
ok   build/adm_top/synth/orfs/results/asap7/adm_top/base/1_2_yosys.v: 0 x fakeregfile_128x64 (22 modules)
ok   build/adm_top/synth/1_synth.v: 0 x fakeregfile_128x64 (22 modules)
ok   build/adm_top/place/3_place.def: 0 x fakeregfile_128x64 (33115 components)
ok   build/adm_top/final/6_final.v: 0 x fakeregfile_128x64 (1 modules)
ok   build/adm_top/final/6_final.def: 0 x fakeregfile_128x64 (324381 components)
ok   build/handoff/adm_top/adm_top.v: 0 x fakeregfile_128x64 (1 modules)
check_withdrawn_macro: 12 files, 0 failed
```

Open, each listed in signoff/pending with its figure and cause: the top's slew (6 pins at SS in
the last sign-off run of the top, `top-repair2-ed2e843`), the top's release run, and the slice
size against the plan. The slice's release run has been made.

The release build has started: `make signoff` from a clean checkout, on a new machine with an
empty build folder. It rebuilt the slice with every stage database equal to that of the flow
before the shared flow code moved to flow/common/, and equal to the signed-off slice
(`flow-factor-a901aa0`). It routed the top with the fitted RC for the first time
(`top-route-ac03a56`): 32 minutes of detailed route at 14 threads, setup +18.2 ps and hold +1.1 ps
extracted, and 67 slew pins before repair. Six of them, at the far end of long wires from strong
drivers, stayed through three repair rounds because the resizer's own estimate reads them under
the limit. The rounds now put a repeater halfway along such a net (ac03a56), and the extraction of
the first round no longer shows them. The extraction of the second round reads 1 pin, a new net of that round, which the third round repaired. The final extraction reads setup +18.9 ps and hold +10.0 ps and, in
the flow's own session at SS and FF, no slew pin over the limit. The build stopped during the own
checks and is not complete: the rest of them and both sign-off runs of that `make signoff` have
not run.
doc/release.rst is not yet written. doc/plan.rst, doc/design_review.rst and runs/ record the
causes, and doc/integration.rst gives the figures of the runs named above.

## Use

The sign-off command `signoff` (installed on the machine, version 1.6d) is the project's sign-off;
only its SIGNOFF PASS counts as signed off. The flow also needs OpenROAD with OpenROAD-flow-scripts
and the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog 13 and tclsh, all as
installed on the machine. The protocol models need rumur (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command, in three lanes side by side on `NUM_CORES` threads: lock, design, bench, mutants and coverage at the top; the slice through global placement with its early sign-off, and beside it the legalized placement (without repair) with the floorplan and scan check and the supply and grid check; the top synthesis with its early sign-off, then the slice's coverage. A clean clone of dd11237 passed in 1,448 s (24 minutes) at the default `NUM_CORES` of 14 on a machine that was also routing the top, most of it the top's mutant check (runs/ci-b15ef98.rst). The lanes of 0087175 were estimated at about 1,130 s (19 minutes) at 14 on an idle machine, from their parts timed on 3 cores; the CI runs of the landings of 98fac5f and 8afbadd on a clean checkout passed in 1,185 s (19.75 minutes) and 951 s (15.9 minutes), and a clean clone of e6c4f85 with an empty HOME in 862 s (14.4 minutes) at `NUM_CORES=6` beside a build of both levels. The sign-off's own steps ahead of the first mutant then set the time (runs/ci-0087175.rst) |
| `make xcheck`, `make bank-map`, `make test-checks` | the four-state check, the bank map against doc/bank_map.rst, and the placed slice's own checks on their bad inputs; part of `make signoff`, outside CI |
| `make place picture` | the slice through detailed placement and its picture |
| `make backend` | the slice's clock tree, routing, routed repair, ECO (flop and logic VT swaps), two rounds of useful skew and hold repair (`make eco-rounds`), final database, GDS, abstract and timing views |
| `make repair` | the slice's slew and hold repair on the extracted routed database (sizing before buffering, no setup moves or gate clones), with only the changed nets routed again and a retry where the router stops with DRT-1231; in `make backend` since its route held after extraction (`ECO_INPUT` defaults to it; runs/slice-repair-extracted.rst, runs/slice-eco-4657c1b.rst) |
| `make rc-correlation` | the slice's placement and global-route estimates against the extraction of its routed database, per layer, net and path (runs/slice-rc-correlation.rst) |
| `make views` | the hand-off views of both levels from their final databases, one folder a level under build/handoff (doc/integration.rst lists the files) |
| `make check-withdrawn` | counts `fakeregfile_128x64` in every netlist and DEF that the flows and `make views` write, and fails on a file that is missing |
| `make top-global-route`, `make top-finish`, `make top-gds` | the top's power grid, clock tree, routing and GDS |
| `make top-repair` | the top's repair on its extracted routed database, in up to three rounds, each on the extraction of the one before (a round with nothing to repair starts no router): `mgmt_clk` port repeaters, slew with BUFx4f and stronger wire buffers, a BUFx12f halfway along each net whose extracted slew the resizer leaves over the limit, setup within 10 ps and hold, with only the changed nets routed again and a retry where the router stops with DRT-1231; in the chain to `make top-finish` (runs/top-repair-68a78b5.rst) |
| `make top-flat-estimate` | flat timing of the top's tree stage (placement parasitics) beside the routed slice's netlist and SPEF, with the chip's insertion and skew |
| `make top-rc-correlation` | the top's global-route and placement estimates against its extraction, per layer, net and path |
| `make top-ir` | static drop of each top rail on the pdn database, with sign-off's resistances and bump points, worst node by layer from M9 to the slice pins |
| `make top-check`, `make top-flat-timing` | the top's own checks on its latest database; both levels' final netlists and SPEF in sta, each mode and corner, with the chip's insertion and skew |
| `make top-routed-picture` | the routed top drawn from its GDS |
| `make top-check-scan-shift` | a random stream through the nine top chains, top netlist and eight slice netlists in Verilator (`top-check-scan-shift-cut` must fail) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, the own checks and each own check on its bad input (hours, outside CI). The slice runs at 8 threads a stage, the top at 4 to placement, 8 after it and 14 in its detailed routes |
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
| flow/ | ORFS synthesis settings and the OpenROAD stages of each level; flow/common/ holds the procs that both levels call (setup, tap cells and pins, scan swap and stitch, routed repair, route checks, final views) |
| scripts/ | kit setup, own checks, bank map generator, CI |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification, plan, review, integration notes, bank map |
| runs/ | run table, run records, layout pictures |
