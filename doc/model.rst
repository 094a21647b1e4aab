.. ----------------------------------------------------------------------
.. model.rst
.. Reference model, bench cases and measured accuracy
.. ----------------------------------------------------------------------

==========================================
Bonny-JTA Reference Model
==========================================

1 Model
=======

``model/bonny_jta_model.py`` computes every formula of the specification
(Bonny-JTA Joint-Transmission Aligner, sections 2 to 4) in plain Python
integers, so its results are the expected values of the RTL bit for bit.
Floating point and numpy appear only in the channel synthesis of the case
generator and in the self-test. The model raises an error when a value
leaves a width that the specification states, for example an estimator sum
beyond 36 bits or a CORDIC stage beyond 26 bits.

The model is grouped by unit as listed below.

==================  ============================================================
Unit                Model functions
==================  ============================================================
Tone ingest         ``sign_bits``, ``unpack_tone``, ``ingest_symbol``
Estimator           ``estimate``, ``estimate_sounding``, ``measurements``
CORDIC              ``cordic``
Rotator             ``rotator_pair``, ``rotate``, ``rotate_saturated``
Peer tracker        ``Tracker.update``, ``Tracker.predict``,
                    ``Tracker.scalar_update``, ``Tracker.snapshot``,
                    ``Tracker.predict_transmit``
Precompensator      ``precompensate``, ``delay_line_words``, ``dac_words``,
                    ``transmit_frame``
Frame start         ``clk_tx_reference``, ``request_quotient``,
                    ``start_request``
==================  ============================================================

The shift of a frame follows from the phase of clk_tx, which the model does
not hold. ``transmit_frame`` plays a frame with the shift of D mod 2 (r = 0)
unless it is given one, and the committed DAC words are for that shift. The
self-test sweeps the frame start in a timing model of both clocks, with
stamps drawn inside the stamped path window, and checks the first sample
against the tolerance of the specification (section 4.3).

``Tracker.update`` returns a trace of every intermediate value (prediction,
innovation, S, l, recip, the three gains, dx and the covariance after each
scalar update), which the unit vectors of section 5 are written from.

2 Bench cases
=============

2.1 Channel and timing
----------------------

``model/generate_cases.py`` writes the bench cases into ``tests/cases/`` from
fixed seeds, and two runs give identical files. Tones are synthesised after
the FFT. Each peer has one path at a chosen delay in FFT samples, the same on
all four chains, and each chain has its own random gain (0.8 to 1.2 of 8,192,
a quarter of full scale) and phase. Tones beyond 1,012 from the carrier and
within 2 of it carry noise only. Symbol 1 is symbol 0 turned by the peer's
frequency offset over L cycles. Noise is complex Gaussian at 30 dB below the
tone power. Every tone is multiplied by a random LTF sign sequence that the
generator draws for each case, and the same sequence is written to the SIGN
registers.

The case timing uses the values below.

==================  ===========  =============================================
Quantity            Value        Note
==================  ===========  =============================================
First event         8,000        time base after the 74 register writes
Sounding            8,192        cycles, tones back to back, t_last = t_first
                                 + 8,190
L                   16,000       cycles, FREQ_SCALE = 0x00041893
RX_LATENCY          4,000        t_meas = t_last - 4,000
TX_LATENCY          400
Start lead          1,500        R - now for a start after an idle tracker
Follow-on frame     8            cycles of gap after the frame ahead on the
                                 DAC bus
==================  ===========  =============================================

The refusal of a start depends on the cycle in which its prediction ends.
Every start in the cases therefore has R at least 1,144 cycles after the
start when it can wait behind an update, at least 344 cycles after it when
the tracker is idle, or R already past. The generator checks this and stops
otherwise.

2.2 Cases
---------

The six cases are listed below.

==========  =========================================================  ==================
Case        Content                                                    Covers
==========  =========================================================  ==================
workload    soundings of peers 0, 1, 0 and 2 back to back, then        throughput figures
            frames of 2,560 and 301 samples for leader 0. One guard
            tone of peer 1 holds -32768 on chain 0.
paths       peers 3, 4 and 5 with the path 0, 1 and 1.5 samples into   DR-1
            the window at 25 kHz
wrong_sign  one sounding with a SIGN table other than the one the      DR-2
            tones were made with, flagged to differ
delays      leader 7 sounded eight times to give D = 0, 1, 2, 127,     DR-3
            128, 129, 254 and 255, each followed by frames of even
            and odd length. Q_TIMING = 0x40000000 makes the timing
            state follow each sounding.
starts      a start with no valid leader, a start whose frame time     DR-4, DR-5
            has passed, a start 2^31 - 1,000 cycles ahead (leader
            aged), and a start 150 cycles after a sounding of another
            peer ends
saturate    two soundings of peer 8 with Q_PHASE = 0x7FFFFFFF and        saturation rule
            R_FREQ = 0x01000000, so that Ppp saturates in the
            prediction and its covariance terms are cleared
==========  =========================================================  ==================

A refused start reports PRED_STEP, PRED_PHASE and D as 0, with the refused
bit and R in PRED_TIME. Each case also holds ``truth.txt``, which gives the
true phase, frequency and timing of every sounding beside the model's
measurement and tracked state.

