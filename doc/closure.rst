.. ============================================================================
.. closure.rst : closure history of the a0 and b0 layouts
.. ============================================================================

==========================
SFSCHED closure history
==========================

1. Design
=========

SFSCHED is laid out from one netlist (synth-2, RTL at ``abbac22``) in two
outline revisions, a0 and b0, in IHP SG13G2 at 144 MHz. Closure ran from the
first placement (place-1) through ties-1, cts-1 and route-1 to the whole
sign-off runs signoff-1 to signoff-4, the release sign-off release-1 and the
run of the kit's extra DRC rules (drc-extra). Every figure names its run.
Figures from the flow logs of signoff-3 or signoff-4 come from the stage logs
of the layouts that those runs signed off.

2. Setup after placement
========================

Setup never failed after placement. Synthesis estimated the clock missed by
0.09 ns (synth-1, synth-2) on the output path of ``ring_busy``, which met its
budget by 20 ns once placed (place-a0-1). Before placement, the repair at the
floorplan step times the unbuffered reset nets with wire-load models. In the
a0 flow log of signoff-4 that repair started from 4,438 endpoints with setup
violations, a worst slack of -110.567 ns at the RESET_B pin of
``u_argmin.best[0]`` and a total of -490,697.4 ns (SFSCHED log excerpts,
section 8).

Buffering the reset tree in the same step left +0.906 ns by that estimate.
After placement the worst path is the SRAM read path of the SFSCHED design
specification, section 10.1, with the capture registers on average 24 um from
the read-data pins (place-1). No setup fix of the project's own was needed.
The worst setup slack at the slow corner is given below. TNS was 0 in every
recorded run from placement on.

.. table:: Setup slack, slow corner

   ========================  ================================  ==========  ============
   Run                       Timing                            a0          b0
   ========================  ================================  ==========  ============
   synth-2                   synthesis estimate, one netlist   -0.09 ns    -0.09 ns
   place-a0-1, place-b0-1    placement wires, ideal clocks     +0.507 ns   +0.580 ns
   cts-a0-4                  placement wires, built tree       +0.663 ns   not recorded
   route-a0-1, route-b0-1    sign-off, routed                  +0.668 ns   +0.722 ns
   route-a0-2 to signoff-3   sign-off, routed                  +0.629 ns   +0.702 ns
   signoff-4, release-1      sign-off, routed                  +0.725 ns   +0.700 ns
   ========================  ================================  ==========  ============

The skew bound of section 5 costs setup (+1.168 ns unbounded in cts-a0-2).
The a0 worst path moved to ``u_lane2.decay_step[4]`` in route-a0-2 and back
to the SRAM read path in signoff-4, whose rise to +0.725 ns came from the
placement changes of the port diodes.

3. SRAM input hold
==================

The macro inputs need about 0.39 ns of hold at the fast corner, and the
registers that drive them launch in about 0.17 ns (SFSCHED design
specification, section 10.2). In capture mode the crossing paths take hold
checks as well (SFSCHED design review, section 2, R5). At the tree stage the
hold repair in the a0 flow log of signoff-4 started from 391 endpoints with
hold violations, a worst slack of -0.552 ns at
``u_bank1.u_thermal_ram.u_macro/A_DIN[0]`` and a total of -47.533 ns
(SFSCHED log excerpts, section 8).

Hold is repaired in all three modes after the tree and again after global
routing, each time to a margin of 0.1 ns (``HOLD_SLACK_MARGIN`` in
``flow/config.mk``, ``flow/cts_repair.tcl``, ``ff77185``). The bounded tree
also sets every SRAM clock 0.038 to 0.068 ns ahead of the register mean
(cts-a0-4), which helps input hold. Routing and sign-off's minimum RC take
about 55 ps of the margin (route-1). In signoff-4 the worst a0 hold path of
every mode ends at ``u_bank1.u_thermal_ram.u_macro/A_ADDR[6]``, and that of
b0 at ``u_bank2.u_charge_ram.u_macro/A_DIN[11]``. The worst hold slack at
the fast corner and the hold buffers are given below.

