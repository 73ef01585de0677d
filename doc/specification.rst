TRESTLE-BB specification
========================

TRESTLE-BB is the tracking array of a four-band GNSS receiver. Four copies of the partition ``band`` each take a 3-bit I/Q ADC pair at 900 Msps, mix it to baseband, decimate it by 12 to 75 Msps and correlate it for 48 channels. The top, ``trestle``, holds the shared memory codes, corrects every dump for the decimator's group delay, and streams records out over AXI4-Stream. A 16-bit register ring on its own clock reaches every level. Ports, registers and the record format are in the interface note. This note gives the arithmetic and the timing that the reference model and the RTL share.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Serves
   * - ``clk_core``
     - 900 MHz
     - ADC samples, decimator, sequencer, lanes, code memory, dump buffer
   * - ``clk_nav``
     - 500 MHz
     - Record FIFO read side and AXI4-Stream
   * - ``clk_ring``
     - 50 MHz
     - Register ring

The three clocks are asynchronous. There are no divided clocks. Lower sample rates run on clock enables, and clock gates save the power. A reset forces every clock gate behind which its registers sit open.

The top synchronizes each reset (asynchronous assertion, synchronous release) and drives every partition's ``rst_core_n`` and ``rst_ring_n`` from registers, so that all partitions leave reset in the same cycle. Inside, every register has a synchronous reset or none.

Decimator
---------

The decimator of each partition turns the ADC stream into 75 Msps complex samples. Its sample-exact definition, with word widths, rounding and the filter sections, is in the decimator note. In outline:

- ADC sample ``n`` is the code pair captured on the n-th ``clk_core`` edge after the partition's ``rst_core_n`` is seen high, counting from 0.
- The mixer multiplies by ``exp(-j 2 pi phase)``, where the 32-bit phase starts at 0 and grows by ``FREQ`` each ADC sample.
- A second-order comb by 2, the IIR by 3 and the half-band by 2 follow. Every stage output that drops bits is rounded to nearest even, and every output that can overflow is saturated. Each saturated value is an event, counted in the epoch of the output sample that it belongs to, as the decimator note defines.
- The output is shifted right by the gain shift, rounded, and saturated to 6-bit I and Q (-32 to +31). Output sample ``m`` is the chunk sample ``m``.

Epochs and chunks
~~~~~~~~~~~~~~~~~

Output samples are numbered from 0 after the core reset. Chunk ``k`` holds samples ``64k`` to ``64k + 63``, and the 24-bit chunk counter gives its number, which serves as the record's time tag. The epoch counter counts output samples modulo ``EPOCH_LENGTH`` and gives the band epoch strobe on sample ``E - 1`` of each epoch. A length of 0 acts as 1, and a length at or below the number of samples already counted in the epoch ends it at the next sample. The saturation events of an epoch are counted, saturating at 65535, and the count moves to ``SATURATION`` at the strobe.

Chunk buffer
~~~~~~~~~~~~

The chunk buffer has two banks of 64 samples. The decimator fills one bank, one sample every 12 clocks, while the lanes read the other. The banks swap when a chunk is complete, so the jobs of a chunk period always read the chunk completed just before it.

Sequencer
---------

A chunk period is 768 clocks. It holds 48 job slots of 16 clocks, slot ``s`` serving channel ``s``, with no idle clock. Each partition starts its slots the slot offset (``band_id`` x 4 by default) clocks after the chunk boundary, so the four partitions' code requests fall in different clocks. A slot's state load, code window and write-back overlap the jobs before and after it. Each state SRAM sees one read and one write a slot, and the other cycles serve the ring. A slot whose channel is not enabled does nothing.

Job
~~~

A job of channel ``c`` on chunk ``k`` starts from the channel's state and processes samples ``x[s] = x_I[64k + s] + j x_Q[64k + s]`` for ``s`` = 0 to 63.

Carrier. With phase ``theta`` and rate ``omega`` (both 2^-32 cycle), sample ``s`` has phase ``p(s) = theta + s omega`` modulo 2^32. Its top four bits ``p[31:28]`` index a table of 16 entries:

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - cos
     - 7
     - 6
     - 4
     - 1
     - -1
     - -4
     - -6
     - -7
     - -7
     - -6
     - -4
     - -1
     - 1
     - 4
     - 6
     - 7
   * - sin
     - 1
     - 4
     - 6
     - 7
     - 7
     - 6
     - 4
     - 1
     - -1
     - -4
     - -6
     - -7
     - -7
     - -6
     - -4
     - -1

The entries are ``round(7 cos(2 pi (i + 0.5) / 16))`` and the like for sine. The wiped sample is ``u_I = x_I cos + x_Q sin`` and ``u_Q = x_Q cos - x_I sin``.

