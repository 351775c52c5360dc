====================================================
four_state: control outputs after reset from X
====================================================

1. Result
=========

This record first gives the run that decided the scan output gate. After
the stitch gated each scan_out with scan_en (``d892016``, ``4b17a39``), the
same check passed on the placed a0 and on the routed a0 and b0 of
signoff-2, with every control output known in all 470 samples.


The RTL passes: no control output is unknown after reset. Every layout
netlist fails, and only on scan_out, which shows the last register of a chain
that holds X. chg_ready, pick_valid and ring_busy are known in every netlist.
The check is ``make four-state-rtl`` and ``make four-state-netlist REV=rev
NETLIST_STAGE=stage`` (``make four-state`` runs both), in the four-state
simulator from an all-X start, with the kit's cell and SRAM models and no
timing.

The results are given in the following table, with the netlists named as in
the scan_shift record. Each design was sampled 470 times.

========  =======  ===========  ================================  ======
Design    Stage    Verdict      Controls unknown in every sample  Time
========  =======  ===========  ================================  ======
RTL                pass         none                              0.7 s
a0        3_place  fail         scan_out[0, 1, 3, 5, 6, 7]        1.1 s
a0        6_final  fail         scan_out[0, 1, 3, 5, 6, 7]        1.0 s
b0        3_place  fail         scan_out[0, 1, 3, 4, 5, 6, 7]     1.1 s
b0        6_final  fail         scan_out[0, 1, 3, 4, 5, 6, 7]     1.1 s
========  =======  ===========  ================================  ======

The a0 run at 6_final ended with these lines:

.. code-block:: none

   unknown in 0 of 470 samples  chg_ready
   unknown in 0 of 470 samples  pick_valid
   unknown in 0 of 470 samples  ring_busy
   unknown in 470 of 470 samples  scan_out[7]
   unknown in 0 of 470 samples  scan_out[4]
   unknown in 0 of 470 samples  scan_out[2]
   unknown in 470 of 470 samples  scan_out[0]

2. Method
=========

Both clocks run from time 0, core_clk at 6.944 ns and ring_clk at 40 ns with
a 7 ns offset. Both resets fall from X at time 0 and rise after exactly
their minimum low time from the interface specification, section 6: 8
core_clk cycles (55.6 ns) and 4 ring_clk cycles (160 ns). Every other input
is held at its idle value, as listed below.

=================================================  ======
Inputs                                             Value
=================================================  ======
chg_valid, chg_data, pick_ready                    0
ring_in, ring_shift, ring_commit                   0
test_mode, scan_en, scan_in                        0
=================================================  ======

The controls are chg_ready, pick_valid, ring_busy and the eight scan_out
bits, here in the functional mode. pick_data and ring_out are data and are
not counted. The check starts at core cycle 288, 265 cycles after the later
reset (ring_rst_n) is released and 23 cycles after the memory clear ended in
the RTL (core cycle 265). It then samples the controls in the middle of each
of 400 core cycles and of each ring cycle in that time, 470 samples in all,
and fails on any X or Z.

3. Unknown scan_out in the netlists
===================================

In the RTL, scan_out is tied to 0 until the chains are stitched. The stitch
then drives each scan_out from the last register of its chain, through the
output buffer and with no gate. In the functional mode that register holds
its functional value, and six chains of a0 (seven of b0) end on registers
that are X after reset while the inputs are idle. The chain list ends a0's
chains on the registers below.

=====  ==========================================  ==========================================
Chain  Last register                               After reset
=====  ==========================================  ==========================================
0      ``u_shadow.active[1015]``                   X, the active copy has no reset
1      ``u_bank2.record_stage_charge[2][10]``      X, reset, then loaded with unknown data
2      ``u_bank0.element_centre``                  known
3      ``u_lane1.result_value[10]``                X, reset, then loaded with unknown data
4      ``u_updater.row[0]``                        known
5      ``u_bank1.charge_word[31]``                 X, reset, then loaded with SRAM read data
6      ``u_ring.ring_bytes[96][7]``                X, the ring bytes have no reset
7      ``u_ring.ring_bytes[35][3]``                X, the ring bytes have no reset
=====  ==========================================  ==========================================

The same registers are X in the RTL at 4 us, read once through a probe, so
the netlist matches the RTL and the cause is the unguarded output. The fix
belongs to the scan stitch: gate each scan_out with scan_en (or test_mode),
so that it is 0 in the functional mode as in the RTL. With scan_en as the
gate, the equivalence check with scan_en held at 0 could then keep scan_out.
Ending each chain on a register that reset clears and that stays constant
while idle would also serve, but a later stitch could undo it.

4. Check seen to fail
=====================

``make four-state-fault`` copies the RTL and deletes the reset of
``entry_valid`` in ``order_output.sv``, so the output buffer keeps its start
value. The run failed as it must, and the copy is rejected on pick_valid
alone. A missing netlist and a missing simulator each stop the check too.

==============================================  =================================================
RTL                                             Line of the run
==============================================  =================================================
As written                                      ``unknown in 0 of 470 samples  pick_valid``
``entry_valid`` without reset                   ``unknown in 470 of 470 samples  pick_valid``
==============================================  =================================================

5. Not checked
==============

The run covers power-up with both resets together only. A reset of one
domain alone, a reset in mid-traffic and a random start state are the
testbench's runs. The test modes, the data outputs and timing are not
checked here, and the netlist runs have no delays.
