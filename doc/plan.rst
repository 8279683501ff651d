Kutno-UWD burst acquirer
========================

The acquirer finds the unique word (UW) of every burst on every carrier of an
MF-TDMA hub burst demodulator. It takes the time-interleaved sample stream of
the channelizer, raises a detection flag toward the eight per-carrier
demodulator lanes as soon as a UW has been correlated and thresholded, and then
sends the lanes a 64-bit burst descriptor with the timing, frequency and phase
of the burst. The block is one flat level, ``kutno_uwd``, in sky130hd with
seven OpenRAM SRAM macros, and runs at 80 MHz. Its ports and registers are
specified in the interface document, and the notes for the chip team are in the
integration notes.

Pipeline
--------

The channelizer sends N carriers in a fixed round-robin order 0, 1, ..., N-1 at
two samples per symbol, one sample per clock. Each accepted sample goes down
the same pipeline. The intake stores it in the history, the differential
product multiplies it by the conjugate of the sample of the same carrier one
symbol earlier, and the product enters a delay line shared by all carriers.
Because the carriers are interleaved, the taps read in any cycle all belong to
the current carrier, one symbol apart. The correlator sums the 32 tapped
products after undoing the UW's differential pattern, the threshold stage
compares the result with the window power, and a crossing inside an open search
window raises the flag. The estimator then works on the flagged burst alone,
using the correlation values captured around the peak and the UW read back from
the history, and places the descriptor in the output queue.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Intake
     - ``uwd_intake``
     - Input register, carrier order check, time base, pairing of the two
       samples of a symbol into one history word
   * - Differential product
     - ``uwd_diff_product``
     - ``x[m] * conj(x[m-2])`` per carrier, scaled, rounded and saturated to
       6-bit I and Q
   * - Delay line
     - ``uwd_delay_line``
     - 62N+1 stages of 12 bits, 32 taps every 2N stages (384 bits)
   * - Correlator
     - ``uwd_correlator``
     - Sign and swap of each tap by the carrier pattern, adder trees for
       C_I, C_Q and the window power P
   * - Threshold
     - ``uwd_threshold``
     - Metric, compare, power floor, window gate, hold-off, outstanding
       limit, flag and peak capture
   * - Plan gate
     - ``uwd_plan_gate``, ``uwd_hsiao_enc``, ``uwd_hsiao_dec``
     - Two plan banks under Hsiao (32,26), commit and swap, traversal, window
       slots, scrub and write-back, error counters
   * - Estimator
     - ``uwd_estimator``, ``uwd_cordic``
     - Detection queue, peak and timing fraction, coarse and refined
       frequency, phase, all angles on one pipelined CORDIC
   * - Output queue
     - ``uwd_output_queue``
     - 128 descriptors in one macro, valid/ready toward the lanes
   * - Registers
     - ``uwd_axil_regs``
     - AXI4-Lite slave on ``axi_clk``, configuration, status, counters,
       interrupt, plan and queue windows
   * - Wrappers
     - ``uwd_sram_512x32``, ``uwd_sram_256x32``, ``uwd_clock_gate``,
       ``uwd_reset_sync``
     - SRAM macros, sdlclkp clock gates, reset synchronizers

Sizing
------

Carriers
~~~~~~~~

The number of carrier contexts ``NUM_CARRIERS`` (N, set in ``uwd_pkg``) sets
the size. It is 8 in this plan and may be set from 6 to 12 after the first
synthesis, to come nearest the planned 38,000 standard cells. Each carrier runs
at 40/N Msym/s, so the aggregate is always 80 Msps and one sample per clock. A
symbol of one carrier lasts 2N clock cycles, and neighbouring samples of one
carrier are N cycles apart.

History depth
~~~~~~~~~~~~~

The history has four 512-word macros. The history of a carrier lies in one
macro, H(c mod 4), in slot s = c div 4, so a macro holds up to ceil(N/4)
carriers and each carrier keeps D = min(256, floor(512 / ceil(N/4))) symbol
words. Word j of carrier c is stored at address s*D + (j mod D).

.. list-table::
   :header-rows: 1

   * - N
     - Carriers per macro
     - D (symbols)
     - Words used in the fullest macro
     - Intake writes per cycle, fullest macro
   * - 6
     - 2, 2, 1, 1
     - 256
     - 512
     - 1/6
   * - 8
     - 2, 2, 2, 2
     - 256
     - 512
     - 1/8
   * - 9
     - 3, 2, 2, 2
     - 170
     - 510
     - 1/6
   * - 12
     - 3, 3, 3, 3
     - 170
     - 510
     - 1/8

For N from 9 to 12 each carrier keeps 170 symbols instead of the 256 that the
specification states. That choice of N is then a listed departure.

What the estimator needs is counted in symbols and does not depend on N. It
reads 34 words for the UW. A detection waits in the detection queue behind at
most 2N-1 others, and each takes 101 cycles once detections queue, so the wait
is below (2N-1) * 101 / (2N) < 100 symbols. With 8 symbols of margin for the
read itself, the need is about 140 symbols, which fits in 170. A detection that
starts more than D-40 symbols after its crossing gets status 2 (UW overwritten)
instead of an estimate. At the planned schedule this can only happen when the
lanes hold the output queue full for long.

Macros and core
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Area each (mm2)
     - Area (mm2)
   * - ``u_hist0`` to ``u_hist3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54
     - 0.2845
     - 1.1382
   * - ``u_plan0``, ``u_plan1``, ``u_outq``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - 0.1907
     - 0.5721
   * - Total
     -
     -
     -
     - 1.7103

Starting utilization is counted as OpenROAD's ``initialize_floorplan`` counts
it, as the synthesized standard-cell area plus the macro area over the core
area. With the planned 0.45 mm2 of cells the core is (0.45 + 1.71) / 0.44 =
4.91 mm2. At 1.6:1 that is sqrt(4.91 * 1.6) = 2.80 mm wide and 1.75 mm high.
The floorplan script derives the outline from the synthesized area, so the
final core follows the first synthesis. The measured cell area and outline are
in the README's results table.

Intake and time base
--------------------

