.. ===========================================================================
.. release-1.2.rst : port delay reference, antenna buffer, release 1.2
.. ===========================================================================

======================================
Run record: release 1.2 of both levels
======================================

1. The port delays' reference, chosen before the parasitics
===========================================================

Every port delay of both levels counts from the register nearest the mean
clock arrival (``at_mean_arrival``), and that register is chosen when the
SDC is read, on the delays known then. Sign-off reads each corner's SPEF
first and the SDC after it. The flow read the SDC first in every session
after the tree: the route stage before any parasitics, the ECO check and
the final stage before their SPEF. Its reference was therefore the register
nearest the mean of the unwired tree, which on the extracted wires can lie
well off the mean. In release 1.1 this gave the top's scan-input hold miss,
which the ECO check read as met (release 1.1 run record, section 5; the
cause given there, the free test inputs and the other extraction, was not
the cause).

The probe below read release 1.1's final top (``8_final.odb`` and the
flow's own ``8_final`` extraction), one corner a session, and timed the
hold path from ``scan_in[0]`` to ``u_extrap/input_id_q[0]``:

============  ======================  ================================  ==========  ==========
Corner        SDC read                Reference register                Off mean    Hold slack
============  ======================  ================================  ==========  ==========
ff            before the SPEF         ``u_beam_writer/entry_start[784]`` -0.194 ns  -0.23 ns
ff            after the SPEF          ``u_merge/match_data[1]``          about 0    -0.04 ns
tt            before the SPEF         ``u_beam_writer/entry_start[259]`` \-         +0.22 ns
tt            after the SPEF          ``u_beam_writer/entry_start[535]`` about 0    -0.03 ns
sign-off, ff  after the SPEF          ``u_extrap/input_x_q[0]``          \-         -0.045 ns
sign-off, tt  after the SPEF          ``u_beam_writer/entry_start[535]`` \-         -0.030 ns
============  ======================  ================================  ==========  ==========

The mean clock arrival of the top's registers on that extraction is
2.277 ns at ff, 3.452 ns at tt and 6.181 ns at ss. Read after the SPEF, the
flow's sessions take the same register as sign-off at tt and give the
same slack within 5 ps at both corners; with the SDC first, the fast
session listed 63 endpoints within 0.03 ns of a hold miss and the typical
one none.

The fix, at commit ad69c9d:

* ``read_constraints`` (``flow/common.tcl``) runs the commands that load
  the parasitics after the wire models are set and before the SDC. The
  route stage estimates placement parasitics first, and the ECO check and
  the final stage read their extraction first.
* The ECO's hold list is made one corner a session (``flow/eco_hold.tcl``),
  on the ECO check's extraction, as sign-off judges each corner alone. With
  three corners loaded, one register must serve them all, and the one that
  does can lie far off the mean at one corner. The slow session also lists
  the endpoints with less than 1.5 ns of setup slack, which get no hold
  delay.

The route stage's hold repair still runs with three corners loaded, on
global-route parasitics, and the ECO takes what it leaves.

2. A buffer ahead of a gate that its diodes do not protect
==========================================================

In release 1.1 the top's net ``u_regs/_0267_`` stayed over the antenna rule
after four rounds. Its route is 291 um of met1, 63 um of met2, 74 um of met3
and 8 um of met4 for one ``buf_6`` and ten ``o21ai_0`` inputs along 350 um.
The piece of met1 that reaches ``_0868_/A2`` runs about 115 um before its
first via, a side-area ratio of 512 against 400 on the pin's 0.159 um2 of
gate. The repair put four diodes 10 to 13 um along the row, the nearest
free sites, and the router joined them to the net through met2, so they
do not share that piece.

In the second ECO round, a gate that the last antenna round left over the
rule now gets a ``buf_8`` beside it. Its input, 0.743 um2 of gate, then
ends the long piece in place of the 0.159 um2 pin, which brings the ratio of
that piece to about 110, and the fourth antenna round repairs what the
reroute of the net leaves.

3. Trial of both fixes on the clock-repeater trial's top
========================================================

The second ECO round, the fourth antenna round, the final stage, the GDS
and sign-off ran at commit ad69c9d on the routed top of the clock-net
repeater trial (release 1.1 run record, section 6), outside make, on three
threads, with the release 1.1 engine's views and sign-off report:

* the per-corner hold lists gave 12 endpoints at ff within 0.03 ns, none
  at tt or ss, and 21 endpoints with less than 1.5 ns of setup slack at ss;
* the ECO gave the 12 endpoints a hold delay and ``u_regs/_0868_/A2`` a
  ``buf_8``, and rerouted 26 nets to no router violation;
* the fourth antenna round found one net over the rule, gave it three
  diodes, and left no net over.

Sign-off of the trial ended SIGNOFF FAIL with 29 checks passed, against 26
in the repeater trial and 25 in release 1.1:

===========================  ==============  ==============  ==============
Top figure                   Release 1.1     Repeater trial  This trial
===========================  ==============  ==============  ==============
setup (func, ss)             +0.489 ns       +0.477 ns       +0.477 ns
hold (worst corner)          -0.045 ns       -0.012 ns       +0.034 ns
antenna nets over the rule   1 (ratio 512)   1 (ratio 431)   0
slew pins over 0.75 ns (ss)  3               0               0
port register skew           0.391 ns        0.428 ns        0.427 ns
cells as placed              23,814          23,825          23,841
===========================  ==============  ==============  ==============

slack and antenna pass. The electrical check failed only on its pending
row, which had no miss under it, so the row goes at the next commit; levels
is open because the engine is OPEN. This trial is not a release: it ran a
third ECO round on a database that had had two, and its commit was not
built from a clean checkout.

4. Release run of d95c7d9
=========================

RELEASE_RESULT
