r02: first layout of the full netlist
=====================================

The first synthesized netlist (eight banks, 103,944 cells) was taken through placement, the clock tree and global
routing with the flow's first settings: the hand-built trunk from the west pin to a hub in the middle, the tree builder
below it, macro clocks hung above the leaves, and scan stitched by location.

============================  =========  ===========  ==============  ==============
stage                         cells      WNS (ps)     hold WNS (ps)   overflow edges
============================  =========  ===========  ==============  ==============
placement                     116,692    -33.9        -14.7           not routed
clock tree                    135,068    -74.5        +1.8            not routed
global route, before repair   135,068    -595.5       -35.7           829
global route, after repair    142,908    -460.0       -59.7           4,123
============================  =========  ===========  ==============  ==============

An earlier pass of the same netlist had 10,545 overflow edges at global routing, most in the band and in the channels of
banks 3 to 5, and its repair inserted 28,592 hold buffers before reaching its buffer limit. The channel and band
settings were changed between the two passes.

Placed WNS at SS (-33.9 ps) is within 5% of the period (-36 ps).

Worst path at global routing
----------------------------

::

    The worst path runs from g_bank[0].u_bank.u_payload_3.u_macro/rclk to u_egress.gather_data[224]$_DFF_P_/D,
    with slack -503.867. It needs a period of 1217.867 of clk.

This is the C7 gather: macro clock-to-output, the AND with the read flag and the OR of eight banks, from the west end
bank to egress in the middle. The plan kept one latency cycle spare for it, so the read data is now registered at the
bank's foot (C7), gathered in C8 and sent in C9. ``full_flush_latency`` went from 9 to 10 cycles, the limit.

Not run: detailed routing, extraction and sign-off.
