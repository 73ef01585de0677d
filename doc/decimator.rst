Decimator
=========

The decimator of each partition turns the 900 Msps ADC codes into 75 Msps complex samples of 6-bit I and Q. A complex mixer moves the band to zero frequency. A second-order comb halves the rate, a minimum-phase parallel-allpass IIR divides it by 3 and an allpass half-band halves it again. A gain shift with rounding and saturation gives the output word. The filters are the 4 x 3 x 2 IIR decimator of *Low Power Reduced Complexity Filtering and Improved Tracking Accuracy for GNSS* (Section 5.2.2 and Appendix A.2), used here at 7.5 times its sample rates. This note defines the arithmetic sample by sample. The reference model is ``model/decimator.py``, and the RTL is ``rtl/band/decimator.sv`` and its stage modules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Input rate
     - Output rate
     - Output word
     - Module
   * - Mixer
     - 900 Msps
     - 900 Msps
     - 8 bits, integer
     - ``adc_mixer``
   * - Comb by 2
     - 900 Msps
     - 450 Msps
     - 10 bits, integer
     - ``comb_decimator``
   * - IIR by 3
     - 450 Msps
     - 150 Msps
     - 10 bits, integer
     - ``iir_decimator``
   * - Half-band by 2
     - 150 Msps
     - 75 Msps
     - 10 bits, integer
     - ``halfband_decimator``, ``halfband_section``
   * - Gain shift
     - 75 Msps
     - 75 Msps
     - 6 bits
     - ``output_scaler``

All words are two's complement. Internal words carry two fraction bits. ``R_k(v)`` below means ``v / 2^k`` rounded to the nearest integer with ties to even, and ``sat_b`` clamps to a signed ``b``-bit word.

Sample numbering
----------------

ADC sample ``n`` is the code pair captured on the n-th clock edge at which the decimator's ``rst_n`` is high, counting from 0. Its levels are ``x_I = 2 c_I - 7`` and ``x_Q = 2 c_Q - 7``. Every filter state is zero before sample 0.

The chain keeps the newest phase of each decimation, so output sample ``m`` is computed from ADC samples 0 to ``12m + 11`` and no later one. The comb output ``j`` uses ADC samples up to ``2j + 1``, the IIR output ``i`` uses comb outputs up to ``3i + 2``, and the half-band output ``m`` uses IIR outputs up to ``2m + 1``.

In the RTL, ``sample_valid`` is high for output sample ``m`` in clock ``12m + 34``, where clock 0 is the one after the edge that captures ADC sample 0. That is 23 clocks after the edge that captures ADC sample ``12m + 11``.

Mixer
-----

The phase is a 32-bit accumulator in 2^-32 cycle. It starts at 0 and grows by ``FREQ`` every ADC sample, ``phase(n + 1) = phase(n) + FREQ`` modulo 2^32. The top five bits ``k = phase[31:27]`` select one of 32 table entries, ``cos_k = round(13 cos(2 pi (k + 0.5) / 32))`` and ``sin_k`` alike:

.. list-table::
   :header-rows: 1

   * - k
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
     - 13
     - 12
     - 11
     - 10
     - 8
     - 6
     - 4
     - 1
     - -1
     - -4
     - -6
     - -8
     - -10
     - -11
     - -12
     - -13
   * - sin
     - 1
     - 4
     - 6
     - 8
     - 10
     - 11
     - 12
     - 13
     - 13
     - 12
     - 11
     - 10
     - 8
     - 6
     - 4
     - 1

Entries 16 to 31 are those of entries 0 to 15 with the sign inverted. The mixer multiplies by ``exp(-j 2 pi phase)``:

``v_I[n] = x_I cos_k + x_Q sin_k``, ``v_Q[n] = x_Q cos_k - x_I sin_k``

The largest ``|cos_k| + |sin_k|`` is 18, so ``|v| <= 126`` and the 8-bit output can never overflow. The mixer has no rounding and no saturation point. The largest spur, from the 5-bit phase, is about 29 dB below the carrier.

