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
On the databases of section 2, the written SDC of every mode gives the same
worst setup slack, hold slack and TNS at every corner as the project's SDC.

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

The figures of sections 2 to 4 were read from the final databases and
views built at commit ffa0019. The later commit 70104b8 changes only the
limits, so the layout is the same. The engine's database has the SHA-256
``d25cc420`` (first eight digits) and the top's ``2a5ebe4f``. Power and IR
drop are those of the sign-off runs on these databases. The figures hold for
that layout alone.

2.1 Outline and pins
--------------------

The engine is 1,523.06 x 631.04 um, with its core at 5.52 to 1,517.54 um by
5.44 to 625.60 um. Its two ring macros are placed MX at (49.10, 170.76) and
R180 at (794.30, 170.76), each 683.1 x 416.5 um. All 268 signal pins lie on
the south edge on met2, 0.28 x 2.0 um at the die boundary, so the top can
reach every pin from the spine. The following table gives the pin groups
from west to east.

===============  =====================================================  ==============
Group            Pins                                                   x (um)
===============  =====================================================  ==============
dispatch         ``disp_data[170:0]``, ``disp_take``, ``disp_valid``    45.3 to 570.2
ring write       ``ring_slot[9:0]``, ``ring_wen``, ``ring_word[31:0]``  573.4 to 701.7
BIST             ``bist_done``, ``bist_fail[1:0]``, ``bist_sel``        731.6 to 742.2
clock and reset  ``core_clk``, ``core_rst_n``                           745.4 to 749.1
test and scan    ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``,      752.8 to 791.4
                 ``test_mode``
records          ``rec_credit``, ``rec_data[31:0]``, ``rec_valid``      821.3 to 941.4
===============  =====================================================  ==============

In the top, ``u_engine0`` and ``u_engine2`` are placed R0 at y = 1,120.64 um
and ``u_engine1`` and ``u_engine3`` MX at y = 48.96 um, so every pin edge
faces the spine. The west column starts at x = 30.36 um and the east column
at 1,613.22 um, which leaves a channel of 59.8 um.

2.2 Supplies and grid
---------------------

The engine has one supply pair, ``VDD`` and ``VSS``, which also feeds the
macros' ``vccd1`` and ``vssd1``. Its grid has met1 rails of 0.48 um on every
row and vertical met4 straps of 1.6 um at a pitch of 55.2 um, with ``VDD``
and ``VSS`` 27.6 um apart. Straps of 1.74 um run over the macros' own supply
bars. The met4 straps are the supply pins, 61 shapes for each net, from
y = 5.2 to 625.8 um, cut back at the macros' top and bottom pin rows. The
top's met5 straps cross them and are joined by vias where they meet.

The static drop is 0.46% (8.3 mV on ``VDD``, at the even macro) with ideal
supplies at the met4 pins, against the engine's share of 1.5%.

2.3 Blockages and routing layers
--------------------------------

The engine routes its signals on met1 to met4. Its abstract blocks li1 to
met4 over x = 5.22 to 1,517.54 um and y = 0 to 625.84 um and leaves met5
open, so the top may route and strap on met5 across the engine. The final
database holds no placement blockage. The following table gives the routed
signal wire of each layer.

=========  ===========  ===========
Layer      Engine (mm)  Top (mm)
=========  ===========  ===========
met1       295.8        1,058.6
met2       198.3        701.6
met3       176.2        594.1
met4       15.0         49.7
met5       0            60.8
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
``ss_100C_1v60``  2.06 ns          3.39 ns          3.15 ns
``tt_025C_1v80``  1.16 ns          1.90 ns          1.75 ns
``ff_n40C_1v95``  0.78 ns          1.28 ns          1.17 ns
================  ===============  ===============  ===============

The Liberty views take an ideal clock edge at the pin. The engine's pin must
be reached ahead of the top's own registers by the register mean, not by the
Liberty's longest path. The top's tree was built against the longest path, so in the flat design each engine's pin is
reached at 2.82 to 2.90 ns at ss, its flops 3.10 ns later, and the engine
flops lie 0.54 to 0.62 ns ahead of the top's mean arrival of 6.54 ns. The
plan holds them within 0.3 ns, so this stands as an open item.

2.5 Power
---------

