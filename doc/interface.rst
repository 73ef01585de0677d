Interface
=========

This note defines what is seen at the ports of ``band`` and ``trestle`` and through the register ring. The arithmetic behind the values is in the specification. Numbers are decimal unless written 0x.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Sample clock, 900 MHz
   * - ``clk_nav``
     - in
     - 1
     -
     - AXI4-Stream clock, 500 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - Register ring clock, 50 MHz
   * - ``rst_core_n``, ``rst_nav_n``, ``rst_ring_n``
     - in
     - 1 each
     - none
     - Asynchronous resets, active low
   * - ``adcN_i``, ``adcN_q`` (N = 0 to 3)
     - in
     - 3 each
     - ``clk_core``
     - ADC codes of band N
   * - ``axis_tdata``
     - out
     - 64
     - ``clk_nav``
     - Record beat
   * - ``axis_tvalid``, ``axis_tlast``
     - out
     - 1 each
     - ``clk_nav``
     - Beat valid, last beat of a record
   * - ``axis_tready``
     - in
     - 1
     - ``clk_nav``
     - Sink ready
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``clk_ring``
     - Ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``clk_ring``
     - Ring output
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - shift clocks
     - Scan chains 0 to 9

The scan ports are declared in the RTL. There, ``scan_in[8:0]`` runs through ``u_band0`` to ``u_band3`` to ``scan_out[8:0]``, each partition drives its ``scan_out`` low, and ``scan_out[9]`` is low. The chains are stitched in the layout. Each ends in a lockup latch and an AND gate with ``scan_en``, so ``scan_out`` stays low outside shift and changes on the falling edge of the shift clock in shift. A chain gives its input back after its length in flops, inverted when the length is odd. The flops of the synchronizers are not on any chain.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_ring``
     - in
     - 1 each
     -
     - Clocks
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - 1 each
     - own clock
     - Synchronous resets, active low, driven from top registers
   * - ``band_id``
     - in
     - 2
     - static
     - Copy number, tied at the top
   * - ``adc_i``, ``adc_q``
     - in
     - 3 each
     - ``clk_core``
     - ADC codes
   * - ``code_req_valid``
     - out
     - 1
     - ``clk_core``
     - Code window request, one cycle
   * - ``code_req_addr``
     - out
     - 18
     - ``clk_core``
     - Chip address of the window's first chip
   * - ``code_rsp_valid``
     - in
     - 1
     - ``clk_core``
     - Window response, one cycle
   * - ``code_rsp_chips``
     - in
     - 15
     - ``clk_core``
     - Chips at addresses ``addr`` to ``addr + 14``, bit i for ``addr + i``
   * - ``dump_valid``
     - out
     - 1
     - ``clk_core``
     - Record beat valid
   * - ``dump_data``
     - out
     - 64
     - ``clk_core``
     - Record beat
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``clk_ring``
     - Ring from the west
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``clk_ring``
     - Ring to the east
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 9, 9
     - shift clocks
     - Chains 0 to 7 on ``clk_core``, chain 8 on ``clk_ring``

All partition outputs except ``scan_out`` come from registers, and every input except ``band_id`` goes to a register first. ``band_id`` is tied at the top and is timed as a top-link input. The partition registers ``rst_core_n`` and the ADC codes together, so ADC sample 0 is still the pair at the port on the first edge that sees ``rst_core_n`` high. At the top, ADC sample 0 is the pair at the ``adcN`` ports on the fourth ``clk_core`` edge after ``rst_core_n`` is released (two synchronizer stages and the partition reset register).

ADC codes
~~~~~~~~~

Each 3-bit code ``c`` stands for the odd level ``2c - 7`` (-7 to +7). A new I and Q code pair is taken on every ``clk_core`` edge.

Code window link
~~~~~~~~~~~~~~~~

