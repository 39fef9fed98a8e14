Interface of the put aggregator
===============================

The put aggregator (`pag`) takes stores of up to 32 bytes on two ports, collects them per remote 128-byte page, and sends
each page as one put-with-signal packet of one to four 256-bit beats. This note gives what is seen at the ports and in the
registers, fully enough to write a testbench from. The internal pipeline is in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 714 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``sa_valid``, ``sa_ready``
     - in, out
     - 1, 1
     - ``clk``
     - store port A handshake
   * - ``sa_addr``
     - in
     - 64
     - ``clk``
     - byte address of the 32-byte block; bits 4:0 are ignored
   * - ``sa_data``
     - in
     - 256
     - ``clk``
     - byte ``i`` of the block on bits ``8i+7:8i``
   * - ``sa_be``
     - in
     - 32
     - ``clk``
     - byte enables, bit ``i`` for byte ``i``
   * - ``sa_fence``
     - in
     - 1
     - ``clk``
     - fence flag of the store
   * - ``sb_*``
     - as ``sa_*``
     -
     - ``clk``
     - store port B
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 1, 1
     - ``clk``
     - egress handshake
   * - ``eg_sop``, ``eg_eop``
     - out
     - 1, 1
     - ``clk``
     - first and last beat of a packet
   * - ``eg_hdr``
     - out
     - 128
     - ``clk``
     - packet header, on the first beat; zero on the others
   * - ``eg_data``
     - out
     - 256
     - ``clk``
     - beat data, byte ``i`` on bits ``8i+7:8i``
   * - ``eg_be``
     - out
     - 32
     - ``clk``
     - beat byte enables
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - ring slot arriving at this node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - ring slot leaving this node
   * - ``ring_id``
     - in
     - 4
     - static
     - node number on the ring (a strap)
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - see plan
     - scan chains 0 to 15 on ``clk``, 16 on ``ring_clk``; ``scan_out`` is 0 in the RTL and shows each chain's last
       flop once the chains are stitched, so it has no meaning in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in functional operation, 1 for a whole scan test (see Scan mode below)

Every handshake is valid/ready. A transfer happens on a rising edge at which both are high. ``ready`` never depends on
``valid`` in the same cycle. A source must hold ``valid`` and its data until the transfer. The aggregator holds ``eg_valid``
and the egress fields stable until ``eg_ready``, and never lowers ``eg_valid`` without a transfer.

Stores
------

A store is accepted on a port when ``valid`` and ``ready`` are high at a rising edge of ``clk``. The 8 apertures map its
address to a peer and a remote offset. Aperture ``i`` matches when it is enabled and ``((addr ^ BASE_i) & MASK_i) == 0``.
The compare covers address bits 63:5, and bits 4:0 of ``BASE`` and ``MASK`` are ignored. The lowest matching aperture
is used. The remote offset is
``(REMOTE_i & MASK_i[47:0]) | (addr[47:0] & ~MASK_i[47:0])``. The page is offset bits 47:7 and the beat is offset bits 6:5.

A context collects the bytes of one (peer, page). A store whose byte enables are all zero, or which matches no aperture, is
accepted and changes nothing. The second kind is counted in the drop counter. The fence flag of either kind still acts.

Two stores accepted in the same cycle are ordered A before B. A store accepted in a later cycle is later than every store
accepted before it on either port.

Packets
-------

Each context ends as one packet. The packet has ``N`` beats, where ``N - 1`` is the highest beat of the page that any of the
context's stores wrote (``N`` is 1 to 4). Beat ``k`` carries bytes ``32k`` to ``32k+31`` of the page. The byte enable of a
byte is high exactly when some store of the context had it enabled, and its data is that of the last such store. A byte with
a zero byte enable is sent as zero, and so is every byte of a beat that no store of the context wrote.

