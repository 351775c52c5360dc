=======================================
ties-1: tie cells shared between loads
=======================================

1. Cause
========

Every flip-flop without a functional reset has RESET_B tied high, and every
constant SRAM input (A_BM, A_DLY and the BIST pins, 110 on each macro) is
tied as well. Synthesis leaves one sg13g2_tiehi and nine sg13g2_tielo
cells, and the floorplan step gives each load its own tie, 5,543 in all.
Legalization then merged ties that stood close, so place-a0-1 still held
1,542 ties, 944 of them with a single load. Cell counts in this record are
those of sign-off's placement figure: instances in rows with signal pins,
without fill, taps or decap, macros left out.

2. Attempts
===========

The attempts are listed below. The call with ``-max_fanout`` was tried on
the a0 floorplan database alone, and the others ran through placement.

==========================  =========================================================  ========  ============
Attempt                     Result                                                     Ties      Placed cells
==========================  =========================================================  ========  ============
place-a0-1                  floorplan gives one tie per load, legalization merges      1,542     39,222
``-max_fanout 8``           the router takes no fanout for ties (line below) and a     5,543     (not run)
and a separation            separation turns the later merge off
place-a0-2                  ties of one kind in 40 um columns, runs of up to eight     1,512     39,192
                            loads within 80 um; repair_design split the SRAM ties
                            again (704 added)
place-a0-3                  as above, with the kept ties and nets marked dont_touch    813       38,493
==========================  =========================================================  ========  ============

The router answered the floorplan call with a note that ``-max_fanout`` has
no effect, because it always gives each load its own tie cell. After the
first sharing its repair found the shared ties overloaded by pins or wire
and put 704 buffers behind them, moving and removing none (SFSCHED log
excerpts, section 6).

3. Fix
======

The floorplan keeps its tie per load, so that global placement puts each tie
beside its load. Right after global placement, ``ties.tcl`` takes the ties of
each kind in 40 um columns in serpentine order and moves every run of
neighbours with up to eight loads in all onto the middle tie of the run. A
run ends after 80 um along the column. The kept ties and their nets are
marked dont_touch, because repair_design would otherwise give every SRAM
input its own tie again. At each later repair the router then warns that
178 constant outputs, such as ``u_bank0.u_charge_ram.u_macro_9/L_LO``, are
overloaded by pins or wire, and leaves them as they are (SFSCHED log
excerpts, section 6).

These are the ties of the SRAM inputs. Sign-off's electrical check passed on
the routed a0 and b0 of route-1, with a fanout of at most 8 on every net.

4. Figures
==========

The counts of the layouts routed in route-1 are given below. These also
carry the scan output gates that the stitch added after place-a0-3.

===============================  ==========  ==========
Figure                           a0          b0
===============================  ==========  ==========
Ties after sharing               813         799
Loads per tie, most              8           8
Placed cells, placement          38,517      38,368
Placed cells, routed (route-1)   40,775      40,477
===============================  ==========  ==========

Against place-a0-1, sharing saves 729 cells at placement. The ideal of one tie
for every eight loads would be 693 ties, so breaking runs at column edges
costs about 120.
