.. ----------------------------------------------------------------------
.. specification.rst
.. Bonny-JTA functional and numerical specification
.. ----------------------------------------------------------------------

==========================================
Bonny-JTA Joint-Transmission Aligner
==========================================

1 Design
========

Bonny-JTA measures the frequency, timing and phase offsets of up to 16 peer
access points from their sounding NDPs, tracks each peer with a three-state
Kalman filter, and pre-compensates the four transmit chains of a joint
transmission for the selected leader. The SoC places one instance for each of
its 5 GHz and 6 GHz radios.

The block is built flat on ASAP7 as one level, ``bonny_jta``. It runs at
1.0 GHz at SS (0.63 V, 100 C) and holds about 105,000 standard cells
(section 1.3) and 22 SRAM macros. Ports and registers are specified in the interface specification
(Bonny-JTA Interface Specification). Floorplan, power grid and scan are
derived in the physical design notes (Bonny-JTA Physical Design).

The Python reference model ``model/bonny_jta_model.py`` is bit-exact to this
specification. Where a figure below is given as a formula, the model and the
RTL compute exactly that formula.

1.1 Units
---------

The units and their clocks are listed below.

==============  ================================  ========  =============================================
Unit            Modules                           Clock     Function
==============  ================================  ========  =============================================
Tone ingest     tone_ingest                       clk_core  skid buffer, sequence check, LTF sign removal
LTF buffer      ltf_buffer                        clk_core  16 fakeram_256x64, first-symbol store
Estimator       estimator,                        clk_core  cross-symbol, adjacent-tone and de-rotated
                estimator_lane                              phase sums, ESTIMATOR_LANES lanes
CORDIC          cordic_vector                     clk_core  pipelined vectoring CORDIC
Peer tracker    peer_tracker, mac32,              clk_core  Kalman predict and update, transmit
                reciprocal                                  prediction, two fakeregfile_64x64
Precompensator  precomp, nco, rotator,            clk_core  NCO, four rotators, four delay lines on
                delay_line                        clk_tx    fakeregfile_128x64, DAC register
APB registers   apb_regs                          pclk,     register file and handshake to clk_core
                                                  clk_core
Wrappers        sram_sp_256x64,                   all       macros, clock gates, clock muxes,
                sram_2p_64x64,                              synchronizers
                sram_dp_128x64,
                clock_gate, clock_mux,
                sync_2ff, reset_sync
==============  ================================  ========  =============================================

ESTIMATOR_LANES is a parameter of ``bonny_jta`` with the values 2, 3 and 4.
Each lane processes one chain's tone per cycle, so a tone of four chains takes
ceil(4 / ESTIMATOR_LANES) cycles. Two lanes carry exactly one tone every two
cycles.

1.2 Rounding conventions
------------------------

Every value is an integer. ``>>>`` is an arithmetic right shift, which
rounds toward minus infinity. ``sat32(v)`` clamps v to -2^31 .. 2^31-1 and
``satd(v)`` clamps v to 0 .. 2^31-1. ``wrap32(v)`` keeps the low 32 bits of v
as a two's-complement value. ``round(x)`` for a real x is floor(x + 0.5).
Angles are in turns: a 16-bit angle z means z / 2^16 turn, and a 32-bit
phase means phase / 2^32 turn.

1.3 Size
--------

The planned size of about 50,000 placed cells was an estimate made before
the RTL. With ESTIMATOR_LANES at 2 the synthesized netlist holds 105,060
standard cells beside the 22 macros. Most of the difference lies in three
parts: six rotators (two estimator lanes and four transmit chains) with
35,841 cells, the CORDIC, pipelined at one iteration a stage for 1 GHz, with
10,300, and the tracker's 32 x 32-bit MAC with 7,605. Nothing is added or
removed to move the count. The cells and flops of each unit after
hierarchical synthesis are listed below.

==============  =======  ======  ===================================
Unit            Cells    Flops   Of which
==============  =======  ======  ===================================
Tone ingest       4,079     748
LTF buffer        5,211   1,291  read registers beside the macros
Estimator        28,259   2,444  two lane rotators, 10,425 cells
CORDIC           10,300   1,130
Peer tracker     20,899   3,248  MAC, 7,605 cells
Precompensator   32,709   2,907  four transmit rotators, 25,416 cells
APB registers     3,276     562
Top level           327      62  time base, reset synchronizers
Total           105,060  12,392
==============  =======  ======  ===================================

2 Sounding and estimation
=========================

2.1 Sounding order
------------------

A sounding is the two EHT-LTF symbols of one peer, symbol 0 then symbol 1,
each with tones 0 to 2047 in order. Tone 0 is the lowest subcarrier and tone
1024 is the carrier. A tone is a transfer on the tone port with
``tone_index[11]`` the symbol and ``tone_index[10:0]`` the tone number k.

The ingest accepts symbol 0 tone 0 of any peer at any time, and this starts
a new sounding and abandons one in progress. Every other tone must be the
next in order and carry the same ``tone_peer``. A tone that is out of order
or from another peer is accepted and dropped, the sounding is abandoned,
and ERRORS.SEQUENCE is incremented. The ingest then drops tones until the
next symbol 0 tone 0. A new symbol 0 tone 0 that abandons a sounding also
increments ERRORS.SEQUENCE. A tone with no sounding in progress is dropped
without a count.

2.2 Tone format and LTF sign
----------------------------

Chain c of a tone carries I in ``tone_data[32c+15:32c]`` and Q in
``tone_data[32c+31:32c+16]``, both signed. Post-FFT tones carry the known
LTF sign of each tone. The sign table holds one bit s_k for each tone k and
is written over APB (SIGN registers). Where s_k is 1, the ingest negates I
and Q of all four chains of tone k in both symbols, with -32768 becoming
+32767. The negated tone is what the LTF buffer stores and the estimator
uses.

The table is held in the 16 spare words (48 to 63) of each of the two
tracker macros. Tone k uses bit ``k mod 64`` of word ``48 + (k div 64) mod
16`` of the state macro for k < 1024 and of the covariance macro otherwise.
The ingest prefetches the word for the next 64 tones and has priority over
the tracker on the macro read port. An APB write to the word that the ingest
holds makes it fetch the word again, so a tone always uses the table as
written before its 64-tone group was fetched.

2.3 LTF buffer
--------------

The buffer stores the first symbol of the current sounding. Chain c, tone k
is held in macro (c, b) with bank b = k[10:9], at address k[8:1], in bits
31:0 for even k and 63:32 for odd k, as {Q, I}. An even tone waits in a
packing register until its odd partner arrives and the word is written.

