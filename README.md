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

**Release 1.1 is signed off at both levels.** Its design files are those of c1acdbd: release 1.0
with the four repairs of the next section. A design is signed off when one `make signoff` from a
clean checkout gives SIGNOFF PASS at every level and every own check passes. The `make signoff` of
release 1.1 ran in a clean clone with an empty build folder; it began at 53f4be1 and was started
again twice at c1acdbd on the same clone and folder, whose stage digests kept every finished stage
(the top was built again from its floorplan on the routed slice's views). Its sign-off runs read
SIGNOFF PASS at `adm_slice` (28 checks) and `adm_top` (29 checks) with every own check
passing and each own check failing on its bad input, and `signoff run --release` on the same
build read SIGNOFF PASS at both levels (29 and 30 checks). The lock check, which compares
signoff/'s limits with the specification's, found none beside the clone of `make signoff` and was
not applicable there; it passed in the release runs, which ran from a checkout of c1acdbd beside
them on the same build folder. The
record is `release-c1acdbd` (runs/runs.rst lists the runs and runs/ holds their records), and
every figure below is that build's unless its row names another run. Release 1.0 (design files of
7659d53) is in doc/release.rst beside it.

| target | specification | measured | run (commit) | status |
|---|---|---|---|---|
| decision latency, port to port | at most 9 cycles | exactly 9 for each of 12,008 decisions of the workload, on the RTL and in sign-off's gate-level runs of both final netlists (four starts each: the slice's inside the RTL top, the top's with the slices' RTL) | `release-c1acdbd` (c1acdbd) | met |
| decisions per cycle, 8 pipelines | at least 8.0 | 8.000, with eight decisions in every cycle of the 1,200-cycle window, on the RTL and on both final netlists | as above | met |
| egress busy denials, uniform load | reported | 625 ppm (6 of 9,600 in the window), the same on the RTL and both final netlists | as above | reported |
| core clock, slice placed | WNS at least -62 ps at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | -36.2 ps, TNS -0.32 ns on the RC fitted to extraction | `release-c1acdbd` | met |
| core clock, slice routed | 800 MHz, setup and hold at SS and FF | sign-off's slack check passes 36 of 36 items: setup +0.63 ps at SS, hold +6.07 ps at FF | `release-c1acdbd` | met |
| core clock, top | same | sign-off's slack check passes 30 of 30 items: setup +13.8 ps at SS, hold +10.2 ps at FF | `release-c1acdbd` | met |
| core clock, flat over both levels | same | func at SS: setup +0.6 ps, hold +11.0 ps over both final netlists; func at FF: setup +249.3 ps, hold +5.2 ps; shift at SS: hold +11.0 ps and at FF +6.1 ps, over the sinks that have an arrival there (10,960 slice sinks behind clock gates whose test enable is held high have none); no session reports a miss | `release-c1acdbd`, `make top-flat-timing` | met in both modes at SS and FF |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff`'s run (28 checks) and in the release run (29 checks): electrical, clocks, IR, drc, lvs, 24 netlist simulations, mutants 28 of 30 and 19 of 20 | `release-c1acdbd` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff`'s run (29 checks) and in the release run (30 checks): drc on 602 of 3,008 windows, lvs, routing, slack, electrical, clocks, IR, bench, 24 netlist simulations, coverage, mutants | `release-c1acdbd` | met |
| slew | at most 320 ps | slice: none over at any corner, worst 271.3 ps at SS; top: none over at any corner or mode, worst 315.6 ps at SS (310.2 ps at TT, 309.5 ps at FF) | `release-c1acdbd` | met |
| clock insertion | at most 595 ps through the hierarchy; 270 ps slice, 245 ps top trunk (doc/plan.rst) | flat over the chip: 501.8 ps at SS at a slice owner register and 349.5 ps at FF; slice alone 262.5 ps at SS; slice clock pins 228.5 to 235.9 ps at SS | `release-c1acdbd` flat and own checks | met at SS and FF |
| skew | at most 100 ps over the chip | flat over the chip: 77.6 ps at SS over 56,607 sinks, 68.3 ps at FF; slice alone 67.2 ps at SS and 43.1 ps at FF | `release-c1acdbd` flat and own checks | met at SS and FF |
| static IR drop | 3% a rail, shared as 1% slice and 2% top | slice 0.52% on VDD and 0.51% on VSS; top 1.65% on VDD and 1.82% on VSS with each slice drawing its own run's 68.57 mW; 2.17% and 2.33% for both levels together | `release-c1acdbd` | met |
| slice cells | planned 24,000, limit 48,000 (synthesis may hold 1.5 times) | 69,396 synthesized and 74,946 routed with the RTL of 7fe4518; sign-off's size check counts 64,323 logic cells, buffers and ties aside, against the 72,000 it allows | `release-c1acdbd` | open (planned size corrected in doc/plan.rst) |
| top cells | planned 16,000, limit 32,000 | 28,093 routed | `release-c1acdbd` | met |
| slice outline | 220.32 x 110.16 um (23,790 to 24,760 um2) at 52% utilization | 24,270.5 um2 | `release-c1acdbd` | met |
| top outline | at most 296,000 um2, two rows of four slices, channels at most 12 um | 931.8 x 313.2 um (291,847 um2), 9.94 um channels | `release-c1acdbd` | met (larger than the planned 700 x 250 um) |
| SLVT share | at most 25% of cells | slice 21.5%, top 13.4% | `release-c1acdbd` own checks | met |
| routing layers | slice M1-M6, top M1-M7 | slice M1 to M6 (`make check-layers`), top M1 to M7 (wire on M7, none on M8 and M9 but the grid; `make top-check`) | `release-c1acdbd` own checks | met |
| mutants caught | 85% of 30 (26), 70% of 20 in control (14) | top 26 of 30 and 18 of 20 (survivors 8, 10, 13, 20 and 92, 109); slice 28 of 30 and 19 of 20 (survivors 18, 21 and 105) | `release-c1acdbd` | met, with survivors listed |
| coverage | 90% of lines and branches | top 99.1% and 96.9%; slice 99.2% and 97.4% | `release-c1acdbd` | met |
| withdrawn macro fakeregfile_128x64 | in no netlist or DEF | 0 in each of the twelve files: synthesized, placed, final and hand-off netlists and DEFs of both levels (runs/release-c1acdbd.rst) | `release-c1acdbd` | met |

