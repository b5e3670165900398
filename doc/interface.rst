Interface specification
=======================

The chip reads sixteen interferometer channels from four quad 12-bit ADCs,
turns each channel into an unwrapped optical phase, calibrates the reference
channel against the gas cell's absorption lines and fits every channel's phase
against the reference phase. It sends one 32-bit length per channel and sweep
pair over a daisy-chained ring. This document gives what is seen at the pins,
the ports of the partition, every register, every transfer and every rounding
rule. The reference model (``model/fsi_model.py``) implements the same rules
and the testbench is written against this document.

Channels are numbered 0 to 15. Channel ``4p + c`` is channel ``c`` of ADC
``p``, which partition ``u_part<p>`` reads. Widths are in bits, numbers are
two's complement unless a table says unsigned, and "round" always names its
rule.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - rule
   * - ``TAPS``
     - 11
     - Hilbert filter length, ``TAPS = 4k + 3`` with 11 <= ``TAPS`` <= 39
   * - ``NPAIRS``
     - 3
     - ``(TAPS + 1) / 4`` nonzero coefficient pairs
   * - ``HALF``
     - 5
     - ``(TAPS - 1) / 2``, the centre tap
   * - ``P``
     - 1 to 128
     - points per sweep, register ``SWEEP_POINTS``

Chip pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - timing
     - function
   * - ``core_clk``
     - in
     - 1
     - 150 MHz
     - core clock; 25 MHz scan clock of every domain in shift mode
   * - ``adc_clk0`` .. ``adc_clk3``
     - in
     - 1
     - 50 MHz, DDR
     - forwarded clock of ADC 0 to 3; may stop at any time
   * - ``adc_lane0`` .. ``adc_lane3``
     - in
     - 12
     - 3.0 ns either side of each ``adc_clk<k>`` edge
     - sample lanes, lane ``3c + j`` carries bit group ``j`` of channel ``c``
   * - ``adc_frame0`` .. ``adc_frame3``
     - in
     - 1
     - as the lanes
     - frame lane
   * - ``ring_clk``
     - in
     - 1
     - 20 MHz
     - ring clock
   * - ``ring_in``, ``ring_in_frame``
     - in
     - 4, 1
     - input delay 20 ns against ``ring_clk``
     - ring from the previous chip
   * - ``ring_out``, ``ring_out_frame``
     - out
     - 4, 1
     - output delay 25 ns against ``ring_clk``
     - ring to the next chip
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - chip reset, active low
   * - ``sweep_trig``
     - in
     - 1
     - asynchronous, high and low for at least two core cycles (13.3 ns)
     - a rising edge starts a sweep
   * - ``sweep_dir``
     - in
     - 1
     - asynchronous, set up before ``sweep_trig``
     - 1 for an up-sweep, 0 for a down-sweep
   * - ``result_ready``
     - out
     - 1
     - asynchronous level
     - at least one whole record waits in the result buffer
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static in functional mode (0)
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - shift mode only
     - scan chains; chains 0 and 1 are the top's, chains ``2p + 2`` and
       ``2p + 3`` are partition ``p``'s

Supply pads (core and I/O) are not ports of the RTL.

ADC lanes
---------

Each ADC sends one frame every 40 ns, which holds one 12-bit sample of each of
its four channels. A frame takes two ``adc_clk`` periods and four bit times,
one on each clock edge. The frame lane is 1 during the first two bit times
and 0 during the last two, so a frame begins at a rising clock edge.

.. list-table::
   :header-rows: 1

   * - bit time
     - clock edge
     - ``adc_frame``
     - lane ``3c + j`` carries
   * - 0
     - rising
     - 1
     - bit ``4j + 3`` of channel ``c``
   * - 1
     - falling
     - 1
     - bit ``4j + 2``
   * - 2
     - rising
     - 0
     - bit ``4j + 1``
   * - 3
     - falling
     - 0
     - bit ``4j``

Samples are two's complement. Data is sampled on the edge named in the table
and is valid 3.0 ns before and after it at the pins. A frame is taken only
when the frame lane reads 1, 1, 0, 0 over its four bit times. A wrong frame
pattern drops that frame and is not counted. The ADC stops its clock while
it sleeps, and restarts it on a frame boundary.

The clock may stop once it has made four rising edges after the last frame
of a sweep, that is two idle frame slots (80 ns). It may then stay stopped
for any time and restart with the first frame of the next sweep, after that
sweep has armed. The partition writes a frame's word into its FIFO on the
fourth rising edge after the frame, so a clock that stops earlier leaves the
last words of the sweep inside the partition, and the sweep ends as an ADC
stop.

Each partition counts the frames that it takes in a 32-bit frame counter,
which reset clears. While the partition is not armed (no sweep in capture),
frames are counted and dropped.

Sweep framing
-------------

A sweep of ``P`` points takes ``128 P + TAPS - 1`` samples of every channel,
that is ``128 P + TAPS - 1`` frames from each ADC. The first ``HALF`` samples
of each channel only fill the filter, then ``128 P`` filter outputs follow,
and the last ``HALF`` samples give the last outputs their support. Point
``k`` (0 to ``P - 1``) of a channel is made from the filter outputs centred
on samples ``HALF + 128 k`` to ``HALF + 128 k + 127``. No sample of another
sweep enters a point.