.. table:: Hold slack, fast corner

   ===============================================  ==================  ==================
   Run                                              a0                  b0
   ===============================================  ==================  ==================
   place-a0-1, place-b0-1, before repair            -0.207 ns           -0.209 ns
   cts-a0-1 to cts-a0-5, flow estimate              +0.099 to +0.100    not recorded
   route-a0-1, route-b0-1, sign-off                 +0.055 ns           +0.018 ns
   route-a0-2 to signoff-3, sign-off                +0.045 ns           +0.043 ns
   signoff-4, release-1, sign-off                   +0.045 ns           +0.039 ns
   route-1, hold buffers at tree and global route   615 and 197         585 and 146
   ===============================================  ==================  ==================

The specification planned about 350 delay cells at the SRAM inputs. The hold
buffers are not counted by endpoint, so that figure has no measured match.

4. Ties and fanout
==================

Every flip-flop without a functional reset and every constant SRAM input is
tied. The floorplan gives each load its own tie cell, 5,543 in all, and
legalization merged ties that stood close, so place-a0-1 held 1,542 ties, 944
of them with a single load. A first sharing was undone by the repair that
follows placement, which found the shared ties overloaded by pins or wire
and put 704 buffers behind them (ties-1, SFSCHED log excerpts, section 6).

``flow/ties.tcl`` (``ff77185``) now runs right after global placement. It
takes the ties of each kind in 40 um columns, moves each run of neighbours
with up to eight loads within 80 um onto its middle tie, and marks the kept
ties and their nets dont_touch. The tie and cell counts are given below
(ties-1).

.. table:: Tie cells and placed cells

   ============================  ========  ============  ==============
   Run                           Revision  Ties          Placed cells
   ============================  ========  ============  ==============
   place-a0-1                    a0        1,542         39,222
   place-a0-2, first sharing     a0        1,512         39,192
   place-a0-3, with dont_touch   a0        813           38,493
   route-a0-2, route-b0-2        a0, b0    813, 799      40,775, 40,477
   ============================  ========  ============  ==============

Sharing saves 729 cells at placement. The router still reports 178 SRAM tie
outputs as too long at each repair and leaves them. Sign-off's electrical
check found no pin over the fanout limit of 8 in any mode or corner (route-1
to signoff-4).

5. Clock tree
=============

The first tree (cts-a0-1) was built with a cluster size of 8 and a buffer
distance of 100 um, which the tree builder raised to 151.2 um because a
shorter distance would only deepen the tree. It reported a latency of 2076.9
to 2725.6 ps, a skew of 648.6 ps, a largest register slew of 82.7 ps and
213,113 um of wire (SFSCHED log excerpts, section 7).

Without a bound the tree builder spends up to a tenth of the period as skew
on data paths. Such skew may delay an SRAM clock, which the SFSCHED design
specification, section 10, rules out. The tree is now built with
``-max_skew 0.15`` and buffers up to 300 um apart (``CTS_ARGS`` in the tool
make include, ``d275d34``, and ``CTS_BUF_DISTANCE`` in ``flow/config.mk``,
``ff77185``).
The trials on a0 are given below (cts-1). cts-a0-1 ran on an earlier
placement.

.. table:: Clock tree trials, a0

   ========  ==========  ========  ==========  ======  =============  ============  =========
   Trial     Skew bound  Distance  Latency ns  Skew    Clock buffers  Hold buffers  Setup ns
   ========  ==========  ========  ==========  ======  =============  ============  =========
   cts-a0-1  none        151.2 um  2.08-2.73   649 ps  not recorded   not recorded  +1.122
   cts-a0-2  none        300 um    1.40-2.12   713 ps  1,733          241           +1.168
   cts-a0-3  0.15 ns     151.2 um  2.49-2.57   84 ps   2,506          861           +0.585
   cts-a0-4  0.15 ns     300 um    2.00-2.10   101 ps  1,752          615           +0.663
   cts-a0-5  0.15 ns     500 um    1.89-2.00   107 ps  1,426          653           +0.684
   ========  ==========  ========  ==========  ======  =============  ============  =========

At 151.2 um the bounded tree was 24 to 35 levels deep, and 300 um took 15
levels and 0.5 ns of latency out of it. The signoff-4 flow logs give 19
levels in a0 and 20 in b0, 1,752 and 1,584 clock buffers, and a skew of 101.3
and 110.7 ps by the tree builder's own estimate. Sign-off's latency at the
slow corner stayed at 1.96 ns in a0 and 1.78 ns in b0. The other routed
figures of sign-off are given below.