A partition raises ``code_req_valid`` for one cycle with the chip address. It has at most one request outstanding. The top answers with ``code_rsp_valid`` for one cycle and the 15 chips that start at that address, which are all that a job reads. The round trip, counted from the cycle in which ``code_req_valid`` is high at the partition's output to the cycle after ``code_rsp_valid`` is captured in the partition's input register, is 4 cycles when no other partition asks and at most 7 cycles in any case. The top serves requests that meet in one cycle in round-robin order, so the order among them is free. Requests always win over firmware access to the code memory.

Dump link
~~~~~~~~~

A record leaves a partition as four beats on consecutive cycles with ``dump_valid`` high, beat 0 first. Beat b carries record bits ``64b + 63`` to ``64b``. The top always accepts, so there is no backpressure. Records of one partition leave in the order of their jobs.

Record format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 23:0
     - Early I accumulator
     - signed
   * - 47:24
     - Early Q accumulator
     - signed
   * - 71:48
     - Prompt I accumulator
     - signed
   * - 95:72
     - Prompt Q accumulator
     - signed
   * - 119:96
     - Late I accumulator
     - signed
   * - 143:120
     - Late Q accumulator
     - signed
   * - 149:144
     - Channel
     - 0 to 47
   * - 151:150
     - Band
     - ``band_id``
   * - 153:152
     - Constellation
     - 0 GPS, 1 Galileo, 2 BeiDou, 3 GLONASS
   * - 157:154
     - GLONASS frequency slot
     - signed, -7 to +6
   * - 158
     - Decimator saturation flag
     - 0 in revision A
   * - 159
     - Reserved flag
     - 0
   * - 183:160
     - Code phase
     - signed, 2^-16 chip, offset from the named epoch
   * - 199:184
     - Code rate
     - bits 29:14 of the channel's code rate
   * - 215:200
     - Carrier rate
     - bits 31:16 of the channel's carrier rate, signed
   * - 239:216
     - Time tag
     - chunk number of the chunk that ends the integration
   * - 255:240
     - Epoch count
     - integration intervals ended modulo 2^16, this one included (1 on the first record)

The top replaces the code phase by the corrected one and passes every other bit, flags included, unchanged.

AXI4-Stream output
~~~~~~~~~~~~~~~~~~

The record FIFO holds two records. A record leaves the FIFO when its last beat enters the output register, so a nav reset discards up to three records, and up to three records from before a core reset still come out. Each record is sent as one packet of four 64-bit beats, beat 0 first, with ``axis_tlast`` on beat 3. ``axis_tvalid`` stays low while ``rst_nav_n`` is asserted and until a whole record is queued. A beat is transferred on a ``clk_nav`` edge with both ``axis_tvalid`` and ``axis_tready`` high, and ``axis_tdata`` holds while ``axis_tready`` is low. Records of one band come out in the order in which that band sent them; the order between bands is free.

Register ring
-------------

The ring runs on ``clk_ring``. Every node passes each word from its input to its output through two registers, so the ring's latency is two cycles for each node and ten in all: the top's node, then ``u_band0`` to ``u_band3``. The second register is needed because an answer's status depends on the address word, which follows the header.

Frames
~~~~~~

A frame is three words on consecutive cycles with ``valid`` high: header, address and data. The ring's data path has no reset, so ``rst_ring_n`` must be held for at least 10 ``clk_ring`` cycles with ``ring_in_valid`` low, which flushes every stage. Frames are separated by at least one cycle with ``valid`` low. A node counts the words of a frame from the first valid word after an idle cycle, so a broken frame does not shift the next one.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Values
   * - 15:12
     - Type
     - 0x1 read request, 0x2 write request, 0x5 read answer, 0x6 write answer
   * - 11:8
     - Node
     - 0 top, 1 to 4 for ``u_band0`` to ``u_band3``
   * - 7:6
     - Status
     - 0 done, 1 busy, 2 in reset; 0 in requests
   * - 5:0
     - Tag
     - Passed unchanged

