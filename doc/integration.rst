.. ===========================================================================
.. integration.rst : hand-off views, partition budgets and build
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
alone. The top's views are written by the same rule from the top's final
database, with the engine's views standing for the four engines.

``make handoff`` gathers the views of both levels into
``build/handoff/LEVEL/`` and fails when any of them is missing or empty.
The following table gives the files of each level.

=========================  ==============================================
File                       Content
=========================  ==============================================
``LEVEL.gds``              layout, with the kit's cells and macros merged
``LEVEL.lef``              abstract with pins, supply pins and blockages
``LEVEL.CORNER.lib``       timing model at ``slow``, ``typical``, ``fast``
``LEVEL.v``                final netlist, without taps and fill
``LEVEL.CORNER.spef``      extracted parasitics of each corner
``LEVEL.MODE.sdc``         constraints of ``func``, ``bist`` and ``shift``
=========================  ==============================================

The Liberty views describe the functional mode and are written without the
SDC's port drivers, because the timing model would count the clock port's
driver into every arc. Each SDC is written from the final database with
every port delay tied to the register whose clock arrival lies nearest the
mean of this layout, so it needs none of the project's Tcl.
On the databases built at commit ffa0019, the written SDC of every mode gave
the same worst setup slack, hold slack and TNS at every corner as the
project's SDC.

``build/handoff/manifest`` lists every file with its level, kind, corner or
mode and SHA-256, and with the run it came from: the commit of the checkout
(marked ``-modified`` when tracked files differ from it) and the path and
SHA-256 of the level's final database. The top's netlist instantiates
``btm_engine``, so a flat netlist needs both levels' files, and the engine's
SPEF is read once for each instance (``read_spef -path u_engine0``). The
engine's netlist and GDS contain the ring macros
``sky130_sram_2kbyte_1rw1r_32x512_8``, whose views come from the kit.

2. Engine partition
===================

The figures of sections 2 to 4 were read from the final databases built by
the flow of commit 1704df6 and from the views that the flow's abstract step
writes from them. The engine's database has the SHA-256 ``6a884ce0`` (first
eight digits) and the top's ``a993a8c4``. Power and IR drop are those of the
sign-off runs on these databases. The figures hold for that layout alone.
The clock tree and the top's south corridor have changed since (section
4.1), so a rebuild gives other figures.

2.1 Outline and pins
--------------------

The engine is 1,525.82 x 601.12 um, with its core at 5.52 to 1,520.30 um by
5.44 to 595.68 um. Its two ring macros are placed MX at (21.50, 156.96) and
R180 at (821.90, 156.96), each 683.1 x 416.5 um. All 268 signal pins lie on
the south edge on met2, 0.28 x 2.0 um at the die boundary, so the top can
reach every pin from the spine. The following table gives the pin groups
from west to east.

===============  =====================================================  ================
Group            Pins                                                   x (um)
===============  =====================================================  ================
dispatch         ``disp_data[170:0]``, ``disp_take``, ``disp_valid``    342.9 to 693.0
ring write       ``ring_slot[9:0]``, ``ring_wen``, ``ring_word[31:0]``  712.8 to 813.0
BIST             ``bist_done``, ``bist_fail[1:0]``, ``bist_sel``        832.8 to 843.4
clock and reset  ``core_clk``, ``core_rst_n``                           847.1 to 850.8
test and scan    ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``,      854.0 to 893.1
                 ``test_mode``
records          ``rec_credit``, ``rec_data[31:0]``, ``rec_valid``      912.9 to 1,092.7
===============  =====================================================  ================

In the top, ``u_engine0`` and ``u_engine2`` are placed R0 at y = 979.20 um
and ``u_engine1`` and ``u_engine3`` MX at y = 48.96 um, so every pin edge
faces the spine. The west column starts at x = 30.36 um and the east column
at 1,615.98 um, which leaves a channel of 59.8 um.

2.2 Supplies and grid
---------------------

