.. ============================================================================
.. spec.rst : design plan of SFSCHED, floorplan and clocking
.. ============================================================================

=============================
SFSCHED design specification
=============================

1. Design
=========

SFSCHED is built as one flat level, ``sfsched``, for IHP SG13G2 at 144 MHz
(6.944 ns) at the slow corner (1.08 V, 125 C, 5% OCV), with hold also met at
the fast corner. It contains eight RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs and
40,839 placed cells in a0 (40,538 in b0, signoff-4), and one netlist is
delivered in two outline revisions, a0 and b0. The ports, words,
configuration frame and ordering rules are given in the SFSCHED interface
specification and are not repeated here.

The 1,024 subfields are held in four banks, interleaved 2 x 2 by the low bits
of y and x. Each bank has a charge RAM and a thermal RAM behind its bank port,
and each bank port feeds one predictor lane. A pick is one pass over the
field. The field sequencer sweeps the 256 bank addresses, each lane computes
the predicted peak of the subfields in its bank and keeps the lowest, and the
argmin unit takes the lowest of the four lanes. The pick goes to the order
output and to the kernel updater, which sends the picked subfield's
neighbours back through the bank ports. The lanes then compute the heated
temperatures and write them back.

The units are listed below with the planned flops and other cells beside
those of the synthesis run units-1, which kept each unit as a module of its
own at commit ``65a8061``. Figures are totals over the instances and leave
the SRAM macros out. The top level holds the reset synchronizers, the test
clock mux, the port buffers, the tie cells and the glue between the units.

.. table:: Units, planned and synthesized sizes

   ========================  ================  =========  =======  =========  ===========  ===========
   Unit                      Module            Instances  Flops    Flops      Other cells  Other cells
                                                          planned  units-1    planned      units-1
   ========================  ================  =========  =======  =========  ===========  ===========
   Field loader              field_loader      1          200      151        500          389
   Bank port                 bank_port         4          600      1,520      1,000        3,178
   Predictor lane            predictor_lane    4          1,800    2,444      11,200       15,326
   Decay table lookup        decay_lookup      1          64       64         1,400        3,829
   Argmin unit               argmin_unit       1          120      236        400          699
   Kernel updater            kernel_updater    1          150      109        600          710
   Field sequencer           field_sequencer   1          60       45         200          206
   Order output              order_output      1          150      132        100          461
   Register ring             config_ring       1          1,456    1,461      100          8
   Configuration copies      config_shadow     1          2,920    2,891      100          9
   Top level                 sfsched           1          (none)   6          (none)       459
   Total                                                  7,520    9,059      15,600       25,274
   ========================  ================  =========  =======  =========  ===========  ===========

With its units kept the netlist has 34,341 cells, macros included. The same
run reports the mix of cell types of each unit.

Layout removes the synthesis buffers and adds the clock tree, the scan
enable and reset trees, the hold cells, the other repair buffers, the port
buffers, the tie cells and the port diodes. The placed a0 of signoff-4 holds
6,740 cells more than its synthesized netlist of synth-2 (34,099 without
macros), and section 12 counts its cells by kind. SRAMs, clock gates, the
test clock mux and the synchronizers are instantiated only through the
wrappers ``sram_256x32``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and
``reset_sync``.

Four lanes are built, one for each bank as the function is described above,
and the top instantiates them; the RTL has no lane-count parameter. Four
lanes hold both 300-cycle bounds of the SFSCHED interface specification (287
and 279 cycles in the workload run) and order a full field in 294,166
cycles, 2.04 ms. Two lanes are not built. In such a variant, lane 0 would
serve banks 0 and 2 and lane 1 banks 1 and 3, alternating cycle by cycle
(section 3). The budget of section 3 then grows
by 256 cycles for the scan and by 6 for the update reads (9 + 6 in place of
9), to 552 cycles. The bank alternation adds one to five more (553 to 557,
section 3), so both bounds become 560 cycles and a field of 1,024 picks
takes about 4 ms.

At the synthesis at ``abbac22`` (synth-2) the four-lane netlist had 34,107
cells with its macros, against about 23,600 estimated for two lanes. By
that count four lanes come nearer the first estimate of 31,000 placed cells.
By the placed count two lanes would come nearer (26,700, also an estimate).
The placed four-lane block has 40,839 cells, 32% over the estimate, and the
planned size is the measured one from signoff-4 on.

2. Pipeline
===========

A scan read and a neighbour read take the same path through the bank port and
the lane. The stages are listed below, from the request register in the bank
port to the lane's output.

.. table:: Bank port and lane stages

   ======  ==========  ============================================================
   Stage   Registers   Work
   ======  ==========  ============================================================
   1       request     address, enable and write of both macros
   2       SRAM        read access
   3       capture     ``charge_word`` and ``thermal_word``, placed at the macro
                       pins
   4       step        shifted stamp difference clamped to 63, candidate test (W =
                       0 and s > 0)
   5       factor      decay factor from ``decay_lookup``, operands chosen for a
                       scan (q and kself) or an update (qp and the weight)
   6       partial     partial products of T x (D + 1) and of the heat term, split
                       on the multiplier's bytes
   7       product     decayed temperature and heat
   8       result      saturating sum, a 16-bit peak in a scan or a 14-bit
                       temperature in an update
   9       minimum     lane minimum of {peak, index} in a scan, or the write-back
                       word in an update
   ======  ==========  ============================================================

The arithmetic is that of the SFSCHED interface specification, sections 5.2
and 5.3. The decay table is read from the active copy through four 16-bit
64:1 read ports in ``decay_lookup``, one per lane. The lane minimum and the
argmin unit carry {valid, peak, index, charge, shots}, so the picked
subfield's charge and shot count reach the updater and the sequencer with the
pick. Comparing {peak, index} sends equal peaks to the lower index in any
visit order. The argmin unit reduces four lane minima to two and then to one
and registers the pick, three stages in all.

The kernel updater issues the neighbours of a pick in nine slots. In slot s
each bank receives the neighbour at row s / 3 and column s mod 3 of its 3 x 3
grid of offsets. The 25 neighbours thus split 9, 6, 6 and 4 over the banks,
and all banks are served in the same nine cycles. Neighbours outside the field
are skipped. A neighbour's write-back leaves the lane at stage 9, at least
nine cycles after its read request. Each bank has therefore issued all its
update reads before its first write returns. An assertion in the bank port
checks that a read and a write never share a port cycle.

3. Pick loop
============

The loop cannot be pipelined across picks, because each scan needs every
write of the previous update. One pick interval is therefore a scan, two
pipeline drains and the update. The cycles allotted with four lanes are given
below.

.. table:: Pick loop budget, four lanes

   ========================================================  ======
   Step                                                      Cycles
   ========================================================  ======
   Scan, 256 reads in each bank                              256
   Drain of the bank ports and lanes                         10
   Argmin, four to two to one, and pick register             3
   Neighbour generation and broadcast to the banks           2
   Update reads, at most 9 in each bank                      9
   Update drain and last write                               9
   Time advance and start of the next scan                   1
   Total                                                     290
   ========================================================  ======

The total leaves 10 cycles to the bound in section 5.4 of the SFSCHED
interface specification. The first word of a field follows the handshake of
its field-end record by the record's read-modify-write, the scan, the drain,
the argmin and the order output's register, about 275 cycles. A full field of
1,024 picks takes 1,024 x 290 cycles, about 2.06 ms. These figures assume
``pick_ready`` high. The order output holds four words and the loop stalls
only when all four wait. The workload run of the testbench measures both
figures as ``pick_interval`` and ``first_pick``.

In a two-lane variant, which is not built, the scan would take 512 cycles.
In an update each lane would read all neighbours in one of its banks and then
those in the other, up to 9 and 6, so the writes to the first bank would start
only after its reads. The interval would be 553 to 557 cycles, and both
bounds would become 560 cycles.

4. Loading
==========

The field loader takes up to one record per cycle, decodes it and passes it,
registered, to the bank port of its bank. The saturating adders and the
forwarding sit in each bank port next to its charge RAM, so no
read-modify-write loop crosses the die. A record is read, summed with the
captured word and written back, which occupies two port cycles. A run of
records into one bank is therefore accepted at one every two cycles, and
records that alternate between banks at one per cycle.

A record read while an earlier write to the same subfield is still in flight
takes the sum of that write instead of the stale word. The forwarding state
is cleared with the memory clear, so a new field never merges with the sums
of the previous one.

One record per subfield (1,024 records) loads in 1,024 to 2,048 cycles, at
most 14.2 us, which is under 1% of the time needed to order the field.

5. Memories
===========

Each bank holds 256 subfields. Subfield (y, x) lies in bank {y[0], x[0]} at
bank address {y[4:1], x[4:1]}. The wrapper ``sram_256x32`` ties A_DLY to 1,
as the macro's datasheet requires, ties off the BIST inputs and writes full
words. The word layouts are given below. The widths and saturation of the
fields are those of the SFSCHED interface specification, section 5.1.

.. table:: Memory words

   ============  =========  ========================================
   Memory        Bits       Content
   ============  =========  ========================================
   charge        [31:12]    q, summed charge
   charge        [11:0]     s, summed shot count
   thermal       [31:18]    T, temperature
   thermal       [17]       W, written flag
   thermal       [16:0]     stamp, model time bits [21:5]
   ============  =========  ========================================

A scan reads both macros of all four banks at one address per cycle. After
the end word of a field the sequencer clears the eight macros, writing zero
to each of the 256 addresses. The register ring and the two configuration
copies are flip-flops, because a commit copies the whole frame in one cycle
and the four lanes read the decay table and the kernel in parallel.

5.1 Macro port rules
--------------------

The port rules of RM_IHPSG13_1P_256x32_c2_bm_bist are given by the operation
table of its datasheet in the IHP SG13G2 PDK (section Operation Tables).
With A_BIST_EN at 0 the functional port acts as listed below.

.. table:: Macro operations with A_BIST_EN at 0

   =====  =====  =====  ===================================================
   A_MEN  A_REN  A_WEN  Operation at the rising edge of A_CLK
   =====  =====  =====  ===================================================
   0      any    any    none
   1      0      0      none
   1      1      0      read
   1      0      1      write
   1      1      1      write-through, the word is written and also
                        appears on A_DOUT
   =====  =====  =====  ===================================================

Every combination of the enables is defined, so a read enable that is high
during a write breaks no rule of the macro and gives a write-through, whose
output the datasheet's timing diagrams show as the written word (section
Timing Diagrams). Besides the tie of A_DLY to 1 (section Introduction), the
datasheet forbids any read, write or write-through in the cycle before and
the cycle after a change of A_BIST_EN, where A_MEN and A_BIST_MEN must be 0
(section Operation Tables). The wrapper holds A_BIST_EN at 0
and drives A_REN as the inverse of A_WEN, so each macro only reads, writes
or idles.

6. Clocks and modes
===================

The block has two clocks, ``core_clk`` at 6.944 ns and ``ring_clk`` at 40 ns,
asynchronous to each other. Only the register ring and its half of the
handshake run on ``ring_clk``. They reach it through the test clock mux
(``clock_mux``), which selects ``core_clk`` when ``test_mode`` is 1. All scan
chains therefore shift on the core clock pin. Clock gates (``clock_gate``,
cell sg13g2_slgcp_1) gate the ring's shift and the loads of the pending and
active copies.

The three timing modes are listed below. They carry the same names in the
constraint files and in the sign-off configuration.

.. table:: Timing modes

   =========  ==========  ========  ==========  ======================================
   Mode       test_mode   scan_en   core_clk    ring_clk
   =========  ==========  ========  ==========  ======================================
   func       0           0         6.944 ns    40 ns
   shift      1           1         40 ns       not defined, the mux selects
                                                ``core_clk``
   capture    1           0         40 ns       not defined
   =========  ==========  ========  ==========  ======================================

In func mode the two clocks are timed apart. Each crossing path has a
maximum delay of one ``core_clk`` period and no hold check. In shift and
capture mode the ring ports are timed against ``core_clk``.

6.1 Crossings
-------------

The crossings between the domains are listed below.