A sample is accepted at a rising edge of ``clk`` at which ``smp_valid`` and
``smp_ready`` are both high. ``smp_ready`` is high whenever the core is out of
reset, so the channelizer is not held off. After reset the intake is unaligned
and drops samples until a sample with tag 0 arrives, which it uses. From then
on it expects the tags in order. An accepted sample whose tag differs from the
expected one, or is N or more, is a sequence error. It is counted, sets the
sticky sequence-error status, and leaves the intake unaligned until the next
tag 0. Dropped samples are not written, correlated or counted in any time base.

Samples of each carrier are numbered from the last alignment, m = 0, 1, 2, ...,
and a symbol word holds the two samples of one symbol, an even sample and the
odd one after it. Sample m lies in word j(m). The word is written to the
history through two pipeline stages when its odd sample is accepted, and the
word index j steps after the odd sample of carrier N-1. An alignment
restarts m at 0 for all carriers but does not restart j, so that a detection
still owed at a sequence error finds its UW words unchanged. When the sequence
error comes in an odd round, at its tag 0 or later, j steps past word j before
the new alignment. In an even round nothing was written, and the new alignment
starts at word j.

A modulo-2N counter of accepted aligned samples steps the 16-bit ``sym_count``
when it wraps, so ``sym_count`` counts symbols of the superframe. The
superframe strobe clears both. A sample accepted in the same cycle as the
strobe is sample 0 of symbol 0 of the new superframe. A realignment leaves the
time base running. Each sample carries its carrier, ``sym_count``, sample phase
(m mod 2) and word index down the pipeline.

Detection
---------

Latency
~~~~~~~

The lanes start from the detection flag with fixed buffering, so the flag must
follow the sample closely. Edge 0 below is the rising edge at which the sample
is accepted. The register that drives ``det_valid`` loads at edge 11, and the
lanes capture the flag at edge 12, twelve edges after acceptance, which is the
specification's limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Loads at edge
   * - Input register
     - 1
     - 0
   * - Differential product
     - 2
     - 2
   * - Sign and swap
     - 1
     - 3
   * - Adder trees for C_I, C_Q and P
     - 3
     - 6
   * - Metric and normalization (M, 8*M, T_c*P)
     - 2
     - 8
   * - Compare, floor, window and flag conditions
     - 1
     - 9
   * - Crossing of the die toward the east edge
     - 1
     - 10
   * - Output register (``det_valid``, ``det_carrier``)
     - 1
     - 11
   * - Total
     - 12
     -

Differential product and correlator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For sample m with x[m] = i1 + j*q1 and x[m-2] = i0 + j*q0 of the same carrier
(2N stream positions earlier, held in a 2N-stage delay of raw samples), the
product is ``I = i1*i0 + q1*q0`` and ``Q = q1*i0 - i1*q0`` (17-bit signed).
Each component is scaled by the shift s of the carrier (0 to 15). With s = 0 it
is kept, otherwise it becomes ``(v + 2^(s-1)) >>> s``, which rounds half up. It
is then saturated symmetrically to -31..+31, so a tap is 12 bits (I in the low
six bits).

The delay line has 62N+1 stages and shifts once per accepted sample. A bubble
holds it through its clock gate. Stage 0 is the newest product and the taps are
at stages 2N*a for a = 0..31, where a is the age of the tap in symbols. The tap
of age a pairs with pattern step k = 31 - a. The pattern of a carrier holds 32
steps dq_k (u_{k+1} = u_k * j^dq_k) and the start u0q (u_0 = j^u0q). Each tap
is multiplied by j^(-dq), which is a sign and swap:

.. list-table::
   :header-rows: 1

   * - dq
     - Rotated tap
   * - 0
     - (I, Q)
   * - 1
     - (Q, -I)
   * - 2
     - (-I, -Q)
   * - 3
     - (-Q, I)

C_I and C_Q are the sums of the 32 rotated components (11-bit signed, at most
992 in size). The window power P is the sum of I^2 + Q^2 over the same 32 taps
(16-bit unsigned).

Threshold and flag
~~~~~~~~~~~~~~~~~~

The metric is M = C_I^2 + C_Q^2 (21 bits). Sample m of carrier c crosses when
all of these hold:

* the correlator output is valid (the line has refilled),
* P >= FLOOR_c,
* 8*M > T_c*P, with T_c the 8-bit threshold of the carrier.

By the Cauchy-Schwarz bound M <= 32*P, so the compare is M / (32*P) > T_c/256.
An aligned UW scores 1 at any frequency offset and any level. A lone nonzero
tap scores 8*M = 8*P and is rejected by any T_c of 8 or more. The floor rejects
quiet carriers whose products round to zero.

A crossing raises a flag when, in addition, ``CTRL.det_enable`` and the enable
bit of the carrier are set, a window of the carrier is open for the
``sym_count`` of the sample (or ``CTRL.window_bypass`` is set), the carrier is
not in hold-off, and the carrier has fewer than two detections outstanding. A
detection is outstanding from its flag until its descriptor is written into the
output queue. When all conditions hold but the last, no flag is raised and
DET_OVERRUN counts the crossing. Each flag therefore produces exactly one
descriptor, and the descriptors of a carrier leave in flag order.

After a flag at sample m, crossings of the same carrier at samples m+1 to m+65
are ignored and counted nowhere, so that the neighbours of one peak raise no
second flag. A realignment ends the hold-off. Note that DET_OVERRUN counts
crossings, so a refused UW whose peak spans several samples can count more than
once.

Refill
~~~~~~

After reset and after each alignment, the correlator output stays invalid until
64N+1 samples have been accepted. Counting the accepted samples of the stream
from alignment with k = 0 for the first, the product of sample k is valid only
for k >= 2N, because it uses the sample 2N positions earlier. The correlation
at sample k uses products down to k - 62N, so it is valid when k - 62N >= 2N,
which is k >= 64N. The first valid output is therefore the (64N+1)-th sample.
The length of the delay line, 62N+1, would release the output 2N samples too
early.

Peak capture
~~~~~~~~~~~~

For a flag at the first crossing m, the threshold stage sends the estimator C_I
and C_Q of m at once, and later a record with M(m-1), M(m), M(m+1) and M(m+2).
M(m+2) comes from the sample of the carrier 2N stream positions after m, so
without bubbles the record reaches the estimator 2N cycles after the flag.