The engine's power from the workload run of its sign-off, in the functional
mode at ``tt_025C_1v80``, is 31.4 mW. Of that, 20.9 mW is in the two macros,
3.7 mW in the clock network and 0.036 mW is leakage.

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
from the engine's mean clock arrival (5.64 to 5.71 ns at ss and 2.09 to
2.12 ns at ff in the flat design), is the top's share of an input and the
engine's share of an output. The other share is what the period less the
setup uncertainty leaves after that arrival and the slack, so it holds the
capture register's setup time and clock offset. The top's share is held to
7.0 ns for an input and 9.0 ns for an output, and the engine's to 5.125 ns
and 3.125 ns.

The following table gives the setup figures at ``ss_100C_1v60`` in ns. The
paths and shares are the same in every mode, and the period of 50 ns in
``shift`` gives the larger slack.

===============  =====  ========  ========  ========  ========  ========  ========  ========
Group            Dir    Path in   Path in   Top       Engine    Slack     Slack     Slack
                        top       engine    share     share     func      bist      shift
===============  =====  ========  ========  ========  ========  ========  ========  ========
dispatch         in     4.945     1.796     5.966     2.126     +4.033    +4.033    +41.533
ring write       in     2.788     1.575     3.739     3.261     +5.125    +5.125    +42.625
credit           in     2.515     1.847     3.420     2.501     +6.204    +6.204    +43.704
reset            in     0.639     1.477     1.716     2.095     +8.314    +8.314    +45.814
BIST select      in     1.131     1.747     2.228     2.404     +7.493    constant  +44.993
scan in          in     1.867     1.499     8.966     2.373     +0.786    +0.786    +38.286
take             out    1.429     1.051     1.907     1.440     +8.778    +8.778    +46.278
records          out    1.905     1.082     3.305     1.309     +7.511    +7.511    +45.011
BIST status      out    1.262     1.383     1.828     1.538     +8.759    +8.759    +46.259
scan out         out    1.749     1.667     7.517     2.234     +2.374    +2.374    +39.874
===============  =====  ========  ========  ========  ========  ========  ========  ========

The dispatch inputs use the most of the top's share, 5.966 of 7.0 ns. Their
path leaves a top register 1.02 ns after the engine's mean arrival, and its
clock-to-output (1.15 ns) and six repeaters over the spine take 4.945 ns.
The scan inputs arrive 8.966 ns after the engine's mean arrival, over the
7.0 ns, because the top's scan inputs take 6.2 ns at its pins. Their flat
path keeps +0.786 ns only because the engine's scan path is short. It is
timed at 12.5 ns in ``func`` and ``bist`` only because the scan flops' check
on their scan input takes no condition, and scan data are captured in
``shift`` alone, with +38.286 ns. The scan outputs leave 7.517 ns for the
top, whose scan outputs take 6.2 ns at its pins. The test inputs
(``test_mode``, ``scan_en``) are constant in every mode, and the BIST select
is constant in ``bist``, so neither has a timed path there.

The following table gives the hold figures in ns at ``ss_100C_1v60`` and
``ff_n40C_1v95``, which are the same in every mode except that the BIST
select has no timed path in ``bist``. The arrival at the engine's pin is
held to at least 0.0 ns in both directions.

===============  =====  ========  ========  ========  ========  ========  ========  ========  ========
Group            Dir    Top       Engine    Edge      Slack     Top       Engine    Edge      Slack
                        ss        ss        ss        ss        ff        ff        ff        ff
===============  =====  ========  ========  ========  ========  ========  ========  ========  ========
dispatch         in     0.795     1.388     0.660     +1.568    0.247     0.476     0.206     +0.453
ring write       in     0.891     1.273     0.833     +2.000    0.283     0.431     0.271     +0.607
credit           in     0.870     1.622     1.036     +2.417    0.279     0.536     0.375     +0.752
reset            in     0.765     1.268     0.600     +1.588    0.241     0.434     0.202     +0.465
BIST select      in     0.722     1.473     0.868     +2.097    0.232     0.497     0.319     +0.657
scan in          in     0.816     0.453     0.948     +1.363    0.306     0.164     0.364     +0.484
take             out    1.097     0.989     0.802     +1.088    0.391     0.306     0.254     +0.258
records          out    0.000     0.917     0.582     +0.528    0.000     0.319     0.215     +0.139
BIST status      out    0.008     1.399     0.997     +0.937    0.004     0.442     0.306     +0.186
scan out         out    0.793     1.186     0.760     +1.602    0.308     0.389     0.240     +0.535
===============  =====  ========  ========  ========  ========  ========  ========  ========  ========