.. table:: Clock-domain crossings

   ====================  =========  =========  ========================================================
   Signal                From       To         Scheme
   ====================  =========  =========  ========================================================
   commit request        ring_clk   core_clk   two-stage synchronizer
   acknowledge           core_clk   ring_clk   two-stage synchronizer
   ring bytes            ring_clk   core_clk   qualified, copied through a clock gate whose enable
                                               comes from the request synchronizer
   core_rst_n            pin        core_clk   reset synchronizer, assertion and release on core_clk
                                               edges
   core_rst_n            pin        core_clk   reset synchronizer of the port registers, assertion at
                                               once and release on a core_clk edge
   ring_rst_n            pin        core_clk   reset synchronizer, assertion and release on core_clk
                                               edges
   ring_rst_n            pin        ring_clk   reset synchronizer, assertion at once and release on a
                                               ring_clk edge
   test_mode, scan_en    pin        both       static
   ====================  =========  =========  ========================================================

A commit raises a request level in the ring domain. The core copies the frame
bits in use (1,443 of 1,456) into the pending copy once the synchronized
request arrives, and raises the acknowledge. The ring drops its request when
it sees the acknowledge, and the core drops the acknowledge when it sees the
request fall. ``ring_busy`` stays high until the acknowledge has fallen, and
the ring ignores shifts meanwhile, so its bytes are stable while they are
copied. With two-stage synchronizers at both ends the handshake takes about
six ``ring_clk`` cycles (estimate), within the limit of section 4.2 of the
SFSCHED interface specification.

The ring bytes stop moving at the commit edge, which also launches the
request. The copy takes them at least two ``core_clk`` edges after the
request reaches the first synchronizer stage, so the one-period bound on the
byte paths leaves at least one ``core_clk`` period of margin.

In capture mode both domains run on ``core_clk``, and the crossing paths
become ordinary paths of one clock with setup and hold checks. The ring's
tree is built apart from the core's, behind the mux, so these paths need hold
repair. The flow therefore repairs hold in all three modes, and sign-off
times all three at the slow and the fast corner.

7. Resets
=========

Each reset pin is asynchronous and active low. The synchronizers that take
the resets into the two domains are listed below. Each is a ``reset_sync``
of two stages, bypassed when ``test_mode`` is 1 so that the pins act
directly in scan test.

.. table:: Reset synchronizers

   ===================  ==========  ================  ==============================  ==============================
   Instance             Reset       Domain            Assertion                       Release
   ===================  ==========  ================  ==============================  ==============================
   u_core_reset         core_rst_n  core_clk          on a core_clk edge, two stages  on a core_clk edge, two stages
   u_port_reset         core_rst_n  core_clk, port    at once                         on a core_clk edge, two stages
                                    registers only
   u_ring_reset_core    ring_rst_n  core_clk          on a core_clk edge, two stages  on a core_clk edge, two stages
   u_ring_reset         ring_rst_n  ring_clk          at once                         on a ring_clk edge, two stages
   ===================  ==========  ================  ==============================  ==============================

In the core domain both resets are synchronized in assertion as well as in
release (``ASYNC_ASSERT`` = 0), so a reset acts only on ``core_clk`` edges.
This protects core state that must keep working through a reset, namely the
configured flag that feeds ``chg_ready`` and the clock-gate enable of the
active copy. An asynchronous assertion near a clock edge could corrupt
either. A ring reset discards the frame in any case, because the configured
flag is cleared and a new commit is needed, so the ring domain asserts its
reset at once.

The synchronized core reset holds its stages' power-up value until the
second ``core_clk`` edge, so the core runs from its power-up state for up to
two edges. The port registers keep that state from the pins: ``chg_ready``
in the loader and ``port_valid`` in the order output, which drives
``pick_valid``, take the port reset of ``u_port_reset``, which
``core_rst_n`` asserts at once. They feed only the pins. The loader's
``load_ready`` and the order output's ``entry_valid[0]`` have the same next
state on the core reset, and all core logic reads those, so no core register
sees the asynchronous assertion. Out of reset each pair is equal. The two
synchronizers sample ``core_rst_n`` on the same edges, so they release on
the same edge, or one edge apart where the rise meets an edge. Either order
is safe, because the loader and the order output stay empty for the memory
clear after the release. The bank ports' single-port checks, and the
candidate map's in release 1.5, also wait for the port reset, since the
core's power-up state can request a read and a write together.

The core keeps running for two ``core_clk`` edges after ``core_rst_n``
falls, but no record or pick word moves on them, because ``chg_ready`` and
``pick_valid`` fall with the pin. Records and words inside the block are
lost with the reset. After the release the core's first active edge is the
third ``core_clk`` edge, and the memory clear follows.

The configured flag gates only the first record of a field. A field whose
first record has been accepted is loaded and ordered to its end with the
active configuration, even if a ring reset clears the flag meanwhile, and the
next field waits for a commit. The effects of each reset and the minimum
reset lengths are those of the SFSCHED interface specification, section 6.
The lengths include the two synchronizer stages in assertion.

8. Floorplan
============

8.1 Core size
-------------

Utilization counts placed cells and macros over the core. Placed cells
include scan flops, the trees, hold and repair buffers and ties, and exclude
fill. Synthesis leaves out the scan flop swap (sg13g2_sdfrbpq_1 at 63.5 um2
against 49.0 um2), the trees, the hold cells and the ties, so the trial core
is sized from the first synthesis as follows. ::

   core area = (1.3 x synthesized cell area + 0.396 mm2) / 0.50
   width     = 1.7 x height

The 0.396 mm2 is the area of the eight macros (8 x 416.64 x 118.78 um). The
width is rounded up to whole sites (0.48 um) and the height to whole rows
(3.78 um). The die lies 20.16 um outside the core on the west and east
sides and 22.68 um (six rows) on the south and north sides, multiples of
both track pitches. The outline is fixed from the placed area of the first
full pass, at RTL freeze. The planning figures give the core below.

.. table:: Core size from the planning figures

   ========================  ====================  ==================================
   Quantity                  Value                 Basis
   ========================  ====================  ==================================
   Synthesized cell area     0.546 mm2             estimate
   Placed cell area          0.710 mm2             estimate, 1.3 x synthesized
   Macro area                0.396 mm2             macro LEF
   Core area                 2.214 mm2             formula above, rounded
   Core height               1,141.6 um            sqrt(2.212 mm2 / 1.7), 302 rows
   Core width                1,939.2 um            1.7 x height
   Die                       1,979.5 x 1,181.9 um  core and two margins
   Utilization               about 50%             (0.710 + 0.396) / 2.214
   ========================  ====================  ==================================

8.2 Macro rows
--------------

The macros stand in two rows along the north and south core edges. All
signal pins of the macro lie on one long edge. The north row is placed R0
and the south row MX, so that all pin edges face the central band. The north
row holds banks 0 and 1 and the south row banks 2 and 3. From the west end a
row holds the charge RAM and the thermal RAM of its west bank, the central
gap, then the thermal RAM and the charge RAM of its east bank. The two macros
of a bank stand 10.08 um apart.

A row therefore needs 1,666.6 um of macros, two gaps of 10.08 um and a
central gap of at least 80 um, 1,766.7 um in all. At the ratio of 1.7 the
core stays that wide while the placed cell area is at least 0.522 mm2
(synthesized area 0.401 mm2). Below that the width is held at 1,766.7 um,
which raises the aspect ratio within about 1.7:1, and the figure is
recorded. With the planned width of 1,939.2 um the central gap is 252.5 um.

8.3 Central band
----------------

The logic lies in the band between the rows, 904 um high in a0. Each lane
sits against the pin edges of its bank's two macros, with its capture
registers at the pins (section 10.1). The loader sits at the west edge and
the order output at the east edge. The argmin unit, the kernel updater, the
decay lookup and the configuration copies sit in the middle, and the ring by
the north gap. Clock, reset and scan pins enter through the south gap and the
ring pins through the north gap.

The band and the gaps hold 1.818 mm2 of the a0 core, so the cells fill about
39% of the area free of macros (estimate). The macros block Metal1 to Metal4,
so signals that cross a row use Metal5 or pass through the gap.

8.4 Revision b0
---------------

Revision b0 removes a full-width strip from the north edge, so that the same
netlist reaches 55% utilization. Its core has the a0 row count x 50/55,
rounded to whole rows. The north macro row moves down by the height of the
strip, and the south row and the other edges stay in place. The b0 figures
follow.

.. table:: Revision b0 from the planning figures

   ======================  ====================  ==================================
   Quantity                Value                 Basis
   ======================  ====================  ==================================
   Core height             1,039.5 um            302 x 50/55, 275 rows
   Strip removed           102.1 um              27 rows
   Die                     1,979.5 x 1,079.8 um  core and two margins
   Utilization             54.9%                 (0.710 + 0.396) / 2.016
   Central band            802 um                1,039.5 - 2 x 118.78 um
   Free area filled        44%                   0.710 / (2.016 - 0.396)
   ======================  ====================  ==================================

8.5 Pins
--------

The pins are placed by side as listed below. The west and east pins are
centred on the central band of b0, which also lies inside the band of a0, so
the same coordinates are legal in both revisions. In die coordinates that
band runs from 138.9 um to 940.9 um above the south edge, and the 50 west
pins at a pitch of 5.04 um span 247 um of it. The south and north pins are
centred on the central gap at a pitch of 3.84 um. The south pins keep their
x and y in both revisions, and the north pins keep their x and move down with
the north edge. The pin comparison script checks that the west, east and
south pins of both layouts are identical.

.. table:: Pins by side

   =======  ================================================  ======  ========
   Side     Pins                                              Count   Layer
   =======  ================================================  ======  ========
   west     chg_valid, chg_ready, chg_data[47:0]              50      Metal3
   east     pick_valid, pick_ready, pick_data[31:0]           34      Metal3
   north    ring_in[7:0], ring_out[7:0], ring_shift,          19      Metal4
            ring_commit, ring_busy
   south    core_clk, ring_clk, core_rst_n, ring_rst_n,       22      Metal4
            test_mode, scan_en, scan_in[7:0], scan_out[7:0]
   =======  ================================================  ======  ========

8.6 Spare cells
---------------

The layout carries spare cells, so that a fix after tape-out can be made in
the metal layers alone. A group holds the eleven cells below, with every
input tied and every output open, and five tie cells (four sg13g2_tielo and
one sg13g2_tiehi, at most eight loads each). The mix follows the logic that
a late fix is most likely to touch, the field loader, the field sequencer,
the argmin unit and the order output. Their 2,319 synthesized cells are 35%
AOI and OAI gates, 24% flops, 17% inverters and 15% NAND and NOR gates, with
no mux cell, because synthesis builds muxes from AOI22 gates (units-1). The
mux and the buffer serve a fix that needs a select or a drive.

.. table:: Spare-cell group

   ====================  ======  =============================================
   Cell                  Count   Use
   ====================  ======  =============================================
   sg13g2_inv_2          2       inversion, polarity of a fix
   sg13g2_nand2_1        1       enable and decode terms
   sg13g2_nor2_1         1       enable and decode terms
   sg13g2_a21oi_1        1       AND-OR term
   sg13g2_o21ai_1        1       OR-AND term
   sg13g2_a22oi_1        1       two-way select, as synthesis builds it
   sg13g2_mux2_1         1       select
   sg13g2_buf_2          1       drive, or a delay on a hold path
   sg13g2_sdfrbpq_1      2       state bit or pipeline register
   ====================  ======  =============================================

There are 26 groups, 286 cells and 130 ties, 416 cells of 6,463 um2 in all.
The 286 cells are about 1.2% of the 23,027 logic cells of the placed a0
(signoff-4, section 12). The utilization figure of section 8.1 leaves the
spares out, and the floorplan check gives their area apart.

The groups stand on a grid of 8 columns and 3 rows over the central band,
which the placement script finds as the space between the two SRAM rows,
and one group stands in the middle of each row's gap, where the ring and the
reset and scan-port registers lie. The columns are 260.6 um apart, and the
rows 330 um in a0 and 292 um in b0. Each group is placed along the row
nearest its grid point and legalized with every other cell held in place,
after detailed placement and before the clock tree
(``flow/place_spares.tcl``), in the same way in a0 and b0. Every register
then lies within 300 um of a group's centre (Manhattan distance), one short
route on Metal2 to Metal5. The floorplan check holds each group to the
scheme, its ties and open outputs, its flops' clock and this reach, with a
bound of 320 um.

9. Power grid
=============

Signals route on Metal1 to Metal5. The grid is listed below. TopMetal2 is
left to the chip.

.. table:: Power grid

   ==========  ===========  ========================================================
   Layer       Direction    Use
   ==========  ===========  ========================================================
   Metal1      horizontal   followpins on the row rails (0.44 um)
   Metal5      horizontal   over each macro, straps 2.0 um wide, one VDD and one VSS
                            every 23.52 um
   TopMetal1   vertical     straps 2.2 um wide, one VDD and one VSS every 75.6 um,
                            which are the block's supply pins
   ==========  ===========  ========================================================