During symbol 1 the estimator reads each stored tone twice. The main read of
tone k is issued in the cycle in which symbol 1 tone k is accepted. The
lagging read of tone k - 32 is issued in the following cycle. After symbol 1
tone 2047 the lagging reads of tones 2016 to 2047 continue on their own, one
tone every two cycles. Because bank 3 holds tones 1536 to 2047 and the next
sounding writes tones 0 to 31 into bank 0 in that time, the next sounding
can start at once with no conflict.

2.4 Estimator
-------------

The estimator uses the top ten bits of I and Q of each sign-corrected tone,
rounded: a = (min(511, (I + 32) >>> 6), min(511, (Q + 32) >>> 6)) for symbol
0 and b alike for symbol 1. Truncation instead would bias the sums (up to
69 Hz and 1.1 degrees at 30 dB). For chain c
and tone k the products are complex, with conj() the complex conjugate, and
these sums are formed over one sounding:

===  ================================================  =====  ===============
Sum  Definition                                        Width  When complete
===  ================================================  =====  ===============
T0   sum over c, k = 1..2047 of a(c,k) conj(a(c,k-1))  36     end of symbol 0
T1   sum over c, k = 1..2047 of b(c,k) conj(b(c,k-1))  36     end of symbol 1
F    sum over c, k = 0..2047 of b(c,k) conj(a(c,k))    36     end of symbol 1
P    sum over c, k = 0..2047 of rot(a(c,k), theta(k))  36     32 tones later
===  ================================================  =====  ===============

The slope alpha is cordic(T0), taken as soon as symbol 0 ends. The phase
path de-rotates every stored first-symbol tone by the slope, referred to the
carrier:

    theta(k) = ((1024 - k) * alpha) mod 2^16

so theta(0) = (alpha << 10) mod 2^16 and each following tone subtracts
alpha. A sum of tones without this de-rotation is the impulse response at lag
0 and cancels when the peer's path lies a sample or more into the FFT window
(design-review finding DR-1). Referring the de-rotation to tone 1024 makes P
the phase at the carrier, which is what the NCO applies to the whole signal.

2.5 Rotator
-----------

One rotator definition serves the estimator lanes and the transmit chains.
A 256-entry quarter-wave table holds, for i = 0 .. 255,

    C[i] = round(2047 cos(2 pi i / 1024)),  S[i] = round(2047 sin(2 pi i / 1024)).

For a 16-bit angle theta, let u = theta >> 6 (ten bits), q = u[9:8] and
i = u[7:0]. The pair (c, s) is (C[i], S[i]) for q = 0, (-S[i], C[i]) for
q = 1, (-C[i], -S[i]) for q = 2 and (S[i], -C[i]) for q = 3. Then

    rot(x, theta).re = (x.re c - x.im s + 1024) >>> 11
    rot(x, theta).im = (x.re s + x.im c + 1024) >>> 11.

The estimator takes the result at 11 bits, which it always fits. The
transmit chains saturate each component to 12 bits (-2048 .. 2047) and take
the angle as the top 16 bits of the 32-bit NCO phase.

2.6 CORDIC
----------

cordic(X, Y) returns a 16-bit angle for a 36-bit signed complex input.

1. Normalise. Let m = max(\|X\|, \|Y\|), n the number of bits of m (0 for
   m = 0) and sh = max(0, n - 22). Then X1 = X >>> sh and Y1 = Y >>> sh.
2. Pre-rotate. If X1 < 0, then X2 = -X1, Y2 = -Y1 and z = 32768, else
   X2 = X1, Y2 = Y1 and z = 0.
3. Iterate for i = 0 .. 15 with 26-bit signed X and Y. If Y >= 0, then
   X' = X + (Y >>> i), Y' = Y - (X >>> i) and z' = z + A[i], else
   X' = X - (Y >>> i), Y' = Y + (X >>> i) and z' = z - A[i], where
   A[i] = round(2^16 atan(2^-i) / (2 pi)).
4. The result is z mod 2^16.

One CORDIC serves the slope and the three measurements of each sounding.

2.7 Measurements
----------------

When a sounding ends the estimator hands the tracker one measurement. The
angles are taken as signed 16-bit values.

===========  ==========================  =======================================
Measurement  Angle                       Value in state units
===========  ==========================  =======================================
Phase        z_phase = cordic(P)         phase_meas = z_phase << 16
Frequency    z_freq = cordic(F)          freq_meas = (z_freq * FREQ_SCALE) >>> 5
Timing       z_timing = cordic(T0 + T1)  timing_meas = -z_timing << 13
===========  ==========================  =======================================

FREQ_SCALE is an APB register equal to round(2^32 / L), where L is the time
between the two LTF symbols in clk_core cycles. The timing follows from a
slope of -tau / 2048 turn per tone, with tau in FFT samples, and one FFT
sample is four DAC samples at 640 Msample/s, so a 16-bit slope z is
-z / 8 DAC samples.

The measurement epoch is t_meas = (t_last - RX_LATENCY) mod 2^48, where
t_last is the time base in the cycle in which symbol 1 tone 2047 is
accepted. RX_LATENCY is an APB register equal to t_last less the air time
of the centre of the first LTF symbol's FFT window, which is the epoch of the
phase measurement.

2.8 Accuracy
------------

The estimate of one sounding meets the bounds below for a random channel
with its path anywhere from 0 to 1.5 FFT samples into the window, a
frequency offset of 25 kHz and L = 16,000 cycles. A random channel has one
path, the same on every chain, and on each chain a random gain g of 0.8 to
1.2 of 8,192 (a quarter of full scale) and a random phase phi, either on
every tone or on the tones 3 to 1,012 from the carrier. The phase bounds
hold where the chains' sum at the carrier, \|sum over c of g exp(j phi)\|,
is at least a tenth of the sum of the gains. Below that the phase error has
no bound, because the sum can cancel.

The bounds are checked by the model's self-test, whose worst figures are
given in the Bonny-JTA Reference Model, section 3. Phase and frequency are
checked over 300 random channels at each of the paths 0, 1 and 1.5
(``python3 model/test_model.py --trials 300``) and over 16 random channels
at each of the 97 paths spaced 1/64 FFT sample apart. The timing estimate
moves in steps of 0.25 DAC samples, and its error is largest just below a
step. Timing is therefore also checked by a search that sweeps 64 random
channels on each set of tones in steps of 1/256 FFT sample, bisects every
step of the noise-free estimate to 2^-28 FFT sample, and runs 16 random
channels at 30 dB at the path just below each step (``python3
model/test_model.py --trials 16 --path-step 64 --step-search 64``). The
noise-free timing bound lies about 0.01 DAC samples above the largest error
that the search finds. The noise-free phase and frequency bounds are derived
from the largest rounding error of the ten-bit values and of the rotator and
from the CORDIC's error, hold at every path, and are checked against
channels built at path 0 to reach the largest rounding error
(``python3 model/test_model.py``). The bounds are listed below.