Code positions. With chip index ``I0``, fraction ``F0`` and code rate ``R``, the prompt position of sample ``s`` is ``P(s) = I0 2^32 + F0 + s R`` in 2^-32 chip. Positions are signed integers, so the late tap of sample 0 at chip index 0 lies below zero and its floor is -1. The early position is ``P(s) + D R`` and the late one ``P(s) - D R``, where ``D`` is 4 samples (2 in revision B when configuration bit 15 is set). For a tap at position ``X``, the chip is window bit ``floor(X / 2^32) - I0 + 1`` and the tap's half is bit 31 of ``X``.

Code window. Window bit 0 is the previous chip and bits 1 to 15 are chips ``I0`` to ``I0 + 14`` of the code, each index taken modulo the code length. Because ``R`` is below 0.2 chip a sample (0x3333_3333), every tap of the job lies in the window. Sums for larger rates are undefined. LFSR codes take the chips from the code generator. Memory codes take them from the top, with one request a job for address ``code base + I0`` modulo 2^18, whose response bits 0 to 14 become window bits 1 to 15.

Replica. A chip bit ``b`` gives ``+1`` for 0 and ``-1`` for 1. Each tap multiplies it by a factor from the tap's half ``h``:

.. list-table::
   :header-rows: 1

   * - Code type
     - Factor for h = 0
     - Factor for h = 1
   * - 7 (BOC(1,1) memory code)
     - +1
     - -1
   * - 1 (L2C CM)
     - 1
     - 0
   * - 2 (L2C CL)
     - 0
     - 1
   * - 0, 3 to 6, and reserved 8 to 15
     - 1
     - 1

L2C sends CM and CL chips alternately in half-chip slots of the 511.5 kchip/s codes, CM first, so a CM replica is zero in the CL slots and the other way round. E1 and B1C carry the BOC(1,1) subcarrier, whose sign inverts half way through every chip.

Accumulation. Each of the six sums (early, prompt and late, times I and Q) adds ``replica x u`` over the 64 samples to its 24-bit accumulator. A wiped sample is at most 32 x 10 = 320 in size, so a job's sum stays within 20,480 and fits 16 bits. The accumulator result saturates to -2^23 to 2^23 - 1 once, at the end of the job.

State update. At the end of the job the carrier phase becomes ``theta + 64 omega``, and the code position becomes ``P(64)``. The chip index advances by ``dI = floor((F0 + 64 R) / 2^32)``, modulo the code length. The generator state becomes the one for the new chip index (a memory-code job leaves it unchanged), and the previous chip becomes window bit ``dI``. The integration count grows by ``dI``.

Dump. When the integration count reaches or passes the integration length, the job ends an integration. It sends a record and clears the accumulators. The integration count becomes the count minus the length, or 0 if that is still not below the length. The epoch count grows by one. The record's code phase is ``(new integration count) 2^16 + F[31:16]``, where ``F`` is the new fraction, saturated to 24 bits, so that it gives the prompt position at the end of the chunk as an offset from the epoch just passed.

Start and stop. A channel whose enable is set becomes active at the next band epoch strobe. Its first job processes the first chunk that starts after the strobe, with accumulators, integration count and epoch count of zero. A cleared enable stops the channel from its next slot.

Code generators
---------------

One code generator in each partition serves the jobs in turn. It steps a 28-bit state two chips a clock, starting from the state for chip ``I0``, to give chips ``I0`` to ``I0 + 14`` and the state for ``I0 + dI``, 10 clocks after its start. When a step reaches chip index 0 (the code length), the state is reloaded from the start state instead, so codes that are cut short of their register's period (L2C, L5, E5a, B2a) restart correctly.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Registers
     - Length
   * - 0
     - GPS C/A
     - G1 and G2, 10 stages each
     - 1023
   * - 1
     - GPS L2C CM
     - one 27-stage register
     - 10230
   * - 2
     - GPS L2C CL
     - one 27-stage register
     - 767250
   * - 3
     - GPS L5
     - XA and XB, 13 stages each; XA restarts at chip 8190
     - 10230
   * - 4
     - Galileo E5a
     - two 14-stage registers
     - 10230
   * - 5
     - BeiDou B2a
     - G1 and G2, 13 stages each; G1 restarts at chip 8190
     - 10230
   * - 6
     - GLONASS G1
     - one 9-stage register
     - 511
   * - 7
     - memory code, BOC(1,1)
     - none
     - as stored

The polynomials, output stages and state bit order are those of the code generator note, which matches each signal's interface document. Type 3 serves L5 I5 and Q5, type 4 E5a-I and E5a-Q, and type 5 the B2a data component, each with its own start state. Firmware writes the start state that selects the satellite. The model gives it for GPS C/A, L2C and L5 I5 satellites and for E5a-I satellite 1, the values that its tests check against published first chips or end states. Types 8 to 15 are reserved, and the generator gives zero chips for them.

Memory codes
~~~~~~~~~~~~

