.. ----------------------------------------------------------------------
.. interface.rst
.. Bonny-JTA ports, registers and transfer rules
.. ----------------------------------------------------------------------

==========================================
Bonny-JTA Interface Specification
==========================================

1 Ports
=======

All ports are listed below. Inputs are sampled and outputs launched on the
rising edge of the clock named. Every output is driven from a flop.

==============  ===  =====  ========  ====  ==========================================
Port            Dir  Width  Clock     Edge  Description
==============  ===  =====  ========  ====  ==========================================
clk_core        in   1                SW    core clock, 1.0 GHz
rst_core_n      in   1                SW    core reset, active low
clk_tx          in   1                E     converter clock, 320 MHz
rst_tx_n        in   1                E     converter-side reset, active low
pclk            in   1                S     APB clock, 100 MHz
presetn         in   1                S     APB reset, active low
scan_clk        in   1                S     scan shift clock, 100 MHz
scan_mode       in   1                S     selects scan_clk on every tree, bypasses
                                            reset synchronisers
scan_en         in   1                S     scan shift enable
scan_in         in   16     scan_clk  S     scan chain inputs
scan_out        out  16     scan_clk  S     scan chain outputs
tone_valid      in   1      clk_core  N     tone offered
tone_ready      out  1      clk_core  N     tone taken
tone_data       in   128    clk_core  N     chain c: I [32c+15:32c], Q [32c+31:32c+16]
tone_index      in   12     clk_core  N     [11] LTF symbol, [10:0] tone number
tone_peer       in   4      clk_core  N     peer of the sounding
tx_valid        in   1      clk_core  N     sample beat offered
tx_ready        out  1      clk_core  N     sample beat taken
tx_last         in   1      clk_core  N     last beat of a frame
tx_data         in   96     clk_core  N     chain c: I [24c+11:24c], Q [24c+23:24c+12]
tx_start_valid  in   1      clk_core  N     transmit start offered
tx_start_ready  out  1      clk_core  N     transmit start taken
tx_start_time   in   32     clk_core  N     air time of the frame's first sample
tx_time         out  32     clk_core  N     low 32 bits of the time base
dac_valid       out  1      clk_tx    E     DAC word valid
dac_data        out  192    clk_tx    E     chain c: two samples in [48c+47:48c],
                                            earlier sample low, I low in each
psel            in   1      pclk      S     APB select
penable         in   1      pclk      S     APB enable
pwrite          in   1      pclk      S     APB write
paddr           in   12     pclk      S     APB byte address, word aligned
pwdata          in   32     pclk      S     APB write data
prdata          out  32     pclk      S     APB read data
pready          out  1      pclk      S     APB ready
pslverr         out  1      pclk      S     APB error
==============  ===  =====  ========  ====  ==========================================

2 Transfers
===========

2.1 Tone port
-------------

A tone is taken in a cycle in which tone_valid and tone_ready are both
high. tone_ready is low in the cycle after every taken tone, so the port
takes at most one tone every two cycles. Otherwise it is high, except during
core reset and while a sign word that the next tone can need is being
fetched, which is word 0 and the word of the next tone in order. Such a
fetch stalls the port only after core reset, so that a tone can first be
taken at the sixth clk_core edge after rst_core_n rises (sign word 0), and
for at most three cycles after an APB write to one of those two words. A
write to the word after them, which the ingest also holds, is fetched again
without a stall. The
sequence rules are in the specification (Bonny-JTA Joint-Transmission
Aligner, section 2.1).

2.2 Transmit ports
------------------

A transmit start is taken when tx_start_valid and tx_start_ready are both
high, and a beat when tx_valid and tx_ready are both high. tx_start_ready is
high only when no frame is open, the core and clk_tx sides are out of reset,
the clk_tx reference is ready (Bonny-JTA Joint-Transmission Aligner,
section 5.1), the previous frame's last beat has been taken, and fewer than
four accepted frames wait for their start requests. tx_ready is low from the
start until the prediction is done and the zero words are written, and
afterwards low only while the delay lines are full. The beats of a refused
frame, and the remaining beats of a frame cut by rst_tx_n, are taken at one
a cycle and discarded through tx_last. A beat offered with no open frame is
not taken, nor are the remaining beats of a frame cut by rst_core_n.

2.3 DAC bus
-----------

dac_valid is high in each clk_tx cycle that carries a word of a frame, and
dac_data is 0 whenever dac_valid is low.