==================  ===========  =========  ====================
Noise               Phase        Frequency  Timing (DAC samples)
==================  ===========  =========  ====================
none                9.3 degrees  122 Hz     0.34
30 dB SNR per tone  2.5 degrees  20 Hz      0.375
==================  ===========  =========  ====================

3 Peer tracker
==============

3.1 State
---------

The tracker keeps, for each of the 16 peers, three states, their covariance
and the time of the last update. The units are listed below.

======  ====  ===============================  =========================
State   Bits  Unit                             Normalised unit n
======  ====  ===============================  =========================
phase   32    2^-32 turn, wraps                2^-20 turn (>>> 12)
freq    32    2^-43 turn per clk_core cycle    2^-30 turn/cycle (>>> 13)
timing  32    2^-16 DAC sample                 2^-8 sample (>>> 8)
stamp   48    clk_core cycle of the time base
======  ====  ===============================  =========================

The covariance is held in normalised units, as the six terms Ppp, Ppf, Pff,
Ptt, Ppt and Pft, each 32 bits in units of 2^8 n_i n_j. Time in the
covariance is counted in units of 1,024 cycles. The state macro holds
{freq, phase}, {stamp[31:0], timing} and {48'b0, stamp[47:32]} at addresses
3p, 3p+1 and 3p+2 for peer p. The covariance macro holds {Ppf, Ppp},
{Ppt, Pff} and {Pft, Ptt} at the same addresses.

A valid flag for each peer is a flop cleared by rst_core_n. A peer is aged
when the time from its stamp to the time in question is 2^31 cycles or more,
or negative.

3.2 Update
----------

A measurement of peer p at t_meas is processed in this order.

1. Read the peer's words. If the peer is not valid or is aged at t_meas, the
   peer is initialised: phase, freq and timing take the measurements,
   Ppp = R_PHASE, Pff = R_FREQ, Ptt = R_TIMING, the other terms are 0, and
   the update ends at step 6.
2. Predict to t_meas with d = t_meas - stamp (the 48-bit difference taken
   as a signed value) and dk = d >> 10:

   - phase = wrap32(phase + ((freq * d) >>> 11)), freq and timing unchanged
   - m1 = Pff * dk, Ppf' = sat32(Ppf + m1)
   - Ppp' = satd(Ppp + Ppf * dk + Ppf' * dk + Q_PHASE * dk)
   - Pff' = satd(Pff + Q_FREQ * dk), Ptt' = satd(Ptt + Q_TIMING * dk)
   - Ppt' = sat32(Ppt + Pft * dk), Pft' = Pft
   - a variance that saturates sets its covariance terms to 0: Ppf' = Ppt' = 0
     when Ppp' saturates, Ppf' = Pft' = 0 when Pff' saturates, and
     Ppt' = Pft' = 0 when Ptt' saturates. The zeroing applies to the results,
     after Ppp' is formed. Without this the clamped matrix is no longer
     positive definite and the filter diverges after long gaps.

3. Update phase with e = wrap32(phase_meas - phase) >>> 12.
4. Update frequency with e = sat32((freq_meas - freq) >>> 13).
5. Update timing with e = sat32((timing_meas - timing) >>> 8).
6. Write state and covariance, stamp = t_meas, valid = 1, and increment
   STATUS.UPDATES.

A scalar update of state i with innovation e, noise R_i and the covariance
column P(j,i) is:

- S = max(1, P(i,i) + R_i) as an unsigned 32-bit value, l = the number of
  leading zeros of S as a 32-bit value (l may be 0), and
  recip = min(2^31 - 1, floor(2^62 / (S << l)))
- K_j = sat32((P(j,i) * recip) >>> (38 - l)) for j = phase, freq, timing
  (Q8.24)
- dx_j = sat32((K_j * e) >>> 24)
- phase = wrap32(phase + (dx_phase << 12)), freq = sat32(freq + (dx_freq << 13)),
  timing = sat32(timing + (dx_timing << 8))
- P(j,k)' = P(j,k) - ((K_j * P(i,k)) >>> 24) for the six terms, with j the
  first index of the term as named (Ppf' = Ppf - K_phase P(i,f),
  Ppt' = Ppt - K_phase P(i,t), Pft' = Pft - K_freq P(i,t)), from the
  covariance before this scalar update, with satd on Ppp, Pff and Ptt and
  sat32 on the others

All products are 32 x 32 bits into the 64-bit accumulator of mac32. recip is
computed by a serial restoring divider, one quotient bit per cycle, beside the
MAC.

3.3 Transmit prediction
-----------------------

At an accepted transmit start with frame time tx_start_time, the tracker
reads the leader (LEADER register) and computes the following. now is the
time base at the start's acceptance.

- T = now + sign-extended (tx_start_time - now[31:0]), the 48-bit air time of
  the frame's first sample
- d = T - stamp. The start is refused if the leader is not valid or is aged
  at T.
- phase_pred = wrap32(phase + ((freq * d) >>> 11))
- step = (freq * 25) >>> 15, the NCO step per DAC sample, because a DAC
  sample lasts 25/16 cycles
- D = min(255, max(0, 128 + ((timing + 2^15) >>> 16))), the delay in DAC
  samples with its bias of 128
- start = wrap32(phase_pred + (D - 128) * step), the NCO phase of the frame's
  first sample, which leaves D - 128 samples after T
- R = T - TX_LATENCY - 200, the due time of position 0 of the frame's
  output stream at the DAC pins, so that its first sample is due D samples
  later (section 4.3), where 200 cycles are the 128 samples of bias and
  TX_LATENCY is the external latency from the DAC pins to the air (APB)

The start is also refused if, when the prediction ends, fewer than 144
cycles remain before R (128 cycles for the zero words and 16 of margin). A
prediction that does not wait ends within 200 cycles of the start's
acceptance. A refused start increments ERRORS.REFUSED and writes 0
to PRED_STEP and PRED_PHASE, 0x100 to PRED_DELAY and R[31:0] to PRED_TIME. Its frame is accepted on
the transmit port and discarded through tx_last, and the next start is taken
only after that.

A prediction and an update never overlap. The one that comes second waits.
Neither writes the other's results.