The Metal1 rails join the TopMetal1 straps through via stacks where they
cross. The band has no Metal5 straps, so that Metal5 stays free for signals,
and the rails share current between the TopMetal1 straps. Each
macro has VDD! pins over the 38.8 um next to its pin edge, VDDARRAY! pins over
the remaining 73.3 um and VSS! pins over its full height, all upright on
Metal4. The macro straps, a fifth of the macro height apart, cross all three
groups and join the TopMetal1 straps above. VDD! and VDDARRAY! are both on
VDD.

Static IR drop is at most 2% of the supply on each rail. The limit is the
block's share of the chip's, so the drop is judged from feeds where the
chip's TopMetal2 straps cross the block's TopMetal1 straps, not along whole
straps.

9.1 IR estimate
---------------

The estimate below takes all eight macros read on each cycle, as in a scan,
and a TopMetal1 strap fed at one end only, without help from the Metal5
straps. The macro figure is the read energy of the macro's typical Liberty
(26.0 pJ), and the logic figure is an estimate, mostly the clock of about
3,000 ungated registers with their tree.

.. table:: IR estimate at the typical corner

   ============================  ============  ====================================
   Item                          Value         Basis
   ============================  ============  ====================================
   SRAM reads                    30 mW         8 x 26.0 pJ x 144 MHz
   Logic                         25 mW         estimate
   Current                       46 mA         55 mW at 1.2 V
   Current density               20.7 mA/mm2   over the 2.214 mm2 core
   TopMetal1 strap current       1.79 mA       75.6 um x 1,141.6 um of core
   TopMetal1 strap resistance    10.9 ohm      0.021 ohm/sq x 1,141.6 um / 2.2 um
   Drop along the strap          9.7 mV        I x R / 2, fed at one end
   Drop along a Metal1 rail      0.03 mV       75.6 um between straps, 0.135 ohm/sq
   Drop in a via stack           1.0 mV        11.8 uA through one cut a level
   Total                         10.8 mV       0.9% of 1.2 V, against 2%
   ============================  ============  ====================================

10. Clock tree
==============

The tree keeps the IHP fanout limit of 8, so leaf clusters hold at most eight
sinks. The core tree has about 6,000 sinks and the ring tree about 1,460,
which gives about 1,070 clock buffers over five and four levels (estimate).
``scan_en`` gets a buffer tree of the same size.

The 52 spare flops (section 8.6) take ``core_clk`` from the tree like any
other register. A fix that uses one then rewires only its data pins, where a
flop with a tied clock would need a new clock branch that can't be balanced
in metal alone. They add 52 sinks to the 7,600 core-domain flops, under 0.7%
of the tree's load and of its switching power.

The SRAM clock pins hang on the register tree next to their capture
registers rather than on a separate macro tree, and their arrival follows
those registers. Useful skew may advance an SRAM's clock, which helps both its
read path and its input hold, and never delays it. Advancing it costs setup
at the SRAM inputs, where several nanoseconds are free.

10.1 SRAM read path
-------------------

The SRAM read path runs from the macro's clock to its capture register. Its
budget at the slow corner is given below.

.. table:: SRAM read path, slow corner

   ====================================================  ==========
   Item                                                  ns
   ====================================================  ==========
   Clock period                                          6.944
   Setup uncertainty                                     -0.200
   Clock to output, 5.19 ns with 5% late derate          -5.450
   Capture register setup, sg13g2_sdfrbpq_1              -0.300
   Left for the output load and the wire                 0.994
   ====================================================  ==========

The 5.19 ns holds for a 0.1 ns clock slew and 10 fF of load, and grows to
5.25 ns at 34 fF. The capture registers therefore stay within about 150 um
of the macro pins, and nothing but the wire lies between pin and register.

10.2 SRAM input hold
--------------------

The macro inputs need 0.85 to 0.91 ns of hold at the slow corner and about
0.39 ns at the fast corner, at the slews expected here. The registers that
drive them launch in about 0.37 and 0.17 ns, and each input needs added
delay. The shortfall is given below.

.. table:: Hold at the SRAM inputs

   ==================================  ============  ============
   Item                                slow, ns      fast, ns
   ==================================  ============  ============
   Hold requirement                    0.91          0.39
   Hold uncertainty                    0.05          0.05
   Clock to output, 5% early derate    -0.35         -0.16
   Shortfall                           0.61          0.28
   sg13g2_dlygate4sd3_1 delay          0.58 to 0.71  0.24 to 0.32
   ==================================  ============  ============

One delay cell is thus needed on each timed input, with a buffer where one
falls short. Each macro has 43 timed inputs (8 address, 32 data, A_MEN,
A_WEN and A_REN), so about 350 delay cells are planned. A_BM, A_DLY and the
BIST inputs are constant and have no hold check.

11. Scan
========

Scan is full. After the floorplan all flops become sg13g2_sdfrbpq_1, and
after global placement the flops are stitched by location into eight chains,
``scan_in[i]`` to ``scan_out[i]``. No chain mixes the two domains, so no
lockup latch is needed, and no chain ends on the first stage of a
synchronizer. The clock gates are sg13g2_slgcp_1 with ``scan_en`` on the test
enable, and the gated clocks run while the chains shift. Flops without a
functional reset have RESET_B tied high. The spare flops are
sg13g2_sdfrbpq_1 with SCE and SCD tied low and RESET_B tied high, and stay
out of the chains, so the chain lengths don't depend on the spares. A fix
that uses one leaves it unscanned.

The chains of the built design are listed below. Release 1.0 has 9,063
flops in them, 7,600 in the core domain and 1,463 in the ring domain, so
the core chains are longer than the average of about 1,130. The core count
includes the port reset's four registers: the two stages of
``u_port_reset``, ``load_ready`` and ``port_valid``. Releases 1.2, 1.3 and
1.4 add the four clip flags to the core chains, 9,067 flops in all, and
release 1.5 the candidate map's 30 registers and the four bank ports'
``scan_candidate``, 9,101 flops in all.

.. table:: Scan chains of the built design

   ========  ============  ==========================================
   Chains    Domain        Flops each
   ========  ============  ==========================================
   0 to 5    core_clk      1,265 to 1,267 (release 1.0), 1,264 to
                           1,268 (1.2 to 1.4), 1,273 (1.5)
   6 and 7   ring_clk      732 and 731
   ========  ============  ==========================================

Shift runs at 25 MHz on ``core_clk``, so loading the longest chain takes
1,267 x 40 ns, about 51 us a pattern. The scan shift simulation passes a
pattern through each of the eight chains.

12. Planned and measured figures
================================

The main planned figures are collected below with their basis, beside the
figures measured on the routed a0 in the whole sign-off run signoff-4 or in
the run named.

.. table:: Planned and measured figures

   ==============================  ======================  ========================  ===================================
   Figure                          Planned                 Basis                     Measured (a0, run)
   ==============================  ======================  ========================  ===================================
   Placed cells                    40,839 a0, 40,538 b0    signoff-4, section 1      40,839 (signoff-4)
   Flops                           7,520                   estimate                  9,059 (synth-2)
   Placed cell area                0.710 mm2               estimate                  0.871 mm2 (signoff-4)
   Core, a0                        1,939.2 x 1,141.6 um    estimate, section 8.1     2,084.64 x 1,228.50 um (place-1)
   Core, b0                        1,939.2 x 1,039.5 um    estimate, section 8.4     2,084.64 x 1,115.10 um (place-1)
   Pick interval                   290 cycles              section 3                 287 cycles (bench workload)
   Field end to first pick         about 275 cycles        section 3                 279 cycles (bench workload)
   SRAM read path margin           0.99 ns                 Liberty, section 10.1     0.725 ns, routed (signoff-4)
   Hold cells at the SRAM inputs   about 350               Liberty, section 10.2     602 (repair-1)
   Clock buffers                   about 1,070             estimate                  1,752 (signoff-4)
   Power, typical corner           55 mW                   estimate                  64.8 mW (signoff-4)
   Static IR drop                  10.8 mV (0.9%)          estimate                  1.27 mV (0.11%) (signoff-4)
   Longest scan chain              about 1,010             estimate                  1,266 (place-1)
   Shift time per pattern          about 40 us             estimate                  50.6 us at 25 MHz
   ==============================  ======================  ========================  ===================================

The planned size was 31,000 placed cells until signoff-4 (section 1). The
placed cells of the signoff-4 layouts (s-4) and of release 1.0 (release-2,
r-2, with the spare cells of section 8.6) are counted by kind in the table
below, from the final DEFs that those runs judged, by
``scripts/count_cells.tcl``. Sign-off's placed-cell figure is the sum of
every row but the macros and the physical cells.

.. table:: Placed cells by kind, signoff-4 and release-2

   ====================================  ============  ============  ============  ============
   Kind                                  a0, s-4       b0, s-4       a0, r-2       b0, r-2
   ====================================  ============  ============  ============  ============
   Flip-flops                            9,059         9,059         9,059         9,059
   Logic                                 23,027        23,030        23,021        23,095
   Clock buffers and inverters           1,752         1,584         1,593         1,770
   Clock gates and clock mux             4             4             4             4
   Hold buffers                          814           731           902           962
   Other repair buffers and inverters    5,201         5,162         5,740         5,067
   Port buffers                          108           108           109           109
   Tie cells                             813           799           802           807
   Port diodes                           61            61            61            61
   Antenna diodes from repair            0             0             0             0
   Spare cells                           0             0             416           416
   Placed cells                          40,839        40,538        41,707        41,350
   SRAM macros                           8             8             8             8
   Fill cells (physical only)            350,364       285,930       347,972       283,344
   ====================================  ============  ============  ============  ============

The repair buffers are counted by reason in the run record repair-1. Most of
them build the fanout trees that the kit's limit of eight loads needs.

13. Release 1.1 change in the metal layers
==========================================

Release 1.1 adds the ``clipped`` bit to the end word (SFSCHED interface
specification, sections 3.1 and 3.2). It is built as a change in the metal
layers alone on the routed release 1.0 layouts, with the spare cells of
section 8.6. The layouts of release 1.1 are a1, made from a0, and b1, made
from b0. No cell is added, removed, moved or resized, and the base layers
(diffusion, poly, implants and contacts) stay as they are, so that the
base-layer masks of a0 remain valid.

13.1 Function
-------------

Each bank port gets a clip flag. It is set in the cycle where a record's
sum is formed (``record_stage_valid[2]``) if the charge adder or the shot
adder carries out of its top bit, which is the condition that the
saturation already uses. The carry is taken behind the forwarding mux, so
it belongs to the sum that is written. A sum that reaches its maximum
exactly gives no carry. The flag is cleared during the memory clear
(``clear_valid``), which follows every end word and every core reset, and
by the core reset itself. The ring reset does not reach it.

The field sequencer builds the end word. Bit [25] of the word, which
carries peak bit 15 in a pick word, takes the OR of the four flags when the
argmin unit's registered ``pick_valid`` (``u_argmin.pick_valid``, not the
port of that name) is low. The order output stores the whole word, so an
end word that waits with ``pick_ready`` low keeps its bit while the flags
are cleared and the next field loads. The first scan of a field starts only
once every bank's record pipeline is idle, so every record of the field,
the last one included, has reached its flag before the scan, and the end
word comes at least one scan of 256 cycles later.

The flags are not scanned (section 13.4), so ``test_mode`` holds their OR
at 0. In scan test bit 25 of the end word is then 0, as in release 1.0.

Bits 11 to 25 of the end word are all 0 in release 1.0 and are all
written by output-buffer flops that exist for the peak. In both outlines
each of them is formed by one AND gate of ``pick_valid`` and the peak bit,
whose output feeds the four buffer entries. Bit 25 was chosen because, in
the release 1.0 layouts on which the change was planned, its gate lay
69 um from the nearest spare group in a0 and in b0, within 6 um of the
nearest of the fifteen, and because the top bit of the peak field
keeps the flag apart from the count in bits [10:0].

13.2 Netlist change
-------------------

The RTL change is a patch of ``bank_port``, ``field_sequencer`` and
``sfsched``. The netlist change follows it gate for gate, so that each
patched register has one spare flop. The cells of each bank are listed
below.