.. table:: Routed clock tree, sign-off

   ======================  ========================  ========================
   Figure                  route-a0-2 to signoff-3   signoff-4, release-1
   ======================  ========================  ========================
   Skew, a0 and b0         0.167, 0.174 ns           0.150, 0.161 ns
   Clock-pin slew          54, 59 ps                 54, 59 ps
   Port register skew      0.086, 0.087 ns           0.075, 0.087 ns
   ======================  ========================  ========================

The bound of 0.15 ns holds the tree builder's estimate. With routed wires the
skew reads above it in b0 at signoff-4 and in both revisions before. Sign-off
limits the clock-pin slew (150 ps) and the port register skew (0.5 ns for
``core_clk`` in func mode), not the skew itself.

6. Global-route overflow
========================

Global routing ended with no overflow in every recorded run. Its first pass
does overflow, and the router's extra iterations clear it. In the a0 flow log
of signoff-4 the first routes overflow by 342 tracks on 241 gcell edges, 9 of
them short of tracks, and the overflow is down to 1 track on 1 edge, with no
edge short, when the third of up to 30 extra iterations starts (SFSCHED log
excerpts, section 8).

The layer reserves of ``flow/fastroute.tcl`` (Metal2 65%, Metal3 50%, Metal4
and Metal5 15%) date from ``faaff92``, before place-1, and no run without them
was recorded. The tightest gcells fill 101% (a0) and 103% (b0) of what
detailed routing can take, and the records do not say where the first pass
overflows. The figures are given below.

.. table:: Global routing

   ============================  ========  ========  ================  ========
   Run                           Usage a0  Usage b0  First pass a0/b0  Overflow
   ============================  ========  ========  ================  ========
   place-1, trial route          16.9%     18.4%     not recorded      0
   route-1, signoff-3 flow logs  17.6%     19.2%     342 / 502 tracks  0
   signoff-4 flow logs           17.6%     19.2%     342 / 505 tracks  0
   ============================  ========  ========  ================  ========

Detailed routing started from 300 violations in a0 and 274 in b0 (signoff-3
flow logs, 312 and 286 in signoff-4) and had none left after its 3rd
optimization iteration. Sign-off found no router violation in any run.

7. Antennas and port diodes
===========================

Detailed routing finds antenna nets on every build, and the router cures
them with jumpers to a higher layer. In the a0 flow log of signoff-4 it
found 100 antenna violations and put 119 jumpers on those 100 nets (SFSCHED
log excerpts, section 8).

A long wire of the chip's that ends on an input pin can charge the gates
behind it beyond the kit's ratio. The records until views-1 held that the
block's abstract carries no antenna figures; views-1 found that it does,
diodes included, so the diodes protect the inputs whatever the chip's check
makes of those figures. The port-diode rule of the floorplan
check, written during signoff-3, failed on both layouts of that run
(``chg_data[0] has 0 diodes; ...``). ``flow/route_port_diodes.tcl``
(``6273d3a``) now puts one ``sg13g2_antennanp`` beside the gate nearest to
each read input's pin and keeps those nets from later repair. It runs after
the tree and its repair, because a first try after global placement let the
tree move the ``core_clk`` diode to a leaf net and left the ``ring_rst_n``
diode 104.8 um from its gate. In signoff-4 the rule passed with 61 read
inputs, each with its diode within 30.0 um of its gate. The counts are given
below. Those of signoff-3 equal route-1's.

.. table:: Antennas

   ================================  ============  ============  ============  ============
   Figure                            signoff-3 a0  signoff-3 b0  signoff-4 a0  signoff-4 b0
   ================================  ============  ============  ============  ============
   Port diodes                       0             0             61            61
   Antenna nets in detailed routing  96            101           100           104
   Jumpers                           119           132           119           136
   Diodes added by the repair        1             0             0             0
   Nets over a rule at sign-off      0             0             0             0
   ================================  ============  ============  ============  ============

A fault case that deletes the ``chg_valid`` diode fails the rule, as it
must (signoff-4).

8. Routing layers
=================