The RTL keeps the eight entries of the first quarter and derives the others by symmetry. Its FREQ port is registered, and a new value first seen on edge ``t`` sets the step from ``phase(t + 1)`` to ``phase(t + 2)``. A change of FREQ therefore moves the frequency without a phase jump. The accumulator is split into two 16-bit halves, and the high half adds the low half's carry one clock later.

Comb by 2
---------

``c[j] = v[2j - 1] + 2 v[2j] + v[2j + 1]``, with ``v[-1] = 0``.

This is ``(1 + z^-1)^2`` at 900 Msps, DC gain 4, with a double zero at 450 MHz. It attenuates everything that folds into the ±30 MHz band by at least 39 dB. The output is at most 504 in magnitude, so its 10-bit word cannot overflow and the comb has no saturation point. The RTL forms the I and Q sums on alternate clocks, I on even clocks, and sends them to the IIR in that order.

IIR by 3
--------

The stage is ``H2(z) = (A0(z) + A1(z)) / 2`` at 450 Msps, with a first-order top branch and a second-order bottom branch:

``A0(z) = (at + z^-1) / (1 + at z^-1)``

``A1(z) = (ab + bb z^-1 + z^-2) / (1 + bb z^-1 + ab z^-2)``

with ``at = -1/4``, ``ab = 1/2`` and ``bb = -3/4``. These are the values of Appendix A.2 except ``bb``, which is -7/8 there and misses Table 5.9 (see Response). In Figure 5.16 the coefficient named ``a`` is the constant term of each section, as it is in the first-order top branch, and ``b`` is the middle term. The bottom denominator is then ``z^2 - 0.75 z + 0.5``, with poles of radius 0.707 at ±72.5 MHz. Reading ``ab`` as the middle term instead gives ``z^2 + 0.5 z - 0.75``, whose pole at -1.15 makes the branch unstable. Among the other sign choices of either reading, the stable ones reach 14.6 dB of stopband at best. The top branch's pole is at 0.25. The sum has zeros on the unit circle at ±121.5 MHz and 225 MHz.

The datapath holds each product on the state rather than on a difference, so that the one-sample feedback is a single add. With ``x[n] = 4 c[n]`` in quarter steps:

``y0[n] = x[n - 1] - x[n] / 4 + R_2(y0[n - 1])``

``p[n] = x[n] / 2 - 3 x[n - 1] / 4 + x[n - 2]``

``y1[n] = p[n] - R_1(y1[n - 2]) + y1[n - 1] - R_2(y1[n - 1])``

The values ``y0``, ``p`` and ``y1`` are in quarter steps. The feedforward terms ``x[n] / 4 = c[n]``, ``x[n] / 2 = 2 c[n]`` and ``3 x[n - 1] / 4 = 3 c[n - 1]`` are exact, so ``p`` has no rounding point. Only every third sum leaves the stage:

``d[i] = sat_10(R_3(y0[3i + 2] + y1[3i + 2]))``

I and Q share the datapath on alternate clocks, so the same channel returns every second clock. The top recursion and the bottom one-sample term each pass one adder and two registers and close in two clocks. The two-sample term has four clocks. There is no multicycle path.

Half-band by 2
--------------

The stage is ``H3(z) = (T(z^2) + z^-1 B(z^2)) / 2`` at 150 Msps, each branch a cascade of two first-order sections in ``z^-2``:

``T(z^2) = S(z^2, 1/64) S(z^2, 42/64)``, ``B(z^2) = S(z^2, 17/64) S(z^2, 58/64)``, where ``S(w, a) = (a + w^-1) / (1 + a w^-1)``

Appendix A.2 gives ``at2 = 0.125``, ``at3 = 0.65625``, ``ab2 = 0.390625`` and ``ab3 = 0.890625``, which miss Table 5.9. The set used here came out of a search of every 7-bit set (see Response). The top branch takes the odd IIR outputs, ``u_T[m] = 4 d[2m + 1]``, and the bottom branch the even ones, ``u_B[m] = 4 d[2m]``, so both run at the 75 Msps output rate. Every section computes, in quarter steps,

