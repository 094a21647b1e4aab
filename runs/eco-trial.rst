.. ----------------------------------------------------------------------
.. eco-trial.rst
.. ECO stage tried on the routed database of run input-hold
.. ----------------------------------------------------------------------

=========================
Run eco-trial
=========================

This run tried the ECO stage (``flow/eco.tcl``, physical design notes
section 7.5) on the routed database of run ``input-hold`` (frozen RTL of
commit 8170660), before any closure run reached routing. That run left
small hold misses that the flow's one-SDC repair does not see: func FF
-2.0 ps, shift SS -9.9, TT -6.1 and FF -11.2 ps. The stage ran four
times, at four and then eight threads, and worked on the fourth.

1 Attempts
==========

The first attempt stopped on a missing setting. The second and third
rerouted only the nets of the 32 added and resized cells over the old
wires, and the detailed router crashed after its first iteration each
time:

.. code-block:: text

   Error: u_precomp/g_rotator\[0\].u_rotator/_05555_ 2 pin not visited #guides = 7
   Error: checkConnectivity break, net apb_clk
   Error: checkConnectivity break, net clk_tx
   Segmentation fault

The nets named were not touched by the ECO. The second attempt had also
sourced the platform's global-route settings again, which set the clock
layer range of the present configuration (M6 and M7) on a database routed
with M4 and up. Without that line the third attempt crashed the same way.
The fourth attempt routes every signal net again along the updated
guides, as the stage now does, and is the one reported below. A run of
the flow stopped at the same time in its detailed routing: the two
routers together took more memory than the machine has, and the kernel
ended the flow's (run ``tree-feeds``).

2 Result
========

The repair in six scenes found 31 hold endpoints and one slew violation:

.. code-block:: text

   [INFO FLW-0960] before shift_FF  min worst slack -12.0 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0046] Found 31 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0962] 114767 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 25 minutes at eight threads and 21.6 GB, and ended
with no marker. The whole stage took 42 minutes. The worst slack of each
mode and corner before and after is listed below, in ps. The figures
before are the stage's own report. Its own report after routing read the
clocks as ideal (setup -367.6 ps at SS), so the figures after come from a
fresh session for each mode and corner on the result (``report_load.tcl``
with the stage's SPEF and the constraints of that commit); TT was not
read there.

==========  ==============  ==============  ==============  ==============
Mode        Setup before    Setup after     Hold before     Hold after
==========  ==============  ==============  ==============  ==============
func SS     -36.9           -37.3           +28.3           +38.7
func TT     +159.7          not read        +12.7           not read
func FF     +212.4          +197.7          -0.7            +4.1
shift SS    +864.2          +864.5          -9.9            +35.4
shift TT    +906.9          not read        -8.8            not read
shift FF    +927.5          +925.6          -12.0           +4.1
==========  ==============  ==============  ==============  ==============

Every hold miss closed, and the setup at SS on the tone inputs stayed where
it was, since the stage repairs with no loss of setup. The stage now
propagates the clocks again before its closing report. This database was
not signed off, because the closure run rebuilds the block on the new
RTL.