.. table:: Spare cells of the change, for each bank

   =================  ===================================  ==========================================
   Cell               Inputs                               Output
   =================  ===================================  ==========================================
   sg13g2_o21ai_1     charge carry, shot carry,            not (record clips in this cycle)
                      record_stage_valid[2]
   sg13g2_inv_2       flag                                 not flag
   sg13g2_a21oi_1     not flag, not clip, clear_valid      next flag
   sg13g2_sdfrbpq_1   next flag on D, core reset on        flag
                      RESET_B, SCD and SCE tied low
   sg13g2_inv_2       inverted carry (banks 1, 2 and 3)    charge carry (bank 1), shot carry (banks
                                                           2 and 3)
   sg13g2_buf_2       charge carry (bank 3)                the carry for the OAI gate and two of the
                                                           carry's own loads
   =================  ===================================  ==========================================

In banks 1, 2 and 3 every net that carries one of the carries true and is
near the group already drives eight loads, so the change taps the
complement and inverts it with the group's second inverter. Bank 3's
charge carry has no complement in the netlist, and both nets that carry it
drive eight loads, so the two of those loads nearest the group move behind
the group's spare buffer, whose output the OAI gate takes.

The four flags are combined near the order output. The west banks (0 and 2)
are joined first by a NOR gate in the middle row and sent east through a
spare buffer, because that route is about 800 um long. The shared cells are
listed below.

.. table:: Spare cells of the change, shared

   ==================  =============  ==========================================
   Cell                Group          Function
   ==================  =============  ==========================================
   sg13g2_nor2_1       r1c3           not (flag 0 or flag 2)
   sg13g2_buf_2        r1c3           drives that term to the east
   sg13g2_nor2_1       r1c6           not (flag 1 or flag 3)
   sg13g2_a21oi_1      r1c6           any flag, and test_mode low
   sg13g2_mux2_1       r1c6           bit 25 of the word, the peak AND gate
                                      when pick_valid is high, else any flag
   ==================  =============  ==========================================

Banks 0, 1, 2 and 3 use the groups r2c3, r2c6, r0c2 and r0c6, the groups
nearest the adders of each bank in both outlines of signoff-12's release 1.0
layouts. The change uses 25 spare cells (4 flops and 21 gates), the same
instances in a1 and b1, so the two keep one logical netlist. Their routed
netlists already differed in release 1.0 by their repair buffers, and some
of the nets tapped differ in name for that reason (``eco/taps_a0.tcl`` and
``eco/taps_b0.tcl``). Each cell's inputs are freed from their tie cells, and
the tie cells stay in place. The flop's clock pin is already on the clock
tree.

13.3 Taps and timing
--------------------

Each bank's adders sit beside its SRAM row, where the captured read data
meets the stored sum, and the carries lie on some of the block's worst setup
paths. A tap is a net that carries the adder's carry or its complement,
drives at most seven loads before the change, so that no net passes the
kit's fanout limit of eight, and lies nearest its group. The candidates are
found by ``eco/find_taps.py``. It takes as reference the release 1.0 a0
netlist of commit ``817cc15`` and that commit's tap table, which was proved
on it. It gives the registers, SRAM outputs and ports of a routed netlist
and of the reference the same random values over 24,576 states, half of them
biased towards sums at their maximum, and takes each net that equals a
reference tap or its complement on all of them. The whole change is proved
equal to the patched RTL (section 13.5). ``record_stage_valid[2]``,
``clear_valid``, the core reset, ``pick_valid`` and ``test_mode`` are taken
from copies near each group under the same fanout rule.

A new path from a carry passes through two gates, the OAI and the AOI, into
the flag's flop, and the extra load on the carry is one gate input and a
route of 70 to 200 um. The flags are stable during ordering, but the paths
from them to the output buffer are timed as single-cycle paths like every
other path. The slack through each tap and the worst path through the new
logic are recorded in the run eco-1.

13.4 Scan
---------

The four flag flops stay out of the scan chains. Joining a chain by metal
would cut one chain link for each flop and change the chain lengths that
the tester's patterns of release 1.0 assume, in a1 and b1 alike. The flops
are still clocked while the chains shift, so they end a shift in a state
that depends on the data shifted. ``test_mode`` therefore holds their OR off
bit 25, and every release 1.0 pattern captures the same values in a1 and
b1. The scan flush of a1 and b1 shows that the chains are those of
release 1.0.

What this leaves untested by scan is the flag logic of the change: four
flops and 20 gates ahead of the mux, whose faults the functional tests of
the end word cover in simulation but no tester pattern covers. A
functional test at the tester can cover them: 17 records of charge 65,535
to one subfield give an end word with bit 25 set, and 16 records give it
clear.

13.5 Build and sign-off
-----------------------

The change is a scripted stage on each revision's routed release 1.0
database (``eco/clip_flag.tcl``). It checks that every tap is still driven
by the instance recorded for it, connects the spare cells, removes the
wires of every net whose pins changed (69 nets), routes those nets again
incrementally, and stops if any net then breaks the antenna rule, because
a diode would be a new cell. The flow's last steps then write the
database, DEF, GDS and netlist of a1 or b1. The RTL, testbench and model
changes are patches applied to a copy, and release 1.0 is built and signed
off unchanged. a1 and b1 have their own sign-off configuration with the
same limits, which compares each with its release 1.0 start: the base
layers, the placement, the clock tree, the ports, the pins and the outline
must be unchanged, and no cell may be added, removed, moved or resized. The
final netlist of each is also proved equal to the patched RTL by the
equivalence checker before sign-off.

14. Fast grade at 166.7 MHz
===========================

The fast grade runs ``core_clk`` at 6.0 ns (166.7 MHz) in the functional
mode, at the slow corner with 5% OCV, 0.2 ns of setup and 50 ps of hold
uncertainty, with hold also met at the fast corner. Every other target is
that of release 1.0: scan and ``ring_clk`` at 25 MHz, the port budgets in
nanoseconds, both 300-cycle bounds, 2% of static drop on each rail, signals
on Metal1 to Metal5 and the pin sides. The grade carries release 1.1's
function, so its RTL is release 1.0's with the patch of section 13, and the
clip flags are ordinary scanned registers. It is laid out as a whole in
both outlines, with the outline, pins, macro positions, spare groups and
power grid of release 1.0, and eight scan chains stitched by location as in
release 1.0. The chains' contents follow the grade's own placement, so the
grade has its own chain list and patterns. The grade is called fast a0 and
fast b0 below.

14.1 Release 1.0 and 1.1 at 6.0 ns
----------------------------------

The routed layouts of release 1.0 (a0, b0) and 1.1 (a1, b1) were timed at
6.0 ns with the flow's own timing and their own parasitics, without a new
layout (``flow/report_classes.tcl`` with ``constraints/fast/func.sdc``). The
failing setup endpoints of the functional mode at the slow corner are
grouped by class below. A path is placed in the first class that matches
it: SRAM read (from a macro's outputs), SRAM inputs (into a macro), scan
ports, other ports, clip flags, lane (both ends in one predictor lane),
argmin (either end in the argmin unit, which holds the index fan-out
towards the updater and the bank addresses), and the rest.

.. table:: Setup at 6.0 ns, failing endpoints and worst slack (ns)

   =================  ============  ============  ============  ============
   Class              a0            b0            a1            b1
   =================  ============  ============  ============  ============
   SRAM read          27, -0.052    33, -0.215    27, -0.050    33, -0.210
   SRAM inputs        0, +3.263     0, +3.513     0, +3.263     0, +3.513
   Argmin             0, +0.313     0, +0.364     0, +0.313     0, +0.363
   Lane               2, -0.014     8, -0.090     2, -0.014     9, -0.090
   Clip flags         (none)        (none)        2, -0.042     0, +0.229
   Other              10, -0.023    0, +0.092     57, -0.277    0, +0.095
   Ports              0, +0.138     0, +0.133     0, +0.138     0, +0.136
   Scan ports         0, +1.739     0, +1.670     0, +1.739     0, +1.669
   Total              39, -0.052    41, -0.215    88, -0.277    42, -0.210
   =================  ============  ============  ============  ============

No hold endpoint fails at either corner. The worst hold slack at the fast
corner is +0.090 ns in a0 and a1 and +0.089 ns in b0 and b1, as at 6.944 ns,
because hold does not depend on the period. The scan modes run at 40 ns in
every grade and keep release 1.0's slack (+19.70 ns in a0 and +19.67 ns in
b0 at the slow corner). In a1 the class "other" holds the release 1.1
change's cost, 0.45 ns on bank 3's inverted shot carry, which the grade
does not have because it synthesizes the flags.

Apart from the SRAM reads, every class misses by less than 0.1 ns in
layouts that were placed and repaired for 6.944 ns. Synthesis and repair
for 6.0 ns are expected to close these. The SRAM reads are the grade's one
structural problem.

14.2 SRAM read path
-------------------

The worst read path of each macro in the routed a0 and b0 at 6.0 ns is
broken down below. "Clock" is the arrival at the macro's ``A_CLK`` and
"capture" at the register's clock pin, both from the clock source. Clock to
output includes the 5% late derate, and "buffer and wire" is the time from
``A_DOUT`` to the register's D pin.

.. table:: SRAM read paths at 6.0 ns, slow corner (ns)

   ========  =============  =====  ===========  ==========  =======  =====  ======
   Layout    Macro          Clock  Clock to     Buffer and  Capture  Setup  Slack
                                   output       wire
   ========  =============  =====  ===========  ==========  =======  =====  ======
   a0        bank0 charge   1.784  5.425        0.000       1.632    0.323  +0.025
   a0        bank0 thermal  1.786  5.437        0.124       1.676    0.313  -0.046
   a0        bank1 charge   1.855  5.432        0.000       1.667    0.319  +0.004
   a0        bank1 thermal  1.843  5.426        0.000       1.745    0.317  -0.017
   a0        bank2 charge   1.837  5.427        0.000       1.717    0.319  +0.076
   a0        bank2 thermal  1.818  5.435        0.000       1.728    0.320  -0.020
   a0        bank3 charge   1.815  5.426        0.000       1.662    0.324  +0.039
   a0        bank3 thermal  1.851  5.432        0.000       1.726    0.320  -0.052
   b0        bank0 charge   1.742  5.466        0.001       1.633    0.330  +0.046
   b0        bank0 thermal  1.752  5.468        0.149       1.653    0.319  -0.215
   b0        bank1 charge   1.737  5.471        0.001       1.611    0.334  +0.001
   b0        bank1 thermal  1.780  5.430        0.000       1.634    0.322  -0.053
   b0        bank2 charge   1.758  5.434        0.000       1.625    0.321  +0.046
   b0        bank2 thermal  1.709  5.469        0.134       1.646    0.316  -0.086
   b0        bank3 charge   1.724  5.441        0.164       1.631    0.327  -0.095
   b0        bank3 thermal  1.725  5.467        0.001       1.624    0.330  +0.010
   ========  =============  =====  ===========  ==========  =======  =====  ======

The budget of the worst path, b0's bank 0 thermal RAM, is given below.

.. table:: Read path budget, b0 bank 0 thermal RAM

   =================================================  ========
   Item                                               ns
   =================================================  ========
   Clock period                                       6.000
   Setup uncertainty                                  -0.200
   Clock to output, 5% late derate                    -5.468
   Buffer and wire, ``A_DOUT[7]`` to the register     -0.149
   Capture register setup, sg13g2_sdfrbpq_1           -0.319
   Macro clock later than the capture register        -0.099
   Reconvergence credit on the common clock path      +0.021
   Slack                                              -0.215
   =================================================  ========

Three points follow from these paths. The macros' clocks arrive 0.05 to
0.19 ns after their capture registers' with the 5% late derate on the
launch clock and the early derate on the capture clock, although the tree
balances both as ordinary sinks and without derates the macro is clocked
up to 0.07 ns earlier. Only the shared top of the tree is credited back
(0.02 to 0.15 ns on these paths). Clock to output is 5.43 to 5.47 ns, leaving 0.53 to 0.57 ns
for everything else. The scan flop's setup is 0.31 to 0.33 ns, not the
0.1 ns of a typical figure, and in 4 of 16 paths a buffer of 0.12 to 0.16 ns
sits between ``A_DOUT`` and the register. A budget with a 0.1 ns setup and no
buffer would give b0's bank 0 thermal RAM +0.45 ns after a 0.3 ns advance.
With the figures above the same advance leaves it +0.085 ns, and b0's
bank 3 charge RAM +0.205 ns, before sign-off's extraction takes about
0.06 ns more.