4 Transmit path
===============

4.1 Frame
---------

A frame is a transmit start followed by its samples, one beat for each DAC
sample with one sample for each of the four chains, and tx_last on the
frame's last beat. Chain c of a beat is ``tx_data[24c+23:24c]`` with I in
the low 12 bits and Q in the high 12 bits. tx_start_ready is high only while
no frame is between its start and its last beat.

After an accepted prediction the core side writes floor(D / 2) zero words
into every delay line and then accepts samples. Sample n of the frame, for
n = 0, 1, ..., is rotated by the top 16 bits of the NCO phase
start + n * step (mod 2^32), saturated to 12 bits, and packed two to a
word, the earlier sample in bits 23:0. The frame's last word has bit 48 set
and, if the frame has an odd number of samples, a zero sample in bits
47:24. tx_ready is high while the delay lines have room.

4.2 Delay line and DAC bus
--------------------------

Each chain has a 128 x 64 two-clock macro written on clk_core and read on
clk_tx, all four in lock step. From the first word of a frame the read side
plays one word each clk_tx cycle onto ``dac_data[48c+47:48c]`` with
dac_valid high. A word launched at a rising edge of clk_tx carries its low
sample at that edge and its high sample one DAC sample (1.5625 ns) later.
Edges are taken at the block's clk_tx pin. The converter takes each word at
the following edge, and that fixed delay is part of TX_LATENCY.

Each frame is read with a shift s of 0 or 1 sample, which the frame start
sets (section 4.3). With s = 1 the read side outputs the previous word's
high sample with the current word's low sample, so that a zero sample
leads the frame's samples and the last word's high sample leaves in one
extra word, paired with a zero. A frame of N samples thus leaves in
floor(D / 2) + ceil(N / 2) + s words. They carry 2 floor(D / 2) + s zero
samples, the N samples, and zero samples to the end of the last word, which
is a whole zero word when s = 1 and N is odd.

The read side ends a frame only at the word with bit 48 set. If the line
runs empty inside a frame, dac_valid and dac_data are 0 until the next word
arrives, and the frame goes on from there. Such a frame is counted in
TX_ERRORS.UNDERRUN (section 4.3). Outside a frame both are 0.

4.3 Frame start
---------------

Stream position p of a frame is due at the DAC pins at R + p x 1.5625 ns,
with R the frame time of section 3.3 on the time base (section 5). Sample n
of the frame is position D + n. The read side starts every frame at a
counted clk_tx edge. The core side chooses that edge and the shift s from
the clk_tx reference of section 5.1, so that the frame's first sample
leaves at the sample position nearest its due time.

In cycle R - 32, or once the previous frame has begun to play if that is
later, the core side sends the read side a start request of three fields,
held steady and qualified by a toggle: the start count K (8 bits), the
shift s and a late flag. They are computed from the latest reference
(C, E) as listed below, where E is the time of edge C in sixteenths of a
clk_core cycle. Counts are modulo 256.

- v = (16 R - E + 12) mod 4096, in which (16 R - E) mod 4096 is the time
  from edge C to R in sixteenths of a cycle
- q = floor(v / 25), 8 bits, the number of whole DAC samples (25
  sixteenths each) from edge C to the sample position nearest R
- r = q mod 2 and K0 = C + floor(q / 2), so that the position r samples
  after edge K0 is the one nearest R
- s = (D + r) mod 2 and K = K0 + floor(((D mod 2) + r) / 2)
- late = 1 if the request is sent in cycle R or later, or if the
  reference was not valid when the request was computed (section 5.1),
  else 0

The ranges of these values depend on when the request is sent, as listed
below. A late request can carry any value, and its K has no meaning.

======================  ===================  ==========
Request sent in cycle   (16 R - E) mod 4096  q
======================  ===================  ==========
R - 32                  1,000 to 1,420       40 to 57
R - 31 to R - 1         500 to 1,420         20 to 57
R or later              0 to 4,095           0 to 163
======================  ===================  ==========

An on-time frame's first word leaves at the clk_tx edge at which tx_count
becomes K. The four cases of the low bit of D and r are listed below. With
D odd and r = 1 the two single-sample shifts make a whole word, so the
start moves one edge later instead, and the line always holds floor(D / 2)
zero words. In the second case one zero sample more than D leads the
frame.

=======  ===  ===  ======  ==========================
D mod 2  r    s    K       First word leaves close to
=======  ===  ===  ======  ==========================
0        0    0    K0      R
0        1    1    K0      R - 1.5625 ns
1        0    1    K0      R
1        1    0    K0 + 1  R + 1.5625 ns
=======  ===  ===  ======  ==========================

An on-time frame whose line holds sample 0 when it is read sends its first
sample within 1.015 ns either side of its due time R + D x 1.5625 ns. This
holds for any phase of clk_tx and a frequency offset of up to 5 ppm
between clk_tx and clk_core, once both clocks have run without a stop or a
step from 100 clk_core cycles before R until the first sample leaves.
Jitter of the two clocks adds to it. The terms of the figure are listed
below. At the nominal path delay the bound is 812.5 ps.

======================  ========  ====================================================
Term                    Bound     Cause
======================  ========  ====================================================
Sample grid             750 ps    v and 25 q are whole sixteenths, so the chosen
                                  position lies within 12 sixteenths of R as the
                                  reference places it
Stamp resolution        62.5 ps   E is the centre of the eighth of a cycle that holds
                                  edge C after the stamped path (section 5.1)
Stamped path            200 ps    the first stage resolves tx_parity between -137.5
                                  and 262.5 ps after the clk_tx edge, setup and hold
                                  included (section 6.3), and the reference takes off
                                  the centre of 62.5 ps
Frequency offset        2.5 ps    5 ppm over at most 500 ns from edge C to the first
                                  sample (90 cycles back to the reference, D up to 255)
Total                   1,015 ps
======================  ========  ====================================================

The synchroniser's aperture needs no term of its own. A change of tx_parity
inside the first stage's setup and hold window is taken at one of two
clk_core edges, and the bounds of the stamped path are checked with that
window included.

The read side holds one request at a time. In the first cycle in which it
holds a request, it compares K - 3 with tx_count modulo 256. A request
without the late flag whose K - 3 lies 0 to 127 counts ahead of tx_count is
waiting, and every other request has passed. A waiting request passes once
tx_count has reached K - 3 without its frame starting, and then stays
passed. A frame starts in the first cycle that meets all of the following,
and its first read is issued in that cycle:

- its request is waiting with tx_count equal to K - 3, or has passed
- the previous frame has ended, or ends in that cycle
- the frame's first word is in the line