The header is on ``eg_hdr`` with ``eg_sop``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:120
     - opcode, 0x21 (put with signal)
   * - 119:113
     - peer
   * - 112:110
     - beats ``N``
   * - 109:108
     - cause: 0 full, 1 timeout, 2 conflict eviction, 3 fence
   * - 107:80
     - zero
   * - 79:64
     - signal value: the peer's signal counter after this packet's increment
   * - 63:48
     - zero
   * - 47:0
     - remote address, ``REMOTE_BASE + page * 128`` modulo 2^48, with ``REMOTE_BASE`` from the peer table

Each packet adds one to its peer's signal counter in the peer table (16 bits, wrapping) and carries the new value.

A context is closed, and its packet queued, by the first of these events.

- Full: the context's fill count reaches 128. The fill count adds the number of enabled bytes of every store of the
  context, so rewritten bytes count again, and a context can close full with fewer than 128 distinct bytes.
- Timeout: the context's age is at least ``TIMEOUT`` ticks. A tick comes every ``PRESCALE + 1`` cycles, and
  ``TIMEOUT = 0`` disables it. The age counts ticks from the store that opened the context, also while ``TIMEOUT`` is
  0, so lowering or enabling ``TIMEOUT`` closes at once every open context whose age has reached it. With the block
  otherwise idle, ``eg_ready`` high and ``TIMEOUT`` and ``PRESCALE`` steady, the first beat of a context closed by
  timeout is taken at most ``TIMEOUT x (PRESCALE + 1) + 12`` cycles after the edge at which the store that opened the
  context was accepted.
- Conflict eviction: a store to another page finds both contexts of its set in use and one of them open. The open one is
  closed and the store waits until a context of the set is free. If both are open, either one of them, and only one,
  is closed.
- Fence: see below.

After closing, the next store to the same page opens a new context. Packets of one page leave in the order of their stores.

Packets leave at one beat per cycle when they are back to back, except that an idle cycle can follow a one-beat packet,
because packets are granted at most every second cycle, each reading and writing its peer table row through one port.
Packets that were queued in egress while ``eg_ready`` was low can leave on consecutive cycles. A ring access to the
peer table is made between two packets and can leave idle cycles on egress (three at most in the testbench's
``ring_reset`` run, with four-beat packets streaming). A bank takes at most one store per cycle, and fewer while a
store waits for a context. The two ports run at one store each per cycle when their stores go to different banks.
Consecutive pages of a peer go to consecutive banks. When the two ports meet in one bank, port B is held (``sb_ready``
low) for up to 16 cycles, until port A moves on.

Fences
------

A fence store is ordered after every earlier store and before every later store, at the remote. Every packet that holds a
byte of a store accepted before the fence, or of the fence store itself, leaves before any packet that holds a byte of a
store accepted after it. The fence closes every open context with cause fence. Stores after the fence wait inside the
aggregator (the ports may stop) until those packets have left.

Ordering outcomes
-----------------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the same byte from A and B in one cycle
     - B's value is the last written, whether both fall in one context or in two packets
   * - the same byte in different cycles
     - the later store's value is the last written at the remote
   * - a store to a page whose context is closed and not yet sent
     - it opens a new context; its packet leaves after the closed one's
   * - a fence among queued flushes
     - every packet holding an earlier store leaves first; later stores wait
   * - a timeout that comes while a store to the context is in progress
     - the store is merged and the context closes with it; no byte is lost or sent twice
   * - a ring access to the peer table and a packet to that peer
     - the access falls wholly before or wholly after the packet's read and write-back of the row; the table contents and
       every header match one serial order
   * - a ring access during a core reset
     - answered with status 1 (reset) and not performed
   * - a ring access that meets the start of a core reset
     - either performed and answered 0, after which a register that it wrote takes its reset value, or not performed
       and answered 1
   * - a ring access that meets the end of a core reset
     - either performed and answered 0, or not performed and answered 1
   * - a store matching no aperture, with or without fence
     - accepted, counted as dropped, writes nothing; its fence acts
   * - a store accepted before a ring write to an aperture that maps it
     - mapped by the old or the new setting, since a store is matched when it leaves the port's skid buffer

Latency and rate
----------------

