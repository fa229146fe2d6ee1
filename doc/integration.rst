.. ===========================================================================
.. integration.rst : partition budgets, views and build
.. ===========================================================================

=============================
Volans-BTM integration notes
=============================

1. Levels and views
===================

``btm_top`` is built with four copies of the routed hardened partition
``btm_engine``. The engine is built first, and its views are written from
its final database with the parasitics that its finish stage extracted, one
corner a session, so that each Liberty view carries that corner's delays
alone. The following table gives the hand-off views of each level and where
the flow writes them.

==============  ===================================  ============================
View            Engine                               Top
==============  ===================================  ============================
netlist         ``build/btm_engine/8_final.v``       ``build/btm_top/8_final.v``
layout          ``build/btm_engine/8_final.odb``,    ``build/btm_top/8_final.odb``,
                ``8_final.def``, ``8_final.gds``     ``8_final.def``, ``8_final.gds``
parasitics      ``8_final.{slow,typical,fast}.spef``  the same, in ``build/btm_top/``
LEF             ``build/btm_engine/views/``          not needed above the top
Liberty         slow, typical and fast views         not needed above the top
SDC             ``constraints/btm_engine.*.sdc``     ``constraints/btm_top.*.sdc``
==============  ===================================  ============================

2. Engine port budgets
======================

Every engine port is registered next to its pin on both sides, and each
budget counts from the mean clock arrival at the registers (``at_mean_arrival``
in the SDC). The top's tree is balanced to the engines' insertion delay, so
the registers on either side of an engine edge see the same clock within
300 ps.

The period of 12.5 ns is shared as below. The top's part carries its
register's clock-to-output (about 0.5 ns at ``ss_100C_1v60``) and a spine
wire of up to 3 mm with repeaters. The engine's part carries its input
buffer and the short wire to its port register, or its output register and
buffer.

=================  ===========  ============  ==================================
Direction          Outside      Inside        Derivation
=================  ===========  ============  ==================================
top to engine      7.0 ns       5.1 ns        12.5 - 7.0 - 0.375 uncertainty
engine to top      9.0 ns       3.1 ns        12.5 - 9.0 - 0.375 uncertainty
hold, both ways    0.0 ns       from 0.0 ns   registers on both sides
=================  ===========  ============  ==================================

The outside figures are the engine SDC's input and output delays. The top
gets the rest of the period, about 6 ns after clock-to-output for the spine
toward an engine input and about 8 ns from an engine output, so both
directions close with repeaters alone.

2.1 Budgets against flat timing
-------------------------------

``checks/flat_timing.py`` times the top's netlist with the engine's netlist
at all four instances and each level's extracted parasitics, in every mode
at the slow and fast corners (verification, section 4.9). The top's tree
balances each engine's clock pin against the engine view's longest clock
path, and the engine registers on the final databases lie 0.54 to 0.62 ns
ahead of the top's mean arrival at the slow corner, against the 300 ps
planned above. The worst setup and hold misses of the flat run (-0.006 ns
and -0.084 ns) lie on the top's bin table, as in the top's own sign-off
run. The balance and the misses are open (``signoff/pending``).

3. Top ports
============

The top's stream ports follow the specification's limits (beam 5.0 ns,
downstream 5.6 ns, records 6.2 ns, register port 18 ns, all from the mean
clock arrival). The reverse signal of each valid/ready pair takes its
stream's figure. BIST status, test and scan ports take 6.2 ns. Every input
is driven by a ``buf_4`` and every output loads 10 fF. ``core_rst_n``,
``reg_rst_n`` and ``bist_run`` are asynchronous and bounded to one core
period.

4. Building
===========

``make synth`` synthesises both levels, ``make btm_engine-gds`` and
``make btm_top-gds`` take each level to GDS, and ``make btm_engine-abstract``
writes the engine's views. Each stage saves a database in ``build/LEVEL/``
and runs again only when the content of its inputs changes.