The grade therefore advances each macro's clock by the amount that its own
read path needs, instead of by one figure for all. The capture registers
stay where placement puts them (beside the macro pins), and the buffers
that repair places on a few ``A_DOUT`` nets are left to repair. An advance
costs setup at the SRAM inputs, which have 3.26 ns or more in a0 and
3.51 ns or more in b0, and hold at the capture registers, whose hold slack
from the macro is 1.5 ns or more at the fast corner, because the macro's
clock to output is long there too. It gains hold at the SRAM inputs, which
needed one delay cell each in release 1.0 (section 10.2).

The floorplan check reports the grade's capture registers without holding
them, pin centre to pin centre through any buffers on the net. In
signoff-12's fast a0 all 256 lie within 150 um of their ``A_DOUT`` pin,
44.3 um at most. In fast b0 three lie further:
``u_bank3.charge_word[12]`` at 727.6 um, ``u_bank0.thermal_word[6]`` at
284.9 um and ``u_bank3.charge_word[18]`` at 177.6 um. The 372 to 661 um of
the grade review (finding F3) were read on the layouts of fast-2, which
that review read, before the clock step bounded its slew. The grade is
signed off with these distances (its worst setup slack is +0.338 ns in
fast a0 and +0.355 ns in fast b0), and holding the registers at their pins
would take a new layout of the grade. Release 1.3 holds the rule (section
15.6). In signoff-12's release 1.0 layouts the check reports one register
over 150 um in a0 (178.8 um) and four in b0, up to 670.7 um.

14.3 Clock structure
--------------------

The tree is built as in release 1.0. Behind it, before timing repair, each
macro's ``A_CLK`` is moved up its own branch of the tree, one buffer at a
time, until the worst read path of that macro has 0.25 ns of slack with
placement wires (``flow/fast/macro_clocks.tcl``, run from
``flow/fast/cts_repair.tcl``). Each step connects the pin to the input net of
the buffer that drove it, and the buffer is removed once it has no other
load. Only buffers are passed, never the inverters at the top of the tree,
so the clock keeps its sense, and a step that would give a net more than
eight loads is not taken. At most four steps are taken. The macros are
found as the instances of the SRAM master and their capture registers as
the endpoints of their read paths, so the script holds no instance name.

A pin whose slew passes 100 ps at the slow corner after its steps gets a
driver of sg13g2_buf_8 strength, because a step can leave the pin on a weak
tree buffer up to 500 um away. A macro still short of its margin after four
steps is reported and left to repair.

The margin of 0.25 ns covers the 0.06 ns by which sign-off reads the read
paths worse than the flow, and the change from placement to routed wires,
which was 0.07 ns in the better direction on release 1.0's read paths.
Each advance is written to ``macro_clocks.rpt`` with the macro's clock
arrival, the mean arrival of its capture registers, the read slack, the
SRAM input setup slack and the capture hold slack, before and after. No
``set_clock_latency`` and no timing exception stands in for the advance,
and sign-off times the advanced clocks from the layout.

14.4 Ports, cycles and power
----------------------------

The port budgets are absolute, so at 6.0 ns the logic behind each port
loses 0.944 ns. The worst port path of release 1.0 at 6.0 ns has +0.133 ns
(``pick_ready`` into the order output), and the scan ports in the functional
mode, whose budget is a fifth of the period (1.2 ns in place of 1.389 ns),
keep +1.67 ns. The ring ports stay on ``ring_clk`` and are unchanged.

The grade adds no register stage, so the pick loop keeps its cycles: 287
cycles between picks and 279 to the first pick in the workload run, and
294,166 cycles to order a full field, 1.765 ms at 6.0 ns. A stage added in
a bank port or a lane would cost 2 cycles a pick (the scan drain and the
update drain both pass it) and one in the argmin unit or the broadcast 1,
so 6 stages in the lanes would still keep both bounds (299 cycles), and
none is planned.

Dynamic power follows the clock frequency. Release 1.0's 64.8 mW (a0) and
65.3 mW (b0) at 144 MHz, almost all of it dynamic, become about 75 mW and
76 mW at 166.7 MHz (estimate). The static drop rises in the same ratio,
from 0.10% and 0.08% to about 0.12% and 0.09%, far below 2%.

14.5 Build and sign-off
-----------------------

The grade is synthesized from release 1.1's patched sources with
``constraints/fast/flow.sdc`` and runs the flow of release 1.0 in its own
build folder, with the grade's constraints and the clock step of
section 14.3. Its settings (``flow/fast/config.mk``) repair setup to a
margin of 0.1 ns, and the repairs behind the tree and after global routing
estimate wire capacitance as sign-off extracts it at each corner, 1.12 times
the nominal value at the slow corner and 0.88 times at the fast one. With
the nominal value at both, a weak driver's path on a long net read 0.47 ns
better in the flow than at sign-off (fast-3). The constraints of release 1.0 and 1.1 are not changed, so
their builds are not redone. The grade is signed off with
``signoff/sfsched_fast.toml`` (name ``sfsched-fast-$rev``, rev a0 and b0),
which includes the grade's locked limits and restates the scan port budget
in the functional mode for 6.0 ns (1.2 ns). Its bench is release 1.1's,
run with ``+period_ns=6``.

15. Low-power release at 144 MHz
================================

Release 1.3 cuts the power of the workload run from 64.8 mW (a1) and
65.3 mW (b1) to at most 55.0 mW at 144 MHz, with every other target of
release 1.0 unchanged: ``core_clk`` at 6.944 ns at the slow corner with 5%
OCV and the same uncertainties, hold also at the fast corner, scan and
``ring_clk`` at 25 MHz, the port budgets, both 300-cycle bounds, 2% of
static drop on each rail, the layers, the cell ceiling, the outline and
the pin sides. It carries release 1.1's function, the ``clipped`` bit of the
end word included, and its RTL is release 1.1's with one more patch
(``low_power/rtl.patch``) applied to a copy. Its layouts keep the outline,
pins, macro positions, spare groups and power grid of release 1.0 in each
revision, and are called a0 and b0 of release 1.3 below.

15.1 Where the power goes
-------------------------

The sign-off power of release 1.1 is split below by group and by unit. The
figures are the sums of sign-off's per-instance power (eco-1 layouts,
typical corner, 1.20 V and 25 C, activity from the gate-level workload run).

.. table:: Release 1.1 workload power by group (mW)

   =====================================  =======  =======
   Group                                  a1       b1
   =====================================  =======  =======
   Registers (9,059 scan flip-flops)      28.15    28.15
   Clock network (buffers, inverters)     10.69    11.18
   SRAM macros (8)                        25.27    25.27
   Combinational logic                    0.68     0.68
   Total                                  64.79    65.28
   =====================================  =======  =======

A register whose clock runs costs about 6.2 uW even when its data stand
still (the unused spare flip-flops of b1), which is most of the register
figure, and the clock network serves the same 4,700 ungated registers. The
logic cells of the flat netlist all fall in the combinational group, so the
unit figures below are registers alone. The ring and the configuration copies
(4,352 registers) are already gated and cost 0.17 mW together.

.. table:: Release 1.1 workload power by unit, b1 (mW)

   ==========================================  =======
   Unit                                        Power
   ==========================================  =======
   Predictor lanes (4), registers              14.96
   Bank ports (4), registers                   8.65
   Argmin unit                                 1.21
   Field loader                                0.85
   Order output                                0.79
   Kernel updater                              0.59
   Decay lookup                                0.32
   Field sequencer                             0.26
   Ring and configuration copies               0.17
   Top level, repair and port buffers          1.02
   Clock network                               11.18
   SRAM macros                                 25.27
   ==========================================  =======

The flow's own power report of the same layouts (power-1) is given below
at the workload's activity and at the full field's, with the flow's own
extraction and activity from the routed netlists run under the bench. It
reads the registers 11.8 mW lower than sign-off at the workload, because it
charges a register's clock pin about half of what sign-off's engine
charges. The plan is therefore judged by sign-off's figure.

.. table:: Flow's power report of release 1.1 (mW)

   ==================  ===========  ===========  ===========  ===========
   Group               a1 workload  b1 workload  a1 full      b1 full
                                                 field        field
   ==================  ===========  ===========  ===========  ===========
   Registers           16.35        16.33        21.28        21.24
   Clock network       10.94        11.44        10.91        11.41
   Combinational       0.68         0.68         4.79         4.71
   Macros              25.27        25.27        27.05        27.06
   Total               53.24        53.72        64.02        64.43
   ==================  ===========  ===========  ===========  ===========

The SRAM accesses of the eight macros per pick, counted in the RTL runs,
are listed below. Almost all of the workload's SRAM energy goes to scan
reads of empty subfields, and a saving on written subfields alone would
show about 0.2 mW there. Both power engines weigh the macro's clock states
as if its read and write enables were independent, while the wrapper ties
one to the inverse of the other, so they read the workload's SRAM power
1.5 mW (5.7%) low.

.. table:: SRAM accesses per pick, release 1.1 (power-1)

   ===============================  ========  ==========  ===========
   Access                           Workload  Full field  Energy each
   ===============================  ========  ==========  ===========
   Scan read of a written subfield  17.75     1,025.00    26.006 pJ
   Scan read of an empty subfield   2,192.14  0           26.006 pJ
   Scan read of a candidate         17.75     1,025.00    26.006 pJ
   Update read and write, each      21.75     23.16       26.0, 33.5 pJ
   Record read and write, each      1.82      1.50        26.0, 33.5 pJ
   Clear write                      181.19    2.09        33.450 pJ
   ===============================  ========  ==========  ===========

15.2 Means and expected savings
-------------------------------

In the sparse fields of the workload a lane holds a candidate or an update
element in few cycles of a pick, yet every data register of its pipeline
loads in every cycle. The record stages of the bank ports run through the
whole ordering phase with no record in them, and the neighbour weights,
the pick register, the order buffer and the loader's queue load far more
often than they are used. Release 1.3 gates these groups (section 15.3).
The expected savings on the workload (b0) are listed below. Each is the
release 1.1 power of the group's registers times the share of workload
cycles in which its gate is closed (counted in a simulation of the
workload on the patched RTL), plus the clock network below the gate at
1.7 uW for each register that stops, which is the leaf share of the
11.2 mW clock network over its 4,700 running registers.

.. table:: Means of release 1.3, expected savings on the workload (b0)

   ====  ======================================  =====  ======  =========  =========  ==========
   No.   Registers gated (all instances)         Flops  Gate    Registers  Clock      Saving
                                                        closed  (mW)       network    (mW)
                                                                           (mW)
   ====  ======================================  =====  ======  =========  =========  ==========
   1     Lane stages 2 to 5 and write-back       1,664  95%     9.4        2.7        12.1
   2     Lane minimum                            236    97%     1.2        0.4        1.6
   3     Lane stage 1                            312    19%     0.4        0.1        0.5
   4     Bank record stages                      576    97%     2.9        1.0        3.9
   5     Bank SRAM request address and data      320    12%     0.2        0.1        0.3
   6     Bank neighbour side band                204    97%     1.0        0.3        1.3
   7     Argmin pick, order buffer, loader       290    98%     1.6        0.5        2.1
   Sum                                           3,602          16.7       5.1        21.8
   ====  ======================================  =====  ======  =========  =========  ==========

The savings add up to about 22 mW against the 10.3 mW that b0 must lose.
The margin of about 11 mW covers the estimate's error, the 32 gates
themselves (about 0.2 mW) and the hold and clock buffers that the gated
branches may bring. No means adds a register stage, so the pick loop keeps
its 287 and 279 cycles. Every SRAM read of release 1.1 is still made, so
the read path, the capture registers and the lanes' inputs are unchanged.
The 32 gates add 32 cells, and synthesis removes the hold multiplexers of
the registers that had a load enable, so the synthesized netlist has 1,246
cells fewer than release 1.1's (32,906 against 34,152 with the macros). The
utilization of both revisions therefore does not rise. The cost is in
timing: each enable is checked at the gate's clock pin, which is earlier
than the registers' by the insertion delay of the gated subtree.

In a full field every subfield is loaded, so about half of the scanned
elements are candidates and the lanes' gates stay open for about half of
the scan. Means 1 to 3 then save about half of their workload figure, and
the full field's power is reported beside the signed figure.

15.3 Clock gates
----------------

Every gate is an instance of the ``clock_gate`` wrapper, with the top-level
``scan_en`` on its test enable, so the gated clocks run while the chains
shift. Each enable is formed in the same cycle from the registers' load
condition, never from a registered copy of it, and is defined once the
core reset has acted. Gated registers keep their asynchronous reset, and
the valid, update and candidate flags stay on the free clock. The gates
are listed below with the flops of one instance, as synthesized.

