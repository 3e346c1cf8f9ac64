top-scan-2e386bf
================

The top's own flops were put into scan, and the top was run again from placement to global route
with the flow of 2e386bf, the RTL of e94d0a2 and the routed slice's abstract and views
(``build/adm_slice/final``). Figures are at SS unless noted. The earlier figures are those of
``top-backend-e94d0a2``.

Scan at the top
---------------

flow/adm_top/scan_swap.tcl runs in place.tcl ahead of global placement and turns each of the
1,547 DFFHQN flops into the SDFH of the same drive and Vt, with SE on ``scan_en``. The four
DFFASRHQNx1 flops of ``u_core_reset_sync`` and ``u_mgmt_reset_sync`` stay out. They have an
asynchronous reset, which no ASAP7 scan flop has, and the reset they release must not move while a
chain shifts. The script stops on any other sequential cell without a scan twin.

flow/adm_top/scan_stitch.tcl runs right after global placement. The 1,080 ``clk`` flops are cut
into eight bands by height, 135 flops each, and band *i* goes ahead of ``u_slice_0`` on chain *i*,
as the plan's scan section has it. The 467 ``mgmt_clk`` flops form chain 8 from ``scan_in[8]`` to
``scan_out[8]``. A flop whose D cone reaches the other clock within three gates counts as a
synchronizer first stage (163 flops, the FIFO read registers among them), and none of them may end a
chain. At global route the top part of every chain ends on a pool unit, FIFO word or configuration
register, and chain 8 ends on ``u_command_fifo/u_rd_gray_sync/q[1]``, a last stage.

==========  ==========  =========  ==================  ===============
chain       clock       top flops  slice flops         total
==========  ==========  =========  ==================  ===============
0 to 7      ``clk``     135        8 x 821 or 8 x 822  6,703 or 6,711
8           mgmt_clk    467        none                467
==========  ==========  =========  ==================  ===============

The 11 scan ports without a buffer (``scan_en``, the nine ``scan_in`` and ``scan_out[8]``) get one
at their pin after the stitch.

Stages
------

=============  ======  ==================  =========  ========  =========================
stage          cells   setup WNS / TNS     hold WNS   overflow  before (cells, setup, hold)
=============  ======  ==================  =========  ========  =========================
placement      18,311  +66.5 ps (top only)                      18,056, +90.6 ps
clock tree     28,228  -3.9 ps / -3.9 ps   +10.1 ps             27,948, +2.6 ps, +13.0 ps
global route   28,253  +0.5 ps / 0         +10.1 ps   0         27,953, +0.2 ps, +11.4 ps
=============  ======  ==================  =========  ========  =========================

The four stages took 13 minutes on 4 threads. Cell area after placement is 2,806.1 um2, 167.5 um2
more than before.

Paths that scan made worse
--------------------------

Placement. The worst top path is still ``u_pool_unit/sum_q[76]`` to ``u_pool_unit/pool_free[40]``,
now at +66.5 ps instead of +90.6 ps. The SDFH's setup is 29.8 ps against 17.6 ps for DFFHQN, and
its QN, now with the next flop's SI as a 24th load, takes 165.7 ps against 157.4 ps. Placement
repairs no setup, and the tree stage's repair covers it.

Clock tree. The slices' reset, ``u_core_reset_sync`` to ``u_slice_3/rst_n``, went from +2.6 ps to
-3.9 ps. The clock reaches the synchronizer 2.6 ps later (597.8 ps) and the reset's repeated wire is
4 ps longer, both through placement, not through a scan cell. Setup repair left it at -4.5 ps, and
it read -3.9 ps after hold repair and legalization. Global route repair closed it, and the worst
setup path there is a crossbar lane from ``u_slice_4`` to ``u_slice_3`` at +0.5 ps.

Hold. ``scan_en`` was held at 0 by case analysis in every stage, which would have left the new
shift paths from QN to the next SI without a hold check. place.tcl now frees it before repair, which gives the enable its buffer
tree, and backend.tcl frees it in every back-end session. The tree stage found 68 endpoints under
the 10 ps hold margin and added 78 hold buffers, and global route added 22. The worst hold path,
``u_cfg_master/done_q[4]`` to ``done_q[0]/SI``, is +10.1 ps against +11.4 ps before.

Clock insertion at the slice pins reads 263.9 to 271.1 ps at global route, against 265.5 to
266.1 ps before. The spread was 0.6 ps at the tree and appeared with the routed parasitics. We have
not traced it.

Shift simulation
----------------

scripts/scan_shift_top.sh shifts a random stream through all nine chains of the top netlist and the
eight slice netlists in one Verilator model, with the same cell models as the slice's check.
``mgmt_clk`` runs at half the rate of ``clk``, so a chain that mixed the two clocks would not return
its stream as a plain delay. The top writes its netlist at finish only, so the check writes one from
the latest database (here 5_1_grt.odb). Two things in that netlist need care:

- The tree stage gives 22 of its buffers the name of the net they drive (``clk_register_delay_*``,
  ``clk_spine_*``, ``clk_slice_*``), which Verilog does not allow in one module. The script renames
  those nets for the simulation.
- Before 2e386bf the tie that synthesis shares between ``scan_out[8]`` and
  ``u_mgmt_handshake`` kept the port's name, and the netlist drove ``scan_out[8]`` from the tie
  and from chain 8 at once. The stitch now renames it.

On the global-route netlist every chain returns its stream once, delayed by its length and
inverted when the length is odd::

   chain 0: 6703 flops (     clk)
   chain 3: 6711 flops (     clk)
   chain 8: 467 flops (mgmt_clk)
   scan_shift_top: PASS (54107 flops in 9 chains)

Chains 0 to 2 and 4 to 6 hold 6,703 flops (135 + 8 x 821), chains 3 and 7 hold 6,711
(135 + 8 x 822), and the total matches the 1,547 top and 8 x 6,570 slice scan flops of the
netlists. ``make top-check-scan-shift-cut`` ties the SI of the netlist's first top scan flop
(``u_cfg_master/all_q``) low, and the check then fails as it must::

   MISS chain 2: the stream does not come back within 8000 cycles of its clock
   MISS the chains hold 47404 flops, the netlists 54107
   scan_shift_top: FAIL (2)

The Verilator model takes 17.5 to 18 minutes to build on two threads (about 6 in Verilator, the
rest in the C++ compiler) and 20 to 24 s to shift 16,000 ``clk`` cycles. The 1 ps clock-to-Q delay
of the flop models, which Icarus needs, is left out in Verilator: with it the build had not left
Verilator after 18 minutes. We did not run Icarus at this size. The slice's own check in Icarus
(one slice, 2,000 cycles) took 5 minutes with the same models, and the top run is eight slices and
eight times the cycles.

Open
----

- The top has no final netlist yet, so the shift ran on the global route database. It has to run
  again after finish.
- Shift mode has not been timed at the top (flat timing is still pending).
- Another reader of the top's netlist (Yosys in sign-off, flat timing) will meet the 22 cell and net
  names that clash, unless cts.tcl names its nets apart from its buffers.