The first frame of a sweep is the first frame that the partition takes after
its arming reaches the ``adc_clk`` domain (see `ADC crossing`_). Each
partition reports that frame's counter value in ``START_FRAME``, so that a
model can be aligned to the chip.

Partition datapath
------------------

Filter
~~~~~~

Per channel the filter keeps the last ``TAPS`` samples ``z[0..TAPS-1]``
(``z[0]`` newest). With coefficient ``h[i]`` (register ``COEF<i>``, 16 bits,
``i = 0 .. NPAIRS - 1``) at the odd offset ``m = 2i + 1`` from the centre:

.. code-block:: text

   I   = z[HALF]                                       12 bits
   d_i = z[HALF + 2i + 1] - z[HALF - 2i - 1]            13 bits, exact
   acc = sum over i of h[i] * d_i                       32 bits, exact
   X0  = I * 16                                         16 bits
   Y0  = (acc + 1024) >>> 11                            21 bits, round half up

An output is made for each sample of a channel once that channel holds
``TAPS`` samples of the current sweep, so the first output of a sweep is
centred on sample ``HALF``.

Coefficients are read by the filter without a local copy, so they must not
be written while the partition captures a sweep. A sample that arrives in
the cycle of a sweep's start is the first sample of that sweep.

The reset values of ``COEF<i>`` are ``round(2 / (pi (2i + 1)) * 32768)``,
the ideal Hilbert transformer in Q1.15: 20861, 6954, 4172, 2980, 2318, 1896,
1605, 1391, 1227 and 1098 for ``i = 0 .. 9``.

CORDIC
~~~~~~

Vectoring CORDIC with 16 iterations, 24-bit ``X`` and ``Y`` and an 18-bit
angle ``Z`` in units of 2^-18 turn, taken modulo one turn:

.. code-block:: text

   if X0 < 0:  X = -X0, Y = -Y0, Z = 2^17    else  X = X0, Y = Y0, Z = 0
   for i in 0 .. 15:
       a_i = round(atan(2^-i) / (2 pi) * 2^18)          round half up
       if Y >= 0:  X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + a_i
       else:       X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - a_i
   phase     = ((Z + 8) >> 4) mod 2^14                  14 bits unsigned, turns
   magnitude = (X + 32) >> 6                            16 bits unsigned

``>>>`` is an arithmetic shift (floor). The table ``a_i`` is 32768, 19344,
10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1. No value
overflows its width for any input and any coefficients.

Unwrap and decimation
~~~~~~~~~~~~~~~~~~~~~

Per channel, for its ``n``-th output of the sweep (``n = 0 .. 128 P - 1``):

.. code-block:: text

   n = 0:   u = phase                                   28 bits, zero-extended
   n > 0:   step = (phase - phase_prev) mod 2^14, read as 14-bit signed
            u = (u + step) mod 2^28, read as 28-bit signed
   S_k = sum of u over outputs 128k .. 128k + 127       35 bits, exact
   M_k = sum of magnitude over the same outputs         23 bits unsigned
   D_k = (S_k - S_(k-1)) mod 2^32, read as signed       32 bits, S_(-1) = 0

``D_k`` is what the sweep buffer stores and what the top receives. A sum is
rebuilt as ``S_k = (S_(k-1) + D_k) mod 2^35`` with ``D_k`` sign-extended, which
gives ``S_k`` exactly because ``|S_k - S_(k-1)| <= 2^27``.

Sweep buffer
~~~~~~~~~~~~

Two buffers (channels 0 and 1, channels 2 and 3), each of two halves, each
half one 256x32 SRAM. Point ``k`` of channel ``c`` lies in buffer ``c / 2``,
at address ``{c[0], k[6:0]}`` of the half that ``swp_half`` named at the
sweep's start. The fit reads the half that ``ref_half`` names. The top never
names the same half for a live sweep and a replay.

Fit accumulator
~~~~~~~~~~~~~~~

On ``ref_start`` the accumulator clears. For each broadcast point ``k``
(``ref_valid``, in order from 0, at most one every four cycles) it reads
``D_k`` of its four channels from the replay half and rebuilds ``y_k = S_k``
as above. For points with ``ref_window`` set:

.. code-block:: text

   Sy  += y_k                                           42 bits, exact
   Sxy += x_k * y_k                                     77 bits, exact

``x_k`` is ``ref_x``. The first ``ref_valid`` may follow ``ref_start`` in the
next cycle. ``stat_fit_done`` rises once the point marked ``ref_last`` is in
the sums, and stays until the next ``ref_start``.

Top datapath
------------

Reference capture and line finding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ref_capture`` watches the four partitions' ``dec_`` streams for the channels
named in ``CHANNEL_SELECT``. It writes the reference channel's ``D_k`` into the
64x64 half of the sweep (word ``k >> 1``, low half-word for even ``k``) and
passes the gas channel's ``M_k`` to the line finder in point order.

