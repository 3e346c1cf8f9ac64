Releases
========

Each release is one ``make signoff`` from a clean checkout in an empty build folder, judged then
by ``signoff run --release`` at each level on the same build. Its record in runs/ holds the own
checks' output, both sign-off verdicts and the hand-off checksums.

Release 1.1
-----------

Release 1.1 is release 1.0 with four repairs in the RTL, the checks and the flow (README, Repairs
after release 1.0; doc/design_review.rst, R4-1 to R4-8). Its design files are those of commit
c1acdbd, and the commits after it change documents and records only. The record of its build is
``release-c1acdbd`` in runs/.

- Releases and refunds reach each slice's ingress coalescer through a 12-input source queue with a
  refund reserve, so none is lost at the source.
- The pool used counts have 21 bits and follow every charge.
- Both reset pins pass two plain flip-flops for both edges, so the slices enter reset at one clock
  edge.
- ``make top-flat-timing`` misses on a negative setup or hold slack in any mode and corner.

The repairs went into rtl/, the checks and the flow; no ECO was made on the release 1.0 databases.
``make signoff`` builds both levels from synthesis, with every routed round and ECO as a stage of
the build. Since c1acdbd it builds the slice in a make of its own and then the top on the routed
slice's abstract and views (``SLICE_SOURCE=routed``).

Both levels are signed off. ``make signoff`` in a clean clone with an empty build folder (begun at
53f4be1 and started again twice at c1acdbd on the same clone and folder, the stage digests keeping
each finished stage) read::

   SIGNOFF PASS adm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS adm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and ``signoff run --release`` at each level on the same build, from a checkout of c1acdbd::

   SIGNOFF PASS adm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS adm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check, which compares signoff/'s limits with the specification's, found none beside
the clone of ``make signoff`` and was not applicable there; it passed in the release runs.

Every own check of ``make signoff`` passed: flat timing over both levels in both modes at SS and
FF with the chip's insertion and skew, scan shift through the slice's 8 chains and the top's 9, the
slice's clock tree, SLVT share and layers, the top's channels, layers, SLVT share and 80 SRAMs, the
four-state check, the bank map and the withdrawn macro. Each own check also failed on its own bad
input, as it must.

The release holds the parts that release 1.0 lists below, at c1acdbd, and its hand-off views are
written by ``make views`` as before. ``make signoff`` rebuilt the databases, GDS, SPEF and hand-off
views in about 7 h 40 min of machine time over its three starts, with the thread counts that the
flow pins; runs/release-c1acdbd.rst gives the times of each start and the hand-off checksums.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from the release 1.1 build: sign-off's from its release runs, the flat
figures from ``make top-flat-timing`` over both final netlists, the rest from the own checks of
the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1
   * - decision latency, port to port
     - at most 9 cycles
     - exactly 9 for each of 12,008 decisions, on the RTL and on both final netlists
   * - decisions per cycle
     - at least 8.0
     - 8.000 in every cycle of the 1,200-cycle window (625 ppm egress busy denials)
   * - setup and hold, slice
     - 800 MHz at SS and FF, 5% OCV, 40 ps setup and 8 ps hold uncertainty
     - setup +0.63 ps at SS, hold +6.07 ps at FF
   * - setup and hold, top
     - same
     - setup +13.8 ps at SS, hold +10.2 ps at FF
   * - setup and hold, flat over both levels
     - same, in both modes
     - func: setup +0.6 ps and hold +11.0 ps at SS, hold +5.2 ps at FF; shift: hold +11.0 ps at
       SS and +6.1 ps at FF
   * - slew
     - at most 320 ps
     - slice none over, worst 271.3 ps at SS; top none over, worst 315.6 ps at SS
   * - clock insertion, chip
     - at most 595 ps
     - 501.8 ps at SS, 349.5 ps at FF
   * - skew, chip
     - at most 100 ps
     - 77.6 ps at SS, 68.3 ps at FF
   * - static IR drop
     - 3% a rail, 1% slice and 2% top
     - slice 0.52% (VDD) and 0.51% (VSS), top 1.65% and 1.82%, together 2.17% and 2.33%
   * - SLVT share
     - at most 25%
     - slice 21.5%, top 13.4%
   * - slice outline
     - 23,790 to 24,760 um2 at 52% utilization
     - 220.32 x 110.16 um (24,270.5 um2)
   * - top outline
     - at most 296,000 um2, channels at most 12 um
     - 931.8 x 313.2 um (291,847 um2), channels 9.94 um
   * - cells
     - slice 48,000 in the limits (sign-off allows 1.5 times), top 32,000
     - slice 64,323 logic cells of 69,396 synthesized (74,946 routed), top 28,093 routed
   * - coverage
     - 90% of lines and branches
     - slice 99.2% and 97.4%, top 99.1% and 96.9%
   * - mutants
     - 26 of 30 and 14 of 20 in control
     - slice 28 of 30 and 19 of 20, top 26 of 30 and 18 of 20
   * - withdrawn macro
     - in no netlist or DEF
     - none in the twelve netlists and DEFs of both levels

Figures that rest on an SRAM arc, the flat timing through the slices, and the power and IR figures
are estimates, because the kit's SRAMs have only a typical Liberty view, read at every corner
with 10% derated each way.

Open items
~~~~~~~~~~

Release 1.1 is signed off at both levels. These items remain in signoff/pending as notes against
the plan, with their figures:

- The slice's size: 69,396 cells synthesized with the RTL of 7fe4518 against the planned 24,000
  (limit 48,000). The owner is most of it, and EGRESS_ACCEPT between 2 and 4 moves it by under
  2%.
- The top's die: 931.8 x 313.2 um from the measured slice outline, against the planned 700 x 250
  um. It meets the specification's 296,000 um2.