.. table:: Clock gates of release 1.3, per instance

   ===============  ====================  ===================================================  =====  ======================================================
   Module           Gate                  Registers                                            Flops  Enable
   ===============  ====================  ===================================================  =====  ======================================================
   predictor_lane   ``u_step_gate``       ``step_*`` data, ``decay_step``                      78     ``element_valid``
   predictor_lane   ``u_pipeline_gate``   ``factor_*``, ``partial_*``, ``product_*`` and       416    a candidate or update flag of stages 1 to 4, or
                                          ``result_*`` data, ``write_address``,                       ``result_valid & result_update``
                                          ``write_data``
   predictor_lane   ``u_minimum_gate``    ``minimum_*``                                        59     ``scan_start | (result_candidate & lower)``
   bank_port        ``u_record_gate``     ``record_stage_address``, ``_charge``, ``_shots``,   144    ``record_take | (|record_stage_valid[3:0])``
                                          ``record_written``
   bank_port        ``u_charge_gate``     ``charge_address``, ``charge_data``                  40     ``charge_read_request | charge_write_request``
   bank_port        ``u_thermal_gate``    ``thermal_address``, ``thermal_data``                40     ``thermal_read_request | thermal_write_request``
   bank_port        ``u_neighbour_gate``  ``request_weight``, ``request_centre``,              51     ``neighbour_valid | request_update[0] |
                                          ``element_weight``, ``element_centre``                      request_update[1]``
   argmin_unit      ``u_pick_gate``       ``pick_*``                                           59     ``take``
   order_output     ``u_entry_gate``      ``entries``                                          128    any ``entry_load`` bit
   field_loader     ``u_queue_gate``      ``head``, ``tail``                                   70     ``queue_push | queue_pop``
   field_loader     ``u_output_gate``     ``output_field_end``, ``record_address``,            33     ``output_load``
                                          ``record_charge``, ``record_shots``
   ===============  ====================  ===================================================  =====  ======================================================

With four lanes and four bank ports the block has 35 gates, the three of
the register ring and the configuration copies included, and 3,602 flops
move behind the new ones. 1,112 flops stay on the free ``core_clk``. The
kernel updater, the decay lookup, the argmin unit's pair and final
registers and the loader's port registers load on every cycle and are not
gated.

The lane's pipeline gate serves stages 2 to 5 together. An element that is
used, a candidate or an update, moves from a stage to the next only at an
edge where that stage's flag holds the gate open, so the data of such
elements always shift together. The data of other scan elements are never
read, because the lane minimum takes ``result_candidate`` and the
write-back ``result_update``. The bank port's record stages rest on the
same rule. Every read of a stage's data is qualified by its valid bit,
``write_held`` implies ``record_stage_valid[3]``, and ``record_written``
loads only with ``record_stage_valid[2]``, which opens the gate. The
neighbour side band is read only with an update, so scan elements reach
the lane with a weight and centre that no result uses.

The gate of the order output takes ``pick_ready`` through ``pop``, and the
lane minimum's gate takes the 26-bit comparison of ``lower``. Both paths
end at the gate's latch, whose clock arrives ahead of the flops behind it,
so they lose the tree's insertion delay against release 1.1 and must be
checked after the clock tree.

An enable taken from a register of the next state would open its gate one
cycle late and lose the first record after a clear or the first pick into
the updater. The own tests of section 15.8 make both cases.

A gate may open only in the cycles in which its registers can have work.
The clock-gating tests count the pulses of every gated clock in the workload
run, from the end of the power-up reset to 400 cycles after the last end
word, and hold each count to the bound below. The bound is formed from the
case file's records, picks and words. Each scan ends in one word, and a
clear of 256 cycles follows the power-up reset and every end word. No gate
is open in every cycle by design, so no bound is the length of the run.

.. table:: Open cycles of each gate at most, workload run

   ===============  ======================  ==========================================================
   Module           Gate                    Open cycles at most
   ===============  ======================  ==========================================================
   config_ring      ``u_shift_gate``        182 a frame, in ``ring_clk`` cycles
   config_shadow    ``u_copy_gate``         1 a frame committed
   config_shadow    ``u_activate_gate``     1 a frame committed
   field_loader     ``u_queue_gate``        2 a record
   field_loader     ``u_output_gate``       1 a record
   argmin_unit      ``u_pick_gate``         1 a scan
   order_output     ``u_entry_gate``        2 a word
   bank_port        ``u_record_gate``       5 a record of the bank
   bank_port        ``u_charge_gate``       256 a clear or scan, and 2 a record of the bank
   bank_port        ``u_thermal_gate``      256 a clear or scan, and 2 a neighbour in the bank
   bank_port        ``u_neighbour_gate``    3r + c - 1 a pick (11, 10, 8 or 7)
   predictor_lane   ``u_step_gate``         256 a scan, and 1 a neighbour in the bank
   predictor_lane   ``u_pipeline_gate``     4 a candidate scanned, and 5 a neighbour in the bank
   predictor_lane   ``u_minimum_gate``      1 a scan, and 1 a candidate scanned
   ===============  ======================  ==========================================================

A pick's 5 x 5 neighbourhood has three rows (r) in the banks of the pick's
row parity and two in the others, and likewise three or two columns (c),
so a bank receives r x c neighbours of a pick (9, 6, 6 or 4, section 2).
They are counted without skipping those outside the field. A bank's
neighbour slots span 3r + c - 3 cycles, and its gate stays open for two
more while the last read passes ``request_update[0]`` and
``request_update[1]``. Where the bank has two columns its slots leave gaps
that these terms bridge, so a pick can hold the gate open for more cycles
than its neighbours plus two.
A subfield is a candidate in every scan of its field up to the one that
picks it, so the candidates scanned in a bank are the sum of its picks'
positions in the order of their field. The workload brings 104 records,
57 picks, 62 words and six clears in one frame, which bound the four
neighbour gates to 505 to 521 cycles of the 21,452 counted.

15.4 Skipping SRAM reads
------------------------

