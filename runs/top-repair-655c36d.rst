top-repair-655c36d
==================

The top with the repairs after release 1.0 on the slice of ``slice-ir-655c36d``, in the same build
folder. The slice's timing views changed (cell area and arcs by fractions of a picosecond), its
abstract did not, so ``make top-finish`` kept the top's synthesis, placement and grid of
``top-repair-e4aa593`` and ran again from the clock tree, at the flow's thread counts (8 a stage,
14 in the detailed routes). The top's flow is that of e4aa593; its RTL that of 7fe4518.

=============================  ==========  ==========  ================
stage                          setup       hold        slew pins (SS)
=============================  ==========  ==========  ================
placed (top-repair-e4aa593)    +96.3 ps    not read
clock tree, repaired           +54.7 ps    +10.0 ps
global route, repaired         +49.1 ps    +9.7 ps     1
routed, extracted              +12.8 ps    +8.3 ps     78
routed repair round 1          +13.5 ps    +10.1 ps    4
routed repair round 2          +13.8 ps    +10.2 ps    0
routed repair round 3, final   +13.8 ps    +10.2 ps    0
=============================  ==========  ==========  ================

The flow's own extraction, setup at SS and hold the worse of SS and FF. Global route found
1,513,583 um of wire with no overflow (M6 the fullest at 38.6%). The detailed route took 44 min 50 s
at 14 threads (peak 21.9 GB), longer than the 28 min of ``top-repair-e4aa593`` because the slice's
sign-off run shared the machine, and ended with no violation. The repair rounds resized or added
189, 16 and 1 cells and routed 367, 32 and 2 nets again, each with no violation left (1,824 s,
1,482 s and 1,396 s of detailed route). The final top has 28,093 logic cells (SLVT 13.4%).

The clock tree, at SS and FF::

     slow  chip insertion  513.7 ps, skew   83.1 ps
     fast  chip insertion  352.8 ps, skew   71.1 ps

Flat timing
-----------

``make top-flat-timing`` over both final netlists and their SPEFs, each mode and corner in a
session of its own, with the check that misses on a negative setup or hold slack. No session
reported a miss::

   FLAT func slow chip clock clk: 56607 sinks, insertion 501.8 ps at u_slice_5/u_owner/g_forward[3].g_hit[0].hit$_DFF_P_/CLK, skew 77.6 ps (earliest u_slice_0/u_owner/g_lane[7].half[14]$_DFF_P_/CLK)
   FLAT func slow setup worst path: 0.6 ps at u_slice_1/u_owner/u_counters.g_bank[3].u_bank/u_macro/wdata_in[0] from u_slice_1/u_pool/pool_free_q[79]$_DFF_P_/QN
   FLAT func slow hold worst path: 11.0 ps at u_slice_1/u_owner/g_forward[0].g_hit[10].hit$_DFF_P_/SI from u_slice_1/u_owner/g_forward[2].g_hit[3].hit$_DFF_P_/QN
   FLAT func slow setup WNS 0.6 ps, TNS 0.0 ps, hold WNS 11.0 ps
   FLAT func fast chip clock clk: 56607 sinks, insertion 349.5 ps at u_slice_5/u_owner/g_forward[0].g_hit[7].hit$_DFF_P_/CLK, skew 68.3 ps (earliest u_pool_unit/pool_free[74]$_DFF_P_/CLK)
   FLAT func fast setup WNS 249.3 ps, TNS 0.0 ps, hold WNS 5.2 ps
   FLAT shift slow chip clock clk: 10960 sinks have no arrival
   FLAT shift slow chip clock clk: 56607 sinks, insertion 501.8 ps at u_slice_5/u_owner/g_forward[3].g_hit[0].hit$_DFF_P_/CLK, skew 57.2 ps (earliest u_slice_0/u_ingress/store_word_q[13]$_DFF_P_/CLK)
   FLAT shift slow setup WNS 4492.6 ps, TNS 0.0 ps, hold WNS 11.0 ps
   FLAT shift fast setup WNS 4624.3 ps, TNS 0.0 ps, hold WNS 6.1 ps

The 10,960 sinks without an arrival in shift are slice registers behind clock gates whose test
enable the shift mode holds high (as at release 1.0). Flat hold at FF reads +5.2 ps, 0.9 ps under
the slice's +6.07 ps alone, which is more than the +0.007 ps that the slice read alone at five SRAM
write pins before its hold round.

Sign-off
--------

``signoff run signoff/adm_top.toml -j 12 --record`` on this build, alone with the top's flat
timing and own checks (at most 28 GB in use when read), read SIGNOFF PASS::

   PASS  slack        30 of 30 items passed, 187 s
   PASS  electrical   13 of 13 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 1093 s
   PASS  routing      6 of 6 items passed, 1203 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  mutants      2 of 2 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 2701 s
   SIGNOFF PASS adm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Record is not applicable in a run with ``--record``, which wrote this build's figures to
runs/signoff.csv (synthesized cells 21,650 against 22,439 at release 1.0).

=============================  ==================  ==================
figure                         release 1.0         this build
=============================  ==================  ==================
setup slack, SS                +18.9 ps            +13.8 ps
hold slack, FF                 +10.0 ps            +10.2 ps
worst slew (limit 320 ps)      316.8 ps at SS      315.6 ps at SS
power (TT, workload)           552.6 mW            556.7 mW
static IR drop, VDD and VSS    1.64%, 1.81%        1.65%, 1.82%
mutants caught                 26 of 30, 17 of 20  26 of 30, 18 of 20
lines and branches covered     99.3%, 97.5%        99.1%, 96.9%
=============================  ==================  ==================

The setup slack is at ``u_pool_unit/pool_free[6]`` (from ``sum_q[3]``), the hold slack at FF on a
scan path of ``u_mgmt_rx``. The mutants that survive are 8, 10, 13 and 20 of the full draw and 92
and 109 of the control draw, as in ``bench-ae4cfe8``. The IR drop is with each slice drawing its
own power.

Own checks on this build, as ``make signoff`` runs them: ``top-check`` (widest channel 9.94 um,
80 SRAM macros over 8 slices, 31,076 routed signal nets, 3,754 SLVT of 28,093 cells),
``top-check-scan-shift`` (56,928 flops in 9 chains), ``top-flat-timing`` and
``top-flat-timing-damaged`` (each bad input misses: insertion 930.7 ps and skew 506.6 ps with one
slice's tree slowed, and setup and hold with the data paths damaged), ``top-test-checks`` and
``check-withdrawn`` (0 of the withdrawn macro in each of the twelve netlists and DEFs) pass.
``make views`` wrote both hand-off folders. ``top-check-scan-shift-cut`` misses as it must on the
cut chain::

   MISS chain 2: the stream does not come back within 8000 cycles of its clock
   MISS the chains hold 49873 flops, the netlists 56928
