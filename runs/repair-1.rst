.. ============================================================================
.. repair-1.rst : repair buffers of the signed-off layouts by reason
.. ============================================================================

=====================================================
repair-1: repair buffers and inverters by reason
=====================================================

1. Cause
========

The routed layouts of signoff-4 hold 6,015 repair buffers and inverters in
a0 and 5,893 in b0, beside 108 port buffers, while setup ends with +0.725
and +0.700 ns of slack. Setup is not what placed most of them. The setup
repair behind the clock tree, called with a setup margin of 0 and a hold
margin of 0.1 ns, found no violation and took out more buffers than it put
in, 1,243 against 641 in a0 and 978 against 463 in b0 (SFSCHED log excerpts,
section 9).

Most of the cells build fanout trees. The kit's Liberty sets
``default_max_fanout : 8``, and sign-off's electrical check holds every net
of an IHP layout to it. Synthesis built the trees with 1,697 buffers, but
none of them reaches the layout. The floorplan's setup repair, timed on the
Liberty's wire-load model, takes out 1,233 buffers and puts in 1,481, and
global placement removes every buffer left, 1,237 in the a0 log. The trees
are then rebuilt by the timing-driven passes of global placement, the repair
after placement and the repair after global routing. Their a0 logs report
607 buffers put into 587 nets and 299 into 299 nets (SFSCHED log excerpts,
section 9).

Two nets dominate. ``scan_en`` reaches 9,070 pins (the SCE pins of 9,059
flip-flops and three clock gates, and eight scan-out gates), and the core
reset reaches 4,438 RESET_B pins from the reset synchronizer's bypass mux. Beside them, 621 other nets in a0 (619 in b0)
have more than eight loads. A tree that drives n pins with at most eight
loads on every net needs at least (n - 8) / 7 buffers, rounded up, so the
kit's rule alone asks for 3,447 cells in a0 and 3,408 in b0.

The hold cells serve the SRAM inputs first, where the fast-corner hold time
left -0.552 ns in a0 before repair. HOLD_SLACK_MARGIN = 0.1 applies to every
end, so flip-flop inputs and output ports were padded as well.

2. Count by reason
==================

Each repair cell of the final layouts was traced from its input back to the
first cell that is not a repair cell, and forward to the pins that it
serves. The counts are given in the following table. The minimum is the
least count that the fanout rule allows for the same pins.

==================================================  ============  ============
Reason                                              a0            b0
==================================================  ============  ============
Fanout 8, ``scan_en`` tree (minimum 1,295)          1,639         1,626
Fanout 8, core reset tree (minimum 633)             842           800
Fanout 8, other nets (minimum 1,519 a0, 1,480 b0)   2,203         2,209
Setup, slew and capacitance, nets of 8 loads        517           525
or fewer
Capacitance, buffers named for it                   0             2
Long wire                                           0             0
Hold, SRAM inputs                                   602           626
Hold, flip-flop inputs                              172           77
Hold, output ports                                  40            28
Repair buffers and inverters                        6,015         5,893
Port buffers                                        108           108
Synthesis buffers left (1,697 made)                 0             0
Synthesis inverters left (2,380 made)               2,050         2,084
==================================================  ============  ============

The repair after placement itself reported few limits broken on the placed
a0: 2 slew, 15 fanout and 5 capacitance violations, 40 nets ahead of reset
or SRAM pins and 5 SRAM input nets with slow edges, out of the 587 nets that
it buffered. The log of the repair after global routing gives no reasons.
The placer's two timing-driven repair passes added 30,237 um2 (+3.61%) of
cells and are kept, because ``-keep_resize_below_overflow`` stays at its
default of 1.

The flow sets no SLEW_MARGIN, CAP_MARGIN, MAX_WIRE_LENGTH or
SETUP_SLACK_MARGIN, and TNS_END_PERCENT = 100 had nothing to act on. None of
the counts comes from a margin of these settings.

3. Trials
=========

The trials ran on copies of the a0 databases in ``build/size``, at 2
threads and with the constraints of signoff-4 unless a row says otherwise.
The placement trials ran global placement and the repair after it by hand,
with the flow's arguments, and the floorplan trial ran the flow's own steps
from the floorplan to the repair after placement in that folder, where the
same steps without the change gave the flow's 38,525 cells. No trial went
on to routing. The results are listed below.

