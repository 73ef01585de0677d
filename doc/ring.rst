Ring node
=========

The ring node ``ring_node`` is instantiated once in the top (node 0) and once in every partition (nodes 1 to 4). It passes the 16-bit ring from west to east, answers the requests addressed to its node number, and carries the accepted accesses into ``clk_core``, where the unit's own register logic performs them. The frame format, the status rules and the register map are those of the interface note.

Structure
---------

The node is built from four modules. ``ring_frame`` holds the ring path, the word counter, the header decode and the answer rewrite, together with the holding register for low halves and the read buffer. ``ring_posted_queue`` is the queue of eight posted entries. ``ring_transfer`` takes the oldest entry into a held transfer register and runs the ring side of the handshake. ``ring_core_port`` is the only part on ``clk_core``. It captures the transfer, presents it to the core logic and acknowledges it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_ring``, ``rst_ring_n``
     - in
     - 1 each
     - ``clk_ring``
     - Ring clock and its synchronous reset
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1 each
     - ``clk_core``
     - Core clock and its synchronous reset
   * - ``node_id``
     - in
     - 4
     - static
     - Node number
   * - ``identity``
     - in
     - 32
     - static
     - Value of the identity field
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``clk_ring``
     - Ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``clk_ring``
     - Ring to the next node, from registers
   * - ``core_request``
     - out
     - 1
     - ``clk_core``
     - One-cycle pulse that starts an access
   * - ``core_write``, ``core_address``, ``core_write_data``
     - out
     - 1, 15, 32
     - ``clk_core``
     - Access, held from ``core_request`` until ``core_done``
   * - ``core_done``
     - in
     - 1
     - ``clk_core``
     - One-cycle pulse that ends the access, at the earliest in the cycle after ``core_request``
   * - ``core_read_data``
     - in
     - 32
     - ``clk_core``
     - Read data, valid with ``core_done``

``core_address`` is the field address, that is the word address of the low half shifted right by one.

Ring path and answers
---------------------

Every word passes through two registers, so each node adds two ``clk_ring`` cycles to the ring. The second register is needed because the status of an answer depends on the field, and the address word arrives one cycle after the header. When a request for this node sits in the first register and its address word is at the input, the node decides the status and writes the rewritten header into the output register. The data word of a read answer is replaced on its way into the first register, either by the requested half or by 0 when the status is not done. The header decode and the word counter carry no reset, so the node keeps answering while ``rst_ring_n`` is asserted.

The word counter restarts on every idle cycle. A header that arrives alone is passed unchanged. A request cut after its address word is answered, but nothing is performed, because every action waits for the data word. Words after the third are passed unchanged.

The status of a request is decided in this order.

.. list-table::
   :header-rows: 1

   * - Condition
     - Status
     - Action
   * - ``rst_ring_n`` asserted
     - in reset
     - None
   * - Identity field, read
     - done
     - Data word carries the half of ``identity``
   * - Identity field, write of the high half
     - done
     - Read buffer emptied, nothing queued
   * - Any write of a low half
     - done
     - Holding register loaded
   * - Core field while the core counts as in reset
     - in reset
     - None
   * - Write of a high half, queue full
     - busy
     - None
   * - Write of a high half
     - done
     - Entry queued with the holding register as low half, read buffer emptied
   * - Read of the field in the read buffer
     - done
     - Data word carries the half, a high half empties the buffer
   * - Read with no read in flight and room in the queue
     - busy
     - Read start queued
   * - Any other read
     - busy
     - None

The read buffer holds one field. A read start replaces whatever the buffer held. A committed write while a read is in flight marks the returning value as stale, so it is dropped on arrival and the next read of that field starts again. This keeps a read from returning a value older than a write that firmware has already seen answered done.

Posted queue
------------

Committed writes and read starts enter the queue in the order of their data words, so every access of a node reaches the core logic in ring order. An entry is 48 bits wide (write flag, field address and 32-bit data). The transfer register takes the oldest entry when the link is free, so up to nine accesses can be outstanding at a node, eight waiting and one in transfer. A write is answered busy only when all eight queue entries are in use.

Crossing into clk_core
----------------------

The link is a four-phase handshake. The ring side loads the transfer register and raises ``transfer_request`` in the same cycle, and both stay unchanged until the acknowledge has been seen. The core port captures the transfer in the cycle its synchronized request is first seen high, pulses ``core_request`` in the next cycle and waits for ``core_done``. It then loads the read data into a held register and raises ``transfer_acknowledge``. The ring side sees the acknowledge, stores the read data if the transfer was a read, and drops the request. The core port drops the acknowledge when it sees the request low, and the ring side starts the next transfer only after it has seen the acknowledge low.

