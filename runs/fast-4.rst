.. ============================================================================
.. fast-4.rst : repair with sign-off's corner capacitance
.. ============================================================================

===================================================
fast-4: the repairs see sign-off's corner wires
===================================================

1. Change
=========

At ``4bbeb0c`` the repairs behind the tree and after global routing
estimate wires with the platform's layer values scaled as sign-off scales
its extraction, 1.12 at the slow corner and 0.88 at the fast one
(``flow/fast/corner_rc.tcl``, sourced by ``cts_repair.tcl`` and by the new
``global_route.tcl`` before the port diodes). The platform's values are
read from its own script, not copied.

2. Result
=========

The flow's figures and those of sign-off's slack, electrical and clock
checks (``signoff run --only slack,electrical,clocks``) are given below.

======  ==============  ===============  ==============  ===========
Layout  Flow setup, ns  Sign-off setup,  Sign-off hold,  Clock skew,
                        ns               ns              ns
======  ==============  ===============  ==============  ===========
a0      +0.287          +0.284           +0.060          0.148
b0      +0.286          +0.298           +0.072          0.145
======  ==============  ===============  ==============  ===========

The flow and sign-off now agree within 0.02 ns, and b0's worst setup path
gained 0.255 ns over fast-3. The worst setup paths are SRAM reads in both
layouts (``u_bank1.u_thermal_ram`` to ``thermal_word[30]`` in a0, ``u_bank3
.u_thermal_ram`` to ``thermal_word[31]`` in b0). The worst hold paths run
into the scan inputs of the configuration copies (``u_shadow``). The
electrical and clock checks passed, 28 and 18 items on each layout.

The clock step took two steps for 14 of the 16 macros and three for b0's
bank 2 thermal RAM. a0's bank 2 charge RAM took four steps (an advance of
0.77 ns) and ended 0.009 ns short of its
margin, 505 um from its driver, with a 0.195 ns edge at the slow corner with
placement wires. Repair closed its read path, and sign-off's clock checks
passed. The whole sign-off of both layouts is signoff-7.
