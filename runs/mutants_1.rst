mutants_1: the three surviving mutants
======================================

Three mutants have survived every whole run since signoff_1 (93.3% of all
mutants and 95% of the control mutants are caught, against bars of 85% and
70%). Each changes a register, so we tried to catch each with a bench
assertion on that register. None could be added, and all three stay listed.

Why no register assertion
-------------------------

- Sign-off's design check (item ``bench/inside``) fails a bench that names a
  path inside the design under test or binds into it. The bench sees the
  ports only.
- The mutants check simulates a synthesized copy of the design. There the
  registers in question have no names (the flop of
  ``u_engine[0].u_head.descriptor_entry[9]`` is an anonymous cell), so no
  hierarchical name would reach them in both the RTL and the mutated build.

The survivors
-------------

We ran the RTL beside a copy with one mutation switched on, over all ten
bench runs, and compared every output port after every clk_core and tck
edge, and the mutated registers (a scratch simulation, not part of the
project's checks).

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - port differences
     - register differences
     - why no port sees it
   * - 10
     - ``u_csr.down_count[1]`` inverted
     - 0
     - 139
     - The counter is read only as "not yet 3". It counts 2, 1, 0, 3 in place
       of 0, 1, 2, 3, three steps either way.
   * - 11
     - clock of the clock gate of ``u_engine[0].u_head.descriptor_entry[9]``
       inverted
     - 0
     - 101
     - The entry takes its data half a cycle early. The engine reads an entry
       only once its valid flag is set, which happens on the normal edge, and
       the input stage leaves at least three cycles before it writes the
       entry again.
   * - 91
     - ``u_csr.access_wdata`` loaded outside the idle phase in place of in it
     - 0
     - 14,416
     - The register takes the same write data one edge later. The request is
       still held on that edge, because the slave holds it until it is
       answered.

A fault of our own (the start table written from the slave's request
register in place of the latched write data) passed the old bench. It showed
that the bench's case of a cfg reset cut through a passed write never had the
request inside the core. The bench now cuts such a write 0, 1 and 2 clk_cfg
cycles after its handshake and fails that fault (``write cut by rst_cfg_n
left 00000000 at 0178, neither the old 00000102 nor the new 00000a26``).
Branch coverage went from 95.0% to 95.2%. The mutant figures did not move.

Open
----

The rule that a mutant stays listed only where no register differs is not
met for these three. A register assertion would need the bench to reach
inside the design, which sign-off refuses, or a mutated build that keeps
register names.
