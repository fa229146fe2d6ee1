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

The figures of sections 2 to 4 are those of the release 1.2 build, which
is one run of ``make signoff`` from a clean checkout of commit 9a1368a into
an empty build folder. The checkout was moved to commit d2336d5 during the
top's detailed route, and that commit changes only the cell-source check,
which no build stage reads (release 1.2 run record, section 4). The figures
were read from that build's final databases and from the views that
``make handoff`` gathered from them at d2336d5. The hand-off manifest gives
the engine's database the SHA-256 ``955f9cf0`` (first eight digits) and the
top's ``4a687e00``, which are the databases that the sign-off runs judged.
It marks the commit ``d2336d5-modified`` because sign-off writes its
figures into the tracked ``runs/signoff.csv``, the only file that differs.
``make handoff`` wrote the top's views and rebuilt no stage. Power and IR
drop are those of the sign-off runs, and flat timing and the clock balance
across the levels those of ``make checks`` in the same build. The figures
hold for that layout alone.

2.1 Outline and pins
--------------------

The engine is 1,525.82 x 601.12 um, with its core at 5.52 to 1,520.30 um by
5.44 to 595.68 um. Its two ring macros are placed MX at (21.50, 156.96) and
R180 at (821.90, 156.96), each 683.1 x 416.5 um. The 64 capture registers
of the macros' port 0 read data stand on the far strip above the macros, at
y = 582.1 to 584.8 um beside their ``dout0`` pins, and the 64 of port 1
below the macros, at y = 130.6 to 149.6 um. All 268 signal pins lie on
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
met4 over x = 4.205 to 1,521.155 um and y = 0 to 601.11 um and leaves met5
open, so the top may route and strap on met5 across the engine. The final
database holds no placement blockage. The following table gives the routed
signal wire of each layer.

=========  ===========  ===========
Layer      Engine (mm)  Top (mm)
=========  ===========  ===========
met1       326.1        780.3
met2       205.4        484.2
met3       200.5        429.0
met4       29.8         35.5
met5       0            43.9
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
``ss_100C_1v60``  2.40 ns          3.21 ns          3.00 ns
``tt_025C_1v80``  1.36 ns          1.81 ns          1.67 ns
``ff_n40C_1v95``  0.91 ns          1.22 ns          1.11 ns
================  ===============  ===============  ===============

The Liberty views take an ideal clock edge at the pin. The engine's pin must
be reached ahead of the top's own registers by the register mean, not by the
Liberty's longest path. The top's tree is built against the longest path,
and the top's clock step then puts a ``clkbuf_8`` in front of each engine's
pin, round by round, until the register mean that the views give beside the
Liberty is no more than 0.1 ns ahead of the top's registers on the engine's
edge, twelve rounds at most. In the flat design each engine's pin is then
reached at 3.47 to 3.69 ns at ss, its flops 2.95 ns later on average, and
the engine flops lie -0.079 to +0.148 ns from the top's mean arrival of
6.49 ns, within the plan's 0.3 ns.

2.5 Power
---------

The engine's power from the workload run of its sign-off, in the functional
mode at ``tt_025C_1v80``, is 31.33 mW. Of that, 20.89 mW is in the two
macros, 3.22 mW in the clock network and 0.036 mW is leakage.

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
arrival, 6.11 to 6.32 ns at ss and 2.26 to 2.33 ns at ff in the flat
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
dispatch         in     4.087     1.459     4.207     2.110     +5.808    +5.808    +43.308
ring write       in     3.145     1.543     3.535     2.817     +5.773    +5.773    +43.273
credit           in     2.270     1.830     2.188     2.604     +7.333    +7.333    +44.833
reset            in     0.723     1.503     0.833     2.035     +9.257    +9.257    +46.757
BIST select      in     1.539     1.737     1.439     2.234     +8.452    constant  +45.952
scan in          in     1.948     1.614     8.582     2.510     +1.033    +1.033    +38.533
take             out    1.076     1.526     2.041     1.979     +8.105    +8.105    +45.605
records          out    1.096     1.296     3.500     1.817     +6.808    +6.808    +44.308
BIST status      out    1.028     1.099     2.314     1.847     +7.964    +7.964    +45.464
scan out         out    1.964     1.717     7.966     1.981     +2.178    +2.178    +39.678
===============  =====  ========  ========  ========  ========  ========  ========  ========

