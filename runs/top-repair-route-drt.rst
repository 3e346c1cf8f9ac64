top-repair-route-drt
====================

Why the route after the top's routed repair (``top-repair-68a78b5``) moved far more wires than the
repair changed. That route took 9,669 violations in its first pass, stopped with DRT-1231 in its
third after 1 h 50 min, and routed clean only on its retry, 2 h 4 min later; pool-unit nets that met
the slew limit before it came out longer, and 54 pins stayed over the limit.

We ran the router's first pass alone (``detailed_route -droute_end_iter 0 -verbose 1``, 7 threads,
OpenROAD 26Q2) on four databases, two at a time:

- **plain**: the routed top before the repair (route/5_2_route.odb of ``top-backend-41f9d1c``),
  unchanged;
- **reattach**: the same, with every signal wire detached and attached again, as the repair stage
  does around the resizer;
- **nofill**: the repair stage's output (route/5_3_repair_placed.odb of ``top-repair-68a78b5``,
  423 nets left without a wire) with its fill taken out (``remove_fillers``), as the slice routes
  its repair;
- **asis**: that output unchanged, run to the end of the pass with ``-output_drc``.

The router's progress lines:

::

   database   10% of the first pass   20% of the first pass   end of the first pass
   plain      0 violations            1 violation             stopped at 20%
   reattach   0 violations            1 violation             stopped at 20%
   nofill     156 violations          2116 violations         stopped at 20%
   asis       156 violations          2116 violations         9668 violations, 3,321 s

The repair route of ``top-repair-68a78b5`` read the same 156, 2,116 and 9,668 in its first pass.

What this shows:

- The kept wires are sound. The routed top and the same top with its wires detached and attached
  again route their first pass with no more than one violation.
- The fill is not the cause: with and without the restored decap cells the first pass reads the
  same counts. The slice routes its repair without fill, the top with it; that difference stands
  and does not matter here.
- The new nets are the cause. In the first three passes the router leaves every net that has
  wires alone (its incremental mode) and routes only the nets without; 7,549 of the 9,668 markers
  of the first pass name a net that the repair left without a wire, and the five nets with the
  most markers are new buffer nets in the pool unit and the configuration master (184, 128, 112,
  109 and 108 markers). From the fourth pass on, the router routes the nets at each marker again,
  kept ones too, and so the markers around the pool unit's new buffers spread into a reroute of
  their neighbourhood.

The markers by type: 3,649 shorts, 3,159 end-of-line keep-outs, 1,066 metal spacing, 712
end-of-line spacing, 600 cut spacing, 412 rechecks and 70 cut shorts.

What follows: the reroute cannot be avoided while the repair adds long buffer nets into the pool
unit, whose tracks are full. The flow therefore repairs in a second round on the extraction of the
first round's route (flow/adm_top/top.mk, ed2e843), which has far fewer pins to mend; its record is
``top-repair2-ed2e843``.

The sessions' scripts and logs were kept outside the repository; the marker counts above come from
the router's report of the asis session (9,668 markers) and the list of the 431 nets without a
wire in route/5_3_repair_placed.odb.