``y[m] = R_6(64 u[m - 1] + k (u[m] - y[m - 1]))``

with ``k`` the coefficient in 64ths, and the first section's output is the second section's input. The output is

``e[m] = sat_10(R_3(y_T[m] + y_B[m]))``

The largest pole radius is 0.952 (coefficient 58/64). The RTL passes each sample through a section in four clocks (difference, two shift-add partial sums, total, rounding), I one clock ahead of Q. Every stage register sits behind its own clock gate, which is open for two clocks of every twelve.

Gain shift
----------

``o[m] = sat_6(R_g(e[m]))`` for I and Q, with ``g`` the CONTROL gain shift (0 to 7). The output range is -32 to +31. In the RTL the gain is registered, and for sample ``m`` it is taken from the value on the port in clock ``12m + 30`` for I and ``12m + 31`` for Q, so a change between those two clocks applies to one channel of that sample only.

Word widths
-----------

The words follow the L1-norm guard-bit rule of the reference. A node whose impulse response from the stage input has L1 norm ``L`` needs ``ceil(log2 L)`` bits above the 10-bit input word. The bound in the table adds, for every rounding point, the L1 norm from that point to the node times half an LSB. The model's ``node_bounds`` derives these figures, and a unit test holds every word to its bound.

.. list-table::
   :header-rows: 1

   * - Node
     - L1 norm
     - Guard bits
     - Integer bits
     - Fraction bits
     - Largest value
   * - IIR ``x[n - 1] - x[n] / 4``
     - 1.250
     - 1
     - 11
     - 2
     - 640.0
   * - IIR ``y0``
     - 1.500
     - 1
     - 11
     - 2
     - 768.2
   * - IIR ``x[n] / 2 - 3 x[n - 1] / 4``
     - 1.250
     - 1
     - 11
     - 2
     - 640.0
   * - IIR ``p``
     - 2.250
     - 2
     - 12
     - 2
     - 1152.0
   * - IIR ``p - R_1(y1[n - 2])``
     - 3.083
     - 2
     - 12
     - 2
     - 1579.2
   * - IIR ``y1[n - 1] - R_2(y1[n - 1])``
     - 2.0002
     - 2
     - 12
     - 2
     - 1024.7
   * - IIR ``y1``
     - 2.667
     - 2
     - 12
     - 2
     - 1366.2
   * - IIR ``y0 + y1``
     - 2.907
     - 2
     - 12
     - 2
     - 1489.4
   * - Half-band top, first difference
     - 2.031
     - 2
     - 12
     - 2
     - 1040.1
   * - Half-band top, first section
     - 1.031
     - 1
     - 11
     - 2
     - 528.1
   * - Half-band top, second difference
     - 3.340
     - 2
     - 12
     - 2
     - 1711.0
   * - Half-band top, second section
     - 2.330
     - 2
     - 12
     - 2
     - 1193.6
   * - Half-band bottom, first difference
     - 2.531
     - 2
     - 12
     - 2
     - 1296.2
   * - Half-band bottom, first section
     - 1.531
     - 1
     - 11
     - 2
     - 784.2
   * - Half-band bottom, second difference
     - 3.983
     - 2
     - 12
     - 2
     - 2041.3
   * - Half-band bottom, second section
     - 2.981
     - 2
     - 12
     - 2
     - 1528.0
   * - Half-band ``y_T + y_B``
     - 5.311
     - 3
     - 13
     - 2
     - 2721.6

The largest value is in integer units, for an input of -512. The two branches of the half-band see different samples, so the L1 norm of their sum is the sum of their norms. The norm of the IIR's one-sample feedback is just above 2, so it takes two guard bits, and its largest value needs them as well. The section totals before ``R_6`` are 21 bits. The IIR and half-band outputs have L1 norms of 1.45 and 2.66 from their 10-bit inputs, so they can exceed their 10-bit words, and there they saturate.