The dispatch inputs use the most of the top's share, 4.207 of 7.0 ns.
Their path leaves a top register (``u_dispatch/disp_data[39]``) 0.12 ns
after the engine's mean arrival, and its clock-to-output (0.85 ns) and seven
cells over the spine take 4.087 ns. It ends at a register of the engine
(``start_track``), whose clock arrives 0.48 ns before the engine's mean,
so its engine share of 2.110 ns holds that offset. The ring write path
leaves its top register (``u_beam_writer/ring_wen``) 0.39 ns after the
engine's mean, and its clock-to-output (1.05 ns) and four cells over the
spine take 3.145 ns, a top share of 3.535 ns. It ends at the enable of a
clock gate in the engine (``u_write_gate``), whose clock arrives 0.98 ns
before the engine's mean, and its engine share of 2.817 ns holds that
offset. The scan inputs arrive 8.582 ns after the engine's mean arrival,
over the 7.0 ns, because the top's scan inputs take 6.2 ns at its pins.
Their flat path keeps +1.033 ns only because the engine's scan path is
short. It is timed at
12.5 ns in ``func`` and ``bist`` only because the scan flops' check on
their scan input takes no condition, and scan data are captured in
``shift`` alone, with +38.533 ns. The scan outputs leave 7.966 ns for the
top, whose scan outputs take 6.2 ns at its pins. The test inputs
(``test_mode``, ``scan_en``) are constant in every mode, and the BIST
select is constant in ``bist``, so neither has a timed path there.

The following table gives the hold figures in ns at ``ss_100C_1v60`` and
``ff_n40C_1v95``, which are the same in every mode except that the BIST
select has no timed path in ``bist``. The budgets hold the arrival at the
engine's pin to at least 0.0 ns in both directions.

===============  =====  ========  ========  ========  ========  ========  ========  ========  ========
Group            Dir    Top       Engine    Edge      Slack     Top       Engine    Edge      Slack
                        ss        ss        ss        ss        ff        ff        ff        ff
===============  =====  ========  ========  ========  ========  ========  ========  ========  ========
dispatch         in     0.798     1.303     0.108     +1.171    0.251     0.446     -0.005    +0.302
ring write       in     0.795     1.284     0.552     +1.446    0.249     0.441     0.152     +0.399
credit           in     0.883     1.570     0.383     +1.784    0.272     0.512     0.119     +0.495
reset            in     0.780     1.293     0.071     +0.925    0.245     0.441     0.003     +0.214
BIST select      in     0.717     1.511     0.094     +1.126    0.229     0.509     0.028     +0.291
scan in          in     0.900     0.492     0.521     +1.171    0.318     0.145     0.265     +0.378
take             out    0.007     1.087     0.906     +0.918    0.004     0.399     0.340     +0.200
records          out    0.001     0.853     0.514     +0.617    0.001     0.286     0.178     +0.150
BIST status      out    0.002     1.032     1.117     +0.954    0.001     0.317     0.343     +0.198
scan out         out    0.791     1.240     0.886     +1.880    0.319     0.421     0.281     +0.647
===============  =====  ========  ========  ========  ========  ========  ========  ========  ========

"Top" and "Engine" are the path delays of the two parts, and "Edge" is the
arrival at the engine's pin. The top's capture registers on the shortest
take, records and BIST status paths sit at the engine's pins, so their part
in the top is 7 ps at most. At ss every input reaches the engine's pin
after the engine's mean arrival, the reset inputs nearest at 0.071 ns. At ff
the reset inputs arrive 0.003 ns after it, and the dispatch inputs reach
``u_engine1`` 0.005 ns before it (``start_track[152]``). The dispatch group
therefore misses the hold budget of 0.0 ns by 5 ps at ff, although its
flat hold slack is +0.302 ns. Every other group keeps its budgets in every
mode, and so does every setup share except that of the scan inputs above.

The flat run meets hold on every path, with +0.246 ns at ss and +0.031 ns
at ff in every mode, the latter at the scan input of
``u_beam_writer/newest_bin[6]``. The path from the top's ``scan_in[0]`` to
the scan input of ``u_extrap/input_id_q[0]``, which missed hold by
0.028 ns at ff in release 1.1, now meets it (section 4.4). The worst setup
slack, +0.135 ns at ss in ``func`` and ``bist``, lies inside the top at the
enable of a clock gate of the record merge
(``u_merge/g_engine[1].g_entry[0].u_entry_gate``).

