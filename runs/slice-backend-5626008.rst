slice-backend-5626008
=====================

The slice was rebuilt on a new machine from synthesis to GDS, views and a whole sign-off run, with
everything that earlier runs had measured stage by stage: the owner and pool port RTL of fc2a443
and f847ea0, the RC values fitted to extraction (5050f4b), the clock tree of be95bc6 with the
changes of 5626008, and the routed repair stage of 1857b11 in the chain (``ECO_INPUT`` set to its
database). Synthesis and placement ran at 8 threads, the back end at 8, beside the top's run at 6.

Tree changes of 5626008
-----------------------

At the tree stage of the first attempt the crossbar inputs carried up to five hold buffers each:

::

   Startpoint: xbar_enq_in_data[349] (input port clocked by clk)
                         950.0 1198.0 v input external delay
       ... hold8825, hold4727, hold8826 (BUFx2_R), input518, hold8827, hold4728 (BUFx2_R)
                               1408.9   data arrival time
                                  1.4   slack (MET)

At FF the same input needs about 32 ps of hold against the lane register, and the flow asked for
15 ps more. The BUFx2 hold buffers give about 12 ps each at FF and 35 ps at SS, so the hold fix
took about 175 ps of the input's 210 ps setup window at SS. Global route then read the crossbar
inputs worst (``slice-grt-f5f2a54``). The signoff notes give 4 to 6 ps as the hold that flat timing
reads worse inside a block, so the margin is now 8 ps. In the same stage the five delay buffers
that the balancer names inside a module escaped the bypass (9 of 14 bypassed), and a release
gate's enable was driven by the port's BUFx2 through 21 fF, which set its gating check at 88.7 ps.
Every balancer delay buffer is now bypassed, and the input buffer of each failing input is sized
up to BUFx6f before a last hold pass.

========================  ===================  ===================
tree stage                first attempt        5626008
========================  ===================  ===================
delay buffers bypassed    9 of 14              14 of 14
hold buffers              5,777                3,949
cells                     74,819               72,988
setup WNS / TNS, SS       -43.0 ps / -4.09 ns  -43.5 ps / -4.03 ns
========================  ===================  ===================

The first attempt was stopped after its tree stage. An intermediate attempt stopped on
``EST-0104`` because the last hold pass ran without fresh parasitics after the resizing.

Stages
------

Flow figures at SS and FF, with the fitted estimates before routing and extracted parasitics
after it.

================================  ======  =====  =====================  ==========  ==========  =========
stage                             cells   SLVT   setup WNS / TNS, SS    hold, SS    hold, FF    finished
================================  ======  =====  =====================  ==========  ==========  =========
placement                         67,710  20.2%  -35.3 ps / -0.37 ns    ideal       ideal       09:31
clock tree, repaired              72,988  18.8%  -43.5 ps / -4.03 ns    0           0           10:26
global route, before repair                      -114.2 ps / -25.40 ns  -1.5 ps     -2.4 ps
global route, repaired            73,459  20.0%  -42.1 ps / -3.08 ns    0           0           10:36
detailed route, extracted                        -49.4 ps / -2.83 ns    0           0           11:40
routed repair, extracted          73,840  20.2%  -47.9 ps / -2.45 ns    0           -20.1 ps    12:12
ECO (183 VT swaps), extracted     73,840  20.4%  -21.0 ps / -0.11 ns    0           -9.9 ps     12:23
final (fill, extraction)          73,840  20.4%  -21.0 ps / -0.11 ns    0           -9.9 ps     12:24
================================  ======  =====  =====================  ==========  ==========  =========

Global route had no overflow (M2 51.7%, M3 52.7%). Detailed routing took six passes (29,143,
5,625, 4,634, 182, 8 and 0 violations), 616,345 um of wire. The clock check on the global route
database (``scripts/check_clock_tree.tcl``) reads insertion 190.0 / 234.1 / 270.8 ps at SS (min,
mean, max) with 80.7 ps of skew, and 116.2 / 150.3 / 174.9 ps at FF with 58.7 ps, and passes
against the slice's 280 ps and 100 ps.