The engine has one supply pair, ``VDD`` and ``VSS``, which also feeds the
macros' ``vccd1`` and ``vssd1``. Its grid has met1 rails of 0.48 um on every
row and vertical met4 straps of 1.6 um at a pitch of 55.2 um, with ``VDD``
and ``VSS`` 27.6 um apart. The straps that meet a macro stop short of it,
at y = 151.8 um below and 579.6 um above, and straps of 1.74 um join the
vertical bars of the macros' own met4 rings to the core's edges. Two straps
of each net run the full height in the gap between the macros, and one runs
in each side channel. The met4 straps are the supply pins, 62 shapes for
each net, from y = 5.2 to 595.9 um. The top's met5 straps cross them and
are joined by vias where they meet.

The static drop is 0.47% (8.42 mV on ``VDD``, at the odd macro) with ideal
supplies at the met4 pins, against the engine's share of 1.5%.

2.3 Blockages and routing layers
--------------------------------

The engine routes its signals on met1 to met4. Its abstract blocks li1 to
met4 over x = 5.52 to 1,520.30 um and y = 0 to 600.43 um and leaves met5
open, so the top may route and strap on met5 across the engine. The final
database holds no placement blockage. The following table gives the routed
signal wire of each layer.

=========  ===========  ===========
Layer      Engine (mm)  Top (mm)
=========  ===========  ===========
met1       326.4        737.2
met2       201.1        492.0
met3       194.4        341.8
met4       30.8         37.8
met5       0            29.8
=========  ===========  ===========

2.4 Clock latency
-----------------

The engine's clock tree starts at its ``core_clk`` pin. The following table
gives the shortest and longest clock path of its Liberty views and the mean
arrival at its registers from its own sign-off run, from which its port
budgets count.

================  ===============  ===============  ===============
Corner            Liberty min      Liberty max      Register mean
================  ===============  ===============  ===============
``ss_100C_1v60``  2.35 ns          3.30 ns          2.97 ns
``tt_025C_1v80``  1.32 ns          1.85 ns          1.65 ns
``ff_n40C_1v95``  0.88 ns          1.24 ns          1.10 ns
================  ===============  ===============  ===============

The Liberty views take an ideal clock edge at the pin. The engine's pin must
be reached ahead of the top's own registers by the register mean, not by the
Liberty's longest path. The top's tree is built against the longest path,
and the top's clock step then puts a ``clkbuf_8`` in front of each engine's
pin, round by round, until the register mean that the views give beside the
Liberty is no more than 0.1 ns ahead of the top's registers on the engine's
edge, eight rounds at most. In the flat design each engine's pin is then
reached at 3.53 to 3.93 ns at ss, its flops 2.92 ns later on average, and
the engine flops lie -0.096 to +0.298 ns from the top's mean arrival of
6.55 ns, within the plan's 0.3 ns.

2.5 Power
---------

The engine's power from the workload run of its sign-off, in the functional
mode at ``tt_025C_1v80``, is 30.96 mW. Of that, 20.89 mW is in the two
macros, 2.98 mW in the clock network and 0.036 mW is leakage.

3. Engine port budgets
======================

Every engine port is registered next to its pin inside the engine and
again in the top, and each budget counts from the mean clock arrival at the
engine's registers (``at_mean_arrival`` in the SDC). The 12.5 ns period less
the 0.375 ns setup uncertainty is shared as below.

=============  ========  ========  ==========================================
Direction      Top       Engine    Derivation
=============  ========  ========  ==========================================
top to engine  7.0 ns    5.125 ns  12.5 - 7.0 - 0.375
engine to top  9.0 ns    3.125 ns  12.5 - 9.0 - 0.375
hold           0.0 ns    0.0 ns    registers on both sides
=============  ========  ========  ==========================================