## Repairs after release 1.0 (in release 1.1)

These went into the RTL and the checks after release 1.0, each with a bench test that fails on the
release's RTL and passes now (doc/design_review.rst, R4-1 to R4-8):

- Releases and refunds reach each slice's ingress coalescer through a 12-input source queue, and a
  request is denied "ingress busy" while the queue plus the ingress accesses of the last eight read
  edges reach 10. No release or refund is lost at the source any more (one-bank traffic lost up to
  19 refunds in 600 cycles).
- The pool used counts have 21 bits and follow every charge, where they saturated at 2^20 - 1.
- Both reset pins pass two plain flip-flops for both edges, so the slices enter reset at one clock
  edge (edge *c* + 2 after the first that samples the pin low, `dec_ready` low from *c* + 3).
- `make top-flat-timing` misses on a negative setup or hold slack in any mode and corner, and its
  damaged target must miss each kind; `make test-flat-timing` shows both on a small test chip in CI.

The repairs went into rtl/, the checks and the flow, not into ECOs on the release databases:
`make signoff` builds both levels again from synthesis. For the slice's supply, a fourth routed
round (flow/adm_slice/supply.tcl) moves each SRAM clock buffer from its row end beside the macro
to the nearest M5 strap, and a VT-swap ECO, a hold round and a last VT swap (flow/adm_slice/last_swap.tcl)
follow it. Every routed round and ECO of both levels is a stage of `make backend` or `make
top-finish`, so `make signoff` runs each of them; no round script is kept outside the build.

## What is closed and what is open

RTL freeze was declared at commit e94d0a2 for release 1.0. The repairs after release 1.0 (above)
changed the RTL, the specification, the bench and the flow, and both levels are built again from
synthesis by `make signoff`; no ECO was made on the release databases. Before release 1.0, a
closure change went into rtl/ with the report that called for it, and the bench passed unchanged:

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
withdrawn macro, the flows of both levels from synthesis to GDS with their repair on the extracted
routed database, scan through all eight slice chains and the nine top chains, the own checks
(floorplan, supply, insertion and skew, SLVT share, layers, channels, the 80 SRAMs), flat timing of
both levels with the chip's insertion and skew, the hand-off views of both levels, and sign-off:
SIGNOFF PASS at both levels in `make signoff` and in the release runs of `release-c1acdbd`
(release 1.1), as in `release-7659d53` (release 1.0) before it.