The full-flush latency of a store that fills its context is counted from the edge at which the store is accepted to the
edge at which its packet's first beat is taken (``eg_valid``, ``eg_sop`` and ``eg_ready`` sampled high). It is 10 cycles
when egress is idle, ``eg_ready`` is high, no older store waits ahead of it in the pipeline and it finds its bank
queue empty. The specification's limit is
10 cycles. The testbench prints the worst measured value as ``FIGURE full_flush_latency``.

The ``store_rate`` workload drives two independent streams, one on each port, of 8-byte stores written through sequential
buffers, with ``eg_ready`` high. The rate is stores accepted on both ports per cycle over 2,000 cycles after warm-up, and must
be at least 1.95. The testbench prints ``FIGURE store_rate``. Since the streams are independent, the rate must hold for
any alignment of their pages: the testbench's ``banks`` run also starts them 0 to 7 banks apart and requires 1.95 over a
1,000-cycle window at each.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. Each ring cycle a node takes one slot on ``ring_in`` and sends one on
``ring_out``, one cycle later. A slot is a 48-bit message.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47
     - reply: 0 request, 1 reply
   * - 46
     - write: 1 write, 0 read
   * - 45:44
     - status of a reply: 0 done, 1 core in reset, 2 busy, 3 bad address
   * - 43:40
     - node
   * - 39:32
     - register address
   * - 31:0
     - data: written value, or read value in the reply (0 unless status is 0)

A request whose node equals ``ring_id`` is taken off the ring, and its slot leaves empty. Its reply, with the same write
and address and with node ``ring_id``, goes out in the first empty outgoing slot after the access is done. The data of a
write's reply is 0. If a second request for this node
arrives before that reply has left, it is answered in its own slot, one cycle later, with status 2 (busy). A request
that arrives in the slot in which a finished reply would leave is taken, and the reply leaves in its slot. Every request
gets exactly one reply. Other messages pass unchanged. Replies take some ring cycles and have no fixed latency.

Registers
---------

Every register is 32 bits. Unmapped addresses answer status 3 with data 0. Writes to read-only registers are ignored and
answered 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x50414701
     - block identifier
   * - 0x01
     - ``CONFIG``
     - RO
     - 0x400 + ``NUM_BANKS`` (0x408 with eight banks)
     - bits 3:0 number of banks, bits 11:8 bank queue depth
   * - 0x02
     - ``TIMEOUT``
     - RW
     - 64
     - bits 7:0, age in ticks at which a context closes; 0 disables
   * - 0x03
     - ``PRESCALE``
     - RW
     - 15
     - bits 15:0, a tick every ``PRESCALE + 1`` cycles. A write takes effect when the tick period in progress ends.
   * - 0x04
     - ``PT_ROW``
     - RW
     - 0
     - bits 6:0, peer table row for ``PT_COMMAND``
   * - 0x05
     - ``PT_LOW``
     - RW
     - 0
     - row bits 31:0 (remote base bits 31:0)
   * - 0x06
     - ``PT_HIGH``
     - RW
     - 0
     - row bits 63:32 (bits 15:0 remote base bits 47:32, bits 31:16 signal counter)
   * - 0x07
     - ``PT_COMMAND``
     - WO
     - 0
     - write 1: row ``PT_ROW`` takes ``{PT_HIGH, PT_LOW}``; write 2: ``PT_LOW`` and ``PT_HIGH`` take row ``PT_ROW``.
       Other values do nothing. The reply comes after the access. A read that ends while the core is in reset is
       answered with status 1. Reads 0.
   * - 0x10 to 0x17
     - counters
     - RO
     - 0
     - stores accepted on A, on B, stores dropped for no aperture, packets sent, packets by cause full, timeout,
       conflict eviction, fence; 32 bits, wrapping, counted when the first beat of a packet is accepted. A store
       dropped for no aperture is counted when it leaves C2, behind every older store, so this count can lag the
       counts of accepted stores.
   * - 0x40 + 8i + 0, 1
     - ``AP_BASE`` low, high
     - RW
     - 0
     - aperture ``i`` base address bits 31:0, 63:32
   * - 0x40 + 8i + 2, 3
     - ``AP_MASK`` low, high
     - RW
     - 0
     - aperture ``i`` mask bits 31:0, 63:32
   * - 0x40 + 8i + 4, 5
     - ``AP_REMOTE`` low, high
     - RW
     - 0
     - aperture ``i`` remote offset base, bits 31:0 and (bits 15:0 of the high word) 47:32
   * - 0x40 + 8i + 6
     - ``AP_CONTROL``
     - RW
     - 0
     - bit 0 enable, bits 14:8 peer