Signals route on Metal2 to Metal5, the supply pins are the TopMetal1 straps,
and TopMetal2 is left to the chip. No recorded run put a signal wire on
Metal1 or above Metal5 (route-1 to signoff-4), and sign-off's routing check
of signoff-4 reads ``0 nets above Metal5`` on both revisions. Metal3 carries
the most wire (761,539 of 2,268,133 um in a0). The project's own rule on
these layers stopped with a Tcl error until signoff-3 (section 11).

9. IR feed points
=================

The flow's own drop analysis of route-1 fed each net over every TopMetal1
strap, and sign-off had fed it over its whole TopMetal1 pins, with no figure
recorded. Neither is the chip's feed, so neither was evidence on the
specification's 2% limit. Since ``e41f2b9``, ``scripts/power_sources.py``
writes feed points where chip TopMetal2 straps, every 200 um per net, cross
the block's straps, and ``make signoff`` checks that file against the final
DEFs. The signoff-4 report of a0 reads::

  note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 140 points of power.sources
  0.10542 % (at most 2), 1.27 mV at u_bank1.u_thermal_ram.u_macro (1469.76, 1189.61)

The drop on each rail is given below.

.. table:: Static IR drop

   ==========================  ======================  ==================  ==================
   Run                         Feeds                   a0 VDD, VSS         b0 VDD, VSS
   ==========================  ======================  ==================  ==================
   Specification, section 9.1  one end of a strap      0.9% (estimate)     (none)
   route-1, flow analysis      every TopMetal1 strap   0.21%, 0.38%        0.24%, 0.30%
   signoff-1 (a0), signoff-2   chip strap crossings    0.11% (worse rail)  0.08% (worse rail)
   signoff-3, signoff-4        chip strap crossings    0.074%, 0.105%      0.076%, 0.077%
   ==========================  ======================  ==================  ==================

The flow's analysis, fed at every strap, reads two to four times the sign-off
drop at fewer feeds. It runs at the slow corner with its own power figure
(76.5 mW in the a0 flow log of signoff-4), and the records do not reconcile
the two.

10. DRC and LVS
===============

Sign-off's DRC of the route-1 a0 layout was stopped after 25 minutes, before
the kit's extra rules had finished, so no DRC figure stands for route-1.
These rules run on one core per deck for up to about two hours a revision.
From ``e41f2b9`` the whole sign-off leaves them out (``extra_rules = false``
in ``signoff/sfsched.toml``), as a release run does above 10,000 cells. The
main deck of 590 rules runs in full, with the SRAMs as black boxes. The
report of signoff-4 reads::

  note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  note: density was not checked

``make drc-extra`` (``0a936a5``, ``6f7bcdf``) runs the drc check alone with
the extra rules, and each of its six decks ended with no marker on the
signoff-4 layouts. The results are given below.

.. table:: DRC and LVS

   ====================  ==============  ==========  =================================  ========
   Run                   Main DRC a0/b0  LVS         Extra rules                        Density
   ====================  ==============  ==========  =================================  ========
   route-1               not judged      not judged  stopped after 25 min (a0)          not run
   signoff-1             0 (a0 only)     clean       left out                           not run
   signoff-2, signoff-3  0 / 0           clean       left out                           not run
   signoff-4, release-1  0 / 0           clean       left out                           not run
   drc-extra             (not run)       (not run)   0 markers, a0 7,472 s, b0 4,473 s  not run
   ====================  ==============  ==========  =================================  ========

The extra rules also found no marker on the a0 layout of signoff-3 (6,630 s).
LVS of signoff-4 compared 391,211 instances, 41,110 nets and 127 ports in a0
and 326,476 instances, 40,809 nets and 127 ports in b0.

11. Floorplan check
===================

The floorplan check's own faults showed on routed layouts only, because CI
runs it on placed ones. In signoff-2 the chain walk stopped at inverter pairs
that timing repair after the tree had put on the nets from ``scan_in[1]`` to
``scan_in[3]``::

  FAIL scan_chains            chain 1 passes rebuffer12949; chain 1 does not start at scan_in[1]; ...

