Verification for release 1.1 on r20
====================================

Release 1.0 left two cases of the design review without a directed test: the signal counter written back across a
core reset (DR-33), and functional traffic after a scan test (DR-35). This release adds both, runs the mutants and
faults again with them, and changes no RTL, constraint or layout script. The layout is r20 throughout.

Signal counter across a core reset
----------------------------------

The counter cases were written from the interface's Resets section. A core reset alone (``rst_n`` low,
``ring_rst_n`` high and ``ring_clk`` running) is asserted for 3 to 6 cycles, with its first edge stepped one cycle at a
time against a four-beat packet to ``PEER_A``: from 13 cycles before its first beat, which is before the fill's first
store, to ten cycles after its end of packet. The same sweep runs over two back-to-back packets, and seven resets fall
among six packets held behind a stalled egress. After each reset the bench reads the peer's row over the ring.

- The counter must lie between the packets of that peer counted at the egress port and four above them, and no higher
  than the contexts closed before the reset allow. Where no context had closed, or every closed context's packet had
  been presented, that range has one value.
- The remote base must be unchanged, and so must another peer's row.
- The next packet's header must carry the counter read back plus one.
- In the first cycle after each reset a store is presented on each port and must be accepted in that cycle, and a ring
  write of ``PT_ROW`` is timed for the first ring edge after it.

The reference model allowed two increments for packets discarded by a core reset; the interface allows four, and the
model now uses four. On r20's RTL:

.. code-block:: text

   NOTE 1 four-beat packet(s), reset edge from the first sop: packets left / row ahead of them: -13:0/0 ... -4:0/0
        -3:0/1 -2:0/1 -1:0/1 0:1/0 1:1/0 ... 13:1/0
   NOTE 2 four-beat packet(s), ...: -3:0/1 -2:0/1 -1:0/1 0:1/0 1:1/1 2:1/1 3:1/1 4:2/0 ... 17:2/0
   NOTE six packets, egress stalled, ...: -5:0/0 1:1/1 7:1/1 17:1/1 32:1/1 57:1/1 87:1/1
   NOTE signal counter after 65 core resets: 34 fixed exactly, 15 ahead of the packets that left (most 1)
   NOTE ring requests in the first ring cycle after those resets: 65 performed, 0 answered 1
   BENCH PASS

A reset whose first edge comes one to three cycles before a packet's first beat leaves the counter one ahead, which the
interface allows. No case left it more than one ahead, though the interface allows four. The run takes 86,901 cycles,
and all 13 runs took 9.4 s of simulation in the sign-off's bench check. A model copy that allowed no lead, run once and
not kept, failed on the 15 cases that are one ahead.

They were first a run of their own, ``counter_reset``. The first release run of this release stopped on it in the
sign-off's ``design`` check, ``fail bench/runs: 13 runs (at most 12)``, because the sign-off allows a bench twelve runs.
The cases now run at the end of ``core_reset``, which they extend, and ``+test=counter_reset`` still runs them alone.
``core_reset`` then takes 135,590 cycles and about 3.6 s, and passes.

A deliberate fault, ``writeback_core_reset`` (``scripts/make_faults.py``), clears the write-back register's counter on a
core reset. The counter cases fail on it: ``peer 3 signal 0001, expected fff2``.

Traffic after a scan test
-------------------------

``make check-scan-traffic`` and ``make check-scan-capture`` read one four-state simulation of the netlist written from
r20's final DEF, the bench's ``after_scan`` test (``doc/integration.rst``, Test). Seed 1, sixteen patterns:

.. code-block:: text

   17 chains, 16 patterns of 2321 shift edges: 670769 bits shifted in, 579088 captured bits unloaded, 64 unknown
   FAIL unknown after capture: u_egress.u_builder.pt_read_data, 64 flops on chains 2, 4, in patterns 10
   macro clock edges in the scan test: 3157355 at register file pins, 39473 at the peer table
   scan unload failed
   155 packets checked against the reference model after the resets
   traffic after the scan test passed

