bench-ae4cfe8
=============

The bench after the four repairs that followed release 1.0 (design review R4-1 to R4-4), run by
``signoff run signoff/adm_top.toml --only lock,design,bench,mutants,coverage -j 4`` on ae4cfe8.

New tests
---------

Each was run on the RTL of release 1.0 with the new reference model and failed there, and passes
on ae4cfe8:

- ``+test=directed`` parts 14 to 16 (source queue). Part 14 is the one-bank case of R4-1: on the
  release RTL slice 0's status register 0 read 5, and the probes of ingress counters (9, 1),
  (10, 2), (11, 3), (12, 0) and (13, 1) were denied "ingress limit", so each still held a cell.
  Part 15 runs random one-bank rounds on all eight pipes, with a train in which a take-over
  leaves eight entries ahead of a release with a new key (3 to 11 overflows a slice on the release
  RTL, 57 counters not back at zero). Part 16 must reach the reserve (186 requests denied by
  *q* + *a* >= 10 now, at most 10 inputs queued, none lost).
- ``+test=cases``, pool overdraw near 2^20: all pools 1,048,575, every pipe charging pool 0 with
  2,045 to 2,047 cells a cycle for 900 cycles, a third released, 600 cycles more, all released.
  On the release RTL pool 0's used count stopped at 1,048,575 against the model's 1,129,386, and 34
  pool underflows were counted at the end. Now the peak overdraw reads 80,811 cells in pool 0 and
  66,490 in pool 4, within 81,880, and no underflow.
- ``+test=reset`` and every core reset of the other runs: ``dec_ready`` high in cycles *c* + 1 and
  *c* + 2, low in all eight pipelines in *c* + 3, decisions for the requests up to *c* - 7 only, and
  ``dec_ready`` rising at *c'* + 66. On the release RTL ``dec_ready`` fell in *c* + 1 (reset,
  mgmt, owners and directed failed). ``mgmt_in_ready`` is checked high in *m* + 1 and low from
  *m* + 3.

Each corner check of parts 14 to 16 was also shown to fail with the load taken away
(``+source_quiet``), and the reset checks on throwaway copies of the RTL with one, three and four
synchronizer flops.

Results
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 235 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 944 s
   figures: bench_latency_cycles=9 bench_latency_min_cycles=9 bench_decisions_per_cycle=8 bench_egress_busy_ppm=625 bench_cycles=5030

The twelve runs take 20.0 s of simulation together. Coverage is 99.1% of lines and 96.9% of
branches, and 26 of 30 mutants (86.7%) and 18 of 20 in control (90%) are caught. The survivors
are 8 (a constant bit of ``cfg_rdata`` under reset in slice_config), 10 (a slot clock gate's test
enable stuck at 0), 13 (decision_pipe, ``next_last.charge != 2'd3``), 20 (reset_handshake
``owed_q`` stuck at 0), 92 (the owner coalescer's ordering bit) and 109 (the owner's grant limit
stuck at 1).

Not covered by any test: the source queue's overflow count and the top's pool underflow count,
which no traffic can reach now (R4-7).