The walk now passes inverters and delay cells and fails a chain on an odd
count of inverters (``0768937``), with a fault case of an inverted chain
(``f00cbc0``, ``2aeefbd``). In signoff-3 the make target stopped with exit
status 2 at the routed-layer rule::

  Error: check_floorplan.tcl, 420 Invalid method. Must be one of: ... getBBox getLength ...

The rule called a wire method that the open tool's database binding does not
have. A placed layout has no wires, so the branch never ran in CI, and the
make target's output filter kept only PASS, FAIL and summary lines. The rule
now reads each wire with the database's wire decoder (``6273d3a``), and the
filter passes Error and N/A lines (``d1565ca``). The hand run of signoff-2
printed seven PASS lines and no verdict for this rule, which fits the same
error. In signoff-4 all nine rules passed on both layouts, the routed-layer
rule with ``signals Metal2 to Metal5``.

The flow's own supply check after placement also stopped once, on scan
output gates added without supplies (``16 supply pins are not on their
net``, route-1). The stitch now joins them to VDD and VSS (``4b17a39``).

12. Open and unchecked
======================

The following items stand open or unchecked at release-1.

- Hold slack at the fast corner is 45 ps in a0 and 39 ps in b0, at the SRAM
  inputs (signoff-4). An ECO on those nets has little room.
- The density rules were not run, because the block has no fill. The chip's
  fill, and timing with the fill extracted, are needed (SFSCHED integration
  notes, section 8).
- The kit's extra DRC rules passed only in runs of their own, made with the
  configuration copy from before ``6f7bcdf`` (drc-extra). The SRAMs are black
  boxes in DRC and LVS.
- The routed-layer rule of the floorplan check has no fault case of its own.
- The tree builder warns that the paths to two registers differ by 23 cells
  in a0 and 26 in b0 (signoff-4 flow logs). Sign-off times the tree with a
  flat 5% derate, and the difference was not judged further.
- The IR drop assumes chip straps every 200 um per net. The grid has Metal5
  straps over the SRAMs only (``flow/pdn.tcl``), while the SFSCHED design
  specification, section 9, lists them across the core as well.
- Five mutants (12, 14, 98, 99 and 113) survive the testbench, none proved
  invisible at the ports (mutants-2).
- The 40,839 placed cells are 32% over the planned 31,000, because the lane
  count stays at four (lanes record).

13. Release 1.0
===============

Release 1.0 put 26 groups of spare cells into both layouts after detailed
placement (SFSCHED design specification, section 8.6), and was signed off
from a clean checkout of ``63df99d`` (signoff-5, then release-2). The spares
brought out three faults, each mended before that run.

The flow cut hold from both reset ports, so the scan modes' hold into the
reset synchronizers' first stages was never repaired, and signoff-4 met it
by chance. With the spares in, the flow's own mode report on b0 gave the
path from ``core_rst_n`` to ``u_core_reset.stages[0]`` a slack of -0.034 ns
(SFSCHED log excerpts, section 11).

The flow now times the resets as the tester drives them (``431f01e``). In
the same commit the SRAM inputs are repaired against 50 ps more hold
uncertainty, in the flow only, because sign-off's extraction read their
hold about 20 ps below the flow's. A global hold margin of 0.15 ns, tried
first on a0, added 4,000 hold buffers for 29 ps and was not kept.

The first grid of 24 groups left the reset synchronizer by the south pins
401 um from a group, and the floorplan check's spares rule failed::

  FAIL spares                 24 groups, not 26; u_core_reset.stages\[0\]$_DFF_P_ lies 401 um from the nearest group

A group now stands in each SRAM row's gap (``740aae7``). The scan flush of
the first clean-checkout run then stopped on the 52 spare flops, which stay
out of the chains by design, and now counts them apart (``63df99d``). The
figures of release 1.0 are given below beside those of signoff-4.

.. table:: Release 1.0 against signoff-4

   ==============================  ==================  ==================  ==================  ==================
   Figure                          a0, signoff-4       a0, release-2       b0, signoff-4       b0, release-2
   ==============================  ==================  ==================  ==================  ==================
   Setup slack, slow corner        +0.725 ns           +0.782 ns           +0.700 ns           +0.699 ns
   Hold slack, fast corner         +0.045 ns           +0.068 ns           +0.039 ns           +0.075 ns
   Placed cells                    40,839              41,707              40,538              41,350
   Spare cells                     0                   416                 0                   416
   Hold buffers                    814                 902                 731                 962
   ==============================  ==================  ==================  ==================  ==================

