top-route-ac03a56
=================

The top with the RC fitted to its extraction (``top-rc-correlation``), routed for the first time,
in the build that ``make signoff`` started from a clean checkout (build folder empty, flow of
ea690ad to global route, see ``flow-factor-a901aa0``). The detailed routes ran at 14 threads,
everything else at the flow's defaults.

Detailed route and the first repair rounds
------------------------------------------

At 14 threads the detailed route took 31 min 36 s (peak 21.0 GB), against 2 h 24 min at 8
threads for ``top-backend-41f9d1c``, and left no violation. Each repair round's route took about
22 minutes, however few nets it had to route, because the router's first passes run over the
whole die::

   [INFO DRT-0267] cpu time = 06:04:40, elapsed time = 00:31:36, memory = 16033.39 (MB), peak = 20955.34 (MB)
   repair route: detailed route 1360 s
   repair route: 0 violations left by the router

The rounds of the flow of 0b29374 read, from the extraction of each round's input (SS):

=================  ==========  =========  ===========  ====================================
database           setup WNS   hold WNS   slew pins    the round's edits
=================  ==========  =========  ===========  ====================================
detailed route     +18.2 ps    +1.1 ps    67           190 cells, 362 nets routed again
round 1            +19.5 ps    +8.6 ps    9            15 cells, 30 nets
round 2            +19.0 ps    +10.0 ps   6            2 cells, 4 nets
=================  ==========  =========  ===========  ====================================

The routed top thus starts with 67 slew pins where the top of ``top-repair2-ed2e843`` had 118,
and two rounds leave 6, as there. No setup or hold miss appears at any step.

Six pins that repair_design leaves
----------------------------------

The six pins left after round 2 were the same after round 3's repair_design, at the same slews
(``ELECTRICAL after repair_design: 6 slew``), and all six stood at the same slews, within 0.2 ps,
in the list of the detailed route, through every round::

   wire7111/A                            320.0  352.3  -32.3 (VIOLATED)
   wire7719/A                            320.0  341.0  -21.0 (VIOLATED)
   wire8282/A                            320.0  338.8  -18.8 (VIOLATED)
   wire7304/A                            320.0  336.4  -16.4 (VIOLATED)
   wire7060/A                            320.0  335.0  -15.0 (VIOLATED)
   wire7063/A                            320.0  329.4   -9.4 (VIOLATED)

Each is the input of a BUFx16f 130 to 160 um from its driver, a BUFx16f (the ``max_length*``
buffers of the global-route stage) or a BUFx24, and five of the six nets also load a slice pin.
repair_design saw them violate on the extraction and still changed neither driver nor wire in
three rounds. We read this as its own estimate of these wires falling under the limit, which we
did not print. The slew builds up along the wire, so a repeater on the wire is the fix.

The repair rounds therefore now split each load pin still over the limit on its extracted net
from its driver (ac03a56): a BUFx12f at the midpoint between the driver and the load, which takes
that load alone. On the database of round 2, with the extraction of round 2 (a trial session at 2
threads, output outside the build)::

   repair: wire7111/A split from its driver at 250.7 160.5 um, repeater at the midpoint
   ...
   repair: 6 loads split from their drivers
   ELECTRICAL after the splits: 0 slew, 0 capacitance violations
   repair: 8 cells new, moved or resized; 16 nets to route, 31602 wires kept, 8 dropped

The count after the splits rests on estimates (the new nets have no parasitics yet). The change
reruns the three rounds, and each is judged by the extraction of its route in the next round.

Rounds with the splits
----------------------

``make signoff`` went on at ac03a56 in the same build folder. The digests kept every database up
to the detailed route and its extraction, and the three rounds ran again:

=================  ==========  =========  ===========  ====================================
database           setup WNS   hold WNS   slew pins    the round's edits
=================  ==========  =========  ===========  ====================================
detailed route     +18.2 ps    +1.1 ps    67           6 splits; 196 cells, 374 nets (25 min)
round 1            +19.5 ps    +8.6 ps    3            19 cells, 37 nets
round 2            +18.8 ps    +10.0 ps   1            3 cells, 6 nets
=================  ==========  =========  ===========  ====================================

The six split pins are gone from the extraction of round 1. The three pins left there are new
nets of round 1, each driven by a BUFx4f that repair_design chose on a net without parasitics
(``u_cfg_master/wire2119/A`` 345.5 ps, and two lane repeaters at 340.6 and 340.2 ps), the pins
that round 2 had also found before the change; round 2's repair_design took them (0 pins on its
estimate) and split nothing. The route of round 1 peaked at 27.7 GB.

The pin left by round 2 is again on a net that the previous round's repair_design made,
``u_cfg_master/wire1598/A`` at 340.6 ps, which round 3's repair_design took on its estimate.
Each round's new nets are sized without parasitics, so the last round's are judged only by the
final extraction, and no round follows it.

Final database
--------------

Round 3 split nothing and routed 6 nets (1,235 s, no violation). The finish stage's extraction
reads setup +18.9 ps and hold +10.0 ps at SS with 28,641 cells. The slew on that database, read
in a session of its own with the final SPEF at the slow and fast corners (the flow's view, not
sign-off's, and without the typical corner)::

   FINAL ELECTRICAL: 0 slew, 0 capacitance violations

Not run yet
-----------

The build was stopped during the own checks of ``make signoff``, after the top's GDS and both hand-off
folders. The rest of the own checks and both sign-off runs of this ``make signoff`` are
still to come, in the same build folder, where every finished stage stands. The slew of the top
is therefore not judged by sign-off in this build: the last sign-off figure is that of
``top-repair2-ed2e843`` (6 pins).
