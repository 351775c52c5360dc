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
clocking in the SFSCHED design specification. The planned outlines are given
below. They are estimates until the outline is frozen.

.. table:: Planned outlines

   ==========  ======================  ======================  ============
   Revision    Die                     Core                    Utilization
   ==========  ======================  ======================  ============
   a0          1,979.5 x 1,181.9 um    1,939.2 x 1,141.6 um    50%
   b0          1,979.5 x 1,079.8 um    1,939.2 x 1,039.5 um    55%
   ==========  ======================  ======================  ============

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

The Makefile builds the views below for each revision from a clean checkout.

.. table:: Hand-off views

   ==========  ============================================================
   View        Content
   ==========  ============================================================
   GDS         layout with the cells and the SRAMs merged
   LEF         abstract with the size, pins, supply straps and obstructions
   Liberty     timing model of the func mode at the slow, typical and fast
               corners
   netlist     final Verilog netlist, with scan and the clock tree
   SPEF        parasitics extracted from the final layout, for each RC
               corner
   SDC         constraints of the func, shift and capture modes, as signed
               off
   ==========  ============================================================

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