The worst hold path no longer ends at an SRAM input. It now runs from a ring
input port to its first register in the scan modes (release-2).

With release 1.0 the open list of section 12 changes as follows. Hold at the
SRAM inputs and the routed-layer rule's missing fault case are closed, and
the Metal5 description of the design specification, section 9, is
corrected. The mutant survivors are those of ``runs/mutants.rst``. The kit's
extra DRC rules found no marker on the release 1.0 layouts (drc-extra-2).

14. Release 1.1
===============

Release 1.1 adds the ``clipped`` bit of the end word as a change in the
metal layers alone, on 23 spare cells of the release 1.0 layouts (SFSCHED
design specification, section 13). Its closure took three steps, recorded
in eco-1.

- The carry taps were first chosen by their agreement with the adder's
  carry on random vectors. Two of them were partial terms of the carry. The
  gate-level runs of sign-off failed on that first a1, and the equivalence
  checker gave no verdict on it, which counts as a failure. The taps were chosen again on vectors aimed at each
  maximum, and the equivalence checker now proves each changed netlist
  equal to the patched RTL before sign-off.
- The review of the change found that the unscanned flags would alter the
  capture of bit 25 under the scan patterns of release 1.0. The flags now
  reach the word through an AOI gate with ``test_mode``.
- The tap on bank 3's inverted shot carry costs 0.45 ns of slack in a1,
  because its driver is a nand2b_1 with 28 fF more wire. The block's worst
  setup slack moves from +0.782 ns in a0 to +0.619 ns in a1 (eco-1), and no
  repair was needed.

No cell was added, removed, moved or resized, and sign-off's frozen check
holds the base layers, the placement, the clock tree, the ports, the pins
and the outline to those of release 1.0.

15. Fast grade
==============

The fast grade runs release 1.1's RTL at 6.0 ns (SFSCHED design
specification, section 14). Its closure took four layouts, after the routed
releases had been timed at 6.0 ns (retime-1). The first layout, fast-1, was
run before the plan was written, and the plan's figures come from retime-1
alone.

- Timed at 6.0 ns, the routed releases failed on SRAM reads by up to
  0.215 ns and on every other class by less than 0.1 ns. Synthesis and
  repair for 6.0 ns closed all but the SRAM reads in fast-1, which failed
  by 0.106 ns at global route, because the tree clocked each macro as late
  as its capture registers and clock to output takes 5.43 to 5.47 ns.
- fast-2 moved each SRAM clock pin up its own branch of the tree until its
  read path had 0.25 ns with placement wires, an advance of 0.36 to
  0.68 ns. Both layouts met in the flow, and a0 passed every sign-off check
  but the record, with +0.087 ns of setup slack, 0.10 ns less than the
  flow's figure.
- The review of the plan found a weak, distant driver on one advanced clock
  pin (186 ps slew at the slow corner), advances left short without a
  message, and no setup margin in the repair. fast-3 gives such a driver
  the strength of an sg13g2_buf_8, reports each pin's slew, wire and
  shortfall, and repairs setup to 0.1 ns. Its b0 passed sign-off with only
  +0.043 ns, on a path that the flow read 0.47 ns better.
- That path ran through weak drivers on long nets, and the gap was the
  wire capacitance. Sign-off's slow corner takes the nominal extraction
  times 1.12 and its fast corner times 0.88, where the flow used the nominal
  values at both. fast-4 repairs with each corner's scale, and the flow and
  sign-off's slack check then agreed within 0.02 ns.

The worst setup slack of each step is listed below.

.. table:: Closure of the fast grade, worst setup slack at the slow corner

   ========  ======================================  ==============  ==============
   Run       Change                                  a0, ns          b0, ns
   ========  ======================================  ==============  ==============
   retime-1  release 1.0 layouts at 6.0 ns           -0.052          -0.215
   fast-1    synthesized and placed for 6.0 ns       -0.106 (GRT)    (not run)
   fast-2    SRAM clocks advanced                    +0.087 (SO)     +0.270 (flow)
   fast-3    strong clock drivers, 0.1 ns margin     +0.263 (flow)   +0.043 (SO)
   fast-4    sign-off's corner capacitance           +0.284 (SO)     +0.298 (SO)
   ========  ======================================  ==============  ==============

