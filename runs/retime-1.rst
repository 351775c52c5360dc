.. ============================================================================
.. retime-1.rst : release 1.0 and 1.1 layouts timed at 6.0 ns
.. ============================================================================

==============================================
retime-1: the routed releases timed at 6.0 ns
==============================================

1. Run
======

The routed layouts of release 1.0 (a0, b0, at ``e00d7f6``) and release 1.1
(a1, b1) were timed with ``core_clk`` at 6.0 ns, with the flow's own timing
and each layout's own SPEF, without a new layout. The script is
``flow/report_classes.tcl`` with ``constraints/fast/func.sdc`` and
``SLACK_LIMIT=100``. It sorts the worst path of every endpoint into the
classes of the SFSCHED design specification, section 14.1, which also gives
the table of failing endpoints. The summary lines are::

  a0  func slow setup worst slack -0.052 ns, total negative -0.813 ns
  b0  func slow setup worst slack -0.215 ns, total negative -1.924 ns
  a1  func slow setup worst slack -0.277 ns, total negative -6.549 ns
  b1  func slow setup worst slack -0.210 ns, total negative -1.918 ns

2. Result
=========

The failing endpoints number 39, 41, 88 and 42. The SRAM reads fail in
every layout (27 to 33 endpoints, worst -0.215 ns in b0's bank 0 thermal
RAM), and every other class misses by less than 0.1 ns, apart from the
release 1.1 change's tap in a1 (-0.277 ns). No hold endpoint fails. The
read paths of all 16 macros are broken down in section 14.2 of the design
specification. The macros' clocks arrive 0.05 to 0.19 ns after those of
their capture registers with the derates, clock to output takes 5.43 to
5.47 ns, and 4 of 16 worst paths have a buffer of 0.12 to 0.16 ns. This run
decided the grade's one structural change, an advance of each SRAM clock
sized from its own read path.

3. Not checked
==============

Sign-off was not run on these layouts at 6.0 ns, so the figures are the
flow's. The flow read fast-2's worst a0 path 0.10 ns better than sign-off.
