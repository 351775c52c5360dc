.. ============================================================================
.. gates-1.rst : what moves the clock gates behind the tree
.. ============================================================================

=====================================================================
gates-1: the tree builder moves the clock gates, not the repairs
=====================================================================

1. Run
======

Release 1.3's a0 and b0 (``build/low_power/flow``) and release 1.4's c0
were read stage by stage, and the clock tree stage of each was run again
from its placed database with a probe after each command. The probe
measures each gate's distance to the centroid of its registers, found
through the tree's buffers and inverters, as the floorplan check's
clock_gates rule measures it (Manhattan, cell centres). The reruns
reproduced the saved databases, c0's 151.2 um included.

The three gates of the register ring and the configuration copies move
furthest. Their distances are listed below.

.. table:: Distance of three gates from their registers' centroid (um)

   ====  ============================  ==========  ===============  ============
   Rev.  Stage                         Ring shift  Shadow activate  Shadow copy
   ====  ============================  ==========  ===============  ============
   b0    placed                        740.7       319.9            339.9
   b0    after the move before CTS     4.2         3.9              3.1
   b0    after clock_tree_synthesis    392.7       147.8            182.4
   b0    after the repair (4_cts)      392.2       147.8            182.4
   b0    routed                        392.2       147.8            182.3
   a0    placed                        745.9       252.6            273.0
   a0    after the move before CTS     3.4         1.6              3.1
   a0    after clock_tree_synthesis    147.6       21.3             153.1
   a0    after the repair (4_cts)      144.8       21.3             153.1
   a0    routed                        144.8       21.3             153.2
   ====  ============================  ==========  ===============  ============

The tree builder itself moved the b0 gates by 388, 144 and 186 um, the a0
gates by 144, 23 and 150 um and c0's two copy gates by 126 and 152 um. The
repair behind the tree moved no gate more than 2.9 um, and the detailed
placement after it none. Each gate's set of registers and their centroid
stay the same at every stage, so the measure is not the cause. The stage's
log names no gate move, and the builder offers no option against it. The
earlier records blamed the repairs, which was wrong.

2. Fix
======

Release 1.5 sets every clock gate FIRM right after its move to the
centroid before the tree (``flow/field_power/cts_gates.tcl``), reports the
distances behind the tree and after global routing, and sets the gates
PLACED again once global routing has been repaired
(``flow/field_power/global_route.tcl``), so that the routed DEF lists them
as the earlier releases' do. Trial layouts of release 1.3's a0 and b0 and
of c0 with the fix, routed to the final stage at four threads, gave the
figures below.

.. table:: Largest gate distance and the flow's slack, without and with the hold

   ====  ==================  ==================  ===============================  ===============================
   Rev.  Behind the tree     Routed              Setup / hold after the tree      Setup / hold, final extracted
         (um)                (um)                (ns)                             (ns)
   ====  ==================  ==================  ===============================  ===============================
   a0    153.1 to 8.3        153.2 to 8.3        0.918 / 0.100 to 0.873 / 0.100   0.876 / 0.085 to 0.860 / 0.087
   b0    392.2 to 8.2        392.2 to 8.2        0.876 / 0.100 to 0.899 / 0.100   0.912 / 0.089 to 0.914 / 0.084
   c0    151.2 to 9.1        151.2 to 9.2        0.889 / 0.100 to 0.916 / 0.100   0.872 / 0.090 to 0.925 / 0.094
   ====  ==================  ==================  ===============================  ===============================

Every mode met at every stage, and detailed routing left no violation.
The tree's skew fell in a0 (174 to 123 ps) and b0 (157 to 91 ps) and rose
in c0 (143 to 163 ps). a0's setup slack at global route fell from 0.553 to
0.359 ns in the flow's own estimate, with the reset recovery into lane 2
as the worst path, and the cause was not found. The trial layouts were not
signed off. Releases 1.3 and 1.4 keep their signed layouts, and release
1.5 takes the fix, with the floorplan check holding each gate within
20 um behind the tree.