In the table GRT marks the flow's figure after global routing, flow its
figure on the routed layout, and SO sign-off's. No RTL change and no timing
exception was needed, and the outline, pins, macro positions, spare groups
and power grid are those of release 1.0. The scan chains are stitched anew
and hold the four clip flags. The grade's sign-off from a clean checkout is
signoff-7.

16. Low-power release
=====================

Release 1.3 runs release 1.1's function at 144 MHz with 32 more clock gates
(SFSCHED design specification, section 15). It closed on its first layout,
lp-1, with no RTL, constraint or flow change after the plan's review.

- The routed release 1.1 layouts were measured first (power-1). Registers
  took 28.2 mW, the clock network 10.7 to 11.2 mW and the macros 25.3 mW of
  sign-off's 64.8 and 65.3 mW, and the flow's own power report read 11.5 mW
  less, all of it in the registers' clock pins (power-1 gives the cause).
  The plan was therefore judged by sign-off's power check and not by the
  flow's report.
- The gates moved 3,602 registers off the free clock. The synthesized
  netlist has 1,246 fewer cells than release 1.1's, because the load
  enables of the gated registers need no hold multiplexer.
- Each gate was moved to the centroid of its registers before the tree, and
  the capture registers to their ``A_DOUT`` pins after global placement.
  Every gating check kept 1.0 ns of setup at the slow corner and 0.32 ns of
  hold at the fast corner, and setup slack after the tree was +0.92 ns in
  a0 and +0.88 ns in b0, so detailed routing was started at once.
- Sign-off gave 44.1 mW on both layouts, 10.9 mW under the goal, with
  +0.90 and +0.91 ns of setup and +0.069 and +0.064 ns of hold.

The worst figures of each step are listed below.

.. table:: Closure of release 1.3

   ========  ======================================  ==================  ==================
   Run       Change                                  a0                  b0
   ========  ======================================  ==================  ==================
   power-1   release 1.1 measured                    64.8 mW (a1)        65.3 mW (b1)
   lp-1      clock gates, after the tree             +0.918 ns (flow)    +0.876 ns (flow)
   lp-1      routed                                  +0.876 ns (flow)    +0.912 ns (flow)
   lp-1      sign-off                                +0.898 ns, 44.1 mW  +0.908 ns, 44.1 mW
   ========  ======================================  ==================  ==================

The repairs behind the tree and after global routing use sign-off's
corner wire capacitance from the start (1.12 times the nominal value at the
slow corner, 0.88 times at the fast one), as the fast grade's do since
fast-4. The base flow of releases 1.0 and 1.1 repairs and reports with the
platform's nominal layer values at both corners, and its routed reports
read the flow's one nominal extraction, so its slow-corner slack is read
with about 1/1.12 of sign-off's wire capacitance. Its layouts are signed
off with their recorded figures and are left as they are.

The hold repair of a0 added 1,472 more cells than in release 1.0, because
the gated branches arrive later than the free registers that feed them.
They cost area and no measurable power, and a0's utilization (49.8% with
the spares apart) stays under its limit.

17. Compact outline c0
======================

Release 1.4 lays release 1.3 out in the compact outline c0, 2,124.96 x
937.44 um (SFSCHED design specification, section 16), at about 68%
utilization against a0's 50%. It closed on its first layout, compact-1,
with one setting changed from release 1.3: the placement density target,
raised from 0.60 to 0.70 because the cells take 58% of c0's free core
before the tree and 61% routed.

- The area of release 1.3's a0 was split by class before the plan was
  written (``make area-classes``), and c0 was planned at a0's routed
  standard-cell area, 885,785 um2, since the flops and trees are fixed by
  the function and full scan.
- The placed density map was read before the routed result was taken: the
  band at 59.6%, the pin-edge strips at 51% and 53%, the centre column at
  57% and the densest bin of 104 x 45 um at 80%. The trial global route
  had no overflow, with 21.8% of the tracks used against 16.7% in a0.
- Setup slack was +0.70 ns at placement with ideal clocks, +0.90 ns after
  the tree and +0.87 ns routed, so detailed routing was started without a
  change, and the router left no violation.
