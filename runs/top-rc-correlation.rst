top-rc-correlation
==================

The top's estimates of wire resistance and capacitance, at placement and at global route, against
the extraction of the same routed top, per layer, net by net and on the worst paths, as
``slice-rc-correlation`` did for the slice. The databases are the global-routed and routed top of
``top-backend-41f9d1c`` (route/5_1_grt.odb and route/5_2_route.odb, the route before the repair
stage, so the netlist is the same in all three sessions) and the extraction of the routed one
(route/5_2_route.spef, flow/adm_top/extract.tcl). The sessions loaded the slice's final views of
``slice-eco-4657c1b`` and ran at SS on 2 threads: scripts/rc_correlation.tcl three times with the
commands of ``make top-rc-correlation`` but these two databases in place of the final one, and
scripts/rc_correlation.py on what they wrote.

Before: the platform's values
-----------------------------

The top's flow (flow/adm_top/common.tcl) used the platform's setRC.tcl unchanged for signal wires.
The report of that run:

::

   30826 signal nets in all three sessions; 1461927 um routed, 1486982 um in the global route, 1424986 um of Steiner trees
   951 signal nets on the 200 worst extracted paths
   
   Per layer: the global-route estimate's values against extraction (R in ohm/um, C in fF/um)
   layer   routed  global   R est  shapes    long     fit   paths   C est  shapes    long     fit   paths
   M2       21.3%   23.1%   46.23   29.71   29.71   30.60   29.13  0.1845  0.1780  0.1760  0.1757  0.1679
   M3        7.8%    7.2%   36.33   31.29   31.29   35.64   49.03  0.1540  0.1421  0.1279  0.1123  0.1906
   M4       21.9%   20.7%   20.31   18.04   18.04   18.59   17.69  0.1894  0.1892  0.1850  0.1822  0.1935
   M5       18.4%   18.4%   19.30   18.99   18.99   19.61   21.84  0.1716  0.1472  0.1479  0.1429  0.1451
   M6       30.5%   30.4%   11.86   11.88   11.88   12.11   11.92  0.1762  0.2320  0.2330  0.2346  0.2224
   M7        0.1%    0.1%   12.53   12.51   12.51     nan     nan  0.1470  0.1574  0.1579     nan     nan
   fit over every signal net (25150 nets): R^2 0.984 for resistance, 0.960 for capacitance
   fit over the worst paths' nets (804 nets): R^2 0.979 for resistance, 0.968 for capacitance
   cuts, router / global route: V1 77026/74527, V2 168131/73663, V3 50604/19678, V4 26536/17625, V5 18707/13813, V6 999/132
   
   Signal wire of the placement estimate: 32.32 ohm/um, 0.1733 fF/um
   fit over every signal net of 2 um and more (22519 nets): 20.69 ohm/um, 0.1933 fF/um
   fit over the worst paths' nets (951 nets): 27.25 ohm/um, 0.1886 fF/um
   
   Nets: lengths (um), wire C (fF) and R (kohm) of the Steiner tree, the global route and the router
   nets                                count    len st    len gr    len rt   C place     C est     C ext    R est    R ext
   every signal net                    30826   1424986   1486982   1461927  246978.5  265232.3  276349.0  39991.4  34787.0
   signal nets of 100 um and more       7295   1089915   1121906   1115873  188904.1  200428.8  214109.8  25327.9  22084.8
   nets on the 20 worst paths             81       810       934       863     140.4     164.8     171.6     51.7     54.9
   nets on the 200 worst paths           951     32163     33724     33056    5574.5    6070.8    6098.4   1239.1   1016.8
   
   The 20 worst endpoints after extraction: slack (ps), and extracted less global-route estimate
   endpoint                                                       place     est     ext   diff  clock   data
   u_pool_unit/pool_free[40]$_DFF_P_/D                             73.5    17.1    20.6    3.5    2.3    1.2
   u_pool_unit/pool_free[54]$_DFF_P_/D                             93.0    36.2    33.9   -2.3   -2.7    0.3
   u_pool_unit/pool_free[22]$_DFF_P_/D                            101.2    50.8    37.4  -13.4    8.3  -21.6
   u_pool_unit/pool_free[21]$_DFF_P_/D                            105.3    55.4    41.6  -13.8    8.0  -21.8
   u_pool_unit/pool_free[27]$_DFF_P_/D                            111.8    61.3    44.2  -17.2    2.8  -19.9
   u_pool_unit/pool_free[43]$_DFF_P_/D                            104.0    48.1    45.5   -2.7   -2.4   -0.3
   u_pool_unit/pool_free[45]$_DFF_P_/D                            103.8    48.1    45.7   -2.4   -2.5    0.0
   u_pool_unit/pool_free[44]$_DFF_P_/D                            104.4    48.1    45.8   -2.3   -2.4    0.1
   u_pool_unit/pool_free[65]$_DFF_P_/D                            133.1    80.9    45.9  -35.0    8.7  -43.7
   u_pool_unit/pool_free[46]$_DFF_P_/D                            104.4    47.6    46.0   -1.6   -2.4    0.8
   u_pool_unit/pool_free[24]$_DFF_P_/D                            106.8    59.7    46.2  -13.5    6.1  -19.6
   u_pool_unit/pool_free[23]$_DFF_P_/D                            107.5    61.2    47.2  -14.0    6.2  -20.2
   u_pool_unit/pool_free[25]$_DFF_P_/D                            108.1    62.5    48.1  -14.4    6.1  -20.5
   u_pool_unit/pool_free[47]$_DFF_P_/D                            107.2    50.0    49.0   -1.1   -2.1    1.1
   u_pool_unit/pool_free[49]$_DFF_P_/D                            107.0    49.9    49.4   -0.5   -2.2    1.7
   u_pool_unit/pool_free[26]$_DFF_P_/D                            109.6    64.7    50.0  -14.7    6.1  -20.7
   u_pool_unit/pool_free[48]$_DFF_P_/D                            108.5    52.9    51.0   -1.9   -2.1    0.2
   u_pool_unit/pool_free[63]$_DFF_P_/D                            135.0    85.9    51.1  -34.8    9.2  -44.0
   u_pool_unit/pool_free[29]$_DFF_P_/D                            112.0    64.8    51.6  -13.2    5.6  -18.7
   u_pool_unit/pool_free[62]$_DFF_P_/D                            134.5    85.6    51.8  -33.8    9.9  -43.7
   
   Extracted less estimated slack (ps) over the worst extracted endpoints
   estimate      endpoints    mean     sd   worst  clock   data
   placement            20   -63.5    9.4   -87.2   -0.2  -63.2
   placement           100   -51.7   24.8    91.4    4.9  -56.6
   placement           200   -31.2   38.8    91.4   10.6  -41.9
   global               20   -11.4   11.5   -35.0    3.0  -14.5
   global              100    -7.3   21.5    70.7    5.6  -12.9
   global              200     3.1   37.6  -163.1    7.9   -4.8
   worst slack, placement estimate: 39.6 ps at u_slice_3/xbar_rel_in_valid[4]
   worst slack, global route estimate: 17.1 ps at u_pool_unit/pool_free[40]$_DFF_P_/D
   worst slack, extracted: 20.6 ps at u_pool_unit/pool_free[40]$_DFF_P_/D
   
   set_layer_rc -layer M2 -resistance 2.9131e-02 -capacitance 1.6794e-01
   set_layer_rc -layer M3 -resistance 4.9026e-02 -capacitance 1.9058e-01
   set_layer_rc -layer M4 -resistance 1.7695e-02 -capacitance 1.9351e-01
   set_layer_rc -layer M5 -resistance 2.1837e-02 -capacitance 1.4513e-01
   set_layer_rc -layer M6 -resistance 1.1925e-02 -capacitance 2.2244e-01
   set_wire_rc -signal -resistance 2.7252e-02 -capacitance 1.8860e-01