The line finder takes ``w_k = T - M_k`` where ``M_k < T`` and 0 elsewhere,
with ``T = LINE_THRESHOLD``. A dip is a maximal run of points with
``w_k > 0``, also at either end of the sweep. For each dip:

.. code-block:: text

   W = sum of w_k                                       31 bits unsigned
   A = sum of k * w_k                                   38 bits unsigned
   c = floor((A * 256 + floor(W / 2)) / W)               15 bits unsigned, 1/256 point

Dips are numbered in time order. The first eight centres are kept and the
count of dips saturates at 15.

Calibration
~~~~~~~~~~~

With ``E = LINE_COUNT`` and the count ``n`` of dips found:

1. If ``n != E`` or ``E < 2`` the calibration fails.
2. The first and the last dip are lines 0 and ``E - 1`` of the sweep. In an
   up-sweep line ``i`` has frequency ``LINE_FREQ<i>``; a down-sweep meets the
   lines in reverse order. ``df = |LINE_FREQ<E-1> - LINE_FREQ<0>|``.
3. ``k_lo = (c_first + 255) >> 8`` and ``k_hi = c_last >> 8``, the points
   inside the window, ``N = k_hi - k_lo + 1``. If ``N < 2`` it fails.
4. The reference sums ``x_k`` are rebuilt from the 64x64 half. The reference
   phase at a centre ``c`` is, with ``i = c >> 8`` and ``f = c & 255``,
   ``x_i`` when ``f = 0``, otherwise
   ``x_i + ((x_(i+1) - x_i) * f + 128) >>> 8`` (round half up).
5. ``dphi = |phi(c_last) - phi(c_first)|``. If ``df = 0`` or ``dphi = 0`` it
   fails.
6. ``L_ref = floor((dphi * LENGTH_SCALE + floor(df / 2)) / df)``. If
   ``L_ref >= 2^32`` it fails.

A failed calibration skips the divider and the solver, sets all 16 bits of
the sweep's interrupted mask, and gives lengths of 0.

Reference broadcast
~~~~~~~~~~~~~~~~~~~

``ref_broadcast`` sends ``ref_start``, then points ``k = 0 .. P - 1`` in order,
one every four core cycles, with ``ref_x = x_k``, ``ref_window`` set for
``k_lo <= k <= k_hi`` and ``ref_last`` on ``k = P - 1``. It forms

.. code-block:: text

   Sx  = sum over the window of x_k                     42 bits
   Sxx = sum over the window of x_k * x_k               77 bits

Solver
~~~~~~

For each channel ``ch = 0 .. 15`` with its partition's ``Sy`` and ``Sxy``:

.. code-block:: text

   num = N * Sxy - Sx * Sy                              86 bits
   den = N * Sxx - Sx * Sx                              86 bits, >= 0
   q   = floor((|num| * 2^24 + floor(den / 2)) / den)
   R   = sign(num) * q                                  ratio, 24 fraction bits
   l   = (q * L_ref + 2^23) >> 24
   L   = sign(num) * l                                  length, 32 bits

If ``den = 0`` the sweep fails as a calibration does. If ``q >= 2^47`` or
``l >= 2^31`` that channel's mask bit is set and its length is 0. Rounding is
half away from zero in both steps.

Up and down average
~~~~~~~~~~~~~~~~~~~

``result_writer`` holds the last solved sweep. When a solved sweep's direction
differs from the held one's, the two form a pair (failed and fully flagged sweeps pair
too): each length is
``(L_up + L_down + 1) >>> 1`` of their 33-bit sum (round half up), the mask
is the OR of both, a record is written and the held slot empties. The pair
number counts every pair, also one whose record is dropped. Otherwise the new sweep replaces
the held one and ``UNPAIRED`` counts the one dropped.

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 31:16
     - pair number, counted from 0 after reset
   * - 0
     - 15:0
     - interrupted mask, bit ``ch`` for channel ``ch``
   * - 1 .. 16
     - 31:0
     - averaged length of channel 0 .. 15

The 256-word buffer is a circular queue of 17-word records. A record that
does not fit whole (more than 255 words would be held) is dropped and
counted in ``RECORDS_DROPPED``. ``result_ready`` is 1 while a whole record is
unread. A record's words can be read once the whole record is written.
Reading ``RESULT_DATA`` pops one such word, and with no such word held it
returns 0 and pops nothing.

Sweeps
------

A rising edge of ``sweep_trig`` (after its synchronizer) with ``ENABLE`` set
is accepted when no capture is running and the half that the sweep would
write holds no sweep still waiting for its solve. Halves alternate with each
accepted sweep. Otherwise the trigger is refused and counted in
``TRIGGERS_REFUSED``. A trigger that meets the end of a capture or of a solve
may be accepted or refused. ``sweep_dir`` is sampled with the trigger and
must be stable from 20 ns before the rising edge of ``sweep_trig`` to 20 ns
after it.

