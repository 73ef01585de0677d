Code generators
===============

Each partition has one code generator, which the sequencer starts once for every job of an LFSR code. From the channel's 28-bit generator state, which gives the chip at the chip index ``I0``, it returns chips ``I0`` to ``I0 + 14`` and the state of chip ``I0 + dI``. Memory codes (type 7) are fetched from the top and bypass it.

State and registers
-------------------

A code with two registers holds register A in state bits 13:0 and register B in bits 27:14, each starting at bit 0 of its field. A code with one register holds it from bit 0. Bits that no register uses are cleared by every step.

In the GPS, BeiDou and GLONASS registers, stage 1 is the most significant bit of the field and the last stage is bit 0. Every register but the L2C one is in the Fibonacci form. A step shifts the field toward bit 0 and puts the feedback into stage 1, and the feedback of a polynomial ``1 + x^a + ... + x^n`` is the XOR of the stages named by its powers (``a``, ..., ``n``). The Galileo registers are held the other way round, with stage 1 in bit 0, so that the start value printed in the ICD is the value of the field. Each bit k (1 to 14) of the ICD's octal polynomial marks a stage that feeds stage 1, and bit 0 is the constant term.

The L2C register is the modular form of IS-GPS-200. Stage 27 is the output. It is fed into stage 1 and XORed into the inputs of stages 4, 7, 9, 12, 15, 17, 19, 22, 23, 24 and 25, while every other stage takes the one before it.

The chip of a state is the XOR of the output stages of its registers.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Register A
     - Register B
     - Output stage
     - Length
   * - 0
     - GPS C/A
     - G1, ``1 + x^3 + x^10``, bits 9:0
     - G2, ``1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10``, bits 23:14
     - 10 of each
     - 1023
   * - 1
     - GPS L2C CM
     - ``1 + x^3 + x^4 + x^5 + x^6 + x^9 + x^11 + x^13 + x^16 + x^19 + x^21 + x^24 + x^27``, modular, bits 26:0
     - none
     - 27
     - 10,230
   * - 2
     - GPS L2C CL
     - as CM
     - none
     - 27
     - 767,250
   * - 3
     - GPS L5 I5
     - XA, ``1 + x^9 + x^10 + x^12 + x^13``, bits 12:0
     - XB, ``1 + x + x^3 + x^4 + x^6 + x^7 + x^8 + x^12 + x^13``, bits 26:14
     - 13 of each
     - 10,230
   * - 4
     - Galileo E5a-I
     - octal 40503, stage 1 in bit 0, bits 13:0
     - octal 50661, stage 1 in bit 14, bits 27:14
     - 14 of each
     - 10,230
   * - 5
     - BeiDou B2a data
     - G1, ``1 + x + x^5 + x^11 + x^13``, bits 12:0
     - G2, ``1 + x^3 + x^5 + x^9 + x^11 + x^12 + x^13``, bits 26:14
     - 13 of each
     - 10,230
   * - 6
     - GLONASS G1
     - ``1 + x^5 + x^9``, bits 8:0
     - none
     - 7
     - 511

Stepping
--------

To go from chip ``i`` to chip ``i + 1``, the generator reloads the start state when ``i + 1`` equals the code length, and otherwise steps every register once. In L5 and B2a register A is set to all ones instead of stepping when ``i + 1`` is 8190, which cuts XA and G1 to 8190 chips. The reload is tested first, so a code length of 8190 or less never reaches the cut. A reload copies the start state whole, unused bits included.

C/A and GLONASS have their register's full period as their length, so for them the reload gives the same state as a step. L2C, L5, E5a and B2a are cut short of their registers' periods and rely on the reload. The code length is a channel field, and a shorter length restarts the code early in the same way.

Start states
------------

Firmware writes the start state, the state of chip 0, for the satellite. Register A starts with all ones in every two-register code. The rest comes from the signal's interface document.

.. list-table::
   :header-rows: 1

   * - Type
     - Start state
   * - 0
     - G2 is the G2 register after ``1023 - n`` steps from all ones, where ``n`` is the satellite's G2 delay in chips
   * - 1, 2
     - The initial shift register state of IS-GPS-200 for CM or CL, whose octal digits read as a number are the field (stage 1 first)
   * - 3
     - XB is the initial XB state of IS-GPS-705 for I5, whose binary digits with stage 1 first read as a number are the field
   * - 4
     - Register 2 is the start value of the Galileo OS SIS ICD for E5a-I, read as the octal number printed
   * - 5
     - G2 is the initial phase of the BDS B2a ICD for the data component, with stage 1 first
   * - 6
     - All nine stages are ones (0x1FF)

The start states of satellite 1 are:

.. list-table::
   :header-rows: 1

   * - Type
     - State
   * - 0
     - 0x0FB03FF
   * - 1
     - 0x78A1FB4
   * - 2
     - 0x650CBFA
   * - 3
     - 0x2B91FFF
   * - 4
     - 0xC317FFF
   * - 6
     - 0x00001FF

The model gives the start states of C/A satellites 1 to 32, L2C satellites 1 to 37, L5 satellites 1 to 32, E5a satellite 1 and GLONASS. The first chips of C/A satellite 1 are 1440 in octal, and those of E5a-I satellite 1 are 0x3CEA9DA7B07B13A6.

Generator unit
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``start``
     - in
     - 1
     - Starts a window, one cycle, with the inputs below valid in that cycle
   * - ``code_type``
     - in
     - 4
     - Code type of the configuration word
   * - ``state``, ``start_state``
     - in
     - 28 each
     - States of chip ``I0`` and of chip 0
   * - ``chip_index``, ``code_length``
     - in
     - 20 each
     - ``I0`` and the code length
   * - ``advance``
     - in
     - 4
     - ``dI``, 0 to 14
   * - ``done``
     - out
     - 1
     - Window ready, one cycle
   * - ``chips``
     - out
     - 15
     - Bit ``i`` is chip ``I0 + i``, index modulo the code length
   * - ``next_state``
     - out
     - 28
     - State of chip ``I0 + advance``

The unit captures its inputs on ``start``. In the next cycle it forms the code length minus one and minus two, and then it runs eight cycles of two chips each. ``done`` is high exactly 10 cycles after ``start``, and ``chips`` and ``next_state`` hold their values until the next ``done``. A ``start`` while a window is running abandons that window, and a new ``start`` may come in the cycle after ``done``. Types 7 to 15 still give ``done``, with chips of 0 and the state unchanged except at a reload.

Each cycle takes two steps from the registered state. The index is compared with the length minus one and minus two, and with 8189 and 8188, and the results select between the stepped states, the start state and the start state stepped once, so the compare does not lie in series with the register feedback. Code lengths from 2 up wrap correctly even when a window wraps more than once.