The node whose number matches a request turns it into an answer: the type gains 0x4, the status is filled in, and for a read the data word is replaced by the read data (0 unless the status is done). A write answer carries its data word unchanged. Answers, and requests for another node, pass unchanged. A request for a node that does not exist comes back as a request.

Fields and their two halves
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers are 32-bit fields at even word addresses. The low half of field ``a`` is word ``a`` and the high half is word ``a + 1``. A field narrower than 32 bits reads its unused bits as 0.

- A write of the low half goes to the node's holding register and is answered done. A write of the high half commits the whole field, with the low half taken from the holding register. There is one holding register a node, so a high half that was answered busy is repeated together with its low half.
- The identity field is read-only. A write to it is answered done and changes no field. Its low half still loads the holding register, and its high half empties the read buffer.
- A read of either half of a field that is not in the node's read buffer starts a read of the whole field if no read is in flight, and is answered busy. Once the value has arrived, a read of either half of that field is answered done with that half. A done read of the high half empties the buffer, and so does any committed write, which also drops the value of a read still in flight. A read is answered busy without starting while the queue is full.

Status
~~~~~~

- Done: the access was taken. A committed write is posted. It is performed later, in order with every other posted access of that node.
- Busy: the access was not taken, because the posted-write queue is full or a read is not finished. Firmware repeats it.
- In reset: the access was not taken, because the clock domain behind the field is in reset. Firmware repeats it after the reset.

Each node has a posted queue of eight entries, on the ring side, and one more access can be in transfer to ``clk_core`` beside them. Writes and read starts enter it in order, so a read returns the value after every earlier write of that node. A write to a read-only core field is answered and queued like any write and changes nothing. The ring side passes one entry at a time to ``clk_core`` by a request and acknowledge handshake through two-flop synchronizers, with the entry held stable. Core-domain fields answer in reset while ``rst_core_n`` is asserted and until the ring side has seen the release. Ring-domain fields (the identity field and the holding registers) answer in reset only while ``rst_ring_n`` is asserted. Core fields also answer in reset during a ring reset and for three ring cycles after its release. At the top, ``rst_ring_n`` passes a two-stage synchronizer, so every field of every node answers in reset for the first ring cycles after the pin is released.

A core reset discards every queued entry and any transfer in progress, whether it was answered done or not. None of them takes effect after the release, and firmware must issue them again. A ring reset discards the queue, the holding registers and the read buffer, and the clk_core logic keeps running on its last settings. A ring access in the first cycle after either reset ends is answered by the rule for the state that the node is then in: in reset until the ring side has seen the core release, then normally.

Partition registers
~~~~~~~~~~~~~~~~~~~

Word addresses of the low halves. RW fields reset to the value given when ``rst_core_n`` is asserted. A partition register takes a written value on the ``clk_core`` edge at the end of its ``core_request`` cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ``ID``
     - R, ring domain
     - 31:16 version 0x0001, 1:0 ``band_id``
     - constant
   * - 0x0010
     - ``FREQ``
     - RW
     - 31:0 mixer phase step per ADC sample, 2^-32 cycle
     - 0
   * - 0x0012
     - ``CONTROL``
     - RW
     - 2:0 gain shift, 7:4 slot offset in clocks
     - 0, ``band_id`` x 4
   * - 0x0014
     - ``EPOCH_LENGTH``
     - RW
     - 19:0 output samples per band epoch
     - 75000
   * - 0x0016
     - ``SATURATION``
     - R
     - 15:0 saturation events in the last whole epoch, saturating
     - 0
   * - 0x0018
     - ``CHUNK``
     - R
     - 23:0 chunk counter
     - 0
   * - 0x001A
     - ``ENABLE_LOW``
     - RW
     - 31:0 enables of channels 0 to 31
     - 0
   * - 0x001C
     - ``ENABLE_HIGH``
     - RW
     - 15:0 enables of channels 32 to 47
     - 0
   * - 0x1000 + 0x40c + 2f
     - ``NCO[c].f``
     - RW
     - channel state field f (0 to 9) of channel c
     - not reset
   * - 0x1020 + 0x40c + 2f
     - ``ACC[c].f``
     - RW
     - accumulator field f (0 to 9) of channel c
     - not reset