An accepted sweep clears the mask of its half and starts capture in every
partition. Capture ends when every partition has finished or aborted. The
sweep is then calibrated, replayed and solved as soon as the previous
sweep's solve has ended. The replay and solve of sweep ``n`` run while sweep
``n + 1`` is captured into the other half. The first edge of a gated branch
follows the pad's rising edge within 5 core cycles.

Interrupted mask
~~~~~~~~~~~~~~~~

Each half has its own 16-bit mask, cleared when a sweep starts in it, and
carried into that sweep's record. A partition's four bits are set by:

- its ADC stopping (no word for 64 core cycles while armed, counted from
  arming),
- a FIFO overflow or a gap in the word sequence during its capture,
- its soft reset or forced clock gate while its half is in capture, or
  while that sweep is replayed and solved, because the solver reads the
  partition's sums through ``fit_sel`` (both halves' masks when both are
  busy),
- it not being ready, in soft reset or forced off when the sweep starts (it
  then gets no ``swp_start`` and ``swp_abort`` stays high until the next
  accepted sweep).

A hit is flagged while the partition's half is in capture, from acceptance
until the line finder is done, and while it is replayed and solved. Masked
channels keep their solved lengths; only a channel that the solver flags and
a failed sweep give 0.

All 16 bits are set when the partition hit holds the reference or the gas
channel, and when calibration or the solver fails. A partition hit during
capture or replay counts as finished there. It discards leftover FIFO words
before it rejoins, and its next sweep starts clean.

Partition ports
---------------

Every port except the clocks, ``rst_n`` and the ADC pins is registered inside
the partition. ``core_clk`` is the partition's gated branch.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``adc_clk``
     - in
     - 1, 1
     - gated core clock, ADC clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset of both domains
   * - ``adc_lane``, ``adc_frame``
     - in
     - 12, 1
     - ADC lanes
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - configuration request, held until ``cfg_ack``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - four-phase acknowledge and read data
   * - ``swp_start``, ``swp_half``, ``swp_points``
     - in
     - 1, 1, 8
     - one-cycle start of capture, the half it writes, ``P``
   * - ``swp_abort``
     - in
     - 1
     - level: abandon the capture in progress and drain the FIFO
   * - ``dec_valid``, ``dec_channel``, ``dec_point``
     - out
     - 1, 2, 7
     - one decimated point per ``dec_valid`` cycle
   * - ``dec_diff``, ``dec_mag``
     - out
     - 32, 23
     - ``D_k`` and ``M_k``
   * - ``ref_start``, ``ref_half``
     - in
     - 1, 1
     - one-cycle start of a replay, the half it reads
   * - ``ref_valid``, ``ref_point``, ``ref_window``, ``ref_last``
     - in
     - 1, 7, 1, 1
     - broadcast point
   * - ``ref_x``
     - in
     - 35
     - reference sum ``x_k``
   * - ``fit_sel``
     - in
     - 2
     - channel whose sums appear on ``fit_`` three cycles later
   * - ``fit_sum_y``, ``fit_sum_xy``
     - out
     - 42, 77
     - ``Sy`` and ``Sxy``
   * - ``stat_ready``
     - out
     - 1
     - both domains out of reset
   * - ``stat_capture_done``
     - out
     - 1
     - capture of the last started sweep has ended (also after an abort).
       After a whole capture it rises in the cycle in which the last point
       leaves on ``dec_``.
   * - ``stat_fit_done``
     - out
     - 1
     - replay sums complete
   * - ``stat_flag``
     - out
     - 1
     - the last started sweep was interrupted in this partition
   * - ``stat_clk_req``
     - out
     - 1
     - the partition has work and needs its clock
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - test

Request fields are read only with their strobe (``cfg_req``, ``swp_start``,
``ref_start``, ``ref_valid``) and are free otherwise.

``cfg_`` is four-phase: the top raises ``cfg_req`` with the other request
signals held, the partition performs the access once and raises ``cfg_ack``
with ``cfg_rdata``, the top drops ``cfg_req``, the partition drops
``cfg_ack``. A partition in reset holds ``cfg_ack`` at 0, so a request that
meets a reset waits. It is taken on the first edge after the reset ends and
acknowledged on the second.

The unwrap stage issues each point to the ``dec_`` outputs one cycle later.
``dec_channel``, ``dec_point``, ``dec_diff`` and ``dec_mag`` take every point
that it issues and hold it until the next one, and reset clears them to 0.
``dec_valid`` is high in that cycle when the point belongs to the capture in
progress, and only such a point is written to the sweep buffer. Between two
``dec_valid`` cycles the ``dec_`` outputs therefore hold the last valid
point, except after a capture that ends in an abort or that a new
``swp_start`` replaces. A point of that capture still in the datapath can be
issued before the next sweep arms, and it then changes the ``dec_`` outputs
without ``dec_valid``. It is the next point of its channel in that capture,
with its own ``D_k`` and ``M_k``, and at most one such point per channel
follows a capture. Arming flushes the datapath, and a point issued in the
arming cycle itself is dropped and leaves the outputs unchanged. The top
reads the ``dec_`` outputs only in ``dec_valid`` cycles.