A frame leads its samples with 2 floor(D / 2) + s zero samples, where the
shift s of 0 or 1 follows from the phase of clk_tx (Bonny-JTA
Joint-Transmission Aligner, section 4.3). Its sample 0 is due at
R + D x 1.5625 ns, with R in PRED_TIME. The first word of an on-time frame
leaves at a clk_tx edge within 2.58 ns of R, and its sample 0 within the
tolerance of the specification (Bonny-JTA Joint-Transmission Aligner,
section 4.3).

2.4 APB
-------

The APB port follows APB3 with wait states. The ID register is answered
from pclk in the access phase. Every other register lives on clk_core and
is reached through a toggle handshake. Such an access completes between four
and eight pclk cycles after its access phase begins. A PEER_SEL write
completes once its snapshot is taken (section 3), within the same bound.
An access to an address that is not listed completes in its first
access cycle with pslverr high and prdata 0. A write to a read-only
register is ignored without an error.

While the core is in reset, as seen through the core reset's synchroniser in
the pclk domain, an access to a core register completes in its access phase
with pslverr high, prdata 0 and no effect. An access already in flight when
the core enters reset completes the same way. It is never reported done
without its effect (design-review finding DR-6). A SIGN write may still have
been written into the table, which the reset does not clear.

ERRORS_RC and TX_ERRORS_RC are read-and-clear aliases of ERRORS and
TX_ERRORS on clk_core. A read of an alias returns the fields of its
register and clears both counts of that register in the clk_core cycle in
which the core takes the read data for the APB, so the value read and the
clear are one event. An error event in that cycle is counted after the
clear, and the count then reads 1. An event in an earlier cycle is part of
the value read. A saturated count restarts from 0 when it is cleared. A
write to an alias completes without an error, returns prdata 0 and is
ignored. The two low address bits are not decoded, so byte offsets 0x080
to 0x083 reach ERRORS_RC and 0x084 to 0x087 reach TX_ERRORS_RC, and a read
of any of them clears. Both addresses answered differently before release
1.1, as listed below.

=======  ======================================  ==============================================
Access   Release 1.0                             Release 1.1
=======  ======================================  ==============================================
Read     completes in the first access cycle     completes four to eight pclk cycles after its
         with pslverr high and prdata 0          access phase begins, with pslverr low and the
                                                 counts in prdata, and clears the counts
Write    completes in the first access cycle     completes four to eight pclk cycles after its
         with pslverr high, no effect            access phase begins, with pslverr low and
                                                 prdata 0, no effect
=======  ======================================  ==============================================

The cycles of an alias read are named as follows. P0 is the pclk edge that
ends the setup phase, P1 to P4 are the pclk edges of the access phase, and
P-1 and P-2 are the two edges before P0. C1 is the first clk_core edge after
P0. The core's request synchroniser takes the toggle at C1, the core starts
the access at C3, and at C4 it takes the read data and clears the counts.
The acknowledge is seen on pclk at P2, pready rises after P3 and the
transfer completes at P4. Because C1 lies 0 to 1 ns after P0, C3 lies 2 to 3
ns and C4 3 to 4 ns after it. The toggle's path into the synchroniser may
take up to 1.0 ns (Bonny-JTA Specification, section 6.3), so in silicon, and
in a simulation with delays, the toggle is taken at C2 whenever it reaches
the synchroniser after the capture window of C1. The start and the clear
then move to C4 and C5. The clear edge is C4, or C5 after such a late
capture, and it decides which events are in the value read. The transfer
still completes at P4. In RTL simulation the toggle is always taken at C1.

A reset asserts asynchronously, so a reset asserted before an edge is seen
at that edge. The effect of presetn alone on an alias read is listed below,
by the time at which presetn is asserted.

===================================  ==================================  ====================================
presetn                              Counts                              APB transfer
===================================  ==================================  ====================================
released between P-2 and P0          kept until the read, which clears   taken at the first edge after the
                                     them                                pclk side leaves reset, completes at
                                                                         P5 or P6 with the counts
low at P0                            kept                                not taken, pready stays 0
asserted after P0, before C3         kept                                abandoned, pready stays 0
asserted from C3 to C4               cleared at C4 and lost; in silicon  abandoned
                                     the outcome is free (1 ns)
asserted from C4 until P3            cleared at C4 and lost              abandoned
asserted after P3                    cleared at C4 and returned          completed at P4 with the counts;
                                                                         pready falls at the first pclk
                                                                         edge of the reset
===================================  ==================================  ====================================

Thus presetn asserted within 2 ns of P0 keeps the counts, and presetn
asserted from 4 ns after P0 until P3 loses them. A count lost this way is
the whole interval up to the clear. Events after the clear are counted as
usual and returned by the next alias read. presetn never clears the counts
itself. The 40 ns minimum of presetn clears the request toggle at the first
pclk edge of the reset and passes the cleared value through the core's
synchroniser at least 28 ns before the core half leaves reset, so an
interrupted read never clears the counts a second time on its own.