The mixer phase accumulates from the core reset, so a change of ``FREQ`` keeps the phase continuous and takes effect from the sample at which the write is performed. An access to an address outside the map (an unused partition address, channel 48 or above, field 10 or above of a channel word) is handled as a core field that reads 0, and a write to it changes nothing. The slot offset applies from the next chunk boundary and may only be changed while every channel is disabled. Writing the same offset to every partition makes their code requests meet in one cycle, which is how the arbiter's worst case is tested.

Channel state fields (``nco_ram``, one 256-bit word a channel):

.. list-table::
   :header-rows: 1

   * - f
     - Field
     - Word bits
     - Format
   * - 0
     - Carrier phase
     - 31:0
     - 2^-32 cycle
   * - 1
     - Carrier rate
     - 63:32
     - signed, 2^-32 cycle per output sample
   * - 2
     - Code phase fraction
     - 95:64
     - 2^-32 chip
   * - 3
     - Code rate
     - 127:96
     - 2^-32 chip per output sample, below 0x3333_3333
   * - 4
     - Chip index
     - 147:128
     - prompt chip at the chunk's first sample, below the code length
   * - 5
     - Generator state
     - 175:148
     - state that gives the chip at the chip index
   * - 6
     - Generator start state
     - 203:176
     - state that gives chip 0
   * - 7
     - Code length
     - 223:204
     - chips, 2 to 1,048,575
   * - 8
     - Configuration word
     - 239:224
     - see below
   * - 9
     - Previous chip
     - 240
     - chip at the chip index minus one

Accumulator fields (``acc_ram``):

.. list-table::
   :header-rows: 1

   * - f
     - Field
     - Word bits
     - Format
   * - 0 to 5
     - Early I, early Q, prompt I, prompt Q, late I, late Q
     - 24f + 23 to 24f
     - signed, saturating
   * - 6
     - Integration count
     - 163:144
     - chips since the last epoch
   * - 7
     - Integration length
     - 183:164
     - chips, 1 to 1,048,575
   * - 8
     - Epoch count
     - 199:184
     - integration intervals ended
   * - 9
     - Code base
     - 217:200
     - chip address of chip 0 in the code memory

Configuration word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 3:0
     - Code type
     - 0 GPS C/A, 1 L2C CM, 2 L2C CL, 3 L5, 4 E5a, 5 B2a, 6 GLONASS G1, 7 memory code with BOC(1,1) (E1, B1C)
   * - 5:4
     - Constellation
     - as in the record
   * - 9:6
     - GLONASS frequency slot
     - signed
   * - 14:10
     - Reserved
     - kept and read back
   * - 15
     - Reserved, narrow spacing in revision B
     - kept and read back

Channel accesses
~~~~~~~~~~~~~~~~

A write to a field of a running channel, or of one that starts with the next chunk, is merged into the channel's state at its next state load, so the job that follows writes it back with the new value and a job in flight cannot overwrite it. It is answered done when posted and holds the queue until that job's write-back, up to about 820 clocks, or up to about 2,320 clocks when the job is the channel's first. On a channel's first job the accumulators, integration count and epoch count are cleared first and a pending write is merged after. A write to any other channel, disabled or enabled but still waiting for its epoch, is a read-modify-write of the state word in cycles that the sequencer leaves free, and waits while that channel's slot is between its load and its write-back. Reads return the word as last written back. The state memories are not cleared, so a field that neither a write nor a job has set reads back whatever the memory held at power-up. Firmware writes every field that it relies on, the code base included, which LFSR codes ignore. Firmware writes the carrier phase, the code phase fraction, the chip index, the generator state and the six accumulators only while the channel is disabled; the other fields may be changed on a running channel. Jobs write the unused bits of both words (255:241 and 255:218) as 0. A chip index at or above the code length, or a code rate at or above 0x3333_3333, gives undefined results.

