==========================================
route-1: first routed layouts of a0 and b0
==========================================

1. Result
=========

Both revisions were taken from the synthesized netlist to GDS with the shared
ties of ties-1 and the tree of cts-1, on 4 threads each. Every stage ran
without a stop. The stages from the floorplan to the GDS take about 55 s for
one revision, 13 s of it in the clock tree and its repair, 6 s in global
routing, 5 s in detailed routing and 10 s in the GDS merge. Rebuilding both
layouts from the floorplan gave databases with the same checksums.

Sign-off was run on both routed layouts with the checks slack, electrical,
placement, macros, grid, routing, antenna and clocks, and all passed. The
figures are given below. Timing figures are worst slacks over the func,
shift and capture modes. The flow's own figures come from one nominal
extraction, and sign-off's from its maximum RC at the slow corner and
minimum RC at the fast one.

=======================================  ====================  ====================
Figure                                   a0 (route-a0-2)       b0 (route-b0-2)
=======================================  ====================  ====================
Placed cells (sign-off)                  40,775                40,477
Cell area, no macros (um2)               870,848               868,403
Utilization, macros included             49.5%                 54.4%
Clock buffers                            1,752                 1,584
Hold buffers (tree stage, global route)  615, 197              585, 146
Setup WNS, slow corner, flow             +0.747 ns             +0.716 ns
Setup WNS, slow corner, sign-off         +0.629 ns             +0.702 ns
Setup TNS                                0                     0
Hold WNS, fast corner, flow              +0.066 ns             +0.068 ns
Hold WNS, fast corner, sign-off          +0.045 ns             +0.043 ns
Global route usage, overflow             17.6%, 0              19.2%, 0
Router violations after routing          0                     0
Antenna nets, found in routing, left     96, 0                 101, 0
Clock latency, skew (sign-off, slow)     1.96 ns, 0.167 ns     1.78 ns, 0.174 ns
Port register skew, clock slew           0.086 ns, 54 ps       0.087 ns, 59 ps
Signal wire (um)                         2,268,169             2,226,797
=======================================  ====================  ====================

The router cured the antenna nets during detailed routing by moving wire to a
higher layer (119 and 132 jumpers) and one diode in a0. No signal wire lies on
Metal1 or above Metal5.

2. Worst paths
==============

The worst paths at sign-off are listed below.

========  =====================================================  =================================================  ========
Layout    Check                                                  Path                                               Slack
========  =====================================================  =================================================  ========
a0        setup, func, slow                                      ``u_lane2.decay_step[4]`` to                       +0.629
                                                                 ``u_decay.decay_factor[43]``
a0        hold, every mode, fast                                 ``u_bank2.thermal_data[0]`` to                     +0.045
                                                                 ``u_bank2.u_thermal_ram.u_macro/A_DIN[0]``
b0        setup, func, slow                                      ``u_bank3.u_thermal_ram.u_macro/A_DOUT[6]`` to     +0.702
                                                                 ``u_bank3.thermal_word[6]``
b0        hold, every mode, fast                                 ``u_bank0.charge_data[11]`` to                     +0.043
                                                                 ``u_bank0.u_charge_ram.u_macro/A_DIN[11]``
========  =====================================================  =================================================  ========

Hold binds at the SRAM data inputs at the fast corner in every mode. The
repair aims at 0.1 ns at global route, and routing and sign-off's minimum
RC take about 55 ps of it. The shift and capture modes have the same worst
hold paths as func.

3. Runs that failed
===================

The first pair of routed layouts (route-a0-1 and route-b0-1) was made before
the stitch gated each scan output with scan_en, and passed sign-off's slack
and electrical checks with a setup slack of +0.668 and +0.722 ns and a hold
slack of +0.055 and +0.018 ns. The stitch change then stopped placement at
the supply check::

  Error: detail_place.tcl, 42 16 supply pins are not on their net, such as scan_out_gate_0/VDD
  scan_out_gate_0/VSS scan_out_gate_1/VDD scan_out_gate_1/VSS scan_out_gate_2/VDD

The new gates were joined to the supplies and both revisions were routed
again, giving the figures above.

4. Not checked
==============

DRC, LVS, power and IR drop were not judged by sign-off in route-1. A
sign-off run of drc alone on a0 was stopped after 25 minutes, before its
extra rules had finished, so no DRC figure stands here. The flow's own drop
analysis, fed over every TopMetal1 strap, gave 0.21% on VDD and 0.38% on VSS
in a0 and 0.24% and 0.30% in b0. That is not the specification's feed at the
chip's straps, so it is no evidence on the 2% limit.
