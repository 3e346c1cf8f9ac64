release-slice-28eb8c2
=====================

The slice's release run: ``signoff run signoff/adm_slice.toml --release`` on a checkout of 28eb8c2,
in the build that ``slice-eco-4657c1b`` left, whose every stage's digest matched the committed
flow (the power-grid stage ran again because its script had changed in 0087175, and wrote the same
database, sha256 4cf559d7). It ran in 45 minutes beside the top's repair route, at the command's
default core count, and read the same final database, netlist, GDS and views as the whole run of
``slice-eco-4657c1b``.

::

   PASS  size         2 of 2 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  bench        15 of 15 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 708 s
   PASS  electrical   13 of 13 items passed, 724 s
   PASS  slack        36 of 36 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1848 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1849 s
   PASS  mutants      2 of 2 items passed, 2147 s
   PASS  clocks       10 of 10 items passed, 2433 s
   PASS  ir           2 of 2 items passed, 2734 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS adm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the whole run: setup +0.153 ps and hold +5.3 ps, 233.0 ps of clock
latency and 71.5 ps of skew as sign-off measures them, IR 0.86%, 68.04 mW, 617,030 um of wire,
and the bench's 9 cycles of latency and 8.0 decisions a cycle. The record check found them within
2% of runs/signoff.csv. Mutant survivors are 18, 20 and 105, as before.

The gate-level runs of the workload on the final slice netlist (four starts, inside the RTL top)
print the latency and rate as the RTL bench does:

::

   INFO workload: latency 9 to 9 cycles over 12008 decisions, window of 1200 cycles from cycle 2334
   FIGURE latency_cycles 9
   FIGURE decisions_per_cycle 8.000
   FIGURE egress_busy_ppm 625

The release bars add nothing that the slice misses. The slice's planned size stays in
signoff/pending as a note on the plan; no check of the run reads it.
