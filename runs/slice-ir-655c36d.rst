slice-ir-655c36d
================

The slice of ``slice-repair-7fe4518`` (RTL of 7fe4518, the source queue) taken on from its third
routed round by the stages that commits 7e5aa35 and 655c36d add to ``make backend``, at 8 threads
a stage in the same build folder. Every stage up to the third round is that build's, unchanged.

The cause of the IR drop
------------------------

The sign-off run of ``slice-repair-7fe4518`` read 1.25% of VDD at the supply pins of
``clkbuf_sram_5`` and ``clkbuf_sram_6``, the write and read clock buffers (BUFx12) of ingress bank
2. Its voltage file shows the drop falling along one M1 rail, from 8.77 mV at the buffers to
3.9 mV at 70.8 um::

   clkbuf_sram_5,VDD,M1,67.1760,106.6500,0.691225
   clkbuf_sram_6,VDD,M1,67.1760,106.6500,0.691225
   clkbuf_leaf_107_clk_regs,VDD,M1,68.4720,106.6500,0.692875
   u_decision/stage_q\[5\]\[21\]$_DFF_P_,VDD,M1,70.7670,106.6500,0.696331

The tree stage places each SRAM clock buffer beside its clock pin, which is at the end of a row
next to the macro's halo. The core grid's M5 straps stop at the halo, so the nearest via from the
M1 and M2 rails up to M5 stood 4.6 um away (at x = 71.77 um), and the two buffers of one SRAM,
legalized into adjacent rows, share the rail between those rows. All 18 SRAM clock buffers stood
1.6 to 4.6 um from such a via; the pair of ingress bank 3 read 0.82% on VSS in the same run.

The stages
----------

=====================================  ============  ==========  =========  =====================
stage                                  setup WNS     setup TNS   hold WNS   change
=====================================  ============  ==========  =========  =====================
third round (slice-repair-7fe4518)     0.0 ps        0.0 ns      0.0 ps
fourth round, final extraction         -3.6 ps       -10.2 ps    -1.4 ps    18 buffers moved,
                                                                            36 hold buffers,
                                                                            105 nets routed
VT-swap ECO on the fourth round        0.0 ps        0.0 ps      0.0 ps     17 swaps
hold round, final extraction           -0.3 ps       -0.3 ps     0.0 ps     36 hold buffers,
                                                                            72 nets routed
last swaps, final extraction           0.0 ps        0.0 ps      0.0 ps     1 swap
=====================================  ============  ==========  =========  =====================

Setup is at SS and hold the worst of SS and FF, from each stage's own extraction; the flow's
report reads 0.0 for no miss.

- Fourth round (``flow/adm_slice/supply.tcl``): each SRAM clock buffer whose rails reach a via to
  M5 only farther than a quarter of the strap pitch (1.35 um) moves along its row to the nearest
  strap, and only the moved buffers are legalized. All 18 moved, and each ended 0.13 to 1.36 um
  from a via (``clkbuf_sram_5`` and ``6`` at 70.58 and 71.33 um). The round's repair added 36 hold
  buffers and its route left no violation. The longer clock wires moved the SRAM clocks, and the
  owner banks' SRAM read-to-write paths missed setup by up to 3.6 ps.
- VT-swap ECO again (``eco.tcl`` and ``eco_apply.tcl`` on the fourth round): 9 flops to their
  SLVT twin, logic swaps, and two hold swaps, 17 in all. A sign-off run of this state passed every
  check but the two stale pending rows (below), with setup +0.18 ps and hold +0.007 ps at FF, the
  latter at five SRAM write pins of ingress bank 0 whose clock buffer had moved.
- Hold round: the repair stage on the ECO's extraction gave 35 endpoints its 6 ps hold margin
  (36 buffers, 34 of them on SRAM write data), and 72 nets were routed again. The final
  extraction then read one SRAM read path (bank 0 of the ingress to ``stored_data[18]``) 0.3 ps
  short at SS.
- Last swaps (``flow/adm_slice/last_swap.tcl``): on each path still missing setup, the logic cell
  with the longest delay that has a faster twin takes it, and flops keep their masters::

     last swap: u_ingress/_17784_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_L on the path to u_ingress/stored_data[18]$_DFF_P_/D (-0.25 ps)
     VT last swap: 74946 cells, SLVT 21.5%, LVT 18.9%, RVT 59.6%

Sign-off
--------

The run of the ECO's state (before the hold round), ``signoff run signoff/adm_slice.toml -j 6
--record``, read SIGNOFF FAIL with 27 checks passing, ir 0.52% on VDD and 0.51% on VSS, and both
failures on the pending list's rows for ir and record, which nothing failed under any more::

   FAIL  ir           2 of 3 items passed, 1802 s
           fail pending/drop/VDD: nothing fails under the pending row adm_slice:ir:drop/VDD: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row adm_slice:record: remove the row

Both rows were removed. The run of the final database, ``signoff run signoff/adm_slice.toml -j 5
--record``, beside the top's flow::

   PASS  slack        36 of 36 items passed, 409 s
   PASS  ir           2 of 2 items passed, 1805 s
   PASS  gatesim      24 of 24 items passed, 2229 s
   PASS  drc          3 of 3 items passed, 2319 s
   PASS  mutants      2 of 2 items passed, 2872 s
   SIGNOFF PASS adm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record is not applicable in a run with ``--record``, which wrote this build's figures to
runs/signoff.csv.

=============================  ==================  ====================  ==================
figure                         release 1.0         slice-repair-7fe4518  this build
=============================  ==================  ====================  ==================
setup slack, SS                +0.15 ps            +0.07 ps              +0.63 ps
hold slack, FF                 +5.3 ps             +6.1 ps               +6.07 ps
synthesized cells              67,928              69,396                69,396
cell area                      9,841.5 um2         not read              10,023.2 um2
power (TT, workload)           68.04 mW            68.57 mW              68.57 mW
static IR drop, VDD            0.86%               1.25%                 0.52%
static IR drop, VSS            0.79%               0.82%                 0.51%
mutants caught                 28 of 30, 19 of 20  28 of 30, 19 of 20    28 of 30, 19 of 20
lines and branches covered     99.5%, 97.6%        99.2%, 97.4%          99.2%, 97.4%
=============================  ==================  ====================  ==================

The setup slack is at an SRAM write pin of owner bank 3 (from ``u_pool/pool_free_q[79]``), the
hold slack at ``u_owner/stage_cap[0][42]``. The worst VDD drop is now at the owner's SRAMs
(195.88, 64.8 um) and the worst VSS drop at a clock buffer (48.0, 58.86 um).

Not found: why the same buffers read 0.86% at release 1.0. That build's voltage files were not
kept, so its buffer positions were not compared.