The macros are 25.3 mW of the workload's power, and most of it is scan
reads of empty subfields. Two forms of skipping them were priced and not
taken, because the gates of section 15.2 meet the goal without area. A
1,024-bit candidate vector (one flag a subfield, set by a record with shots
and cleared by the pick) would skip every scan read of an empty or written
subfield, about 20 mW on the workload and 11 mW on a full field. It costs
1,024 scan flip-flops (65,028 um2, 2.8 points of b0's core) and, with the
set and clear decode and four 256-to-1 flag selects, about 102,000 um2 or
4.4 points. That takes b0 to about 58.9% and a0 to 53.6%, above the
floorplan check's limits of 57% and 52%, so the vector does not fit release
1.0's outlines, and its own flip-flops would cost about 8 mW unless gated.
A 256-bit map (one flag for four bank addresses, set by any record with
shots) costs about 25,000 um2 or 1.1 points with its logic and would skip
at least 90% of the workload's empty reads, but none in a full field, where
every subfield is loaded. Either form leaves the
previous word in the capture registers when a read is skipped, so it needs
a valid bit carried with each address through the drain. The map is kept
as the next means if the layouts miss the goal.

15.5 Clip flags and scan
------------------------

The four clip flags are in the scan chains in release 1.3, as in the fast
grade, so scan test covers their OR like any other logic. ``test_mode``
therefore no longer holds the OR off bit 25 of the end word, and the
SFSCHED interface specification fixes ``test_mode`` at 0 in operation
(section 2).

15.6 Layout
-----------

The layouts keep release 1.0's outline, pins, macro positions, power grid,
the eight scan chains with their ports and the 26 spare groups. Before the
tree is built, each clock gate is moved to the centroid of the cells that
its output clocks and legalized, so that the tree builder roots the gated
subtree there rather than where placement left the gate
(``flow/low_power/cts_gates.tcl``). The gates are found as the instances of
the gate cell, so the script holds no instance name, and each move is
written to ``clock_gates_placement.rpt``. Behind the tree,
``clock_gates.rpt`` gives for each gate the tree cells on its output, the
registers of its subtree, and the setup and hold slack of the gating check
on its GATE pin at the slow and fast corners.

The read path leaves under 1 ns for the wire (section 10.1), so each of the
256 registers whose D input an SRAM's ``A_DOUT`` pin drives must lie within
150 um of that pin (Manhattan distance, pin centre to pin centre). The
registers are found by connectivity, through any buffers or inverter pairs
that timing-driven placement has put on the net. After global placement,
those more than 100 um from their pin are moved, with the cells between,
to the pin's x, just beyond the macro's 7.56 um keep-out, and detailed
placement legalizes them (``flow/low_power/place_capture.tcl``). The chains
are stitched after the move. The floorplan check holds the bound for
release 1.3 and reports the largest distance. Release 1.0's layouts of
signoff-12, built without the move, have four registers over 150 um in b0
(670.7 um at most) and one in a0 (178.8 um), so the check reports the
distances of releases 1.0 to 1.2 without failing them.

The repairs behind the tree and after global routing estimate wire
capacitance as sign-off extracts it, 1.12 times the nominal value at the
slow corner and 0.88 times at the fast one, as the fast grade does
(section 14.5). The SRAM clock advance of section 14.3 is not used, since
the read path at 6.944 ns has the budget of section 10.1.

15.7 Measured power
-------------------

The layouts of release 1.3 of signoff-12 meet the goal in both revisions.
Sign-off's workload power by group is given below beside the release 1.1
layouts of signoff-12 of the same revision, from the same bench run and
activity source.

.. table:: Workload power, release 1.1 and release 1.3 (mW)

   =====================  =======  =======  =======  =======
   Group                  a1       a0       b1       b0
   =====================  =======  =======  =======  =======
   Registers              28.14    11.01    28.21    11.01
   Clock network          10.72    6.70     11.16    7.78
   SRAM macros            25.28    25.28    25.28    25.28
   Combinational logic    0.71     0.62     0.69     0.61
   Total                  64.85    43.60    65.34    44.68
   =====================  =======  =======  =======  =======

The saving is 21.3 mW in a0 and 20.7 mW in b0, against 21.8 mW expected in
section 15.2, and the layouts end 11.4 and 10.3 mW under 55.0 mW. On the
full-field run sign-off's power check gives 63.8 mW in a0 and 64.7 mW in
b0, against 75.6 mW in a1 and 76.0 mW in b1 of eco-1 (the full-field run
was not made on signoff-12's a1 and b1), 11.8 and 11.3 mW less.
The registers take 23.0 mW there and the macros 27.0 mW, because the lanes'
gates stay open for most of each scan when every subfield is loaded. The
full field is therefore near release 1.1's workload figure, and the chip's
budget must take it for dense fields (integration notes, section 13).

15.8 Build and sign-off
-----------------------

Release 1.3's RTL is release 1.1's patched copy with ``low_power/rtl.patch``
applied on top, in ``build/low_power/src``, and its design description is
``build/low_power/design.json`` with the period of 6.944 ns. The files that
releases 1.0, 1.1 and the fast grade build from are not changed. The bench
and the case files are release 1.1's. The release runs the flow of release
1.0 in its own build folder (``build/low_power/flow``) with the base
constraints, and is signed off with ``signoff/sfsched_low_power.toml``
(name ``sfsched-low-power-$rev``, rev a0 and b0), which includes the
release's locked limits and restates the scan port budgets, scan insertion,
allowances and crossings of release 1.0.

The bench's runs pass on release 1.3's RTL unchanged. Three own tests in
``tests/low_power`` cover what the bench cannot reach: fields whose
subfields at bank address 0 are written or empty, with tied candidates at
the last bank addresses (``stale_words``), the first record and the first
pick after the memory clear and after a core reset, a ring reset and both
(``late_enable``), and a run from an unknown state in which every gated
clock must be known once the core reset synchronizers release
(``gate_clocks``). A fourth, ``gate_activity``, runs the workload and holds
every gate to its bound of section 15.3. ``make low-power-tests`` runs them,
and ``make low-power-tests-fault`` shows each of them failing on a bad input,
``gate_activity`` on a copy whose neighbour gates never close.

16. Compact outline c0 (release 1.4)
====================================

Release 1.4 is release 1.3, its function, clock gates and power included,
laid out as a third revision, c0, for a chip that gives the block a
narrower strip. The strip has the column width of a0 and b0 and at most
941.19 um of height, so the die is at most 2,000,000 um2, 26% below a0
and 19% below b0. For c0 this die area takes the place of a0's outline goal
of about 1.7:1 at 50%. Every other target is release 1.3's:
``core_clk`` at 6.944 ns with its uncertainty and 5% OCV, the port
budgets, scan at 40 ns, both 300-cycle bounds, workload power of at most
55.0 mW, 2% static drop, signals on Metal1 to Metal5 with the grid on
Metal5 and TopMetal1, at most 62,000 cells, full scan in eight chains,
the spare groups and the hand-off views. a0 and b0 keep their outlines,
pins, goals and layouts.

16.1 Outline
------------

The width holds four macros a row with their gaps, so the height comes
from the band between the rows. The core keeps a0's width and margins and
takes the most rows that fit under 941.19 um, as listed below.

.. table:: Outline of c0

   ======================  ===========================  =============================================
   Quantity                Value                        Basis
   ======================  ===========================  =============================================
   Die width               2,124.96 um                  a0's, a core of 4,343 sites and two margins
   Rows                    236                          (941.19 - 2 x 22.68) / 3.78, rounded down
   Core                    2,084.64 x 892.08 um         1,859,666 um2
   Die                     2,124.96 x 937.44 um         1,992,023 um2, 7,977 um2 under the limit
   Aspect                  2.27:1 die, 2.34:1 core      a0: 1.67:1 die, 1.70:1 core
   Utilization             about 68%                    cells and macros over the core, spares apart
   ======================  ===========================  =============================================

A 237th row would need a die of 941.22 um (2,000,055 um2), over the limit.
Margins of five rows (18.90 um) would fit 238 rows in the same 937.44 um
die, and margins of 20.16 um 238 rows in a die of 939.96 um
(1,997,377 um2), off the row grid. Both are under the floorplan check's
least margin of 20 um or off the grid, and the two rows add only 0.8% to
the core, so c0 keeps a0's margins, track offsets and row grid.

The floorplan check holds c0 to these figures: the die at a0's width, at
most 941.19 um tall and at most 2,000,000 um2, and a utilization of 68%,
within 58% and 70%. The utilization is about 66% placed and 68.6% routed
on the budget of section 16.4, and the check holds the window on the
placed layout in CI and on the routed layout at sign-off, so the routed
figure keeps 1.4 points of headroom. The floor of 58% only guards against
a wrong netlist, since the flops and logic alone take 63%. a0 and b0 are
held to their own figures.

16.2 Pins
---------

Every port keeps its name, side, layer and pin shape. The north and south
pins keep their x, so the chip's vertical routes do not move, and the
north pins lie on c0's lower north edge. The west and east pins keep their
order from south to north, re-spaced over the shorter band at 29 Metal3
tracks (12.18 um) and centred on the core, as listed below. The
spreading lets the ports' wires enter the band over most of its height
rather than in a bundle of 250 um beside the densest logic. The longer
port wires are timed with the port budgets by sign-off.

.. table:: Pins of c0 against a0

   ======  =====  =======  ===============================  ===============================  ========
   Side    Pins   Layer    c0 (pin centres)                 a0 (pin centres)                 Pitch c0
   ======  =====  =======  ===============================  ===============================  ========
   West    50     Metal3   y from 170.52 to 767.34 um       y from 456.54 to 703.50 um       12.18 um
   East    34     Metal3   y from 267.96 to 669.90 um       y from 497.28 to 663.60 um       12.18 um
   South   22     Metal4   as a0                            x from 1,022.40 to 1,103.04 um   3.84 um
   North   19     Metal4   a0's x, y = 937.08 um            x from 1,028.16 to 1,097.28 um,  3.84 um
                                                            y = 1,273.50 um
   ======  =====  =======  ===============================  ===============================  ========

The pins span 597 um of the west edge and 402 um of the east edge, inside
the 652 um band between the SRAM rows. The integration notes give the
whole pin table.

16.3 Macros and band
--------------------

The macros keep a0's order, orientation and gaps: the north row R0 with
banks 0 and 1 at y = 793.80 um, the south row MX with banks 2 and 3 on the
core's lower edge, and central gaps of 397.92 um for the north and south
pins. The band between the rows is 652.34 um high (141.46 to 793.80 um),
or 637.22 um between the macros' 7.56 um keep-outs, against 988.8 um in
a0. Each capture register must lie within 150 um of its ``A_DOUT`` pin,
each of the 61 inputs that reach a gate keeps its antenna diode beside the
gate nearest to its pin, each clock gate is moved to its registers'
centroid before the tree (section 15.6), and the spare groups must reach
every register within about 300 um (section 8.6). The floorplan check
holds each rule, the clock gates' within 200 um of their registers'
centroid behind the tree.

16.4 Area and density
---------------------

c0 is planned at the standard-cell area of release 1.3's routed a0,
because two thirds of that area are the 9,063 scan flops and their trees,
fixed by the function and full scan, and the fanout trees are sized by
fanout, which the outline does not change. A recovery in the smaller
outline (fewer or smaller repair cells on shorter wires, cells with slack
sized down) is margin, not the way to fit, and is judged at placement by
its area and its cost in slack and power.

The standard-cell area of release 1.3's a0, split by class with
``make area-classes`` on its placed and routed layouts, is listed below.
Each class of c0 is budgeted at a0's routed area, so c0 is planned at
885,800 um2 of standard cells.

.. table:: Standard-cell area of release 1.3's a0 by class, and c0's budget (um2)

   ===================================  =========  =========  =========
   Class                                a0 placed  a0 routed  c0 budget
   ===================================  =========  =========  =========
   Logic                                207,909    208,083    208,083
   Flip-flops                           575,537    575,537    575,537
   Clock gates                          1,080      1,080      1,080
   Fanout repair buffers and inverters  5,605      6,363      6,363
   Timing repair                        33,240     31,973     31,973
   Hold buffers                         0          21,637     21,637
   Clock tree                           0          27,581     27,581
   Spares                               6,463      6,463      6,463
   Taps                                 0          0          0
   Ties                                 5,879      5,879      5,879
   Port buffers                         797        858        858
   Antenna diodes                       0          332        332
   Total                                836,507    885,785    885,785
   ===================================  =========  =========  =========

The kit has no tap cell, so the taps class is empty. With the macros'
395,908 um2 the budget is 1,281,700 um2, 68.9% of c0's core, or 68.6%
with the spares apart as the floorplan check counts it.

If every standard cell of the budget sat in the band between the
keep-outs (1,334,200 um2 free), the band would be at 66%, against 43.5%
in a0 on the same basis. Over all free core area (1,427,200 um2, the central gaps beside the
macros included) the cells take 62%. The gaps hold the port registers of
the north and south pins and the logic next to them, so the band takes
somewhat less than 66% in practice. The ring and the configuration
copies hold 4,352 flops (about 276,000 um2), which would fill 80% of the
centre column between the inner macros if they all sat there. The density
map of the placed layout is therefore read at the macro pin edges, where
the capture registers sit, and in that centre column, together with the
global router's congestion, before detailed routing.

16.5 Power grid and static drop
-------------------------------

The grid keeps its layers, widths and pitches (section 9): the TopMetal1
straps every 75.6 um are the supply pins, and the Metal5 straps stay over
the macros. The drop is judged with feeds where the chip's TopMetal2 straps
cross the TopMetal1 straps, every 200 um a net, so the span between feeds
does not shrink with the die while the same power sits on 26% less area
and the band's cell density rises about 1.5 times. The static drop is
therefore expected about 1.5 times a0's in the band, about 0.15% on the
workload against release 1.3's 0.10% (0.12% on a full field), far under
2%. The macros' current does not change with the outline, and the worst
point may lie over them or at a strap's end beyond its last feed, where
c0 changes little. The feed points of c0 lie at y = 100 to
900 um (``signoff/power_sources_compact.toml``), written from c0's straps
by the script that writes those of a0 and b0.

16.6 Build and sign-off
-----------------------

The RTL and the design description are release 1.3's, unchanged. c0 runs
the flow of release 1.3 in its own build folder (``build/compact/flow``)
with the base constraints and the settings of ``flow/compact`` on top of
release 1.3's, and is signed off with ``signoff/sfsched_compact.toml``
(name ``sfsched-compact-$rev``, rev c0), which includes c0's locked limits
and its feed points and restates release 1.3's port budgets, scan
insertion, allowances and crossings. The repairs behind the tree and
after global routing use sign-off's corner wire capacitance, as release
1.3's do (section 15.6). Placement aims at a density of 0.70
(``PLACE_DENSITY``), above the 62% that the cells take of the free core.
The scan chains are built as in release 1.3 from c0's own placement: six
core chains of about 1,267 flops and two ring chains of 732 and 731
(section 11), flushed on c0's final netlist with its own chain list.

17. Full-field power release (release 1.5)
==========================================

Release 1.5 brings the power of a full field, every subfield loaded and
ordered to its end, to at most 55.0 mW at 144 MHz in a0 and b0. Release
1.3 draws 64.1 mW in a0 and 64.0 mW in b0 there (section 15.7), of which
27.0 mW is the SRAM macros and 23.0 mW the registers, and the chip's power
budget takes the full field (integration notes, section 13). The function
is release 1.3's exactly, and so are the outline, the pins, the eight bank
macros' places, the spare plan and the power grid, so a chip can swap the
layouts. The workload run's power must not rise above release 1.3's
44.1 mW. Every other target is release 1.3's: ``core_clk`` at 6.944 ns
with its uncertainty and 5% OCV, the port budgets, scan at 40 ns, both
300-cycle bounds, 2% static drop, signals on Metal1 to Metal5 with the
grid on Metal5 and TopMetal1, at most 62,000 cells, full scan in eight
chains, the spare groups and the hand-off views. The RTL is release 1.3's
patched copy with ``field_power/rtl.patch`` applied on top.

17.1 Means
----------

Almost all of the macro power on a full field is scan reads, and on
average half of each scan reads subfields that are already written, whose
result the lane throws away. Three means of skipping those reads were
priced from the typical views of the kit (256x32 read 26.0 pJ, 256x8 read
10.2 pJ and write 13.5 pJ, a macro clocked with its enables low 0.3 pJ).

.. table:: Means of skipping scan reads

   ========================================  ==================  ===================================
   Means                                     Full-field saving   Cost
   ========================================  ==================  ===================================
   Candidate map in one 256x8 SRAM           about 13.6 mW       17,547 um2 of macro, 0.7 to 0.8
                                                                 points of utilization
   1,024 candidate flags in flip-flops       about 13.6 mW,      about 102,000 um2, a0 to 53.6% and
                                             less the flags'     b0 to 58.9%, over 52% and 57%
                                             clock
   Thermal RAM read first, charge RAM only   about 6.7 mW        one stage, 57.4 mW expected, short
   for unwritten subfields                                       of the limit
   ========================================  ==================  ===================================

The map is taken, because it alone meets the limit inside the outlines.
The savings of the map and the flags are those of section 17.6, where the
scan reads removed save 13.2 mW, the map's own accesses cost 1.3 mW and the
gates that close on skipped elements save 2.2 mW. Section 15.4 gave the
flags 11 mW before the accesses were counted.
Section 17.6 gives its budget by group from the access counts of the RTL
runs.

17.2 Candidate map
------------------

The map (``candidate_map``) holds one 8-bit word at each of the 256 bank
addresses, in one RM_IHPSG13_1P_256x8_c3_bm_bist behind the wrapper
``sram_256x8``. The wrapper ties A_DLY to 1 and the BIST inputs off, as
``sram_256x32`` does, drives A_REN as the inverse of A_WEN, and takes the
bit mask on A_BM. Bits 3 to 0 are the loaded flags of banks 3 to 0 and bits
7 to 4 their written flags. A subfield is a candidate when its bank's
loaded flag is set and its written flag is clear, which is the lane's own
test (s > 0 and W = 0, section 2) as long as the flags follow the
memories. Each write is bit-masked, so a set touches one flag and leaves
the rest of the word. The map has one port, and each phase of a field has
one writer or reader on it, as listed below.

.. table:: Map port by phase

   ========  =====================================  ========================  ===========================
   Phase     Request                                Address                   Mask and data
   ========  =====================================  ========================  ===========================
   CLEAR     write, each of the 256 cycles          sweep address             all bits, zero
   LOAD      write, each record with shots > 0      record's bank address     loaded flag of its bank,
             in the cycle its bank takes it                                   one
   SCAN      read, counter 0 to 251                 counter + 4               none
   PICK      write, with ``update_start``, the      pick's bank address       written flag of the pick's
             phase's last cycle                                               bank, one
   UPDATE    read, counter 15 to 18                 counter - 15 (0 to 3)     none
   ========  =====================================  ========================  ===========================

The loader presents one record a cycle, to one bank, so at most one loaded
flag is set a cycle even where two banks complete their records in the
same cycle (interface specification, section 7). A set issued with a
bank's charge write instead would meet a second one whenever a held write
(``write_held``) puts two banks' writes in one cycle, and one subfield
would never be scanned. An assertion in ``candidate_map`` fails if two
requests meet on the port.

A bank skips a scan read only where the map word was read ahead and says
the subfield is no candidate, and then the lane would have rejected it:

- A clear loaded flag means that no record with shots has reached the
  subfield since the clear, so s is 0.
- A set written flag means that the subfield has been picked in this
  field. Its W flag is set by the pick's update, which writes it back
  before the next scan reads it (section 2).

A flag that came late could only leave a read in place, never skip one a
lane needs, except a late loaded flag. That flag is therefore set from the
loader's output register in the cycle the bank takes the record, and the
macro holds it at the end of the next cycle. The field's first scan starts
only once every bank's record stages are idle, at least four cycles after
its last record is taken, and its first read of the map comes a cycle
later. The written flag is written at the end of the update's first cycle,
15 cycles before the next scan's first read of the map.

17.3 Read ahead and skipped elements
------------------------------------

The map is read four cycles ahead of the bank ports, so no cycle is added
to the pick loop and the drain count is unchanged. The stages of a read
are listed below for a scan address issued by the sequencer in cycle n.

.. table:: Map read ahead of the scan, address a

   ======  =========================================================================
   Cycle   Work
   ======  =========================================================================
   n - 4   sequencer issues a as the look-ahead address
   n - 3   map request register, macro access at the end of the cycle
   n - 2   map output, taken by the capture register ``word`` at the macro's pins
   n - 1   candidate flags decoded, taken by each bank port's ``scan_candidate``
   n       sweep address a, bank request registers load with the read enables
   ======  =========================================================================

The sequencer's update phase always lasts 19 cycles (counter 0 to 18),
and the scan starts in the cycle after its last, so the first four
addresses of a scan are read ahead in counter 15 to 18, four cycles before
the scan starts. The loop waits for ``pick_ready`` only in the pick phase,
before ``update_start``, and never during the update or the scan, so the
read ahead and the sweep never part. The first scan of a field follows the load phase, whose end
no counter foretells, so its first four addresses are not read ahead. A
word that was not read ahead sets every candidate flag, and the banks read
those four addresses as release 1.3 does. An empty field therefore makes
252 map reads and four bank reads in each bank.

The bank port's scan read is ``scan_valid & scan_candidate``. It sets the
charge and thermal read enables and the element's valid bit
(``request_valid``), which travels with the address to the lane. A
skipped element is an empty slot. The lane's candidate test takes the
valid bit (section 2), so no candidate flag is set, no step is taken and
no stage loads, so the step gate, the pipeline gate and
the bank's request gates stay closed in that cycle. The capture registers
keep the previous word, which no stage reads. The lane minimum, the argmin
unit and the pick are release 1.3's, and both 300-cycle bounds keep their
287 and 279 cycles.

In each scan a bank therefore reads exactly its candidates, the subfields
loaded with shots and not yet picked in the field, and in the first scan
of a field also those of its bank addresses 0 to 3 that are no candidates.
The read-activity test counts each bank's scan reads in the workload run
and in the full-field run and holds them to that count, formed from the
case file's records and the words. Three gates of section 15.3 close on
skipped elements, and their bounds become those below. The other gates
keep their bounds.

.. table:: Open cycles of the gates that skipping changes, release 1.5

   ===============  ======================  ==========================================================
   Module           Gate                    Open cycles at most
   ===============  ======================  ==========================================================
   bank_port        ``u_charge_gate``       256 a clear, 1 a scan read, and 2 a record of the bank
   bank_port        ``u_thermal_gate``      256 a clear, 1 a scan read, and 2 a neighbour in the bank
   predictor_lane   ``u_step_gate``         1 a scan read, and 1 a neighbour in the bank
   ===============  ======================  ==========================================================

17.4 Resets and scan
--------------------

The map's registers take the core reset, which also sends the sequencer
to CLEAR, so every core reset passes through the clear of the whole map
before a record is taken. The map's contents at power-up are therefore
never read. A ring reset alone does not reach the map, the banks or the
sequencer, and leaves the map as it is. The own test ``late_enable``
takes the first record and the first pick after a core reset, a ring
reset and both, and the bench's reset runs pass on release 1.5. The map's 30 registers and the
four ``scan_candidate`` registers run on the free ``core_clk`` and join
the core scan chains, and the macro stays out of them, as the banks do.
Its A_BM and A_DIN inputs now carry data, so the macro has 27 timed inputs
where a bank macro has 43.

17.5 Floorplan
--------------

The map macro stands in the central band between the lower and the middle
rows of spare groups, with its centre 1,270 um from the die's west edge
and one third of the band's height above the band's bottom, about 471 um
in a0 and 434 um in b0. There it lies between the sequencer, which issues
its addresses, the argmin unit, which issues the pick, and the four bank
ports, which take its flags, and clear of every spare group. It is placed
MX, with its pins on the north edge, facing the band's centre. It keeps
the bank macros' keep-out of 5.04 um at the sides and 7.56 um at the
north and south edges, and a macro grid of Metal5 straps of the banks' width and pitch
crosses its Metal4 supply pins and joins the TopMetal1 straps above. Its
eight capture registers are held within 150 um of its ``A_DOUT`` pins by
the placement pull of section 15.6, and its inputs get hold delay from the
flow's hold repair, as the bank macros' do (section 10.2). The bank
macros, the pins, the spare groups and the grid's pitch and layers are
release 1.3's.

The map's read path has the bank macros' budget (section 10.1) with a
clock to output of about 5.0 ns at the slow corner, which leaves about
1.16 ns for the wire against the banks' 0.99 ns.

17.6 Power budget and area
--------------------------

The SRAM accesses per pick were counted in the RTL runs of release 1.3 and
release 1.5 (``make power-budget``), with each scanned element classed
from the macro contents in its request cycle. Both releases take the same
1,024 picks and 297,227 cycles on the full field and 57 picks and 20,067
cycles on the workload. The counts are listed below, two macro accesses to
a scanned element.

.. table:: SRAM accesses per pick, release 1.3 and release 1.5

   ===================================  ========  ========  ==========  ==========  =========
   Access                               Workload  Workload  Full field  Full field  Energy
                                        1.3       1.5       1.3         1.5         each (pJ)
   ===================================  ========  ========  ==========  ==========  =========
   Scan read of a written subfield      17.75     0         1,025.00    0           26.006
   Scan read of an empty subfield       2,192.14  2.67      0           0           26.006
   Scan read of a candidate             17.75     17.75     1,025.00    1,025.00    26.006
   Update read and write, each          21.75     21.75     23.16       23.16       26.0, 33.4
   Record read and write, each          1.82      1.82      1.50        1.50        26.0, 33.4
   Clear write                          181.19    181.19    2.09        2.09        33.450
   Bank macro clocked with enables low  360.56    2,567.79  220.68      1,245.68    0.302
   Map read                             none      278.11    none        256.25      10.206
   Map write, record, pick and clear    none      25.45     none        2.76        13.507
   ===================================  ========  ========  ==========  ==========  =========

No candidate was skipped and no written subfield was read. The 2.67 empty
reads a pick on the workload are the first four addresses of each field's
first scan. The step gates of the lanes are open in 46.1% of the full
field's cycles against 90.3% in release 1.3, and the banks' charge and
thermal request gates in 44.5% and 48.2% against 88.6% and 92.4%. The
other gates open as often as in release 1.3.

The expected power by group is given below, from release 1.3's signed
groups. The macros move by the counts above, weighed as the power engine
weighs the macro's clock states. The registers and clock network move by
6.2 uW a register and 1.7 uW of clock network for each cycle that a gate
newly stays closed (section 15.2), and the 34 new registers on the free
clock add 0.27 mW.

.. table:: Power by group, release 1.3 signed and release 1.5 expected (mW)

   ===================  ========  ========  ========  ========  ========  ========  ========  ========
   Group                a0 full   a0 full   b0 full   b0 full   a0        a0        b0        b0
                        field     field     field     field     workload  workload  workload  workload
                        1.3       1.5       1.3       1.5       1.3       1.5       1.3       1.5
   ===================  ========  ========  ========  ========  ========  ========  ========  ========
   Registers            22.97     21.45     22.91     21.39     10.96     8.10      10.97     8.11
   Clock network        9.54      9.13      9.53      9.11      7.25      6.47      7.26      6.48
   Combinational logic  4.58      4.58      4.56      4.56      0.61      0.61      0.58      0.58
   SRAM macros          27.04     15.36     27.04     15.36     25.27     4.15      25.27     4.15
   Total                64.14     50.52     64.04     50.42     44.10     19.33     44.09     19.32
   ===================  ========  ========  ========  ========  ========  ========  ========  ========

The full field is thus expected about 4.5 mW under the limit, and the
workload at less than half of release 1.3's figure. The estimate leaves out
the map's wires, clock pin and hold cells, and the lanes' combinational
logic and capture registers, which toggle less on skipped elements.

The map macro adds 17,547 um2, 0.69 points of a0's core and 0.75 points
of b0's, and its 34 registers, decode and the hold cells of its 27 timed
inputs about 3,600 um2. a0 is thus expected at about 50.6% and b0 at about
55.7%, under the floorplan check's 52% and 57%. The synthesized netlist
grows by the map's logic and one macro.

17.7 Measured power
-------------------

The layouts of release 1.5 of signoff-12 meet the limit in both
revisions. Sign-off's power by group on the full field is given below
beside release 1.3's layouts of signoff-12 of the same revision.

.. table:: Full-field power, release 1.3 and release 1.5 (mW)

   =====================  =======  =======  =======  =======
   Group                  1.3 a0   1.5 a0   1.3 b0   1.5 b0
   =====================  =======  =======  =======  =======
   Registers              23.00    19.23    22.93    19.22
   Clock network          9.19     8.36     10.05    8.13
   SRAM macros            27.04    15.36    27.04    15.36
   Combinational logic    4.61     2.89     4.70     2.93
   Total                  63.84    45.84    64.73    45.65
   =====================  =======  =======  =======  =======

The macros came out as section 17.6 expected, and the rest about 4.7 mW below
it, because the lanes' registers and logic and the banks' capture
registers also stop toggling on skipped elements, which the budget left
out. The layouts end 9.2 and 9.4 mW under 55.0 mW. The workload run draws
17.99 mW in a0 and 17.95 mW in b0 against release 1.3's 43.6 and 44.7 mW,
with the macros at 4.14 mW.

17.8 Build and sign-off
-----------------------

Release 1.5's RTL is release 1.3's patched copy with
``field_power/rtl.patch`` applied on top, in ``build/field_power/src``, and
its design description ``build/field_power/design.json`` lists the two new
files and both macros. The files that releases 1.0 to 1.4 build from are not
changed, and their layouts do not move. The release runs release 1.3's flow
in its own build folder (``build/field_power/flow``) with the base
constraints and the settings of ``flow/field_power`` on top of release
1.3's: the map's views, its place and macro grid, the spare groups found
from the two SRAM rows alone, and the clock gates held in place. The tree
builder moves clock gates off the centroid that they were placed at
(gates-1: release 1.3's b0 ring shift gate by 388 um), so each gate is held
FIRM from its move before the tree until global routing has been repaired,
and the floorplan check holds each gate within 20 um of its registers'
centroid behind the tree.

The release is signed off with ``signoff/sfsched_field_power.toml`` (name
``sfsched-field-power-$rev``, rev a0 and b0), whose locked limits take the
full-field run as the power workload, so sign-off's power figure is the
full field's, at most 55.0 mW. The workload run's power is measured by
sign-off's power check on a copy of the configuration that takes the
workload instead (``make workload-power``), and must not exceed release
1.3's 44.1 mW. The own tests of section 15.8 run on release 1.5's RTL, and
three more in ``tests/field_power`` cover what the bench does not hold:
the read-activity test of section 17.3 on the workload and a full field,
two banks' records completing in one cycle under a held write
(``two_banks``), and ``gate_activity`` with the bounds of section 17.3.
``make field-power-tests`` runs them and ``make field-power-tests-fault``
shows each failing on a bad input, the read-activity test on a copy whose
scan reads are held on.
