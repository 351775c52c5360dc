.. ============================================================================
.. interface.rst : ports, words, registers and behaviour of SFSCHED
.. ============================================================================

======================================
SFSCHED interface specification
======================================

1. Function
===========

SFSCHED orders the 1,024 subfields (32 x 32) of one deflection field of a
variable-shaped-beam mask writer so that resist heating stays low. Charge
records arrive on the west link and are summed per subfield. Once the record
that carries field end has been summed, the block repeats one pick after
another: every unwritten subfield with a non-zero shot count gets a predicted
peak temperature, the lowest one is sent east as a pick word, and the picked
subfield's 5 x 5 neighbourhood is heated by the kernel and stamped with the
current model time. Model time then advances by the picked subfield's shot
count. The field ends when no candidate remains, and one end word is sent.

Loading and ordering alternate. No record is accepted while a field is being
ordered or while the memories are cleared, because the memories hold exactly
one field.

2. Ports
========

All ports are listed below. Data ports are registered at the block edge.

.. table:: Ports

   =============== ===== ===== ========= ==========================================
   Port            Dir   Width Clock     Use
   =============== ===== ===== ========= ==========================================
   ``chg_valid``   in    1     core_clk  record valid
   ``chg_ready``   out   1     core_clk  record accepted when high with chg_valid
   ``chg_data``    in    48    core_clk  charge record (section 3.1)
   ``pick_valid``  out   1     core_clk  pick word valid
   ``pick_ready``  in    1     core_clk  word taken when high with pick_valid
   ``pick_data``   out   32    core_clk  pick word (section 3.2)
   ``ring_in``     in    8     ring_clk  byte from the previous block of the ring
   ``ring_out``    out   8     ring_clk  byte to the next block of the ring
   ``ring_shift``  in    1     ring_clk  shift the ring by one byte
   ``ring_commit`` in    1     ring_clk  hand the frame to the core
   ``ring_busy``   out   1     ring_clk  shift and commit are ignored while high
   ``core_clk``    in    1               core clock, 144 MHz or 166.7 MHz (below)
   ``ring_clk``    in    1               ring clock, 25 MHz (40 ns), asynchronous
   ``core_rst_n``  in    1     async     core reset, active low
   ``ring_rst_n``  in    1     async     ring reset, active low
   ``test_mode``   in    1     static    1 in scan test, 0 in operation
   ``scan_en``     in    1     static    1 while scan chains shift
   ``scan_in``     in    8     core_clk  scan chain inputs
   ``scan_out``    out   8     core_clk  scan chain outputs
   =============== ===== ===== ========= ==========================================

Both links use valid/ready handshakes. A word moves on a rising edge of
``core_clk`` where valid and ready are both high. A valid word is held stable
until it moves. ``chg_ready`` may rise and fall whether or not ``chg_valid``
is high.

The port timing budgets are given in the table below as delays outside the
block, counted from the clock at the registers.

.. table:: Port budgets

   ======================================= ======== ==========
   Ports                                   Input    Output
   ======================================= ======== ==========
   chg_valid, chg_data, chg_ready          2.8 ns   2.8 ns
   pick_valid, pick_data, pick_ready       3.5 ns   3.5 ns
   ring_in, ring_shift, ring_commit,
   ring_out, ring_busy                     18 ns    18 ns
   ======================================= ======== ==========

The block is delivered in two speed grades, listed below. They differ only
in the period of ``core_clk`` in operation. Scan shift and capture run at
25 MHz on ``core_clk`` in both, the port budgets above hold for both, and
the cycle bounds and reset lengths of this specification count cycles of
the grade's ``core_clk``.

.. table:: Speed grades

   ==========  ===================  ==========================================
   Grade       core_clk             Function
   ==========  ===================  ==========================================
   Base        144 MHz (6.944 ns)   releases 1.0 and 1.1
   Fast        166.7 MHz (6.0 ns)   release 1.2, that of release 1.1
   ==========  ===================  ==========================================

3. Words
========

3.1 Charge record
-----------------

The charge record has the fields below. Reserved bits are ignored.

.. table:: Charge record (chg_data)

   ========= ============ ===============================================
   Bits      Field        Meaning
   ========= ============ ===============================================
   [47]      field_end    last record of the field
   [46:34]   reserved     ignored
   [33:24]   index        subfield index {y[4:0], x[4:0]}
   [23:16]   shots        shot count to add
   [15:0]    charge       charge to add
   ========= ============ ===============================================

