mutants-slice-62016ef
=====================

The slice's whole sign-off run on main left three mutants alive, all in the owner of
``u_slice_0``. The RTL, the bench and the slice configuration of that run match commit 62016ef by
sha256 (``rtl/slice_owner.sv`` d20cf819..., ``tb/adm_tb.sv`` 02530c15...). The mutant check
itself passed its bars::

   all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 18 (all): rtl/slice_owner.sv:833: u_owner.g_test[2].usage_full stuck at 1 in
       'release_full && usage_full', in the logic of u_owner.g_test[2].none_short
   survivor 20 (all): rtl/slice_owner.sv:805: bit 5 of the value after 'if (op_pick_cap[b][s][l]) begin'
       stuck at 0 in 'through[l] | stage_through[s][l]', in the logic of u_owner.g_test[2].through
       (Yosys's $or, pin A, bit 5 of 14)
   survivor 105 (control): rtl/slice_owner.sv:565: u_owner.read_en[3] stuck at 1

We traced each one through the RTL and the mutated netlist of that run to the condition under
which it changes a value, and checked that condition against the interface specification. None
of the three can be reached by a legal input or by any mode of the RTL, so no test was added and
the bench is unchanged. The reasoning for each follows.

Survivor 18, saturated release in bank 2
----------------------------------------

In the mutated netlist the stuck input is the AND of all 20 bits of ``bank_usage[2]``, and it
feeds only ``release_full && usage_full``. The update then reads
``none_short = !none_sum[21] && !release_full`` in place of
``!none_sum[21] && !(release_full && usage_full)``. The two differ only when ``release_full`` is
high and the word is not full, and the difference is an underflow count.

``release_full`` is bit 20 of the held entry plus the inputs of the read edge, so it needs a
release sum of 2^20 cells in one egress coalescer entry. That sum cannot be built:

- a release carries at most 2,047 cells (``rhalf[18:8]``), and the coalescer takes at most two
  inputs per edge
- an entry is urgent from age 8, and a bank whose oldest entry is urgent drains it at the next
  read edge (``coal_cand_urgent`` removes the bank from the grants and ``coal_drain`` takes the
  oldest entry), so with at most seven older entries ahead of it an entry leaves within 17 edges
  of opening, or earlier by a fold
- a take-over opens a new entry with only the inputs of that edge

The largest sum is therefore about 17 x 2 x 2,047 + 2 x 2,047, or 73,692 cells, against
1,048,576. Within the release bound of the specification (Owner pipeline, Release bound) it is
smaller still. Entries are cleared by reset (``entry_valid``), so no power-up value reaches the
sum either. The saturated case of the specification (Counter updates) is kept in the RTL for
completeness, and this survivor is equivalent.

Survivor 20, through length of lane 3 in bank 2
-----------------------------------------------

The netlist builds ``through[3]`` of bank 2 as a chain of muxes over the stages::

   assign _09314_ = _08171_[3] ? _00635_[69:56] : 14'h0000;          // stage 1 picked
   assign _00648_ = { _09314_[13:6], _10876_, _09314_[4:0] } | _00646_[69:56];
   assign _09308_ = _08172_[3] ? _00648_ : _09314_;                  // stage 2 picked

``_08171_`` and ``_08172_`` are the registered stage picks of bank 2 (``op_pick_cap[2][1]`` and
``[2][2]``), loaded at every edge with ``bank_member[2] & {8{group_age[2][s-1]}}``. The mutated
bit is the stage-1 value seen by the stage-2 OR, so it matters only when lane 3 is picked in
stage 1 and stage 2 of the same bank at once. ``group_age`` is one hot by construction
(``group_age[b][1]`` requires ``!group_age[b][2]``, and ``group_age[b][0]`` is set exactly when
neither is), so the two picks are never both set after the first clock edge, whatever the input.
The specification says the same in Owner pipeline: a group takes its halves from one arrival edge.
The survivor is equivalent.

Survivor 105, bank 3 read enable
--------------------------------

With ``read_en[3]`` stuck at 1, bank 3 reads and writes a word in every cycle in which it has
neither a granted group nor a coalescer candidate. In that cycle the coalescer outputs are zero:

- ``coal_cand_key[3]`` is the OR of the picked entry keys, so the address is word 0
- ``coal_cand_value[3]`` is the OR of the picked entry values, so ``drain_release[3]`` is 0
- ``coal_fold_input[3]`` needs ``fold_en``, which is ``granted[3]``, so it is 0
- ``op_group_copy`` holds no grant for bank 3, so the update takes the none path

The written value is then ``none_value``, which is the word U read at the edge before (with the
forwarding of a write or clear of that edge) and 0 during a clear, as the clear itself writes. The
underflow flag is low, because ``none_sum`` is U + 2^21 and has bit 21 set. The extra access
rewrites word 0 with its own value, and the forwarding of the next access sees the same value from
the memory or the bypass. No decision, counter, release or configuration read can change, so this
survivor is equivalent too, apart from the power of the extra access.

Before and after
----------------

==========  =============================  ================================  ==================
survivor    condition that reaches it      holds within the specification    result
==========  =============================  ================================  ==================
18          release sum of 2^20 or more    no, at most about 73,700 cells    equivalent
20          lane picked in two stages      no, group age is one hot          equivalent
105         idle bank 3 writes a new value no, it rewrites word 0 unchanged  equivalent
==========  =============================  ================================  ==================

The mutant figures stay at 28 of 30 and 19 of 20, as in the sign-off run. The three survivors
rest on this reasoning, and the simulation counts below agree with it.

Open
----

Two scratch builds of the bench were made to back the reasoning with counts, each with the
Verilator flags of the sign-off bench at ``-O0``. The first adds monitors to the unmutated owner,
counting bank 2 updates with ``release_full`` high, the largest held plus arrived sum, and cycles
with a lane picked in two stages of one bank. All twelve runs passed on it, and ``u_slice_0``
printed, for every run::

   WATCH adm_tb.dut.u_slice_0.u_owner bank2_ops=317 release_full=1 max_release=2097150 double_pick=1

(with ``bank2_ops`` between 1 and 736 by run). Each condition was seen exactly once per run,
with a sum of 2^21 - 2, which is two all-ones 20-bit words. A rebuild that prints the time of each
event, run on ``bound`` only (it passed), shows all of them at 1 ns, the first clock edge::

   WATCH_EVENT adm_tb.dut.u_slice_0.u_owner release_full at                 1000
   WATCH_EVENT adm_tb.dut.u_slice_0.u_owner.unnamedblk59 double_pick at                 1000

This is most likely the random initial state of the flops before the owner's reset takes hold,
but the reset path to the owner was not traced to confirm it. The other eleven runs were not
repeated with the times.

The second build, with ``read_en[3]`` stuck at 1 by hand in every slice and a count of extra
accesses whose write differs from the word, did not finish compiling in the time available and
was not run. The whole mutant check was not repeated.