The top does not send ``swp_start`` while a partition captures (see
`Sweeps`_), but a partition whose clock returns from ``FORCE_GATE`` still
armed can meet one (see `ADC crossing`_). A ``swp_start`` that finds the
capture running, with ``swp_abort`` low and the ``adc_clk`` domain ready,
replaces that capture:

- On the edge that acts on ``swp_start`` the partition disarms, takes the
  new ``swp_half`` and ``swp_points`` and takes no further word of the old
  capture. The old capture is neither flagged nor reported done, so
  ``stat_capture_done`` and ``stat_flag`` stay low until the new sweep ends.
  Its points that left with ``dec_valid`` stay in its half of the sweep
  buffer, and ``SAMPLE_COUNT`` keeps the words that it took. A point of the
  old capture issued on that edge leaves without ``dec_valid``, so neither the
  sweep buffer nor the top takes it into the new sweep.
- Words of the old capture still in the FIFO or on their way are discarded
  while the partition is disarmed. The new sweep arms once the FIFO is empty
  and no word is held, at the earliest on the second edge after the one that
  takes ``swp_start``, and within 20 core cycles as for any accepted trigger.
- Arming flushes the datapath as for every sweep. The serializer also drops
  the rest of the word that it is issuing, so that no sample of the old
  capture enters the new sweep when a word was taken on the edge that acts on
  ``swp_start`` and the sweep arms on the next edge.
- The ADC side starts the new sweep on its ``sweep_odd`` code, also when it
  has not seen ``arm`` low in between (see `ADC crossing`_). The first word
  written after that start carries the first flag, and earlier words of the
  old capture are discarded. ``START_FRAME``, ``PART_STATUS`` and the points
  of the new sweep follow the rules of every other sweep.

ADC crossing
~~~~~~~~~~~~

``adc_capture`` writes one FIFO word per frame while armed. A word is
``{odd, first, overflow, tag[3:0], samples[47:0]}`` with channel ``c`` in bits
``12c + 11 : 12c``. ``odd`` is the ``sweep_odd`` value of the sweep that took
the frame. The tag counts every armed frame, written or dropped, from 0 at
arming. The first flag marks the first word written after arming. The sticky
overflow bit is set by a write that finds the FIFO full, travels with every
later word and clears at the next arming. The FIFO holds 8 words with
Gray-coded pointers.

The core side counts ``128 P + TAPS - 1`` words and then disarms. It
discards every word whose ``odd`` bit is not its own ``sweep_odd``, every word
before the first flag and every word while disarmed, so stale words never
enter a sweep. A word with a tag gap or the overflow bit is not taken and
aborts the partition's sweep.

The core hands a sweep to the ``adc_clk`` domain as the pair ``{sweep_odd,
arm}``. ``arm`` is high while the sweep is armed. Each bit crosses through
its own two-flop synchronizer (``u_arm_sync`` and ``u_sweep_odd_sync`` in
``adc_capture``). The first stage of ``u_arm_sync`` is also cleared while
``arm`` is low, with no clock edge, so that an arming that it took just before
the ADC clock stopped is not started after the core has disarmed. The ADC
side keeps ``sweep_next``, the ``sweep_odd`` value
of the next sweep that it will start, and starts a sweep at the first
``adc_clk`` edge at which it reads ``arm`` high and ``sweep_odd`` equal to
``sweep_next``. Starting a sweep clears the tag and the overflow bit, sets
the first flag and flips ``sweep_next``. Frames are taken while the
synchronized ``arm`` is high. A frame that was complete before the start
edge is not taken, and no word is written on the start edge itself. The first
frame of a sweep is therefore one whose first rising edge of ``adc_clk`` comes
no earlier than the edge at which ``u_arm_sync`` first takes the armed pair. A reset clears the pair,
``sweep_next`` and the core's copy of it together.

The core arms every sweep with the ``sweep_odd`` value that the ADC side will
start next. It reads ``sweep_next`` and the synchronized pair back through
three two-flop synchronizers (``u_seen_arm_sync``, ``u_seen_odd_sync`` and
``u_seen_next_sync`` in ``part_control``). The three bits can change on one
``adc_clk`` edge, so the core takes a reading only when it is the same on two
core edges in a row. Every path between the two domains is held under 0.9 of
the core period (6.0 ns at 6.666 ns), so a reading that mixes old and new
bits lasts one core edge at most. Its copy is ``sweep_next``, flipped once more while the
pair shows ``arm`` high with ``sweep_odd`` equal to ``sweep_next``, which is a
start that the next ``adc_clk`` edge will make. ``sweep_odd`` takes the copy
on the edge at which ``arm`` rises and holds it until the next arming, and
``arm`` falls alone. A start on one arming reaches the copy within three
``adc_clk`` periods and three core cycles, so the core arms no earlier than
16 core cycles after ``arm`` last fell. While both bits change at an arming, the ADC side can
read the old ``sweep_odd`` with ``arm`` high, which is not its
``sweep_next``, or the new one with ``arm`` low. Neither starts a sweep.