==========================================  =============  =============  ==============
Trial                                       Input          Cells after    Flow's figure
                                                           placement
==========================================  =============  =============  ==============
Global placement and its repair, as flown   3_2_place_iop  38,525         38,525
``-keep_resize_below_overflow 0``           3_2_place_iop  38,912         38,525
REMOVE_ABC_BUFFERS = 1, floorplan to        1_synth        38,702         38,525
repair after placement
==========================================  =============  =============  ==============

Without the placer's kept passes, the repair after placement found 253
slew, 451 fanout and 128 capacitance violations and put in 4,873 buffers
instead of 607. Removing the synthesis buffers at the floorplan, in place
of the floorplan's setup repair on wire-load timing, cost 177 cells. Both
settings are therefore not proposed.

The hold trials ran the clock tree and ``flow/cts_repair.tcl`` on a copy of
``3_place.odb``, once with the constraints of signoff-4 and once with
``constraints/flow.sdc`` as it is now, which adds 0.1 ns of hold uncertainty
at the SRAM clock pins and times the resets for hold. The SRAM slack is the
worst hold slack at the SRAM inputs with the constraints' 0.05 ns
uncertainty restored. The cells are all instances after the repair.

==================  ====================================  ==========  =========  ===========
Constraints         Hold setting                          Hold cells  Cells      SRAM slack
==================  ====================================  ==========  =========  ===========
signoff-4           HOLD_SLACK_MARGIN 0.1, as flown       615         40,288     0.10 ns
signoff-4           HOLD_SLACK_MARGIN 0                   470         40,143     0.04 ns
signoff-4           margin 0, 0.15 ns at the SRAM pins    618         40,342     0.16 ns
now                 HOLD_SLACK_MARGIN 0.1                 681         40,456     0.15 ns
now                 HOLD_SLACK_MARGIN 0                   595         40,370     0.08 ns
now                 margin 0, 0.2 ns at the SRAM pins     606         40,160     0.20 ns
==================  ====================================  ==========  =========  ===========

The first row gives the flow's own figures for the clock tree stage (615
hold buffers, 40,288 instances). With the constraints of signoff-4, moving
the margin onto the SRAM pins saved nothing, because the SRAM inputs took
all that the flip-flops gave back. With the constraints as they are now, it
saved 75 hold cells and 296 cells in all. The 221 other cells came from the
same repair call and were not traced.

4. Proposed changes
===================

The fanout trees stay, because sign-off checks the limit of 8. They hold
about 1,240 cells in a0 above the minimum, mostly inverter pairs and timing
splits. No flow setting was found that removes them, and none was tried
beyond the two above.

The 0.1 ns hold margin is needed at the SRAM inputs, whose final slack is
only 45 ps in a0 and 39 ps in b0, but not at the flip-flops and ports.
``constraints/flow.sdc`` now repairs the SRAM inputs against 0.1 ns of hold
uncertainty (``get_pins */A_CLK``, 8 pins), 50 ps more than the other ends,
on top of HOLD_SLACK_MARGIN = 0.1. The proposal is to move the margin into
that uncertainty, 0.2 ns at the SRAM clock pins, and to set
HOLD_SLACK_MARGIN to 0 in ``flow/config.mk``. The SRAM inputs then keep
their target and the other ends aim at 0. In the trial this gave 606 hold
cells behind the tree instead of 681 and 296 fewer cells there, with 0.20 ns
at the SRAM inputs. The repair after global routing, which added 199 hold
cells in a0 at signoff-4, was not tried. The change is expected to save
about 100 to 300 placed cells in a0, well under 1% of them.

The change was not made for release 1.0. The flip-flop and port ends lose
hold between the flow's repair and sign-off too, because sign-off's
extraction reads hold about 20 ps below the flow's, and a margin of 0.03 ns
has left nothing at sign-off on this kit before. With a margin of 0 those
ends would aim at a slack that sign-off reads below zero, for a saving under
1% of the cells. The worst hold path of release-2 is already a port-to-flop
path in the scan modes (+0.068 ns in a0), not an SRAM input. The setting
stays at 0.1, as a margin that the extraction difference needs.

5. Not checked
==============

No trial was routed or signed off, and b0 was not tried. The reasons for the
buffers of the repair after global routing are not in its log.
