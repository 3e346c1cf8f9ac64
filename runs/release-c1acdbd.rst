release-c1acdbd
===============

The sign-off build of the design on main (release 1.0 with the repairs after it): ``make
signoff`` from a clean clone in an empty build folder, at the flow's thread counts, alone on the
machine. It began on a clone of 53f4be1 and, after the first start below, was started again on the
same clone pulled to c1acdbd, in the same build folder. The two commits differ in the Makefile and
flow/adm_top/top.mk only; the design files are those of 655c36d.

This record is in progress: the top was in its second routed repair round when it was last
written, and no own check or sign-off run of this build has run yet.

The slice
---------

``make place backend`` built the slice from an empty folder in 2 h 36 min (10:03 to 12:39), at 8
threads a stage: synthesis, floorplan, grid, scan, placement, clock tree, routing, the routed
repair, the ECO, the four routed rounds, the ECO again, the hold round, the last VT swap, the
final database, GDS and the three timing views. Every database of every stage has the same
sha256 as the one in the build folder of ``slice-repair-7fe4518`` and ``slice-ir-655c36d``, whose
stages were reached step by step; so do the final DEF, netlist, abstract and Liberty views. The
final GDS and SPEF differ only in the date that each writes in its header. The final stage's own
extraction reads::

   TIMING final
     slow  setup WNS      0.0 TNS        0.0  hold WNS      0.0 TNS       0.0 (ps)
     fast  setup WNS      0.0 TNS        0.0  hold WNS      0.0 TNS       0.0 (ps)

The first start: the top on stand-ins
-------------------------------------

In the first start (53f4be1), one make built both levels. The top's stages chose the slice's
abstract and timing views with ``$(wildcard ...)`` when make started, before the slice existed, so
the whole top back end ran on the abstract written from the placed slice and on the stand-in
Liberty views that scripts/slice_timing_placeholder.py writes from the port budgets, although the
routed slice's views were written at 12:39, before the top's floorplan. The top's floorplan log
named the other abstract::

   [INFO ODB-0227] LEF file: build/adm_top/slice_abstract/adm_slice.lef, created 1 library cells

where the build of ``top-repair-655c36d`` had read ``build/adm_slice/final/adm_slice.lef``, and the
repair after its clock tree met the stand-ins' limits::

   first start (stand-in views)              top-repair-655c36d (routed views)
   [INFO RSZ-0034] Found 542 slew violations.     [INFO RSZ-0034] Found 268 slew violations.
   [INFO RSZ-0036] Found 431 capacitance violations.  [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 2698 buffers in 1925 nets.  [INFO RSZ-0038] Inserted 2802 buffers in 1805 nets.

The run was stopped in the top's first routed repair. Release 1.0's ``make signoff`` had the same
rule; it was stopped by the machine and resumed twice (``release-7659d53``), and its record does
not say which abstract its top's floorplan read, so whether its top met this is not known here.

Since c1acdbd, ``make signoff`` builds the slice in a make of its own (``make place backend``) and
then the top in a second one with ``SLICE_SOURCE=routed``, which names the routed slice's abstract
and views whether they exist or not; a value other than ``routed`` or empty stops make. With the
change the top's digests name ``build/adm_slice/final/adm_slice.lef`` again, whose sha256 is the
one in the digests of ``top-repair-655c36d``, so the top was built again from its floorplan.

The top, second start
---------------------

From c1acdbd the top's make read ``build/adm_slice/final/adm_slice.lef`` and the routed slice's
views. Its floorplan, tap cells, placement, grid, clock tree, global route (14:15), detailed route
(14:50, 35 min at 14 threads) and first routed repair round (15:22) each wrote a database with the
same sha256 as the one in the build folder of ``top-repair-e4aa593`` and ``top-repair-655c36d``.
The second repair round was routing when this was written.