The top's last open check was slew. The routed top had 67 pins over the limit before repair, and
six of them, at the far end of long wires from strong drivers, stayed through three rounds of
repair_design because its own estimate read them under the limit. The repair rounds now put a
repeater halfway along each net whose extracted slew is still over the limit (ac03a56), and
sign-off reads no pin over the limit at any corner (`top-route-ac03a56`, `release-c1acdbd`).

The withdrawn macro is in none of the twelve netlists and DEFs of the release 1.1 build. The
check's output from its `make signoff`:

```
ok   build/adm_slice/synth/orfs/results/asap7/adm_slice/base/1_2_yosys.v: 0 x fakeregfile_128x64 (68 modules)
ok   build/adm_slice/synth/1_synth.v: 0 x fakeregfile_128x64 (68 modules)
ok   build/adm_slice/place/3_place.def: 0 x fakeregfile_128x64 (72713 components)
ok   build/adm_slice/final/6_final.v: 0 x fakeregfile_128x64 (1 modules)
ok   build/adm_slice/final/6_final.def: 0 x fakeregfile_128x64 (390037 components)
ok   build/handoff/adm_slice/adm_slice.v: 0 x fakeregfile_128x64 (1 modules)
ok   build/adm_top/synth/orfs/results/asap7/adm_top/base/1_2_yosys.v: 0 x fakeregfile_128x64 (22 modules)
ok   build/adm_top/synth/1_synth.v: 0 x fakeregfile_128x64 (22 modules)
ok   build/adm_top/place/3_place.def: 0 x fakeregfile_128x64 (32477 components)
ok   build/adm_top/final/6_final.v: 0 x fakeregfile_128x64 (1 modules)
ok   build/adm_top/final/6_final.def: 0 x fakeregfile_128x64 (323219 components)
ok   build/handoff/adm_top/adm_top.v: 0 x fakeregfile_128x64 (1 modules)
check_withdrawn_macro: 12 files, 0 failed
```

Open, each listed in signoff/pending as a note against the plan (no check of the sign-off command
reads them):

- The slice's size against the plan: 69,396 cells synthesized with the RTL of release 1.1 (67,928
  in release 1.0) against the planned 24,000. The plan was corrected to the measured size; the
  specification's cell figures are estimates.
- The top's die against the plan: 931.8 x 313.2 um against the planned 700 x 250 um, within the
  specification's 296,000 um2.

Figures that rest on the typical-only SRAM views (the slice's Liberty models, paths through an
SRAM, flat timing, power and IR) are estimates, as doc/integration.rst lists.

## Use

