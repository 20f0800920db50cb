Timing constraints
==================

Jungfrau-MUD has one clock, ``clk``, and two modes, ``func`` and ``shift``. Each level has one SDC file for each mode, and every file is read unchanged by synthesis, by the layout flow and by sign-off. Times are in ps and capacitances in fF, the units of the ASAP7 standard-cell libraries.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
     - period (ps)
   * - ``constraints/mud_top.func.sdc``
     - ``mud_top``
     - ``func``
     - 1017.25
   * - ``constraints/mud_top.shift.sdc``
     - ``mud_top``
     - ``shift``
     - 10000
   * - ``constraints/mud_solver.func.sdc``
     - ``mud_solver``
     - ``func``
     - 1017.25
   * - ``constraints/mud_solver.shift.sdc``
     - ``mud_solver``
     - ``shift``
     - 10000

Clock and margins
-----------------

``clk`` is created on its port with a period of 1017.25 ps (983.04 MHz, eight times the 122.88 MHz sample rate) in mode ``func`` and 10 ns in mode ``shift``. The clock is propagated once the tree is built, so no latency or transition is annotated.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - applies to
   * - setup uncertainty
     - 30 ps
     - every path, both modes
   * - hold uncertainty
     - 10 ps
     - every path, both modes
   * - on-chip variation
     - 5% early and 5% late
     - cell and net delays, clock and data paths
   * - SRAM derate
     - 10% early and 10% late
     - cell delays of ``fakeram_256x128``, ``fakeram7_64x256`` and ``fakeram7_256x256``

The SRAM views are typical only, so the same view stands in at the slow and the fast corner. Their own delays are therefore derated by 10% each way, which replaces the 5% on those cells. Every figure that passes through an SRAM is an estimate for that reason. Each level derates only the SRAMs that it instantiates itself. The partition's SRAMs are inside its own timing views when the top is timed.

Modes
-----

Mode ``func`` holds ``scan_en`` at 0 by case analysis. Every scan flop then takes its functional input, and every clock gate follows its enable. Mode ``shift`` holds ``scan_en`` at 1, so every flop takes its scan input and every clock gate is held open. Capture in scan test runs at the functional clock with ``scan_en`` low, which mode ``func`` covers.

The case analysis on ``scan_en`` is the only exception in either mode. No path is false or multicycle, and no delay is bounded by ``set_max_delay``. ``rst_n`` is synchronous, so it is timed as data in both modes.

Port budgets
------------

Every port delay counts from the level's own mean clock arrival at its registers, at each corner on its own. Each file sources the sign-off helper ``/opt/signoff/sdc.tcl`` after the clock, the case analysis, the drivers and the loads are set, and gives each delay the words that ``at_mean_arrival clk`` returns. Before the clock tree exists that is the ideal clock edge. After it, the delay is taken from the clock pin of the register nearest the mean arrival. The layout flow must read the file again once the tree is built, so that timing repair sees the same reference as sign-off.

Every input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``. Every budget has a minimum of 0, so a level must hold its input data until its own mean clock arrival and must not change an output before it. The budgets of ``mud_top`` are the specification's and are listed in *Integration notes*, section Port budgets. In mode ``shift`` they give every port of the top 40% of the 10 ns period. The partition's budgets of both modes are derived below.

Partition budgets
-----------------

Every signal between the top and a partition is registered on both sides and gets one full cycle, which includes the skew of the trunk between the top's registers and the partition. The partition's port registers lie in its north rows, and the top's registers lie in the band above each partition. The budget splits that cycle at the partition's pins. The partition's own part is ``T - d``, where ``d`` is the outside delay that its SDC gives, and it must hold for each of the four instances, whose trunk paths differ.

The figures below are for the slow corner with the derates above. Clock-to-output, setup and buffer delays were timed on ``SDFHx1_ASAP7_75t_R`` and ``BUFx2_ASAP7_75t_R``. Wires are taken at the kit's M5 values (19 ohm/um, 0.17 fF/um), so 100 um cost about 60 ps with one ``BUFx4``. The trunk skew is taken at the full 100 ps that the specification allows across both levels, and the port registers at 51 ps from their level's mean, the most that sign-off accepts on ASAP7 (5% of the period).

