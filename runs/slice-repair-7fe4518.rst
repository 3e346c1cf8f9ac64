slice-repair-7fe4518
====================

The slice with the source queue (R4-1), built from synthesis to its final database and views by
``make place backend`` at 8 threads a stage, in an empty build folder. The RTL is that of 7fe4518
(a source queue of 12 inputs and the reserve at 10); the flow is that of release 1.0 with a third
routed round (5ab5ade, launch.tcl of e4aa593).

Two builds came before it. With the same RTL (c218171) the slice reached detailed route with the
same figures stage for stage, and was stopped there when the queue was enlarged. With a queue of
18 and the reserve at 17 (2276be0) synthesis gave 12,088 um2 of cells against 11,757 um2 at
release 1.0, placement 55.0% and -60.0 ps, and global route -77.4 ps and -12.1 ns after repair
against -45.1 ps and -4.3 ns with 12 inputs, so the queue went back to 12 (design review R4-5).

Stages
------

=============================  ============  ==========  =========  ==========
stage                          setup WNS     setup TNS   hold WNS   cells
=============================  ============  ==========  =========  ==========
placed                         -36.2 ps      -0.32 ns    not read   69,118
clock tree, repaired           -46.1 ps      -4.20 ns    0.0 ps
global route, repaired         -45.1 ps      -4.32 ns    -2.4 ps
routed, extracted              -50.1 ps      -4.00 ns    -1.3 ps
ECO swaps                      -21.7 ps      -0.40 ns    0.0 ps     74,777
skew round 1 (39 flops)        -20.6 ps      -0.05 ns    0.0 ps
skew round 2 (none fit)        -20.5 ps      -0.05 ns    0.0 ps
=============================  ============  ==========  =========  ==========

Setup is at SS and hold the worst of SS and FF, from each stage's own extraction.

The misses after the skew rounds
--------------------------------

Round 2 left eight setup misses and gave none of them a later clock: seven end at output ports
and one at an SRAM write pin, so none ends at a flop. The worst were crossbar response registers
placed beside the lane logic that also loads them, 60 um north of their port buffers on the
spine edge::

   u_owner/xbar_rsp_out[20]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)   fanout 2   14.3 fF   162.4 ps slew   108.4 ps
   u_owner/_44871_/Y (INVx3_ASAP7_75t_SL)                                                               27.0 ps
   output1197/Y (BUFx4f_ASAP7_75t_SL)                                                                   29.1 ps
   -16.2 ps slack (VIOLATED)

A x1 flop drives that wire. A third round (``flow/adm_slice/launch.tcl``) gives the launching
register of each miss left the x4 flop of its Vt, then repairs hold and routes the changed nets as
the skew rounds do. With output ports alone it gave -0.1 ps on one bank write launched by a
free-count register (x1, 113 ps slew), so the round takes every launching register:

::

   launch: 8 setup misses, 8 launching registers resized

The round then routed 42 nets (one DRT-1231 stop, cleared by the retry, 484 s) with no violation
left, and the final extraction reads no setup or hold miss at SS or FF::

   TIMING final
     slow  setup WNS      0.0 TNS        0.0  hold WNS      0.0 TNS       0.0 (ps)
     fast  setup WNS      0.0 TNS        0.0  hold WNS      0.0 TNS       0.0 (ps)

Sign-off
--------

``signoff run signoff/adm_slice.toml -j 10`` on this build read SIGNOFF FAIL: 27 checks passed,
and ir and record failed::

   PASS  slack        36 of 36 items passed, 354 s
   PASS  gatesim      24 of 24 items passed, 964 s
   PASS  drc          3 of 3 items passed, 936 s
   FAIL  ir           1 of 2 items passed, 1295 s
           fail drop/VDD: 1.2536 % (at most 1), 8.77 mV at clkbuf_sram_5 (67.176, 106.65)
   FAIL  record       17 of 19 items passed, 0 s
           fail synth_cells: 69396, recorded as 67928 (within 1.36e+03)
           fail timed_endpoints: 29584, recorded as 28624 (within 572)

=============================  ==================  ==================
figure                         release 1.0         this build
=============================  ==================  ==================
setup slack, SS                +0.15 ps            +0.07 ps
hold slack, FF                 +5.3 ps             +6.1 ps
synthesized cells              67,928              69,396
power                          68.04 mW            68.57 mW
static IR drop, VDD            0.86%               1.25%
clock skew, sign-off's view    71.5 ps             67.2 ps
mutants caught                 28 of 30, 19 of 20  28 of 30, 19 of 20
lines and branches covered     99.5%, 97.6%        99.2%, 97.4%
=============================  ==================  ==================

The record check compares with the figures of release 1.0 in runs/signoff.csv, and the source
queue moved two of them by more than 2%. They are to be recorded from a sign-off run of this
build with ``--record``, which was not made.

The IR drop is worst at the supply pins of two SRAM clock buffers that stand side by side at the
end of a row next to an SRAM, near the slice's north edge (clkbuf_sram_5 and clkbuf_sram_6, both
at 67.18, 106.65 um), with the row's edge cell beside them. The flow places each SRAM clock buffer
beside its pin, as at release 1.0. Why that spot drops more than at release 1.0 was not found:
the grid and the buffer placement are the same, and power is within 1%. It stays open with its
figure (signoff/pending).

The slice's own checks of ``make signoff`` pass on this build::

   clock slow sinks  6940  insertion min  195.3 mean  230.7 max  262.5 ps  skew   67.2 ps
   clock fast sinks  6940  insertion min  127.0 mean  150.3 max  169.9 ps  skew   43.0 ps
   check_clock_tree: PASS
   check_vt_share: PASS (SLVT 21.5% of 74874 cells, limit 25%)
   check_layers: PASS (M1 to M6)
   scan_shift: PASS (6922 flops in 8 chains)

Not run on this build: ``make views`` (the hand-off folders) and the own checks' bad inputs.
