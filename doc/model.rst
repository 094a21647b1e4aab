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
maximum over 16 random channels at each of the 97 paths spaced 1/64 FFT
sample apart, from ``python3 model/test_model.py --trials 16 --path-step
64``. Phase is the angle of the chain sum at the carrier, frequency is at
L = 16,000 cycles and 25 kHz, and timing is in DAC samples.

==============  ======  ===========  ==========  ==========
Noise           Path    Phase        Frequency   Timing
==============  ======  ===========  ==========  ==========
none            0       1.72 deg     47.3 Hz     0
none            1       0.14 deg     1.5 Hz      0
none            1.5     0.23 deg     1.5 Hz      0
30 dB           0       1.09 deg     11.8 Hz     0
30 dB           1       1.42 deg     11.8 Hz     0
30 dB           1.5     0.55 deg     9.9 Hz      0.25
none            0..1.5  0.84 deg     28.2 Hz     0.3125
30 dB           0..1.5  1.29 deg     11.8 Hz     0.3125
Bound, none             2.5 deg      60 Hz       0.3125
Bound, 30 dB            2.5 deg      20 Hz       0.375
==============  ======  ===========  ==========  ==========

Without noise a flat channel quantises every tone of a chain to the same
ten-bit value, so its rounding error adds coherently. This is why the
noise-free error at path 0 is the largest. The phase tail at 30 dB comes
from channels whose four chain phases nearly cancel in the sum at the
carrier.

The timing estimate moves in steps of 0.125 DAC samples. Without noise it
errs by 0.25 DAC samples at paths such as 0.5, 1.125 and 1.375 FFT samples,
and by 0.3125 at 1.453125, where the true timing lies halfway between two
steps. A sweep in steps of 1/256 FFT sample with two channels at each path
(``--trials 2 --path-step 256``) gives the same worst case without noise,
and 0.33 DAC samples at 30 dB.

The CORDIC was measured in the run with 300 channels. It is within 3.85 LSB
(0.021 deg) of the true angle for inputs of magnitude 2^14 and more. The
rotator was checked exhaustively against an exact rotation by its ten-bit
angle, with every input of 12 bits (-2048 to 2047 in each part) at each of
the 1,024 angles (``python3 model/test_model.py --rotator-bits 12``). Before
the transmit saturation it is within 2.86 LSB, and the worst case is the
input (2027, -2040) at u = 107, which gives (2848, -378) for an exact
(2850.78, -378.65). The 10-bit inputs of the estimator lanes are within
1.20 LSB (``--rotator-bits 10``).

With ``python3 model/test_model.py --no-derotation`` the phase sum is taken
without the slope, and the test fails on DR-1 as it must. The error is then 180 deg at path 1.5 and
3.9 deg at path 1 without noise.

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
CORDIC never scales its input up, and below a magnitude of 2^14 its error
grows to 9 LSB at 2^12 and 113 LSB at 2^8. The rotator truncates its angle
to ten bits, which turns every rotation by 0.18 deg less on average, and
this shows as a small negative phase error in the cases with a slope.