Only the signals below cross between the domains. Each single-bit signal comes straight from a register and enters a ``sync_2ff`` of the other domain. The wide data is captured only in a cycle qualified by a synchronized request or acknowledge, and its source registers do not change during the handshake.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Scheme
   * - ``u_transfer.transfer_request``
     - ring to core
     - 1
     - Synchronizer ``u_core_port.u_request_sync``
   * - ``u_transfer.core_reset_seen``
     - ring to core
     - 1
     - Synchronizer ``u_core_port.u_reset_seen_sync``
   * - ``u_core_port.transfer_acknowledge``
     - core to ring
     - 1
     - Synchronizer ``u_transfer.u_acknowledge_sync``
   * - ``u_core_port.core_up``
     - core to ring
     - 1
     - Synchronizer ``u_transfer.u_core_up_sync``
   * - ``u_transfer.transfer_write``, ``transfer_address``, ``transfer_data``
     - ring to core
     - 48
     - Qualified, captured into ``core_write``, ``core_address`` and ``core_write_data`` when the port is idle and the synchronized request is high
   * - ``u_core_port.transfer_read_data``
     - core to ring
     - 32
     - Qualified, captured into the read buffer when the synchronized acknowledge ends a read transfer

Latency and throughput
----------------------

The figures below assume a core access that takes ``S`` clocks from ``core_request`` to ``core_done``. Synchronizer figures include the uncertainty of the first stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Data word of a committed write to request, queue empty and link idle
     - 1 ``clk_ring`` cycle
   * - Request to ``core_request``
     - 2 to 3 ``clk_core`` cycles
   * - ``core_request`` to acknowledge
     - ``S`` ``clk_core`` cycles
   * - Acknowledge to request low
     - 2 to 3 ``clk_ring`` cycles
   * - Request low to acknowledge low
     - 2 to 3 ``clk_core`` cycles
   * - Acknowledge low to the next request
     - 2 to 3 ``clk_ring`` cycles
   * - Whole transfer at 50 MHz, ``S`` up to about 10
     - 6 ``clk_ring`` cycles (120 ns)
   * - Whole transfer at 50 MHz, ``S`` = 768
     - 48 ``clk_ring`` cycles (960 ns)
   * - Whole transfer at 50 MHz, ``S`` = 2,320
     - 134 ``clk_ring`` cycles (2.7 us)

A posted write to an idle node therefore reaches ``core_request`` about 23 ns after its data word has been taken. A write accepted into the last free queue entry waits for the transfer in progress and seven entries ahead of it. With core registers that answer within a few clocks, it reaches ``core_request`` after at most about 49 ring cycles (1 us). When every entry ahead of it is a write to an enabled channel, which holds the link until the merge at the next state load (up to 768 clocks), it reaches ``core_request`` after at most about 8 x 48 + 1 = 385 ring cycles, or 7.7 us. A write to a channel between its epoch strobe and its first job holds the link until that job's write-back, up to about 2,320 clocks, so with such a write ahead of them the figure grows to about 134 + 7 x 48 + 1 = 471 ring cycles, or 9.4 us.

Firmware writes a 32-bit field with two frames, which take 8 ring cycles at full ring rate. One transfer every 6 ring cycles keeps up with that, so a stream of field writes to core registers never fills the queue. Writes to enabled channels drain one every 48 ring cycles at worst, and a stream of them fills the queue after about ten fields, from where firmware sees busy answers and repeats the writes.

Resets
------

The core side keeps ``core_up`` low from ``rst_core_n`` until the ring side has shown, through ``core_reset_seen``, that it has seen the reset, and until the request it sees is low. Both core-side synchronizers are cleared by the core reset, so these levels are sampled after the release. The ring side sets ``core_reset_seen`` while ``core_up`` is low. While it is set, core fields answer in reset, the queue and the read buffer are flushed, and the request is dropped. This exchange makes every core reset visible to the ring side, however short it is, and no access queued before it is performed after it. Core fields answer in reset from about three ring cycles after the reset is asserted until about three ring cycles after ``core_up`` rises again. The holding register is part of the ring domain and keeps its value through a core reset.

A ring reset clears the queue, the holding register, the read buffer and the request, while the header decode keeps running and answers every request for the node in reset. ``core_reset_seen`` is set by the ring reset and is cleared only when ``core_up`` has passed its synchronizer again, so core fields answer in reset for the first three ring cycles after the release. The identity field and low-half writes are answered normally from the first cycle after the release. The core port finishes an access that the ring reset has abandoned. If it sees the request drop while the access is still in progress, it waits for ``core_done`` without acknowledging and then returns to idle, so a new transfer cannot take the old access's acknowledge. This needs the request to stay low for at least three ``clk_core`` cycles, which always holds while ``clk_ring`` is slower than ``clk_core``.

Firmware notes
--------------

- A busy answer to a high half is repeated together with its low half when any other low half has been written in between, because the node has one holding register.
- A ring reset clears the holding register. A high half written after a ring reset without a new low half commits a low half of 0.
- A write answered done can still be discarded by a core reset, as can a read in flight.