The top's code memory holds 2048 words of 128 chips (262,144 chips). Each memory code is stored followed by a copy of its first 128 chips. A 15-chip window needs only 14 of them, and the 128 are kept so that the stored layout does not depend on the window. 24 Galileo E1 codes take 24 x 4220 = 101,280 chips, and 12 BeiDou B1C codes take 12 x 10,358 = 124,296 chips (10,230 chips and the copy each), which is 225,576 chips in all.

Top
---

Code memory
~~~~~~~~~~~

Word ``w`` sits in bank ``w mod 8`` at row ``w / 8``, so the two words of a window always lie in different banks. A four-way round-robin arbiter grants one partition request a cycle. The granted address reads word ``w``, and also word ``w + 1`` when the window runs past the end of word ``w`` (offset above 113). A 15-chip funnel shift of the pair gives the response, chips ``addr`` to ``addr + 14``, on one bus to all four partitions. Word 2047 is followed by word 0, so a window from address 262,143 ends with chips 0 to 13; a code stored by the rule above never reaches it. Firmware writes and reads use only cycles without a partition request, and a firmware read returns the whole 128-chip word.

Group delay correction
~~~~~~~~~~~~~~~~~~~~~~

The decimator delays the signal, so the replica that the lanes align is late by the group delay ``d`` at the channel's carrier frequency. The code phase at the antenna is therefore the lanes' code phase plus ``d`` times the code rate. The top adds that term to every record.

Output sample ``m`` is dated at ADC sample ``12m``, so the delay is the decimator's group delay in ADC samples, less 11, divided by 12 (0.57 output samples at the band centre). The delay is held in 2^-8 of an output sample as a signed 16-bit value. For GPS, Galileo and BeiDou it is piecewise linear in the carrier rate ``c`` (record bits 215:200, signed). The segment is ``c[15:13]`` taken as 0 to 7, and ``x = c[12:0]`` unsigned:

``d = offset[segment] + floor(slope[segment] x / 2^13)``

For GLONASS the slot ``k`` selects one entry, and ``d = offset[k] + floor(slope[k] c / 2^16)`` with ``c`` signed. ``d`` saturates to 16 bits. The code rate ``r`` (record bits 199:184, in 2^-18 chip a sample) converts it:

``correction = round(d r / 2^10)``

in 2^-16 chip, rounded to nearest even, and the new code phase is the record's code phase plus the correction, saturated to 24 bits.

Dump buffer and output
~~~~~~~~~~~~~~~~~~~~~~

Each partition has an ingress register. A round-robin selector feeds the correction pipeline, and corrected records go into two 256x256 SRAMs that hold 512 records, record ``i`` in bank ``i mod 2``. When the buffer is full a new record is dropped and counted. A reader moves whole records into an asynchronous FIFO of 256-bit entries with Gray-coded pointers, and the ``clk_nav`` side sends each as four beats. Both FIFO pointers belong to the nav reset.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Output sample period
     - 12 clocks
     - 900 Msps / 75 Msps
   * - Chunk period
     - 768 clocks
     - 64 samples x 12 clocks
   * - Job length
     - 16 clocks
     - 64 samples / 4 lanes
   * - Channels a partition
     - 48
     - 768 / 16, at 4 lanes (12 L in general)
   * - Code round trip
     - 4 to 7 clocks
     - 4 registers, plus 3 cycles of waiting behind the other partitions
   * - Cells a partition
     - about 37,000
     - planned 26,000, corrected at 4 lanes (Lane count); 36,715 at synthesis and 37,340 placed in ``band_route_5``
   * - Cells of the top's own logic
     - about 23,500
     - planned 14,000, corrected with the partition; 20,983 at synthesis and 23,499 placed in ``trestle_route_5``
   * - Cells of the whole design
     - about 173,000 and 18 SRAMs
     - planned 118,000; 4 x 37,340 + 23,499 = 172,859 placed in ``band_route_5`` and ``trestle_route_5``
   * - Output link capacity
     - about 107 records a chunk
     - 768 clocks at 1.111 ns over four beats of 2 ns
   * - Integration of a 1 ms code
     - about 1172 chunks
     - 75,000 samples / 64

Lane count
----------

The lane count sets the channel count (12 per lane) and most of the correlator's size. At four lanes the first synthesis gave 36,729 cells a partition, of which the four lanes are about 8,500 to 10,200. Three lanes would save about 2,300 cells but need the sample-granular packing of jobs (a second set of job registers, buffer reads that start at any sample, and a lane mask that splits each adder tree into two sums), because 64 is not a multiple of 3. No lane count from 3 to 5 brings the partition near the planned 26,000 cells, so we keep four lanes, which need no packing, and correct the partition's planned size to about 37,000 cells. With it the whole design places about 173,000 cells against the planned 118,000. The model runs at 3, 4 and 5 lanes, with channel c's job starting 64c/L clocks into the chunk period, and its results do not depend on the lane count.