.. list-table:: Top to partition, ``T = 1017.25`` ps
   :header-rows: 1

   * - item
     - top side (ps)
     - partition side (ps)
   * - uncertainty, counted at each level
     - 30
     - 30
   * - skew of the launching register to the partition's mean
     - 100
     -
   * - on-chip variation of the unshared clock path
     - 35
     - 25
   * - clock to output
     - 76
     -
   * - wire and buffer, band register to partition pin
     - 60
     -
   * - input buffer and wire to the port register
     -
     - 50
   * - port register early against the mean
     -
     - 51
   * - setup
     -
     - 43
   * - total
     - 301
     - 199

.. list-table:: Partition to top, ``T = 1017.25`` ps
   :header-rows: 1

   * - item
     - partition side (ps)
     - top side (ps)
   * - uncertainty, counted at each level
     - 30
     - 30
   * - port register late against the mean
     - 51
     -
   * - on-chip variation of the unshared clock path
     - 25
     - 35
   * - clock to output
     - 76
     -
   * - output buffer into 10 fF, and wire to the pin
     - 76
     -
   * - wire and buffer, partition pin to band register
     -
     - 60
   * - skew of the capturing register to the partition's mean
     -
     - 100
   * - setup
     -
     - 43
   * - total
     - 258
     - 268

Both directions leave about half a cycle spare, which is split evenly. Inputs get ``d = 301 + (1017.25 - 500) / 2 = 560`` ps and outputs ``d = 268 + (1017.25 - 526) / 2 = 514`` ps. Rounded to shares of the period, the partition's budgets are the following.

.. list-table:: ``mud_solver`` budgets
   :header-rows: 1

   * - ports
     - mode
     - maximum
     - minimum
     - spare at the partition
     - spare at the top
   * - every input but ``clk``
     - ``func``
     - 55% (559.49 ps)
     - 0
     - 259 ps
     - 258 ps
   * - every output
     - ``func``
     - 50% (508.63 ps)
     - 0
     - 251 ps
     - 241 ps
   * - every input but ``clk``
     - ``shift``
     - 50% (5000 ps)
     - 0
     - 4699 ps
     - 794 ps
   * - every output
     - ``shift``
     - 60% (6000 ps)
     - 0
     - 3638 ps
     - 741 ps

The drivers are ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF, about 50 um of the top's wire. Each output's transition is bounded at 320 ps, the kit's limit, because the top checks it at the partition's pin. Without the bound, the partition's placement left the buffers of ``res_tag`` next to their drivers, 155 um from the pins, and the top read 365 ps there. The same figures hold for each instance because the trunk skew is counted at its limit. The wire terms of both tables allow 100 um between a pin and the band register. The pins of ``u_solver3`` that lie under ``u_rob_bank0`` are the farthest from any row of the band, at most 17 um from the macro's side and 87 um below the band's top edge, so their worst route is about 100 um and stays within that term. The budgets were derived again for the 1:1.80 partition and came out unchanged, since the partition's pins and port registers keep their place in its north rows and the trunk skew is still counted at its limit. An instance whose trunk arrives later than the others only moves its budget within that allowance. The top balances its registers in the band to the partitions' mean arrival, so the skew that it reaches in practice is much less than 100 ps.

The derivation assumes that an input port reaches only the data pins of its port registers. A clock gate is clocked at the head of its branch, ahead of the mean by the depth of the tree below it, and its enable has a setup time of about 90 ps at the slow corner. An enable taken from an input port therefore loses that depth from the port's budget, 150 ps or more for a gate in front of a 256-bit register, so such a gate must take its enable from a register.

A minimum of 0 puts hold on the side that can see it. The partition must hold each input from its own mean arrival, and a late port register there gets delay in the partition. The top must not change a partition input before that arrival, so a band register that is clocked early gets delay in the top. At the fast corner a band register's clock-to-output is about 31 ps, and the skew against the partition that it feeds sets how much delay the top adds there.