"Top" and "Engine" are the path delays of the two parts, and "Edge" is the
arrival at the engine's pin. The top's capture registers of the records and
the BIST status sit at the engine's pins, so their part in the top is below
10 ps. Every group keeps its budgets in every mode except the scan inputs
above. The flat run's worst setup and hold misses (-0.006 ns at ss and
-0.084 ns at ff) lie on the top's bin table and cross no engine pin, as in
the top's own sign-off run.

4. Top level
============

4.1 Outline and pins
--------------------

The top is 3,166.64 x 1,757.12 um, with its core at 30.36 to 3,136.28 um by
48.96 to 1,751.68 um. Its 281 signal pins are 2.0 um deep at the die
boundary. The following table gives the pin groups by edge.

=====  =========================================================  ==========  ======================
Edge   Pins                                                       Layer       Position (um)
=====  =========================================================  ==========  ======================
west   ``beam_valid``, ``beam_data[39:0]``                        met3        y = 908.1 to 1,112.8
west   ``down_valid``, ``down_data[63:0]``, ``down_ready``        met3        y = 687.8 to 892.5
east   ``match_valid``, ``match_data[31:0]``, ``match_ready``     met3        y = 687.8 to 1,112.8
south  ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,            met2, met4  x = 1,202.7 to 1,558.9
       ``reg_wdata[31:0]``
south  clocks, resets, ``test_mode``, ``scan_en``, ``bist_run``,  met2, met4  x = 1,563.3 to 1,603.3
       ``bist_done``, ``bist_pass``, scan bits 1 and 3
south  ``reg_ack``, ``reg_rdata[31:0]``                           met2, met4  x = 1,607.5 to 1,964.0
south  scan bits 0 and 4 to 13                                    met2, met4  x = 38.4 to 283.8
south  scan bits 2 and 14 to 23                                   met2, met4  x = 2,882.6 to 3,128.5
=====  =========================================================  ==========  ======================

On the south edge the pins take met2 and met4 in turn.

4.2 Supplies, grid and layers
-----------------------------

The top's grid has met1 rails of 0.48 um on the rows of the spine and the
channel, vertical met4 straps of 1.6 um at a pitch of 55.2 um over both, and
horizontal met5 straps of 3.2 um at a pitch of 54.4 um across the whole
core, engines included. The met5 straps are the supply pins, 31 for ``VDD``
and 32 for ``VSS``, from x = 30.36 to 3,136.28 um. The static drop of the
top's own cells is 0.017% (0.30 mV), with ideal supplies at the met5 pins,
against its share of 1.5%. The drops of the two levels add, to 0.48% in all.

The top routes its signals on met1 to met5 (section 2.3). Its abstract
blocks li1 to met5 over x = 0 to 3,166.64 um and y = 0 to 1,751.92 um, so no
routing of the level above may cross the top. The strip of 5.2 um along the
north edge holds no shape of the layout and is left open. The final
database holds no placement blockage.

4.3 Clock latency and power
---------------------------

The following table gives the shortest and longest clock path of the top's
Liberty views and the mean arrival at the top's own registers from its
sign-off run.

================  ==========  ===============  ===============  ===============
Corner            Clock       Liberty min      Liberty max      Register mean
================  ==========  ===============  ===============  ===============
``ss_100C_1v60``  core_clk    2.06 ns          6.61 ns          6.23 ns
``ss_100C_1v60``  reg_clk     0.78 ns          1.10 ns          1.50 ns
``tt_025C_1v80``  core_clk    1.17 ns          3.73 ns          3.48 ns
``tt_025C_1v80``  reg_clk     0.45 ns          0.63 ns          0.86 ns
``ff_n40C_1v95``  core_clk    0.79 ns          2.51 ns          2.31 ns
``ff_n40C_1v95``  reg_clk     0.31 ns          0.42 ns          0.57 ns
================  ==========  ===============  ===============  ===============

The Liberty views take an ideal clock edge at the pin, while the sign-off
means include the SDC's ``clkbuf_8`` at the clock port, so the short
``reg_clk`` tree shows a mean above its Liberty maximum.

The block's power from the top's workload run, in the functional mode at
``tt_025C_1v80``, is 135.5 mW. Of that, 125.6 mW is in the four engines
and 9.9 mW in the top's own cells, 6.5 mW of it in its clock network.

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