The master must hold psel low while presetn is asserted, as APB requires
of a bus in reset. If psel and penable stay high through the reset, the
block takes the held access phase again at the first pclk edge after its
pclk side leaves reset (the first row of the table). The read is then
executed again, clears the counts a second time, and completes with
pslverr low and only the events counted since the first clear.

The effect of rst_core_n alone is listed below. The pclk side registers the
output of its synchroniser of the core reset once before using it, so it
sees the core reset from the second pclk edge after its assertion until the
third pclk edge after rst_core_n rises. Every pclk register of the
handshake and the response sees it at the same edge.

===================================  ==================================  ====================================
rst_core_n                           Counts                              APB transfer
===================================  ==================================  ====================================
asserted before P-1, or released     restart from 0 with the reset       pslverr high and prdata 0,
between P-3 and P0                                                       completes at P2
asserted after P-1 and first seen    restart from 0 with the reset, and  pslverr high and prdata 0,
at P1, P2 or P3                      the counts before it are lost,      completes at P3, P4 or P5
                                     whether or not C4 has passed
asserted after P2                    cleared at C4 and returned, then    completed at P4 with the counts
                                     restart from 0 with the reset
===================================  ==================================  ====================================

An alias read that completes with pslverr has therefore lost the counts of
its interval, while one that presetn abandons may have lost them, and no
register shows which. A core reset asserted inside the capture window of a
pclk edge can be taken at that edge or the next, so near P2 the last two
rows of the rst_core_n table are free, and a release near P-3 can be seen
one edge later. These two windows are as wide as a flop's setup and hold window, not
a clock cycle.

3 Registers
===========

The registers are listed below. Addresses are byte offsets. Reset values
apply after rst_core_n, except ID. Unused bits read 0. Type RC is a
read-and-clear alias (section 2.4).

=======  =============  ====  ==========  =================================================
Offset   Name           Type  Reset       Fields
=======  =============  ====  ==========  =================================================
0x000    ID             RO    0x4A544131  block identifier
0x004    STATUS         RO    0           [15:0] UPDATES, peer updates since reset, wraps;
                                          [16] BUSY, an update or prediction in progress
0x008    ERRORS         RO    0           [15:0] SEQUENCE, soundings abandoned;
                                          [31:16] REFUSED, transmit starts refused;
                                          both saturate and count from the last core
                                          reset or ERRORS_RC read
0x00C    LEADER         RW    0           [3:0] peer used for transmit prediction
0x010    PEER_SEL       RW    0           [3:0] peer for readback; a write takes a snapshot
0x014    RX_LATENCY     RW    0           [15:0] receive latency in clk_core cycles
0x018    TX_LATENCY     RW    0           [15:0] DAC pins to air in clk_core cycles
0x01C    FREQ_SCALE     RW    0x00041893  [19:0] round(2^32 / L), L = 16,000 at reset
0x020    R_PHASE        RW    0x00008000  [30:0] phase measurement noise
0x024    R_FREQ         RW    0x00000080  [30:0] frequency measurement noise
0x028    R_TIMING       RW    0x00000004  [30:0] timing measurement noise
0x02C    Q_PHASE        RW    0x00000010  [30:0] phase process noise per 1,024 cycles
0x030    Q_FREQ         RW    0x00000001  [30:0] frequency process noise per 1,024 cycles
0x034    Q_TIMING       RW    0x00000001  [30:0] timing process noise per 1,024 cycles
0x038    LAST_LATENCY   RO    0           [15:0] cycles from the last sounding's symbol 1
                                          tone 2047 to its state write
0x03C    TX_ERRORS      RO    0           [15:0] LATE, frames not started at their start
                                          count; [31:16] UNDERRUN, frames whose delay
                                          line ran empty inside them; both saturate
                                          and count from the last core reset or
                                          TX_ERRORS_RC read
0x040    SNAP_PHASE     RO    0           phase of the snapshot peer
0x044    SNAP_FREQ      RO    0           freq
0x048    SNAP_TIMING    RO    0           timing
0x04C    SNAP_STAMP_LO  RO    0           stamp[31:0]
0x050    SNAP_STAMP_HI  RO    0           [15:0] stamp[47:32], [16] valid, [23:20] peer
0x054    SNAP_PPP       RO    0           Ppp
0x058    SNAP_PPF       RO    0           Ppf
0x05C    SNAP_PFF       RO    0           Pff
0x060    SNAP_PTT       RO    0           Ptt
0x064    SNAP_PPT       RO    0           Ppt
0x068    SNAP_PFT       RO    0           Pft
0x070    PRED_STEP      RO    0           NCO step of the last taken start
0x074    PRED_PHASE     RO    0           NCO start phase of the last taken start
0x078    PRED_DELAY     RO    0           [7:0] D, [8] refused
0x07C    PRED_TIME      RO    0           R[31:0], due time of stream position 0 at the
                                          DAC pins