Mutant survivors: the slice's 18, 21 and 105, the top's 8, 10, 13, 20 and 92, 109.

Release 1.0
-----------

Release 1.0 of Ibanda-ADM is the admission controller at full size: eight hardened ``adm_slice``
partitions in ``adm_top``, 931.8 x 313.2 um with 80 SRAM macros, at 800 MHz on ASAP7. It was built
by ``make signoff`` from a clean checkout in an empty build folder, and then judged by
``signoff run --release`` at each level. The record of that build is ``release-7659d53`` in runs/.
The design files of 1.0 are those of commit 7659d53, and the commits after it change documents
and records only.

Both levels are signed off. ``make signoff`` of 7659d53 in the release build and the release runs
on the same build each read::

   SIGNOFF PASS adm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS adm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of ``make signoff`` passed as well: flat timing over both levels in both modes at
SS and FF with the chip's insertion and skew, scan shift through the slice's 8 chains and the
top's 9, the slice's clock tree, SLVT share and layers, the top's channels, layers, SLVT share and
80 SRAMs, the four-state check, the bank map and the withdrawn macro. Each own check also failed
on its own bad input, as it must.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL of both levels, frozen at e94d0a2, with the closure changes that the README lists
     - rtl/
   * - reference model, self-checking testbench with the sustained workload, four-state bench
     - tb/, tests/cases/
   * - constraints of the functional and scan shift modes at both levels
     - constraints/
   * - synthesis, scan, floorplan, power grid, placement, clock tree, routing, repair and ECO
       stages of both levels, and the own checks
     - flow/, scripts/
   * - sign-off configurations, the specification's limits and the pending list
     - signoff/
   * - specification, plan, design review, integration notes, bank map, protocol models
     - doc/, model/
   * - run table, run records and layout pictures
     - runs/
   * - hand-off views of both levels: GDS (the top's with the eight slices in it), netlists, the
       slice's abstract, the slice's Liberty at SS, TT and FF, SPEF and the SDC of each mode
     - ``make views``, written under build/handoff/ and listed in doc/integration.rst

The databases, GDS, SPEF and logs are not committed. ``make signoff`` rebuilds them from the
committed files in about six hours of machine time with the thread counts that the flow pins.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from the release build. Sign-off's figures are those of the release runs,
the flat figures those of ``make top-flat-timing`` over both final netlists, and the rest those of
the own checks of the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
   * - decision latency, port to port
     - at most 9 cycles
     - exactly 9 for each of 12,008 decisions, on the RTL and on both final netlists
   * - decisions per cycle
     - at least 8.0
     - 8.000 in every cycle of the 1,200-cycle window (625 ppm egress busy denials)
   * - setup and hold, slice
     - 800 MHz at SS and FF, 5% OCV, 40 ps setup and 8 ps hold uncertainty
     - setup +0.15 ps at SS, hold +5.3 ps at FF
   * - setup and hold, top
     - same
     - setup +18.9 ps at SS, hold +10.0 ps at FF
   * - setup and hold, flat over both levels
     - same, in both modes
     - func: setup +0.2 ps and hold +14.6 ps at SS, hold +5.0 ps at FF; shift: hold +21.4 ps at
       SS and +6.2 ps at FF
   * - slew
     - at most 320 ps
     - slice none over; top none over, worst 316.8 ps at SS
   * - clock insertion, chip
     - at most 595 ps
     - 509.3 ps at SS, 355.8 ps at FF
   * - skew, chip
     - at most 100 ps
     - 92.2 ps at SS, 68.3 ps at FF
   * - static IR drop
     - 3% a rail, 1% slice and 2% top
     - slice 0.86% (VDD) and 0.79% (VSS), top 1.64% and 1.81%, together 2.50% and 2.60%
   * - SLVT share
     - at most 25%
     - slice 20.6%, top 12.9%
   * - slice outline
     - 23,790 to 24,760 um2 at 52% utilization
     - 220.32 x 110.16 um (24,270.5 um2)
   * - top outline
     - at most 296,000 um2, channels at most 12 um
     - 931.8 x 313.2 um (291,847 um2), channels 9.94 um
   * - cells
     - slice 48,000 in the limits (sign-off allows 1.5 times), top 32,000
     - slice 63,129 logic cells of 67,928 synthesized (73,885 routed), top 28,641 routed
   * - coverage
     - 90% of lines and branches
     - slice 99.5% and 97.6%, top 99.3% and 97.5%
   * - mutants
     - 26 of 30 and 14 of 20 in control
     - slice 28 of 30 and 19 of 20, top 26 of 30 and 17 of 20
   * - withdrawn macro
     - in no netlist or DEF
     - none in the twelve netlists and DEFs of both levels

The slice's size check counts its 63,129 logic cells, buffers and ties aside, against the 72,000
that sign-off allows. The plan's estimate of 24,000 cells was corrected to the measured size.

Figures that rest on an SRAM arc, the flat timing through the slices, and the power and IR figures
are estimates, because the kit's SRAMs have only a typical Liberty view, read at every corner
with 10% derated each way.

Open items
~~~~~~~~~~

The design is signed off at both levels. These items remain in signoff/pending as notes against
the plan, with their figures:

- The slice's size: 67,928 cells synthesized against the planned 24,000 (limit 48,000). The owner
  is most of it, and EGRESS_ACCEPT between 2 and 4 moves it by under 2%.
- The top's die: 931.8 x 313.2 um from the measured slice outline, against the planned 700 x 250
  um. It meets the specification's 296,000 um2.

The top's mutant survivors 9 and 18 are reached by no test within the specification, and old
survivor 23 left the draw with the owner's rework rather than through a better test
(runs/mutants-fc09d71.rst). The slice's survivors are 18, 20 and 105.