An input path starts at a register in the top's unit that drives it and
carries that register's clock-to-output and a spine wire of up to 3 mm with
repeaters, so the top takes 7.0 ns. The engine keeps 5.125 ns behind the
pin for its input buffer, the hold delay cells that its repair placed at the
pins and the setup of its port register. An output path starts at an engine
port register next to the pin, so the engine needs only 3.125 ns for
clock-to-output and its output buffer, and the top keeps 9.0 ns for its wire
and capture register. The shift mode keeps the same figures at 50 ns.

3.1 Budgets against flat timing
-------------------------------

``checks/flat_timing.py`` times the top's netlist with the engine's netlist
at all four instances and each level's extracted parasitics (verification,
section 4.5). For each port group it reports the worst path through its
pins on any engine and splits it where it crosses the engine's edge. The
net that crosses the edge is counted in the top, whose route makes up
nearly all of it. The path delays of the two parts leave out the clocks.

The shares are counted as the budgets are. The arrival at the engine's pin,
from the engine's mean clock arrival (midway between its early and late
arrival, 6.15 to 6.53 ns at ss and 2.27 to 2.41 ns at ff in the flat
design), is the top's share of an input and the engine's share of an
output. The other share is what the period less the setup uncertainty
leaves after that arrival and the slack, so it holds the capture register's
setup time and clock offset. The top's share is held to 7.0 ns for an input
and 9.0 ns for an output, and the engine's to 5.125 ns and 3.125 ns.

The following table gives the setup figures at ``ss_100C_1v60`` in ns. The
paths and shares are the same in every mode, and the period of 50 ns in
``shift`` gives the larger slack.

===============  =====  ========  ========  ========  ========  ========  ========  ========
Group            Dir    Path in   Path in   Top       Engine    Slack     Slack     Slack
                        top       engine    share     share     func      bist      shift
===============  =====  ========  ========  ========  ========  ========  ========  ========
dispatch         in     2.484     1.652     2.805     3.818     +5.502    +5.502    +43.002
ring write       in     3.083     1.574     3.914     3.275     +4.936    +4.936    +42.435
credit           in     3.334     1.722     3.337     2.349     +6.439    +6.439    +43.939
reset            in     0.661     1.503     1.043     2.054     +9.028    +9.028    +46.528
BIST select      in     1.143     1.637     1.525     2.184     +8.416    constant  +45.916
scan in          in     1.757     1.748     9.233     2.317     +0.575    +0.575    +38.075
take             out    0.018     1.158     1.468     1.684     +8.973    +8.973    +46.472
records          out    2.280     1.580     3.359     2.096     +6.670    +6.670    +44.170
BIST status      out    0.561     1.396     1.836     1.789     +8.500    +8.500    +46.000
scan out         out    1.512     2.001     7.625     2.697     +1.803    +1.803    +39.303
===============  =====  ========  ========  ========  ========  ========  ========  ========

The ring write inputs use the most of the top's share, 3.914 of 7.0 ns.
Their path leaves a top register 0.83 ns after the engine's mean arrival,
and its clock-to-output (1.11 ns) and four repeaters over the spine take
3.083 ns. The worst dispatch and ring write paths end at the enable of a
clock gate in the engine (``u_waiting_gate``, ``u_write_gate``), whose clock
arrives 1.74 and 1.28 ns before the engine's mean, so their engine shares
of 3.818 and 3.275 ns hold that offset. The scan inputs arrive 9.233 ns
after the engine's mean arrival, over the 7.0 ns, because the top's scan
inputs take 6.2 ns at its pins. Their flat path keeps +0.575 ns only
because the engine's scan path is short. It is timed at 12.5 ns in
``func`` and ``bist`` only because the scan flops' check on their scan
input takes no condition, and scan data are captured in ``shift`` alone,
with +38.075 ns. The scan outputs leave 7.625 ns for the top, whose scan
outputs take 6.2 ns at its pins. The test inputs (``test_mode``,
``scan_en``) are constant in every mode, and the BIST select is constant in
``bist``, so neither has a timed path there.