Bits outside a register's fields read 0 and ignore writes. The peer table has 128 rows, one per peer, and is not reset.

Resets
------

Both reset pins are asynchronous at the pin and pass through two-flop synchronizers. If ``rst_n`` is first seen low at
rising edge ``k`` of ``clk`` and first seen high again at edge ``m``, the core is reset at edges ``k + 2`` to ``m + 1``
and works from edge ``m + 2``. ``ring_rst_n`` acts on the ring node the same way on ``ring_clk``, so the node processes
the slot that it samples at ring edge ``m + 2``. ``rst_n`` must stay low for at least three ``clk`` cycles and
``ring_rst_n`` for at least three ``ring_clk`` cycles. At power-up both resets must be low together for at least four
``ring_clk`` cycles.

A core reset alone (``ring_rst_n`` high):

- Both store ports hold ``ready`` low at edges ``k + 2`` to ``m + 1``, so no store is taken at an edge at which the
  core is reset. A store taken at edge ``k + 1`` is discarded, and the first store after the reset can be taken at edge
  ``m + 2``.
- Every store accepted and not yet sent is discarded, every context is emptied without being sent, and the apertures are
  disabled and cleared. Registers and counters return to their reset values. The peer table keeps its contents.
- A packet whose first beat is presented at edge ``k + 2`` or earlier is completed. Its remaining beats are sent with
  zero byte enables and zero data, with ``eg_eop`` on its last beat, and its signal counter write-back finishes. No
  packet starts at edges ``k + 3`` to ``m + 2``.
- Ring requests are answered with status 1 and not performed.
- Up to four packets can be granted inside egress before their first beat reaches the port. Their signal counter
  write-backs are not undone, so after a core reset a peer's counter can be ahead of the packets that left by up to four.

Both resets together, as at power-up, clear egress as well: once both synchronized resets are asserted in the ``clk``
domain at the same edge, a packet in progress is cut without its remaining beats, its signal counter write-back may be
lost, and ``eg_valid`` is low from the second such edge until the core reset ends.

A ring reset alone (``rst_n`` high) clears the ring node and aborts any ring access in flight. Such an access may or may not
have been performed. A reply that leaves after the ring reset has begun carries the register's value, or no reply
leaves. Stores and packets go on unchanged, and the registers keep their values.

Scan mode
---------

``scan_mode`` is a static input, held at 0 in functional operation and at 1 for a whole scan test. While it is 1, no
flop of either domain loads a value that depends on a macro's contents: the banks' ``read_data`` and ``read_be`` load
zero whenever they are clocked, the packet builder's write-back registers take the bypass from their own flops, and
``pt_read_data`` keeps its value. Its only other effect is that function, so a scan test with ``scan_mode`` at 1
unloads no unknown bit from a macro. With ``scan_mode`` at 0 it has no effect.

A scan test must follow this order:

1. Assert ``rst_n`` and ``ring_rst_n``.
2. Raise ``scan_mode``, then shift, capture and unload the patterns.
3. After the last unload, with both resets still asserted, lower ``scan_mode``.
4. Hold both resets low for their power-up length with ``scan_mode`` at 0, then release them.
5. Write the peer table again over the ring before traffic, since the scan test has written its rows.

``scan_mode`` must not change during functional operation. A scan test that releases the resets while ``scan_mode`` is
still 1 leaves the core running with the masks on, so ``pt_read_data`` captures nothing on a ring read and a packet
takes its remote base and signal counter from the write-back register instead of the table. Lowering ``scan_mode``
before the peer table is written again and before traffic makes such a test end like step 4.