A channel's enable applies at the next band epoch. Its first job processes the first chunk that starts after that epoch strobe, and that job starts from accumulators, integration count and epoch count of zero. Clearing an enable stops the channel from its next slot. An enable that is cleared and set again before the channel's next slot still stops the channel, which starts again at the next band epoch strobe. A core reset clears every enable.

Top registers
~~~~~~~~~~~~~

Node 0. RW fields reset to 0 when ``rst_core_n`` is asserted. ``CODE_WRITE`` and ``CODE_READ`` read as 0. GLONASS slots -8 and +7, which the configuration word can hold, get a delay of 0. Addresses outside this map are answered as in a partition.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - R, ring domain
     - 31:16 version 0x0001, 15:0 0
   * - 0x0010
     - ``DROPPED``
     - RW
     - 31:0 records dropped with the dump buffer full, saturating; a write clears it
   * - 0x0012
     - ``LEVEL``
     - R
     - 9:0 records in the dump buffer
   * - 0x0014
     - ``CODE_LATENCY``
     - RW
     - 3:0 worst code round trip since the last clear, in the partition's clocks; a write clears it
   * - 0x0020 to 0x0026
     - ``CODE_DATA0`` to ``CODE_DATA3``
     - RW
     - bits 31:0 to 127:96 of a code word
   * - 0x0028
     - ``CODE_WRITE``
     - W
     - 10:0 word address; writes ``CODE_DATA`` to that word
   * - 0x002A
     - ``CODE_READ``
     - W
     - 10:0 word address; loads that word into ``CODE_DATA``
   * - 0x0100 + 2s
     - ``DELAY_GPS[s]``
     - RW
     - segment s (0 to 7): 31:16 slope, 15:0 offset, signed
   * - 0x0110 + 2s
     - ``DELAY_GALILEO[s]``
     - RW
     - as above
   * - 0x0120 + 2s
     - ``DELAY_BEIDOU[s]``
     - RW
     - as above
   * - 0x0130 + 2(k + 7)
     - ``DELAY_GLONASS[k]``
     - RW
     - slot k (-7 to +6): 31:16 slope, 15:0 offset, signed

Code memory words hold chips ``128w`` to ``128w + 127`` in bits 0 to 127. Firmware stores each memory code followed by a copy of its first 128 chips, so that a window never wraps. Firmware access to the code memory takes only cycles in which no partition request is being served.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Four code requests in one cycle
     - All are served, round robin from the last grant, within 7 cycles each
   * - Firmware code write and a partition read of the same word
     - The partition's read goes first and returns the old word; the write follows in the next free cycle
   * - Ring write and job write-back of the same channel
     - Enabled channel: the write is merged at the load and the write-back carries it. Disabled channel: no job runs, so the read-modify-write cannot meet a write-back
   * - Dump buffer full
     - The new record is dropped and ``DROPPED`` counts it; partitions are never stalled
   * - Two partitions' records in one cycle
     - Each partition has its own ingress register, served round robin; no record is lost while the buffer has room
   * - Core reset alone
     - clk_core logic returns to idle, enables clear, SRAM contents are kept, the dump buffer's records are discarded, queued ring accesses are discarded and core fields answer in reset. The record FIFO keeps its whole records and the AXI side finishes them
   * - Nav reset alone
     - The record FIFO and the AXI side clear; ``axis_tvalid`` is low in reset and until a whole record is queued. The dump buffer keeps filling and drops when full
   * - Ring reset alone
     - The ring transfer in flight is lost, and the datapath runs on its last settings
   * - First access after a reset
     - A ring access answers by the rule above. The first ADC sample after a core release is sample 0 of the decimator. The first record after a nav release is sent whole
