top-route-standin-5626008
=========================

The top was built from synthesis to its final database with every top change so far (the grid of
56a1119, the register tree of f86abca and d11428c, the lane trunks of 46ab066 and 9ba9388, the
constant reserved bits of 6577ad2), beside the slice's rebuild ``slice-backend-5626008``. So
that it could start before the slice was routed, it ran on the slice's placed abstract and on the
stand-in timing views that top.mk writes from the slice's port budgets, in a build folder of its
own. Synthesis, floorplan and placement ran at 4 threads, the later stages at 6.

The stand-in views take the slice's insertion as one number (``SLICE_LATENCY``) at SS and half of
it at FF. The first attempt used the default 280 ps and was stopped at global route, since the
routed slice of this flow reads a mean of about 234 ps at SS and 151 ps at FF. The second used
245 ps. The routed slice measures FF at 0.64 of SS, not 0.5, so the stand-in clocks the slices'
registers early at FF and the top's hold into the slices reads worse than it is.

Stages
------

Flow figures on the stand-in views, with the platform's RC values before routing and the
extraction after it.

=======================  ======  ========================  =======================  =========
stage                    cells   setup WNS / TNS, SS       hold WNS / TNS           finished
=======================  ======  ========================  =======================  =========
placement                18,294  +61.8 ps                  not run                  09:46
tree, repaired           25,649  -94.5 ps / -4.94 ns       -34.2 ps / -17.83 ns     10:33
global route, repaired   27,003  -133.1 ps / -12.16 ns     -28.3 ps / -13.68 ns     11:12
detailed route           27,003                                                      14:17
final, extracted         27,003  -64.7 ps / -18.98 ns      -10.5 ps / -4.34 ns      14:21
=======================  ======  ========================  =======================  =========

The register tree kept 7 delay buffers and estimated the chip at 516.5 ps of insertion and
35.5 ps of skew at SS (316.8 ps and 23.5 ps at FF) against the stand-in slices. The failing
endpoints of the final database all lie at slice pins:

::

   FAILING max endpoints
     slice rst_n                                   2  worst    -64.7 ps
     slice rel_data                              256  worst    -39.7 ps
     slice enq_data                              256  worst    -39.6 ps
   FAILING min endpoints
     slice rel_data                              256  worst    -10.5 ps
     slice enq_data                              256  worst    -10.5 ps

The same ports fail setup and hold, which shows the stand-in's window rather than the top's logic:
the ingress ports pass from the top's inputs to the slices with 500 ps and 600 ps of budget on the
two sides, and the stand-in's FF latency moves the hold edge. The crossbar lanes, which failed by
up to -97.2 ps in ``top-backend-d09cc34``, no longer appear among the failing groups.

Detailed route
--------------

The route converged in five passes (14,320, 1,698, 1,043, 29 and 0 violations), in 3 hours 1
minute on 6 threads with a peak of 18.5 GB, on a machine that also ran the slice's route, repair
and sign-off. The first pass of ``top-route-6af1155`` had ended at 15,696. The routed wire is
1,466,669 um. The slice's routed abstract blocks 0.6 um more of its east edge on M1 to M6 than the
placed abstract that this top was routed against, so the merged layout may hold shorts there that
only a DRC run on it would show.

Netlist names
-------------

This is the first routed top with the lane trunks, and its final netlist declared 4,227 lane nets
under the names of their own repeaters, since ``insert_buffer`` appends the same number to both.
Sign-off's IR check stopped on it in Yosys:

::

   ERROR ir           0 of 1 items passed, 159 s
           error run: yosys exited with 1: .../layout/final.v:107441: ERROR: Failed to detect width for identifier \lane_u_slice_0_xbar_enq_data_4__head2970!

and the flat check could not annotate 412,354 SPEF pins on those nets. The flow now gives the nets
names of their own (080dc57). For the checks below, the final database of this run was written
again by a scratch script with the 4,227 nets renamed and extracted anew (setup -64.7 ps, TNS
-19.25 ns, hold -10.5 ps, as before), after which the flat check annotated every pin.

Flat over the chip
------------------

``make top-flat-timing`` read this top's renamed final netlist and SPEF with the final netlist
and SPEF of ``slice-backend-5626008``, so this check sees the real slice. Linking and annotating
took 558 s a session. The functional mode at SS finished before the session ended:

::

   FLAT func slow chip clock clk: 54682 sinks, insertion 533.5 ps at u_pool_unit/size_q[30]$_DFF_P_/CLK, skew 115.8 ps (earliest u_slice_0/u_owner/g_queue[0].g_slot[3].key[5]$_DFF_P_/CLK)
   FLAT MISS func slow clock clk: skew 115.8 ps over 100 ps
   FLAT func slow setup WNS -29.4 ps, TNS -1354.3 ps, hold WNS 15.4 ps

=========================  ====================================  ====================================
func, SS                   ``top-backend-d09cc34`` (flat)        this top with the slice of 5626008
=========================  ====================================  ====================================
chip insertion             680.8 ps                              533.5 ps (595 ps allowed)
chip skew                  231.4 ps                              115.8 ps (100 ps allowed)
setup WNS                  -174.9 ps                             -29.4 ps, TNS -1.35 ns
hold WNS                   -129.0 ps                             +15.4 ps
=========================  ====================================  ====================================

The top's registers arrive at 477.6 to 533.5 ps (late) and the slices' at 417.7 to 493.0 ps, so
the register tree built against a 245 ps stand-in sits about 30 ps late on the real slice. The
earliest sink is a slot-gated register in slice 0, the slice's own earliest (188.0 ps alone). The
shift mode and the FF corner were still running when the session ended and have no result.

IR drop
-------

``signoff run signoff/adm_top.toml --only lock,ir -j 4`` on the renamed final database, with the
slice's final views, finished VSS before the session ended: 0.38% (2.65 mV worst), against 8.45%
on the old grid in ``top-backend-d09cc34``. VDD was still running, so the check has no verdict.

Open
----

- The top has not been built on the routed slice of 5626008, so no sign-off run judges it, and
  its timing against real slice views is known only through the flat check above.
- The top's RC has not been fitted to its extraction.
- No GDS was streamed for this top.
