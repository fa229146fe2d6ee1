.. ===========================================================================
.. interface.rst : ports, handshakes and conflict outcomes
.. ===========================================================================

====================
Volans-BTM interface
====================

1. Top-level ports
==================

``btm_top`` has the ports below. Every port is synchronous to the clock given
in the table, except those marked asynchronous. Delays are those of the
specification's limits, counted from the mean clock arrival at the block's
registers.

=====================  =====  ======  ===========  ========================================
Port                   Dir    Width   Clock        Function
=====================  =====  ======  ===========  ========================================
``core_clk``           in     1                    core clock, 80 MHz
``core_rst_n``         in     1       async        core reset, active low
``reg_clk``            in     1                    register clock, 25 MHz
``reg_rst_n``          in     1       async        register port reset, active low
``beam_valid``         in     1       core 5.0 ns  beam word valid
``beam_data``          in     40      core 5.0 ns  {bin, beam word}
``down_valid``         in     1       core 5.6 ns  downstream track valid
``down_data``          in     64      core 5.6 ns  downstream track
``down_ready``         out    1       core 5.6 ns  downstream track accepted when high
``match_valid``        out    1       core 6.2 ns  match record valid
``match_data``         out    32      core 6.2 ns  match record
``match_ready``        in     1       core 6.2 ns  match record taken when high
``reg_req``            in     1       reg 18 ns    register request
``reg_write``          in     1       reg 18 ns    1 write, 0 read
``reg_addr``           in     16      reg 18 ns    byte address
``reg_wdata``          in     32      reg 18 ns    write data
``reg_ack``            out    1       reg 18 ns    acknowledge
``reg_rdata``          out    32      reg 18 ns    read data, valid with ``reg_ack``
``bist_run``           in     1       async        high starts a BIST run when idle, held
                                                   high until ``bist_done`` rises
``bist_done``          out    1       core         BIST run finished
``bist_pass``          out    1       core         no macro failed, valid with ``bist_done``
``test_mode``          in     1       static       scan test mode
``scan_en``            in     1       core, reg    scan shift enable
``scan_in``            in     24      core, reg    scan chain inputs
``scan_out``           out    24      core, reg    scan chain outputs
=====================  =====  ======  ===========  ========================================

Scan bits 3:0 belong to the top (bit 3 is the ``reg_clk`` chain), and bits
``4 + 5e`` to ``8 + 5e`` to engine ``e``. Until scan insertion the outputs are
driven low.

2. Streams
==========

2.1 Beam stream
---------------

A beam word is taken in every cycle in which ``beam_valid`` is high. Words
must be in time order: each word's bin is the previous word's bin or up to
63 bins later (mod 256). A larger step clears the bin table. The stream must
change bin at least once every 32,768 words. Words are dropped while the
core domain is in reset and while BIST runs. A word is taken from the third
``core_clk`` edge after ``core_rst_n`` rises, and after BIST from the edge at
which ``bist_done`` rises.

2.2 Downstream stream
---------------------

A downstream track is transferred in a cycle with ``down_valid`` and
``down_ready`` both high. While ``down_valid`` is high and ``down_ready`` low,
the sender holds ``down_data``. ``down_ready`` is the output of a register
and is low while the core domain is in reset and while BIST drains or runs.
It also falls while every engine is out of service, once the top holds five
tracks (section 6).
A track's bin must lag the newest beam bin by less than 128 bins when it is
first offered.

2.3 Record stream
-----------------

A record is transferred in a cycle with ``match_valid`` and ``match_ready``
both high. ``match_valid`` and ``match_data`` are register outputs and hold
while ``match_ready`` is low. Exactly one record leaves for every accepted
track. One engine's records leave in the order of dispatch, and the order
between engines is free.

3. Register port
================

The port uses a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and the
block captures them in the first cycle of the request. They may change after
that cycle. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read.
The requester then lowers ``reg_req``, and the block lowers ``reg_ack`` in the
next cycle. A new request may start once ``reg_ack`` is low. The register map
is in the specification, section 6. An access takes about four ``reg_clk``
cycles.

4. Engine ports
===============

``btm_engine`` has the ports below. All are synchronous to ``core_clk`` and
registered next to the engine's pins on both sides.

