r06: first layout to GDS and the first whole sign-off run
=========================================================

Commit ``57255cc``: the bank-foot netlist (107,943 cells), the clock tree from the pin, the scan stitch that removes the
leftover scan output drivers, scan ports constrained in functional mode, and net names made unique in the finish stage.
``make eco THREADS=8`` took the flow from synthesis through the ECO stage, then ``make finish`` wrote the filled database
and the GDS. ``signoff run signoff/pag.toml -j 4`` ran on ``build/flow/13_finish.def`` and ``build/flow/pag.gds``.

Flow
----

============================  =========  ===========  ==============  ==============  ======
stage                         cells      WNS (ps)     hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==============  ==============  ======
placement                     121,929    -6.5         -14.7 (ideal)   not routed
clock tree                    144,772    -71.6        +4.3            not routed
global route, repaired        150,914    -456.6       -24.1           1,336
detailed route                150,914    -222.6       -11.0                           0
ECO                           151,922    -112.2       +5.6                            3
============================  =========  ===========  ==============  ==============  ======

Detailed routing took about seven minutes. The ECO stage resized 31,656 cells, added 548 buffers and 929 hold buffers,
and rerouted 38,166 nets. The clock tree stage inserted 19,984 hold buffers (18,466 at registers, 1,518 at macros).
Port registers against the mean register arrival at SS: ``sa_*`` -12.2 to +2.1 ps, ``eg_*`` -7.5 to +90.9 ps,
``sb_*`` -7.9 to +1.4 ps.

The flow's own slack after routing differs between stages that read the same extraction (-222.6 ps in the route stage,
-56.6 ps when the ECO stage reads it back, -469.8 ps in the finish stage's own extraction). The sign-off figures below
are the ones that count.

Sign-off
--------

::

    PASS  lock, size, placement, structure, design, grid, crossings, bench, lvs, macros, coverage, parasitics, corners
    FAIL  slack        setup/func/SS: -0.4409 ns, g_bank[3].u_bank.read_data[10] to u_egress.gather_data[10];
                       2737 of 78157 endpoints miss, by 137.9 ns in all
                       output_setup/func/SS: -0.038 ns, eg_valid
                       hold/func/FF: -0.0159 ns, g_bank[4].u_bank.u_queue.g_entry[2].entry[4] to
                       g_bank[4].u_bank.u_queue.g_entry[3].entry[206]/SI; 39 endpoints
    FAIL  electrical   slew/func/SS: 869 pins over, worst 1.039 ns (at most 0.32); capacitance: 6 pins over
    FAIL  equiv        registers: 40 of 36193 registers' next states differ from the synthesised netlist:
                       g_bank[0].u_bank.u_queue.g_entry[0].entry[327], ... head_page[31], and the same bits of every bank
    ERROR power, ir    the workload test=workload fails on the final netlist: BENCH ERROR ... scan_out 13b7d in
                       functional mode

Diagnosis
---------

- Setup: the worst paths are the C8 gather from each bank's foot register to the egress gather register. The data
  crosses up to 170 um of the middle of the die, where the channels of banks 3 to 5 are the most congested, through
  AND-OR gates and BUFx3 repair buffers that drive about 50 fF each. Global routing put this at -457 ps and extraction
  at -441 ps. Next: place the gather OR tree along the band and buffer its long wires with strong drivers, or split
  the gather into two halves that meet at egress.
- Hold: scan hops whose two flops hang on different leaves of the tree, left after the reorder by clock leaf.
- Electrical: long chains of repair buffers on the gather and on wide data nets.
- equiv: bit 327 of each queue entry is page bit 31 of the stored store, and ``head_page[31]`` is its head copy. The
  same five registers in every bank differ, which points at one transformation of the layout stages rather than at a
  random fault. The project's equivalence job (``make equiv`` on ``13_finish.v``) against the RTL was started on the same
  netlist and ended INCONCLUSIVE (exit 2) after about 1,000 s: no relation between the registers was found, and the
  tool suggests naming the reset (``rst_n`` = 0) in the job. It counts as not passed. The synthesized netlist itself is proved equal to the RTL (38 s).
- power and ir: the bench required ``scan_out`` to be zero in functional mode. A stitched netlist shows each chain's
  last flop there, so the check was wrong for netlists and was removed. ``signoff run --only power,ir`` on the same
  layout with the corrected bench then passed power (4 of 4 items); its IR check had not finished when this record
  was written.

Not run or not reached in this session: the stage-margin and layer RC checks of the project (they need the
sign-off's report and parasitics of this run), the hand-off views (``make views``), and a second sign-off run.
