Integration notes
=================

These notes are for the chip that places eight ``pag`` blocks, one per scale-up port. The block's behaviour at its ports is
in the interface note.

Placement and pins
------------------

- The block is a 2.2:1 rectangle with its long edge south. The outline is given in the plan once it is frozen.
- South edge, west to east: ``sa_*``, ``eg_*``, ``sb_*``, each bus in ascending bit order, on M5 and M7 alternately. This
  matches the frozen pin order of the fabric and transmit blocks.
- West edge: ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_*`` and ``scan_*``, on M4 and M6.
- The block routes signals on M1 to M7. M8 and M9 are power only, and the chip's grid lands on the block's M9 straps.

Clocks and resets
-----------------

- ``clk`` is 1.4 GHz and ``ring_clk`` 250 MHz, asynchronous to each other. Scan shift runs both at 100 MHz.
- Port budgets count from the mean clock arrival at the block's port registers: 285 ps on the store ports, 320 ps on
  egress, 2.0 ns on the ring, 3.0 ns on every port in shift mode. The scan ports are unused in functional mode and are
  timed there with a nominal 100 ps, so that they stay constrained.
- Inputs are assumed driven by ``BUFx4_ASAP7_75t_L`` and outputs to carry at least 10 fF.
- ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronized inside. At power-up both must be low together
  for at least four cycles of the slower clock, because the egress packet state clears only when both are seen in reset.
  After that either may be pulsed alone.
- ``ring_id`` is a static strap that gives the block's node number on the register ring. ``scan_en`` is 0 in functional
  mode.

Power
-----

Static IR drop is judged with the block's own power from the workload run, plus 1.0 mW for each of the 40 register-file
macros and 1.5 mW for the peer table. The block is fed at points on its M9 straps that lie under the chip's bump pads: 16 um
pads on a 50 um pitch, with the supplies alternating in both directions. The model takes the pad array as centred on the
block, seven pads east to west and three south to north, and joins each pad to every M9 strap of its supply that lies
wholly under it, over the pad's 16 um height (``scripts/bump_sources.py`` writes the points into
``signoff/pag_power.toml``). A chip whose bump array is placed otherwise over the block must repeat the analysis with its
own pad positions. The block's limit is 2.5% per rail. The chip's own grid drop above
the block's M9 adds to it, so the chip budget must allow for both.

Hand-off
--------

``make views`` writes the routed database, GDS, LEF, Liberty views for the slow and fast corners, the final netlist,
SPEF and the SDC of each mode, into ``build/views``. The macro views are the kit's, and both macros have typical-only
timing, so every figure that rests on them is an estimate.
