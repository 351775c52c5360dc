=====================================
place-1: first placement of a0 and b0
=====================================

1. Result
=========

The RTL at ``abbac22`` was synthesized (synth-2), floorplanned with the SRAM
rows, scan-swapped, placed with its eight chains stitched, repaired and
legalized, in about 20 s for each revision on 8 threads. The whole CI target
(placement, constraint checks, timing, equivalence, early sign-off, floorplan
check and pin comparison) took 1 min 34 s. The figures of both revisions are
given below. Timing uses placement-estimated wires and ideal clocks, with the
constraints of the func mode. Hold is before any hold repair.

=======================================  ====================  ====================
Figure                                   a0                    b0
=======================================  ====================  ====================
Die (um)                                 2,124.96 x 1,273.86   2,124.96 x 1,160.46
Core (um)                                2,084.64 x 1,228.50   2,084.64 x 1,115.10
Cell area, no macros (um2)               845,329               843,266
Utilization, macros included             48.5%                 53.3%
Setup WNS, slow corner                   +0.507 ns             +0.580 ns
Setup TNS, slow corner                   0                     0
Hold WNS, fast corner                    -0.207 ns             -0.209 ns
Trial global route usage, overflow       16.9%, 0              18.4%, 0
Scan chains (core, ring)                 6 x 1,266, 732/731    6 x 1,266, 732/731
=======================================  ====================  ====================

Cell area grew by 25% from synthesis: 9,059 scan flops (14.5 um2 more each),
5,543 tie cells for the registers without reset and the constant outputs,
and the port and repair buffers. The clock tree and the hold buffers will add
more, so a0 will pass 50% once they are in.

2. Worst paths
==============

No path fails. The worst setup path of each kind at the slow corner is listed
below, with its stage delays.

==================================================  =======  ==================================================
Path                                                Slack    Stages
==================================================  =======  ==================================================
``u_bank1.u_thermal_ram.u_macro/A_DOUT[5]`` to      0.507    clock to output 5.475, buffer 0.339, wire 0.012,
``u_bank1.thermal_word[5]``                                  setup 0.412, uncertainty 0.200
``u_lane3.partial_decay[31]`` to                    0.89     clock to output 0.343, 34 gates 5.164,
``u_lane3.product_temperature[13]``                          setup 0.347, uncertainty 0.200
``u_core_reset.stages[1]`` to register resets       1.34     recovery through the reset buffer tree, 5.08
==================================================  =======  ==================================================

The SRAM read path binds, as planned. The 256 read-data loads lie on average
24 um from their pins.

3. Checks seen to fail
======================

Each check of the flow was run once on a damaged input and stopped it, with
the lines below.

================================  ==============================================================================================
Fault                             Message
================================  ==============================================================================================
Output delays of the east port    ``FAIL func: check_setup found gaps`` (33 outputs without a delay)
A false path to a missing pin     ``FAIL func: queries match nothing: get_pins u_nowhere.q_reg/D``
A macro moved onto its neighbour  ``illegal macros: ... is PLACED, not fixed; ... overlaps u_bank0.u_charge_ram.u_macro``
An SRAM supply pin left open      ``1 supply pins are not on their net, such as u_bank1.u_charge_ram.u_macro/VDDARRAY!``
South SRAM row turned to R0       ``FAIL macro_rows ... u_bank2.u_charge_ram.u_macro is R0, not MX``
b0 pin moved by 0.42 um           ``FAIL chg_data[0] (west) differs``
================================  ==============================================================================================

4. Not checked yet
==================

Clock tree, hold repair, routing, extracted timing and every sign-off check
beyond the early run are for the next stage. The crossings and structure
checks were run once on the placed netlist through a temporary configuration
and passed. The Metal5 straps over the SRAMs were checked for connection by
the grid check, not for drop.