The sign-off command `signoff` (installed on the machine, version 1.6d) is the project's sign-off;
only its SIGNOFF PASS counts as signed off. The flow also needs OpenROAD with OpenROAD-flow-scripts
and the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog 13 and tclsh, all as
installed on the machine. The protocol models need rumur (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command, in three lanes side by side on `NUM_CORES` threads: lock, design, bench, mutants and coverage at the top; the slice through global placement with its early sign-off, and beside it the legalized placement (without repair) with the floorplan and scan check and the supply and grid check; the top synthesis with its early sign-off, then the slice's coverage. A clean clone of dd11237 passed in 1,448 s (24 minutes) at the default `NUM_CORES` of 14 on a machine that was also routing the top, most of it the top's mutant check (runs/ci-b15ef98.rst). The lanes of 0087175 were estimated at about 1,130 s (19 minutes) at 14 on an idle machine, from their parts timed on 3 cores; the CI runs of the landings of 98fac5f and 8afbadd on a clean checkout passed in 1,185 s (19.75 minutes) and 951 s (15.9 minutes), and a clean clone of e6c4f85 with an empty HOME in 862 s (14.4 minutes) at `NUM_CORES=6` beside a build of both levels. A clean clone of a7ba9c4 with an empty HOME passed in 617 s (10.3 minutes) at the default 14 on an idle machine. A clean clone of c115f18, with the flat timing check's test chip as an eleventh step, passed in 1,123 s at `NUM_CORES=6` beside the top's routed repair. A clean clone of b6ab51a with an empty HOME passed in 1,118 s at `NUM_CORES=6` beside the top's routed repair. The sign-off's own steps ahead of the first mutant then set the time (runs/ci-0087175.rst) |
| `make xcheck`, `make bank-map`, `make test-checks` | the four-state check, the bank map against doc/bank_map.rst, and the placed slice's own checks on their bad inputs; part of `make signoff`, outside CI |
| `make place picture` | the slice through detailed placement and its picture |
| `make backend` | the slice's clock tree, routing, routed repair, ECO (flop and logic VT swaps), two rounds of useful skew and hold repair, a round that gives the launching registers of setup misses still left the x4 flop, a round that moves each SRAM clock buffer from its row end to the nearest supply strap, the ECO again, a hold round and a last VT swap of the logic on any path still missing setup (`make eco-rounds`), final database, GDS, abstract and timing views |
| `make repair` | the slice's slew and hold repair on the extracted routed database (sizing before buffering, no setup moves or gate clones), with only the changed nets routed again and a retry where the router stops with DRT-1231; in `make backend` since its route held after extraction (`ECO_INPUT` defaults to it; runs/slice-repair-extracted.rst, runs/slice-eco-4657c1b.rst) |
| `make rc-correlation` | the slice's placement and global-route estimates against the extraction of its routed database, per layer, net and path (runs/slice-rc-correlation.rst) |
| `make views` | the hand-off views of both levels from their final databases, one folder a level under build/handoff (doc/integration.rst lists the files) |
| `make check-withdrawn` | counts `fakeregfile_128x64` in every netlist and DEF that the flows and `make views` write, and fails on a file that is missing |
| `make top-global-route`, `make top-finish`, `make top-gds` | the top's power grid, clock tree, routing and GDS |
| `make top-repair` | the top's repair on its extracted routed database, in up to three rounds, each on the extraction of the one before (a round with nothing to repair starts no router): `mgmt_clk` port repeaters, slew with BUFx4f and stronger wire buffers, a BUFx12f halfway along each net whose extracted slew the resizer leaves over the limit, setup within 10 ps and hold, with only the changed nets routed again and a retry where the router stops with DRT-1231; in the chain to `make top-finish` (runs/top-repair-68a78b5.rst) |
| `make top-flat-estimate` | flat timing of the top's tree stage (placement parasitics) beside the routed slice's netlist and SPEF, judging the chip's insertion and skew and printing setup and hold, which the routed repair has yet to close |
| `make top-rc-correlation` | the top's global-route and placement estimates against its extraction, per layer, net and path |
| `make top-ir` | static drop of each top rail on the pdn database, with sign-off's resistances and bump points, worst node by layer from M9 to the slice pins |
| `make top-check`, `make top-flat-timing` | the top's own checks on its latest database; both levels' final netlists and SPEF in sta, each mode and corner, with the chip's insertion and skew and the setup and hold of what each mode's SDC constrains: a negative slack, or a check with no constrained path, is a miss (`top-flat-timing-damaged` must miss insertion and skew on one bad input and setup and hold on another) |
| `make test-flat-timing` | the flat check and its damaged target on a small chip of ASAP7 cells in tests/cases/flat_timing, in under a minute with the kit alone: it must pass as it is and miss on each bad input; part of `make signoff`, outside CI |
| `make top-routed-picture` | the routed top drawn from its GDS |
| `make top-check-scan-shift` | a random stream through the nine top chains, top netlist and eight slice netlists in Verilator (`top-check-scan-shift-cut` must fail) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, the own checks and each own check on its bad input (hours, outside CI). The slice is built by a make of its own, then the top by one that takes the routed slice's abstract and views (`SLICE_SOURCE=routed`; without it a top target takes the placed slice's abstract and stand-in views until the routed ones exist). The slice runs at 8 threads a stage, the top at 4 to placement, 8 after it and 14 in its detailed routes. A top sign-off run at 14 cores takes up to 37 GB, so no other sign-off run may share a 47 GB machine with it |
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