Two fraction bits keep the internal rounding well below the output rounding. On a 3.1 MHz tone at 300 units rms, the half-band output differs from the floating-point chain by at most 1.26 and by 0.54 rms, most of it from the integer rounding of ``d`` and ``e``.

Rounding and saturation
-----------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Rounding
     - Saturation
   * - Mixer output
     - none, exact
     - none, cannot overflow
   * - Comb output
     - none, exact
     - none, cannot overflow
   * - IIR ``R_2(y0)``, ``R_1(y1)``, ``R_2(y1)``
     - ties to even
     - none, words hold the bound
   * - IIR output ``d``
     - ``R_3``, ties to even
     - 10 bits, one event per I or Q value
   * - Half-band section outputs
     - ``R_6``, ties to even
     - none, words hold the bound
   * - Half-band output ``e``
     - ``R_3``, ties to even
     - 10 bits, one event per I or Q value
   * - Output ``o``
     - ``R_g``, ties to even
     - 6 bits, one event per I or Q value

Saturation events
-----------------

Each clamped value is one event, so I and Q count separately. The events of output sample ``m`` are those of ``d[2m]``, ``d[2m + 1]``, ``e[m]`` and ``o[m]``, at most 8. The IIR outputs ``d[2m]`` and ``d[2m + 1]`` feed no earlier output sample, which is why they count with ``m``.

The RTL shows these events on ``saturation_count`` in clocks ``12m + 33`` (I) and ``12m + 34`` (Q), after the previous sample's ``sample_valid`` and no later than sample ``m``'s. The IIR events travel with the data through the half-band to get there. ``band_timing`` adds ``saturation_count`` every clock into a 16-bit count that saturates at 65535. At the epoch strobe, the count including that clock's events moves to ``SATURATION``, and counting starts again from 0. The ``SATURATION`` value of an epoch is therefore the sum of the events of its output samples, saturated.

Epochs, chunks and the chunk buffer
-----------------------------------

``band_timing`` counts output samples. The epoch strobe is high with ``sample_valid`` for sample ``E - 1`` of each epoch, where ``E`` is ``EPOCH_LENGTH`` as it stood one clock before. A length of 0 acts as 1, and a length at or below the number of samples already counted in the epoch ends it at the next sample. ``chunk_done`` is high with ``sample_valid`` for sample ``64k + 63``, and from the next clock ``chunk_number`` reads ``k``.

``chunk_buffer`` writes sample ``m`` to bank ``(m / 64) mod 2`` at index ``m mod 64``. A read of bank ``b`` and group ``g`` returns samples ``g L`` to ``g L + L - 1`` of that bank in the next clock, and 0 for lanes past sample 63. Each of the 128 entries has its own clock gate. A reset opens every gate and so fills the buffer with zero samples.

Response
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Table 5.9 passband ripple
     - This design
     - Table 5.9 stopband
     - This design
   * - IIR by 3
     - 5.16
     - 0.007 dB
     - 0.0049 dB to 30 MHz, 0.007 dB to 42.0 MHz
     - 25 dB
     - 25.4 dB from 112.5 MHz, worst lobe near 157 MHz
   * - Half-band by 2
     - 5.17
     - 0.007 dB
     - 0.0031 dB to 35.25 MHz, 0.007 dB to 35.6 MHz
     - 26 dB
     - 31.5 dB from 39.75 MHz, 26 dB from 39.3 MHz

The band edges are the reference's 4 MHz passband and its alias edges, scaled to our rates. Table 5.9 gives the IIR a coefficient wordlength of 4 bits, and we searched every stable set ``(at, ab, bb)`` on the 1/8 grid that this allows (``model/iir3_search.py``). Exactly one set meets both 0.007 dB to 30 MHz and 25 dB from 112.5 MHz. It is ``(-1/4, 1/2, -3/4)``, the Appendix A.2 set with ``bb`` one LSB higher, and it is the set used here. The Appendix A.2 set itself fails both, with 0.0105 dB and 22.7 dB, and the search cannot tell whether its -7/8 is a misprint.