The global route already came within 11.4 ps of extraction on average over the 20 worst
endpoints (worst difference 35.0 ps), but the placement estimate was 63.5 ps optimistic there.
Per layer, the estimate's M6, which carries 30% of the wire and most of the lanes, had 0.176 fF/um
against 0.235 fF/um extracted, and its M2 had 46.2 ohm/um against 29.1 on the worst paths.

Fit
---

flow/adm_top/common.tcl (79bda57) now sets the last block of the report above, the values of the
worst paths' nets on M2 to M6 and their signal-wire mean. M7 carries 0.1% of the wire and keeps the
platform's value. In that first form the clock's wire was also set from the fitted M6, and the tree
stage's chip estimate then read 126.2 ps of skew at its best count of delay buffers (78.8 ps in
``top-backend-41f9d1c``). The clock now takes the platform's M6 before the fit (0fe1e5a), since
its trunks run at double spacing and no clock net was fitted; its estimate then read 84.5 ps.

After
-----

No top with the fitted values has been routed yet. A build on the slice of ``slice-eco-4657c1b``
reached global route: placement with the flow of 79bda57 at 6 threads, then the power grid, tree and
global route with that of 0fe1e5a at 4. The two flows differ only in the clock's wire, which
placement, with ideal clocks, does not use.

==========================  ===================  =========================
stage                       top-backend-41f9d1c  fitted values (0fe1e5a)
==========================  ===================  =========================
tree, delay buffers kept    6                    6
chip estimate at SS         504.0 ps, 78.8 ps    509.0 ps, 84.5 ps
hold buffers at the tree    1,330                1,073
global route                -33.1 ps             -26.3 ps
global route, repaired      +17.1 ps / +10.0 ps  +28.8 ps / +6.1 ps
cells                       28,053               28,425
==========================  ===================  =========================

Its detailed route, extraction and a correlation on it are open.
