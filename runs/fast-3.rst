.. ============================================================================
.. fast-3.rst : slew bound on the SRAM clocks and a setup margin
.. ============================================================================

====================================================
fast-3: strong SRAM clock drivers and 0.1 ns margin
====================================================

1. Change
=========

Three findings of the plan's review on fast-2 were taken up at ``003a80c``
(design review, section 6). The clock step gives the driver of an SRAM
clock pin the strength of an sg13g2_buf_8 when the pin's slew at the slow
corner passes 100 ps, and its report now gives each pin's slew, the length
from driver to pin and any macro left short of its margin (F2, F4). The
grade's settings file (``flow/fast/config.mk``) repairs setup to a margin
of 0.1 ns (F8).

2. Result
=========

In a0 the bank 3 charge RAM's driver went from sg13g2_buf_1 to buf_8, and
its pin's slew from 0.235 ns to 0.058 ns with placement wires. The flow's
final timing and sign-off's are compared below.

======  ==============  ===============  ==============
Layout  Flow setup, ns  Sign-off setup,  Sign-off hold,
                        ns               ns
======  ==============  ===============  ==============
a0      +0.263          (not run)        (not run)
b0      +0.181          +0.043           +0.082
======  ==============  ===============  ==============

b0 was signed off with ``--record``: SIGNOFF PASS, 29 checks passed, with
75.4 mW of power. Its worst setup path was not the flow's::

  Startpoint: u_lane0.decay_step[0]$_DFF_PN0_
  Endpoint: u_decay.decay_factor[8]$_DFF_PN0_
       5  122.4279    1.1667    1.2835    4.5775 v _28388_/Y (sg13g2_nand2_1)
       1   93.6644    1.4160    1.1509    7.0638 ^ _41965_/Y (sg13g2_o21ai_1)
                               -0.6207    7.1289   library setup time
                                           0.0433   slack (MET)

The flow timed the same path at +0.508 ns. Its two weak drivers see 106 and
81 fF in the flow and 122 and 94 fF at sign-off, whose slow corner takes the
nominal extraction's capacitance times 1.12 (and its fast corner times
0.88), where the flow's estimates and repairs use the nominal values at
every corner. The steep delay of a small cell on a long net turned that 15%
into 0.47 ns. The row that ``--record`` wrote was not kept, because fast-4
replaced this layout.