The following table gives the hold figures in ns at ``ss_100C_1v60`` and
``ff_n40C_1v95``, which are the same in every mode except that the BIST
select has no timed path in ``bist``. The budgets hold the arrival at the
engine's pin to at least 0.0 ns in both directions.

===============  =====  ========  ========  ========  ========  ========  ========  ========  ========
Group            Dir    Top       Engine    Edge      Slack     Top       Engine    Edge      Slack
                        ss        ss        ss        ss        ff        ff        ff        ff
===============  =====  ========  ========  ========  ========  ========  ========  ========  ========
dispatch         in     0.851     1.475     -0.078    +0.968    0.331     0.458     0.005     +0.241
ring write       in     0.919     1.599     0.709     +1.870    0.287     0.529     0.241     +0.545
credit           in     0.886     1.481     0.465     +1.605    0.286     0.490     0.172     +0.469
reset            in     0.759     1.299     -0.137    +0.749    0.244     0.442     -0.047    +0.181
BIST select      in     0.695     1.405     0.239     +1.209    0.215     0.480     0.083     +0.341
scan in          in     0.759     0.476     0.703     +1.325    0.284     0.177     0.274     +0.479
take             out    0.003     1.007     0.884     +0.779    0.002     0.310     0.277     +0.141
records          out    0.001     0.908     0.727     +0.757    0.000     0.286     0.233     +0.184
BIST status      out    0.002     1.037     0.791     +0.921    0.001     0.369     0.276     +0.166
scan out         out    0.763     1.077     0.827     +1.832    0.304     0.354     0.258     +0.613
===============  =====  ========  ========  ========  ========  ========  ========  ========  ========

"Top" and "Engine" are the path delays of the two parts, and "Edge" is the
arrival at the engine's pin. The top's capture registers on the shortest
take, records and BIST status paths sit at the engine's pins, so their part
in the top is below 10 ps. The dispatch and reset inputs reach the engine's
pin up to 0.078 and 0.137 ns before the engine's mean arrival at ss, and
the reset inputs 0.047 ns before it at ff, against the hold budget of
0.0 ns. Their flat hold slack stays at +0.749 ns or more at ss and
+0.181 ns or more at ff, because the engine's path to its port register
takes at least 0.44 ns, but the miss of the budget stands as an open item.
Every other group keeps its budgets in every mode, and so does every setup
share except that of the scan inputs above. The flat run has no negative
slack. Its worst setup slack, +0.575 ns at ss, is the scan input path
above, and its worst hold slack, +0.033 ns at ff, lies on a scan input
inside ``u_engine0``.

4. Top level
============

4.1 Outline and pins
--------------------

The top is 3,172.16 x 1,585.76 um, with its core at 30.36 to 3,141.80 um by
48.96 to 1,580.32 um. Its 281 signal pins are 2.0 um deep at the die
boundary. The following table gives the pin groups by edge.

=====  =========================================================  ==========  ======================
Edge   Pins                                                       Layer       Position (um)
=====  =========================================================  ==========  ======================
west   ``beam_valid``, ``beam_data[39:0]``                        met3        y = 822.5 to 971.4
west   ``down_valid``, ``down_data[63:0]``, ``down_ready``        met3        y = 657.9 to 806.8
east   ``match_valid``, ``match_data[31:0]``, ``match_ready``     met3        y = 657.9 to 971.4
south  ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,            met2, met4  x = 1,204.5 to 1,561.7
       ``reg_wdata[31:0]``
south  clocks, resets, ``test_mode``, ``scan_en``, ``bist_run``,  met2, met4  x = 1,566.1 to 1,606.1
       ``bist_done``, ``bist_pass``, scan bits 1 and 3
south  ``reg_ack``, ``reg_rdata[31:0]``                           met2, met4  x = 1,610.2 to 1,967.7
south  scan bits 0 and 4 to 13                                    met2, met4  x = 38.4 to 284.7
south  scan bits 2 and 14 to 23                                   met2, met4  x = 2,887.7 to 3,134.0
=====  =========================================================  ==========  ======================

