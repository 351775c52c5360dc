.. ============================================================================
.. integration.rst : notes for placing SFSCHED in the chip
.. ============================================================================

===========================
SFSCHED integration notes
===========================

1. Block
========

SFSCHED is a hard block, ``sfsched``, that sits between the pattern
decompressor on its west side and the deflection sequencer on its east side.
It is delivered from one netlist in two outline revisions, a0 and b0, which
differ only in the height of the north edge. Its ports and behaviour are
given in the SFSCHED interface specification, and its floorplan, grid and
clocking in the SFSCHED design specification. The outlines, frozen with the
RTL, are given below with the utilization of the signed-off layouts (run
signoff-4).

.. table:: Outlines

   ==========  ========================  ========================  ============
   Revision    Die                       Core                      Utilization
   ==========  ========================  ========================  ============
   a0          2,124.96 x 1,273.86 um    2,084.64 x 1,228.50 um    49.5%
   b0          2,124.96 x 1,160.46 um    2,084.64 x 1,115.10 um    54.4%
   ==========  ========================  ========================  ============

2. Pins
=======

The pins are grouped by side as listed below. Their exact shapes and
coordinates are those of the LEF.

.. table:: Pins by side and layer

   =======  ================================================  ========
   Side     Pins                                              Layer
   =======  ================================================  ========
   west     chg_valid, chg_ready, chg_data[47:0]              Metal3
   east     pick_valid, pick_ready, pick_data[31:0]           Metal3
   north    ring_in[7:0], ring_out[7:0], ring_shift,          Metal4
            ring_commit, ring_busy
   south    core_clk, ring_clk, core_rst_n, ring_rst_n,       Metal4
            test_mode, scan_en, scan_in[7:0], scan_out[7:0]
   =======  ================================================  ========

The west and east pins lie within the central band of b0. The clock, reset and
scan pins enter through the gap in the south macro row, and the ring pins
through the gap in the north row.

Every data port is registered at the block edge. The port budgets are those
of the SFSCHED interface specification, section 2. The block is timed with a
sg13g2_buf_4 driving each input and 10 fF on each output.

3. Clocks
=========

``core_clk`` runs at 144 MHz and ``ring_clk`` at 25 MHz. The two are
asynchronous, and no phase relation between them is needed. The block takes
each crossing through its own synchronizers. The Liberty views count from the
clock pins, with the block's clock tree inside their arcs.

4. Resets
=========

Both resets are asynchronous at the pins and active low. The minimum lengths,
the clocks that must run during each and the effect of each are given in the
SFSCHED interface specification, section 6. At power-up both resets must be
asserted with both clocks running. They may be released in either order.

The core synchronizes ``core_rst_n`` in assertion as well as in release, so
the west and east links keep working for two ``core_clk`` edges after the
pin falls. A transfer on those edges is lost with the reset.

5. Register ring
================

The blocks of the ring are chained from ``ring_out`` to ``ring_in``, and the
ring master drives ``ring_shift`` and ``ring_commit`` of every block. The
commit handshake and the frame are given in the SFSCHED interface
specification, section 4.

After a commit, the ring master must wait until ``ring_busy`` of every block
on the ring has fallen before the next shift or commit. A block ignores
shift and commit while its ``ring_busy`` is high, so a shift issued earlier
would move the bytes of the other blocks but not its own, and the frame
would be split. ``ring_busy`` is also high during a ring reset and until the
handshake is idle after it. While the core is held in reset, a commit waits
for the reset to end and ``ring_busy`` stays high until then.

6. Power
========

The supply pins VDD and VSS are the block's vertical TopMetal1 straps, 2.2 um
wide, with one of each every 75.6 um. The
chip joins them with its own TopMetal2 straps, with TopVia2 at each crossing,
and must cross every block strap at least once. TopMetal2 above the block is
free for the chip. Signals inside the block use Metal1 to Metal5, and the
chip must not route over the block on any layer from Metal1 to TopMetal1.

The block's static IR drop is held to 2% of the supply on each rail,
measured from the crossings of the chip's straps. The drop in the chip's own
grid up to those crossings comes on top of it.