4. Top level
============

4.1 Outline and pins
--------------------

The top is 3,172.16 x 1,585.76 um, with its core at 30.36 to 3,141.80 um by
5.44 to 1,580.32 um. Its 281 signal pins are 2.0 um deep at the die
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
16 rows, from y = 5.44 to 48.96 um, for the south pins' port buffers and is
closed to global placement, so that every south pin is buffered beside it.
The routes climb the central channel and the side margins to the spine.

4.2 Supplies, grid and layers
-----------------------------

The top's grid has met1 rails of 0.48 um on the rows of the spine, the
channel and the south corridor, vertical met4 straps of 1.6 um at a pitch
of 55.2 um over the spine and the corridor and one pair up the channel,
and horizontal met5 straps of 3.2 um at a pitch of 54.4 um across the
whole core, engines included. The met5 straps are the supply pins, 29 for
each net, from x = 30.36 to 3,141.80 um. The top's static drop is 0.018%
(0.325 mV on ``VDD``), with ideal supplies at the met5 pins and each
engine's 31.33 mW drawn through its own supply pins, against its share of
1.5%. The drops of the two levels add to 8.75 mV (0.486%) on ``VDD``.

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
``ss_100C_1v60``  core_clk    4.82 ns          6.59 ns          6.18 ns
``ss_100C_1v60``  reg_clk     1.24 ns          1.49 ns          1.76 ns
``tt_025C_1v80``  core_clk    2.69 ns          3.70 ns          3.46 ns
``tt_025C_1v80``  reg_clk     0.71 ns          0.85 ns          1.01 ns
``ff_n40C_1v95``  core_clk    1.79 ns          2.49 ns          2.29 ns
``ff_n40C_1v95``  reg_clk     0.48 ns          0.57 ns          0.67 ns
================  ==========  ===============  ===============  ===============

The Liberty views take an ideal clock edge at the pin, while the sign-off
means include the SDC's ``clkbuf_8`` at the clock port, so the short
``reg_clk`` tree shows a mean above its Liberty maximum.

The block's power from the top's workload run, in the functional mode at
``tt_025C_1v80``, is 136.7 mW. Of that, 125.3 mW is in the four engines
and 11.4 mW in the top's own cells, 8.2 mW of it in its clock network.

4.4 Port delays
---------------

The top's stream ports follow the specification's limits (beam 5.0 ns,
downstream 5.6 ns, records 6.2 ns, register port 18 ns, all from the mean
clock arrival). The reverse signal of each valid/ready pair takes its
stream's figure. BIST status, test and scan ports take 6.2 ns. Every input
is driven by a ``buf_4`` and every output loads 10 fF. ``core_rst_n``,
``reg_rst_n`` and ``bist_run`` are asynchronous and bounded to one core
period.

Each port delay takes as its reference the register whose clock arrival
lies nearest the mean, and that register is chosen when the SDC is read,
on the parasitics loaded then. Sign-off reads its SPEF first, and since
release 1.2 the flow does too (release 1.2 run record, section 1), so the
flow's hold check and sign-off agree. Read in that order on release 1.1's
top, the path from ``scan_in[0]`` to ``u_extrap/input_id_q[0]`` gave
-0.040 ns at ff in the flow's session against -0.045 ns in sign-off. The
release 1.2 top meets hold, with +0.029 ns at ff.

The top's sign-off fails its port register skew at ss in ``func`` and
``bist``, with 0.695 ns against the specification's 0.5 ns. The register
is ``u_dispatch/lookup_threshold_q[9]``, the head of scan chain 2, whose
clock arrives at 5.489 ns, 0.695 ns before the mean of 6.184 ns. The other
175 port registers lie within the limit.

5. Building
===========

``make synth`` synthesises both levels, ``make btm_engine-gds`` and
``make btm_top-gds`` take each level to GDS, and ``make btm_engine-abstract``
and ``make btm_top-abstract`` write each level's views. ``make handoff``
builds whatever of these is out of date and then gathers the files of
section 1. Each stage saves a database in ``build/LEVEL/`` and runs again
only when the content of its inputs changes.