0x080    ERRORS_RC      RC    0           fields of ERRORS; a read clears both counts
0x084    TX_ERRORS_RC   RC    0           fields of TX_ERRORS; a read clears both counts
0x400    SIGN0..SIGN63  WO    none        bit b of SIGNw is s_k for tone k = 32w + b;
..0x4FC                                   reads return 0
=======  =============  ====  ==========  =================================================

A write to PEER_SEL copies the named peer into the snapshot registers and
completes only once the copy is in place, so every SNAP read that begins
after the write has completed shows that peer. The copy is read beside a
running update or prediction but never across an update's write of the
peer's words, so it shows the peer either wholly before or wholly after an
update, never a mix. The registers then hold until the next PEER_SEL write
or core reset. The snapshot of a peer that is not valid reads
valid = 0 with the stored words, which are undefined after power-up.

The PRED registers are written at the end of every prediction, taken or
refused.

4 Contention
============

Requests that can meet on one resource, and the outcome, are listed below.

===================================  =========================================================
Requests                             Outcome
===================================  =========================================================
PEER_SEL write and an update of the  The snapshot is taken before or after the update's write
same peer                            of the peer; the order is free. The PEER_SEL write
                                     completes once the snapshot is taken.
Transmit start and an update         The one that reaches the tracker second waits. An update
                                     waits at most one prediction, within its 600 cycles.
Ingest sign fetch and tracker read   The ingest has priority. The tracker waits a cycle.
SIGN write and tracker write         The tracker has priority. The APB write waits.
SIGN write during a sounding         A tone uses the table as it stood when its 64-tone word
                                     was fetched. A write to a word that the ingest holds
                                     causes a refetch, and only the next tone's word stalls
                                     the port for it.
Core register write and core reset   The write completes with pslverr and has no effect. A
                                     SIGN write may still have been written into the table,
                                     which the reset does not clear.
APB access and presetn               The access is abandoned. Both halves of the handshake
                                     are cleared. A write that presetn abandons may or may
                                     not take effect. An alias read loses its counts when
                                     presetn asserts from C3 until P3; from C3 to C4 the
                                     outcome is free in silicon (section 2.4).
Write to FREQ_SCALE, RX_LATENCY,     Each setting is read once per operation, so the
R_PHASE to Q_TIMING, LEADER or       operation uses the old or the new value. A prediction
TX_LATENCY and an update or a        reads TX_LATENCY twice and may use one value for R and
prediction that reads it             the other for its refusal.
Two starts in one frame              Impossible: tx_start_ready stays low until tx_last.
Start count reached while a frame    The next frame's first word leaves two clk_tx cycles
plays                                after the current frame's last word taken from the
                                     line, and TX_ERRORS.LATE counts it.
TX_ERRORS read and a count           The read returns the value before or after the
                                     increment; the order is free.
ERRORS_RC read and a SEQUENCE or     An event in the clk_core cycle that ends at the clear
REFUSED event                        edge (C4, or C5 after a late capture of the toggle) is
                                     counted after the clear, so the count reads 1. An
                                     earlier event is in the value read. No event is lost
                                     or counted twice.
TX_ERRORS_RC read and a late or      The frame is counted in the value read or after the
underrun frame                       clear; the order is free. It is counted once.
ERRORS read and ERRORS_RC read       The bus orders them. ERRORS returns the counts since
(TX_ERRORS and TX_ERRORS_RC alike)   the last alias read before it. A driver that reads
                                     only ERRORS sees its count fall after another agent's
                                     alias read (ERRORS 5, ERRORS_RC 7, then ERRORS 1), so
                                     a difference of two reads wraps, and a count
                                     saturated at 0xFFFF restarts from 0. Software that
                                     reads an alias must be the only reader of those counts.
Alias read and rst_core_n            The counts restart from 0. The read returns them only
                                     if rst_core_n asserts after P3 (section 2.4).
rst_tx_n and a TX_ERRORS count       A late frame is counted at most 1 ns after its first
                                     word leaves, and an underrun at most 7 ns after its
                                     first missing word was due. If rst_tx_n asserts from
                                     two clk_tx cycles before that word to the count, the
                                     count may be lost, and the reset cuts the frame.
===================================  =========================================================
