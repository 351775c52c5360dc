===================================
synth-1: first synthesis of the RTL
===================================

1. Result
=========

The first synthesis of the complete RTL ran on the working tree ahead of the
RTL commits, with the flow constraints and every register kept under its RTL
name. A second synthesis at ``abbac22`` followed after the last RTL edits.
Both are compared with the plan's estimate in the table below. Areas leave the
eight SRAMs out (395,908 um2). The slack is the synthesis estimate at the
slow corner, with the 0.2 ns uncertainty and 5% derate of the constraints.

===================  ================  ==========  ==========
Figure               Plan estimate     synth-1     synth-2
===================  ================  ==========  ==========
Cells (no macros)    about 23,400      33,821      34,099
Registers            about 7,400       9,019       9,059
Cell area (um2)      (none)            673,793     678,521
Estimated slack      (none)            -0.09 ns    -0.09 ns
===================  ================  ==========  ==========

The plan's figures count flops and other cells before buffering. Registers
are 22% over them, and every one becomes a 63.5 um2 scan flop after the
floorplan, so the placed cell area will exceed the plan's 0.71 mm2.

2. Outline derived from it
==========================

The trial outline takes 1.3 times the synthesized cell area and the macros at
50% utilization. From synth-2 this gives a core of 2,084.64 x 1,228.50 um
(aspect 1.697, 2.561 mm2) with 20.16 um margins in x and 22.68 um in y, so the
die is 2,124.96 x 1,273.86 um. The b0 core keeps the width and takes
1,115.10 um of height (295 of 325 rows).