.. list-table::
   :header-rows: 1

   * - the ADC side during sweep ``n``, armed with ``sweep_odd = s``
     - ``sweep_odd`` of sweep ``n + 1``
   * - starts sweep ``n``
     - ``!s``
   * - has its clock stopped for the whole sweep
     - ``s``
   * - reads the armed pair, and its clock stops before the edge that would
       start the sweep
     - ``!s``

The ADC side therefore needs no clock edge while a sweep is disarmed, and
need not see ``arm`` low between two sweeps. A clock that restarts after the
next sweep has armed reads the new armed pair and starts that sweep, however
many sweeps it has slept through. A partition whose clock returns from
``FORCE_GATE`` can arm for one or two core cycles before ``swp_abort`` or the
next ``swp_start`` disarms it. The ADC side may start that short arming or
not, and the next sweep, which arms at least 16 core cycles later, carries the
``sweep_odd`` that the ADC side starts next.

A clock that stops inside a sweep leaves that sweep's frames in the ADC
side's pipeline and its armed pair in the synchronizers. When the clock
restarts, such a frame is either written on the first edges with the old
sweep's ``odd`` bit, which the core discards, or is complete before the next
start edge and is not taken. The next sweep takes its own frames from its
first on, with its own ``START_FRAME``.

A partition arms within 20 core cycles of the ``swp_start`` of an accepted
trigger, also on its first sweep after any reset. Because the ADC-stop count
runs from arming and a frame takes about 19 core cycles from the pins to the
core, an ADC must begin the sweep's first frame within 40 core cycles of the
rising edge of ``sweep_trig``. The partition arms on the second edge after
the one that takes ``swp_start``, or later once its FIFO is empty, no word is
held and 16 core cycles have passed since ``arm`` last fell. The bound holds for every accepted trigger, also one accepted at once
after an abort:

- An accepted ``swp_start`` ends the quiet count that follows a capture (see
  `Clocks and gating`_), so that count never delays arming.
- The ``sweep_start`` pulse at arming clears the valid flags of the
  serializer, filter, CORDIC and unwrap stages and the unwrap stage's
  ``started`` flags, and a point that is on ``pt_valid`` in the
  ``sweep_start`` cycle itself is not counted. No output of an aborted sweep
  still in the pipeline reaches the new sweep or marks a channel as started.
- After an ADC-stop abort the FIFO is already empty.
- After an overflow abort the FIFO holds at most 8 stale words, which the
  core discards one a cycle while disarmed.
- A released ``FORCE_GATE`` gives the partition back its clock with a capture
  still armed. ``swp_abort``, which the top holds high since the partition was
  hit, disarms it at its first edges, and the core then discards the words
  that overflowed the FIFO meanwhile, as after an overflow abort.
- A soft reset empties the FIFO, clears the sweep state on both sides and
  leaves the quiet count run out. The partition is not ready, and gets no
  ``swp_start``, until its ``adc_clk`` domain has left reset.

Frames are numbered from 0 after reset, and every frame is counted, armed
or not. ``START_FRAME`` is the number of the first armed frame. The core
copies it when it takes the first-flag word, which happens long after the
``adc_clk`` side has made it stable.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00 + i
     - ``COEF<i>``
     - RW
     - see Filter
     - 16-bit two's complement coefficient, ``i < NPAIRS``; bits 31:16 of
       a write are dropped; above ``NPAIRS`` reads 0, writes ignored
   * - 0x10
     - ``SAMPLE_COUNT``
     - RO, write clears
     - 0
     - samples taken into sweeps, 4 per accepted word, 32-bit wrapping;
       reset and, from release 1.1, a write clear it (see `Clearing writes`_)
   * - 0x11
     - ``START_FRAME``
     - RO
     - 0
     - frame counter value of the last sweep's first frame
   * - 0x12
     - ``PART_STATUS``
     - RO
     - 0
     - bit 0 ADC domain ready (live), 1 capture in progress, 2 ADC stop,
       3 FIFO overflow, 4 sequence gap, 5 aborted for any reason. Bit 1 is
       set from ``swp_start`` until ``stat_capture_done`` rises. Bits 2 to 5
       clear at ``swp_start``, an overflow sets bits 3 and 5 and may set
       bit 4, and ``stat_flag`` equals bit 5
   * - 0x13
     - ``PART_ID``
     - RO
     - ``0x5A00 + TAPS``
     - constant
   * - other
     -
     - RO
     -
     - reads 0, writes ignored

Clocks and gating
-----------------

The clock hub holds five root gates (``sg13g2_slgcp_1``): one per partition
and one for the top's gated logic. Each enable is a register beside its gate.
A partition's gate is open while its capture or a replay runs, while a
configuration access to it is pending, while it is not ready (so that its
reset synchronizer can release) and while it raises ``stat_clk_req``, unless
``FORCE_GATE`` names it. The top's gate is open while a sweep is in capture,
calibration, replay, solve or record writing. The synchronized trigger opens
every gate directly, so the first gated edge is the fourth core edge after
the pad's edge is sampled. In ``test_mode`` or with ``scan_en`` every gate is
open, and every gate is open while the top's ``core_clk`` domain is in reset,
so that every gated flop sees its reset with a running clock. A partition
keeps its clock request up until 64 core cycles after ``arm`` falls, that
is after it takes a capture's last word or an armed capture aborts. A sweep
that aborts before the partition has armed puts nothing into the filter,
CORDIC and unwrap pipeline, and leaves no quiet time. An accepted
``swp_start`` ends this quiet time at once, and the new sweep keeps the
request up.