Each record carries its carrier, and the estimator gives it to the one
detection of that carrier that still waits for a record. There is never more
than one, because the hold-off keeps the next flag of the carrier at least 65
samples after m, and the record closes two samples after m. Records of
different carriers can therefore arrive out of flag order.

A re-alignment cuts a record that is still open. The first sample of the
carrier after the alignment has the refill incomplete, and the threshold stage
sends the record with that sample, marked as cut, instead of taking M(m+1) or
M(m+2) from samples that belong to no burst. The estimator then takes P = m,
and the detection gets status 2.

Estimator
---------

Arithmetic
~~~~~~~~~~

Detections are served one at a time in flag order from a queue of 2N entries.
For the detection at first crossing m:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Rule
   * - Peak P
     - P = m+1 if M(m+1) > M(m), else P = m. a = M(P-1), b = M(P), e = M(P+1).
   * - Timing fraction
     - num = e - a, den = 2b - a - e. If den <= 0, frac = 0. If abs(num) >= den,
       q = 31, else q = floor(32*abs(num) / den). frac = sign(num) * q, 6-bit
       signed, in 1/64 sample. This places the peak at the vertex of the
       parabola through a, b and e.
       When P-1 comes before the first valid correlation after an alignment,
       frac is free.
   * - Coarse frequency
     - theta = vectoring angle of (C_I, C_Q) at the first crossing m.
   * - UW samples
     - x_k = sample P - 2*(32 - k) of the carrier, k = 0..32, all of the same
       sample phase as P, read back from the history.
   * - Strip
     - z_k = x_k * conj(u_k) with u_k = j^q_k, q_0 = u0q,
       q_{k+1} = q_k + dq_k mod 4. This is a sign and swap by q_k, as in the
       correlator, and gives 9-bit signed values.
   * - De-rotation
     - w_k = rotation of z_k by a_k, with a_0 = 0 and
       a_{k+1} = a_k - theta mod 2^16.
   * - Sums
     - S1 = w_0 + ... + w_15, S2 = w_17 + ... + w_32, S = w_0 + ... + w_32,
       24 bits each.
   * - Angles
     - alpha1, alpha2 and alpha are the vectoring angles of S1, S2 and S.
   * - Frequency
     - d = alpha2 - alpha1 as signed 16 bits,
       delta = (d * 3855) >>> 16 (floor), freq = theta + delta mod 2^16.
       The halves are 17 symbols apart and 3855 = round(2^16 / 17).
   * - Phase
     - phase = alpha + 16*theta mod 2^16, the carrier phase at the UW's centre
       symbol u_16.

Angles are 16-bit binary, 2^16 being one turn.

CORDIC
~~~~~~

One pipelined CORDIC of 16 iteration stages serves all angles and rotations,
with a mode bit that travels with each operation. x and y are 24-bit signed and
``>>>`` is an arithmetic shift (floor). The angle table is:

.. list-table::
   :header-rows: 1

   * - i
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
   * - ATAN[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1
     - 0

Vectoring of (x, y) starts with z = 0, or, if x < 0, negates x and y and starts
with z = 0x8000. The result is z mod 2^16, and (0, 0) gives 0. Rotation of (x,
y) by angle a first folds a into the right half plane. If a, taken as unsigned,
lies in [0x4000, 0xC000), x and y are negated and a becomes a - 0x8000 mod
2^16. z then starts as a taken as signed 16 bits, and the output is (x, y).
Stage i (0 to 15) of either operation computes:

.. list-table::
   :header-rows: 1

   * - Operation
     - Condition
     - New x
     - New y
     - New z
   * - Vectoring
     - y >= 0
     - ``x + (y >>> i)``
     - ``y - (x >>> i)``
     - ``z + ATAN[i]``
   * - Vectoring
     - y < 0
     - ``x - (y >>> i)``
     - ``y + (x >>> i)``
     - ``z - ATAN[i]``
   * - Rotation
     - z >= 0
     - ``x - (y >>> i)``
     - ``y + (x >>> i)``
     - ``z - ATAN[i]``
   * - Rotation
     - z < 0
     - ``x + (y >>> i)``
     - ``y - (x >>> i)``
     - ``z + ATAN[i]``

The rotation leaves the CORDIC gain of about 1.6468 in its output. That changes
no angle that the estimator takes afterwards.

Status
~~~~~~

A detection that was outstanding in any cycle in which the AXI domain was in
reset gets status 1 (aborted). Otherwise it gets status 2 (UW not estimated)
in two cases:

* The word index of the newest accepted sample exceeds j(m) by more than D-40
  when the estimator starts the detection, so the UW may be overwritten. The
  word index steps once per symbol and also counts the word skipped at a
  sequence error.
* A re-alignment cut the record of the detection (see Peak capture).

Status 1 takes precedence. The UW is not read for a detection whose status is
known when the estimator starts it. A record can still be cut while the
estimator works on the detection, and the work then goes on and only the
status changes. With status 1 or 2, frac, freq and phase are 0. The descriptor
still carries the carrier, ``sym_count`` and phase of P and the sequence number,
so each flag keeps its one descriptor.

A detection that is owed at a re-alignment (flagged, with its descriptor not
yet written) whose samples m+1 and m+2 were accepted before the sequence error
is estimated as usual, because its record is complete and its UW words are not
written again.

Schedule
~~~~~~~~

The specification asks that a burst be estimated within 160 cycles without
contention. The count runs from the cycle in which ``det_valid`` is high (cycle
0 below) to the first cycle of ``desc_valid`` for that burst, with the
estimator idle, the output queue empty, ``desc_ready`` high and no bubbles in
the stream.

The right neighbour of the peak is the next sample of the carrier, and when the
first crossing is one sample early it is the sample after that. The record
therefore arrives 2N cycles after the estimator's ``flag_valid``, which leads
``det_valid`` by two cycles, and P is not known before. The estimator does not
wait for it. It takes the detection in cycle 0 and then starts the UW read and
the coarse vectoring. It requests the words j(m)-32 to j(m) and, when P = m+1
lies in the next word, also j(m)+1. The last one or two of these are requested
only after the record is in. The words wait in a 16-word buffer that the
rotations drain, and the reads pause while it is full. At N = 12 the word index
is first reduced modulo the 170-symbol history, which delays the first request
to cycle 11. A history read that meets an intake write on the same macro waits
a cycle, and a word is read only after the intake has written it. The newest
word is written at the latest in cycle 3N-9, when sample m+3 of the carrier has
been accepted (cycle 27 at N = 12), while its read comes at cycle 39 or later.
The de-rotation streams the 33 samples through the CORDIC one per cycle as soon
as both theta and P are known, and the three closing vectorings follow the last
rotation.

The schedule rests on these latencies, which the RTL must not exceed:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - History read, from grant to data
     - 3
   * - CORDIC, from issue to result (an input stage with the half-turn fold,
       then 16 stages)
     - 17
   * - Record registered and P chosen
     - 2
   * - Timing fraction (difference terms, 5 quotient bits, sign)
     - 8
   * - Refinement multiply by 3855
     - 2
   * - Output queue, from push to ``desc_valid`` with the queue empty (the
       descriptor bypasses the macro into the output register)
     - 1

Each table below gives the cycle in which a step starts and the cycle in which
its result is available. A CORDIC step starts when its first operation is
issued. The read starts with its first request and ends when its last word is
returned, with the 34th word read and the lost read cycles taken in the worst
case over all carriers and both sample phases of m.

N = 6:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Starts
     - Result
   * - Detection taken from the queue, overwrite check
     - 0
     - 2
   * - UW read of 34 words, 8 cycles lost to intake writes
     - 3
     - 47
   * - Coarse vectoring of C
     - 3
     - 20
   * - Record with M(m+2) arrives, P chosen
     - 10
     - 12
   * - Timing fraction (5 quotient bits)
     - 12
     - 20
   * - Strip and de-rotation, 33 rotations
     - 22
     - 71
   * - Sums (S1 first, then S2 and S)
     - 39
     - 72
   * - Vectoring of S1, S2 and S
     - 73
     - 92
   * - Refinement and phase
     - 93
     - 97
   * - Descriptor pushed to the output queue
     - 98
     - 98
   * - Bypass to the output register
     - 98
     - 99

N = 8:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Starts
     - Result
   * - Detection taken from the queue, overwrite check
     - 0
     - 2
   * - UW read of 34 words, 6 cycles lost to intake writes
     - 3
     - 45
   * - Coarse vectoring of C
     - 3
     - 20
   * - Record with M(m+2) arrives, P chosen
     - 14
     - 16
   * - Timing fraction (5 quotient bits)
     - 16
     - 24
   * - Strip and de-rotation, 33 rotations
     - 22
     - 71
   * - Sums (S1 first, then S2 and S)
     - 39
     - 72
   * - Vectoring of S1, S2 and S
     - 73
     - 92
   * - Refinement and phase
     - 93
     - 97
   * - Descriptor pushed to the output queue
     - 98
     - 98
   * - Bypass to the output register
     - 98
     - 99

N = 12:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Starts
     - Result
   * - Detection taken from the queue, overwrite check
     - 0
     - 2
   * - UW read of 34 words, 6 cycles lost to intake writes
     - 11
     - 53
   * - Coarse vectoring of C
     - 3
     - 20
   * - Record with M(m+2) arrives, P chosen
     - 22
     - 24
   * - Timing fraction (5 quotient bits)
     - 24
     - 32
   * - Strip and de-rotation, 33 rotations
     - 27
     - 76
   * - Sums (S1 first, then S2 and S)
     - 44
     - 77
   * - Vectoring of S1, S2 and S
     - 78
     - 97
   * - Refinement and phase
     - 98
     - 102
   * - Descriptor pushed to the output queue
     - 103
     - 103
   * - Bypass to the output register
     - 103
     - 104

The first rotation is issued in the cycle after both theta and P are known, at
max(22, 2N+3), and everything after it is fixed, so ``desc_valid`` comes at
max(22, 2N+3) + 77 cycles. That is 99 cycles at N = 6 and 8 and 104 at N = 12,
which leaves 56 cycles of the 160 at the worst N. The reads are not on the
critical path, because their last word is back by cycle 47, 45 and 53 at N = 6,
8 and 12, while the last rotation issues at cycle 54, 54 and 59. The bench
figure ``estimate_cycles`` measures this count.

When detections queue, the next one is taken two cycles after the previous
descriptor is pushed. Its record is then already there, so each takes 100
cycles, or 101 at N = 12 when an intake write delays a history read. The
estimator keeps up with all carriers at once as long as the bursts of each
carrier start at least 50 symbols apart, 51 at N = 12.
Shorter bursts on all carriers fill the detection queue, and the third
detection of a carrier is refused and counted as an overrun.

Burst plan
----------

Windows and traversal
~~~~~~~~~~~~~~~~~~~~~

The burst plan is a list of slot descriptors (the 26-bit plan word in the
interface document) in the active bank. A window of carrier c is open for a
threshold decision whose sample carries ``sym_count`` S when ``start <= S <
start + length``, in 17-bit arithmetic. Each carrier has two window slots. The
gate is asked with the ``sym_count`` of the sample, carried down the pipeline,
so the answer is exact.

At each strobe the traversal restarts at word 0 of the active bank, and
traversal reads still in flight are discarded. A sample is queried seven
cycles after it is accepted, so the window slots are kept until the end of the
sixth cycle after the strobe and then cleared, and no window is loaded before
that. Every decision is therefore judged by the windows of its own sample's
superframe. After a core reset the traversal waits for the first strobe, since
``sym_count`` is not aligned to a superframe until then. The traversal reads
the words in order, and only if the bank is loaded. It skips a word with a
double error, stops at a word whose valid bit is 0, skips a carrier number of N
or more, and otherwise waits until the carrier has a free slot and loads the
window into it. A slot is free when it is empty or when ``sym_count`` has
reached start + length + 1. The extra symbol covers samples still in the
pipeline.

The window in plan word w is in its slot, provided the slot is free, by cycle
2w + 9 after the strobe cycle, skipped words counted. It therefore answers
every sample accepted 2w + 2 cycles or more after the strobe's sample. A
write-back on the active bank takes the port for one cycle and delays the
words behind it by as much. Windows at symbol 0 or 1 would load too late for
many UWs, which began in the previous superframe anyway, so the software rules
keep windows out of them.

Two slots per carrier are enough when software keeps the descriptors sorted by
start and consecutive windows of a carrier at least two symbols apart (each
start at least two symbols after the previous start + length). The third window
of a carrier waits for the slot of the first, which frees at least four symbols
before the third window opens, and the descriptors behind it start no earlier.

Banks, commit and loaded bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are two banks, ``u_plan0`` and ``u_plan1``. AXI writes go to the inactive
bank. ``COMMAND.commit`` sets the commit bit and the loaded bit of the inactive
bank. A commit given while one is pending changes nothing. At a strobe with the
commit bit set, the active bank toggles, the commit bit clears and the swap
interrupt is raised. While the commit bit is set, AXI writes to the plan answer
SLVERR and have no effect.

A bank is scrubbed and traversed only once it is loaded, because after power-up
or an AXI reset its contents are unknown and would show false errors. Software
must write all 256 words of a bank before its first commit. The active bank,
the commit bit and the loaded bits survive a core reset, and the AXI reset
clears them.

Hsiao (32,26) code
~~~~~~~~~~~~~~~~~~

A plan word holds 26 data bits in codeword bits 25:0 and six check bits c0 to
c5 in bits 31:26. The check matrix below has one row per check bit and one
column per codeword bit. Data bits 0 to 19 take the twenty 3-element subsets of
the rows in lexicographic order, bits 20 to 25 take the six 5-element subsets
in lexicographic order, and the check bits take the identity. All columns have
odd weight and all rows have 16 ones. Check bit c_r (codeword bit 26+r) is the
XOR of the data bits with a 1 in row r.

=== == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == ==
row  0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
=== == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == ==
c0   1  1  1  1  1  1  1  1  1  1  0  0  0  0  0  0  0  0  0  0  1  1  1  1  1  0  1  0  0  0  0  0
c1   1  1  1  1  0  0  0  0  0  0  1  1  1  1  1  1  0  0  0  0  1  1  1  1  0  1  0  1  0  0  0  0
c2   1  0  0  0  1  1  1  0  0  0  1  1  1  0  0  0  1  1  1  0  1  1  1  0  1  1  0  0  1  0  0  0
c3   0  1  0  0  1  0  0  1  1  0  1  0  0  1  1  0  1  1  0  1  1  1  0  1  1  1  0  0  0  1  0  0
c4   0  0  1  0  0  1  0  1  0  1  0  1  0  1  0  1  1  0  1  1  1  0  1  1  1  1  0  0  0  0  1  0
c5   0  0  0  1  0  0  1  0  1  1  0  0  1  0  1  1  0  1  1  1  0  1  1  1  1  1  0  0  0  0  0  1
=== == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == ==

The decoder recomputes the check bits and forms the syndrome s_r = c_r XOR the
recomputed c_r. A zero syndrome is a clean word. A syndrome equal to a data
column is a single error in that data bit, which is corrected. A syndrome of
weight 1 is a single error in that check bit. Any other nonzero syndrome has
even weight and is a double error, which cannot be corrected. Some codewords
for checking an encoder:

.. list-table::
   :header-rows: 1

   * - Data (26 bits)
     - Codeword
   * - 0x0000000
     - 0x00000000
   * - 0x0000001
     - 0x1C000001
   * - 0x2000000
     - 0xFA000000
   * - 0x2123456
     - 0x3E123456
   * - 0x3FFFFFF
     - 0xFFFFFFFF

Scrub and write-back
~~~~~~~~~~~~~~~~~~~~

The scrub follows the traversal scrub of *A Method for Resisting SRAM SEU
Accumulation with Scrubbing*, section 2. Each loaded bank has a scrub pointer.
Whenever a bank's port has nothing else to do, one scrub read is issued and the
pointer advances, and while the port is busy the pointer holds. A full pass
therefore takes at least 256 cycles. As in section 3.2 of *High-Performance and
reliable processor design technology for military electronic system*, a single
error found on a read is corrected and written back, and a double error is
reported and left in place. The code is a Hsiao code, as in section 3 of *A
Method for Resisting SRAM SEU Accumulation with Scrubbing*, because it corrects
one error and detects two without miscorrecting.

These rules apply to all traversal and scrub reads:

* A single error is counted in SEC_COUNT and a corrected write-back is
  scheduled, but only when the bank's one write-back slot is free. A single
  error found while the slot is busy is neither counted nor written back, and
  the scrub finds it again later.
* Each read in flight and each pending write-back carries its bank and
  address. A read whose word is written while it is in flight (by an AXI write
  or a write-back), and any read in flight at a swap, is stale. A stale read
  counts nothing and schedules nothing, although the traversal still uses its
  corrected data unless a strobe has come.
* A pending write-back is voided by an AXI write to its word and by a swap.
  Note that an error whose write-back a swap voided is counted again when the
  scrub finds it again.
* A double error is counted in DED_COUNT once per word until software rewrites
  the word. A per-bank, per-word mark remembers it and is cleared by an AXI
  write to the word, by ``COMMAND.clear_counters`` and by a core reset.
  DED_FIRST keeps the bank and address of the first double error since the
  last clear. No write-back is made.

A write-back in flight when the AXI reset asserts is still made, since it
carries its bank and address and restores the word that was read.

Error injection
~~~~~~~~~~~~~~~

After ``COMMAND.inject_arm``, the next plan write stores its codeword XOR
INJECT_MASK and clears the arm. A mask with one bit set makes a single error,
and two bits a double error.

Memories and port use
---------------------

Each macro is used through port 0 only, behind a wrapper that registers the
request and the read data. A request in cycle t reaches the macro pins from
flops, and its read data is valid in cycle t+3. Port 1 is tied off (``csb1``
high, ``clk1`` low, ``addr1`` zero). Each port performs one access per cycle,
in grant order, so a read returns all writes granted before it.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Macros
     - Requests, highest priority first
     - Use
   * - ``u_hist0`` to ``u_hist3``
     - Intake write, estimator read
     - One write per symbol and carrier (1/6 per cycle at N = 6 and 9, 1/8 at
       N = 8 and 12, fullest macro). 34 reads per detection, one per cycle.
   * - ``u_plan0``, ``u_plan1``
     - AXI write, write-back, traversal read, AXI read, scrub read
     - Traversal reads only the active bank, AXI only the inactive bank.
       An AXI access comes at most every few cycles.
       Scrub fills the idle cycles of a loaded bank.
   * - ``u_outq``
     - Descriptor write, AXI read, read-out
     - Two writes and two reads per descriptor, about 4 accesses per 90 cycles
       at the full rate of the estimator.

A read that loses waits for the next free cycle. All SRAM write enables are
also gated by the early core reset, as described under resets.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 12.5 ns (80 MHz)
     - Everything but the AXI slave and its registers
   * - ``axi_clk``
     - 25.0 ns (40 MHz)
     - AXI4-Lite slave and register file

``axi_clk`` is divided from the same root as ``clk`` and its rising edges are
aligned with every other ``clk`` edge. Paths between the two are timed as
ordinary synchronous paths and have no synchronizers. Event counters and sticky
status stay in the ``clk`` domain, where each one-cycle event is seen, and AXI
reads them as stable registers. A one-shot command written over AXI (a commit,
a clear, an injection, an interrupt clear) toggles a level in the ``axi_clk``
domain, and the ``clk`` domain detects the change, so it acts exactly once
although an ``axi_clk`` cycle spans two ``clk`` cycles. The flops that detect
the change are cleared by the AXI reset together with the toggles, so a reset
cannot act as a command.

Resets
~~~~~~

Each domain has a ``uwd_reset_sync``, a two-flop synchronizer followed by one
more flop, none of which has an asynchronous reset. The reset is therefore
asserted and released synchronously to its clock, three edges after the pin,
and both transitions are timed. The output of the third flop is the
synchronized reset (``rst_core_n``, ``rst_axi_n``), the asynchronous clear of
the domain's flops. The core also gets ``rst_core_early_n``, the AND of the
synchronizer's last stage and the third flop, which falls one cycle earlier.
The first stage drives nothing but the second, as a synchronizer must. All SRAM write enables are gated by it,
so no write reaches a macro in the cycle in which the core reset takes effect,
and a write that was under way is either complete or not started. In test mode
both synchronizers are bypassed by the reset pins.

A few ``clk`` flops belong to the AXI domain's state: the active bank, the
commit bit, the loaded bits and the abort marks of outstanding detections. They
take ``rst_axi_n`` as their clear, which is a timed path because the clocks are
synchronous.

What a reset of one domain alone does at the ports and registers, and when it
takes effect, is specified in the interface document.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 12.5 ns, ``axi_clk`` 25 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - Both clocks 50 ns (20 MHz), in phase
     - ``test_mode`` = 1, ``scan_en`` = 1, both resets released

Scan uses eight balanced chains (``scan_in[7:0]``, ``scan_out[7:0]``), stitched
by the flow. A chain that passes from one clock domain to the other goes
through a lockup latch. In test mode the clock gates are enabled by
``scan_en``.

Floorplan
---------

The floorplan follows the data flow. Samples enter on the west edge and go
straight into the correlator, which is the densest logic and must stay compact.
The detection flag and the descriptors leave on the east edge, the AXI slave
sits on the north edge above the plan banks, and the clocks enter from the
south. The macros stand in two rows along the north and south core edges, so
the band between them is one undivided region for the logic.

Macro rows
~~~~~~~~~~

The kit's SRAMs put their port-0 pins on the bottom edge and on the lower part
of the left edge. On the left edge are ``csb0``, ``web0``, most ``addr0`` bits
and, on the 512-word macro, ``clk0``, all on met3 between 28 um and 185 um
above the macro's base. The port-1 tie pins lie on the top and right edges,
with a few ``addr1`` bits on the bottom edge. Each macro therefore faces the
band with port 0, and its left edge faces a channel.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Port-0 face
     - Tie pins face
   * - North
     - ``u_plan0``, ``u_plan1``, ``u_hist0``, ``u_hist1``
     - R0
     - Down, toward the band
     - North core edge, and east edge for ``u_hist1``
   * - South
     - ``u_hist2``, ``u_hist3``, ``u_outq``
     - MX
     - Up, toward the band
     - South core edge, and east edge for ``u_outq``

The margins come from the pins:

* Each macro keeps at least 20 um to any core edge that its tie pins face.
  met1 to met4 are obstructed over the macro and met5 belongs to the chip, so
  the tie pins can only be reached through that margin. 20 um holds seven
  cell rows for the tie cells and the short tie nets.
* Neighbouring macros in a row are at least 60 um apart. The channel carries
  the port-0 pins on the left edge of the right macro, the tie pins on the
  right edge of the left macro, their cells and a strap pair of the grid.
* Macro edges lie on the placement site grid.

For the planned core of 2803 um x 1752 um the positions are as follows (lower
left corner in core coordinates). The script computes them from the outline and
finds the macros by query.

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Rule
   * - ``u_plan0``
     - 276.8
     - 1334.1
     - West end of the north row
   * - ``u_plan1``
     - 816.6
     - 1334.1
     - 60 um east of ``u_plan0``
   * - ``u_hist0``
     - 1356.4
     - 1315.1
     - 60 um east of ``u_plan1``
   * - ``u_hist1``
     - 2099.5
     - 1315.1
     - 20 um from the east edge, top 20 um below the north edge
   * - ``u_hist2``
     - 688.2
     - 20.0
     - West side of the clock channel
   * - ``u_hist3``
     - 1431.3
     - 20.0
     - East side of the clock channel, which is centred on the die
   * - ``u_outq``
     - 2302.8
     - 20.0
     - South-east corner, 20 um from the east and south edges

The north row takes 2 * 479.78 + 2 * 683.1 + 3 * 60 + 20 = 2526 um of the 2803
um, and the 277 um west of ``u_plan0`` hold the register file under the AXI
pins. The band between the rows is 1752 - 2 * (416.54 + 20) = 879 um high.

Logic regions
~~~~~~~~~~~~~

The correlator (delay line, sign and swap, both adder trees, the threshold
stage) stays in the macro-free west strip, west of ``u_hist2`` and below the
north row, about 688 um x 1315 um. Nothing stands between it and the band
toward the estimator. The delay line alone is (62N+1) * 12 flops, which at
20.0 um2 a flop is 4476 flops or 0.09 mm2 at N = 6 (0.12 mm2 at N = 8 and
0.18 mm2 at N = 12), so
the region is filled to well under half. The placement density keeps the delay
line together, and a placement region is added only if the first placement
shows it spread. The plan
gate sits under the plan banks, next to the threshold stage that asks it for
windows. The estimator sits in the east half of the band between ``u_hist0``,
``u_hist1`` and ``u_hist3``, which it reads, and the output logic sits beside
``u_outq`` and the east pins. The intake writes the history macros through two
pipeline stages, and the detection flag crosses the die in a stage of its
own.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - ``smp_*``, ``sf_strobe``
     - 23
     - Middle of the edge, beside the correlator
   * - East
     - ``det_*``, ``desc_*``
     - 71
     - Between the macro rows
   * - North
     - ``s_axil_*``, ``irq``
     - 107
     - West of ``u_plan0``, about 2.5 um apart
   * - South
     - ``clk``, ``axi_clk``
     - 2
     - In the 60 um channel between ``u_hist2`` and ``u_hist3``
   * - South
     - ``rst_n``, ``axi_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 20
     - West of ``u_hist2``

The AXI pins cannot stand over the plan banks, because a signal from a pin
above a macro would have to run along the 20 um margin, which the tie nets
already use.

Clocking
--------

The clock pins enter in the channel between ``u_hist2`` and ``u_hist3`` at the
middle of the south edge, so the root of each tree is near the centre of the
band and no sink is more than about 2.3 mm (Manhattan) from it. Both trees must
stay within 3.5 ns of insertion delay with at most 0.6 ns of skew, so that the
chip can balance them with the channelizer and the lanes on the same root. The
two trees are built to the same target, since paths between the domains see
their skew. Clock gating has a single level of ``sky130_fd_sc_hd__sdlclkp``
behind ``uwd_clock_gate``. A gate adds its delay to all sinks below it and the
other branches are padded to match, so a second level would take its delay out
of the 3.5 ns on the whole tree. Clock nets are held to 0.6 ns transition.

The 0.6 ns skew limit applies to each clock over its own sinks (registers,
latches and SRAM clock pins), because the chip balances each clock to its own
insertion delay. Paths between the domains see both trees, and their timing is
judged with the real arrivals, so the spread over both trees together is given
but not bounded. The gap between the two clocks' mean arrivals is held to
0.6 ns, so that the chip can balance both clocks to one figure.

The trees are built by OpenROAD's tree builder with three changes. The SRAM
clock pins leave the net during the build and then hang on the nearest leaf
buffer of the register tree, so the SRAMs are clocked with the registers and
not on a tree of their own that the builder pads with delay buffers. The
register tree's single feed buffer is removed, and the three clock gates are
upsized to ``sdlclkp_4`` because each drives the root of its own subtree. A
``clkbuf_16`` then drives each tree from next to its pin. axi_clk meets both
limits. clk meets the skew limit and misses the insertion limit by about
0.6 ns (runs C1 to C5 in ``runs/``): at ss every ``clkbuf_16`` stage costs
0.40 to 0.65 ns, and the tree needs nine stages to reach 13,786 registers in
the band.

Power
-----

The block grid uses met1 rails and met4 vertical straps, which are the power
pins of the block, with met3 horizontal straps only where the drop needs them.
met5 is the chip's. The SRAM rings (met3 and met4) connect to the grid at the
two corners of each macro's port-0 edge. There the kit's layout has only the
ring columns, so the run-time LEF opens its met4 seal, a met4 stub runs from
each column end into the halo, and a met3 bar with via3 arrays takes it to the
nearest core strap of its net. The static drop must stay within the specification's 3% per rail
(VPWR and VGND) at 5 mW per SRAM macro and the activity of the sustained
workload. The block is one level, so the whole 3% belongs to it, and it is
measured from the points where the met5 straps of the chip cross the met4
straps of the block, at the pitch given in the integration notes.

Spare cells
-----------

A production block carries spare cells, so that a late functional change can
be made in the metal and via layers alone. Spares are placed in clusters after
the scan chains are stitched and before the clock trees are built. Each
cluster has its own ``conb_1`` tie cell, which holds every spare input low,
and every spare logic cell, tie cell and diode is marked dont_touch.

The mix is taken from the gate list of the first change that is planned for
the metal layers, QUEUE_PEAK (an eight-bit register of the highest queue level,
read at 0x040), and from what a late change on this block usually needs: a
register field with its clear and read path, a magnitude compare, a
multiplexer and long wires at ss.

.. list-table::
   :header-rows: 1

   * - Part of QUEUE_PEAK
     - Gates
   * - Register
     - 8 ``dfrtp``
   * - Compare of the level with the register, bit-serial from bit 0
     - 8 ``xnor2``, 8 ``mux2``
   * - Counter clear, load select
     - 1 ``xnor2``, 1 ``o21ai``
   * - Next value
     - 8 ``mux2``
   * - Taps on the queue level, and the bits sent to the register block
     - 16 ``buf_4``, and repeaters on nets too heavy for their drivers
   * - Read decode of word 0x010, and the OR into the read data
     - 6 ``nor2``, 4 ``o21ai``, 9 ``inv``, 8 ``a21oi``

At ss a drive-1 gate reaches the 1.5 ns transition limit at 42 to 50 fF, which
is about one cluster pitch of wire, so the logic spares are drive-2 cells
(``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``xnor2_2``, ``mux2_2``, ``inv_2``) and
the buffers are ``buf_4``. A cluster holds two of each, two ``dfrtp_1`` on
``clk``, three ``diode_2`` and the tie cell.

A metal-only change cannot resize a driver, so the mapping (``flow/a1_map.py``)
gives a net a spare ``buf_4`` as repeater where its estimated load is over
its driver's allowance. The load is the Liberty input capacitance of its pins
plus 0.28 fF for each um of the minimum spanning tree over its cells: on the
79 new nets of run A1-8 the extracted wire came to 0.12 to 0.27 fF per um of
that tree. The allowance is the load at which the driver's output reaches
1.2 ns at ss with a 1.2 ns input, from the Liberty tables (58 to 66 fF for the
drive-2 logic gates, 89 fF for ``dfrtp_1``, 161 fF for ``inv_2``, 281 fF for
``buf_4``), which leaves 0.3 ns of the 1.5 ns limit for the wire's resistance
and the estimate's error. Of the free ``buf_4`` cells that leave both halves
of the net within their allowances, the one with the least wire is taken.
Run A1-8, mapped without this rule, missed the limit by 0.109 ns on three such
nets.

The clusters stand on a grid of 250 um over the rows that hold logic, so no
gate of the band is more than one pitch (Manhattan) from a cluster, and a
drive-2 gate can reach the next cluster. A grid square with fewer than 100
logic cells gets no cluster. A grid point is kept at least 40 um from every
macro and out of any gap narrower than 200 um between macros or between a
macro and the core edge, which keeps the clusters out of the macro channels.
QUEUE_PEAK's compare and register need 16 multiplexers in one place, more than
a cluster holds, so twelve clusters stand 60 um apart at the output queue's
push and pop counters, where the queue level is formed. These counters are
placed near the middle of the band, between their readers, and not beside the
queue's SRAM. Four clusters stand beside the register block's read data flops
and three beside its read address flops in the north-west corner. Grid points
that fall within one dense pitch of a dense group are dropped.

The spare flip-flops are non-scan ``dfrtp_1`` cells with D tied low and the
reset tied inactive, so they join no scan chain, the chains stay eight and
balanced, and the floorplan check, which counts scan flops, does not take them.
Each is a sink of its domain's tree. Its clock pin is on the clock port net
before the tree is built, so the tree balances it and a later change leaves
the tree alone. Only clusters in the register block's strip carry two
``axi_clk`` flip-flops as well: spread over the band they would give the
one-center ``axi_clk`` tree leaves across 2.8 mm, the shape that gave 0.769 ns
of skew in run R2.

A change that reroutes long nets can break the antenna rule, and no diode can
be added without changing the base layers. Each cluster's two diodes therefore
sit on its tie net, ready to be moved to a violating net by the metal change.
The B stepping's reroute needed 104 new diodes (run E4), and the clusters carry
144.

Departures from the architecture plan
-------------------------------------

The design differs from the architecture plan where later review cases or the
kit's views required it.

.. list-table::
   :header-rows: 1
   :widths: 24 33 43

   * - Item
     - Architecture plan
     - This specification, and why
   * - Refill after alignment
     - 62N+1 samples
     - 64N+1 samples, because the products of the first 2N samples use
       samples from before the alignment
   * - Reset assertion
     - Asynchronous
     - Synchronous, with SRAM writes blocked one cycle early, because an
       asynchronous clear can change macro pins during a write
   * - Plan bank state
     - Scrub and traversal on any bank
     - Loaded bits set by commit, because the banks hold unknown data after
       power-up and after an AXI reset
   * - AXI reset alone
     - Registers to defaults
     - Also clears the active bank, commit and loaded bits, and marks each
       outstanding detection aborted (status 1), so no burst is estimated with
       default patterns
   * - Detections per carrier
     - One queue entry per carrier
     - Two outstanding per carrier, a 2N-entry queue, a 65-sample hold-off and
       DET_OVERRUN, so that each flag has one descriptor
   * - Write-back cancel
     - Pending write-backs only
     - Reads in flight are tagged too, because a scrub read in flight could
       otherwise write back a word older than an AXI write
   * - Threshold form
     - abs(C)^2 > T_c * 32 * P
     - 8*M > T_c*P, with T_c an 8-bit threshold in units of 1/256
   * - Descriptor
     - Timing, frequency, phase
     - Adds status (aborted, UW overwritten) and a per-carrier sequence number
   * - Traversal after a core reset
     - Not stated
     - Waits for the first strobe, because ``sym_count`` is not aligned before
       it
   * - Macro pin edges
     - Port 0 on the bottom edge only
     - Port 0 also on the lower left edge, so the left edge of each macro
       faces a channel
   * - AXI pins
     - Over the plan banks
     - West of ``u_plan0``, because the macro margin cannot carry 107 signals

The history depth of 170 symbols for N from 9 to 12 departs from the
specification itself and stays listed with that choice of N.

Size
----

The first synthesis of the full RTL (ORFS with the settings of ``flow/config.mk``,
commit d22e831, NUM_CARRIERS set per row) gave the following counts. Cells are
standard cells only, and the area excludes the seven macros (1.710 mm2).

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 22

   * - N
     - Cells
     - Flip-flops
     - Cell area (mm2)
   * - 6
     - 59,324
     - 14,550
     - 0.559
   * - 8
     - 64,302
     - 17,099
     - 0.630
   * - 12
     - 74,430
     - 22,262
     - 0.774

N is set to 6, the count nearest the planned 38,000 cells. Most of the logic
does not scale with N (the estimator with its CORDIC and detection table, the
plan gate with its error bitmaps, the correlator trees), so no legal N comes
near the plan, and the planned size is corrected to the measured 59,000 cells
and 0.56 mm2. With it the core at 44% is (0.559 + 1.710) / 0.44 = 5.16 mm2,
about 2870 um by 1800 um at 1.6:1. At N = 6 each carrier runs at 6.67 Msym/s,
the history keeps 256 symbols a carrier, and two of the chip's eight lanes
receive no carrier.

RTL freeze
----------

The RTL is frozen at commit 0b992dd, the last change to ``rtl/``. The first
full pass to GDS and the whole sign-off run were made on it. The bench passes
on the RTL and on both netlists, and no finding so far has been traced to the
RTL; the open points of the RTL-to-netlist comparison are listed in the
README. From here on, every change to ``rtl/`` must give in its commit
message the report, review finding or failing test that requires it.
