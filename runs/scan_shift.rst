==============================================
scan_shift: flush of the eight scan chains
==============================================

1. Result
=========

Every scan chain of both revisions shifts exactly its listed length and
order, at placement and after routing. The chains hold 9,059 registers: six
chains of 1,266 in the core_clk domain and two of 732 and 731 in the ring
domain. The check is ``make scan-shift REV=rev NETLIST_STAGE=stage``, which
runs the layout netlist with the kit's cell and SRAM models, without timing.

The inputs are named below by the first 16 digits of their SHA-256.

========  ====================  ====================  ======================
Revision  ``3_place.v``         ``6_final.v``         ``3_3_scan_chains.txt``
========  ====================  ====================  ======================
a0        ``6783907efc123082``  ``43a981b7106c63a6``  ``40d36a2a008c48c3``
b0        ``f5ea7224bcdba593``  ``8f3f3f8ec8d71843``  ``47577ee043f40e8b``
========  ====================  ====================  ======================

Each run passed with the figures in the following table. The time is the
whole make target, with one simulation thread and three build threads.

========  =======  =========  ======  =============  ==============  ======
Revision  Stage    Instances  Cycles  scan_out bits  Register bits   Time
========  =======  =========  ======  =============  ==============  ======
a0        3_place  39,230     3,814   21,453         144,944         4.1 s
a0        6_final  40,578     3,814   21,453         144,944         6.5 s
b0        3_place  39,114     3,814   21,453         144,944         5.2 s
b0        6_final  41,462     3,814   21,453         144,944         5.7 s
========  =======  =========  ======  =============  ==============  ======

Each run printed one line for each chain, such as these two from a0 at
6_final:

.. code-block:: none

   chain 0  length 1266  scan_out 2548 bits    0 wrong  registers 20256 bits     0 wrong
   chain 7  length  731  scan_out 3083 bits    0 wrong  registers 11696 bits     0 wrong
   SCAN SHIFT PASS

2. Method
=========

The block is held in the shift mode: test_mode and scan_en at 1, both resets
high (the synchronizers are bypassed), ring_clk at 0 and core_clk at 40 ns,
which reaches the ring domain through the test clock mux. A 15-bit
maximal-length sequence enters every scan_in for 1,282 cycles and then its
complement for 2,532 more, each chain starting 4,000 bits further on in the
sequence.

Each scan_out is compared in every cycle after its chain's length with the
bit that entered that many cycles earlier, so a chain of the wrong length, a
stuck or inverted bit and an X or Z at the output after the flush all fail.
In the 16 cycles while every chain is full, the Q pin of every listed
register is also compared with the bit that its place in the list implies.
Two places of the sequence a fixed distance apart agree in at most 14
consecutive bits, so two registers that change places always differ somewhere
in those 16 cycles.

``tests/scan_shift/chains.tcl`` reads the chain list and writes the chain
lengths and register taps for the testbench. It stops on a line it does not
read, on a listed register that the netlist lacks, on a register listed
twice and on a scan register that no chain lists.

3. Checks seen to fail
======================

Both faults were written by ``make scan-shift-fault`` into copies of the a0
netlists at both stages and of the b0 netlist at 6_final, in the middle of
chain 3, and every copy was rejected (12 s for the pair at a0 6_final). The
lines below are from a0 at 6_final.

=================================================  ===============================================================================
Fault                                              Lines of the run
=================================================  ===============================================================================
None                                               ``chain 3  length 1266  scan_out 2548 bits    0 wrong  registers 20256 bits     0 wrong``
Places 633 and 634 of chain 3 exchanged            ``chain 3  length 1266  scan_out 2548 bits    0 wrong  registers 20256 bits    20 wrong``
Place 634 of chain 3 bypassed (1,265 long)         ``chain 3  length 1266  scan_out 2548 bits 1304 wrong  registers 20256 bits  5113 wrong``
Netlist missing                                    ``.../9_missing.v cannot be read``
Chain list with a line added                       ``3_3_scan_chains.txt:9068: line not understood: chain eight``
Simulator not found                                ``SCAN SHIFT FAIL``, with the shell's message that it could not be run
=================================================  ===============================================================================

An exchange leaves the flush itself unchanged, so only the register taps see
it. That is why the taps are compared.

4. Not checked
==============

The models run without delays, so hold on the shift paths is left to the
timing of the shift mode. The capture mode, scan_en at 0, the reset pins
of the scan registers at 0 and the clock gates with their functional
enable are not exercised. The SRAMs hold no scan register and take
no part beyond their models being present.