A frame is on time when it starts from a waiting request in the cycle in
which tx_count equals K - 3, so that its first word leaves at edge K. Every
other frame is late. A waiting request never starts its frame before K - 3,
and a late frame starts as soon as the last two conditions hold. Its first
word then leaves two clk_tx cycles after the previous frame's last word
taken from the line, or later only when the request or the first word came
later. It keeps its shift s.

A frame is sure to be on time when all of the following hold:

- the previous frame's first word left at least 48 ns before R, so that
  the request is sent in cycle R - 32
- the previous frame's last word taken from the line left at least 9 ns
  before R
- the frame's first two beats (its only beat in a one-beat frame) were
  taken at least 40 - 3 floor(D / 2) clk_core cycles before R

The third condition also puts line word floor(D / 2), which holds sample 0,
in the line before it is read. For D of 28 or more the figure is negative,
and the beats may be taken after R. The line must keep ahead of the read
side for the rest of the frame as well. If it runs empty inside a frame,
the samples after the gap leave late by the gap (section 4.2).

The half range of 128 counts is needed only in the first cycle of a
request. An on-time request arrives at most about 8 counts ahead of K - 3,
a request sent before R at most about 8 counts behind, and a late request
is not compared at all.

Every late frame increments TX_ERRORS.LATE, and every frame in which the
line ran empty after its first word and before its last increments
TX_ERRORS.UNDERRUN (Bonny-JTA Interface Specification, section 3). A late
frame is counted at most 1 ns after its first word leaves, and an underrun
at most 7 ns after the first missing word was due. A reset of clk_tx
before then can lose the count (Bonny-JTA Interface Specification, section
4).

5 Time base
===========