7. Revision b0
==============

Revision b0 loses a full-width strip at the north edge, about 102 um high
(estimate), to the shot buffer above it. The west, east and south pins keep
exactly their a0 coordinates. The north pins keep their x coordinates and move
down with the north edge. The pin comparison script checks that the west, east
and south pins of the two layouts are identical. The RTL, netlist and
constraints are the same in both revisions, but the layouts differ, so each
revision has its own GDS, LEF, Liberty and SPEF.

8. Hand-off views
=================

The views of each revision are built from its final layout with
``make views-handoff REV=a0`` (or ``b0``) and are written to
``build/views/REV``. They are rebuilt only when the layout or the
constraints change. The files are listed below.

.. table:: Hand-off views

   ========================  ====================================================
   File                      Content
   ========================  ====================================================
   ``sfsched.gds``           final layout, with the cells and the SRAMs merged
   ``sfsched.lef``           abstract with the die size, every signal pin on its
                             side and layer, VDD and VSS on TopMetal1, and
                             obstructions over Metal1 to TopMetal1
   ``sfsched_slow.lib``      timing model at 1.08 V and 125 C
   ``sfsched_typ.lib``       timing model at 1.20 V and 25 C
   ``sfsched_fast.lib``      timing model at 1.32 V and -40 C (SRAMs at -55 C)
   ``sfsched.v``             final netlist with scan and the clock tree, without
                             fill and tap cells
   ``sfsched_slow.spef``     parasitics of the final layout, capacitance x 1.12
   ``sfsched_typ.spef``      parasitics of the final layout, nominal
   ``sfsched_fast.spef``     parasitics of the final layout, capacitance x 0.88
   ``sfsched.sdc``           functional mode as signed off, written flat
   ========================  ====================================================

The abstract carries no antenna figures. To keep the chip's wires on the
input pins within the kit's antenna ratio, each input whose net reaches a
gate has an ``sg13g2_antennanp`` diode on that net, beside the gate nearest
to its pin. The unread inputs ``chg_data[46:34]`` reach no gate and have
none. The gates that the block's outputs drive are in the chip, and their
diodes must be placed there.

The layout holds no metal or active fill, so its density rules were not
checked. The chip's fill step must cover the block's area on every layer,
and the block's timing must then be checked again with the fill in its
extraction, because the SPEF delivered here has none.

Each timing model describes the functional mode. It is written with only its
own corner's libraries loaded, because a model written with several corners
loaded takes the slow corner's clock-to-output, and that would hide hold
misses in the chip. The models are timed without the input driving cells of
the functional constraints. A driving cell on a clock pin would otherwise be
counted into every arc, and the chip drives the pins with its own cells.

The layout is extracted once with the kit's nominal rules. The slow and fast
SPEF files carry the same wiring with the capacitance unit scaled by 1.12 and
0.88, which is the spread at which sign-off times those corners. The
timing model of each corner is written from its own SPEF.

In ``sfsched.sdc`` the port budgets are referenced to the clock pin of one
register near the mean clock arrival (``-reference_pin``). The file keeps the
``sg13g2_buf_4`` drivers and the 10 fF loads of section 2. The shift and
capture modes are not modelled. Their constraints are kept by mode with the
RTL.

9. Scan test
============

In scan test ``test_mode`` is held at 1. ``scan_en`` is 1 while the chains
shift and 0 for capture. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``, and their lengths are given in the SFSCHED design
specification, section 11. The chains shift at 25 MHz on ``core_clk``. The
ring domain then runs on ``core_clk`` through the block's test clock mux, so
``ring_clk`` is not used. The reset synchronizers are bypassed in test mode,
and both reset pins must be held high while the chains shift. The scan
inputs and outputs, and the resets in test mode, are timed with a fifth of
the core_clk period outside the block, 8 ns at 25 MHz.

In operation ``test_mode`` and ``scan_en`` must be held at 0, and
``scan_in`` should be tied low. ``scan_out`` may be left open.
