.. ============================================================================
.. fast-2.rst : the fast grade with the SRAM clocks advanced
.. ============================================================================

===================================================
fast-2: SRAM clocks advanced by their read paths
===================================================

1. Change
=========

Behind the tree, each SRAM's clock pin was moved up its own branch until
its worst read path had 0.25 ns with placement wires
(``flow/fast/macro_clocks.tcl``, SFSCHED design specification, section
14.3), before timing repair. Both outlines were laid out to GDS at
``4cf6ced`` (``make fast-layout``), and a0 was signed off.

2. Clock advance
================

The advance of each macro is listed below as the clock arrival of its
capture registers less its own, at the slow corner with placement wires,
with the steps taken and the read slack after it.

==============  ======  =====  ======  ======  =====  ======
Macro           a0 ns   Steps  Read    b0 ns   Steps  Read
==============  ======  =====  ======  ======  =====  ======
bank0 charge    0.411   2      +0.287  0.453   2      +0.436
bank0 thermal   0.525   3      +0.302  0.431   2      +0.332
bank1 charge    0.642   4      +0.257  0.677   4      +0.052
bank1 thermal   0.428   2      +0.299  0.406   2      +0.267
bank2 charge    0.417   2      +0.391  0.439   2      +0.431
bank2 thermal   0.384   2      +0.284  0.672   4      +0.239
bank3 charge    0.363   2      +0.254  0.591   4      +0.068
bank3 thermal   0.394   2      +0.275  0.392   2      +0.380
==============  ======  =====  ======  ======  =====  ======

Before the advance the macros were clocked 0.01 to 0.09 ns ahead of their
capture registers on these wires. Three macros of b0 stopped at four steps
short of the margin, and repair and routing closed them. The SRAM inputs
kept 2.65 ns or more of setup and the capture registers 1.50 ns or more of
hold.

3. Result
=========

The flow's final timing is given below, with the worst setup path.

======  ========  =========  ===========================================
Layout  Setup ns  Hold ns    Worst setup path
                  (fast)
======  ========  =========  ===========================================
a0      +0.190    +0.080     u_bank2.thermal_word[1] to u_lane2.decay_step[1]
b0      +0.270    +0.090     u_bank2.thermal_word[7] to u_lane2.decay_step[2]
======  ========  =========  ===========================================

Sign-off of a0 (``signoff run signoff/sfsched_fast.toml -D rev=a0``)
passed 29 checks and failed only the record check, because
``runs/signoff.csv`` had no row for the grade yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sfsched-fast-a0: run once with --record, and commit it
  figures: ... power_mw=76.02 period_ns=6 setup_slack_ns=0.087158 hold_slack_ns=0.067411 ...

Its worst setup path was the flow's, 0.10 ns worse (+0.087 ns), and its
clock skew 0.165 ns with a largest register clock slew of 55.4 ps. The
power was 76.0 mW and the static drop 0.124%.

4. Findings
===========

The review of the plan (design review, section 6) read these layouts. The
bank 3 charge RAM of a0 hung on an sg13g2_buf_1 after its steps, with a
186 ps clock edge at the slow corner (F2), three b0 macros ended short of
their margin without a message (F4), and sign-off read the worst path
0.10 ns worse than the flow, which repairs setup with no margin (F8). All
three were taken up in fast-3. b0 was not signed off.
