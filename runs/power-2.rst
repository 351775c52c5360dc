.. ============================================================================
.. power-2.rst : SRAM accesses and power budget of release 1.5
.. ============================================================================

=====================================================================
power-2: SRAM accesses per pick, release 1.3 against release 1.5
=====================================================================

1. Run
======

The RTL of release 1.3 and of release 1.5 (release 1.3 with
``field_power/rtl.patch``, at ``e7c68e0``) ran the bench's workload and
full-field case files in the simulator under the wrapper
``tests/power/map_access_top.sv`` (``make power-budget``, at ``9381967``).
The wrapper counts the accesses of the eight bank macros by kind and the
candidate map's reads, writes and idle cycles, and classes each scanned
element (written, empty or candidate) from the macro contents in its
request cycle, so a skipped element has a kind too. It also counts the
pulses of every gated clock. ``scripts/sram_accesses.py`` prints the table
and fails on a missing counter, on map counters in release 1.3's log, and
on issued reads that do not match the elements that reach the lanes. It
was seen failing on each of these with an edited log. All four runs ended
``BENCH PASS``.

Both releases take the same picks and cycles, as listed below.

.. table:: Runs of power-2

   ==========  =====  ===========  ==========
   Run         Picks  Core cycles  Run time
   ==========  =====  ===========  ==========
   Workload    57     20,067       139.3 us
   Full field  1,024  297,227      2,063.9 us
   ==========  =====  ===========  ==========

2. Accesses
===========

The accesses per pick are those of the SFSCHED design specification,
section 17.6. No candidate was skipped and no written subfield was read in
either run. The reads that the map had not read ahead are the first four
bank addresses of each field's first scan: 80 on the workload (5 fields, 4
addresses, 4 banks), 76 of them empty, and 16 on the full field, all
candidates.

The macro power over each run is listed below, by pin counts (each access
at its energy) and as the power engines weigh the macro's clock states,
with the pins taken as independent. The second reproduces release 1.3's
signed macro group within 0.06 mW.

.. table:: Macro power over the run (mW)

   ================  =====  =====  ==========  ======
   Run               Banks  Map    Pin counts  Engine
   ================  =====  =====  ==========  ======
   Workload, 1.3     26.79  none   26.79       25.25
   Workload, 1.5     3.59   1.31   4.89        4.12
   Full field, 1.3   27.25  none   27.25       26.98
   Full field, 1.5   14.17  1.32   15.50       15.30
   ================  =====  =====  ==========  ======

3. Gates
========

Three gates of each bank and lane open less often, as listed below (four
instances summed, share of the run's cycles). The other 23 gates open as
often in both releases.

.. table:: Open cycles of the gates that skipping changes

   ===================================  ===============  ===============
   Gates                                Workload         Full field
                                        1.3 to 1.5       1.3 to 1.5
   ===================================  ===============  ===============
   Lane step gates (4 x 78 flops)       80.6% to 2.3%    90.3% to 46.1%
   Bank charge request gates (4 x 40)   85.8% to 7.4%    88.6% to 44.5%
   Bank thermal request gates (4 x 40)  88.6% to 10.2%   92.4% to 48.2%
   ===================================  ===============  ===============

4. Budget
=========

``scripts/power_budget.py`` moved release 1.3's signed groups (sign-off's
``instances.tsv`` of lp-1 on the workload and of the full-field run, read by
``scripts/power_tables.py``) by the engine-weighed macro change, by 6.2 uW
a register and 1.7 uW of clock network for each cycle that a gate newly
stays closed, and by the 34 new registers on the free clock. It expects
50.52 mW in a0 and 50.42 mW in b0 on the full field, and 19.33 mW and
19.32 mW on the workload (specification, section 17.6). The map's wires,
clock pin, hold cells and decode, the lanes' combinational logic and the
capture registers' data toggles are not priced. fp-1 measured the layouts
against this budget.