=================  =====  ======  ======================================================
Port               Dir    Width   Function
=================  =====  ======  ======================================================
``core_clk``       in     1       core clock
``core_rst_n``     in     1       synchronous reset, active low, registered in the top
``test_mode``      in     1       scan test mode
``scan_en``        in     1       scan shift enable
``scan_in``        in     5       scan chain inputs
``scan_out``       out    5       scan chain outputs
``disp_valid``     in     1       a track is dispatched to this engine
``disp_data``      in     171     the track (``track_t`` of ``btm_pkg``)
``disp_take``      out    1       pulse: the waiting register was moved into the fetch
``ring_wen``       in     1       ring write
``ring_slot``      in     10      ring slot
``ring_word``      in     32      beam word
``rec_valid``      out    1       pulse: one record on ``rec_data``
``rec_data``       out    32      record (``record_t`` of ``btm_pkg``)
``rec_credit``     in     1       pulse: the top emptied one record entry
``bist_sel``       in     1       high for a BIST run; its rising edge starts the run
``bist_done``      out    1       the run has finished, while ``bist_sel`` stays high
``bist_fail``      out    2       fail bit of the even (0) and odd (1) macro
=================  =====  ======  ======================================================

The rules of the engine's handshakes are these:

* The top sends ``disp_valid`` only to an engine whose waiting register it
  knows to be empty. It counts the register full from the dispatch until a
  ``disp_take`` pulse arrives. ``disp_valid`` is a one-cycle pulse.
* The engine starts with two credits. It sends a record only with a credit,
  and gets one back with each ``rec_credit`` pulse.
* While ``bist_sel`` is high the engine's write count is held at 0, and ring
  writes and dispatches are ignored.

5. Where requests meet
======================

The outcomes below hold wherever two requests meet on one register,
resource or cycle.

==================================  ====================================================
Case                                Outcome
==================================  ====================================================
register write against dispatch     a track whose lookup (``DZ``: extrapolation) comes
                                    after the core's write sees the new value; tracks in
                                    flight at the write may see either, and every track
                                    accepted after ``reg_ack`` sees the new value
``ENGINE_OFF`` write against        a track whose engine is chosen after the core's
dispatch                            write obeys the new value, a track already bound to
                                    an engine is finished there, and every dispatch
                                    after ``reg_ack`` obeys it
beam write against fetch            a fetch never reads the slot written in the same
                                    cycle: the lost check (specification, section 4.4)
                                    keeps 48 writes of margin
beam write against lookup           a word whose write leaves the top in the lookup's
                                    cycle or earlier is in the window; later ones are not
BIST start against traffic          accepted tracks all get their records first; the
                                    run starts only after the drain, ``down_ready`` is
                                    low from the start, and beam words are dropped from
                                    the start of the run and counted
BIST start with every engine out    the drain waits while the top holds a track, until a
of service                          bit of ``ENGINE_OFF`` is cleared; with no track held
                                    the drain and the run proceed as usual
register access during BIST         served normally; ``BIST_STATUS`` shows running
core reset against a register       counting ``reg_clk`` edges after ``core_rst_n`` falls
access                              from one, ``reg_ack`` is low from the fifth edge until
                                    the sixth edge after ``core_rst_n`` rises at the
                                    earliest; an access not acknowledged by the fifth edge
                                    is performed after the reset ends, an access
                                    acknowledged at one of the first four edges may be
                                    undone by the reset or performed again after it, and
                                    no other acknowledged access is repeated
register reset against a register   the pending flag clears; an access that the core has
access                              already seen completes with the captured address and
                                    data; its acknowledge is not delivered
core reset against register reset   each clears its own side; a request made after both
                                    end is served normally
core reset against BIST             the run stops and the status is cleared; if
                                    ``bist_run`` is still high when the reset ends, a
                                    new run starts once ``bist_run`` has passed its
                                    synchroniser, and tracks accepted before then get
                                    their records first
bist_run held high after a run      no new run starts until ``bist_run`` falls
==================================  ====================================================

6. Engines out of service
=========================

``ENGINE_OFF`` (specification, section 6) takes engines out of service, one
bit an engine. The block dispatches no new track to an engine whose bit is
set and finishes every track that the engine already holds, so the streams
keep the rules of section 2 with fewer engines. With all four bits set,
tracks wait at the port until a bit is cleared.

An engine whose macro failed BIST is taken out of service as follows. After
``bist_done`` rises, ``BIST_STATUS`` is read, and bit ``e`` of
``ENGINE_OFF`` is written 1 for every engine ``e`` with a fail bit set. The
following table gives the bits of each engine.

=============  ======================  ===================
Engine         ``BIST_STATUS`` bits    ``ENGINE_OFF`` bit
=============  ======================  ===================
``u_engine0``  8 (even), 9 (odd)       0
``u_engine1``  10 (even), 11 (odd)     1
``u_engine2``  12 (even), 13 (odd)     2
``u_engine3``  14 (even), 15 (odd)     3
=============  ======================  ===================

Tracks accepted between the end of the run and ``reg_ack`` of that write can
still reach the failed engine. To avoid that, the sender holds
``down_valid`` low until ``reg_ack``. BIST still tests all eight macros, so
a later run with the same fault again ends with ``bist_pass`` low. A core
reset clears ``ENGINE_OFF``, and the register must be written again after
each core reset.