On the south edge the pins take met2 and met4 in turn. They lie behind a
routing corridor of 48.96 um below the south engines. The corridor holds
rows for the south pins' port buffers and is closed to global placement,
so that every south pin is buffered beside it. The routes climb the central
channel and the side margins to the spine. The databases of section 2 were
built before the corridor held rows, so their core starts at y = 48.96 um,
and the current floorplan starts it at 5.44 um.

4.2 Supplies, grid and layers
-----------------------------

The top's grid has met1 rails of 0.48 um on the rows of the spine and the
channel, vertical met4 straps of 1.6 um at a pitch of 55.2 um over the
spine and one pair up the channel, and horizontal met5 straps of 3.2 um at
a pitch of 54.4 um across the whole core, engines included. The met5 straps
are the supply pins, 28 for each net, from x = 30.36 to 3,141.80 um. The
top's static drop is 0.017% (0.305 mV on ``VDD``), with ideal supplies at
the met5 pins and each engine's 30.96 mW drawn through its own supply pins,
against its share of 1.5%. The drops of the two levels add to 8.73 mV
(0.485%) on ``VDD``.

The top routes its signals on met1 to met5 (section 2.3). Its abstract
blocks li1 to met5 over x = 0 to 3,172.16 um and y = 0 to 1,580.56 um, so
no routing of the level above may cross the top. The strip of 5.2 um along
the north edge holds no shape of the layout and is left open. The
floorplan's blockages steer the global placer only and are removed after
it, so the final database holds none.

4.3 Clock latency and power
---------------------------

The following table gives the shortest and longest clock path of the top's
Liberty views and the mean arrival at the top's own registers from its
sign-off run.

================  ==========  ===============  ===============  ===============
Corner            Clock       Liberty min      Liberty max      Register mean
================  ==========  ===============  ===============  ===============
``ss_100C_1v60``  core_clk    4.65 ns          6.47 ns          6.24 ns
``ss_100C_1v60``  reg_clk     0.69 ns          1.04 ns          1.12 ns
``tt_025C_1v80``  core_clk    2.64 ns          3.79 ns          3.49 ns
``tt_025C_1v80``  reg_clk     0.39 ns          0.59 ns          0.64 ns
``ff_n40C_1v95``  core_clk    1.76 ns          2.55 ns          2.33 ns
``ff_n40C_1v95``  reg_clk     0.27 ns          0.40 ns          0.44 ns
================  ==========  ===============  ===============  ===============

The Liberty views take an ideal clock edge at the pin, while the sign-off
means include the SDC's ``clkbuf_8`` at the clock port, so the short
``reg_clk`` tree shows a mean above its Liberty maximum.

The block's power from the top's workload run, in the functional mode at
``tt_025C_1v80``, is 133.3 mW. Of that, 123.8 mW is in the four engines
and 9.5 mW in the top's own cells, 6.4 mW of it in its clock network.

4.4 Port delays
---------------

The top's stream ports follow the specification's limits (beam 5.0 ns,
downstream 5.6 ns, records 6.2 ns, register port 18 ns, all from the mean
clock arrival). The reverse signal of each valid/ready pair takes its
stream's figure. BIST status, test and scan ports take 6.2 ns. Every input
is driven by a ``buf_4`` and every output loads 10 fF. ``core_rst_n``,
``reg_rst_n`` and ``bist_run`` are asynchronous and bounded to one core
period.

5. Building
===========

``make synth`` synthesises both levels, ``make btm_engine-gds`` and
``make btm_top-gds`` take each level to GDS, and ``make btm_engine-abstract``
and ``make btm_top-abstract`` write each level's views. ``make handoff``
builds whatever of these is out of date and then gathers the files of
section 1. Each stage saves a database in ``build/LEVEL/`` and runs again
only when the content of its inputs changes.