The result buffer, ``reg_bank``, ``sweep_ctrl`` and the clock hub run on the
ungated branch.

Resets
------

.. list-table::
   :header-rows: 1

   * - domain
     - asserted by
     - released
     - minimum length
   * - top ``core_clk``
     - ``rst_n``
     - second ``core_clk`` edge after ``rst_n`` rises
     - 400 ns with ``core_clk`` and ``ring_clk`` running
   * - ``ring_clk``
     - ``rst_n``
     - second ``ring_clk`` edge after ``rst_n`` rises
     - as above
   * - partition ``core_clk``
     - ``rst_n`` or ``SOFT_RESET<p>``
     - second edge of its gated branch after release
     - as above; a soft reset lasts while its bit is set
   * - partition ``adc_clk``
     - ``rst_n`` or ``SOFT_RESET<p>``
     - second ``adc_clk<p>`` edge after release
     - as above, and only once ``adc_clk<p>`` runs

In ``test_mode`` every synchronizer is bypassed by the ``rst_n`` pad and the
soft reset bits are masked. The pad then clears every domain at once, whether
or not ``core_clk`` runs during the reset.

What each reset does:

- ``rst_n`` clears every register, counter and mask, empties the result
  buffer and drops any ring access in progress. Ring packets that arrive in
  reset are dropped (``ring_out_frame`` stays 0). The first packet whose frame
  nibble arrives on or after the third ``ring_clk`` edge after ``rst_n`` rises
  is handled.
- A soft reset of partition ``p`` clears its registers, coefficients
  included, its FIFO and counters. It sets the masks of the halves that are
  in capture or replay, and the partition counts as finished there. The
  top's registers and the other partitions are unaffected.
- A partition whose ADC clock is stopped while it leaves reset keeps its
  ``adc_clk`` domain in reset and reports ``stat_ready = 0``. Sweeps started
  meanwhile set its mask bits.

Scan shift
----------

Scan flops are ``sg13g2_sdfrbp_1``. Each chain has its own pads, and each
stays on one clock tree, so no chain needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
   * - 0
     - the top's ``ring_clk`` flops
   * - 1
     - the top's ``core_clk`` flops, gated and ungated
   * - ``2p + 2``
     - partition ``p``'s ``adc_clk`` flops, falling-edge flops first
   * - ``2p + 3``
     - partition ``p``'s ``core_clk`` flops

A chain shifts with ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1,
all set at least one cycle ahead. The scan clock is the ``core_clk`` pad at
25 MHz (40 ns). The tester changes ``scan_in`` 8 to 12 ns after each rising
edge at the pad and strobes ``scan_out`` 28 ns or more after it. A chain
whose first flops take the falling edge shifts in one cycle less than its
length. Chain lengths follow the stitched netlist, and the scan shift check
prints them.

Top registers
-------------

Addresses are 16-bit word addresses on the ring. Addresses ``0x1000 + 0x100 p
+ a`` reach register ``a`` of partition ``p`` over ``cfg_``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``CHIP_ID``
     - RO
     - 0xF5100001
     - constant
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bits 7:4 ``SOFT_RESET<3:0>``, bits 11:8
       ``FORCE_GATE<3:0>``
   * - 0x0002
     - ``SWEEP_POINTS``
     - RW
     - 128
     - ``P``, 8 bits; 0 and values over 128 read back as written and act as 128
   * - 0x0003
     - ``CHANNEL_SELECT``
     - RW
     - 0x10
     - bits 3:0 reference channel, bits 7:4 gas channel
   * - 0x0004
     - ``LINE_THRESHOLD``
     - RW
     - 0
     - ``T``, 23 bits
   * - 0x0005
     - ``LINE_COUNT``
     - RW
     - 2
     - ``E``, 4 bits, 2 to 8; above 8 every calibration fails
   * - 0x0006
     - ``LENGTH_SCALE``
     - RW
     - 142952
     - 32 bits unsigned
   * - 0x0008 + i
     - ``LINE_FREQ<i>``
     - RW
     - 0
     - 32 bits unsigned, ``i = 0 .. 7``
   * - 0x0010
     - ``STATUS``
     - RO
     - 0
     - bits 3:0 partitions ready, 4 capture running, 5 replay or solve
       running, 6 ``result_ready``, 7 a record is held for pairing
   * - 0x0011
     - ``TRIGGERS_REFUSED``
     - RO, write clears
     - 0
     - 16-bit count; a write clears it
   * - 0x0012
     - ``SWEEPS``
     - RO, write clears
     - 0
     - 16-bit count of accepted sweeps; a write clears it
   * - 0x0013
     - ``UNPAIRED``
     - RO, write clears
     - 0
     - 16-bit count; a write clears it
   * - 0x0014
     - ``RESULT_DATA``
     - RO, pops
     - 0
     - next word of the result buffer
   * - 0x0015
     - ``RESULT_WORDS``
     - RO
     - 0
     - words held, 9 bits
   * - 0x0016
     - ``RECORDS_DROPPED``
     - RO, write clears
     - 0
     - 16-bit count; a write clears it
   * - 0x0017
     - ``LAST_MASK``
     - RO
     - 0
     - bits 15:0 mask of the last solved sweep, bits 19:16 its line count,
       bit 20 its calibration failed, bit 21 its direction
   * - 0x0018
     - ``REF_LENGTH``
     - RO
     - 0
     - ``L_ref`` of the last solved sweep