3 Accuracy
==========

The accuracy of the integer model against floating-point truth is given
below. The figures for the paths 0, 1 and 1.5 are the maximum over 300
random channels for each path and noise level, from ``python3
model/test_model.py --trials 300``. Those for the paths 0 to 1.5 are the
maximum of two runs in ``python3 model/test_model.py --trials 16
--path-step 64 --step-search 64``: 16 random channels at each of the 97
paths spaced 1/64 FFT sample apart, and the step search of specification
2.8 over 64 random channels on the used tones and 64 on every tone. Phase
is the angle of the chain sum at the carrier, frequency is at L = 16,000
cycles and 25 kHz, and timing is in DAC samples. Phase counts only the
channels whose chain sum at the carrier is at least a tenth of the sum of
the gains (specification 2.8). The self-test lists the others apart.

==============  ======  ===========  ==========  ==========
Noise           Path    Phase        Frequency   Timing
==============  ======  ===========  ==========  ==========
none            0       1.53 deg     47.3 Hz     0
none            1       0.14 deg     1.5 Hz      0
none            1.5     0.21 deg     1.5 Hz      0
30 dB           0       0.24 deg     11.8 Hz     0
30 dB           1       0.27 deg     11.8 Hz     0
30 dB           1.5     0.32 deg     9.9 Hz      0.25
none            0..1.5  0.79 deg     37.8 Hz     0.3285
30 dB           0..1.5  0.51 deg     11.8 Hz     0.3285
Bound, none             9.3 deg      122 Hz      0.34
Bound, 30 dB            2.5 deg      20 Hz       0.375
==============  ======  ===========  ==========  ==========

Without noise a flat channel quantises every tone of a chain to the same
ten-bit value, so its rounding error adds coherently. This is why the
noise-free errors at path 0 are the largest of the three paths, and why a
few hundred random channels do not reach the worst case. Where the chain
phases nearly cancel at the carrier, the same error turns a weak sum much
further. In the runs above such channels reach 1.72 deg at path 0 (12 of
the 300 without noise) and 3.38 deg in the step search.

The noise-free phase and frequency bounds are therefore derived, and
``python3 model/test_model.py`` (the default run) computes them and runs
channels built to reach them. A ten-bit value lies -0.492 to +0.508 LSB
from its tone in each part (half an LSB of the 16-bit input, then the
ten-bit rounding), so at most 0.718 LSB away. A tone of gain 0.8 has an
amplitude of 102.4 LSB.

* Frequency. Each chain and tone adds B conj(A) to the cross-symbol sum,
  where A and B are the tone's ten-bit values in the two symbols. The
  self-test takes every pair (A, B) that a tone of amplitude 102.4 to 153.6
  LSB can give, with B from the tone turned by the 25 kHz angle, and finds
  the largest angle error of B conj(A): 123.453 LSB (117.73 Hz), for A =
  (-105, -13) and B = (93, -50). A sum of such terms, each with a positive
  real part, is off by no more than its worst term, at any path and on
  either set of tones. The CORDIC adds at most 3.79 LSB for a sum of that
  size: the rounding errors of its table add up to 3.36 LSB, the angle left
  after the last stage is 0.32 LSB, and the truncation in the stages adds
  0.11 LSB. That gives 121.35 Hz, under the bound of 122 Hz. A channel with
  that tone on all four chains gives 117.87 Hz at path 0.
* Phase. At path 0 the slope sum is real, the CORDIC gives 0 for it (for
  every X of 2^21 to 2^22, which the sum is shifted into), and the four
  chains' rounding errors turn the chain sum, at least 40.96 LSB at a tenth
  of the gains, by at most asin(4 x 0.718 / 40.96) = 4.02 deg, to which the
  CORDIC adds at most 0.03 deg. A channel built with all four errors at
  their largest and its chain sum at 0.1004 of the gains gives 3.988 deg on
  the used tones and 3.977 deg on every tone. Off path 0, the derotation
  adds the rotator's output rounding (up to 0.707 LSB a chain and tone), its
  truncated angle (up to one step of 0.35 deg), and the loss of the tones
  far from the carrier under an error of the slope. The tangential parts of
  neighbouring tones' rounding errors cancel in the slope sum but for the
  ends of each run of tones, so on the used tones the slope is off by at
  most 0.67 LSB before the CORDIC and 4.46 LSB after it, 0.43 rad at tone
  1,012. Tones at the same distance on each side of the carrier pair into
  one direction within a rotator step. Counting every term in full at every
  tone gives 9.24 deg on the used tones and 9.27 deg on every tone, under
  the bound of 9.3 deg. The random channels reach 0.79 deg over the paths 0
  to 1.5 (table above), and no channel was built off path 0.
* Two fixed random channels at path 0, with phase0 = 0 at time 0, give 77.82
  Hz on the used tones and 2.56 deg on every tone.

