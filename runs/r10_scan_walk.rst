r10: scan reorder fixes, macro slivers closed
=============================================

Two faults of the tree stage's scan reorder and one of routing were found on the way from r09 to the final layout.

Scan output polarity
--------------------

On r09's finished layout ``make check-scan`` failed on chain 9, with every checked bit inverted. The reorder walked back
from the scan output through an inverter that repair had put on the last flop's output, and reconnected that inverter's
input to the new last flop. Commit ``9280ccd`` lets the walk pass buffers only and removes the cells that the move leaves
without a load. A tree stage rerun on r09's placement then shifted every chain correctly.

Macro slivers
-------------

``make eco`` from r09's placement with that fix routed to 11 violations after ten rounds (7 after a second call on the
saved database): corner, end-of-line and cut spacing on M3 and V4 at the edges of back-to-back and stacked macros
(x = 213.83 to 213.95 um, y = 122.4 to 122.5 um between banks 4 and 5, and under bank 6), and one short. The gaps between
neighbouring macros are 0.04 to 0.1 um wide, too narrow for any wire. Commit ``e03668c`` closes the 42 slivers to
routing on M1 to M4. From the floorplan, that flow routed with no violation:

============================  =========  ===========  ==============  ==============  ======
stage                         cells      WNS (ps)     hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==============  ==============  ======
placement                     125,590    +28.7        -14.6 (ideal)   not routed
clock tree                    143,635    +0.3         +4.0            not routed
global route, before repair   143,635    -262.6       -18.2           5
global route, after repair    148,023    -104.8       +3.7            9
detailed route                148,023    -19.5        +1.8                            0
ECO (routed repair)           148,041    +0.4         +4.2                            0
============================  =========  ===========  ==============  ==============  ======

Chain walk
----------

The scan shift check on that ECO database failed on chain 6: half of the checked bits differed from the first shifted
position on. The tree stage had reordered 34,596 of 36,193 scan flops. Repair at placement had put a ``CKINVDCx16`` on a
scan hop, which the walk did not count as an inverter, so chain 6 ended at ``u_egress.u_builder.writeback_row[1]`` and
its last 1,597 flops were cut off the scan output. That inverter family now passes like any other, and the tree stage
stops with an error if the walk covers fewer flops than the netlist holds (commit ``81d7f23``). This layout was not
finished or signed off.