Scan hops
---------

In mode ``shift`` the chains run from ``scan_in`` through ``u_solver0`` to ``u_solver3`` and then through the top's own segment to ``scan_out``. A hop between two partitions has no register. The last flop of the sending partition drives its ``scan_out`` pin, and the top's wire and buffers carry the bit to the ``scan_in`` pin of the receiving partition and on to its first flop within the same cycle. The sender keeps ``T - d_out`` inside and the receiver ``T - d_in``, so the hop closes only when ``d_out + d_in >= T + w + s``. Here ``w`` is the delay from pin to pin and ``s`` is how much later the sender's mean clock arrival lies than the receiver's.

The scan inputs are bounded from the top's side instead. The top's ``scan_*`` ports take 4000 ps outside, and the top's wire from ``scan_in`` to ``u_solver0`` comes on top of that, so ``d_in >= 4000 + w + s``, with ``s`` the offset of the top's mean arrival against the partition's. The last partition's outputs feed the top's own segment, whose first flops the top times against the partition's views.

Wires and skews were measured in the flat design, on release 1.3's sign-off netlists and parasitics, in the shift-budget trial on release 1.3's layouts (run 83). Each arrival counts from the mean clock arrival of the instance that owns the pin, over the registers that ``at_mean_arrival`` counts. A hierarchical pin is no node of the timing graph, so a late arrival is read at the first cells beyond the pin and an early one at the cell that drives it. Both readings err toward failing by one short wire.

.. list-table:: Scan paths across the partition pins, worst of the eight chains
   :header-rows: 1

   * - path
     - ``w + s``, late at SS (ps)
     - ``w + s``, early at FF (ps)
     - bound at SS
   * - ``scan_in`` to ``u_solver0``
     - 205.9
     - 35.0
     - ``d_in >= 4205.9``
   * - ``u_solver0`` to ``u_solver1``
     - 259.0
     - 51.3
     - ``d_out + d_in >= 10259.0``
   * - ``u_solver1`` to ``u_solver2``
     - 198.9
     - 45.4
     - ``d_out + d_in >= 10198.9``
   * - ``u_solver2`` to ``u_solver3``
     - 243.8
     - 73.4
     - ``d_out + d_in >= 10243.8``

The worst hop has 250.3 ps of wire and 8.7 ps of skew. The mean arrivals of the four instances lie within 14.8 ps of each other at SS and 12.9 ps at FF. The old budgets of 4000 ps each way failed both bounds. They gave a hop 8000 ps outside for a need of 10,259 ps, and the scan inputs 4000 ps for a need of 4206 ps.

Both bounds were given the same allowance of 1000 ps over the period or the top's port budget, and the result was rounded to shares of the period. Inputs take 50% (5000 ps), which leaves 794 ps on the scan input path. Outputs take 60% (6000 ps), so a hop has 1000 ps for wire and skew against 259 ps measured. That covers the full 100 ps of skew that the specification allows between two instances and more than three times the longest hop's wire, so the same budgets hold for any instance on either end of a hop. The partition keeps 5000 ps inside for an input and 4000 ps for an output. Its own paths take at most 301 ps and 362 ps of them at SS, uncertainty included, which leaves the spares of the budget table above. The spare at the top is that of the scan input path for inputs and that of the worst hop, shared with the receiver's input, for outputs.

Both minimums stay at 0. With 0 on both ends of a hop, the sender may change its pin from its own mean arrival on and the receiver holds from its own, so the hop needs only its early wire to cover the receiver's lateness, ``w + s >= 0``. The smallest early figure is 35.0 ps, at ``u_solver0``'s scan inputs at FF. On a hop the sender's own clock-to-output adds at least 45.8 ps at FF, which the budget does not count. A negative input minimum would ask the receiver for more hold delay than it has, since its own run holds ``scan_in[0]`` at FF by only 12.0 ps. A positive output minimum would ask the same of the sender. Hold on the hops is also timed at the top against both partitions' views.

The flat timing check holds every scan pin of the four instances and every hop to these budgets at SS and FF (*Project checks*, section Flat timing).