The record that carries ``field_end`` is summed like every other record.
Records to one subfield add up. The sums saturate at 1,048,575 (20 bits) for
charge and 4,095 (12 bits) for shots, so at least 16 records fit in one
subfield before either sum saturates. A record clips when the exact sum of
the stored value and the record's charge exceeds 1,048,575, or the exact sum
with its shot count exceeds 4,095. A sum that reaches its maximum exactly
does not clip. From release 1.1 on, the end word reports whether any record
of its field clipped (section 3.2). A field that ends with no subfield of
non-zero shot count is empty.

3.2 Pick word
-------------

A pick word carries one picked subfield, with the fields below. The last
word of every field is an end word, which carries the number of pick words
that went before it in the same field.

.. table:: Pick word (pick_data)

   ========= =========== ===================================================
   Bits      Field       Meaning
   ========= =========== ===================================================
   [31]      end         0
   [30:26]   reserved    0
   [25:10]   peak        predicted peak temperature
   [9:0]     index       picked subfield {y, x}
   ========= =========== ===================================================

The end word has the fields below.

.. table:: End word (pick_data), release 1.1

   ========= =========== ===================================================
   Bits      Field       Meaning
   ========= =========== ===================================================
   [31]      end         1
   [30:26]   reserved    0
   [25]      clipped     1 if a record of this field clipped (section 3.1)
   [24:11]   reserved    0
   [10:0]    count       pick words sent before it in this field (0 to 1,024)
   ========= =========== ===================================================

An empty field sends the end word alone, with count 0. Its ``clipped`` bit
is set as for any other field, so a field whose records clipped only the
charge of subfields with no shots still reports the clip.

The ``clipped`` bit belongs to the field whose end word carries it. Every
record of that field counts, the one that carries ``field_end`` included,
and no record of an earlier or a later field does. An end word that waits
in the order output with ``pick_ready`` low keeps its bit while the next
field loads, whatever that field's records do. A core reset clears the
record of clips along with the field, and a ring reset alone leaves it as
it is (section 6).

Release 1.0 of the block sends 0 in bit [25] of the end word. Pick words
are the same in both releases.

4. Configuration
================

4.1 Frame
---------

The configuration is one frame of 182 bytes held in the register ring. The
ring is a shift register of 182 byte registers, ring byte 0 next to
``ring_in`` and ring byte 181 driving ``ring_out``. Each rising edge of
``ring_clk`` with ``ring_shift`` high and ``ring_busy`` low moves every byte
one place towards ``ring_out`` and loads ``ring_in`` into ring byte 0. The
master sends frame byte 0 first, so after 182 shifts frame byte j sits in
ring byte 181 - j. Multi-byte fields are little-endian.

.. table:: Frame layout

   ============= ======================================================
   Frame bytes   Content
   ============= ======================================================
   0 to 127      decay table, entry e (0 to 63) in bytes 2e and 2e + 1
   128 to 177    kernel, weight k (0 to 24) in bytes 128 + 2k, 129 + 2k
   178 to 179    kself
   180           tshift in bits [2:0]; bits [7:3] spare
   181           spare
   ============= ======================================================

Kernel weight k belongs to the offset (dy, dx) with k = 5 (dy + 2) + (dx + 2)
and dy, dx from -2 to 2, dy along y. Spare bits are shifted through the ring
and have no other effect.

4.2 Commit and copies
---------------------

A rising edge of ``ring_clk`` with ``ring_commit`` high and ``ring_busy`` low
commits the frame. If ``ring_shift`` is high on the same edge, the byte
shifts first and the commit takes the frame that holds it. ``ring_busy`` is
high from the next edge until the core has taken the frame and the
four-phase handshake between the two clocks is idle again, which takes at
most 8 ``ring_clk`` cycles while both clocks run and the core is out of
reset. While ``ring_busy`` is high, ``ring_shift`` and ``ring_commit`` are
ignored and the ring holds its bytes, so the core copies a stable frame.

The core copies the committed frame into a pending copy within a few core
cycles, in any phase of the field. The pending copy becomes the active copy
when no field is being ordered and no record of the next field has been
accepted yet. A frame committed while a field loads or is ordered therefore
applies from the next field on, and the last frame committed before a field's
first record applies to the whole field. Two commits before a field starts
leave the later frame active.

The core accepts the first record of a field only while it holds an active
configuration (the configured flag). A frame that is pending when the first
record is accepted becomes active no later than that record. Where the copy
of a frame and a field's first record fall on the same core cycle, the frame
applies from the next field. Once a field's first record has been accepted,
the field is loaded and ordered to its end with the active configuration,
whatever the ring does meanwhile.

5. Ordering
===========

5.1 Stored state
----------------

Each subfield has the state below. The memory clear sets all of it to zero.