The routed repair found 204 slew misses on the extracted routed slice, resized 14 cells and put
371 buffers on 194 nets. Its route of the 619 changed nets ended with no violation, in a first
full pass for this stage, which earlier runs lost to memory. Ten hold buffers went in at 6 ps of
margin, but after the route the fast corner read -20.1 ps on 11 endpoints at SRAM write data. The
ECO's VT swaps then took setup from -47.9 to -21.0 ps, and its hold round moved 10 cells to a
slower twin. One endpoint is left, driven by an RVT NOR2 that has no slower twin.

Sign-off
--------

``signoff run signoff/adm_slice.toml -j 6 --record`` on this final database:

::

   FAIL  electrical   13 of 14 items passed, 853 s
           fail pending/slew/*: nothing fails under the pending row adm_slice:electrical:slew/*: remove the row
   FAIL  slack        32 of 36 items passed, 857 s
           fail hold/func/FF: -0.009859 ns (at least 0), u_ingress/headroom_written[8]$_DFF_P_/QN to u_ingress/u_counters.g_bank[0].u_bank/u_macro/wdata_in[48]; 1 of 13993 endpoints miss
           fail hold/shift/FF: -0.009859 ns (at least 0), the same path
           fail setup/func/SS: -0.020953 ns (at least 0), u_ingress/stored_data[2]$_DFF_P_/QN to u_ingress/underflow_q[2]$_SDFF_PN0_/D; 5 of 13993 endpoints miss
           fail output_setup/func/SS: -0.020261 ns (at least 0), u_owner/xbar_rsp_out[3]$_SDFF_PN0_/QN to xbar_rsp_out[3]; 12 of 319 endpoints miss

The run took 65 minutes and ended with 26 checks passed:

::

   PASS  ir           2 of 2 items passed, 2703 s
   PASS  gatesim      24 of 24 items passed, 3074 s
   PASS  drc          3 of 3 items passed, 3383 s
   PASS  mutants      2 of 2 items passed, 3882 s
   SIGNOFF FAIL adm_slice (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical check fails only on the stale pending row for slew, which signoff/pending no longer
holds: no pin breaks the slew limit at any corner. Static IR drop is 0.86% on VDD and 0.79% on
VSS against the slice's 1% share. The clock checks, DRC, LVS, the 24 netlist simulations and the
mutant check (28 of 30 and 19 of 20, survivors 18, 20 and 105) pass. The figures went to
runs/signoff.csv (setup -0.020953 ns, hold -0.009859 ns, 67,928 synthesized cells, 616,904 um of
wire, 68.0 mW).

Against ``slice-backend-f4f227e``:

=======================  =========================  =========================
figure                   f4f227e                    5626008
=======================  =========================  =========================
setup, SS                -37.9 ps, 152 endpoints    -21.0 ps, 5 endpoints
outputs, SS              -4.1 ps, 5 ports           -20.3 ps, 12 ports
hold, FF                 met                        -9.9 ps, 1 endpoint
slew over 320 ps         438 pins at SS             none
cells                    71,610                     73,840
=======================  =========================  =========================

Setup sizing in the routed repair
---------------------------------

A second build from the same route (flow of 5626008 with a changed repair stage, not committed)
added VT swaps and then size-up moves to the routed repair, on the extracted parasitics. The
resizer's estimate after 252 VT swaps and 42 larger cells was -17.5 ps, but after the route of the
changed nets and the ECO the extraction read -25.1 ps (TNS -0.094 ns, 8 endpoints, worst
``xbar_rsp_out[3]``) and -8.2 ps of hold at FF on 2 endpoints. That is no better than the chain
above, so the stage was left as it is. Sizing cannot reach the flops themselves, since the scan
flops are kept out of the resizer's cells.

Open
----

- One hold miss at FF at an SRAM's write data, five internal setup misses and twelve output ports
  (``xbar_rsp_out``, ``xbar_rel_data``, ``xbar_enq_data``), all within 21 ps.
- The routed repair sizes nothing for setup. Its hold pass judges new buffers on wire-load
  estimates (EST-0027), which read 20 ps better than the extraction after the route.