Settings take effect at the next accepted trigger and must not change while
a sweep is in flight. Clearing ``ENABLE`` stops later triggers only, and a
sweep in flight finishes. A trigger with ``ENABLE`` clear is ignored and not
counted. The 16-bit counts and the pair number wrap. ``REF_LENGTH`` reads 0
after a failed calibration, and keeps ``L_ref`` when the solver fails on
``den = 0`` (bit 20 of ``LAST_MASK`` is set in both cases). ``START_FRAME``
reads 0 after a soft reset, and is left unchanged by a sweep in which the
partition took no frame.

Bits that a register does not name read 0 and ignore writes. Reads of an
unmapped address complete with data 0. Writes to a read-only or unmapped
address complete and change nothing, except the clearing writes below.

Clearing writes
~~~~~~~~~~~~~~~

From release 1.1 on, a write of any data to one of the counters
``SAMPLE_COUNT`` (partition address 0x10, ring address ``0x1010 + 0x100 p``),
``TRIGGERS_REFUSED`` (0x0011), ``SWEEPS`` (0x0012), ``UNPAIRED`` (0x0013) or
``RECORDS_DROPPED`` (0x0016) clears that counter to 0, so that host software
can restart the counts between measurement campaigns without a reset. The
write completes like any other write, with status OK and data 0; the other
counters and every other register keep their values. Release 1.0 ignores
these writes, as it does all writes to read-only registers.

The clear takes effect at the ``core_clk`` edge at which the register that
holds the counter takes the write: the top's register bank for the top's
counters, the partition's configuration port (the edge at which it raises
``cfg_ack``) for ``SAMPLE_COUNT``. An increment of the same counter due at that
same edge is lost: the counter holds 0 after the edge, and the event is not
counted. In the cycle after the write the counter reads 0, and every event from
that cycle on is counted from 0, so a read that follows the clearing write
returns the events after it and nothing from before. A write to a partition
that is held by ``SOFT_RESET`` or ``FORCE_GATE`` is refused with status error
and clears nothing, as for any partition access. A write to ``SAMPLE_COUNT``
that meets the partition's reset waits like any other partition access (see
`Partition ports`_) and clears a counter that already holds 0; a packet
that reaches the chip while its ring domain is in reset is dropped, as the
Resets section says. A clearing write in the first cycle after a reset ends
clears a counter that holds 0 and leaves it at 0, with every event after that
cycle counted.

Ring
----

The ring carries 16-nibble packets, most significant nibble first, with
``ring_in_frame`` 1 on nibble 0 only. Between packets the frame lane is 0.

.. list-table::
   :header-rows: 1

   * - nibbles
     - field
   * - 0
     - hop count
   * - 1
     - command or status
   * - 2 .. 5
     - address
   * - 6 .. 13
     - data
   * - 14 .. 15
     - tag, returned unchanged

Every nibble leaves on ``ring_out`` exactly two ``ring_clk`` cycles after it
arrived. A chip that receives a hop count other than 0 forwards the packet
with the hop count less one. A chip that receives hop count 0 takes the
packet, sends it on with hop count 0xF and replaces the command with a
status:

.. list-table::
   :header-rows: 1

   * - command
     - status when no access is pending
     - status when an access is pending
   * - 0x1 write
     - 0x8 accepted; the write is performed
     - 0x9 busy; nothing is done
   * - 0x2 read
     - 0x8 accepted; the read is performed
     - 0x9 busy; nothing is done
   * - 0x3 fetch
     - 0xA done, data is the last read's (0 after a write); 0xB error, data
       0, when the last access was refused
     - 0x9 busy
   * - other
     - 0xB error, nothing is done
     - 0xB error

An accepted access stays pending until the register or the partition has
acknowledged it, so the ring never reports an access that did not happen. An
access to a partition that is idle-gated or leaving reset waits for it, as
`Partition ports`_ describes. An access to a partition that ``SOFT_RESET``
or ``FORCE_GATE`` holds is refused at once and its fetch answers error,
because only a write to ``CONTROL`` can release the partition and the ring
takes no new access while one waits. A fetch before any access answers
done with data 0. A new frame before nibble 13 of an accepted packet drops
that access.
Address and data are returned unchanged, except the data of a fetch answered
done or error.
Coefficients read back zero-extended to 32 bits.
Packets that a chip does not take keep all their other nibbles.