A 48-bit counter on clk_core counts from 0 after rst_core_n and advances by
one every cycle. Its low 32 bits leave on tx_time. In the cycle in which
tx_time shows N, every event of the block (a tone's acceptance, a transmit
start's acceptance) is stamped N. Time N, as a frame time or a stamp, is
the rising edge of clk_core at the block's pin that begins that cycle. The
PHY derives tx_start_time from tx_time, since a reset of clk_core alone
restarts the count.

5.1 clk_tx reference
--------------------

A counter on clk_tx, tx_count, holds 8 bits and advances by one at every
rising edge of clk_tx. Edge c is the edge at which tx_count becomes c
(modulo 256). A flop beside it, tx_parity, toggles at every edge, so it
always equals bit 0 of tx_count. It is kept apart from the counter so that
the stamped path has one short load. tx_parity crosses into clk_core
through a synchroniser of three flops. The third flop is there because the
bit changes 320 million times a second and a change taken wrongly would
leave the copy below off by one until the next reset. The stamp m of edge c
is the time of the clk_core edge at which the first stage takes the new
value. A copy of tx_count on clk_core advances at every change that the
synchroniser passes, so it holds c when the stamp of edge c is known.

The eight edges c = 8k + 1 to 8k + 8 make one reference. They lie 3 1/8
clk_core cycles apart, so the fractional parts of their times fall once in
each eighth of a clk_core cycle, and together their stamps place edge
8k + 1 within one eighth. With S the sum of the eight stamps, the reference
is

    C = 8k + 1,    E = 2 S - 184,

in which E is the time of edge C in sixteenths of a clk_core cycle. If edge
C lies at x cycles and the stamped path delays the bit by d cycles, the
stamps are ceil(x + d + 25 j / 8) for j = 0 to 7, and their sum is S = 91 +
ceil(8 (x + d)). Thus 2 S - 183 is 16 (x + d) within one sixteenth, and the
last sixteenth of the constant takes off the nominal d of 62.5 ps. Any
other d moves E by 16 (d - 0.0625 ns) / 1 ns sixteenths. Only E modulo
4096 is used, so each stamp enters S with its low 11 bits.

Each reference replaces the one before, so a new one arrives every eight
clk_tx cycles (25 ns) and follows any drift between the clocks. After a
reset the first reference covers edges 1 to 8. It is ready at most 50
clk_core cycles after the later of rst_core_n and rst_tx_n ends, and
tx_start_ready stays 0 until then.

The stamps of consecutive edges lie 3 or 4 cycles apart. When 5 cycles pass
without a change, clk_tx is taken as stopped. The reference is then
invalid and the window in progress is dropped, until a window completes in
which no two stamps lie more than 4 cycles apart. A request computed from
an invalid reference carries the late flag (section 4.3). tx_start_ready
does not fall for this. A stop is seen 5 cycles after the last change
passes the synchroniser, so a stop that begins less than 15 cycles before
a request is sent, or after it, can still move that frame. The condition of section 4.3
on steady clocks excludes both cases.

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks are listed below. SDC clock names equal the port names.

========  ========  ==================  ======================
Clock     Period    Pin                 Uncertainty setup/hold
========  ========  ==================  ======================
clk_core  1.000 ns  SW corner           30 / 10 ps
clk_tx    3.125 ns  E edge              90 / 10 ps
pclk      10.0 ns   S edge              300 / 10 ps
scan_clk  10.0 ns   S edge, shift only  300 / 10 ps
========  ========  ==================  ======================

clk_core has 120 ps of source latency. Each tree root has a clock_mux that
selects scan_clk when scan_mode is 1.

Every macro clock pin and six register banks are driven through a
clock_gate, whose test enable is scan_en, so every gate is open in shift. A
macro's gate is open only in a cycle in which the macro is read or written.
The register that takes the macro's read data stays on the free clock, and
an idle macro holds its last read word. A bank's gate is open while any
valid value is loaded into the bank. Each clk_core enable is a flop or a
few gates from flops. The read gate of a delay line takes the read side's
issue decision, a deeper cone that has a whole clk_tx cycle. The gates are
listed below, with the flops of the synthesized netlist behind each bank
gate.

============================================================  ========  ======================================  ======================================
Gate                                                          Clock     Open when                               Sinks
============================================================  ========  ======================================  ======================================
u_ltf_buffer.g_chain[c].g_bank[b].u_sram.u_clock_gate         clk_core  the bank's registered access enable     clk of one fakeram_256x64 (16 gates)
u_peer_tracker.u_state_ram.u_clock_gate                       clk_core  a read or a write                       rclk and wclk of one fakeregfile_64x64
u_peer_tracker.u_cov_ram.u_clock_gate                         clk_core  a read or a write                       rclk and wclk of one fakeregfile_64x64
u_precomp.g_chain[c].u_delay_line.u_sram.u_write_clock_gate   clk_core  the registered write enable             wclk of one fakeregfile_128x64
u_precomp.g_chain[c].u_delay_line.u_sram.u_read_clock_gate    clk_tx    a read issue                            rclk of one fakeregfile_128x64
u_estimator.u_clock_gate_capture                              clk_core  a tone captured                         172 flops: tone, previous tone, index
u_estimator.u_clock_gate_lanes                                clk_core  a main or lagging slot in this cycle    1,616 flops: both lanes, with their
                                                                        or the four before                      rotators
u_estimator.u_clock_gate_sums                                 clk_core  a lane-sum term in this cycle or the    328 flops: lane sums and accumulators
                                                                        two before, a clear, or core reset
u_estimator.u_cordic.u_clock_gate                             clk_core  a request in this cycle or the 18       838 flops: data and tag stages
                                                                        before
u_peer_tracker.u_mac32.u_clock_gate                           clk_core  an operation issued in one of the six   810 flops: stages 1 to 6 and the
                                                                        cycles before                           accumulator
u_precomp.u_clock_gate_rotator                                clk_core  a beat in the rotators                  1,320 flops: four transmit rotators
============================================================  ========  ======================================  ======================================

Of the 12,392 flops, 5,084 are behind a bank gate. The lane sums leave
reset at zero because their gate is open in reset. The MAC's operand
registers stay on the free clock, because the issue decision is too deep a
cone for an enable below a clock tap. The CORDIC's 272 angle flops also
stay on the free clock. Several of their bits hold one value from the
first clock on and synthesis ties them off, which matches the RTL only
once the stage has been clocked, so behind the gate the RTL equivalence
check could not pair them.

6.2 Resets
----------

Each domain has one active-low reset. Assertion is asynchronous and
deassertion is synchronised by reset_sync in every domain that the reset
reaches. Every other flop has a synchronous reset. The effect of each reset
alone is given below.

==========  =======  ===========================================================================
Reset       Minimum  Effect
==========  =======  ===========================================================================
rst_core_n  40 ns    Clears the time base, valid flags, sounding, estimator, tracker sequence,
                     core registers, the core half of the APB handshake and of every delay
                     line, the start queue and the clk_tx reference with its copy of tx_count.
                     Through reset crossings it also clears the pclk half of the handshake,
                     the clk_tx half of every delay line, tx_count and tx_parity. tone_ready, tx_ready
                     and tx_start_ready are 0 during reset. A frame in progress ends, and its
                     remaining beats are not taken, so the PHY drops them. A tone, beat or
                     start taken at the clk_core edge at which rst_core_n is first seen is
                     dropped. An APB access to a core register is answered with pslverr and
                     has no effect, but a SIGN write may still have been written into the
                     table, which the reset does not clear.
rst_tx_n    12.5 ns  Clears tx_count, tx_parity, the read side of every delay line and dac_valid.
                     Through a reset crossing it clears the core half of every delay line,
                     the start queue and the clk_tx reference with its copy of tx_count. A
                     frame in progress ends: its remaining beats are accepted and discarded
                     through tx_last. tx_ready and tx_start_ready are 0 while the clk_tx
                     side is in reset. Core registers, TX_ERRORS included, keep their values.
presetn     40 ns    Clears the pclk half of the APB handshake, and through a reset crossing
                     the core half. Core registers keep their values, but a write that it
                     abandons may or may not take effect, and a read-and-clear that it
                     interrupts may already have cleared its counts (below). pready is 0 in
                     reset.
==========  =======  ===========================================================================

Each minimum is four cycles of the slowest clock that the reset reaches.
Because the flops reset on their own clock's edges, each reset must see its
minimum of every clock that it reaches while it is asserted, the power-up
reset included, so a reset taken while one of those clocks is stopped is
repeated once it runs. The macros keep their contents through every reset.

Either of rst_core_n and rst_tx_n clears tx_count and its copy on clk_core
together, and the copy leaves reset first. The clk_core side of either
reset ends within three clk_core cycles (3 ns) of the pin, while tx_count
first advances at the third clk_tx edge after it, at least 6.25 ns later.
The copy therefore sees every change of tx_parity from the first, and both
counts restart from 0. A new reference is then built from edges 1 to 8
(section 5.1), so a reset of one domain alone never leaves the two counts
apart.

A transmit start taken before rst_tx_n asserts, or in the cycle in which
it asserts, is dropped at whatever stage it has reached. A prediction in
progress runs to its end and writes the PRED registers as usual, but its
frame writes no zero words and is not queued. Its beats, like those of a
frame being written, are accepted and discarded through tx_last once the
reset ends. A frame in the start queue, one whose request has been sent
and one that is playing are cleared with the delay lines and never play.
None of these frames is counted in ERRORS or TX_ERRORS.

After the last reset ends, every port can take a transfer in its first
cycle, with three exceptions. A tone can first be taken at the sixth
clk_core edge after rst_core_n rises, once sign word 0 has been fetched.
tx_start_ready rises once the first clk_tx reference is ready, at most 50
clk_core cycles after the later of rst_core_n and rst_tx_n ends. A core
register access over APB takes effect only once the core side has left
reset, which takes three clk_core cycles.

A read of ERRORS_RC or TX_ERRORS_RC clears its two counts in the clk_core
cycle in which the core takes the read data, three clk_core cycles after
the request toggle reaches the core, and the transfer completes later, on
pclk. A reset of either domain that falls between the two can lose the
counts of that interval, and no register shows the loss. presetn alone
loses them when it asserts after the core has started the access and
before pready is set, and keeps them when it asserts earlier.
rst_core_n alone restarts the counts in every case, and the read returns
them only if the reset asserts after pready has been set. The outcome in
each cycle of the read is given in the interface (Bonny-JTA Interface
Specification, section 2.4). The 40 ns of presetn are also what keeps an
interrupted read from clearing the counts a second time, because the
cleared request toggle passes the core's synchroniser long before the core
half leaves reset.

6.3 Crossings
-------------

Every crossing is listed below. Each synchroniser is two flops, except the
one for tx_parity, which has three (section 5.1).

========  ========  =====================================  =======================
From      To        Signals                                Scheme
========  ========  =====================================  =======================
pclk      clk_core  request toggle, address, data          toggle synchroniser,
                                                           data held
clk_core  pclk      acknowledge toggle, read data          toggle synchroniser,
                                                           data held
clk_core  clk_tx    write pointer, 8-bit Gray              synchroniser
clk_core  clk_tx    start toggle, start count, shift and   toggle synchroniser,
                    late flag                              data held
clk_tx    clk_core  read pointer, 8-bit Gray               synchroniser
clk_tx    clk_core  tx_parity                              synchroniser, stamped
clk_tx    clk_core  late toggle, underrun toggle           toggle synchroniser
any       any       reset requests                         reset synchroniser
========  ========  =====================================  =======================

Every crossing path is bounded to 1.0 ns of path delay, counted without
clock latency, and its hold check is dropped. Each level of tx_parity lasts
one clk_tx cycle, and each level of the late and underrun toggles at least
two, so the synchronisers take every change. The fields of a start request
change with its toggle and are held until its frame has started.

The tx_parity path is bounded both ways instead, with clock latency
counted, because its delay enters the frame start (section 4.3). Its delay
d runs from the clk_tx pin through the clk_tx tree and tx_parity to the
first synchroniser stage, less the clk_core network latency at that stage.
With the first stage's setup and hold times included, d must lie between
-137.5 and 262.5 ps at every corner, and the reference takes off the
centre of 62.5 ps. The timer adds the 120 ps of clk_core source latency to
the capture clock, so the constraints state the window as a maximum delay
of 142.5 ps and a minimum delay of -257.5 ps from tx_parity to the first
stage.

The window is derived from the clock tree figures below. The clk_tx
figures are the network latency of the routed run input-hold (236 to 258,
178 to 196 and 144 to 163 ps at SS, TT and FF, about 20 ps of skew). The
clk_core figures at SS are an estimate for the present tree (390 to 450 ps
of insertion less 120 ps of source latency), and those at TT and FF are
taken from the first tree, whose insertion at FF was at most 371 ps. The
launch adds 85 ps (SS), 60 ps (TT) or 45 ps (FF) of clock-to-output and
up to 20 ps of wire. Each check applies 5% OCV (late 1.05, early 0.95), the
clk_core uncertainty (30 ps setup, 10 ps hold) and the first stage's setup
or hold time. The worst case of each check is listed below, in ps.

=====  ======  ======  =========  =======  ======  ======
Check  Corner  Launch  clk_core   Library  Bound   Margin
                       network    time     needed
=====  ======  ======  =========  =======  ======  ======
max    SS      363     270        20       174.7   87.8
max    FF      228     178        9        109.3   153.2
min    SS      321     330        14       -65.6   71.9
min    TT      238     284        10       -92.1   45.4
min    FF      189     251        10       -104.0  33.5
=====  ======  ======  =========  =======  ======  ======

The narrowest margin is 33.5 ps, at FF on the minimum side, and rests on
the first tree's FF latency. The layout run after this change reports the
path at every corner, and the window and the stamped path term of section
4.3 are narrowed together from those figures.

7 Memories
==========

The 22 macros are listed below. Each is behind a wrapper, and read data is
registered beside the macro with no logic ahead of the flop.

==================  ==================  =====  ==================================================  =================================
Function            Macro               Count  Clocks                                              Contents
==================  ==================  =====  ==================================================  =================================
LTF buffer          fakeram_256x64      16     clk_core                                            first symbol, two tones a word
Tracker state       fakeregfile_64x64   1      clk_core                                            states, stamps, sign words 48..63
Tracker covariance  fakeregfile_64x64   1      clk_core                                            covariance, sign words 48..63
Delay lines         fakeregfile_128x64  4      clk_core/clk_tx 256 samples each, bit 48 frame end
==================  ==================  =====  ==================================================  =================================

8 Performance
=============

The block takes one tone every two cycles without a gap between soundings,
and plays 640 Msample/s on each chain. An update ends within 600 clk_core
cycles of symbol 1 tone 2047: 64 cycles of lagging reads, the CORDIC, and
the tracker's update, including a wait behind one prediction.

9 RTL freeze
============

The RTL is frozen at commit 8170660, which registers an accepted transmit
start before the frame state machine. The outline is fixed with it: a die
of 258.228 x 199.530 um (51,524 um2) and a core of 253.908 x 195.210 um. A
later change to the RTL needs a reason from a report, a review finding or
a failing test, and is recorded with that reason.

9.1 Changes after the freeze
----------------------------

The changes to the RTL and its constraints since the freeze are listed
below with their reasons.

===============================================  ==================  ==============================================
Change                                           Files               Reason
===============================================  ==================  ==============================================
tx_count and tx_parity on clk_tx, tx_parity      precomp, sync_3ff   Review case R2-4: the first word left anywhere
synchronised and stamped on clk_core, and a                          in one clk_tx cycle (two samples) around R.
clk_tx reference from every eight stamps (5.1)
Start request with start count, shift and late   precomp             Review case R2-4, as above.
flag, sent in cycle R - 32, in place of a
toggle sent a fixed lead ahead (4.3)
Read shift s = (D + r) mod 2, with its carry     precomp,            Review finding DC-2: with D = 129 and R 2.2 ns
added to the start count (4.2, 4.3)              delay_line          after an edge, the fraction and the low bit of
                                                                     D each asked for one sample of shift, and the
                                                                     frame left up to 3.1 ns early.
Stamped path bounded both ways with clock        functional          Review findings DC-2 and FS-3: the stamped bit
latency to -137.5 to 262.5 ps, its centre        constraints         was bounded only by a 1.0 ns maximum, and the
taken off in the reference (6.3)                                     first window of 0 to 250 ps left about 10 ps
                                                                     at SS once OCV was counted.
Either reset clears tx_count and its copy, the   precomp             Review finding DC-3: a reset of one domain
copy leaving reset first, and tx_start_ready                         alone restarted one count while the other ran
waits for a new reference (6.2)                                      on, so every later start named a wrong count.
A request is compared once, when it arrives,     precomp,            Review findings DC-5 and FS-1: a frame whose
and a frame is on time only when it starts at    apb_regs,           count had passed behind an underrun either
K - 3 from a waiting request. Late frames are    bonny_jta           stalled a counter turn or played late with no
counted in TX_ERRORS.LATE (4.3)                                      flag, and a late request's wrapped count could
                                                                     make a late frame look on time.
A frame starts only with its first word in the   precomp,            Review finding FS-2: with D of 2 or more an
line, and a frame whose line runs empty is       apb_regs            on-time zero word could lead a late sample 0,
counted in TX_ERRORS.UNDERRUN (4.2, 4.3)                             and no register showed it.
A stamp gap of 5 cycles invalidates the          precomp             Review finding FS-8: a clk_tx pause inside a
reference, and requests computed from an                             window moved the reference by half the pause
invalid reference carry the late flag (5.1)                          with no indication.
A start taken in the first cycle of rst_tx_n     precomp             Review finding FS-7: such a start was cleared
reaches the frame control and is dropped                             before the frame control saw it, so its beats
there (6.2)                                                          were never taken.
A clock_gate in every SRAM wrapper, open only    sram_sp_256x64,     IR report of run input-hold: 7.11% on VDD at
in a cycle in which the macro is accessed, and   sram_2p_64x64,      139.9 mW, of which 110.1 mW in the macros,
scan_en wired down to it (6.1)                   sram_dp_128x64,     because every macro clock pin charged 1.345 pJ
                                                 ltf_buffer,         on each edge of a clock that ran every cycle.
                                                 peer_tracker,
                                                 delay_line,
                                                 precomp, bonny_jta
Bank clock gates on the estimator's tone         estimator,          The register-bank gates of the clock plan
capture, lanes and sums, the CORDIC pipeline     cordic_vector,      (estimator, CORDIC and MAC) were not built, and
and the MAC pipeline, with scan_en (6.1)         mac32,              the same IR report.
                                                 peer_tracker,
                                                 bonny_jta
The CORDIC angle stages stay on the free clock   cordic_vector       The RTL equivalence check, on a synthesis that
(6.1)                                                                keeps every flop, could not pair 157 registers
                                                                     behind the CORDIC gate: angle bits that hold
                                                                     one value after the first clock are tied off
                                                                     by synthesis.
===============================================  ==================  ==============================================

9.2 Release 1.1, ECO-1
----------------------

Release 1.1 is release 1.0 with ECO-1, the interval error counts. Firmware
reads the four error counts (SEQUENCE and REFUSED in ERRORS, LATE and
UNDERRUN in TX_ERRORS) once per measurement interval and must restart them
without a block reset, because a core reset also restarts the time base and
the tracker. The change is a patch to a copy of apb_regs, built into
release 1.0's final database as an ECO. The changes are listed below.

===============================================  ==================  ==============================================
Change                                           Files               Reason
===============================================  ==================  ==============================================
Read-and-clear aliases ERRORS_RC (0x080) and     apb_regs            Change request ECO-1: the counts must restart
TX_ERRORS_RC (0x084). A read clears both counts                      once per measurement interval without a core
of its register in the cycle in which the read                       reset. ERRORS and TX_ERRORS now count from the
data is taken, and an event in that cycle is                         last core reset or alias read, so software
counted after the clear (Bonny-JTA Interface                         that never reads an alias sees no change
Specification, sections 2.4 and 3)                                   (review finding E1-4).
Words 0x020 and 0x021 listed in the pclk         apb_regs            Review finding E1-1: release 1.0 answered both
address decode                                                       addresses with pslverr in the access phase, so
                                                                     no request reached the core.
===============================================  ==================  ==============================================

The registers whose next state the patch changes are listed below. Their
fan-in cones are the targets of the ECO. No register is added or removed,
so the scan chains are those of release 1.0.

==============  ========  ====  ==================================================
Register        Clock     Bits  Cause
==============  ========  ====  ==================================================
sequence_count  clk_core  16    cleared by a read of ERRORS_RC
refused_count   clk_core  16    cleared by a read of ERRORS_RC
late_count      clk_core  16    cleared by a read of TX_ERRORS_RC
underrun_count  clk_core  16    cleared by a read of TX_ERRORS_RC
read_data_core  clk_core  32    its read multiplexer gains the two aliases
request_toggle  pclk      1     toggled for the two new words
waiting         pclk      1     set for them in place of an error response
access_refused  pclk      1     loaded for them from the core reset
pready          pclk      1     no longer set for them in the access phase
pslverr         pclk      1     no longer set for them in the access phase
==============  ========  ====  ==================================================

That is 101 register bits, 96 on clk_core and 5 on pclk, and pready and
pslverr drive ports, so their new paths are held to the APB port budgets.
No other register's next state changes. prdata still loads BLOCK_ID for ID
in the access phase and read_data_core after the acknowledge. request_addr,
request_write and request_data load on every new transfer whatever the
decode. The configuration registers, peer_sel and snap_req decode only
their own words, execute, ack_toggle and the access registers do not
depend on the address, and update_count is never cleared. A yosys
comparison of the next-state function of every register in apb_regs before
and after the patch, with all registers cut open, finds exactly these 101
bits.

The ECO's targets follow from the cones. In the patched netlist the
next-state cones of the 101 registers hold 1,464 cells with 859 inputs,
and the same registers' cones in release 1.0's netlist hold 1,669 cells,
some of them shared with registers that keep their next state. The ECO
therefore adds at most the 1,464 cone cells and a tenth more for repair
buffers (1,611), and removes at most the 1,669 cells of the old cones. The
router could not route the changed nets alone on the routed block, so
every signal net is routed again, and the clock figures and the stamped
clk_tx window are measured again on the ECO database. These are the goals
of the ECO's sign-off configuration.

9.3 Release 1.2
---------------

Release 1.2 is release 1.1 with three repairs of the RTL, made as one more
patch to the copy of the frozen sources and laid out afresh from that copy.
The changes are listed below.

===============================================  ==================  ==============================================
Change                                           Files               Reason
===============================================  ==================  ==============================================
The snapshot is read from the tracker macros     peer_tracker,       A PEER_SEL write completed before the copy,
beside a running operation, in cycles that       apb_regs            which waited behind every pending update and
leave both read ports free and never across a                        prediction, so SNAP reads showed the previous
write-back, and a write-back waits for a copy                        snapshot for up to an update.
already started. The PEER_SEL write completes
once the copy is loaded (Bonny-JTA Interface
Specification, section 3). The sequencer's
snapshot program is removed.
tone_ready is held low only for a refetch of     tone_ingest         A write that met the prefetch of the word after
word 0 or of the word of the next tone in                            the next one stalled the port for four or five
order (Bonny-JTA Interface Specification,                            cycles.
section 2.1).
The output of the pclk synchroniser of the       apb_regs            The reset asserts asynchronously, so one pclk
core reset is registered once before it steers                       edge could see it in pready but not in waiting
the handshake and the responses, so the pclk                         and leave the transfer without pready.
side sees the core reset one edge later
(Bonny-JTA Interface Specification, section
2.4). read_data_core keeps its value through a                       A read acknowledged before the pclk side saw
core reset.                                                          the reset would otherwise return the cleared
                                                                     value 0 with pslverr low.
===============================================  ==================  ==============================================

The other resets that cross a domain put the registers that they reach
into reset and steer no register that stays out of it, except the clk_tx
reset in precomp, which frame_cut already registers once on clk_core.