.. table:: Subfield state

   =========== ======= ==================================================
   Name        Bits    Meaning
   =========== ======= ==================================================
   q           20      summed charge, saturating
   s           12      summed shot count, saturating
   T           14      temperature, saturating
   W           1       written: picked in this field
   stamp       17      model time of the last update, time bits [21:5]
   =========== ======= ==================================================

Model time ``now`` counts shots in 22 bits and is 0 at the start of each
field. A field holds at most 1,024 x 4,095 shots, so ``now`` never wraps.
``n = now[21:5]`` is the 17-bit time that stamps use.

5.2 Predicted peak
------------------

Each pick evaluates every subfield with W = 0 and s > 0, using the state at
the start of the pick:

.. code-block:: text

   k     = min((n >> tshift) - (stamp >> tshift), 63)
   Tdec  = (T * (decay[k] + 1)) >> 16
   heat  = (q * kself) >> 20
   peak  = min(Tdec + heat, 65535)

The decay factor is (decay[k] + 1) / 65,536, so 0xFFFF keeps a temperature
exactly and 0x0000 clears it. The decay step count k is taken from the
shifted times, so the steps of successive updates of one subfield add up to
the steps of the whole elapsed time and are never lost to rounding.

The pick is the candidate with the lowest peak. Equal peaks go to the lower
subfield index. If there is no candidate, the field ends.

5.3 Update
----------

After a pick of subfield (py, px) with charge qp and shot count sp, every
neighbour (py + dy, px + dx) with dy, dx from -2 to 2 that lies inside the
field is updated, written or not, the picked subfield included:

.. code-block:: text

   k      = min((n >> tshift) - (stamp >> tshift), 63)
   Tdec   = (T * (decay[k] + 1)) >> 16
   T'     = min(Tdec + ((qp * w[dy][dx]) >> 20), 16383)
   stamp' = n
   W'     = W or (dy = 0 and dx = 0)

Neighbours outside the field are skipped. Then ``now`` advances by sp. q and
s do not change during ordering.

5.4 Timing of the loop
----------------------

With ``pick_ready`` high, consecutive words of one field are at most 300 core
cycles apart, and the first word of a field comes at most 300 core cycles
after the handshake of its field-end record. The order output holds four
words and the stalled loop a fifth. Waiting words leave one per cycle while
``pick_ready`` is high. The loop stalls only when all four are waiting, so
``pick_ready`` held low loses no word and changes no result.

After the end word has been queued, the memories are cleared (256 cycles)
and loading of the next field may start. ``chg_ready`` rises 257
``core_clk`` cycles after the end word enters the order output, and on the
259th rising edge of ``core_clk`` after ``core_rst_n`` rises (where the
rise meets an edge, that edge may count as the first). With no active
configuration, it rises after a commit, before ``ring_busy`` falls.

5.5 Loading rate
----------------

The loader accepts one record per cycle while consecutive records go to
different banks, and one every two cycles in a run of records into one bank.
The bank of subfield (y, x) is {y[0], x[0]}.

A burst is a run of records in which each record is presented on the cycle
after the handshake of the one before. A burst of n records, of which p
after the first go to the same bank as the record before them, takes at most
n - 1 + p cycles from the handshake of its first record to that of its last.
The bound holds for a burst whose first record opens a field or is presented
at least 6 cycles after the previous handshake, because the loader is empty
then. The bound is one cycle longer for a field whose first record is
accepted on the last edge that section 6 allows after ``ring_rst_n`` falls.
A short run into one bank often comes in faster, since the loader's queue
takes it. A record presented inside a field outside such a burst is accepted
on the first or second ``core_clk`` edge on which it is presented.

6. Resets
=========

Each reset is asynchronous at the pin and active low. ``core_rst_n`` is
taken into the core domain through a synchronizer that asserts and releases
on ``core_clk`` edges, so no core register sees a reset edge near its clock.
The two registers that drive ``chg_ready`` and ``pick_valid`` are the
exception: they feed only the pins, and take ``core_rst_n`` through a second
synchronizer that asserts at once and releases on a ``core_clk`` edge. ``ring_rst_n`` asserts the ring domain at once and releases it
on a ``ring_clk`` edge; it reaches the core domain through a synchronizer of
the first kind. In scan test (``test_mode`` = 1) the synchronizers are
bypassed.

.. table:: Minimum reset lengths

   ============== ================================ ================================
   Reset          Minimum low time                 Clocks that must run
   ============== ================================ ================================
   core_rst_n     8 core_clk cycles                core_clk
   ring_rst_n     4 ring_clk cycles                ring_clk and core_clk
   both           each its own minimum             both
   ============== ================================ ================================

