.. ============================================================================
.. fast-1.rst : the fast grade without the SRAM clock advance
.. ============================================================================

==================================================
fast-1: release 1.1's RTL laid out for 6.0 ns
==================================================

1. Run
======

Release 1.1's patched RTL was synthesized with ``constraints/fast/flow.sdc``
and laid out in a0 as far as global routing, with release 1.0's flow and
settings and no clock step (``make fast-stage FAST_STAGE=grt``). The run
was made from the working tree before the clock step was written, with a
``flow/fast/cts_repair.tcl`` that only sourced the base repair, so no
commit holds its exact inputs. The clock step landed in ``4cf6ced``. Synthesis gave 34,154 cells with 9,063 registers and
estimated the clock met with 0.03 ns to spare.

2. Result
=========

After global routing the functional mode failed only on SRAM reads::

  func    slow  setup worst slack   -0.106 ns, total negative     -1.025 ns
  func    fast  hold  worst slack    0.046 ns, total negative      0.000 ns
  slow setup: 25 endpoints
    sram_read  25 endpoints, worst -0.106 ns  u_bank3.u_thermal_ram.u_macro/A_DOUT[1]
                                              -> u_bank3.thermal_word[1]$_DFF_PN0_/D

The worst read slack of each macro is listed below, in ns.

=========  ======  =======
Bank       Charge  Thermal
=========  ======  =======
0          +0.014  +0.008
1          -0.040  -0.093
2          +0.022  -0.018
3          +0.033  -0.106
=========  ======  =======

In the worst path the macro's clock arrived at 1.990 ns and its capture
register's at 1.799 ns, so the read lost 0.19 ns to the tree before clock
to output (5.431 ns) and setup (0.323 ns). Every other class met, so
synthesis and repair for 6.0 ns had closed the lanes and the ports that
miss in retime-1. The run was stopped at global routing, and the clock
advance of fast-2 was added.