For the half-band Table 5.9 gives 7 bits. We read them as a sign and six fraction bits, codes -64 to 63 in 64ths, and searched every set of four sections with codes -63 to 63 (``model/halfband_search.py``). Code -64 would put a section's poles on the unit circle. The two sections of a branch commute, so each branch is one of 8,128 unordered pairs, and all 66,064,384 pairings of a top and a bottom pair were evaluated. Both branches are allpass, so ``|H(f)|^2 + |H(75 MHz - f)|^2 = 1``, which the script checks to 3e-14. The ripple to 35.25 MHz therefore follows from the stopband from 39.75 MHz, and 0.007 dB needs 27.93 dB. The search screens every set on every 20th point of a stopband grid twice as dense as the unit test's. It evaluates both figures on the full grid for the 2,627 sets that reach 25 dB on the screen, and checks the best ones on a grid 20 times as dense as the unit test's. It runs in about 80 s on four cores.

The Appendix A.2 set reaches 25.6 dB and 0.012 dB. Of all the sets, 658 meet both figures, and the best of them, ``(9, 47)`` and ``(29, 59)``, reaches 41.1 dB and 0.00033 dB. All 117 sets that do better than 31.5 dB have an L1 norm above 4 at the bottom branch's second difference, which would then need a 15-bit word. We took ``(1, 42)`` and ``(17, 58)``, the best set that keeps every word of the stage, with 31.5 dB and 0.0031 dB. Its codes all fit the sections' shift-add form ``2^HIGH +/- 2^MIDDLE +/- 2^LOW``, which cannot form ±43, ±45, ±51, ±53, -21, -37, -41 and -42.

.. list-table::
   :header-rows: 1

   * - Top, bottom (64ths)
     - Ripple to 35.25 MHz
     - Stopband from 39.75 MHz
     - Largest pole radius
     - Words
   * - ``(8, 42)``, ``(25, 57)``, Appendix A.2
     - 0.012 dB
     - 25.6 dB
     - 0.944
     - kept
   * - ``(9, 47)``, ``(29, 59)``, best of the search
     - 0.00033 dB
     - 41.1 dB
     - 0.960
     - one bit more at the bottom second difference
   * - ``(1, 42)``, ``(17, 58)``, used here
     - 0.0031 dB
     - 31.5 dB
     - 0.952
     - kept

The whole chain's passband droops by 0.10 dB at 30 MHz, mostly in the comb, and everything that folds into the ±30 MHz band is at least 28.0 dB down. Both figures are taken from the product of the three stage responses, normalized to unity at DC, and the second covers every input frequency within ±450 MHz that lands within ±30 MHz after the decimation by 12.

Group delay
-----------

The chain's filter delay ``D(f)`` in ADC samples is the comb's one sample, plus twice the IIR's group delay at 450 Msps, plus six times the half-band's at 150 Msps. We date output sample ``m`` at ADC sample ``12m``. Because it carries the signal of ADC sample ``12m + 11 - D(f)``, its delay behind its date is ``d(f) = (D(f) - 11) / 12`` output samples. The model gives this as ``group_delay_samples(f)``, which is even in ``f``.

.. list-table::
   :header-rows: 1

   * - Baseband frequency
     - ``D(f)``, ADC samples
     - ``d(f)``, output samples
   * - 0 (band centre)
     - 17.837
     - 0.5698
   * - 5 MHz
     - 18.032
     - 0.5860
   * - 10 MHz
     - 18.658
     - 0.6382
   * - 15 MHz
     - 19.861
     - 0.7384
   * - 20 MHz
     - 21.985
     - 0.9154
   * - 25 MHz
     - 25.898
     - 1.2415
   * - 30 MHz
     - 34.598
     - 1.9665
