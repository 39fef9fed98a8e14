r20: macro clock gates
======================

Cause
-----

The sign-off of r19 read 412.5 mW at its power corner, 352.0 mW of it in the 41 macros, and a static drop of 5.02%
(VDD) and 5.56% (VSS) against 2.5%. The kit's register file view charges 1.345 pJ at each edge of every clock pin,
whatever the enables, and all 81 macro clock pins ran on the free clock: about 305 mW. The RTL now gives every macro
clock pin a clock gate of its own (plan, Clock and power, Macro clock gates), and the tree stage hangs the gates on the
tree instead of hanging the pins on buffers of their own.

Tree stage trials
-----------------

Each trial ran from a fresh placement to the tree stage and was stopped there.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells after the tree
     - hold buffers (at macro inputs)
   * - r19
     - free macro clocks, one buffer a macro
     - 143,355
     - 13,698 (175)
   * - r20a
     - gates, registered payload enables, gate hung by the nearest leaf
     - 147,327
     - 18,125 (615)
   * - r20b
     - payload enables decoded from the write registers
     - 152,352
     - 22,475 (1,952)
   * - r20c
     - as r20b, offset counted from the earliest feeding register
     - 154,415
     - 24,888 (2,067)
   * - r20
     - gate hung where its feeding registers' clock path leaves the free tree
     - 137,739
     - 9,105 (73)

A hold path into r20b's ``g_bank[2]`` payload macro showed the cause. The bank's write registers sit behind the bank's
own clock gate, and the tree builder lets that branch see the clock at 219 ps (FF), while the macro's gate, hung on a
tree net near the macro, reached the pin at 270 ps. The macro then saw the clock 51 ps after the registers that feed it,
and every write input needed hold buffers. The offset in the tree report had been counted from the leaf registers
nearest the pin, which are not the ones that feed it. Climbing the tree from that leaf (r20c) only lengthened the wire
to the gate: at bank 7 the ICGx4 took 178 ps (FF) behind a 23-load tree net, and the pins stayed up to 65 ps late.

In r20 each gate hangs on the free-tree cell where the clock path of the nearest feeding register leaves the tree (for
a write clock, the net that drives the bank's write gate) and climbs at most three levels while its pin sees the clock
less than 40 ps (SS) or 20 ps (FF) ahead of the earliest register that feeds it. 50 of the 81 pins meet that. The 31
that miss are read clocks but two, whose earliest feeding register is the egress grant register in the south band: the
worst is ``g_bank[1].u_bank.u_payload_1`` ``rclk`` at -3.7 ps (SS) and -24.7 ps (FF). Hold repair gave the macro inputs
73 buffers in all.

Hold buffers at the tree stage by cause, counted by ``flow/lib/hold.tcl`` (mode, then the chain's driver and its first
load beyond the chain; r19's counted the same way from its databases):

.. list-table::
   :header-rows: 1

   * - cause
     - r19
     - r20
   * - func, register to logic
     - 4,698
     - 1,103
   * - func, logic to register
     - 4,559
     - 3,180
   * - func, input port to logic
     - 2,063
     - 3,150
   * - shift, register to scan input
     - 2,278
     - 1,521
   * - func, logic to macro
     - 197
     - 73
   * - func, logic to logic
     - 124
     - 59
   * - func, logic to output port
     - 25
     - 0
   * - shift, logic to scan input
     - 23
     - 19
   * - total
     - 13,967
     - 9,105

Global routing added 2,365 more (2,340 at registers, 25 at macro inputs; ``10_groute_hold.txt``), and the ECO stage
none.

Global-route estimates
----------------------

r20 is the first layout whose global-route stage read the extraction rules scaled by layer toward the sign-off's
extractor (``runs/r19_rc_like_for_like.rst``). Its global-route stage read -185.8 ps before repair and -12.5 ps after,
and the first detailed route -71.9 ps by the flow's own extraction, which reads about 10% above the sign-off's. The ECO
stage's routed repair closed it at +6.7 ps with 7 cells.

``make check-rc`` on r20 judges that estimate against OpenROAD's extraction of r20's first detailed route, with the
scale fitted on r19 and not refitted:

.. code-block:: text

   layer     nets   left  within   share   median      p10      p90  result
   M2         523      0     420   80.3%    -1.3%   -13.5%   +15.6%  FAIL
   M3        3979      0    3349   84.2%    -0.6%   -13.5%   +13.2%  FAIL
   M4        3207      0    2824   88.1%    +0.2%    -9.7%   +14.7%  FAIL
   M5        2637      0    2215   84.0%    +0.2%   -11.4%   +16.0%  FAIL
   M6        5882      0    5103   86.8%    -0.3%   -11.1%   +14.7%  FAIL
   M7        2814      0    2379   84.5%    +0.2%   -11.5%   +16.0%  FAIL

The medians moved from +4.0% to +11.8% (r19) to within 1.3% of zero, and the share within 15% from 53.3% to 81.1% to
80.3% to 88.1%. Every layer still misses 90%: the spread per net is about as wide as the tolerance, and a per-layer
factor does not narrow it. Layer RC stays in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - cells, routed
     - 145,807
     - 140,188
   * - standard-cell area (um\ :sup:`2`)
     - 24,355
     - 23,867
   * - flow's ECO stage, setup and hold (ps)
     - +7.2, +6.4
     - +6.7, +6.2
   * - sign-off power (mW)
     - 412.5
     - 121
   * - sign-off static drop, VDD and VSS
     - 5.02%, 5.56%
     - 1.14%, 1.23%

``signoff run signoff/pag.toml --only slack,electrical,clocks,power,ir`` on r20 (at commit ``89319d3`` with the tree
stage of ``d291e7f``) passed slack (36 of 36), electrical (13 of 13), power and ir. Equivalence checking proved the ECO
stage's netlist equal to the RTL with ``scan_en`` held at 0 (41 macros compared at their pins).

The gates' enables, timed on r20's database with the sign-off's extraction at each corner (one session, both corners
loaded; the gating checks are part of the sign-off's ``slack``, which passed): worst setup 57.6 ps at SS to the peer
table's gate (from ``u_egress.grant[0]`` through the packet builder's read-start logic), 84.9 ps to the first read gate
(bank 7), and worst hold 99.2 ps at FF. The plan had foretold about 78 ps and 111 ps from r19's paths to the macros'
own enables.

Mutants
-------

``signoff run --only design,bench,coverage,mutants,faults`` on the gated RTL, before the bench's macro clock check,
kept two survivors: 16 (a tag gate's reset term, equivalent in function, ``runs/r15_pre_tree_allowance.rst``) and 23,
which holds a bank's read gate enable at 1. Survivor 21 of r12 to r19, the peer table's clock inverted, is now caught
(``fence``): behind the gate, an inverted clock acts only where the chip enable is high two cycles running, so a
single-cycle table read is lost. Survivor 23 changes no function, so the bench now checks every macro clock edge against
the macro's own access (``runs/README.rst``, design review DR-28).
