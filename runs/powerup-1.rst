.. ============================================================================
.. powerup-1.rst : the bench from every register at one, before and after
..                 the power-up mend
.. ============================================================================

==============================================================
powerup-1: the east and west ports at power-up
==============================================================

1. Case
=======

At power-up every register holds whatever value it powered up with. The
core reset synchronizer asserts on ``core_clk`` edges, so where its stages
power up high the synchronized core reset stays released until the second
``core_clk`` edge, and the core runs from its power-up state on edges 1 and
2 although ``core_rst_n`` is low. Before the mend, the order output's valid
flags and the loader's ``chg_ready`` were among those registers, so a pick
or end word that no field produced could leave on the east port, and a
record could be taken and dropped on the west port.

The locked bench offers ``pick_ready`` with its run's pattern from the
second falling ``core_clk`` edge of power-up, so every run checks the east
port there. ``core_rst_n`` falls 0.5 ns after time zero.

2. Runs from every register at one
==================================

``make bench-ones``, ``make eco-bench-ones``, ``make low-power-bench-ones``
and ``make field-power-bench-ones`` run the twelve runs of the design
description on the RTL of releases 1.0, 1.1 (also the fast grade's RTL),
1.3 (also release 1.4's) and 1.5 in the simulator, in two states with
every register of the design at one, seed 1, at 6.944 ns.

Before the mend, with the locked bench of ``6216b5a`` on the RTL of
``817cc15`` (a worktree with the bench, release 1.1's bench patch and the
targets copied in), 11 of 12 runs failed in each of the four RTLs, all
with::

  BENCH FAIL at 10.416 ns: pick word ffffffff arrived with none expected

on the second ``core_clk`` edge, and with four errors of the bank ports'
check "thermal RAM read and write requested together" on the first edge.
The twelfth run, ``test_clock``, passes, because it runs in scan test,
where the synchronizers are bypassed.

After the mend, at ``76e27e6`` with the targets of ``7424f17``, all 12
runs pass in each of the four RTLs::

  0 of 12 runs failed from every register at one (build/verif/sim/ones)
  0 of 12 runs failed from every register at one (build/eco/sim/ones)
  0 of 12 runs failed from every register at one (build/low_power/sim/ones)
  0 of 12 runs failed from every register at one (build/field_power/sim/ones)

3. Random start states
======================

As a probe, not a committed target, the ``ties`` run of release 1.0 was
also run in two states from random register values, with seeds 1 to 16
of the start state. Before the mend 5 of the 16 failed (seeds 5, 7, 8, 9
and 15), each with one to four errors of the bank ports' single-port check
on the first edge. After the mend all 16 passed.

4. What the mend does
=====================

A third synchronizer, ``u_port_reset``, takes ``core_rst_n`` into the core
domain with assertion at once and release on a ``core_clk`` edge. It
resets only the two registers that drive the handshake pins,
``chg_ready`` in the loader and ``port_valid`` (``pick_valid``) in the
order output, which feed nothing but the pins. The core logic reads copies
with the same next state on the core reset, ``load_ready`` and
``entry_valid[0]``, so the configured flag and the activation gate keep
the protection of the SFSCHED design specification, section 7. The bank
ports' single-port checks (and the candidate map's in release 1.5) wait
for the port reset too, because the core's power-up state can request a
read and a write together on the first edge.

The gate-level runs of the sign-off bench check (gatesim) on the rebuilt
layouts are recorded in signoff-12.