- c0 routed with 9,671 um2 less than a0, most of it hold buffers (11,511
  um2 less), on a shorter tree. Sizing down the cells with slack would have
  saved 4,520 um2 more at placement, and was not taken, because the die is
  fixed by the chip's strip and c0 already routes 1.1% under its budget.
- Sign-off gave 43.4 mW on the workload, +0.864 ns of setup, +0.083 ns of
  hold and a static drop of 0.075%, below a0's 0.10%, because c0's straps
  run on less far past their last feed point than a0's.

The worst figures of each step are listed below.

.. table:: Closure of release 1.4

   ==========  ======================================  ======================
   Run         Change                                  c0
   ==========  ======================================  ======================
   compact-1   placement, density target 0.70          +0.702 ns (flow, ideal)
   compact-1   after the tree                          +0.895 ns (flow)
   compact-1   routed                                  +0.872 ns (flow)
   compact-1   sign-off                                +0.864 ns, 43.4 mW
   ==========  ======================================  ======================

The clock tree builder moves some clock gates off the centroid that
they were placed at before it (found in release 1.5, section 18). In c0 the configuration copies' two gates
end 127 and 151 um from their 1,443 registers' centroid, and in release
1.3's b0 the ring's shift gate ends 392 um from its 1,456. The floorplan
check holds c0's gates within 200 um, which a gate left where placement
put it (265 to 675 um in c0) would fail. Release 1.3's layouts were signed
off without the rule, and are left as they are.

18. Full-field power release
============================

Release 1.5 adds a candidate map to release 1.3, one 256x8 SRAM in the
band that lets each bank read only the subfields that can still be picked
(SFSCHED design specification, section 17). It closed on its first
layouts, fp-1, at 45.4 mW (a0) and 45.6 mW (b0) on the full field against
the limit of 55.0 mW, with no change after the plan's review.

- The SRAM accesses of both releases were counted in the RTL runs first
  (power-2), and the plan was priced from release 1.3's signed groups at
  50.5 mW. The macros came out at the budgeted 15.36 mW. The rest came
  out 5.1 mW lower than budgeted, because the lanes' and banks' registers
  and logic stop toggling on skipped elements, which the budget left out.
- The map stands between the lower and middle rows of spare groups,
  1,270 um from the west edge. Its read path has +0.99 ns and its other
  paths several ns. The spare-cell script would have taken the map for
  the south SRAM row and moved every group, so release 1.5 finds the band
  from the two rows alone and keeps release 1.3's grid.
- The clock gates that release 1.3 and 1.4 saw far from their registers
  were traced to the tree builder, which moves them while it builds the
  tree (gates-1). Release 1.5 holds every gate FIRM from its move before
  the tree until global routing has been repaired. The gates end within
  10.3 um of their registers' centroid, against up to 392 um in release
  1.3's b0, and the floorplan check holds them within 20 um.
- Setup slack was +0.898 and +0.651 ns at placement with ideal clocks,
  +0.885 and +0.706 ns after the tree and +0.886 and +0.858 ns at global
  route, with no overflow, so detailed routing was started at once.

The worst figures of each step are listed below.

.. table:: Closure of release 1.5

   ========  ======================================  ==================  ==================
   Run       Change                                  a0                  b0
   ========  ======================================  ==================  ==================
   power-2   access counts and budget                50.5 mW (budget)    50.4 mW (budget)
   fp-1      placement, ideal clocks                 +0.898 ns (flow)    +0.651 ns (flow)
   fp-1      after the tree                          +0.885 ns (flow)    +0.706 ns (flow)
   fp-1      routed                                  +0.861 ns (flow)    +0.884 ns (flow)
   fp-1      sign-off                                +0.851 ns, 45.4 mW  +0.882 ns, 45.6 mW
   ========  ======================================  ==================  ==================

Sign-off's hold slack is +0.039 ns in a0 and +0.058 ns in b0, in the shift
and capture modes at the fast corner, against +0.069 and +0.064 ns in
release 1.3. The repairs keep the flow's hold margin of 0.1 ns at the
fast corner with the flow's extraction, and sign-off reads the scan
paths lower. No repair was made, since both are positive.