No chain mismatched, and every packet after both resets and the rewrite of the peer table was correct. The unload
failed, because the chains capture macro read data, and from a row not written since power-up that is unknown. Nine of
ten further seeds, run once and not kept, gave unknown bits in ``pt_read_data``, ``writeback_base``,
``writeback_signal`` and once a bank's ``read_data``. ``make scan-capture-flops`` traces 2,432 flops that load a
macro output through logic alone. A tester must mask them, and the block can only hold them in capture with a change of
RTL and ports, which this release does not make. ``check-scan-capture`` stays in ``make checks`` and is listed in
``signoff/pending``. Sixteen patterns are applied because one pattern wrote only 42 to 73 of the peer table's 128 rows
(seeds 1 to 3), which left the rows that the bad case reads unchanged. The traffic's bad case starts without writing the
table again and fails with ``peer 10 signal 302b, expected 0101``. The capture check has no bad case of its own; it is
seen to fail on r20 itself. A netlist copy with chain 9's scan input cut, run once and not kept, mismatched all 1,139
compared bits of that chain.

The whole target takes about 20 s, so ``check-scan-traffic`` runs in CI.

Mutants and faults
------------------

With the counter cases as a run of their own, ``signoff run signoff/pag.toml --only bench,mutants,faults -j 4`` and
``--only gatesim`` on r20's netlists gave:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 325 s
   PASS  faults       10 of 10 items passed, 172 s
   PASS  gatesim      26 of 26 items passed, 626 s

With the cases inside ``core_reset``, ``--only design,bench,coverage,mutants,faults -j 8`` gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 252 s
           note: survivor 16 (all): rtl/pag_clock_gate.sv:13: ...g_tag[0].u_gate.reset stuck at 0 in 'enable | reset',
           in the logic of g_bank[3].u_bank.u_contexts.g_tag[9].u_gate.open
   PASS  faults       10 of 10 items passed, 281 s

The twelve runs took 9.2 s of simulation. The mutants caught 29 of 30 in all (one other proved equivalent by the
command) and 20 of 20 in control logic in both runs, as at release 1.0, and no new survivor came up. Every fault failed
its named run. ``writeback_core_reset`` fails ``core_reset`` in its earlier cases already (``peer table row 10 signal
0000, expected 0119``), so it shows that the counter cases can fail, not that they find more than those cases did.
Run alone, the counter cases failed on it with ``peer 3 signal 0001, expected fff2``. No fault was found that only the
counter cases catch. In the RTL a packet's write-back ends two cycles after its grant, before its first beat, so a
write-back lost to a reset belongs to a packet that the reset then discards, and the interface allows the counter
either value. This was reasoned from the RTL and not run.

Survivor 16 holds the ``reset`` term of one tag register's clock gate at 0 (bank 3, context 9), so that gate opens
only on its enable, ``head_valid & head_set & free``. Behind it sit only the context's tag flops, ``peer`` and
``page``, which have no reset and load the head store's peer and page at every edge the gate passes
(``rtl/pag_context_table.sv``, Tags). The tags are read in two places: the hit compare, which counts only open
contexts, and the flush request's peer and page, which name a closed context. A context becomes open only from free, at
an edge where its set is at the head and the context is free, so the gate is open at that edge in both designs and the
tag takes the store that opened it. While the context stays open or closed, ``free`` is low and the gate passes no
edge in either design unless the core reset is high. With the reset term, a reset edge loads the tag too, but the same
edge frees the context, so that value is never read before the next allocation loads the tag again. The tag of an open
or closed context is therefore the same in both designs in every cycle, and no port can show the change. This was
reasoned from the RTL and not proven.

Layer RC
--------

``make check-rc`` on r20's first detailed route, rebuilt by ``make finish`` at commit ``8fc5f44``, printed r20's table
to the decimal (80.3% to 88.1% of nets within 15% by layer). ``make rc-spread`` bins its nets. Short nets still carry
the tail and high fanout no longer does, the router keeps the guides' main layer for 57.2% of the nets, and a per-layer
fit with a fanout term reaches at most 89.6% even in sample (``doc/correlation.rst``, Layer RC spread on r20). No fifth
estimator was tried.

Not run
-------

A new layout, the whole sign-off (that is the release run, ``runs/r20_release_run_1_1.rst``), and the ordering models.