The core reset's length covers the two-stage synchronizer and the clearing
of every core pipeline. The ring reset's length covers the core's
synchronizer, the clearing of the configured flag and the fall of the core's
acknowledge, so the handshake is idle when the ring leaves reset. At
power-up both resets are asserted with both clocks running.

.. table:: What a reset of one domain does

   ============== ============================================================
   Reset          Effect
   ============== ============================================================
   core_rst_n     Clears the loader, sequencer, lanes, argmin, updater and
                  order output, and the record of clips of the field under
                  way. Words not yet taken are lost. After release all
                  eight memories are cleared (256 cycles) before
                  ``chg_ready`` can rise (section 5.4). The pending and
                  active copies and the configured flag are kept, so the
                  first record after the clear is accepted without a new
                  commit. A commit under way completes after the reset ends.
                  ``ring_busy`` is not affected unless a commit is under way.
   ring_rst_n     Clears the ring's handshake state and forces ``ring_busy``
                  high until the ring is out of reset and the handshake is
                  idle. Through the core's synchronizer it clears the
                  configured flag and any pending frame not yet active,
                  within four ``core_clk`` edges of the fall of
                  ``ring_rst_n``. A field's first record can still be
                  accepted on the ``core_clk`` edge after the flag clears:
                  the fourth after the fall, or the fifth where the fall
                  meets an edge. The ring bytes, the active copy and the
                  record of clips are kept. A field whose first record was
                  accepted is loaded and ordered to its end with the active
                  configuration; the next field waits for a commit.
   ============== ============================================================

While the logic behind a port is in reset, the port takes no transfer.
``chg_ready`` and ``pick_valid`` fall as ``core_rst_n`` falls, without
waiting for a ``core_clk`` edge, and at power-up they are low while
``core_rst_n`` is low, whatever state the block powered up in. They stay low
until the release and the memory clear that follows it have ended. No
record or pick word moves on the two ``core_clk`` edges after the fall, on
which the core still runs, so ``chg_valid`` and ``pick_ready`` may be high
throughout a reset and power-up. ``pick_data`` has no meaning while
``pick_valid`` is low. ``ring_busy`` is high from the fall of
``ring_rst_n`` until the ring is out of reset and the handshake is idle.
It falls on the third rising edge of ``ring_clk`` after ``ring_rst_n``
rises, because the ring's synchronizer releases on the second edge and the
minimum reset length has left the handshake idle by then. Where the rise
meets a ``ring_clk`` edge, that edge may count as the first. In scan test,
with the synchronizers bypassed, ``ring_busy`` falls on the first rising
edge of ``core_clk`` after ``ring_rst_n`` rises, whether or not
``core_rst_n`` is still low.

7. Meeting cases
================

The table below gives the outcome wherever requests can meet on one
address or resource.

.. table:: Outcomes where requests meet

   ============================================= ==============================================
   Case                                          Outcome
   ============================================= ==============================================
   records to one subfield, back to back         summed with saturation; the order is free,
                                                 since the saturated sum does not depend on it
   a field ending and the next starting on one   the memory clear lies between them; the new
   subfield                                      field starts from zero
   commit while a field loads                    copied within 8 ring cycles; applies from the
                                                 next field
   commit while a field is ordered               as above; the field finishes unchanged
   two commits before a field's first record     the later frame is active
   ring_shift or ring_commit while busy          ignored
   ring_shift and ring_commit on one edge        shift, then commit of the shifted frame
   pick_ready low                                four words wait in the order output and a
                                                 fifth in the stalled loop; they leave one per
                                                 cycle while pick_ready is high; no word is
                                                 lost or reordered
   equal peaks                                   lower subfield index first
   a clip in a field whose previous end word     the waiting end word keeps its own clipped
   waits with pick_ready low                     bit; the clip goes to the new field's end word
   a field's first record during a commit's      the old or the new frame, whole; which one is
   handshake                                     free (below)
   update write and scan read on one memory      never meet: each bank reads all neighbours of
                                                 an update before the first write returns
   records of two banks complete in one cycle    both are summed and both subfields are
                                                 ordered; a held write can put two banks'
                                                 charge writes in one cycle
   core reset in any phase                       section 6
   ring reset in any phase, in each cycle of     section 6; a commit after the ring leaves
   the handshake                                 reset is taken normally
   ============================================= ==============================================

Which frame a field takes when its first record is accepted during a
commit's handshake is left open, because the core cycle of the copy depends
on the request synchronizer, which the ports do not show. The field runs with
one of the two frames throughout, and the next field with the new frame.
