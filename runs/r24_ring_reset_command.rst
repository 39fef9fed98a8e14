r24: the peer-table command request cleared by the ring reset
=============================================================

Release 1.5 mends DR-60 of the design review: a ring reset alone that reaches the core after a ``PT_COMMAND`` has been
launched, and before the packet builder has started the table access, stopped egress for the whole reset. The RTL
change is one reset term, so the block is laid out again by the flow from synthesis (r24). The run below is
``make finish THREADS=8`` in the working copy's build folder, from the RTL of commit ``ddc872e``.

Cause and mend
--------------

``pt_request`` is set when the responder launches a table command and was cleared only by ``pt_done`` or by both resets
together. The builder holds its ring state at idle while ``ring_reset_core`` is high and raises no ``pt_done``, so
``ring_waiting = pt_request && (ring_state != RING_RELEASE)`` stayed high for the length of the ring reset and egress
made no grant. With packets streaming, the builder waits for each packet's table read, increment and write-back
before it starts a ring access, which leaves a window of a few cycles after the launch.

``pt_request`` is now cleared by ``ring_reset_core``, at the same edge as the builder's ring state, so both sides of the
handshake leave the ring reset idle and an aborted command is not performed afterwards. The core reset alone still
leaves it set, so a started access completes its handshake through a core reset. The other core-side state of the ring
handshake (the responder, the builder's ring state and ``pt_done``) was already reset by ``ring_reset_core``, and
nothing else in the core waits on it.

Bench
-----

The ``ring_reset`` run ends with a new case (``run_ring_reset_table``, also run alone as ``+test=ring_reset_table``).
Both ports stream four-beat pages with ``eg_ready`` high and ``TIMEOUT`` 0, and a ``PT_COMMAND`` read and a write of
row 77, which no packet uses, are each cut by a ring reset of 250 ring cycles (1 us). The reset falls 0.02 to 1.47 ns
after the ring edge that follows the one at which the node took the command, in 50 ps steps. The longest run of cycles
without an egress beat, while a closed page waits, must stay within 10.

.. list-table::
   :header-rows: 1

   * - ``ring_reset``, the command cut case
     - RTL of release 1.4
     - mended RTL
   * - resets with an egress gap over 10 cycles
     - 19 of 60
     - 0 of 60
   * - longest egress gap
     - 1,406 cycles (read cut 0.67 ns after the edge)
     - 3 cycles
   * - cut commands performed
     - reads 30 of 30, writes 30 of 30
     - reads 20 of 30, writes 29 of 30
   * - replies to a cut command
     - none
     - none

::

   NOTE egress gap through ring resets: worst 1406 cycles at PT_COMMAND read cut 0.67 ns after ring edge R + 1, 19 of 60 resets over 10
   NOTE egress gap through ring resets: worst 3 cycles at PT_COMMAND read cut 0.02 ns after ring edge R + 1, 0 of 60 resets over 10

Which offsets stall depends on the phase of ``clk`` against ``ring_clk``, which moves from one reset to the next. Run
alone as a thirteenth run, the case gave 16 of 60 before and 0 after, but the sign-off's design check allows twelve
runs, so it is part of ``ring_reset``. The whole bench passed on the mended RTL (12 runs, ``ring_reset`` 4.5 s), and
so did the four-state run. The sign-off's faults check plants ``ring_reset_command`` (the old reset term), which must
fail ``ring_reset``; planted by hand it failed at the same 19 resets.

Layout
------

.. list-table:: flow stages (WNS at SS, hold at FF, the flow's own figures)
   :header-rows: 1

   * - stage
     - r23
     - r24
   * - synthesis, cells
     - 108,463
     - 108,286
   * - placement
     - +3.5
     - +17.8
   * - clock tree
     - +0.2
     - +1.7
   * - global route, repaired (overflow edges)
     - +16.1 (44)
     - +10.5 (33)
   * - detailed route
     - +4.0
     - +9.7
   * - ECO: setup, hold
     - +6.2, +8.0
     - +10.2, +8.1
   * - port registers moved by the ECO stage
     - 80 and 27
     - 2
   * - routed cells, standard-cell area
     - 135,327, 23,420.9 um\ :sup:`2`
     - 132,172, 23,122.3 um\ :sup:`2`

The one-term change moved synthesis enough that every stage differs. Only two port registers (the egress arbiter's
``priority_mask[0]`` and ``[6]``, 28.3 and 28.0 ps from the mean) were over the ECO stage's window of 28 ps.

``make check-hold-buffers`` counts 4,592 hold buffers in r24's final DEF, under release 1.2's aim of 6,000 (r23:
6,936), so the ``hold_buffers`` row leaves ``signoff/pending``. Followed back from each hold buffer to the first cell or
port that is not one, 2,429 delay store-port inputs (1,201 ``sa_data``, 667 ``sb_data``, 240 ``sa_addr``, 94
``sb_addr``, 227 byte enables) and 160 the egress buffer. No change was aimed at the count, and why it fell was not
analysed.

Sign-off
--------

``signoff run signoff/pag.toml --record -j 8`` on r24 (71 minutes) ended **SIGNOFF PASS** with 29 checks passed, goals
5 of 5, faults 11 of 11 (``ring_reset_command`` caught by ``ring_reset``), mutants 29 of 30 and 20 of 20, and renewed
``runs/signoff.csv`` (``runs/r24_signoff_excerpt.txt``). A first run was stopped after 20 minutes, because its design
check failed on the thirteenth bench run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r23, release 1.4
     - r24
   * - setup at SS
     - +9.7 ps
     - +14.8 ps (``eg_ready`` to ``eg_data[97]``)
   * - hold at FF / TT / SS
     - +2.2 / +11.4 / +9.8 ps
     - +4.9 / +11.3 / +13.5 ps (FF: ``sb_addr[20]`` into port B's slot 1, shift mode; func +5.2)
   * - port skew at SS
     - 30.5 ps, none over 35.7
     - 27.5 ps, none over
   * - clock latency, skew, slew
     - 400.2 ps, 105.0 ps, 46.0 ps
     - 371.5 ps, 99.8 ps, 41.8 ps
   * - power at TT, standard-cell area
     - 121.03 mW, 23,420.9 um\ :sup:`2`
     - 120.00 mW, 23,122.3 um\ :sup:`2`
   * - static drop VDD / VSS
     - 1.22% / 1.22%
     - 1.58% / 1.30% (VDD at 68.4, 110.4 um, beside ``clkbuf_leaf_1_clk``)
   * - routed cells, hold buffers
     - 135,327, 6,936
     - 132,172, 4,592

The drop on VDD rose by 0.36 points at one spot, under the limit of 2.5%, and was not analysed further.

``make views`` and then ``make checks`` on r24: SLVT 13.0%, hold buffers 4,592 (passed, with the row taken out of
``signoff/pending``), stage margins met (placement 3.0 ps better than the sign-off, against 15), every scan check
passed (no unknown bit of 568,048 on seeds 1 to 11, 157 packets correct after the resets in both orders, no flop that
sees macro read data), the Liberty views within 5.9 ps of the sign-off at both corners, and layer RC failed (80.9%,
83.2%, 87.4%, 83.7%, 87.1% and 84.5% on M2 to M7, against 90%). ``make checks-selftest`` refused all twelve bad
cases; the scan traffic case's 32 patterns still corrupt the traffic's peer rows on r24's netlist.
