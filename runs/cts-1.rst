=================================================
cts-1: skew bound and buffer distance of the tree
=================================================

1. Cause
========

The first clock tree on a0 (cts-a0-1, on a placement made before the scan
output gates and on 8 threads) was built with the cluster size of 8 and a
buffer distance of 100 um, which the tree builder raised to its least,
151.2 um. The tree came out with a latency of 2076.9 to 2725.6 ps, a skew of
648.6 ps, a largest register slew of 82.7 ps and 213,113 um of wire (SFSCHED
log excerpts, section 7).

The router's tree builder spends up to a tenth of the period as skew on data
paths unless a skew bound is given. Skew on purpose may delay an SRAM clock,
which the design specification's section 10 rules out, and sign-off holds
port registers to 300 ps from the mean arrival. A bound was therefore needed,
and the buffer distance was tried with it.

2. Trials
=========

The trials below ran one after another on the a0 placement that route-1
routed, on 4 threads. Setup and hold are the flow's own figures after its
repair behind the tree, with placement-estimated wires, setup at the slow
corner and hold over both corners. Latency is in ns at the slow corner, from
the tree builder's report. Cells and area leave the macros out.

=========  ==========  ========  ==========  ======  =============  =========  ========  ======  =========
Trial      Skew bound  Distance  Latency     Skew    Clock buffers  Hold bufs  Setup     Cells   Area um2
=========  ==========  ========  ==========  ======  =============  =========  ========  ======  =========
cts-a0-2   none        300 um    1.40-2.12   713 ps  1,733          241        +1.168    39,975  864,505
cts-a0-3   0.15 ns     151.2 um  2.49-2.57   84 ps   2,506          861        +0.585    41,201  875,553
cts-a0-4   0.15 ns     300 um    2.00-2.10   101 ps  1,752          615        +0.663    40,280  866,684
cts-a0-5   0.15 ns     500 um    1.89-2.00   107 ps  1,426          653        +0.684    39,993  866,445
=========  ==========  ========  ==========  ======  =============  =========  ========  ======  =========

At 151.2 um the bounded tree was 24 to 35 levels deep, because every near
register waits for the far corners of the 2 mm core. Every trial kept the
leaves at a fanout of 8 or less and the slew at the registers under 100 ps.

3. Fix
======

The tree is built with a skew bound of 0.15 ns and buffers up to 300 um
apart (cts-a0-4), which takes 15 levels and 0.5 ns of latency out of the
bounded tree. The 500 um trial came within 300 cells and 20 ps of it, and on
the earlier placement of cts-a0-1 the same pair ranked the other way (526
against 660 hold buffers), so the shorter distance was kept. Because the
bound is an option of the router's own tree command, it stands in the tool
make include as ``CTS_ARGS``, which repeats the cluster size and the
distance.

With the bound every SRAM clock arrives slightly ahead of the registers,
which the specification allows. The flow's report of cts-a0-4 reads::

  register clock arrivals (every 20th register): slow {2.110 to 2.201 ns, mean 2.163} fast {0.885 to 0.972 ns, mean 0.929}
  u_bank0.u_charge_ram.u_macro      slow 2.106 ns (-0.057 from the mean)  fast 0.882 ns (-0.047 from the mean)
  u_bank1.u_thermal_ram.u_macro     slow 2.095 ns (-0.068 from the mean)  fast 0.882 ns (-0.048 from the mean)

The other six SRAMs lie 0.038 to 0.060 ns ahead at both corners.

4. Not checked
==============

The trials were judged at the tree stage only. The chosen tree was routed and
checked by sign-off in route-1.