The timing estimate moves in steps of 0.25 DAC samples, because every CORDIC
angle is even. The angle starts at 0 or 32768, and ten of the sixteen table
entries, each added or subtracted once, are odd. Between two steps the error
grows with the path, so the largest errors lie just below a step. On each of
the 128 channels of the step search, every change of the estimate between
two grid points is one step of 0.25 up. A change that returns within 1/256
FFT sample would not be seen. The largest error is 0.3285 DAC samples, just
below path 1.4571151 on the used tones, where the estimate is 5.5 against a
true 5.8285. On every tone the largest is 0.3276, just below 1.4568977. The
1/64 grid alone finds at most 0.3125, at 1.453125. The timing bound is not
derived like those of phase and frequency: the CORDIC's 3.79 LSB and the
slope's 0.67 LSB of rounding above would allow 0.56 DAC samples, because
they count every term in full.

The CORDIC was run on every input of magnitude 2^14 to 2^17, and on
1,000,000 random inputs in each octave from 2^17 to the 36-bit limit
(``python3 model/test_model.py --cordic-octaves 8 17 --cordic-random
1000000``). An input with X < 0 is pre-rotated onto (-X, -Y) with the same
error, so the exhaustive part covers the half plane X >= 0, which holds
26.6 x 10^9 inputs from 2^14 to 2^17. The CORDIC is within 4.80 LSB (0.026
deg) of the true angle there, and the worst case is the input (9360,
14035), which gives 10254 for an exact 10249.20. The random inputs above
2^17 are within 3.64 LSB. The rotator was checked exhaustively against an
exact rotation by its ten-bit angle, with every input of 12 bits (-2048 to
2047 in each part) at each of the 1,024 angles (``python3
model/test_model.py --rotator-bits 12``). Before the transmit saturation it
is within 2.86 LSB, and the worst case is the input (2027, -2040) at u =
107, which gives (2848, -378) for an exact (2850.78, -378.65). The 10-bit
inputs of the estimator lanes are within 1.20 LSB (``--rotator-bits 10``).

With ``python3 model/test_model.py --no-derotation`` the phase sum is taken
without the slope, and the test fails on DR-1 as it must. The error is then
180 deg at path 1.5 and 3.9 deg at path 1 without noise. With ``--fault
cordic-short`` the last four CORDIC table entries are 0, and the table
check, the CORDIC checks and the step search fail (12 irregular steps on two
channels of each set of tones with ``--step-search 2``). With ``--fault
cordic-array`` the array form of the CORDIC that the exhaustive and random
runs use stops two stages short, and those runs fail on mismatches with the
model.

4 Tracking and prediction
=========================

The tracked states after the third sounding of a peer, and the prediction
200 us later, are given below (``python3 model/test_model.py``, soundings
1 ms apart at 30 dB).

==================================  ==========
Quantity                            Error
==================================  ==========
Phase                               0.16 deg
Frequency                           4.3 Hz
Timing                              0.05 samples
NCO start phase of the frame        0.48 deg
NCO step                            4.3 Hz
D                                   exact
Frequency, soundings 1 s apart      23 Hz
Covariance against a float filter   0.06 %
==================================  ==========

In the cases, peer 0 of the workload is within 0.14 deg, 4.6 Hz and 0.16
samples after its second sounding, and the leader of the delays case stays
within 0.13 deg and 9.4 Hz through its eight soundings while its timing
steps by up to 125 samples. The workload frames use D = 137 for a leader
9.2 samples late and a step of 17,904 Hz for a leader at 17,909 Hz.

5 Unit vectors
==============

``python3 model/unit_vectors.py`` writes small vector files for the unit
benches into ``build/unit/``. The files are listed below, and their fields
are given at the top of the script.

==================  =============================================================
File                Contents
==================  =============================================================
rotator_table.hex   C[i] and S[i]
rotator_est.hex     estimator rotations, 10-bit in, 11-bit out
rotator_tx.hex      transmit rotations, 12-bit in, saturated 12-bit out
cordic.hex          CORDIC inputs and angles, including every sum of the cases
estimator.hex       T0, T1, F, P, alpha and angles of every case sounding, with
                    each chain's own sums
tracker.hex         every update of the cases and 32 synthetic updates, with all
                    intermediate values and the snapshot words
predict.hex         every transmit prediction of the cases and corner predictions
precomp.hex         NCO phase and rotated samples of the 301-sample frame
delay_words.hex     delay-line words of every frame of the delays case
==================  =============================================================

6 Limits
========

The phase is measured on the sum of the four chains, so a peer whose chain
phases nearly cancel at the carrier gives a weak and noisier phase sum. The
CORDIC never scales its input up, so below a magnitude of 2^14 its error
grows. Over every input of each octave in the CORDIC run of section 3 it is
within 7.01 LSB from 2^13 to 2^14, 12.71 LSB from 2^12 to 2^13 and 146.6
LSB from 2^8 to 2^9. The rotator truncates its angle to ten bits, which
turns every rotation by 0.18 deg less on average, and this shows as a small
negative phase error in the cases with a slope.

The 30 dB bounds of specification 2.8 lie above the largest errors of the
runs of section 3 with a margin, and are not hard bounds: the noise has no
bound, so a sounding can exceed them. The share of soundings that do was
not run.
